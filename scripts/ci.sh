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

# every extraction of the flow through the one procedure that sets cut resistance
step extraction_calls make extraction-check
step extraction_calls_bad make extraction-check-bad

# flow through global placement, then equivalence of its netlist with the RTL
step flow_to_placement make ci-flow THREADS="$threads"
step equivalence make equiv-ci THREADS="$threads"
step scan_shift make scan-sim THREADS="$threads"

# a short run of the pattern steps on the placed netlist
ci_atpg=(ATPG_NETLIST=build/bva/ci/placed.v ATPG_WORK=build/atpg_ci CROSS_WORK=build/atpg_ci_cross
         PATTERNS=build/atpg_ci/bva.pat PATTERN_NETLIST=build/bva/ci/placed.v)
step atpg_short make atpg "${ci_atpg[@]}" ATPG_OPTIONS="--random-stall 1 --sat-limit 200 --shift-starts 1"
step scan_patterns_short make scan-patterns "${ci_atpg[@]}" THREADS="$threads" PATTERN_OPTIONS="--count 40"
step scan_patterns_bad_short make scan-patterns-bad "${ci_atpg[@]}" THREADS="$threads"
step atpg_crosscheck_short make atpg-crosscheck "${ci_atpg[@]}" THREADS="$threads" \
    CROSS_OPTIONS="--detected 20 --shift 5 --untestable 10"
step atpg_crosscheck_bad_short make atpg-crosscheck-bad "${ci_atpg[@]}" THREADS="$threads"

# constraints and taps on the placed layout, and the floorplan and scan targets
step uncertainty make uncertainty-check UNC_DEF=build/bva/ci/placed.def
step uncertainty_bad make uncertainty-check-bad UNC_DEF=build/bva/ci/placed.def
step signoff_early signoff run signoff/bva.toml --early build/bva/ci/placed.def -j "$threads" --out build/signoff/ci_early
step floorplan_targets python3 scripts/check_floorplan.py build/bva/ci/placed.def

summary
