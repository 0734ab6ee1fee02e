# Timing ECO on the routed database

source flow/common_tree.tcl
source flow/clock_routing.tcl
source flow/clock_eco.tcl
source flow/eco_common.tcl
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

# Clock pins over 72 ps at SS: their drivers are sized up ahead of the repairs
eco_size_clock_drivers 72.0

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
# balanced arrivals: sizes first, judged in this session, then delay buffers ahead of the
# cells still early. The targets leave 6 ps of the specification's 350 ps and 80 ps for
# the new route of the ECO and the load of its hold buffers; the post-route round
# (flow/eco_fix.tcl) balances again on the extraction of this stage's own route.
# ECO_CLOCK_ROUNDS selects the probe that balances in rounds with delay buffers removed
# as well (runs/leaf_steps.rst); no whole run has used it.
if {[info exists ::env(ECO_CLOCK_ROUNDS)]} {
  eco_balance_clock_rounds $clock_eco_insertion $clock_eco_skew 72.0
} else {
  eco_balance_clock_exact extracted $clock_eco_insertion $clock_eco_skew 72.0 4
  eco_clock_delay_early $clock_eco_insertion $clock_eco_skew
}
# repair_design aims 20% under each slew limit. At 10% it left a test_mode net at 283 ps
# that the full reroute below took to 320.8 ps at sign-off (runs/release_1_2.rst).
serial repair_design -slew_margin 20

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
eco_hold_repair $hold_margin 2
puts "eco: after the first hold repair"
report_worst_slack -min -digits 1
if {[sta::worst_slack -min] < 0} {
  eco_hold_repair 0 1
  puts "eco: after the second hold repair"
  report_worst_slack -min -digits 1
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before_hold}] hold buffers"

eco_route_changes $cells_before $nets_before $stage_dir "" 1

# Time the patched design on extracted wire. The post-route round reads this SPEF.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
eco_extract $spef $stage_dir/timing_first.rpt
set slew_pins [eco_slew_pins]
puts "eco: [llength $slew_pins] pins over their slew limit on extracted wire[expr {[llength $slew_pins] ? ": [join [lrange $slew_pins 0 9] { }]" : ""}]"
lassign [eco_clock_report "extracted, after the ECO" [eco_clock_cells]] insertion skew
puts [format "clock: after the ECO %s the targets of %.0f ps and %.0f ps" \
        [expr {$insertion <= $clock_eco_insertion && $skew <= $clock_eco_skew ? "meets" : "misses"}] \
        $clock_eco_insertion $clock_eco_skew]
