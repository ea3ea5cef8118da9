set core_period 7.5

source constraints/spc_clocks.sdc

# memory test at speed: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the engine drives the macros through their bist ports
set_case_analysis 1 [bist_enable_pins]

source constraints/spc_ports.sdc
