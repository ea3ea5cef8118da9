# four pair lanes: the outline fixed at the freeze of release 1.0
export DIE_AREA      = 0 0 2566.2 1833
export CORE_AREA     = 10.08 11.34 2556.0 1821.96
export BANK_WEST_GAP = 225
# memory pins of one value that share a tie cell, and their span along the pin edge in um
export MACRO_TIE_PINS = 8
export MACRO_TIE_SPAN = 40
# setup slack kept when area is recovered after global routing
export RECOVER_SETUP_MARGIN = 0.3

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
