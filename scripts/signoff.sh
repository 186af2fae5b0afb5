#!/usr/bin/env bash
# full sign-off: the layout from this checkout, the sign-off command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
log_dir=build/signoff_checks
mkdir -p "$log_dir"
source scripts/steps.sh

# layout to hand-off views, ECO stage included
step flow make flow THREADS="$threads"

# the sign-off command
step signoff signoff run signoff/bva.toml -j "$threads"

# every extraction through the one procedure, and the hand-off SPEF equal to sign-off's net by net
step extraction_calls make extraction-check
step extraction_calls_bad make extraction-check-bad
step views_spef_signoff make views-spef-signoff
step views_spef_bad make views-spef-bad THREADS="$threads"

# targets that the sign-off command does not measure
step uncertainty make uncertainty-check
step uncertainty_bad make uncertainty-check-bad
step clock_tree make clock-check THREADS="$threads"
step clock_cells make clock-cells-check
step clock_cells_bad make clock-cells-bad
step layer_rc make layer-rc-check THREADS="$threads"
step stage_record make stage-record THREADS="$threads"
step stage_margins make margins-check
step floorplan_targets python3 scripts/check_floorplan.py build/bva/final.def
step floorplan_strips_bad make floorplan-strips-bad
step spares make spares-check

# the SRAM's corner figures against the kit's views and the constraints, the flow's read arcs
# against sign-off's, and the block's tolerance to a slower or faster macro
step sram_evidence make sram-evidence
step sram_evidence_check make sram-evidence-check
step sram_evidence_bad make sram-evidence-bad
step sram_arc_compare make sram-arc-compare
step sram_tolerance make sram-tolerance
step sram_pin_slew make sram-pin-slew-check THREADS="$threads"
step sram_pin_slew_bad make sram-pin-slew-bad THREADS="$threads"

# scan shift through every chain, four-state reset check, equivalence of the synthesized netlist
step scan_shift make scan-sim SCAN_NETLIST=build/bva/views/bva.v THREADS="$threads"
step four_state make xcheck THREADS="$threads"
step equivalence make equiv-synth THREADS="$threads"

# stuck-at patterns of the hand-off netlist: generation, simulation, the two bad cases, sampled classes
step atpg make atpg
step scan_patterns make scan-patterns THREADS="$threads"
step scan_patterns_bad make scan-patterns-bad THREADS="$threads"
step atpg_crosscheck make atpg-crosscheck THREADS="$threads"
step atpg_crosscheck_bad make atpg-crosscheck-bad THREADS="$threads"

summary
