# scan shift simulation of the stitched netlist; SCAN_SIM comes from tools/equivalence.mk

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
