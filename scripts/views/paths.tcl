# Worst paths of a routed build

source build/tech/tech.tcl
source $liberty_messages

set corner $::env(PATHS_CORNER)
set input $::env(PATHS_INPUT)
set spef $::env(PATHS_SPEF)
set output $::env(PATHS_OUTPUT)
file delete $output

# Check the corner and the inputs before any reading
set checks {SS {setup max} FF {hold min}}
if {![dict exists $checks $corner] || ![info exists libs($corner)]} {
  puts "paths: FAIL, PATHS_CORNER is $corner, not SS or FF"
  exit 1
}
lassign [dict get $checks $corner] check path_delay
foreach file [list $input $spef] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "paths: $corner FAIL, $file is missing or empty"
    exit 1
  }
}

# Read the corner's cells and the routed design
foreach lib $libs($corner) {
  read_liberty $lib
}
puts "paths: $corner reading $input"
read_db $input

# Rename the tree's buffers and nets under kept modules to their plain names. The tree
# builder escapes the slashes in them, and the sign-off's SPEF is written after its own
# export has renamed them so.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "paths: $corner $renamed escaped names made plain"

# Read the parasitics with the divider of the file's header. The sign-off writes its SPEF
# with '|', and the names in it keep their '/' as part of the flat name.
proc read_parasitics {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*NAME_MAP*} $line]} break
  }
  close $channel
  puts "paths: $::corner reading $spef, divider $divider"
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Read the parasitics before the constraints too, so that the port budgets count from the
# register nearest the mean arrival on the extracted wires, as in sign-off. The second read
# after the constraints reaches the port loads, which the first timing has already reduced.
read_parasitics $spef
set ::clock_tree_built 1
read_sdc constraints/huasco_tile.sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

# Count the drivers without parasitics, and stop on any that drives a load. The
# dummy loads of the tree and a few unused outputs have no wire and so no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr unannotated
  if {[llength [set pin [get_pins -quiet $name]]]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[llength [set port [get_ports -quiet $name]]]} {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    puts "paths: $corner FAIL, cannot find the unannotated driver $name"
    exit 1
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  }
}
puts "paths: $corner $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  puts "paths: $corner FAIL, [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
  exit 1
}

# Time the design once
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report each path as soon as it is found, since the next search frees its path ends
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_fields 0 0 0 0 0 0 0 0
sta::set_report_path_no_split 1
proc report_end {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  return [sta::redirect_string_end]
}

# Return {slack endpoint report} of the worst path of each distinct endpoint, worst first.
# The ends come in path groups, each with its own count, so they are sorted over all groups.
proc worst_paths {count path_delay args} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 {*}$args]
  set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
  set seen {}
  set found {}
  foreach item $ranked {
    lassign $item slack end
    set pin [get_full_name [$end pin]]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lappend found [list $slack $pin [report_end $end]]
    if {[llength $found] == $count} break
  }
  return $found
}

# Collect the worst paths over all groups
set items {}
set worst [worst_paths 5 $path_delay]
if {[llength $worst] < 5} {
  puts "paths: $corner FAIL, $check has [llength $worst] constrained endpoints, not 5"
  exit 1
}
set rank 0
foreach path $worst {
  lappend items [list worst_[incr rank] {*}$path]
}
puts "paths: $corner $check, the 5 worst endpoints over all path groups"

# Collect the worst path of each port budget group, with the ports of the SDC
set port_groups {
  net_inputs -from
  net_outputs -to
  dac_outputs -to
  adc0_inputs -from
  adc1_inputs -from
}
foreach {group side} $port_groups {
  if {![info exists ::$group] || ![llength [set ::$group]]} {
    puts "paths: $corner FAIL, constraints/tile_timing.sdc gives no ports for $group"
    exit 1
  }
  set ports [set ::$group]
  set paths [worst_paths 1 $path_delay $side $ports]
  if {![llength $paths]} {
    puts "paths: $corner FAIL, no constrained $check path $side $group ([llength $ports] ports)"
    exit 1
  }
  lappend items [list $group {*}[lindex $paths 0]]
  puts "paths: $corner $check, $group over [llength $ports] ports"
}

# Stop on an unconstrained slack, which the timer gives as a huge number
foreach item $items {
  lassign $item group slack
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    puts "paths: $corner FAIL, $group has no finite slack ($slack)"
    exit 1
  }
}

# Write the table, the inputs, then each path with its clock network
proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
set channel [open $output w]
foreach item $items {
  lassign $item group slack pin
  puts $channel "paths: $corner $check $group slack [picoseconds $slack] endpoint $pin"
}
puts $channel ""
puts $channel "Input $input"
puts $channel "Parasitics $spef, none missing on a driver with loads"
puts $channel "Constraints constraints/huasco_tile.sdc"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  puts $channel "Port budgets of $clock count from $pin"
}
foreach item $items {
  lassign $item group slack pin report
  puts $channel ""
  puts $channel "==== $corner $check $group slack [picoseconds $slack] ps"
  puts -nonewline $channel $report
}
close $channel
puts "paths: $corner [llength $items] paths written to $output"
