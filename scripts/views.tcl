foreach name {VIEWS_DIR VIEWS_OUTPUTS VIEWS_LEFS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
set out $env(VIEWS_DIR)
set outputs $env(VIEWS_OUTPUTS)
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
  readable $out/spc.lef
  read_lef $out/spc.lef
  set master [[ord::get_db] findMaster spc]
  if {$master eq "NULL"} {
    error "$out/spc.lef holds no macro spc"
  }
  set lef_pins [llength [$master getMTerms]]
  puts "lef: spc [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, $lef_pins pins"

  # inputs need a gate area and outputs a diffusion area
  set channel [open $out/spc.lef]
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
    error "$out/spc.lef: $pins pins read for antenna areas, $lef_pins in the abstract"
  }
  if {[llength $missing]} {
    error "$out/spc.lef: no antenna area on [llength $missing] pins, first [lindex $missing 0]"
  }
  puts "lef: antenna areas on every signal pin"

  foreach name [setting VIEWS_CORNERS] {
    readable $out/spc_$name.lib
    read_liberty $out/spc_$name.lib
    set cell [get_lib_cells -quiet spc_$name/spc]
    if {$cell eq ""} {
      error "$out/spc_$name.lib holds no cell spc"
    }
    set lib_pins [llength [get_lib_pins -of_objects $cell]]
    puts "liberty $name: cell spc, $lib_pins pins"
    readable $out/spc_$name.spef
  }

  foreach name [setting VIEWS_MODES] {
    readable $out/spc_$name.sdc
  }
  readable $out/spc.gds
  readable $out/spc.v
  if {![catch {exec grep -q sg13g2_fill_ $out/spc.v}]} {
    error "$out/spc.v still holds fill cells"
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
  write_verilog -remove_cells $fill_cells $out/spc.v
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
  write_abstract_lef -bloat_occupied_layers $out/spc.lef
  add_pin_antennas $out/spc.lef [need VIEWS_LEFS]
}

# parasitics, extracted at this corner, or read from a file that an earlier session wrote
if {"spef" in $outputs} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [need VIEWS_RULES]
  write_spef $out/spc_$corner.spef
  read_spef $out/spc_$corner.spef
} elseif {[info exists env(VIEWS_SPEF)] && $env(VIEWS_SPEF) ne ""} {
  read_spef [need VIEWS_SPEF]
}

# the constraints follow the built tree, so the port budgets take their reference pins from it
set ::clock_tree_built 1

# write_timing_model adds the SDC's input driver and output load on top of each arc's own
# table (20 fF made every output up to 0.095 ns late), so the model's SDC has neither
if {"liberty" in $outputs} {
  set model $out/work/spc_func_$corner.sdc
  file mkdir [file dirname $model]
  set channel [open $model w]
  puts -nonewline $channel [model_sdc [need VIEWS_SDC]]
  close $channel
  source $model
  set_propagated_clock [all_clocks]
  write_timing_model -library_name spc_$corner -cell_name spc $out/spc_$corner.lib
}

if {"sdc" in $outputs} {
  source [need VIEWS_SDC]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/spc_$env(VIEWS_MODE).sdc
}
