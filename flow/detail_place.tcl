# Detailed placement

source flow/common.tcl
set block [ord::get_db_block]

# Dissolve the core groups before legalizing. They fenced each core in global placement,
# but the legalizer's fence mode fails on the port and repair buffers, which join no
# group (DPL-0034), and on crowded region corners (DPL-0017). The regions stay.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
detailed_placement

# Repair the slews that legalizing left, legalize the new buffers, and connect them
estimate_parasitics -placement
serial repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Count the core cells that legalizing moved out of their region
foreach region [$block getRegions] {
  regexp {\d+} [$region getName] core
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach inst [$block getInsts] {
    if {![regexp "^g_core\\\\?\\\[$core\\\\?\\\]" [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set bounds [$inst getBBox]
    if {[$bounds xMin] < [$box xMin] || [$bounds xMax] > [$box xMax]} {
      incr outside
    }
  }
  puts "detail_place: $outside cells of core $core outside region [$region getName]"
}

write_db $::env(FLOW_OUTPUT)
