FLOW_CONFIG := $(abspath flow/config.mk)
include $(FLOW_CONFIG)

RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
STAMPS = $(WORK_HOME)/stamps
FLOORPLAN_BUILD = $(WORK_HOME)/floorplan
SYNTH_BUILD = $(WORK_HOME)/synth
CHECKS = $(WORK_HOME)/checks

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_SDC=$(FLOW_SDC) EXTRA_RTL="$(EXTRA_RTL)"

.PHONY: synth floorplan place cts global-route route final gds picture layout-picture check-floorplan flow-checks \
        equivalence timing-report route-overflow hold-area layout-figures chain-balance clock-report scan-sim xcheck own-checks \
        own-checks-refuse spare-check FORCE

# A stage runs again only when the content of its inputs or the values of its
# settings change: each stamp holds their hash and is rewritten only on a change.
# The hash goes through a file of the shell's own, since the checks after
# sign-off run several makes at once.
define stage_stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | sha256sum > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "stage $(1): inputs changed"; fi
endef

# synthesis
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILES) tools/synth.tcl $(SLOW_LIB_FILES)
SYNTH_SETTINGS = SYNTH_DONT_USE VERILOG_FILES
$(eval $(call stage_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST_FILES): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_BUILD) && mkdir -p $(SYNTH_BUILD)
	SYNTH_DIR=$(SYNTH_BUILD) SYNTH_NETLIST=$@ SDC_FILE=$(FLOW_SDC) SDC_READ_DIR=$(SDC_READ_DIR) SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" VERILOG_FILES="$(VERILOG_FILES)" \
	  TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(SYNTH_RUN) > $(SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/synth.log; exit 1; }

synth: $(SYNTH_NETLIST_FILES)

# floorplan: outline, pins and macros. The constraints source their parts
# from their own folder, so the flow's first copy of them only sources them.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST_FILES) $(SDC_FILES) flow/floorplan.py flow/query_design.tcl \
                   flow/tracks.tcl flow/fastroute.tcl
FLOORPLAN_SETTINGS = FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_MARGIN FLOORPLAN_CHANNEL \
                     FLOORPLAN_SIZE_FROM FLOORPLAN_CORE_PLAN FLOORPLAN_CELL_AREA FLOORPLAN_CHANNEL_MOUTH FLOORPLAN_GCELL MACRO_PLACE_HALO FLOORPLAN_WIDEN \
                     FLOORPLAN_PIN_LAYER_WEST FLOORPLAN_PIN_LAYER_NORTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))

$(RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/floorplan.sha
	rm -f $(FLOORPLAN_BUILD)/floorplan.mk
	mkdir -p $(RESULTS) $(LOGS)
	cp $(SYNTH_NETLIST_FILES) $(RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	DESIGN_DB=$(RESULTS)/1_synth.odb DESIGN_JSON=$(RESULTS)/1_synth.json \
	  $(LAYOUT_RUN) flow/query_design.tcl > $(LOGS)/1_3_query.log 2>&1
	python3 flow/floorplan.py $(RESULTS)/1_synth.json $(FLOORPLAN_BUILD) \
	  --utilization $(FLOORPLAN_UTILIZATION) --aspect $(FLOORPLAN_ASPECT) --margin $(FLOORPLAN_MARGIN) \
	  --channel $(FLOORPLAN_CHANNEL) --halo $(firstword $(MACRO_PLACE_HALO)) --mouth $(FLOORPLAN_CHANNEL_MOUTH) --gcell $(FLOORPLAN_GCELL) \
	  --size-from $(FLOORPLAN_SIZE_FROM) --core-plan $(FLOORPLAN_CORE_PLAN) --cell-area $(FLOORPLAN_CELL_AREA) \
	  --west-layer $(FLOORPLAN_PIN_LAYER_WEST) --north-layer $(FLOORPLAN_PIN_LAYER_NORTH) --widen $(FLOORPLAN_WIDEN)
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro

# scan swap, with the rows cut around the macros
SCAN_INPUTS = $(RESULTS)/2_2_floorplan_macro.odb flow/rows.tcl flow/scan_insert.tcl
$(eval $(call stage_stamp,scan,$(SCAN_INPUTS),MACRO_PLACE_HALO))

$(RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/scan.sha
	$(ORFS) do-2_3_floorplan_tapcell

# power grid
PDN_INPUTS = $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/spares.tcl
$(eval $(call stage_stamp,pdn,$(PDN_INPUTS),SPARE_PITCH))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/pdn.sha
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# global placement
GLOBAL_PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
$(eval $(call stage_stamp,global_place,$(GLOBAL_PLACE_INPUTS),$(GLOBAL_PLACE_SETTINGS)))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# scan stitch and repair
STITCH_INPUTS = $(RESULTS)/3_3_place_gp.odb flow/scan_stitch.tcl flow/connect_supplies.tcl
STITCH_SETTINGS = SCAN_CHAINS_PER_GROUP SCAN_GROUPS SCAN_GROUP_GATES SCAN_REGISTER_GATE CAP_MARGIN SLEW_MARGIN
$(eval $(call stage_stamp,stitch,$(STITCH_INPUTS),$(STITCH_SETTINGS)))

$(RESULTS)/3_4_place_resized.odb: $(STAMPS)/stitch.sha
	$(ORFS) do-3_4_place_resized

# detailed placement
DETAIL_PLACE_INPUTS = $(RESULTS)/3_4_place_resized.odb flow/connect_supplies.tcl
$(eval $(call stage_stamp,detail_place,$(DETAIL_PLACE_INPUTS),))

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place.sha
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# clock trees and timing repair
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SDC_FILES) flow/clock_tree.tcl
CTS_SETTINGS = CTS_ARGS CLOCK_CORE_MUX CLOCK_REGISTER_MUX CLOCK_MEMORY_LEAD CLOCK_TEST_OFFSET CLOCK_GATED_BAND CLOCK_GROUP_BAND SETUP_SLACK_MARGIN \
               HOLD_SLACK_MARGIN
$(eval $(call stage_stamp,cts,$(CTS_INPUTS),$(CTS_SETTINGS)))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# global route, repair and antennas
GLOBAL_ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/fastroute.tcl
GLOBAL_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CAP_MARGIN \
                        SLEW_MARGIN
$(eval $(call stage_stamp,global_route,$(GLOBAL_ROUTE_INPUTS),$(GLOBAL_ROUTE_SETTINGS)))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sha
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt

global-route: $(RESULTS)/5_1_grt.odb

# decap cells and detailed route
DETAIL_ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb flow/decap.tcl
DETAIL_ROUTE_SETTINGS = DECAP_CELLS DECAP_REGIONS DECAP_CLOCK_REACH DECAP_MACRO_REACH
$(eval $(call stage_stamp,detail_route,$(DETAIL_ROUTE_INPUTS),$(DETAIL_ROUTE_SETTINGS)))

$(RESULTS)/5_2_route.odb: $(STAMPS)/detail_route.sha
	$(ORFS) do-5_2_route

# fill cells
FILL_INPUTS = $(RESULTS)/5_2_route.odb
$(eval $(call stage_stamp,fill,$(FILL_INPUTS),FILL_CELLS))

$(RESULTS)/5_route.odb: $(STAMPS)/fill.sha
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# ECO on the routed database
include flow/eco.mk

# final database, DEF, netlist and parasitics. Metal fill is off, so the
# stock fill step would only copy its input: the ECO database takes its place.
FINAL_INPUTS = $(RESULTS)/5_3_eco.odb $(RESULTS)/5_route.sdc
$(eval $(call stage_stamp,final,$(FINAL_INPUTS),))

$(RESULTS)/6_final.def: $(STAMPS)/final.sha
	cp $(RESULTS)/5_3_eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report

final: $(RESULTS)/6_final.def

# written by the same stage as the DEF
$(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.def ;

# GDS, with the layouts of the cells and SRAMs merged in
GDS_INPUTS = $(RESULTS)/6_final.def
$(eval $(call stage_stamp,gds,$(GDS_INPUTS),ADDITIONAL_GDS))

$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha
	$(ORFS) do-gds

gds: $(RESULTS)/6_final.gds

%.v: %.odb
	DESIGN_DB=$< DESIGN_VERILOG=$@ $(LAYOUT_RUN) flow/write_verilog.tcl > $@.log 2>&1

equivalence: $(RESULTS)/3_place.v
	DESIGN_NAME=$(DESIGN_NAME) VERILOG_FILES="$(VERILOG_FILES)" EQUIV_LIB_FILES="$(SLOW_LIB_FILES)" \
	  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
	  $(EQUIV_RUN) $(WORK_HOME)/equivalence $< $(SYNTH_BUILD)/stages

# placed timing: setup at the slow corner, hold at the fast one
timing-report: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)
	REPORT_LIB_FILES="$(SLOW_LIB_FILES)" REPORT_PATH_DELAY=max DESIGN_DB=$< DESIGN_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) $(LAYOUT_RUN) flow/report_timing.tcl > $(CHECKS)/setup_slow.rpt 2>&1
	REPORT_LIB_FILES="$(FAST_LIB_FILES)" REPORT_PATH_DELAY=min DESIGN_DB=$< DESIGN_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) $(LAYOUT_RUN) flow/report_timing.tcl > $(CHECKS)/hold_fast.rpt 2>&1
	grep -h -A12 'group core_clk' $(CHECKS)/setup_slow.rpt | head -8
	grep -h -e 'worst slack' -e '^tns' $(CHECKS)/setup_slow.rpt $(CHECKS)/hold_fast.rpt

%.def: %.odb
	DESIGN_DB=$< DESIGN_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $@.log 2>&1

place: $(RESULTS)/3_place.def

# picture of the placed design for the documents
PICTURE = doc/images/placed.png
picture: $(RESULTS)/3_place.def
	mkdir -p $(dir $(PICTURE)) $(CHECKS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $(PICTURE)) PICTURE_RESOLUTION=3 \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEF) $(ADDITIONAL_LEFS)" \
	  openroad -exit -no_init flow/picture.tcl > $(CHECKS)/picture.log 2>&1

# unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies
CHECK_SDC ?= $(FLOW_SDC)

flow-checks: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)
	DESIGN_DB=$< CHECK_REPORT_DIR=$(CHECKS) SDC_FILE=$(CHECK_SDC) \
	  $(LAYOUT_RUN) -metrics $(CHECKS)/flow_checks.json flow/flow_checks.tcl > $(CHECKS)/flow_checks.log 2>&1 \
	  || { grep -v '^read ' $(CHECKS)/flow_checks.log | tail -20; exit 1; }
	python3 flow/check_messages.py $(CHECKS)/flow_checks.json $(UNMATCHED_CONSTRAINT_CODES)
	grep '^flow checks' $(CHECKS)/flow_checks.log

CHECK_FLOORPLAN_ARGS = --chains $(SCAN_CHAIN_FILE) --config $(FLOW_CONFIG) --pdn flow/pdn.tcl \
  --lef $(CELL_LEF) $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(CHECK_FLOORPLAN_ARGS)
	python3 tests/check_floorplan_cases.py --def $< --out $(CHECKS)/floorplan_cases -- $(CHECK_FLOORPLAN_ARGS)

# picture of the routed layout for the README
LAYOUT_PICTURE = doc/images/layout.png
layout-picture: $(RESULTS)/6_final.def
	mkdir -p $(dir $(LAYOUT_PICTURE))
	python3 scripts/layout_picture.py --def $< --lef $(CELL_LEF) $(ADDITIONAL_LEFS) --out $(LAYOUT_PICTURE)

# map of the gcell edges that the last global route leaves over the adjusted
# capacity, drawn over the placement; any such edge fails
CONGESTION_MAP = doc/images/congestion.png
CONGESTION_REPORT ?= $(REPORTS)/congestion_post_recover_power.rpt
CONGESTION_LOG ?= $(LOGS)/5_1_grt.log
CONGESTION_DEF ?= $(RESULTS)/3_place.def
CONGESTION_INPUTS ?= $(RESULTS)/5_1_grt.odb $(CONGESTION_DEF)
route-overflow: $(CONGESTION_INPUTS)
	mkdir -p $(dir $(CONGESTION_MAP))
	python3 scripts/congestion_map.py --check --report $(CONGESTION_REPORT) --log $(CONGESTION_LOG) \
	  --def $(CONGESTION_DEF) --lef $(CELL_LEF) $(ADDITIONAL_LEFS) --out $(CONGESTION_MAP)

# The project's own checks of the final layout, for the targets that sign-off
# does not measure. Each prints a PASS or FAIL line and fails on a miss.
LAYOUT_LEFS = $(CELL_LEF) $(ADDITIONAL_LEFS)
CHECK_RESULTS ?= $(RESULTS)
FINAL_DEF = $(CHECK_RESULTS)/6_final.def
FINAL_NETLIST = $(CHECK_RESULTS)/6_final.v

# hold buffers after the clock tree, in a DEF written from its database, and
# after routing
HOLD_AREA_DEFS ?= $(CHECK_RESULTS)/4_cts.def $(FINAL_DEF)
hold-area: $(HOLD_AREA_DEFS)
	python3 scripts/hold_area.py --def $^ --lef $(LAYOUT_LEFS)

# die, pins and taps of the outline fixed at RTL freeze
LAYOUT_FIGURES_ARGS = --reference handoff/1.0/$(DESIGN_NAME).lef --limits signoff/$(DESIGN_NAME).limits.toml \
  --config $(FLOW_CONFIG)
layout-figures: $(FINAL_DEF)
	python3 scripts/layout_figures.py --def $< --lef $(LAYOUT_LEFS) $(LAYOUT_FIGURES_ARGS)

# the group of every flop goes with the hand-off
chain-balance: $(FINAL_DEF)
	python3 scripts/chain_balance.py --chains $(SCAN_CHAIN_FILE) --def $< --groups-out $(CHECK_RESULTS)/scan_groups.tsv

# spare cells: inputs on their own tie cells, off the clock trees, every
# island of the plan, and their share of the cell area
spare-check: $(FINAL_DEF)
	python3 scripts/spare_check.py --def $< --lef $(LAYOUT_LEFS) $(SPARE_CHECK_ARGS)

# clock trees at both corners in functional and capture mode, by default on
# the final layout with its parasitics
CLOCK_REPORT_STAGE ?= 6_final
CLOCK_RUNS = func.slow func.fast capture.slow capture.fast
CLOCK_ARRIVALS = $(foreach run,$(CLOCK_RUNS),$(CHECKS)/clocks/$(CLOCK_REPORT_STAGE).$(run).tsv)

$(CHECKS)/clocks/$(CLOCK_REPORT_STAGE).%.tsv: $(CHECK_RESULTS)/$(CLOCK_REPORT_STAGE).odb scripts/clock_arrivals.tcl
	mkdir -p $(dir $@)
	REPORT_LIB_FILES="$(if $(filter %.slow,$*),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" DESIGN_DB=$< \
	  MODE_SDC=constraints/xhci_ccm_$(basename $*).sdc DESIGN_SPEF=$(CHECK_RESULTS)/$(CLOCK_REPORT_STAGE).spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) ARRIVALS_FILE=$@ \
	  $(LAYOUT_RUN) scripts/clock_arrivals.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

clock-report: $(CLOCK_ARRIVALS)
	python3 scripts/clock_report.py $(foreach run,$(CLOCK_RUNS),$(subst .,:,$(run)):$(CHECKS)/clocks/$(CLOCK_REPORT_STAGE).$(run).tsv)

# netlist simulations: scan shift through every chain, and the control
# outputs after reset from unknown registers
NETLIST_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v) \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_BUILD = $(CHECKS)/netlist

$(SIM_BUILD)/netlist_bench.svh: $(FINAL_NETLIST) $(SCAN_CHAIN_FILE) scripts/netlist_bench.py
	mkdir -p $(SIM_BUILD)
	python3 scripts/netlist_bench.py --netlist $< --chains $(SCAN_CHAIN_FILE) --include $@

scan-sim: $(SIM_BUILD)/netlist_bench.svh tests/netlist/scan_shift_tb.sv
	$(call netlist_sim,tests/netlist/scan_shift_tb.sv,$(SIM_BUILD),scan_shift_tb,$(FINAL_NETLIST) $(NETLIST_MODELS)) \
	  > $(SIM_BUILD)/scan_shift.log 2>&1 || { grep -e '^FAIL' -e '^scan shift' $(SIM_BUILD)/scan_shift.log; exit 1; }
	grep '^scan shift' $(SIM_BUILD)/scan_shift.log

xcheck: $(SIM_BUILD)/netlist_bench.svh tests/netlist/reset_x_tb.sv
	$(call netlist_sim,tests/netlist/reset_x_tb.sv,$(SIM_BUILD),reset_x_tb,$(FINAL_NETLIST) $(NETLIST_MODELS)) \
	  > $(SIM_BUILD)/reset_x.log 2>&1 || { grep -e '^FAIL' -e '^reset x' $(SIM_BUILD)/reset_x.log; exit 1; }
	grep '^reset x' $(SIM_BUILD)/reset_x.log

OWN_CHECKS = route-overflow clock-report hold-area chain-balance layout-figures scan-sim xcheck spare-check
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; echo "own checks: PASS"

# Each check must refuse a bad input: cases of the project's own, copies of
# the final netlist with a chain link cut, with an output driven with x and
# with a clock gate's enable driven with x, and copies of the final DEF with a
# rule of the spares broken.
REFUSE_BUILD = $(CHECKS)/refuse
own-checks-refuse: $(FINAL_NETLIST) $(FINAL_DEF)
	mkdir -p $(REFUSE_BUILD)
	python3 tests/spare_cases.py --def $(FINAL_DEF) --out $(REFUSE_BUILD)/spares -- --lef $(LAYOUT_LEFS)
	python3 scripts/netlist_bench.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --include $(REFUSE_BUILD)/netlist_bench.svh --faulty $(REFUSE_BUILD)/chain_cut.v --break-chain 5
	python3 scripts/netlist_bench.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --include $(REFUSE_BUILD)/netlist_bench.svh --faulty $(REFUSE_BUILD)/output_x.v --force-x ctx_lkp_ready
	python3 scripts/netlist_bench.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --include $(REFUSE_BUILD)/netlist_bench.svh --faulty $(REFUSE_BUILD)/gate_x.v --gate-x
	@refused() { if "$$@" > $(REFUSE_BUILD)/last.log 2>&1; then echo "FAIL passed a bad input: $$*"; exit 1; fi; \
	  grep -h -e 'FAIL' $(REFUSE_BUILD)/last.log | head -2; }; \
	refused python3 scripts/clock_report.py func:slow:tests/cases/clock_arrivals_early_memory.tsv \
	  capture:slow:tests/cases/clock_arrivals_early_memory.tsv && \
	refused python3 scripts/hold_area.py --def tests/cases/hold_heavy.def $(FINAL_DEF) --lef $(LAYOUT_LEFS) && \
	refused python3 scripts/chain_balance.py --chains tests/cases/chains_unbalanced.tsv && \
	python3 scripts/abstract_compare.py --reference handoff/1.0/$(DESIGN_NAME).lef --built handoff/$(DESIGN_NAME).lef \
	  --moved-pin 'ctx_rsp_data[23]' --out $(REFUSE_BUILD)/moved_pin.lef && \
	refused python3 scripts/abstract_compare.py --reference handoff/1.0/$(DESIGN_NAME).lef --built $(REFUSE_BUILD)/moved_pin.lef && \
	refused python3 scripts/layout_figures.py --def tests/cases/hold_heavy.def --lef $(CELL_LEF) $(LAYOUT_FIGURES_ARGS) && \
	refused python3 scripts/layout_figures.py --def tests/cases/outline_resized.def --lef $(CELL_LEF) \
	  $(LAYOUT_FIGURES_ARGS) && \
	refused python3 scripts/congestion_map.py --check --report tests/cases/congestion_over.rpt \
	  --def tests/cases/utilization_low.def --lef $(CELL_LEF) --out $(REFUSE_BUILD)/congestion.png && \
	refused $(call netlist_sim,tests/netlist/scan_shift_tb.sv,$(REFUSE_BUILD),scan_shift_tb,$(REFUSE_BUILD)/chain_cut.v $(NETLIST_MODELS)) && \
	refused $(call netlist_sim,tests/netlist/reset_x_tb.sv,$(REFUSE_BUILD),reset_x_tb,$(REFUSE_BUILD)/output_x.v $(NETLIST_MODELS)) && \
	refused $(call netlist_sim,tests/netlist/reset_x_tb.sv,$(REFUSE_BUILD),reset_x_tb,$(REFUSE_BUILD)/gate_x.v $(NETLIST_MODELS)) && \
	{ grep '^FAIL clock gates' $(REFUSE_BUILD)/last.log || { echo "FAIL the reset check passed an unknown gate enable"; exit 1; }; } && \
	echo "own checks refuse every bad input"
