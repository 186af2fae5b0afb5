# tool commands; the rest of the project names none of them

# synthesis: runs a Tcl script, with its words after the script
SYNTH_RUN := gatesyn
SYNTH_LINT := gatesyn lint

# place and route: runs a Tcl script of OpenROAD commands and exits
PNR_RUN := laypnr -exit

# simulation and equivalence
SIM := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2
SIM_TOP := --top
EQUIV := eqcheck
