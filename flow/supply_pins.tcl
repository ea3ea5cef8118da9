set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[$block getTech] findLayer TopMetal1]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set half_length [expr {5 * $dbu}]

# five taps a rail on the horizontal centre line, each on the rail's nearest topmetal1 strap
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $net setSpecial

  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer && ![$wire isVia] && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }

  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    set target [expr {[$die xMin] + int($fraction * [$die dx])}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    if {$best eq {} || [lindex $best 0] > 20 * $dbu} {
      utl::error FLW 10 "no $net_name strap on TopMetal1 near [expr {$target / double($dbu)}] um"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [lindex $best 1] [expr {$centre_y - $half_length}] \
      [lindex $best 2] [expr {$centre_y + $half_length}]
    $pin setPlacementStatus FIRM
    puts [format "supply pin %s at %.2f um" $net_name [expr {([lindex $best 1] + [lindex $best 2]) / 2.0 / $dbu}]]
  }
}
