.PHONY: gate-timing gate-timing-refuse gate-paths

# clock gating setup of the bank gates before layout
GATE_NETLIST ?= $(SYNTH_NETLIST_FILES)
GATE_SDC ?= constraints/xhci_ccm_func.sdc
GATE_CELL = sg13g2_slgcp_1
GATE_WRAPPER = ccm_bank_gate
# Expected insertion below a gate in ns at the slow corner, by the flops that
# it clocks. At the kit's fanout limit of 8 the gate drives up to 8 alone, and
# up to 64 through a pair of inverter levels, since the leaves are inverters.
GATE_INSERTION ?= 8:0.35 64:0.65 0.90
GATE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEF) $(ADDITIONAL_LEFS)

define gate_timing
GATE_NETLIST=$(GATE_NETLIST) GATE_SDC=$(GATE_SDC) GATE_INSERTION="$(1)" GATE_CELL=$(GATE_CELL) \
  GATE_WRAPPER=$(GATE_WRAPPER) GATE_LEF_FILES="$(GATE_LEFS)" GATE_LIB_FILES="$(SLOW_LIB_FILES)" \
  GATE_RC_FILE=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl GATE_DONT_USE="$(SYNTH_DONT_USE) $(GATE_CELL)" \
  DESIGN_NAME=$(DESIGN_NAME) openroad -exit -no_init -threads $(NUM_CORES) scripts/gate_timing.tcl
endef

gate-timing: $(GATE_NETLIST)
	mkdir -p $(CHECKS)
	$(call gate_timing,$(GATE_INSERTION)) > $(CHECKS)/gate_timing.log 2>&1; status=$$?; \
	awk '/^lead /{shown=1} shown || /^gate timing/' $(CHECKS)/gate_timing.log; \
	grep -q '^gate timing: PASS' $(CHECKS)/gate_timing.log && exit $$status; \
	grep -q '^gate timing' $(CHECKS)/gate_timing.log || echo "gate timing: FAIL, no verdict in $(CHECKS)/gate_timing.log"; \
	exit 1

# Every expected insertion one core period longer must break the checks.
GATE_INSERTION_BAD = 8:8.35 64:8.65 8.90
gate-timing-refuse: $(GATE_NETLIST)
	mkdir -p $(CHECKS)
	@if $(call gate_timing,$(GATE_INSERTION_BAD)) > $(CHECKS)/gate_timing_refuse.log 2>&1; then \
	  echo "FAIL gate timing passed with every insertion one period longer"; exit 1; fi
	@grep '^gate timing: FAIL, negative slack' $(CHECKS)/gate_timing_refuse.log || \
	  { echo "FAIL gate timing stopped for another reason:"; grep '^gate timing\|ERROR' $(CHECKS)/gate_timing_refuse.log; exit 1; }
	@echo "gate timing refuses a late gate clock"

# clock power by tree level in the clock report, from the last sign-off power run
export CLOCK_POWER_FILE ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv

# Clock-gating checks of the bank gates and the worst path into each SRAM's
# enables, with its clock and derate terms, on a sign-off run's layout and
# parasitics, one corner a session
GATE_PATHS_RUN ?= build/signoff/$(DESIGN_NAME)
GATE_PATHS = $(CHECKS)/gate_paths

define gate_paths
LIB_FILES="$(2)" DESIGN_DB=$(GATE_PATHS_RUN)/layout/final.odb DESIGN_SPEF=$(GATE_PATHS_RUN)/parasitics/$(3).spef \
  SDC_FILES=constraints/xhci_ccm_$(1).sdc SDC_ROOT=$(PROJECT_DIR) MODE=$(1) CORNER=$(3) ROLE=$(4) SRAM=$(5) \
  OUT_PREFIX=$(GATE_PATHS)/$(1).$(4) openroad -exit -no_init -threads 4 scripts/gate_paths.tcl \
  > $(GATE_PATHS)/$(1).$(4).log 2>&1 || { tail -5 $(GATE_PATHS)/$(1).$(4).log; exit 1; }
endef

gate-paths:
	mkdir -p $(GATE_PATHS)
	$(call gate_paths,func,$(SLOW_LIB_FILES),slow_1p08V_125C,slow,1)
	$(call gate_paths,func,$(FAST_LIB_FILES),fast_1p32V_m40C,fast,0)
	$(call gate_paths,mbist,$(SLOW_LIB_FILES),slow_1p08V_125C,slow,1)
	@for table in $(GATE_PATHS)/*.summary.tsv $(GATE_PATHS)/*.gates.tsv $(GATE_PATHS)/*.sram.tsv; do \
	  echo "== $$table"; sort -t '	' -k2 -g $$table | head -11 | column -t -s '	'; done
