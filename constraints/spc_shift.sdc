set core_period 40.0

source constraints/spc_clocks.sdc

# scan shift: chains and clock gates open, resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/spc_ports.sdc
