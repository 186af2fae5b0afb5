#!/usr/bin/env python3
"""Merge the final DEF with the cells' and SRAM's GDS into the block's GDS."""

import argparse
import json
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    setup = json.load(open(args.tech))

    technology = db.Technology()
    technology.load(setup["klayout_tech"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [setup["tech_lef"], setup["cell_lef"], setup["sram"]["lef"]]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # replace each abstract with its full layout
    missing = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    for gds in (setup["cell_gds"], setup["sram"]["gds"]):
        library = db.Layout()
        library.read(gds)
        for source in library.each_cell():
            if not layout.has_cell(source.name) or source.name not in missing:
                continue
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            missing.discard(source.name)
    missing = {name for name in missing if not name.startswith("VIA") and "_VIA" not in name}
    used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
    absent = sorted(name for name in missing if name in used)
    if absent:
        sys.exit(f"gds: no layout for {', '.join(absent[:10])}")

    # the top's wires can stop short of pins on the pin datatype alone
    copied = 0
    for layer in METALS.values():
        source = layout.find_layer(layer, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1

    layout.write(args.output)
    print(f"gds: {args.output} written, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
