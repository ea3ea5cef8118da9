# engineering change 1: the router runs eco/eco1.tcl on the level's routed database, with the
# sign-off run's extraction of that layout, then the flow's final report and GDS merge on the result
ECO_NAME    := eco1
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/spc/$(ECO_NAME)
ECO_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/spc/$(ECO_NAME)
ECO_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

ECO_SPEF_FILES = $(foreach corner,$(ECO_CORNERS),$(SIGNOFF_START)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)

RUN_ECO = ECO_SPEF="$(foreach corner,$(ECO_CORNERS),$(word 1,$(subst :, ,$(corner))) \
	  $(CURDIR)/$(SIGNOFF_START)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)" \
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME).tcl RUN_LOG_NAME_STEM=6_0_eco run \
	&& cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc \
	&& $(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds
