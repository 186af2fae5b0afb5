#!/usr/bin/env python3
"""List the supply feed points of bva for the sign-off's IR drop analysis.

The block's met5 straps run west to east across the whole die. A chip's grid
meets them at the block's west and east edges, since its own met4 cannot cross
the block, so current enters at the two ends of each met5 strap and nowhere
else. Each point lies 1 um inside the die on the strap's centre line.
"""

import argparse
import re
import sys
from pathlib import Path

INSET_UM = 1.0


def straps(text, net):
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not block:
        sys.exit("power_sources: no SPECIALNETS in the DEF")
    found = []
    current = None
    for line in block.group(1).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            current = start.group(1)
        if current != net:
            continue
        wire = re.search(r"(?:ROUTED|NEW)\s+met5\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(\*|-?\d+)\s*\)", line)
        if wire:
            width, x1, y, x2, y2 = wire.groups()
            if y2 == "*" or y2 == y:
                found.append((int(x1), int(x2), int(y)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
    args = parser.parse_args()
    text = args.def_file.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    for net in args.nets:
        points = []
        for x1, x2, y in sorted(straps(text, net), key=lambda s: s[2]):
            # only straps that reach both edges meet the chip's grid
            if min(x1, x2) > die[0] or max(x1, x2) < die[2]:
                continue
            for x in (min(x1, x2) / dbu + INSET_UM, max(x1, x2) / dbu - INSET_UM):
                points.append(f'["met5", {x:.2f}, {y / dbu:.2f}]')
        if not points:
            sys.exit(f"power_sources: no met5 straps on {net}")
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
