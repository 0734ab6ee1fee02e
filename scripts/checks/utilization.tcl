# Starting utilization

# Take the target in percent and the two inputs
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 54.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
set floorplan $::env(UTILIZATION_FLOORPLAN)
set synth_stat $::env(UTILIZATION_SYNTH_STAT)
foreach file [list $floorplan $synth_stat] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "utilization: FAIL, $file is missing or empty"
    exit 1
  }
}

# Count the synthesized cells by master, from the totals at the end of the synthesis report
set channel [open $synth_stat r]
set text [read $channel]
close $channel
set totals [lindex [regexp -all -inline -indices -line {^\s+\d+\s+\S+\s+cells$} $text] end]
if {$totals eq ""} {
  puts "utilization: FAIL, no cell totals in $synth_stat"
  exit 1
}
set synth_count {}
foreach line [lrange [split [string range $text [lindex $totals 1] end] "\n"] 1 end] {
  if {[regexp {^\s+\d+\s+\S+\s+submodules$} $line] || [string trim $line] eq ""} {
    break
  }
  if {![regexp {^\s+(\d+)\s+[0-9.Ee+]+\s+([A-Za-z0-9_]+)$} $line -> count master]} {
    puts "utilization: FAIL, unparsed line in the cell totals of $synth_stat: $line"
    exit 1
  }
  dict incr synth_count $master $count
}
if {![dict size $synth_count]} {
  puts "utilization: FAIL, no cell totals under the design hierarchy in $synth_stat"
  exit 1
}
puts [format "utilization: %s lists %d instances of %d masters" $synth_stat \
        [tcl::mathop::+ {*}[dict values $synth_count]] [dict size $synth_count]]

# Sum the cells and SRAMs of the floorplan, which holds the synthesized netlist alone
puts "utilization: reading $floorplan"
read_db $floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization: floorplan has %d instances, cells %.1f um2, %d SRAMs %.1f um2, core %.3f x %.3f um" \
        [llength [$block getInsts]] $cell_area $macros $macro_area \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Judge that the floorplan holds exactly the synthesized cells, then the figure
set failures 0
set floorplan_count {}
foreach inst [$block getInsts] {
  dict incr floorplan_count [[$inst getMaster] getName]
}
set differ {}
foreach master [lsort -unique [concat [dict keys $synth_count] [dict keys $floorplan_count]]] {
  set synth_number [expr {[dict exists $synth_count $master] ? [dict get $synth_count $master] : 0}]
  set floorplan_number [expr {[dict exists $floorplan_count $master] ? [dict get $floorplan_count $master] : 0}]
  if {$synth_number != $floorplan_number} {
    lappend differ "$master $synth_number/$floorplan_number"
  }
}
if {[llength $differ]} {
  puts "utilization: FAIL, [llength $differ] masters differ between synthesis and floorplan, so one of them is stale: [lrange $differ 0 4]"
  incr failures
}
if {$macros != 10} {
  puts "utilization: FAIL, $macros SRAMs in the floorplan, not 10"
  incr failures
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: starting utilization %.2f%% (cells and SRAMs over core), target %.1f%% +- %.1f" \
        $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: FAIL, starting utilization %.2f%% is off the %.1f%% target by more than %.1f points" \
          $utilization $target $tolerance]
  incr failures
}
if {$failures} {
  exit 1
}
puts [format "utilization: PASS, starting utilization %.2f%%" $utilization]
