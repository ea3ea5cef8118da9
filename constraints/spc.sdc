set core_period 7.5

source constraints/spc_clocks.sdc

# the layout times all modes at once: test_mode, scan_en and the bist enables stay free

source constraints/spc_ports.sdc

# Chain 7 shifts on ring_clk, whose ports take 16 ns of the 40 ns shift clock, so scan_en into the
# ring's registers is bounded to the other 24 ns. Under the core's crossing bound its tree had less
# than 2 ns, since the port's delay counts from the mean arrival of clk. No sign-off mode times this
# path, because each holds scan_en constant.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# Data slew target for the layout. The library allows 2.5 ns, and the repair, which sizes the
# cells of met paths for area, left weak buffers on long bank read nets with slews over 1 ns.
set_max_transition 1.0 -data_path [get_clocks clk]
