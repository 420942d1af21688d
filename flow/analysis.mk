ANALYSIS = $(WORK_HOME)/analysis
ANALYSIS_JOBS = 4
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
# The figures name the commit of the work tree that they were taken in; give
# LAYOUT_COMMIT where the layout was built at another.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- rtl constraints flow tools || echo ' with uncommitted changes')
TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

.PHONY: analysis scan-analysis ir-figures analysis-refuse bank-table

# sign-off runs
# A run whose verdict is FAIL still leaves its reports, which the scripts
# below read and judge on their own; a run that left no report stops here.
SLACK_RUN = signoff run $(SIGNOFF_CONFIG) --only slack -j $(ANALYSIS_JOBS)
IR_RUN_func = signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(ANALYSIS_JOBS)
IR_RUN_shift = signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(ANALYSIS_JOBS) \
               -D power_mode=shift -D power_workload=+test=shift_power
IR_WORKLOAD_func = test=workload
IR_WORKLOAD_shift = +test=shift_power

define signoff_run
	mkdir -p $(ANALYSIS)
	$(1) --out $(@D) > $(@D).log 2>&1; status=$$?; grep -e '^PASS' -e '^FAIL' -e '^ERROR' -e '^SIGNOFF' $(@D).log; \
	  test -f $@ || exit $$status
endef

$(ANALYSIS)/slack/report.json: $(FINAL_DEF)
	$(call signoff_run,$(SLACK_RUN))

$(ANALYSIS)/ir_%/report.json: $(FINAL_DEF)
	$(call signoff_run,$(IR_RUN_$*))

# scan structure, shift charge and shift hold
SCAN_ANALYSIS_ARGS = --chains $(SCAN_CHAIN_FILE) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
  --lef $(LAYOUT_LEFS) --spef $(CHECK_RESULTS)/6_final.spef --liberty $(TYPICAL_LIB_FILES) --design design.json \
  $(SCAN_ANALYSIS_USED)

scan-analysis: $(ANALYSIS)/slack/report.json $(ANALYSIS)/ir_shift/report.json
	python3 scripts/scan_analysis.py $(SCAN_ANALYSIS_ARGS) --timing $(ANALYSIS)/slack/timing/shift \
	  --power $(ANALYSIS)/ir_shift --continuous \
	  --run "final layout of commit $(LAYOUT_COMMIT); hold from $(SLACK_RUN); power from $(IR_RUN_shift)" \
	  > $(ANALYSIS)/scan_analysis.txt; status=$$?; cat $(ANALYSIS)/scan_analysis.txt; exit $$status

# static IR of both workloads, with a drop map each
ir-figures: ir-func ir-shift

ir-%: $(ANALYSIS)/ir_%/report.json
	python3 scripts/ir_figures.py --ir $(ANALYSIS)/ir_$*/ir --def $(FINAL_DEF) --workload $(IR_WORKLOAD_$*) \
	  $(IR_WINDOW_$*) --png doc/images/ir_$*.png --run "final layout of commit $(LAYOUT_COMMIT); $(IR_RUN_$*)" \
	  > $(ANALYSIS)/ir_$*.txt; status=$$?; cat $(ANALYSIS)/ir_$*.txt; exit $$status

analysis: scan-analysis ir-figures

# Each script must refuse a report with a section taken out: the clock
# arrivals of the shift session, and the resistor currents of one rail.
REFUSE_ANALYSIS = $(ANALYSIS)/refuse
analysis-refuse: $(ANALYSIS)/slack/report.json $(ANALYSIS)/ir_func/report.json
	rm -rf $(REFUSE_ANALYSIS) && mkdir -p $(REFUSE_ANALYSIS)/shift/fast $(REFUSE_ANALYSIS)/ir
	ln -s $(abspath $(wildcard $(ANALYSIS)/slack/timing/shift/typ*)) $(REFUSE_ANALYSIS)/shift/
	grep -v '^sink' $(ANALYSIS)/slack/timing/shift/fast*/sta.tsv > $(REFUSE_ANALYSIS)/shift/fast/sta.tsv
	ln -s $(abspath $(ANALYSIS))/ir_func/ir/* $(REFUSE_ANALYSIS)/ir/
	ln -s $(abspath $(ANALYSIS))/ir_func/report.json $(REFUSE_ANALYSIS)/
	rm $(REFUSE_ANALYSIS)/ir/VSS.current.csv && head -1 $(ANALYSIS)/ir_func/ir/VSS.current.csv > $(REFUSE_ANALYSIS)/ir/VSS.current.csv
	@refused() { if "$$@" > $(REFUSE_ANALYSIS)/last.log 2>&1; then echo "FAIL passed a bad input: $$*"; exit 1; fi; \
	  tail -1 $(REFUSE_ANALYSIS)/last.log; }; \
	refused python3 scripts/scan_analysis.py $(SCAN_ANALYSIS_ARGS) --timing $(REFUSE_ANALYSIS)/shift --run refuse && \
	refused python3 scripts/ir_figures.py --ir $(REFUSE_ANALYSIS)/ir --def $(FINAL_DEF) --workload test=workload \
	  --run refuse && \
	echo "analyses refuse every bad input"

# Table of the register banks and the power that gating them saves, from the
# sign-off run of the release 1.3 layout (a checkout of 95fbf37 after make
# signoff: BANK_RUN is its build/signoff/xhci_ccm_eco2). The per-flop slack
# comes from scripts/bank_slack.tcl on that run's layout and parasitics, read
# by OpenROAD, since the run writes its database in OpenROAD's format.
BANK_RUN ?= build/release_1_3/signoff/xhci_ccm_eco2
BANK_SLACK ?= $(ANALYSIS)/bank_slack.tsv

$(BANK_SLACK): $(BANK_RUN)/layout/final.odb scripts/bank_slack.tcl
	mkdir -p $(@D)
	REPORT_LIB_FILES="$(SLOW_LIB_FILES)" DESIGN_DB=$< DESIGN_SPEF=$(BANK_RUN)/parasitics/slow_1p08V_125C.spef \
	  MODE_SDC="$(BANK_RUN)/timing/func/slow_1p08V_125C/effective.sdc" SLACK_FILE=$@ \
	  openroad -exit -no_init -threads $(ANALYSIS_JOBS) scripts/bank_slack.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

bank-table: $(BANK_SLACK) gate-activity
	python3 scripts/bank_table.py --run $(BANK_RUN) --slack $(BANK_SLACK) --banks doc/banks/*.tsv \
	  --gate-activity build/gate_activity/gate_activity.txt \
	  --liberty $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --tsv $(ANALYSIS)/bank_table.tsv --rst doc/bank_table.rst
