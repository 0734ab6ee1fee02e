# Routing, fill and stream-out

global_route: $(FLOW_DIR)/global_route/huasco_tile.odb
detail_route: $(FLOW_DIR)/detail_route/huasco_tile.odb
final: $(FLOW_DIR)/final/huasco_tile.odb
gds: $(FLOW_DIR)/final/huasco_tile.gds
.PHONY: global_route detail_route final gds

FLOW_TREE_COMMON := flow/common_tree.tcl flow/layer_rc.tcl flow/clock_routing.tcl
FLOW_VT_MIX_STAGES += final eco

$(eval $(call flow_odb_stage,global_route,restitch,$(FLOW_TREE_COMMON) flow/clock_balance.tcl))
$(eval $(call flow_odb_stage,detail_route,global_route,$(FLOW_TREE_COMMON)))
$(eval $(call flow_odb_stage,final,detail_route,$(FLOW_TREE_COMMON)))

$(FLOW_DIR)/final/huasco_tile.gds: $(FLOW_DIR)/final/huasco_tile.odb flow/stream.tcl
	@rm -f $@
	set -o pipefail; STREAM_DEF=$(FLOW_DIR)/final/huasco_tile.def STREAM_OUTPUT=$@ tclsh flow/stream.tcl 2>&1 | tee $(FLOW_DIR)/final/stream.log
	@test -s $@

# Timing ECO on the routed database, and its stream-out
eco: $(FLOW_DIR)/eco/huasco_tile.gds
.PHONY: eco
$(eval $(call flow_odb_stage,eco,final,$(FLOW_TREE_COMMON) flow/clock_eco.tcl))

$(FLOW_DIR)/eco/huasco_tile.gds: $(FLOW_DIR)/eco/huasco_tile.odb flow/stream.tcl
	@rm -f $@
	set -o pipefail; STREAM_DEF=$(FLOW_DIR)/eco/huasco_tile.def STREAM_OUTPUT=$@ tclsh flow/stream.tcl 2>&1 | tee $(FLOW_DIR)/eco/stream.log
	@test -s $@
