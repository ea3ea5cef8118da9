export DESIGN_NAME     = spc
export DESIGN_NICKNAME = spc
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_2P_256x32_c2_bm_bist

# design
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/spc.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# instance names that the hooks look for
export BANK_U_PATTERN   = g_layer\\?\[0\\?\]\.g_region\\?\[(\d+)
export BANK_V_PATTERN   = g_layer\\?\[1\\?\]\.g_region\\?\[(\d+)
export QUEUE_PATTERN    = u_queue\.g_macro\\?\[(\d+)
export TAP_NAME         = u_tap
export CONVERT_PREFIX   = u_front.u_convert.
export SYNC_FIRST_STAGE = stage1

# floorplan; the outline and the column gaps are the level's
export BANK_CHANNEL_WIDTH = 160
export BANK_SIDE_PASSAGE  = 30
export BANK_LOGIC_DEPTH   = 40
export CLOCK_CORRIDOR_WIDTH = 24
# conversion lanes: width of their fence, and the share of it that their cells fill at synthesis
export CONVERT_FENCE_WIDTH   = 420
export CONVERT_FENCE_DENSITY = 0.4
# Bank pin edges sit 0.3 um inside a gcell of the router (7.2 um, 15 Metal2 tracks, from the
# die's origin). Any more would leave a sliver row above the u banks.
export ROUTE_GCELL    = 7.2
export PIN_EDGE_INSET = 0.3
export MAKE_TRACKS        = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 0 0
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/grid_vias.tcl

# place
export PLACE_DENSITY                 = 0.50
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_repair.tcl
# setup repair after detailed placement keeps 0.1 ns for the tree and the routes
export PLACE_SETUP_MARGIN            = 0.1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/reset_tree.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export SCAN_CLK_CHAINS = 7
export SCAN_RING_CHAIN = 7

# reset trees: the resets behind these ports, in groups of the library's fanout limit, each
# driven by the weakest buffer whose reach in um covers the group, with Metal4 and Metal5 from
# the upper level on, the rule reset_tree from the rule level on, and groups of reset pins of
# at most the given span in um
export RESET_TREE_PORTS        = rst_n trst_n
export RESET_TREE_FANOUT       = 8
export RESET_TREE_CELLS        = sg13g2_buf_4:150 sg13g2_buf_8:400 sg13g2_buf_16
export RESET_TREE_UPPER_LEVEL  = 1
export RESET_TREE_RULE_LEVEL   = 2
export RESET_TREE_LEAF_SPAN    = 200
export RESET_TREE_REMOVE_CELLS = sg13g2_buf_*

# clock tree
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_tree.tcl
export CLOCK_TREE_SDC         = $(SDC_FILE)
export CLOCK_TRUNK_LEVELS     = 2
export CLOCK_TRUNK_CELLS      = sg13g2_buf_* sg13g2_inv_*
export CLOCK_MEND_BUFFER      = sg13g2_buf_8
export CLOCK_SPREAD_CELLS     = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_SPREAD_REACH     = 30
export CLOCK_SPREAD_SITES     = 8

# repair
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0

# route
export MIN_ROUTING_LAYER     = Metal1
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# finish
# Widest fill first. Every fill cell carries an N+ Activ block against its substrate tie, and with
# only the narrow ones the latch-up rules' tie polygons get so many notches that those rules ran for hours.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
