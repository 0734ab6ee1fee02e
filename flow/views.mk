# Hand-off views

VIEWS_INPUT ?= $(FLOW_DIR)/eco/huasco_tile.odb
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_THREADS ?= 2
VIEWS_PARASITICS ?= extracted
VIEWS_VT_INPUTS ?= $(FLOW_DIR)/synth/huasco_tile.v $(FLOW_DIR)/detail_place/huasco_tile.odb \
  $(FLOW_DIR)/cts/huasco_tile.odb $(FLOW_DIR)/final/huasco_tile.odb $(FLOW_DIR)/eco/huasco_tile.odb
VIEWS_OPENROAD := openroad -no_splash -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/huasco_tile,.lef .v .spef _SS.lib _FF.lib .sdc) $(VIEWS_DIR)/vt_mix.rpt

VIEWS_GDS ?= $(FLOW_DIR)/eco/huasco_tile.gds
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/checks
VIEWS_PORT_TOLERANCE_PS ?= 10

.PHONY: views views-check views-check-lef views-check-sdc views-check-ports FORCE

views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR)"

# Rewrite a hash only when the content of its inputs changes. The databases are hashed
# rather than named as prerequisites, so that these targets never start the flow.
define views_hash
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(VIEWS_DIR)/design.sha: FORCE
	$(call views_hash,$(VIEWS_INPUT) flow/views.tcl build/tech/tech.tcl,parasitics $(VIEWS_PARASITICS))

$(VIEWS_DIR)/constraints.sha: FORCE
	$(call views_hash,constraints/views.sdc constraints/huasco_tile.sdc constraints/tile_timing.sdc)

# A stage that has not run is hashed by its name, so that the report
# is written and names it as missing
$(VIEWS_DIR)/vt_mix.sha: FORCE
	@mkdir -p $(@D)
	@{ for file in $(VIEWS_VT_INPUTS) scripts/tech/vt_mix.tcl scripts/checks/vt_stages.sh; do \
	  if [ -s $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs of vt_mix changed"; fi

# Write one view in a session of its own, through a temporary name so that a failed
# run leaves nothing that make would take as done
define views_write
	@rm -f $@ $@.new
	VIEWS_VIEW=$(1) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_SPEF=$(VIEWS_DIR)/huasco_tile.spef \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_OUTPUT=$@.new \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1).log flow/views.tcl
	@test -s $@.new || { echo "views: $@ is missing or empty"; exit 1; }
	@mv $@.new $@
endef

# Physical views and parasitics from the database
$(VIEWS_DIR)/huasco_tile.lef: $(VIEWS_DIR)/design.sha
	$(call views_write,lef)

$(VIEWS_DIR)/huasco_tile.v: $(VIEWS_DIR)/design.sha
	$(call views_write,netlist)

$(VIEWS_DIR)/huasco_tile.spef: $(VIEWS_DIR)/design.sha
	$(call views_write,spef)

# Timing views on the extracted parasitics, one corner a session
$(VIEWS_DIR)/huasco_tile_SS.lib: $(VIEWS_DIR)/huasco_tile.spef $(VIEWS_DIR)/constraints.sha
	$(call views_write,SS)

$(VIEWS_DIR)/huasco_tile_FF.lib: $(VIEWS_DIR)/huasco_tile.spef $(VIEWS_DIR)/constraints.sha
	$(call views_write,FF)

$(VIEWS_DIR)/huasco_tile.sdc: $(VIEWS_DIR)/huasco_tile.spef $(VIEWS_DIR)/constraints.sha
	$(call views_write,sdc)

# Vt mix of the synthesized, placed, clock tree, routed and ECO netlists. A failed or
# missing stage leaves its report as vt_mix.rpt.failed and stops make.
$(VIEWS_DIR)/vt_mix.rpt: $(VIEWS_DIR)/vt_mix.sha
	@rm -f $@ $@.new $@.failed
	set -o pipefail; scripts/checks/vt_stages.sh $(VIEWS_DIR)/vt_mix $(VIEWS_THREADS) $(VIEWS_VT_INPUTS) | tee $@.new \
	  || { mv $@.new $@.failed; echo "views: Vt mix failed, see $@.failed"; exit 1; }
	@mv $@.new $@

# Checks of the views: the abstract against the stream and the pin plan, the hand-off
# SDC alone with the kit, and the port timing of each model against the netlist
views-check: views-check-lef views-check-sdc views-check-ports
	@echo "views-check: LEF, SDC and port timing passed"

views-check-lef: $(VIEWS_DIR)/huasco_tile.lef
	$(PYTHON_EXE) scripts/views/check_lef.py $< $(VIEWS_GDS)

# Run in an empty folder, so that nothing of the repository can be sourced
views-check-sdc: $(VIEWS_DIR)/huasco_tile.sdc $(VIEWS_DIR)/huasco_tile.v
	@rm -rf $(VIEWS_CHECK_DIR)/sdc && mkdir -p $(VIEWS_CHECK_DIR)/sdc
	cd $(VIEWS_CHECK_DIR)/sdc && CHECK_SDC=$(abspath $(VIEWS_DIR)/huasco_tile.sdc) \
	  CHECK_SDC_NETLIST=$(abspath $(VIEWS_DIR)/huasco_tile.v) \
	  $(VIEWS_OPENROAD) -log check_sdc.log $(abspath scripts/views/check_sdc.tcl)

# Compare the model of each corner with the netlist, both corners even when one fails
VIEWS_PORT_TABLES := $(foreach corner,SS FF,$(foreach side,netlist model,$(VIEWS_CHECK_DIR)/port_timing_$(side)_$(corner).tsv))
views-check-ports: $(VIEWS_PORT_TABLES) scripts/views/compare_ports.py
	@failed=""; for corner in SS FF; do \
	  python3 scripts/views/compare_ports.py $(VIEWS_CHECK_DIR)/port_timing_netlist_$$corner.tsv \
	    $(VIEWS_CHECK_DIR)/port_timing_model_$$corner.tsv --tolerance-ps $(VIEWS_PORT_TOLERANCE_PS) \
	    --report $(VIEWS_CHECK_DIR)/ports_$$corner.tsv || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "views-check-ports: FAIL at$$failed"; exit 1; fi; \
	echo "views-check-ports: PASS at SS and FF"

# Time every port on the netlist with SPEF and on the model, each in its own session
$(VIEWS_CHECK_DIR)/port_timing_%.tsv: $(VIEWS_DIR)/huasco_tile.v $(VIEWS_DIR)/huasco_tile.spef $(VIEWS_DIR)/huasco_tile.lef \
  $(VIEWS_DIR)/huasco_tile_SS.lib $(VIEWS_DIR)/huasco_tile_FF.lib scripts/views/port_timing.tcl constraints/views.sdc
	@mkdir -p $(@D)
	@rm -f $@
	PORT_TIMING_SIDE=$(word 1,$(subst _, ,$*)) PORT_TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  PORT_TIMING_VIEWS=$(VIEWS_DIR) PORT_TIMING_OUTPUT=$@.new \
	  $(VIEWS_OPENROAD) -log $(@D)/port_timing_$*.log scripts/views/port_timing.tcl
	@mv $@.new $@

# Worst paths of the routed build at SS and FF, from the sign-off's parasitics
PATHS_INPUT ?= $(FLOW_DIR)/eco/huasco_tile.odb
PATHS_SPEF_DIR ?= build/signoff/huasco_tile/parasitics
PATHS_THREADS ?= 2
PATHS_OPENROAD := openroad -no_splash -no_init -exit -threads $(PATHS_THREADS)
PATHS_REPORTS := $(VIEWS_DIR)/paths_SS.rpt $(VIEWS_DIR)/paths_FF.rpt

.PHONY: paths

# Time one corner in a session of its own, through a temporary name, and show only the
# script's progress; the whole output is in the log
define paths_session
	( set -o pipefail; PATHS_INPUT=$(PATHS_INPUT) PATHS_SPEF=$(PATHS_SPEF_DIR)/$(1).spef PATHS_CORNER=$(1) \
	  PATHS_OUTPUT=$(VIEWS_DIR)/paths_$(1).rpt.new $(PATHS_OPENROAD) -log $(VIEWS_DIR)/paths_$(1).log \
	  scripts/views/paths.tcl | grep --line-buffered -E '^(paths:|Error|\[ERROR)' )
endef

# Run SS and FF side by side, and write the excerpt only when both passed
paths:
	@for file in $(PATHS_INPUT) $(PATHS_SPEF_DIR)/SS.spef $(PATHS_SPEF_DIR)/FF.spef; do \
	  test -s $$file || { echo "paths: $$file is missing or empty"; exit 1; }; done
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(PATHS_REPORTS) $(addsuffix .new,$(PATHS_REPORTS)) $(VIEWS_DIR)/paths.rst
	@echo "paths: timing SS and FF on $(PATHS_INPUT), logs in $(VIEWS_DIR)"
	@$(call paths_session,SS) & slow=$$!; \
	$(call paths_session,FF) & fast=$$!; \
	failed=""; wait $$slow || failed="$$failed SS"; wait $$fast || failed="$$failed FF"; \
	if [ -n "$$failed" ]; then echo "paths: FAIL at$$failed, see $(VIEWS_DIR)/paths_<corner>.log"; exit 1; fi
	@for corner in SS FF; do mv $(VIEWS_DIR)/paths_$$corner.rpt.new $(VIEWS_DIR)/paths_$$corner.rpt; done
	python3 scripts/views/path_excerpt.py $(PATHS_REPORTS) --output $(VIEWS_DIR)/paths.rst
