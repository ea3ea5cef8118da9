set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macro outlines give the free stretches of each edge
set bank_bottom [$core yMax]
set queue_top [$core yMin]
set queue_east [$core xMin]
set top_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp $::env(QUEUE_PATTERN) [$inst getName]]} {
    set queue_top [expr {max($queue_top, [$box yMax])}]
    set queue_east [expr {max($queue_east, [$box xMax])}]
  } else {
    set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
    if {[$box yMax] > [$core yMax] - [$box dy]} {
      lappend top_row [list [$box xMin] [$box xMax]]
    }
  }
}
set top_row [lsort -integer -index 0 $top_row]
set west_gap [list [lindex $top_row 0 1] [lindex $top_row 1 0]]
set east_gap [list [lindex $top_row 1 1] [lindex $top_row 2 0]]
set margin [expr {10 * $dbu}]

# clock at the south-west corner
place_pin -pin_name clk -layer Metal2 -location [list [microns [expr {[$core xMin] + $margin / 2}]] 0] \
  -pin_size {0.2 1.0} -force_to_die_boundary

# candidates west, beside the queue
set_io_pin_constraint -pin_names [port_names cand_*] \
  -region left:[microns [expr {$queue_top + $margin}]]-[microns [expr {$bank_bottom - $margin}]]

# clusters north, down the column gaps
set_io_pin_constraint -pin_names [port_names clus_u_*] \
  -region top:[microns [expr {[lindex $west_gap 0] + $margin}]]-[microns [expr {[lindex $west_gap 1] - $margin}]]
set_io_pin_constraint -pin_names [port_names clus_v_*] \
  -region top:[microns [expr {[lindex $east_gap 0] + $margin}]]-[microns [expr {[lindex $east_gap 1] - $margin}]]

# results east, below the banks
set_io_pin_constraint -pin_names [port_names res_*] \
  -region right:[microns [expr {[$core yMin] + $margin}]]-[microns [expr {$bank_bottom - $margin}]]

# ring, tap, reset and test south, east of the queue
set_io_pin_constraint -pin_names [port_names rst_n ring_* tck trst_n tms tdi tdo test_mode scan_*] \
  -region bottom:[microns [expr {$queue_east + $margin}]]-[microns [expr {[$core xMax] - $margin}]]
