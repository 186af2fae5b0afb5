#!/usr/bin/env bash
# landing checks: each step runs even after a failure, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
source scripts/steps.sh

# sign-off of the sources: lock, design, bench, coverage and mutants
step signoff_function signoff run signoff/bva.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_function

# reference model
step model python3 -m pytest -q tests/model

# unit benches
step unit_benches make unit THREADS="$threads"

# flow through global placement, then equivalence of its netlist with the RTL
step flow_to_placement make ci-flow THREADS="$threads"
step equivalence make equiv-ci THREADS="$threads"
step scan_shift make scan-sim THREADS="$threads"

# constraints and taps on the placed layout, and the floorplan and scan targets
step signoff_early signoff run signoff/bva.toml --early build/bva/ci/placed.def -j "$threads" --out build/signoff/ci_early
step floorplan_targets python3 scripts/check_floorplan.py build/bva/ci/placed.def

summary
