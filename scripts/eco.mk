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
                     scripts/eco_splice.py $(wildcard $(OUT)/final.def)

eco-layout: $(ECO_DIR)/final.def

# the flow's own rules build the ECO's GDS and views in a make of their own
# with OUT set to the ECO's folder, where this rule must not stand
ifneq ($(abspath $(OUT)),$(abspath $(ECO_DIR)))

$(ECO_DIR)/final.def: $(OUT)/final.def $(OUT)/final.odb $(call stamp,eco_layout,$(ECO_LAYOUT_INPUTS))
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(PNR_RUN) flow/eco_spares.tcl > $(ECO_DIR)/logs/eco_1_netlist.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/eco_1_netlist.log; exit 1; }
	$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl > $(ECO_DIR)/logs/eco_2_route.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/eco_2_route.log; exit 1; }
	$(PYTHON) scripts/eco_splice.py --base $(ECO_DIR)/eco_1_netlist.def --routed $(ECO_DIR)/eco_2_scratch.def \
		--nets $(ECO_DIR)/eco_nets.txt -o $(ECO_DIR)/eco_3_spliced.def --base-guides $(ECO_DIR)/eco_1_netlist.guide \
		--routed-guides $(ECO_DIR)/eco_2_scratch.guide --guides-output $(ECO_DIR)/eco_3_spliced.guide
	$(ECO_ENV) $(PNR_RUN) flow/eco_final.tcl > $(ECO_DIR)/logs/eco_4_final.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/eco_4_final.log; exit 1; }
	grep -h "^eco" $(ECO_DIR)/logs/eco_1_netlist.log $(ECO_DIR)/logs/eco_2_route.log
	cp $(OUT)/synth_cells.txt $(ECO_DIR)/synth_cells.txt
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

# the plan's cone comparison: release 1.6's synthesized netlist against the
# patched RTL's; the changed compare points must be the plan's
.PHONY: eco-cones eco-cones-bad
eco-cones: eco-synth
	$(PYTHON) scripts/eco_cones.py --before $(OUT)/synth.v --after $(ECO_SYNTH)/synth.v \
	    --planned eco/planned_cones.txt -o $(ECO_DIR)/cones.txt

# passes only if the comparison fails release 1.6's netlist against itself
eco-cones-bad:
	if $(PYTHON) scripts/eco_cones.py --before $(OUT)/synth.v --after $(OUT)/synth.v \
	    --planned eco/planned_cones.txt -o $(ECO_DIR)/cones_bad.txt; then \
	    echo "eco-cones-bad: the comparison passed a netlist with no change"; exit 1; fi

# project steps on the ECO's layout: the closure checks in a make whose layout
# is the ECO's folder, with the technology set-up and the ECO's database taken as built
ECO_CHECK = $(MAKE) --no-print-directory OUT=$(ECO_DIR) CLOSURE=$(ECO_DIR)/closure \
	-o $(TECH_DIR)/tech.json -o $(ECO_DIR)/final.def -o $(ECO_DIR)/final.odb
ECO_CHAINS := $(OUT)/scan_chains.json
ECO_ATPG = ATPG_NETLIST=$(ECO_DIR)/views/bva.v ATPG_CHAINS=$(ECO_CHAINS) ATPG_WORK=$(ECO_DIR)/atpg \
	CROSS_WORK=$(ECO_DIR)/atpg_cross PATTERNS=$(ECO_DIR)/atpg/bva.pat PATTERN_NETLIST=$(ECO_DIR)/views/bva.v \
	SCAN_CHAINS=$(ECO_CHAINS)
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" 2>/dev/null)

.PHONY: eco-clock-check eco-spares-check eco-spares-report eco-layer-rc-check eco-floorplan eco-scan-sim eco-xcheck \
	eco-atpg eco-scan-patterns eco-scan-patterns-bad eco-atpg-crosscheck eco-atpg-crosscheck-bad

eco-clock-check:
	$(ECO_CHECK) clock-check

eco-spares-check:
	$(ECO_CHECK) spares-check SPARES_USED=eco/spares_used.txt

eco-spares-report:
	$(PYTHON) scripts/eco_spares_report.py --def $(ECO_DIR)/final.def --edits eco/netlist_edits.txt \
	    --used eco/spares_used.txt -o $(ECO_DIR)/spares_used.csv

eco-layer-rc-check:
	$(ECO_CHECK) layer-rc-check

eco-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(ECO_DIR)/final.def

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_DIR)/views/bva.v SCAN_CHAINS=$(ECO_CHAINS)

# the four-state reset check on the patched RTL; the check cuts the reset in
# rtl/bva.sv, which the patches leave as it is
eco-xcheck: $(ECO_SRC)/design.json
	cmp rtl/bva.sv $(ECO_SRC)/rtl/bva.sv
	$(MAKE) --no-print-directory xcheck BENCH_DIR=$(ECO_DIR)/tb \
	    RTL_FILES="$(patsubst $(ECO_SRC)/rtl/bva.sv,rtl/bva.sv,$(ECO_RTL))"

eco-atpg:
	$(MAKE) --no-print-directory atpg $(ECO_ATPG)

eco-scan-patterns:
	$(MAKE) --no-print-directory scan-patterns $(ECO_ATPG)

eco-scan-patterns-bad:
	$(MAKE) --no-print-directory scan-patterns-bad $(ECO_ATPG)

eco-atpg-crosscheck:
	$(MAKE) --no-print-directory atpg-crosscheck $(ECO_ATPG)

eco-atpg-crosscheck-bad:
	$(MAKE) --no-print-directory atpg-crosscheck-bad $(ECO_ATPG)

# the changed paths' setup and hold slack at the slow and the fast corner in
# both modes, through the same gate pins on release 1.6's layout and on the ECO's
ECO_TIMING_PINS := _23446_/A3 _23448_/A3 _23449_/A3 _23450_/A3 _23451_/A3 _23452_/A3 _23453_/A1 \
	_23445_/A _40229_/A3 _23505_/B1 _23605_/B1
.PHONY: eco-timing
eco-timing:
	mkdir -p $(ECO_DIR)/timing
	for layout in $(OUT) $(ECO_DIR); do \
	  for mode in func scan_shift; do \
	    name=$$(basename $$layout)_$$mode; \
	    $(FLOW_ENV) FLOW_DIR=$(abspath flow) LAYOUT_ODB=$(abspath $$layout)/final.odb SDC=$(abspath constraints)/bva_$$mode.sdc \
	        SPEF_SLOW=$(abspath $$layout)/views/$(DESIGN)_ss_100C_1v60.spef SPEF_FAST=$(abspath $$layout)/views/$(DESIGN)_ff_n40C_1v95.spef \
	        THROUGH="$(ECO_TIMING_PINS)" REPORT=$(abspath $(ECO_DIR))/timing/$$name.csv \
	        $(PNR_RUN) scripts/eco_timing.tcl > $(ECO_DIR)/timing/$$name.log 2>&1 || { tail -20 $(ECO_DIR)/timing/$$name.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/eco_timing_table.py $(ECO_DIR)/timing > $(ECO_DIR)/timing/table.txt
	cat $(ECO_DIR)/timing/table.txt

# the ECO's hand-off Liberty against release 1.6's, class by class of arc
.PHONY: eco-views-compare
eco-views-compare:
	$(ECO_CHECK) views-compare OLD_VIEWS=$(OUT)/views

# the ECO's GDS against release 1.6's, layer by layer and merged: only
# interconnect and cut layers from li1 up may differ
.PHONY: eco-masks eco-masks-bad
eco-masks:
	$(PYTHON) scripts/eco_masks.py $(OUT)/final.gds $(ECO_DIR)/final.gds -o $(ECO_DIR)/masks.txt

# passes only if the comparison fails release 1.6's GDS with one poly box added
eco-masks-bad:
	$(PYTHON) scripts/eco_masks_bad.py $(OUT)/final.gds $(ECO_DIR)/masks_bad.gds
	if $(PYTHON) scripts/eco_masks.py $(OUT)/final.gds $(ECO_DIR)/masks_bad.gds -o $(ECO_DIR)/masks_bad.txt \
	    > $(ECO_DIR)/masks_bad.log; then \
	    echo "eco-masks-bad: the comparison passed a GDS with a poly box added"; exit 1; fi
	grep "FAIL base layers differ: poly" $(ECO_DIR)/masks_bad.log
	rm -f $(ECO_DIR)/masks_bad.gds
