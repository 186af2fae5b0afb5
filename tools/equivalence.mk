# equivalence checking (eqcheck against a gatesyn reference) and the scan shift simulator

PDK_ROOT         ?= /opt/pdk
EQCHECK          ?= eqcheck
EQCHECK_REF      ?= gatesyn ref
EQUIV_THREADS    ?= $(THREADS)
EQUIV_BUDGET     ?= 1200
EQUIV_GOLDEN_X   ?= free
EQUIV_DIR        := $(BUILD)/dft/equiv
EQUIV_CI_NETLIST ?= $(OUT)/ci/placed.v
EQUIV_LIBERTY    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# four-state simulation of the stitched netlist; scripts/scan_shift_sim.py adds the file list
SCAN_SIM         ?= poppy sim -nospecify --top scan_shift_tb
# the same for the scan test patterns; scripts/atpg/pattern_sim.py adds the file list
PATTERN_SIM      ?= poppy sim -nospecify --top scan_pattern_tb

# $(call equiv_run,NAME,NETLIST,JOB TEMPLATE,REMOVED PORTS,PREPARE OPTIONS,EXPECTED EXIT)
# eqcheck refuses paths through build/'s link and inputs in its own folder,
# so it runs in the real folder with the inputs in in/
define equiv_run
	work=$$(realpath -m $(EQUIV_DIR)/$(1)); \
	rm -rf $$work; mkdir -p $$work/in; \
	$(EQCHECK_REF) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(4)) \
	    -o $$work/in/ref.v --findings $$work/in/findings.txt $(abspath $(RTL_FILES)) > $$work/ref.log 2>&1 \
	    || { tail -20 $$work/ref.log; exit 1; }; \
	$(PYTHON) tools/eqcheck/prepare.py --template tools/eqcheck/$(3) --design design.json --netlist $(2) \
	    --work $$work $(addprefix --liberty ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(4)) \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --golden-x $(EQUIV_GOLDEN_X) $(5); \
	start=$$(date +%s); \
	status=0; (cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h 'Verdict' $$work/run.log | tail -1 || tail -20 $$work/run.log; \
	echo "equiv $(1): $(2) exit $$status after $$(( $$(date +%s) - start )) s" | tee $$work/result.txt; \
	test $$status -eq $(6)
endef

.PHONY: equiv equiv-synth equiv-ci equiv-broken
.NOTPARALLEL: equiv

equiv: equiv-synth equiv-ci

equiv-synth: $(OUT)/synth.v
	$(call equiv_run,synth,$<,synth.yaml,,,0)

# scan in functional mode: scan_en and test_mode held low, scan_out compared on neither side;
# EQUIV_CI_NETLIST can name any later netlist of the layout
equiv-ci: $(EQUIV_CI_NETLIST)
	$(call equiv_run,ci,$<,placed.yaml,scan_out,,0)

# one gate of a copy changed: passes only if eqcheck finds the difference
equiv-broken: $(OUT)/synth.v
	$(call equiv_run,broken,$<,synth.yaml,,--mutate,1)

# release 1.7: the ECO's hand-off netlist against the patched RTL, scan in functional mode
.PHONY: eco-equiv equiv-eco
eco-equiv: $(BUILD)/eco/src/design.json
	$(MAKE) --no-print-directory equiv-eco \
	    RTL_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(BUILD)/eco/src/design.json'))['files']))")"

equiv-eco: $(BUILD)/eco/views/bva.v
	$(call equiv_run,eco,$<,placed.yaml,scan_out,,0)
