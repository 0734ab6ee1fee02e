# Flow settings

# Floorplan
set core_utilization 0.54
set core_aspect 1.5
set die_margin 2.16
set macro_edge_clearance 14.0
set macro_halo 2.16
set bank_channel 24.0
set receive_buffer_gap 6.0

# Pins
set pin_layer_north_south M5
set pin_layer_west M4

# Scan
set scan_chains 16

# Routing
set signal_layers {M1 M7}
set min_routing_layer M2
set max_routing_layer M7

# Global routing and repair
set route_adjustment 0.25
set hold_margin 10

# Threads
# Run the resizer on one thread. At eight threads, repair_design on the same database
# chose other sizes for 3 of 1,659 buffers in one run of two (runs/repeat.rst), while
# one thread repeated exactly; the other steps repeat at any thread count.
proc serial {args} {
  set threads [thread_count]
  set_thread_count 1
  set failed [catch {uplevel 1 $args} result options]
  set_thread_count $threads
  return -options $options $result
}

# Clock balancing in the ECO
set clock_eco_insertion 344.0
set clock_eco_skew 74.0

# Final stage
set final_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
