#!/usr/bin/env python3
"""Write the design description of the ECO's patched copy.

The copy's RTL, model and cases stand under SOURCE, a folder below the
project's root; every path and every +case plusarg is moved there, so that
the sign-off command and the testbench, both run from the root, read the
patched files.
"""
import argparse
import json
import os


def moved(path, source):
    return os.path.join(source, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    source = os.path.normpath(args.source)
    design["files"] = [moved(path, source) for path in design["files"]]
    design["model"] = moved(design["model"], source)
    bench = design["bench"]
    bench["data"] = [moved(path, source) for path in bench["data"]]

    # the locked bench reads tests/cases/NAME/ from the root
    back = os.path.relpath(".", "tests/cases")
    cases = os.path.join(back, source, "tests/cases")
    plusargs = []
    for line in bench["plusargs"]:
        words = [
            "+case=" + os.path.join(cases, word[len("+case="):]) if word.startswith("+case=") else word
            for word in line.split()
        ]
        plusargs.append(" ".join(words))
    bench["plusargs"] = plusargs

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
