# Top clock report, one corner a session

CLOCK_DB ?= $(TOP)/8_grt.odb
CLOCK_SPEF_DIR ?=
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
# the mode's constraints: sdc/tsu_top_shift.sdc times the crossings in shift
CLOCK_SDC ?= sdc/tsu_top_func.sdc

.PHONY: clock-report
clock-report: $(CLOCK_DB) $(BANK_VIEWS) $(CLOCK_SDC) scripts/clock_report.tcl
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in slow typical fast; do \
	  spef=""; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then spef=$(CLOCK_SPEF_DIR)/$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac).spef; fi; \
	  $(TOP_ENV) SDC_FILE=$(CLOCK_SDC) DATABASE=$(CLOCK_DB) SPEF=$$spef CORNERS=$$corner REPORT=$(CLOCK_REPORT_DIR)/clock_$$corner.rpt \
	    $(STAGE) -log $(CLOCK_REPORT_DIR)/clock_$$corner.log scripts/clock_report.tcl || exit 1; \
	done
