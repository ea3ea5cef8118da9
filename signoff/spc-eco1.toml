include = "signoff/spc.common.toml"

# engineering change 1 on the level's routed layout from the flow
[files]
def = "build/spc/flow/results/ihp-sg13g2/spc/eco1/6_final.def"
gds = "build/spc/flow/results/ihp-sg13g2/spc/eco1/6_final.gds"

# peak workload power over its steady stretch, without the configuration and drain around it
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[frozen]
start = "build/spc/flow/results/ihp-sg13g2/spc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "Placement is not kept: port buffers that are sized up for the hand-off load move to the nearest free sites toward their pins, since their neighbours stay in place."

# the change's own targets, from the plan in the run record ECO 1
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 320

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 3000

[[goal]]
figure = "setup_slack_ns"
min = 0.375

[[goal]]
figure = "hold_slack_ns"
min = 0.0397
