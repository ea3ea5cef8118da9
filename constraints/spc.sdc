set core_period 7.5

source constraints/spc_clocks.sdc

# the layout times all modes at once: test_mode, scan_en and the bist enables stay free

source constraints/spc_ports.sdc
