#!/usr/bin/env python3
"""Compare the worst setup paths' delays from global-route estimates with their extracted delays."""

import argparse
import csv
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(")
EDGE = {"^": "rise", "v": "fall"}


def fail(message):
    print(f"layer RC check: FAIL {message}")
    sys.exit(1)


def parse_paths(text):
    """Paths of a full report: pins with their edges, data arrival, the launch pin's time and the slack."""
    paths, current = [], None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = {"pins": [], "arrival": None, "slack": None, "group": None}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif current["arrival"] is None:
            match = PIN_LINE.match(line)
            if match:
                current["pins"].append((EDGE[match.group(3)], match.group(4), float(match.group(2))))
            elif line.strip().endswith("data arrival time"):
                current["arrival"] = float(line.split()[0])
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            current["slack"] = float(line.split()[0])
    for path in paths:
        if path["arrival"] is None or path["slack"] is None or len(path["pins"]) < 2:
            fail(f"a path of the report has no arrival, slack or pins: {path}")
        path["delay"] = path["arrival"] - path["pins"][0][2]
    return paths


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"pin name {text} cannot be passed on")
    return "{" + text + "}"


def run(command, script, environment, log):
    with log.open("w") as output:
        result = subprocess.run([*shlex.split(command), str(script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"timing session exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--odb", type=Path, required=True, help="routed database that keeps its global routes")
    parser.add_argument("--spef", type=Path, required=True, help="extracted parasitics at the slow corner")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True, help="layer RC script under test")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--paths", type=int, default=1000)
    parser.add_argument("--max-error", type=float, default=5.0, help="percent, every path")
    parser.add_argument("--median-error", type=float, default=2.0, help="percent")
    parser.add_argument("--scale", type=float, help="check a copy of the table with every value scaled by this")
    parser.add_argument("--reuse-extracted", action="store_true", help="keep the extracted report of an earlier run")
    args = parser.parse_args()

    for path in (args.odb, args.spef, args.sdc, args.table):
        if not path.is_file():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    if args.scale:
        scaled = args.work / f"scaled_{args.table.name}"
        number = r"(-(?:resistance|capacitance)\s+)([0-9.eE+-]+)"
        scaled.write_text(re.sub(number, lambda match: f"{match.group(1)}{float(match.group(2)) * args.scale:.4e}",
                                 args.table.read_text()))
        args.table = scaled
    environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LAYOUT_ODB=str(args.odb.resolve()),
                       SDC=str(args.sdc.resolve()), SPEF=str(args.spef.resolve()),
                       LAYER_RC_TABLE=str(args.table.resolve()), PATH_COUNT=str(args.paths))
    script = ROOT / "scripts" / "layer_rc_paths.tcl"

    # worst paths by extraction
    extracted_report = args.work / "extracted_paths.txt"
    if not (args.reuse_extracted and extracted_report.is_file()):
        run(args.pnr, script, dict(environment, LAYER_RC_MODE="extracted", PATHS_REPORT=str(extracted_report)),
            args.work / "extracted.log")
    paths = sorted(parse_paths(extracted_report.read_text()), key=lambda path: path["slack"])[:args.paths]
    if len(paths) < args.paths:
        fail(f"only {len(paths)} setup paths in the layout, {args.paths} asked for")

    # the same paths, edge by edge, from the estimates
    spec = args.work / "paths.spec"
    lines = []
    for path in paths:
        (from_edge, from_name, _), *middle, (to_edge, to_name, _) = path["pins"]
        throughs = " ".join("{" + edge + " " + tcl_word(name) + "}" for edge, name, _ in middle)
        lines.append(f"{from_edge} {tcl_word(from_name)} {{{throughs}}} {to_edge} {tcl_word(to_name)}")
    spec.write_text("\n".join(lines) + "\n")
    estimated_report = args.work / "estimated_paths.txt"
    run(args.pnr, script, dict(environment, LAYER_RC_MODE="estimated", PATHS_REPORT=str(estimated_report),
                               PATHS_SPEC=str(spec)), args.work / "estimated.log")

    blocks = re.split(r"^path (\d+)$", estimated_report.read_text(), flags=re.M)[1:]
    estimated = {int(number): parse_paths(block) for number, block in zip(blocks[0::2], blocks[1::2])}
    rows = []
    for index, path in enumerate(paths):
        found = estimated.get(index, [])
        if len(found) != 1 or [pin[:2] for pin in found[0]["pins"]] != [pin[:2] for pin in path["pins"]]:
            fail(f"path {index} to {path['pins'][-1][1]} was not found again under the estimates")
        again = found[0]
        error = 100.0 * (again["delay"] - path["delay"]) / path["delay"]
        rows.append([index, path["group"], path["pins"][0][1], path["pins"][-1][1], path["delay"], again["delay"],
                     error, path["slack"], again["slack"]])

    with (args.work / "paths.csv").open("w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["path", "group", "startpoint", "endpoint", "extracted_ns", "estimated_ns", "error_pct",
                         "extracted_slack_ns", "estimated_slack_ns"])
        writer.writerows(rows)

    errors = [row[6] for row in rows]
    magnitudes = sorted(abs(error) for error in errors)
    worst = max(rows, key=lambda row: abs(row[6]))
    median = statistics.median(magnitudes)
    print(f"layer RC check: {len(rows)} worst setup paths at the slow corner, table {args.table}")
    print(f"  data path delay error: median {median:.2f} % (limit {args.median_error:g}), "
          f"signed median {statistics.median(errors):+.2f} %, worst {worst[6]:+.2f} % (limit {args.max_error:g})")
    print(f"  paths over {args.max_error:g} %: {sum(1 for value in magnitudes if value > args.max_error)}")
    print(f"  worst slack {rows[0][7]:.3f} ns extracted, {min(row[8] for row in rows):.3f} ns estimated")
    print("  largest errors:")
    for row in sorted(rows, key=lambda row: -abs(row[6]))[:5]:
        print(f"    {row[6]:+6.2f} %  {row[4]:.3f} ns extracted, {row[5]:.3f} estimated, {row[2]} to {row[3]}")

    misses = []
    if abs(worst[6]) > args.max_error:
        misses.append(f"worst error {worst[6]:+.2f} % over {args.max_error:g} %")
    if median > args.median_error:
        misses.append(f"median error {median:.2f} % over {args.median_error:g} %")
    if misses:
        fail(", ".join(misses))
    print("layer RC check: PASS")


if __name__ == "__main__":
    main()
