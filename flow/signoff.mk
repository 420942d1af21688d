# Sign-off from a clean checkout: the flow to GDS with its ECO stage, the
# hand-off views, the whole sign-off run, the shift workload's power and IR,
# and the project's own checks, ending in one verdict line. SIGNOFF_ARGS takes
# --record or --release.
SIGNOFF_CONFIG = signoff/xhci_ccm.toml
SIGNOFF_JOBS = 8
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff/logs
SHIFT_IR_OUT = build/signoff/shift_ir
SHIFT_WORKLOAD = +test=shift_power

.PHONY: signoff shift-ir

shift-ir: $(FINAL_DEF)
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_mode=shift -D power_workload=$(SHIFT_WORKLOAD) \
	  --out $(SHIFT_IR_OUT) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/shift_ir.log 2>&1; \
	  status=$$?; grep -e '^ *\(PASS\|FAIL\|ERROR\)' -e 'figures:' -e '^SIGNOFF' $(SIGNOFF_LOGS)/shift_ir.log; \
	  [ $$status -eq 0 ] && grep -q '^ *PASS  power' $(SIGNOFF_LOGS)/shift_ir.log && grep -q '^ *PASS  ir' $(SIGNOFF_LOGS)/shift_ir.log

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@verdict=""; \
	$(MAKE) --no-print-directory gds handoff > $(SIGNOFF_LOGS)/build.log 2>&1 || verdict="$$verdict build"; \
	tail -3 $(SIGNOFF_LOGS)/build.log; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1; \
	grep -v '^ *PASS' $(SIGNOFF_LOGS)/signoff.log | tail -40; \
	tail -1 $(SIGNOFF_LOGS)/signoff.log | grep -q '^SIGNOFF PASS' || verdict="$$verdict sign-off"; \
	$(MAKE) --no-print-directory shift-ir || verdict="$$verdict shift-ir"; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1; status=$$?; \
	grep -e '^==' -e 'PASS' -e 'FAIL' $(SIGNOFF_LOGS)/own_checks.log; \
	[ $$status -eq 0 ] || verdict="$$verdict own-checks"; \
	if [ -z "$$verdict" ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL:$$verdict"; exit 1; fi
