# tool commands; the rest of the project names none of them

# synthesis: runs a Tcl script, with its words after the script
SYNTH_RUN := gatesyn
SYNTH_LINT := gatesyn lint

# place and route: runs a Tcl script of OpenROAD commands and exits
PNR_RUN := laypnr -exit

# options of laypnr's own, which the stages append to OpenROAD's commands:
# the placement draw, the slew aim of the clk_link tree at the slow corner,
# the second detailed route of detoured top clock nets without timing-driven
# layer choice, and the ECO round's hold repair of missed ends only, with no
# cell moved
PLACE_SEED ?= 1
PNR_STAGE_OPTIONS = PLACE_OPTIONS="-random_seed $(PLACE_SEED)" CTS_OPTIONS="-max_slew 0.150" \
	REROUTE_OPTIONS="-no_timing" ECO_HOLD_OPTIONS="-hold_missed_only -skip_cell_moves" \
	PNR_HOOKS=$(abspath $(PNR_HOOKS))

# laypnr's own commands that the stages call by a name of the project's own
# (flow_hooks::net_layers and net_max_length, both set_net_routing), which
# every stage reads through flow/load.tcl
PNR_HOOKS := tools/pnr_hooks.tcl

# simulation and equivalence
SIM := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2
SIM_TOP := --top
EQUIV := eqcheck
