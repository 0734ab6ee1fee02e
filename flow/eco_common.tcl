# Procedures of the ECO stage and of its post-route round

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

# Clock pins: the sign-off limit is 60 ps at TT, which this session does not load. On the
# spoke tree's ECO database the six clock pins over 60 ps at TT read 74.0 to 84.4 ps at
# SS, and no pin under 74 ps at SS was over it (runs/spokes_whole.rst). The driver of
# every clock net with a register, gate or SRAM clock pin over 72 ps at SS is sized up,
# ahead of the timing repairs, which then see the new arrivals.
proc eco_size_clock_drivers {limit} {
  set slow_scene [get_scenes slow]
  set slow_clock_pins {}
  foreach pin [get_pins -hierarchical -quiet {*/CLK */clk}] {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} continue
    set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge $slow_scene max 0 3}]]
    if {[string is double -strict $slew] && $slew > $limit} {
      lappend slow_clock_pins [get_full_name $pin]
    }
  }
  set sized 0
  dict for {name pin} [eco_drivers $slow_clock_pins] {
    incr sized [eco_size_up $name "for the clock slew at $pin"]
  }
  puts "eco: [llength $slow_clock_pins] clock pins over $limit ps at SS, $sized drivers sized up"
}

# Legalize the new and resized cells with the unchanged cells locked, so that only those
# move. A tree cell above the gates that moves takes the route of its input net, which
# carries the wide rule, with it: in the ECO of a18248f, clk_leaf_59 moved 3.6 um after a
# step up, and every sink of branch 4 came out about 15 ps later after the route. Such a
# cell gets its former size and place back, locked, and the legalization is run again.
proc eco_legalize {cells_before} {
  set block [ord::get_db_block]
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
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clk_(trunk|spoke|branch|leaf)_} $name] || ![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] x y orient master
    if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    # The orientation comes back too: a cell flipped to its new row shorts VDD to VSS at
    # its old place
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    lappend restored $name
  }
  puts "eco: [llength $restored] tree cells above the gates moved in legalization and were restored[expr {[llength $restored] ? ": $restored" : ""}]"
  if {[llength $restored]} {
    detailed_placement
  }
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize, route the changed nets again, fill, and write the database, its DEF and its
# netlist. With strip_all, every other signal net is routed again on its guide too.
proc eco_route_changes {cells_before nets_before stage_dir prefix strip_all} {
  set block [ord::get_db_block]
  eco_legalize $cells_before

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
  global_route -end_incremental -congestion_report_file $stage_dir/${prefix}congestion.rpt

  # Then strip the wires of every other signal net too, keeping all guides, so that the
  # detailed router builds the whole design again on the guides. With only the touched nets
  # stripped, the route of the spoke tree's ECO stood at 411 violations from its fifth
  # iteration to its 64th, first seen in its first pass before any retry
  # (runs/spokes_whole.rst); the release tile's ECO, with the same stripping, had routed clean.
  if {$strip_all} {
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
  }

  # Route in detail. A pin of an untouched net can lose its last access point to a new
  # neighbour (DRT-1231), so the wires of that net are stripped and the route is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $stage_dir/${prefix}route_drc.rpt -drc_report_iter_step 5 -verbose 1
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
  set drc_channel [open $stage_dir/${prefix}route_drc.rpt]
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
}

# Extract the written database, read the SPEF at both corners and report timing
proc eco_extract {spef timing_report} {
  if {![info exists ::eco_extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_extraction_corner X
  }
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_corner_timing $timing_report
}
