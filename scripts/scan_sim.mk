# Scan shift simulation

BANK_DATABASE ?= $(BANK)/final.odb
TOP_DATABASE ?= $(TOP)/final.odb
SCAN_SIM := $(BUILD)/scan_sim
SCAN_PATTERN ?= 128
IVERILOG ?= iverilog
VVP ?= vvp

SCAN_TRACE = FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -exit -no_init -threads 4
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,\
  $(KIT_MODELS)/asap7sc7p5t_$(group).v)

# Compile the shift testbench of the level traced in folder $(1), with the
# further netlists $(2). Icarus ignores the kit's specify blocks, so the
# simulation has zero cell delays and no timing checks; it prints one
# notice for each clock gate model's edge path.
define scan_compile
	$(IVERILOG) -g2012 -o $(1)/shift.vvp -s scan_sim_tb -I $(1) scripts/scan_sim_tb.sv \
	  $(1)/cells.v $(1)/netlist_sim.v $(2) rtl/common/fakeram7_128x64.sv $(SCAN_MODELS) 2> $(1)/compile.log \
	  || { cat $(1)/compile.log; exit 1; }
	@echo "scan-sim: compiled $(1)/shift.vvp, $$(grep -c 'sorry: ifnone' $(1)/compile.log) notices of unsupported clock gate paths in $(1)/compile.log"
endef

# Shift the pattern and require the testbench's pass line.
define scan_shift
	set -o pipefail; $(VVP) -n $(1)/shift.vvp +chains=$(1)/chains.txt +pattern=$(SCAN_PATTERN) 2>&1 | tee $(1)/shift.log
	@grep -q "^scan_sim: $(2) passed" $(1)/shift.log || { echo "scan-sim: $(1)/shift.log has no pass line"; exit 1; }
endef

.PHONY: scan-sim-bank scan-sim-top scan-sim-broken

scan-sim-bank:
	@test -f $(BANK_DATABASE) || { echo "scan-sim: $(BANK_DATABASE) not found"; exit 1; }
	@mkdir -p $(SCAN_SIM)/bank
	DATABASE=$(BANK_DATABASE) OUT_DIR=$(SCAN_SIM)/bank $(SCAN_TRACE) -log $(SCAN_SIM)/bank/trace.log scripts/scan_trace.tcl
	$(call scan_compile,$(SCAN_SIM)/bank,)
	$(call scan_shift,$(SCAN_SIM)/bank,tsu_bank)

# The top runs with the bank's own netlist in each bank instance, so that
# chains 0 to 95 pass through the banks' flops.
scan-sim-top:
	@test -f $(BANK_DATABASE) || { echo "scan-sim: $(BANK_DATABASE) not found"; exit 1; }
	@test -f $(TOP_DATABASE) || { echo "scan-sim: $(TOP_DATABASE) not found"; exit 1; }
	@mkdir -p $(SCAN_SIM)/top_bank $(SCAN_SIM)/top
	DATABASE=$(BANK_DATABASE) OUT_DIR=$(SCAN_SIM)/top_bank $(SCAN_TRACE) -log $(SCAN_SIM)/top_bank/trace.log scripts/scan_trace.tcl
	DATABASE=$(TOP_DATABASE) BANK_CHAINS=$(SCAN_SIM)/top_bank/chains.txt OUT_DIR=$(SCAN_SIM)/top \
	  $(SCAN_TRACE) -log $(SCAN_SIM)/top/trace.log scripts/scan_trace.tcl
	$(call scan_compile,$(SCAN_SIM)/top,$(SCAN_SIM)/top_bank/netlist_sim.v)
	$(call scan_shift,$(SCAN_SIM)/top,tsu_top)
	set -o pipefail; $(PYTHON_EXE) scripts/chain_lengths.py $(SCAN_SIM)/top/chains.txt | tee $(SCAN_SIM)/top/chain_lengths.txt

# Cut one bank chain and swap links between two others in a copy of the
# bank, and require the shift itself, not only the trace, to fail on each.
SCAN_BROKEN := $(SCAN_SIM)/broken
scan-sim-broken:
	@test -f $(BANK_DATABASE) || { echo "scan-sim: $(BANK_DATABASE) not found"; exit 1; }
	@mkdir -p $(SCAN_BROKEN)
	DATABASE=$(BANK_DATABASE) BROKEN=$(SCAN_BROKEN)/bank_broken.odb $(SCAN_TRACE) -log $(SCAN_BROKEN)/case.log tests/cases/bank_broken_scan.tcl
	DATABASE=$(SCAN_BROKEN)/bank_broken.odb OUT_DIR=$(SCAN_BROKEN) $(SCAN_TRACE) -log $(SCAN_BROKEN)/trace.log scripts/scan_trace.tcl
	$(call scan_compile,$(SCAN_BROKEN),)
	! $(VVP) -n $(SCAN_BROKEN)/shift.vvp +chains=$(SCAN_BROKEN)/chains.txt +pattern=$(SCAN_PATTERN) > $(SCAN_BROKEN)/shift.log 2>&1
	@grep -q "scan_sim: tsu_bank FAILED" $(SCAN_BROKEN)/shift.log || { echo "scan-sim-broken: the broken copy did not fail"; exit 1; }
	@chains=$$(sed -n 's/^case: broke chain \([0-9]*\),.*/\1/p' $(SCAN_BROKEN)/case.log); \
	test -n "$$chains" || { echo "scan-sim-broken: $(SCAN_BROKEN)/case.log names no broken chain"; exit 1; }; \
	for chain in $$chains; do \
	  grep -E "^shift: +$$chain +[0-9]+ +[a-z]+ +FAILED, [0-9]+ mismatches and [0-9]+ X" $(SCAN_BROKEN)/shift.log \
	    || { echo "scan-sim-broken: the shift did not fail on chain $$chain"; exit 1; }; \
	done
	@echo "scan-sim-broken: the broken copy fails its shift on chains $$(sed -n 's/^case: broke chain \([0-9]*\),.*/\1/p' $(SCAN_BROKEN)/case.log | tr '\n' ' ')as it should"
