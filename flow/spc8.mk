# eight pair lanes: the outline fixed from the first full pass, and the east column kept at its gap
export DIE_AREA      = 0 0 2676.0 1911.42
export CORE_AREA     = 10.08 11.34 2665.92 1901.34
export BANK_WEST_GAP = 225
export BANK_EAST_GAP = 150
# the rows below the northern rows' pin edges turn their n-wells toward the banks on this outline
export BANK_CORNER_CLEARANCE = 2.0

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The conversion lanes' gated clocks end in sg13g2_buf_4 leaves, which stood side by side in their
# fence and loaded one VSS rail to 35.6% of the EM limit, so those are spread as well.
export CLOCK_SPREAD_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
