# Hand-off views

VIEWS_INPUT ?= $(FLOW_DIR)/final/huasco_tile.odb
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_THREADS ?= 2
VIEWS_PARASITICS ?= extracted
VIEWS_VT_INPUTS ?= $(FLOW_DIR)/synth/huasco_tile.v $(FLOW_DIR)/detail_place/huasco_tile.odb \
  $(FLOW_DIR)/cts/huasco_tile.odb $(FLOW_DIR)/final/huasco_tile.odb
VIEWS_OPENROAD := openroad -no_splash -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/huasco_tile,.lef .v .spef _SS.lib _FF.lib .sdc) $(VIEWS_DIR)/vt_mix.rpt

.PHONY: views FORCE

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

$(VIEWS_DIR)/vt_mix.sha: FORCE
	$(call views_hash,$(VIEWS_VT_INPUTS) scripts/tech/vt_mix.tcl scripts/checks/vt_stages.sh)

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

# Vt mix of the synthesized, placed, clock tree and routed netlists
$(VIEWS_DIR)/vt_mix.rpt: $(VIEWS_DIR)/vt_mix.sha
	@rm -f $@ $@.new
	set -o pipefail; scripts/checks/vt_stages.sh $(VIEWS_DIR)/vt_mix $(VIEWS_THREADS) $(VIEWS_VT_INPUTS) | tee $@.new
	@mv $@.new $@
