# Hand-off views

source build/tech/tech.tcl

set view $::env(VIEWS_VIEW)
set output $::env(VIEWS_OUTPUT)
file delete $output

# Read one corner only for a timing view. With several corners loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
set corner [dict get {lef {} netlist {} spef {} SS SS FF FF sdc SS} $view]
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extracted"}]
if {$view eq "spef" && $parasitics eq "placement"} {
  set corner SS
}
if {$corner ne ""} {
  source $liberty_messages
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}

# Read the routed design
set views_input $::env(VIEWS_INPUT)
puts "views: reading $views_input for the $view view"
read_db $views_input

# Read parasitics and constraints after the tree, and stop on any name that matches nothing
proc read_timing {sdc_file reference_pins} {
  puts "views: reading $::env(VIEWS_SPEF)"
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built $reference_pins
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    error "views: $sdc_file gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Give one timing group of a model the derated values: the margin of each check, and a late
# and an early copy of each clock-to-output and input-to-output table, shifted to the delay at
# the port's load. A cell keeps one arc for each pin pair and condition, so the early copy
# carries a condition that is always true, and the timer takes the late arc for setup and the
# early one for hold.
proc derated_arcs {block pin} {
  global margins arrivals loads used kept pin_capacitance
  set body [join $block \n]
  if {![regexp {timing_type : (\w+);} $body -> type]} {
    error "views: a timing group of $pin has no type"
  }
  regexp {related_pin : "([^"]+)"} $body -> related
  switch -- $type {
    min_clock_tree_path - max_clock_tree_path {
      return $block
    }
    setup_rising - hold_rising {
      set check [lindex [split $type _] 0]
      set result {}
      foreach line $block {
        if {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
          set key [list $pin $related $check $rf]
        } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
          if {[dict exists $margins $key]} {
            set line [format {%svalues("%.5f");} $indent [dict get $margins $key]]
            dict set used $key 1
          } else {
            dict set kept $key 1
          }
        }
        lappend result $line
      }
      return $result
    }
    rising_edge - combinational {
      set load [expr {$pin_capacitance + [dict get $loads $pin]}]
      set result {}
      foreach side {late early} {
        set key ""
        foreach line $block {
          if {$side eq "early" && [regexp {^(\s*)timing_type : } $line -> indent]} {
            lappend result "${indent}when : \"$related | !$related\";"
          } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
            set key [list $pin $related $side $rf]
          } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set key ""
          } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
          } elseif {$key ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
            if {![dict exists $arrivals $key]} {
              error "views: no $side delay of $pin ([lindex $key 3]) from $related"
            }
            set delays [split [string map {" " ""} $values] ,]
            set shift [expr {[dict get $arrivals $key] - [interpolate $index $delays $load]}]
            set shifted [lmap delay $delays {format %.5f [expr {$delay + $shift}]}]
            set line "${indent}values(\"[join $shifted ,]\");"
            dict set used $key 1
          }
          lappend result $line
        }
      }
      return $result
    }
    default {
      error "views: no derated values for the $type arc of $pin"
    }
  }
}

# Interpolate a table linearly, and extrapolate from its end segments
proc interpolate {index values x} {
  set segment 0
  while {$segment < [llength $index] - 2 && $x > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

switch -- $view {
  lef {
    # Add the M8 straps of each supply as a pin beside its M9 straps. The grid stage
    # makes pins on M9 only, and the top level may connect on either mesh layer.
    set block [ord::get_db_block]
    set mesh_layer [[[ord::get_db] getTech] findLayer M8]
    foreach net_name {VDD VSS} {
      set term [$block findBTerm $net_name]
      if {$term eq "NULL"} {
        error "views: no $net_name pin in $views_input"
      }
      set on_layer 0
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] eq $mesh_layer} {
            incr on_layer
          }
        }
      }
      if {$on_layer} {
        puts "views: $net_name has $on_layer pin shapes on M8 already"
        continue
      }
      set pin [odb::dbBPin_create $term]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $mesh_layer && [$wire getWireShapeType] eq "STRIPE"} {
            odb::dbBox_create $pin $mesh_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            incr on_layer
          }
        }
      }
      if {!$on_layer} {
        error "views: $net_name has no M8 straps"
      }
      $pin setPlacementStatus FIRM
      puts "views: $net_name pin takes its $on_layer M8 straps"
    }

    # Write the abstract with every used layer blocked over the block
    write_abstract_lef -bloat_occupied_layers $output
  }
  netlist {
    # Write the netlist without fill and taps, which have no function
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $output
  }
  spef {
    # Extract with the kit's rules. An unrouted database has nothing to extract, and for
    # trials on one VIEWS_PARASITICS=placement writes the placement estimates instead.
    if {$parasitics eq "placement"} {
      puts "views: WARNING, writing placement estimates, not extracted parasitics"
      source $rc_script
      estimate_parasitics -placement -spef_file $output
    } elseif {$parasitics eq "extracted"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
      write_spef $output
    } else {
      error "views: VIEWS_PARASITICS is $parasitics, not extracted or placement"
    }
  }
  SS - FF {
    # Write the model from the constraints without port drivers. Port delays count from the
    # clock port, as in the port-timing check, because a reference pin would give each input
    # the slew of its register's clock.
    read_timing constraints/views.sdc 0
    set tool_model $output.tool
    write_timing_model -library_name huasco_tile_$view -cell_name huasco_tile $tool_model

    # write_timing_model times the input checks with the session's derates moved aside, and
    # it keeps only the late clock-to-output. Its input-to-output tables give the delay at the
    # full port load already at the pin's own capacitance, so the load counts twice. Time every
    # arc again with the sign-off derates, then write those values into the model, with an
    # early arc beside each late one.
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    if {![info exists ::reset_inputs]} {
      error "views: the constraints define no reset_inputs"
    }
    set latency_free [lmap port $::reset_inputs {get_full_name $port}]

    # Time the setup and hold margin of every input to each clock. The resets' bound ignores
    # clock latency, so their margins leave the capture latency out. A path to an output
    # belongs to the input-to-output arc, also where a max_delay makes it a path delay end
    # rather than an output delay end, as for test_mode and scan_en.
    set output_ports [lmap port [all_outputs] {get_full_name $port}]
    set margins {}
    set ends_read 0
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      foreach rf {rise fall} {
        foreach check {setup hold} path_delay {max min} {
          foreach end [find_timing_paths -${rf}_from $port -path_delay $path_delay \
            -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end is_unconstrained] || [$end is_output_delay]} continue
            if {[get_full_name [$end pin]] in $output_ports} continue
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set latency [expr {[$end is_path_delay] && $name in $latency_free ? 0.0 : [$end target_clk_delay]}]
            set margin [expr {($check eq "setup" ? $data - $latency : $latency - $data) + [$end margin]}]
            set margin [sta::time_sta_ui $margin]
            set key [list $name [get_name [$end target_clk]] $check $rf]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
              dict set margins $key $margin
            }
            incr ends_read
          }
        }
      }
    }
    puts "views: [dict size $margins] input margins from $ends_read path ends"

    # Time the late and early arrival of every output from each clock of its arcs, at the
    # constraints' load. Every clock of the tile rises at time 0, so an arrival is a
    # clock-to-output delay.
    set channel [open $tool_model]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set output_clocks {}
    set output_inputs {}
    foreach line $lines {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      regexp {related_pin : "([^"]+)"} $line -> related
      if {[regexp {timing_type : rising_edge;} $line]} {
        dict lappend output_clocks $pin $related
      } elseif {[regexp {timing_type : combinational;} $line]} {
        dict lappend output_inputs $pin $related
      }
    }
    set arrivals {}
    set loads {}
    foreach name [lsort -unique [concat [dict keys $output_clocks] [dict keys $output_inputs]]] {
      dict set loads $name [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]
    }
    dict for {name clocks} $output_clocks {
      set port [get_ports $name]
      foreach clock $clocks {
        foreach rf {rise fall} {
          foreach side {late early} path_delay {max min} {
            set ends [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay $path_delay]
            if {[llength $ends]} {
              set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
              dict set arrivals [list $name $clock $side $rf] $arrival
            }
          }
        }
      }
    }
    puts "views: [dict size $arrivals] output arrivals"

    # Time the late and early delay of every input-to-output arc in the same way, from the
    # input's arrival. These are the paths of test_mode and scan_en to scan_out and to the
    # valid and credit outputs. The hold of an input to an output of another clock is a false
    # path, so the early delay is then taken from the unconstrained path.
    set through_delays 0
    dict for {name inputs} $output_inputs {
      set port [get_ports $name]
      foreach input $inputs {
        foreach rf {rise fall} {
          foreach side {late early} path_delay {max min} {
            set delays {}
            foreach end [find_timing_paths -from [get_ports $input] -${rf}_to $port -path_delay $path_delay -unconstrained] {
              lappend delays [sta::time_sta_ui [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
            }
            if {[llength $delays]} {
              set delay [expr {$side eq "late" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
              dict set arrivals [list $name $input $side $rf] $delay
              incr through_delays
            }
          }
        }
      }
    }
    puts "views: $through_delays input-to-output delays"

    # Rewrite the model's check, clock-to-output and input-to-output arcs with these values.
    # A check that the constraints leave out, such as the hold of a test input to an array
    # clock, which is a false path, keeps the value of write_timing_model.
    set text {}
    set used {}
    set kept {}
    set pin ""
    set block {}
    foreach line $lines {
      if {[llength $block]} {
        lappend block $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
          lappend text {*}[derated_arcs $block $pin]
          set block {}
        }
        continue
      }
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin_capacitance ""
      } elseif {$pin ne "" && $pin_capacitance eq "" && [regexp {^\s*capacitance : ([-0-9.]+);} $line -> pin_capacitance]} {
      } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set block [list $line]
        set depth 1
        continue
      }
      lappend text $line
    }
    foreach key [concat [dict keys $margins] [dict keys $arrivals]] {
      if {![dict exists $used $key]} {
        error "views: the model has no arc for the timing of $key"
      }
    }
    set channel [open $output w]
    puts $channel [join $text \n]
    close $channel
    file delete $tool_model
    puts "views: [dict size $used] arcs derated, [dict size $kept] kept as written: [dict keys $kept]"
  }
  sdc {
    # Write the flow constraints with the reference pins of this layout
    read_timing constraints/huasco_tile.sdc 1
    write_sdc -no_timestamp -digits 3 $output

    # Head the file with its source and the mean arrivals that the reference pins stand for
    set channel [open $output]
    set body [read $channel]
    close $channel
    set channel [open $output w]
    puts $channel "# Hand-off constraints of huasco_tile, written by flow/views.tcl from constraints/huasco_tile.sdc"
    puts $channel "# Port delays count from the clock at a reference pin, the register nearest the mean"
    puts $channel "# arrival of its clock. Mean arrivals at SS on this layout:"
    foreach clock {clk adc0_clk adc1_clk} {
      puts $channel [format "#   %-8s %.1f ps" $clock [mean_clock_arrival $clock]]
    }
    puts -nonewline $channel $body
    close $channel
  }
}

if {![file exists $output] || [file size $output] == 0} {
  error "views: $output is missing or empty"
}
puts "views: wrote $output, [file size $output] bytes"
