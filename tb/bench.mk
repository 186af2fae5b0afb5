# testbench: Verilator runs, the same runs in the simulator, and the four-state reset check

BENCH_DIR    := $(BUILD)/tb
BENCH_FILES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))" 2>/dev/null)
# bound checks that look inside the design, run by the sign-off command as an extra bench
BENCH_CHECKS := tb/bva_unit_checks.sv
BENCH_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])" 2>/dev/null)
BENCH_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_SRAM   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_BIN    := $(BENCH_DIR)/verilator/Vbva_tb

.PHONY: bench bench-sim xcheck bank-selftest bench-selftest reset-bench

bench: $(BENCH_BIN)
	bash tb/run_bench.sh $(BENCH_DIR)/verilator_runs $(BENCH_PERIOD) $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bva_tb -Mdir $(BENCH_DIR)/verilator -DFUNCTIONAL -DUNIT_DELAY= \
	  $(BENCH_CELLS) $(BENCH_SRAM) $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) >$(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/verilator.log; exit 1; }

# rst_link_n pulses between two clk_link edges, in a bench of their own; its runs are those of its
# extra bench entry in the sign-off configuration
RESET_BENCH_BIN := $(BENCH_DIR)/verilator_reset/Vbva_reset_tb
RESET_RUNS      := $(BENCH_DIR)/reset_runs.json

reset-bench: $(RESET_BENCH_BIN) $(RESET_RUNS)
	BENCH_DESIGN=$(RESET_RUNS) bash tb/run_bench.sh $(BENCH_DIR)/reset_runs $(BENCH_PERIOD) $(RESET_BENCH_BIN)

$(RESET_BENCH_BIN): $(RTL_FILES) tb/bva_reset_tb.sv tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bva_reset_tb -Mdir $(BENCH_DIR)/verilator_reset -DFUNCTIONAL -DUNIT_DELAY= \
	  $(BENCH_CELLS) $(BENCH_SRAM) $(RTL_FILES) tb/bva_reset_tb.sv >$(BENCH_DIR)/verilator_reset.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/verilator_reset.log; exit 1; }

$(RESET_RUNS): signoff/bva.toml
	@mkdir -p $(BENCH_DIR)
	$(PYTHON) -c "import json, sys, tomllib; \
	  runs = [entry['plusargs'] for entry in tomllib.load(open('signoff/bva.toml', 'rb'))['extra_bench'] \
	          if entry['top'] == 'bva_reset_tb']; \
	  sys.exit('no extra bench with top bva_reset_tb in signoff/bva.toml') if not runs else None; \
	  json.dump({'bench': {'plusargs': runs[0]}}, open('$@', 'w'), indent=2)"

# the testbench must fail on a wrong, a missing and an extra expected result
SELFTEST_DIR := $(BENCH_DIR)/selftest

bench-selftest: $(BENCH_BIN)
	$(PYTHON) tb/case_variants.py $(SELFTEST_DIR)
	@for variant in flipped missing extra; do \
	  $(BENCH_BIN) +case=../../$(SELFTEST_DIR)/$$variant +period_ns=$(BENCH_PERIOD) 2>&1 \
	    | sed -E '/^ *[0-9]+ (Reading|Writing) /d; /WARNING: Writing and reading addr0/d' >$(SELFTEST_DIR)/$$variant.log || true; \
	  if grep -q '^BENCH FAIL' $(SELFTEST_DIR)/$$variant.log; then \
	    echo "bench-selftest: $$variant fails as it must: $$(grep -m 1 '^BENCH FAIL' $(SELFTEST_DIR)/$$variant.log)"; \
	  else \
	    echo "bench-selftest: FAIL, variant $$variant passed"; exit 1; \
	  fi; \
	done

# simulator runs take their command from tools/tools.mk
$(BENCH_DIR)/sim.f: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS) $(BENCH_SRAM) $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) >$@

bench-sim: $(BENCH_DIR)/sim.f
	@test -n "$(SIM)" || { echo "SIM is not set (tools/tools.mk)"; exit 1; }
	bash tb/run_bench.sh $(BENCH_DIR)/sim_runs $(BENCH_PERIOD) $(SIM) $(SIM_TOP) bva_tb -f $(BENCH_DIR)/sim.f

# four-state run of the smoke case: no control output may be unknown once reset has acted.
# the same run on a copy of the top with rst_core_n cut from its synchronizer must report an
# unknown output, which shows that the check can fail
XCHECK_DIR := $(BENCH_DIR)/xcheck

xcheck: $(BENCH_DIR)/sim.f
	@test -n "$(SIM)" || { echo "SIM is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(PYTHON) -c "import sys; \
	  text = open('rtl/bva.sv').read(); \
	  old = 'u_core_rst_sync (\n    .clk         (clk_core),\n    .async_rst_n (rst_core_n),'; \
	  new = old.replace('(rst_core_n)', '(1\'b1)'); \
	  sys.exit('xcheck: core reset synchronizer not found in rtl/bva.sv') if text.count(old) != 1 else None; \
	  open('$(XCHECK_DIR)/bva.sv', 'w').write(text.replace(old, new))"
	sed 's|^rtl/bva.sv$$|$(XCHECK_DIR)/bva.sv|' $(BENCH_DIR)/sim.f >$(XCHECK_DIR)/broken.f
	grep -q '^$(XCHECK_DIR)/bva.sv$$' $(XCHECK_DIR)/broken.f
	$(SIM) $(SIM_TOP) bva_tb -f $(BENCH_DIR)/sim.f +case=smoke +period_ns=$(BENCH_PERIOD) 2>&1 \
	  | sed -E '/^ *[0-9]+ (Reading|Writing) /d; /WARNING: Writing and reading addr0/d' >$(XCHECK_DIR)/design.log \
	  || { tail -n 20 $(XCHECK_DIR)/design.log; echo "xcheck: FAIL on the design"; exit 1; }
	@if grep -q '^BENCH FAIL' $(XCHECK_DIR)/design.log || [ "$$(grep '^BENCH ' $(XCHECK_DIR)/design.log | tail -n 1)" != "BENCH PASS" ]; then \
	  tail -n 20 $(XCHECK_DIR)/design.log; echo "xcheck: FAIL on the design"; exit 1; fi
	-$(SIM) $(SIM_TOP) bva_tb -f $(XCHECK_DIR)/broken.f +case=smoke +period_ns=$(BENCH_PERIOD) 2>&1 \
	  | sed -E '/^ *[0-9]+ (Reading|Writing) /d; /WARNING: Writing and reading addr0/d' >$(XCHECK_DIR)/broken.log
	@if ! grep -q -E '^BENCH FAIL.*(unknown|is [xz] )' $(XCHECK_DIR)/broken.log; then \
	  tail -n 20 $(XCHECK_DIR)/broken.log; echo "xcheck: FAIL, the copy without a core reset showed no unknown output"; exit 1; fi
	@echo "xcheck: PASS (design clean, copy without a core reset reported: $$(grep -m 1 -E '^BENCH FAIL.*(unknown|is [xz] )' $(XCHECK_DIR)/broken.log))"

# the vote bank unit bench must fail on a write moved to the fifth edge and on 2-cycle scan gaps
BANK_DIR := $(BENCH_DIR)/bank_variants

bank-selftest:
	$(PYTHON) tb/bank_variants.py $(BANK_DIR)
	@for variant in late gap2; do \
	  verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module bva_vote_bank_tb \
	    -Mdir $(BANK_DIR)/$$variant -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS) $(BENCH_SRAM) $(RTL_FILES) \
	    $(BANK_DIR)/bva_vote_bank_$${variant}_tb.sv >$(BANK_DIR)/$$variant.build.log 2>&1 \
	    || { tail -n 20 $(BANK_DIR)/$$variant.build.log; exit 1; }; \
	  $(BANK_DIR)/$$variant/Vbva_vote_bank_tb 2>&1 | sed -E '/^ *[0-9]+ (Reading|Writing) /d; /WARNING: Writing and reading addr0/d' \
	    >$(BANK_DIR)/$$variant.log || true; \
	  if grep -q '^BENCH FAIL' $(BANK_DIR)/$$variant.log; then \
	    echo "bank-selftest: $$variant fails as it must: $$(grep -m 1 '^BENCH FAIL' $(BANK_DIR)/$$variant.log)"; \
	  else \
	    echo "bank-selftest: FAIL, variant $$variant passed"; exit 1; \
	  fi; \
	done
