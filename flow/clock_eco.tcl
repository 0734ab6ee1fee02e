# Clock tree balancing on extracted wire

# Late or early arrival of the rising clk edge at a pin at SS, in ps
proc eco_clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} continue
      if {$scene ne "slow" || $clock ne "clk" || $mark ne "^"} continue
      set time [expr {[$path arrival] * 1e12}]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
  }
  return $found
}

# Worst slew at SS over a list of pins, in ps
proc eco_clock_slew {pins} {
  set scene [get_scenes slow]
  set worst 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scene max 0 3]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Bring the arrivals up to date, which the path iterators below do not do themselves
proc eco_clock_update {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# The cell that drives the clock input of a tree cell
proc eco_clock_parent {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Collect the clk sinks, flip-flop and SRAM clock pins, by the tree cell that drives
# them: a clock gate, a group buffer or an SRAM's buffer
proc eco_clock_cells {} {
  set block [ord::get_db_block]
  eco_clock_update
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set cells {}
  foreach pin $pins {
    set late [eco_clock_arrival $pin max]
    if {$late eq ""} continue
    set early [eco_clock_arrival $pin min]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} continue
    if {[dict exists $cells $driver]} {
      lassign [dict get $cells $driver] cell_late cell_early cell_pins
      dict set cells $driver [list [expr {max($cell_late, $late)}] [expr {min($cell_early, $early)}] \
                                [concat $cell_pins [list $pin]]]
    } else {
      dict set cells $driver [list $late $early [list $pin]]
    }
  }
  return $cells
}

# Report insertion, skew and the late arrivals below each branch
proc eco_clock_report {title cells} {
  set lates {}
  set earlies {}
  set by_branch {}
  dict for {name entry} $cells {
    lassign $entry late early
    lappend lates $late
    lappend earlies $early
    set branch $name
    for {set depth 0} {$depth < 4 && ![string match clk_branch_* $branch] && $branch ne ""} {incr depth} {
      set branch [eco_clock_parent $branch]
    }
    if {![string match clk_branch_* $branch]} {
      set branch other
    }
    dict lappend by_branch $branch $late
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$earlies]}]
  puts [format "clock: %s, %d cells, insertion %.1f ps, skew %.1f ps, late arrivals %.1f to %.1f ps" \
          $title [dict size $cells] $insertion $skew [tcl::mathfunc::min {*}$lates] $insertion]
  foreach branch [lsort -dictionary [dict keys $by_branch]] {
    set values [dict get $by_branch $branch]
    puts [format "clock: %s, %-14s %4d cells, late %.1f to %.1f ps, mean %.1f ps" $title $branch \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return [list $insertion $skew]
}

# Size ladders of the cells that drive clk sinks
proc eco_clock_ladder {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {[string match ICG* $master]} {
    set ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
      ICGx8DC_ASAP7_75t_L}
  } elseif {[string match *_clock_buffer $name]} {
    set ladder {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  } elseif {[string match clk_group_* $name]} {
    set ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
      BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
  } else {
    return {}
  }
  return [list $ladder [lsearch -exact $ladder $master]]
}

# Balance the cells that drive clk sinks on the parasitics read in this session. Late
# cells are stepped up or lose the delay buffer ahead of them, early cells are stepped
# down or get one. Steps are judged here and taken back where they miss; a removed or
# added buffer leaves its net without parasitics, so those come last, on the figures
# measured before them, and the route and extraction after the ECO give their effect.
proc eco_balance_clock {insertion skew slew_limit} {
  set block [ord::get_db_block]
  set cells [eco_clock_cells]
  lassign [eco_clock_report "extracted, before balancing" $cells] worst_insertion worst_skew

  # Measure the delay buffers ahead of the cells
  set delay_of {}
  set delay_values {}
  dict for {name entry} $cells {
    set parent [eco_clock_parent $name]
    if {![string match clk_delay_* $parent]} continue
    set delay [expr {[get_property [get_pins $parent/Y] arrival_max_rise]
                     - [get_property [get_pins $parent/A] arrival_max_rise]}]
    dict set delay_of $name [list $parent $delay]
    lappend delay_values $delay
  }
  set buffer_delay [expr {[llength $delay_values] ? [tcl::mathop::+ {*}$delay_values] / [llength $delay_values] : 20.0}]
  puts [format "clock: %d delay buffers ahead of sink drivers, mean delay %.1f ps" [dict size $delay_of] $buffer_delay]

  # Plan the late side: a cell more than 6 ps over the insertion target loses its delay
  # buffer where the buffer does not take it below the early bound, else it steps up
  set late_goal [expr {min($insertion, $worst_insertion)}]
  set early_goal [expr {$late_goal - $skew}]
  set removals {}
  set steps {}
  dict for {name entry} $cells {
    lassign $entry late early
    if {$late <= $late_goal} continue
    if {[dict exists $delay_of $name]} {
      lassign [dict get $delay_of $name] parent delay
      if {$late - $late_goal > 6 && $early - $delay * 0.95 / 1.05 >= $early_goal - 5} {
        dict set removals $name $parent
        continue
      }
    }
    dict set steps $name 1
  }

  # Plan the early side: a cell more than 15 ps under the early bound with no delay
  # buffer gets one, else it steps down
  set insertions {}
  dict for {name entry} $cells {
    lassign $entry late early
    if {$early >= $early_goal || [dict exists $steps $name] || [dict exists $removals $name]} continue
    if {$early_goal - $early > 15 && ![dict exists $delay_of $name] && $late + $buffer_delay <= $late_goal} {
      dict set insertions $name 1
    } else {
      dict set steps $name -1
    }
  }

  # Step the sizes, then take back a step that left its cell later than the insertion
  # target, its sinks over the slew limit, or its arrival no better
  set stepped {}
  dict for {name direction} $steps {
    lassign [eco_clock_ladder $name] ladder position
    if {$position < 0} continue
    set next [expr {$position + $direction}]
    if {$next < 0 || $next >= [llength $ladder]} continue
    set master [[[$block findInst $name] getMaster] getName]
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder $next]] 0]
    dict set stepped $name [list $master $direction]
  }
  set taken_back 0
  eco_clock_update
  dict for {name step} $stepped {
    lassign $step master direction
    lassign [dict get $cells $name] late early pins
    set new_late [tcl::mathfunc::max {*}[lmap pin $pins {eco_clock_arrival $pin max}]]
    set new_early [tcl::mathfunc::min {*}[lmap pin $pins {eco_clock_arrival $pin min}]]
    if {$direction > 0} {
      set worse [expr {$new_late >= $late}]
    } else {
      set worse [expr {$new_early <= $early || $new_late > $late_goal || [eco_clock_slew $pins] > $slew_limit}]
    }
    if {$worse} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr taken_back
    }
  }
  set up [llength [lmap {name step} $stepped {expr {[lindex $step 1] > 0 ? 1 : [continue]}}]]
  puts [format "clock: %d cells stepped up and %d down, %d taken back" $up \
          [expr {[dict size $stepped] - $up}] $taken_back]

  # Remove the planned delay buffers
  dict for {name parent} $removals {
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set buffer [$block findInst $parent]
    set upper_net [[$buffer findITerm A] getNet]
    set delay_net [[$buffer findITerm Y] getNet]
    set delay_loads [llength [lmap iterm [$delay_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$delay_loads != 1} {
      puts "clock: $parent drives $delay_loads cells, kept"
      continue
    }
    $input disconnect
    $input connect $upper_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
  }
  puts "clock: [dict size $removals] delay buffers removed"

  # Put a delay buffer ahead of each planned early cell
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index 0
  dict for {name flag} $insertions {
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set upper_net [$input getNet]
    while {[$block findInst "clk_delay_[incr index]"] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $delay_master "clk_delay_$index"]
    set delay_net [odb::dbNet_create $block "clk_delay_${index}_out"]
    $delay_net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [dict size $insertions] delay buffers added"
}

# The leaf above a cell that drives clk sinks, through a delay buffer if there is one
proc eco_clock_leaf {name} {
  set parent $name
  for {set depth 0} {$depth < 3 && ![string match clk_leaf_* $parent] && $parent ne ""} {incr depth} {
    set parent [eco_clock_parent $parent]
  }
  expr {[string match clk_leaf_* $parent] ? $parent : ""}
}

# Step up each leaf whose latest sink is over the late goal, and take the step back where
# the latest sink below it is no earlier. On the extracted ECO database of
# runs/routed_balance.rst, the leaf cells' own delays read 30.7 to 68.4 ps, and the
# latest sink (352.4 ps) sat behind a BUFx5 leaf of 67.9 ps with 10 loads
# (runs/leaf_steps.rst).
proc eco_clock_leaves {cells late_goal} {
  set block [ord::get_db_block]
  set ladder {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set below {}
  dict for {name entry} $cells {
    set leaf [eco_clock_leaf $name]
    if {$leaf eq ""} continue
    dict lappend below $leaf [lindex $entry 2]
  }
  set stepped {}
  dict for {leaf pin_lists} $below {
    set pins [concat {*}$pin_lists]
    set late [tcl::mathfunc::max {*}[lmap pin $pins {eco_clock_arrival $pin max}]]
    if {$late <= $late_goal} continue
    set master [[[$block findInst $leaf] getMaster] getName]
    set position [lsearch -exact $ladder $master]
    if {$position < 0 || $position + 1 >= [llength $ladder]} continue
    replace_cell [get_cells $leaf] [lindex [get_lib_cells */[lindex $ladder [expr {$position + 1}]]] 0]
    dict set stepped $leaf [list $master $late $pins]
  }
  eco_clock_update
  set taken_back 0
  dict for {leaf entry} $stepped {
    lassign $entry master late pins
    set new_late [tcl::mathfunc::max {*}[lmap pin $pins {eco_clock_arrival $pin max}]]
    if {$new_late >= $late} {
      replace_cell [get_cells $leaf] [lindex [get_lib_cells */$master] 0]
      incr taken_back
    }
  }
  if {$taken_back} {
    eco_clock_update
  }
  puts [format "clock: %d leaves stepped up, %d taken back" [dict size $stepped] $taken_back]
  set kept {}
  dict for {leaf entry} $stepped {
    if {[[[$block findInst $leaf] getMaster] getName] ne [lindex $entry 0]} {
      lappend kept $leaf [lindex $entry 0]
    }
  }
  return $kept
}

# Step the sizes of the cells that drive clk sinks, then take back a step that left its
# cell later than the insertion target, its sinks over the slew limit, or its arrival no
# better
proc eco_clock_steps {cells steps late_goal slew_limit} {
  set block [ord::get_db_block]
  set stepped {}
  dict for {name direction} $steps {
    lassign [eco_clock_ladder $name] ladder position
    if {$position < 0} continue
    set next [expr {$position + $direction}]
    if {$next < 0 || $next >= [llength $ladder]} continue
    set master [[[$block findInst $name] getMaster] getName]
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder $next]] 0]
    dict set stepped $name [list $master $direction]
  }
  set taken_back 0
  eco_clock_update
  dict for {name step} $stepped {
    lassign $step master direction
    lassign [dict get $cells $name] late early pins
    set new_late [tcl::mathfunc::max {*}[lmap pin $pins {eco_clock_arrival $pin max}]]
    set new_early [tcl::mathfunc::min {*}[lmap pin $pins {eco_clock_arrival $pin min}]]
    if {$direction > 0} {
      set worse [expr {$new_late >= $late}]
    } else {
      set worse [expr {$new_early <= $early || $new_late > $late_goal || [eco_clock_slew $pins] > $slew_limit}]
    }
    if {$worse} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr taken_back
    }
  }
  if {$taken_back} {
    eco_clock_update
  }
  set up [llength [lmap {name step} $stepped {expr {[lindex $step 1] > 0 ? 1 : [continue]}}]]
  puts [format "clock: %d cells stepped up and %d down, %d taken back" $up \
          [expr {[dict size $stepped] - $up}] $taken_back]
  set kept {}
  dict for {name step} $stepped {
    if {[[[$block findInst $name] getMaster] getName] ne [lindex $step 0]} {
      lappend kept $name [lindex $step 0]
    }
  }
  return $kept
}

# A probe, run when ECO_CLOCK_ROUNDS is set, and in no whole run: balance the cells that
# drive clk sinks on the parasitics read in this session, in rounds. Each round steps up
# the late leaves, then steps late cells up and early cells down, and judges each step
# here, taking back those that miss; the rounds stop when one gains less than 0.5 ps on
# both insertion and skew, or after four, and a round that leaves either worse is taken
# back whole. A late cell that a delay buffer precedes loses the buffer instead, and an
# early cell with none may get one; a removed or added buffer leaves its net without
# parasitics in this session, so those come last, once, on the figures after the rounds,
# and the route and extraction after the ECO give their effect.
proc eco_balance_clock_rounds {insertion skew slew_limit} {
  set block [ord::get_db_block]
  set cells [eco_clock_cells]
  lassign [eco_clock_report "extracted, before balancing" $cells] worst_insertion worst_skew
  set late_goal [expr {min($insertion, $worst_insertion)}]
  set early_goal [expr {$late_goal - $skew}]

  for {set round 1} {$round <= 4} {incr round} {
    set changes [eco_clock_leaves $cells $late_goal]
    set cells [eco_clock_cells]
    lassign [eco_clock_plan $cells $late_goal $early_goal] removals steps insertions
    lappend changes {*}[eco_clock_steps $cells $steps $late_goal $slew_limit]
    set cells [eco_clock_cells]
    lassign [eco_clock_report "extracted, after balancing round $round" $cells] round_insertion round_skew
    # A step judged alone can delay the other cells on its net. In the first probe of
    # these rounds, on the final database of runs/routed_balance.rst, the third round
    # took insertion from 344.1 ps back to 357.4 ps (runs/leaf_steps.rst), so a round
    # that leaves insertion or skew worse is taken back whole, and the rounds stop.
    if {$round_insertion > $worst_insertion + 0.1 || $round_skew > $worst_skew + 0.1} {
      foreach {name master} $changes {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      set cells [eco_clock_cells]
      eco_clock_report "extracted, round $round taken back ([expr {[llength $changes] / 2}] cells)" $cells
      break
    }
    set gain [expr {max($worst_insertion - $round_insertion, $worst_skew - $round_skew)}]
    set worst_insertion $round_insertion
    set worst_skew $round_skew
    if {$gain < 0.5} break
  }

  # Remove and add delay buffers once, on the figures after the rounds
  lassign [eco_clock_plan $cells $late_goal $early_goal] removals steps insertions
  dict for {name parent} $removals {
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set buffer [$block findInst $parent]
    set upper_net [[$buffer findITerm A] getNet]
    set delay_net [[$buffer findITerm Y] getNet]
    set delay_loads [llength [lmap iterm [$delay_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$delay_loads != 1} {
      puts "clock: $parent drives $delay_loads cells, kept"
      continue
    }
    $input disconnect
    $input connect $upper_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
  }
  puts "clock: [dict size $removals] delay buffers removed"

  # Put a delay buffer ahead of each planned early cell
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index 0
  dict for {name flag} $insertions {
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set upper_net [$input getNet]
    while {[$block findInst "clk_delay_[incr index]"] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $delay_master "clk_delay_$index"]
    set delay_net [odb::dbNet_create $block "clk_delay_${index}_out"]
    $delay_net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [dict size $insertions] delay buffers added"
}

# Plan the balancing of the cells that drive clk sinks. A cell more than 6 ps over the
# late goal loses its delay buffer where the buffer does not take it below the early
# bound, else it steps up; a cell more than 15 ps under the early goal with no delay
# buffer gets one, else it steps down.
proc eco_clock_plan {cells late_goal early_goal} {
  set delay_of {}
  set delay_values {}
  dict for {name entry} $cells {
    set parent [eco_clock_parent $name]
    if {![string match clk_delay_* $parent]} continue
    set delay [expr {[get_property [get_pins $parent/Y] arrival_max_rise]
                     - [get_property [get_pins $parent/A] arrival_max_rise]}]
    dict set delay_of $name [list $parent $delay]
    lappend delay_values $delay
  }
  set buffer_delay [expr {[llength $delay_values] ? [tcl::mathop::+ {*}$delay_values] / [llength $delay_values] : 20.0}]
  puts [format "clock: %d delay buffers ahead of sink drivers, mean delay %.1f ps" [dict size $delay_of] $buffer_delay]

  set removals {}
  set steps {}
  dict for {name entry} $cells {
    lassign $entry late early
    if {$late <= $late_goal} continue
    if {[dict exists $delay_of $name]} {
      lassign [dict get $delay_of $name] parent delay
      if {$late - $late_goal > 6 && $early - $delay * 0.95 / 1.05 >= $early_goal - 5} {
        dict set removals $name $parent
        continue
      }
    }
    dict set steps $name 1
  }
  set insertions {}
  dict for {name entry} $cells {
    lassign $entry late early
    if {$early >= $early_goal || [dict exists $steps $name] || [dict exists $removals $name]} continue
    if {$early_goal - $early > 15 && ![dict exists $delay_of $name] && $late + $buffer_delay <= $late_goal} {
      dict set insertions $name 1
    } else {
      dict set steps $name -1
    }
  }
  list $removals $steps $insertions
}

# Balance the cells that drive clk sinks by changes of size only, which the parasitics read
# in this session time exactly: a net keeps its wire when the cells on it change size, and
# only the wire that legalization moves a resized cell by is new. On the ECO database of
# release 1.2's run, the balancing above removed six delay buffers below clk_leaf_28 (a
# BUFx4), whose clock-gate inputs then loaded the leaf itself; its other sinks came out
# 14 ps later, and its subtree held the latest sink of the tile, 360.7 ps.
#
# Each round plans one step up for each leaf with cells that drive sinks over the late
# goal: the leaf itself, where two or more such cells share it and it can step, else the
# delay buffer ahead of its latest such cell, else that cell; a leaf or delay buffer whose
# step was taken back is passed over in later rounds. Steps below one leaf load
# it, so that several in one round took each other's gain away on release 1.2's ECO
# database. Each round also plans one step down for each cell whose sinks are under the
# early goal: the leaf above it, where two or more such cells share the leaf and none
# below it is late, else the cell itself. All steps are made and timed together, and each
# is judged on the sinks below it: a step up is taken back where their latest arrival is
# no earlier, or where it leaves their earliest arrival under the early goal when it was
# not before; a step down where their earliest arrival is no later, their latest is over
# the late goal, or their slew is over the limit (and for a leaf, the slew at its loads
# over 100 ps, the tree stage's bound at the gate inputs). A round that leaves insertion
# or skew worse is taken back whole, and the rounds stop there or when a round keeps no
# step.
set eco_clock_ladders {
  leaf {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  delay {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
}
proc eco_clock_step {name direction} {
  set block [ord::get_db_block]
  set master [[[$block findInst $name] getMaster] getName]
  if {[string match clk_leaf_* $name]} {
    set ladder [dict get $::eco_clock_ladders leaf]
    set position [lsearch -exact $ladder $master]
  } elseif {[string match clk_delay_* $name]} {
    set ladder [dict get $::eco_clock_ladders delay]
    set position [lsearch -exact $ladder $master]
  } else {
    lassign [eco_clock_ladder $name] ladder position
  }
  if {$position < 0} {
    return ""
  }
  set next [expr {$position + $direction}]
  if {$next < 0 || $next >= [llength $ladder]} {
    return ""
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder $next]] 0]
  return $master
}
# Whether a leaf or delay buffer is at the top of its ladder
proc eco_clock_top {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set ladder [dict get $::eco_clock_ladders [expr {[string match clk_leaf_* $name] ? "leaf" : "delay"}]]
  set position [lsearch -exact $ladder $master]
  expr {$position < 0 || $position + 1 >= [llength $ladder]}
}
proc eco_clock_bottom {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set ladder [dict get $::eco_clock_ladders [expr {[string match clk_leaf_* $name] ? "leaf" : "delay"}]]
  expr {[lsearch -exact $ladder $master] <= 0}
}
# The input pins on a cell's output net
proc eco_clock_loads {name} {
  set pins {}
  foreach iterm [[[[[ord::get_db_block] findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc eco_clock_span {cells names} {
  set late ""
  set early ""
  foreach name $names {
    foreach pin [lindex [dict get $cells $name] 2] {
      set pin_late [eco_clock_arrival $pin max]
      set pin_early [eco_clock_arrival $pin min]
      set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
      set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
    }
  }
  list $late $early
}
proc eco_balance_clock_exact {title insertion skew slew_limit max_rounds} {
  set block [ord::get_db_block]
  set cells [eco_clock_cells]
  lassign [eco_clock_report "$title, before balancing" $cells] worst_insertion worst_skew
  set late_goal [expr {min($insertion, $worst_insertion)}]
  set early_goal [expr {$late_goal - $skew}]
  set all_changes {}
  # Leaves and delay buffers whose step up was taken back, which later rounds pass over
  set refused {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # The cells below each leaf, and the late ones among them
    set below_leaf {}
    set late_below_leaf {}
    set early_below_leaf {}
    dict for {name entry} $cells {
      set leaf [eco_clock_leaf $name]
      if {$leaf eq ""} continue
      dict lappend below_leaf $leaf $name
      if {[lindex $entry 0] > $late_goal} {
        dict lappend late_below_leaf $leaf $name
      }
      if {[lindex $entry 1] < $early_goal} {
        dict lappend early_below_leaf $leaf $name
      }
    }
    # Plan: the stepped cell, its direction and the sink drivers that judge it
    set plan {}
    dict for {leaf names} $late_below_leaf {
      if {[llength $names] >= 2 && ![eco_clock_top $leaf] && ![dict exists $refused $leaf]} {
        dict set plan $leaf [list 1 [dict get $below_leaf $leaf]]
        continue
      }
      set latest [lindex [lsort -real -decreasing -index 1 \
                            [lmap name $names {list $name [lindex [dict get $cells $name] 0]}]] 0 0]
      set parent [eco_clock_parent $latest]
      if {[string match clk_delay_* $parent] && ![eco_clock_top $parent] && ![dict exists $refused $parent]} {
        dict set plan $parent [list 1 [list $latest]]
      } else {
        dict set plan $latest [list 1 [list $latest]]
      }
    }
    dict for {name entry} $cells {
      lassign $entry late early
      if {$late > $late_goal} {
        if {[eco_clock_leaf $name] eq ""} {
          dict set plan $name [list 1 [list $name]]
        }
      } elseif {$early < $early_goal} {
        set leaf [eco_clock_leaf $name]
        if {$leaf ne "" && ![dict exists $late_below_leaf $leaf] && ![eco_clock_bottom $leaf]
            && [llength [dict get $early_below_leaf $leaf]] >= 2} {
          if {![dict exists $plan $leaf]} {
            dict set plan $leaf [list -1 [dict get $below_leaf $leaf]]
          }
        } else {
          dict set plan $name [list -1 [list $name]]
        }
      }
    }
    # Measure, step, time, and judge
    set spans {}
    dict for {stepped entry} $plan {
      dict set spans $stepped [eco_clock_span $cells [lindex $entry 1]]
    }
    set changes {}
    dict for {stepped entry} $plan {
      set master [eco_clock_step $stepped [lindex $entry 0]]
      if {$master ne ""} {
        dict set changes $stepped $master
      }
    }
    eco_clock_update
    set taken_back 0
    set up 0
    dict for {stepped master} $changes {
      lassign [dict get $plan $stepped] direction judged
      lassign [dict get $spans $stepped] late early
      lassign [eco_clock_span $cells $judged] new_late new_early
      if {$direction > 0} {
        incr up
        set pins [concat {*}[lmap name $judged {lindex [dict get $cells $name] 2}]]
        set worse [expr {$new_late >= $late || ($new_early < $early_goal && $early >= $early_goal)}]
      } elseif {[string match clk_leaf_* $stepped]} {
        set pins [concat {*}[lmap name $judged {lindex [dict get $cells $name] 2}]]
        set worse [expr {$new_early <= $early || $new_late > $late_goal || [eco_clock_slew $pins] > $slew_limit
                         || [eco_clock_slew [eco_clock_loads $stepped]] > 100.0}]
      } else {
        set pins [lindex [dict get $cells $stepped] 2]
        set worse [expr {$new_early <= $early || $new_late > $late_goal || [eco_clock_slew $pins] > $slew_limit}]
      }
      if {$worse} {
        replace_cell [get_cells $stepped] [lindex [get_lib_cells */$master] 0]
        dict unset changes $stepped
        if {$direction > 0 && ([string match clk_leaf_* $stepped] || [string match clk_delay_* $stepped])} {
          dict set refused $stepped 1
        }
        incr taken_back
      }
    }
    if {$taken_back} {
      eco_clock_update
    }
    puts [format "clock: %s round %d, %d cells stepped up and %d down, %d taken back" $title $round \
            $up [expr {[dict size $plan] - $up}] $taken_back]
    set cells [eco_clock_cells]
    lassign [eco_clock_report "$title, after round $round" $cells] round_insertion round_skew
    if {$round_insertion > $worst_insertion + 0.1 || $round_skew > $worst_skew + 0.1} {
      dict for {stepped master} $changes {
        replace_cell [get_cells $stepped] [lindex [get_lib_cells */$master] 0]
      }
      eco_clock_update
      set cells [eco_clock_cells]
      eco_clock_report "$title, round $round taken back ([dict size $changes] cells)" $cells
      break
    }
    dict for {stepped master} $changes {
      if {![dict exists $all_changes $stepped]} {
        dict set all_changes $stepped $master
      }
    }
    set worst_insertion $round_insertion
    set worst_skew $round_skew
    if {![dict size $changes]} break
  }
  return [list $worst_insertion $worst_skew]
}

# Remove the delay buffer ahead of each cell that stays over the late goal after the size
# steps, where the buffer drives that cell alone and its removal, at 0.95/1.05 of its
# late delay on the early side, keeps the cell's earliest arrival at least 2 ps above the
# earliest early arrival of the tile, so that skew does not grow. On the extraction of the
# ECO's route in release 1.2's final database, the latest cell was a clock gate behind a
# BUFx3 delay buffer of 55 ps at the far end of its leaf's net, with its earliest arrival
# 51 ps above the tile's earliest. The gate's clock input takes the buffer's place on the
# leaf net, whose parasitics this session does not have for it; the route and extraction
# after give the effect.
proc eco_clock_remove_late_delays {insertion} {
  set block [ord::get_db_block]
  set cells [eco_clock_cells]
  lassign [eco_clock_report "extracted, before delay buffer removal" $cells] worst_insertion worst_skew
  set late_goal [expr {min($insertion, $worst_insertion)}]
  set earliest [expr {$worst_insertion - $worst_skew}]
  set removed 0
  dict for {name entry} $cells {
    lassign $entry late early
    if {$late <= $late_goal} continue
    set parent [eco_clock_parent $name]
    if {![string match clk_delay_* $parent]} continue
    set buffer [$block findInst $parent]
    set delay_net [[$buffer findITerm Y] getNet]
    set loads [llength [lmap iterm [$delay_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads != 1} continue
    set delay [expr {[get_property [get_pins $parent/Y] arrival_max_rise]
                     - [get_property [get_pins $parent/A] arrival_max_rise]}]
    if {$early - $delay * 0.95 / 1.05 < $earliest + 2} continue
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set upper_net [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $upper_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    puts [format "clock: %s removed ahead of %s (late %.1f ps, early %.1f ps, delay %.1f ps)" \
            $parent $name $late $early $delay]
    incr removed
  }
  puts "clock: $removed delay buffers removed ahead of late cells"
}

# Put a delay buffer ahead of each cell that drives clk sinks more than 15 ps under the
# early goal, has none, and stays within the late goal with one. The new buffer's nets
# have no parasitics in this session, so these come after the steps; the route and
# extraction after the ECO give their effect.
proc eco_clock_delay_early {insertion skew} {
  set block [ord::get_db_block]
  set cells [eco_clock_cells]
  lassign [eco_clock_report "extracted, before delay buffers" $cells] worst_insertion worst_skew
  set late_goal [expr {min($insertion, $worst_insertion)}]
  set early_goal [expr {$late_goal - $skew}]
  lassign [eco_clock_plan $cells $late_goal $early_goal] removals steps insertions
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index 0
  dict for {name flag} $insertions {
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set upper_net [$input getNet]
    while {[$block findInst "clk_delay_[incr index]"] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $delay_master "clk_delay_$index"]
    set delay_net [odb::dbNet_create $block "clk_delay_${index}_out"]
    $delay_net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [dict size $insertions] delay buffers added, none removed"
}
