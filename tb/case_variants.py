# broken copies of the smoke case, each of which the testbench must fail:
# "flipped" changes one bit of an expected result, "missing" drops the last expected result,
# "extra" expects one result more than the tiles give
import sys
from pathlib import Path

source = Path("tests/cases/smoke")
out_dir = Path(sys.argv[1])
lines = (source / "expect.hex").read_text().split()
results = [line for line in lines if int(line, 16) != 0]
if len(results) < 3:
    sys.exit("case_variants: smoke has fewer than three results")

flipped = list(results)
flipped[2] = "%021x" % (int(flipped[2], 16) ^ (1 << 22))
last = int(results[-1], 16)
extra = results + ["%021x" % (last + (1 << 64))]

for name, expected in [("flipped", flipped), ("missing", results[:-1]), ("extra", extra)]:
    case = out_dir / name
    case.mkdir(parents=True, exist_ok=True)
    for file in ("beats.hex", "events.hex"):
        (case / file).write_text((source / file).read_text())
    (case / "expect.hex").write_text("\n".join(expected + ["0" * 21]) + "\n")
