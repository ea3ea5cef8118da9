# the kit's extra DRC rules on the layout of the whole run, which leaves them out
include = "signoff/spc.limits.toml"
design = "design.json"

# two of the extra decks run for over 100 minutes each on this die, against a time-out of 180
patience = 3

[files]
synth = "build/synth/spc.v"
def = "build/flow/results/ihp-sg13g2/spc/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/spc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
