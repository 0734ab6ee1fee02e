# Clock routing rules

set clock_block [ord::get_db_block]
set clock_tech [[ord::get_db] getTech]

# Create the wide rule for the upper tree once, at three times the width and twice the
# spacing of M6/M7. The deck forbids a width of an even multiple of the minimum (M6.W.3,
# M7.W.3), so the rule takes the next odd one.
set clock_rule_name clock_wide
set clock_rule [$clock_block findNonDefaultRule $clock_rule_name]
if {$clock_rule eq "NULL"} {
  set clock_rule_widths {}
  set clock_rule_spacings {}
  foreach layer_name {M6 M7} {
    set layer [$clock_tech findLayer $layer_name]
    lappend clock_rule_widths $layer_name [expr {3.0 * [$layer getWidth] / [$clock_tech getDbUnitsPerMicron]}]
    lappend clock_rule_spacings $layer_name [expr {2.0 * [$layer getSpacing] / [$clock_tech getDbUnitsPerMicron]}]
  }
  create_ndr -name $clock_rule_name -width $clock_rule_widths -spacing $clock_rule_spacings
  set clock_rule [$clock_block findNonDefaultRule $clock_rule_name]
}

# Assign the rule to the nets that drive only tree buffers
set clock_upper_nets {}
foreach net [$clock_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[regexp {^clk_(trunk|spoke|branch|leaf)_} [[$iterm getInst] getName]]} {
      incr tree_loads
    }
  }
  if {$loads && $loads == $tree_loads} {
    $net setNonDefaultRule $clock_rule
    lappend clock_upper_nets $net
  }
}
puts "clock_routing: rule $clock_rule_name on [llength $clock_upper_nets] upper tree nets"

# Route non-leaf clock nets on M6 and M7 and the rest on the signal layers. The router
# takes every clock net with no register clock pin as non-leaf.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7

# Estimate the upper tree on M6/M7 at the wide rule, with a third of the mean fitted
# resistance of the two layers and their mean capacitance
set_wire_rc -clock -resistance 4.1e-03 -capacitance 0.193
