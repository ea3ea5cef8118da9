# Engineering change 1 on the level's routed database from the flow. Every signal port gets a buffer of
# its own beside its pin, and setup slack is restored by sizing and buffering. Cells that the
# change does not size keep their places, and only the nets that it touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

# the sign-off run's extraction of the start layout, per corner
foreach {corner spef} $::env(ECO_SPEF) {
  log_cmd read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_PORT_REACH) * $dbu}]

proc is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc distance {bterm iterm} {
  set box [$bterm getBBox]
  lassign [$iterm getAvgXY] found x y
  return [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0)}]
}

# the pin's place, drawn into the core
proc pin_site {bterm} {
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

puts "timing at the start"
report_worst_slack -max
report_worst_slack -min
report_design_area

# every instance, its cell and its place at the start
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}

log_cmd remove_fillers
log_cmd global_route -start_incremental

# port buffers
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  # A buffer that already stands alone on the port's net within reach is kept. Otherwise a new
  # one goes between the pin and the cells that were there, antenna cells included.
  set iterms [$net getITerms]
  set direction [$bterm getIoType]
  set cell ""
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]] && [distance $bterm $iterm] <= $reach} {
      set cell $inst
    }
  }
  if {$cell ne ""} {
    puts "port $name: [$cell getName] kept"
  } elseif {$direction eq "INPUT"} {
    set cell [insert_buffer -buffer_cell $::env(ECO_INPUT_BUFFER) -net [get_nets $name] -location [pin_site $bterm] \
      -buffer_name eco_port_in -net_name eco_port_in]
    set cell [$block findInst [get_full_name $cell]]
    puts "port $name: [$cell getName] added"
  } else {
    set cell [insert_buffer -buffer_cell $::env(ECO_OUTPUT_BUFFER) -load_pins [get_ports $name] -location [pin_site $bterm] \
      -buffer_name eco_port_out -net_name eco_port_out]
    set cell [$block findInst [get_full_name $cell]]
    puts "port $name: [$cell getName] added"
  }
  lappend port_buffers $cell
}

# Output buffers are sized for the largest load of the hand-off model, since the chip's timer
# adds its own wire to the pin: the smallest buffer whose transition there stays within the limit.
set output_loads [dict create {*}$::env(ECO_OUTPUT_LOADS)]
set buffer_sizes $::env(ECO_BUFFER_CELLS)
foreach cell $port_buffers {
  set iterm [$cell findITerm X]
  set bterms [[$iterm getNet] getBTerms]
  if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "OUTPUT"} {
    continue
  }
  set port [get_ports [[lindex $bterms 0] getName]]
  set load [dict get $output_loads *]
  if {[dict exists $output_loads [get_full_name $port]]} {
    set load [dict get $output_loads [get_full_name $port]]
  }
  set_load $load $port
  foreach size $buffer_sizes {
    replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells $size] 0]
    if {[get_property $port slew_max] <= $::env(ECO_OUTPUT_SLEW)} {
      break
    }
  }
  puts "port [get_full_name $port]: [$cell getName] [[$cell getMaster] getName], [format %.3f [get_property $port slew_max]] ns at $load pF"
  set_load $::env(ECO_PORT_LOAD) $port
}

# new and resized port buffers start from their pins
foreach cell $port_buffers {
  set name [$cell getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$cell getMaster] getName]} {
    set iterm [$cell findITerm [expr {[[[$cell findITerm X] getNet] getBTerms] ne "" ? "X" : "A"}]]
    lassign [pin_site [lindex [[$iterm getNet] getBTerms] 0]] x y
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# Start cells that keep their size are locked while the new and resized ones find sites.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_masters $name] && [dict get $::start_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement -use_diamond_legalizer
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize
foreach cell $port_buffers {
  set iterm [$cell findITerm [expr {[[[$cell findITerm X] getNet] getBTerms] ne "" ? "X" : "A"}]]
  set bterm [lindex [[$iterm getNet] getBTerms] 0]
  puts "port [$bterm getName]: [$cell getName] at [format %.1f [expr {[distance $bterm $iterm] / double($dbu)}]] um"
}

# Limits on the nets behind the port buffers, then setup and hold by sizing and buffering alone.
# The clock tree is frozen, so the last steps of setup repair, which may change it, are left out.
log_cmd repair_design
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) -skip_last_gasp
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
legalize

puts "timing after the repairs"
report_worst_slack -max
report_worst_slack -min
report_design_area

# changes against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added
    continue
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
    puts "moved $name"
  }
}
puts "cells added $added, resized $resized, moved $moved"

# routes of the touched nets, then fill
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the change left nets unrouted"
}
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
