# engineering change 1: settings of eco/eco1.tcl, the same at both levels but for the setup margin

# the level's routed database from the flow, seen from the change's own results folder
export ECO_START_ODB = ../base/6_final.odb
export ECO_START_SDC = ../base/6_final.sdc

# every signal port gets a buffer of its own within this reach, in um from the pin's centre
export ECO_PORT_REACH    = 50
export ECO_INPUT_BUFFER  = sg13g2_buf_2
export ECO_OUTPUT_BUFFER = sg13g2_buf_4
export ECO_BUFFER_CELLS  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# The hand-off models' largest loads in pF, and the transition that the output buffers keep there:
# 0.1 ns under the data paths' limit, for the wire that the change's own estimate leaves out.
export ECO_OUTPUT_LOADS = * 0.3 tdo 0.6 scan_out[0] 0.6
export ECO_OUTPUT_SLEW  = 0.9
# the port load of the constraints, restored once the buffers are sized
export ECO_PORT_LOAD    = 0.02

# Setup is aimed a few tens of ps past each level's target, since routing and extracting the
# touched nets move their slack: spc is to reach 0.375 ns, and spc8 to keep its 0.443 ns. Hold
# keeps release 1.2's worst at either level.
export ECO_SETUP_MOVES  = size,buffer,swap
ECO_SETUP_MARGIN_spc   := 0.42
ECO_SETUP_MARGIN_spc8  := 0.46
export ECO_SETUP_MARGIN = $(ECO_SETUP_MARGIN_$(LEVEL))
export ECO_HOLD_MARGIN  = 0.045
