# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, metal5 across, topmetal1 pairs every twentieth of the width, on the tap positions
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# A pair of metal5 straps in the gcell row along a bank's pin edge took half of that row's metal5
# tracks, where a channel's wires turn into the column gaps, and the row overflowed. The pairs keep
# their pitch and move off the nearest offset that clears every such row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round($::env(ROUTE_GCELL) * $dbu)}]
set strap_width [expr {round(1.2 * $dbu)}]
set strap_spacing [expr {round(2.58 * $dbu)}]
set strap_pitch [expr {round(30.24 * $dbu)}]
set pair [expr {2 * $strap_width + $strap_spacing}]
set pin_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp $::env(BANK_U_PATTERN)|$::env(BANK_V_PATTERN) [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  lappend pin_rows [expr {($edge / $gcell) * $gcell}]
}
proc clears_pin_rows {offset} {
  set core_y0 [[[ord::get_db_block] getCoreArea] yMin]
  foreach row $::pin_rows {
    set first [expr {$core_y0 + $offset - $::strap_width / 2}]
    set phase [expr {($row - $first) % $::strap_pitch}]
    if {$phase < $::pair || $phase > $::strap_pitch - $::gcell} {
      return 0
    }
  }
  return 1
}
set ::pin_rows $pin_rows
set ::strap_width $strap_width
set ::strap_pitch $strap_pitch
set ::pair $pair
set ::gcell $gcell
set strap_offset [expr {round(16.41 * $dbu)}]
for {set step 0} {$step < $strap_pitch} {incr step 10} {
  if {[clears_pin_rows [expr {$strap_offset + $step}]]} {
    set strap_offset [expr {$strap_offset + $step}]
    break
  } elseif {[clears_pin_rows [expr {$strap_offset - $step}]]} {
    set strap_offset [expr {$strap_offset - $step}]
    break
  }
}
if {![clears_pin_rows $strap_offset]} {
  utl::error FLW 30 "no metal5 strap offset clears the banks' pin-edge rows"
}
puts "metal5 straps at an offset of [expr {$strap_offset / double($dbu)}] um, clear of [llength [lsort -unique $pin_rows]] pin-edge rows"
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 30.24 -offset [expr {$strap_offset / double($dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]
set topmetal_pitch [expr {[$die dx] / 20.0 / $dbu}]
set topmetal_offset [expr {$topmetal_pitch - 7.5 - ([$core xMin] - [$die xMin]) / double($dbu)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch $topmetal_pitch -offset $topmetal_offset

# Stacks from the rails are two vias wide. Each stack takes horizontal tracks on metal3 and
# metal5, and four-wide stacks under the strap nearest a channel mouth overflowed the v channel.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid: metal5 across the upright metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
