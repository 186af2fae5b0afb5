#!/usr/bin/env python3
"""Spare cell groups of a routed layout: kinds, area, share, ties and reach."""

import argparse
import collections
import csv
import json
import re
import sys

REGISTER = re.compile(r"__(sdf|sedf|edf|df|dl[xr])")
# the top clock tree's nets and cells, as flow/clock_tree.tcl names them
TOP_CLOCK = re.compile(r"^clk_core_(root|trunk|top_|rep_)")


def read_lef(path):
    sizes = {}
    directions = collections.defaultdict(dict)
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions


def read_def(path, spare_prefix):
    units = None
    components = {}
    pins = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = statement[1], statement[2]
                where = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        where = (float(statement[index + 2]), float(statement[index + 3]))
                        break
                components[name] = (master, where)
            elif section == "NETS" and statement[0] == "-":
                net = statement[1]
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    inst, pin = statement[index + 1], statement[index + 2]
                    if inst.startswith(spare_prefix) or TOP_CLOCK.match(net):
                        pins[(inst, pin)] = net
                    index += 4
            statement = []
    if units is None:
        raise ValueError("no UNITS in the DEF")
    return units, components, pins


def segment_distance(px, py, x0, y0, x1, y1):
    """Manhattan distance from a point to an axis-parallel segment."""
    return (max(0.0, min(x0, x1) - px, px - max(x0, x1)) + max(0.0, min(y0, y1) - py, py - max(y0, y1)))


def l_distance(px, py, wire):
    """Distance from a point to the nearer of the two L-shaped routes of a wire from (x0, y0) to (x1, y1)."""
    x0, y0, x1, y1 = wire
    first = min(segment_distance(px, py, x0, y0, x1, y0), segment_distance(px, py, x1, y0, x1, y1))
    second = min(segment_distance(px, py, x0, y0, x0, y1), segment_distance(px, py, x0, y1, x1, y1))
    return min(first, second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True, help="the technology set-up's tech.json, for the cell LEF")
    parser.add_argument("--synth-cells", required=True, help="the synthesis cell report")
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--reach", type=float, default=200.0)
    parser.add_argument("--along", type=float, default=60.0,
                        help="a group this near a top clock net's wire holds the clock mix (um)")
    parser.add_argument("--share", default="0.02,0.04")
    parser.add_argument("--bin", type=float, default=40.0, help="density bin in microns")
    parser.add_argument("--used", help="file of spare cells that ECOs have taken, one name a line")
    parser.add_argument("--groups-csv")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def fail(message):
        failures.append(message)
        lines.append("FAIL " + message)

    with open(args.tech) as tech:
        tech_data = json.load(tech)
    sizes, directions = read_lef(tech_data["cell_lef"])
    units, components, pins = read_def(args.layout, args.prefix)

    total = macros = None
    with open(args.synth_cells) as report:
        for line in report:
            words = line.split()
            if len(words) >= 3 and words[-1] == "cells" and total is None:
                total = int(words[0])
            elif len(words) == 3 and words[2] == args.macro:
                macros = int(words[0])
    if total is None or macros is None:
        print("spares check: FAIL the synthesis cell report gives no cell or macro count")
        return 1
    standard = total - macros

    # spares by group and kind
    groups = collections.defaultdict(list)
    for name, (master, where) in components.items():
        if name.startswith(args.prefix):
            if where is None:
                fail(f"{name} is not placed")
                continue
            group = name[len(args.prefix):].split("_")[0]
            groups[group].append((name, master, where))
    if not groups:
        print("spares check: FAIL no spare cells in the layout")
        return 1

    kinds = collections.Counter()
    area = collections.Counter()
    for members in groups.values():
        for name, master, where in members:
            if master not in sizes:
                fail(f"{master} of {name} is not in the LEF")
                continue
            kinds[master] += 1
            area[master] += sizes[master][0] * sizes[master][1]
    # one base mix in every group, with an inverter and a buffer of drive 4 or
    # more; the clock mix, the top tree's sizes, in every group along a top
    # clock net's wire and in no other
    clock_kind = re.compile(r"__clk(inv|buf)_\d+$")
    base_mixes = collections.Counter(tuple(sorted(master for _, master, _ in members if not clock_kind.search(master)))
                                     for members in groups.values())
    clock_mixes = {group: tuple(sorted(master for _, master, _ in members if clock_kind.search(master)))
                   for group, members in groups.items()}
    if len(base_mixes) != 1:
        fail(f"{len(base_mixes)} different base mixes, one expected")
    for mix in base_mixes:
        for kind in ("inv", "buf"):
            drives = [int(m.group(1)) for master in mix for m in [re.search(rf"__{kind}_(\d+)$", master)] if m]
            if not drives or max(drives) < 4:
                fail(f"the base mix has no {kind} of drive 4 or more")
    top_tree_masters = collections.Counter(master for name, (master, _) in components.items() if TOP_CLOCK.match(name))
    if not top_tree_masters:
        fail("no top clock tree cells in the layout")
    clock_sets = collections.Counter(mix for mix in clock_mixes.values() if mix)
    if len(clock_sets) > 1:
        fail(f"{len(clock_sets)} different clock mixes, one expected")
    clock_set = next(iter(clock_sets), ())
    # the top tree is built of its strongest inverter and buffer; the
    # balancing's slower inverters are listed, not required
    built = set()
    for kind in ("clkinv", "clkbuf"):
        drives = {int(m.group(1)): master for master in top_tree_masters for m in [re.search(rf"__{kind}_(\d+)$", master)] if m}
        if drives:
            built.add(drives[max(drives)])
    if not set(clock_set) >= built:
        fail(f"the clock mix {sorted(set(clock_set))} lacks the top tree's built sizes {sorted(built - set(clock_set))}")
    slower = sorted(set(top_tree_masters) - set(clock_set))
    if slower:
        lines.append(f"top tree sizes not in the clock mix: {', '.join(master.split('__')[-1] for master in slower)}")

    spare_cells = sum(count for master, count in kinds.items() if master != args.tie)
    ties = kinds[args.tie]
    low, high = (float(value) for value in args.share.split(","))
    share = spare_cells / standard
    lines.append(f"spare cells {spare_cells} in {len(groups)} groups, with {ties} tie cells")
    lines.append(f"synthesized standard cells {standard}, share {100 * share:.2f}% "
                 f"({100 * (spare_cells + ties) / standard:.2f}% with the ties)")
    if not low <= share <= high:
        fail(f"share {100 * share:.2f}% outside {100 * low:.0f} to {100 * high:.0f}%")
    lines.append("kind                          cells  area_um2")
    for master in sorted(kinds):
        lines.append(f"{master:30s}{kinds[master]:6d}  {area[master]:9.1f}")
    lines.append(f"{'total':30s}{sum(kinds.values()):6d}  {sum(area.values()):9.1f}")

    # spares taken by ECOs are wired into the logic, so they are exempt from
    # the tie check; each must be a spare and must no longer be fully tied
    used = set()
    if args.used:
        with open(args.used) as listing:
            used = {line.split("#")[0].strip() for line in listing} - {""}
        unknown = sorted(name for name in used if name not in components or not name.startswith(args.prefix))
        if unknown:
            fail(f"{len(unknown)} cells listed as used are not spares of this layout, {unknown[0]} first")

    # every input tied to the group's own tie cell, every output open
    tie_nets = {}
    for group, members in groups.items():
        for name, master, _ in members:
            if master == args.tie:
                tie_nets[pins.get((name, "LO"))] = group
    tie_nets.pop(None, None)
    loose = []
    still_tied = []
    for group, members in groups.items():
        for name, master, _ in members:
            if master == args.tie:
                continue
            wrong = []
            for pin, direction in directions.get(master, {}).items():
                if pin in ("VPWR", "VGND", "VPB", "VNB"):
                    continue
                net = pins.get((name, pin))
                if direction == "INPUT" and tie_nets.get(net) != group:
                    wrong.append(f"{name}/{pin} on {net}")
                elif direction == "OUTPUT" and net is not None:
                    wrong.append(f"{name}/{pin} drives {net}")
            if name in used:
                if not wrong:
                    still_tied.append(name)
            else:
                loose.extend(wrong)
    if loose:
        fail(f"{len(loose)} spare pins not tied to their group's tie cell or not open, {loose[0]} first")
    if still_tied:
        fail(f"{len(still_tied)} spares listed as used are still tied and open, {still_tied[0]} first")
    if args.used:
        free = {group: sum(1 for name, master, _ in members if master != args.tie and name not in used)
                for group, members in groups.items()}
        fewest = min(free, key=free.get)
        lines.append(f"spares used by ECOs {len(used)} in {sum(1 for group in groups if any(name in used for name, _, _ in groups[group]))} groups, "
                     f"fewest left in a group {free[fewest]} (group {fewest})")

    # group centres, and the distance from every register to the nearest
    centres = {}
    spread = 0.0
    for group, members in groups.items():
        points = []
        for name, master, (x, y) in members:
            width, height = sizes.get(master, (0.0, 0.0))
            points.append((x / units + width / 2, y / units + height / 2))
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        centres[group] = (cx, cy)
        spread = max(spread, max(abs(px - cx) + abs(py - cy) for px, py in points))
    lines.append(f"largest distance from a spare cell to its group's centre {spread:.1f} um")

    # groups along the top clock nets' wires: either L-shaped route from each driver to each load
    nets = collections.defaultdict(list)
    for (inst, pin), net in pins.items():
        if TOP_CLOCK.match(net) and inst in components and components[inst][1] is not None:
            master, (x, y) = components[inst]
            width, height = sizes.get(master, (0.0, 0.0))
            output = directions.get(master, {}).get(pin) == "OUTPUT"
            nets[net].append((output, x / units + width / 2, y / units + height / 2))
    boxes = []
    for net, ends in nets.items():
        drivers = [end for end in ends if end[0]]
        if len(drivers) != 1:
            fail(f"top clock net {net} has {len(drivers)} drivers in the layout")
            continue
        _, dx, dy = drivers[0]
        boxes += [(dx, dy, x, y) for output, x, y in ends if not output]
    if not boxes:
        fail("no top clock net wires found")
    near = {group for group, (cx, cy) in centres.items()
            if any(l_distance(cx, cy, wire) <= args.along for wire in boxes)}
    lacking = sorted((group for group in near if clock_mixes[group] != clock_set or not clock_set), key=int)
    extra = sorted((group for group in clock_mixes if clock_mixes[group] and group not in near), key=int)
    sizes_text = ", ".join(f"{master.split('__')[-1]} {count}" for master, count in sorted(top_tree_masters.items()))
    lines.append(f"top clock nets {len(nets)}, their cells {sizes_text}; "
                 f"groups within {args.along:.0f} um of their wires {len(near)}, with the clock mix "
                 f"{sum(1 for group in near if group not in lacking)}; clock mix elsewhere {len(extra)}")
    if lacking:
        fail(f"{len(lacking)} groups along a top clock net lack the clock mix, group {lacking[0]} first")

    worst = (-1.0, None, None)
    registers = 0
    for name, (master, where) in components.items():
        if name.startswith(args.prefix) or where is None or not REGISTER.search(master):
            continue
        registers += 1
        width, height = sizes.get(master, (0.0, 0.0))
        rx, ry = where[0] / units + width / 2, where[1] / units + height / 2
        group, distance = min(((group, abs(rx - cx) + abs(ry - cy)) for group, (cx, cy) in centres.items()),
                              key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, group)
    if registers == 0:
        fail("no registers in the layout")
    else:
        lines.append(f"registers {registers}, largest distance to the nearest group {worst[0]:.1f} um "
                     f"(Manhattan, limit {args.reach:.0f}) at {worst[1]}, group {worst[2]}")
        if worst[0] > args.reach:
            fail(f"register {worst[1]} lies {worst[0]:.1f} um from the nearest group")

    # local density that the spares add, in square bins, against the bins
    # that are already the most crowded
    macro_sizes, _ = read_lef(tech_data["sram"]["lef"])
    physical = tuple(tech_data["fill_cells"]) + tuple(tech_data["decap_cells"]) + (tech_data["tap"]["cell"],)
    step = args.bin
    logic = collections.Counter()
    spare_area = collections.Counter()
    leaves = collections.Counter()
    modules = collections.defaultdict(collections.Counter)
    macro_boxes = []
    for name, (master, where) in components.items():
        if where is None:
            continue
        x, y = where[0] / units, where[1] / units
        if master in macro_sizes:
            width, height = macro_sizes[master]
            macro_boxes.append((x, y, x + width, y + height))
            continue
        if master in physical or master not in sizes:
            continue
        width, height = sizes[master]
        key = (int((x + width / 2) // step), int((y + height / 2) // step))
        if name.startswith(args.prefix):
            spare_area[key] += width * height
        else:
            logic[key] += width * height
            if "_leaf_" in name:
                leaves[key] += 1
            parts = name.replace("\\", "").split(".")
            if len(parts) > 2:
                modules[key][".".join(parts[:2])] += 1

    def capacity(key):
        left, bottom = key[0] * step, key[1] * step
        free = step * step
        for x0, y0, x1, y1 in macro_boxes:
            free -= max(0.0, min(x1, left + step) - max(x0, left)) * max(0.0, min(y1, bottom + step) - max(y0, bottom))
        return free

    density = {}
    for key in set(logic) | set(spare_area):
        room = capacity(key)
        if room >= step * step / 2:
            density[key] = (logic[key] / room, (logic[key] + spare_area[key]) / room)
    crowded = sorted(density, key=lambda key: density[key][0], reverse=True)
    top_share = crowded[: max(1, len(crowded) // 20)]
    lines.append(f"density in {step:.0f} um bins: the most crowded bin {100 * density[crowded[0]][0]:.1f}%, "
                 f"the most crowded 5% of bins from {100 * density[top_share[-1]][0]:.1f}%")
    with_spares = sorted((key for key in density if spare_area[key] > 0), key=lambda key: density[key][1], reverse=True)
    in_top = [key for key in with_spares if key in set(top_share)]
    lines.append(f"bins with spares {len(with_spares)}, of which {len(in_top)} among the most crowded 5%; "
                 f"largest added {100 * max(density[key][1] - density[key][0] for key in with_spares):.1f} points")
    lines.append("densest bins with spares: x_um y_um  before  after  leaf_buffers  main_module")
    for key in with_spares[:8]:
        before, after = density[key]
        main = modules[key].most_common(1)[0][0] if modules[key] else "-"
        lines.append(f"  {key[0] * step:6.0f} {key[1] * step:6.0f}  {100 * before:5.1f}%  {100 * after:5.1f}%  "
                     f"{leaves[key]:3d}  {main}")

    if args.groups_csv:
        with open(args.groups_csv, "w", newline="") as table:
            table.write(f"# generated by scripts/check_spares.py (make spares-check) from {args.layout}\n")
            writer = csv.writer(table)
            writer.writerow(["group", "x_um", "y_um", "cells"])
            for group in sorted(groups, key=int):
                cx, cy = centres[group]
                writer.writerow([f"{args.prefix}{group}", f"{cx:.1f}", f"{cy:.1f}", len(groups[group])])

    verdict = "FAIL" if failures else "PASS"
    lines.append(f"spares check: {verdict}")
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
