#!/usr/bin/env python3
"""Fit the layer RC table of the estimates to the extracted nets of a routed layout."""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
# one probe a layer and a cut layer, as scripts/layer_rc_probe.tcl names them
PROBES = [("met1", "via"), ("met2", "via2"), ("met3", "via3"), ("met4", "mcon")]


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# routed lengths from the DEF

def lef_layers(path):
    """Routing and cut layers in stack order, and each fixed via's layers."""
    text = path.read_text()
    order, kinds = [], {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            order.append(name)
            kinds[name] = kind.group(1)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
        vias[name] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)) & set(order), key=order.index)
    return order, kinds, vias


def def_vias(text, order):
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        found = list(layers.groups()) if layers else re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry)
        vias[name.group(1)] = sorted(set(found) & set(order), key=order.index)
    return vias


def point(fields, previous):
    x = previous[0] if fields[0] == "*" else int(fields[0])
    y = previous[1] if fields[1] == "*" else int(fields[1])
    return x, y


def route_lengths(tokens, index, routing, cut_of, ends_of, dbu):
    """Walk one net's wiring from tokens[index]; returns lengths, cut counts and the next index."""
    lengths, cuts = {}, {}
    layer, previous = None, None
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if token == "NEW" or (layer is None and token in routing):
            index += token == "NEW"
            layer, previous = tokens[index], None
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            # patches: the extractor drops them too
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            previous = point(tokens[index + 2:close], previous)
            index = close + 1
        elif token == "(":
            close = tokens.index(")", index)
            here = point(tokens[index + 1:close], previous)
            if previous is not None:
                step = abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0.0) + step / dbu
            previous = here
            index = close + 1
        elif token in cut_of:
            cuts[cut_of[token]] = cuts.get(cut_of[token], 0) + 1
            bottom, top = ends_of[token]
            layer = top if layer == bottom else bottom
            index += 1
        else:
            raise ValueError(f"unexpected routing word {token}")
    return lengths, cuts, index


def read_def(path, lef):
    text = path.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    order, kinds, vias = lef_layers(lef)
    vias.update(def_vias(text, order))
    cut_of, ends_of = {}, {}
    for name, via_layers in vias.items():
        cut = [layer for layer in via_layers if kinds[layer] == "CUT"]
        metal = [layer for layer in via_layers if kinds[layer] == "ROUTING"]
        if len(cut) == 1 and len(metal) == 2:
            cut_of[name], ends_of[name] = cut[0], tuple(metal)
    routing = {layer for layer in order if kinds[layer] == "ROUTING"}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")
    tokens = section.group(1).replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    nets = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            fail(f"{path}: net statement expected at word {index} ({tokens[index]})")
        name = unescape(tokens[index + 1])
        net = {"clock": False, "lengths": {}, "cuts": {}}
        index += 2
        while tokens[index] != ";":
            if tokens[index] == "+" and tokens[index + 1] == "USE":
                net["clock"] = tokens[index + 2] == "CLOCK"
                index += 3
            elif tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                try:
                    lengths, cuts, index = route_lengths(tokens, index + 2, routing, cut_of, ends_of, dbu)
                except ValueError as error:
                    fail(f"{path}: net {name}: {error}")
                for key, value in lengths.items():
                    net["lengths"][key] = net["lengths"].get(key, 0.0) + value
                for key, value in cuts.items():
                    net["cuts"][key] = net["cuts"].get(key, 0) + value
            else:
                index += 1
        nets[name] = net
        index += 1
    return nets


# parasitics from SPEF

def read_spef(path):
    """Total resistance in ohms and capacitance in pF of each net."""
    names, nets = {}, {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    current, section = None, None
    with path.open() as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head[1]] = float(fields[1]) * scale[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif section == "names" and head.startswith("*") and head[1:].isdigit():
                names[head] = unescape(fields[1])
            elif head == "*D_NET":
                current = {"c": float(fields[2]) * units["C"], "r": 0.0}
                nets[names.get(fields[1], unescape(fields[1]))] = current
                section = None
            elif head == "*RES":
                section = "res"
            elif head in ("*CONN", "*CAP", "*END"):
                section = None
            elif section == "res" and current is not None:
                current["r"] += float(fields[3]) * units["R"]
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_probes(folder):
    """Each net's lengths in um and cut counts as the global-route estimates see them, and its Steiner length."""
    estimated = {}
    for layer, cut in PROBES:
        path = folder / f"global_{layer}_{cut}.spef"
        if not path.is_file():
            fail(f"missing probe {path}")
        for name, values in read_spef(path).items():
            entry = estimated.setdefault(name, {})
            entry[layer] = values["c"] * 1e3
            entry[cut] = round(values["r"] / 1e3)
    placement = {name: values["c"] * 1e3 for name, values in read_spef(folder / "placement.spef").items()}
    return estimated, placement


# fitting

def solve(matrix, target, names, extracted=None):
    """Least squares weighted by the inverse square root of each net's extracted value."""
    extracted = target if extracted is None else extracted
    weight = 1.0 / numpy.sqrt(extracted)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)
    if rank < len(names):
        fail(f"the nets do not separate {', '.join(names)}")
    for name, value in zip(names, solution):
        if value <= 0:
            fail(f"fitted value of {name} is {value:.4g}, not positive")
    errors = (matrix @ solution - target) / extracted
    return dict(zip(names, solution)), errors


def spread(errors):
    magnitudes = numpy.abs(errors)
    return f"median {100 * statistics.median(magnitudes):.1f} %, 90th percentile {100 * numpy.percentile(magnitudes, 90):.1f} %"


def stock_values(path):
    text = path.read_text()
    values = {}
    for layer, cap, res in re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", text):
        values[layer] = (float(res) * 1e3, float(cap) * 1e3)
    for via, res in re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text):
        values[via] = (float(res) * 1e3, None)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--odb", type=Path, required=True, help="routed database that keeps its global routes")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the same layout as DEF")
    parser.add_argument("--spef", type=Path, required=True, help="extracted parasitics at the slow corner")
    parser.add_argument("--tech", type=Path, required=True, help="the flow's technology set-up (tech.json)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    tech = json.loads(args.tech.read_text())

    # estimated lengths, by probes of the estimates
    probe_dir = args.work / "probe"
    log = args.work / "probe.log"
    with log.open("w") as output:
        result = subprocess.run([*shlex.split(args.pnr), str(ROOT / "scripts" / "layer_rc_probe.tcl")], cwd=ROOT,
                                env=dict(os.environ, LAYOUT_ODB=str(args.odb.resolve()), PROBE_DIR=str(probe_dir.resolve())),
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"probe session exited with {result.returncode}, see {log}")
    estimated, steiner = read_probes(probe_dir)

    routed = read_def(args.layout, Path(tech["tech_lef"]))
    extracted = read_spef(args.spef)
    digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()[:12]

    names, missing = [], []
    for name, net in routed.items():
        if not net["lengths"]:
            continue
        if name not in extracted or name not in estimated:
            missing.append(name)
        elif extracted[name]["c"] > 0 and extracted[name]["r"] > 0 and sum(estimated[name][l] for l in LAYERS) > 0:
            names.append(name)
    if missing:
        fail(f"{len(missing)} routed nets lack an extraction or an estimate, {missing[0]} first")
    if len(names) < 1000:
        fail(f"only {len(names)} routed nets to fit")

    with (args.work / "nets.csv").open("w", newline="") as dump:
        writer = csv.writer(dump)
        writer.writerow(["net", "use", *[f"routed_{l}_um" for l in LAYERS], *[f"routed_{c}" for c in CUTS],
                         *[f"estimated_{l}_um" for l in LAYERS], *[f"estimated_{c}" for c in CUTS],
                         "steiner_um", "extracted_ohm", "extracted_pf"])
        for name in names:
            net = routed[name]
            writer.writerow([name, "clock" if net["clock"] else "signal",
                             *[round(net["lengths"].get(l, 0.0), 3) for l in LAYERS], *[net["cuts"].get(c, 0) for c in CUTS],
                             *[round(estimated[name][l], 3) for l in LAYERS], *[estimated[name][c] for c in CUTS],
                             round(steiner.get(name, 0.0), 3), extracted[name]["r"], extracted[name]["c"]])

    capacitance = numpy.array([extracted[name]["c"] for name in names])
    resistance = numpy.array([extracted[name]["r"] for name in names])

    # vias: against the routed layout, where every cut is counted
    routed_lengths = numpy.array([[routed[name]["lengths"].get(l, 0.0) for l in LAYERS] for name in names])
    routed_cuts = numpy.array([[routed[name]["cuts"].get(c, 0) for c in CUTS] for name in names])
    physical_cap, physical_cap_errors = solve(routed_lengths, capacitance, LAYERS)
    physical_res, physical_res_errors = solve(numpy.hstack([routed_lengths, routed_cuts]), resistance, LAYERS + CUTS)

    # wires: values that make the global-route estimate of each net match its extraction
    lengths = numpy.array([[estimated[name][l] for l in LAYERS] for name in names])
    cuts = numpy.array([[estimated[name][c] for c in CUTS] for name in names])
    layer_cap, cap_errors = solve(lengths, capacitance, LAYERS)
    via_res = cuts @ numpy.array([physical_res[c] for c in CUTS])
    layer_res, res_errors = solve(lengths, resistance - via_res, LAYERS, resistance)
    layer_res.update({c: physical_res[c] for c in CUTS})

    # placement estimates: one value a kind of net, against the Steiner length
    wire = {}
    for kind in ("signal", "clock"):
        chosen = [i for i, name in enumerate(names) if routed[name]["clock"] == (kind == "clock") and steiner.get(name, 0.0) > 0]
        if not chosen:
            fail(f"no {kind} nets to fit")
        span = numpy.array([[steiner[names[i]]] for i in chosen])
        wire[kind] = (solve(span, resistance[chosen], [f"{kind} wire resistance"])[0][f"{kind} wire resistance"],
                      solve(span, capacitance[chosen], [f"{kind} wire capacitance"])[0][f"{kind} wire capacitance"],
                      len(chosen))

    stock = stock_values(Path(tech["rc_script"]))
    report = [
        f"run {args.run}, layout {args.layout} ({digest}), {len(names)} nets, extraction {args.spef}",
        f"net error of the table against extraction: capacitance {spread(cap_errors)}, resistance {spread(res_errors)}",
        f"net error of the routed-length fit: capacitance {spread(physical_cap_errors)}, resistance {spread(physical_res_errors)}",
        "",
        f"{'':10} {'table':>18} {'routed-length fit':>20} {'stock':>18}",
        f"{'':10} {'ohm/um':>8} {'fF/um':>9} {'ohm/um':>10} {'fF/um':>9} {'ohm/um':>8} {'fF/um':>9}",
    ]

    def cells(*values):
        return " ".join(f"{value:9.4f}" if value is not None else f"{'':9}" for value in values)

    for layer in LAYERS:
        old = stock.get(layer, (None, None))
        report.append(f"{layer:10} {cells(layer_res[layer], 1e3 * layer_cap[layer], physical_res[layer], 1e3 * physical_cap[layer], *old)}")
    for cut in CUTS:
        old = stock.get(cut, (None, None))
        report.append(f"{cut:10} {cells(layer_res[cut], None, physical_res[cut], None, old[0], None)}  ohm a cut")
    for kind in ("signal", "clock"):
        res, cap, count = wire[kind]
        report.append(f"{kind + ' wire':10} {cells(res, 1e3 * cap)}  {count} nets, against the Steiner length")

    table = [
        f"# generated by scripts/fit_layer_rc.py from the layout with final.def {digest}; do not edit",
        "# kohm and pF per um of wire, kohm per cut; fitted to extraction at the slow corner with max RC",
        "",
        "# global-route estimates",
    ]
    for layer in LAYERS:
        table.append(f"set_layer_rc -layer {layer} -resistance {layer_res[layer] / 1e3:.4e} -capacitance {layer_cap[layer]:.4e}")
    for cut in CUTS:
        table.append(f"set_layer_rc -via {cut} -resistance {layer_res[cut] / 1e3:.4e}")
    table += ["", "# placement estimates"]
    for kind in ("signal", "clock"):
        res, cap, _ = wire[kind]
        table.append(f"set_wire_rc -{kind} -resistance {res / 1e3:.4e} -capacitance {cap:.4e}")

    args.out.write_text("\n".join(table) + "\n")
    (args.work / "fit.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
