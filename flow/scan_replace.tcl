source [file join [file dirname [info script]] scan_clock.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the tap keeps plain registers, and so does every register on its clock
set registers {}
set tap_clock ""
foreach inst [$block getInsts] {
  if {![dict exists $::scan_twin [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match "$::env(TAP_NAME)\[./\]*" $name]} {
    set tap_clock [clock_port [$inst findITerm CLK]]
  } else {
    lappend registers $inst
  }
}
if {$tap_clock eq ""} {
  utl::error FLW 20 "no register under $::env(TAP_NAME)"
}

set replaced 0
set kept 0
foreach inst $registers {
  if {[clock_port [$inst findITerm CLK]] eq $tap_clock} {
    incr kept
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan replace: $replaced registers replaced, $kept kept on the tap clock $tap_clock"
