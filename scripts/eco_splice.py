#!/usr/bin/env python3
"""Splice the routed nets of the ECO's scratch session into the ECO's DEF.

The base DEF holds every cell and every held net's wiring as release 1.6 has
them, and the changed nets without wires. Each changed net's entry is taken
whole from the scratch DEF, where the router drew it; every other line of the
base DEF is kept as it is. A via that the scratch DEF defines and the base
does not is added to VIAS.
"""
import argparse
import re
import sys


def sections(lines):
    """Start and end line of VIAS and NETS."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"(END )?(VIAS|NETS)\b", line)
        if match:
            found[(match.group(2), bool(match.group(1)))] = index
    for key in (("VIAS", False), ("VIAS", True), ("NETS", False), ("NETS", True)):
        if key not in found:
            sys.exit(f"eco_splice: no {' '.join(['END'] if key[1] else [])}{key[0]} section")
    return found


def entries(lines, start, end):
    """Each entry of a section by name, as its lines."""
    result = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            result[name] = []
        if name is None:
            sys.exit(f"eco_splice: line outside an entry: {line.rstrip()}")
        result[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return result


def guides(path):
    """Each net's block of a guide file, by name."""
    result = {}
    lines = open(path).read().splitlines(keepends=True)
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name or index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            sys.exit(f"eco_splice: unparsed line {index + 1} of {path}")
        end = index + 2
        while end < len(lines) and lines[end].strip() != ")":
            end += 1
        if end == len(lines):
            sys.exit(f"eco_splice: {path} ends inside net {name}")
        result[name] = "".join(lines[index:end + 1])
        index = end + 1
    return result


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "\\[" not in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--base-guides", required=True)
    parser.add_argument("--routed-guides", required=True)
    parser.add_argument("--guides-output", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    nets = [def_name(line.strip()) for line in open(args.nets) if line.strip()]

    base_at = sections(base)
    routed_at = sections(routed)
    base_nets = entries(base, base_at[("NETS", False)], base_at[("NETS", True)])
    routed_nets = entries(routed, routed_at[("NETS", False)], routed_at[("NETS", True)])
    base_vias = entries(base, base_at[("VIAS", False)], base_at[("VIAS", True)])
    routed_vias = entries(routed, routed_at[("VIAS", False)], routed_at[("VIAS", True)])

    for name in nets:
        if name not in base_nets:
            sys.exit(f"eco_splice: net {name} is not in the base DEF")
        if name not in routed_nets or not any("ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"eco_splice: net {name} has no wiring in the routed DEF")
        if "ROUTED" in "".join(base_nets[name]):
            sys.exit(f"eco_splice: net {name} still has wiring in the base DEF")
        pins = lambda text: sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]))
        if pins("".join(base_nets[name])) != pins("".join(routed_nets[name])):
            sys.exit(f"eco_splice: net {name} has other pins in the routed DEF")

    new_vias = [name for name in routed_vias if name not in base_vias]

    wanted = set(nets)
    output = []
    name = None
    index = 0
    while index < len(base):
        line = base[index]
        if index == base_at[("VIAS", False)] and new_vias:
            count = int(re.search(r"VIAS (\d+)", line).group(1)) + len(new_vias)
            output.append(f"VIAS {count} ;\n")
        elif index == base_at[("VIAS", True)]:
            for via in new_vias:
                output.extend(routed_vias[via])
            output.append(line)
        elif base_at[("NETS", False)] < index < base_at[("NETS", True)]:
            match = re.match(r"\s*- (\S+)", line)
            if match and match.group(1) in wanted:
                name = match.group(1)
                output.extend(routed_nets[name])
                while not base[index].rstrip().endswith(";"):
                    index += 1
            else:
                output.append(line)
        else:
            output.append(line)
        index += 1

    with open(args.output, "w") as handle:
        handle.writelines(output)
    # global routes: the routed nets' from the scratch session, every other net's as it was
    base_guides = guides(args.base_guides)
    routed_guides = guides(args.routed_guides)
    for name in nets:
        if name not in routed_guides:
            sys.exit(f"eco_splice: net {name} has no global route in {args.routed_guides}")
    with open(args.guides_output, "w") as handle:
        for name, block in base_guides.items():
            if name not in wanted:
                handle.write(block)
        for name in nets:
            handle.write(routed_guides[name])
    print(f"eco_splice: {len(nets)} nets spliced, {len(new_vias)} vias added, "
          f"{len(base_guides) - len(wanted & set(base_guides))} global routes kept")


if __name__ == "__main__":
    main()
