set core_period 7.5

source constraints/spc_clocks.sdc

# mission mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the macros take their ports A and B, not the bist ports
set_case_analysis 0 [bist_enable_pins]

source constraints/spc_ports.sdc
