#!/usr/bin/env python3
"""Hold a placed DEF of bva and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM_LEF = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

UTILIZATION = (0.40, 0.50)
ASPECT = (1.45, 1.55)
CHANNEL_MIN = 60.0
HALO = 2.0
TAP_ROW_MIN = 14.0
CHAINS = 8
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
SIDES = [
    (re.compile(r"^s_axis_"), "west"),
    (re.compile(r"^m_axis_"), "east"),
    (re.compile(r"^(scan_|rst_|test_mode)"), "south"),
    (re.compile(r"^clk_core$"), "south"),
    (re.compile(r"^clk_link$"), "west"),
]
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df[a-z]*|dlx[a-z]*|sdlclkp)_\d+$")
# the plan's orientations, which face port 0 to the central band
ROW_ORIENT = {"north": "N", "south": "FS"}


def lef_sizes(*paths):
    sizes = {}
    for path in paths:
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


class Def:
    def __init__(self, path):
        text = path.read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, (int(x) + int(count) * int(step)) / self.dbu))
        self.pins = {}
        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        for entry in (pins.group(1).split(";") if pins else []):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            self.pins[match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        self.routed_layers = set()
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        for entry in (nets.group(1).split(";\n") if nets else []):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            # a wire has a second point; an entry with one point and a via name is a via
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\([^)]*\)\s+\(", entry))
        self.supply_layers = set()
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if special:
            # straps and rails only: via stacks and their fill patches touch every layer between
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\S+))?", special.group(1)):
                if int(width) > 0 and shape != "DRCFILL":
                    self.supply_layers.add(layer)


def parse_settings(paths):
    settings = {}
    for path in paths:
        for name, key, value in re.findall(r"^set\s+(\w+)\((\w+)\)\s+(.+?)\s*$", path.read_text(), re.M):
            settings[f"{name}.{key}"] = value.strip("{}")
    return settings


def layer_range(text):
    low, high = text.split("-")
    number = lambda name: int(re.sub(r"\D", "", name))
    return {f"met{i}" for i in range(number(low), number(high) + 1)}


def trace_chains(design):
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    masters = {name: entry[0] for name, entry in design.components.items()}

    def loads(net):
        return [(inst, pin) for inst, pin in design.nets.get(net, []) if inst != "PIN"]

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if design.pins.get(pin, {}).get("net") == net and pin.startswith("clk_"):
                    return ("PIN", pin)
            elif pin in ("X", "Y", "Q", "GCLK"):
                return (inst, pin)
        return None

    clock_of = {}

    def clock_port(net, depth=0):
        if net in clock_of:
            return clock_of[net]
        found = None
        source = driver(net)
        if source and depth < 64:
            inst, pin = source
            if inst == "PIN":
                found = pin
            else:
                upstream = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
                if upstream:
                    found = clock_port(upstream, depth + 1)
        clock_of[net] = found
        return found

    def through_buffers(net):
        """The first net behind buffers and lockup latches that reaches a scan input or output."""
        frontier, visited = [net], {net}
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in loads(current):
                    if not re.search(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp|dlxtn|dlxtp)_", masters.get(inst, "")):
                        continue
                    out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y")) or pin_net.get((inst, "Q"))
                    if not out or out in visited:
                        continue
                    visited.add(out)
                    terms = design.nets.get(out, [])
                    if any(p == "SCD" for _, p in terms) or any(i == "PIN" and p.startswith("scan_out") for i, p in terms):
                        return out
                    following.append(out)
            frontier = following
        return None

    chains = []
    for port in sorted(p for p in design.pins if re.match(r"scan_in\[\d+\]$", p)):
        net = design.pins[port]["net"]
        flops, domains, seen = [], set(), set()
        end = None
        while net and net not in seen:
            seen.add(net)
            ends = [pin for inst, pin in design.nets.get(net, []) if inst == "PIN" and pin.startswith("scan_out")]
            scan_loads = [(inst, pin) for inst, pin in loads(net) if pin == "SCD"]
            if scan_loads:
                inst = scan_loads[0][0]
                flops.append(inst)
                domains.add(clock_port(pin_net.get((inst, "CLK"), "")))
                net = pin_net.get((inst, "Q")) or pin_net.get((inst, "Q_N"))
                continue
            if ends:
                end = ends[0]
                break
            net = through_buffers(net)
        chains.append({"port": port, "end": end, "length": len(flops), "domains": domains})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, nargs="+", help="settings files in the order the stages source them",
                        default=[ROOT / "flow/sky130hd/settings.tcl", ROOT / "flow/settings.tcl"])
    args = parser.parse_args()

    failures = []
    notes = []

    def check(condition, message):
        (notes if condition else failures).append(message)

    design = Def(args.def_file)
    settings = parse_settings(args.settings)
    sizes = lef_sizes(CELL_LEF, SRAM_LEF)

    # routing layers in the settings and the layout
    signal = layer_range(settings.get("layers.signal", "met0-met0"))
    check(signal == SIGNAL_LAYERS, f"signal layers {sorted(signal)} in the settings, met1 to met4 wanted")
    clock = layer_range(settings.get("layers.clock", "met0-met0"))
    check(clock <= SIGNAL_LAYERS, f"clock layers {sorted(clock)} lie within the signal layers")
    check(design.routed_layers <= SIGNAL_LAYERS, f"signal wires on {sorted(design.routed_layers) or 'no layer yet'}")
    check(design.supply_layers <= SUPPLY_LAYERS and design.supply_layers,
          f"supply wires on {sorted(design.supply_layers)}, met1, met4 and met5 allowed")

    # outline and utilization
    if not design.rows:
        failures.append("no rows in the DEF")
        core = design.die
    else:
        core = [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
                max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 2.72]
    width, height = core[2] - core[0], core[3] - core[1]
    check(ASPECT[0] <= width / height <= ASPECT[1], f"core {width:.1f} x {height:.1f} um, aspect {width / height:.3f}")
    unknown = sorted({entry[0] for entry in design.components.values() if entry[0] not in sizes})
    check(not unknown, f"masters without a LEF size: {unknown[:5]}")
    physical = re.compile(r"__(tapvpwrvgnd|decap|fill)_")
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in design.components.values()
                    if m in sizes and m != SRAM and not physical.search(m))
    macros = {name: entry for name, entry in design.components.items() if entry[0] == SRAM}
    macro_area = len(macros) * sizes[SRAM][0] * sizes[SRAM][1]
    utilization = (cell_area + macro_area) / (width * height)
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization {100 * utilization:.1f}% of cells and macros over the core")

    # macros: count, orientation by row, channels, keep-outs
    check(len(macros) == 9, f"{len(macros)} SRAMs placed")
    mw, mh = sizes[SRAM]
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        boxes[name] = (x, y, x + mw, y + mh, orient)
    centre_y = (core[1] + core[3]) / 2
    for name, (x1, y1, x2, y2, orient) in sorted(boxes.items()):
        if y2 >= core[3] - 60:
            row = "north"
        elif y1 <= core[1] + 60:
            row = "south"
        else:
            check(y1 > core[1] + 60 and y2 < core[3] - 60, f"{name} in the central band, {orient}")
            continue
        check(orient == ROW_ORIENT[row], f"{name} in the {row} row is {orient}, {ROW_ORIENT[row]} faces port 0 inward")
        gap = (core[3] - y2) if row == "north" else (y1 - core[1])
        check(gap < 0.01 or gap >= TAP_ROW_MIN, f"{name} is {gap:.2f} um from the {row} core edge")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            if dx < CHANNEL_MIN and dy < CHANNEL_MIN:
                failures.append(f"{first} and {second} are {max(dx, dy):.1f} um apart, under {CHANNEL_MIN} um")
    crowded = 0
    for name, (master, status, x, y, orient) in design.components.items():
        if master == SRAM or x is None or master not in sizes:
            continue
        w, h = sizes[master]
        for x1, y1, x2, y2, _ in boxes.values():
            if x < x2 + HALO and x + w > x1 - HALO and y < y2 + HALO and y + h > y1 - HALO:
                crowded += 1
                break
    check(crowded == 0, f"{crowded} cells inside the {HALO} um keep-out round the SRAMs")
    unplaced = sum(1 for entry in design.components.values() if entry[2] is None)
    check(unplaced == 0, f"{unplaced} unplaced cells")

    # no register in the strips between the SRAM rows and the die edge, which
    # the clock reaches only through a channel (flow/strips.tcl)
    if boxes:
        south = min(box[1] for box in boxes.values())
        north = max(box[3] for box in boxes.values())
        stripped = sorted(name for name, (master, status, x, y, orient) in design.components.items()
                          if REGISTER.search(master) and x is not None
                          and (y < south or y + sizes.get(master, (0, 0))[1] > north))
        check(not stripped, f"{len(stripped)} registers in the strips beyond the SRAM rows"
              + (f" ({', '.join(stripped[:3])})" if stripped else ""))

    # pins by side
    die = design.die
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in SIDES if pattern.match(name)), None)
        if side is None:
            failures.append(f"pin {name} has no side in the plan")
            continue
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        found = ("west" if abs(pin["x"] - die[0]) < 1 else "east" if abs(pin["x"] - die[2]) < 1
                 else "south" if abs(pin["y"] - die[1]) < 1 else "north" if abs(pin["y"] - die[3]) < 1 else "inside")
        if found != side:
            failures.append(f"pin {name} on the {found} edge, the plan puts it {side}")
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.append(f"pin {name} on {pin['layer']}")
    clk = design.pins.get("clk_core")
    if clk and clk["x"] is not None:
        offset = abs(clk["x"] - (die[0] + die[2]) / 2)
        check(offset < 0.05 * (die[2] - die[0]), f"clk_core {offset:.1f} um from the middle of the south edge")
    notes.append(f"{len(design.pins)} pins checked for their sides")

    # scan chains
    chains = trace_chains(design)
    stitched = [c for c in chains if c["end"] and c["length"]]
    check(len(stitched) == CHAINS, f"{len(stitched)} stitched scan chains of {CHAINS}")
    for chain in chains:
        domains = sorted(d or "none" for d in chain["domains"])
        want = "clk_link" if chain["port"] == "scan_in[0]" else "clk_core"
        check(domains == [want] and chain["end"] == chain["port"].replace("scan_in", "scan_out"),
              f"chain {chain['port']} to {chain['end']}: {chain['length']} flops on {', '.join(domains) or 'no clock'}")
    lengths = [c["length"] for c in chains if c["port"] != "scan_in[0]" and c["length"]]
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"clk_core chains of {min(lengths)} to {max(lengths)} flops")

    for note in notes:
        print(f"ok    {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_floorplan: {len(notes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
