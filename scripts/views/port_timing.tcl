# Port timing of the tile or of its timing model

source build/tech/tech.tcl
source $liberty_messages

set side $::env(PORT_TIMING_SIDE)
set corner $::env(PORT_TIMING_CORNER)
set views $::env(PORT_TIMING_VIEWS)
set output $::env(PORT_TIMING_OUTPUT)
set model [expr {[info exists ::env(PORT_TIMING_LIBERTY)] ? $::env(PORT_TIMING_LIBERTY) : "$views/huasco_tile_$corner.lib"}]
file delete $output

# Check every input first, so that a missing view stops before any timing
set netlist $views/huasco_tile.v
set inputs [list $netlist]
switch -- $side {
  netlist {lappend inputs $views/huasco_tile.spef}
  model {lappend inputs $model $views/huasco_tile.lef}
  default {error "port_timing: PORT_TIMING_SIDE is $side, not netlist or model"}
}
if {![info exists libs($corner)]} {
  error "port_timing: no corner $corner in the set-up"
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    error "port_timing: $file is missing or empty"
  }
}

# Read the kit's cells for the corner, then the design or the model in a wrapper
foreach lib $libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$side eq "netlist"} {
  puts "port_timing: reading $netlist"
  read_verilog $netlist
  link_design huasco_tile
  puts "port_timing: reading $views/huasco_tile.spef"
  read_spef $views/huasco_tile.spef
} else {
  puts "port_timing: reading $model"
  read_liberty $model
  read_lef $views/huasco_tile.lef

  # Write a wrapper with the netlist's port declarations around one model instance
  set channel [open $netlist]
  set header {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|assign)\s} $line] || ([llength $header] > 1 && [string trim $line] eq "")} break
    lappend header $line
  }
  close $channel
  set header [join $header \n]
  if {![regexp {module\s+huasco_tile\s*\(([^)]*)\)\s*;(.*)$} $header -> port_list declarations]} {
    error "port_timing: no module header in $netlist"
  }
  set ports [regexp -all -inline {[A-Za-z_]\w*} $port_list]
  set connections [lmap port $ports {format ".%s(%s)" $port $port}]
  set wrapper [file rootname $output]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module huasco_tile_model ([join $ports {, }]);"
  puts $channel [string trim $declarations]
  puts $channel "  huasco_tile u_tile ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design huasco_tile_model
}

# Constrain both alike: the views' SDC read with ideal clocks, so that every port delay
# counts from the clock port rather than from a register's reference pin
utl::teeStringBegin
read_sdc constraints/views.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $messages]
if {[llength $warnings]} {
  error "port_timing: constraints/views.sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]

# Remove the derates on the model, whose arcs were written with them
if {$side eq "model"} {
  unset_timing_derate
}

# Write the worst setup and hold slack of every data port. The paths come one for each path
# group in the order of the groups, so the least slack of them is taken. PORT_TIMING_PORTS, a
# list of patterns in which * and ? are wildcards and brackets stand for themselves
# (dac0_data[1?]), times only the matching ports for a trial, and the table then says so.
set selection [expr {[info exists ::env(PORT_TIMING_PORTS)] ? $::env(PORT_TIMING_PORTS) : ""}]
proc selected {port patterns} {
  foreach pattern [split $patterns] {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return 1
    }
  }
  return 0
}
set channel [open $output w]
puts $channel "# port_timing $side $corner[expr {$selection eq "" ? "" : " subset"}]"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach object [get_ports *] {
  dict set ports [get_full_name $object] $object
}
set timed 0
foreach port [lsort -dictionary [dict keys $ports]] {
  if {$port in $clock_ports} continue
  if {$selection ne "" && ![selected $port $selection]} continue
  set object [dict get $ports $port]
  set direction [get_property $object direction]
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {setup hold} path_delay {max min} {
    if {[catch {find_timing_paths $from_to $object -path_delay $path_delay -group_path_count 1} paths]} {
      puts "port_timing: $port $check: $::errorInfo"
      set slack error
    } elseif {[llength $paths]} {
      set slack [format %.2f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
      incr timed
    } else {
      set slack none
    }
    puts $channel "$port\t$direction\t$check\t$slack"
  }
}
close $channel
puts "port_timing: $timed port checks timed on the $side at $corner, written to $output"
if {$timed == 0} {
  error "port_timing: no port path was timed"
}
