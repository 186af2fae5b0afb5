# release 1.7 ECO: its expected results and its bench runs
#   make eco-cases            the files in eco/cases against the patched generator's (a patched copy without eco/cases)
#   make eco-cases-write      write eco/cases from the patched generator
#   make eco-bench            the locked testbench on the patched copy (build/eco/src), every run of its
#                             design description and the ECO's own case, then the check of the overflowed tiles;
#                             then the patched RTL on release 1.6's framing case, where the bench prints the
#                             overflowed tile's new result beat as its one mismatch
#   make eco-bench-unpatched  the patched expectations on release 1.6's RTL: passes only when the bench fails,
#                             and fails on the overflowed tiles alone
# needs ECO_SRC and ECO_PATCHES (scripts/eco.mk) and BENCH_FILES, BENCH_CHECKS, BENCH_CELLS, BENCH_SRAM and
# BENCH_PERIOD (tb/bench.mk)

ECO_BENCH         := $(BUILD)/eco_bench
ECO_BENCH_THREADS := $(if $(filter-out 1 2 3 4,$(THREADS)),4,$(THREADS))
ECO_BENCH_BIN     := $(ECO_BENCH)/verilator/Vbva_tb
ECO_BENCH_OLD_BIN := $(ECO_BENCH)/verilator_unpatched/Vbva_tb
ECO_BENCH_DESIGN  := $(ECO_BENCH)/design.json
ECO_BENCH_CHECKER := scripts/eco_bench_check.py
# runs of the ECO's own case, added to those of the copy's design description
ECO_BENCH_RUNS    := +case=overflow;+case=overflow +stall=1 +seed=7;+case=overflow +gaps=1 +stall=1 +seed=8

.PHONY: eco-cases eco-cases-write eco-bench eco-bench-unpatched

# a patched copy without eco/cases, and its generator's cases; a patch that no longer applies stops the build
define eco_bench_generate
	rm -rf $(ECO_BENCH)/src $(ECO_BENCH)/generated $(ECO_BENCH)/cases
	mkdir -p $(ECO_BENCH)/src/tests
	cp -r rtl model $(ECO_BENCH)/src/
	cp -r tests/cases $(ECO_BENCH)/src/tests/
	rm -rf $(ECO_BENCH)/src/model/__pycache__
	test -n "$(ECO_PATCHES)" || { echo "eco-cases: no patch in eco/"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_BENCH)/src < $$patch \
	    || { echo "eco-cases: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(ECO_BENCH)/src/model/gen_cases.py --out $(ECO_BENCH)/generated
endef

# the files in eco/cases against the generator of a patched copy without them, then the model's own tests
# (tests/model) on the patched model, with the cases laid out as make eco-source lays them out
eco-cases:
	$(eco_bench_generate)
	$(PYTHON) scripts/eco_cases.py --source $(ECO_BENCH)/src --locked tests/cases \
	  --generated $(ECO_BENCH)/generated --out $(ECO_BENCH)/cases --eco-cases eco/cases --check
	rm -rf $(ECO_BENCH)/model_tests
	mkdir -p $(ECO_BENCH)/model_tests/tests
	cp -r $(ECO_BENCH)/src/model $(ECO_BENCH)/model_tests/
	cp -r tests/model tests/cases $(ECO_BENCH)/model_tests/tests/
	cp -r eco/cases/. $(ECO_BENCH)/model_tests/tests/cases/
	rm -rf $(ECO_BENCH)/model_tests/model/__pycache__ $(ECO_BENCH)/model_tests/tests/model/__pycache__
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_BENCH)/model_tests/tests/model

eco-cases-write:
	$(eco_bench_generate)
	$(PYTHON) scripts/eco_cases.py --source $(ECO_BENCH)/src --locked tests/cases \
	  --generated $(ECO_BENCH)/generated --out $(ECO_BENCH)/cases --eco-cases eco/cases --write

# the bench's runs: the copy's plusargs, and the ECO case's, all reading the copy's cases
$(ECO_BENCH_DESIGN): $(ECO_SRC)/design.json $(ECO_BENCH_CHECKER) scripts/eco_bench.mk
	@mkdir -p $(ECO_BENCH)
	$(PYTHON) $(ECO_BENCH_CHECKER) design --design $(ECO_SRC)/design.json --source $(ECO_SRC) \
	  --runs "$(ECO_BENCH_RUNS)" -o $@

# tb/bench.mk expands the kit's models before PDK_ROOT takes its default, so in an
# environment without PDK_ROOT they are read again under the default
ECO_BENCH_MODELS = $(patsubst /sky130A/%,$(PDK_ROOT)/sky130A/%,$(BENCH_CELLS) $(BENCH_SRAM))

# the testbench as tb/bench.mk builds it, with the RTL of the patched copy, or with rtl/ for the unpatched runs
# $(1): binary, $(2): RTL files, $(3): log
eco_bench_build = verilator --binary --timing --timescale 1ns/1ps -j $(ECO_BENCH_THREADS) -Wno-fatal -Wno-lint \
  -Wno-style --top-module bva_tb -Mdir $(dir $(1)) -DFUNCTIONAL -DUNIT_DELAY= \
  $(ECO_BENCH_MODELS) $(2) $(BENCH_FILES) $(BENCH_CHECKS) >$(3) 2>&1 || { tail -n 40 $(3); exit 1; }
ECO_SRC_FILES = $$($(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_SRC)/design.json)

$(ECO_BENCH_BIN): $(ECO_SRC)/design.json $(BENCH_FILES) $(BENCH_CHECKS) design.json scripts/eco_bench.mk
	@mkdir -p $(dir $@)
	files="$(ECO_SRC_FILES)"; \
	  test -n "$$files" || { echo "eco-bench: no RTL files in $(ECO_SRC)/design.json"; exit 1; }; \
	  for file in $$files; do \
	    case $$file in $(ECO_SRC)/rtl/*) ;; *) echo "eco-bench: $$file is not in the copy"; exit 1;; esac; \
	  done; \
	  $(call eco_bench_build,$@,$$files,$(ECO_BENCH)/verilator.log)

$(ECO_BENCH_OLD_BIN): $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) design.json scripts/eco_bench.mk
	@mkdir -p $(dir $@)
	$(call eco_bench_build,$@,$(RTL_FILES),$(ECO_BENCH)/verilator_unpatched.log)

# every run must print its pass line; tb/run_bench.sh cannot name the logs of runs whose +case is a path,
# so the runs go through the checker, which judges each log as tb/run_bench.sh does
eco-bench: $(ECO_BENCH_BIN) $(ECO_BENCH_DESIGN)
	rm -rf $(ECO_BENCH)/runs
	$(PYTHON) $(ECO_BENCH_CHECKER) run --design $(ECO_BENCH_DESIGN) --binary $(ECO_BENCH_BIN) \
	  --period $(BENCH_PERIOD) --logs $(ECO_BENCH)/runs --jobs $(ECO_BENCH_THREADS)
	$(PYTHON) $(ECO_BENCH_CHECKER) patched --design $(ECO_BENCH_DESIGN) --locked tests/cases --logs $(ECO_BENCH)/runs
	rm -rf $(ECO_BENCH)/printed_runs
	$(PYTHON) $(ECO_BENCH_CHECKER) printed --design design.json --case framing --binary $(ECO_BENCH_BIN) \
	  --period $(BENCH_PERIOD) --locked tests/cases --logs $(ECO_BENCH)/printed_runs

# the runs of every case with an overflowed tile, its patched expectations on release 1.6's RTL (rtl/):
# passes only when every run fails, on the overflowed tiles alone and with release 1.6's result beat
eco-bench-unpatched: $(ECO_BENCH_OLD_BIN) $(ECO_BENCH_DESIGN)
	rm -rf $(ECO_BENCH)/unpatched_runs
	$(PYTHON) $(ECO_BENCH_CHECKER) run --design $(ECO_BENCH_DESIGN) --binary $(ECO_BENCH_OLD_BIN) \
	  --period $(BENCH_PERIOD) --logs $(ECO_BENCH)/unpatched_runs --jobs $(ECO_BENCH_THREADS) \
	  --overflow-only --expect-fail
	$(PYTHON) $(ECO_BENCH_CHECKER) unpatched --locked tests/cases --logs $(ECO_BENCH)/unpatched_runs
