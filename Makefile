# bva: BGA void analyzer, sky130hd block
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN   := bva
BUILD    := build
OUT      := $(BUILD)/$(DESIGN)
THREADS  ?= 8
PYTHON   ?= python3
export TMPDIR ?= /tmp

-include tools/tools.mk

# content stamps: a stage reruns when the content of its inputs changes, not their dates
# $(call stamp,NAME,FILES) gives the stamp file, rewritten only when the files' hash changes
define stamp
$(shell mkdir -p $(OUT)/stamps; \
  h=$$(cat $(sort $(2)) /dev/null | sha256sum | cut -c1-64); \
  f=$(OUT)/stamps/$(1).sha; \
  [ -f $$f ] && [ "$$(cat $$f)" = "$$h" ] || echo $$h > $$f; echo $$f)
endef

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all rtl bench model flow signoff clean help
all: flow

-include flow/flow.mk
-include tb/bench.mk

help:
	@echo "make bench      RTL testbench runs (simulator)"
	@echo "make model      Murphi models of the vote pipeline (not in CI)"
	@echo "make flow       synthesis to routed GDS and hand-off views"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

model:
	bash formal/run_models.sh $(BUILD)/formal

clean:
	rm -rf $(OUT)

.PHONY: ci unit
ci:
	bash scripts/ci.sh

unit:
	THREADS=$(THREADS) bash scripts/unit.sh

-include tools/equivalence.mk
-include scripts/scan.mk
-include scripts/closure.mk
-include scripts/atpg.mk
-include scripts/sram.mk
-include scripts/uncertainty.mk
-include scripts/sram_tolerance.mk

.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh
