# Port budgets count from the mean clock arrival at the registers, which is known only once the
# tree stands, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {1 in [lmap pattern $::env(CLOCK_TRUNK_CELLS) {string match $pattern $master}]}]
}

# The tree builder can leave a clock of a few registers without a tree, and sign-off wants
# one on every clock, so such a port gets a root buffer.
foreach clock {clk ring_clk tck} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_tree_cell [$iterm getInst]]} {
      incr bare
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $::env(CLOCK_MEND_BUFFER) -net [$net getName] \
      -buffer_name ${clock}_root -net_name ${clock}_root
    puts "clock $clock had no tree: root buffer added"
  }
}

# Strong tree buffers that the builder puts side by side on the two rows facing one VDD rail
# feed that rail from both rows, while their VSS current leaves by two rails. At the v channel
# such a group made the rail carry half as much again as any VSS rail into its stack. Each
# strong buffer with another one on its VDD rail close by is padded, so that legalizing spreads
# the group over more rows.
proc vdd_rail {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    return [$box yMax]
  }
  return [$box yMin]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {round($::env(CLOCK_SPREAD_REACH) * $dbu)}]
set by_rail [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] in $::env(CLOCK_SPREAD_CELLS)} {
    dict lappend by_rail [vdd_rail $inst] [list [[$inst getBBox] xMin] [$inst getName]]
  }
}
set crowded {}
dict for {rail group} $by_rail {
  set group [lsort -integer -index 0 $group]
  foreach left [lrange $group 0 end-1] right [lrange $group 1 end] {
    if {[lindex $right 0] - [lindex $left 0] <= $reach} {
      lappend crowded [lindex $left 1] [lindex $right 1]
    }
  }
}
set crowded [lsort -unique $crowded]
if {[llength $crowded]} {
  set_placement_padding -instances [get_cells $crowded] -left $::env(CLOCK_SPREAD_SITES) -right $::env(CLOCK_SPREAD_SITES)
}
puts "clock tree: [llength $crowded] strong buffers share a VDD rail within $::env(CLOCK_SPREAD_REACH) um, padded by $::env(CLOCK_SPREAD_SITES) sites"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# trunk nets: the root net of clk and the nets of the top buffer levels
proc driven_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

set level [list [[[ord::get_db_block] findBTerm clk] getNet]]
set ::clock_trunk_nets $level
for {set depth 0} {$depth < $::env(CLOCK_TRUNK_LEVELS)} {incr depth} {
  set next {}
  foreach net $level {
    lappend next {*}[driven_nets $net]
  }
  if {![llength $next]} {
    utl::error FLW 40 "no tree cell ($::env(CLOCK_TRUNK_CELLS)) below trunk level $depth of clk"
  }
  lappend ::clock_trunk_nets {*}$next
  set level $next
}

# twice the least width and spacing on the trunk layers
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $::clock_trunk_nets] nets"

if {[info exists ::env(CLOCK_TREE_TOOL_TCL)]} {
  source $::env(CLOCK_TREE_TOOL_TCL)
}

# tree and timing after repair
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
set channel [open $report w]
puts $channel "trunk nets: [lsort [lmap net $::clock_trunk_nets {$net getName}]]"
close $channel
foreach corner {slow fast} {
  foreach clock {clk ring_clk tck} {
    report_clock_latency -clocks $clock -scenes $corner >> $report
  }
  report_clock_skew -scenes $corner >> $report
  report_checks -path_delay max -scenes $corner -format slack_only >> $report
  report_checks -path_delay min -scenes $corner -format slack_only >> $report
}
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
