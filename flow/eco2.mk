# Release 1.3: the patches of eco/ applied to a copy of the 1.2 sources, and a
# metal-only ECO on the routed 1.2 database. The 1.2 sources, constraints and
# flow stay as they are, so that the targets above still build release 1.2.
ECO2_HOME = $(PROJECT_DIR)/build/eco2
ECO2_SOURCE = $(ECO2_HOME)/src
ECO2_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO2_TREES = rtl tb model tests formal design.json
ECO2_TREE_FILES = $(shell cd $(PROJECT_DIR) && find $(ECO2_TREES) -type f -not -name '*.pyc' | sort)

$(eval $(call stage_stamp,eco2_source,$(ECO2_TREE_FILES) $(ECO2_PATCHES),))

$(ECO2_SOURCE)/applied: $(STAMPS)/eco2_source.sha
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cd $(PROJECT_DIR) && cp -r --parents $(ECO2_TREE_FILES) $(ECO2_SOURCE)
	: > $@.part
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch || exit 1; \
	  sha256sum $$patch | sed 's|$(PROJECT_DIR)/||' >> $@.part; \
	done
	mv $@.part $@

eco2-source: $(ECO2_SOURCE)/applied

# The testbench and the protocol models run inside the patched copy, so that they read
# its own cases, model and model files.
eco2-bench-verilator eco2-bench-sim: eco2-%: $(ECO2_SOURCE)/applied
	$(MAKE) -C $(ECO2_SOURCE) -f $(PROJECT_DIR)/tools/flow.mk -f $(PROJECT_DIR)/tb/bench.mk \
	  BENCH_DIR=$(ECO2_HOME)/bench $*

eco2-model eco2-model-counterexamples: eco2-%: $(ECO2_SOURCE)/applied
	$(MAKE) -C $(ECO2_SOURCE) -f formal/model.mk MODEL_BUILD=$(ECO2_HOME)/formal $*

# synthesis of the patched RTL, with the settings of release 1.2
ECO2_VERILOG_FILES = $(ECO2_SOURCE)/rtl/ccm_pkg.sv $(sort $(filter-out %/ccm_pkg.sv,$(patsubst $(PROJECT_DIR)/%,$(ECO2_SOURCE)/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))))
ECO2_SYNTH_BUILD = $(ECO2_HOME)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_BUILD)/$(DESIGN_NAME).v

$(ECO2_VERILOG_FILES): $(ECO2_SOURCE)/applied ;

$(eval $(call stage_stamp,eco2_synth,$(ECO2_VERILOG_FILES) $(SDC_FILES) tools/synth.tcl $(SLOW_LIB_FILES),SYNTH_DONT_USE))

$(ECO2_SYNTH_NETLIST): $(STAMPS)/eco2_synth.sha
	rm -rf $(ECO2_SYNTH_BUILD) && mkdir -p $(ECO2_SYNTH_BUILD)
	SYNTH_DIR=$(ECO2_SYNTH_BUILD) SYNTH_NETLIST=$@ SDC_FILE=$(FLOW_SDC) SDC_READ_DIR=$(SDC_READ_DIR) \
	  SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(ECO2_VERILOG_FILES)" \
	  TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(SYNTH_RUN) > $(ECO2_SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_BUILD)/synth.log; exit 1; }

eco2-synth: $(ECO2_SYNTH_NETLIST)

.PHONY: eco2-source eco2-synth
