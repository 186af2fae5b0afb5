# sram corner evidence

SRAM_EVIDENCE    := $(BUILD)/sram
EVIDENCE_LAYOUT  ?= $(BUILD)/bva
EVIDENCE_SPEF    ?= $(BUILD)/signoff/bva/parasitics/tt_025C_1v80.spef
EVIDENCE_NETLIST ?= $(EVIDENCE_LAYOUT)/views/bva.v
EVIDENCE_SDC     ?= $(SDC_FUNC) $(SDC_SCAN)
EVIDENCE_TECH    ?= $(TECH_DIR)/tech.json
SRAM_CORNERS     ?= constraints/bva_sram_corners.toml
SRAM_TOLERANCE   ?= runs/sram_tolerance_1_4.rst
SRAM_DOC         := doc/sram_corner_evidence.inc
SRAM_THREADS     ?= 2
SRAM_STA_RUN     ?= $(PNR_RUN) -no_init
SRAM_EVIDENCE_RUN = $(PYTHON) scripts/sram_corner_evidence.py --netlist $(EVIDENCE_NETLIST) \
	--drivers $(SRAM_EVIDENCE)/drivers.tsv --tolerance $(SRAM_TOLERANCE)

.PHONY: sram-evidence sram-evidence-check sram-evidence-bad

# drivers of the SRAM pins on the routed layout, typical corner
$(SRAM_EVIDENCE)/drivers.tsv: scripts/sram_pin_drivers.tcl $(SDC_FUNC) \
		$(wildcard $(EVIDENCE_LAYOUT)/final.odb) $(wildcard $(EVIDENCE_SPEF)) | $(TECH_DIR)/tech.json
	@test -f $(EVIDENCE_LAYOUT)/final.odb || { echo "sram evidence: no routed layout $(EVIDENCE_LAYOUT)/final.odb (EVIDENCE_LAYOUT)"; exit 1; }
	@test -f $(EVIDENCE_SPEF) || { echo "sram evidence: no typical SPEF $(EVIDENCE_SPEF) (EVIDENCE_SPEF; make signoff writes it)"; exit 1; }
	mkdir -p $(@D)
	TECH_DIR=$(abspath $(TECH_DIR)) THREADS=$(SRAM_THREADS) LAYOUT_ODB=$(abspath $(EVIDENCE_LAYOUT))/final.odb \
	    SPEF=$(abspath $(EVIDENCE_SPEF)) SDC=$(abspath $(SDC_FUNC)) DRIVERS_TSV=$(abspath $@).tmp \
	    $(SRAM_STA_RUN) scripts/sram_pin_drivers.tcl > $(SRAM_EVIDENCE)/drivers.log 2>&1 \
	    || { tail -20 $(SRAM_EVIDENCE)/drivers.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# the evidence RST, which must match the committed one
sram-evidence: $(SRAM_EVIDENCE)/drivers.tsv scripts/sram_corner_evidence.py
	@test -f $(EVIDENCE_NETLIST) || { echo "sram evidence: no netlist $(EVIDENCE_NETLIST)"; exit 1; }
	$(SRAM_EVIDENCE_RUN) --out-rst $(SRAM_EVIDENCE)/evidence.rst --out-json $(SRAM_EVIDENCE)/evidence.json
	@diff -u $(SRAM_DOC) $(SRAM_EVIDENCE)/evidence.rst > $(SRAM_EVIDENCE)/evidence.diff \
	    || { head -40 $(SRAM_EVIDENCE)/evidence.diff; echo "sram evidence: $(SRAM_EVIDENCE)/evidence.rst differs from $(SRAM_DOC)"; exit 1; }
	@echo "sram evidence: $(SRAM_EVIDENCE)/evidence.rst matches $(SRAM_DOC)"

# the figures against the evidence, the SDC derates and the scaled views
sram-evidence-check: $(SRAM_EVIDENCE)/drivers.tsv $(EVIDENCE_TECH) scripts/sram_corner_evidence.py
	$(SRAM_EVIDENCE_RUN) --check $(SRAM_CORNERS) --sdc $(EVIDENCE_SDC) --tech $(EVIDENCE_TECH)

# bad cases
# each case changes one input and checks only what that input feeds, so that
# every FAIL line of the case must match its reason
SRAM_BAD := $(SRAM_EVIDENCE)/bad

# $(1) case, $(2) check arguments, $(3) extended regular expression of the reason
define sram_bad_case
	@if $(SRAM_EVIDENCE_RUN) $(2) > $(SRAM_BAD)/$(1).log 2>&1; then \
	    cat $(SRAM_BAD)/$(1).log; echo "sram evidence: case $(1) passed the check"; exit 1; fi
	@grep -q '^sram evidence check: FAIL ' $(SRAM_BAD)/$(1).log \
	    || { tail -20 $(SRAM_BAD)/$(1).log; echo "sram evidence: case $(1) stopped before the check"; exit 1; }
	@grep ': FAIL$$' $(SRAM_BAD)/$(1).log > $(SRAM_BAD)/$(1).fail || true
	@test -s $(SRAM_BAD)/$(1).fail && ! grep -Ev '$(3)' $(SRAM_BAD)/$(1).fail \
	    || { cat $(SRAM_BAD)/$(1).log; echo "sram evidence: case $(1) failed, but not only for its reason"; exit 1; }
	@sed 's/^sram evidence check:/case $(1):/' $(SRAM_BAD)/$(1).fail
endef

# $(1) corner, $(2) key, $(3) value, $(4) copy of the toml
sram_toml_set = awk -v section='[corner.$(1)]' -v key='$(2)' -v value='$(3)' \
	'/^\[/ { inside = ($$0 == section) } inside && $$1 == key && $$2 == "=" { $$0 = key " = " value; n++ } \
	{ print } END { exit n != 1 }' $(SRAM_CORNERS) > $(4)

SRAM_SS_VIEW = $(firstword $(wildcard $(dir $(EVIDENCE_TECH))sram/*_ss_100C_1v60.lib))

sram-evidence-bad: $(SRAM_EVIDENCE)/drivers.tsv $(EVIDENCE_TECH) scripts/sram_corner_evidence.py
	@test -f $(SRAM_CORNERS) || { echo "sram evidence: no $(SRAM_CORNERS) to copy"; exit 1; }
	rm -rf $(SRAM_BAD) && mkdir -p $(SRAM_BAD)/tech/sram
	$(call sram_toml_set,ss_100C_1v60,delay,1.10,$(SRAM_BAD)/ss_delay_1_10.toml)
	$(call sram_toml_set,ss_100C_1v60,delay,2.05,$(SRAM_BAD)/ss_delay_2_05.toml)
	$(call sram_toml_set,ff_n40C_1v95,constraint,1.00,$(SRAM_BAD)/ff_constraint_1_00.toml)
	awk '{ n += sub(/-late 2\.64 -cell_delay/, "-late 2.53 -cell_delay") } { print } END { exit n != 1 }' \
	    $(SDC_FUNC) > $(SRAM_BAD)/bva_func.sdc
	mkdir -p $(SRAM_BAD)/hold
	awk '{ n += sub(/-hold 0\.0825 /, "-hold 0.0325 ") } { print } END { exit n != 1 }' \
	    $(SDC_FUNC) > $(SRAM_BAD)/hold/bva_func.sdc
	mkdir -p $(SRAM_BAD)/hold_alone
	awk '/^ *set_clock_uncertainty -setup .*sram_master/ { n++; next } { print } END { exit n != 1 }' \
	    $(SDC_FUNC) > $(SRAM_BAD)/hold_alone/bva_func.sdc
	@test -n "$(SRAM_SS_VIEW)" || { echo "sram evidence: no ss_100C_1v60 view beside $(EVIDENCE_TECH)"; exit 1; }
	sed -E '1s/: delay x[0-9.]+,/: delay x2.3,/' $(SRAM_SS_VIEW) > $(SRAM_BAD)/tech/sram/$(notdir $(SRAM_SS_VIEW))
	@head -1 $(SRAM_BAD)/tech/sram/$(notdir $(SRAM_SS_VIEW)) | grep -q ': delay x2\.3,' \
	    || { echo "sram evidence: no delay factor in the first line of $(SRAM_SS_VIEW)"; exit 1; }
	sed -E 's#"[^"]*/$(notdir $(SRAM_SS_VIEW))"#"$(abspath $(SRAM_BAD))/tech/sram/$(notdir $(SRAM_SS_VIEW))"#' \
	    $(EVIDENCE_TECH) > $(SRAM_BAD)/tech/tech.json
	@test "$$(grep -c '$(abspath $(SRAM_BAD))/tech/sram/' $(SRAM_BAD)/tech/tech.json)" = 1 \
	    || { echo "sram evidence: $(EVIDENCE_TECH) names the ss_100C_1v60 view other than once"; exit 1; }
	$(call sram_bad_case,ss_delay_1_10,--check $(SRAM_BAD)/ss_delay_1_10.toml,ss_100C_1v60 delay: 1\.100 >= [0-9])
	$(call sram_bad_case,ss_delay_2_05,--check $(SRAM_BAD)/ss_delay_2_05.toml,ss_100C_1v60 delay: 2\.050 >= .* at the first index point)
	$(call sram_bad_case,ff_constraint_1_00,--check $(SRAM_BAD)/ff_constraint_1_00.toml,ff_n40C_1v95 constraint: 1\.000 <= .*hold ratio)
	$(call sram_bad_case,sdc_late_2_53,--check $(SRAM_CORNERS) --sdc $(SRAM_BAD)/bva_func.sdc $(SDC_SCAN),bva_func\.sdc ss_100C_1v60 -late -cell_delay: 2\.530)
	$(call sram_bad_case,tech_delay_2_3,--check $(SRAM_CORNERS) --tech $(SRAM_BAD)/tech/tech.json,_ss_100C_1v60\.lib \(ss_100C_1v60\): .* delay x2\.3[^0-9])
	$(call sram_bad_case,sdc_hold_0_0325,--check $(SRAM_CORNERS) --sdc $(SRAM_BAD)/hold/bva_func.sdc $(SDC_SCAN),bva_func\.sdc ff_n40C_1v95 hold uncertainty at the SRAM clock pins: 0\.0325, expected 0\.0825)
	$(call sram_bad_case,sdc_hold_alone,--check $(SRAM_CORNERS) --sdc $(SRAM_BAD)/hold_alone/bva_func.sdc $(SDC_SCAN),bva_func\.sdc ff_n40C_1v95 setup uncertainty at the SRAM clock pins: none)
	@echo "sram evidence: all seven bad cases fail, each for its reason"

# slew at the SRAM address and mask pins, one corner a session, against the bounds
# that the sign-off configuration's reason for them states
SRAM_SLEW_DIR     := $(BUILD)/sram_slew
SRAM_SLEW_LAYOUT  ?= $(BUILD)/bva
SRAM_SLEW_SPEF    ?= $(BUILD)/signoff/bva/parasitics
SRAM_SLEW_CONFIG  ?= signoff/bva.toml
SRAM_SLEW_BOUNDS  := ss_100C_1v60=0.046 tt_025C_1v80=0.040 ff_n40C_1v95=0.040
SRAM_SLEW_CORNERS := slow typical fast
SRAM_SLEW_NAME     = $(word $(call corner_index,$(1)),ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
corner_index       = $(if $(filter slow,$(1)),1,$(if $(filter typical,$(1)),2,3))
SRAM_SLEW_RUN      = $(PYTHON) scripts/check_sram_pin_slew.py $(addprefix --bound ,$(SRAM_SLEW_BOUNDS)) \
	--config $(SRAM_SLEW_CONFIG) --check-name "make sram-pin-slew-check"

.PHONY: sram-pin-slew-check sram-pin-slew-bad sram-pin-slew-always

# the sessions rerun every time: they take seconds, and the layout and parasitics change under them
$(SRAM_SLEW_DIR)/%.tsv: scripts/sram_pin_slew.tcl $(SDC_FUNC) sram-pin-slew-always | $(TECH_DIR)/tech.json
	@test -f $(SRAM_SLEW_LAYOUT)/final.odb || { echo "sram pin slew: no routed layout $(SRAM_SLEW_LAYOUT)/final.odb"; exit 1; }
	@test -f $(SRAM_SLEW_SPEF)/$(call SRAM_SLEW_NAME,$*).spef || { echo "sram pin slew: no $(SRAM_SLEW_SPEF)/$(call SRAM_SLEW_NAME,$*).spef (sign-off writes it)"; exit 1; }
	mkdir -p $(@D)
	TECH_DIR=$(abspath $(TECH_DIR)) THREADS=$(SRAM_THREADS) LAYOUT_ODB=$(abspath $(SRAM_SLEW_LAYOUT))/final.odb \
	    SPEF=$(abspath $(SRAM_SLEW_SPEF))/$(call SRAM_SLEW_NAME,$*).spef SDC=$(abspath $(SDC_FUNC)) CORNER=$* \
	    SLEW_TSV=$(abspath $@).tmp $(SRAM_STA_RUN) scripts/sram_pin_slew.tcl > $(SRAM_SLEW_DIR)/$*.log 2>&1 \
	    || { tail -20 $(SRAM_SLEW_DIR)/$*.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

sram-pin-slew-check: $(foreach corner,$(SRAM_SLEW_CORNERS),$(SRAM_SLEW_DIR)/$(corner).tsv) scripts/check_sram_pin_slew.py
	$(SRAM_SLEW_RUN) $(filter %.tsv,$^)

# one pin at the slow corner a picosecond over its bound must fail the check
sram-pin-slew-bad: $(foreach corner,$(SRAM_SLEW_CORNERS),$(SRAM_SLEW_DIR)/$(corner).tsv) scripts/check_sram_pin_slew.py
	mkdir -p $(SRAM_SLEW_DIR)/bad
	cp $(SRAM_SLEW_DIR)/typical.tsv $(SRAM_SLEW_DIR)/fast.tsv $(SRAM_SLEW_DIR)/bad/
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$3 = sprintf("%.5f", 0.047) } { print }' $(SRAM_SLEW_DIR)/slow.tsv > $(SRAM_SLEW_DIR)/bad/slow.tsv
	@if $(SRAM_SLEW_RUN) $(SRAM_SLEW_DIR)/bad/slow.tsv $(SRAM_SLEW_DIR)/bad/typical.tsv $(SRAM_SLEW_DIR)/bad/fast.tsv \
	    > $(SRAM_SLEW_DIR)/bad/check.log 2>&1; then \
	  cat $(SRAM_SLEW_DIR)/bad/check.log; echo "sram-pin-slew-bad: FAIL, a slew over its bound passed"; exit 1; \
	else \
	  grep "FAIL" $(SRAM_SLEW_DIR)/bad/check.log; echo "sram-pin-slew-bad: the check fails as it must"; \
	fi
