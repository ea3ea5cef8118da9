foreach name {VIEWS_DIR VIEWS_OUTPUTS VIEWS_LEFS VIEWS_CELL} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
set out $env(VIEWS_DIR)
set outputs $env(VIEWS_OUTPUTS)
set cell $env(VIEWS_CELL)
set corner [expr {[info exists env(VIEWS_CORNER)] ? $env(VIEWS_CORNER) : ""}]
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set for $::outputs"
  }
  return $::env($name)
}

proc need {name} {
  foreach file [setting $name] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  return $::env($name)
}

proc readable {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# an SDC with its project files inlined, and the boundary's drivers and loads left out
proc model_sdc {file} {
  set text ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      append text [model_sdc $included]
      continue
    }
    append text $line "\n"
  }
  close $channel
  return $text
}

# read back: the abstract and every Liberty must load and describe the block
if {$outputs eq "check"} {
  set lefs [need VIEWS_LEFS]
  read_lef [lindex $lefs 0]
  set lef $out/$cell.lef
  readable $lef
  read_lef $lef
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "$lef holds no macro $cell"
  }
  set lef_pins [llength [$master getMTerms]]
  puts "lef: $cell [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, $lef_pins pins"

  # inputs need a gate area and outputs a diffusion area
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set missing {}
  set pins 0
  foreach body [lrange [split [string map [list "\n  PIN " \x01] $text] \x01] 1 end] {
    incr pins
    set pin [lindex $body 0]
    if {![regexp {USE SIGNAL} $body]} {
      continue
    }
    if {[regexp {DIRECTION INPUT} $body] && ![regexp {ANTENNAGATEAREA} $body]} {
      lappend missing $pin
    }
    if {[regexp {DIRECTION OUTPUT} $body] && ![regexp {ANTENNADIFFAREA} $body]} {
      lappend missing $pin
    }
  }
  if {$pins != $lef_pins} {
    error "$lef: $pins pins read for antenna areas, $lef_pins in the abstract"
  }
  if {[llength $missing]} {
    error "$lef: no antenna area on [llength $missing] pins, first [lindex $missing 0]"
  }
  puts "lef: antenna areas on every signal pin"

  foreach name [setting VIEWS_CORNERS] {
    set lib $out/${cell}_$name.lib
    readable $lib
    read_liberty $lib
    set lib_cell [get_lib_cells -quiet ${cell}_$name/$cell]
    if {$lib_cell eq ""} {
      error "$lib holds no cell $cell in library ${cell}_$name"
    }
    set lib_pins [llength [get_lib_pins -of_objects $lib_cell]]
    puts "liberty $name: cell $cell, $lib_pins pins"
    readable $out/${cell}_$name.spef
  }

  # The mode SDCs must stand alone for the chip's timer, so no line may read a file or name a
  # path, whether into the sign-off installation, the repository or elsewhere.
  set root [file normalize [setting VIEWS_ROOT]]
  foreach name [setting VIEWS_MODES] {
    set file $out/${cell}_$name.sdc
    readable $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set number 0
    foreach line $lines {
      incr number
      if {[regexp {^\s*(source|read_sdc|include)\s} $line]
          || [regexp {(^|[\s\{"\[])(/|\.\./|(constraints|scripts|signoff|flow|tools|tests|build)/)} $line]
          || [string first $root $line] >= 0} {
        error "$file:$number does not stand alone: [string range $line 0 150]"
      }
    }
  }
  puts "sdc: [llength [setting VIEWS_MODES]] modes, no file read and no path named"

  foreach file [list $cell.gds $cell.v ${cell}_mbist.svf ${cell}_mbist_chain3.svf ${cell}_ir.rpt ${cell}_em.rpt] {
    readable $out/$file
  }
  if {![catch {exec grep -q sg13g2_fill_ $out/$cell.v}]} {
    error "$out/$cell.v still holds fill cells"
  }
  puts "views: all read back"
  exit 0
}

# layout
foreach lef [need VIEWS_LEFS] {
  read_lef $lef
}
foreach lib [need VIEWS_LIBS] {
  read_liberty $lib
}
read_def [need VIEWS_DEF]

# netlist without fill
if {"netlist" in $outputs} {
  write_verilog -remove_cells $fill_cells $out/$cell.v
}

# Gate and diffusion areas of every cell pin on each signal pin's net, read from the cell LEFs,
# because the abstract writer gives the block's pins none and the chip's router needs them.
proc lef_antenna_areas {files} {
  set areas [dict create]
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      regexp {^\s*MACRO\s+(\S+)} $line -> macro
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
        set key [list $macro $pin $kind]
        if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
          dict set areas $key $value
        }
      }
    }
    close $channel
  }
  return $areas
}

proc add_pin_antennas {lef cell_lefs} {
  set areas [lef_antenna_areas $cell_lefs]
  set block [ord::get_db_block]
  set lines {}
  set channel [open $lef]
  foreach line [split [read $channel] "\n"] {
    lappend lines $line
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
      set bterm [$block findBTerm $pin]
    }
    if {![regexp {^\s*USE SIGNAL ;} $line] || $bterm eq "NULL"} {
      continue
    }
    set sum(GATE) 0.0
    set sum(DIFF) 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set mterm [[$iterm getMTerm] getName]
      foreach kind {GATE DIFF} {
        set key [list $master $mterm $kind]
        if {[dict exists $areas $key]} {
          set sum($kind) [expr {$sum($kind) + [dict get $areas $key]}]
        }
      }
    }
    if {$sum(GATE) > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $sum(GATE)]
    }
    if {$sum(DIFF) > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $sum(DIFF)]
    }
  }
  close $channel
  set channel [open $lef w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}

if {"lef" in $outputs} {
  write_abstract_lef -bloat_occupied_layers $out/$cell.lef
  add_pin_antennas $out/$cell.lef [need VIEWS_LEFS]
}

# parasitics of the corner, as the sign-off run extracted them
if {[info exists env(VIEWS_SPEF)] && $env(VIEWS_SPEF) ne ""} {
  set spef [need VIEWS_SPEF]
  read_spef $spef
}

# every net of the layout annotated from the corner's file
if {"annotation" in $outputs} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood: $annotation"
  }
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      incr nets
    }
  }
  set spef_nets [exec grep -c {^\*D_NET } $spef]
  puts "spef $corner: $spef_nets nets in [file tail $spef], $nets in the layout,\
    $unannotated drivers without parasitics, $partial partly annotated"
  if {$unannotated || $partial || $spef_nets != $nets} {
    error "$spef does not annotate every net of [setting VIEWS_DEF]"
  }
}

# the constraints follow the built tree, so the port budgets take their reference pins from it
set ::clock_tree_built 1

# write_timing_model adds the SDC's input driver and output load on top of each arc's own
# table (20 fF made every output up to 0.095 ns late), so the model's SDC has neither
if {"grid" in $outputs || "loads" in $outputs} {
  set model $out/work/${cell}_func_[setting VIEWS_SESSION].sdc
  file mkdir [file dirname $model]
  set channel [open $model w]
  puts -nonewline $channel [model_sdc [need VIEWS_SDC]]
  close $channel
  source $model
  set_propagated_clock [all_clocks]
  set data_ports [all_inputs -no_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_ports [get_full_name $source]]
    }
  }
}

# The writer gives every setup and hold arc one value, taken at the present input edge, so a
# model is written for each pair of data and clock transitions and scripts/model_tables.py
# builds the tables from them.
proc write_model {file data clock} {
  set_input_transition $data $::data_ports
  set_input_transition $clock $::clock_ports
  write_timing_model -library_name ${::cell}_$::corner -cell_name $::cell $file
}

if {"grid" in $outputs} {
  foreach data [setting VIEWS_DATA_TRANSITIONS] {
    foreach clock [setting VIEWS_TRANSITIONS] {
      write_model $out/work/${cell}_${corner}_${data}_$clock.lib $data $clock
    }
  }
}

# output pins of a model: capacitance and load index
proc output_loads {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set loads [dict create]
  foreach body [lrange [split [string map [list "\n    pin(" \x01] $text] \x01] 1 end] {
    if {![regexp {^"([^"]+)"\) \{\s*direction : (\w+);} $body -> pin direction] || $direction ne "output"} {
      continue
    }
    if {![regexp {capacitance : ([0-9.]+);} $body -> capacitance]
        || ![regexp {index_1\("([^"]+)"\)} $body -> index]} {
      error "$file: output $pin has no capacitance or no load table"
    }
    dict set loads $pin [list $capacitance [lmap value [split $index ,] {string trim $value}]]
  }
  if {[dict size $loads] == 0} {
    error "$file: no output pins read"
  }
  return $loads
}

# The writer takes each output's delay from its driver's table at a lumped load and leaves out
# the wire to the port, whose delay grows with the load outside, so every output is timed flat
# at each load of its table, without derates as in the writer.
if {"loads" in $outputs} {
  set first [lindex [setting VIEWS_TRANSITIONS] 0]
  write_model $out/work/${cell}_${corner}_loads.lib $first $first
  set loads [output_loads $out/work/${cell}_${corner}_loads.lib]
  unset_timing_derate
  set channel [open $out/work/${cell}_${corner}_loads.tsv w]
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    foreach source [get_property $clock sources] {
      puts $channel [format "clock\t%s\t%.6f\t%.6f" [get_full_name $source] \
        [sta::time_sta_ui $rise] [sta::time_sta_ui $fall]]
    }
  }

  set points [tcl::mathfunc::max {*}[lmap entry [dict values $loads] {llength [lindex $entry 1]}]]
  for {set point 0} {$point < $points} {incr point} {
    set timed {}
    dict for {pin entry} $loads {
      lassign $entry capacitance index
      set outside -1.0
      if {$point < [llength $index]} {
        set outside [expr {[lindex $index $point] - $capacitance}]
      }
      if {$outside >= 0} {
        lappend timed $pin
      }
      set_load [expr {max($outside, 0.0)}] [get_ports $pin]
    }
    # The timer keeps each net's reduced parasitics and would not see the new loads, so the
    # parasitics are read again.
    read_spef $spef
    foreach pin $timed {
      set port [sta::get_port_pin [get_ports $pin]]
      set row [list load $pin $point [lindex [dict get $loads $pin] 1 $point]]
      foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
        lappend row [get_property $port $property]
      }
      puts $channel [join $row "\t"]
    }
  }
  close $channel
  puts "loads $corner: [dict size $loads] outputs timed flat at up to $points loads each"
}

if {"sdc" in $outputs} {
  source [need VIEWS_SDC]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${cell}_$env(VIEWS_MODE).sdc
}
