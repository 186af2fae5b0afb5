# stuck-at patterns of the hand-off netlist, and their cross-check
# the stamp, one per work folder, takes the netlist and chains only once they exist,
# so that make parses in a clean checkout

ATPG_NETLIST ?= $(OUT)/views/bva.v
ATPG_CHAINS  ?= $(OUT)/scan_chains.json
ATPG_WORK    ?= $(BUILD)/atpg
ATPG_SEED    ?= 1
ATPG_OPTIONS ?=
CROSS_WORK   ?= $(BUILD)/atpg_cross
CROSS_OPTIONS ?=

# the pattern set depends on the thread count, so it is pinned
ATPG_THREADS := 8

ATPG_SOURCES := scripts/atpg/atpg.py scripts/atpg/model.py scripts/atpg/faults.py scripts/atpg/faultsim.c

.PHONY: atpg atpg-crosscheck atpg-crosscheck-bad

$(ATPG_WORK)/bva.pat: $(ATPG_NETLIST) $(ATPG_CHAINS) $(call stamp,$(notdir $(ATPG_WORK)),$(ATPG_SOURCES) $(wildcard $(ATPG_NETLIST) $(ATPG_CHAINS)))
	$(PYTHON) scripts/atpg/atpg.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --work $(ATPG_WORK) \
	    --seed $(ATPG_SEED) --threads $(ATPG_THREADS) $(ATPG_OPTIONS) 2>&1 | tee $(ATPG_WORK).log

atpg: $(ATPG_WORK)/bva.pat

# sampled classes: detections simulated with the fault injected, other classes' reasons checked again
atpg-crosscheck: $(ATPG_WORK)/bva.pat
	$(if $(PATTERN_SIM),,$(error PATTERN_SIM names no simulator command))
	$(PYTHON) scripts/atpg/crosscheck.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --atpg $(ATPG_WORK) \
	    --work $(CROSS_WORK) --simulate "$(PYTHON) scripts/atpg/pattern_sim.py --netlist $(ATPG_NETLIST) \
	    --chains $(ATPG_CHAINS) --patterns $(ATPG_WORK)/bva.pat --work $(CROSS_WORK)/sim --jobs $(THREADS) \
	    --simulator '$(PATTERN_SIM)'" $(CROSS_OPTIONS)

# two wrong claims planted in the sample: passes only if the cross-check flags both and nothing else
atpg-crosscheck-bad: $(ATPG_WORK)/bva.pat
	$(if $(PATTERN_SIM),,$(error PATTERN_SIM names no simulator command))
	$(PYTHON) scripts/atpg/crosscheck.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --atpg $(ATPG_WORK) \
	    --work $(CROSS_WORK)_bad --simulate "$(PYTHON) scripts/atpg/pattern_sim.py --netlist $(ATPG_NETLIST) \
	    --chains $(ATPG_CHAINS) --patterns $(ATPG_WORK)/bva.pat --work $(CROSS_WORK)_bad/sim --jobs $(THREADS) \
	    --simulator '$(PATTERN_SIM)'" --bad --detected 10 --shift 2 --untestable 10
