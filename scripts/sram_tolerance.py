#!/usr/bin/env python3
"""The block's tolerance to a slower or faster SRAM macro, on the sign-off command's own sessions.

For each mode and the slow and fast corners, parses the session that sign-off ran (SIGNOFF_OUT/timing/MODE/CORNER/
sta.tcl), runs scripts/sram_tolerance.tcl on it (which loads the same libraries, database, SPEF, SDC and
variables and first checks the worst slacks against sign-off's), and writes the results as an RST fragment and
a CSV: per group of macros, the scale of the view's read delay and of its setup and hold constraints at which the
group's paths reach zero slack, and the group's worst SRAM paths today.
"""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODES = ["func", "scan_shift"]
CORNERS = {"ss_100C_1v60": "setup", "ff_n40C_1v95": "hold"}
MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
GROUPS = {
    "tile": [f"g_tile[{i}].u_tile_ram.u_macro" for i in range(4)],
    "vote": [f"u_accum.u_vote_ram{i}.u_macro" for i in range(4)],
    "edge": ["u_edge_ram.u_macro"],
}
GROUP_TITLES = {"tile": "tile RAMs", "vote": "vote banks", "edge": "edge RAM"}
# the values sign-off's sta.tcl sets, and the session settings it makes after the SDC, which the measurement repeats
KEYS = ["here", "odb", "libs", "spef", "sdc", "vars", "root", "helper"]
SESSION_LINES = [
    "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }",
    "sta::set_analysis_type_cmd on_chip_variation",
    "sta::set_recovery_removal_checks_enabled 1",
    "sta::set_gated_clk_checks_enabled 1",
    "sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]",
    "set ::clock_tree_built 1",
    "source $::so::helper",
]
# result lines of the Tcl script: kind -> number of fields after the kind
FIELDS = {
    "baseline": 4, "derate_read": 11, "derate_check": 7, "worst": 6,
    "read_setup": 18, "read_hold": 18, "check_setup": 13, "check_hold": 15, "end": 1,
}


def fail(message):
    print(f"sram tolerance: FAIL {message}")
    sys.exit(1)


def tcl_words(text, where):
    """The words of a Tcl value: "quoted" or [list "a" "b" ...], with no substitution inside."""
    text = text.strip()
    match = re.fullmatch(r'\[list((?:\s+"[^"\\$\[]*")*)\s*\]', text)
    if match:
        return re.findall(r'"([^"\\$\[]*)"', match.group(1))
    match = re.fullmatch(r'"([^"\\$\[]*)"', text)
    if match:
        return match.group(1)
    fail(f"{where}: cannot parse the value {text[:80]}")


def parse_session(sta_tcl):
    """The session's inputs from sign-off's sta.tcl."""
    if not sta_tcl.is_file():
        fail(f"{sta_tcl} is missing")
    text = sta_tcl.read_text()
    values = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if match and match.group(1) in KEYS:
            if match.group(1) in values:
                fail(f"{sta_tcl}:{number}: ::so::{match.group(1)} set twice")
            values[match.group(1)] = tcl_words(match.group(2), f"{sta_tcl}:{number}")
    missing = [key for key in KEYS if key not in values]
    if missing:
        fail(f"{sta_tcl}: no line sets ::so::{', ::so::'.join(missing)}")
    for key in ("libs", "sdc", "vars"):
        if isinstance(values[key], str):
            fail(f"{sta_tcl}: ::so::{key} is not a list")
    for key in ("here", "odb", "spef", "root", "helper"):
        if not isinstance(values[key], str):
            fail(f"{sta_tcl}: ::so::{key} is a list")
    if len(values["vars"]) % 2:
        fail(f"{sta_tcl}: ::so::vars has an odd number of words")
    for line in SESSION_LINES:
        if line not in text:
            fail(f"{sta_tcl} no longer has '{line}': sign-off's session changed, so scripts/sram_tolerance.tcl "
                 "would not repeat it")
    if values["spef"] == "":
        fail(f"{sta_tcl}: the session read no SPEF")
    return values


def rebase(path, old_out, new_out):
    """A file under the sign-off folder as it was when sign-off ran, in the folder given now."""
    path = Path(path)
    try:
        return os.path.abspath(new_out / path.relative_to(old_out))
    except ValueError:
        return os.path.abspath(path)


def expected_slacks(out, mode, corner):
    report = out / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        keys = [f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"]
        if all(key in figures for key in keys):
            return [float(figures[key]) for key in keys], f"{report.name} figures"
    facts = out / "timing" / mode / corner / "sta.tsv"
    if facts.is_file():
        worst = {}
        for line in facts.open():
            if line.startswith("worst\t"):
                words = line.rstrip("\n").split("\t")
                worst[words[1]] = float(words[2])
        if "max" in worst and "min" in worst:
            return [worst["max"], worst["min"]], f"{mode}/{corner}/sta.tsv"
    fail(f"no worst slacks of {mode}/{corner} in {report} or {facts}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def run_session(args, out, mode, corner, groups, threads):
    sta_tcl = out / "timing" / mode / corner / "sta.tcl"
    values = parse_session(sta_tcl)
    old_out = Path(values["here"]).parents[2]
    files = {key: rebase(values[key], old_out, out) for key in ("odb", "spef")}
    libs = [rebase(lib, old_out, out) for lib in values["libs"]]
    for path in libs + [files["odb"], files["spef"], values["helper"]] + values["sdc"]:
        if not Path(path).is_file():
            fail(f"{mode}/{corner}: {path} is missing")
    root = Path(values["root"]).resolve()
    if root != args.root.resolve():
        fail(f"{mode}/{corner}: sign-off read the SDC in {root}, not in this project {args.root.resolve()}")
    (setup, hold), source = expected_slacks(out, mode, corner)
    work = args.work / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    result = work / "result.tsv"
    result.unlink(missing_ok=True)
    env = {
        "SRAM_LIBS": tcl_list(libs), "SRAM_ODB": files["odb"], "SRAM_SPEF": files["spef"],
        "SRAM_SDC": tcl_list(os.path.abspath(sdc) for sdc in values["sdc"]), "SRAM_VARS": tcl_list(values["vars"]), "SRAM_ROOT": str(root),
        "SRAM_HELPER": os.path.abspath(values["helper"]), "SRAM_MASTER": MASTER,
        "SRAM_GROUPS": " ".join(f"{{{name}}} {{{tcl_list(insts)}}}" for name, insts in groups.items()),
        "SRAM_MEASURE": CORNERS[corner], "SRAM_EXPECT": f"{setup:.6f} {hold:.6f}",
        "SRAM_OUT": str(result.resolve()), "SRAM_THREADS": str(threads),
    }
    log = work / "sta.log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.run) + [str(args.script.resolve())], cwd=work,
                                env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    failed = re.findall(r"^sram tolerance: FAIL (.*)$", text, re.M)
    if status != 0 or failed or not result.is_file():
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"{mode}/{corner}: " + (failed[0] if failed else f"the session ended with status {status}:\n{tail}"))
    lines = []
    for number, line in enumerate(result.read_text().splitlines(), 1):
        words = line.split("\t")
        kind = words[0]
        if kind in ("group", "ungrouped"):
            lines.append(words)
            continue
        if kind not in FIELDS or len(words) - 1 != FIELDS[kind]:
            fail(f"{result}:{number}: unparsed line: {line[:120]}")
        lines.append(words)
    if not lines or lines[-1][0] != "end":
        fail(f"{result}: cut short (no end line)")
    return {"mode": mode, "corner": corner, "lines": lines, "expect_source": source,
            "libs": libs, "sdc": values["sdc"]}


def collect(session, groups):
    """The session's lines by kind, checked for every group."""
    found = {"worst": {}, "read": {}, "check": {}, "ungrouped": []}
    for words in session["lines"]:
        kind = words[0]
        if kind == "baseline":
            found["baseline"] = [float(word) for word in words[1:]]
        elif kind == "derate_read":
            found["derate_read"] = words[1:]
        elif kind == "derate_check":
            found["derate_check"] = words[1:]
        elif kind == "worst":
            found["worst"][(words[1], words[2], words[3])] = words[4:]
        elif kind in ("read_setup", "read_hold"):
            found["read"][words[1]] = words[2:]
        elif kind in ("check_setup", "check_hold"):
            found["check"][words[1]] = words[2:]
        elif kind == "ungrouped":
            found["ungrouped"].append(words[1])
    where = f"{session['mode']}/{session['corner']}"
    for group in groups:
        for key in ("read", "check"):
            if group not in found[key]:
                fail(f"{where}: no {key} result for group {group}")
        for direction in ("out", "in"):
            for check in ("setup", "hold"):
                if (group, direction, check) not in found["worst"]:
                    fail(f"{where}: no worst {check} path {direction} of group {group}")
    for key in ("baseline", "derate_read", "derate_check"):
        if key not in found:
            fail(f"{where}: no {key} line")
    for key in ("read", "check"):
        for group, words in found[key].items():
            if words[6] != "1":
                fail(f"{where}: at the {key} scale of group {group} some other path misses its check")
    setup, hold, expect_setup, expect_hold = found["baseline"]
    if abs(setup - expect_setup) > 0.001 or abs(hold - expect_hold) > 0.001:
        fail(f"{where}: baseline {setup} / {hold} ns against sign-off's {expect_setup} / {expect_hold} ns")
    return found


def run_name(args, layout_hash):
    runs = args.root / "runs" / "runs.csv"
    if runs.is_file():
        with open(runs) as handle:
            for row in csv.DictReader(handle):
                if row.get("layout") and layout_hash.startswith(row["layout"]):
                    return row["run"]
    return "not in runs/runs.csv"


def cell(text):
    return str(text).replace("\\", "\\\\").replace("*", "\\*").replace("_", "\\_") if text != "" else "--"


def literal(text):
    return f"``{text}``" if text else "--"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff-out", type=Path, required=True, help="the sign-off run folder (SIGNOFF_OUT)")
    parser.add_argument("--label", default="", help="output name; default the first 12 hex digits of final.def's sha256")
    parser.add_argument("--out-dir", type=Path, required=True, help="folder of tolerance_LABEL.rst and .csv")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    parser.add_argument("--run", default="openroad -exit -no_init", help="command that runs a Tcl script of OpenSTA commands")
    parser.add_argument("--script", type=Path, default=Path(__file__).with_name("sram_tolerance.tcl"))
    parser.add_argument("--threads", type=int, default=4, help="timer threads in all (at most 4 a session)")
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="project root")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=INST,INST",
                        help="replace the groups of macros (repeatable)")
    parser.add_argument("--session", action="append", default=[], metavar="MODE/CORNER",
                        help="measure only these sessions (no outputs are written then)")
    args = parser.parse_args()

    out = args.signoff_out
    if not out.is_dir():
        fail(f"no sign-off folder {out}")
    groups = GROUPS
    if args.group:
        groups = {}
        for entry in args.group:
            name, _, insts = entry.partition("=")
            if not name or not insts:
                fail(f"--group {entry}: NAME=INST,INST")
            groups[name] = [inst for inst in insts.split(",") if inst]
    for name, insts in groups.items():
        if not insts:
            fail(f"group {name} has no instance")
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.session:
        chosen = [tuple(entry.split("/", 1)) for entry in args.session]
        for entry in chosen:
            if entry not in sessions:
                fail(f"--session {'/'.join(entry)}: one of {', '.join('/'.join(s) for s in sessions)}")
        sessions = chosen
    layout = out / "layout" / "final.def"
    if not layout.is_file():
        fail(f"{layout} is missing")
    layout_hash = sha256(layout)
    label = args.label or layout_hash[:12]
    jobs = max(1, min(len(sessions), args.threads))
    threads = max(1, min(4, args.threads // jobs))
    print(f"sram tolerance: {len(sessions)} sessions of {out}, {jobs} at a time with {threads} thread(s) each")

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_session, args, out, mode, corner, groups, threads): (mode, corner)
                   for mode, corner in sessions}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except SystemExit:
                for other in futures:
                    other.cancel()
                raise
    found = {key: collect(results[key], groups) for key in sessions}
    for key in sessions:
        print(f"sram tolerance: {key[0]}/{key[1]} baseline matches sign-off ({results[key]['expect_source']})")
    if args.session:
        print("sram tolerance: PASS (selected sessions only; no outputs written)")
        return

    # how the instance derate meets the library cell's, from both corners
    combine = {found[key]["derate_read"][-1] for key in sessions}
    checks = {found[key]["derate_check"][-1] for key in sessions}
    if len(combine) != 1 or len(checks) != 1:
        fail(f"the derate probes disagree between sessions: {combine} {checks}")
    combine, checks = combine.pop(), checks.pop()

    rows = []
    def add(group, mode, corner, quantity, today, value, unit, slack, past, start, end, detail):
        rows.append({"label": label, "group": group, "mode": mode, "corner": corner, "quantity": quantity,
                     "today": today, "value": value, "unit": unit, "slack_at_value_ns": slack,
                     "slack_one_step_beyond_ns": past, "start": start, "end": end, "detail": detail})

    read_rows, hold_rows, check_rows, worst_rows = [], [], [], []
    summary = []
    for group in groups:
        title = GROUP_TITLES.get(group, group)
        for mode in MODES:
            ss, ff = (mode, "ss_100C_1v60"), (mode, "ff_n40C_1v95")
            if ss in found:
                (today, k, method, _, past, bound, all_ok, slack, dout, start, end, clock_pin, raw, arc,
                 clock_after_fall, arrival_after_fall, required_after_fall) = found[ss]["read"][group]
                add(group, mode, ss[1], "read_delay_scale_setup", today, k, "x view", slack, past, dout, end,
                    f"arc {arc} ns (view {raw} ns) from {clock_pin}; clock at the pin {clock_after_fall} ns, "
                    f"arrival at D {arrival_after_fall} ns, required {required_after_fall} ns after the falling edge; "
                    f"{method}, unrounded {bound}")
                dout_after_fall = f"{float(clock_after_fall) + float(arc):.3f}"
                read_rows.append([cell(title), literal(mode), k, today, raw, arc,
                                  f"{float(clock_after_fall):.3f} / {dout_after_fall} / {float(arrival_after_fall):.3f}",
                                  f"{float(required_after_fall):.3f}", f"{literal(dout)} to {literal(end)}", slack, past])
                summary.append(f"{title:10} {mode:10} setup at ss: read delay up to {k} x view (today {today}), "
                               f"arc {arc} ns, D at {arrival_after_fall} ns after the falling edge")
                (today, k, method, slack, past, bound, all_ok, start, end, view, margin, worst) = found[ss]["check"][group]
                add(group, mode, ss[1], "setup_constraint_scale", today, k, "x view", slack, past, start, end,
                    f"view {view} ns, constraint at K {margin} ns; worst slack today {worst} ns; unrounded {bound}")
                check_rows.append([cell(title), literal(mode), "setup at ss", k, f"{view} ns to {margin} ns",
                                   f"{literal(start)} to {literal(end)}", worst])
                summary.append(f"{title:10} {mode:10} setup at ss: input setup constraints up to {k} x view "
                               f"({view} to {margin} ns)")
            if ff in found:
                (today, k, method, floor, past, bound, all_ok, slack, dout, start, end, clock_pin, raw, arc,
                 clock_after_fall, arrival_after_fall, required_after_fall) = found[ff]["read"][group]
                shown = f"{k}" if floor == "0" else "0 (holds with no read delay)"
                add(group, mode, ff[1], "read_delay_scale_hold", today, k, "x view", slack, past, dout, end,
                    (f"holds at a read delay of zero; zero slack only at the meaningless scale {bound}; "
                     if floor == "1" else f"unrounded {bound}; ")
                    + f"arc {arc} ns at K; arrival at D {arrival_after_fall} ns after the falling edge; {method}")
                worst_out = found[ff]["worst"][(group, "out", "hold")]
                hold_rows.append([cell(title), literal(mode), shown, today, bound if floor == "1" else "--",
                                  f"{literal(worst_out[1])} to {literal(worst_out[2])}", worst_out[0],
                                  f"{literal(dout)} to {literal(end)}", slack])
                summary.append(f"{title:10} {mode:10} hold at ff: read delay down to {shown} (today {today}), "
                               f"hold slack today {worst_out[0]} ns")
                (today, k, meaningful, slack, past, bound, all_ok, start, end, view, margin, worst,
                 allowed, unc) = found[ff]["check"][group]
                today_req = f"{float(view) + float(unc):.6f}"
                with_unc = f" plus {unc} ns of hold uncertainty at the clock pin" if float(unc) else ""
                if meaningful == "1":
                    text = f"scale down to {k}"
                    detail = f"hold constraint at K {margin} ns; unrounded {bound}"
                else:
                    text = f"no scale (would be {bound}, below 0): +{worst} ns"
                    detail = (f"the slack, {worst} ns, exceeds the view's {view} ns: a zero-slack scale would be "
                              f"{bound}, a sign flip, so the margin is an added hold requirement of {worst} ns "
                              f"(the requirement, today the view's {view} ns{with_unc}, may rise from "
                              f"{today_req} to {allowed} ns)")
                add(group, mode, ff[1], "hold_constraint_margin", today, k if meaningful == "1" else worst,
                    "x view" if meaningful == "1" else "ns", slack, past, start, end, detail)
                check_rows.append([cell(title), literal(mode), "hold at ff", text,
                                   f"{view} ns{' (' + today_req + ' ns with the uncertainty)' if float(unc) else ''} to {allowed} ns",
                                   f"{literal(start)} to {literal(end)}", worst])
                summary.append(f"{title:10} {mode:10} hold at ff: inputs take {worst} ns more hold requirement "
                               f"({today_req} to {allowed} ns{', the view with ' + unc + ' ns of uncertainty today' if float(unc) else ''})")
            for corner in CORNERS:
                if (mode, corner) not in found:
                    continue
                for direction in ("out", "in"):
                    for check in ("setup", "hold"):
                        slack, start, end = found[(mode, corner)]["worst"][(group, direction, check)]
                        add(group, mode, corner, f"worst_{check}_{direction}", "", slack, "ns", slack, "", start, end,
                            "paths launched by the macros" if direction == "out" else "paths into the macros' inputs")
                        worst_rows.append([cell(title), literal(mode), literal(corner), f"{check} {direction}", slack,
                                           literal(start), literal(end)])

    args.out_dir.mkdir(parents=True, exist_ok=True)
    csv_path = args.out_dir / f"tolerance_{label}.csv"
    with open(csv_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    first = found[sessions[0]]
    probe = first["derate_read"]
    sdc_notes = []
    report = out / "report.json"
    hashed = json.loads(report.read_text()).get("inputs", {}) if report.is_file() else {}
    for mode in MODES:
        for sdc in results[(mode, "ss_100C_1v60")]["sdc"] if (mode, "ss_100C_1v60") in results else []:
            relative = str(Path(sdc).resolve().relative_to(args.root.resolve())) if Path(sdc).is_absolute() else sdc
            if relative in hashed and hashed[relative] != sha256(sdc):
                sdc_notes.append(relative)
    ungrouped = sorted({name for key in sessions for name in found[key]["ungrouped"]})
    ss_ratio = found[("func", "ss_100C_1v60")]["derate_read"] if ("func", "ss_100C_1v60") in found else probe
    lines = [
        f".. generated by scripts/sram_tolerance.py from {out}; do not edit",
        "",
        "SRAM tolerance: read delay and constraints of the macro view",
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        f"Database: the sign-off export ``{out}/layout/final.def``, sha256 ``{layout_hash[:12]}...``, run "
        f"{run_name(args, layout_hash)}. Each session loads what sign-off loaded for that mode and corner (its "
        f"``sta.tcl``: the libraries with the typical SRAM view, the database, the SPEF, the SDC and "
        f"SIGNOFF_MODE/CORNER/ROLE), and its worst setup and hold slack equal sign-off's within 1 ps. "
        f"K scales the view's read arcs (clk0 to dout0, clk1 to dout1) with an instance derate on one group at a "
        f"time; the Today column gives the scale that the SDC's own derates put on the view. An instance derate "
        f"{combine} the library cell's: on ``{ss_ratio[0]}`` the view's {ss_ratio[3]} ns arc is {ss_ratio[4]} ns "
        f"today, {ss_ratio[5]} ns with an instance derate of 1 and {ss_ratio[6]} ns with 2, so the instance "
        f"derate is K itself. A check derate on the instances (``-cell_check``) {checks} to the macro's setup and "
        f"hold values (0.103 ns becomes 0.206 ns at 2), and its Today column is likewise the SDC's. K is solved from the "
        f"group's paths (slack is linear in K) and confirmed by a run at K, which meets, and one 0.01 beyond, "
        f"which fails; the other groups keep the SDC's view.",
        "",
    ]
    if sdc_notes:
        lines += [f"The SDC files {', '.join(sdc_notes)}, as read at this measurement, differ from the copies "
                  f"whose sha256 sign-off recorded ({report.name} inputs); the baselines still match, so the "
                  "difference does not reach the timing.", ""]
    if ungrouped:
        lines += [f"Macros in no group: {', '.join(ungrouped)}.", ""]
    lines += list_table(
        "Read delay, setup at ss_100C_1v60: the largest K at which every path out of the group meets setup; "
        "times in ns, at the clock pin, dout and the capture's D pin after the launching falling edge",
        ["Group", "Mode", "K", "Today", "View's arc", "Arc at K", "Clock pin / dout / D", "Required at D",
         "Binding path", "Slack at K", "Slack at K+0.01"], read_rows)
    lines += list_table(
        "Read delay, hold at ff_n40C_1v95: the smallest K at which every path out of the group meets hold; "
        "slack in ns",
        ["Group", "Mode", "K", "Today", "Zero slack at", "Worst hold path today", "Slack today",
         "Worst at K", "Slack at K"], hold_rows)
    lines += list_table(
        "Constraints at the macro's inputs (addr, din, wmask, csb, web): setup at ss_100C_1v60, hold at ff_n40C_1v95",
        ["Group", "Mode", "Check", "Largest scale, or margin", "View's value to the bound",
         "Worst path into the group", "Slack today"], check_rows)
    lines += list_table(
        "Worst SRAM paths today (out: launched by the group's macros; in: into their inputs); slack in ns",
        ["Group", "Mode", "Corner", "Check", "Slack", "Start", "End"], worst_rows)
    rst_path = args.out_dir / f"tolerance_{label}.rst"
    rst_path.write_text("\n".join(lines).rstrip() + "\n")

    print(f"sram tolerance: an instance derate {combine} the library cell's derate; -cell_check {checks} to the macro's checks")
    for line in summary:
        print("  " + line)
    print(f"sram tolerance: PASS, wrote {rst_path} and {csv_path}")


if __name__ == "__main__":
    main()
