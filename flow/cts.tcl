# Clock tree with cloned gates

source build/tech/tech.tcl
source flow/settings.tcl
source $liberty_messages

# Read both corners, SS for setup and FF for hold, macros in each
define_corners slow fast
foreach lib $libs(SS) {
  read_liberty -corner slow $lib
}
foreach lib $libs(FF) {
  read_liberty -corner fast $lib
}

set flow_input $::env(FLOW_INPUT)
puts "cts: reading $flow_input"
read_db $flow_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Read the constraints, and stop on any name that matches nothing
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/huasco_tile.sdc"}]
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    error "cts: the SDC gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}
read_constraints $sdc_file

source $rc_script
source flow/layer_rc.tcl
set_dont_use $place_dont_use

# Split a list of {iterm x y} into compact groups of at most size members and at most
# span across (width plus height, in dbu), by cutting the longer side of the bounding box
# at the matching rank
proc split_sinks {points size {span 0}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1 && $span > 0 && $count > 1 && $width + $height > $span} {
    set parts 2
  }
  if {$parts <= 1} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round(double($count) * $first_parts / $parts))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
            [split_sinks [lrange $sorted $cut end] $size $span]]
}

proc pin_points {iterms} {
  lmap iterm $iterms {
    set box [$iterm getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Place an instance centred on the mean of a group of pins
proc place_at_group {inst group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / $count}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Sort the loads of clk into SRAM clock pins, clock gates and flip-flops
set clock_net [$block findNet clk]
set macro_clock_pins {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
puts "cts: clk drives [llength $registers] flip-flops, [llength $gates] clock gates and\
      [llength $macro_clock_pins] SRAM clock pins"

# Clone each clock gate once for every group of its flip-flops, placed at the group. The
# gates then drive their flip-flops with no tree between, so gated and free registers sit
# at the same depth and need no delay chain to balance them. Every gate starts at full
# drive and is slowed later where it is early. The span limit splits the groups of gates
# whose flip-flops are scattered.
set gate_group_size 24
set group_span [expr {30 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_sinks [pin_points $loads] $gate_group_size $group_span]
  $gate swapMaster $gate_master
  place_at_group $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach point $group {
      [lindex $point 0] connect $clone_net
    }
    place_at_group $clone $group
    incr clone_count
  }
}
puts "cts: $clone_count clock gate clones, at most $gate_group_size flip-flops a gate"

# Give the free flip-flops a buffer for each group, so that they sit one cell below the
# tree as the gated ones do
set group_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set free_group_size 24
set index 0
foreach group [split_sinks [pin_points $registers] $free_group_size $group_span] {
  incr index
  set buffer [odb::dbInst_create $block $group_master "clk_group_$index"]
  [$buffer findITerm A] connect $clock_net
  set group_net [odb::dbNet_create $block "clk_group_${index}_out"]
  $group_net setSigType CLOCK
  [$buffer findITerm Y] connect $group_net
  foreach point $group {
    [lindex $point 0] connect $group_net
  }
  place_at_group $buffer $group
}
puts "cts: $index group buffers for the free flip-flops"

# Give each SRAM a buffer just outside the edge that holds its clock pins, so that the
# tree ends next to the pins and not on a long leaf net
set macro_buffer_name BUFx16f_ASAP7_75t_L
set macro_buffer [[ord::get_db] findMaster $macro_buffer_name]
set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set gap [expr {int($macro_halo * $dbu) + 2 * [$macro_buffer getHeight]}]
dict for {name iterms} $macro_pins_by_inst {
  set macro [[lindex $iterms 0] getInst]
  set macro_box [$macro getBBox]
  set points [pin_points $iterms]
  set x [lindex $points 0 1]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
  if {abs($x - [$macro_box xMax]) < abs($x - [$macro_box xMin])} {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$macro_buffer getWidth]}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer "[$macro getName]_clock_buffer"]
  $buffer setLocation $buffer_x [expr {$y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  set macro_net [odb::dbNet_create $block "[$macro getName]_clock"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  puts [format "cts: %s clock buffer at (%.1f, %.1f)" [$macro getName] \
          [expr {$buffer_x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Find the clock pin and the tile centre
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Place the trunk: a buffer under the pin and the root at the centre, with no repeater
# between. On the wide M6/M7 rule a repeater pays only beyond about 400 um, and the
# trunk is about 170 um.
set trunk_start_x [expr {$pin_x - 3 * $dbu}]
set trunk_start_y [expr {$pin_y - 4 * $dbu}]
set trunk_points [list \
  [list clk_trunk_pin BUFx12_ASAP7_75t_L $trunk_start_x $trunk_start_y] \
  [list clk_trunk_root $cts_root_buffer $centre_x $centre_y]]
foreach point $trunk_points {
  lassign $point name master_name x y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      error "cts: trunk buffer $name at ([expr {$x / $dbu}], [expr {$y / $dbu}]) falls on [$inst getName]"
    }
  }
}

# Build the trunk, each buffer driving a new net
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set driven_net $clock_net
foreach point $trunk_points {
  lassign $point name master_name x y
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driven_net
  set driven_net [odb::dbNet_create $block ${name}_out]
  $driven_net setSigType CLOCK
  [$inst findITerm Y] connect $driven_net
  puts "cts: trunk buffer $name ($master_name) at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}
set root_net $driven_net

# Build the tree from the leaves up. Each level groups the inputs below it into compact
# groups and drives each group from a buffer at its centre, and the root at the centre
# drives the eight branch buffers. The tree is built here and not by
# clock_tree_synthesis, whose binary H-tree put six buffers between the root and the
# gates.
proc build_level {loads size master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach group [split_sinks $loads $size] {
    incr index
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_${index}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 0] connect $net
    }
    place_at_group $buffer $group
    lappend inputs [lindex [pin_points [list [$buffer findITerm A]]] 0]
  }
  puts "cts: $index buffers of $master_name at level $prefix"
  return $inputs
}
set loads [build_level [pin_points $sinks] 10 BUFx16f_ASAP7_75t_L clk_leaf]
set branch_count 8
set loads [build_level $loads [expr {([llength $loads] + $branch_count - 1) / $branch_count}] \
             $cts_root_buffer clk_branch]

# Drive each branch from a spoke buffer beside the root. On one shared root net the far
# branches saw up to 50 ps more wire delay than the near ones on extracted wire, which
# the estimate spread evenly over all eight. A point-to-point spoke is estimated well,
# and its delay follows its own length.
set spoke_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach point $loads {
  incr index
  lassign $point iterm branch_x branch_y
  set spoke [odb::dbInst_create $block $spoke_master "clk_spoke_$index"]
  set spoke_x [expr {round($centre_x + 0.1 * ($branch_x - $centre_x))}]
  set spoke_y [expr {round($centre_y + 0.1 * ($branch_y - $centre_y))}]
  $spoke setLocation [expr {$spoke_x - [$spoke_master getWidth] / 2}] $spoke_y
  $spoke setPlacementStatus PLACED
  [$spoke findITerm A] connect $root_net
  set spoke_net [odb::dbNet_create $block "clk_spoke_${index}_out"]
  $spoke_net setSigType CLOCK
  [$spoke findITerm Y] connect $spoke_net
  $iterm connect $spoke_net
}
puts "cts: [llength $loads] branch buffers on their own spokes from [$root_net getName]"

# Set the clock routing rules and the wire estimate of the upper tree
source flow/clock_routing.tcl

# Build the array clock trees. The builder only buffers the nets that it is given, so the
# nets behind the array clocks' own gates are listed too.
set array_nets {adc0_clk adc1_clk}
foreach name {adc0_clk adc1_clk} {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated_net [[$inst findITerm GCLK] getNet]
      if {$gated_net ne "NULL"} {
        lappend array_nets [$gated_net getName]
      }
    }
  }
}
puts "cts: [llength $array_nets] array clock nets for the tree builder"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [join $array_nets " "] -sink_clustering_enable -apply_ndr none
report_cts

# Legalize the tree
detailed_placement
puts "cts: tree built after [expr {[clock seconds] - $start_time}] s"

# Route the clock nets alone, so that the tree is balanced on routed clock wire. The
# other nets are marked special for the route, which the router then skips, because a
# route of the whole design takes twelve minutes here and the global route stage routes
# them all again.
set skipped_nets {}
foreach name $array_nets {
  [$block findNet $name] setSigType CLOCK
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
    $net setSpecial
    lappend skipped_nets $net
  }
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 30 -critical_nets_percentage 0
foreach net $skipped_nets {
  $net clearSpecial
}
puts "cts: clock nets routed after [expr {[clock seconds] - $start_time}] s, [llength $skipped_nets] other nets left"

# Report the wire of each kind of clock net by layer, from the route guides
set layer_lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {[$net getNonDefaultRule] ne "NULL"} {
    set kind upper
  } elseif {[string match clk_leaf_*_out $name]} {
    set kind leaf
  } elseif {[string match clk_group_*_out $name] || [string match *_clone_* $name]} {
    set kind gate
  } else {
    set kind other
  }
  set net_lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict set net_lengths $layer [expr {[dict exists $net_lengths $layer] ? [dict get $net_lengths $layer] + $length : $length}]
    dict set layer_lengths $kind $layer [expr {[dict exists $layer_lengths $kind $layer] ? [dict get $layer_lengths $kind $layer] + $length : $length}]
  }
  if {$kind eq "upper"} {
    puts "cts: upper tree net $name guides (um): [join [lmap {layer length} [lsort -stride 2 $net_lengths] {format {%s %.0f} $layer $length}] {, }]"
  }
}
dict for {kind lengths} $layer_lengths {
  puts "cts: $kind clock nets, guides (um): [join [lmap {layer length} [lsort -stride 2 $lengths] {format {%s %.0f} $layer $length}] {, }]"
}

source flow/clock_balance.tcl
estimate_parasitics -global_routing
report_levels "routed, before balancing"

balance_clock_tree
report_levels "routed, after balancing"

# Stop here for tree trials, with the routed parasitics written for the check
if {[info exists ::env(CTS_SKIP_REPAIR)]} {
  estimate_parasitics -global_routing -spef_file [file rootname $::env(FLOW_OUTPUT)].spef
  write_db $::env(FLOW_OUTPUT)
  puts "cts: stopped before repair after [expr {[clock seconds] - $start_time}] s"
  exit
}

# Read the constraints again, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair the enable nets, which now reach every clone of their gate
serial repair_design
report_worst_slack -max -digits 1

# Repair setup at SS and hold at FF. The hold margin covers the gap between the
# placement estimate and extracted wire.
serial repair_timing -setup -verbose
set cells_before_hold [llength [$block getInsts]]
serial repair_timing -hold -hold_margin 10 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

# Legalize the repair and connect the supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing by clock and corner
foreach clock {clk adc0_clk adc1_clk {path delay}} {
  foreach {side corner} {max slow min fast} {
    set worst [find_timing_paths -path_group [list $clock] -path_delay $side -corner $corner \
                 -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set failing [find_timing_paths -path_group [list $clock] -path_delay $side -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "cts: %-10s %s %-4s WNS %s ps  TNS %.1f ps  failing endpoints %d" \
            [string map {{ } _} $clock] [expr {$side eq "max" ? "setup" : "hold "}] $corner \
            $wns $total [llength $failing]]
  }
}
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

write_db $::env(FLOW_OUTPUT)

# Report the port registers' clk arrival against the mean arrival at each corner, with
# the arrival taken midway between early and late as the port budgets take it. The
# enables test_mode and scan_en reach every scan flip-flop, so they are left out here.
lassign [::clock_arrival::measure clk] clock_name register_arrivals mean_arrivals
set arrival_by_inst {}
dict for {pin corners} $register_arrivals {
  dict set arrival_by_inst [get_full_name [$pin instance]] $corners
}
set port_registers {}
set input_ports [get_ports {net_rx_valid net_rx_head net_rx_class net_rx_flit* net_tx_credit* scan_in*}]
set output_ports [get_ports {net_rx_credit* net_tx_valid net_tx_head net_tx_class net_tx_flit*
  dac0_* dac1_* scan_out*}]
foreach {side ports} [list -from $input_ports -to $output_ports] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $arrival_by_inst $inst_name]} {
        dict set port_registers $inst_name 1
      }
    }
  }
}
dict for {corner mean} $mean_arrivals {
  set worst 0.0
  set worst_name ""
  foreach inst_name [dict keys $port_registers] {
    set offset [expr {[dict get $arrival_by_inst $inst_name $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $inst_name
    }
  }
  puts [format "cts: port registers at %s: %d on clk, mean clk arrival %.1f ps, worst offset %+.1f ps (%s)" \
          $corner [dict size $port_registers] [expr {$mean * 1e12}] [expr {$worst * 1e12}] $worst_name]
}
puts "cts: $hold_buffers hold buffers"
puts "cts: stage took [expr {[clock seconds] - $start_time}] s"
