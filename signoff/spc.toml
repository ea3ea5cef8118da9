include = "signoff/spc.common.toml"

# the layout of the level's own flow
[files]
def = "build/spc/flow/results/ihp-sg13g2/spc/base/6_final.def"
gds = "build/spc/flow/results/ihp-sg13g2/spc/base/6_final.gds"

# peak workload power over its steady stretch, without the configuration and drain around it
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
