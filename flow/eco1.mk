# Release 1.1: the patches of eco/ applied to a copy of the 1.0 sources, and a
# functional ECO on the routed 1.0 database. The 1.0 sources, constraints and
# flow stay as they are, so that the targets above still build release 1.0.
ECO1_HOME = $(PROJECT_DIR)/build/eco1
ECO1_SOURCE = $(ECO1_HOME)/src
ECO1_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO1_TREES = rtl tb model tests design.json
ECO1_TREE_FILES = $(shell cd $(PROJECT_DIR) && find $(ECO1_TREES) -type f | sort)

$(eval $(call stage_stamp,eco1_source,$(ECO1_TREE_FILES) $(ECO1_PATCHES),))

$(ECO1_SOURCE)/applied: $(STAMPS)/eco1_source.sha
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cd $(PROJECT_DIR) && cp -r --parents $(ECO1_TREE_FILES) $(ECO1_SOURCE)
	: > $@.part
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	  sha256sum $$patch | sed 's|$(PROJECT_DIR)/||' >> $@.part; \
	done
	mv $@.part $@

eco1-source: $(ECO1_SOURCE)/applied

# synthesis of the patched RTL, with the settings of release 1.0
ECO1_VERILOG_FILES = $(ECO1_SOURCE)/rtl/ccm_pkg.sv $(sort $(filter-out %/ccm_pkg.sv,$(patsubst $(PROJECT_DIR)/%,$(ECO1_SOURCE)/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))))
ECO1_SYNTH_BUILD = $(ECO1_HOME)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_BUILD)/$(DESIGN_NAME).v

$(ECO1_VERILOG_FILES): $(ECO1_SOURCE)/applied ;

$(eval $(call stage_stamp,eco1_synth,$(ECO1_VERILOG_FILES) $(SDC_FILES) tools/synth.tcl $(SLOW_LIB_FILES),SYNTH_DONT_USE))

$(ECO1_SYNTH_NETLIST): $(STAMPS)/eco1_synth.sha
	rm -rf $(ECO1_SYNTH_BUILD) && mkdir -p $(ECO1_SYNTH_BUILD)
	SYNTH_DIR=$(ECO1_SYNTH_BUILD) SYNTH_NETLIST=$@ SDC_FILE=$(FLOW_SDC) SDC_READ_DIR=$(SDC_READ_DIR) \
	  SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(ECO1_VERILOG_FILES)" \
	  TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(SYNTH_RUN) > $(ECO1_SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_BUILD)/synth.log; exit 1; }

eco1-synth: $(ECO1_SYNTH_NETLIST)

.PHONY: eco1-source eco1-synth

# registers whose next state the patches change: the 1.0 netlist against the
# patched RTL, whose failing points are those registers
ECO1_CHANGES = $(ECO1_HOME)/changes
$(ECO1_CHANGES)/registers.txt: $(ECO1_SOURCE)/applied $(SYNTH_NETLIST_FILES)
	DESIGN_NAME=$(DESIGN_NAME) VERILOG_FILES="$(ECO1_VERILOG_FILES)" EQUIV_LIB_FILES="$(SLOW_LIB_FILES)" \
	  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
	  $(EQUIV_RUN) $(ECO1_CHANGES)/equivalence $(SYNTH_NETLIST_FILES) $(SYNTH_BUILD)/stages || true

# fan-in cones of the changed registers in the patched netlist
ECO1_CONES = $(ECO1_HOME)/cones.tcl
$(eval $(call stage_stamp,eco1_cones,$(ECO1_SYNTH_NETLIST) eco/registers.txt flow/eco1_cones.tcl,))

$(ECO1_CONES): $(STAMPS)/eco1_cones.sha
	TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  ECO_NETLIST=$(ECO1_SYNTH_NETLIST) ECO_REGISTERS=eco/registers.txt ECO_CONES=$@.new \
	  $(LAYOUT_RUN) flow/eco1_cones.tcl > $(ECO1_HOME)/cones.log 2>&1 || { tail -5 $(ECO1_HOME)/cones.log; exit 1; }
	mv $@.new $@
	grep '^eco1:' $(ECO1_HOME)/cones.log

# the patch on the routed 1.0 database, then a timing round of the flow's own
# ECO stage on the result
ECO1_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/eco1
ECO1_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/eco1
ECO1_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/eco1
ECO1_WORK = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/eco1/work
$(eval $(call stage_stamp,eco1_patch,$(RESULTS)/6_final.odb $(ECO1_CONES) flow/eco1.tcl flow/fastroute.tcl,FILL_CELLS))

$(ECO1_RESULTS)/eco1_patch.odb: $(STAMPS)/eco1_patch.sha
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_WORK)
	$(ORFS) $(addprefix print-,$(ECO_PLATFORM_SETTINGS)) \
	  | sed -n "s/^\([A-Z_]*\): \(.*\)/export \1='\2'/p" > $(ECO1_WORK)/platform.sh
	test $$(grep -c '^export' $(ECO1_WORK)/platform.sh) -eq $(words $(ECO_PLATFORM_SETTINGS))
	. $(ECO1_WORK)/platform.sh && \
	  ECO_INPUT=$(RESULTS)/6_final.odb ECO_CONES=$(ECO1_CONES) ECO_OUTPUT=$@.new ECO_RECORD=$(ECO1_REPORTS)/eco1_patch.txt \
	  ECO_WORK=$(ECO1_WORK) $(LAYOUT_RUN) flow/eco1.tcl > $(ECO1_LOGS)/eco1_patch.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/eco1_patch.log; exit 1; }
	mv $@.new $@
	sed -n '/^$$/q;p' $(ECO1_REPORTS)/eco1_patch.txt

eco1-patch: $(ECO1_RESULTS)/eco1_patch.odb

.PHONY: eco1-patch

# timing round on the patched database, as the flow's own ECO stage runs it.
# It repairs only what misses: at the flow's margins it would take every 1.0
# path inside them (about 440 hold buffers), which the patch does not need.
ECO1_SETUP_MARGIN = 0
ECO1_HOLD_MARGIN = 0
ECO1_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/xhci_ccm_eco1/parasitics
$(eval $(call stage_stamp,eco1_timing,$(ECO1_RESULTS)/eco1_patch.odb $(SDC_FILES) flow/eco.tcl flow/fastroute.tcl,$(ECO_SETTINGS) ECO1_SPEF_DIR ECO1_SETUP_MARGIN ECO1_HOLD_MARGIN))

$(ECO1_RESULTS)/6_1_fill.odb: $(STAMPS)/eco1_timing.sha
	. $(ECO1_WORK)/platform.sh && \
	  ECO_INPUT=$(ECO1_RESULTS)/eco1_patch.odb ECO_OUTPUT=$@.new ECO_RECORD=$(ECO1_REPORTS)/eco1_timing.txt \
	  ECO_WORK=$(ECO1_WORK) ECO_SPEF_DIR=$(ECO1_SPEF_DIR) \
	  SETUP_SLACK_MARGIN=$(ECO1_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO1_HOLD_MARGIN) \
	  $(LAYOUT_RUN) flow/eco.tcl > $(ECO1_LOGS)/eco1_timing.log 2>&1 || { tail -20 $(ECO1_LOGS)/eco1_timing.log; exit 1; }
	mv $@.new $@ && touch $@
	sed -n '/^$$/q;p' $(ECO1_REPORTS)/eco1_timing.txt

# final database, DEF, netlist, parasitics and GDS of release 1.1
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1
$(eval $(call stage_stamp,eco1_final,$(ECO1_RESULTS)/6_1_fill.odb $(RESULTS)/5_route.sdc,ADDITIONAL_GDS))

$(ECO1_RESULTS)/6_final.gds: $(STAMPS)/eco1_final.sha
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	rm -f $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.*
	$(ECO1_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO1_ORFS) do-gds

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.gds ;

eco1: $(ECO1_RESULTS)/6_final.gds

.PHONY: eco1

# equivalence of the ECO netlist with the patched RTL, in functional mode
eco1-equivalence: $(ECO1_RESULTS)/6_final.v
	DESIGN_NAME=$(DESIGN_NAME) VERILOG_FILES="$(ECO1_VERILOG_FILES)" EQUIV_LIB_FILES="$(SLOW_LIB_FILES)" \
	  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
	  $(EQUIV_RUN) $(ECO1_HOME)/equivalence $< $(ECO1_SYNTH_BUILD)/stages

.PHONY: eco1-equivalence

# the frozen table of the 1.1 sign-off, written from the patch's record
eco1-frozen: $(ECO1_RESULTS)/eco1_patch.odb
	python3 scripts/eco_frozen.py --record $(ECO1_REPORTS)/eco1_patch.txt \
	  --start build/flow/results/$(PLATFORM)/$(DESIGN_NAME)/base/6_final.def --out signoff/xhci_ccm_eco1.frozen.toml

.PHONY: eco1-frozen

# hand-off views of release 1.1. The abstract must equal the committed one of
# 1.0, since any difference moves a pin at the chip.
ECO1_HANDOFF = $(PROJECT_DIR)/build/handoff/eco1
ECO1_HANDOFF_COMMITTED = $(PROJECT_DIR)/handoff/1.1

eco1-handoff: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO1_HANDOFF) HANDOFF_RESULTS=$(ECO1_RESULTS) \
	  HANDOFF_CONFIG=signoff/xhci_ccm_eco1.toml HANDOFF_DESIGN=$(RESULTS)/1_synth.json
	@if cmp -s $(ECO1_HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF_COMMITTED)/$(DESIGN_NAME).lef; then \
	  echo "abstract of 1.1: equal to 1.0's"; \
	else \
	  diff $(HANDOFF_COMMITTED)/$(DESIGN_NAME).lef $(ECO1_HANDOFF)/$(DESIGN_NAME).lef | head -20; \
	  echo "abstract of 1.1: FAIL, differs from 1.0's"; exit 1; \
	fi

eco1-handoff-commit: eco1-handoff
	mkdir -p $(ECO1_HANDOFF_COMMITTED)
	cp $(foreach m,$(HANDOFF_MODELS),$(ECO1_HANDOFF)/$(DESIGN_NAME)_$(m).lib) $(ECO1_HANDOFF_COMMITTED)/

.PHONY: eco1-handoff eco1-handoff-commit

# the project's own checks on the ECO's layout and netlist; the overflow check
# reads the incremental global route of the patch
ECO1_CHECKS = $(ECO1_HOME)/checks
eco1-own-checks: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory own-checks CHECK_RESULTS=$(ECO1_RESULTS) CHECKS=$(ECO1_CHECKS) \
	  CONGESTION_REPORT=$(ECO1_WORK)/eco1_congestion.rpt CONGESTION_LOG=$(ECO1_LOGS)/eco1_patch.log \
	  CONGESTION_DEF=$(ECO1_RESULTS)/6_final.def CONGESTION_INPUTS=$(ECO1_RESULTS)/6_final.def \
	  CONGESTION_MAP=$(ECO1_CHECKS)/congestion.png

.PHONY: eco1-own-checks

# The 1.1 bench on the 1.0 RTL: every patch but the RTL fix, whose reason is
# the failure of this run.
ECO1_FIX_PATCHES = eco/01-configure-endpoint-readd.patch
ECO1_BENCH_10 = $(ECO1_HOME)/bench_on_1.0

eco1-bench-on-1.0:
	rm -rf $(ECO1_BENCH_10) && mkdir -p $(ECO1_BENCH_10)
	cd $(PROJECT_DIR) && cp -r --parents $(ECO1_TREE_FILES) $(ECO1_BENCH_10)
	for patch in $(filter-out $(addprefix $(PROJECT_DIR)/,$(ECO1_FIX_PATCHES)),$(ECO1_PATCHES)); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_BENCH_10) < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -C $(ECO1_BENCH_10) -f tb/bench.mk BENCH_DIR=build BENCH_RUNS=bandwidth bench-verilator \
	  > $(ECO1_BENCH_10)/bandwidth.log 2>&1; \
	  grep -h 'BENCH FAIL' $(ECO1_BENCH_10)/build/logs/bandwidth.log | head -12; \
	  grep -q 'case "fill to budget"' $(ECO1_BENCH_10)/build/logs/bandwidth.log \
	    || { echo "the 1.1 bandwidth case passes on the 1.0 RTL"; exit 1; }

.PHONY: eco1-bench-on-1.0

# worst paths of 1.0 and 1.1 at both corners in functional mode, with the
# parasitics of each sign-off run (PATHS_SPEF_10 and PATHS_SPEF_11 name their
# folders)
PATHS_SPEF_10 ?= build/signoff/xhci_ccm/parasitics
PATHS_SPEF_11 ?= build/signoff/xhci_ccm_eco1/parasitics
ECO1_PATHS = $(ECO1_HOME)/paths
eco1-paths:
	mkdir -p $(ECO1_PATHS)
	for release in 1.0 1.1; do \
	  db=$$([ $$release = 1.0 ] && echo $(RESULTS) || echo $(ECO1_RESULTS))/6_final.odb; \
	  spef=$$([ $$release = 1.0 ] && echo $(PATHS_SPEF_10) || echo $(PATHS_SPEF_11)); \
	  for corner in slow fast; do \
	    libs="$$([ $$corner = slow ] && echo '$(SLOW_LIB_FILES)' || echo '$(FAST_LIB_FILES)')"; \
	    delay=$$([ $$corner = slow ] && echo max || echo min); \
	    REPORT_LIB_FILES="$$libs" DESIGN_DB=$$db DESIGN_SPEF=$$(ls $$spef/$${corner}_*.spef) \
	      DESIGN_SDC=constraints/$(DESIGN_NAME)_func.sdc REPORT_PATH_DELAY=$$delay REPORT_REGISTERS='u_seq/drop_mask*' \
	      $(LAYOUT_RUN) flow/eco1_paths.tcl > $(ECO1_PATHS)/$$release.$$corner.rpt 2>&1 || exit 1; \
	    printf '%s %s: ' $$release $$corner; grep -h '^worst slack' $(ECO1_PATHS)/$$release.$$corner.rpt; \
	  done; \
	done

.PHONY: eco1-paths

# layers and areas that the ECO changed, from the final DEF of each release
eco1-changes: $(ECO1_RESULTS)/6_final.gds
	python3 scripts/eco_changes.py --before $(RESULTS)/6_final.def --after $(ECO1_RESULTS)/6_final.def \
	  --lef $(LAYOUT_LEFS) --out $(ECO1_HOME)/changes.txt

.PHONY: eco1-changes

# the committed timing models of 1.1 against those of 1.0
eco1-model-diff:
	for model in $(HANDOFF_MODELS); do \
	  echo "== $$model"; python3 scripts/liberty_diff.py $(HANDOFF_COMMITTED)/$(DESIGN_NAME)_$$model.lib \
	    $(ECO1_HANDOFF_COMMITTED)/$(DESIGN_NAME)_$$model.lib || exit 1; \
	done

.PHONY: eco1-model-diff
