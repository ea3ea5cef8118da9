# the root net of clk and the nets of the two buffer levels below it run on Metal4 and Metal5 at
# twice the least width of the layer; pieces up to 2 um long are pin access and may be narrower
set levels 2
set trunk_layers {Metal4 Metal5}
set stub_um 2.0
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {TRUNK_DEF TRUNK_LEFS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $env(TRUNK_DEF) $env(TRUNK_LEFS)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
foreach lef $env(TRUNK_LEFS) {
  read_lef $lef
}
read_def $env(TRUNK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk nets: the port's net, then the outputs of the buffers and inverters that each level drives
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net on the clk port"
}
set level [list [$port getNet]]
set trunk $level
for {set depth 1} {$depth <= $levels} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {![llength $next]} {
    fail "no buffer level $depth below the clk port"
    break
  }
  lappend trunk {*}$next
  set level $next
}

# nondefault rule widths and the routes of the trunk nets, from the DEF
set names [lmap net $trunk {$net getName}]
set rule_width [dict create]
set def [open $env(TRUNK_DEF)]
set section ""
set current ""
while {[gets $def line] >= 0} {
  if {[regexp {^(NONDEFAULTRULES|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (NONDEFAULTRULES|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq "NONDEFAULTRULES"} {
    if {[regexp {^\s*- (\S+)} $line -> rule]} {
      continue
    }
    if {[regexp {\+ LAYER (\S+) WIDTH (\d+)} $line -> layer width]} {
      dict set rule_width $rule $layer $width
    }
  } elseif {$section eq "NETS"} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {$name in $names ? $name : ""}]
      if {$current ne "" && [regexp {NONDEFAULTRULE (\S+)} $line -> rule]} {
        set net_rule($current) $rule
      }
    }
    if {$current ne ""} {
      append route($current) " $line"
      if {[string match *\; [string trimright $line]]} {
        set current ""
      }
    }
  }
}
close $def

# each routed statement: a layer, an optional taper, then points, a via or a patch
foreach net $names {
  if {![info exists route($net)] || [string first ROUTED $route($net)] < 0} {
    fail "$net is not routed in the DEF"
    continue
  }
  set rule [expr {[info exists net_rule($net)] ? $net_rule($net) : ""}]
  set text [string range $route($net) [string first ROUTED $route($net)] end]
  set total 0.0
  set narrowest ""
  set off_layer {}
  set narrow {}
  set stubs 0
  set text [string map {" NEW " \x01 ";" ""} [regsub -all {\s+} [string range $text 6 end] " "]]
  foreach statement [split $text \x01] {
    set words [regexp -all -inline {\S+} [string map {( " " ) " "} $statement]]
    set layer_name [lindex $words 0]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "unknown layer $layer_name in the route of $net"
    }
    set taper [expr {[lindex $words 1] in {TAPER TAPERRULE}}]
    if {[lsearch $words RECT] >= 0} {
      incr stubs
      continue
    }
    set default [$layer getWidth]
    set width [expr {!$taper && $rule ne "" && [dict exists $rule_width $rule $layer_name]
      ? [dict get $rule_width $rule $layer_name] : $default}]
    set points {}
    set x ""
    set y ""
    foreach {match new_x new_y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)} $statement] {
      set x [expr {$new_x eq "*" ? $x : $new_x}]
      set y [expr {$new_y eq "*" ? $y : $new_y}]
      lappend points [list $x $y]
    }
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      if {$length <= $stub_um} {
        incr stubs
        continue
      }
      set total [expr {$total + $length}]
      set where [format "%s %.1f um at (%.2f, %.2f)" $layer_name $length [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
      if {$layer_name ni $trunk_layers} {
        lappend off_layer $where
      }
      if {$width < 2 * $default} {
        lappend narrow [format "%.3f um wide on %s, %.3f wanted" [expr {$width / double($dbu)}] $where [expr {2.0 * $default / $dbu}]]
      }
      if {$narrowest eq "" || $width < [lindex $narrowest 0]} {
        set narrowest [list $width $layer_name]
      }
    }
  }
  if {$narrowest eq ""} {
    fail "$net: no trunk wire longer than $stub_um um"
    continue
  }
  set line [format "%s: %.1f um of trunk, narrowest %.3f um on %s, %d pin stubs, rule %s" $net $total \
    [expr {[lindex $narrowest 0] / double($dbu)}] [lindex $narrowest 1] $stubs [expr {$rule eq "" ? "none" : $rule}]]
  if {[llength $off_layer] || [llength $narrow]} {
    fail "$line: [concat [lrange $off_layer 0 2] [lrange $narrow 0 2]]"
  } else {
    puts "PASS $line"
  }
}

# an open item keeps a measured failure from failing the check
set reason ""
set trunk_key [expr {[info exists env(TRUNK_KEY)] ? $env(TRUNK_KEY) : "clock-trunk"}]
if {[info exists env(TRUNK_PENDING)] && [file readable $env(TRUNK_PENDING)]} {
  set file [open $env(TRUNK_PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(.+)$} $line -> key text] && $key eq $trunk_key} {
      set reason $text
      break
    }
  }
  close $file
}
puts "clock trunk: [llength $trunk] nets, $failures failed"
if {$failures > 0 && $reason ne ""} {
  puts "OPEN $trunk_key: $reason"
} elseif {$reason ne ""} {
  puts "FAIL $trunk_key passes but is still listed as open"
  exit 1
} elseif {$failures > 0} {
  exit 1
}
