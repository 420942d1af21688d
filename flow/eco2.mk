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

# the locked cases of release 1.2, unchanged, on the patched RTL
eco2-locked-cases: eco2-bench-verilator
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(ECO2_HOME)/bench/verilator/Vxhci_ccm_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) +cases=$(PROJECT_DIR)/tests/cases \
	    > $(ECO2_HOME)/bench/locked_$$run.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE' $(ECO2_HOME)/bench/locked_$$run.log | tail -1); \
	  printf '%-14s %s\n' $$run "$$last"; grep -h '^FIGURE' $(ECO2_HOME)/bench/locked_$$run.log; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# When the updates of the failed-command ordering steps land against the ownership
# of their key: the bench of the patched copy with a monitor bound into the cache,
# on the ownership run. The checker must then refuse the same run on the locked
# 1.2 cases, which lack the steps, and a copy of the log with the update in
# ownership moved outside it.
ECO2_OWN_WINDOW = $(ECO2_HOME)/own_window

eco2-own-window: $(ECO2_SOURCE)/applied eco/own_window.sv scripts/own_window_check.py
	$(MAKE) -C $(ECO2_SOURCE) -f $(PROJECT_DIR)/tools/flow.mk -f $(PROJECT_DIR)/tb/bench.mk \
	  BENCH_DIR=$(ECO2_OWN_WINDOW) BENCH_CELLS="tb/ccm_tb_cells.sv $(PROJECT_DIR)/eco/own_window.sv" \
	  $(ECO2_OWN_WINDOW)/verilator/Vxhci_ccm_tb
	cd $(ECO2_SOURCE) && $(ECO2_OWN_WINDOW)/verilator/Vxhci_ccm_tb +test=ownership +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO2_OWN_WINDOW)/ownership.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE' -e '^OWN-WINDOW' $(ECO2_OWN_WINDOW)/ownership.log | tail -1); \
	  echo "ownership: $$last"; [ "$$last" = "BENCH PASS" ]
	python3 scripts/own_window_check.py $(ECO2_OWN_WINDOW)/ownership.log
	@cd $(ECO2_SOURCE) && $(ECO2_OWN_WINDOW)/verilator/Vxhci_ccm_tb +test=ownership +period_ns=$(BENCH_PERIOD_NS) \
	  +cases=$(PROJECT_DIR)/tests/cases > $(ECO2_OWN_WINDOW)/ownership_locked.log 2>&1 || true
	@sed -E '/update key 043 covered 1 marker 00006661/s/covered 1/covered 0/' $(ECO2_OWN_WINDOW)/ownership.log \
	  > $(ECO2_OWN_WINDOW)/ownership_moved.log
	@for bad in ownership_locked ownership_moved; do \
	  if python3 scripts/own_window_check.py $(ECO2_OWN_WINDOW)/$$bad.log > $(ECO2_OWN_WINDOW)/$$bad.check 2>&1; then \
	    echo "FAIL the own window check passed a bad input: $$bad"; exit 1; fi; \
	  grep -h -m1 FAIL $(ECO2_OWN_WINDOW)/$$bad.check; done
	@echo "own window check refuses both bad inputs"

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

.PHONY: eco2-own-window eco2-locked-cases eco2-source eco2-synth eco2-bench-verilator eco2-bench-sim eco2-model eco2-model-counterexamples

# The metal-only ECO starts from the released 1.2 layout and from nothing
# else: the rebuilt final DEF must have the hash of the release.
ECO2_START_MD5 = f8d9a9241498a408d6e7f6593ec059a1
ECO2_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/eco2
ECO2_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/eco2
ECO2_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/eco2
ECO2_WORK = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/eco2/work

eco2-start: $(RESULTS)/6_final.def
	@test "$$(md5sum < $< | cut -d' ' -f1)" = "$(ECO2_START_MD5)" \
	  || { echo "eco2: $< is not the released 1.2 layout (md5 $(ECO2_START_MD5))"; exit 1; }
	@echo "eco2: start layout is release 1.2 (md5 $(ECO2_START_MD5))"

ECO2_TOP_LAYER = Metal3
$(eval $(call stage_stamp,eco2_patch,$(RESULTS)/6_final.odb flow/eco2.tcl flow/fastroute.tcl,OR_SEED ECO2_TOP_LAYER))

$(ECO2_RESULTS)/6_1_fill.odb: $(STAMPS)/eco2_patch.sha
	$(MAKE) --no-print-directory eco2-start
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_WORK)
	$(ORFS) $(addprefix print-,$(ECO_PLATFORM_SETTINGS)) \
	  | sed -n "s/^\([A-Z_]*\): \(.*\)/export \1='\2'/p" > $(ECO2_WORK)/platform.sh
	test $$(grep -c '^export' $(ECO2_WORK)/platform.sh) -eq $(words $(ECO_PLATFORM_SETTINGS))
	. $(ECO2_WORK)/platform.sh && \
	  ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$@.new ECO_RECORD=$(ECO2_REPORTS)/eco2.txt ECO_WORK=$(ECO2_WORK) \
	  ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_USED=$(ECO2_RESULTS)/spares_used.txt \
	  $(LAYOUT_RUN) flow/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 || { tail -20 $(ECO2_LOGS)/eco2.log; exit 1; }
	mv $@.new $@
	grep '^eco2:' $(ECO2_LOGS)/eco2.log

eco2-patch: $(ECO2_RESULTS)/6_1_fill.odb

# final database, DEF, netlist, parasitics and GDS of release 1.3
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2
$(eval $(call stage_stamp,eco2_final,$(ECO2_RESULTS)/6_1_fill.odb $(RESULTS)/5_route.sdc,ADDITIONAL_GDS))

$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/eco2_final.sha
	cp $(RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	rm -f $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.*
	$(ECO2_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO2_ORFS) do-gds

$(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_final.gds ;

eco2: $(ECO2_RESULTS)/6_final.gds

.PHONY: eco2-start eco2-patch eco2

# the ECO against its start: no cell changed, no other net rerouted, and
# only the wiring layers below changed, in the DEF and in the GDS
ECO2_CHANGED_LAYERS = Metal1 Via1 Metal2 Via2 Metal3
ECO2_HANDOFF = $(PROJECT_DIR)/build/handoff/eco2
ECO2_HANDOFF_COMMITTED = $(PROJECT_DIR)/handoff/1.3
LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

eco2-layout-diff: $(ECO2_RESULTS)/6_final.def
	python3 scripts/eco_layout_diff.py --start $(RESULTS)/6_final.def --eco $< \
	  --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef --layers $(ECO2_CHANGED_LAYERS)

$(ECO2_HANDOFF)/$(DESIGN_NAME)_masks.tsv: $(ECO2_RESULTS)/6_final.gds $(RESULTS)/6_final.gds scripts/mask_table.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/mask_table.py --before $(RESULTS)/6_final.gds --after $< --layer-names $(LAYER_NAMES) \
	  --layers $(ECO2_CHANGED_LAYERS) --start $(ECO2_START_MD5) --out $@.new
	mv $@.new $@

eco2-mask-table: $(ECO2_HANDOFF)/$(DESIGN_NAME)_masks.tsv

# hand-off views of release 1.3, beside those of release 1.2. The abstract
# must equal that of 1.2, pin antenna figures aside, and the spare table
# names each used spare with the net that it drives.
ECO2_SPARES = --used $(ECO2_RESULTS)/spares_used.txt
ECO2_HANDOFF_ARGS = HANDOFF=$(ECO2_HANDOFF) HANDOFF_RESULTS=$(ECO2_RESULTS) HANDOFF_CONFIG=signoff/xhci_ccm_eco2.toml \
  HANDOFF_DESIGN=$(RESULTS)/1_synth.json HANDOFF_ABSTRACT_1_0=$(HANDOFF_COMMITTED)/$(DESIGN_NAME).lef \
  SPARE_CHECK_ARGS="$(ECO2_SPARES)" HANDOFF_EXTRA_SDC_func=constraints/xhci_ccm_eco2.sdc \
  HANDOFF_EXTRA_SDC_mbist=constraints/xhci_ccm_eco2.sdc

eco2-handoff: $(ECO2_RESULTS)/6_final.gds eco2-mask-table
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_ARGS)

eco2-handoff-commit: eco2-handoff
	mkdir -p $(ECO2_HANDOFF_COMMITTED)
	cp $(ECO2_HANDOFF)/$(DESIGN_NAME).lef $(foreach m,$(HANDOFF_MODELS),$(ECO2_HANDOFF)/$(DESIGN_NAME)_$(m).lib) \
	  $(ECO2_HANDOFF)/$(DESIGN_NAME)_spares.tsv $(ECO2_HANDOFF)/$(DESIGN_NAME)_masks.tsv $(ECO2_HANDOFF_COMMITTED)/

# every net that a used spare drives: its wire, the stage delay and the slack
# of the worst path through it, setup at the slow and hold at the fast corner
ECO2_PATHS = $(foreach c,slow fast,$(ECO2_HANDOFF)/timing/eco2_paths_$(c).tsv)
$(ECO2_HANDOFF)/timing/eco2_paths_%.tsv: $(ECO2_RESULTS)/6_final.gds flow/eco2_paths.tcl
	$(MAKE) --no-print-directory $(ECO2_HANDOFF)/timing/func.sdc $(ECO2_HANDOFF_ARGS)
	mkdir -p $(dir $@)
	DESIGN_DB=$(ECO2_RESULTS)/6_final.odb TIMING_SDC="$(ECO2_HANDOFF)/timing/func.sdc constraints/xhci_ccm_eco2.sdc" \
	  TIMING_LIB_FILES="$(call corner_libs,$*)" PATH_DELAY=$(if $(filter slow,$*),max,min) \
	  DESIGN_SPEF=$(ECO2_HANDOFF)/signoff/parasitics/$(if $(filter slow,$*),slow_1p08V_125C,fast_1p32V_m40C).spef \
	  SPARES_USED=$(ECO2_RESULTS)/spares_used.txt PATHS_TABLE=$@ \
	  $(LAYOUT_RUN) flow/eco2_paths.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

eco2-paths: $(ECO2_PATHS)
	@for table in $^; do echo "== $$table"; column -t -s '	' $$table; done

# the project's own checks on the ECO layout. The ECO runs no new global
# route, so the congestion check of release 1.2 stands for it.
ECO2_OWN_ARGS = CHECK_RESULTS=$(ECO2_RESULTS) CHECKS=$(WORK_HOME)/checks/eco2 SPARE_CHECK_ARGS="$(ECO2_SPARES)" \
  OWN_CHECKS="clock-report hold-area chain-balance layout-figures scan-sim xcheck spare-check eco2-layout-diff eco2-mask-table"

eco2-own-checks: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory own-checks $(ECO2_OWN_ARGS)

# scan structure, shift charge and hold, and the IR of both workloads on the
# ECO layout, whose used spares switch with the logic
eco2-analysis: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-analysis CHECK_RESULTS=$(ECO2_RESULTS) ANALYSIS=$(WORK_HOME)/analysis/eco2 \
	  SIGNOFF_CONFIG=signoff/xhci_ccm_eco2.toml SCAN_ANALYSIS_USED="$(ECO2_SPARES)"

# pictures for the run record: the whole ECO layout at 1 um a pixel, and a
# close view of the change with its nets and used spares highlighted
ECO2_PICTURES = runs/images/layout_1_3.png runs/images/eco2_region.png
ECO2_PICTURE_ENV = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_RESULTS)/6_final.def \
  PICTURE_LEFS="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_LEFS)" \
  PICTURE_RESOLUTION=1.0 PICTURE_FILE=$(abspath runs/images/layout_1_3.png) \
  PICTURE_NETS=$(ECO2_WORK)/routed.txt PICTURE_SPARES=$(ECO2_RESULTS)/spares_used.txt \
  PICTURE_CLOSE_RESOLUTION=0.25 PICTURE_AREA="380 1230 700 1780" PICTURE_CLOSE_FILE=$(abspath runs/images/eco2_region.png)

eco2-picture: $(ECO2_RESULTS)/6_final.gds flow/eco2_picture.tcl
	sed -n '/^routed:/,/^$$/{/^  /p}' $(ECO2_REPORTS)/eco2.txt | tr -d ' ' > $(ECO2_WORK)/routed.txt
	mkdir -p runs/images
	$(ECO2_PICTURE_ENV) openroad -exit -no_init flow/eco2_picture.tcl > $(ECO2_WORK)/picture.log 2>&1
	$(ECO2_PICTURE_ENV) openroad -gui -exit -no_init flow/eco2_picture.tcl >> $(ECO2_WORK)/picture.log 2>&1
	ls -l $(ECO2_PICTURES)

# Each check of the ECO must refuse a bad input: a list of changed layers
# without Metal3, given to the DEF comparison and to the mask table, and the
# ECO layout's spares judged as if none were used.
eco2-refuse: $(ECO2_RESULTS)/6_final.gds
	@refused() { if "$$@" > $(ECO2_WORK)/refuse.log 2>&1; then echo "FAIL passed a bad input: $$*"; exit 1; fi; \
	  grep -h 'FAIL' $(ECO2_WORK)/refuse.log | head -2; }; \
	refused python3 scripts/eco_layout_diff.py --start $(RESULTS)/6_final.def --eco $(ECO2_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef --layers Metal1 Via1 Metal2 Via2 && \
	refused $(PYTHON_EXE) scripts/mask_table.py --before $(RESULTS)/6_final.gds --after $(ECO2_RESULTS)/6_final.gds \
	  --layer-names $(LAYER_NAMES) --layers Metal1 Via1 Metal2 Via2 && \
	refused python3 scripts/spare_check.py --def $(ECO2_RESULTS)/6_final.def --lef $(LAYOUT_LEFS) && \
	echo "ECO checks refuse every bad input"

.PHONY: eco2-picture eco2-refuse eco2-layout-diff eco2-mask-table eco2-handoff eco2-handoff-commit eco2-own-checks eco2-analysis eco2-paths
