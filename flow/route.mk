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

# The ECO runs in two sessions: flow/eco.tcl on the final stage's extraction, which routes
# every signal net again and writes round1.odb with its SPEF, then the post-route round
# flow/eco_fix.tcl on that extraction. The round stops with an error, and leaves no
# database, if any pin is over its slew limit at its end.
$(FLOW_DIR)/eco/inputs.sha: FORCE | $(FLOW_DIR)/final/huasco_tile.odb
	$(call flow_hash,$| flow/eco.tcl flow/eco_fix.tcl flow/eco_common.tcl $(FLOW_TREE_COMMON) flow/clock_eco.tcl $(FLOW_STAGE_COMMON))

$(FLOW_DIR)/eco/huasco_tile.odb: $(FLOW_DIR)/eco/inputs.sha
	@rm -f $@ $(@D)/round1.odb
	FLOW_INPUT=$(FLOW_DIR)/final/huasco_tile.odb FLOW_OUTPUT=$(@D)/round1.odb openroad -no_splash -no_init -exit \
	  -threads $(FLOW_ROUTE_THREADS) -log $(@D)/stage.log flow/eco.tcl
	@test -f $(@D)/round1.odb
	FLOW_INPUT=$(@D)/round1.odb FLOW_OUTPUT=$@ openroad -no_splash -no_init -exit \
	  -threads $(FLOW_ROUTE_THREADS) -log $(@D)/fix.log flow/eco_fix.tcl || { rm -f $@; exit 1; }
	@test -f $@
	VT_MIX_INPUT=$@ $(FLOW_OPENROAD) -log $(@D)/vt_mix.rpt scripts/tech/vt_mix.tcl

$(FLOW_DIR)/eco/huasco_tile.gds: $(FLOW_DIR)/eco/huasco_tile.odb flow/stream.tcl
	@rm -f $@
	set -o pipefail; STREAM_DEF=$(FLOW_DIR)/eco/huasco_tile.def STREAM_OUTPUT=$@ tclsh flow/stream.tcl 2>&1 | tee $(FLOW_DIR)/eco/stream.log
	@test -s $@
