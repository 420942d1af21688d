# Sign-off from a clean checkout: the layout to GDS with its ECO stage, the
# hand-off views, the whole sign-off run, the shift workload's power and IR,
# and the project's own checks, ending in one verdict line. SIGNOFF_ARGS takes
# --record or --release.
SIGNOFF_CONFIG = signoff/xhci_ccm.toml
SIGNOFF_JOBS = 6
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff/logs
SHIFT_IR_CONFIG = $(SIGNOFF_CONFIG)
SHIFT_IR_OUT = build/signoff/shift_ir
SHIFT_IR_LOG = $(SIGNOFF_LOGS)/shift_ir.log
SHIFT_WORKLOAD = +test=shift_power

.PHONY: signoff shift-ir

shift-ir: $(FINAL_DEF)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SHIFT_IR_CONFIG) --only power,ir -D power_mode=shift -D power_workload=$(SHIFT_WORKLOAD) \
	  --out $(SHIFT_IR_OUT) -j 4 > $(SHIFT_IR_LOG) 2>&1; \
	  status=$$?; grep -e '^ *\(PASS\|FAIL\|ERROR\)' -e 'figures:' -e '^SIGNOFF' $(SHIFT_IR_LOG); \
	  [ $$status -eq 0 ] && grep -q '^ *PASS  power' $(SHIFT_IR_LOG) && grep -q '^ *PASS  ir' $(SHIFT_IR_LOG)

# Both levels, release 1.2 and its ECO of release 1.3, are signed off side by
# side with their shift IR runs and own checks, since most of each sign-off
# run is the DRC deck on one core.
ECO2_SIGNOFF_CONFIG = signoff/xhci_ccm_eco2.toml
ECO2_SHIFT_IR = SHIFT_IR_CONFIG=$(ECO2_SIGNOFF_CONFIG) SHIFT_IR_OUT=build/signoff/shift_ir_eco2 \
  SHIFT_IR_LOG=$(SIGNOFF_LOGS)/shift_ir_eco2.log CHECK_RESULTS=$(ECO2_RESULTS)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@verdict=""; \
	{ $(MAKE) --no-print-directory gds && $(MAKE) --no-print-directory handoff && \
	  $(MAKE) --no-print-directory eco2 && $(MAKE) --no-print-directory eco2-synth && \
	  $(MAKE) --no-print-directory eco2-handoff; } \
	  > $(SIGNOFF_LOGS)/build.log 2>&1 || verdict="$$verdict build"; \
	tail -3 $(SIGNOFF_LOGS)/build.log; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_eco2.log 2>&1 & \
	$(MAKE) --no-print-directory shift-ir > $(SIGNOFF_LOGS)/shift_ir.out 2>&1 & \
	$(MAKE) --no-print-directory shift-ir $(ECO2_SHIFT_IR) > $(SIGNOFF_LOGS)/shift_ir_eco2.out 2>&1 & \
	{ $(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1; \
	  $(MAKE) --no-print-directory eco2-own-checks > $(SIGNOFF_LOGS)/own_checks_eco2.log 2>&1; } & \
	wait; \
	for level in signoff signoff_eco2; do \
	  echo "== $$level"; grep -v '^ *PASS' $(SIGNOFF_LOGS)/$$level.log | tail -40; \
	  tail -1 $(SIGNOFF_LOGS)/$$level.log | grep -q '^SIGNOFF PASS' || verdict="$$verdict $$level"; \
	done; \
	for run in shift_ir shift_ir_eco2; do \
	  echo "== $$run"; grep -e '^ *\(PASS\|FAIL\|ERROR\)' -e 'figures:' -e '^SIGNOFF' $(SIGNOFF_LOGS)/$$run.log; \
	  grep -q '^ *PASS  power' $(SIGNOFF_LOGS)/$$run.log && grep -q '^ *PASS  ir' $(SIGNOFF_LOGS)/$$run.log \
	    || verdict="$$verdict $$run"; \
	done; \
	for checks in own_checks own_checks_eco2; do \
	  echo "== $$checks"; grep -e '^==' -e 'PASS' -e 'FAIL' $(SIGNOFF_LOGS)/$$checks.log; \
	  grep -q '^own checks: PASS' $(SIGNOFF_LOGS)/$$checks.log || verdict="$$verdict $$checks"; \
	done; \
	if [ -z "$$verdict" ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL:$$verdict"; exit 1; fi
