# Tile timing, common to every mode

if {$tile_mode eq "func"} {
  set clk_period 1250
  set adc_period 2500
} elseif {$tile_mode eq "shift"} {
  set clk_period 10000
  set adc_period 10000
} else {
  error "tile_timing.sdc: unknown mode $tile_mode"
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Array clocks
create_clock -name adc0_clk -period $adc_period [get_ports adc0_clk]
create_clock -name adc1_clk -period $adc_period [get_ports adc1_clk]
set_clock_uncertainty -setup 75 [get_clocks {adc0_clk adc1_clk}]
set_clock_uncertainty -hold 10 [get_clocks {adc0_clk adc1_clk}]

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros, typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set adc0_outside [at_mean_arrival adc0_clk]
set adc1_outside [at_mean_arrival adc1_clk]

if {$tile_mode eq "func"} {
  set net_budget 560
  set dac_budget 440
  set adc_budget 1000
} else {
  set net_budget [expr {$clk_period / 2}]
  set dac_budget [expr {$clk_period / 2}]
  set adc_budget [expr {$adc_period / 2}]
}
set clk_half [expr {$clk_period / 2}]
set adc_half [expr {$adc_period / 2}]

# Network
set net_inputs [get_ports {net_rx_valid net_rx_head net_rx_class net_rx_flit[*] net_tx_credit[*]}]
set net_outputs [get_ports {net_rx_credit[*] net_tx_valid net_tx_head net_tx_class net_tx_flit[*]}]
set_input_delay {*}$clk_outside -max $net_budget $net_inputs
set_input_delay {*}$clk_outside -min 0 $net_inputs
set_output_delay {*}$clk_outside -max $net_budget $net_outputs
set_output_delay {*}$clk_outside -min 0 $net_outputs

# DAC ports
set dac_outputs [get_ports {dac0_valid dac0_first dac0_data[*] dac1_valid dac1_first dac1_data[*]}]
set_output_delay {*}$clk_outside -max $dac_budget $dac_outputs
set_output_delay {*}$clk_outside -min 0 $dac_outputs

# ADC ports, each on its own array clock
set adc0_inputs [get_ports {adc0_valid adc0_first adc0_code[*]}]
set adc1_inputs [get_ports {adc1_valid adc1_first adc1_code[*]}]
set_input_delay {*}$adc0_outside -max $adc_budget $adc0_inputs
set_input_delay {*}$adc0_outside -min 0 $adc0_inputs
set_input_delay {*}$adc1_outside -max $adc_budget $adc1_inputs
set_input_delay {*}$adc1_outside -min 0 $adc1_inputs

# Test ports: chains 0 to 13 shift on clk, chain 14 on adc0_clk, chain 15 on adc1_clk
set clk_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_outside -max $clk_half $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max $clk_half $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs
set_input_delay {*}$adc0_outside -max $adc_half [get_ports {scan_in[14]}]
set_input_delay {*}$adc0_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$adc0_outside -max $adc_half [get_ports {scan_out[14]}]
set_output_delay {*}$adc0_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$adc1_outside -max $adc_half [get_ports {scan_in[15]}]
set_input_delay {*}$adc1_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$adc1_outside -max $adc_half [get_ports {scan_out[15]}]
set_output_delay {*}$adc1_outside -min 0 [get_ports {scan_out[15]}]

# Resets
set reset_inputs [get_ports {rst_n rst_adc0_n rst_adc1_n}]

# The resets are asynchronous at the pins, and two-stage synchronizers take both their
# assertion and their release, so the pins reach only the first stages and the test-mode
# bypass. Those paths are bounded by one core clock period. The input delay only gives
# the pins an arrival, without which the first stages' D pins stay untimed, and the
# maximum delay replaces the clock's requirement on every path from them.
set_input_delay 0 -clock clk $reset_inputs
set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs
# The synchronizers sample the pins at any time, so the reset pins have no hold check.
set_false_path -hold -from $reset_inputs

# ADC FIFO crossings
set crossing_bound [expr {min($clk_period, $adc_period)}]

# Core 0 write side to read side: the Gray write pointer passes a two-stage synchronizer and
# the FIFO words are held while valid, so both must only settle within one core clock period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks adc0_clk] -to [get_clocks clk]
# Core 0 write side to read side: the synchronizer samples at any time, so there is no hold check.
set_false_path -hold -from [get_clocks adc0_clk] -to [get_clocks clk]
# Core 0 read side to write side: the Gray read pointer passes a two-stage synchronizer in adc0_clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks adc0_clk]
# Core 0 read side to write side: the synchronizer samples at any time, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc0_clk]

# Core 1 write side to read side: as for core 0.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks adc1_clk] -to [get_clocks clk]
# Core 1 write side to read side: the synchronizer samples at any time, so there is no hold check.
set_false_path -hold -from [get_clocks adc1_clk] -to [get_clocks clk]
# Core 1 read side to write side: the Gray read pointer passes a two-stage synchronizer in adc1_clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks adc1_clk]
# Core 1 read side to write side: the synchronizer samples at any time, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc1_clk]
