# Global routing and repair on its parasitics

source flow/common_tree.tcl
set stage_dir [file dirname $::env(FLOW_OUTPUT)]

# Signal layers and the clock rules, with the platform's track adjustment
source flow/clock_routing.tcl
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations 100 -verbose

# Balance the core clock tree again on the route of the whole design. The tree stage
# routes the clock nets alone, and the router takes other paths for them here.
source flow/clock_balance.tcl
estimate_parasitics -global_routing
report_levels "whole route, before balancing"
balance_clock_tree
report_levels "whole route, after balancing"

# Hold the upper tree and its leaves where they were balanced. When legalization around
# the repairs moved a leaf, the incremental route took the branch net above it off M6/M7
# and the wide rule onto M4/M5 at minimum width (branches 4 and 7 in release 1.0, 12 to
# 51 ps of routed leaf wire against 4 to 18 ps elsewhere, runs/repeat.rst). Held cells
# keep their pins, so their nets keep the whole route's layers.
set held_tree {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_(trunk|spoke|branch|leaf)_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_tree $inst
  }
}
puts "global_route: [llength $held_tree] upper tree cells held in place"

# Repair slew and capacitance, then setup at SS and hold at FF on routed wire. The
# margins cover the longer extracted wire, which left 40 pins over the SS slew limit.
# The cells that balancing resized stay on the estimator's list of changed nets, which
# only a placement estimate empties; the resizer refuses to start with that list full
# (EST-0104), so the placement estimate comes first and the routed one replaces it.
estimate_parasitics -placement
estimate_parasitics -global_routing
serial repair_design -cap_margin 15 -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_design.rpt

# Repair with 10 ps more setup and hold margin than elsewhere, because clock arrivals on
# extracted wire differed from this estimate by 9 ps (one sigma) in the release run
estimate_parasitics -global_routing
serial repair_timing -setup -setup_margin 10 -verbose
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
# The hold repair is bounded by its buffer count: on the spoke tree it reached its least
# total slack by iteration 280 (681 buffers) and then added a buffer an iteration without
# changing it; -max_iterations 400 did not stop it (8,344 buffers at iteration 8,150,
# runs/spokes.rst). It is bounded at 1% of the cells (about 1,000 buffers) instead. The
# resizer ends at that bound with the error RSZ-0060, so that error alone is caught here and
# reported; any other error stops the stage. The ECO repairs what is left on extracted wire.
if {[catch {serial repair_timing -hold -hold_margin [expr {$hold_margin + 10}] -max_buffer_percent 1 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "global_route: hold repair ended at its buffer bound: $message"
}
puts "global_route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}] hold buffers"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_timing.rpt

# Check the legal placement and connect the new cells
check_placement -verbose
foreach inst $held_tree {
  $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -global_routing
report_corner_timing $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

write_guides $stage_dir/route.guide
write_db $::env(FLOW_OUTPUT)
