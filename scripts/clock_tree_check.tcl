# clk reaches every register and macro clock pin within 3.0 ns, and its earliest and latest
# arrivals, early and late derates both counted, lie at most 0.6 ns apart
set limits {clk {3.0 0.6}}
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {CLOCK_DEF CLOCK_LEFS CLOCK_LIBS CLOCK_CORNER CLOCK_MODE CLOCK_SDC CLOCK_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $env(CLOCK_DEF) $env(CLOCK_LEFS) $env(CLOCK_LIBS) $env(CLOCK_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# the first readable parasitics file of the list
set spef ""
foreach candidate [expr {[info exists env(CLOCK_SPEF)] ? $env(CLOCK_SPEF) : ""}] {
  if {[file readable $candidate]} {
    set spef $candidate
    break
  }
}

# layout
foreach lef $env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $env(CLOCK_DEF)
source $env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from $spef"
} else {
  set_wire_rc -clock -layer Metal4
  set_wire_rc -signal -layer Metal3
  estimate_parasitics -placement
  set parasitics "note: no extracted parasitics, wires estimated from placement"
}
puts $parasitics

# sinks: register and macro clock pins, without clock gates
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set gate 0
  foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macro_pins 0
foreach name $macro_clock_pins {
  foreach pin [get_pins -quiet -hierarchical */$name] {
    dict set sinks [get_full_name $pin] $pin
    incr macro_pins
  }
}

# early and late clock arrival of each sink's rising pin, less the time of the clock edge that causes it
sta::worst_slack_cmd max
set early [dict create]
set late [dict create]
set reached [dict create]
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
      if {$side eq "min"} {
        dict lappend early $clock $time
      } else {
        dict lappend late $clock $time
        dict set reached $clock $name 1
      }
    }
    $paths finish
  }
}

# figures per clock
set report [open $env(CLOCK_REPORT) w]
puts $report [join {corner mode clock sinks macro_pins early_min_ns late_max_ns skew_ns late_spread_ns} \t]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $late $clock]} {
    fail "$clock reaches no sink"
    continue
  }
  set count [dict size [dict get $reached $clock]]
  set macros 0
  foreach name [dict keys [dict get $reached $clock]] {
    if {[lindex [split $name /] end] in $macro_clock_pins} {
      incr macros
    }
  }
  set first [tcl::mathfunc::min {*}[dict get $early $clock]]
  set last [tcl::mathfunc::max {*}[dict get $late $clock]]
  set spread [expr {$last - [tcl::mathfunc::min {*}[dict get $late $clock]]}]
  set skew [expr {$last - $first}]
  puts $report [join [list $env(CLOCK_CORNER) $env(CLOCK_MODE) $clock $count $macros \
    [format %.3f $first] [format %.3f $last] [format %.3f $skew] [format %.3f $spread]] \t]
  set line [format "%s %s %s: %d sinks (%d macro pins), insertion %.3f to %.3f ns, skew %.3f ns, late spread %.3f ns" \
    $env(CLOCK_CORNER) $env(CLOCK_MODE) $clock $count $macros $first $last $skew $spread]
  if {![dict exists $limits $clock]} {
    puts "INFO $line"
    continue
  }
  lassign [dict get $limits $clock] insertion_limit skew_limit
  if {$macros != $macro_pins || $macro_pins == 0} {
    fail "$line: $macros of $macro_pins macro clock pins reached"
  } elseif {$last > $insertion_limit || $skew > $skew_limit} {
    fail "$line, limits $insertion_limit and $skew_limit ns"
  } else {
    puts "PASS $line"
  }
}
foreach clock [dict keys $limits] {
  if {$clock ni [lmap clock [all_clocks] {get_name $clock}]} {
    fail "$clock is not a clock in $env(CLOCK_SDC)"
  }
}
close $report

if {$failures > 0} {
  exit 1
}
