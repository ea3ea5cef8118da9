# Constant pins of the memories share tie cells: neighbouring pins of one value, up to
# MACRO_TIE_PINS of them within MACRO_TIE_SPAN um along the pin edge, take one tie cell in front of
# them. The repair would give each of some 2,300 such pins a tie of its own, 0.3% of the core.
# The shared ties and their nets are kept from the repair with dont_touch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_pins $::env(MACRO_TIE_PINS)
set tie_span [expr {round($::env(MACRO_TIE_SPAN) * $dbu)}]
set tie_master(1) [[ord::get_db] findMaster sg13g2_tiehi]
set tie_master(0) [[ord::get_db] findMaster sg13g2_tielo]
set tie_pin(1) L_HI
set tie_pin(0) L_LO

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the constant behind a net, through buffers and inverters, or -1
proc constant_of {net} {
  set inverted 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return -1
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tiehi* $master]} {
      return [expr {1 ^ $inverted}]
    }
    if {[string match sg13g2_tielo* $master]} {
      return [expr {0 ^ $inverted}]
    }
    set cell [lindex [get_lib_cells -quiet $master] 0]
    if {$cell eq ""} {
      return -1
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer]} {
      return -1
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return -1
}

# buffers and tie cells left driving nothing
proc drop_dangling {net} {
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
    drop_dangling $input
  }
}

# bank fences by name prefix, so that a bank's ties join its fence
set fences [dict create]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set name [string map {\\ {}} [$inst getName]]
    dict set fences [string range $name 0 [string last . $name]] $group
  }
}

set old_nets {}
set shared 0
set ties 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set name [string map {\\ {}} [$macro getName]]
  set prefix [string range $name 0 [string last . $name]]

  # constant input pins by value, along the edge
  set pins [dict create 0 {} 1 {}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set value [constant_of $net]
    if {$value < 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend pins $value [list $x $y $iterm]
  }

  foreach value {0 1} {
    set groups {}
    set group {}
    foreach pin [lsort -integer -index 0 [dict get $pins $value]] {
      if {[llength $group] == $tie_pins || ([llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $tie_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }

    foreach group $groups {
      set tie_name macro_tie_$ties
      set tie [odb::dbInst_create $block $tie_master($value) $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm $tie_pin($value)] connect $net
      set xs {}
      foreach pin $group {
        lassign $pin x y iterm
        set old [$iterm getNet]
        if {[$old getName] ni $old_nets} {
          lappend old_nets [$old getName]
        }
        $iterm disconnect
        $iterm connect $net
        lappend xs $x
        incr shared
      }

      # in front of the pin edge, midway along the group
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [lindex $group 0 1]
      if {$y <= [$box yMin]} {
        set y [expr {[$box yMin] - [$tie_master($value) getHeight]}]
      } elseif {$y >= [$box yMax]} {
        set y [expr {[$box yMax]}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      if {[dict exists $fences $prefix]} {
        [dict get $fences $prefix] addInst $tie
      }
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr ties
    }
  }
}

foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_dangling $net
  }
}
global_connect
puts "macro ties: $shared constant memory pins on $ties tie cells"
