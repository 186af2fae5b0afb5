#!/usr/bin/env python3
"""Build the run-time sky130hd set-up of the flow from the installed kit.

Everything written here goes under the output folder (build/tech). The kit's
choices are only tightened or removed, each with the reason next to it. The
block's design.json names its SRAM master, if it has one.
"""

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
CELLS = PDK / "libs.ref" / "sky130_fd_sc_hd"
SRAM = PDK / "libs.ref" / "sky130_sram_macros"

CORNERS = {
    "ss_100C_1v60": "slow",
    "tt_025C_1v80": "typical",
    "ff_n40C_1v95": "fast",
}
CORNER_CONDITIONS = {
    "ss_100C_1v60": (1.0, 100, 1.6),
    "tt_025C_1v80": (1.0, 25, 1.8),
    "ff_n40C_1v95": (1.0, -40, 1.95),
}

# routing tracks, from the kit's tracks.info; the global router wants tracks on
# every routing layer, li1 included, and the grid's straps and pins snap to met5's,
# so none is removed and signals are held to met1-met4 by the routing layers
TRACK_LAYERS_KEPT = ["li1", "met1", "met2", "met3", "met4", "met5"]
TRACK_LAYERS_REMOVED = {}

# pin layers
PIN_LAYERS = {"horizontal": "met3", "vertical": "met2"}
PIN_LAYERS_REMOVED = {
    "met4": "carries the grid's vertical straps and the SRAM pins; pins there crowd the edge straps",
    "met5": "power only",
}

# taps and end caps
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
ENDCAP_CELL = "sky130_fd_sc_hd__decap_3"
TAP_DISTANCE_KIT = 14.0
TAP_DISTANCE = 13.0  # kit rule is 15 um to a tap; one site of slack for rows cut by blockages
TAP_HALO = 2.0

# excluded cells, by pattern; every pattern must match a cell of the kit
DONT_USE = [
    ("sky130_fd_sc_hd__probe_p_*", "probe point with metal on every layer"),
    ("sky130_fd_sc_hd__probec_p_*", "probe point with metal on every layer"),
    ("sky130_fd_sc_hd__lpflow_*", "power-gating and isolation cells; the block has one supply"),
    ("sky130_fd_sc_hd__a2111oi_0", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__a21boi_0", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__and2_0", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__o21ai_0", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__o311ai_0", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__or2_0", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__buf_16", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__fa_4", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__mux4_4", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__xor3_*", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__xnor3_*", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__clkdlybuf4s15_1", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__clkdlybuf4s18_1", "in the kit's DRC exclusion list"),
    ("sky130_fd_sc_hd__einv*", "three-state driver; no bus is shared inside the block"),
    ("sky130_fd_sc_hd__ebufn_*", "three-state driver; no bus is shared inside the block"),
    ("sky130_fd_sc_hd__dlclkp_*", "clock gate without a test enable; it would stop the clock of a scan chain in shift"),
    ("sky130_fd_sc_hd__edfxtp_*", "its scan twin sedfxtp costs twice the setup of sdfxtp at the slow corner"),
    ("sky130_fd_sc_hd__edfxbp_*", "its scan twin sedfxbp costs twice the setup of sdfxtp at the slow corner"),
]

# scan flops come from scan replacement after the floorplan, never from synthesis
SYNTH_DONT_USE = [
    ("sky130_fd_sc_hd__sdf*", "scan flops are swapped in after the floorplan; synthesis must not use one as a mux"),
    ("sky130_fd_sc_hd__sedf*", "scan flops are swapped in after the floorplan; synthesis must not use one as a mux"),
    ("sky130_fd_sc_hd__clkbuf_*", "clock buffers are kept for the tree, so clock and data nets stay apart by cell"),
    ("sky130_fd_sc_hd__clkinv_*", "clock inverters are kept for the tree, so clock and data nets stay apart by cell"),
    ("sky130_fd_sc_hd__clkinvlp_*", "clock inverters are kept for the tree, so clock and data nets stay apart by cell"),
    ("sky130_fd_sc_hd__clkdlybuf4s*", "delay cells are left to hold repair"),
    ("sky130_fd_sc_hd__dlygate4sd*", "delay cells are left to hold repair"),
    ("sky130_fd_sc_hd__dlymetal6s*", "delay cells are left to hold repair"),
]

# clock tree cells: the kit offers every clkbuf and clkinv
# the tree builder takes the strong sizes; a block's own tree script may also take
# the short-span cells for the use given, and the clock gates
CLOCK_BUFFERS = ["sky130_fd_sc_hd__clkinv_16", "sky130_fd_sc_hd__clkinv_8",
                 "sky130_fd_sc_hd__clkbuf_16", "sky130_fd_sc_hd__clkbuf_8"]
CLOCK_ROOT = "sky130_fd_sc_hd__clkbuf_16"
CLOCK_SHORT_SPAN = {
    "sky130_fd_sc_hd__clkbuf_4": "free buffer of a few free-running sinks, or a slowed leaf buffer, on a net within "
                                 "one leaf span",
    "sky130_fd_sc_hd__clkbuf_2": "slowed leaf or free buffer on a net within one leaf span",
    "sky130_fd_sc_hd__clkbuf_1": "slowed leaf buffer on a net within one leaf span",
    "sky130_fd_sc_hd__clkinv_4": "slowed inverter of an early top branch, or a link tree inverter sized down",
    "sky130_fd_sc_hd__clkinv_2": "link tree inverter sized down, on a net within one leaf span",
    "sky130_fd_sc_hd__clkinv_1": "link tree inverter sized down, on a net within one leaf span",
    "sky130_fd_sc_hd__clkdlybuf4s15_2": "pad ahead of an early leaf buffer, the last step of balancing",
    "sky130_fd_sc_hd__clkdlybuf4s25_2": "pad ahead of an early leaf buffer, the last step of balancing",
    "sky130_fd_sc_hd__clkdlybuf4s50_2": "pad ahead of an early leaf buffer, the last step of balancing",
}
CLOCK_GATES = ["sky130_fd_sc_hd__sdlclkp_*"]
CLOCK_REMOVED = {
    "sky130_fd_sc_hd__clkinvlp_*": "low-power inverters are slow and unbalanced",
    "sky130_fd_sc_hd__clkdlybuf4s15_1": "in the kit's DRC exclusion list",
    "sky130_fd_sc_hd__clkdlybuf4s18_1": "in the kit's DRC exclusion list",
    "sky130_fd_sc_hd__clkdlybuf4s18_2": "the three pads above cover the balancing window",
    "sky130_fd_sc_hd__clkdlybuf4s25_1": "the three pads above cover the balancing window",
    "sky130_fd_sc_hd__clkdlybuf4s50_1": "the three pads above cover the balancing window",
}

FILL_CELLS = ["sky130_fd_sc_hd__fill_8", "sky130_fd_sc_hd__fill_4", "sky130_fd_sc_hd__fill_2", "sky130_fd_sc_hd__fill_1"]
DECAP_CELLS = ["sky130_fd_sc_hd__decap_12", "sky130_fd_sc_hd__decap_8", "sky130_fd_sc_hd__decap_6",
               "sky130_fd_sc_hd__decap_4", "sky130_fd_sc_hd__decap_3"]
DIODE_CELL = "sky130_fd_sc_hd__diode_2"
TIE_CELL = "sky130_fd_sc_hd__conb_1"


def fail(message):
    sys.exit(f"tech_setup: {message}")


def cut_resistance(lef):
    """Each cut layer's resistance in ohms, from a technology LEF: {layer: ohms}."""
    cuts = {}
    layer = kind = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer, kind = words[1], None
        elif len(words) >= 2 and words[0] == "TYPE" and layer:
            kind = words[1]
        elif words[:1] == ["RESISTANCE"] and kind == "CUT" and len(words) == 3 and words[2] == ";":
            cuts[layer] = float(words[1])
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = kind = None
    return cuts


def need(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def lib_cells(path):
    return re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', path.read_text(), re.M)


def matching(pattern, names):
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    return [name for name in names if regex.match(name)]


def read_tracks(path):
    tracks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            continue
        layer, axis, offset, pitch = fields
        tracks.setdefault(layer, {})[axis] = (float(offset), float(pitch))
    return tracks


def sram_repair_lib(source, target):
    # the 0.04 ns pin limit stops repair at the slow corner; sign-off keeps the kit's view
    text = source.read_text()
    count = len(re.findall(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$", text, re.M))
    if count == 0:
        fail(f"no 0.04 ns max_transition found in {source}")
    text = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    target.write_text(text)
    return count


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in an SRAM view")


def scale_values(block, kinds, rule):
    # every values(...) table of the named kinds inside one timing group
    count = 0

    def table(match):
        nonlocal count
        count += 1
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{rule(float(number.group(0))):.6g}",
                         match.group(2))
        return match.group(1) + numbers + match.group(3)

    pattern = r"(\b(?:" + "|".join(kinds) + r")\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)"
    return re.sub(pattern, table, block, flags=re.S), count


def sram_corner_lib(source, target, corner, figures, drop_slew_limit):
    # The kit's typical view with its delay and check tables scaled to one corner.
    # Slews and pin capacitance stay typical, as under sign-off's derates.
    text = source.read_text()
    delay, constraint = figures["delay"], figures["constraint"]
    counts = {"delay": 0, "constraint": 0}
    pieces, position = [], 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        start = match.start()
        if start < position:
            continue
        end = matching_brace(text, match.end() - 1) + 1
        block = text[start:end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", block)
        kind = kind.group(1) if kind else "combinational"
        if kind in ("rising_edge", "falling_edge", "combinational"):
            block, count = scale_values(block, ["cell_rise", "cell_fall"], lambda value: value * delay)
            counts["delay"] += count
        elif kind.startswith(("setup_", "hold_", "recovery_", "removal_")) or kind in ("minimum_period", "min_pulse_width"):
            block, count = scale_values(block, ["rise_constraint", "fall_constraint"],
                                        lambda value: max(value, value * constraint))
            counts["constraint"] += count
        else:
            fail(f"timing type {kind} in {source} has no scaling rule")
        pieces.append(text[position:start])
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # the corner's operating point in the header
    process, temperature, voltage = CORNER_CONDITIONS[corner]
    text, renamed = re.subn(r"^library\s*\((\w+)\)", f"library ({figures['master']}_{corner})", text, count=1, flags=re.M)
    header = [(r"^(\s*process\s*:\s*)[-0-9.]+", process), (r"^(\s*voltage\s*:\s*)[-0-9.]+", voltage),
              (r"^(\s*temperature\s*:\s*)[-0-9.]+", temperature), (r"^(\s*nom_voltage\s*:\s*)[-0-9.]+", voltage),
              (r"^(\s*nom_temperature\s*:\s*)[-0-9.]+", temperature),
              (r"^(\s*nom_process\s*:\s*)[-0-9.]+", process),
              (r"^(\s*voltage_map\s*\(\s*VCCD1\s*,\s*)[-0-9.]+", voltage)]
    for pattern, value in header:
        text, count = re.subn(pattern, lambda match: f"{match.group(1)}{value}", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no header line {pattern} in {source}")
    if renamed != 1 or not all(counts.values()):
        fail(f"{source} has no library line or no table to scale: {counts}")

    removed = 0
    if drop_slew_limit:
        text, removed = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
        if removed == 0:
            fail(f"no 0.04 ns max_transition found in {source}")
    note = (f"/* generated by flow/sky130hd/tech_setup.py from {source.name} for {corner}: delay x{delay}, "
            f"constraints max(value, value x {constraint})"
            + (", the 0.04 ns pin slew limit removed" if drop_slew_limit else "") + " */\n")
    target.write_text(note + text)
    return counts


def sram_antenna_lef(source, target):
    # the kit's LEF has no antenna values, so nets into the macro escape the antenna check
    lines = source.read_text().splitlines(keepends=True)
    out, pins, pin = [], 0, None
    for line in lines:
        out.append(line)
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            pins += 1
            pin = None
    text = "".join(out)
    # antenna keywords need LEF 5.5 or later
    text = re.sub(r"^VERSION\s+5\.4\s*;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    target.write_text(text)
    return pins


def klayout_tech(source, target, lef_files):
    text = source.read_text()
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{source.parent}/</base-path>", text)
    lefs = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lefs, text, count=1)
    if count != 1:
        fail(f"no lef-files entry in {source}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True, help="the block's design.json, whose macros list its SRAM")
    parser.add_argument("--sram-corners", type=Path,
                        help="the block's scale figures of the SRAM view at the slow and fast corners")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    out = args.out.resolve()
    (out / "sram").mkdir(parents=True, exist_ok=True)

    # the block's SRAM master, from the kit's sky130_sram_macros; the set-up holds one at most
    macros = json.loads(need(args.design).read_text()).get("macros", [])
    if len(macros) > 1:
        fail(f"{args.design} lists {len(macros)} macros, and the set-up holds one SRAM master at most")
    sram_name = macros[0] if macros else None

    tech_lef = need(PLATFORM / "lef" / "sky130_fd_sc_hd.tlef")
    cell_lef = need(PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef")
    cell_gds = need(CELLS / "gds" / "sky130_fd_sc_hd.gds")
    libs = {corner: need(CELLS / "lib" / f"sky130_fd_sc_hd__{corner}.lib") for corner in CORNERS}
    tracks_info = need(PDK / "libs.tech" / "openlane" / "sky130_fd_sc_hd" / "tracks.info")
    rc_script = need(PLATFORM / "setRC.tcl")
    # The flow's technology LEF gives no cut resistance: every extraction sets
    # the kit's nominal values, as sign-off does.
    cut_lef = need(CELLS / "techlef" / "sky130_fd_sc_hd__nom.tlef")
    cuts = cut_resistance(cut_lef)
    if sorted(cuts) != ["mcon", "via", "via2", "via3", "via4"]:
        fail(f"{cut_lef} gives cut resistance for {sorted(cuts)}, not for mcon, via, via2, via3 and via4")
    lyt = need(PLATFORM / "sky130hd.lyt")

    cells = sorted(set(lib_cells(libs["ss_100C_1v60"])))
    lef_macros = set(re.findall(r"^MACRO\s+(\S+)", cell_lef.read_text(), re.M))
    kept = [TAP_CELL, ENDCAP_CELL, DIODE_CELL, TIE_CELL, CLOCK_ROOT] + CLOCK_BUFFERS + list(CLOCK_SHORT_SPAN)
    for name in kept + FILL_CELLS + DECAP_CELLS:
        if name not in lef_macros:
            fail(f"{name} is not in {cell_lef}")

    def expand(entries):
        result = []
        for pattern, reason in entries:
            names = matching(pattern, cells)
            if not names:
                fail(f"dont-use pattern {pattern} matches no cell of the kit")
            result.append({"pattern": pattern, "reason": reason, "cells": names})
        return result

    dont_use = expand(DONT_USE)
    synth_dont_use = dont_use + expand(SYNTH_DONT_USE)

    kit_tracks = read_tracks(tracks_info)
    for layer in TRACK_LAYERS_KEPT + list(TRACK_LAYERS_REMOVED):
        if layer not in kit_tracks:
            fail(f"{layer} has no tracks in {tracks_info}")

    lines = []
    for layer in TRACK_LAYERS_KEPT:
        (x_offset, x_pitch), (y_offset, y_pitch) = kit_tracks[layer]["X"], kit_tracks[layer]["Y"]
        lines.append(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} -y_offset {y_offset} -y_pitch {y_pitch}")
    for layer, reason in TRACK_LAYERS_REMOVED.items():
        lines.append(f"# no {layer} tracks: {reason}")
    (out / "tracks.tcl").write_text("# generated by flow/sky130hd/tech_setup.py\n" + "\n".join(lines) + "\n")

    def tcl_list(names):
        return "{" + " ".join(names) + "}"

    all_dont_use = sorted({name for entry in dont_use for name in entry["cells"]})
    all_synth_dont_use = sorted({name for entry in synth_dont_use for name in entry["cells"]})
    sram, sram_tcl = None, []
    layout_lefs = [tech_lef, cell_lef]
    if sram_name:
        sram_lib = need(SRAM / "lib" / f"{sram_name}_TT_1p8V_25C.lib")
        sram_lef = need(SRAM / "lef" / f"{sram_name}.lef")
        sram_repair = out / "sram" / f"{sram_name}_TT_1p8V_25C.repair.lib"
        sram_antenna = out / "sram" / f"{sram_name}.antenna.lef"
        if not args.sram_corners:
            fail("the block has an SRAM but no --sram-corners figures for its slow and fast views")
        corner_figures = tomllib.loads(need(args.sram_corners).read_text())
        if corner_figures.get("master") != sram_name:
            fail(f"{args.sram_corners} names {corner_figures.get('master')}, not {sram_name}")
        views = {"typical": str(sram_lib)}
        repair_views = {"typical": str(sram_repair)}
        scaled = {}
        for corner, role in CORNERS.items():
            if role == "typical":
                continue
            figures = corner_figures.get("corner", {}).get(corner)
            if not figures or any(key not in figures for key in ("delay", "constraint")):
                fail(f"{args.sram_corners} gives no delay and constraint figures for {corner}")
            figures = dict(figures, master=sram_name)
            view = out / "sram" / f"{sram_name}_{corner}.lib"
            repair_view = out / "sram" / f"{sram_name}_{corner}.repair.lib"
            scaled[corner] = sram_corner_lib(sram_lib, view, corner, figures, False)
            sram_corner_lib(sram_lib, repair_view, corner, figures, True)
            views[role], repair_views[role] = str(view), str(repair_view)
        sram = {
            "master": sram_name,
            "lib": str(sram_lib),
            "repair_lib": str(sram_repair),
            "views": views,
            "repair_views": repair_views,
            "figures": {corner: {key: corner_figures["corner"][corner][key] for key in ("delay", "constraint")}
                        for corner in scaled},
            "scaled_tables": scaled,
            "lef": str(sram_antenna),
            "kit_lef": str(sram_lef),
            "gds": str(need(SRAM / "gds" / f"{sram_name}.gds")),
            "max_transition_removed": sram_repair_lib(sram_lib, sram_repair),
            "antenna_pins": sram_antenna_lef(sram_lef, sram_antenna),
        }
        sram_tcl = [
            f"set ::sram_lef {sram_antenna}",
            f"set ::sram_master {sram_name}",
            f"set ::sram_lib {sram_lib}",
            f"set ::sram_repair_lib {sram_repair}",
        ]
        # the slow copy times the late side and the fast copy the early side; the other side stays typical
        sides = {"slow": ("slow", "typical"), "typical": ("typical", "typical"), "fast": ("typical", "fast")}
        for role, (late, early) in sides.items():
            sram_tcl += [f"set ::sram_view_max({role}) {views[late]}", f"set ::sram_view_min({role}) {views[early]}",
                         f"set ::sram_repair_max({role}) {repair_views[late]}",
                         f"set ::sram_repair_min({role}) {repair_views[early]}"]
        layout_lefs.append(sram_antenna)
    klayout_tech(lyt, out / "sky130hd.lyt", layout_lefs)

    setup = {
        "tech_lef": str(tech_lef),
        "cell_lef": str(cell_lef),
        "cell_gds": str(cell_gds),
        "libs": {corner: str(path) for corner, path in libs.items()},
        "corner_roles": CORNERS,
        "sram": sram,
        "rc_script": str(rc_script),
        "rcx_rules": {role: str(need(PDK / "libs.tech" / "openlane" / f"rules.openrcx.sky130A.{corner}.calibre"))
                      for role, corner in (("slow", "max"), ("typical", "nom"), ("fast", "min"))},
        "cut_lef": str(cut_lef),
        "cut_resistance": cuts,
        "klayout_tech": str(out / "sky130hd.lyt"),
        "tracks": {"kept": TRACK_LAYERS_KEPT, "removed": TRACK_LAYERS_REMOVED},
        "pin_layers": PIN_LAYERS,
        "pin_layers_removed": PIN_LAYERS_REMOVED,
        "tap": {"cell": TAP_CELL, "endcap": ENDCAP_CELL, "distance": TAP_DISTANCE,
                "kit_distance": TAP_DISTANCE_KIT, "halo": TAP_HALO},
        "dont_use": dont_use,
        "synth_dont_use": synth_dont_use,
        "clock": {"buffers": CLOCK_BUFFERS, "root": CLOCK_ROOT, "short_span": CLOCK_SHORT_SPAN,
                  "gates": CLOCK_GATES, "removed": CLOCK_REMOVED},
        "fill_cells": FILL_CELLS,
        "decap_cells": DECAP_CELLS,
        "diode_cell": DIODE_CELL,
        "tie_cell": TIE_CELL,
    }
    (out / "tech.json").write_text(json.dumps(setup, indent=1) + "\n")
    (out / "dont_use.txt").write_text("\n".join(all_dont_use) + "\n")
    (out / "synth_dont_use.txt").write_text("\n".join(all_synth_dont_use) + "\n")

    tcl = [
        "# generated by flow/sky130hd/tech_setup.py",
        f"set ::tech_lef {tech_lef}",
        f"set ::cell_lef {cell_lef}",
        *sram_tcl,
        f"set ::rc_script {rc_script}",
    ]
    for corner, path in libs.items():
        tcl.append(f"set ::cell_lib({CORNERS[corner]}) {path}")
        tcl.append(f"set ::corner_name({CORNERS[corner]}) {corner}")
    for role, path in setup["rcx_rules"].items():
        tcl.append(f"set ::rcx_rules({role}) {path}")
    tcl.append("set ::cut_resistance {" + " ".join(f"{layer} {ohms}" for layer, ohms in cuts.items()) + "}")
    tcl += [
        f"set ::pin_layer_hor {PIN_LAYERS['horizontal']}",
        f"set ::pin_layer_ver {PIN_LAYERS['vertical']}",
        f"set ::tap_cell {TAP_CELL}",
        f"set ::endcap_cell {ENDCAP_CELL}",
        f"set ::tap_distance {TAP_DISTANCE}",
        f"set ::tap_halo {TAP_HALO}",
        f"set ::dont_use {tcl_list(all_dont_use)}",
        f"set ::clock_buffers {tcl_list(CLOCK_BUFFERS)}",
        f"set ::clock_root {CLOCK_ROOT}",
        f"set ::fill_cells {tcl_list(FILL_CELLS)}",
        f"set ::decap_cells {tcl_list(DECAP_CELLS)}",
        f"set ::diode_cell {DIODE_CELL}",
        f"set ::tie_cell {TIE_CELL}",
    ]
    (out / "tech.tcl").write_text("\n".join(tcl) + "\n")
    summary = f"tech_setup: {len(all_dont_use)} cells kept out of the flow, {len(all_synth_dont_use)} out of synthesis"
    if sram:
        summary += (f", {sram['max_transition_removed']} SRAM slew limits dropped for repair, "
                    f"{sram['antenna_pins']} SRAM inputs given an antenna area")
    print(summary)


if __name__ == "__main__":
    main()
