# bva physical flow: synthesis to routed GDS and hand-off views

TECH_DIR    := $(BUILD)/tech
SDC_FUNC    := constraints/bva_func.sdc
SDC_SCAN    := constraints/bva_scan_shift.sdc
DESIGN_JSON ?= design.json
SRAM_CORNERS := constraints/bva_sram_corners.toml
FLOW_RTL    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
LOGS        := $(OUT)/logs
OUTLINE     := $(if $(wildcard flow/outline.tcl),flow/outline.tcl,$(OUT)/outline.tcl)

include flow/sky130hd/sky130hd.mk
STAGE_COMMON := $(SKY130HD_STAGE_INPUTS) flow/load.tcl flow/settings.tcl $(SDC_FUNC) $(PNR_HOOKS)

FLOW_ENV = OUT=$(abspath $(OUT)) DESIGN=$(DESIGN) TECH_DIR=$(abspath $(TECH_DIR)) THREADS=$(THREADS) \
	SDC=$(abspath $(SDC_FUNC)) OUTLINE=$(abspath $(OUTLINE)) $(PNR_STAGE_OPTIONS)

# every extraction runs in OpenROAD, whose extractor is sign-off's; the layout
# tool's own read the long top clock nets up to 21% lighter (doc/closure.rst,
# section Release 1.6)
RCX_RUN ?= openroad -exit -no_init
EXTRACT_INPUTS := flow/extract.tcl $(SKY130HD)/extract.tcl

# extract a DEF: $(call extract,DEF,ROLES,SPEFS,LOG)
define extract
mkdir -p $(LOGS)
$(FLOW_ENV) LAYOUT_DEF=$(abspath $(1)) RC_CORNER="$(2)" SPEF="$(foreach file,$(3),$(abspath $(file)))" \
    $(RCX_RUN) flow/extract.tcl > $(LOGS)/$(4).log 2>&1 || { tail -20 $(LOGS)/$(4).log; rm -f $(3); exit 1; }
endef

# run one layout step: $(call pnr,SCRIPT,LOG[,MORE ENVIRONMENT])
define pnr
mkdir -p $(LOGS) $(OUT)/reports
$(3) $(FLOW_ENV) $(PNR_RUN) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: tech settings-dump synth floorplan place cts grt route fill eco gds views views-check-bad views-spef-bad ci-flow outline-freeze power-sources flow-again picture

tech: $(TECH_DIR)/tech.json
synth: $(OUT)/synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_grt.odb
route: $(OUT)/6_route.odb
fill: $(OUT)/7_fill.odb
eco: $(OUT)/final.def $(OUT)/power_sources.toml
gds: $(OUT)/final.gds
views: $(OUT)/views/bva.lef
flow: views $(OUT)/power_sources.toml

# the whole layout again from the floorplan on, with synthesis kept
flow-again:
	rm -f $(OUT)/2_1_init.odb $(OUT)/2_floorplan.odb
	$(MAKE) flow

# settings and technology commands that a stage sees, in a session without a design
settings-dump: $(TECH_DIR)/tech.json
	mkdir -p $(LOGS)
	$(FLOW_ENV) FLOW_DIR=$(abspath flow) DUMP_FILE=$(abspath $(OUT))/settings_dump.txt \
		$(PNR_RUN) scripts/settings_dump.tcl > $(LOGS)/settings_dump.log 2>&1 || { tail -20 $(LOGS)/settings_dump.log; exit 1; }

# synthesis
$(OUT)/synth.v: $(TECH_DIR)/tech.json $(call stamp,synth,$(FLOW_RTL) $(DESIGN_JSON) tools/synth.tcl $(SDC_FUNC))
	mkdir -p $(LOGS)
	$(SYNTH_RUN) tools/synth.tcl $(DESIGN_JSON) $(TECH_DIR) $(SDC_FUNC) $(OUT) $(THREADS) > $(LOGS)/1_synth.log 2>&1 \
		|| { tail -40 $(LOGS)/1_synth.log; exit 1; }
	$(PYTHON) flow/synth_check.py $(OUT)/synth_results.txt signoff/bva.limits.toml

# outline, computed from the synthesized area until it is committed at RTL freeze
$(OUT)/outline.tcl: $(OUT)/synth.v flow/outline.py
	$(PYTHON) flow/outline.py --area $(OUT)/synth_area.txt --netlist $(OUT)/synth.v --tech $(TECH_DIR)/tech.json -o $@

# at RTL freeze: write the committed outline from the last synthesis
outline-freeze: $(OUT)/synth.v flow/outline.py
	$(PYTHON) flow/outline.py --frozen --area $(OUT)/synth_area.txt --netlist $(OUT)/synth.v --tech $(TECH_DIR)/tech.json \
		-o flow/outline.tcl

# at a release: write the committed pins from the last final layout, which the floorplan then keeps
pins-freeze: $(OUT)/final.def flow/pins.py
	@test -n "$(PINS_RUN)" || { echo "pins-freeze: set PINS_RUN to the run whose final layout is in $(OUT)"; exit 1; }
	$(PYTHON) flow/pins.py $(OUT)/final.def --run $(PINS_RUN) -o flow/pins.tcl

# floorplan: outline, macros, drivers, taps, grid, pins
FLOORPLAN_PINS   := $(wildcard flow/pins.tcl)
FLOORPLAN_INPUTS := $(STAGE_COMMON) flow/floorplan_init.tcl flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl $(FLOORPLAN_PINS) \
	$(wildcard flow/scan_replace.tcl)
$(OUT)/2_floorplan.odb: $(OUT)/synth.v $(call stamp,floorplan,$(FLOORPLAN_INPUTS) $(OUTLINE)) | $(OUTLINE)
	$(call pnr,flow/floorplan_init.tcl,2_1_init)
	$(PYTHON) flow/floorplan.py $(OUT)/floorplan_dump.json -o $(OUT)/floorplan_place.tcl $(if $(FLOORPLAN_PINS),--pins $(FLOORPLAN_PINS)) \
		--drivers $(OUT)/floorplan_drivers.tcl --report $(OUT)/floorplan.json
	$(call pnr,flow/floorplan.tcl,2_floorplan)

# placement
$(OUT)/3_1_global_place.odb: $(OUT)/2_floorplan.odb $(call stamp,global_place,$(STAGE_COMMON) flow/place.tcl flow/strips.tcl $(wildcard flow/scan_stitch.tcl))
	$(call pnr,flow/place.tcl,3_1_global_place)

$(OUT)/3_place.odb: $(OUT)/3_1_global_place.odb $(call stamp,place,$(STAGE_COMMON) flow/place_repair.tcl flow/strips.tcl flow/spares.tcl)
	$(call pnr,flow/place_repair.tcl,3_place)

# clock tree
$(OUT)/4_cts.odb: $(OUT)/3_place.odb $(call stamp,cts,$(STAGE_COMMON) flow/cts.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/spares.tcl)
	$(call pnr,flow/cts.tcl,4_cts)

# routing
$(OUT)/5_grt.odb: $(OUT)/4_cts.odb $(call stamp,grt,$(STAGE_COMMON) flow/grt.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/spares.tcl)
	$(call pnr,flow/grt.tcl,5_grt)

# detailed route; then the top clock nets over the tree's slew aim on the
# extraction are routed again; then the stage's report on the extraction
$(OUT)/6_1_route.odb: $(OUT)/5_grt.odb $(call stamp,drt,$(STAGE_COMMON) flow/drt.tcl)
	$(call pnr,flow/drt.tcl,6_1_route)

$(OUT)/6_route.odb: $(OUT)/6_1_route.odb $(call stamp,reroute,$(STAGE_COMMON) $(EXTRACT_INPUTS) flow/drt_reroute.tcl \
		flow/route_report.tcl flow/clock_report.tcl)
	$(call extract,$(OUT)/6_1_route.def,slow,$(OUT)/6_1_route.spef,6_2_extract)
	$(call pnr,flow/drt_reroute.tcl,6_2_reroute)
	$(call extract,$(OUT)/6_route.def,slow,$(OUT)/6_route.spef,6_3_extract)
	$(call pnr,flow/route_report.tcl,6_route)

$(OUT)/7_fill.odb: $(OUT)/6_route.odb $(call stamp,fill,$(STAGE_COMMON) flow/fill.tcl)
	$(call pnr,flow/fill.tcl,7_fill)

# extraction of the filled layout by the closure checks' rules, for the ECO round
$(OUT)/eco/%.spef: $(OUT)/7_fill.odb $(call stamp,eco_extract,$(EXTRACT_INPUTS))
	mkdir -p $(@D)
	$(call extract,$(OUT)/7_fill.def,$*,$@,8_extract_$*)

# ECO round, whose database is the final one
$(OUT)/final.def: $(OUT)/7_fill.odb $(OUT)/eco/slow.spef $(OUT)/eco/fast.spef $(call stamp,eco,$(STAGE_COMMON) flow/eco.tcl)
	$(call pnr,flow/eco.tcl,8_eco)

# supply feed points for the sign-off's IR drop analysis; power-sources refreshes the committed copy
$(OUT)/power_sources.toml: $(OUT)/final.def $(call stamp,power_sources,flow/power_sources.py)
	$(PYTHON) flow/power_sources.py $(OUT)/final.def > $@

power-sources: $(OUT)/power_sources.toml
	cp $< signoff/bva_power.toml

# layout picture, drawn by OpenROAD's GUI without a display
PICTURE_RUN ?= openroad -exit -no_init
picture: $(OUT)/layout.png

$(OUT)/layout.png: $(OUT)/final.def $(call stamp,picture,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(abspath $(TECH_DIR)) DEF_FILE=$(abspath $<) PNG_FILE=$(abspath $@) \
		$(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# GDS merge
$(OUT)/final.gds: $(OUT)/final.def $(call stamp,gds,flow/gds.py)
	mkdir -p $(LOGS)
	$(PYTHON) flow/gds.py --tech $(TECH_DIR)/tech.json --def $(OUT)/final.def -o $@ > $(LOGS)/9_gds.log 2>&1 \
		|| { tail -40 $(LOGS)/9_gds.log; exit 1; }

# hand-off views: netlists, abstract, parasitics and constraints, then Liberty one corner a session,
# then each view read back: port arcs of the Liberty against the routed block, and the constraints by mode
VIEWS_INPUTS := $(STAGE_COMMON) $(SDC_SCAN) $(EXTRACT_INPUTS) flow/views.tcl flow/views_liberty.tcl flow/views_arcs.tcl \
	flow/views_sdc_check.tcl flow/views_check.py scripts/spef_compare.py
$(OUT)/views/bva.lef: $(OUT)/final.gds $(call stamp,views,$(VIEWS_INPUTS))
	mkdir -p $(OUT)/views
	cp $(OUT)/final.gds $(OUT)/views/$(DESIGN).gds
	$(call extract,$(OUT)/final.def,slow typical fast,$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,\
		$(OUT)/views/$(DESIGN)_$(corner).spef),10_extract)
	mkdir -p $(OUT)/views_work/spef
	$(call extract,$(OUT)/final.def,slow typical fast,$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,\
		$(OUT)/views_work/spef/$(DESIGN)_$(corner).spef),10_extract_reference)
	$(call pnr,flow/views.tcl,10_views,SCAN_SDC=$(abspath $(SDC_SCAN)))
	$(call pnr,flow/views_liberty.tcl,10_views_slow,VIEW_CORNER=slow)
	$(call pnr,flow/views_liberty.tcl,10_views_typical,VIEW_CORNER=typical)
	$(call pnr,flow/views_liberty.tcl,10_views_fast,VIEW_CORNER=fast)
	$(call pnr,flow/views_arcs.tcl,10_arcs_slow_routed,VIEW_CORNER=slow VIEW_SIDE=routed)
	$(call pnr,flow/views_arcs.tcl,10_arcs_slow_liberty,VIEW_CORNER=slow VIEW_SIDE=liberty)
	$(call pnr,flow/views_arcs.tcl,10_arcs_typical_routed,VIEW_CORNER=typical VIEW_SIDE=routed)
	$(call pnr,flow/views_arcs.tcl,10_arcs_typical_liberty,VIEW_CORNER=typical VIEW_SIDE=liberty)
	$(call pnr,flow/views_arcs.tcl,10_arcs_fast_routed,VIEW_CORNER=fast VIEW_SIDE=routed)
	$(call pnr,flow/views_arcs.tcl,10_arcs_fast_liberty,VIEW_CORNER=fast VIEW_SIDE=liberty)
	$(call pnr,flow/views_sdc_check.tcl,10_sdc_func,VIEW_MODE=func)
	$(call pnr,flow/views_sdc_check.tcl,10_sdc_scan_shift,VIEW_MODE=scan_shift)
	$(PYTHON) flow/views_check.py --views $(OUT)/views --reports $(OUT)/reports --tech $(TECH_DIR)/tech.json \
		--reference-spefs $(OUT)/views_work/spef -o $(OUT)/reports/views_check.txt

# the check must fail on a fast view, and its timing, that hold the slow corner's arcs
views-check-bad: $(OUT)/views/bva.lef
	rm -rf $(OUT)/views_bad && mkdir -p $(OUT)/views_bad/views $(OUT)/views_bad/reports
	for file in $(OUT)/views/* $(OUT)/reports/views_*; do ln -s $$(realpath $$file) $(OUT)/views_bad/$$(basename $$(dirname $$file))/; done
	rm $(OUT)/views_bad/views/$(DESIGN)_ff_n40C_1v95.lib $(OUT)/views_bad/reports/views_arcs_ff_n40C_1v95_liberty.txt
	cp $(OUT)/views/$(DESIGN)_ss_100C_1v60.lib $(OUT)/views_bad/views/$(DESIGN)_ff_n40C_1v95.lib
	cp $(OUT)/reports/views_arcs_ss_100C_1v60_liberty.txt $(OUT)/views_bad/reports/views_arcs_ff_n40C_1v95_liberty.txt
	if $(PYTHON) flow/views_check.py --views $(OUT)/views_bad/views --reports $(OUT)/views_bad/reports \
		--tech $(TECH_DIR)/tech.json --reference-spefs $(OUT)/views_work/spef --skip-gds > $(LOGS)/views_check_bad.log; then \
		echo "views check passed a wrong fast view"; exit 1; fi
	grep FAIL $(LOGS)/views_check_bad.log

# the check must fail on a slow SPEF extracted without cut resistance, as the
# flow wrote it up to release 1.5
views-spef-bad: $(OUT)/views/bva.lef
	rm -rf $(OUT)/views_bad_spef && mkdir -p $(OUT)/views_bad_spef/views
	for file in $(OUT)/views/*; do ln -s $$(realpath $$file) $(OUT)/views_bad_spef/views/; done
	rm $(OUT)/views_bad_spef/views/$(DESIGN)_ss_100C_1v60.spef
	$(FLOW_ENV) LAYOUT_DEF=$(abspath $(OUT))/final.def PROBE_CUTS=none SPEF=$(abspath $(OUT))/views_bad_spef/views/$(DESIGN)_ss_100C_1v60.spef \
		$(RCX_RUN) scripts/extraction_probe.tcl > $(LOGS)/views_spef_bad_extract.log 2>&1 || { tail -20 $(LOGS)/views_spef_bad_extract.log; exit 1; }
	if $(PYTHON) flow/views_check.py --views $(OUT)/views_bad_spef/views --reports $(OUT)/reports \
		--tech $(TECH_DIR)/tech.json --reference-spefs $(OUT)/views_work/spef --skip-gds > $(LOGS)/views_spef_bad.log; then \
		echo "views check passed a slow SPEF without cut resistance"; exit 1; fi
	grep "FAIL spef ss_100C_1v60 against" $(LOGS)/views_spef_bad.log

# CI: synthesis through global placement, with the placement checks
$(OUT)/ci/placed.def: $(OUT)/3_1_global_place.odb $(call stamp,ci,$(STAGE_COMMON) flow/ci_checks.tcl flow/strips.tcl)
	mkdir -p $(OUT)/ci
	$(call pnr,flow/ci_checks.tcl,ci_checks)

ci-flow: $(OUT)/ci/placed.def
