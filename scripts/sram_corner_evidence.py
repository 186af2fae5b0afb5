#!/usr/bin/env python3
"""Evidence for the SRAM macro's corner factors, from the kit's installed views.

The block's SRAM macro (sky130_sram_2kbyte_1rw1r_32x512_8) has a typical view
only, and the block is timed at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).
This script gathers, as ratios to the typical view:

1. the sky130hd cells at ss_100C_1v60, ff_n40C_1v95 and tt_100C_1v80 against
   tt_025C_1v80 (and ss_100C_1v60 against tt_100C_1v80, which leaves
   temperature out): clock to output of the design's register kinds, the
   delay of the cells that drive the SRAM pins (from the drivers TSV of
   scripts/sram_pin_drivers.tcl), setup and hold of the register kinds;
2. the sibling macro of the same family (32x256 1rw1r), whose views cover
   process, voltage and temperature one at a time, each against its own
   TT_1p8V_25C view, with a check of each view against itself;
3. the block's own macro's typical values.

It writes an RST fragment and a JSON file, and with --check it holds the
factors of constraints/bva_sram_corners.toml to the evidence.

Standard library only; the Liberty reader below knows groups, simple and
complex attributes and index_1/index_2/values tables. Table look-up is
bilinear inside the table and linear extrapolation outside, flagged.
"""

import argparse
import json
import math
import os
import re
import statistics
import sys
import tomllib

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib")
SRAM_DIR = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lib")
MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
MASTER_VIEW = f"{MASTER}_TT_1p8V_25C.lib"
SIBLING = "sram_1rw1r_32_256_8_sky130"
CELL_TYPICAL = "tt_025C_1v80"
CELL_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95", "tt_100C_1v80"]
# ratio columns: (name, numerator, denominator)
RATIOS = [
    ("ss/tt", "ss_100C_1v60", "tt_025C_1v80"),
    ("ff/tt", "ff_n40C_1v95", "tt_025C_1v80"),
    ("tt100/tt", "tt_100C_1v80", "tt_025C_1v80"),
    ("ss/tt100", "ss_100C_1v60", "tt_100C_1v80"),
]
# the worst ratio of a set: the largest toward slow, the smallest toward fast
FAST_RATIOS = {"ff/tt"}
# the design's operating point for register clock to output (typical corner)
DESIGN_SLEW = 0.15
DESIGN_LOAD = 0.005
SIBLING_CONDITIONS = [
    ("process", "SS", "SS_1p8V_25C", "slow"),
    ("process", "FF", "FF_1p8V_25C", "fast"),
    ("voltage", "1.7 V", "TT_1p7V_25C", "slow"),
    ("voltage", "1.9 V", "TT_1p9V_25C", "fast"),
    ("temperature", "0 C", "TT_1p8V_0C", "fast"),
    ("temperature", "100 C", "TT_1p8V_100C", "slow"),
]
SIBLING_TYPICAL = "TT_1p8V_25C"
EDGE_TYPES = {"rising_edge", "falling_edge"}
DELAY_TYPES = EDGE_TYPES | {"combinational", "combinational_rise", "combinational_fall"}
CONSTRAINT_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}


# ---------------------------------------------------------------- Liberty reader

TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|(?:\[[^\]]*\]|[^\s(){}:;,"\\\[])+', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        values = self.attrs.get(name)
        return values[-1] if values else default

    def all(self, name):
        return self.attrs.get(name, [])

    def sub(self, kind):
        return [g for g in self.groups if g.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


class LibertyError(Exception):
    pass


def tokens(text, pos=0):
    for match in TOKEN.finditer(text, pos):
        tok = match.group(0)
        if tok.startswith("/*"):
            continue
        yield tok


def unquote(tok):
    return tok[1:-1] if len(tok) >= 2 and tok[0] == '"' else tok


class Parser:
    def __init__(self, stream):
        self.stream = stream
        self.peeked = None

    def next(self):
        if self.peeked is not None:
            tok, self.peeked = self.peeked, None
            return tok
        try:
            return next(self.stream)
        except StopIteration:
            return None

    def peek(self):
        if self.peeked is None:
            self.peeked = self.next()
        return self.peeked

    def statement(self, parent):
        """One statement into parent; False at the parent's closing brace."""
        name = self.next()
        if name is None or name == "}":
            return False
        if name == ";":
            return True
        tok = self.next()
        if tok == ":":
            value = self.next()
            parent.attrs.setdefault(name, []).append(unquote(value))
            if self.peek() == ";":
                self.next()
            return True
        if tok != "(":
            raise LibertyError(f"unexpected {tok!r} after {name!r}")
        args, current = [], []
        while True:
            tok = self.next()
            if tok is None:
                raise LibertyError(f"end of file in arguments of {name!r}")
            if tok == ")":
                break
            if tok == ",":
                args.append(" ".join(current))
                current = []
            else:
                current.append(unquote(tok))
        if current or args:
            args.append(" ".join(current))
        if self.peek() == "{":
            self.next()
            group = Group(name, args)
            while self.statement(group):
                pass
            parent.groups.append(group)
        else:
            parent.attrs.setdefault(name, []).append(args)
            if self.peek() == ";":
                self.next()
        return True


def parse_group(text, pos=0):
    """The first group statement at or after pos."""
    holder = Group("holder", [])
    Parser(tokens(text, pos)).statement(holder)
    if not holder.groups:
        raise LibertyError("no group")
    return holder.groups[0]


class Library:
    """A Liberty file: the library header parsed at once, cells on demand."""

    CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')

    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.text = handle.read()
        self.offsets = {m.group(1): m.start() for m in self.CELL.finditer(self.text)}
        first = min(self.offsets.values()) if self.offsets else len(self.text)
        self.header = parse_group(self.text[:first] + "\n}")
        self.templates = {t.name: t for t in self.header.sub("lu_table_template")}
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            if name not in self.offsets:
                return None
            self.cells[name] = parse_group(self.text, self.offsets[name])
        return self.cells[name]


def numbers(args):
    out = []
    for arg in args:
        out.extend(float(x) for x in arg.replace(",", " ").split())
    return out


class Table:
    def __init__(self, lib, group):
        self.template = group.name
        template = lib.templates.get(self.template)
        self.variables = []
        self.index = []
        for n in (1, 2):
            own = group.attr(f"index_{n}")
            var = template.attr(f"variable_{n}") if template else None
            if own is None and template is not None:
                own = template.attr(f"index_{n}")
            if own is not None:
                self.index.append(numbers(own))
                self.variables.append(var)
        rows = [numbers([row]) for row in group.attr("values", [])]
        if len(self.index) == 2:
            self.values = rows
        elif len(self.index) == 1:
            self.values = [[v] for v in (rows[0] if len(rows) == 1 else [r[0] for r in rows])]
        else:
            self.values = rows
        self.values = [r for r in self.values if r]

    def first(self):
        """The point of the first index entries."""
        return {var: idx[0] for var, idx in zip(self.variables, self.index)}

    def all_values(self):
        return [v for row in self.values for v in row]

    def at(self, point):
        """Value at point (a dict by variable name) and whether it extrapolated."""
        if not self.index:
            return self.values[0][0], False
        coords, outside = [], False
        for var, idx in zip(self.variables, self.index):
            x = point.get(var)
            if x is None:
                raise LibertyError(f"no {var} in the look-up point")
            i, t, out = segment(idx, x)
            coords.append((i, t))
            outside = outside or out
        if len(coords) == 1:
            (i, t), = coords
            col = [r[0] for r in self.values]
            return lerp(col, i, t), outside
        (i, t), (j, u) = coords
        a = lerp(self.values[i], j, u)
        b = lerp(self.values[i + 1], j, u) if len(self.values) > 1 else a
        return a + (b - a) * t, outside


def segment(idx, x):
    if len(idx) == 1:
        return 0, 0.0, not math.isclose(x, idx[0], rel_tol=1e-9)
    tol = 1e-12 + 1e-9 * abs(idx[-1] - idx[0])
    outside = x < idx[0] - tol or x > idx[-1] + tol
    i = 0
    while i < len(idx) - 2 and x > idx[i + 1]:
        i += 1
    return i, (x - idx[i]) / (idx[i + 1] - idx[i]), outside


def lerp(row, i, t):
    if len(row) == 1:
        return row[0]
    return row[i] + (row[i + 1] - row[i]) * t


# ---------------------------------------------------------------- helpers

EXTRAPOLATED = {}


def note_extrapolation(where, point, corner=None):
    """One entry per table: the corners and the range of the points outside it."""
    entry = EXTRAPOLATED.setdefault(where, {"corners": set(), "count": 0, "ranges": {}})
    if corner:
        entry["corners"].add(corner)
    entry["count"] += 1
    for k, v in point.items():
        lo, hi = entry["ranges"].get(k, (v, v))
        entry["ranges"][k] = (min(lo, v), max(hi, v))


def extrapolation_lines():
    lines = []
    for where, e in sorted(EXTRAPOLATED.items()):
        ranges = ", ".join(f"{k} {lo:g} to {hi:g}" if lo != hi else f"{k} {lo:g}"
                           for k, (lo, hi) in sorted(e["ranges"].items()))
        corners = f" ({', '.join(sorted(e['corners']))})" if e["corners"] else ""
        lines.append(f"{where}{corners}: {e['count']} look-ups, {ranges}")
    return lines


def ratio(num, den):
    if num is None or den is None or den == 0:
        return None
    return num / den


def fmt(value, digits=3):
    if value is None:
        return "n/a"
    return f"{value:.{digits}f}"


def worst(values, fast):
    values = [v for v in values if v is not None]
    if not values:
        return None
    return min(values) if fast else max(values)


def timing_groups(pin):
    return pin.sub("timing")


def cell_pins(cell):
    """(name, pin group, enclosing bus or None) for every pin, bus members too."""
    out = []
    for group in cell.groups:
        if group.kind == "pin":
            out.append((group.name, group, None))
        elif group.kind == "bus":
            members = group.sub("pin")
            for member in members:
                out.append((member.name, member, group))
    return out


def pin_attr(pin, bus, name):
    value = pin.attr(name)
    if value is None and bus is not None:
        value = bus.attr(name)
    return value


def pin_timings(pin, bus):
    return timing_groups(pin) + (timing_groups(bus) if bus is not None else [])


# ---------------------------------------------------------------- cells

def load_cell_libs():
    libs = {}
    for corner in [CELL_TYPICAL] + CELL_CORNERS:
        path = os.path.join(CELL_DIR, f"sky130_fd_sc_hd__{corner}.lib")
        if not os.path.exists(path):
            sys.exit(f"sram evidence: missing cell library {path}")
        libs[corner] = Library(path)
    return libs


def netlist_masters(path):
    skip = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
            "supply0", "supply1", "tri", "wand", "wor"}
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        master = match.group(1)
        if master not in skip:
            counts[master] = counts.get(master, 0) + 1
    return counts


def is_register(cell):
    return bool(cell.sub("ff") or cell.sub("latch") or cell.sub("ff_bank")
                or cell.sub("latch_bank") or cell.attr("clock_gating_integrated_cell"))


def clock_pin_names(cell):
    return {name for name, pin, bus in cell_pins(cell)
            if pin_attr(pin, bus, "clock") == "true" or pin_attr(pin, bus, "clock_gate_clock_pin") == "true"}


def arc_delays(lib, cell, out_pin, related, point_by_pin, types, where):
    """Worst (largest) cell_rise and cell_fall over the arcs of out_pin from the related pins."""
    best = {"rise": None, "fall": None, "extrapolated": False}
    for name, pin, bus in cell_pins(cell):
        if name != out_pin:
            continue
        for timing in pin_timings(pin, bus):
            ttype = timing.attr("timing_type", "combinational")
            rel = timing.attr("related_pin", "")
            if ttype not in types or rel not in related:
                continue
            for edge in ("rise", "fall"):
                for table_group in timing.sub(f"cell_{edge}"):
                    table = Table(lib, table_group)
                    point = point_by_pin(rel, table)
                    value, outside = table.at(point)
                    if outside:
                        note_extrapolation(f"{cell.name} {rel} to {out_pin} cell_{edge}", point, where)
                        best["extrapolated"] = True
                    best.setdefault("related", set()).add(rel)
                    if best[edge] is None or value > best[edge]:
                        best[edge] = value
    return best


def register_rows(libs, masters):
    typical = libs[CELL_TYPICAL]
    rows = []
    for master in sorted(masters):
        cell = typical.cell(master)
        if cell is None or not is_register(cell):
            continue
        clocks = clock_pin_names(cell)
        kind = ("clock gate" if cell.attr("clock_gating_integrated_cell")
                else "latch" if cell.sub("latch") else "flop")
        outputs = [name for name, pin, bus in cell_pins(cell) if pin_attr(pin, bus, "direction") == "output"]
        types = EDGE_TYPES | ({"combinational"} if kind == "clock gate" else set())
        # the typical table's first index point, looked up in every library
        first = {}
        for name, pin, bus in cell_pins(cell):
            if name in outputs:
                for timing in pin_timings(pin, bus):
                    if timing.attr("timing_type", "combinational") in types and timing.attr("related_pin") in clocks:
                        for g in timing.sub("cell_rise") + timing.sub("cell_fall"):
                            first.setdefault(name, Table(typical, g).first())
        for out in outputs:
            if out not in first:
                continue
            row = {"master": master, "kind": kind, "count": masters[master],
                   "arc": f"{'/'.join(sorted(clocks))} to {out}", "first_point": first[out],
                   "design_point": {"input_net_transition": DESIGN_SLEW,
                                    "total_output_net_capacitance": DESIGN_LOAD},
                   "delay": {}, "ratio": {}}
            for label, point in (("first", first[out]), ("design", row["design_point"])):
                delays = {}
                for corner, lib in libs.items():
                    c = lib.cell(master)
                    delays[corner] = arc_delays(lib, c, out, clocks, lambda rel, t, p=point: p, types,
                                                corner) if c else {"rise": None, "fall": None}
                row["delay"][label] = delays
                row["ratio"][label] = edge_ratios(delays)
            rows.append(row)
    return rows


def edge_ratios(delays):
    out = {}
    for name, num, den in RATIOS:
        r = {e: ratio(delays[num][e], delays[den][e]) for e in ("rise", "fall")}
        r["worst"] = worst([r["rise"], r["fall"]], name in FAST_RATIOS)
        out[name] = r
    return out


def constraint_rows(libs, masters):
    typical = libs[CELL_TYPICAL]
    rows = []
    for master in sorted(masters):
        cell = typical.cell(master)
        if cell is None or not is_register(cell):
            continue
        found = {}
        for corner, lib in libs.items():
            c = lib.cell(master)
            if c is None:
                continue
            for name, pin, bus in cell_pins(c):
                for timing in pin_timings(pin, bus):
                    ttype = timing.attr("timing_type", "")
                    if ttype not in CONSTRAINT_TYPES:
                        continue
                    kind = ttype.split("_")[0]
                    key = (name, timing.attr("related_pin", ""), kind)
                    for edge in ("rise", "fall"):
                        for g in timing.sub(f"{edge}_constraint"):
                            table = Table(lib, g)
                            slot = found.setdefault(key, {})
                            if corner == CELL_TYPICAL and "point" not in slot:
                                slot["point"] = table.first()
                            slot.setdefault(corner, []).append(table)
        for (pin, related, kind), slot in sorted(found.items()):
            values = {}
            for corner in libs:
                tables = slot.get(corner, [])
                vals = []
                for table in tables:
                    value, outside = table.at(slot["point"])
                    if outside:
                        note_extrapolation(f"{master} {pin} {kind}", slot["point"], corner)
                    vals.append(value)
                values[corner] = max(vals) if vals else None
            rat = {}
            for name, num, den in RATIOS:
                d, n = values[den], values[num]
                # a ratio means something only against a figure of the same sign, 5 ps or more
                rat[name] = ratio(n, d) if d is not None and n is not None and abs(d) >= 0.005 \
                    and (n > 0) == (d > 0) else None
            rows.append({"master": master, "pin": pin, "related": related, "type": kind,
                         "point": slot["point"], "value": values, "ratio": rat})
    return rows


def read_drivers(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if not line.strip():
                continue
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if not rows:
        sys.exit(f"sram evidence: {path} has no rows")
    return rows


def driver_rows(libs, drivers):
    """Per SRAM pin: the driver's delay at its input slews and output load, every corner."""
    out = []
    for row in drivers:
        master = row["driver_master"]
        item = {"instance": row["instance"], "pin": row["pin"], "kind": row["kind"],
                "driver": row["driver"], "master": master, "load": float(row["load_pf"]),
                "slews": {}, "delay": None, "ratio": None, "note": ""}
        if row["input_slews_ns"] not in ("-", ""):
            for part in row["input_slews_ns"].split(","):
                name, value = part.split("=")
                item["slews"][name] = float(value)
        cell = libs[CELL_TYPICAL].cell(master)
        if master in ("port", "unconnected", "undriven") or cell is None:
            item["note"] = master if cell is None and master not in ("port", "unconnected", "undriven") \
                else master
            out.append(item)
            continue
        out_pin = row["driver"].rsplit("/", 1)[-1]
        delays = {}
        for corner, lib in libs.items():
            c = lib.cell(master)
            delays[corner] = arc_delays(
                lib, c, out_pin, set(item["slews"]),
                lambda rel, t, s=item["slews"], load=item["load"]: {
                    "input_net_transition": s[rel], "total_output_net_capacitance": load},
                DELAY_TYPES, corner)
        if delays[CELL_TYPICAL]["rise"] is None and delays[CELL_TYPICAL]["fall"] is None:
            item["note"] = "no delay arc (tie cell)" if not item["slews"] else "no delay arc"
        else:
            item["delay"] = delays
            item["ratio"] = edge_ratios(delays)
        out.append(item)
    return out


def driver_groups(libs, items):
    groups = {}
    for item in items:
        groups.setdefault((item["kind"], item["master"]), []).append(item)
    out = []
    for (kind, master), members in sorted(groups.items(), key=lambda kv: (kv[0][0] != "clock", kv[0][1])):
        timed = [m for m in members if m["ratio"] is not None]
        group = {"kind": kind, "master": master, "count": len(members), "timed": len(timed),
                 "extrapolated": False,
                 "notes": sorted({m["note"] for m in members if m["note"]})}
        if timed:
            # the slews of the inputs with an arc to the output (a flop's clock, not its data)
            slews = [v for m in timed for p, v in m["slews"].items()
                     if p in m["delay"][CELL_TYPICAL].get("related", ())]
            loads = [m["load"] for m in timed]
            group["slew_range"] = [min(slews), max(slews)]
            group["load_range"] = [min(loads), max(loads)]
            pins = sorted({p for m in timed for p in m["delay"][CELL_TYPICAL].get("related", ())})
            median_slews = {p: statistics.median([m["slews"][p] for m in timed if p in m["slews"]])
                            for p in pins}
            median_load = statistics.median(loads)
            group["median_point"] = {"slews": median_slews, "load": median_load}
            out_pin = timed[0]["driver"].rsplit("/", 1)[-1]
            delays = {}
            for corner, lib in libs.items():
                delays[corner] = arc_delays(
                    lib, lib.cell(master), out_pin, set(pins),
                    lambda rel, t: {"input_net_transition": median_slews[rel],
                                    "total_output_net_capacitance": median_load},
                    DELAY_TYPES, corner)
            group["median_delay"] = delays
            group["extrapolated"] = any(d["extrapolated"] for m in timed for d in m["delay"].values()) \
                or any(d["extrapolated"] for d in delays.values())
            group["median_ratio"] = edge_ratios(delays)
            group["worst_ratio"] = {}
            for name, _, _ in RATIOS:
                fast = name in FAST_RATIOS
                values = [m["ratio"][name]["worst"] for m in timed]
                w = worst(values, fast)
                at = next(m for m in timed if m["ratio"][name]["worst"] == w)
                group["worst_ratio"][name] = {"ratio": w, "at": f"{at['instance']}/{at['pin']}"}
        out.append(group)
    return out


# ---------------------------------------------------------------- SRAM views

VIEW_NAME = re.compile(r"_(TT|SS|FF)_(\d)p(\d)V_(n?\d+)C\.lib$")


def view_conditions(path):
    m = VIEW_NAME.search(os.path.basename(path))
    if not m:
        return None
    temp = m.group(4)
    return {"process": m.group(1), "voltage": float(f"{m.group(2)}.{m.group(3)}"),
            "temperature": -float(temp[1:]) if temp.startswith("n") else float(temp)}


def pin_kind(name):
    base = re.sub(r"\[.*", "", name).rstrip("0123456789")
    return {"addr": "address", "din": "data", "wmask": "mask", "csb": "enable", "web": "enable",
            "spare_wen": "enable", "clk": "clock", "dout": "read data"}.get(base, base)


def read_sram_view(path):
    lib = Library(path)
    cells = list(lib.offsets)
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    cell = lib.cell(cells[0])
    header = lib.header
    oc = header.sub("operating_conditions")
    view = {"file": os.path.basename(path), "cell": cells[0], "name": view_conditions(path),
            "header": {
                "operating_conditions": {k: (float(oc[0].attr(k)) if oc and oc[0].attr(k) else None)
                                         for k in ("process", "voltage", "temperature")},
                "nom_process": float(header.attr("nom_process", "nan")),
                "nom_voltage": float(header.attr("nom_voltage", "nan")),
                "nom_temperature": float(header.attr("nom_temperature", "nan")),
                "voltage_map": {a[0]: float(a[1]) for a in header.all("voltage_map") if len(a) == 2},
            },
            "read": [], "constraints": {}, "capacitance": {}, "period": {}, "clock_power": [],
            "leakage": float(cell.attr("cell_leakage_power", "nan"))}
    for name, pin, bus in cell_pins(cell):
        direction = pin_attr(pin, bus, "direction")
        kind = pin_kind(name)
        cap = pin_attr(pin, bus, "capacitance")
        if direction == "input" and cap is not None:
            group = "clock" if pin_attr(pin, bus, "clock") == "true" else "input"
            view["capacitance"].setdefault(group, set()).add(float(cap))
        for timing in pin_timings(pin, bus):
            ttype = timing.attr("timing_type", "combinational")
            if direction == "output" and ttype in EDGE_TYPES | {"combinational"}:
                for edge in ("rise", "fall"):
                    for g in timing.sub(f"cell_{edge}"):
                        view["read"].append({"pin": name, "related": timing.attr("related_pin"),
                                             "timing_type": ttype, "edge": edge, "table": Table(lib, g)})
            elif ttype in CONSTRAINT_TYPES:
                k = ttype.split("_")[0]
                for edge in ("rise", "fall"):
                    for g in timing.sub(f"{edge}_constraint"):
                        view["constraints"].setdefault((kind, k), []).extend(Table(lib, g).all_values())
            elif ttype in ("minimum_period", "min_pulse_width"):
                for edge in ("rise", "fall"):
                    for g in timing.sub(f"{edge}_constraint"):
                        view["period"].setdefault(ttype, []).extend(Table(lib, g).all_values())
        if pin_attr(pin, bus, "clock") == "true":
            for power in pin.sub("internal_power"):
                for g in power.sub("rise_power") + power.sub("fall_power"):
                    view["clock_power"].extend(Table(lib, g).all_values())
    view["capacitance"] = {k: sorted(v) for k, v in view["capacitance"].items()}
    return view


def read_summary(view):
    values = [v for arc in view["read"] for v in arc["table"].all_values()]
    return {"min": min(values), "max": max(values),
            "timing_types": sorted({a["timing_type"] for a in view["read"]}),
            "related": sorted({a["related"] for a in view["read"]})}


def read_point_ratios(view, typical):
    """Ratio at every table point, the typical view's points looked up in the view."""
    ratios = []
    by_key = {(a["pin"], a["edge"]): a["table"] for a in view["read"]}
    for arc in typical["read"]:
        other = by_key.get((arc["pin"], arc["edge"]))
        if other is None:
            continue
        t = arc["table"]
        for i, x in enumerate(t.index[0]):
            for j, y in enumerate(t.index[1]):
                point = {t.variables[0]: x, t.variables[1]: y}
                value, outside = other.at(point)
                if outside:
                    note_extrapolation(f"{view['file']} {arc['pin']} cell_{arc['edge']}", point)
                ratios.append(value / t.values[i][j])
    return min(ratios), max(ratios)


def sibling_evidence(cell_bound, cell_temperature):
    typical_path = os.path.join(SRAM_DIR, f"{SIBLING}_{SIBLING_TYPICAL}.lib")
    if not os.path.exists(typical_path):
        sys.exit(f"sram evidence: missing sibling view {typical_path}")
    typical = read_sram_view(typical_path)
    t_read = read_summary(typical)
    family_notes = []
    t_period = min(typical["period"].get("minimum_period", [float("nan")]))
    if t_period < t_read["min"]:
        family_notes.append(
            f"every view's minimum period is shorter than its own read delay "
            f"(typical view: {t_period:g} ns against {t_read['min']:g} to {t_read['max']:g} ns), "
            f"so the minimum period is no real cycle limit")
    rows = []
    for quantity, label, suffix, direction in SIBLING_CONDITIONS:
        path = os.path.join(SRAM_DIR, f"{SIBLING}_{suffix}.lib")
        row = {"condition": quantity, "label": label, "file": os.path.basename(path),
               "direction": direction, "present": os.path.exists(path), "contradictions": [],
               "notes": []}
        if not row["present"]:
            row["contradictions"].append("view missing")
            row["consistent"] = False
            rows.append(row)
            continue
        view = read_sram_view(path)
        read = read_summary(view)
        lo, hi = read_point_ratios(view, typical)
        row["read"] = {"typical": [t_read["min"], t_read["max"]], "view": [read["min"], read["max"]],
                       "worst_ratio": read["max"] / t_read["max"], "point_ratio_range": [lo, hi],
                       "timing_types": read["timing_types"]}
        # setup and hold by pin kind
        row["constraints"] = {}
        for key in sorted(typical["constraints"]):
            tv = max(typical["constraints"][key])
            vv = max(view["constraints"].get(key, [float("nan")]))
            row["constraints"][f"{key[1]} {key[0]}"] = {
                "typical": tv, "view": vv,
                "ratio": vv / tv if abs(tv) >= 0.005 and (vv > 0) == (tv > 0) else None,
                "range_typical": [min(typical["constraints"][key]), tv],
                "range_view": [min(view["constraints"].get(key, [vv])), vv]}
        row["capacitance"] = {}
        for group in sorted(typical["capacitance"]):
            tv = max(typical["capacitance"][group])
            vv = max(view["capacitance"].get(group, [float("nan")]))
            row["capacitance"][group] = {"typical": tv, "view": vv, "ratio": vv / tv}
        row["period"] = {}
        for ptype in ("minimum_period", "min_pulse_width"):
            tv = min(typical["period"].get(ptype, [float("nan")]))
            vv = min(view["period"].get(ptype, [float("nan")]))
            row["period"][ptype] = {"typical": tv, "view": vv, "ratio": vv / tv}
        tp = max(typical["clock_power"]) if typical["clock_power"] else None
        vp = max(view["clock_power"]) if view["clock_power"] else None
        row["clock_power_ratio"] = ratio(vp, tp)
        row["leakage_ratio"] = ratio(view["leakage"], typical["leakage"])
        row["header"] = view["header"]
        row["name"] = view["name"]
        check_view(row, view, typical, cell_bound, cell_temperature)
        row["consistent"] = not row["contradictions"]
        rows.append(row)
    constraints_same = all(
        all(abs(c["view"] - c["typical"]) < 1e-12 for c in r["constraints"].values())
        for r in rows if r["present"])
    if constraints_same:
        family_notes.append("setup and hold are the same figures in every view: the views do not "
                            "characterize the constraints per condition, so their ratio of 1.00 "
                            "shows nothing about how setup and hold move")
    caps_same = all(all(abs(c["ratio"] - 1) < 1e-9 for c in r["capacitance"].values())
                    for r in rows if r["present"])
    if caps_same:
        family_notes.append("pin capacitance is the same figure in every view")
    return {"typical": {"file": typical["file"], "read": t_read,
                        "period": {k: min(v) for k, v in typical["period"].items()},
                        "header": typical["header"]},
            "conditions": rows, "family_notes": family_notes}


def check_view(row, view, typical, cell_bound, cell_temperature):
    name, head = view["name"], view["header"]
    oc = head["operating_conditions"]
    # the header's operating conditions against the file name
    if oc["voltage"] is not None and not math.isclose(oc["voltage"], name["voltage"]):
        row["contradictions"].append(
            f"header voltage {oc['voltage']:g} V, file name {name['voltage']:g} V")
    if oc["temperature"] is not None and not math.isclose(oc["temperature"], name["temperature"]):
        row["contradictions"].append(
            f"header temperature {oc['temperature']:g} C, file name {name['temperature']:g} C")
    # nominal values and the supply map: header notes, the same in every view
    if not math.isclose(head["nom_voltage"], name["voltage"]) or \
            not math.isclose(head["nom_temperature"], name["temperature"]):
        row["notes"].append(f"nom_voltage {head['nom_voltage']:g} V and nom_temperature "
                            f"{head['nom_temperature']:g} C, not the file name's "
                            f"{name['voltage']:g} V, {name['temperature']:g} C")
    supplies = [v for v in head["voltage_map"].values() if v > 0]
    if supplies and not any(math.isclose(v, name["voltage"]) for v in supplies):
        row["notes"].append(f"voltage_map supply {max(supplies):g} V, file name {name['voltage']:g} V")
    if name["process"] != "TT" and oc["process"] is not None and \
            math.isclose(oc["process"], typical["header"]["operating_conditions"]["process"]):
        row["notes"].append(f"header process {oc['process']:g}, the same as the typical view's: "
                            f"the header does not name the {name['process']} corner")
    # the data: the direction of the condition
    r = row["read"]["worst_ratio"]
    p = row["period"]["minimum_period"]["ratio"]
    slow = row["direction"] == "slow"
    for what, value in (("read delay", r), ("minimum period", p)):
        if (slow and value < 1.0) or (not slow and value > 1.0):
            row["contradictions"].append(
                f"{what} ratio {value:.3f} goes against a {row['direction']} condition")
    # the data: size against the cells of the same process
    if cell_bound and (r > cell_bound or r < 1.0 / cell_bound):
        row["contradictions"].append(
            f"read delay ratio {r:.2f} lies outside 1/{cell_bound:.2f} to {cell_bound:.2f}, "
            f"the cells' ratio for the whole slow corner (process, voltage and temperature together)")
    if row["condition"] == "temperature" and name["temperature"] > 25 and cell_temperature:
        if r > 2 * cell_temperature:
            row["contradictions"].append(
                f"read delay ratio {r:.2f} for 25 to {name['temperature']:g} C against the cells' "
                f"{cell_temperature:.2f} (tt_100C_1v80 / tt_025C_1v80)")
    # the whole view one scale factor: delay up, energy down by the same factor
    cp = row["clock_power_ratio"]
    if cp and abs(r - 1) > 0.5 and math.isclose(r * cp, 1.0, rel_tol=0.02) and math.isclose(r, p, rel_tol=0.02):
        row["contradictions"].append(
            f"read delay x{r:.2f}, minimum period x{p:.2f} and clock pin energy x{cp:.3f} "
            f"(1/{1 / cp:.2f}): the whole view is one scale factor, energy falling as delay rises")
    if row["leakage_ratio"] is not None and math.isclose(row["leakage_ratio"], 1.0) and \
            row["condition"] == "temperature":
        row["notes"].append("leakage power the same as at 25 C")


def block_macro():
    path = os.path.join(SRAM_DIR, MASTER_VIEW)
    if not os.path.exists(path):
        sys.exit(f"sram evidence: missing the block's macro view {path}")
    view = read_sram_view(path)
    read = read_summary(view)
    trans = []
    return {"file": view["file"], "read": read,
            "constraints": {f"{k[1]} {k[0]}": [min(v), max(v)] for k, v in sorted(view["constraints"].items())},
            "capacitance": {k: v for k, v in view["capacitance"].items()},
            "period": {k: min(v) for k, v in view["period"].items()},
            "header": view["header"], "transitions": trans}


# ---------------------------------------------------------------- RST

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for k, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if k == 0 else "     - ") + text)
    lines.append("")
    return lines


def heading(text):
    return [text, "~" * len(text), ""]


def r3(r, extrap=False):
    return fmt(r) + ("*" if extrap else "")


def render(ev):
    L = [".. generated by scripts/sram_corner_evidence.py from the kit's installed views; do not edit", ""]
    L += heading("SRAM corner evidence: cells")
    L.append(
        f"The kit's sky130hd cells at each sign-off corner against tt_025C_1v80 (the SRAM view's "
        f"conditions: TT, 1.8 V, 25 C), and ss_100C_1v60 against tt_100C_1v80, which takes "
        f"temperature out. A register kind is every master of the routed netlist "
        f"({ev['netlist_instances']} instances, {len(ev['registers'])} register kinds) whose Liberty cell has "
        f"an ff, latch or clock_gating_integrated_cell group. Each ratio is the worst of rise "
        f"and fall: the largest toward slow, the smallest for ff/tt. The first index point is the "
        f"typical table's smallest slew and load; the design point is an input slew of "
        f"{DESIGN_SLEW:g} ns and a load of {DESIGN_LOAD:g} pF (a typical register output), "
        f"the same point at every corner.")
    L.append("")
    hdr = ["Register kind", "Instances", "Arc", "tt ns"] + [n for n, _, _ in RATIOS]
    for label, title in (("first", "Clock to output, first index point"),
                         ("design", f"Clock to output at {DESIGN_SLEW:g} ns, {DESIGN_LOAD:g} pF")):
        rows = []
        for r in ev["registers"]:
            tt = r["delay"][label][CELL_TYPICAL]
            mark = "*" if any(d["extrapolated"] for d in r["delay"][label].values()) else ""
            rows.append([r["master"].replace("sky130_fd_sc_hd__", ""), r["count"], r["arc"],
                         fmt(max(tt[e] for e in ("rise", "fall") if tt[e] is not None)) + mark]
                        + [fmt(r["ratio"][label][n]["worst"]) for n, _, _ in RATIOS])
        L += list_table(title, hdr, rows)
    s = ev["summary"]
    L.append(
        f"Over the register kinds at the design point: ss/tt {fmt(s['reg_ss_min'])} to "
        f"{fmt(s['reg_ss_max'])}, ff/tt {fmt(s['reg_ff_min'])} to {fmt(s['reg_ff_max'])}; "
        f"temperature alone (tt100/tt) {fmt(s['reg_t_min'])} to {fmt(s['reg_t_max'])}, "
        f"process and voltage at 100 C (ss/tt100) {fmt(s['reg_pv_min'])} to {fmt(s['reg_pv_max'])}.")
    L.append("")
    L += heading("SRAM corner evidence: drivers of the SRAM pins")
    L.append(
        f"Every input pin of the {ev['macro_count']} SRAM instances ({len(ev['driver_pins'])} pins) and the cell "
        f"that drives it on the routed layout, with the worst slew at the driver's inputs and "
        f"the total capacitance of its output net (extracted wire and pins, typical corner). Each "
        f"pin's driver delay is looked up at its own slew and load at every corner; the median "
        f"column uses the group's median slew and median load, the worst column the worst pin "
        f"(largest toward slow, smallest for ff). Clock pins (clk0, clk1) come first.")
    L.append("")
    rows = []
    for g in ev["driver_groups"]:
        if "median_ratio" not in g:
            rows.append([g["kind"], g["master"].replace("sky130_fd_sc_hd__", ""), g["count"],
                         "; ".join(g["notes"]) or "no delay", "", "", "", "", "", "", ""])
            continue
        mark = "*" if g["extrapolated"] else ""
        rows.append([g["kind"], g["master"].replace("sky130_fd_sc_hd__", "") + mark, g["count"],
                     f"{g['slew_range'][0]:.3f} to {g['slew_range'][1]:.3f}",
                     f"{g['load_range'][0]:.4f} to {g['load_range'][1]:.4f}",
                     fmt(g["median_ratio"]["ss/tt"]["worst"]), fmt(g["worst_ratio"]["ss/tt"]["ratio"]),
                     fmt(g["median_ratio"]["ff/tt"]["worst"]), fmt(g["worst_ratio"]["ff/tt"]["ratio"]),
                     fmt(g["median_ratio"]["tt100/tt"]["worst"]),
                     fmt(g["median_ratio"]["ss/tt100"]["worst"])])
    L += list_table("Drivers of the SRAM pins, by master",
                    ["Pins", "Driver", "Count", "Input slew ns", "Load pF", "ss/tt median",
                     "ss/tt worst", "ff/tt median", "ff/tt worst", "tt100/tt median",
                     "ss/tt100 median"], rows)
    L.append(
        f"Over all timed driver pins: ss/tt up to {fmt(s['drv_ss_max'])}, ff/tt down to "
        f"{fmt(s['drv_ff_min'])}; tt100/tt up to {fmt(s['drv_t_max'])}. Pins without a delay "
        f"(tie cells) are counted and named, not timed.")
    L.append("")
    L += heading("SRAM corner evidence: register setup and hold")
    L.append(
        "Setup and hold of the register kinds at the typical table's first index point (worst of "
        "rise and fall constraint, the largest figure), as supporting evidence. A ratio is given "
        "only where the typical figure is at least 5 ps and the corner's figure has the same sign.")
    L.append("")
    by_pin = {}
    for r in ev["constraints"]:
        by_pin.setdefault((r["master"], r["pin"], r["related"]), {})[r["type"]] = r
    rows = []
    for (master, pin, related), checks in sorted(by_pin.items()):
        row = [master.replace("sky130_fd_sc_hd__", ""), f"{pin} to {related}"]
        for kind in ("setup", "hold"):
            r = checks.get(kind)
            if r is None:
                row += ["none"] + [""] * 3
                continue
            row += [fmt(r["value"][CELL_TYPICAL])] + [fmt(r["ratio"][n]) for n in ("ss/tt", "ff/tt", "tt100/tt")]
        rows.append(row)
    L += list_table("Setup and hold, first index point",
                    ["Register kind", "Pin", "Setup tt ns", "ss/tt", "ff/tt", "tt100/tt",
                     "Hold tt ns", "ss/tt", "ff/tt", "tt100/tt"], rows)
    L.append("Hold figures are negative at tt, so a hold ratio above 1 is a more negative "
             "(easier) hold requirement, below 1 a harder one.")
    L.append("")
    L.append(f"Largest setup ratio ss/tt: {fmt(s['setup_ss_max'])}; smallest setup ratio ff/tt: "
             f"{fmt(s['setup_ff_min'])}.")
    L.append("")
    # sibling
    sib = ev["sibling"]
    L += heading("SRAM corner evidence: the sibling macro's views")
    L.append(
        f"The kit's views of {SIBLING} (32x256 1rw1r, the same family), one condition at a "
        f"time, each against its own {SIBLING_TYPICAL} view. Read delay is dout after the clock "
        f"(cell_rise and cell_fall, timing_type "
        f"{', '.join(sib['typical']['read']['timing_types'])}); the worst ratio compares the "
        f"largest figures, the range is over the table points.")
    L.append("")
    rows = []
    for r in sib["conditions"]:
        if not r["present"]:
            rows.append([r["condition"], r["label"], "missing", "", "", "", "", "", "", "no"])
            continue
        setup = [c["ratio"] for k, c in r["constraints"].items() if k.startswith("setup") and c["ratio"]]
        hold = [(c["typical"], c["view"]) for k, c in r["constraints"].items() if k.startswith("hold")]
        rows.append([r["condition"], r["label"],
                     f"{r['read']['view'][0]:.3f} to {r['read']['view'][1]:.3f}",
                     fmt(r["read"]["worst_ratio"]),
                     f"{r['read']['point_ratio_range'][0]:.3f} to {r['read']['point_ratio_range'][1]:.3f}",
                     fmt(max(setup)) if setup else "n/a",
                     "same" if all(abs(a - b) < 1e-12 for a, b in hold) else "differs",
                     fmt(max(c["ratio"] for c in r["capacitance"].values())),
                     fmt(r["period"]["minimum_period"]["ratio"]) + " / "
                     + fmt(r["period"]["min_pulse_width"]["ratio"]),
                     "yes" if r["consistent"] else "no: see below"])
    L += list_table("Sibling views against TT_1p8V_25C",
                    ["Condition", "View", "Read ns", "Read worst ratio", "Read ratio range",
                     "Setup ratio", "Hold", "Capacitance ratio", "Min period / pulse ratio",
                     "Consistent"], rows)
    present = [r for r in sib["conditions"] if r["present"]]
    keys = sorted({k for r in present for k in r["constraints"]})
    rows = []
    for k in keys:
        tv = next(r["constraints"][k]["typical"] for r in present if k in r["constraints"])
        rows.append([k, fmt(tv)] + [f"{fmt(r['constraints'][k]['view'])} ({fmt(r['constraints'][k]['ratio'])})"
                                    if k in r["constraints"] else "missing" for r in present])
    L += list_table("Sibling setup and hold by pin kind, largest figure in ns (ratio)",
                    ["Check, pin kind", "TT_1p8V_25C"] + [r["label"] for r in present], rows)
    rows = []
    for r in sib["conditions"]:
        if not r["present"]:
            continue
        h, n = r["header"], r["name"]
        oc = h["operating_conditions"]
        rows.append([r["file"].replace(SIBLING + "_", ""),
                     f"{n['process']}, {n['voltage']:g} V, {n['temperature']:g} C",
                     f"{oc['process']:g}, {oc['voltage']:g} V, {oc['temperature']:g} C",
                     f"{h['nom_process']:g}, {h['nom_voltage']:g} V, {h['nom_temperature']:g} C",
                     ", ".join(f"{k} {v:g}" for k, v in sorted(h["voltage_map"].items())),
                     "; ".join(r["contradictions"]) or "none",
                     "; ".join(r["notes"]) or "none"])
    L += list_table("Sibling view headers against their file names",
                    ["View", "File name", "operating_conditions (process, V, T)", "nom_* (process, V, T)",
                     "voltage_map", "Contradictions", "Notes"], rows)
    for note in sib["family_notes"]:
        L.append(f"* {note[0].upper()}{note[1:]}.")
    L.append("")
    L.append(
        f"Product of the consistent slow views' worst read ratios: {s['sibling_slow_product_text']}. "
        f"Left out as inconsistent: {', '.join(s['sibling_excluded']) or 'none'}. "
        f"With the cells' temperature factor ({fmt(s['cell_temperature'])}, the largest tt100/tt of "
        f"the register kinds and the SRAM drivers) in place of a left-out temperature view: "
        f"{fmt(s['sibling_slow_product_cell_t'])}.")
    L.append("")
    # block macro
    b = ev["block_macro"]
    L += heading("SRAM corner evidence: the block's macro, typical view")
    L.append(f"{b['file']}, the only view the kit installs for the block's macro; for reference.")
    L.append("")
    rows = [["Read delay, dout after the clock",
             f"{b['read']['min']:.3f} to {b['read']['max']:.3f} ns, timing_type "
             f"{', '.join(b['read']['timing_types'])} of {', '.join(b['read']['related'])}"]]
    for k, (lo, hi) in b["constraints"].items():
        rows.append([k, f"{lo:.3f} ns" if lo == hi else f"{lo:.3f} to {hi:.3f} ns"])
    for k, v in sorted(b["capacitance"].items()):
        rows.append([f"{k} pin capacitance", ", ".join(f"{x:.5f}" for x in v) + " pF"])
    for k, v in sorted(b["period"].items()):
        rows.append([k, f"{v:g} ns"])
    oc = b["header"]["operating_conditions"]
    rows.append(["Header", f"process {oc['process']:g}, {oc['voltage']:g} V, {oc['temperature']:g} C"])
    L += list_table(f"{MASTER}, typical view", ["Figure", "Value"], rows)
    mp = b["period"].get("minimum_period")
    if mp is not None:
        L.append(f"Unlike the sibling's views, this view's minimum period ({mp:g} ns) is longer than its "
                 f"read delay ({b['read']['max']:.3f} ns).")
        L.append("")
    if b["read"]["timing_types"] == ["falling_edge"]:
        L.append("The read data follow the clock's falling edge, while setup and hold are "
                 "checked at its rising edge.")
        L.append("")
    if EXTRAPOLATED:
        L.append("Look-ups outside a table, by linear extrapolation (rows marked \\* above):")
        L.append("")
        for e in extrapolation_lines():
            L.append(f"* {e}")
        L.append("")
    else:
        L.append("No look-up fell outside its table.")
        L.append("")
    return "\n".join(L).rstrip("\n") + "\n"


# ---------------------------------------------------------------- check

def check(ev, path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    s = ev["summary"]
    ok = True
    lines = []

    def compare(what, value, op, bound, because):
        nonlocal ok
        if bound is None:
            lines.append(f"{what}: {value:.3f}, no bound ({because})")
            return
        good = value >= bound - 1e-9 if op == ">=" else value <= bound + 1e-9
        ok = ok and good
        lines.append(f"{what}: {value:.3f} {op} {bound:.3f} ({because}): {'ok' if good else 'FAIL'}")

    master = data.get("master")
    if master != MASTER:
        ok = False
        lines.append(f"master {master!r}, expected {MASTER}: FAIL")
    corners = data.get("corner", {})
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        entry = corners.get(corner)
        if entry is None:
            ok = False
            lines.append(f"{corner}: missing from {path}: FAIL")
            continue
        missing = [k for k in ("delay", "constraint", "capacitance", "delay_reason",
                               "constraint_reason", "capacitance_reason") if k not in entry]
        if missing:
            ok = False
            lines.append(f"{corner}: {', '.join(missing)} missing: FAIL")
            continue
        if corner == "ss_100C_1v60":
            compare(f"{corner} delay", entry["delay"], ">=", s["reg_ss_max"],
                    "largest register clock-to-output ratio ss/tt at the design point")
            compare(f"{corner} delay", entry["delay"], ">=", s["drv_ss_max"],
                    "largest SRAM pin driver ratio ss/tt over the pins")
            compare(f"{corner} delay", entry["delay"], ">=", s["sibling_slow_product"],
                    f"sibling's product of consistent slow views {s['sibling_slow_product_text']}")
            compare(f"{corner} constraint", entry["constraint"], ">=", s["setup_ss_max"],
                    "largest register setup ratio ss/tt")
            compare(f"{corner} capacitance", entry["capacitance"], ">=", s["sibling_cap_slow"],
                    "sibling's largest capacitance ratio, consistent SS, 1.7 V, 100 C views")
        else:
            compare(f"{corner} delay", entry["delay"], "<=", s["reg_ff_min"],
                    "smallest register clock-to-output ratio ff/tt at the design point")
            compare(f"{corner} delay", entry["delay"], "<=", s["drv_ff_min"],
                    "smallest SRAM pin driver ratio ff/tt over the pins")
            compare(f"{corner} constraint", entry["constraint"], ">=", None,
                    f"max(value, value*factor) keeps the typical figure; register setup ff/tt "
                    f"down to {fmt(s['setup_ff_min'])}")
            compare(f"{corner} capacitance", entry["capacitance"], ">=", s["sibling_cap_fast"],
                    "sibling's largest capacitance ratio, consistent FF, 1.9 V, 0 C views")
    for line in lines:
        print(f"sram evidence check: {line}")
    print(f"sram evidence check: {'PASS' if ok else 'FAIL'} {path}")
    return ok


# ---------------------------------------------------------------- main

def jsonable(obj):
    if isinstance(obj, dict):
        return {str(k): jsonable(v) for k, v in obj.items()}
    if isinstance(obj, set):
        return sorted(jsonable(v) for v in obj)
    if isinstance(obj, (list, tuple)):
        return [jsonable(v) for v in obj]
    if isinstance(obj, float):
        return None if math.isnan(obj) else round(obj, 6)
    if isinstance(obj, Table):
        return None
    return obj


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--netlist", default="build/bva/views/bva.v")
    ap.add_argument("--drivers", required=True, help="TSV of scripts/sram_pin_drivers.tcl")
    ap.add_argument("--out-rst")
    ap.add_argument("--out-json")
    ap.add_argument("--check", help="constraints/bva_sram_corners.toml to hold to the evidence")
    args = ap.parse_args()
    for path in (args.netlist, args.drivers):
        if not os.path.exists(path):
            sys.exit(f"sram evidence: missing {path}")
    if args.check and not os.path.exists(args.check):
        sys.exit(f"sram evidence: missing {args.check}")

    libs = load_cell_libs()
    masters = netlist_masters(args.netlist)
    macro_count = masters.get(MASTER, 0)
    registers = register_rows(libs, masters)
    if not registers:
        sys.exit("sram evidence: no register kind found in the netlist")
    constraints = constraint_rows(libs, masters)
    drivers = read_drivers(args.drivers)
    pins = driver_rows(libs, drivers)
    groups = driver_groups(libs, pins)
    for p in pins:
        if p["ratio"] is None:
            print(f"sram evidence: {p['instance']}/{p['pin']} driven by {p['master']} "
                  f"({p['note'] or 'no delay'}): counted, not timed")

    timed = [p for p in pins if p["ratio"]]
    design = [r["ratio"]["design"] for r in registers]
    summary = {
        "reg_ss_max": max(d["ss/tt"]["worst"] for d in design),
        "reg_ss_min": min(d["ss/tt"]["worst"] for d in design),
        "reg_ff_min": min(d["ff/tt"]["worst"] for d in design),
        "reg_ff_max": max(d["ff/tt"]["worst"] for d in design),
        "reg_t_max": max(d["tt100/tt"]["worst"] for d in design),
        "reg_t_min": min(d["tt100/tt"]["worst"] for d in design),
        "reg_pv_max": max(d["ss/tt100"]["worst"] for d in design),
        "reg_pv_min": min(d["ss/tt100"]["worst"] for d in design),
        "drv_ss_max": max(p["ratio"]["ss/tt"]["worst"] for p in timed),
        "drv_ff_min": min(p["ratio"]["ff/tt"]["worst"] for p in timed),
        "drv_t_max": max(p["ratio"]["tt100/tt"]["worst"] for p in timed),
        "setup_ss_max": max((r["ratio"]["ss/tt"] for r in constraints
                             if r["type"] == "setup" and r["ratio"]["ss/tt"] is not None), default=None),
        "setup_ff_min": min((r["ratio"]["ff/tt"] for r in constraints
                             if r["type"] == "setup" and r["ratio"]["ff/tt"] is not None), default=None),
    }
    summary["cell_ss_max"] = max(summary["reg_ss_max"], summary["drv_ss_max"])
    summary["cell_ff_min"] = min(summary["reg_ff_min"], summary["drv_ff_min"])
    summary["cell_temperature"] = max(summary["reg_t_max"], summary["drv_t_max"])

    sibling = sibling_evidence(summary["cell_ss_max"], summary["cell_temperature"])
    product, parts, excluded, product_t = 1.0, [], [], 1.0
    for r in sibling["conditions"]:
        if r["direction"] != "slow":
            continue
        if r["consistent"]:
            product *= r["read"]["worst_ratio"]
            product_t *= r["read"]["worst_ratio"]
            parts.append(f"{r['label']} {r['read']['worst_ratio']:.3f}")
        else:
            excluded.append(r["label"])
            if r["condition"] == "temperature":
                product_t *= summary["cell_temperature"]
    summary["sibling_slow_product"] = product
    summary["sibling_slow_product_text"] = " x ".join(parts) + f" = {product:.3f}"
    summary["sibling_excluded"] = excluded
    summary["sibling_slow_product_cell_t"] = product_t
    for side, labels in (("slow", ("SS", "1.7 V", "100 C")), ("fast", ("FF", "1.9 V", "0 C"))):
        caps = [max(c["ratio"] for c in r["capacitance"].values()) for r in sibling["conditions"]
                if r["label"] in labels and r.get("consistent")]
        summary[f"sibling_cap_{side}"] = max(caps) if caps else None

    for r in sibling["conditions"]:
        for c in r["contradictions"]:
            print(f"sram evidence: contradiction in {r['file']}: {c}")
        for n in r["notes"]:
            print(f"sram evidence: note on {r['file']}: {n}")
    for n in sibling["family_notes"]:
        print(f"sram evidence: note on every sibling view: {n}")
    for e in extrapolation_lines():
        print(f"sram evidence: extrapolated: {e}")

    ev = {"netlist_instances": sum(masters.values()), "macro_count": macro_count,
          "registers": registers, "constraints": constraints, "driver_pins": pins,
          "driver_groups": groups, "sibling": sibling, "block_macro": block_macro(),
          "summary": summary, "extrapolated": EXTRAPOLATED,
          "points": {"design_slew_ns": DESIGN_SLEW, "design_load_pf": DESIGN_LOAD}}
    print(f"sram evidence: cells ss/tt up to {summary['cell_ss_max']:.3f}, ff/tt down to "
          f"{summary['cell_ff_min']:.3f}, tt100/tt up to {summary['cell_temperature']:.3f}; "
          f"sibling slow product {summary['sibling_slow_product_text']}")
    if args.out_rst:
        os.makedirs(os.path.dirname(os.path.abspath(args.out_rst)), exist_ok=True)
        with open(args.out_rst, "w", encoding="utf-8") as handle:
            handle.write(render(ev))
    if args.out_json:
        os.makedirs(os.path.dirname(os.path.abspath(args.out_json)), exist_ok=True)
        with open(args.out_json, "w", encoding="utf-8") as handle:
            json.dump(jsonable(ev), handle, indent=1, sort_keys=True)
            handle.write("\n")
    if args.check and not check(ev, args.check):
        sys.exit(1)


if __name__ == "__main__":
    main()
