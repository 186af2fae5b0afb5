#!/usr/bin/env python3
"""Read the hand-off views back and hold them to the netlist and to each other."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from spef_compare import read_spef  # noqa: E402

CORNERS = {"ss_100C_1v60": (1.60, 100.0), "tt_025C_1v80": (1.80, 25.0), "ff_n40C_1v95": (1.95, -40.0)}
MODES = {"func": "0", "scan_shift": "1"}
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 9
SIGNAL_LAYERS = {"met2", "met3"}
BLOCKED_LAYERS = {"met1", "met2", "met3", "met4"}
CONSTANT_OUTPUTS = {"m_axis_tlast"}

# The model's delay arcs carry no derate, so they may differ from the routed
# block by the constraints' 5%. Its check arcs must agree closely.
ARC_DELAY_SHARE = 0.06
ARC_CHECK_NS = 0.02


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, ok, detail=""):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        self.failed += not ok

    def note(self, text):
        self.lines.append(f"     {text}")


def bits(direction_lines):
    ports = {}
    for direction, msb, lsb, name in direction_lines:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def verilog_ports(text):
    start = text.find(");")
    body = text[start:text.find("\n wire ", start) if "\n wire " in text else len(text)]
    return bits(re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M))


def verilog_terms(text):
    # instance pins on each net
    terms = {}
    for connection in re.findall(r"\.\w+\(([^()]*)\)", text):
        for item in connection.strip("{} \n").split(","):
            item = item.strip().strip("{}").strip()
            if not item or "'b" in item:
                continue
            name = item[1:].split()[0] if item.startswith("\\") else item
            terms[name] = terms.get(name, 0) + 1
    return terms


def parse_lef(text):
    macro = re.search(r"MACRO (\S+)(.*?)END \1", text, re.S)
    pins = {}
    for name, block in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", macro.group(2), re.S):
        pins[name] = {
            "direction": re.search(r"DIRECTION (\w+)", block).group(1),
            "use": re.search(r"USE (\w+)", block).group(1),
            "ports": block.count("PORT"),
            "layers": set(re.findall(r"^\s+LAYER (\S+) ;", block, re.M)),
            "rects": [tuple(map(float, rect)) + (layer,) for layer, rects in
                      re.findall(r"LAYER (\S+) ;((?:\s+RECT [^;]+;)+)", block)
                      for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects)],
            "antenna": re.findall(r"(ANTENNA\w+)", block),
        }
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END", macro.group(2), re.S)
    size = tuple(map(float, re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(2)).groups()))
    return macro.group(1), size, pins, set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()


def side(rect, size):
    x1, y1, x2, y2 = rect[:4]
    gaps = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(gaps, key=gaps.get) if min(gaps.values()) < 0.01 else "inside"


def liberty_pin(block):
    return {
        "direction": re.search(r"direction : (\w+);", block).group(1),
        "types": set(re.findall(r"timing_type : (\w+);", block)),
        "related": set(re.findall(r'related_pin : "([^"]+)";', block)),
    }


def parse_liberty(text):
    cell = text[text.find('cell ("'):]
    pins = {name: liberty_pin(block)
            for name, block in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', cell, re.S)}
    voltage = float(re.search(r"nom_voltage : ([-\d.]+);", text).group(1))
    temperature = float(re.search(r"nom_temperature : ([-\d.]+);", text).group(1))
    name = re.search(r'cell \("([^"]+)"\)', text).group(1)
    return name, pins, voltage, temperature


def spef_nets(path):
    names, nets, design = {}, [], None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET "):
                key = line.split()[1]
                nets.append(names.get(key, key.replace("\\", "")))
    return design, nets


def arcs(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        port, kind, value = line.split()
        figures[(port, kind)] = float(value)
    return figures


def tree_shapes(layout, cell):
    if cell is None:
        return 0
    count = 0
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    return count


def check_gds(report, path, sram_gds, top_name, size, signal_pins):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    report.check("gds top cell", tops == [top_name], ", ".join(tops))
    top = layout.top_cell()
    box = top.dbbox()
    report.check("gds size", abs(box.width() - size[0]) < 0.01 and abs(box.height() - size[1]) < 0.01,
                 f"{box.width():.2f} x {box.height():.2f} um")
    sram = layout.cell(SRAM)
    placed = sum(1 for inst in top.each_inst() if sram and inst.cell_index == sram.cell_index())
    kit = db.Layout()
    kit.read(str(sram_gds))
    ours, theirs = tree_shapes(layout, sram), tree_shapes(kit, kit.cell(SRAM))
    report.check("gds SRAM layout", placed == SRAM_COUNT and ours > 0 and ours == theirs and
                 sram.dbbox() == kit.cell(SRAM).dbbox(),
                 f"{placed} instances of {SRAM}, {ours} shapes in its tree against {theirs} in the kit's GDS")
    pins = sum(top.shapes(layout.layer(number, 16)).size() for number in (69, 70))
    labels = {text.text.string for number in (69, 70)
              for text in top.shapes(layout.layer(number, 5)).each() if text.is_text()}
    report.check("gds pin shapes and labels", pins == len(signal_pins) and labels == set(signal_pins),
                 f"{pins} pin shapes and {len(labels)} labels on met2 and met3 for {len(signal_pins)} signal pins")
    layers = sorted(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                    for index in layout.layer_indexes() if not top.shapes(index).is_empty())
    report.note(f"top cell layers: {' '.join(layers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--design", default="bva")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--reference-spefs", required=True,
                        help="the block's own extraction of the same layout, one SPEF a corner, named as the views'")
    parser.add_argument("--skip-gds", action="store_true")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    views, reports, design = Path(args.views), Path(args.reports), args.design
    report = Report()

    # netlists
    netlist = (views / f"{design}.v").read_text()
    ports = verilog_ports(netlist)
    report.check("netlist ports", len(ports) > 0, f"{len(ports)} port bits")
    srams = len(re.findall(rf"^ {SRAM} ", netlist, re.M))
    report.check("netlist SRAM instances", srams == SRAM_COUNT, f"{srams}")
    power = (views / f"{design}_pg.v").read_text()
    power_ports = verilog_ports(power)
    expected = dict(ports, **{name: "inout" for name in SUPPLIES})
    report.check("supply netlist ports", power_ports == expected,
                 f"{len(power_ports)} port bits, {sorted(set(power_ports) ^ set(expected))[:6]} differ")
    cells = len(re.findall(r"^ sky130_fd_sc_hd__\w+ ", power, re.M))
    tied = {pin: len(re.findall(rf"\.{pin}\({pin}\)", power)) for pin in SUPPLIES}
    sram_tied = len(re.findall(r"\.vccd1\(VPWR\)", power)), len(re.findall(r"\.vssd1\(VGND\)", power))
    report.check("supply netlist connections", all(count == cells for count in tied.values()) and
                 sram_tied == (SRAM_COUNT, SRAM_COUNT),
                 f"{cells} cells, VPWR on {tied['VPWR']}, VGND on {tied['VGND']}, SRAM supplies on {sram_tied[0]}")

    # abstract
    name, size, pins, blocked = parse_lef((views / f"{design}.lef").read_text())
    report.check("lef macro", name == design, f"{name}, {size[0]} x {size[1]} um")
    signal = {pin: data for pin, data in pins.items() if data["use"] == "SIGNAL"}
    directions = {pin: data["direction"].lower() for pin, data in signal.items()}
    report.check("lef signal pins", directions == ports,
                 f"{len(signal)} pins for {len(ports)} port bits, {sorted(set(directions) ^ set(ports))[:6]} differ")
    misplaced = [pin for pin, data in signal.items()
                 if data["ports"] != 1 or not data["layers"] <= SIGNAL_LAYERS
                 or any(side(rect, size) == "inside" for rect in data["rects"])]
    report.check("lef signal pin shapes", not misplaced, f"{len(misplaced)} off the edge or off met2 and met3 {misplaced[:4]}")
    sides = {}
    for pin, data in signal.items():
        key = (side(data["rects"][0], size), data["rects"][0][4])
        sides[key] = sides.get(key, 0) + 1
    report.note("pins by side: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(sides.items())))
    no_antenna = [pin for pin, data in signal.items()
                  if not ({"ANTENNAGATEAREA", "ANTENNADIFFAREA"} & set(data["antenna"]))
                  or "ANTENNAPARTIALMETALAREA" not in data["antenna"]]
    report.check("lef antenna figures", not no_antenna, f"{len(no_antenna)} signal pins without them {no_antenna[:4]}")
    for supply, use in SUPPLIES.items():
        data = pins.get(supply)
        report.check(f"lef {supply}", data is not None and data["use"] == use and data["layers"] == {"met4", "met5"},
                     f"{sorted(data['layers']) if data else 'missing'}, "
                     f"{sum(rect[4] == 'met5' for rect in data['rects']) if data else 0} met5 and "
                     f"{sum(rect[4] == 'met4' for rect in data['rects']) if data else 0} met4 shapes")
    report.check("lef obstructions", BLOCKED_LAYERS <= blocked and "met5" not in blocked, " ".join(sorted(blocked)))

    # timing views
    clocks = {"clk_core", "clk_link"}
    clock_to_output = {}
    for corner, (voltage, temperature) in CORNERS.items():
        cell, lib_pins, lib_voltage, lib_temperature = parse_liberty((views / f"{design}_{corner}.lib").read_text())
        lib_directions = {pin: data["direction"] for pin, data in lib_pins.items()}
        report.check(f"liberty {corner} pins", cell == design and lib_directions == ports,
                     f"{len(lib_pins)} pins for {len(ports)} port bits, {sorted(set(lib_directions) ^ set(ports))[:6]} differ")
        report.check(f"liberty {corner} conditions", (lib_voltage, lib_temperature) == (voltage, temperature),
                     f"{lib_voltage} V, {lib_temperature} C")
        untimed = [pin for pin, data in lib_pins.items()
                   if pin not in clocks | CONSTANT_OUTPUTS and not (data["related"] & clocks)]
        report.check(f"liberty {corner} arcs", not untimed, f"{len(untimed)} pins without an arc to a clock {untimed[:4]}")
        figures = arcs(reports / f"views_arcs_{corner}_liberty.txt")
        routed = arcs(reports / f"views_arcs_{corner}_routed.txt")
        worst = []
        routed = {key: value for key, value in routed.items() if key[1] != "mean_arrival"}
        for key, value in routed.items():
            model = figures.get(key)
            limit = ARC_DELAY_SHARE * abs(value) if key[1].startswith("clock_to_output") else ARC_CHECK_NS
            worst.append((model is None or abs(model - value) > limit, key, model, value))
        bad = [item for item in worst if item[0]]
        report.check(f"liberty {corner} against the routed block", not bad and len(figures) == len(routed),
                     f"{len(routed)} arcs, {len(bad)} apart {[(k, m, v) for _, k, m, v in bad[:3]]}")
        clock_to_output[corner] = figures[("m_axis_tdata[0]", "clock_to_output_max")]
    order = [clock_to_output[corner] for corner in CORNERS]
    report.check("liberty clock to output by corner", order[0] > order[1] > order[2],
                 ", ".join(f"{corner} {value:.3f} ns" for corner, value in clock_to_output.items()))

    # parasitics
    terms = verilog_terms(netlist)
    for port in ports:
        terms[port] = terms.get(port, 0) + 1
    connected = {net for net, count in terms.items() if count >= 2}
    for corner in CORNERS:
        spef_design, nets = spef_nets(views / f"{design}_{corner}.spef")
        unknown = set(nets) - set(terms)
        missing = connected - set(nets)
        report.check(f"spef {corner}", spef_design == design and not unknown and not missing and len(nets) == len(set(nets)),
                     f"{len(nets)} nets, {len(connected)} nets of two or more pins in the netlist, "
                     f"{len(missing)} missing {sorted(missing)[:3]}, {len(unknown)} unknown {sorted(unknown)[:3]}")
        # each net's capacitance and resistance against the block's own extraction
        handed, _ = read_spef(views / f"{design}_{corner}.spef")
        reference, _ = read_spef(Path(args.reference_spefs) / f"{design}_{corner}.spef")
        apart = [net for net in set(handed) | set(reference)
                 if net not in handed or net not in reference
                 or any(abs(a - b) > 1e-6 + 1e-6 * abs(b) for a, b in zip(handed[net], reference[net]))]
        worst = max((net for net in set(handed) & set(reference)),
                    key=lambda net: abs(handed[net][1] - reference[net][1]))
        report.check(f"spef {corner} against the block's extraction", not apart,
                     f"{len(reference)} nets, {len(apart)} apart in capacitance or resistance {sorted(apart)[:3]}; "
                     f"total resistance {sum(v[1] for v in handed.values()):.0f} against "
                     f"{sum(v[1] for v in reference.values()):.0f} ohm, largest gap on {worst}")

    # constraints
    for mode, value in MODES.items():
        text = (views / f"{design}_{mode}.sdc").read_text()
        held = all(re.search(rf"^set_case_analysis {value} \[get_ports {port}\]$", text, re.M)
                   for port in ("scan_en", "test_mode"))
        switches = re.findall(r"::env|info exists", text)
        read = (reports / f"views_sdc_{mode}.txt").read_text()
        slacks = dict(re.findall(r"worst (max|min) slack at \w+ (\S+)", read))
        timed = all(re.fullmatch(r"-?[\d.]+", slacks.get(kind, "none")) for kind in ("max", "min"))
        report.check(f"sdc {mode}", held and not switches and timed and all(float(slacks[kind]) >= 0 for kind in ("max", "min")),
                     f"test controls at {value}: {held}, switches {switches}, worst setup {slacks.get('max')} ns, "
                     f"worst hold {slacks.get('min')} ns")

    if not args.skip_gds:
        check_gds(report, views / f"{design}.gds", json.load(open(args.tech))["sram"]["gds"], design, size, signal)
    else:
        report.note("GDS not read")

    text = "\n".join(report.lines + [f"{'FAIL' if report.failed else 'PASS'} views: {report.failed} failed"])
    print(text)
    if args.output:
        Path(args.output).write_text(text + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
