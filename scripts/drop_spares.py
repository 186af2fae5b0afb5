#!/usr/bin/env python3
"""Copy of a DEF without the spare cells that lie left of a cut, for the spares check's failing case."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--cut", type=float, required=True, help="x in microns; spares left of it are removed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.layout) as layout:
        text = layout.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body = text[start:end]
    dropped = set()

    def keep(match):
        name, x = match.group(1), float(match.group(2))
        if name.startswith(args.prefix) and x / units < args.cut:
            dropped.add(name)
            return ""
        return match.group(0)

    pattern = re.compile(r"\n\s*- (\S+) \S+(?:\s+\+ \S+)*?\s+\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \) \S+\s*;")
    body = pattern.sub(keep, body)
    if not dropped:
        print("drop_spares: no spare cells left of the cut")
        return 1
    count = int(re.match(r"\nCOMPONENTS (\d+)", body).group(1))
    body = re.sub(r"^\nCOMPONENTS \d+", f"\nCOMPONENTS {count - len(dropped)}", body)
    text = text[:start] + body + text[end:]
    text = re.sub(r"\( (\S+) \S+ \)", lambda match: "" if match.group(1) in dropped else match.group(0), text)
    with open(args.output, "w") as copy:
        copy.write(text)
    print(f"drop_spares: {len(dropped)} spare cells left of x = {args.cut} um removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
