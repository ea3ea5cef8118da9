# synthesis and equivalence commands for the Makefile
SYNTHESIZE = gatesyn tools/synth.tcl
EQUIVALENCE = tools/equiv.sh

# gate netlist of a layout database, for the equivalence check
LAYOUT_NETLIST = laypnr -exit -no_init -threads $(THREADS) tools/netlist.tcl
