# eight pair lanes: the outline of the first full pass, and the east column kept at its gap
export DIE_AREA      = 0 0 2695.2 1925.28
export CORE_AREA     = 10.08 11.34 2685.12 1912.68
export BANK_WEST_GAP = 225
export BANK_EAST_GAP = 150

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
