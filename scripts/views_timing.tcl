# Port timing of a corner's Liberty model against flat timing of the routed block. Both sessions
# take the same boundary constraints, so each port's worst slack must agree within the tolerance.
# The model carries the clock's insertion delay as clock tree arcs, which count only with
# propagated clocks.
foreach name {TIMING_SIDE TIMING_CORNER TIMING_POINT TIMING_DIR} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
set side $env(TIMING_SIDE)
set corner $env(TIMING_CORNER)
set point $env(TIMING_POINT)
set dir $env(TIMING_DIR)

# operating points: output load in pF, data and clock transitions in ns
set points {
  light {0.020 0.0 0.0}
  heavy {0.100 1.0 0.0}
  edge {0.100 1.0 0.15}
}
if {![dict exists $points $point]} {
  error "unknown operating point $point"
}
lassign [dict get $points $point] load transition clock_transition
set label "$corner $point"
set flat_file $dir/flat_${corner}_$point.tsv

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file] || [file size $file] == 0} {
      error "cannot read $file"
    }
  }
  return $::env($name)
}

# ports by clock; tdo is launched and taken on falling edges of tck
set inputs {
  clk {cand_valid cand_data[*] clus_u_valid clus_u_eoe clus_u_data[*] clus_v_valid clus_v_eoe clus_v_data[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  ring_clk {ring_si ring_shift_en ring_update scan_in[7]}
  tck {tms tdi}
}
set outputs {
  clk {cand_ready res_valid res_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  ring_clk {ring_so scan_out[7]}
}

# The resets are asserted asynchronously and released through synchronizers, so they keep no
# hold check, as in the block's constraints. Their recovery is compared with the model's setup arc.
set resets {
  clk rst_n
  ring_clk ring_rst_n
  tck trst_n
}

proc boundary {} {
  create_clock -name clk -period 7.5 [get_ports clk]
  create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
  create_clock -name tck -period 100.0 [get_ports tck]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  dict for {clock names} $::inputs {
    set_input_delay 0.0 -clock $clock [get_ports $names]
  }
  dict for {clock names} $::outputs {
    set_output_delay 0.0 -clock $clock [get_ports $names]
  }
  set_output_delay 0.0 -clock tck -clock_fall [get_ports tdo]
  dict for {clock name} $::resets {
    set_input_delay 0.0 -clock $clock [get_ports $name]
    set_false_path -hold -from [get_ports $name]
  }
  set_load $::load [all_outputs]
  set_input_transition $::transition [get_ports [concat {*}[dict values $::inputs] {*}[dict values $::resets]]]
  set_input_transition $::clock_transition [get_ports {clk ring_clk tck}]
  set_propagated_clock [all_clocks]
}

# worst setup and hold slack of every port, in both directions
proc port_slacks {} {
  set slacks [dict create]
  foreach delay {max min} {
    set from [concat {*}[dict values $::inputs]]
    if {$delay eq "max"} {
      lappend from {*}[dict values $::resets]
    }
    foreach port [get_ports $from] {
      set path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      if {[llength $path] == 0} {
        error "no timed $delay path from [get_full_name $port]"
      }
      dict set slacks "[get_full_name $port] $delay" [get_property [lindex $path 0] slack]
    }
    foreach port [get_ports [concat {*}[dict values $::outputs] tdo]] {
      set path [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      if {[llength $path] == 0} {
        error "no timed $delay path to [get_full_name $port]"
      }
      dict set slacks "[get_full_name $port] $delay" [get_property [lindex $path 0] slack]
    }
  }
  return $slacks
}

if {$side eq "flat"} {
  foreach lef [need TIMING_LEFS] {
    read_lef $lef
  }
  foreach lib [need TIMING_LIBS] {
    read_liberty $lib
  }
  read_def [need TIMING_DEF]
  read_spef [need TIMING_SPEF]
  proc bist_enable_pins {} {
    get_pins -hierarchical -filter "is_hierarchical == 0" {*/A_BIST_EN */B_BIST_EN}
  }
  boundary
  set_case_analysis 0 [bist_enable_pins]
  set slacks [port_slacks]
  set channel [open $flat_file w]
  dict for {port slack} $slacks {
    puts $channel "$port\t$slack"
  }
  close $channel
  foreach delay {max min} {
    set worst ""
    dict for {key slack} $slacks {
      if {[lindex $key 1] eq $delay && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack [lindex $key 0]]
      }
    }
    puts [format "flat %s %s: worst slack %.3f ns (%s)" $label [expr {$delay eq "max" ? "setup" : "hold"}] {*}$worst]
  }
  puts "flat $label: [dict size $slacks] slacks"
  exit 0
}

# the model in a wrapper with the block's own ports
set netlist [need TIMING_NETLIST]
if {![info exists env(TIMING_CELL)] || $env(TIMING_CELL) eq ""} {
  error "TIMING_CELL is not set"
}
set cell $env(TIMING_CELL)
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp "module $cell \\((\[^;\]*)\\);" $text -> names]} {
  error "$netlist has no module $cell"
}
set wrapper "module ${cell}_top ("
append wrapper [join [lmap name [split $names ","] {string trim $name}] ", "] ");\n"
foreach {line direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  append wrapper " $direction $range$name;\n"
}
append wrapper " $cell u_$cell ("
append wrapper [join [lmap name [split $names ","] {set name [string trim $name]; string cat ".$name" "($name)"}] ", "]
append wrapper ");\nendmodule\n"
set channel [open $dir/wrapper.v w]
puts $channel $wrapper
close $channel

foreach lef [need TIMING_LEFS] {
  read_lef $lef
}
read_liberty [need TIMING_MODEL]
read_verilog $dir/wrapper.v
link_design ${cell}_top
boundary
set model [port_slacks]

if {![file readable $flat_file]} {
  error "$flat_file is missing"
}
set flat [dict create]
set channel [open $flat_file]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    dict set flat {*}[split $line "\t"]
  }
}
close $channel

# The model may read a port worse than flat timing, since it carries one insertion delay for
# every register, but never better.
set optimism [expr {[info exists env(TIMING_OPTIMISM)] ? $env(TIMING_OPTIMISM) : 0.02}]
set pessimism [expr {[info exists env(TIMING_PESSIMISM)] ? $env(TIMING_PESSIMISM) : 0.25}]
set failed 0
foreach delay {max min} {
  set better ""
  set worse ""
  dict for {key slack} $flat {
    lassign $key port kind
    if {$kind ne $delay} {
      continue
    }
    if {![dict exists $model $key]} {
      puts "FAIL $label $port: no $delay path in the model"
      incr failed
      continue
    }
    set gap [expr {[dict get $model $key] - $slack}]
    if {$better eq "" || $gap > [lindex $better 0]} {
      set better [list $gap $port]
    }
    if {$worse eq "" || $gap < [lindex $worse 0]} {
      set worse [list $gap $port]
    }
    if {$gap > $optimism || $gap < -$pessimism} {
      puts [format "FAIL %s %s %s: model slack %.3f ns, flat %.3f ns" $label $port $delay [dict get $model $key] $slack]
      incr failed
    }
  }
  if {$better eq ""} {
    puts "FAIL $label: no $delay slack read"
    incr failed
    continue
  }
  puts [format "%s %s: model minus flat from %.3f ns (%s) to %.3f ns (%s)" $label \
    [expr {$delay eq "max" ? "setup" : "hold"}] [lindex $worse 0] [lindex $worse 1] [lindex $better 0] [lindex $better 1]]
}
if {[dict size $model] != [dict size $flat]} {
  puts "FAIL $label: [dict size $model] slacks in the model, [dict size $flat] flat"
  incr failed
}

# an open item of the project's own checks: a row whose key has no colon
set reason ""
set open_key [expr {[info exists env(TIMING_KEY)] ? $env(TIMING_KEY) : "liberty-model"}]-$point
if {[info exists env(TIMING_PENDING)] && [file readable $env(TIMING_PENDING)]} {
  set channel [open $env(TIMING_PENDING)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+(.+)$} $line -> found text] && $found eq $open_key} {
      set reason $text
      break
    }
  }
  close $channel
}
set ports [lsort -unique [lmap key [dict keys $flat] {lindex $key 0}]]
set summary [format "%s: %d ports, %d of %d slacks outside, at most %.3f ns better and %.3f ns worse in the model" \
  $label [llength $ports] $failed [dict size $flat] $optimism $pessimism]
if {$failed && $reason ne ""} {
  puts "OPEN $summary ($open_key: $reason)"
  exit 0
}
if {!$failed && $reason ne ""} {
  puts "FAIL $summary, but $open_key is still listed as open"
  exit 1
}
puts "[expr {$failed ? "FAIL" : "PASS"}] $summary"
exit [expr {$failed ? 1 : 0}]
