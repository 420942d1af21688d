# Sign-off from a clean checkout: release 1.0 to GDS with its ECO stage, the
# 1.1 ECO on that database, the hand-off views of both, the whole sign-off
# run of each configuration, the shift workload's power and IR, and the
# project's own checks, ending in one verdict line. SIGNOFF_ARGS takes
# --record or --release for both runs.
SIGNOFF_CONFIG = signoff/xhci_ccm.toml
ECO1_SIGNOFF_CONFIG = signoff/xhci_ccm_eco1.toml
SIGNOFF_JOBS = 4
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff/logs
SHIFT_IR_CONFIG = $(SIGNOFF_CONFIG)
SHIFT_IR_OUT = build/signoff/shift_ir
SHIFT_IR_LOG = $(SIGNOFF_LOGS)/shift_ir.log
SHIFT_WORKLOAD = +test=shift_power

.PHONY: signoff shift-ir eco1-shift-ir

shift-ir: $(FINAL_DEF)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SHIFT_IR_CONFIG) --only power,ir -D power_mode=shift -D power_workload=$(SHIFT_WORKLOAD) \
	  --out $(SHIFT_IR_OUT) -j $(SIGNOFF_JOBS) > $(SHIFT_IR_LOG) 2>&1; \
	  status=$$?; grep -e '^ *\(PASS\|FAIL\|ERROR\)' -e 'figures:' -e '^SIGNOFF' $(SHIFT_IR_LOG); \
	  [ $$status -eq 0 ] && grep -q '^ *PASS  power' $(SHIFT_IR_LOG) && grep -q '^ *PASS  ir' $(SHIFT_IR_LOG)

eco1-shift-ir:
	$(MAKE) --no-print-directory shift-ir CHECK_RESULTS=$(ECO1_RESULTS) SHIFT_IR_CONFIG=$(ECO1_SIGNOFF_CONFIG) \
	  SHIFT_IR_OUT=build/signoff/shift_ir_eco1 SHIFT_IR_LOG=$(SIGNOFF_LOGS)/shift_ir_eco1.log

# The two hand-offs, the two sign-off runs and the checks after them go side
# by side, since most of each sign-off run is the DRC deck on one core.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@verdict=""; \
	{ $(MAKE) --no-print-directory gds && $(MAKE) --no-print-directory -j 2 handoff eco1-handoff; } \
	  > $(SIGNOFF_LOGS)/build.log 2>&1 || verdict="$$verdict build"; \
	tail -3 $(SIGNOFF_LOGS)/build.log; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & \
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_eco1.log 2>&1 & \
	wait; \
	for log in signoff signoff_eco1; do \
	  echo "== $$log"; grep -v '^ *PASS' $(SIGNOFF_LOGS)/$$log.log | tail -40; \
	  tail -1 $(SIGNOFF_LOGS)/$$log.log | grep -q '^SIGNOFF PASS' || verdict="$$verdict $$log"; \
	done; \
	$(MAKE) --no-print-directory shift-ir > $(SIGNOFF_LOGS)/shift_ir.out 2>&1 & \
	$(MAKE) --no-print-directory eco1-shift-ir > $(SIGNOFF_LOGS)/shift_ir_eco1.out 2>&1 & \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & \
	$(MAKE) --no-print-directory eco1-own-checks > $(SIGNOFF_LOGS)/own_checks_eco1.log 2>&1 & \
	wait; \
	for log in shift_ir shift_ir_eco1; do \
	  echo "== $$log"; grep -e '^ *\(PASS\|FAIL\|ERROR\)' -e 'figures:' -e '^SIGNOFF' $(SIGNOFF_LOGS)/$$log.log; \
	  grep -q '^ *PASS  power' $(SIGNOFF_LOGS)/$$log.log && grep -q '^ *PASS  ir' $(SIGNOFF_LOGS)/$$log.log \
	    || verdict="$$verdict $$log"; \
	done; \
	for log in own_checks own_checks_eco1; do \
	  echo "== $$log"; grep -e '^==' -e 'PASS' -e 'FAIL' $(SIGNOFF_LOGS)/$$log.log; \
	  grep -q '^own checks: PASS' $(SIGNOFF_LOGS)/$$log.log || verdict="$$verdict $$log"; \
	done; \
	if [ -z "$$verdict" ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL:$$verdict"; exit 1; fi
