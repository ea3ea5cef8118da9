# netlist simulations in poppy, included by the Makefile after its stage definition
NETSIM_NETLIST ?= $(GRT_NETLIST)
# the stage that writes the netlist; empty to take the netlist as it is
NETSIM_AFTER ?= $(STAMPS)/equiv-flow
NETSIM_DIR ?= $(BUILD)/netsim
NETSIM_THREADS ?= $(THREADS)
# the flow's chain report, such as $(FLOW_LOGS)/3_1_place_gp_skip_io.log, to check the traced lengths against
NETSIM_CHAIN_LOG ?=
NETSIM = NETSIM_THREADS=$(NETSIM_THREADS) tools/netsim_run.sh
NETSIM_INPUTS := $(NETSIM_NETLIST) design.json tools/netsim.mk tools/netsim_run.sh \
	tb/spc_jtag_driver.sv tb/spc_ring_driver.sv

.PHONY: scan-shift xcheck svf-replay svf-chain svf-chain-rtl netsim

netsim: scan-shift xcheck svf-replay svf-chain svf-chain-rtl

scan-shift: $(STAMPS)/scan-shift

$(STAMPS)/scan-shift: $(NETSIM_AFTER) FORCE
	$(call stage,NETSIM_CHAIN_LOG=$(NETSIM_CHAIN_LOG) $(NETSIM) scan-shift $(NETSIM_NETLIST) $(NETSIM_DIR)/scan_shift, \
	  $(NETSIM_INPUTS) $(NETSIM_CHAIN_LOG) tests/netlist/scan_shift_tb.sv tests/netlist/scan_chains.py,$(NETSIM_DIR)/scan_shift/result.txt)

xcheck: $(STAMPS)/xcheck

$(STAMPS)/xcheck: $(NETSIM_AFTER) FORCE
	$(call stage,$(NETSIM) xcheck $(NETSIM_NETLIST) $(NETSIM_DIR)/xcheck, \
	  $(NETSIM_INPUTS) tests/netlist/xcheck_tb.sv,$(NETSIM_DIR)/xcheck/result.txt)

svf-replay: $(STAMPS)/svf-replay

$(STAMPS)/svf-replay: $(NETSIM_AFTER) FORCE
	$(call stage,$(NETSIM) svf-replay $(NETSIM_NETLIST) $(NETSIM_DIR)/svf_replay, \
	  $(NETSIM_INPUTS) tests/netlist/svf_replay_tb.sv tests/netlist/stuck_sram.sh tests/cases/mbist.svf, \
	  $(NETSIM_DIR)/svf_replay/result.txt)

# the BIST sequence through three blocks in one chain
SVF_CHAIN_INPUTS := tb/spc_jtag_driver.sv tb/spc_ring_driver.sv tests/netlist/svf_replay_tb.sv \
	tests/netlist/stuck_sram.sh tests/netlist/svf_offsets.py tests/cases/mbist_chain3.svf design.json \
	tools/netsim.mk tools/netsim_run.sh

svf-chain: $(STAMPS)/svf-chain

$(STAMPS)/svf-chain: $(NETSIM_AFTER) FORCE
	$(call stage,$(NETSIM) svf-chain $(NETSIM_NETLIST) $(NETSIM_DIR)/svf_chain, \
	  $(NETSIM_NETLIST) $(SVF_CHAIN_INPUTS),$(NETSIM_DIR)/svf_chain/result.txt)

# the same replay on the rtl, which needs no layout
svf-chain-rtl: $(STAMPS)/svf-chain-rtl

$(STAMPS)/svf-chain-rtl: FORCE
	$(call stage,$(NETSIM) svf-chain rtl $(NETSIM_DIR)/svf_chain_rtl, \
	  $(RTL) $(SVF_CHAIN_INPUTS),$(NETSIM_DIR)/svf_chain_rtl/result.txt)
