# Post-route round of the ECO, on the extraction of the ECO's own route
#
# The ECO decides on the final stage's extraction and then routes every signal net again,
# which moves some nets past what it decided on. In release 1.2's run a test_mode net read
# 283 ps on the final stage's route and 320.8 ps at sign-off (320 ps allowed), and the
# latest clock sink came out 17 ps over the ECO's goal. This round reads the extraction of
# the ECO's route, steps clock cells and sizes drivers on it, mends hold, routes every
# signal net again on its guide, and extracts once more. While pins stay over 310 ps or
# hold is negative, a second pass mends them on that extraction; then the stage stops
# with an error if any pin is still over its slew limit.

source flow/common_tree.tcl
source flow/clock_routing.tcl
source flow/clock_eco.tcl
source flow/eco_common.tcl
set stage_dir [file dirname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]

set input_spef [file rootname $::env(FLOW_INPUT)].spef
if {![file exists $input_spef]} {
  error "eco: $input_spef is missing"
}
read_spef -corner slow $input_spef
read_spef -corner fast $input_spef
report_corner_timing $stage_dir/fix_timing_before.rpt

# ECO_FIX_CHECK_ONLY checks the input's slew and stops, with no change
if {[info exists ::env(ECO_FIX_CHECK_ONLY)]} {
  set slew_pins [eco_slew_pins]
  if {[llength $slew_pins]} {
    error "eco: [llength $slew_pins] pins over their slew limit on extracted wire: [join [lrange $slew_pins 0 9] { }]"
  }
  puts "eco: no pin over its slew limit on extracted wire"
  exit
}

proc eco_slew_pins_over {limit} {
  set_max_transition $limit [current_design]
  set pins [eco_slew_pins]
  set_max_transition 320 [current_design]
  return $pins
}
# Split each net that still has pins over 310 ps: a buffer of the driver's flavour takes
# the half of the loads farther from the driver. repair_design does not serve here, since
# it times nets on its own estimate and not on the extraction read in this session: in
# the release 1.3 run it left six SE pins of u_net_rx/u_entry_gate over 310 ps at a
# margin of 5%, on a net whose BUFx24 driver cannot step.
proc eco_split_net {net_name index} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "eco: no net $net_name in the database, not split"
    return 0
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [list [[$iterm getInst] getMaster] $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list 0 $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts "eco: $net_name has no driver or fewer than two loads, not split"
    return 0
  }
  lassign $driver master driver_x driver_y
  regexp {_ASAP7_75t_([RL])$} [$master getName] -> flavour
  set loads [lmap load $loads {
    lassign $load distance iterm x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y
  }]
  set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour] eco_split_$index]
  set split_net [odb::dbNet_create $block eco_split_${index}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  foreach load $far {
    [lindex $load 1] connect $split_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "eco: %s split, %d of %d loads on eco_split_%d at (%.1f, %.1f)" $net_name \
          [llength $far] [llength $loads] $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return 1
}
set spef [file rootname $::env(FLOW_OUTPUT)].spef
set split_index 0
for {set pass 1} {1} {incr pass} {
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  remove_fillers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -start_incremental

  # Clock, in the first pass only: drivers of clock pins over 72 ps at SS sized up, then
  # sizes balanced, each step timed on the extracted wire of the ECO's route; then the
  # delay buffers ahead of cells still late are removed where the skew does not grow.
  if {$pass == 1} {
    eco_size_clock_drivers 72.0
    eco_balance_clock_exact "extracted after the ECO's route" $clock_eco_insertion $clock_eco_skew 72.0 6
    eco_clock_remove_late_delays $clock_eco_insertion
  }

  # Slew: drivers of pins over 310 ps sized up, 10 ps under the 320 ps limit (sign-off's
  # extraction at FF read 2.7 ps more than at SS on release 1.2's route); where a driver
  # cannot step, the net is split.
  set_max_transition 310 [current_design]
  for {set round 1} {$round <= 4} {incr round} {
    set slew_pins [eco_slew_pins]
    set sized 0
    dict for {name pin} [eco_drivers $slew_pins] {
      incr sized [eco_size_up $name "for the slew at $pin"]
    }
    puts "eco: pass $pass, slew round $round, [llength $slew_pins] pins over 310 ps, $sized drivers sized up"
    if {!$sized} break
  }
  set_max_transition 320 [current_design]
  set split_nets {}
  foreach pin [eco_slew_pins_over 310] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
      dict set split_nets [get_full_name $net] 1
    }
  }
  foreach name [dict keys $split_nets] {
    eco_split_net $name [incr split_index]
  }
  puts "eco: pass $pass, [dict size $split_nets] nets with pins over 310 ps split,\
    [llength [eco_slew_pins_over 310]] pins still over 310 ps in this session"

  # Setup at SS, and hold at FF with 6 ps of margin: repaired to 2 ps, one endpoint read
  # -1.2 ps after the route and extraction that follow (runs/eco_post_route.rst)
  report_worst_slack -max -digits 1
  if {[sta::worst_slack -max] < 0} {
    serial repair_timing -setup -setup_margin 5 -verbose
  }
  set cells_before_hold [llength [$block getInsts]]
  eco_hold_repair 6 1
  puts "eco: pass $pass, [expr {[llength [$block getInsts]] - $cells_before_hold}] hold buffers"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Count the changes; with none in the first pass, the input stands
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      incr changed
    }
  }
  puts "eco: pass $pass, $changed cells new or changed"
  if {$changed} {
    # Every signal net is routed again on its guide, as in the first session. Routing only
    # the changed nets met DRT-1231 on two untouched scan-enable pins, and after their
    # wires were stripped too it stood at 1,571 violations from its fifth iteration on.
    eco_route_changes $cells_before $nets_before $stage_dir fix${pass}_ 1
    eco_extract $spef $stage_dir/timing.rpt
  } elseif {$pass == 1} {
    global_route -end_incremental
    filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
    check_placement -verbose
    global_connect
    write_db $::env(FLOW_OUTPUT)
    write_def [file rootname $::env(FLOW_OUTPUT)].def
    write_verilog [file rootname $::env(FLOW_OUTPUT)].v
    file copy -force $input_spef $spef
    report_corner_timing $stage_dir/timing.rpt
  } else {
    puts "eco: pass $pass found nothing to change, and the first pass's database stands"
    break
  }

  # A full route moves nets again: while pins stay over 310 ps or hold at FF is negative,
  # a second pass mends them on the new extraction and routes again. After two passes the
  # stage stops below on slew, and sign-off judges the timing.
  set guard_pins [eco_slew_pins_over 310]
  set hold_met [expr {[sta::worst_slack -min] >= 0}]
  report_worst_slack -min -digits 1
  puts "eco: pass $pass, [llength $guard_pins] pins over 310 ps on extracted wire, hold\
    [expr {$hold_met ? {met} : {missed}}]"
  if {([llength $guard_pins] == 0 && $hold_met) || $pass >= 2} break
}

# Report, and stop on any pin over its slew limit
lassign [eco_clock_report "extracted, after the post-route round" [eco_clock_cells]] insertion skew
puts [format "clock: after the post-route round %s the targets of %.0f ps and %.0f ps" \
        [expr {$insertion <= $clock_eco_insertion && $skew <= $clock_eco_skew ? "meets" : "misses"}] \
        $clock_eco_insertion $clock_eco_skew]
set guard_pins [eco_slew_pins_over 310]
set slew_pins [eco_slew_pins]
puts "eco: [llength $guard_pins] pins over 310 ps on extracted wire after the post-route round"
if {[llength $slew_pins]} {
  error "eco: [llength $slew_pins] pins over their slew limit on extracted wire: [join [lrange $slew_pins 0 9] { }]"
}
puts "eco: no pin over its slew limit on extracted wire"
