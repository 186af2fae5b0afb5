#!/usr/bin/env python3
"""Fail when a clock tree of a layout uses a cell that the technology set-up's clock-cell list leaves out.

The trees are traced from each clock port through every cell that the clock enters on a pin other than a
register's or a macro's clock pin. A cell that drives nothing is a load and is only counted. Every other
such cell must be the root, a tree builder's buffer, a short-span cell or a clock gate of the list
(build/tech/tech.json, key clock), and none may match a removed pattern.
"""
import argparse
import collections
import fnmatch
import json
import re
import sys

SINK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}


def fail(message):
    sys.exit(f"clock cells: FAIL, {message}")


def read_lef_pins(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper() == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1)] = match.group(2)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        # connections come before the first '+' of the net's routing and properties
        body = entry[head.end():].split("\n+", 1)[0]
        body = re.split(r"\s\+\s", body, maxsplit=1)[0]
        nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="tech.json of the technology set-up")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' pin directions")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    args = parser.parse_args()

    tech = json.load(open(args.tech))
    clock = tech.get("clock")
    if not clock or not all(key in clock for key in ("buffers", "root", "short_span", "gates", "removed")):
        fail(f"{args.tech} has no complete clock-cell list")
    admitted = set(clock["buffers"]) | {clock["root"]} | set(clock["short_span"])
    gates = clock["gates"]
    removed = clock["removed"]
    lefs = args.lef or [tech["cell_lef"]]
    outputs = read_lef_pins(lefs)
    components, nets = read_def(args.def_path)

    # pin to net, and the net that each cell output drives
    net_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = name

    used = collections.Counter()
    loads = collections.Counter()
    errors = []
    seen_nets = set()
    for port in args.clock:
        start = net_of.get(("PIN", port))
        if start is None:
            fail(f"no net on clock port {port}")
        queue = [start]
        while queue:
            net = queue.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN":
                    continue
                master = components.get(inst)
                if master is None:
                    fail(f"net {net} names {inst}, which is not a component")
                if pin in outputs.get(master, set()):
                    continue
                is_gate = any(fnmatch.fnmatch(master, pattern) for pattern in gates)
                if pin in SINK_PINS and not is_gate:
                    continue
                if master not in outputs:
                    fail(f"{master} of {inst} is in no LEF read")
                driven = [net_of[(inst, output)] for output in outputs[master] if (inst, output) in net_of]
                # a cell that drives nothing, such as an antenna load, is a load of the tree and no stage of it
                if not driven:
                    loads[master] += 1
                    continue
                used[master] += 1
                for pattern, reason in removed.items():
                    if fnmatch.fnmatch(master, pattern):
                        errors.append(f"{inst} ({master}) on {port}'s tree is excluded: {reason}")
                if master not in admitted and not is_gate:
                    errors.append(f"{inst} ({master}) on {port}'s tree is not on the clock-cell list")
                queue.extend(driven)

    if not used:
        fail("no clock cell found on the traced trees")
    for master, count in sorted(used.items()):
        print(f"clock cells: {count:6d} {master}")
    for master, count in sorted(loads.items()):
        print(f"clock cells: {count:6d} {master} as a load that drives nothing")
    for line in errors[:20]:
        print(f"clock cells: {line}")
    if errors:
        fail(f"{len(errors)} cells of the clock trees are not admitted by the clock-cell list")
    print(f"clock cells: PASS, {sum(used.values())} cells of {len(used)} kinds on the trees of "
          f"{', '.join(args.clock)}, every one on the clock-cell list")


if __name__ == "__main__":
    main()
