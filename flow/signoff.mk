# Sign-off from a clean checkout: the layout to GDS with its ECO stage, the
# hand-off views, the whole sign-off run, the shift workload's power and IR,
# and the project's own checks, ending in one verdict line. SIGNOFF_ARGS takes
# --record or --release.
SIGNOFF_CONFIG = signoff/xhci_ccm.toml
SIGNOFF_JOBS = 8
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

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@verdict=""; \
	{ $(MAKE) --no-print-directory gds && $(MAKE) --no-print-directory handoff; } \
	  > $(SIGNOFF_LOGS)/build.log 2>&1 || verdict="$$verdict build"; \
	tail -3 $(SIGNOFF_LOGS)/build.log; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & \
	$(MAKE) --no-print-directory shift-ir > $(SIGNOFF_LOGS)/shift_ir.out 2>&1 & \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & \
	wait; \
	echo "== signoff"; grep -v '^ *PASS' $(SIGNOFF_LOGS)/signoff.log | tail -40; \
	tail -1 $(SIGNOFF_LOGS)/signoff.log | grep -q '^SIGNOFF PASS' || verdict="$$verdict signoff"; \
	echo "== shift_ir"; grep -e '^ *\(PASS\|FAIL\|ERROR\)' -e 'figures:' -e '^SIGNOFF' $(SIGNOFF_LOGS)/shift_ir.log; \
	grep -q '^ *PASS  power' $(SIGNOFF_LOGS)/shift_ir.log && grep -q '^ *PASS  ir' $(SIGNOFF_LOGS)/shift_ir.log \
	  || verdict="$$verdict shift_ir"; \
	echo "== own_checks"; grep -e '^==' -e 'PASS' -e 'FAIL' $(SIGNOFF_LOGS)/own_checks.log; \
	grep -q '^own checks: PASS' $(SIGNOFF_LOGS)/own_checks.log || verdict="$$verdict own_checks"; \
	if [ -z "$$verdict" ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL:$$verdict"; exit 1; fi
