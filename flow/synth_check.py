#!/usr/bin/env python3
"""Hold the synthesized cell count to the specification's size limit."""

import re
import sys
import tomllib
from pathlib import Path

SIZE_RATIO = 1.5


def main():
    results, limits = Path(sys.argv[1]), Path(sys.argv[2])
    match = re.search(r"^cells\s+(\d+)", results.read_text(), re.M)
    if not match:
        sys.exit(f"synth_check: no cell count in {results}")
    cells = int(match.group(1))
    limit = tomllib.loads(limits.read_text())["cells"]
    print(f"synth_check: {cells} cells, {cells / limit:.2f} of the specification's {limit} "
          f"(at most {SIZE_RATIO} times it)")
    if cells > SIZE_RATIO * limit:
        sys.exit(f"synth_check: {cells} cells exceed {SIZE_RATIO} x {limit}")


if __name__ == "__main__":
    main()
