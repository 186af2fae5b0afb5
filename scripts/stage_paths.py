#!/usr/bin/env python3
"""Set each stage's worst setup paths beside the same paths at the other stages, with launch and capture clock arrivals."""

import argparse
import csv
import os
import re
import shlex
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = [("cts", "4_cts.odb", "placement"), ("grt", "5_grt.odb", "global_routing"), ("routed", None, "extracted")]
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*\S)\s*$")


def fail(message):
    print(f"stage paths: FAIL {message}")
    sys.exit(1)


def parse_path(lines, source):
    """One full_clock path: its ends, slack, clock arrivals, data path and setup time."""
    path = {}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
            path["port"] = "input port" in line
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
            path["port"] = path.get("port") or "output port" in line
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
    if "start" not in path or "end" not in path:
        fail(f"{source}: a path without its ends")

    edges, pins, values = [], [], {}
    section = 0
    for line in lines:
        if "data arrival time" in line and section == 0:
            path["arrival"] = float(line.split()[0])
            section = 1
            continue
        match = TIME_LINE.match(line)
        if match:
            pins.append((section, match.group(4), float(match.group(2))))
            continue
        match = VALUE_LINE.match(line)
        if match:
            words = match.group(3)
            if words.startswith("clock ") and words.endswith("edge)"):
                edges.append(float(match.group(2)))
            elif words in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                           "library recovery time", "output external delay", "input external delay"):
                values[words] = float(match.group(1))
        if re.search(r"slack \((MET|VIOLATED)\)", line):
            path["slack"] = float(line.split()[0])
    if path["group"] == "path delay" or any(line.split()[-1:] == ["max_delay"] for line in lines):
        return None
    if len(edges) != 2 or "arrival" not in path or "slack" not in path:
        fail(f"{source}: path {path['start']} to {path['end']} not understood")

    def arrival_at(section_index, name):
        found = [time for section_number, pin, time in pins
                 if section_number == section_index and (pin.startswith(name + "/") or pin == name)]
        return found[0] if found else None

    launch = arrival_at(0, path["start"])
    capture = arrival_at(1, path["end"])
    if launch is None:
        fail(f"{source}: no launch pin of {path['start']}")
    path["launch"] = launch - edges[0]
    path["capture"] = None if capture is None else capture - edges[1]
    path["data"] = path["arrival"] - launch
    path["crpr"] = values.get("clock reconvergence pessimism", 0.0)
    path["setup"] = values.get("library setup time", values.get("library recovery time", 0.0))
    # local skew only between two registers or macros; a port's launch is its external delay
    path["skew"] = None if path["capture"] is None or path["port"] else path["launch"] - path["capture"] - path["crpr"]
    return path


def parse_report(text, source):
    """Own worst paths, then the paths asked for by their ends, in order."""
    own, pairs = [], {}
    blocks = re.split(r"^(own worst paths|pair \d+)$", text, flags=re.M)
    if len(blocks) < 3:
        fail(f"{source}: no sections")
    for head, body in zip(blocks[1::2], blocks[2::2]):
        chunks = [chunk for chunk in re.split(r"^(?=Startpoint:)", body, flags=re.M) if chunk.startswith("Startpoint:")]
        if head == "own worst paths":
            own = [path for path in (parse_path(chunk.splitlines(), source) for chunk in chunks) if path]
            continue
        index = int(head.split()[1])
        if body.strip().startswith("missing") or "No paths found" in body or not chunks:
            pairs[index] = None
            continue
        pairs[index] = parse_path(chunks[0].splitlines(), source)
    return own, pairs


def run_stage(args, stage, odb, parasitics, pairs_file, report):
    environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LAYOUT_ODB=str(odb), STAGE_PARASITICS=parasitics,
                       PATHS_REPORT=str(report), PATH_COUNT=str(args.paths), SPEF=str(args.spef),
                       PAIRS=str(pairs_file) if pairs_file else "")
    log = report.with_suffix(".log")
    with log.open("w") as output:
        result = subprocess.run([*shlex.split(args.pnr), str(ROOT / "scripts" / "stage_paths.tcl")], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not report.is_file():
        print("\n".join(log.read_text().splitlines()[-20:]))
        fail(f"{stage} session exited with {result.returncode}, see {log}")
    return report.read_text()


def worst(paths, count):
    setup = [path for path in paths if path["group"] in ("clk_core", "clk_link")]
    return sorted(setup, key=lambda path: path["slack"])[:count]


def number(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--run", required=True, help="folder of the flow's stage databases")
    parser.add_argument("--odb", type=Path, required=True, help="routed database")
    parser.add_argument("--spef", type=Path, required=True, help="extracted parasitics at the slow corner")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--paths", type=int, default=100)
    parser.add_argument("--name", default="")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    databases = {stage: (args.odb if database is None else Path(args.run) / database, parasitics)
                 for stage, database, parasitics in STAGES}
    for stage, (odb, _) in databases.items():
        if not odb.is_file():
            fail(f"missing {odb} for stage {stage}")
    if not args.spef.is_file():
        fail(f"missing {args.spef}")

    # each stage's own worst paths
    with ThreadPoolExecutor(len(STAGES)) as pool:
        jobs = {stage: pool.submit(run_stage, args, stage, odb, parasitics, None, args.work / f"{stage}_own.txt")
                for stage, (odb, parasitics) in databases.items()}
        own = {stage: worst(parse_report(job.result(), stage)[0], args.paths) for stage, job in jobs.items()}

    # the union of their ends, timed at every stage
    ends = []
    for stage, _, _ in STAGES:
        for path in own[stage]:
            if (path["start"], path["end"]) not in ends:
                ends.append((path["start"], path["end"]))
    pairs_file = args.work / "pairs.tsv"
    pairs_file.write_text("".join(f"{start}\t{end}\n" for start, end in ends))
    with ThreadPoolExecutor(len(STAGES)) as pool:
        jobs = {stage: pool.submit(run_stage, args, stage, odb, parasitics, pairs_file, args.work / f"{stage}_pairs.txt")
                for stage, (odb, parasitics) in databases.items()}
        timed = {stage: parse_report(job.result(), stage)[1] for stage, job in jobs.items()}

    rows = []
    for index, (start, end) in enumerate(ends):
        row = {"start": start, "end": end,
               "worst_of": " ".join(stage for stage, _, _ in STAGES
                                    if any((path["start"], path["end"]) == (start, end) for path in own[stage]))}
        for stage, _, _ in STAGES:
            path = timed[stage].get(index)
            for field in ("slack", "launch", "capture", "skew", "data"):
                row[f"{stage}_{field}"] = number(path[field]) if path else ""
        rows.append(row)
    with (args.work / "paths.csv").open("w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # where the estimate parts from the route
    lines = [f"stage paths {args.name}: {len(ends)} pairs from the {args.paths} worst setup paths of each stage"]
    for stage, _, _ in STAGES:
        head = own[stage][0]
        lines.append(f"{stage} worst {head['slack']:.3f} ns {head['start']} to {head['end']}: launch {head['launch']:.3f}, "
                     f"capture {number(head['capture'])}, skew {number(head['skew'])}, data {head['data']:.3f}")
    for stage in ("cts", "grt"):
        deltas = {field: [] for field in ("slack", "launch", "capture", "skew", "data")}
        for row in rows:
            if row[f"{stage}_slack"] and row["routed_slack"] and row[f"{stage}_skew"] and row["routed_skew"]:
                for field in deltas:
                    deltas[field].append(float(row[f"{stage}_{field}"]) - float(row[f"routed_{field}"]))
        if not deltas["slack"]:
            fail(f"no pair timed at both {stage} and routed")
        parts = [f"{field} median {statistics.median(values):+.3f} range {min(values):+.3f} to {max(values):+.3f}"
                 for field, values in deltas.items()]
        lines.append(f"{stage} minus routed over {len(deltas['slack'])} pairs: " + "; ".join(parts))
    skews = [path["skew"] for path in own["routed"] if path["skew"] is not None]
    if not skews:
        fail("no routed path with both clock arrivals")
    lines.append(f"routed local skew (launch after capture) on the {len(skews)} register paths among the "
                 f"{len(own['routed'])} worst setup paths: "
                 f"median {statistics.median(skews):.3f}, worst {max(skews):.3f}, "
                 f"{sum(1 for skew in skews if skew > 0.1)} over 0.100 ns")
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
