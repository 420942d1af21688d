# ECO after routing
ECO_WORK = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/eco
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_RECORD = $(ECO_REPORTS)/5_3_eco.txt
ECO_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(DESIGN_NAME)/parasitics
ECO_PLATFORM_SETTINGS = PLATFORM_DIR RCX_RULES DONT_USE_CELLS MATCH_CELL_FOOTPRINT

ECO_INPUTS = $(RESULTS)/5_route.odb $(SDC_FILES) flow/eco.tcl flow/fastroute.tcl
ECO_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CAP_MARGIN SLEW_MARGIN \
               FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SPEF_DIR ECO_ELECTRICAL_TRIGGER
$(eval $(call stage_stamp,eco,$(ECO_INPUTS),$(ECO_SETTINGS)))

# The platform's settings come from the stock flow itself, so that the ECO
# repairs with the same cells and extraction rules as the flow's own stages.
$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco.sha
	mkdir -p $(ECO_WORK) $(ECO_REPORTS) $(LOGS)
	$(ORFS) $(addprefix print-,$(ECO_PLATFORM_SETTINGS)) \
	  | sed -n "s/^\([A-Z_]*\): \(.*\)/export \1='\2'/p" > $(ECO_WORK)/platform.sh
	test $$(grep -c '^export' $(ECO_WORK)/platform.sh) -eq $(words $(ECO_PLATFORM_SETTINGS))
	. $(ECO_WORK)/platform.sh && \
	  ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$@.new ECO_RECORD=$(ECO_RECORD) ECO_WORK=$(ECO_WORK) \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  $(LAYOUT_RUN) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || { tail -20 $(LOGS)/5_3_eco.log; exit 1; }
	mv $@.new $@ && touch $@
	sed -n '/^$$/q;p' $(ECO_RECORD)

eco: $(RESULTS)/5_3_eco.odb

# Sign-off's parasitics are no input of the stamp, so that a sign-off run does
# not rebuild the layout it has judged. This round takes them up.
eco-round:
	rm -f $(STAMPS)/eco.sha
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco

.PHONY: eco eco-round
