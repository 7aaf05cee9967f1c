# Readings of the delivered top for the chip integration notes

# The notes' clock, window, supply, scan and pin figures, from the top's
# final database: the sign-off command's clocks and IR drop checks (mean
# arrival of each clock's registers and port register skew at each corner,
# each rail's drop), the clock report on that run's parasitics in each
# mode (the worst setup and hold between the two clocks), the scan shift
# check with its chain lengths, and the pin report. Each step runs even
# when an earlier one fails, and the target fails if any did.
INTEGRATION_DIR ?= $(BUILD)/integration

.PHONY: integration-readings
integration-readings:
	@mkdir -p $(INTEGRATION_DIR); failed=""; \
	$(SIGNOFF) run signoff/tsu_top.toml -j $(NUM_CORES) --only clocks,ir --out $(INTEGRATION_DIR)/signoff_top \
	  > $(INTEGRATION_DIR)/signoff_top.log 2>&1 || failed="$$failed signoff"; \
	tail -3 $(INTEGRATION_DIR)/signoff_top.log; \
	grep -q "^PASS  clocks" $(INTEGRATION_DIR)/signoff_top.log || failed="$$failed clocks"; \
	grep -q "^PASS  ir" $(INTEGRATION_DIR)/signoff_top.log || failed="$$failed ir"; \
	for mode in func shift; do \
	  $(MAKE) clock-report CLOCK_DB=$(TOP)/final.odb CLOCK_SPEF_DIR=$(INTEGRATION_DIR)/signoff_top/parasitics \
	    CLOCK_SDC=sdc/tsu_top_$$mode.sdc CLOCK_REPORT_DIR=$(INTEGRATION_DIR)/clock_$$mode || failed="$$failed clock-report-$$mode"; \
	done; \
	$(MAKE) scan-sim-top || failed="$$failed scan-sim-top"; \
	$(MAKE) pin-report || failed="$$failed pin-report"; \
	if [ -n "$$failed" ]; then echo "integration-readings: FAILED:$$failed"; exit 1; fi; \
	echo "integration-readings: every reading made, in $(INTEGRATION_DIR)"
