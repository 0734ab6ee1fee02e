# The project's own checks of the specification's targets

CHECK_DIR ?= $(FLOW_DIR)/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD := openroad -no_splash -no_init -exit -threads $(CHECK_THREADS)
UTILIZATION_FLOORPLAN ?= $(FLOW_DIR)/floorplan/huasco_tile.odb
UTILIZATION_SYNTH_STAT ?= $(FLOW_DIR)/synth/synth_stat.txt
CHECK_VT_INPUTS ?= $(FLOW_DIR)/synth/huasco_tile.v $(FLOW_DIR)/detail_place/huasco_tile.odb \
  $(FLOW_DIR)/cts/huasco_tile.odb $(FLOW_DIR)/final/huasco_tile.odb $(FLOW_DIR)/eco/huasco_tile.odb
CLOCK_TREE_INPUT ?= $(FLOW_DIR)/cts/huasco_tile.odb
CLOCK_TREE_ROUTED ?= $(FLOW_DIR)/eco/huasco_tile.odb
CLOCK_TREE_ROUTED_SPEF ?= $(FLOW_DIR)/eco/huasco_tile.spef
CHECK_TARGETS := check-utilization check-vt check-clock-tree check-clock-tree-routed

# The stage databases are read, never named as prerequisites, so that no check starts the flow
.PHONY: check-targets $(CHECK_TARGETS)

# Run every check, also after one fails, and fail at the end
check-targets:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "check-targets: $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets: FAIL$$failed"; exit 1; fi; \
	echo "check-targets: $(words $(CHECK_TARGETS)) passed"

# Starting utilization of the floorplan, from the synthesized cells and the SRAMs
check-utilization:
	@mkdir -p $(CHECK_DIR)
	UTILIZATION_FLOORPLAN=$(UTILIZATION_FLOORPLAN) UTILIZATION_SYNTH_STAT=$(UTILIZATION_SYNTH_STAT) \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/utilization.log scripts/checks/utilization.tcl

# No SLVT cell at synthesis, placement, clock tree and routing, and every one of them present
check-vt:
	scripts/checks/vt_stages.sh $(CHECK_DIR)/vt_mix $(CHECK_THREADS) $(CHECK_VT_INPUTS)

# Insertion delay and skew of clk at SS
check-clock-tree:
	@test -s $(CLOCK_TREE_INPUT) || { echo "check-clock-tree: FAIL, $(CLOCK_TREE_INPUT) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	FLOW_INPUT=$(CLOCK_TREE_INPUT) $(CHECK_OPENROAD) -log $(CHECK_DIR)/clock_tree.log scripts/checks/clock_tree.tcl

# The same on the routed database, from its extracted parasitics
check-clock-tree-routed:
	@test -s $(CLOCK_TREE_ROUTED) || { echo "check-clock-tree-routed: FAIL, $(CLOCK_TREE_ROUTED) is missing"; exit 1; }
	@test -s $(CLOCK_TREE_ROUTED_SPEF) || { echo "check-clock-tree-routed: FAIL, $(CLOCK_TREE_ROUTED_SPEF) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	FLOW_INPUT=$(CLOCK_TREE_ROUTED) FLOW_SPEF=$(CLOCK_TREE_ROUTED_SPEF) $(CHECK_OPENROAD) \
	  -log $(CHECK_DIR)/clock_tree_routed.log scripts/checks/clock_tree.tcl
