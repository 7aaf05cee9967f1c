# Lobby-TSU build

SHELL        := /bin/bash
BUILD        ?= build
SIGNOFF      ?= signoff
CHECK_CORES  ?= 4

.PHONY: all model test function function-top function-bank flow-ci early-top-synth signoff signoff-bank signoff-top project-checks clean

all: test

# protocol models, outside CI
model:
	$(MAKE) -C model

# testbench, coverage and mutants at both levels
function: function-top function-bank

function-top:
	$(SIGNOFF) run signoff/tsu_top.toml -j $(CHECK_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_top

function-bank:
	$(SIGNOFF) run signoff/tsu_bank.toml -j $(CHECK_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_bank

-include flow/flow.mk
-include scripts/flat_timing.mk
-include scripts/reports.mk
-include scripts/scan_sim.mk
-include scripts/xcheck.mk
-include scripts/track_budget.mk
-include scripts/handoff.mk
-include scripts/clock_report.mk
-include scripts/latency.mk
-include scripts/integration.mk

# The top is not placed in CI, so its early check reads the synthesized netlist.
early-top-synth: $(BUILD)/tsu_top/1_synth.v
	$(SIGNOFF) run signoff/tsu_top.toml -j $(CHECK_CORES) --early $(BUILD)/tsu_top/1_synth.v --out $(BUILD)/signoff/early_top_synth

# the bank through placement, its floorplan check and both levels' early checks
flow-ci: check-floorplan early-bank early-top-synth

# what CI runs; make -j3 test runs the three groups side by side
test: function-top function-bank flow-ci xcheck xcheck-broken

# Every level from its sources to GDS, each whole sign-off run, and the
# project's own checks. It runs for hours, outside CI. Each run's verdict
# is kept, so that a failing bank still lets the top and the checks run,
# and the target fails at the end if anything failed.
RUN_STATUS = mkdir -p $(BUILD)/signoff && echo $$? > $(BUILD)/signoff/$(1).status
signoff: signoff-bank signoff-top project-checks
	@failed=0; for level in tsu_bank tsu_top project_checks; do \
	  status=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null || echo missing); \
	  echo "signoff: $$level exit status $$status"; [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

# The top's layout needs the bank's views, not its sign-off, so with
# make -j2 the bank's sign-off run (on the bank's seven threads) goes
# beside the top's stages (on eight), and the top's sign-off waits for
# both.
.PHONY: bank-built top-built
bank-built:
	$(MAKE) bank-final bank-views

top-built: bank-built
	$(MAKE) top-final

signoff-bank: bank-built
	$(SIGNOFF) run signoff/tsu_bank.toml -j $(BANK_CORES) --out $(BUILD)/signoff/tsu_bank; $(call RUN_STATUS,tsu_bank)

signoff-top: top-built signoff-bank
	$(SIGNOFF) run signoff/tsu_top.toml -j $(NUM_CORES) --out $(BUILD)/signoff/tsu_top; $(call RUN_STATUS,tsu_top)

PROJECT_CHECKS := check-floorplan check-floorplan-top scan-sim-bank scan-sim-top scan-sim-broken xcheck xcheck-broken \
  flat-timing flat-timing-broken budgets budgets-broken slvt-share bank-utilization bus-plan-check abstract-check-broken \
  latency latency-broken handoff handoff-check handoff-check-broken clock-report
project-checks: signoff-top
	$(MAKE) -k $(PROJECT_CHECKS); $(call RUN_STATUS,project_checks)

clean:
	rm -rf $(BUILD)/*
