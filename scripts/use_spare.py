#!/usr/bin/env python3
"""Copy of a DEF in which one spare gate is wired into the logic as an ECO would, for the spares check's used-spare case."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--spare", required=True, help="spare cell to take")
    parser.add_argument("--input", default="A", help="its input pin, moved onto a signal net")
    parser.add_argument("--output", dest="output_pin", default="Y", help="its output pin, given a net of its own")
    parser.add_argument("--signal", required=True, help="signal net that the input joins")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.layout) as layout:
        text = layout.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]

    pin = f"( {args.spare} {args.input} )"
    if body.count(pin) != 1:
        print(f"use_spare: {pin} is not on exactly one net")
        return 1
    body = body.replace(pin, "", 1)
    head = re.search(rf"\n\s*- {re.escape(args.signal)} ", body)
    if not head:
        print(f"use_spare: no net {args.signal}")
        return 1
    body = body[:head.end()] + pin + " " + body[head.end():]
    net = f"\n    - eco_{args.spare}_{args.output_pin} ( {args.spare} {args.output_pin} ) + USE SIGNAL ;"
    count = int(re.match(r"\nNETS (\d+)", body).group(1))
    body = re.sub(r"^\nNETS \d+", f"\nNETS {count + 1}", body) + net
    with open(args.out, "w") as copy:
        copy.write(text[:start] + body + text[end:])
    print(f"use_spare: {args.spare}/{args.input} on {args.signal}, {args.spare}/{args.output_pin} on a net of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
