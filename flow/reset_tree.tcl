# Reset distribution, planned before the placer's repair. The placer's timing-driven passes
# buffer each reset as a slew repair, and left the core's 8,227 reset pins up to 35 buffers
# deep with 6 ns of delay. Each reset that fans out widely gets a balanced tree instead: its
# loads are split by location into groups of at most the fanout limit, each group gets a
# buffer as strong as the span of its group asks, and the buffers are grouped again until the
# root is reached. The tree is then
# marked dont_touch, so that later repairs keep it.
set block [ord::get_db_block]
set fanout_limit $::env(RESET_TREE_FANOUT)

proc is_buffer {inst} {
  string match $::env(RESET_TREE_REMOVE_CELLS) [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the test-mode mux behind each reset port's synchronizer, reached from the port through buffers
proc reset_mux {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
          return $inst
        }
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
  }
  utl::error FLW 50 "reset tree: no test-mode mux behind port $port"
}

# Splits points {x y item} into the given number of groups of near-equal size, cutting each
# box across its longer side.
proc split_points {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first [expr {$groups / 2}]
  set count [expr {round(double([llength $points]) * $first / $groups)}]
  return [concat [split_points [lrange $points 0 $count-1] $first] \
    [split_points [lrange $points $count end] [expr {$groups - $first}]]]
}

# a driver stands at the centre of its group, or on the nearest member where that is a macro
proc driver_location {points} {
  set count [llength $points]
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]] / $count)}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]] / $count)}]
  foreach macro $::reset_tree_macros {
    lassign $macro left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set best {}
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $point 0] [lindex $point 1]]
        }
      }
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

proc add_buffer {name master location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [$inst getBBox]
  $inst setLocation [expr {[lindex $location 0] - [$box getDX] / 2}] [expr {[lindex $location 1] - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_x]
  [$inst findITerm X] connect $net
  return $inst
}

set ::reset_tree_macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend ::reset_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# half perimeter of the points' box in um
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc crosses_macro {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach macro $::reset_tree_macros {
    if {$left < [lindex $macro 2] && $right > [lindex $macro 0] && $bottom < [lindex $macro 3] && $top > [lindex $macro 1]} {
      return 1
    }
  }
  return 0
}

# A group of reset pins that reaches over a macro or further than the limit is halved until
# it does neither. The macros block the lower layers, and a net into reset pins on both sides
# of a bank row was routed round the row and then buffered along the detour.
proc split_wide {points limit} {
  if {[llength $points] == 1 || ([span $points] <= $limit && ![crosses_macro $points])} {
    return [list $points]
  }
  return [concat {*}[lmap half [split_points $points 2] {split_wide $half $limit}]]
}

# the weakest buffer whose reach covers the span of its group, the last one beyond
proc driver_master {points location} {
  set span [span [concat $points [list $location]]]
  foreach entry $::env(RESET_TREE_CELLS) {
    lassign [split $entry :] master reach
    if {$reach eq "" || $span <= $reach} {
      return $master
    }
  }
  return $master
}

set ::reset_tree_upper_nets {}
set ::reset_tree_ruled_nets {}
set ::reset_tree_cells {}
foreach port $::env(RESET_TREE_PORTS) {
  set mux [reset_mux $port]
  set root_net [output_net $mux]

  # the placer's buffers below the mux, and the loads they serve
  set loads {}
  set removed {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend removed $inst
          lappend next [output_net $inst]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $removed {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # levels of buffers from the loads up, until one group is left
  set points [lmap iterm $loads {concat [iterm_location $iterm] [list $iterm]}]
  set level 0
  set tag [string map {_n ""} $port]
  while {[llength $points] > 1} {
    set groups [expr {([llength $points] + $fanout_limit - 1) / $fanout_limit}]
    set next {}
    set index 0
    set split [split_points $points $groups]
    if {$level == 0} {
      set split [concat {*}[lmap group $split {split_wide $group $::env(RESET_TREE_LEAF_SPAN)}]]
    }
    foreach group $split {
      # the root buffer stands beside the mux, so that the mux drives no long wire
      if {$groups == 1} {
        set location [iterm_location [$mux findITerm X]]
      } else {
        set location [driver_location $group]
      }
      set inst [add_buffer reset_${tag}_${level}_$index [driver_master $group $location] $location]
      foreach point $group {
        [lindex $point 2] connect [output_net $inst]
      }
      if {$level >= $::env(RESET_TREE_UPPER_LEVEL)} {
        lappend ::reset_tree_upper_nets [output_net $inst]
      }
      if {$level >= $::env(RESET_TREE_RULE_LEVEL)} {
        lappend ::reset_tree_ruled_nets [output_net $inst]
      }
      lappend ::reset_tree_cells $inst
      lappend next [concat $location [list [$inst findITerm A]]]
      incr index
    }
    set points $next
    incr level
  }
  [lindex $points 0 2] connect $root_net
  puts "reset tree $port: [llength $loads] loads, [llength $removed] placer buffers removed, $level levels below [$mux getName]"
}

# The long nets of the upper levels get twice the least spacing, and on Metal4 and Metal5 twice
# the width, as the clock trunk does, against what switching neighbours couple onto them. The
# rule on the level-1 nets too left a track of global-route overflow in a bank strip.
create_ndr -name reset_tree -width {Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
foreach net $::reset_tree_ruled_nets {
  assign_ndr -ndr reset_tree -net [$net getName]
}

global_connect
foreach inst $::reset_tree_cells {
  $inst setDoNotTouch 1
  [output_net $inst] setDoNotTouch 1
}

if {[info exists ::env(RESET_TREE_TOOL_TCL)]} {
  source $::env(RESET_TREE_TOOL_TCL)
}

# port buffers at their pins
source [file join [file dirname [info script]] port_places.tcl]

# shared ties at the memories' constant pins, where the level asks for them
if {[info exists ::env(MACRO_TIE_PINS)]} {
  source [file join [file dirname [info script]] macro_ties.tcl]
}
