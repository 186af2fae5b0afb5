#!/usr/bin/env python3
"""Runs and checks of the release 1.7 ECO's bench (make eco-bench, make eco-bench-unpatched).

  design     the bench's runs: the patched copy's design description plus the runs of the ECO's own case
  run        runs the locked testbench once per plusarg line, as tb/run_bench.sh does, with log names that
             the copy's case paths cannot break; with --overflow-only, only the cases with an overflowed tile
  patched    every run passed and accounted for every expected result, and the expected results read as the
             ECO says: an overflowed tile 127, 1023 and 1023, a framing error 0, every other tile as release 1.6
  printed    the patched RTL on release 1.6's expected results of the framing case must fail on the overflowed
             tile alone, and the result beat the bench prints for it must read 127, 1023 and 1023
  unpatched  release 1.6's RTL on the patched expectations failed every run, and only on overflowed tiles,
             where it gave release 1.6's result beat

A check that cannot run fails: a missing file or log, a line that does not parse, a run without its
last bench line.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# result beat: name, low bit, width (doc/interface.rst)
RESULT_FIELDS = [
    ("ball_id", 0, 16), ("diameter", 16, 6), ("void_count", 22, 7), ("void_ratio", 29, 10),
    ("largest_void_ratio", 39, 10), ("edge_points", 49, 9), ("accepted", 58, 1), ("edge_overflow", 59, 1),
    ("label_overflow", 60, 1), ("framing_error", 61, 1), ("sequence", 62, 2),
]
ECO_FIELDS = ("void_count", "void_ratio", "largest_void_ratio")
ECO_VALUES = {"void_count": 127, "void_ratio": 1023, "largest_void_ratio": 1023}
RELEASE_1_6_VALUES = {"void_count": 0, "void_ratio": 0, "largest_void_ratio": 0}
FRAMING_KEEPS = ("ball_id", "framing_error", "sequence")
ECO_CASE = "overflow"
# the overflowed tile whose result the core reset of the ECO's case cuts while its ratios are divided
ECO_RESET_TILE = 7
RUN_SECONDS = 600

ACCESS_LINE = re.compile(r"^ *[0-9]+ (Reading|Writing) |WARNING: Writing and reading addr0")
CASE_LINE = re.compile(r"^bench: case (\S+), (\d+) beats, (\d+) reset events, (\d+) results expected$")
END_LINE = re.compile(r"^bench: (\d+) beats sent in (\d+) link cycles with s_axis_tready low, (\d+) results received, "
                      r"(\d+) dropped by core resets$")
RESET_LINE = re.compile(r"^bench: rst_core_n asserted after (\d+) beats at .*, (\d+) tiles started, (\d+) results "
                        r"dropped so far$")
MISMATCH_LINE = re.compile(r"^BENCH FAIL at \S+: result beat (\d+), tile (\d+): got 0x([0-9a-f]{16}), "
                           r"expected 0x([0-9a-f]{16})$")
SUMMARY_FAIL = re.compile(r"^BENCH FAIL: \d+ errors(, run stopped)?$")


class CheckError(Exception):
    pass


def unpack(beat):
    return {name: (beat >> low) & ((1 << width) - 1) for name, low, width in RESULT_FIELDS}


def pack(fields):
    beat = 0
    for name, low, width in RESULT_FIELDS:
        beat |= (fields[name] & ((1 << width) - 1)) << low
    return beat


def describe(fields):
    return ", ".join(f"{name} 0x{fields[name]:04x}" if name == "ball_id" else f"{name} {fields[name]}"
                     for name, _, _ in RESULT_FIELDS if name != "sequence")


def read_expect(path):
    """Expected results of a case: {ordinal: 62-bit beat}, in file order."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    results = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not re.fullmatch(r"[0-9a-f]{21}", text):
                raise CheckError(f"{path} line {number} does not parse: {text!r}")
            value = int(text, 16)
            if value == 0:
                return results
            if value >> 80 != 1 or (value >> 62) & 3:
                raise CheckError(f"{path} line {number} is malformed")
            results[(value >> 64) & 0xFFFF] = value & ((1 << 62) - 1)
    raise CheckError(f"{path} has no end line")


def overflowed(fields):
    return fields["label_overflow"] == 1 and fields["framing_error"] == 0


# runs

def case_of(entry):
    for word in entry.split():
        if word.startswith("+case="):
            return word[len("+case="):]
    raise CheckError(f"plusarg line without +case: {entry!r}")


def case_dir(entry):
    # the locked bench reads tests/cases/NAME/ from the project's root
    return os.path.normpath(os.path.join("tests/cases", case_of(entry)))


def log_name(entry):
    words = [re.sub(r"[^A-Za-z0-9=_-]+", "_", os.path.basename(word) if word.startswith("+case=") else word)
             for word in entry.split()]
    return ",".join(word.lstrip("+_") for word in words)


def command_design(args):
    design = json.load(open(args.design))
    back = os.path.relpath(".", "tests/cases")
    cases = os.path.join(back, os.path.normpath(args.source), "tests/cases")
    plusargs = list(design["bench"]["plusargs"])
    for line in args.runs.split(";"):
        words = [("+case=" + os.path.join(cases, word[len("+case="):]) if word.startswith("+case=") else word)
                 for word in line.split()]
        entry = " ".join(words)
        if entry in plusargs:
            raise CheckError(f"run {entry!r} is listed twice")
        plusargs.append(entry)
    for entry in plusargs:
        directory = case_dir(entry)
        if not os.path.normpath(directory).startswith(os.path.normpath(os.path.join(args.source, "tests/cases"))):
            raise CheckError(f"run {entry!r} does not read the patched copy's cases")
        for file in ("beats.hex", "events.hex", "expect.hex"):
            if not os.path.isfile(os.path.join(directory, file)):
                raise CheckError(f"run {entry!r}: {directory}/{file} is missing")
    design["bench"]["plusargs"] = plusargs
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco-bench: {len(plusargs)} runs in {args.output}")


def run_one(binary, entry, period, log):
    command = [binary] + entry.split() + [f"+period_ns={period}"]
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        status, output = done.returncode, done.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired as expired:
        status, output = "timeout", (expired.stdout or b"").decode(errors="replace")
    lines = [line for line in output.splitlines() if not ACCESS_LINE.search(line)]
    with open(log, "w") as out:
        out.write("\n".join(lines) + "\n")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    last = bench_lines[-1] if bench_lines else None
    failure = next((line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)), None)
    if status != 0:
        verdict = f"FAIL (exit {status})"
    elif failure:
        verdict = f"FAIL ({failure})"
    elif last != "BENCH PASS":
        verdict = f"FAIL (last bench line: {last or 'none'})"
    else:
        verdict = "PASS"
    return verdict


def command_run(args):
    design = json.load(open(args.design))
    entries = design["bench"]["plusargs"]
    if args.overflow_only:
        entries = [entry for entry in entries
                   if any(overflowed(unpack(beat)) for beat in read_expect(os.path.join(case_dir(entry), "expect.hex")).values())]
    if not entries:
        raise CheckError(f"no runs selected from {args.design}")
    if not os.path.isfile(args.binary):
        raise CheckError(f"{args.binary} is missing")
    os.makedirs(args.logs, exist_ok=True)
    logs = [os.path.join(args.logs, log_name(entry) + ".log") for entry in entries]
    if len(set(logs)) != len(logs):
        raise CheckError("two runs would share a log")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda item: run_one(args.binary, item[0], args.period, item[1]), zip(entries, logs)))
    runs = []
    for entry, log, verdict in zip(entries, logs, verdicts):
        print(f"{verdict} {entry}, log {log}")
        runs.append({"entry": entry, "case": case_dir(entry), "log": log, "verdict": verdict})
    with open(os.path.join(args.logs, "runs.json"), "w") as out:
        json.dump(runs, out, indent=2)
        out.write("\n")
    passed = sum(run["verdict"] == "PASS" for run in runs)
    print(f"{passed} passed, {len(runs) - passed} failed")
    if args.expect_fail:
        return
    if passed != len(runs):
        raise CheckError(f"{len(runs) - passed} of {len(runs)} runs failed")


def read_runs(logs):
    path = os.path.join(logs, "runs.json")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing: the runs did not happen")
    runs = json.load(open(path))
    if not runs:
        raise CheckError(f"{path} lists no run")
    for run in runs:
        if not os.path.isfile(run["log"]):
            raise CheckError(f"{run['log']} is missing")
        run["lines"] = open(run["log"]).read().splitlines()
    return runs


def run_counts(run):
    case = [CASE_LINE.match(line) for line in run["lines"]]
    case = [match for match in case if match]
    end = [END_LINE.match(line) for line in run["lines"]]
    end = [match for match in end if match]
    if len(case) != 1 or len(end) != 1:
        raise CheckError(f"{run['log']}: no single case line and end line")
    resets = [RESET_LINE.match(line) for line in run["lines"]]
    return {"expected": int(case[0].group(4)), "received": int(end[0].group(3)), "dropped": int(end[0].group(4)),
            "resets": [(int(match.group(2)), int(match.group(3))) for match in resets if match]}


def dropped_tiles(ordinals, counts):
    """Ordinals of the results that core resets dropped: at each reset the bench drops the expected results
    of tiles already started that have not arrived, which are the last ones before the started count."""
    dropped = set()
    before = 0
    for started, total in counts["resets"]:
        new = total - before
        if new:
            candidates = [ordinal for ordinal in ordinals if ordinal < started and ordinal not in dropped]
            dropped.update(candidates[-new:])
        before = total
    if len(dropped) != counts["dropped"]:
        raise CheckError(f"dropped results do not add up ({sorted(dropped)} against {counts['dropped']})")
    return dropped


# the expectation check

def check_expectations(case, locked_dir):
    """The ECO's encoding in a case's patched expected results, against release 1.6's where the case is locked."""
    patched = read_expect(os.path.join(case, "expect.hex"))
    name = os.path.basename(case)
    locked = None
    if name != ECO_CASE:
        locked = read_expect(os.path.join(locked_dir, name, "expect.hex"))
        if list(locked) != list(patched):
            raise CheckError(f"{name}: the patched expected results are not release 1.6's tiles")
    rows = []
    for ordinal, beat in patched.items():
        fields = unpack(beat)
        if fields["framing_error"]:
            others = {key: value for key, value in fields.items() if key not in FRAMING_KEEPS and value}
            if others:
                raise CheckError(f"{name} tile {ordinal}: a framing-error result carries {others}")
            kind = "framing error"
        elif fields["label_overflow"]:
            got = {key: fields[key] for key in ECO_FIELDS}
            if got != ECO_VALUES:
                raise CheckError(f"{name} tile {ordinal}: overflowed tile reads {got}, not {ECO_VALUES}")
            kind = "overflowed"
        else:
            kind = "normal"
        if locked is not None:
            old = unpack(locked[ordinal])
            wanted = dict(old, **ECO_VALUES) if kind == "overflowed" else old
            if kind == "overflowed" and {key: old[key] for key in ECO_FIELDS} != RELEASE_1_6_VALUES:
                raise CheckError(f"{name} tile {ordinal}: release 1.6 did not report 0 for an overflowed tile")
            if fields != wanted:
                raise CheckError(f"{name} tile {ordinal} ({kind}): differs from release 1.6 other than by the ECO")
        rows.append((ordinal, kind, beat, locked[ordinal] if locked is not None else None))
    return patched, rows


def command_patched(args):
    runs = read_runs(args.logs)
    design = json.load(open(args.design))
    entries = design["bench"]["plusargs"]
    if [run["entry"] for run in runs] != entries:
        raise CheckError(f"the runs in {args.logs} are not those of {args.design}")
    problems = [f"{run['entry']}: {run['verdict']}" for run in runs if run["verdict"] != "PASS"]
    if problems:
        raise CheckError("runs without their pass line: " + "; ".join(problems))

    cases = {}
    for run in runs:
        if run["case"] not in cases:
            cases[run["case"]] = check_expectations(run["case"], args.locked)
    for required in ("framing", ECO_CASE):
        if not any(os.path.basename(case) == required for case in cases):
            raise CheckError(f"no run of the case {required}")

    for run in runs:
        patched, rows = cases[run["case"]]
        counts = run_counts(run)
        if counts["expected"] != len(patched):
            raise CheckError(f"{run['log']}: the bench expected {counts['expected']} results, the file holds {len(patched)}")
        if counts["received"] + counts["dropped"] != counts["expected"]:
            raise CheckError(f"{run['log']}: {counts['received']} received and {counts['dropped']} dropped of "
                             f"{counts['expected']}")
        dropped = dropped_tiles(list(patched), counts)
        over = [ordinal for ordinal, kind, _, _ in rows if kind == "overflowed"]
        compared = [ordinal for ordinal in over if ordinal not in dropped]
        if os.path.basename(run["case"]) == "framing" and dropped:
            raise CheckError(f"{run['log']}: results dropped in the framing case")
        if os.path.basename(run["case"]) == ECO_CASE and dropped != {ECO_RESET_TILE}:
            raise CheckError(f"{run['log']}: the core reset dropped tiles {sorted(dropped)}, not the result of "
                             f"overflowed tile {ECO_RESET_TILE}, which it must cut before it leaves")
        if over:
            note = f", dropped by the core reset: tile {', '.join(map(str, sorted(dropped)))}" if dropped else ""
            print(f"eco-bench: {run['entry']}: BENCH PASS with {counts['received']} results compared, "
                  f"overflowed tiles compared: {', '.join(map(str, compared))}{note}")

    framing = next(case for case in cases if os.path.basename(case) == "framing")
    _, rows = cases[framing]
    print("eco-bench: framing case, expected result beats (sequence bits as in expect.hex, 0):")
    for ordinal, kind, beat, old in rows:
        change = "unchanged" if beat == old else f"release 1.6 0x{old:016x}"
        print(f"  tile {ordinal} ({kind}): 0x{beat:016x}, {change}")
    kinds = {ordinal: kind for ordinal, kind, _, _ in rows}
    over = [ordinal for ordinal, kind in kinds.items() if kind == "overflowed"]
    if over != [6]:
        raise CheckError(f"the framing case's overflowed tiles are {over}, not tile 6")
    fields = unpack(dict((ordinal, beat) for ordinal, _, beat, _ in rows)[6])
    print(f"eco-bench: framing tile 6 reads void_count {fields['void_count']}, void_ratio {fields['void_ratio']}, "
          f"largest_void_ratio {fields['largest_void_ratio']} ({describe(fields)})")
    after = next(row for row in rows if row[0] == 7)
    if after[1] != "normal" or after[2] != after[3]:
        raise CheckError("framing tile 7, after the overflowed tile, is not release 1.6's result")
    framing_errors = [ordinal for ordinal, kind in kinds.items() if kind == "framing error"]
    if not framing_errors:
        raise CheckError("the framing case has no framing-error tile")
    print(f"eco-bench: framing tile 7 equals release 1.6's result; framing-error tiles "
          f"{', '.join(map(str, framing_errors))} read 0 in void_count and both ratios")
    print(f"eco-bench: PASS, {len(runs)} runs passed on the patched expectations")


def command_printed(args):
    """The patched RTL on release 1.6's expected results of the locked framing case: the bench then prints the
    result beats that differ, which must be the overflowed tile's alone, reading 127, 1023 and 1023."""
    design = json.load(open(args.design))
    entries = [entry for entry in design["bench"]["plusargs"] if case_of(entry) == args.case]
    if not entries:
        raise CheckError(f"no run of the case {args.case} in {args.design}")
    if not os.path.isfile(args.binary):
        raise CheckError(f"{args.binary} is missing")
    os.makedirs(args.logs, exist_ok=True)
    locked = read_expect(os.path.join(args.locked, args.case, "expect.hex"))
    kinds = {ordinal: ("framing error" if unpack(beat)["framing_error"] else
                       "overflowed" if unpack(beat)["label_overflow"] else "normal")
             for ordinal, beat in locked.items()}
    over = [ordinal for ordinal, kind in kinds.items() if kind == "overflowed"]
    if not over:
        raise CheckError(f"the locked case {args.case} has no overflowed tile")
    for entry in entries:
        log = os.path.join(args.logs, log_name(entry) + ".log")
        verdict = run_one(args.binary, entry, args.period, log)
        lines = open(log).read().splitlines()
        if verdict == "PASS":
            raise CheckError(f"{entry}: the patched RTL passed on release 1.6's expected results")
        shown = {}
        for line in lines:
            if not line.startswith("BENCH FAIL") or SUMMARY_FAIL.match(line):
                continue
            match = MISMATCH_LINE.match(line)
            if not match:
                raise CheckError(f"{entry}: a failure other than a result mismatch: {line}")
            shown[int(match.group(2))] = (int(match.group(3), 16), int(match.group(4), 16))
        if sorted(shown) != over:
            raise CheckError(f"{entry}: the bench printed tiles {sorted(shown)}, not the overflowed tiles {over}")
        for ordinal, (got, expected) in shown.items():
            got_fields, old_fields = unpack(got), unpack(expected)
            if got_fields != dict(old_fields, **ECO_VALUES):
                raise CheckError(f"{entry}: tile {ordinal} printed 0x{got:016x} ({describe(got_fields)}), which is "
                                 f"not release 1.6's 0x{expected:016x} with the ECO's values")
            print(f"eco-bench: {entry} on release 1.6's expectations: the bench printed tile {ordinal} "
                  f"got 0x{got:016x} ({', '.join(f'{key} {got_fields[key]}' for key in ECO_FIELDS)}) against "
                  f"release 1.6's 0x{expected:016x}")
        after = [ordinal for ordinal in locked if ordinal > over[-1]]
        framing_errors = [ordinal for ordinal, kind in kinds.items() if kind == "framing error"]
        counts = run_counts({"lines": lines, "log": log})
        if counts["received"] != len(locked) or counts["dropped"]:
            raise CheckError(f"{entry}: {counts['received']} results received of {len(locked)}")
        print(f"eco-bench: {entry}: every other result matched release 1.6's, among them tiles "
              f"{', '.join(map(str, after))} after the overflowed tile and the framing errors "
              f"{', '.join(map(str, framing_errors))}")
    print(f"eco-bench: PASS, the result the bench printed for overflowed tile {', '.join(map(str, over))} of the "
          f"{args.case} case reads void_count 127 and both ratios 1023")


def command_unpatched(args):
    runs = read_runs(args.logs)
    names = set()
    for run in runs:
        name = os.path.basename(run["case"])
        names.add(name)
        patched, rows = check_expectations(run["case"], args.locked)
        kinds = {ordinal: kind for ordinal, kind, _, _ in rows}
        lines = run["lines"]
        bench = [line for line in lines if line.startswith("BENCH ")]
        if not bench or not bench[-1].startswith("BENCH FAIL"):
            raise CheckError(f"{run['entry']}: release 1.6's RTL did not fail (last bench line: "
                             f"{bench[-1] if bench else 'none'})")
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        tiles = []
        for line in failures:
            if SUMMARY_FAIL.match(line):
                continue
            match = MISMATCH_LINE.match(line)
            if not match:
                raise CheckError(f"{run['entry']}: a failure other than a result mismatch: {line}")
            ordinal = int(match.group(2))
            got, expected = int(match.group(3), 16), int(match.group(4), 16)
            if kinds.get(ordinal) != "overflowed":
                raise CheckError(f"{run['entry']}: failure on tile {ordinal}, which is not an overflowed tile: {line}")
            if expected & ((1 << 62) - 1) != patched[ordinal]:
                raise CheckError(f"{run['entry']}: tile {ordinal}'s expected beat is not the patched expect.hex's")
            release_1_6 = dict(unpack(expected), **RELEASE_1_6_VALUES)
            if got != pack(release_1_6):
                raise CheckError(f"{run['entry']}: tile {ordinal} got 0x{got:016x}, not release 1.6's result "
                                 f"0x{pack(release_1_6):016x}")
            tiles.append(ordinal)
        if not tiles:
            raise CheckError(f"{run['entry']}: no result mismatch among the failures")
        counts = run_counts(run) if any(END_LINE.match(line) for line in lines) else None
        over = [ordinal for ordinal, kind in kinds.items() if kind == "overflowed"]
        if name == "framing" and tiles != [6]:
            raise CheckError(f"{run['entry']}: the failures name tiles {tiles}, not tile 6 alone")
        if tiles[0] != over[0]:
            raise CheckError(f"{run['entry']}: the first failure names tile {tiles[0]}, not the first overflowed "
                             f"tile {over[0]}")
        if counts is not None:
            dropped = dropped_tiles(list(patched), counts)
            missing = [ordinal for ordinal in over if ordinal not in dropped and ordinal not in tiles]
            if missing and len(failures) - 1 < 10:
                raise CheckError(f"{run['entry']}: overflowed tiles {missing} passed on release 1.6's RTL")
        print(f"eco-bench-unpatched: {run['entry']}: fails as it must, on overflowed tiles "
              f"{', '.join(map(str, tiles))}: {failures[0]}")
    if "framing" not in names:
        raise CheckError("no run of the framing case")
    print(f"eco-bench-unpatched: PASS, release 1.6's RTL failed all {len(runs)} runs, on the overflowed tiles alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    design = commands.add_parser("design")
    design.add_argument("--design", required=True)
    design.add_argument("--source", required=True)
    design.add_argument("--runs", required=True, help="plusarg lines of the ECO's case, separated by ';'")
    design.add_argument("-o", "--output", required=True)
    run = commands.add_parser("run")
    run.add_argument("--design", required=True)
    run.add_argument("--binary", required=True)
    run.add_argument("--period", required=True)
    run.add_argument("--logs", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--overflow-only", action="store_true")
    run.add_argument("--expect-fail", action="store_true", help="leave the verdicts to the unpatched check")
    patched = commands.add_parser("patched")
    patched.add_argument("--design", required=True)
    patched.add_argument("--locked", default="tests/cases")
    patched.add_argument("--logs", required=True)
    printed = commands.add_parser("printed")
    printed.add_argument("--design", default="design.json")
    printed.add_argument("--case", default="framing")
    printed.add_argument("--binary", required=True)
    printed.add_argument("--period", required=True)
    printed.add_argument("--locked", default="tests/cases")
    printed.add_argument("--logs", required=True)
    unpatched = commands.add_parser("unpatched")
    unpatched.add_argument("--locked", default="tests/cases")
    unpatched.add_argument("--logs", required=True)
    args = parser.parse_args()
    if getattr(args, "jobs", 1) < 1 or getattr(args, "jobs", 1) > 4:
        parser.error("--jobs must be 1 to 4")
    try:
        {"design": command_design, "run": command_run, "patched": command_patched,
         "printed": command_printed, "unpatched": command_unpatched}[args.command](args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        sys.exit(f"{'eco-bench-unpatched' if args.command == 'unpatched' else 'eco-bench'}: FAIL, {error}")


if __name__ == "__main__":
    main()
