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

# The sequencer, the cache and the DMA arbiter compared as one cluster, on one
# clock, with every signal from the rest of the design left free. The removal
# rests on what these three do to one another, so a comparison module by
# module would report differences that cannot occur.
CLUSTER_HOME = $(REMOVAL_HOME)/cluster
CLUSTER_WRAPPER = $(PROJECT_DIR)/formal/ccm_command_cluster.sv
CLUSTER_BUDGET ?= 1500
CLUSTER_THREADS ?= 3
CLUSTER_SETTINGS = TOP=ccm_command_cluster EQUIV_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  EQUIV_CLOCKS=clk EQUIV_CONSTANTS="test_mode=0" EQUIV_RESETS="rst_n=0" \
  EQUIV_BUDGET=$(CLUSTER_BUDGET) SYNTH_PROOF_BUDGET=300 SYNTH_THREADS=1 NUM_CORES=$(CLUSTER_THREADS)

# The bad copy inverts the low length bit of a DMA read request while it is
# valid. The fetcher's request can reach the port a few cycles after reset.
CLUSTER_BAD_FILE = ccm_dma_arb.sv
CLUSTER_BAD_EDIT = s/assign dma_rd_req_len = request_out_len;/assign dma_rd_req_len = request_out_len ^ 2'd1;/

.PHONY: cluster-bad cluster-equivalence cluster-equivalence-refuse

cluster-bad:
	rm -rf $(CLUSTER_HOME)/bad && mkdir -p $(CLUSTER_HOME)/bad
	cp -r $(PROJECT_DIR)/rtl $(CLUSTER_HOME)/bad/rtl
	sed -i "$(CLUSTER_BAD_EDIT)" $(CLUSTER_HOME)/bad/rtl/$(CLUSTER_BAD_FILE)
	! cmp -s $(PROJECT_DIR)/rtl/$(CLUSTER_BAD_FILE) $(CLUSTER_HOME)/bad/rtl/$(CLUSTER_BAD_FILE)

# only a proof passes; a difference or no answer fails
cluster-equivalence: removal-base
	@status=0; \
	verdict=$$($(CLUSTER_SETTINGS) $(REMOVAL_RUN) $(CLUSTER_HOME)/check $(REMOVAL_HOME)/base/rtl $(PROJECT_DIR)/rtl $(CLUSTER_WRAPPER)) || status=$$?; \
	echo "cluster equivalence, exit $$status: $$verdict"; \
	exit $$status

cluster-equivalence-refuse: removal-base cluster-bad
	@status=0; \
	verdict=$$($(CLUSTER_SETTINGS) $(REMOVAL_RUN) $(CLUSTER_HOME)/refuse $(REMOVAL_HOME)/base/rtl $(CLUSTER_HOME)/bad/rtl $(CLUSTER_WRAPPER)) || status=$$?; \
	echo "cluster equivalence of the bad copy, exit $$status: $$verdict"; \
	test $$status -eq 1

# The same cluster, both versions side by side with the open formal tools and
# functional models of the macros, searched for a difference at the outputs
# cycle by cycle from reset. A pass is bounded by the depth and proves nothing
# beyond it.
BOUND_HOME = $(REMOVAL_HOME)/bound
BOUND_DEPTH ?= 60
BOUND_BUDGET ?= 2100
BOUND_RUN = python3 $(PROJECT_DIR)/formal/removal_bound.py --depth $(BOUND_DEPTH) --budget $(BOUND_BUDGET)

.PHONY: bound-equivalence bound-equivalence-refuse

bound-equivalence: removal-base
	@status=0; \
	verdict=$$($(BOUND_RUN) $(BOUND_HOME)/check $(REMOVAL_HOME)/base/rtl $(PROJECT_DIR)/rtl) || status=$$?; \
	echo "bounded comparison, exit $$status: $$verdict"; \
	exit $$status

bound-equivalence-refuse: removal-base cluster-bad
	@status=0; \
	verdict=$$($(BOUND_RUN) $(BOUND_HOME)/refuse $(REMOVAL_HOME)/base/rtl $(CLUSTER_HOME)/bad/rtl) || status=$$?; \
	echo "bounded comparison of the bad copy, exit $$status: $$verdict"; \
	test $$status -eq 1

# Facts of the release 1.1 cluster on which the removal rests, each proved
# alone from reset with every input free and the macros reading any value:
# the command state never reaches COMMAND_DRAIN (3) or COMMAND_RESPOND (4),
# the write request skid never fills, and the slow path never reaches
# SLOW_WRITE_BUFFER (17).
FACT_HOME = $(REMOVAL_HOME)/facts
FACT_BUDGET ?= 1500
FACTS = drain:u_cache.command_state:3 respond:u_cache.command_state:4 \
  skid:u_dma.write_request_skid_valid:1 slow_write:u_cache.slow_state:17
# values that are reached, the first after the tag clear and the second a few
# cycles after reset, which the same check must find
REACHED_FACTS = clear:u_cache.clear_busy:0 request:u_dma.request_out_valid:1
FACT_RUN = python3 $(PROJECT_DIR)/formal/removal_bound.py --engine pdr --free-macros --depth 20 --budget $(FACT_BUDGET)

.PHONY: removal-facts removal-facts-refuse

removal-facts: removal-base
	@failed=0; \
	for fact in $(FACTS); do \
	  name=$${fact%%:*}; rest=$${fact#*:}; \
	  status=0; \
	  verdict=$$($(FACT_RUN) --probe $${rest%:*} --never $${rest##*:} $(FACT_HOME)/$$name \
	    $(REMOVAL_HOME)/base/rtl $(REMOVAL_HOME)/base/rtl) || status=$$?; \
	  echo "fact $$name, exit $$status: $$verdict"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

removal-facts-refuse: removal-base
	@failed=0; \
	for fact in $(REACHED_FACTS); do \
	  name=$${fact%%:*}; rest=$${fact#*:}; \
	  status=0; \
	  verdict=$$($(FACT_RUN) --probe $${rest%:*} --never $${rest##*:} $(FACT_HOME)/reached_$$name \
	    $(REMOVAL_HOME)/base/rtl $(REMOVAL_HOME)/base/rtl) || status=$$?; \
	  echo "reached value $$name, exit $$status: $$verdict"; \
	  [ $$status -eq 1 ] || failed=1; \
	done; \
	exit $$failed
