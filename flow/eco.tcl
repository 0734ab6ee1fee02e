# Timing ECO on the routed database

source flow/common_tree.tcl
source flow/clock_routing.tcl
source flow/clock_eco.tcl
set stage_dir [file dirname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]

# Read the parasitics of the input database. Extraction in this session would rewrite
# every wire in odb (patches and end extensions are dropped), so the detailed router would
# then see the untouched nets as broken. The final stage writes its SPEF beside its
# database; sign-off's SPEF for each corner can be given instead.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  set input_spef [file rootname $::env(FLOW_INPUT)].spef
  if {![file exists $input_spef]} {
    error "eco: $input_spef is missing"
  }
  read_spef -corner slow $input_spef
  read_spef -corner fast $input_spef
}
report_corner_timing $stage_dir/timing_before.rpt

# Record each cell's place and master and each net's pins
proc cell_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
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

# Size a driver up to the next drive of its kind and flavour that the cell lists allow.
# The names of the kit's cells give kind, drive and flavour; fractional drives are barred.
# A whole drive with the suffix DC counts as the next drive too: the kit's strongest clock
# gate is ICGx8DC (ICGx5 is its strongest plain one), and an ICGx5 with 24 flip-flops read
# 61.1 ps at TT in release 1.0 (runs/release_1_0.rst).
proc eco_size_up {name reason} {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*)x(\d+)(f?|DC)_ASAP7_75t_([RL])$} $master -> kind drive fast flavour]} {
    puts "eco: $name ($master) has no drive to step, $reason"
    return 0
  }
  for {set d [expr {$drive + 1}]} {$d <= 24} {incr d} {
    foreach f {"" f DC} {
      set candidate ${kind}x${d}${f}_ASAP7_75t_$flavour
      if {[llength [get_lib_cells -quiet */$candidate]]} {
        replace_cell $name $candidate
        puts "eco: $name $master -> $candidate, $reason"
        return 1
      }
    }
  }
  puts "eco: no stronger cell for $name ($master), $reason"
  return 0
}

# The drivers of the nets whose pins are given, once each
proc eco_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  return $drivers
}

# Clock pins: the sign-off limit is 60 ps at TT, which this session does not load. On the
# spoke tree's ECO database the six clock pins over 60 ps at TT read 74.0 to 84.4 ps at
# SS, and no pin under 74 ps at SS was over it (runs/spokes_whole.rst). The driver of
# every clock net with a register, gate or SRAM clock pin over 72 ps at SS is sized up,
# ahead of the timing repairs, which then see the new arrivals.
set slow_scene [get_scenes slow]
set slow_clock_pins {}
foreach pin [get_pins -hierarchical -quiet {*/CLK */clk}] {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} continue
  set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge $slow_scene max 0 3}]]
  if {[string is double -strict $slew] && $slew > 72.0} {
    lappend slow_clock_pins [get_full_name $pin]
  }
}
set sized 0
dict for {name pin} [eco_drivers $slow_clock_pins] {
  incr sized [eco_size_up $name "for the clock slew at $pin"]
}
puts "eco: [llength $slow_clock_pins] clock pins over 72 ps at SS, $sized drivers sized up"

# Repair slew, then setup at SS and hold at FF
remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# Split each tie net of more than 16 loads into groups of at most 16, each on a tie cell
# of its own at the group. A TIELOx1 with 55 loads read 325.3 ps of slew at FF in the
# sign-off of the first run with this ECO (320 ps allowed), and a tie cell has no larger
# drive. The groups are made by place: the loads are halved across the longer side of
# their bounding box until each half has at most 16, so that each group is compact. Groups
# taken in rows instead left 9 clock-gate SE pins at 330.8 ps at FF in the second run
# (runs/routed_balance.rst), on groups that ran along a row across the core.
set tie_group 16
set tie_cells 0
proc eco_tie_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set other [expr {3 - $axis}]
  # Sort on the name first, so that equal coordinates keep one order in every run
  set sorted [lsort -integer -index $axis [lsort -integer -index $other [lsort -index 3 $loads]]]
  set half [expr {([llength $sorted] + 1) / 2}]
  concat [eco_tie_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [eco_tie_groups [lrange $sorted $half end] $size]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set output [$inst findITerm [expr {[string match TIEHI* [$master getName]] ? "H" : "L"}]]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      # The place of the pin, which on an SRAM lies far from the macro's origin
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= $tie_group} continue
  # The tie cell in place keeps the group nearest to it; each other group gets a new tie
  # cell on the pin of its load nearest to the group's centre, which legalization then moves
  # to a free site
  lassign [$inst getLocation] tie_x tie_y
  set groups {}
  set kept 0
  set kept_distance ""
  foreach group [eco_tie_groups $loads $tie_group] {
    set n [llength $group]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($n)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($n)}]
    set distance [expr {abs($cx - $tie_x) + abs($cy - $tie_y)}]
    if {$kept_distance eq "" || $distance < $kept_distance} {
      set kept [llength $groups]
      set kept_distance $distance
    }
    lappend groups [list $group $cx $cy]
  }
  set extents {}
  set position -1
  foreach entry $groups {
    incr position
    lassign $entry group cx cy
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    lappend extents [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$position == $kept} continue
    set index [incr tie_cells]
    set tie [odb::dbInst_create $block $master "eco_tie_$index"]
    set tie_net [odb::dbNet_create $block "eco_tie_${index}_out"]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    set nearest ""
    foreach load $group {
      [lindex $load 0] connect $tie_net
      set distance [expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        lassign $load iterm x y
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  puts [format "eco: %s (%d loads) split into %d groups, widest %.1f um (half perimeter of its loads)" \
          [$inst getName] [llength $loads] [llength $groups] [tcl::mathfunc::max {*}$extents]]
}
puts "eco: $tie_cells tie cells added for tie nets of more than $tie_group loads"

# Balance the core clock on extracted wire ahead of the repairs, which then see the
# balanced arrivals. The targets leave 6 ps of the specification's 350 ps and 80 ps for
# the new route of the ECO and the load of its hold buffers.
# ECO_CLOCK_ROUNDS selects the probe that balances in rounds and steps the leaves too
# (runs/leaf_steps.rst); no whole run has used it.
if {[info exists ::env(ECO_CLOCK_ROUNDS)]} {
  eco_balance_clock_rounds $clock_eco_insertion $clock_eco_skew 72.0
} else {
  eco_balance_clock $clock_eco_insertion $clock_eco_skew 72.0
}
# repair_design aims 20% under each slew limit. At 10% it left a test_mode net at 283 ps
# that the full reroute below took to 320.8 ps at sign-off (runs/release_1_2.rst).
serial repair_design -slew_margin 20

# repair_design left load pins over their limit on long nets whose driver passed: two
# pins of one net on the spoke tree, where one size up cleared both (runs/spokes_whole.rst),
# and 16 pins in a rebuild of release 1.0, where two drivers were sized up once and 3 pins
# read 359.2 ps at sign-off. The drivers of pins still over the limit are sized up until
# no pin is over or no driver can step.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $report] {
    lappend pins $pin
  }
  lsort -unique $pins
}
# The rounds size with 10 ps of margin under the 320 ps limit. Sign-off's extraction read
# two clock-gate SE pins on test_mode at 320.8 ps where this session had them under the
# limit (runs/release_1_2.rst).
set_max_transition 310 [current_design]
for {set round 1} {$round <= 4} {incr round} {
  set slew_pins [eco_slew_pins]
  set sized 0
  dict for {name pin} [eco_drivers $slew_pins] {
    incr sized [eco_size_up $name "for the slew at $pin"]
  }
  puts "eco: slew round $round, [llength $slew_pins] pins over 310 ps, $sized drivers sized up"
  if {!$sized} break
}
set_max_transition 320 [current_design]
# Setup is repaired with a margin of 10 ps: the route and extraction after the ECO took
# one endpoint that this session had repaired to -0.8 ps at sign-off (runs/routed_balance.rst).
serial repair_timing -setup -setup_margin 10 -verbose
set cells_before_hold [llength [$block getInsts]]
# The hold repair is bounded by its buffer count. At the global route stage of the spoke
# tree it stopped gaining on one scan input and went on adding a buffer an iteration
# (runs/spokes.rst); a fresh call on that stage's database at zero margin closed the same
# endpoint with three buffers (runs/spokes_whole.rst). The resizer ends at the bound with
# the error RSZ-0060, which alone is caught; a second call at zero margin follows when any
# endpoint still misses.
proc eco_hold_repair {margin percent} {
  if {[catch {serial repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair at $margin ps margin ended at its buffer bound"
  }
}
eco_hold_repair $hold_margin 2
puts "eco: after the first hold repair"
report_worst_slack -min -digits 1
if {[sta::worst_slack -min] < 0} {
  eco_hold_repair 0 1
  puts "eco: after the second hold repair"
  report_worst_slack -min -digits 1
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before_hold}] hold buffers"

# Lock the unchanged cells, so that only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Strip the wires of every net whose pins changed or moved, then route them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Then strip the wires of every other signal net too, keeping all guides, so that the
# detailed router builds the whole design again on the guides. With only the touched nets
# stripped, the route of the spoke tree's ECO stood at 411 violations from its fifth
# iteration to its 64th, first seen in its first pass before any retry
# (runs/spokes_whole.rst); the release tile's ECO, with the same stripping, had routed clean.
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco: $stripped more nets stripped, every signal net is routed again on its guide"

# Route in detail. A pin of an untouched net can lose its last access point to a new
# neighbour (DRT-1231), so the wires of that net are stripped and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $stage_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco: detailed_route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "eco: stripping [[$iterm getNet] getName] for $pin"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
unset route_log

# Stop on an open net or any violation left by the router
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set drc_channel [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_channel]]
close $drc_channel
puts "eco: $violations routing violations"
if {$violations} {
  error "eco: detailed_route left $violations violations"
}

# Fill again in both flavours and write the database and the DEF before extraction
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement -verbose
global_connect
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog [file rootname $::env(FLOW_OUTPUT)].v

# Time the patched design on extracted wire
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/huasco_tile.spef
read_spef -corner slow $stage_dir/huasco_tile.spef
read_spef -corner fast $stage_dir/huasco_tile.spef
report_corner_timing $stage_dir/timing.rpt
set slew_pins [eco_slew_pins]
puts "eco: [llength $slew_pins] pins over their slew limit on extracted wire[expr {[llength $slew_pins] ? ": [join [lrange $slew_pins 0 9] { }]" : ""}]"
lassign [eco_clock_report "extracted, after the ECO" [eco_clock_cells]] insertion skew
puts [format "clock: after the ECO %s the targets of %.0f ps and %.0f ps" \
        [expr {$insertion <= $clock_eco_insertion && $skew <= $clock_eco_skew ? "meets" : "misses"}] \
        $clock_eco_insertion $clock_eco_skew]
