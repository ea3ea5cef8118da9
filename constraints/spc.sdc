set core_period 7.5

source constraints/spc_clocks.sdc

# the layout times all modes at once: test_mode, scan_en and the bist enables stay free

source constraints/spc_ports.sdc

# Data slew target for the layout. The library allows 2.5 ns, and the repair, which sizes the
# cells of met paths for area, left weak buffers on long bank read nets with slews over 1 ns.
set_max_transition 1.0 -data_path [get_clocks clk]
