source /opt/signoff/sdc.tcl

# core clock ports
set core [at_mean_arrival clk]

# west: candidates
set_input_delay {*}$core -max 2.9 [get_ports {cand_valid cand_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {cand_valid cand_data*}]
set_output_delay {*}$core -max 3.9 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# north: u and v clusters
set_input_delay {*}$core -max 3.6 [get_ports {clus_u_* clus_v_*}]
set_input_delay {*}$core -min 0.0 [get_ports {clus_u_* clus_v_*}]

# east: results
set_output_delay {*}$core -max 3.9 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data*}]

# south: register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 16.0 [get_ports {ring_si ring_shift_en ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_si ring_shift_en ring_update}]
set_output_delay {*}$ring -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

# south: tap, with tdo launched and sampled on falling edges of tck
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 50.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -clock_fall -max 50.0 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0.0 [get_ports tdo]

# south: scan chains 0 to 6 on clk, chain 7 on ring_clk
# the ports take 16 ns of the 40 ns shift clock, and the same share in the other modes
set scan_core [expr {0.4 * $core_period}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_core $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max $scan_core $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
# scan_en reaches chain 7 on ring_clk too, which the layout's constraints bound apart
set_input_delay {*}$core -max $scan_core [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# resets
# rst_n is asynchronous to clk, so it is bounded to one core period and its release is left to the synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring reset, asynchronous to ring_clk and bounded like the core reset
set_max_delay 7.5 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
# tap reset, asynchronous to tck and bounded like the core reset
set_max_delay 7.5 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings
# the three clocks are asynchronous, so each crossing is bounded to one core period without a hold check
# update request into the core synchronizer, and the ring held static under it for the shadow load
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# update acknowledge into the ring synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# bist start request into the core synchronizer, with MBIST_CTRL held under the request, both launched on
# the falling edge of tck in Update-DR
set_max_delay 7.5 -ignore_clock_latency -fall_from [get_clocks tck] -to [get_clocks clk]
# status acknowledge into the core synchronizer, launched on the rising edge
set_max_delay 7.5 -ignore_clock_latency -rise_from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# status request and bist start acknowledge into tap synchronizers, with the status holding register held under the request
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
