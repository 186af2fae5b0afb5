# scan shift simulation of the stitched netlist and of the test patterns; SCAN_SIM and PATTERN_SIM come from tools/equivalence.mk

SCAN_NETLIST ?= $(OUT)/ci/placed.v
SCAN_CHAINS  ?= $(OUT)/scan_chains.json
SCAN_WORK    := $(BUILD)/dft/scan_sim
SCAN_BROKEN  ?= 3

.PHONY: scan-sim scan-sim-broken

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(if $(SCAN_SIM),,$(error SCAN_SIM names no simulator command))
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(SCAN_WORK)/shift --simulator "$(SCAN_SIM)"

# one link of chain SCAN_BROKEN tied low in a copy: passes only if that chain alone fails
scan-sim-broken: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(if $(SCAN_SIM),,$(error SCAN_SIM names no simulator command))
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(SCAN_WORK)/broken --simulator "$(SCAN_SIM)" --break $(SCAN_BROKEN)

# scan test patterns simulated on the routed netlist, in THREADS slices side by side
PATTERNS         ?= $(BUILD)/atpg/bva.pat
PATTERN_NETLIST  ?= $(OUT)/views/bva.v
PATTERN_WORK     := $(BUILD)/dft/patterns
PATTERN_FLIP     ?= 0:3:0
# the first capture detection that the generator claims: SITE:VALUE PATTERN
PATTERN_CLAIM    = $(shell awk '$$3 == "detected" && $$4 > 0 {print $$1 ":" $$2, $$4; exit}' $(dir $(PATTERNS))faults.txt)
PATTERN_FAULT    ?= $(word 1,$(PATTERN_CLAIM))
PATTERN_FAULT_ON ?= $(word 2,$(PATTERN_CLAIM))
PATTERN_OPTIONS  ?=
PATTERN_RUN       = $(PYTHON) scripts/atpg/pattern_sim.py --netlist $(PATTERN_NETLIST) --chains $(SCAN_CHAINS) \
                    --patterns $(PATTERNS) --simulator "$(PATTERN_SIM)"

.PHONY: scan-patterns scan-patterns-bad

scan-patterns: $(PATTERNS) $(PATTERN_NETLIST) $(SCAN_CHAINS)
	$(if $(PATTERN_SIM),,$(error PATTERN_SIM names no simulator command))
	$(PATTERN_RUN) --work $(PATTERN_WORK)/all --jobs $(THREADS) $(PATTERN_OPTIONS)

# one expected bit inverted, then one stuck-at fault in a copy of the netlist:
# passes only if each of the two runs fails
scan-patterns-bad: $(PATTERNS) $(PATTERN_NETLIST) $(SCAN_CHAINS)
	$(if $(PATTERN_SIM),,$(error PATTERN_SIM names no simulator command))
	$(if $(PATTERN_FAULT_ON),,$(error no capture detection in $(dir $(PATTERNS))faults.txt))
	$(PATTERN_RUN) --work $(PATTERN_WORK)/flip --flip $(PATTERN_FLIP) \
	    --first $(firstword $(subst :, ,$(PATTERN_FLIP))) --count 1
	$(PATTERN_RUN) --work $(PATTERN_WORK)/fault --fault '$(PATTERN_FAULT)' --only $(PATTERN_FAULT_ON)
	@echo "scan-patterns-bad: the inverted bit and the fault at $(PATTERN_FAULT) both failed the patterns"

# timing of the test's own paths on the hand-off views at the slow and the fast corner:
# scan_in, the reset bypass in the scan_shift mode, and scan_en's delay
TEST_TIMING := $(BUILD)/test_timing/report.txt
TEST_TIMING_FAST := $(BUILD)/test_timing/report_fast.txt
SRAM_KIT_VIEW := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
.PHONY: scan-test-timing
scan-test-timing: $(OUT)/views/bva.v $(TECH_DIR)/tech.json
	mkdir -p $(dir $(TEST_TIMING))
	CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIB_MAX=$(TECH_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib SRAM_LIB_MIN=$(SRAM_KIT_VIEW) \
	NETLIST=$(OUT)/views/bva.v SPEF=$(OUT)/views/bva_ss_100C_1v60.spef SDC=$(OUT)/views/bva_scan_shift.sdc \
	    sta -exit -no_init scripts/scan_test_timing.tcl > $(TEST_TIMING) 2>&1
	CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	SRAM_LIB_MAX=$(SRAM_KIT_VIEW) SRAM_LIB_MIN=$(TECH_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib \
	NETLIST=$(OUT)/views/bva.v SPEF=$(OUT)/views/bva_ff_n40C_1v95.spef SDC=$(OUT)/views/bva_scan_shift.sdc \
	    sta -exit -no_init scripts/scan_test_timing.tcl > $(TEST_TIMING_FAST) 2>&1
	@for report in $(TEST_TIMING) $(TEST_TIMING_FAST); do \
	    for section in "scan_in, setup" "scan_in, hold" "resets, bounded" "scan_en, delay from the port"; do \
	        sed -n "/== $$section/,/^==/p" $$report | grep -q -E "slack|unconstrained|MET|VIOLATED" \
	            || { echo "scan-test-timing: no path under '$$section' in $$report"; exit 1; }; \
	    done; \
	done
	@sed -n "/== scan_in, hold/,/^==/p" $(TEST_TIMING_FAST) | grep -E "VIOLATED|MET" | head -3
	@grep -A3 "== resets, bounded" $(TEST_TIMING) | head -3; grep "slack (" $(TEST_TIMING) | head -2
