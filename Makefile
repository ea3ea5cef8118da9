# Two levels build from this checkout: spc at four pair lanes and spc8 at eight. Each has its
# design file, sign-off configuration, flow settings and build folder, and a fixed thread count,
# so that its layout repeats. Side by side the two take the machine's 15 cores.
LEVELS := spc spc8
LEVEL ?= spc
export LEVEL
DESIGN_spc := design.json
DESIGN_spc8 := designs/spc8.json
THREADS_spc := 7
THREADS_spc8 := 8
THREADS ?= $(THREADS_$(LEVEL))
export FLOW_THREADS = $(THREADS)
export OMP_NUM_THREADS = $(THREADS)
comma := ,

DESIGN_FILE := $(DESIGN_$(LEVEL))
ifeq ($(DESIGN_FILE),)
$(error LEVEL must be one of $(LEVELS))
endif
BUILD := build/$(LEVEL)
SIGNOFF_TOML := signoff/$(LEVEL).toml
# the engineering change's configuration, which make signoff signs off
SIGNOFF_ECO_TOML := signoff/$(LEVEL)-eco1.toml

include tools/synth.mk
include tools/flow.mk
include tools/eco.mk
include eco/eco1.mk

# sources as the level's design file lists them, and its macros (SPC_LANES)
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))$(1)))')
RTL := $(call design,["files"])
BENCH := $(call design,["bench"]["files"]) $(call design,["bench"]["data"]) $(wildcard tests/bench/*)
export RTL_DEFINES := $(shell python3 -c 'import json; \
  print(" ".join(f"{name}={value}" for name, value in json.load(open("$(DESIGN_FILE)")).get("defines", {}).items()))')
SDC := $(wildcard constraints/*.sdc)
PENDING := $(wildcard tb/pending signoff/pending)
SIGNOFF_CONFIG := $(SIGNOFF_TOML) signoff/$(LEVEL).common.toml signoff/$(LEVEL).limits.toml $(DESIGN_FILE) $(PENDING)
SIGNOFF_ECO_CONFIG := $(SIGNOFF_ECO_TOML) $(SIGNOFF_CONFIG)

FLOW_INPUTS := $(FLOW_NETLIST) $(SDC) $(wildcard flow/*.tcl) flow/config.mk $(FLOW_CONFIG) tools/flow.mk \
	$(wildcard tools/flow_*)
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
GRT_NETLIST := $(BUILD)/equiv/grt_netlist/spc.v
export EQUIV_DIR := $(BUILD)/equiv

STAMPS := $(BUILD)/stamps
SHARED_STAMPS := build/stamps

# Each stage runs when the hash of its inputs differs from the one in its stamp, or an output is missing.
# A stage writes its outputs only when it runs, so the stages after it see unchanged dates otherwise.
define stage
	@mkdir -p $(@D)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
	  echo "$(notdir $@): inputs unchanged"; \
	else \
	  rm -f $@ && { $(1); } && echo "$$hash" > $@; \
	fi
endef

# stages share the threads, so they run one at a time
.NOTPARALLEL:

.PHONY: all bench synth equiv equiv-flow layout early check-floorplan ci ci-level signoff signoff-level clean FORCE

all: ci

# function
# the kit's SRAM model with a cell that a run can stick (+stuck_macro), named as the macro's model in signoff/spc.common.toml
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL := build/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_MODEL_INPUTS := tb/models/stuck_cell_sram.sh $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: sram-model
sram-model: $(SHARED_STAMPS)/sram-model

$(SHARED_STAMPS)/sram-model: FORCE
	$(call stage,bash $(SRAM_MODEL_INPUTS) $(SRAM_MODEL),$(SRAM_MODEL_INPUTS),$(SRAM_MODEL))

bench: $(STAMPS)/bench

$(STAMPS)/bench: $(SHARED_STAMPS)/sram-model FORCE
	$(call stage,signoff run $(SIGNOFF_TOML) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(THREADS) \
	  --out $(BUILD)/signoff_bench,$(SIGNOFF_CONFIG) $(SRAM_MODEL) $(RTL) $(BENCH),$(BUILD)/signoff_bench/report.json)

# the project's own bench of dense cluster windows (design review D1 and D2), at the level's lane
# count; the package's default of 4 holds where the level sets none
DENSE_LANES := $(or $(patsubst SPC_LANES=%,%,$(filter SPC_LANES=%,$(RTL_DEFINES))),4)

.PHONY: dense-bench
dense-bench: $(STAMPS)/dense-bench

$(STAMPS)/dense-bench: FORCE
	$(call stage,tests/bench/run.sh $(BUILD)/dense_bench $(DENSE_LANES), \
	  $(DESIGN_FILE) $(RTL) $(wildcard tests/bench/*) tb/spc_model.sv tb/spc_jtag_driver.sv tb/spc_ring_driver.sv \
	  tb/models/sg13g2_slgcp_1.sv,$(BUILD)/dense_bench/summary.txt)

# synthesis
synth: $(STAMPS)/synth

$(STAMPS)/synth: FORCE
	$(call stage,mkdir -p $(BUILD)/synth && $(SYNTHESIZE) $(BUILD)/synth $(THREADS) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/synth/synth.log; false; }, \
	  $(DESIGN_FILE) $(RTL) $(SDC) tools/synth.tcl tools/synth.mk,$(BUILD)/synth/spc.v)

equiv: $(STAMPS)/equiv

$(STAMPS)/equiv: $(STAMPS)/synth FORCE
	$(call stage,$(EQUIVALENCE) synth $(BUILD)/synth/spc.v $(BUILD)/synth/stages 0 $(THREADS) $(RTL), \
	  $(BUILD)/synth/spc.v $(DESIGN_FILE) $(RTL) tools/equiv.sh,$(BUILD)/equiv/synth/report.json)

# layout: a change of any input starts the flow afresh
layout: $(STAMPS)/layout

$(STAMPS)/layout: $(STAMPS)/synth FORCE
	$(call stage,$(MAKE) --no-print-directory flow-clean,$(FLOW_INPUTS),$(FLOW_WORK))

$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMPS)/layout

# scan is in the layout, so its netlist is checked with scan_en held low and the scan outputs set aside
equiv-flow: $(STAMPS)/equiv-flow

$(STAMPS)/equiv-flow: grt FORCE
	$(call stage,mkdir -p $(dir $(GRT_NETLIST)) \
	  && LAYOUT_ODB=$(GRT_ODB) LAYOUT_NETLIST=$(GRT_NETLIST) $(LAYOUT_NETLIST) > $(BUILD)/equiv/grt_netlist.log 2>&1 \
	  && $(EQUIVALENCE) grt $(GRT_NETLIST) $(BUILD)/synth/stages 1 $(THREADS) $(RTL), \
	  $(GRT_ODB) $(BUILD)/synth/stages/ladder.txt $(DESIGN_FILE) $(RTL) tools/equiv.sh tools/netlist.tcl,$(BUILD)/equiv/grt/report.json)

# constraints and taps on the placed design
early: $(STAMPS)/early

$(STAMPS)/early: place $(SHARED_STAMPS)/sram-model FORCE
	$(call stage,signoff run $(SIGNOFF_TOML) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff_early, \
	  $(PLACED_DEF) $(SIGNOFF_CONFIG) $(SDC),$(BUILD)/signoff_early/report.json)

check-floorplan: place
	$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(PLACED_DEF)

# design review R3: no gcell edge over its capacity after the flow's last global route
.PHONY: grt-overflow
grt-overflow: grt
	GRT_KEY=$(LEVEL)/grt-overflow $(GRT_OVERFLOW) $(FLOW_LOGS)/5_1_grt.log

# Both levels run side by side, each at its own thread count and with its log in its build
# folder, and the target fails if either fails.
run_levels = mkdir -p $(foreach level,$(LEVELS),build/$(level)) && status=0; \
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) THREADS=$(THREADS_$(level)) $(1) \
	  > build/$(level)/$(1).log 2>&1 & pid_$(level)=$$!;) \
	$(foreach level,$(LEVELS),wait $$pid_$(level) || { echo "$(level): $(1) failed"; status=1; };) \
	$(foreach level,$(LEVELS),sed 's/^/$(level): /' build/$(level)/$(1).log;) \
	exit $$status

ci: sram-model
	@$(call run_levels,ci-level)

ci-level: bench dense-bench equiv grt grt-overflow equiv-flow early check-floorplan netsim eco-config

# the engineering change's configuration reads, though only make signoff runs it
.PHONY: eco-config
eco-config:
	signoff validate $(SIGNOFF_ECO_TOML)

# sign-off: the routed layout to GDS, the engineering change on it, the whole sign-off run of the
# change, the netlist simulations on the final netlist, and the project's own checks of what the
# sign-off command does not measure. The steps go on after a failure (make -k), and the target
# fails if any of them fails.
RELEASE_DEF := $(FLOW_RESULTS)/6_final.def
RELEASE_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF := $(ECO_RESULTS)/6_final.def
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
FINAL_GDS := $(ECO_RESULTS)/6_final.gds
FINAL_SPEF := $(ECO_RESULTS)/6_final.spef
FINAL_NETLIST := $(BUILD)/owncheck/final_netlist/spc.v
SIGNOFF_FULL := $(BUILD)/signoff_full
OWN := $(BUILD)/owncheck
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# corners as NAME:CELL_CORNER:MACRO_CORNER, modes as NAME:SDC
CLOCK_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C typ:typ_1p20V_25C:typ_1p20V_25C
CLOCK_MODES := func:constraints/spc_func.sdc shift:constraints/spc_shift.sdc bist:constraints/spc_bist.sdc

.PHONY: signoff-steps final-layout signoff-full equiv-final final-netsim clock-tree clock-trunk supply-em bist-power routed-floorplan \
	bad-inputs

signoff: sram-model
	@$(call run_levels,signoff-level)

signoff-level:
	$(MAKE) --no-print-directory -k signoff-steps

# Each level hands off its own cell, since the chip's library may hold both and the two must not
# share a name. The RTL top stays spc at both levels.
VIEW_CELL_spc := spc
VIEW_CELL_spc8 := spc8

# hand-off views of each level
VIEW_STEPS_spc := views views-timing
VIEW_STEPS_spc8 := views views-timing

signoff-steps: dense-bench final-layout grt-overflow signoff-full port-buffers equiv-final final-netsim clock-tree clock-trunk supply-em bist-power \
	routed-floorplan $(VIEW_STEPS_$(LEVEL)) $(if $(VIEW_STEPS_$(LEVEL)),views-bad) bad-inputs

# the level's own routed layout from the flow, and its timing by the sign-off command, whose extraction the
# change reads
.PHONY: release-layout signoff-start eco
release-layout: $(STAMPS)/layout
	$(MAKE) --no-print-directory final

SIGNOFF_START := $(BUILD)/signoff_start

signoff-start: $(STAMPS)/signoff-start

$(STAMPS)/signoff-start: release-layout $(SHARED_STAMPS)/sram-model FORCE
	$(call stage,signoff run $(SIGNOFF_TOML) --only slack -j $(THREADS) --out $(SIGNOFF_START) > $(BUILD)/signoff_start.log 2>&1 \
	  || { tail -n 5 $(BUILD)/signoff_start.log; false; }, \
	  $(RELEASE_DEF) $(SIGNOFF_CONFIG) $(SRAM_MODEL) $(SDC),$(SIGNOFF_START)/report.json)

# engineering change 1 (run record ECO 1): port buffers and setup margin on the routed database
eco: $(STAMPS)/eco

$(STAMPS)/eco: $(STAMPS)/signoff-start FORCE
	$(call stage,mkdir -p $(ECO_LOGS) && $(RUN_ECO) > $(BUILD)/eco.log 2>&1 || { tail -n 20 $(BUILD)/eco.log; false; }, \
	  $(RELEASE_ODB) $(FLOW_RESULTS)/6_final.sdc $(ECO_SPEF_FILES) eco/eco1.tcl eco/eco1.mk tools/eco.mk, \
	  $(FINAL_DEF) $(FINAL_ODB) $(FINAL_GDS) $(FINAL_SPEF))

final-layout: eco

signoff-full: $(STAMPS)/signoff-full

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
$(STAMPS)/signoff-full: final-layout $(SHARED_STAMPS)/sram-model FORCE
	$(call stage,signoff run $(SIGNOFF_ECO_TOML) -j $(THREADS) --out $(SIGNOFF_FULL) $(SIGNOFF_ARGS), \
	  $(RELEASE_DEF) $(FINAL_DEF) $(FINAL_GDS) $(BUILD)/synth/spc.v $(SIGNOFF_ECO_CONFIG) $(SRAM_MODEL) $(SDC) $(RTL) $(BENCH), \
	  $(SIGNOFF_FULL)/report.json)

$(STAMPS)/final-netlist: final-layout FORCE
	$(call stage,mkdir -p $(dir $(FINAL_NETLIST)) \
	  && LAYOUT_ODB=$(FINAL_ODB) LAYOUT_NETLIST=$(FINAL_NETLIST) $(LAYOUT_NETLIST) > $(OWN)/final_netlist.log 2>&1, \
	  $(FINAL_ODB) tools/netlist.tcl,$(FINAL_NETLIST))

# the routed netlist against the rtl, as equiv-flow does for the global-route netlist
equiv-final: $(STAMPS)/equiv-final

$(STAMPS)/equiv-final: $(STAMPS)/final-netlist $(STAMPS)/synth FORCE
	$(call stage,$(EQUIVALENCE) final $(FINAL_NETLIST) $(BUILD)/synth/stages 1 $(THREADS) $(RTL), \
	  $(FINAL_NETLIST) $(BUILD)/synth/stages/ladder.txt $(DESIGN_FILE) $(RTL) tools/equiv.sh,$(BUILD)/equiv/final/report.json)

# the netlist simulations keep their own stamps, apart from those of the global-route netlist
final-netsim: $(STAMPS)/final-netlist
	$(MAKE) --no-print-directory netsim STAMPS=$(OWN)/stamps NETSIM_NETLIST=$(FINAL_NETLIST) NETSIM_AFTER= \
	  NETSIM_DIR=$(OWN)/netsim

# insertion and skew at every corner and mode, on the sign-off run's extraction, else the flow's
clock-tree: $(STAMPS)/clock-tree

$(STAMPS)/clock-tree: final-layout FORCE
	$(call stage,CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_MODES="$(CLOCK_MODES)" CLOCK_JOBS=$(THREADS) CLOCK_KEY=$(LEVEL)/clock-tree \
	  CLOCK_SPEF_DIR=$(SIGNOFF_FULL)/parasitics CLOCK_FLOW_SPEF=$(FINAL_SPEF) \
	  scripts/clock_tree_run.sh $(FINAL_DEF) $(OWN)/clock_tree, \
	  $(FINAL_DEF) $(SDC) $(SIGNOFF_FULL)/report.json $(PENDING) scripts/clock_tree_run.sh scripts/clock_tree_check.tcl, \
	  $(OWN)/clock_tree/clock_tree.tsv)

clock-trunk: $(STAMPS)/clock-trunk

$(STAMPS)/clock-trunk: final-layout FORCE
	$(call stage,TRUNK_DEF=$(FINAL_DEF) TRUNK_LEFS="$(FLOW_LEFS)" TRUNK_PENDING=signoff/pending TRUNK_KEY=$(LEVEL)/clock-trunk \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/clock_trunk_check.tcl, \
	  $(FINAL_DEF) $(PENDING) scripts/clock_trunk_check.tcl,$(FINAL_DEF))

# current density of the grid, from the sign-off run's IR solution
supply-em: $(STAMPS)/supply-em

$(STAMPS)/supply-em: FORCE
	$(call stage,mkdir -p $(OWN) && python3 scripts/supply_em.py --def $(SIGNOFF_FULL)/layout/final.def \
	  --layout $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --cell-lef $(CELL_LEFS) --ir $(SIGNOFF_FULL)/ir --report $(SIGNOFF_FULL)/report.json --out $(OWN)/supply_em.tsv --key $(LEVEL)/supply-em, \
	  $(FINAL_DEF) $(SIGNOFF_FULL)/report.json $(SIGNOFF_FULL)/ir/VDD.current.csv $(SIGNOFF_FULL)/ir/VSS.current.csv \
	  $(PENDING) scripts/supply_em.py,$(OWN)/supply_em.tsv)

# design review R10: the BIST run's March test against the peak workload
bist-power: $(STAMPS)/bist-power

$(STAMPS)/bist-power: $(SHARED_STAMPS)/sram-model FORCE
	$(call stage,python3 scripts/bist_power.py --config $(SIGNOFF_ECO_TOML) --peak-report $(SIGNOFF_FULL)/report.json \
	  --out $(OWN)/bist_power --threads $(THREADS) --key $(LEVEL)/bist-power, \
	  $(SIGNOFF_FULL)/report.json $(SIGNOFF_ECO_CONFIG) $(SRAM_MODEL) $(PENDING) scripts/bist_power.py, \
	  $(OWN)/bist_power/run/report.json)

# utilization and outline on the routed layout
routed-floorplan: $(STAMPS)/routed-floorplan

$(STAMPS)/routed-floorplan: final-layout FORCE
	$(call stage,$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(FINAL_DEF) CHECK_ROUTED=1, \
	  $(FINAL_DEF) flow/config.mk $(FLOW_CONFIG) $(PENDING) scripts/floorplan_check.tcl,$(FINAL_DEF))

# every signal port's buffer beside its pin, and each output's transition at the hand-off model's
# largest load, at the slow corner on the sign-off run's extraction (run record ECO 1)
PORT_REACH_UM := 50
PORT_SLEW_NS  := 1.0
PORT_LOADS_PF := * 0.3 tdo 0.6 scan_out[0] 0.6
PORT_CHECK_DEF ?= $(FINAL_DEF)
PORT_CHECK_REPORT ?= $(OWN)/port_buffers.tsv
PORT_CHECK_SPEF ?= $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: port-buffers port-check
port-check:
	PORT_DEF=$(PORT_CHECK_DEF) PORT_LEFS="$(FLOW_LEFS)" PORT_LIBS="$(SLOW_LIBS)" PORT_SDC=constraints/spc_func.sdc \
	  PORT_SPEF=$(PORT_CHECK_SPEF) PORT_REPORT=$(PORT_CHECK_REPORT) \
	  PORT_REACH=$(PORT_REACH_UM) PORT_SLEW=$(PORT_SLEW_NS) PORT_LOADS="$(PORT_LOADS_PF)" \
	  PORT_KEY=$(LEVEL)/port-buffers PORT_PENDING=signoff/pending \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/port_buffers.tcl

port-buffers: $(STAMPS)/port-buffers

$(STAMPS)/port-buffers: final-layout $(STAMPS)/signoff-full FORCE
	$(call stage,mkdir -p $(OWN) && { $(MAKE) --no-print-directory port-check > $(OWN)/port_buffers.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^OPEN\|^INFO\|^Error' $(OWN)/port_buffers.log; exit $$status; }, \
	  $(FINAL_DEF) $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef constraints/spc_func.sdc $(PENDING) scripts/port_buffers.tcl, \
	  $(OWN)/port_buffers.tsv)

# every port of the release layout as the port check reads it, with the extraction that the change
# starts from, as a table for the run record ECO 1; outside ci and signoff, and it fails only when
# the check cannot run
.PHONY: release-ports
release-ports:
	mkdir -p $(OWN) && $(MAKE) --no-print-directory port-check PORT_CHECK_DEF=$(RELEASE_DEF) \
	  PORT_CHECK_REPORT=$(OWN)/port_buffers_release.tsv PORT_CHECK_SPEF=$(SIGNOFF_START)/parasitics/slow_1p08V_125C.spef \
	  > $(OWN)/port_buffers_release.log 2>&1; grep '^port buffers:' $(OWN)/port_buffers_release.log
	python3 scripts/port_table.py --table $(OWN)/port_buffers_release.tsv --level $(LEVEL) \
	  --layout "routed layout before the change, commit $$(git rev-parse --short HEAD)" --out runs/eco-1-ports-$(LEVEL).rst

# worst slack of each interface on the release layout and on the change's, setup at the slow corner
# and hold at the fast one, in every mode, for the run record ECO 1; outside ci and signoff
IFACE_LAYOUTS := release:$(RELEASE_DEF):$(SIGNOFF_START) eco1:$(FINAL_DEF):$(SIGNOFF_FULL)
IFACE_CORNERS := $(filter slow:% fast:%,$(CLOCK_CORNERS))
iface_session = IFACE_DEF=$(word 2,$(1)) IFACE_LEFS="$(FLOW_LEFS)" \
	IFACE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(word 5,$(1)).lib $(VIEWS_SRAM)_$(word 6,$(1)).lib" \
	IFACE_SPEF=$(word 3,$(1))/parasitics/$(word 5,$(1)).spef IFACE_SDC=$(word 8,$(1)) \
	IFACE_REPORT=$(OWN)/interface/$(word 1,$(1))_$(word 7,$(1))_$(word 4,$(1)).tsv \
	timeout 900 openroad -exit -no_init -no_splash -threads 1 scripts/interface_slack.tcl \
	> $(OWN)/interface/$(word 1,$(1))_$(word 7,$(1))_$(word 4,$(1)).log 2>&1

.PHONY: interface-slack
interface-slack:
	rm -rf $(OWN)/interface && mkdir -p $(OWN)/interface && status=0; pids=; \
	$(foreach layout,$(IFACE_LAYOUTS),$(foreach corner,$(IFACE_CORNERS),$(foreach mode,$(CLOCK_MODES), \
	  { $(call iface_session,$(subst :, ,$(layout) $(corner) $(mode))); } & pids="$$pids $$!";))) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	head -n 100 $(OWN)/interface/*.tsv; exit $$status

# every own check above, run once on a broken copy of its input, must fail on that fault
bad-inputs: $(STAMPS)/bad-inputs

$(STAMPS)/bad-inputs: $(STAMPS)/final-netlist $(STAMPS)/signoff-full FORCE
	$(call stage,FLOW_LEFS="$(FLOW_LEFS)" EM_LEFS="$(TECH_LEF) $(CELL_LEFS)" python3 scripts/bad_inputs.py \
	  --def $(FINAL_DEF) --spef $(FINAL_SPEF) --netlist $(FINAL_NETLIST) --grt-log $(FLOW_LOGS)/5_1_grt.log \
	  --signoff $(SIGNOFF_FULL) \
	  --config $(SIGNOFF_ECO_TOML) \
	  --out $(OWN)/bad_inputs --jobs 4 --threads $$(( $(THREADS) / 4 > 0 ? $(THREADS) / 4 : 1 )), \
	  $(FINAL_DEF) $(FINAL_SPEF) $(FINAL_NETLIST) $(SIGNOFF_FULL)/report.json \
	  $(SIGNOFF_FULL)/ir/VDD.current.csv $(SIGNOFF_FULL)/ir/VSS.current.csv $(SIGNOFF_ECO_CONFIG) $(SDC) $(PENDING) \
	  flow/config.mk $(FLOW_CONFIG) scripts/bad_inputs.py scripts/floorplan_check.tcl scripts/clock_tree_run.sh \
	  scripts/clock_tree_check.tcl scripts/clock_trunk_check.tcl scripts/supply_em.py scripts/bist_power.py \
	  $(DESIGN_FILE) tools/netsim_run.sh tb/spc_jtag_driver.sv tb/spc_ring_driver.sv tests/netlist/scan_shift_tb.sv \
	  tests/netlist/scan_chains.py tests/netlist/xcheck_tb.sv $(FLOW_LOGS)/5_1_grt.log tools/grt_overflow.sh \
	  scripts/port_buffers.tcl, \
	  $(OWN)/bad_inputs/summary.txt)

clean:
	rm -rf $(STAMPS) $(BUILD)/synth $(BUILD)/equiv $(BUILD)/signoff_bench $(BUILD)/signoff_early $(BUILD)/signoff_full \
	  $(BUILD)/owncheck $(BUILD)/netsim $(BUILD)/views $(BUILD)/views_bad
	$(MAKE) --no-print-directory flow-clean

# netlist simulations: scan shift, unknowns after reset, BIST replay
include tools/netsim.mk

# the picture of the level's routed design with its wires, reduced to a small palette image, for the
# README (spc8) and the physical plan (both)
readme-picture: final-layout
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(FINAL_DEF) PICTURE_WIRES=1 PICTURE_PNG=$(BUILD)/layout_full.png
	convert $(BUILD)/layout_full.png -resize 640x -colors 32 PNG8:doc/layout_$(LEVEL).png

# hand-off views: GDS, netlist, SPEF and Liberty by corner, SDC by mode, LEF abstract
include scripts/views.mk

# the integration notes' tables of both levels, from the builds as they stand and never building anything,
# outside ci and signoff: make integration-tables RUN=NAME COMMIT=HASH, with RUN_spc or RUN_spc8 (and
# COMMIT_spc or COMMIT_spc8) where a level's run differs
.PHONY: integration-tables integration-tables-level

integration-tables:
	@$(foreach level,$(LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) integration-tables-level \
	  RUN=$(or $(RUN_$(level)),$(RUN)) COMMIT=$(or $(COMMIT_$(level)),$(COMMIT)) &&) true

integration-tables-level:
	python3 scripts/integration_tables.py --level $(LEVEL) --run "$(RUN)" --commit "$(COMMIT)" --build $(BUILD) \
	  --def $(FINAL_DEF) --signoff $(SIGNOFF_FULL) --out doc/integration_tables_$(LEVEL).rst

# the sign-off run's four surviving mutants, each proved against the original RTL in a miter
# (tests/proofs, run record Mutant proofs); outside ci and signoff
PROOFS := build/proofs
PROOF_INPUTS := $(RTL) tb/models/sg13g2_slgcp_1.sv $(wildcard tests/proofs/*)

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(STAMPS)/mutant-proofs

$(STAMPS)/mutant-proofs: FORCE
	$(call stage,tests/proofs/run.sh proof $(PROOFS) $(THREADS),$(PROOF_INPUTS),$(PROOFS)/proof.txt)

# each miter on a planted fault or without the assumption that its proof rests on, which must fail
mutant-proofs-bad: $(STAMPS)/mutant-proofs-bad

$(STAMPS)/mutant-proofs-bad: FORCE
	$(call stage,tests/proofs/run.sh bad $(PROOFS) $(THREADS),$(PROOF_INPUTS),$(PROOFS)/bad.txt)
