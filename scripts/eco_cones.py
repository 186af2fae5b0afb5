#!/usr/bin/env python3
"""Cone by cone comparison of two synthesized netlists of the block.

Both netlists come from the same synthesis script, so that registers keep
their names. Every register output, SRAM output and input port is a free
variable, driven with the same random words on both sides; every register
and clock gate input, SRAM input and output port is a compare point. A point
whose value differs on any word has a changed fan-in cone. The comparison is
by simulation: a point that it reports equal can still differ on a word it
did not draw, and the ECO's equivalence check is the proof.
"""
import argparse
import random
import re
import sys

sys.path.insert(0, "scripts/atpg")
from model import LIBERTY, read_liberty, read_netlist, parse_expression  # noqa: E402

SEQUENTIAL = re.compile(r"__(df|sdf|dl|sdl)|sky130_sram")


def evaluate(netlist, liberty, words, width, seed):
    ports, instances = netlist
    masters = {cell for cell, _, _ in instances}
    cells = read_liberty(liberty, {m for m in masters if m.startswith("sky130_fd_sc_hd__")})
    mask = (1 << width) - 1
    value = {"1'b0": 0, "1'b1": mask}
    drivers = {}
    points = {}
    generator = random.Random(seed)

    def word(name):
        if name not in words:
            words[name] = generator.getrandbits(width)
        return words[name]

    for name, direction in ports.items():
        if direction == "input":
            value[name] = word("port " + name)
    for cell, name, pins in instances:
        if SEQUENTIAL.search(cell):
            for pin, net in pins.items():
                library = cells.get(cell, {}).get(pin.split("[")[0], {})
                if library.get("direction") == "output" or (cell.startswith("sky130_sram") and pin.startswith("dout")):
                    value[net] = word(f"{name}/{pin}")
            continue
        outputs = [pin for pin, info in cells[cell].items() if info["direction"] == "output"]
        for pin in outputs:
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins, pin)

    # combinational cells, evaluated on demand
    functions = {}

    def net_value(net, depth=0):
        if net in value:
            return value[net]
        if net not in drivers:
            value[net] = word("open " + net)
            return value[net]
        cell, name, pins, out = drivers[net]
        key = (cell, out)
        if key not in functions:
            inputs = [pin for pin, info in cells[cell].items() if info["direction"] == "input"]
            functions[key] = (inputs, parse_expression(cells[cell][out]["function"], inputs))
        inputs, table = functions[key]
        values = [net_value(pins[pin], depth + 1) if pin in pins else 0 for pin in inputs]
        result = 0
        for row in range(1 << len(inputs)):
            if not table >> row & 1:
                continue
            term = mask
            for index, bits in enumerate(values):
                term &= bits if row >> index & 1 else ~bits & mask
                if not term:
                    break
            result |= term
        value[net] = result
        return result

    sys.setrecursionlimit(100000)
    for cell, name, pins in instances:
        if not SEQUENTIAL.search(cell):
            continue
        for pin, net in pins.items():
            library = cells.get(cell, {}).get(pin.split("[")[0], {})
            is_output = library.get("direction") == "output" or (cell.startswith("sky130_sram") and pin.startswith("dout"))
            if not is_output and net not in ("1'b0", "1'b1"):
                points[f"{name}/{pin}"] = net_value(net)
    for name, direction in ports.items():
        if direction == "output":
            points["port " + name] = net_value(name)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--planned", help="file of the compare points that the plan changes; others fail")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    words = {}
    before = evaluate(read_netlist(args.before), args.liberty, words, args.width, args.seed)
    after = evaluate(read_netlist(args.after), args.liberty, words, args.width, args.seed)

    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    changed = sorted(point for point in set(before) & set(after) if before[point] != after[point])
    lines = [f"compare points: {len(before)} before, {len(after)} after, {args.width} random words",
             f"points only before: {len(only_before)}", *[f"  {point}" for point in only_before],
             f"points only after: {len(only_after)}", *[f"  {point}" for point in only_after],
             f"changed cones: {len(changed)}"]
    for point in changed:
        differing = bin(before[point] ^ after[point]).count("1")
        lines.append(f"  {point}: differs on {differing} of {args.width} words")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + [line for line in lines[1:] if not line.startswith("  ")]))
    if only_before or only_after:
        print("eco_cones: FAIL, the netlists' registers differ; the comparison pairs registers by name")
        return 1
    if args.planned:
        planned = {line.split("#")[0].strip() for line in open(args.planned)} - {""}
        if planned != set(changed):
            print(f"eco_cones: FAIL, changed but not planned: {sorted(set(changed) - planned)}; "
                  f"planned but unchanged: {sorted(planned - set(changed))}")
            return 1
        print(f"eco_cones: PASS, the {len(planned)} planned cones and no other changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
