# Repair after placement

source flow/common.tcl
estimate_parasitics -placement

# Buffer every port, then fix slew, capacitance and fanout. The fanout limit makes
# the repair build trees for the reset and scan-enable nets, which reach every flip-flop.
buffer_ports
set_max_fanout 24 [current_design]
serial repair_design

# Recover setup on the slow corner
serial repair_timing -setup -verbose

# Connect the supply pins of the new buffers
global_connect
write_db $::env(FLOW_OUTPUT)
