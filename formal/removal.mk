# release 1.2 against release 1.1 at the ports, from reset

REMOVAL_BASE = 1ab3c7d
REMOVAL_HOME = $(PROJECT_DIR)/build/removal
REMOVAL_WRAPPER = $(PROJECT_DIR)/formal/xhci_ccm_masked.sv

# functional mode, both resets held for the first ticks, and a wall-time
# budget in seconds for the whole comparison
REMOVAL_CONSTANTS = scan_en=0 test_mode=0
REMOVAL_RESETS = core_rst_n=0 reg_rst_n=0
REMOVAL_BUDGET ?= 1800
REMOVAL_THREADS ?= 8
REMOVAL_SYNTH_THREADS ?= 4
REMOVAL_SETTINGS = TOP=xhci_ccm_masked EQUIV_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(REMOVAL_CONSTANTS)" EQUIV_RESETS="$(REMOVAL_RESETS)" \
  EQUIV_BUDGET=$(REMOVAL_BUDGET) SYNTH_PROOF_BUDGET=600 SYNTH_THREADS=$(REMOVAL_SYNTH_THREADS) NUM_CORES=$(REMOVAL_THREADS)

# The bad copy inverts the status bit of the local register read, a payload
# that is valid one register clock after the request.
REMOVAL_BAD_FILE = ccm_regs.sv
REMOVAL_BAD_EDIT = s/reg_rdata <= {31'd0, ready_sync};/reg_rdata <= {31'd0, ~ready_sync};/

.PHONY: removal-base removal-equivalence removal-equivalence-refuse

# the release 1.1 RTL, taken from git
removal-base:
	rm -rf $(REMOVAL_HOME)/base && mkdir -p $(REMOVAL_HOME)/base/rtl
	for file in $$(git -C $(PROJECT_DIR) ls-tree --name-only $(REMOVAL_BASE) rtl/); do \
	  git -C $(PROJECT_DIR) show $(REMOVAL_BASE):$$file > $(REMOVAL_HOME)/base/$$file || exit 1; \
	done

# only a proof passes; a difference or no answer fails
removal-equivalence: removal-base
	@status=0; \
	verdict=$$($(REMOVAL_SETTINGS) $(REMOVAL_RUN) $(REMOVAL_HOME)/check $(REMOVAL_HOME)/base/rtl $(PROJECT_DIR)/rtl $(REMOVAL_WRAPPER)) || status=$$?; \
	echo "removal equivalence, exit $$status: $$verdict"; \
	exit $$status

# a copy with one payload bit inverted while valid must be refused
removal-equivalence-refuse: removal-base
	rm -rf $(REMOVAL_HOME)/bad && mkdir -p $(REMOVAL_HOME)/bad
	cp -r $(PROJECT_DIR)/rtl $(REMOVAL_HOME)/bad/rtl
	sed -i "$(REMOVAL_BAD_EDIT)" $(REMOVAL_HOME)/bad/rtl/$(REMOVAL_BAD_FILE)
	! cmp -s $(PROJECT_DIR)/rtl/$(REMOVAL_BAD_FILE) $(REMOVAL_HOME)/bad/rtl/$(REMOVAL_BAD_FILE)
	@status=0; \
	verdict=$$($(REMOVAL_SETTINGS) $(REMOVAL_RUN) $(REMOVAL_HOME)/refuse $(REMOVAL_HOME)/base/rtl $(REMOVAL_HOME)/bad/rtl $(REMOVAL_WRAPPER)) || status=$$?; \
	echo "removal equivalence of the bad copy, exit $$status: $$verdict"; \
	test $$status -eq 1
