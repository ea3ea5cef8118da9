# Beside a macro, a rail can reach the topmetal1 strap where the macro grid's metal5 strap
# already has its via array. Both grids then place topvia1 cuts on the same spot, which breaks
# cut spacing and the minimum cut rule. The rail's own topvia1 is removed there, and its stack
# ends on that metal5 strap. Where the stack's metal5 pad stops just short of the strap, a
# patch joins the two, since the pad alone would be too small and too close to the strap.
set block [ord::get_db_block]
set topvias 0
set patches 0
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set arrays {}
  set rail_vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set via [$wire getBlockVia]
      if {[[$via getBottomLayer] getName] ne "Metal5"} {
        continue
      }
      if {[$via hasParams] && [[$via getViaParams] getNumCutRows] == 1} {
        lappend rail_vias $wire
      } else {
        lappend arrays $wire
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set pad_x [expr {round(0.35 * $dbu)}]
  set pad_y [expr {round(0.1 * $dbu)}]
  foreach rail_via $rail_vias {
    foreach array $arrays {
      if {[$rail_via xMin] >= [$array xMax] || [$rail_via xMax] <= [$array xMin] \
          || [$rail_via yMin] >= [$array yMax] || [$rail_via yMax] <= [$array yMin]} {
        continue
      }
      lassign [$rail_via getViaXY] x y
      set swire [$rail_via getSWire]
      odb::dbSBox_destroy $rail_via
      incr topvias
      if {$y - $pad_y < [$array yMin]} {
        odb::dbSBox_create $swire $metal5 [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [$array yMin] STRIPE
        incr patches
      } elseif {$y + $pad_y > [$array yMax]} {
        odb::dbSBox_create $swire $metal5 [expr {$x - $pad_x}] [$array yMax] [expr {$x + $pad_x}] [expr {$y + $pad_y}] STRIPE
        incr patches
      }
      break
    }
  }
}
puts "grid: $topvias rail topvia1 removed beside macro strap arrays, $patches metal5 patches"

source [file join [file dirname [info script]] supply_pins.tcl]
