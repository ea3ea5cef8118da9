# setup repair on the legal placement, with ideal clocks
estimate_parasitics -placement
repair_design

# Pins and logic cones stay as synthesized. Rebuilt cones gained 0.01 ns here and slow down the
# equivalence check of the layout's netlist.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -verbose

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# placed timing
set report $::env(REPORTS_DIR)/3_place_repair.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_design_area >> $report
