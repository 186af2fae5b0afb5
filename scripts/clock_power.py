#!/usr/bin/env python3
"""Clock power of a sign-off run by kind of clock cell.

Reads the sign-off command's per-instance power table and its list of the
instances that carry a clock, and sums the clock group by the names that
flow/clock_tree.tcl gives its cells.
"""
import argparse
import collections
import re
import sys

KINDS = [
    ("top inverters", re.compile(r"^clk_core_(root|trunk|top_)")),
    ("top repeaters", re.compile(r"^clk_core_rep_")),
    ("pad buffers", re.compile(r"^clk_core_leaf_.*_pad")),
    ("leaf buffers", re.compile(r"^clk_core_leaf_")),
    ("free buffers", re.compile(r"^clk_core_free_")),
    ("gate copies", re.compile(r"_copy_\d+(_r\d+)*$")),
]
OTHER = "clk_link tree and other clock cells"


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return OTHER


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--groups", required=True, help="power/clocks.log of the same run")
    args = parser.parse_args()

    clock = set()
    with open(args.groups) as groups:
        for line in groups:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] == "clock":
                clock.add(fields[2])
    if not clock:
        sys.exit(f"clock power: no clock instance in {args.groups}")

    totals = collections.OrderedDict((kind, [0, 0.0, 0.0, 0.0]) for kind, _ in KINDS)
    totals[OTHER] = [0, 0.0, 0.0, 0.0]
    found = set()
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"clock power: unexpected header in {args.instances}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"clock power: line {number} of {args.instances} has {len(fields)} fields")
            if fields[0] not in clock:
                continue
            found.add(fields[0])
            entry = totals[kind_of(fields[0])]
            entry[0] += 1
            entry[1] += float(fields[2])
            entry[2] += float(fields[3])
            entry[3] += float(fields[5])
    missing = clock - found
    if missing:
        sys.exit(f"clock power: {len(missing)} clock instances have no power, {sorted(missing)[:3]}")

    print(f"{'kind':38s} {'cells':>6s} {'internal mW':>12s} {'switching mW':>13s} {'total mW':>9s}")
    total = 0.0
    for kind, (count, internal, switching, power) in totals.items():
        print(f"{kind:38s} {count:6d} {internal * 1e3:12.3f} {switching * 1e3:13.3f} {power * 1e3:9.3f}")
        total += power
    print(f"{'clock group':38s} {len(clock):6d} {'':12s} {'':13s} {total * 1e3:9.3f}")


if __name__ == "__main__":
    main()
