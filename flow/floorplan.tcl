# Floorplan

source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell area and the SRAM area
set cell_area 0.0
set macro_area 0.0
set sram_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend sram_list $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, %d SRAMs %.1f um2" $cell_area [llength $sram_list] $macro_area]
if {[llength $sram_list] != 10} {
  error "floorplan: expected 10 SRAMs, found [llength $sram_list]"
}

# The outline is fixed at RTL freeze (specification, Floorplan): a core of 227.61 x
# 151.74 um inside a 2.16 um margin, a die of 231.93 x 156.06 um. The synthesized area
# only reports the utilization that it gives, and a netlist that no longer fits the
# planned 54% by more than two points stops the stage.
set row_height 0.27
set site_width 0.054
set core_width 227.61
set core_height 151.74
if {abs($core_height / (2 * $row_height) - round($core_height / (2 * $row_height))) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: the fixed core is off the row and site grid"
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
        $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}]]
if {abs($start_utilization - $core_utilization) > 0.02} {
  error [format "floorplan: starting utilization %.1f%% is more than 2 points from %.1f%%" \
           [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $tracks_script

# Find each SRAM's role
source flow/srams.tcl
set srams [find_srams $block]

# Place one SRAM at core coordinates. The macro placer moves an SRAM up to the 48 nm
# grid of the M4 tracks that its pins need, so y is rounded down to it here, which
# keeps stacked and north-edge SRAMs inside their space.
proc place_sram {inst x y orientation} {
  global die_margin
  set x [expr {round(($die_margin + $x) * 1000) / 1000.0}]
  set y [expr {floor(($die_margin + $y) / 0.048 + 1e-6) * 0.048}]
  set y [expr {round($y * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "floorplan: %-18s %-36s at %8.3f %8.3f %s" [[$inst getMaster] getName] \
          [$inst getName] $x $y $orientation]
}
proc sram_width {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
proc sram_height {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# Shared-memory banks at the south edge, pins facing each other across the channel.
# A mirrored (MY) SRAM has its pins on the east side.
set middle [expr {$core_width / 2}]
set bank0 [dict get $srams bank0]
set bank1 [dict get $srams bank1]
set bank0_x [expr {$middle - $bank_channel / 2 - [sram_width $bank0]}]
set bank1_x [expr {$middle + $bank_channel / 2}]
place_sram $bank0 $bank0_x 0 MY
place_sram $bank1 $bank1_x 0 R0

# Attribute SRAMs on top of their banks, pin edges in line with the banks'
set attribute0 [dict get $srams attribute0]
set attribute1 [dict get $srams attribute1]
set attribute_y [sram_height $bank0]
place_sram $attribute0 [expr {$middle - $bank_channel / 2 - [sram_width $attribute0]}] $attribute_y MY
place_sram $attribute1 $bank1_x $attribute_y R0
set column_top [expr {$attribute_y + [sram_height $attribute0]}]
if {$core_height - $column_top < $macro_edge_clearance} {
  error [format "floorplan: the bank column leaves %.2f um to the north edge" [expr {$core_height - $column_top}]]
}

# Receive buffer halves against the north edge, on either side of the bank column, pins inward
set receive_low [dict get $srams receive_low]
set receive_high [dict get $srams receive_high]
set receive_y [expr {$core_height - [sram_height $receive_low]}]
set receive_low_x [expr {$bank0_x - $receive_buffer_gap - [sram_width $receive_low]}]
set receive_high_x [expr {$bank1_x + [sram_width $bank1] + $receive_buffer_gap}]
place_sram $receive_low $receive_low_x $receive_y MY
place_sram $receive_high $receive_high_x $receive_y R0

# Each core's instruction SRAM in its outer north corner, its register file just below,
# both flush with the outer edge and pins inward. Core 1 is the mirror image of core 0.
foreach core {0 1} orientation {MY R0} {
  set imem [dict get $srams imem$core]
  set rf [dict get $srams rf$core]
  set imem_x [expr {$core == 0 ? 0 : $core_width - [sram_width $imem]}]
  set rf_x [expr {$core == 0 ? 0 : $core_width - [sram_width $rf]}]
  place_sram $imem $imem_x [expr {$core_height - [sram_height $imem]}] $orientation
  set imem_bottom [expr {double([[$imem getBBox] yMin]) / $dbu - $die_margin}]
  place_sram $rf $rf_x [expr {$imem_bottom - [sram_height $rf]}] $orientation
}

# Fix the SRAMs and keep cells out of a ring around each one, clear of its pins and
# of the short rows that the taps would not reach. Placement blockages would do the
# same, but the global placer counts every blockage against every region.
foreach inst $sram_list {
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo [lrepeat 4 $macro_halo]
}

# Core regions, each from its outer edge to the receive buffer beside the bank column.
# A core's own SRAMs join its group too, because the global placer counts only group
# members as fixed area inside a region.
set core_regions [list \
  0 [list 0 0 [expr {$receive_low_x - $macro_halo}] $core_height] \
  1 [list [expr {$receive_high_x + [sram_width $receive_high] + $macro_halo}] 0 $core_width $core_height]]
foreach {core box} $core_regions {
  set region [odb::dbRegion_create $block core$core]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round(($value + $die_margin) * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region core$core]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^g_core\\\\?\\\[$core\\\\?\\\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: region core%d %.2f %.2f %.2f %.2f with %d instances" $core {*}$box $members]
}

# Pins
source flow/pins.tcl

write_db $::env(FLOW_OUTPUT)
