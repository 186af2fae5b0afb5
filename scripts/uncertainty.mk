# clock uncertainty that the timer applies at the SRAM ports and on each clock's worst path,
# in every mode and corner as sign-off's sessions read the constraints, against the
# specification's least (scripts/check_uncertainty.tcl and .py)

UNC_DIR     := $(BUILD)/uncertainty
UNC_DEF     ?= $(OUT)/final.def
UNC_LIMITS  := signoff/bva.limits.toml
UNC_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
UNC_MACROS  := 9
# OpenROAD, the timer that sign-off runs: the layout tool's keeps a clock's setup uncertainty at a
# pin that has -hold alone, where OpenROAD applies none, so it cannot show that case
UNC_RUN     ?= openroad -exit -no_init

.PHONY: uncertainty-check uncertainty-check-bad

# $(1) folder, $(2) functional constraints, $(3) scan shift constraints
define unc_rows
	@test -f $(UNC_DEF) || { echo "uncertainty check: no layout $(UNC_DEF) (UNC_DEF)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	@for mode in func scan_shift; do \
	  if [ $$mode = func ]; then sdc=$(abspath $(2)); else sdc=$(abspath $(3)); fi; \
	  for corner in $(UNC_CORNERS); do \
	    TECH_DIR=$(abspath $(TECH_DIR)) LAYOUT_DEF=$(abspath $(UNC_DEF)) SDC=$$sdc MODE=$$mode CORNER=$$corner \
	      ROWS_TSV=$(abspath $(1))/$$mode.$$corner.tsv $(UNC_RUN) scripts/check_uncertainty.tcl \
	      > $(1)/$$mode.$$corner.log 2>&1 \
	      || { tail -20 $(1)/$$mode.$$corner.log; echo "uncertainty check: the $$mode session at $$corner stopped"; exit 1; }; \
	  done; \
	done
endef

UNC_JUDGE = $(PYTHON) scripts/check_uncertainty.py --limits $(UNC_LIMITS) --modes func scan_shift \
	--corners $(UNC_CORNERS) --macros $(UNC_MACROS) --clocks clk_core clk_link

uncertainty-check: $(TECH_DIR)/tech.json scripts/check_uncertainty.tcl scripts/check_uncertainty.py
	$(call unc_rows,$(UNC_DIR)/good,$(SDC_FUNC),$(SDC_SCAN))
	$(UNC_JUDGE) --rows $(UNC_DIR)/good/*.tsv

# both constraint files with the macros' clock pins given -hold alone at the fast corner: the
# setup checks into the macros then carry no uncertainty, and the check must fail on those rows alone
uncertainty-check-bad: $(TECH_DIR)/tech.json scripts/check_uncertainty.tcl scripts/check_uncertainty.py
	rm -rf $(UNC_DIR)/bad_sdc && mkdir -p $(UNC_DIR)/bad_sdc
	@for sdc in $(SDC_FUNC) $(SDC_SCAN); do \
	  awk '/^ *set_clock_uncertainty -setup .*sram_master/ { n++; next } { print } END { exit n != 1 }' \
	    $$sdc > $(UNC_DIR)/bad_sdc/$$(basename $$sdc) \
	    || { echo "uncertainty check: $$sdc has no single setup uncertainty on the macros' clock pins to drop"; exit 1; }; \
	done
	$(call unc_rows,$(UNC_DIR)/bad,$(UNC_DIR)/bad_sdc/$(notdir $(SDC_FUNC)),$(UNC_DIR)/bad_sdc/$(notdir $(SDC_SCAN)))
	@if $(UNC_JUDGE) --rows $(UNC_DIR)/bad/*.tsv > $(UNC_DIR)/bad/judge.log 2>&1; then \
	  cat $(UNC_DIR)/bad/judge.log; echo "uncertainty check: the -hold-alone constraints passed"; exit 1; fi
	@grep ': FAIL' $(UNC_DIR)/bad/judge.log | grep -v '^uncertainty check: FAIL ([0-9]* failures' > $(UNC_DIR)/bad/fail.txt || true
	@test -s $(UNC_DIR)/bad/fail.txt && ! grep -Ev ' ff_n40C_1v95 macro .*/addr[01] setup: 0\.0000 ns|ff_n40C_1v95 SRAM ports setup on clk_core: least applied 0\.0000 ns' $(UNC_DIR)/bad/fail.txt \
	  || { cat $(UNC_DIR)/bad/judge.log; echo "uncertainty check: the bad case failed, but not only for its reason"; exit 1; }
	@echo "uncertainty check: the -hold-alone constraints fail on $$(grep -c ' macro ' $(UNC_DIR)/bad/fail.txt) SRAM setup rows at ff_n40C_1v95 and on nothing else"
