include = "signoff/spc8.limits.toml"
design = "designs/spc8.json"

[files]
synth = "build/spc8/synth/spc.v"

[[mode]]
name = "func"
sdc = ["constraints/spc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/spc_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# the kit's model has no faulty cell: this copy of it (make sram-model) can stick one, for the bist_fault test
model = ["build/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# the functional ports keep their budgets while the core clock shifts at 40 ns
[[timing.port]]
name = ["cand_valid", "cand_data", "cand_ready"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["clus_u_valid", "clus_u_data", "clus_u_eoe", "clus_v_valid", "clus_v_data", "clus_v_eoe"]
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["res_valid", "res_data"]
modes = ["shift"]
output_ns = [0.0, 3.9]

# outside shift the scan ports keep the share of their clock's period that they have in shift
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched by placement"

# request and acknowledge levels of the three handshakes, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request", "u_shadow.update_ack", "u_tap.bist_request", "u_bist.start_ack", "u_status.status_request", "u_tap.status_ack"]
reason = "four-phase request and acknowledge levels, each taken through spc_sync"

# data held static by the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_data"]
reason = "the ring does not shift from the update request until the acknowledge returns, and the shadow loads only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_ctrl"]
reason = "MBIST_CTRL is written only while the start link is idle, and the engine takes it on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.status_data"]
reason = "the holding register is captured only while the status link is idle, and the tap copies it on the rising edge of the synchronized request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

# latency and interval with dense cluster windows
[[extra_bench]]
top = "spc_dense_tb"
files = ["tb/spc_model.sv", "tb/spc_jtag_driver.sv", "tb/spc_ring_driver.sv", "tests/bench/spc_dense_tb.sv"]
plusargs = ["+test=dense_one", "+test=dense_two", "+test=dense_interval"]
