# closure checks on the flow's final layout: clock tree, layer RC table, stage margins

CLOSURE         := $(BUILD)/closure
CLOSURE_LAYOUT  := $(CLOSURE)/layout
CLOSURE_STAMP   := $(CLOSURE_LAYOUT)/copied
CLOSURE_THREADS ?= 4
CLOSURE_ENV = $(FLOW_ENV) THREADS=$(CLOSURE_THREADS) FLOW_DIR=$(abspath flow)
CLOSURE_RUN = bva-$$(date -u -r $(CLOSURE_LAYOUT)/final.def +%Y%m%d-%H%M)

.PHONY: clock-check clock-check-bad layer-rc-fit layer-rc-check layer-rc-check-bad stage-record margins-check \
	margins-check-bad closure-force

# Work on a copy, because the flow may rewrite its databases meanwhile. The
# copy has no make prerequisite on the flow's files, so no check starts a
# layout run. It is refreshed whenever the flow's final DEF differs, unless
# CLOSURE_KEEP=1 holds an existing copy.
$(CLOSURE_STAMP): closure-force
	@test -f $(OUT)/final.def -a -f $(OUT)/final.odb || test -f $@ -a "$(CLOSURE_KEEP)" = 1 \
	    || { echo "closure: no final layout in $(OUT)"; exit 1; }
	@if [ ! -f $@ ] || { [ "$(CLOSURE_KEEP)" != 1 ] && ! cmp -s $(OUT)/final.def $(CLOSURE_LAYOUT)/final.def; }; then \
	    mkdir -p $(CLOSURE_LAYOUT)/reports; \
	    cp -p $(OUT)/final.def $(OUT)/final.odb $(CLOSURE_LAYOUT)/; \
	    for report in 3_place 4_cts 5_grt; do \
	        if [ -f $(OUT)/reports/$$report.txt ]; then cp -p $(OUT)/reports/$$report.txt $(CLOSURE_LAYOUT)/reports/; \
	        else rm -f $(CLOSURE_LAYOUT)/reports/$$report.txt; fi; \
	    done; \
	    tail -n 1 $(CLOSURE_LAYOUT)/final.def | grep -q "END DESIGN" || { echo "closure: $(OUT)/final.def is cut short"; exit 1; }; \
	    touch $@; \
	    echo "closure: copied the final layout of $(OUT)"; \
	fi

closure-force:

# extraction by the kit's rules, slow (max), typical (nom) and fast (min)
PDK_ROOT ?= /opt/pdk

$(CLOSURE)/spef/%.spef: $(CLOSURE_STAMP) flow/extract.tcl flow/sky130hd/extract.tcl
	mkdir -p $(@D) $(CLOSURE)/logs
	$(CLOSURE_ENV) LAYOUT_DEF=$(abspath $(CLOSURE_LAYOUT)/final.def) RC_CORNER=$* SPEF=$(abspath $@) \
	    $(RCX_RUN) flow/extract.tcl > $(CLOSURE)/logs/extract_$*.log 2>&1 \
	    || { tail -20 $(CLOSURE)/logs/extract_$*.log; rm -f $@; exit 1; }

# clock tree
CLOCK_CORNERS       := ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast
# release 1.1's own targets, 0.15 ns and 0.1 ns inside the specification's 3.2 ns and 0.6 ns
CLOCK_INSERTION_MAX ?= 3.05
CLOCK_SKEW_MAX      ?= 0.5
CLOCK_MACROS        ?= 9
# every clock pin of both clocks, at the typical corner only
CLOCK_SLEW_MAX      ?= 0.150
CLOCK_SLEW_CORNER   := tt_025C_1v80
CLOCK_SPEFS := $(foreach entry,$(CLOCK_CORNERS),$(CLOSURE)/spef/$(lastword $(subst :, ,$(entry))).spef)

define clock_session
$(CLOSURE_ENV) LAYOUT_DEF=$(abspath $(CLOSURE_LAYOUT)/final.def) CLOCK=clk_core MACROS=$(CLOCK_MACROS) \
    CLOCK_CORNER=$(1) SPEF=$(abspath $(CLOSURE))/spef/$(2).spef SINKS_CSV=$(abspath $(CLOSURE))/clock/$(1)_sinks.csv \
    INSERTION_MAX=$(3) SKEW_MAX=$(4) SLEW_MAX=$(5) SLEWS_CSV=$(abspath $(CLOSURE))/clock/$(1)_slews.csv \
    $(PNR_RUN) scripts/check_clock_tree.tcl
endef

clock-check: $(CLOCK_SPEFS)
	mkdir -p $(CLOSURE)/clock
	status=0; \
	for entry in $(CLOCK_CORNERS); do \
	    corner=$${entry%%:*}; role=$${entry##*:}; \
	    slew_max=; [ $$corner = $(CLOCK_SLEW_CORNER) ] && slew_max=$(CLOCK_SLEW_MAX); \
	    $(call clock_session,$${corner},$${role},$(CLOCK_INSERTION_MAX),$(CLOCK_SKEW_MAX),$$slew_max) \
	        > $(CLOSURE)/clock/$$corner.log 2>&1 || status=1; \
	    grep -q "^clock check $$corner: PASS" $(CLOSURE)/clock/$$corner.log || status=1; \
	    if grep -q "^clock check $$corner" $(CLOSURE)/clock/$$corner.log; then \
	        sed -n "/^clock check $$corner/,\$$p" $(CLOSURE)/clock/$$corner.log; \
	    else tail -5 $(CLOSURE)/clock/$$corner.log; fi; \
	done; \
	exit $$status

# passes only if the check fails an insertion limit of 1.0 ns at the slow corner
clock-check-bad: $(CLOSURE)/spef/slow.spef
	mkdir -p $(CLOSURE)/clock
	if $(call clock_session,ss_100C_1v60,slow,1.0,$(CLOCK_SKEW_MAX),) > $(CLOSURE)/clock/bad.log 2>&1; then \
	    echo "clock-check-bad: the check passed a 1.0 ns insertion limit"; exit 1; fi
	grep "FAIL insertion" $(CLOSURE)/clock/bad.log

# layer RC table, fitted at the slow corner
LAYER_RC_TABLE ?= flow/sky130hd/layer_rc.tcl

layer-rc-fit: $(CLOSURE_STAMP) $(CLOSURE)/spef/slow.spef
	$(CLOSURE_ENV) $(PYTHON) scripts/fit_layer_rc.py --pnr "$(PNR_RUN)" --tech $(TECH_DIR)/tech.json \
	    --odb $(CLOSURE_LAYOUT)/final.odb --def $(CLOSURE_LAYOUT)/final.def --spef $(CLOSURE)/spef/slow.spef \
	    --run $(CLOSURE_RUN) --work $(CLOSURE)/layer_rc_fit --out $(LAYER_RC_TABLE)

LAYER_RC_CHECK = $(CLOSURE_ENV) $(PYTHON) scripts/check_layer_rc.py --pnr "$(PNR_RUN)" --odb $(CLOSURE_LAYOUT)/final.odb \
	--spef $(CLOSURE)/spef/slow.spef --sdc $(SDC_FUNC) --table $(LAYER_RC_TABLE)

layer-rc-check: $(CLOSURE_STAMP) $(CLOSURE)/spef/slow.spef
	$(LAYER_RC_CHECK) --work $(CLOSURE)/layer_rc_check

# passes only if the check fails the table scaled by 1.2
layer-rc-check-bad: $(CLOSURE_STAMP) $(CLOSURE)/spef/slow.spef
	if $(LAYER_RC_CHECK) --scale 1.2 --work $(CLOSURE)/layer_rc_check_bad > $(CLOSURE)/layer_rc_check_bad.log 2>&1; then \
	    echo "layer-rc-check-bad: the check passed a table scaled by 1.2"; exit 1; fi
	cat $(CLOSURE)/layer_rc_check_bad.log
	grep -q "FAIL worst error\|FAIL median error" $(CLOSURE)/layer_rc_check_bad.log

# stage margins: one row a full run, then the last three runs against the guard bands
STAGE_RECORD ?= runs/stage_wns.csv

stage-record: $(CLOSURE_STAMP) $(CLOSURE)/spef/slow.spef $(CLOSURE)/spef/fast.spef
	mkdir -p $(CLOSURE)/logs
	rm -f $(CLOSURE)/reports/routed.txt
	$(CLOSURE_ENV) LAYOUT_ODB=$(abspath $(CLOSURE_LAYOUT)/final.odb) SPEF_SLOW=$(abspath $(CLOSURE))/spef/slow.spef \
	    SPEF_FAST=$(abspath $(CLOSURE))/spef/fast.spef ROUTED_DIR=$(abspath $(CLOSURE)) \
	    $(PNR_RUN) scripts/stage_wns.tcl > $(CLOSURE)/logs/stage_wns.log 2>&1 || { tail -20 $(CLOSURE)/logs/stage_wns.log; exit 1; }
	$(PYTHON) scripts/check_margins.py record --reports $(CLOSURE_LAYOUT)/reports --layout $(CLOSURE_LAYOUT)/final.def \
	    --routed $(CLOSURE)/reports/routed.txt --settings flow/sky130hd/settings.tcl flow/settings.tcl --record $(STAGE_RECORD) --run $(CLOSURE_RUN)

# each stage's worst setup paths beside the same paths at the other stages, with clock arrivals and local skew
.PHONY: stage-paths
stage-paths: $(CLOSURE_STAMP) $(CLOSURE)/spef/slow.spef
	$(CLOSURE_ENV) $(PYTHON) scripts/stage_paths.py --pnr "$(PNR_RUN)" --run $(OUT) --odb $(CLOSURE_LAYOUT)/final.odb \
	    --spef $(CLOSURE)/spef/slow.spef --work $(CLOSURE)/stage_paths --name $(CLOSURE_RUN)

margins-check:
	$(PYTHON) scripts/check_margins.py check --record $(STAGE_RECORD)

# passes only if the check fails a record of the first run alone
margins-check-bad:
	mkdir -p $(CLOSURE)
	test -f $(STAGE_RECORD)
	head -n 3 $(STAGE_RECORD) > $(CLOSURE)/stage_wns_short.csv
	if $(PYTHON) scripts/check_margins.py check --record $(CLOSURE)/stage_wns_short.csv > $(CLOSURE)/margins_bad.log; then \
	    echo "margins-check-bad: the check passed a record of one run"; exit 1; fi
	cat $(CLOSURE)/margins_bad.log

# spare groups: kinds, area, share of the synthesized cells, ties, and each register's distance to the nearest group
SPARE_REACH ?= 200
SPARES_CHECK = $(PYTHON) scripts/check_spares.py --tech $(TECH_DIR)/tech.json --synth-cells $(OUT)/synth_cells.txt \
	--reach $(SPARE_REACH)
# the spare cells that an ECO takes, one name a line (eco/spares_used.txt on the ECO's layout)
SPARES_USED ?=

.PHONY: spares-check spares-check-bad spares-check-used
spares-check: $(CLOSURE_STAMP)
	mkdir -p $(CLOSURE)/spares
	$(SPARES_CHECK) --def $(CLOSURE_LAYOUT)/final.def $(if $(wildcard $(SPARES_USED)),--used $(SPARES_USED)) \
	    --groups-csv $(CLOSURE)/spares/groups.csv -o $(CLOSURE)/spares/spares.txt

# the leaf buffers of clk_core with the clock gate above each, for an ECO that clocks a spare flop
.PHONY: clock-leaves
clock-leaves: $(CLOSURE_STAMP)
	mkdir -p $(CLOSURE)/clock
	$(PYTHON) scripts/clock_leaves.py $(CLOSURE_LAYOUT)/final.def -o $(CLOSURE)/clock/leaves.csv

# passes only if the check fails a spare wired into the logic without a used
# list, passes it with one, and fails a used list that names a spare still tied
spares-check-used: $(CLOSURE_STAMP)
	mkdir -p $(CLOSURE)/spares
	$(PYTHON) scripts/use_spare.py $(CLOSURE_LAYOUT)/final.def --spare spare_0_nand2_1_0 --signal rst_core_n \
	    -o $(CLOSURE)/spares/used.def
	echo spare_0_nand2_1_0 > $(CLOSURE)/spares/used_list.txt
	echo spare_0_nand2_1_1 > $(CLOSURE)/spares/used_wrong.txt
	if $(SPARES_CHECK) --def $(CLOSURE)/spares/used.def -o $(CLOSURE)/spares/used_unlisted.txt > $(CLOSURE)/spares/used_unlisted.log; then \
	    echo "spares-check-used: the check passed a spare wired in without a used list"; exit 1; fi
	grep "FAIL .*not tied" $(CLOSURE)/spares/used_unlisted.log
	$(SPARES_CHECK) --def $(CLOSURE)/spares/used.def --used $(CLOSURE)/spares/used_list.txt -o $(CLOSURE)/spares/used_listed.txt \
	    > $(CLOSURE)/spares/used_listed.log || { cat $(CLOSURE)/spares/used_listed.log; exit 1; }
	grep "spares used by ECOs" $(CLOSURE)/spares/used_listed.log
	if $(SPARES_CHECK) --def $(CLOSURE)/spares/used.def --used $(CLOSURE)/spares/used_wrong.txt -o $(CLOSURE)/spares/used_wrong_report.txt \
	    > $(CLOSURE)/spares/used_wrong.log; then \
	    echo "spares-check-used: the check passed a used list that names a spare still tied"; exit 1; fi
	grep "FAIL .*still tied" $(CLOSURE)/spares/used_wrong.log

# passes only if the check fails the layout without the groups of the west third of the die
spares-check-bad: $(CLOSURE_STAMP)
	mkdir -p $(CLOSURE)/spares
	$(PYTHON) scripts/drop_spares.py $(CLOSURE_LAYOUT)/final.def --cut 1050 -o $(CLOSURE)/spares/west_removed.def
	if $(SPARES_CHECK) --def $(CLOSURE)/spares/west_removed.def -o $(CLOSURE)/spares/bad.txt > $(CLOSURE)/spares/bad.log; then \
	    echo "spares-check-bad: the check passed a layout without the west third's groups"; exit 1; fi
	grep "FAIL register" $(CLOSURE)/spares/bad.log

# extraction of the routed and final layouts at the slow corner, by the
# layout tool's own extractor, which the flow used up to release 1.5, and by
# OpenROAD's, which sign-off uses, each with the kit's cut resistance and
# without; each against sign-off's parasitics of the same final layout
# (SIGNOFF_SPEF, from a sign-off run), net by net, and the slew at
# EXTRACTION_PROBE_PINS on each
EXTRACTION_PROBE      ?= $(BUILD)/extraction_probe
EXTRACTION_PROBE_PINS ?= clk_core_top_4_0_1_1_3_2/A
SIGNOFF_SPEF          ?= $(BUILD)/signoff/bva/parasitics/ss_100C_1v60.spef
EXTRACTION_PROBE_CASES := 6_route:layout:none final:layout:none final:layout:nominal final:openrcx:none final:openrcx:nominal

.PHONY: extraction-probe
extraction-probe:
	@test -f $(SIGNOFF_SPEF) || { echo "extraction-probe: no sign-off parasitics at $(SIGNOFF_SPEF)"; exit 1; }
	mkdir -p $(EXTRACTION_PROBE)
	cp $(SIGNOFF_SPEF) $(EXTRACTION_PROBE)/signoff.spef
	for case in $(EXTRACTION_PROBE_CASES); do \
	    IFS=: read db tool cuts <<< "$$case"; name=$${db}_$${tool}_$$cuts; \
	    run="$(RCX_RUN)"; [ $$tool = layout ] && run="$(PNR_RUN)"; \
	    $(FLOW_ENV) LAYOUT_DEF=$(abspath $(OUT))/$$db.def PROBE_CUTS=$$cuts SPEF=$(abspath $(EXTRACTION_PROBE))/$$name.spef \
	        $$run scripts/extraction_probe.tcl > $(EXTRACTION_PROBE)/$$name.log 2>&1 || { tail -20 $(EXTRACTION_PROBE)/$$name.log; exit 1; }; \
	done
	for name in signoff $(foreach case,$(EXTRACTION_PROBE_CASES),$(subst :,_,$(case))); do \
	    $(FLOW_ENV) FLOW_DIR=$(abspath flow) PROBE_PINS="$(EXTRACTION_PROBE_PINS)" PROBE_ODB=$(abspath $(OUT))/final.odb \
	        PROBE_SPEF=$(abspath $(EXTRACTION_PROBE))/$$name.spef PROBE_REPORT=$(abspath $(EXTRACTION_PROBE))/$$name.slew \
	        $(PNR_RUN) scripts/extraction_probe_slew.tcl > $(EXTRACTION_PROBE)/$$name.slew.log 2>&1 \
	        || { tail -20 $(EXTRACTION_PROBE)/$$name.slew.log; exit 1; }; \
	done
	for case in $(EXTRACTION_PROBE_CASES); do name=$$(echo $$case | tr : _); \
	    $(PYTHON) scripts/spef_compare.py $(EXTRACTION_PROBE)/signoff.spef $(EXTRACTION_PROBE)/$$name.spef --label sign-off $$name \
	        --nets $$(grep -v '^#' $(EXTRACTION_PROBE)/signoff.slew | cut -d' ' -f3 | sort -u) \
	        -o $(EXTRACTION_PROBE)/$$name.compare.txt > /dev/null; \
	done
	grep -H . $(EXTRACTION_PROBE)/*.slew | grep -v ':#'
	head -5 $(EXTRACTION_PROBE)/*.compare.txt

# every extraction of the flow and its checks through the one procedure that sets cut resistance
.PHONY: extraction-check extraction-check-bad
extraction-check:
	$(PYTHON) scripts/check_extraction_calls.py flow scripts

# passes only if the check fails a stage script that extracts by itself, and
# the flow's extraction session run in the layout tool
extraction-check-bad:
	rm -rf $(BUILD)/extraction_check_bad && mkdir -p $(BUILD)/extraction_check_bad
	cp -r flow scripts $(BUILD)/extraction_check_bad/
	printf 'extract_parasitics -ext_model_file $$::rcx_rules(slow)\n' >> $(BUILD)/extraction_check_bad/flow/drt.tcl
	if $(PYTHON) scripts/check_extraction_calls.py $(BUILD)/extraction_check_bad/flow $(BUILD)/extraction_check_bad/scripts \
	    --procedure $(BUILD)/extraction_check_bad/flow/sky130hd/extract.tcl > $(BUILD)/extraction_check_bad/check.log; then \
	    echo "extraction-check-bad: the check passed a stage that extracts by itself"; exit 1; fi
	grep "FAIL .*drt.tcl" $(BUILD)/extraction_check_bad/check.log
	cp flow/flow.mk $(BUILD)/extraction_check_bad/flow/flow.mk
	sed -i 's/$$(RCX_RUN) flow\/extract.tcl/$$(PNR_RUN) flow\/extract.tcl/' $(BUILD)/extraction_check_bad/flow/flow.mk
	if $(PYTHON) scripts/check_extraction_calls.py $(BUILD)/extraction_check_bad/flow $(BUILD)/extraction_check_bad/scripts \
	    --procedure $(BUILD)/extraction_check_bad/flow/sky130hd/extract.tcl > $(BUILD)/extraction_check_bad/check_tool.log; then \
	    echo "extraction-check-bad: the check passed an extraction session in the layout tool"; exit 1; fi
	grep "FAIL .*flow.mk.*PNR_RUN" $(BUILD)/extraction_check_bad/check_tool.log

# the hand-off SPEF of every corner against sign-off's parasitics of the same
# final layout, net by net (run after sign-off, which writes them)
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/bva/parasitics
.PHONY: views-spef-signoff
views-spef-signoff:
	mkdir -p $(CLOSURE)/views_spef
	status=0; for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    test -f $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "views-spef-signoff: no sign-off parasitics for $$corner"; status=1; continue; }; \
	    $(PYTHON) scripts/spef_compare.py $(SIGNOFF_PARASITICS)/$$corner.spef $(OUT)/views/$(DESIGN)_$$corner.spef \
	        --label sign-off hand-off --tolerance 1e-6 -o $(CLOSURE)/views_spef/$$corner.txt > /dev/null || status=1; \
	    head -5 $(CLOSURE)/views_spef/$$corner.txt; grep "^PASS\|^FAIL" $(CLOSURE)/views_spef/$$corner.txt; \
	done; exit $$status

# the hand-off Liberty of each corner against an earlier release's (OLD_VIEWS,
# a folder that holds its bva_<corner>.lib files), class by class of arc
.PHONY: views-compare
views-compare:
	@test -n "$(OLD_VIEWS)" || { echo "views-compare: set OLD_VIEWS to a folder of an earlier release's Liberty views"; exit 1; }
	mkdir -p $(CLOSURE)/views_compare
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    $(PYTHON) scripts/liberty_compare.py $(OLD_VIEWS)/$(DESIGN)_$$corner.lib $(OUT)/views/$(DESIGN)_$$corner.lib \
	        --label $$corner > $(CLOSURE)/views_compare/$$corner.txt || exit 1; \
	    cat $(CLOSURE)/views_compare/$$corner.txt; \
	done

# cells of both clock trees against the technology set-up's clock-cell list
CLOCK_CELLS_RUN = $(PYTHON) scripts/check_clock_cells.py --tech $(TECH_DIR)/tech.json --clock clk_core --clock clk_link
CLOCK_CELLS_BAD := $(CLOSURE)/clock_cells_bad

.PHONY: clock-cells-check clock-cells-bad

clock-cells-check: $(CLOSURE_STAMP) scripts/check_clock_cells.py
	$(CLOCK_CELLS_RUN) --def $(CLOSURE_LAYOUT)/final.def

# the first leaf buffer of clk_core made a clkdlybuf4s18_1, which the list excludes
CLOCK_CELLS_VICTIM := clk_core_leaf_0_0
clock-cells-bad: $(CLOSURE_STAMP) scripts/check_clock_cells.py
	mkdir -p $(CLOCK_CELLS_BAD)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$2 == "$(CLOCK_CELLS_VICTIM)" { sub($$3, "sky130_fd_sc_hd__clkdlybuf4s18_1"); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(CLOSURE_LAYOUT)/final.def > $(CLOCK_CELLS_BAD)/final.def \
	    || { echo "clock-cells-bad: no $(CLOCK_CELLS_VICTIM) in the layout"; exit 1; }
	@if $(CLOCK_CELLS_RUN) --def $(CLOCK_CELLS_BAD)/final.def > $(CLOCK_CELLS_BAD)/check.log 2>&1; then \
	  cat $(CLOCK_CELLS_BAD)/check.log; echo "clock-cells-bad: FAIL, an excluded cell on the tree passed"; exit 1; \
	else \
	  grep "excluded\|FAIL" $(CLOCK_CELLS_BAD)/check.log; echo "clock-cells-bad: the check fails as it must"; \
	fi

# registers in the strips beyond the SRAM rows: the first scan register of the
# final layout moved into the south strip must fail the floorplan check
STRIPS_BAD := $(CLOSURE)/floorplan_strips_bad

.PHONY: floorplan-strips-bad

floorplan-strips-bad: $(CLOSURE_STAMP) scripts/check_floorplan.py
	mkdir -p $(STRIPS_BAD)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && $$1 == "-" && $$3 ~ /__sdfxtp_/ && match($$0, /\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/) { \
	        split(substr($$0, RSTART, RLENGTH), place, " "); \
	        $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " place[4] " 5440 )" substr($$0, RSTART + RLENGTH); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(CLOSURE_LAYOUT)/final.def > $(STRIPS_BAD)/final.def \
	    || { echo "floorplan-strips-bad: no placed scan register in the layout"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py $(STRIPS_BAD)/final.def > $(STRIPS_BAD)/check.log 2>&1; then \
	  cat $(STRIPS_BAD)/check.log; echo "floorplan-strips-bad: FAIL, a register in the strip passed"; exit 1; \
	else \
	  grep "FAIL" $(STRIPS_BAD)/check.log; echo "floorplan-strips-bad: the check fails as it must"; \
	fi
