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

# Final stage
set final_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
