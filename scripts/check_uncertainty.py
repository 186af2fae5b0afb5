"""Clock uncertainty that the timer applies, against the specification's least.

Reads the rows that scripts/check_uncertainty.tcl wrote for each mode and corner
and the [[timing.clock]] entries of the limits file, whose uncertainty_ns gives
the least hold and setup uncertainty of each clock in each mode (the first entry
that matches binds). Every mode, corner, SRAM port and clock must have a row for
both checks, and each row's uncertainty must be at least the least for its
capture clock. A missing row, an unread line or a check without a capture clock
fails.
"""
import argparse
import fnmatch
import sys
import tomllib


def least_for(clocks, clock, mode):
    for entry in clocks:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(clock, name) for name in names) and "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return {"hold": float(hold), "setup": float(setup)}
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limits", required=True, help="limits file with [[timing.clock]] entries")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--macros", type=int, required=True, help="SRAM instances expected")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock names expected in every mode")
    parser.add_argument("--rows", nargs="+", required=True, help="TSV files of the Tcl script, one per mode and corner")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        clocks = tomllib.load(handle).get("timing", {}).get("clock", [])
    if not clocks:
        print(f"uncertainty check: FAIL no [[timing.clock]] entry in {args.limits}")
        return 1

    failures = 0
    seen = {}
    for path in args.rows:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    print(f"uncertainty check: FAIL {path}:{number}: unread line {line.rstrip()!r}")
                    failures += 1
                    continue
                mode, corner, kind, name, check, capture, value = fields
                key = (mode, corner, kind, name, check)
                if key in seen:
                    print(f"uncertainty check: FAIL {path}:{number}: second row for {' '.join(key)}")
                    failures += 1
                    continue
                seen[key] = (capture, value)

    for mode in args.modes:
        for corner in args.corners:
            keys = [key for key in seen if key[0] == mode and key[1] == corner]
            macro_rows = [key for key in keys if key[2] == "macro"]
            for clock in args.clocks:
                for check in ("setup", "hold"):
                    if (mode, corner, "clock", clock, check) not in seen:
                        print(f"uncertainty check: FAIL {mode} {corner}: no {check} row for clock {clock}")
                        failures += 1
            if len(macro_rows) != args.macros * 2 * 2:
                print(f"uncertainty check: FAIL {mode} {corner}: {len(macro_rows)} SRAM rows, expected "
                      f"{args.macros * 4} ({args.macros} macros, 2 ports, setup and hold)")
                failures += 1
            worst = {}
            for key in sorted(keys):
                capture, value = seen[key]
                what = f"{mode} {corner} {key[2]} {key[3]} {key[4]}"
                if capture == "none":
                    print(f"uncertainty check: FAIL {what}: no path")
                    failures += 1
                    continue
                least = least_for(clocks, capture, mode)
                if least is None:
                    print(f"uncertainty check: FAIL {what}: no least uncertainty for clock {capture} in {mode}")
                    failures += 1
                    continue
                try:
                    got = float(value)
                except ValueError:
                    print(f"uncertainty check: FAIL {what}: unread value {value!r}")
                    failures += 1
                    continue
                want = least[key[4]]
                if got + 1e-6 < want:
                    print(f"uncertainty check: FAIL {what}: {got:.4f} ns on {capture}, least {want:.4f} ns")
                    failures += 1
                group = (key[2], key[4], capture)
                if group not in worst or got < worst[group][0]:
                    worst[group] = (got, want)
            for (kind, check, capture), (got, want) in sorted(worst.items()):
                label = "SRAM ports" if kind == "macro" else "worst path"
                print(f"uncertainty check: {mode} {corner} {label} {check} on {capture}: least applied "
                      f"{got:.4f} ns, specification's least {want:.4f} ns: {'ok' if got + 1e-6 >= want else 'FAIL'}")

    print(f"uncertainty check: {'FAIL' if failures else 'PASS'} ({failures} failures over {len(seen)} rows)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
