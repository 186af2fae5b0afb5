# tool commands; the rest of the project names none of them

# synthesis: runs a Tcl script, with its words after the script
SYNTH_RUN := gatesyn
SYNTH_LINT := gatesyn lint

# place and route: runs a Tcl script of OpenROAD commands and exits
PNR_RUN := laypnr -exit

# simulation and equivalence
SIM := poppy
EQUIV := eqcheck
