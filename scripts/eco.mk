# release 1.7: the functional change as a metal-only ECO on release 1.6's final database.
# the patches in eco/ apply to a copy of the RTL, model and cases under build/eco/src

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CASES   := $(sort $(shell find eco/cases -type f 2>/dev/null))
ECO_SOURCE_INPUTS := $(RTL_FILES) $(shell find model tests/cases -type f 2>/dev/null) design.json \
                     $(ECO_PATCHES) $(ECO_CASES) scripts/eco_design.py

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

# a patch that no longer applies stops the build
$(ECO_SRC)/design.json: $(call stamp,eco_source,$(ECO_SOURCE_INPUTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	if [ -d eco/cases ]; then cp -r eco/cases/. $(ECO_SRC)/tests/cases/; fi
	$(PYTHON) scripts/eco_design.py --design design.json --source $(ECO_SRC) -o $@

# synthesis of the patched copy, sign-off's netlist for equivalence; the technology
# set-up is release 1.6's, and a make with another OUT must not write it again
ECO_SYNTH := $(ECO_DIR)/synth

.PHONY: eco-synth eco-layout eco-gds eco-views eco

eco-synth: $(ECO_SRC)/design.json $(TECH_DIR)/tech.json
	$(MAKE) --no-print-directory OUT=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json -o $(TECH_DIR)/tech.json \
	    $(ECO_SYNTH)/synth.v

# the layout change: spares rewired on release 1.6's final database, only the
# changed nets routed again with every other wire held, and the routed nets
# spliced into the base DEF
ECO_START := $(OUT)/final.odb
ECO_EDITS := eco/netlist_edits.txt
ECO_ENV    = $(FLOW_ENV) OUT=$(abspath $(ECO_DIR)) ECO_START=$(abspath $(ECO_START)) ECO_EDITS=$(abspath $(ECO_EDITS))
ECO_LAYOUT_INPUTS := $(STAGE_COMMON) $(ECO_EDITS) flow/eco_spares.tcl flow/eco_route.tcl flow/eco_final.tcl \
                     scripts/eco_splice.py $(OUT)/final.def

eco-layout: $(ECO_DIR)/final.def

# the flow's own rules build the ECO's GDS and views in a make of their own
# with OUT set to the ECO's folder, where this rule must not stand
ifneq ($(abspath $(OUT)),$(abspath $(ECO_DIR)))

$(ECO_DIR)/final.def: $(OUT)/final.def $(call stamp,eco_layout,$(ECO_LAYOUT_INPUTS))
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(PNR_RUN) flow/eco_spares.tcl > $(ECO_DIR)/logs/eco_1_netlist.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/eco_1_netlist.log; exit 1; }
	$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl > $(ECO_DIR)/logs/eco_2_route.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/eco_2_route.log; exit 1; }
	$(PYTHON) scripts/eco_splice.py --base $(ECO_DIR)/eco_1_netlist.def --routed $(ECO_DIR)/eco_2_scratch.def \
		--nets $(ECO_DIR)/eco_nets.txt -o $(ECO_DIR)/eco_3_spliced.def
	$(ECO_ENV) $(PNR_RUN) flow/eco_final.tcl > $(ECO_DIR)/logs/eco_4_final.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/eco_4_final.log; exit 1; }
	grep -h "^eco" $(ECO_DIR)/logs/eco_1_netlist.log $(ECO_DIR)/logs/eco_2_route.log
endif

# GDS and hand-off views of the ECO's database, by the flow's own rules with the
# ECO's folder as the layout and its final DEF taken as built
# the technology set-up is release 1.6's: a make with another OUT must not write it again
ECO_SUBMAKE = $(MAKE) --no-print-directory OUT=$(ECO_DIR) -o $(TECH_DIR)/tech.json -o $(ECO_DIR)/final.def

eco-gds: $(ECO_DIR)/final.def
	$(ECO_SUBMAKE) $(ECO_DIR)/final.gds

eco-views: eco-gds
	$(ECO_SUBMAKE) -o $(ECO_DIR)/final.gds $(ECO_DIR)/views/bva.lef

eco: eco-source eco-synth eco-views
