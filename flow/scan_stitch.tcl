source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {40 * $dbu}]

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $name"
  }
  return [output_net $bterm $name]
}

# tie cells and buffers left driving nothing once a scan output is taken over
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# scan registers by clock
set scan_masters [dict values $::scan_twin]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}
foreach clock [dict keys $domains] {
  if {$clock ni {clk ring_clk}} {
    utl::error FLW 31 "[llength [dict get $domains $clock]] scan registers on clock '$clock'"
  }
}

# order a group from north to south in bands, alternating direction
proc snake {registers band} {
  set keyed {}
  foreach register $registers {
    lassign $register inst x y
    set row [expr {-$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# clk registers in vertical slices, one chain each
set chains {}
set registers [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $registers]
set slices $::env(SCAN_CLK_CHAINS)
for {set chain 0} {$chain < $slices} {incr chain} {
  set first [expr {$chain * $count / $slices}]
  set last [expr {($chain + 1) * $count / $slices - 1}]
  lappend chains $chain [snake [lrange $registers $first $last] $band]
}
lappend chains $::env(SCAN_RING_CHAIN) [snake [dict get $domains ring_clk] $band]

foreach {chain order} $chains {
  # the last register may be no synchronizer's first stage and must drive no port
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set q_net [[$inst findITerm Q] getNet]
    if {![is_first_stage $inst] && ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0)} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 32 "chain $chain has no register that may end it"
  }
  set order [concat [lreplace $order $index $index] [list $inst]]

  set previous [port_net "scan_in\[$chain\]"]
  set link 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "scan_chain_${chain}_[incr link]"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_dangling $tied
  }
  puts "scan chain $chain: [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
