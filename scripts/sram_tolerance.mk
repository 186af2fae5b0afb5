# the block's tolerance to a slower or faster SRAM macro, measured on the sign-off command's own sessions
#
# sram-tolerance      per group of macros, mode and corner: the scale of the view's read delay and of its
#                     setup and hold constraints at which the group's paths reach zero slack, on the sessions
#                     of SIGNOFF_OUT; writes build/sram/tolerance_LABEL.rst and .csv
# sram-tolerance-bad  the measurement on a copy of SIGNOFF_OUT without its SPEF, and with a group naming no
#                     instance; passes only if both fail, for those reasons
# sram-arc-compare    the SRAM read arcs on each group's worst paths, in sign-off's sessions and in the flow's
#                     session (flow/sky130hd/load.tcl); fails if they differ by more than 1 ps

SIGNOFF_OUT          ?= $(BUILD)/signoff/bva
TOLERANCE_DIR        := $(BUILD)/sram
TOLERANCE_WORK       := $(BUILD)/sram_tolerance_work
TOLERANCE_THREADS    ?= 4
# the first 12 hex digits of the sha256 of the layout that sign-off exported
TOLERANCE_LABEL      ?= $(shell test -f $(SIGNOFF_OUT)/layout/final.def && sha256sum $(SIGNOFF_OUT)/layout/final.def | cut -c1-12)
TOLERANCE_STA_RUN    ?= openroad -exit -no_init
TOLERANCE_RUN = $(PYTHON) scripts/sram_tolerance.py --out-dir $(TOLERANCE_DIR) --run "$(TOLERANCE_STA_RUN)" \
	--threads $(TOLERANCE_THREADS)

.PHONY: sram-tolerance sram-tolerance-bad sram-arc-compare

sram-tolerance:
	@test -n "$(TOLERANCE_LABEL)" || { echo "sram tolerance: no $(SIGNOFF_OUT)/layout/final.def (SIGNOFF_OUT)"; exit 1; }
	$(TOLERANCE_RUN) --signoff-out $(SIGNOFF_OUT) --label $(TOLERANCE_LABEL) --work $(TOLERANCE_WORK)/$(TOLERANCE_LABEL)

# A copy of the sign-off folder whose parasitics lack the SPEF files, then the real folder with a group of one
# instance that the database lacks; each run must fail, and for that reason.
TOLERANCE_BAD := $(TOLERANCE_WORK)/bad
sram-tolerance-bad:
	@test -d $(SIGNOFF_OUT)/timing -a -d $(SIGNOFF_OUT)/parasitics || { echo "sram tolerance: no sign-off folder $(SIGNOFF_OUT)"; exit 1; }
	rm -rf $(TOLERANCE_BAD) && mkdir -p $(TOLERANCE_BAD)/signoff/parasitics
	for entry in layout timing report.json; do ln -s $(abspath $(SIGNOFF_OUT))/$$entry $(TOLERANCE_BAD)/signoff/$$entry; done
	for file in $(SIGNOFF_OUT)/parasitics/*; do case $$file in *.spef) ;; *) ln -s $(abspath $$file) $(TOLERANCE_BAD)/signoff/parasitics/;; esac; done
	@if $(TOLERANCE_RUN) --signoff-out $(TOLERANCE_BAD)/signoff --label bad --out-dir $(TOLERANCE_BAD)/out \
	        --work $(TOLERANCE_BAD)/work > $(TOLERANCE_BAD)/no_spef.log 2>&1; then \
	    cat $(TOLERANCE_BAD)/no_spef.log; echo "sram tolerance: the measurement ran without the SPEF"; exit 1; fi
	@grep -E "FAIL .*\.spef is missing" $(TOLERANCE_BAD)/no_spef.log \
	    || { cat $(TOLERANCE_BAD)/no_spef.log; echo "sram tolerance: it failed, but not on the missing SPEF"; exit 1; }
	@if $(TOLERANCE_RUN) --signoff-out $(SIGNOFF_OUT) --label bad --out-dir $(TOLERANCE_BAD)/out \
	        --work $(TOLERANCE_BAD)/work --session func/ss_100C_1v60 --group tile=g_tile[0].u_tile_ram.u_macro \
	        --group bogus=u_bogus_ram.u_macro > $(TOLERANCE_BAD)/bogus_group.log 2>&1; then \
	    cat $(TOLERANCE_BAD)/bogus_group.log; echo "sram tolerance: the measurement ran with a group of no instance"; exit 1; fi
	@grep -E "FAIL .*group bogus: no instance u_bogus_ram.u_macro" $(TOLERANCE_BAD)/bogus_group.log \
	    || { cat $(TOLERANCE_BAD)/bogus_group.log; echo "sram tolerance: it failed, but not on the bogus group"; exit 1; }
	@test ! -e $(TOLERANCE_BAD)/out/tolerance_bad.rst || { echo "sram tolerance: a failed measurement wrote its RST"; exit 1; }
	@echo "sram tolerance: fails without the SPEF and on a group of no instance, as it should"

# the SRAM read arcs of each group's worst setup path at ss and worst hold path at ff (func mode), in sign-off's
# sessions (two at a time) and then in the flow's session, which reads its views through ARC_FLOW_LOAD
ARC_WORK      := $(TOLERANCE_WORK)/arcs
ARC_FLOW_LOAD ?= flow/sky130hd/load.tcl
ARC_GROUPS    := tile {g_tile[0].u_tile_ram.u_macro g_tile[1].u_tile_ram.u_macro g_tile[2].u_tile_ram.u_macro \
	g_tile[3].u_tile_ram.u_macro} vote {u_accum.u_vote_ram0.u_macro u_accum.u_vote_ram1.u_macro \
	u_accum.u_vote_ram2.u_macro u_accum.u_vote_ram3.u_macro} edge {u_edge_ram.u_macro}
ARC_CORNERS   := ss_100C_1v60 ff_n40C_1v95

sram-arc-compare:
	@test -f $(SIGNOFF_OUT)/layout/final.odb || { echo "sram arc compare: no $(SIGNOFF_OUT)/layout/final.odb (SIGNOFF_OUT)"; exit 1; }
	@test -f $(TECH_DIR)/tech.tcl || { echo "sram arc compare: no $(TECH_DIR)/tech.tcl (make tech)"; exit 1; }
	rm -rf $(ARC_WORK) && mkdir -p $(ARC_WORK)
	@for corner in $(ARC_CORNERS); do \
	    ARC_ROLE=signoff ARC_THREADS=2 ARC_STA_TCL=$(abspath $(SIGNOFF_OUT))/timing/func/$$corner/sta.tcl \
	    ARC_SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) ARC_GROUPS='$(ARC_GROUPS)' ARC_TSV=$(abspath $(ARC_WORK))/$$corner.tsv \
	        $(TOLERANCE_STA_RUN) scripts/sram_arc_compare.tcl > $(ARC_WORK)/signoff_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(ARC_CORNERS); do grep "^sram arc compare" $(ARC_WORK)/signoff_$$corner.log || true; done; \
	if [ $$status != 0 ]; then for corner in $(ARC_CORNERS); do grep -h "FAIL" $(ARC_WORK)/signoff_$$corner.log; done; \
	    echo "sram arc compare: a sign-off session failed (logs in $(ARC_WORK))"; exit 1; fi
	ARC_ROLE=flow ARC_THREADS=4 ARC_FLOW_LOAD=$(abspath $(ARC_FLOW_LOAD)) TECH_DIR=$(abspath $(TECH_DIR)) \
	    ARC_ODB=$(abspath $(SIGNOFF_OUT))/layout/final.odb ARC_SDC=$(abspath $(SDC_FUNC)) \
	    ARC_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/ss_100C_1v60.spef \
	    ARC_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/ff_n40C_1v95.spef \
	    ARC_IN="$(foreach corner,$(ARC_CORNERS),$(abspath $(ARC_WORK))/$(corner).tsv)" \
	    $(TOLERANCE_STA_RUN) scripts/sram_arc_compare.tcl > $(ARC_WORK)/flow.log 2>&1 \
	    || { grep "^sram arc compare" $(ARC_WORK)/flow.log || tail -20 $(ARC_WORK)/flow.log; exit 1; }
	@grep "^sram arc compare" $(ARC_WORK)/flow.log
