#!/usr/bin/env python3
"""Distances of the ECO's spare cells from the cells they drive, on release 1.6's layout."""
import argparse
import collections
import math
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = [line.split("#")[0].strip() for line in open(args.used)]
    used = [name for name in used if name]
    places = {}
    units = 1000.0
    inside = False
    for line in open(args.layout):
        if line.startswith("UNITS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = inside and re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                        int(match.group(4)) / units)

    # net of each spare's output, and the cells on it that are not spares
    output_net = {}
    loads = collections.defaultdict(list)
    for line in open(args.edits):
        words = line.split("#")[0].split()
        if len(words) != 3:
            continue
        instance, pin, net = words
        if instance in used and pin in ("X", "Y"):
            output_net[instance] = net
        else:
            loads[net].append(instance)

    rows = ["spare,master,group,drives,distance_um"]
    for name in used:
        if name not in places:
            raise SystemExit(f"eco_spares_report: {name} is not in {args.layout}")
        master, x, y = places[name]
        group = re.match(r"(spare_\d+)_", name).group(1)
        for load in loads.get(output_net.get(name), []):
            _, load_x, load_y = places[load]
            rows.append(f"{name},{master.replace('sky130_fd_sc_hd__', '')},{group},{load},"
                        f"{math.hypot(load_x - x, load_y - y):.1f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
