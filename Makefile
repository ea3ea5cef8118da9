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
bench: $(STAMPS)/bench

$(STAMPS)/bench: FORCE
	$(call stage,signoff run signoff/spc.toml --only lock$(comma)design$(comma)bench$(comma)mutants -j $(THREADS) --out build/signoff_bench, \
	  $(SIGNOFF_CONFIG) $(RTL) $(BENCH),build/signoff_bench/report.json)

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

$(STAMPS)/early: place FORCE
	$(call stage,signoff run signoff/spc.toml --early $(PLACED_DEF) -j $(THREADS) --out build/signoff_early, \
	  $(PLACED_DEF) $(SIGNOFF_CONFIG) $(SDC),build/signoff_early/report.json)

check-floorplan: place
	$(MAKE) --no-print-directory floorplan-check CHECK_DEF=$(PLACED_DEF)

ci: bench equiv grt equiv-flow early check-floorplan netsim

signoff:
	signoff run signoff/spc.toml -j $(THREADS) --out build/signoff_full

clean:
	rm -rf $(STAMPS) build/synth build/equiv build/signoff_bench build/signoff_early build/signoff_full
	$(MAKE) --no-print-directory flow-clean

# netlist simulations: scan shift, unknowns after reset, BIST replay
include tools/netsim.mk

# the README's picture of the placed design, reduced to a small palette image
readme-picture: place
	$(MAKE) --no-print-directory picture PICTURE_PNG=build/layout_full.png
	convert build/layout_full.png -resize 640x -colors 32 PNG8:doc/layout.png
