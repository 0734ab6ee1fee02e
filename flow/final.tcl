# Fill, extraction-free timing report and the final database

source flow/common_tree.tcl
set stage_dir [file dirname $::env(FLOW_OUTPUT)]

# Fill the rows with filler cells only, in both flavours, since each row takes the
# implant of its flavour. Decap cells put in after routing can break the spacing to
# routed wires.
set fill_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Write the database and the DEF for the stream-out, before any extraction
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog [file rootname $::env(FLOW_OUTPUT)].v

# Time the routed design on extracted wire, read back for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/huasco_tile.spef
read_spef -corner slow $stage_dir/huasco_tile.spef
read_spef -corner fast $stage_dir/huasco_tile.spef
report_corner_timing $stage_dir/timing.rpt
report_design_area
