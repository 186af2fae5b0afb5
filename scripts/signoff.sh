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
step clock_tree make clock-check THREADS="$threads"
step layer_rc make layer-rc-check THREADS="$threads"
step stage_record make stage-record THREADS="$threads"
step stage_margins make margins-check
step floorplan_targets python3 scripts/check_floorplan.py build/bva/final.def
step spares make spares-check

# the SRAM's corner figures against the kit's views and the constraints, the flow's read arcs
# against sign-off's, and the block's tolerance to a slower or faster macro
step sram_evidence make sram-evidence
step sram_evidence_check make sram-evidence-check
step sram_evidence_bad make sram-evidence-bad
step sram_arc_compare make sram-arc-compare
step sram_tolerance make sram-tolerance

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

# release 1.7: the ECO on release 1.6's final database, then its own sign-off
# configuration and the project steps on the ECO's layout
step eco_source make eco-source
step eco_cones make eco-cones THREADS="$threads"
step eco_cones_bad make eco-cones-bad
step eco_flow make eco-synth eco-views eco-spares-report THREADS="$threads"
step eco_signoff signoff run signoff/bva_eco.toml -j "$threads"
step eco_masks make eco-masks
step eco_masks_bad make eco-masks-bad
step eco_cases make eco-cases
step eco_bench make eco-bench THREADS="$threads"
step eco_bench_unpatched make eco-bench-unpatched THREADS="$threads"
step eco_views_spef_signoff make views-spef-signoff OUT=build/eco CLOSURE=build/eco/closure \
    SIGNOFF_PARASITICS=build/signoff/bva_eco/parasitics -o build/tech/tech.json -o build/eco/final.def
step eco_clock_tree make eco-clock-check THREADS="$threads"
step eco_layer_rc make eco-layer-rc-check THREADS="$threads"
step eco_floorplan_targets make eco-floorplan
step eco_spares make eco-spares-check
step eco_scan_shift make eco-scan-sim THREADS="$threads"
step eco_four_state make eco-xcheck THREADS="$threads"
step eco_equivalence make eco-equiv THREADS="$threads"
step eco_atpg make eco-atpg
step eco_scan_patterns make eco-scan-patterns THREADS="$threads"
step eco_scan_patterns_bad make eco-scan-patterns-bad THREADS="$threads"
step eco_atpg_crosscheck make eco-atpg-crosscheck THREADS="$threads"
step eco_atpg_crosscheck_bad make eco-atpg-crosscheck-bad THREADS="$threads"

summary
