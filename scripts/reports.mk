# Layout checks of the project's own

BANK_DB ?= $(BUILD)/tsu_bank/final.odb
TOP_DB ?= $(BUILD)/tsu_top/final.odb
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

CHECK_SESSION = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow NUM_CORES=$(CHECK_THREADS) \
  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)

.PHONY: slvt-share bank-utilization bus-plan-facts bus-plan bus-plan-broken bus-plan-check

# ---------------------------------------------------------------- SLVT share

# SLVT cells are at most 28% of the cells at each level (Specification,
# Budgets and views). The failing case swaps half of the bank's logic cells
# to SLVT and must fail on its share.
SLVT_LIMIT := 28

slvt-share:
	@mkdir -p $(CHECK_DIR)
	DATABASE=$(BANK_DB) SWAPPED=$(CHECK_DIR)/slvt_swapped.odb $(CHECK_SESSION) tests/cases/slvt_swapped.tcl
	! LEVEL=tsu_bank DATABASE=$(CHECK_DIR)/slvt_swapped.odb SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(CHECK_SESSION) -log $(CHECK_DIR)/slvt_swapped.log scripts/slvt_share.tcl
	@grep -q "SLVT share .* is over the limit of $(SLVT_LIMIT)%" $(CHECK_DIR)/slvt_swapped.log \
	  || { echo "slvt-share: the swapped copy did not fail on its share"; exit 1; }
	@echo "slvt-share: the swapped copy fails on its share, as it should"
	@status=0; \
	LEVEL=tsu_bank DATABASE=$(BANK_DB) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_SESSION) scripts/slvt_share.tcl || status=1; \
	LEVEL=tsu_top DATABASE=$(TOP_DB) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_SESSION) scripts/slvt_share.tcl || status=1; \
	exit $$status

# ---------------------------------------------------------------- utilization

# The bank runs at 52% utilization once routed (Specification, Floorplan),
# and 50% to 56% passes. The failing case asks for 5% to 10%, which no bank
# can meet with its eight SRAMs alone near a quarter of the core.
UTILIZATION_BAND := 50 56

bank-utilization:
	@mkdir -p $(CHECK_DIR)
	! DATABASE=$(BANK_DB) UTILIZATION_BAND="5 10" \
	  $(CHECK_SESSION) -log $(CHECK_DIR)/utilization_band.log scripts/bank_utilization.tcl
	@grep -q "is outside 5% to 10%" $(CHECK_DIR)/utilization_band.log \
	  || { echo "bank-utilization: the narrow band did not fail"; exit 1; }
	@echo "bank-utilization: a band of 5% to 10% fails, as it should"
	DATABASE=$(BANK_DB) UTILIZATION_BAND="$(UTILIZATION_BAND)" $(CHECK_SESSION) scripts/bank_utilization.tcl

# ---------------------------------------------------------------- bus plan

# The bus plan in doc/bus_plan.rst is written by hand. The facts of every
# top-level bus come from the top database and the bank's slow and fast
# views. bus-plan writes the generated table from them, bus-plan-broken
# shows that an altered plan and altered facts fail, and bus-plan-check
# then compares the facts with the plan.
BUS_PLAN := doc/bus_plan.rst
BUS_PLAN_TABLE ?= doc/bus_plan_table.rst
BUS_FACTS = $(CHECK_DIR)/bus_plan.tsv
BUS_ALTERED = $(CHECK_DIR)/bus_plan_altered
BUS_FACT_INPUTS = $(TOP_DB) $(BANK)/tsu_bank_slow.lib $(BANK)/tsu_bank_fast.lib sdc/tsu_top_func.sdc scripts/bus_plan.tcl

# Derive the facts again unless they are complete, come from TOP_DB and are
# newer than every input. The database is not a prerequisite, because make
# would then bring the flow's stages behind it up to date.
bus-plan-facts:
	@mkdir -p $(CHECK_DIR)
	@for input in $(BUS_FACT_INPUTS); do \
	  test -f $$input || { echo "bus-plan: $$input does not exist"; exit 1; }; \
	done
	@if test -f $(BUS_FACTS) && test "$$(head -n 1 $(BUS_FACTS) | cut -f 2)" = "$(TOP_DB)" \
	  && test "$$(tail -n 1 $(BUS_FACTS))" = end && test -z "$$(find $(BUS_FACT_INPUTS) -newer $(BUS_FACTS))"; then \
	  echo "bus-plan: $(BUS_FACTS) is up to date with $(TOP_DB)"; \
	else \
	  rm -f $(BUS_FACTS); \
	  echo "bus-plan: deriving the facts of $(TOP_DB), log in $(CHECK_DIR)/bus_plan.log"; \
	  LEVEL=tsu_top BUILD_DIR=$(CHECK_DIR) BANK_DIR=$(BANK) CORNERS="slow fast" SDC_FILE=sdc/tsu_top_func.sdc \
	    DATABASE=$(TOP_DB) FACTS=$(BUS_FACTS) $(CHECK_SESSION) -log $(CHECK_DIR)/bus_plan.log scripts/bus_plan.tcl \
	    || { rm -f $(BUS_FACTS); exit 1; }; \
	fi

bus-plan: bus-plan-facts
	$(PYTHON) scripts/bus_plan.py table $(BUS_FACTS) $(BUS_PLAN_TABLE) --regenerate "make bus-plan TOP_DB=$(TOP_DB)"

bus-plan-broken: bus-plan-facts
	$(PYTHON) tests/cases/bus_plan_altered.py $(BUS_PLAN) $(BUS_FACTS) $(BUS_ALTERED)
	! $(PYTHON) scripts/bus_plan.py check $(BUS_ALTERED)/plan.rst $(BUS_FACTS) > $(BUS_ALTERED)/plan.log
	! $(PYTHON) scripts/bus_plan.py check $(BUS_PLAN) $(BUS_ALTERED)/facts.tsv > $(BUS_ALTERED)/facts.log
	@for copy in plan facts; do \
	  while IFS= read -r difference; do \
	    grep -qF "$$difference" $(BUS_ALTERED)/$$copy.log \
	      || { echo "bus-plan-broken: the altered $$copy passed '$$difference'"; exit 1; }; \
	  done < $(BUS_ALTERED)/$$copy.expected; \
	done
	@echo "bus-plan-broken: the altered plan and the altered facts fail on every difference, as they should"

bus-plan-check: bus-plan-broken
	$(PYTHON) scripts/bus_plan.py check $(BUS_PLAN) $(BUS_FACTS) --database $(TOP_DB)

# ---------------------------------------------------------------- pins

# The top's pins, clock and reset pins and M9 supply straps, as the chip
# integration notes give them, read from the top's final database.
.PHONY: pin-report
pin-report:
	@mkdir -p $(CHECK_DIR)
	DATABASE=$(TOP_DB) $(CHECK_SESSION) -log $(CHECK_DIR)/pin_report.log scripts/pin_report.tcl
