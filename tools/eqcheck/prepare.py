#!/usr/bin/env python3
"""Job file and netlist copy for one eqcheck run, beside a reference from gatesyn ref."""

import argparse
import json
import re
import sys
from pathlib import Path

# findings that put an x into the reference
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
GATE_SWAPS = {"nand2": "nor2", "nor2": "nand2"}


def fail(message):
    sys.exit(f"eqcheck prepare: {message}")


def remove_port(text, top, port):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"{top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def mutate(text):
    match = re.search(r"\bsky130_fd_sc_hd__(nand2|nor2)_\d+\s+(\S+)", text)
    if not match:
        fail("no nand2 or nor2 cell to change")
    kind, name = match.groups()
    print(f"eqcheck prepare: {name} changed from {kind} to {GATE_SWAPS[kind]}")
    return text[:match.start(1)] + GATE_SWAPS[kind] + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", type=Path, required=True)
    parser.add_argument("--design", type=Path, required=True, help="design.json")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="run folder, a real path")
    parser.add_argument("--liberty", type=Path, action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--mutate", action="store_true", help="change one gate of the copy")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    args = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder
    work = args.work
    if work.resolve() != work.absolute():
        fail(f"{work} goes through a link; give its real path")
    findings = work / "in" / "findings.txt"
    for path in [args.template, args.design, args.netlist, findings, work / "in" / "ref.v"] + args.liberty:
        if not path.is_file():
            fail(f"missing {path}")

    design = json.loads(args.design.read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # free is the stricter claim: the netlist must agree whatever an x of the reference holds
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    loose = sorted(kinds & X_FINDINGS)
    if loose and args.golden_x == "free":
        print(f"eqcheck prepare: the reference has {', '.join(loose)}; golden_x stays free "
              f"(dont_care lets an x take any value)")

    text = args.netlist.read_text()
    for port in args.remove_port:
        text = remove_port(text, top, port)
    if args.mutate:
        text = mutate(text)
    (work / "in" / "net.v").write_text(text)

    job = args.template.read_text()
    values = {
        "TOP": top,
        "LIBERTY": ", ".join(f"'{path.resolve()}'" for path in args.liberty),
        "GOLDEN_X": args.golden_x,
        "CLOCKS": ", ".join(f"'{clock}'" for clock in clocks),
        "BUDGET": str(args.budget),
        "THREADS": str(args.threads),
    }
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    unfilled = re.findall(r"@\w+@", job)
    if unfilled:
        fail(f"unfilled fields in {args.template}: {unfilled}")
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
