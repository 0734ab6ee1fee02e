# GDS stream-out

source build/tech/tech.tcl
set def_file $::env(STREAM_DEF)
set gds_file $::env(STREAM_OUTPUT)
set final_dir [file dirname $def_file]
set utils $::env(FLOW_HOME)/util

# Write the layer set-up with LEF paths counted from the DEF's folder, since the
# stream-out resolves them from there and drops vias silently where it cannot
exec $::env(PYTHON_EXE) $utils/generate_klayout_tech.py \
  --template $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $final_dir/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $final_dir >@ stdout 2>@ stderr

# Merge the cell layouts into the routed design. The SRAM abstracts have no layout.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=huasco_tile -rd in_def=$def_file -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$gds_file -rd tech_file=$final_dir/klayout.lyt -rd layer_map= \
  -r $utils/def2stream.py >@ stdout 2>@ stderr
if {![file exists $gds_file] || [file size $gds_file] == 0} {
  error "stream: $gds_file was not written"
}
