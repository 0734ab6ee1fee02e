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
proc read_timing {sdc_file} {
  puts "views: reading $::env(VIEWS_SPEF)"
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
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

switch -- $view {
  lef {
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
    # Write the model from the constraints without port drivers
    read_timing constraints/views.sdc
    write_timing_model -library_name huasco_tile_$view -cell_name huasco_tile $output
  }
  sdc {
    # Write the flow constraints with the reference pins of this layout
    read_timing constraints/huasco_tile.sdc
    write_sdc -no_timestamp -digits 3 $output
  }
}

if {![file exists $output] || [file size $output] == 0} {
  error "views: $output is missing or empty"
}
puts "views: wrote $output, [file size $output] bytes"
