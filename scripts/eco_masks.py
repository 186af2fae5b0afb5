#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of the block, for a metal-only change.

Every cell below the top is compared shape for shape, by name; the top cell's
own shapes are compared layer by layer, and its instances by cell and
placement. A layer differs when any shape of it does, in any cell. Each layer
that differs so is then compared merged and flat, as its mask would be drawn.
The change is metal-only when every differing layer is interconnect or a cut
between interconnect layers, from li1 up.
"""
import argparse
import collections
import hashlib
import sys

import klayout.db as db

# sky130 GDS layers by number, drawing (20), via (44), pin (16) and label (5) purposes
NAMES = {64: "nwell", 65: "diff", 66: "poly", 67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
CUTS = {66: "licon", 67: "mcon", 68: "via", 69: "via2", 70: "via3", 71: "via4"}
# interconnect and its cuts from li1 up; mcon is the cut from li1 to met1, which a
# new connection to a cell's li1 pin needs
METAL = {"li1", "mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}
NUMBERS = {name: (layer, 20) for layer, name in NAMES.items()}
NUMBERS.update({name: (layer, 44) for layer, name in CUTS.items()})


def layer_name(layer, datatype):
    if datatype == 44 and layer in CUTS:
        return CUTS[layer]
    return NAMES.get(layer, f"{layer}/{datatype}")


def shapes_by_layer(layout, cell):
    result = collections.defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            result[(info.layer, info.datatype)].add(str(shape))
    return result


def digest(layout, cell):
    result = {}
    for key, shapes in shapes_by_layer(layout, cell).items():
        result[key] = hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()
    if top_before.name != top_after.name:
        sys.exit(f"eco_masks: top cells {top_before.name} and {top_after.name}")

    differing = collections.defaultdict(list)
    lines = []

    # cells below the top
    names_before = {cell.name for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
    names_after = {cell.name for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
    for name in sorted(names_before ^ names_after):
        differing["cells"].append(f"cell {name} in one layout only")
    for name in sorted(names_before & names_after):
        first = digest(before, before.cell(name))
        second = digest(after, after.cell(name))
        for key in set(first) | set(second):
            if first.get(key) != second.get(key):
                differing[layer_name(*key)].append(f"cell {name}")
    lines.append(f"cells below the top: {len(names_before)} and {len(names_after)}, compared shape for shape")

    # the top cell's instances; a placement that differs counts on every layer of
    # the cell it places, so that a via cell moves only its metal and cut layers
    def placements(layout, cell):
        return collections.Counter((layout.cell(inst.cell_index).name, f"{inst.trans} {inst.cplx_trans}")
                                   for inst in cell.each_inst())

    def cell_layers(layout, name):
        cell = layout.cell(name)
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                found.add(layer_name(info.layer, info.datatype))
        return found

    first, second = placements(before, top_before), placements(after, top_after)
    changed = (first - second) + (second - first)
    lines.append(f"top cell instances: {sum(first.values())} and {sum(second.values())}, "
                 f"{sum(changed.values())} placements not in both")
    by_cell = collections.Counter()
    for (name, _), count in changed.items():
        by_cell[name] += count
    for name, count in sorted(by_cell.items()):
        layout = before if before.has_cell(name) else after
        layers = cell_layers(layout, name)
        lines.append(f"  {name}: {count} placements, layers {', '.join(sorted(layers))}")
        for layer in layers:
            differing[layer].append(f"{count} placements of {name}")

    # the top cell's own shapes
    shapes_first = shapes_by_layer(before, top_before)
    shapes_second = shapes_by_layer(after, top_after)
    lines.append("top cell shapes by layer: before, after, only before, only after")
    for key in sorted(set(shapes_first) | set(shapes_second)):
        a, b = shapes_first.get(key, set()), shapes_second.get(key, set())
        only_a, only_b = len(a - b), len(b - a)
        lines.append(f"  {key[0]}/{key[1]} {layer_name(*key)}: {len(a)} {len(b)} {only_a} {only_b}")
        if only_a or only_b:
            differing[layer_name(*key)].append(f"top cell {key[0]}/{key[1]}: {only_a} shapes only before, {only_b} only after")

    lines.append(f"layers that differ in some cell or placement: {', '.join(sorted(differing)) or 'none'}")
    for name in sorted(differing):
        for item in differing[name][:5]:
            lines.append(f"  {name}: {item}")

    # merged and flat, as drawn on the mask
    masks = []
    lines.append("merged layers: shapes of the difference, area in um2")
    for name in sorted(differing):
        if name not in NUMBERS:
            masks.append(name)
            lines.append(f"  {name}: not a drawn layer of the table, counted as differing")
            continue
        regions = []
        for layout in layouts:
            index = layout.find_layer(*NUMBERS[name])
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        lines.append(f"  {name}: {difference.count()} {difference.area() * before.dbu * before.dbu:.3f}")
        if not difference.is_empty():
            masks.append(name)

    base = sorted(name for name in masks if name not in METAL)
    lines.append(f"masks that differ: {', '.join(masks) or 'none'}")
    if base:
        lines.append(f"FAIL base layers differ: {', '.join(base)}")
    else:
        lines.append("PASS only interconnect and cut layers from li1 up differ")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
