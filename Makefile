# Huasco tile build

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/huasco_tile.toml
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test lint bench test-cases test-function test-flow test-early signoff

all: eco views

# The test command: function checks, the reset edges, the flow through global placement,
# and the early sign-off of the placed database
test: test-cases test-resets test-function test-flow test-early
	@echo "test: 5 passed, 0 failed"

# Lint the RTL with local models of the kit cells
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module huasco_tile \
	  $(RTL) macros/*.v scripts/sim/kit_cells.v

# Run-time copies of the SRAM views for sign-off, without their placeholder power
SRAM_SIGNOFF_LIBS := $(patsubst %,build/sram_lib/%.lib,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64)
build/sram_lib/%.lib: scripts/power/sram_liberty.py
	@mkdir -p $(@D)
	python3 $< $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Run the bench on the RTL through sign-off
bench: $(SRAM_SIGNOFF_LIBS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Generated test cases are the generator's output
test-cases:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# Bench, coverage and mutants on the RTL. The goals stay out, because the die area
# goal is measured only by the placement check of a whole run.
test-function: $(SRAM_SIGNOFF_LIBS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

# Flow through global placement with its own checks
test-flow:
	$(MAKE) ci-flow

# Constraints and taps of the placed database in every mode and corner
test-early: test-flow $(SRAM_SIGNOFF_LIBS)
	$(SIGNOFF) run $(CONFIG) --early build/flow/global_place/huasco_tile.odb --out build/signoff/early -j 8

# Every reset that the logic sees changes only at an edge of its clock in func mode
.PHONY: test-resets
test-resets:
	bash scripts/checks/reset_edges.sh

# Rebuild the tile through the ECO to GDS, then run the whole sign-off beside the views and the project's
# own checks. Every part runs even when another fails, and the summary names each failure.
# It runs outside CI.
SIGNOFF_OWN_CHECKS := views check-targets check-scan-shift check-four-state views-check
SIGNOFF_FAILED := build/signoff/failed.txt
.PHONY: signoff-command signoff-own
signoff:
	$(MAKE) eco
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) -j 2 signoff-command signoff-own
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:$$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: sign-off and own checks passed"

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
signoff-command: $(SRAM_SIGNOFF_LIBS)
	$(SIGNOFF) run $(CONFIG) --out build/signoff/huasco_tile -j 8 $(SIGNOFF_RECORD) || echo signoff >> $(SIGNOFF_FAILED)

signoff-own:
	@for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) $$check || echo $$check >> $(SIGNOFF_FAILED); done

-include model/model.mk
-include flow/flow.mk
-include flow/cts.mk
-include flow/route.mk
-include flow/views.mk
-include scripts/checks/targets.mk
-include scripts/checks/checks.mk
