.PHONY: gate-timing gate-timing-refuse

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
