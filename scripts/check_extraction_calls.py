#!/usr/bin/env python3
"""Every extraction in the flow goes through the one procedure that sets the
cut layers' resistance (flow/sky130hd/extract.tcl).

Reads every Tcl file under the given folders and fails on a line, outside
comments, that calls the extractor directly anywhere but in that procedure's
file, on that file if it no longer sets the cut resistance before it
extracts, and on a call of the procedure outside the extraction sessions
(flow/extract.tcl, and the measurement probe). Reads the makefiles under the
folders too, and fails where an extraction session runs in any tool but
RCX_RUN, or where RCX_RUN is not OpenROAD, whose extractor is sign-off's.
"""
import argparse
import re
import sys
from pathlib import Path

PROCEDURE = Path("flow/sky130hd/extract.tcl")
CALL = re.compile(r"(^|[\s\[;{])extract_parasitics(\s|$|\])")
PROCEDURE_CALL = re.compile(r"(^|[\s\[;{])sky130hd::extract(\s|$|\])")
SESSIONS = ("flow/extract.tcl", "scripts/extraction_probe.tcl")
SESSION_RUN = re.compile(r"\$\((\w+_RUN)\)\s+(?:\S*/)?(flow/extract\.tcl|scripts/extraction_probe\.tcl)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("roots", nargs="+", type=Path, help="folders whose Tcl files are read")
    parser.add_argument("--procedure", type=Path, default=PROCEDURE)
    args = parser.parse_args()
    failed = []
    files = sorted({path for root in args.roots for path in root.rglob("*.tcl")})
    if not files:
        print(f"FAIL no Tcl files under {' '.join(map(str, args.roots))}")
        return 1
    procedure_seen = False
    for path in files:
        calls = [(number, line.strip()) for number, line in enumerate(path.read_text().splitlines(), 1)
                 if not line.lstrip().startswith("#") and CALL.search(line)]
        if path.resolve() == args.procedure.resolve():
            procedure_seen = True
            text = path.read_text()
            sets = text.find("set_cut_resistance\n    define_process_corner")
            if len(calls) != 1 or sets < 0 or sets > text.find("extract_parasitics -ext_model_file"):
                failed.append(f"{path}: the procedure must set the cut resistance and then extract, once")
            continue
        for number, line in calls:
            failed.append(f"{path}:{number}: extracts without the flow's procedure: {line}")
        if not any(str(path).endswith(session) for session in SESSIONS):
            for number, line in enumerate(path.read_text().splitlines(), 1):
                if not line.lstrip().startswith("#") and PROCEDURE_CALL.search(line):
                    failed.append(f"{path}:{number}: extracts outside an extraction session: {line.strip()}")
    makefiles = sorted({path for root in args.roots for path in root.rglob("*.mk")})
    runs = 0
    for path in makefiles:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            # recipes and define bodies alike; the measurement probe runs both
            # tools through a shell variable
            for tool, script in SESSION_RUN.findall(line):
                runs += 1
                if tool != "RCX_RUN":
                    failed.append(f"{path}:{number}: {script} runs in $({tool}), not $(RCX_RUN)")
            match = re.match(r"^RCX_RUN\s*\??=\s*(\S+)", line)
            if match and match.group(1) != "openroad":
                failed.append(f"{path}:{number}: RCX_RUN runs {match.group(1)}, not openroad")
    if runs == 0:
        failed.append("no makefile runs an extraction session")
    if not procedure_seen:
        failed.append(f"{args.procedure} is not among the files read")
    print(f"extraction check: {len(files)} Tcl files read")
    for message in failed:
        print(f"FAIL {message}")
    if failed:
        return 1
    print("PASS every extraction goes through sky130hd::extract, which sets the cut resistance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
