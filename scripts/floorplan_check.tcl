set failures 0
set open 0

# open items of the project's own checks: rows whose key has no colon
set pending [dict create]
if {[file exists $env(CHECK_PENDING)]} {
  set file [open $env(CHECK_PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(.+)$} $line -> key reason] && [string first : $key] < 0} {
      dict set pending $key $reason
    }
  }
  close $file
}

# a listed item that fails stays open; a listed item that passes is a stale row
proc check {ok message {key ""}} {
  if {$key ne "" && [info exists ::env(CHECK_LEVEL)]} {
    set key $::env(CHECK_LEVEL)/$key
  }
  set listed [expr {$key ne "" && [dict exists $::pending $key]}]
  if {$ok && !$listed} {
    puts "PASS $message"
  } elseif {$ok} {
    puts "FAIL $message, but $key is still listed as open"
    incr ::failures
  } elseif {$listed} {
    puts "OPEN $message ($key: [dict get $::pending $key])"
    incr ::open
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "flow setting $name not found in $::env(CHECK_CONFIG)"
  }
  return [dict get $::settings $name]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# flow settings
# the shared settings first, then the level's
set settings [dict create]
foreach file $env(CHECK_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

# layout
foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [setting CORE_AREA] x0 y0 x1 y1
set core_x0 [expr {round($x0 * $dbu)}]
set core_y0 [expr {round($y0 * $dbu)}]
set core_x1 [expr {round($x1 * $dbu)}]
set core_y1 [expr {round($y1 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# outline
lassign [setting DIE_AREA] die_x0 die_y0 die_x1 die_y1
check [expr {[$die xMax] == round($die_x1 * $dbu) && [$die yMax] == round($die_y1 * $dbu)}] \
  "die is [microns [$die dx]] x [microns [$die dy]] um as set"
set aspect [expr {[$die dx] / double([$die dy])}]
check [expr {abs($aspect - 1.4) < 0.02}] [format "die aspect %.3f, 1.4 wanted" $aspect]
set outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    incr outside
  }
}
check [expr {$outside == 0}] "$outside rows outside the core"

# routing layers
check [expr {[setting MIN_ROUTING_LAYER] eq "Metal1" && [setting MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
check [expr {![regexp {decap} [setting FILL_CELLS]]}] "fill cells without decap: [setting FILL_CELLS]"
set top_layer [[$tech findLayer Metal5] getRoutingLevel]
set topmetal2 [$tech findLayer TopMetal2]
set topmetal1 [$tech findLayer TopMetal1]
set on_topmetal2 0
set high_signal 0
# routed wires are read step by step, since the Tcl binding has no list of a wire's shapes
set decoder [odb::dbWireDecoder]
set layer_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[$wire getTechLayer] eq $topmetal2} {
        incr on_topmetal2
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in $layer_steps && [$decoder getLayer] ne "NULL"
          && [[$decoder getLayer] getRoutingLevel] > $top_layer} {
        incr high_signal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$box getTechLayer] eq $topmetal2} {
        incr on_topmetal2
      }
      if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_layer} {
        incr high_signal
      }
    }
  }
}
check [expr {$on_topmetal2 == 0}] "$on_topmetal2 shapes on TopMetal2"
check [expr {$high_signal == 0}] "$high_signal signal shapes above Metal5"

# 5 um between top-metal lines where one is wider than 5 um and they run side by side for over 50 um.
# the rule is the kit's for TopMetal2, which the block leaves empty, and it is held on TopMetal1 too
proc close_pairs {layer} {
  set lines {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          lappend lines [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set close 0
  set wide [expr {5 * $::dbu}]
  set run [expr {50 * $::dbu}]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
      lassign [lindex $lines $j] bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$gap_x > 0 && $gap_x < $wide && $overlap_y > $run && max($ax1 - $ax0, $bx1 - $bx0) > $wide} {
        incr close
      } elseif {$gap_y > 0 && $gap_y < $wide && $overlap_x > $run && max($ay1 - $ay0, $by1 - $by0) > $wide} {
        incr close
      }
    }
  }
  return [list $close [llength $lines]]
}
lassign [close_pairs $topmetal2] close count
check [expr {$close == 0}] "$close pairs of $count TopMetal2 lines closer than 5 um beside a wide one"
lassign [close_pairs $topmetal1] close count
check [expr {$count > 0 && $close == 0}] "$close pairs of $count TopMetal1 lines closer than 5 um beside a wide one"

# supply taps
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set taps {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $topmetal1 && abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) <= $dbu} {
          lappend taps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set taps [lsort -integer $taps]
  dict set supply_taps $net_name $taps
  set placed [expr {[llength $taps] == 5}]
  foreach tap $taps fraction {0.1 0.3 0.5 0.7 0.9} {
    if {$tap eq "" || abs($tap - [$die xMin] - $fraction * [$die dx]) > 20 * $dbu} {
      set placed 0
    }
  }
  check $placed "$net_name taps on TopMetal1 at the centre line: [lmap tap $taps {microns $tap}]"
}
set beside 1
foreach vdd [dict get $supply_taps VDD] vss [dict get $supply_taps VSS] {
  if {$vdd eq "" || $vss eq "" || abs($vdd - $vss) > 30 * $dbu} {
    set beside 0
  }
}
check $beside "each VSS tap beside a VDD tap"

# macros by hierarchy
proc region_of {name pattern} {
  if {[regexp $pattern $name -> index]} {
    return $index
  }
  return -1
}
set banks {}
set queue {}
set macro_area 0
set cell_area 0
set fill_pattern [join [concat [setting FILL_CELLS] {sg13g2_decap* sg13g2_fill*}] |]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {![$master isBlock]} {
    if {![regexp "^($fill_pattern)" [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  if {[set region [region_of $name [setting BANK_U_PATTERN]]] >= 0} {
    lappend banks [list u $region $inst]
  } elseif {[set region [region_of $name [setting BANK_V_PATTERN]]] >= 0} {
    lappend banks [list v $region $inst]
  } elseif {[set index [region_of $name [setting QUEUE_PATTERN]]] >= 0} {
    lappend queue [list $index $inst]
  } else {
    check 0 "macro $name is neither a bank nor a queue macro"
  }
}
check [expr {[llength $banks] == 12 && [llength $queue] == 2}] "[llength $banks] banks and [llength $queue] queue macros"

# macros placed, fixed, inside the core and clear of each other
set macros {}
foreach entry [concat $banks $queue] {
  lappend macros [lindex $entry end]
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst
        && min([$box xMax], [[$other getBBox] xMax]) > max([$box xMin], [[$other getBBox] xMin])
        && min([$box yMax], [[$other getBBox] yMax]) > max([$box yMin], [[$other getBBox] yMin])} {
      lappend illegal [$inst getName]
    }
  }
}
check [expr {[llength $illegal] == 0}] "macros fixed, inside the core and apart: [llength [lsort -unique $illegal]] not [lrange [lsort -unique $illegal] 0 3]"

# every supply pin of every instance on VDD or VSS
set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr unconnected
      if {$first_unconnected eq ""} {
        set first_unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr {$unconnected == 0}] "supply pins off VDD and VSS: $unconnected $first_unconnected"

# utilization
set core_area [expr {($core_x1 - $core_x0) * double($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {$utilization <= 52.0}] [format "utilization %.1f%% (cells %.3f mm2, macros %.3f mm2), at most 52%%" \
  $utilization [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$macro_area / $dbu / $dbu / 1e6}]] \
  floorplan-utilization

# a routed layout also keeps at least 51%, so that the outline has no spare room
if {[info exists env(CHECK_ROUTED)] && $env(CHECK_ROUTED)} {
  check [expr {$utilization >= 51.0}] [format "utilization %.1f%% on the routed layout, at least 51%%" $utilization] \
    floorplan-utilization-low
}

# bank rows: even regions face south in the north row, odd ones face north below them
set rows [dict create]
foreach bank $banks {
  lassign $bank layer region inst
  set box [$inst getBBox]
  set wanted [expr {$region % 2 == 0 ? "R0" : "MX"}]
  check [expr {[$inst getOrient] eq $wanted}] "$layer bank $region is [$inst getOrient], $wanted wanted"
  dict lappend rows "$layer [expr {$region % 2}]" [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set previous_bottom [expr {$core_y1 + 1}]
foreach key {{u 0} {u 1} {v 0} {v 1}} {
  if {![dict exists $rows $key]} {
    check 0 "no bank row $key"
    continue
  }
  set row [lsort -integer -index 1 [dict get $rows $key]]
  set ys [lsort -unique [lmap bank $row {lindex $bank 2}]]
  set regions [lmap bank $row {lindex $bank 0}]
  check [expr {[llength $row] == 3 && [llength $ys] == 1}] "$key row holds [llength $row] banks on [llength $ys] rows"
  check [expr {$regions eq [lsort -integer $regions]}] "$key row regions west to east: $regions"
  check [expr {[lindex $row 0 4] <= $previous_bottom}] "$key row below the rows north of it"
  set previous_bottom [lindex $row 0 2]
}
check [expr {$core_y1 - [lindex [dict get $rows {u 0}] 0 4] < $row_height}] "u banks flush with the north edge"
foreach layer {u v} {
  foreach north [dict get $rows "$layer 0"] south [dict get $rows "$layer 1"] {
    set channel [microns [expr {[lindex $north 2] - [lindex $south 4]}]]
    check [expr {$channel >= [setting BANK_CHANNEL_WIDTH]}] "$layer channel at region [lindex $north 0] is $channel um"
  }
}

# pin edges: pins in a gcell that the macro enters by at most 1 um
set gcell [expr {round([setting ROUTE_GCELL] * $dbu)}]
foreach key {{u 0} {u 1} {v 0} {v 1}} {
  if {![dict exists $rows $key]} {
    continue
  }
  set bank [lindex [dict get $rows $key] 0]
  if {[lindex $key 1] == 0} {
    set edge [lindex $bank 2]
    set depth [expr {$gcell - $edge % $gcell}]
  } else {
    set edge [lindex $bank 4]
    set depth [expr {$edge % $gcell}]
  }
  check [expr {$depth >= 0.26 * $dbu && $depth <= $dbu}] \
    "$key pin edge at [microns $edge] um enters its gcell by [microns $depth] um"
}

# side passages: as wide as set, and no rows in them along the bank rows
set column_west [tcl::mathfunc::min {*}[lmap bank $banks {[[lindex $bank 2] getBBox] xMin}]]
set column_east [tcl::mathfunc::max {*}[lmap bank $banks {[[lindex $bank 2] getBBox] xMax}]]
set band_south [lindex [dict get $rows {v 1}] 0 2]
# a level with an east gap set keeps a strip of rows east of its east passage
set strip_west $core_x1
if {[dict exists $settings BANK_EAST_GAP]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_south && [$box xMin] >= $column_east} {
      set strip_west [expr {min($strip_west, [$box xMin])}]
    }
  }
}
foreach side {west east} from [list $core_x0 $column_east] to [list $column_west $strip_west] {
  set width [microns [expr {$to - $from}]]
  set passage_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_south && [$box xMin] < $to && [$box xMax] > $from} {
      incr passage_rows
    }
  }
  check [expr {abs($width - [setting BANK_SIDE_PASSAGE]) < 0.5 && $passage_rows == 0}] \
    "$side passage $width um wide, $passage_rows rows in it"
}

# bank fences: one in front of each pin edge, as deep as set, with the bank's cells inside
set depth [expr {round([setting BANK_LOGIC_DEPTH] * $dbu)}]
set fences 0
set fenced 0
set outside 0
foreach fence [$block getRegions] {
  set boxes [$fence getBoundaries]
  if {![string match {fence_[uv][0-9]*} [$fence getName]] || [llength $boxes] != 1} {
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMax] - [$box yMin] == $depth} {
    incr fences
  }
  foreach group [$fence getGroups] {
    foreach inst [$group getInsts] {
      incr fenced
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
}
check [expr {$fences == 12 && $fenced > 0 && $outside == 0}] \
  "$fences bank fences [setting BANK_LOGIC_DEPTH] um deep, $fenced cells in them, $outside outside"

# conversion lanes: fenced below the south v row, from the middle column's west edge
set convert_region [$block findRegion fence_convert]
set convert_cells 0
set convert_outside 0
set convert_placed 0
if {$convert_region ne "NULL" && [llength [$convert_region getBoundaries]] == 1} {
  set box [lindex [$convert_region getBoundaries] 0]
  set middle [lindex [lsort -integer -index 1 [dict get $rows {v 1}]] 1]
  set convert_placed [expr {[$box yMax] <= [lindex $middle 2] && [lindex $middle 2] - [$box yMax] < $row_height
    && [$box xMin] == [lindex $middle 1]}]
  foreach inst [$block getInsts] {
    if {[string first [setting CONVERT_PREFIX] [string map {\\ {}} [$inst getName]]] != 0} {
      continue
    }
    incr convert_cells
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr convert_outside
    }
  }
}
check [expr {$convert_placed && $convert_cells > 0 && $convert_outside == 0}] \
  "conversion lanes fenced below the middle column's south v row: $convert_cells cells, $convert_outside outside"

# metal5 straps of the core grid clear of the gcell rows that hold the banks' pins
set pin_rows {}
foreach bank $banks {
  set inst [lindex $bank 2]
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  lappend pin_rows [expr {($edge / $gcell) * $gcell}]
}
set pin_rows [lsort -unique -integer $pin_rows]
set metal5 [$tech findLayer Metal5]
set straps 0
set in_pin_rows 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $metal5 || [$wire getDX] < [$wire getDY]
          || [$wire getDY] != round(1.2 * $dbu)} {
        continue
      }
      incr straps
      foreach row $pin_rows {
        if {[$wire yMin] < $row + $gcell && [$wire yMax] > $row} {
          incr in_pin_rows
        }
      }
    }
  }
}
check [expr {$straps > 0 && $in_pin_rows == 0}] \
  "$in_pin_rows of $straps metal5 core straps in the [llength $pin_rows] gcell rows of the banks' pin edges"

# queue: side by side in the south-west, pins facing north
set queue [lsort -integer -index 0 $queue]
set queue_ok [expr {[llength $queue] == 2}]
set queue_top $core_y0
set queue_east $core_x0
foreach entry $queue {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX" || [$box yMin] != $core_y0 || [$box xMin] - $core_x0 > 50 * $dbu + $queue_east - $core_x0} {
    set queue_ok 0
  }
  set queue_top [expr {max($queue_top, [$box yMax])}]
  set queue_east [$box xMax]
}
check $queue_ok "queue macros side by side in the south-west, pins north"

# rows beside macros are 14 um wide or absent
set narrow 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 14 * $dbu} {
    incr narrow
  }
}
check [expr {$narrow == 0}] "$narrow rows narrower than 14 um"

# keep-outs
set hard {}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend blockages $rect
  if {![$blockage isSoft]} {
    lappend hard $rect
  }
}
proc covered {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      return 1
    }
  }
  return 0
}
set north_row [lsort -integer -index 1 [dict get $rows {u 0}]]
set band_bottom [lindex [dict get $rows {v 1}] 0 2]
foreach column {0 1} {
  set gap [list [lindex $north_row $column 3] $band_bottom [lindex $north_row [expr {$column + 1}] 1] $core_y1]
  check [covered $gap $blockages] "column gap east of column $column kept out along the bank rows"
}
foreach layer {u v} {
  set top [lindex [dict get $rows "$layer 0"] 0 2]
  set bottom [lindex [dict get $rows "$layer 1"] 0 4]
  foreach column {0 1} {
    set mouth [list [lindex $north_row $column 3] $bottom [lindex $north_row [expr {$column + 1}] 1] $top]
    check [covered $mouth $blockages] "$layer channel mouth east of column $column kept out"
  }
  foreach bank [dict get $rows "$layer 0"] {
    check [covered [list [lindex $bank 1] [expr {[lindex $bank 2] - $row_height}] [lindex $bank 3] [lindex $bank 2]] $hard] \
      "$layer bank [lindex $bank 0] pin edge kept clear"
  }
  foreach bank [dict get $rows "$layer 1"] {
    check [covered [list [lindex $bank 1] [lindex $bank 4] [lindex $bank 3] [expr {[lindex $bank 4] + $row_height}]] $hard] \
      "$layer bank [lindex $bank 0] pin edge kept clear"
  }
}
set back [list $core_x0 [lindex [dict get $rows {v 0}] 0 4] $core_x1 [lindex [dict get $rows {u 1}] 0 2]]
check [covered $back $hard] "gap between the u and v rows kept out"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach rect $hard {
    lassign $rect a0 b0 a1 b1
    if {[$box xMin] < $a1 && [$box xMax] > $a0 && [$box yMin] < $b1 && [$box yMax] > $b0} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells in hard keep-outs"

# pin sides
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set south_ports {rst_n ring_* tck trst_n tms tdi tdo test_mode scan_* clk}
set misplaced {}
set clk_x ""
set south_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set where [side $bterm]
  set x [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$x xMin] + [$x xMax]) / 2}]
  set wanted ""
  if {[string match cand_* $name]} {
    set wanted west
  } elseif {[string match clus_u_* $name]} {
    set wanted north
    if {$x >= $half_x} {
      set where "$where, east half"
    }
  } elseif {[string match clus_v_* $name]} {
    set wanted north
    if {$x <= $half_x} {
      set where "$where, west half"
    }
  } elseif {[string match res_* $name]} {
    set wanted east
  } else {
    foreach pattern $south_ports {
      if {[string match $pattern $name]} {
        set wanted south
      }
    }
  }
  if {$where ne $wanted} {
    lappend misplaced "$name $where"
  }
  if {$name eq "clk"} {
    set clk_x $x
  } elseif {$where eq "south"} {
    lappend south_x $x
  }
}
check [expr {[llength $misplaced] == 0}] "ports on their sides [lrange $misplaced 0 5]"
check [expr {$clk_x ne "" && $clk_x < [tcl::mathfunc::min {*}$south_x]}] "clk westmost on the south edge"

# scan: plain registers only in the tap's domain
set env(SYNC_FIRST_STAGE) [setting SYNC_FIRST_STAGE]
source [file join [file dirname [info script]] .. flow scan_clock.tcl]
set scan_masters [dict values $::scan_twin]
set plain_masters [dict keys $::scan_twin]
set tap_clocks {}
set plain {}
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    dict set scan [$inst getName] $inst
  } elseif {$master in $plain_masters} {
    if {[string match "[setting TAP_NAME]\[./\]*" [$inst getName]]} {
      lappend tap_clocks [clock_port [$inst findITerm CLK]]
    } else {
      lappend plain $inst
    }
  }
}
set tap_clocks [lsort -unique $tap_clocks]
set stray {}
foreach inst $plain {
  if {[clock_port [$inst findITerm CLK]] ni $tap_clocks} {
    lappend stray [$inst getName]
  }
}
check [expr {[llength $tap_clocks] == 1 && [llength $stray] == 0}] \
  "registers outside the tap's clock [join $tap_clocks] are scan registers [lrange $stray 0 3]"

# follow each chain from scan_in through buffers to scan_out
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set cell [[$iterm getInst] getMaster]
      if {$pin eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$cell getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL"} {
          set output [[$iterm getInst] findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
set chained 0
set scan_total [dict size $scan]
set chain_count [expr {[setting SCAN_CLK_CHAINS] + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set clocks {}
  set last ""
  set ending ""
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL" && $length <= $scan_total} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set ending [$load getName]
      break
    }
    set last [$load getInst]
    dict unset scan [$last getName]
    lappend clocks [clock_port [$last findITerm CLK]]
    incr length
    incr chained
    set net [[$last findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain == [setting SCAN_RING_CHAIN] ? "ring_clk" : "clk"}]
  check [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] "chain $chain: $length registers, ends at $ending"
  check [expr {$clocks eq $wanted}] "chain $chain on one clock: $clocks"
  check [expr {$last ne "" && ![is_first_stage $last]}] "chain $chain does not end on a synchronizer's first stage"
}
check [expr {[dict size $scan] == 0}] "$chained scan registers chained, [dict size $scan] left out [lrange [dict keys $scan] 0 3]"

# scan enable reaches every scan register through a buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set nets [list $scan_enable]
set enabled 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] in $scan_masters} {
      incr enabled
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
check [expr {$enabled == $chained && $widest <= 64}] "scan_en reaches $enabled scan registers, widest fanout $widest"

puts "floorplan check: $failures failed, $open open"
if {$failures > 0} {
  exit 1
}
