#!/usr/bin/env python3
"""Fail when an SRAM address or mask pin's slew exceeds its bound at a corner.

Each TSV comes from scripts/sram_pin_slew.tcl at one corner. The bounds are given as CORNER=NS, and the
sign-off configuration's reason for these pins under [[timing.macro_pin]] must state the same figures
and name this check, so that the two cannot drift apart.
"""
import argparse
import csv
import re
import sys
import tomllib

PINS = 198


def fail(message):
    sys.exit(f"sram pin slew: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", action="append", required=True, help="CORNER=NS")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[timing.macro_pin]] reason")
    parser.add_argument("--check-name", required=True, help="the make target that the reason must name")
    parser.add_argument("tsv", nargs="+")
    args = parser.parse_args()

    bounds = {}
    for item in args.bound:
        corner, _, value = item.partition("=")
        try:
            bounds[corner] = float(value)
        except ValueError:
            fail(f"bound {item!r} is not CORNER=NS")

    config = tomllib.load(open(args.config, "rb"))
    entries = [entry for entry in config.get("timing", {}).get("macro_pin", [])
               if any("addr0" in name for name in entry.get("name", []))]
    if len(entries) != 1:
        fail(f"{args.config} has {len(entries)} [[timing.macro_pin]] entries for the address pins, not one")
    reason = entries[0].get("reason", "")
    if args.check_name not in reason:
        fail(f"the reason in {args.config} does not name {args.check_name}")
    for corner, bound in bounds.items():
        if f"{bound:.3f} ns" not in reason:
            fail(f"the reason in {args.config} does not state {bound:.3f} ns (the bound at {corner})")

    seen = set()
    over = []
    for path in args.tsv:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            fail(f"{path} has no pins")
        corners = {row["corner"] for row in rows}
        if len(corners) != 1:
            fail(f"{path} holds {len(corners)} corners")
        corner = corners.pop()
        if corner not in bounds:
            fail(f"{path} is at {corner}, which has no bound")
        if corner in seen:
            fail(f"two files at {corner}")
        seen.add(corner)
        if len(rows) != PINS:
            fail(f"{path} has {len(rows)} pins, not {PINS}")
        worst = None
        for row in rows:
            if not re.fullmatch(r"\d+\.\d+", row["slew_ns"]):
                fail(f"{path}: unreadable slew {row['slew_ns']!r} at {row['pin']}")
            slew = float(row["slew_ns"])
            if worst is None or slew > worst[0]:
                worst = (slew, row["pin"])
            if slew > bounds[corner]:
                over.append((corner, slew, row["pin"]))
        count = sum(1 for item in over if item[0] == corner)
        print(f"sram pin slew: {corner} worst {worst[0]:.4f} ns at {worst[1]}, bound {bounds[corner]:.3f} ns, "
              f"{count} pins over")
    missing = set(bounds) - seen
    if missing:
        fail(f"no slews at {', '.join(sorted(missing))}")
    for corner, slew, pin in sorted(over, key=lambda item: -item[1])[:10]:
        print(f"sram pin slew: {corner} {pin} {slew:.4f} ns over {bounds[corner]:.3f} ns")
    if over:
        fail(f"{len(over)} of {PINS * len(seen)} pin slews over their bound")
    print(f"sram pin slew: PASS, {PINS} pins at {len(seen)} corners within their bounds")


if __name__ == "__main__":
    main()
