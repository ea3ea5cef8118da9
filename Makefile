THREADS ?= 4
export FLOW_THREADS = $(THREADS)
comma := ,

include tools/synth.mk
include tools/flow.mk

# sources as design.json lists them
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL := $(call design,["files"])
BENCH := $(call design,["bench"]["files"]) $(call design,["bench"]["data"])
SDC := $(wildcard constraints/*.sdc)
PENDING := $(wildcard tb/pending signoff/pending)
SIGNOFF_CONFIG := signoff/spc.toml signoff/spc.limits.toml design.json $(PENDING)

FLOW_INPUTS := $(FLOW_NETLIST) $(SDC) $(wildcard flow/*) tools/flow.mk $(wildcard tools/flow_*)
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
GRT_NETLIST := build/equiv/grt_netlist/spc.v

STAMPS := build/stamps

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

.PHONY: all bench synth equiv equiv-flow layout early check-floorplan ci signoff clean FORCE

all: ci

# function
# the kit's SRAM model with a cell that a run can stick (+stuck_macro), named as the macro's model in signoff/spc.toml
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL := build/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_MODEL_INPUTS := tb/models/stuck_cell_sram.sh $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: sram-model
sram-model: $(STAMPS)/sram-model

$(STAMPS)/sram-model: FORCE
	$(call stage,bash $(SRAM_MODEL_INPUTS) $(SRAM_MODEL),$(SRAM_MODEL_INPUTS),$(SRAM_MODEL))

bench: $(STAMPS)/bench

$(STAMPS)/bench: $(STAMPS)/sram-model FORCE
	$(call stage,signoff run signoff/spc.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(THREADS) --out build/signoff_bench, \
	  $(SIGNOFF_CONFIG) $(SRAM_MODEL) $(RTL) $(BENCH),build/signoff_bench/report.json)

# The bench at another lane count, on copies of the package, the design's file list and the
# configuration. The goals are left out, because the copy has no layout to give the die area.
# The bench must print the copy's lane count, else a copy missed its edit.
BENCH_LANES ?= 8
LANES_DIR := build/lanes$(BENCH_LANES)
LANES_OUT := build/signoff_lanes$(BENCH_LANES)

.PHONY: bench-lanes

bench-lanes: $(STAMPS)/bench-lanes$(BENCH_LANES)

$(STAMPS)/bench-lanes$(BENCH_LANES): $(STAMPS)/sram-model FORCE
	$(call stage,mkdir -p $(LANES_DIR) \
	  && sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(BENCH_LANES);/' rtl/spc_pkg.sv \
	    > $(LANES_DIR)/spc_pkg.sv \
	  && sed 's|"rtl/spc_pkg.sv"|"$(LANES_DIR)/spc_pkg.sv"|' design.json > $(LANES_DIR)/design.json \
	  && sed 's|^design = "design.json"|design = "$(LANES_DIR)/design.json"|' signoff/spc.toml \
	    > $(LANES_DIR)/spc.toml \
	  && { grep -q 'localparam int LANES = $(BENCH_LANES);' $(LANES_DIR)/spc_pkg.sv \
	    && grep -q '"$(LANES_DIR)/spc_pkg.sv"' $(LANES_DIR)/design.json \
	    && grep -q '^design = "$(LANES_DIR)/design.json"' $(LANES_DIR)/spc.toml \
	    || { echo "bench-lanes: a copy in $(LANES_DIR) did not take its edit"; false; }; } \
	  && signoff run $(LANES_DIR)/spc.toml --only lock$(comma)design$(comma)bench -j $(THREADS) --out $(LANES_OUT) \
	  && python3 -c 'import json; import sys; \
	    lanes = json.load(open("$(LANES_OUT)/report.json"))["figures"].get("bench_lanes"); \
	    sys.exit(0 if lanes == $(BENCH_LANES) else "bench-lanes: the bench printed lanes " + str(lanes))', \
	  $(SIGNOFF_CONFIG) $(SRAM_MODEL) $(RTL) $(BENCH),$(LANES_OUT)/report.json)

# synthesis
synth: $(STAMPS)/synth

$(STAMPS)/synth: FORCE
	$(call stage,mkdir -p build/synth && $(SYNTHESIZE) build/synth $(THREADS) $(RTL) > build/synth/synth.log 2>&1 \
	  || { tail -n 20 build/synth/synth.log; false; }, \
	  design.json $(RTL) $(SDC) tools/synth.tcl tools/synth.mk,build/synth/spc.v)

equiv: $(STAMPS)/equiv

$(STAMPS)/equiv: $(STAMPS)/synth FORCE
	$(call stage,$(EQUIVALENCE) synth build/synth/spc.v build/synth/stages 0 $(THREADS) $(RTL), \
	  build/synth/spc.v design.json $(RTL) tools/equiv.sh,build/equiv/synth/report.json)

# layout: a change of any input starts the flow afresh
layout: $(STAMPS)/layout

$(STAMPS)/layout: $(STAMPS)/synth FORCE
	$(call stage,$(MAKE) --no-print-directory flow-clean,$(FLOW_INPUTS),$(FLOW_WORK))

$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMPS)/layout

# scan is in the layout, so its netlist is checked with scan_en held low and the scan outputs set aside
equiv-flow: $(STAMPS)/equiv-flow

$(STAMPS)/equiv-flow: grt FORCE
	$(call stage,mkdir -p $(dir $(GRT_NETLIST)) \
	  && LAYOUT_ODB=$(GRT_ODB) LAYOUT_NETLIST=$(GRT_NETLIST) $(LAYOUT_NETLIST) > build/equiv/grt_netlist.log 2>&1 \
	  && $(EQUIVALENCE) grt $(GRT_NETLIST) build/synth/stages 1 $(THREADS) $(RTL), \
	  $(GRT_ODB) build/synth/stages/ladder.txt design.json $(RTL) tools/equiv.sh tools/netlist.tcl,build/equiv/grt/report.json)

# constraints and taps on the placed design
early: $(STAMPS)/early

$(STAMPS)/early: place $(STAMPS)/sram-model FORCE
	$(call stage,signoff run signoff/spc.toml --early $(PLACED_DEF) -j $(THREADS) --out build/signoff_early, \
	  $(PLACED_DEF) $(SIGNOFF_CONFIG) $(SDC),build/signoff_early/report.json)

check-floorplan: place
	$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(PLACED_DEF)

ci: bench bench-lanes equiv grt equiv-flow early check-floorplan netsim

# sign-off: the routed layout to GDS, the whole sign-off run, the netlist simulations on the final
# netlist, and the project's own checks of what the sign-off command does not measure. The steps
# go on after a failure (make -k), and the target fails if any of them fails.
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST := build/owncheck/final_netlist/spc.v
SIGNOFF_FULL := build/signoff_full
OWN := build/owncheck
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# corners as NAME:CELL_CORNER:MACRO_CORNER, modes as NAME:SDC
CLOCK_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C typ:typ_1p20V_25C:typ_1p20V_25C
CLOCK_MODES := func:constraints/spc_func.sdc shift:constraints/spc_shift.sdc bist:constraints/spc_bist.sdc

.PHONY: signoff-steps final-layout signoff-full equiv-final final-netsim clock-tree clock-trunk supply-em bist-power routed-floorplan \
	bad-inputs

signoff:
	$(MAKE) --no-print-directory -k signoff-steps

signoff-steps: bench-lanes final-layout signoff-full equiv-final final-netsim clock-tree clock-trunk supply-em bist-power routed-floorplan views views-timing bad-inputs

final-layout: $(STAMPS)/layout
	$(MAKE) --no-print-directory final

signoff-full: $(STAMPS)/signoff-full

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
$(STAMPS)/signoff-full: final-layout $(STAMPS)/sram-model FORCE
	$(call stage,signoff run signoff/spc.toml -j $(THREADS) --out $(SIGNOFF_FULL) $(SIGNOFF_ARGS), \
	  $(FINAL_DEF) $(FINAL_GDS) build/synth/spc.v $(SIGNOFF_CONFIG) $(SRAM_MODEL) $(SDC) $(RTL) $(BENCH),$(SIGNOFF_FULL)/report.json)

$(STAMPS)/final-netlist: final-layout FORCE
	$(call stage,mkdir -p $(dir $(FINAL_NETLIST)) \
	  && LAYOUT_ODB=$(FINAL_ODB) LAYOUT_NETLIST=$(FINAL_NETLIST) $(LAYOUT_NETLIST) > $(OWN)/final_netlist.log 2>&1, \
	  $(FINAL_ODB) tools/netlist.tcl,$(FINAL_NETLIST))

# the routed netlist against the rtl, as equiv-flow does for the global-route netlist
equiv-final: $(STAMPS)/equiv-final

$(STAMPS)/equiv-final: $(STAMPS)/final-netlist $(STAMPS)/synth FORCE
	$(call stage,$(EQUIVALENCE) final $(FINAL_NETLIST) build/synth/stages 1 $(THREADS) $(RTL), \
	  $(FINAL_NETLIST) build/synth/stages/ladder.txt design.json $(RTL) tools/equiv.sh,build/equiv/final/report.json)

# the netlist simulations keep their own stamps, apart from those of the global-route netlist
final-netsim: $(STAMPS)/final-netlist
	$(MAKE) --no-print-directory netsim STAMPS=$(OWN)/stamps NETSIM_NETLIST=$(FINAL_NETLIST) NETSIM_AFTER= \
	  NETSIM_DIR=$(OWN)/netsim

# insertion and skew at every corner and mode, on the sign-off run's extraction, else the flow's
clock-tree: $(STAMPS)/clock-tree

$(STAMPS)/clock-tree: final-layout FORCE
	$(call stage,CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_MODES="$(CLOCK_MODES)" CLOCK_JOBS=$(THREADS) \
	  CLOCK_SPEF_DIR=$(SIGNOFF_FULL)/parasitics CLOCK_FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  scripts/clock_tree_run.sh $(FINAL_DEF) $(OWN)/clock_tree, \
	  $(FINAL_DEF) $(SDC) $(SIGNOFF_FULL)/report.json $(PENDING) scripts/clock_tree_run.sh scripts/clock_tree_check.tcl, \
	  $(OWN)/clock_tree/clock_tree.tsv)

clock-trunk: $(STAMPS)/clock-trunk

$(STAMPS)/clock-trunk: final-layout FORCE
	$(call stage,TRUNK_DEF=$(FINAL_DEF) TRUNK_LEFS="$(FLOW_LEFS)" TRUNK_PENDING=signoff/pending \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/clock_trunk_check.tcl, \
	  $(FINAL_DEF) $(PENDING) scripts/clock_trunk_check.tcl,$(FINAL_DEF))

# current density of the grid, from the sign-off run's IR solution
supply-em: $(STAMPS)/supply-em

$(STAMPS)/supply-em: FORCE
	$(call stage,mkdir -p $(OWN) && python3 scripts/supply_em.py --def $(SIGNOFF_FULL)/layout/final.def \
	  --layout $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --cell-lef $(CELL_LEFS) --ir $(SIGNOFF_FULL)/ir --report $(SIGNOFF_FULL)/report.json --out $(OWN)/supply_em.tsv, \
	  $(FINAL_DEF) $(SIGNOFF_FULL)/report.json $(SIGNOFF_FULL)/ir/VDD.current.csv $(SIGNOFF_FULL)/ir/VSS.current.csv \
	  $(PENDING) scripts/supply_em.py,$(OWN)/supply_em.tsv)

# design review R10: the BIST run's March test against the peak workload
bist-power: $(STAMPS)/bist-power

$(STAMPS)/bist-power: $(STAMPS)/sram-model FORCE
	$(call stage,python3 scripts/bist_power.py --config signoff/spc.toml --peak-report $(SIGNOFF_FULL)/report.json \
	  --out $(OWN)/bist_power --threads $(THREADS), \
	  $(SIGNOFF_FULL)/report.json $(SIGNOFF_CONFIG) $(SRAM_MODEL) $(PENDING) scripts/bist_power.py, \
	  $(OWN)/bist_power/run/report.json)

# utilization and outline on the routed layout
routed-floorplan: $(STAMPS)/routed-floorplan

$(STAMPS)/routed-floorplan: final-layout FORCE
	$(call stage,$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(FINAL_DEF), \
	  $(FINAL_DEF) $(FLOW_CONFIG) $(PENDING) scripts/floorplan_check.tcl,$(FINAL_DEF))

# every own check above, run once on a broken copy of its input, must fail on that fault
bad-inputs: $(STAMPS)/bad-inputs

$(STAMPS)/bad-inputs: $(STAMPS)/final-netlist $(STAMPS)/signoff-full FORCE
	$(call stage,FLOW_LEFS="$(FLOW_LEFS)" EM_LEFS="$(TECH_LEF) $(CELL_LEFS)" python3 scripts/bad_inputs.py \
	  --def $(FINAL_DEF) --spef $(FLOW_RESULTS)/6_final.spef --netlist $(FINAL_NETLIST) --signoff $(SIGNOFF_FULL) \
	  --out $(OWN)/bad_inputs --jobs 4 --threads $$(( $(THREADS) / 4 > 0 ? $(THREADS) / 4 : 1 )), \
	  $(FINAL_DEF) $(FLOW_RESULTS)/6_final.spef $(FINAL_NETLIST) $(SIGNOFF_FULL)/report.json \
	  $(SIGNOFF_FULL)/ir/VDD.current.csv $(SIGNOFF_FULL)/ir/VSS.current.csv $(SIGNOFF_CONFIG) $(SDC) $(PENDING) \
	  $(FLOW_CONFIG) scripts/bad_inputs.py scripts/floorplan_check.tcl scripts/clock_tree_run.sh \
	  scripts/clock_tree_check.tcl scripts/clock_trunk_check.tcl scripts/supply_em.py scripts/bist_power.py \
	  design.json tools/netsim_run.sh tb/spc_jtag_driver.sv tb/spc_ring_driver.sv tests/netlist/scan_shift_tb.sv \
	  tests/netlist/scan_chains.py tests/netlist/xcheck_tb.sv, \
	  $(OWN)/bad_inputs/summary.txt)

clean:
	rm -rf $(STAMPS) build/synth build/equiv build/signoff_bench build/signoff_early build/signoff_full build/owncheck build/netsim
	rm -rf build/lanes* build/signoff_lanes*
	$(MAKE) --no-print-directory flow-clean

# netlist simulations: scan shift, unknowns after reset, BIST replay
include tools/netsim.mk

# the README's picture of the routed design with its wires, reduced to a small palette image
readme-picture: final-layout
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(FINAL_DEF) PICTURE_WIRES=1 PICTURE_PNG=build/layout_full.png
	convert build/layout_full.png -resize 640x -colors 32 PNG8:doc/layout.png

# hand-off views: GDS, netlist, SPEF and Liberty by corner, SDC by mode, LEF abstract
include scripts/views.mk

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
