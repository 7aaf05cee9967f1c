# Latency on RTL and netlists

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LATENCY_DIR ?= $(BUILD)/latency
LATENCY_JOBS ?= 3
LATENCY_MODELS := $(LATENCY_DIR)/cells/cells.v

# bounds of the specification, in cycles of clk, and the lookup rates' lower bounds
LATENCY_BOUNDS := inv_latency_cycles=14 lookup_latency_cycles=13 inv_interval_cycles=2 sweep_cycles=300 \
  lookup_rate_spread>=0.995 lookup_rate_two_banks>=0.885 lookup_rate_one_bank>=0.444

LATENCY_RUN = LATENCY_BOUNDS="$(LATENCY_BOUNDS)" LATENCY_JOBS=$(LATENCY_JOBS) \
  BANK_NETLIST=$(BUILD)/tsu_bank/final.v TOP_NETLIST=$(BUILD)/tsu_top/final.v scripts/latency.sh

.PHONY: latency latency-rtl latency-bank-netlist latency-top-netlist latency-broken

$(LATENCY_MODELS): scripts/latency_models.sh
	FLOW_HOME=$(FLOW_HOME) scripts/latency_models.sh $@

latency-rtl: $(LATENCY_MODELS)
	$(LATENCY_RUN) rtl $(LATENCY_DIR)/rtl $(LATENCY_MODELS)

# the top's RTL with the bank's final netlist in all eight bank instances
latency-bank-netlist: $(LATENCY_MODELS)
	$(LATENCY_RUN) bank-netlist $(LATENCY_DIR)/bank-netlist $(LATENCY_MODELS)

# the top's final netlist with the bank's final netlist in its eight black boxes
latency-top-netlist: $(LATENCY_MODELS)
	$(LATENCY_RUN) top-netlist $(LATENCY_DIR)/top-netlist $(LATENCY_MODELS)

# The three builds run one after another, so that make -j keeps to
# LATENCY_JOBS threads, and each runs even when an earlier one fails.
latency: $(LATENCY_MODELS)
	@failed=""; for build in rtl bank-netlist top-netlist; do \
	  start=$$(date +%s); \
	  $(LATENCY_RUN) $$build $(LATENCY_DIR)/$$build $(LATENCY_MODELS) || failed="$$failed $$build"; \
	  echo "latency: $$build took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "latency: FAIL on$$failed"; exit 1; fi; \
	echo "latency: PASS on rtl, bank-netlist and top-netlist"

# case logs that must fail the check, each for its own reason
latency-broken:
	LATENCY_BOUNDS="$(LATENCY_BOUNDS)" tests/cases/latency_broken.sh $(LATENCY_DIR)/broken
