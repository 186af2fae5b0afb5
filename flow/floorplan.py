#!/usr/bin/env python3
"""Write the Tcl that places the SRAMs, their pin drivers and the block's pins.

Input is the JSON dump of flow/floorplan_init.tcl. Macros, drivers and ports
are found by name patterns and master, never by full instance names.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

CHANNEL = 60.0
HALO = 2.0
EDGE_RAM_GAP = 30.0
SRAM_EDGE_GRID = 6.9
SRAM_EDGE_OFFSET = 1.2
PORT0 = re.compile(r"^(din0|dout0|addr0|wmask0|csb0|web0|clk0)\b")

# west to east
NORTH_ROW = [("tile_ram", 0), ("tile_ram", 1), ("vote_ram", 0), ("vote_ram", 1)]
SOUTH_ROW = [("tile_ram", 2), ("tile_ram", 3), ("vote_ram", 2), ("vote_ram", 3)]

INGRESS = re.compile(r"^s_axis_")
EGRESS = re.compile(r"^m_axis_")
SOUTH_PORTS = re.compile(r"^(scan_|rst_|test_mode)")


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap_down(value, step, origin=0.0):
    return round(origin + math.floor((value - origin) / step + 1e-6) * step, 3)


def snap_near(value, step, origin=0.0):
    return round(origin + round((value - origin) / step) * step, 3)


def transform(box, orient, width, height):
    """Master box to an offset inside the placed macro's outline."""
    x1, y1, x2, y2 = box
    if orient == "R0":
        return x1, y1, x2, y2
    if orient == "MX":
        return x1, height - y2, x2, height - y1
    if orient == "MY":
        return width - x2, y1, width - x1, y2
    if orient == "R180":
        return width - x2, height - y2, width - x1, height - y1
    fail(f"orientation {orient} is not handled")


def port0_side(master, orient):
    """Which half of the placed macro, 'low' or 'high' in y, holds port 0's pins."""
    ys = []
    for name, pin in master["pins"].items():
        if PORT0.match(name) and pin["use"] == "SIGNAL":
            for shape in pin["shapes"]:
                box = transform(shape["box"], orient, master["width"], master["height"])
                ys.append((box[1] + box[3]) / 2)
    mean = sum(ys) / len(ys)
    return "low" if mean < master["height"] / 2 else "high"


def macro_key(name):
    """Kind and index of an SRAM from its instance path: u_tile_ram2 or g_tile[2].u_tile_ram."""
    path = name.replace("\\", "")
    for kind in ("tile_ram", "vote_ram", "edge_ram"):
        at = path.find(kind)
        if at < 0:
            continue
        digit = re.match(r"\d+", path[at + len(kind):])
        if digit:
            return kind, int(digit.group())
        indexes = re.findall(r"\[(\d+)\]", path[:at])
        return kind, int(indexes[-1]) if indexes else None
    return None, None


def find_macro(macros, kind, index):
    found = [macro for macro in macros if macro_key(macro["name"]) == (kind, index)]
    if len(found) != 1:
        fail(f"{len(found)} macros match {kind} {'' if index is None else index}")
    return found[0]


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--drivers", type=Path, required=True, help="Tcl that places the SRAM pin drivers")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--pins", type=Path, help="place_pin commands of the released pins, which replace the pin placement")
    args = parser.parse_args()
    design = json.loads(args.dump.read_text())

    core = design["core"]
    row_height = design["row_height"]
    site = design["site_width"]
    macros = design["macros"]
    if len(macros) != 9:
        fail(f"expected nine SRAMs, found {len(macros)}")
    master = design["masters"][macros[0]["master"]]
    width, height = master["width"], master["height"]

    # orientation that faces port 0 inward, checked on the master's pins
    orient = {}
    for row, wanted in (("north", "low"), ("south", "high")):
        for candidate in ("R0", "MX"):
            if port0_side(master, candidate) == wanted:
                orient[row] = candidate
                break
        else:
            fail(f"no orientation faces port 0 inward in the {row} row")
    notes = [
        f"port 0 of {macros[0]['master']} lies on the {port0_side(master, 'R0')} side in R0",
        f"north row {orient['north']} faces port 0 south, to the central band",
        f"south row {orient['south']} faces port 0 north, to the central band",
    ]

    row_span = 4 * width + 3 * CHANNEL
    core_width = core[2] - core[0]
    if row_span > core_width:
        fail(f"macro rows of {row_span:.1f} um do not fit the core width {core_width:.1f} um")
    # macro steps on the site grid, never under the channel
    pitch = round(math.ceil((width + CHANNEL) / site - 1e-6) * site, 3)
    x_start = snap_near(core[0] + (core_width - 3 * pitch - width) / 2, site, core[0])
    south_y = round(core[1] + design["outer_south"], 3)
    north_y = round(core[3] - design["outer_north"] - height, 3)

    placements = []
    for row, y, members in (("north", north_y, NORTH_ROW), ("south", south_y, SOUTH_ROW)):
        for slot, (kind, index) in enumerate(members):
            macro = find_macro(macros, kind, index)
            x = round(x_start + slot * pitch, 3)
            placements.append((macro["name"], x, y, orient[row], row))

    # edge RAM: central band, west of the centre, top edge on the SRAM grid offset
    band_low = south_y + height
    band_high = north_y
    centre_x = (core[0] + core[2]) / 2
    edge = find_macro(macros, "edge_ram", None)
    edge_x = snap_down(centre_x - EDGE_RAM_GAP - width, site, core[0])
    edge_top = (band_low + band_high + height) / 2
    edge_top = SRAM_EDGE_GRID * math.floor(edge_top / SRAM_EDGE_GRID) + SRAM_EDGE_OFFSET
    edge_y = round(edge_top - height, 3)
    placements.append((edge["name"], edge_x, edge_y, "R0", "band"))
    if band_high - band_low < height + 2 * CHANNEL:
        fail("the central band leaves no 60 um channels around the edge RAM")

    lines = ["# generated by flow/floorplan.py", "", "# macros"]
    for name, x, y, orientation, _ in placements:
        lines.append(f"place_macro -macro_name {tcl_name(name)} -location {{{x} {y}}} -orientation {orientation} -exact")
        lines.append(f"[[ord::get_db_block] findInst {tcl_name(name)}] setPlacementStatus FIRM")

    # channels between the row macros: soft blockages keep the placer out
    lines += ["", "# channel blockages"]
    for row, y in (("north", north_y), ("south", south_y)):
        for slot in range(3):
            left = x_start + slot * pitch + width
            lines.append(f"create_blockage -region {{{left:.3f} {y:.3f} {x_start + (slot + 1) * pitch:.3f} {y + height:.3f}}} -soft")

    # pin drivers: each at its macro pin, fixed and untouched
    placed_box = {name: (x, y, x + width, y + height, orientation) for name, x, y, orientation, _ in placements}
    rows_origin = core[1]
    taken = []
    driver_lines = []
    drivers = [d for d in design["drivers"]
               if re.match(r"^(addr0|addr1|wmask0)\[", d["pin"]) and re.search(r"_drv", d["name"])]
    if len(drivers) != 9 * 22:
        fail(f"expected 198 SRAM pin drivers, found {len(drivers)}")
    strong = ("sky130_fd_sc_hd__inv_8", "sky130_fd_sc_hd__inv_12", "sky130_fd_sc_hd__inv_16")

    def free(box):
        return not any(box[0] < other[2] - 0.001 and other[0] < box[2] - 0.001 and abs(box[1] - other[1]) < 0.01
                       for other in taken)

    kept = []
    ahead = []
    for driver in sorted(drivers, key=lambda d: (d["macro"], d["pin"])):
        if driver["master"] not in strong:
            fail(f"{driver['name']} is a {driver['master']}; the pins need an inv_8 or larger")
        if driver["fanout"] != 2:
            fail(f"{driver['name']} drives {driver['fanout'] - 1} pins; it must drive its SRAM pin alone")
        x1, y1, x2, y2, orientation = placed_box[driver["macro"]]
        shape = master["pins"][driver["pin"]]["shapes"][0]
        px1, py1, px2, py2 = transform(shape["box"], orientation, width, height)
        pin_x, pin_y = x1 + (px1 + px2) / 2, y1 + (py1 + py2) / 2
        size = driver["width"]
        # the cell ahead is made as strong as the driver, so room is kept for that
        extra = size if driver["before"] else 0.0
        if py1 < 0.01:
            side, step = "below", -1
        elif py2 > height - 0.01:
            side, step = "above", 1
        elif px1 < 0.01:
            side, step = "left", -1
        else:
            side, step = "right", 1
        # the driver next to the pin, the cell ahead of it one step further out
        for attempt in range(16):
            if side in ("below", "above"):
                row_y = (snap_down(y1 - HALO - row_height, row_height, rows_origin) if side == "below"
                         else snap_down(y2 + HALO + row_height - 0.001, row_height, rows_origin))
                row_y = round(row_y + step * row_height * (attempt // 3), 3)
                cell_x = snap_near(pin_x - size / 2 + site * 3 * (attempt % 3) * (1 if attempt % 2 else -1), site, core[0])
                box = (cell_x, row_y, cell_x + size, row_y + row_height)
                before = (cell_x, round(row_y + step * row_height, 3), cell_x + extra, round(row_y + step * row_height, 3) + row_height)
            else:
                row_y = snap_down(pin_y, row_height, rows_origin)
                row_y = round(row_y + row_height * ((attempt + 1) // 2) * (1 if attempt % 2 else -1), 3)
                if side == "left":
                    cell_x = snap_down(x1 - HALO - size, site, core[0])
                    before = (round(cell_x - extra, 3), row_y, cell_x, row_y + row_height)
                else:
                    cell_x = snap_near(x2 + HALO, site, core[0])
                    if cell_x < x2 + HALO:
                        cell_x = round(cell_x + site, 3)
                    before = (round(cell_x + size, 3), row_y, round(cell_x + size + extra, 3), row_y + row_height)
                box = (cell_x, row_y, cell_x + size, row_y + row_height)
            if free(box) and (not extra or free(before)):
                break
        else:
            fail(f"no free place next to {driver['macro']}/{driver['pin']}")
        taken.append(box)
        driver_lines.append(f"place_inst -name {tcl_name(driver['name'])} -location {{{box[0]} {box[1]}}} -status PLACED")
        kept.append(driver["name"])
        if extra:
            taken.append(before)
            driver_lines.append(f"place_inst -name {tcl_name(driver['before'])} -location {{{before[0]} {before[1]}}} -status PLACED")
            kept.append(driver["before"])
            ahead.append(driver["before"])

    driver_tcl = ["# generated by flow/floorplan.py", "", "# SRAM pin drivers"] + driver_lines
    driver_tcl += ["", "set ::sram_pin_drivers {"] + [f"    {tcl_name(name)}" for name in kept] + ["}"]
    driver_tcl += ["", "set ::sram_pin_ahead {"] + [f"    {tcl_name(name)}" for name in ahead] + ["}"]
    args.drivers.write_text("\n".join(driver_tcl) + "\n")

    lines += ["", "# SRAM pin drivers and the cells ahead of them stay as built; flow/place_repair.tcl puts them at their pins"]
    for name in kept:
        lines.append(f"set_dont_touch {tcl_name(name)}")

    # pins
    ports = design["ports"]
    die = design["die"]
    band = (round(band_low + CHANNEL, 1), round(band_high - CHANNEL, 1))
    west = [p["name"] for p in ports if INGRESS.match(p["name"])]
    east = [p["name"] for p in ports if EGRESS.match(p["name"])]
    south = [p["name"] for p in ports if SOUTH_PORTS.match(p["name"])]
    names = {p["name"] for p in ports}
    for clock in ("clk_core", "clk_link"):
        if clock not in names:
            fail(f"no port {clock}")
    left_over = names - set(west) - set(east) - set(south) - {"clk_core", "clk_link"}
    if left_over:
        fail(f"ports without a side: {sorted(left_over)}")
    middle_x = snap_near((die[0] + die[2]) / 2, 0.46, 0.23)
    middle_y = snap_near((band[0] + band[1]) / 2, 0.68, 0.34)
    channel_left = x_start + pitch + width
    south_span = (round(channel_left + 4, 1), round(channel_left + CHANNEL - 4, 1))
    hor, ver = design["pin_layers"]["horizontal"], design["pin_layers"]["vertical"]
    lines += [
        "",
        "# pins",
        f"place_pin -pin_name clk_core -layer {ver} -location {{{middle_x} {die[1]}}} -force_to_die_boundary",
        f"place_pin -pin_name clk_link -layer {hor} -location {{{die[0]} {middle_y}}} -force_to_die_boundary",
        f"set_io_pin_constraint -pin_names {{{' '.join(tcl_name(n) for n in west)}}} -region left:{band[0]}-{band[1]}",
        f"set_io_pin_constraint -pin_names {{{' '.join(tcl_name(n) for n in east)}}} -region right:{band[0]}-{band[1]}",
        f"set_io_pin_constraint -pin_names {{{' '.join(tcl_name(n) for n in south)}}} -region bottom:{south_span[0]}-{south_span[1]}",
        f"place_pins -hor_layers {hor} -ver_layers {ver} -min_distance 2 -min_distance_in_tracks",
    ]
    if args.pins:
        # every pin where it was released, on the same sides as above
        placed = set(re.findall(r"^released_pin \{([^}]+)\}", args.pins.read_text(), re.M))
        if placed != names:
            fail(f"{args.pins} places {len(placed)} pins, the design has {len(names)}: "
                 f"{sorted(placed ^ names)[:4]} differ")
        lines = lines[:lines.index("# pins") + 1] + [f"source {args.pins.resolve()}"]
    args.output.write_text("\n".join(lines) + "\n")

    report = {
        "notes": notes,
        "macros": [{"name": n, "x": x, "y": y, "orient": o, "row": r} for n, x, y, o, r in placements],
        "channel": CHANNEL,
        "row_span": row_span,
        "drivers": len(kept),
        "pins": {"west": len(west) + 1, "east": len(east), "south": len(south) + 1},
    }
    args.report.write_text(json.dumps(report, indent=1) + "\n")
    for note in notes:
        print(note)


if __name__ == "__main__":
    main()
