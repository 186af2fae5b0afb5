# evidence for the SRAM macro's corner factors, from the kit's installed views
#
# sram-evidence        writes build/sram/evidence.rst and .json, and fails if the
#                      RST differs from doc/sram_corner_evidence.rst
# sram-evidence-check  holds constraints/bva_sram_corners.toml to the evidence
# sram-evidence-bad    the check on a copy with a too-kind slow delay factor;
#                      passes only if the check fails

SRAM_EVIDENCE    := $(BUILD)/sram
EVIDENCE_LAYOUT  ?= $(BUILD)/bva
EVIDENCE_SPEF    ?= $(BUILD)/signoff/base14/parasitics/tt_025C_1v80.spef
EVIDENCE_NETLIST ?= $(EVIDENCE_LAYOUT)/views/bva.v
SRAM_CORNERS     ?= constraints/bva_sram_corners.toml
SRAM_DOC         := doc/sram_corner_evidence.rst
SRAM_THREADS     ?= 2
SRAM_STA_RUN     ?= $(PNR_RUN) -no_init
SRAM_EVIDENCE_RUN = $(PYTHON) scripts/sram_corner_evidence.py --netlist $(EVIDENCE_NETLIST) \
	--drivers $(SRAM_EVIDENCE)/drivers.tsv

.PHONY: sram-evidence sram-evidence-check sram-evidence-bad

# drivers of the SRAM pins on the routed layout, typical corner
$(SRAM_EVIDENCE)/drivers.tsv: scripts/sram_pin_drivers.tcl $(SDC_FUNC) \
		$(wildcard $(EVIDENCE_LAYOUT)/final.odb) $(wildcard $(EVIDENCE_SPEF))
	@test -f $(EVIDENCE_LAYOUT)/final.odb || { echo "sram evidence: no routed layout $(EVIDENCE_LAYOUT)/final.odb (EVIDENCE_LAYOUT)"; exit 1; }
	@test -f $(EVIDENCE_SPEF) || { echo "sram evidence: no typical SPEF $(EVIDENCE_SPEF) (EVIDENCE_SPEF; make signoff writes it)"; exit 1; }
	mkdir -p $(@D)
	TECH_DIR=$(abspath $(TECH_DIR)) THREADS=$(SRAM_THREADS) LAYOUT_ODB=$(abspath $(EVIDENCE_LAYOUT))/final.odb \
	    SPEF=$(abspath $(EVIDENCE_SPEF)) SDC=$(abspath $(SDC_FUNC)) DRIVERS_TSV=$(abspath $@).tmp \
	    $(SRAM_STA_RUN) scripts/sram_pin_drivers.tcl > $(SRAM_EVIDENCE)/drivers.log 2>&1 \
	    || { tail -20 $(SRAM_EVIDENCE)/drivers.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

sram-evidence: $(SRAM_EVIDENCE)/drivers.tsv scripts/sram_corner_evidence.py
	@test -f $(EVIDENCE_NETLIST) || { echo "sram evidence: no netlist $(EVIDENCE_NETLIST)"; exit 1; }
	$(SRAM_EVIDENCE_RUN) --out-rst $(SRAM_EVIDENCE)/evidence.rst --out-json $(SRAM_EVIDENCE)/evidence.json
	@diff -u $(SRAM_DOC) $(SRAM_EVIDENCE)/evidence.rst > $(SRAM_EVIDENCE)/evidence.diff \
	    || { head -40 $(SRAM_EVIDENCE)/evidence.diff; echo "sram evidence: $(SRAM_EVIDENCE)/evidence.rst differs from $(SRAM_DOC)"; exit 1; }
	@echo "sram evidence: $(SRAM_EVIDENCE)/evidence.rst matches $(SRAM_DOC)"

sram-evidence-check: $(SRAM_EVIDENCE)/drivers.tsv scripts/sram_corner_evidence.py
	@test -f $(SRAM_CORNERS) || { echo "sram evidence: no $(SRAM_CORNERS) to check"; exit 1; }
	$(SRAM_EVIDENCE_RUN) --check $(SRAM_CORNERS)

# a copy whose ss_100C_1v60 delay factor is 1.10, kinder than the evidence
sram-evidence-bad: $(SRAM_EVIDENCE)/drivers.tsv scripts/sram_corner_evidence.py
	@test -f $(SRAM_CORNERS) || { echo "sram evidence: no $(SRAM_CORNERS) to copy"; exit 1; }
	mkdir -p $(SRAM_EVIDENCE)
	awk '/^\[/ { ss = ($$0 ~ /^\[corner\.ss_100C_1v60\]/) } ss && /^delay[ \t]*=/ { $$0 = "delay = 1.10" } { print }' \
	    $(SRAM_CORNERS) > $(SRAM_EVIDENCE)/bad_corners.toml
	@grep -q '^delay = 1.10$$' $(SRAM_EVIDENCE)/bad_corners.toml || { echo "sram evidence: no ss delay factor to replace"; exit 1; }
	@if $(SRAM_EVIDENCE_RUN) --check $(SRAM_EVIDENCE)/bad_corners.toml > $(SRAM_EVIDENCE)/bad.log 2>&1; then \
	    cat $(SRAM_EVIDENCE)/bad.log; echo "sram evidence: the check passed a too-kind ss delay factor"; exit 1; fi
	@grep "ss_100C_1v60 delay.*FAIL" $(SRAM_EVIDENCE)/bad.log && grep "check: FAIL" $(SRAM_EVIDENCE)/bad.log \
	    || { cat $(SRAM_EVIDENCE)/bad.log; echo "sram evidence: the check failed, but not on the ss delay factor"; exit 1; }
	@echo "sram evidence: the check fails on a too-kind ss delay factor, as it should"
