set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc index_of {name pattern} {
  if {[regexp $pattern $name -> index]} {
    return $index
  }
  return -1
}

# banks and queue by hierarchy
set banks_u {}
set banks_v {}
set queue {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[set index [index_of $name $::env(BANK_U_PATTERN)]] >= 0} {
    lappend banks_u [list $index $inst]
  } elseif {[set index [index_of $name $::env(BANK_V_PATTERN)]] >= 0} {
    lappend banks_v [list $index $inst]
  } elseif {[set index [index_of $name $::env(QUEUE_PATTERN)]] >= 0} {
    lappend queue [list $index $inst]
  } else {
    utl::error FLW 1 "macro $name is neither a bank nor a queue macro"
  }
}
set banks_u [lsort -integer -index 0 $banks_u]
set banks_v [lsort -integer -index 0 $banks_v]
set queue [lsort -integer -index 0 $queue]
if {[llength $banks_u] != 6 || [llength $banks_v] != 6 || [llength $queue] != 2} {
  utl::error FLW 2 "found [llength $banks_u] u banks, [llength $banks_v] v banks and [llength $queue] queue macros"
}

set master [[lindex $banks_u 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [expr {int(ceil($::env(BANK_CHANNEL_WIDTH) * $dbu / double($row_height))) * $row_height}]

# three columns with a passage at each side of the core, so that both ends of each channel
# open on a way south as well as on a column gap. The west gap is the wider one, since the
# loaders, the queue and the gather in the south-west send it most of the traffic.
set passage [snap [expr {round($::env(BANK_SIDE_PASSAGE) * $dbu)}] 0 $site_width]
set west_gap [snap [expr {round($::env(BANK_WEST_GAP) * $dbu)}] 0 $site_width]
set column_x [list \
  [expr {$core_x0 + $passage}] \
  [snap [expr {$core_x0 + $passage + $macro_width + $west_gap}] $core_x0 $site_width]]

# The east column either closes on the east passage, or, with an east gap given, keeps that
# gap, and the width left over east of its passage becomes a strip of rows along the east edge,
# joined to the logic south of the banks where the lanes and the rank network stand.
#
# A column's west edge that cuts a routing cell leaves it a few tracks, and the gap's wires along
# that edge overflowed there, so these two columns start on the router's grid, which is also on
# the sites. A macro off the sites let the cells beside it come 0.1 um short of it, under the
# well spacing that the macro's own wells ask.
if {[info exists ::env(BANK_EAST_GAP)]} {
  set grid [expr {round($::env(ROUTE_GCELL) * $dbu)}]
  set east_gap [snap [expr {round($::env(BANK_EAST_GAP) * $dbu)}] 0 $site_width]
  lset column_x 1 [snap [expr {[lindex $column_x 0] + $macro_width + $west_gap}] 0 $grid]
  lappend column_x [snap [expr {[lindex $column_x 1] + $macro_width + $east_gap}] 0 $grid]
  if {([lindex $column_x 1] - $core_x0) % $site_width || ([lindex $column_x 2] - $core_x0) % $site_width} {
    utl::error FLW 4 "the router's grid of [expr {$grid / double($dbu)}] um is off the sites"
  }
  set strip_west [expr {[lindex $column_x 2] + $macro_width + $passage}]
  if {$strip_west > $core_x1} {
    utl::error FLW 3 "the bank columns and their gaps are wider than the core"
  }
} else {
  lappend column_x [snap [expr {$core_x1 - $passage - $macro_width}] $core_x0 $site_width]
  set strip_west $core_x1
}

# four rows from the north edge: two facing rows a layer around a shared channel, with a
# narrow keep-out between the backs of the u and v rows
set back_gap [expr {2 * $row_height}]

# Each pin edge is set just inside a gcell of the router's grid, on the channel side. A gcell
# that the macro covers for most of its height keeps few tracks, and the pins in it overflow.
set gcell [expr {round($::env(ROUTE_GCELL) * $dbu)}]
set inset [expr {round($::env(PIN_EDGE_INSET) * $dbu)}]
set u_north [expr {(($core_y1 - $macro_height + $inset) / $gcell) * $gcell - $inset}]
set u_south [expr {(($u_north - $channel - $inset) / $gcell) * $gcell + $inset - $macro_height}]
set v_north [expr {(($u_south - $back_gap - $macro_height + $inset) / $gcell) * $gcell - $inset}]
set v_south [expr {(($v_north - $channel - $inset) / $gcell) * $gcell + $inset - $macro_height}]

# even regions in the north row, odd ones facing them, so that regions a and a+1 share a channel
proc place_bank {inst region north_y south_y} {
  set column [expr {$region / 2}]
  set x [lindex $::column_x $column]
  if {$region % 2 == 0} {
    $inst setOrient R0
    $inst setLocation $x $north_y
  } else {
    $inst setOrient MX
    $inst setLocation $x $south_y
  }
  $inst setPlacementStatus FIRM
}
set ::column_x $column_x
foreach entry $banks_u {
  place_bank [lindex $entry 1] [lindex $entry 0] $u_north $u_south
}
foreach entry $banks_v {
  place_bank [lindex $entry 1] [lindex $entry 0] $v_north $v_south
}

# queue in the south-west, pins facing north, clear of a corridor for the clock root
set corridor [snap [expr {int($::env(CLOCK_CORRIDOR_WIDTH) * $dbu)}] 0 $site_width]
set queue_x [expr {$core_x0 + $corridor}]
foreach entry $queue {
  set inst [lindex $entry 1]
  $inst setOrient MX
  $inst setLocation $queue_x $core_y0
  $inst setPlacementStatus FIRM
  set queue_x [expr {$queue_x + $macro_width}]
}
set queue_top [expr {$core_y0 + $macro_height}]

# no cells between the backs of the u and v rows
odb::dbBlockage_create $block $core_x0 [expr {$v_north + $macro_height}] $core_x1 $u_south

# One row clear along every pin edge. Where the row beyond it turns its n-well toward the bank,
# a cell beside the bank's corner came 1.6 um from the bank's own well, under the kit's 1.8 um
# between wells of different nets, so the clear row can reach past the corners.
set corner [expr {[info exists ::env(BANK_CORNER_CLEARANCE)] ? round($::env(BANK_CORNER_CLEARANCE) * $dbu) : 0}]
foreach entry [concat $banks_u $banks_v] {
  set box [[lindex $entry 1] getBBox]
  set x0 [expr {[$box xMin] - $corner}]
  set x1 [expr {[$box xMax] + $corner}]
  if {[lindex $entry 0] % 2 == 0} {
    odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $row_height}] $x1 [$box yMin]
  } else {
    odb::dbBlockage_create $block $x0 [$box yMax] $x1 [expr {[$box yMax] + $row_height}]
  }
}
foreach entry $queue {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row_height}]
}

# keep the placer out of the column gaps and the side passages, which carry the buses out of the channel mouths
set west_edge [lindex $column_x 0]
set east_edge [expr {[lindex $column_x 2] + $macro_width}]
set gaps [list \
  [list $core_x0 $west_edge] \
  [list [expr {[lindex $column_x 0] + $macro_width}] [lindex $column_x 1]] \
  [list [expr {[lindex $column_x 1] + $macro_width}] [lindex $column_x 2]] \
  [list $east_edge $strip_west]]
foreach gap $gaps {
  set blockage [odb::dbBlockage_create $block [lindex $gap 0] $v_south [lindex $gap 1] $core_y1]
  $blockage setSoft
}

# The side passages carry wires only, so their rows go. With rows there, the grid adds short
# straps whose vias fail, and then no rail gets a via up to its straps.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $v_south || ([$box xMin] >= $west_edge && [$box xMax] <= $east_edge)} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x0 [expr {max([$box xMin], $west_edge)}]
  set sites [expr {(min([$box xMax], $east_edge) - $x0) / $site_width}]
  set y [$box yMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
  if {$x1 > $strip_west} {
    set strip_x0 [snap [expr {$strip_west + $site_width - 1}] [$box xMin] $site_width]
    odb::dbRow_create $block ${name}_east $site $strip_x0 $y $orient HORIZONTAL \
      [expr {($x1 - $strip_x0) / $site_width}] $site_width
  }
}

# Each bank's own logic is fenced in front of its pin edge. The placer does not see that only the
# gaps and passages cross a bank row, and it put v bank registers in the u channel, which then
# crossed the rows twice. The fences take part of each channel, and other logic keeps the middle.
set depth [expr {round($::env(BANK_LOGIC_DEPTH) * $dbu)}]
foreach {layer entries} [list u $banks_u v $banks_v] {
  foreach entry $entries {
    lassign $entry region inst
    set box [$inst getBBox]
    set fence [odb::dbRegion_create $block fence_$layer$region]
    if {$region % 2 == 0} {
      odb::dbBox_create $fence [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]
    } else {
      odb::dbBox_create $fence [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]
    }
    set group [odb::dbGroup_create $fence fence_$layer$region]
    set name [string map {\\ {}} [$inst getName]]
    set prefix [string range $name 0 [string last . $name]]
    foreach cell [$block getInsts] {
      if {$cell ne $inst && [string first $prefix [string map {\\ {}} [$cell getName]]] == 0} {
        $group addInst $cell
      }
    }
    puts "fence_$layer$region: [llength [$group getInsts]] cells"
  }
}

# The conversion lanes are fenced under the middle column's south row, east of the gather. The
# placer does not see the bank rows as walls either, and it put u conversion lanes in the v
# channel, whose heights to the pair lanes then ran round the south v row through the channel's
# mouths. The fence is sized for the lanes' cells at the given density.
set convert [odb::dbRegion_create $block fence_convert]
set group [odb::dbGroup_create $convert fence_convert]
set convert_area 0
foreach cell [$block getInsts] {
  if {[string first $::env(CONVERT_PREFIX) [string map {\\ {}} [$cell getName]]] == 0} {
    $group addInst $cell
    set master [$cell getMaster]
    set convert_area [expr {$convert_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set convert_x0 [lindex $column_x 1]
set convert_x1 [snap [expr {$convert_x0 + round($::env(CONVERT_FENCE_WIDTH) * $dbu)}] $core_x0 $site_width]
set convert_rows [expr {int(ceil($convert_area / $::env(CONVERT_FENCE_DENSITY) / ($convert_x1 - $convert_x0) / $row_height))}]
set convert_y1 [snap $v_south $core_y0 $row_height]
set convert_y0 [expr {$convert_y1 - $convert_rows * $row_height}]
odb::dbBox_create $convert $convert_x0 $convert_y0 $convert_x1 $convert_y1
puts [format "fence_convert: %d cells, %.0f um2, in %.1f x %.1f um" [llength [$group getInsts]] \
  [expr {$convert_area / $dbu / $dbu}] [expr {($convert_x1 - $convert_x0) / double($dbu)}] \
  [expr {($convert_y1 - $convert_y0) / double($dbu)}]]

# clock root corridor west of the queue, kept for wires
odb::dbBlockage_create $block $core_x0 $core_y0 [expr {$core_x0 + $corridor}] $queue_top

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-40s %s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
