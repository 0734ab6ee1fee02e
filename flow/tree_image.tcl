# Upper clock tree picture

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Show the SRAMs and the tree buffers, without cells, wires and fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the upper tree by level, with the nets that each level drives
set levels {
  clk_trunk_*  4
  clk_spoke_*  4
  clk_branch_* 1
}
foreach {pattern group} $levels {
  set insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {![llength $insts]} continue
  puts "tree_image: [llength $insts] cells named $pattern"
  select -type Inst -name $pattern -highlight $group
  select -type Net -name ${pattern}_out -highlight $group
}
select -type Net -name clk -highlight 4

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 900 $::env(FLOW_IMAGE)
exit
