#!/usr/bin/env python3
"""Table of the changed paths' slack, release 1.6 against release 1.7, from make eco-timing."""
import csv
import os
import sys

COLUMNS = ["setup ss", "setup ff", "hold ss", "hold ff"]


def read(path):
    if not os.path.exists(path):
        sys.exit(f"eco_timing_table: no {path}")
    rows = {}
    for row in csv.reader(open(path)):
        if len(row) != 5:
            sys.exit(f"eco_timing_table: unparsed line in {path}: {row}")
        rows[row[0]] = row[1:]
    return rows


def main():
    folder = sys.argv[1]
    failed = False
    for mode in ("func", "scan_shift"):
        before = read(os.path.join(folder, f"bva_{mode}.csv"))
        after = read(os.path.join(folder, f"eco_{mode}.csv"))
        print(f"mode {mode}: slack in ns, release 1.6 -> release 1.7")
        print("pin".ljust(14) + "".join(column.rjust(22) for column in COLUMNS))
        for pin in before:
            cells = []
            for index, _ in enumerate(COLUMNS):
                old, new = before[pin][index], after[pin][index]
                cells.append(f"{old} -> {new}".rjust(22))
                if new != "none" and float(new) < 0:
                    failed = True
            print(pin.ljust(14) + "".join(cells))
    if failed:
        print("FAIL a changed path has negative slack")
        return 1
    print("PASS every changed path meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
