# Every signal port meets a buffer of its own within PORT_REACH um of its pin: an input drives only
# that buffer, and an output is driven by it alone. At the slow corner, with the hand-off model's
# largest load on the pin, each output's transition stays within PORT_SLEW ns. Clock ports are
# listed with their roots.
set failures 0
set open 0

foreach name {PORT_DEF PORT_LEFS PORT_LIBS PORT_SDC PORT_REPORT PORT_REACH PORT_SLEW PORT_LOADS PORT_KEY} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $env(PORT_DEF) $env(PORT_LEFS) $env(PORT_LIBS) $env(PORT_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# open items of the project's own checks
set reason ""
if {[info exists env(PORT_PENDING)] && [file exists $env(PORT_PENDING)]} {
  set file [open $env(PORT_PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(.+)$} $line -> key text] && $key eq $env(PORT_KEY)} {
      set reason $text
    }
  }
  close $file
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set spef ""
foreach candidate [expr {[info exists env(PORT_SPEF)] ? $env(PORT_SPEF) : ""}] {
  if {[file readable $candidate]} {
    set spef $candidate
    break
  }
}
if {$spef eq ""} {
  error "no readable parasitics among: [expr {[info exists env(PORT_SPEF)] ? $env(PORT_SPEF) : {none given}}]"
}

# layout, parasitics and constraints, which follow the built tree, as the sign-off command reads them
foreach lef $env(PORT_LEFS) {
  read_lef $lef
}
foreach lib $env(PORT_LIBS) {
  read_liberty $lib
}
read_def $env(PORT_DEF)
read_spef $spef
set ::clock_tree_built 1
source $env(PORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set loads [dict create {*}$env(PORT_LOADS)]

proc port_load {name} {
  if {[dict exists $::loads $name]} {
    return [dict get $::loads $name]
  }
  return [dict get $::loads *]
}

# the largest loads on the outputs, and none on the inputs, whose own net is measured
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    set_load [port_load [$bterm getName]] [get_ports [$bterm getName]]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set_load 0 [get_ports [$bterm getName]]
  }
}

# the timer takes new loads only with the parasitics read again
read_spef $spef
puts "parasitics from $spef"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc distance {bterm iterm} {
  set box [$bterm getBBox]
  lassign [$iterm getAvgXY] found x y
  set d [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0)}]
  return [expr {$d / $::dbu}]
}

proc block_capacitance {port load} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $port]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance for [get_full_name $port]"
  }
  set total [expr {$high eq "" ? $low : $high}]
  return [expr {$total - $load}]
}

set report [open $env(PORT_REPORT) w]
puts $report [join {port direction cell master distance_um block_capacitance_pf load_pf transition_ns result} \t]
set counts [dict create inputs 0 outputs 0 clocks 0]
set farthest 0.0
set slowest 0.0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set port [get_ports $name]
  set direction [string tolower [$bterm getIoType]]
  set iterms [$net getITerms]

  # a clock port: its root, which starts the tree
  if {$name in $clock_ports} {
    dict incr counts clocks
    set cells [lmap iterm $iterms {[$iterm getInst] getName}]
    set far [expr {[llength $iterms] ? [tcl::mathfunc::max {*}[lmap iterm $iterms {distance $bterm $iterm}]] : 0.0}]
    set root [lindex $iterms 0]
    puts $report [join [list $name clock [join $cells ,] [expr {$root eq "" ? "" : [[[$root getInst] getMaster] getName]}] \
      [format %.1f $far] [format %.4f [block_capacitance $port 0]] "" "" root] \t]
    puts "INFO clock $name: root [join $cells ,] at [format %.1f $far] um"
    continue
  }

  dict incr counts ${direction}s
  set load [expr {$direction eq "output" ? [port_load $name] : 0}]
  set capacitance [block_capacitance $port $load]
  set problems {}
  if {[llength $iterms] != 1} {
    lappend problems "[llength $iterms] cell pins on the port's net"
  }
  set iterm [lindex $iterms 0]
  set cell ""
  set master ""
  set far ""
  if {$iterm ne ""} {
    set cell [[$iterm getInst] getName]
    set master [[[$iterm getInst] getMaster] getName]
    set far [distance $bterm $iterm]
    set farthest [expr {max($farthest, $far)}]
    set library_cell [lindex [get_lib_cells -quiet $master] 0]
    if {$library_cell eq "" || ![get_property $library_cell is_buffer]} {
      lappend problems "$cell is $master, not a buffer"
    }
    if {$far > $env(PORT_REACH)} {
      lappend problems "$cell stands [format %.1f $far] um from the pin"
    }
  }
  set transition ""
  if {$direction eq "output"} {
    set transition [get_property $port slew_max]
    set slowest [expr {max($slowest, $transition)}]
    if {$transition > $env(PORT_SLEW)} {
      lappend problems "transition [format %.3f $transition] ns at $load pF"
    }
  }
  puts $report [join [list $name $direction $cell $master [expr {$far eq "" ? "" : [format %.1f $far]}] [format %.4f $capacitance] \
    $load [expr {$transition eq "" ? "" : [format %.3f $transition]}] [expr {[llength $problems] ? "fail" : "pass"}]] \t]
  if {[llength $problems]} {
    fail "port $name: [join $problems {, }]"
  }
}
close $report

set summary [format "%d inputs and %d outputs, each with a buffer of its own, the farthest %.1f um from its pin (limit %s); output transitions up to %.3f ns at the largest loads (limit %s ns); %d clock ports listed" \
  [dict get $counts inputs] [dict get $counts outputs] $farthest $env(PORT_REACH) $slowest $env(PORT_SLEW) [dict get $counts clocks]]
if {[dict get $counts inputs] == 0 || [dict get $counts outputs] == 0} {
  fail "no signal ports read from $env(PORT_DEF)"
} elseif {$failures == 0 && $reason eq ""} {
  puts "PASS $summary"
} elseif {$failures == 0} {
  fail "$summary, but $env(PORT_KEY) is still listed as open"
} elseif {$reason ne ""} {
  puts "OPEN $env(PORT_KEY): $failures ports ($reason)"
  set failures 0
  incr open
}
puts "port buffers: $failures failed, $open open"
if {$failures > 0} {
  exit 1
}
