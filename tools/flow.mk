TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# layout
export OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# synthesis
SYNTH_RUN = gatesyn $(TOOLS_DIR)/synth.tcl
REFERENCE_RUN = gatesyn ref

# equivalence
EQUIV_RUN = $(TOOLS_DIR)/eqcheck.sh
# two RTL versions under one wrapper, compared from reset
REMOVAL_RUN = $(TOOLS_DIR)/removal.sh

# Messages of the timer for a constraint that matches nothing: an object not
# found, or a command left with an empty list.
UNMATCHED_CONSTRAINT_CODES = STA-0349 STA-0350 STA-0351 STA-0363 STA-0366 STA-0471 STA-0473

# simulation of a netlist with the kit's cell models, timing checks off:
# bench, include folder, top module, netlist and models
netlist_sim = poppy sim -nospecify +incdir+$(2) --top $(3) $(1) $(4)

# simulator for the testbench's four-state runs
BENCH_SIM = poppy sim --top xhci_ccm_tb --seed 1 --threads 1 --build-threads 1
