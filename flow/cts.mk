# Clock tree stage

# Report the Vt mix of the new clock and repair buffers
FLOW_VT_MIX_STAGES += cts

$(eval $(call flow_odb_stage,cts,detail_place,flow/clock_routing.tcl flow/clock_balance.tcl flow/layer_rc.tcl))

# Restitch the scan chains in clock-leaf order on the built tree
restitch: $(FLOW_DIR)/restitch/huasco_tile.odb
.PHONY: restitch
$(eval $(call flow_odb_stage,restitch,cts,flow/common_tree.tcl flow/layer_rc.tcl flow/clock_routing.tcl))

# Build the tree, then hold it to the insertion and skew limits at SS
.PHONY: cts
cts: $(FLOW_DIR)/cts/huasco_tile.odb
	FLOW_INPUT=$< $(FLOW_OPENROAD) -log $(FLOW_DIR)/cts/clock_tree.log scripts/checks/clock_tree.tcl
