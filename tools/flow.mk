# layout stages of OpenROAD-flow-scripts, run by the router, in the level's own build folder
LEVEL        ?= spc
FLOW_WORK    ?= build/$(LEVEL)/flow
FLOW_NETLIST ?= build/$(LEVEL)/synth/spc.v
FLOW_THREADS ?= 8
FLOW_CONFIG  ?= flow/$(LEVEL).mk
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/spc/base
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/spc/base
SDC_FILE     ?= constraints/spc.sdc
LAYPNR       ?= /usr/local/bin/laypnr
# reads the router's overflow messages and congestion report of the last global route
GRT_OVERFLOW := tools/grt_overflow.sh

# the netlist comes from synthesis, so the flow's own synthesis never runs
FLOW_SYNTH := $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_NETLIST) \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	CTS_ARGS='$(CTS_ARGS)' \
	CLOCK_TREE_TOOL_TCL=$(CURDIR)/tools/flow_cts.tcl \
	RESET_TREE_TOOL_TCL=$(CURDIR)/tools/flow_reset.tcl \
	$(addprefix -o ,$(FLOW_SYNTH))

# The tree builder trades skew for data slack unless -max_skew bounds it, and CTS_ARGS takes
# the place of CTS_CLUSTER_SIZE, so the fanout limit of 8 is given again. The trunk rule is
# assigned after the tree, on the nets that the plan names.
CTS_ARGS ?= -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none

.PHONY: floorplan place cts grt route final flow-clean

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FILE)
	mkdir -p $(@D)
	cp -p $< $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	$(MAKE) -f tools/flow.mk $(FLOW_RESULTS)/2_floorplan.def

place: floorplan
	$(ORFS) place
	$(MAKE) -f tools/flow.mk $(FLOW_RESULTS)/3_place.def

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt
	$(MAKE) -f tools/flow.mk $(FLOW_RESULTS)/5_1_grt.def

route: grt
	$(ORFS) route

# The final stage writes 6_final.def and the merged GDS. The flow's GDS merge depends on a phony
# check and so runs on every call, and each merge stamps new dates into the file, which would
# change the content that later stages are keyed on. It runs only when routing is newer.
final: route
	@if [ $(FLOW_RESULTS)/6_final.gds -nt $(FLOW_RESULTS)/5_route.odb ]; then \
	  echo "final: 6_final.gds is newer than 5_route.odb"; \
	else \
	  $(ORFS) finish; \
	fi

# DEF copies for OpenROAD, which does not read the router's databases
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	FLOW_ODB=$< FLOW_DEF=$@ $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) tools/flow_def.tcl \
	  > $(FLOW_LOGS)/$*_def.log 2>&1

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# The stages' databases stay, and a stage reruns when the database before it is newer. A hook
# is no input of its stage, so after a change to one the stage and those after it are removed.
.PHONY: flow-from-cts flow-from-route flow-from-final
flow-from-cts:
	$(ORFS) clean_cts clean_route clean_finish

flow-from-route:
	$(ORFS) clean_route clean_finish

flow-from-final:
	$(ORFS) clean_finish

# floorplan and scan targets on the placed design
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def
CHECK_ROUTED ?= 0

.PHONY: floorplan-check
floorplan-check:
	CHECK_DEF=$(CHECK_DEF) CHECK_CONFIG="flow/config.mk $(FLOW_CONFIG)" CHECK_LEFS="$(FLOW_LEFS)" \
	  CHECK_PENDING=signoff/pending CHECK_LEVEL=$(LEVEL) CHECK_ROUTED=$(CHECK_ROUTED) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/floorplan_check.tcl

# picture of the placed design, about 800 pixels wide
PICTURE_DEF ?= $(FLOW_RESULTS)/3_place.def
PICTURE_PNG ?= $(FLOW_WORK)/place.png

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=800 \
	  PICTURE_LEFS="$(FLOW_LEFS)" openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/layout_picture.tcl
