# Worst slack of each interface's inputs and outputs at one corner and mode, for the run records
foreach name {IFACE_DEF IFACE_LEFS IFACE_LIBS IFACE_SDC IFACE_SPEF IFACE_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lef $env(IFACE_LEFS) {
  read_lef $lef
}
foreach lib $env(IFACE_LIBS) {
  read_liberty $lib
}
read_def $env(IFACE_DEF)
read_spef $env(IFACE_SPEF)
set ::clock_tree_built 1
source $env(IFACE_SDC)
set_propagated_clock [all_clocks]

# interfaces as the specification's limits group the ports
set interfaces {
  candidates {cand_valid cand_data*} {cand_ready}
  clusters_u {clus_u_*} {}
  clusters_v {clus_v_*} {}
  results {} {res_valid res_data*}
  ring {ring_si ring_shift_en ring_update} {ring_so}
  tap {tms tdi} {tdo}
  scan {scan_en scan_in*} {scan_out*}
}

proc worst {side direction ports} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($best eq "" || $slack < [lindex $best 0])} {
      set best [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

set report [open $env(IFACE_REPORT) w]
puts $report [join {interface direction setup_ns setup_endpoint hold_ns hold_endpoint} \t]
foreach {name inputs outputs} $interfaces {
  foreach direction {in out} patterns [list $inputs $outputs] {
    if {$patterns eq ""} {
      continue
    }
    set ports [get_ports $patterns]
    set setup [worst max $direction $ports]
    set hold [worst min $direction $ports]
    set row [list $name $direction]
    foreach figure [list $setup $hold] {
      lappend row [expr {$figure eq "" ? "" : [format %.3f [lindex $figure 0]]}] [lindex $figure 1]
    }
    puts $report [join $row \t]
    puts [join $row " "]
  }
}
close $report
