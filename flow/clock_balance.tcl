# Clock tree balancing

# Report the arrival and slew at each level of the tree
proc report_levels {title} {
  set levels {
    trunk  {clk_trunk_pin Y}  root {clk_trunk_root Y}  spoke {clk_spoke_* Y}  branch {clk_branch_* Y}
    leaf {clk_leaf_* Y}  gate {*_clone_* GCLK}  group {clk_group_* Y}
  }
  foreach {level spec} $levels {
    lassign $spec pattern output
    set arrivals {}
    set input_slews {}
    foreach cell [get_cells $pattern] {
      set name [get_full_name $cell]
      set pin [get_pins -quiet $name/$output]
      if {![llength $pin]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
      set input [get_pins -quiet $name/[expr {$output eq "GCLK" ? "CLK" : "A"}]]
      lappend input_slews [get_property $input slew_max_rise]
    }
    if {![llength $arrivals]} continue
    puts [format "balance: %s, %-6s %4d cells, output %.1f to %.1f ps, input slew up to %.1f ps" $title $level \
            [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [tcl::mathfunc::max {*}$input_slews]]
  }
}

# Step cells down a ladder of sizes until they come within a few ps of the target
# arrival at their output. Each round steps every early cell at once and takes back the
# steps that overshoot the target or the slew limit at the loads, since the parasitics
# are estimated again only between rounds. A cell taken back is not stepped again.
proc output_load_slew {name output} {
  set block [ord::get_db_block]
  set slew 0.0
  foreach iterm [[[[$block findInst $name] findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
proc cell_arrivals {cells} {
  set arrivals {}
  dict for {name entry} $cells {
    set pins [lindex $entry 2]
    if {![llength $pins]} {
      set pins [list "$name/[lindex $entry 0]"]
    }
    dict set arrivals $name [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  }
  return $arrivals
}
proc balance_cells {title cells target margin max_slew} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    set arrivals [cell_arrivals $cells]
    set stepped {}
    dict for {name entry} $cells {
      lassign $entry output ladder
      if {[dict get $arrivals $name] >= $target - $margin} continue
      set master_name [[[$block findInst $name] getMaster] getName]
      set position [lsearch -exact $ladder $master_name]
      if {$position < 0 || $position + 1 >= [llength $ladder]} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder [expr {$position + 1}]]] 0]
      lappend stepped $name $master_name
    }
    if {![llength $stepped]} break
    estimate_parasitics -global_routing
    set arrivals [cell_arrivals $cells]
    set undone 0
    foreach {name master_name} $stepped {
      set output [lindex [dict get $cells $name] 0]
      if {[dict get $arrivals $name] > $target || [output_load_slew $name $output] > $max_slew} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
        dict set cells $name [list $output {} [lindex [dict get $cells $name] 2]]
        incr undone
      }
    }
    if {$undone} {
      estimate_parasitics -global_routing
    }
    puts [format "balance: %s round %d to %.1f ps, %d cells stepped down, %d taken back" \
            $title $round $target [expr {[llength $stepped] / 2}] $undone]
  }
}

# Step late cells up the ladder, one size a round, and take back a step that did not
# make the cell earlier
proc speed_up_cells {title cells target margin} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set arrivals [cell_arrivals $cells]
    set stepped {}
    dict for {name entry} $cells {
      lassign $entry output ladder
      if {[dict get $arrivals $name] <= $target + $margin} continue
      set master_name [[[$block findInst $name] getMaster] getName]
      set position [lsearch -exact $ladder $master_name]
      if {$position <= 0} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder [expr {$position - 1}]]] 0]
      lappend stepped $name $master_name [dict get $arrivals $name]
    }
    if {![llength $stepped]} break
    estimate_parasitics -global_routing
    set arrivals [cell_arrivals $cells]
    set undone 0
    foreach {name master_name before} $stepped {
      if {[dict get $arrivals $name] >= $before} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
        dict set cells $name [list [lindex [dict get $cells $name] 0] {} [lindex [dict get $cells $name] 2]]
        incr undone
      }
    }
    if {$undone} {
      estimate_parasitics -global_routing
    }
    puts [format "balance: %s round %d above %.1f ps, %d cells stepped up, %d taken back" \
            $title $round $target [expr {[llength $stepped] / 3}] $undone]
  }
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Balance the core clock tree on the global route's parasitics, from the spokes down.
# The last stage holds the clock gates and group buffers on the leaf nets.
proc balance_clock_tree {} {
  set block [ord::get_db_block]
  set last_stage_cells {}
  foreach inst [$block getInsts] {
    if {![string match clk_leaf_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]] || [string match clk_group_* [$load getName]]} {
        lappend last_stage_cells $load
      }
    }
  }

  # Balance the spokes on the outputs of their branches
  set spoke_cells {}
  foreach inst [$block getInsts] {
    if {![string match clk_spoke_* [$inst getName]]} continue
    set below {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend below "[[$iterm getInst] getName]/Y"
      }
    }
    dict set spoke_cells [$inst getName] [list Y {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
      BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} $below]
  }
  set spoke_target [tcl::mathfunc::max {*}[dict values [cell_arrivals $spoke_cells]]]
  balance_cells spoke $spoke_cells $spoke_target 3 100

  # Balance the leaves next. A leaf whose loads are near or few is early, so it is stepped
  # down in size, inside LVT so that the tree tracks from SS to FF, as long as the latest
  # gate or buffer output below it stays within the target of the last stage. The slew
  # limit at the gate inputs is 100 ps at SS.
  set last_outputs {}
  foreach inst $last_stage_cells {
    dict set last_outputs [$inst getName] [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  }
  set leaf_cells {}
  foreach inst [$block getInsts] {
    if {![string match clk_leaf_* [$inst getName]]} continue
    set below {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getName]
      lappend below "$load/[expr {[dict exists $last_outputs $load] ? [dict get $last_outputs $load] : "Y"}]"
    }
    dict set leaf_cells [$inst getName] [list Y {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
      BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L} $below]
  }
  set last_arrivals {}
  dict for {name output} $last_outputs {
    lappend last_arrivals [get_property [get_pins $name/$output] arrival_max_rise]
  }
  set leaf_target [percentile $last_arrivals 0.99]
  balance_cells leaf $leaf_cells $leaf_target 6 100

  # Balance the last stage. Gates and group buffers that drive few flip-flops are fast, so
  # the earliest of them are stepped down in size the same way.
  set last_stage {}
  foreach inst $last_stage_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set last_stage [$inst getName] [list GCLK {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L
        ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L}]
    } else {
      dict set last_stage [$inst getName] [list Y {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L
        BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}]
    }
  }
  set last_target [percentile [dict values [cell_arrivals $last_stage]] 0.99]
  balance_cells "last stage" $last_stage $last_target 4 80

  # Put a delay buffer ahead of each gate or group buffer that is still more than 15 ps
  # early after its steps. Most of them drive one or two flip-flops near their leaf.
  # The buffers are made in the database inside an incremental global route, which
  # routes their nets, because insert_buffer stops on the parasitics that each insertion
  # leaves out of date (EST-0104).
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set arrivals [cell_arrivals $last_stage]
  set index 0
  set delayed 0
  global_route -start_incremental
  dict for {name entry} $last_stage {
    if {[dict get $arrivals $name] >= $last_target - 15} continue
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set leaf_net [$input getNet]
    while {[$block findInst "clk_delay_[incr index]"] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $delay_master "clk_delay_$index"]
    set delay_net [odb::dbNet_create $block "clk_delay_${index}_out"]
    $delay_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $delay_net
    $input connect $delay_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delayed
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "balance: $delayed delay buffers ahead of early gates and group buffers"

  # Speed up the leaves and last-stage cells that stay late, which sets the insertion
  speed_up_cells leaf $leaf_cells $leaf_target 6
  speed_up_cells "last stage" $last_stage $last_target 4

  # Step gates and group buffers back up where the slew at their flip-flops is over
  # 80 ps at SS, since routed leaf nets come out longer than their first estimate
  for {set round 1} {$round <= 3} {incr round} {
    set stepped 0
    dict for {name entry} $last_stage {
      lassign $entry output ladder
      if {[output_load_slew $name $output] <= 80} continue
      set position [lsearch -exact $ladder [[[$block findInst $name] getMaster] getName]]
      if {$position <= 0} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder [expr {$position - 1}]]] 0]
      incr stepped
    }
    if {!$stepped} break
    estimate_parasitics -global_routing
    puts "balance: last stage slew round $round, $stepped cells stepped up"
  }
}
