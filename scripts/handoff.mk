# Hand-off views

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
OPENROAD ?= openroad
STA ?= sta
PYTHON_EXE ?= python3
BANK ?= $(BUILD)/tsu_bank
TOP ?= $(BUILD)/tsu_top
BANK_SIGNOFF ?= $(BUILD)/signoff/tsu_bank
TOP_SIGNOFF ?= $(BUILD)/signoff/tsu_top
FLAT_OUT ?= $(BUILD)/flat_timing
HANDOFF ?= $(BUILD)/handoff
CHECK_DIR ?= $(BUILD)/checks
HANDOFF_THREADS ?= 2
KIT ?= $(FLOW_HOME)/platforms/asap7

# runs that made the final databases, each level's views and each sign-off
HANDOFF_TOP_RUN ?= R82
HANDOFF_TOP_SIGNOFF_RUN ?= R82
HANDOFF_BANK_RUN ?= R74
HANDOFF_BANK_VIEWS_RUN ?= R74
HANDOFF_BANK_SIGNOFF_RUN ?= R74
HANDOFF_TOP_VIEWS_RUN ?= $(HANDOFF_TOP_RUN)

HANDOFF_STA = FLOW_HOME=$(FLOW_HOME) HANDOFF=$(HANDOFF) $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STAGE = $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)

# The netlists and the SPEF come from the sign-off run, which extracts the
# final database with the kit's via resistances and writes the netlist
# that its SPEF names, without fillers; flat timing reads the same pair.
# The kit has one extraction rule set, so the three corners' SPEF are the
# same file under three names.
HANDOFF_SPEF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_FILES = \
  tsu_bank.gds=$(BANK)/final.gds=$(HANDOFF_BANK_RUN) \
  tsu_top.gds=$(TOP)/final.gds=$(HANDOFF_TOP_RUN) \
  tsu_bank.lef=$(BANK)/tsu_bank.lef=$(HANDOFF_BANK_VIEWS_RUN) \
  tsu_top.lef=$(HANDOFF)/tsu_top.lef=$(HANDOFF_TOP_RUN) \
  $(foreach corner,slow typical fast,tsu_bank_$(corner).lib=$(BANK)/tsu_bank_$(corner).lib=$(HANDOFF_BANK_VIEWS_RUN)) \
  $(foreach corner,slow typical fast,tsu_top_$(corner).lib=$(TOP)/tsu_top_$(corner).lib=$(HANDOFF_TOP_VIEWS_RUN)) \
  tsu_bank.v=$(BANK_SIGNOFF)/layout/final.v=$(HANDOFF_BANK_SIGNOFF_RUN) \
  tsu_top.v=$(TOP_SIGNOFF)/layout/final.v=$(HANDOFF_TOP_SIGNOFF_RUN) \
  $(foreach pair,$(HANDOFF_SPEF_CORNERS),tsu_bank_$(word 1,$(subst :, ,$(pair))).spef=$(BANK_SIGNOFF)/parasitics/$(word 2,$(subst :, ,$(pair))).spef=$(HANDOFF_BANK_SIGNOFF_RUN)) \
  $(foreach pair,$(HANDOFF_SPEF_CORNERS),tsu_top_$(word 1,$(subst :, ,$(pair))).spef=$(TOP_SIGNOFF)/parasitics/$(word 2,$(subst :, ,$(pair))).spef=$(HANDOFF_TOP_SIGNOFF_RUN)) \
  $(foreach mode,func shift,tsu_bank_$(mode).sdc=sdc/tsu_bank_$(mode).sdc=$(HANDOFF_BANK_SIGNOFF_RUN)) \
  $(foreach mode,func shift,tsu_top_$(mode).sdc=sdc/tsu_top_$(mode).sdc=$(HANDOFF_TOP_SIGNOFF_RUN))

# sessions of the read-back: every corner in func, and shift at SS
HANDOFF_SESSIONS := $(foreach level,tsu_bank tsu_top,$(foreach corner,slow typical fast,$(level):func:$(corner)) $(level):shift:slow)

.PHONY: handoff handoff-check handoff-check-broken budgets-doc

# The hand-off takes the databases that sign-off ran on. Its only
# prerequisites are the top's timing views, which make writes from the
# top's final database after bringing that database up to date. The
# manifest script fails if any input of either sign-off run has changed
# since.
handoff: $(TOP_VIEWS)
	@mkdir -p $(HANDOFF)/log
	DATABASE=$(TOP)/final.odb LEF=$(HANDOFF)/log/tsu_top_raw.lef $(HANDOFF_STAGE) -log $(HANDOFF)/log/abstract.log scripts/handoff_abstract.tcl
	$(PYTHON_EXE) scripts/abstract_cutouts.py $(HANDOFF)/log/tsu_top_raw.lef $(HANDOFF)/tsu_top.lef
	$(PYTHON_EXE) scripts/handoff.py collect --out $(HANDOFF) --index runs/index.rst --record runs/handoff_manifest.rst \
	  --signoff $(BANK_SIGNOFF) --signoff $(TOP_SIGNOFF) $(HANDOFF_FILES)

# With the hand-off among the goals, as in the project checks, the
# read-back waits for it under make -j.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff-check handoff-check-broken: handoff
endif

# Each view read back once: the files against the manifest, each abstract
# against its layout, each netlist with its SPEF, Liberty and SDC in
# timing, and the top's Liberty against its netlist and abstract. Every
# part runs, and the target fails at the end if one failed.
handoff-check:
	@mkdir -p $(CHECK_DIR)/handoff
	@failed=""; \
	$(PYTHON_EXE) scripts/handoff.py verify --out $(HANDOFF) || failed="$$failed manifest"; \
	for level in tsu_bank tsu_top; do \
	  $(PYTHON_EXE) scripts/lef_gds_check.py $(KIT)/KLayout/asap7.lyt $(HANDOFF)/$$level.lef $(HANDOFF)/$$level.gds \
	    || failed="$$failed $$level-lef"; \
	done; \
	for session in $(HANDOFF_SESSIONS); do \
	  read level mode corner <<< "$${session//:/ }"; \
	  log=$(CHECK_DIR)/handoff/$${level}_$${mode}_$$corner.log; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner REPORT=$(CHECK_DIR)/handoff/$${level}_$${mode}_$$corner.rpt \
	    $(HANDOFF_STA) scripts/handoff_timing.tcl > $$log 2>&1; \
	  status=$$?; grep "^handoff-check" $$log; \
	  [ $$status = 0 ] && grep -q "^handoff-check $$level $$mode $$corner: PASS$$" $$log || failed="$$failed $$session"; \
	done; \
	for corner in slow typical fast; do \
	  log=$(CHECK_DIR)/handoff/tsu_top_liberty_$$corner.log; \
	  CORNER=$$corner $(HANDOFF_STA) scripts/handoff_liberty.tcl > $$log 2>&1; \
	  status=$$?; grep "^handoff-check" $$log; \
	  [ $$status = 0 ] && grep -q "^handoff-check tsu_top liberty $$corner: PASS$$" $$log || failed="$$failed tsu_top-liberty:$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAILED:$$failed"; exit 1; fi; \
	echo "handoff-check: every view reads back"

# an abstract, the manifest, a SPEF and each level's Liberty broken once,
# each of which must fail
handoff-check-broken:
	FLOW_HOME=$(FLOW_HOME) STA=$(STA) PYTHON_EXE=$(PYTHON_EXE) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  tests/cases/handoff_broken.sh $(HANDOFF) $(CHECK_DIR)/handoff_broken

# The bank's budgets, the clock its views assume against the edge that the
# top gives it, and the arrivals at its eight instances, from the hand-off
# and the flat timing of the same run
budgets-doc: $(FLAT_OUT)/func_slow/summary.tsv $(FLAT_OUT)/func_fast/summary.tsv
	@mkdir -p $(CHECK_DIR)/budgets
	set -o pipefail; for session in tsu_bank:slow tsu_top:slow tsu_top:typical tsu_top:fast; do \
	  read level corner <<< "$${session//:/ }"; \
	  LEVEL=$$level MODE=func CORNER=$$corner REPORT=$(CHECK_DIR)/budgets/$${level}_func_$$corner.rpt \
	    WRITTEN_SDC=$(CHECK_DIR)/budgets/$${level}_func.sdc $(HANDOFF_STA) scripts/handoff_timing.tcl \
	    | tee $(CHECK_DIR)/budgets/$${level}_func_$$corner.log | grep "^handoff-check" || exit 1; \
	done
	$(PYTHON_EXE) scripts/budgets_doc.py --handoff $(HANDOFF) --sessions $(CHECK_DIR)/budgets \
	  --views $(BANK) --flat $(FLAT_OUT) --out doc/budgets.rst
