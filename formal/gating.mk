# the gated RTL against the release 1.3 RTL with the changes of release 1.5,
# register by register, with each bank gate replaced by its enable

GATING_BASE = 22c0c3e
GATING_BASE_CHANGES = $(PROJECT_DIR)/formal/mends_1_5.patch
GATING_HOME = $(PROJECT_DIR)/build/gating
GATING_RTL ?= $(PROJECT_DIR)/rtl

# functional mode, and a wall-time budget in seconds for the comparison
GATING_CONSTANTS = scan_en=0 test_mode=0
GATING_BUDGET ?= 1800
GATING_THREADS ?= 8
GATING_SYNTH_THREADS ?= 4

# Each bank gate leaves the candidate's netlist. Its flops take the gate's
# input clock and load through a multiplexer on the gate's enable. The
# fetcher's queue arrays are packed in the gated RTL, so their flops get the
# reference's names by entry and bit.
GATING_UNPACK = u_fetch.queue_pointer:60 u_fetch.queue_slot:8 u_fetch.queue_endpoint:5 u_fetch.queue_type:6
GATING_MODEL = python3 $(PROJECT_DIR)/formal/gate_enable_model.py --top xhci_ccm --gate ccm_bank_gate \
  --mux sg13g2_mux2_1 A0 A1 S X $(addprefix --unpack ,$(GATING_UNPACK))
GATING_SETTINGS = TOP=xhci_ccm GATE_MODULE=ccm_bank_gate GATE_MODEL="$(GATING_MODEL)" \
  EQUIV_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
  EQUIV_CONSTANTS="$(GATING_CONSTANTS)" EQUIV_BUDGET=$(GATING_BUDGET) SYNTH_PROOF_BUDGET=600 \
  SYNTH_THREADS=$(GATING_SYNTH_THREADS) NUM_CORES=$(GATING_THREADS)
GATING_RUN = $(TOOLS_DIR)/gating.sh

# one state left out of one covering condition
GATING_FAULT = $(PROJECT_DIR)/tests/faults/gate_cover_state.patch

.PHONY: gating-base gating-equivalence gating-equivalence-refuse

# the release 1.3 RTL, taken from git, with the changes of release 1.5
gating-base:
	rm -rf $(GATING_HOME)/base && mkdir -p $(GATING_HOME)/base/rtl
	for file in $$(git -C $(PROJECT_DIR) ls-tree --name-only $(GATING_BASE) rtl/); do \
	  git -C $(PROJECT_DIR) show $(GATING_BASE):$$file > $(GATING_HOME)/base/$$file || exit 1; \
	done
	patch -p1 -s -d $(GATING_HOME)/base < $(GATING_BASE_CHANGES)

# only a proof passes; a difference or no answer fails
gating-equivalence: gating-base
	@start=$$(date +%s); status=0; \
	$(GATING_SETTINGS) $(GATING_RUN) $(GATING_HOME)/check $(GATING_HOME)/base/rtl $(GATING_RTL) || status=$$?; \
	echo "gating equivalence, exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the patched copy must be refused with a difference, not with no answer
gating-equivalence-refuse: gating-base
	rm -rf $(GATING_HOME)/bad && mkdir -p $(GATING_HOME)/bad
	cp -r $(GATING_RTL) $(GATING_HOME)/bad/rtl
	patch -p1 -d $(GATING_HOME)/bad < $(GATING_FAULT)
	@start=$$(date +%s); status=0; \
	$(GATING_SETTINGS) $(GATING_RUN) $(GATING_HOME)/refuse $(GATING_HOME)/base/rtl $(GATING_HOME)/bad/rtl || status=$$?; \
	echo "gating equivalence of the patched copy, exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 1
