# release 1.7: the functional change as a metal-only ECO on release 1.6's final database.
# the patches in eco/ apply to a copy of the RTL, model and cases under build/eco/src

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CASES   := $(sort $(shell find eco/cases -type f 2>/dev/null))
ECO_SOURCE_INPUTS := $(RTL_FILES) $(shell find model tests/cases -type f 2>/dev/null) design.json \
                     $(ECO_PATCHES) $(ECO_CASES) scripts/eco_design.py

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

# a patch that no longer applies stops the build
$(ECO_SRC)/design.json: $(call stamp,eco_source,$(ECO_SOURCE_INPUTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	if [ -d eco/cases ]; then cp -r eco/cases/. $(ECO_SRC)/tests/cases/; fi
	$(PYTHON) scripts/eco_design.py --design design.json --source $(ECO_SRC) -o $@
