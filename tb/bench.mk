# testbench of xhci_ccm: Verilator build and runs, and the same runs in the simulator
# (BENCH_SIM comes from the tool settings in tools/)

BENCH_DIR := build/bench
BENCH_RTL := rtl/ccm_pkg.sv $(sort $(filter-out rtl/ccm_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_TB := $(shell grep '^tb/' tb/bench.f)
BENCH_RUNS := workload commands ring bandwidth ownership cache resets mbist mbist_stuck mbist_coupling random shift
BENCH_PERIOD_NS := 8
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style
BENCH_BINARY := $(BENCH_DIR)/verilator/Vxhci_ccm_tb

.PHONY: bench-verilator bench-sim bench-cases bench-model own-window gate-activity

# Verilator drives none of the kit cells' delayed_* nets and lets their primitives race, so
# its build takes the bench's own models of the few kit cells that the RTL instantiates
BENCH_CELLS := tb/ccm_tb_cells.sv

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) tb/bench.f $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)
	grep -v -e '/sg13g2_stdcell\.v$$' -e '/sg13g2_udp\.v$$' tb/bench.f > $(BENCH_DIR)/verilator.f
	verilator $(BENCH_VERILATOR_FLAGS) --top-module xhci_ccm_tb -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_RTL) -f $(BENCH_DIR)/verilator.f $(BENCH_CELLS) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || (tail -20 $(BENCH_DIR)/verilator.log; false)

bench-verilator: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE' $(BENCH_DIR)/logs/$$run.log | tail -1); \
	  printf '%-10s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep -h '^FIGURE' $(BENCH_DIR)/logs/$$run.log; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$$run.log; then failed=1; fi; \
	done; exit $$failed

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_SIM) -f tb/bench.f $(BENCH_RTL) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/sim/$$run.log 2> $(BENCH_DIR)/sim/$$run.err || failed=1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE' $(BENCH_DIR)/sim/$$run.log | tail -1); \
	  printf '%-10s %s\n' $$run "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/sim/$$run.log; then failed=1; fi; \
	done; exit $$failed

bench-cases:
	python3 tests/gen_cases.py

bench-model:
	python3 -m pytest -q tests/test_model.py

# When the updates of the failed-command ordering steps land against the
# ownership of their key: the bench with a monitor bound into the cache, on the
# ownership run. The checker must then refuse a copy of the log with the
# update in ownership moved outside it, and one with that update missing.
OWN_WINDOW_DIR := build/own_window

own-window: $(BENCH_RTL) $(BENCH_TB) tb/ccm_own_window.sv scripts/own_window_check.py
	$(MAKE) --no-print-directory BENCH_DIR=$(OWN_WINDOW_DIR) BENCH_CELLS="tb/ccm_tb_cells.sv tb/ccm_own_window.sv" \
	  $(OWN_WINDOW_DIR)/verilator/Vxhci_ccm_tb
	$(OWN_WINDOW_DIR)/verilator/Vxhci_ccm_tb +test=ownership +period_ns=$(BENCH_PERIOD_NS) \
	  > $(OWN_WINDOW_DIR)/ownership.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE' -e '^OWN-WINDOW' $(OWN_WINDOW_DIR)/ownership.log | tail -1); \
	  echo "ownership: $$last"; [ "$$last" = "BENCH PASS" ]
	python3 scripts/own_window_check.py $(OWN_WINDOW_DIR)/ownership.log
	@sed -E '/update key 043 covered 1 marker 00006661/s/covered 1/covered 0/' $(OWN_WINDOW_DIR)/ownership.log \
	  > $(OWN_WINDOW_DIR)/ownership_moved.log
	@sed -E '/update key 043 covered 1 marker 00006661/d' $(OWN_WINDOW_DIR)/ownership.log \
	  > $(OWN_WINDOW_DIR)/ownership_missing.log
	@for bad in ownership_moved ownership_missing; do \
	  if python3 scripts/own_window_check.py $(OWN_WINDOW_DIR)/$$bad.log > $(OWN_WINDOW_DIR)/$$bad.check 2>&1; then \
	    echo "FAIL the own window check passed a bad input: $$bad"; exit 1; fi; \
	  grep -h -m1 FAIL $(OWN_WINDOW_DIR)/$$bad.check; done
	@echo "own window check refuses both bad inputs"

# Cycles in which each bank clock gate is enabled on the workload run, for the
# power estimate per bank. An empty list fails, since it means a build without
# gates.
GATE_ACTIVITY_DIR := build/gate_activity

gate-activity: $(BENCH_RTL) $(BENCH_TB) tb/ccm_gate_activity.sv
	@rm -f $(GATE_ACTIVITY_DIR)/gate_activity.txt
	$(MAKE) --no-print-directory BENCH_DIR=$(GATE_ACTIVITY_DIR) BENCH_CELLS="tb/ccm_tb_cells.sv tb/ccm_gate_activity.sv" \
	  $(GATE_ACTIVITY_DIR)/verilator/Vxhci_ccm_tb
	$(GATE_ACTIVITY_DIR)/verilator/Vxhci_ccm_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  > $(GATE_ACTIVITY_DIR)/workload.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE' -e '^GATE-ACTIVITY' $(GATE_ACTIVITY_DIR)/workload.log | tail -1); \
	  echo "workload: $$last"; [ "$$last" = "BENCH PASS" ]
	@grep '^GATE-ACTIVITY' $(GATE_ACTIVITY_DIR)/workload.log > $(GATE_ACTIVITY_DIR)/gate_activity.txt || \
	  (rm -f $(GATE_ACTIVITY_DIR)/gate_activity.txt; \
	   echo "FAIL no GATE-ACTIVITY line in $(GATE_ACTIVITY_DIR)/workload.log"; false)
	@echo "$$(wc -l < $(GATE_ACTIVITY_DIR)/gate_activity.txt) gates counted in $(GATE_ACTIVITY_DIR)/gate_activity.txt"
