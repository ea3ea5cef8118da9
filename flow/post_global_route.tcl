# Area recovery, where the level sets a margin: the setup slack beyond it goes back to area and
# power. spc's outline was fixed at release 1.0 with its routed cells at the 52% bar, and the
# repair's own area moves by up to 0.3% of the core from one placement to the next.
if {[info exists ::env(RECOVER_SETUP_MARGIN)]} {
  report_design_area
  log_cmd global_route -start_incremental
  log_cmd repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_area.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}

# A second round keeps 30% below the limit, because detailed routes run longer than their guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
