# output folder, threads and sources
set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# slow corner, cells before the macro
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# physical-only cells, hold delays, tri-states and the scan flops that the layout swaps in
set_dont_use {
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the rtl for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n trst_n}

# units stay apart in the cell names, logic is still optimized across them
set_keep_hierarchy -all -across

# macros of the level, such as SPC_LANES=8
foreach define [split [string trim [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}]]] {
  if {$define ne ""} {
    read_rtl -define $define
  }
}
read_rtl -top spc $sources
read_sdc -read_dir /opt/signoff constraints/spc.sdc

# instantiated clock gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist -flat -paths $out/spc.v
write_register_record -flat $out/registers.tsv

# cells and area by unit, with and without buffers
set units [dict create spc {0 0 0.0 0.0 0}]
foreach cell [get_cells *] {
  set macro [get_property $cell is_macro]
  set buffer [get_property $cell is_buffer]
  set area [get_property $cell area]
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  set unit spc
  foreach level [concat {""} $path] {
    if {$level ne ""} {
      set unit $unit/$level
    }
    lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0 0.0 0.0 0}}] cells buffers cell_area buffer_area macros
    if {$macro} {
      incr macros
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {$buffer} {
        incr buffers
        set buffer_area [expr {$buffer_area + $area}]
      }
    }
    dict set units $unit [list $cells $buffers $cell_area $buffer_area $macros]
  }
}

set report [open $out/units.txt w]
puts $report [format "%-44s %8s %8s %10s %12s %14s %6s" unit cells buffers unbuffered area_um2 unbuffered_um2 macros]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells buffers cell_area buffer_area macros
  puts $report [format "%-44s %8d %8d %10d %12.1f %14.1f %6d" $unit $cells $buffers [expr {$cells - $buffers}] \
    $cell_area [expr {$cell_area - $buffer_area}] $macros]
}
close $report
