# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
BUILD ?= build

# Placement repeats only at a fixed thread count. The bank runs on seven
# threads and the top on eight, so that both fit the machine's fifteen
# cores side by side.
NUM_CORES := 8
BANK_CORES := 7
# The top's detailed routing takes twelve, leaving three for the tests.
# The bank's detailed routing and its routed ECO run before anything else
# can start, so they take fourteen.
ROUTE_CORES := 12
BANK_ROUTE_CORES := 14

FLOW_DIR := $(CURDIR)/flow
BANK := $(BUILD)/tsu_bank
TOP := $(BUILD)/tsu_top

include flow/synth.mk

STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
  $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
ROUTE_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(ROUTE_CORES) \
  $(OPENROAD) -exit -no_init -threads $(ROUTE_CORES)
BANK_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(BANK_CORES) \
  $(OPENROAD) -exit -no_init -threads $(BANK_CORES)
BANK_ROUTE_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(BANK_ROUTE_CORES) \
  $(OPENROAD) -exit -no_init -threads $(BANK_ROUTE_CORES)

# GDS from the final DEF and the kit's cell layouts, by KLayout. The SRAM
# abstract has no layout of its own, so its cell stays empty.
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(KIT)/lef
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS := $(foreach flavor,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(abspath $(3)) --reference-dir $(abspath $(2))
	@# Only the LEF files named here: the bank's folder holds two abstracts of one macro.
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(2)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_128x64' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(abspath $(2))/final.def \
	  -rd in_files="$(abspath $(4))" -rd seal_file="" -rd out_file=$(abspath $(2))/final.gds \
	  -rd tech_file=$(abspath $(2))/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/stream.log 2>&1 \
	  || { tail -20 $(2)/stream.log; exit 1; }
	@grep -E "ERROR|WARNING" $(2)/stream.log || true
endef

# Each stage writes one database under build/LEVEL and reruns when the
# checksum of its inputs changes. The checksum file is rewritten only then,
# so an edit restarts the flow from the stage that reads the edited file,
# and a file touched without a change restarts nothing.
define checksum
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# sources
COMMON_RTL := $(filter-out %/fakeram7_128x64.sv,$(sort $(wildcard rtl/common/*.sv)))
BANK_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL := $(BANK_RTL) $(sort $(wildcard rtl/top/*.sv))
SETUP := flow/scripts/setup.tcl flow/scripts/checks.tcl
PLACE_SCRIPTS := $(SETUP) flow/scripts/settings.tcl flow/scripts/scan.tcl

# ---------------------------------------------------------------- bank

BANK_ENV = LEVEL=tsu_bank BUILD_DIR=$(BANK) SDC_FILE=sdc/tsu_bank_func.sdc

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-gpl bank-place bank-cts bank-grt bank-route bank-eco bank-final bank-views
bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-scan: $(BANK)/4_scan.odb
bank-gpl: $(BANK)/5_gplace.odb
bank-place: $(BANK)/6_place.odb
bank-cts: $(BANK)/7_cts.odb
bank-grt: $(BANK)/8_grt.odb
bank-route: $(BANK)/9_route.odb
bank-eco: $(BANK)/10_eco.odb
bank-final: $(BANK)/final.gds
bank-views: $(BANK)/tsu_bank.lef $(BANK)/tsu_bank_slow.lib $(BANK)/tsu_bank_typical.lib $(BANK)/tsu_bank_fast.lib

$(BANK)/synth.sum: $(BANK_RTL) flow/tsu_bank/config.mk sdc/tsu_bank_func.sdc flow/synth.mk FORCE
	$(checksum)
$(BANK)/1_synth.v: $(BANK)/synth.sum
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tsu_bank/config.mk WORK_HOME=$(abspath $(BUILD))/flow-tsu_bank clean_synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tsu_bank/config.mk WORK_HOME=$(abspath $(BUILD))/flow-tsu_bank \
	  $(abspath $(BUILD))/flow-tsu_bank/results/asap7/tsu_bank/base/1_2_yosys.v
	mkdir -p $(BANK)/reports
	cp $(BUILD)/flow-tsu_bank/reports/asap7/tsu_bank/base/synth_stat.txt $(BANK)/reports/synth_stat.txt
	cp $(BUILD)/flow-tsu_bank/results/asap7/tsu_bank/base/1_2_yosys.v $@

$(BANK)/floorplan.sum: $(BANK)/1_synth.v flow/scripts/bank_floorplan.tcl sdc/tsu_bank_func.sdc $(SETUP) FORCE
	$(checksum)
$(BANK)/2_floorplan.odb: $(BANK)/floorplan.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/2_floorplan.log flow/scripts/bank_floorplan.tcl

$(BANK)/pdn.sum: $(BANK)/2_floorplan.odb flow/scripts/bank_pdn.tcl $(SETUP) FORCE
	$(checksum)
$(BANK)/3_pdn.odb: $(BANK)/pdn.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/3_pdn.log flow/scripts/bank_pdn.tcl

$(BANK)/scan.sum: $(BANK)/3_pdn.odb flow/scripts/scan_swap.tcl flow/scripts/scan.tcl $(SETUP) FORCE
	$(checksum)
$(BANK)/4_scan.odb: $(BANK)/scan.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/4_scan.log flow/scripts/scan_swap.tcl

# The abstract from global placement carries the bank's final outline and
# pins, so the top's floorplan and placement need not wait for the bank's
# layout; the views stage checks it against the final abstract.
# OpenROAD's abstract covers the pins with the obstructions of their own
# layer, so that the top's router finds no access point on them (DRT-0073);
# scripts/abstract_cutouts.py cuts each signal pin out and checks the result.
$(BANK)/abstract.sum: $(BANK)/5_gplace.odb flow/scripts/bank_abstract.tcl flow/scripts/checks.tcl scripts/abstract_cutouts.py FORCE
	$(checksum)
$(BANK)/tsu_bank_abstract.lef: $(BANK)/abstract.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/abstract.log flow/scripts/bank_abstract.tcl
	$(PYTHON_EXE) scripts/abstract_cutouts.py $(BANK)/tsu_bank_abstract_raw.lef $@

$(BANK)/gplace.sum: $(BANK)/4_scan.odb flow/scripts/place_global.tcl sdc/tsu_bank_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(BANK)/5_gplace.odb: $(BANK)/gplace.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/5_gplace.log flow/scripts/place_global.tcl

$(BANK)/place.sum: $(BANK)/5_gplace.odb flow/scripts/place_detail.tcl sdc/tsu_bank_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(BANK)/6_place.odb: $(BANK)/place.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/6_place.log flow/scripts/place_detail.tcl

$(BANK)/cts.sum: $(BANK)/6_place.odb flow/scripts/cts.tcl sdc/tsu_bank_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(BANK)/7_cts.odb: $(BANK)/cts.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/7_cts.log flow/scripts/cts.tcl

$(BANK)/grt.sum: $(BANK)/7_cts.odb flow/scripts/global_route.tcl flow/scripts/grt_layers.tcl flow/scripts/grt_finish.tcl sdc/tsu_bank_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(BANK)/8_grt.odb: $(BANK)/grt.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/8_grt.log flow/scripts/global_route.tcl

$(BANK)/route.sum: $(BANK)/8_grt.odb flow/scripts/detail_route.tcl $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(BANK)/9_route.odb: $(BANK)/route.sum
	$(BANK_ENV) $(BANK_ROUTE_STAGE) -log $(BANK)/9_route.log flow/scripts/detail_route.tcl

$(BANK)/9_route.spef: $(BANK)/9_route.odb flow/scripts/extract.tcl
	DATABASE=$(BANK)/9_route.odb SPEF=$@ $(BANK_ENV) $(BANK_STAGE) -log $(BANK)/extract.log flow/scripts/extract.tcl

$(BANK)/eco.sum: $(BANK)/9_route.odb $(BANK)/9_route.spef flow/scripts/eco.tcl flow/scripts/port_buffers.tcl sdc/tsu_bank_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(BANK)/10_eco.odb: $(BANK)/eco.sum
	$(BANK_ENV) $(BANK_ROUTE_STAGE) -log $(BANK)/10_eco.log flow/scripts/eco.tcl

$(BANK)/finish.sum: $(BANK)/10_eco.odb flow/scripts/finish.tcl $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(BANK)/final.odb $(BANK)/final.def $(BANK)/final.v &: $(BANK)/finish.sum
	$(BANK_ENV) $(BANK_STAGE) -log $(BANK)/finish.log flow/scripts/finish.tcl

$(BANK)/final.gds: $(BANK)/final.def
	$(call stream,tsu_bank,$(BANK),$(KIT_LEFS) $(KIT_LEF)/fakeram7_128x64.lef,$(KIT_GDS))

# Views come from the latest bank database, one corner a session, so that
# the fast view keeps its own clock-to-output. The final LEF's pins are
# checked against the abstract from global placement, which must exist
# first: nothing else builds it since the top's floorplan reads the final
# LEF, and a clean clone's make -j2 signoff stopped here without it (R61).
BANK_LAYOUT ?= $(BANK)/final.odb
$(BANK)/views.sum: $(BANK_LAYOUT) flow/scripts/bank_views.tcl sdc/tsu_bank_func.sdc scripts/abstract_cutouts.py $(SETUP) FORCE
	$(checksum)
$(BANK)/tsu_bank.lef $(BANK)/tsu_bank_slow.lib $(BANK)/tsu_bank_typical.lib $(BANK)/tsu_bank_fast.lib &: $(BANK)/views.sum | $(BANK)/tsu_bank_abstract.lef
	$(BANK_ENV) DATABASE=$(BANK_LAYOUT) CORNERS=slow $(BANK_STAGE) -log $(BANK)/views_slow.log flow/scripts/bank_views.tcl
	$(BANK_ENV) DATABASE=$(BANK_LAYOUT) CORNERS=typical $(BANK_STAGE) -log $(BANK)/views_typical.log flow/scripts/bank_views.tcl
	$(BANK_ENV) DATABASE=$(BANK_LAYOUT) CORNERS=fast $(BANK_STAGE) -log $(BANK)/views_fast.log flow/scripts/bank_views.tcl
	$(PYTHON_EXE) scripts/abstract_cutouts.py $(BANK)/tsu_bank_raw.lef $(BANK)/tsu_bank.lef
	$(PYTHON_EXE) scripts/lef_pins_match.py tsu_bank $(BANK)/tsu_bank_abstract.lef $(BANK)/tsu_bank.lef

# The checks' failing cases: the final abstract with the clock pin moved,
# and OpenROAD's abstract before the cut, whose obstructions cover every pin.
.PHONY: abstract-check-broken
abstract-check-broken: $(BANK)/tsu_bank.lef
	@mkdir -p $(BUILD)/checks
	sed -E '/^ *PIN clk$$/,/END clk/ s/RECT +([0-9.]+)/RECT 1.000/' $< > $(BUILD)/checks/tsu_bank_moved.lef
	! $(PYTHON_EXE) scripts/lef_pins_match.py tsu_bank $(BANK)/tsu_bank_abstract.lef $(BUILD)/checks/tsu_bank_moved.lef
	! $(PYTHON_EXE) scripts/abstract_cutouts.py --check $(BANK)/tsu_bank_raw.lef

# ---------------------------------------------------------------- top

# The top is laid out with the bank's final LEF, the one that its sign-off
# compares the layout with: the abstract from the bank's global placement
# has no obstructions on the SLVT implant layers, which only the bank's
# timing repair brings in (R36). The bank's timing views join at the clock
# tree, which balances the top's registers to the bank's insertion delay.
TOP_ENV = LEVEL=tsu_top BUILD_DIR=$(TOP) BANK_DIR=$(BANK) SDC_FILE=sdc/tsu_top_func.sdc
BANK_VIEWS := $(BANK)/tsu_bank.lef $(BANK)/tsu_bank_slow.lib $(BANK)/tsu_bank_typical.lib $(BANK)/tsu_bank_fast.lib

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place top-cts top-grt top-route top-eco top-final
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-gpl: $(TOP)/5_gplace.odb
top-place: $(TOP)/6_place.odb
top-cts: $(TOP)/7_cts.odb
top-grt: $(TOP)/8_grt.odb
top-route: $(TOP)/9_route.odb
top-eco: $(TOP)/10_eco.odb
top-final: $(TOP)/final.gds

$(TOP)/synth.sum: $(TOP_RTL) flow/tsu_top/config.mk sdc/tsu_top_func.sdc flow/synth.mk FORCE
	$(checksum)
$(TOP)/1_synth.v: $(TOP)/synth.sum
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tsu_top/config.mk WORK_HOME=$(abspath $(BUILD))/flow-tsu_top clean_synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tsu_top/config.mk WORK_HOME=$(abspath $(BUILD))/flow-tsu_top \
	  $(abspath $(BUILD))/flow-tsu_top/results/asap7/tsu_top/base/1_2_yosys.v
	mkdir -p $(TOP)/reports
	cp $(BUILD)/flow-tsu_top/reports/asap7/tsu_top/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	@# The black-boxed banks keep their parameters, which OpenROAD's netlist reader refuses.
	perl -0pe 's/\btsu_bank #\((?:[^()]|\([^()]*\))*\)\s*/tsu_bank /g' \
	  $(BUILD)/flow-tsu_top/results/asap7/tsu_top/base/1_2_yosys.v > $@

$(TOP)/floorplan.sum: $(TOP)/1_synth.v $(BANK)/tsu_bank.lef flow/scripts/top_floorplan.tcl sdc/tsu_top_func.sdc $(SETUP) FORCE
	$(checksum)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/2_floorplan.log flow/scripts/top_floorplan.tcl

$(TOP)/pdn.sum: $(TOP)/2_floorplan.odb flow/scripts/top_pdn.tcl $(SETUP) FORCE
	$(checksum)
$(TOP)/3_pdn.odb: $(TOP)/pdn.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/3_pdn.log flow/scripts/top_pdn.tcl

$(TOP)/scan.sum: $(TOP)/3_pdn.odb flow/scripts/scan_swap.tcl flow/scripts/scan.tcl $(SETUP) FORCE
	$(checksum)
$(TOP)/4_scan.odb: $(TOP)/scan.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/4_scan.log flow/scripts/scan_swap.tcl

$(TOP)/gplace.sum: $(TOP)/4_scan.odb flow/scripts/place_global.tcl $(wildcard flow/tsu_top/place_global.tcl) sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/5_gplace.odb: $(TOP)/gplace.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/5_gplace.log flow/scripts/place_global.tcl

$(TOP)/place.sum: $(TOP)/5_gplace.odb flow/scripts/place_detail.tcl sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/6_place.odb: $(TOP)/place.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/6_place.log flow/scripts/place_detail.tcl

$(TOP)/cts.sum: $(TOP)/6_place.odb $(BANK_VIEWS) flow/scripts/cts.tcl flow/scripts/top_trunk.tcl flow/scripts/top_tree.tcl sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/7_cts.odb: $(TOP)/cts.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/7_cts.log flow/scripts/cts.tcl

# Bump feed points for the top's IR drop, from its power grid
.PHONY: bump-sources
bump-sources: $(TOP)/3_pdn.odb scripts/bump_sources.tcl
	DATABASE=$(TOP)/3_pdn.odb OUTPUT=signoff/tsu_top_bumps.toml $(STAGE) scripts/bump_sources.tcl

# The top's global route stage ends after setup repair, and its hold
# repair starts from that database in a stage of its own.
$(TOP)/grt.sum: $(TOP)/7_cts.odb flow/scripts/global_route.tcl flow/scripts/grt_layers.tcl flow/scripts/port_buffers.tcl \
  flow/scripts/top_trunk.tcl flow/scripts/top_tree.tcl sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/8_grt_setup.odb: $(TOP)/grt.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/8_grt_setup.log flow/scripts/global_route.tcl

$(TOP)/hold.sum: $(TOP)/8_grt_setup.odb flow/scripts/top_hold.tcl flow/scripts/hold_insert.tcl flow/scripts/port_buffers.tcl \
  flow/scripts/grt_layers.tcl flow/scripts/top_trunk.tcl flow/scripts/top_tree.tcl \
  flow/scripts/grt_finish.tcl sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/8_grt.odb: $(TOP)/hold.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/8_grt.log flow/scripts/top_hold.tcl

$(TOP)/route.sum: $(TOP)/8_grt.odb flow/scripts/detail_route.tcl $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/9_route.odb: $(TOP)/route.sum
	$(TOP_ENV) $(ROUTE_STAGE) -log $(TOP)/9_route.log flow/scripts/detail_route.tcl

$(TOP)/9_route.spef: $(TOP)/9_route.odb flow/scripts/extract.tcl
	DATABASE=$(TOP)/9_route.odb SPEF=$@ $(TOP_ENV) $(STAGE) -log $(TOP)/extract.log flow/scripts/extract.tcl

# The top's ECO chooses threshold swaps on the extracted wires, then makes
# them on the routed database in a session of its own (eco_apply.tcl).
$(TOP)/eco.sum: $(TOP)/9_route.odb $(TOP)/9_route.spef flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_common.tcl flow/scripts/port_buffers.tcl sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/10_eco_swap.odb: $(TOP)/eco.sum
	rm -f $(TOP)/eco_swaps.tsv
	$(TOP_ENV) $(STAGE) -log $(TOP)/10_eco.log flow/scripts/eco.tcl
	$(TOP_ENV) $(STAGE) -log $(TOP)/10_eco_apply.log flow/scripts/eco_apply.tcl

# The changes that need new wires, routed incrementally on the swapped
# database: launch registers clocked ahead of their leaf trims, clock
# gates split, cells moved off the sensor site's edge, the supply stacks
# at the router's last supply markers taken out, and slew repairs.
$(TOP)/wire.sum: $(TOP)/10_eco_swap.odb $(TOP)/9_route.spef $(TOP)/reports/route_drc.rpt flow/scripts/eco_route.tcl \
  flow/scripts/eco_common.tcl flow/scripts/grt_layers.tcl flow/scripts/top_trunk.tcl sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
# eco_route.tcl writes 10_eco.odb, kept as 10_eco_route.odb for the last
# session, which extracts it and repairs setup on it by threshold swaps.
$(TOP)/reports/route_drc.rpt: $(TOP)/9_route.odb ;
$(TOP)/10_eco_route.odb: $(TOP)/wire.sum
	$(TOP_ENV) $(ROUTE_STAGE) -log $(TOP)/10_eco_route.log flow/scripts/eco_route.tcl
	mv $(TOP)/10_eco.odb $@

$(TOP)/eco_final.sum: $(TOP)/10_eco_route.odb flow/scripts/extract.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_common.tcl \
  flow/scripts/top_trunk.tcl sdc/tsu_top_func.sdc $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/10_eco.odb: $(TOP)/eco_final.sum
	DATABASE=$(TOP)/10_eco_route.odb SPEF=$(TOP)/10_eco_route.spef $(TOP_ENV) $(STAGE) -log $(TOP)/extract_eco_route.log flow/scripts/extract.tcl
	rm -f $(TOP)/eco_final_swaps.tsv
	STEP=choose $(TOP_ENV) $(STAGE) -log $(TOP)/10_eco_final.log flow/scripts/eco_swap.tcl
	STEP=apply $(TOP_ENV) $(STAGE) -log $(TOP)/10_eco_final_apply.log flow/scripts/eco_swap.tcl

$(TOP)/finish.sum: $(TOP)/10_eco.odb flow/scripts/finish.tcl $(PLACE_SCRIPTS) FORCE
	$(checksum)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/finish.sum
	$(TOP_ENV) $(STAGE) -log $(TOP)/finish.log flow/scripts/finish.tcl

$(TOP)/final.gds: $(TOP)/final.def $(BANK)/final.gds $(BANK)/tsu_bank.lef
	$(call stream,tsu_top,$(TOP),$(KIT_LEFS) $(BANK)/tsu_bank.lef,$(KIT_GDS) $(BANK)/final.gds)

# The top's timing views for the chip, two sessions a corner on the
# hand-off's threads. The first extracts the wires and measures the edge
# that the SDC's driving cell gives each clock pin, and the second writes
# the model under that edge without any driving cell. Old views are
# removed first, so that a failed session leaves none behind.
TOP_LAYOUT ?= $(TOP)/final.odb
TOP_VIEWS := $(foreach corner,slow typical fast,$(TOP)/tsu_top_$(corner).lib)
TOP_VIEWS_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(HANDOFF_THREADS) \
  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)
define top_view
	$(TOP_ENV) DATABASE=$(TOP_LAYOUT) CORNERS=$(1) STEP=edges $(TOP_VIEWS_STAGE) -log $(TOP)/views_$(1)_edges.log flow/scripts/top_views.tcl
	$(TOP_ENV) DATABASE=$(TOP_LAYOUT) CORNERS=$(1) STEP=model $(TOP_VIEWS_STAGE) -log $(TOP)/views_$(1).log flow/scripts/top_views.tcl
endef

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP)/views.sum: $(TOP_LAYOUT) $(filter %.lib,$(BANK_VIEWS)) flow/scripts/top_views.tcl sdc/tsu_top_func.sdc \
  $(SETUP) flow/scripts/settings.tcl FORCE
	$(checksum)
$(TOP_VIEWS) &: $(TOP)/views.sum
	rm -f $(TOP_VIEWS)
	$(call top_view,slow)
	$(call top_view,typical)
	$(call top_view,fast)

# ---------------------------------------------------------------- checks

# Hold the placed bank to the floorplan and scan targets, then break a copy
# of it in three ways and show that the check fails on each.
BROKEN_BANK := $(BANK)/broken_floorplan.odb

.PHONY: check-floorplan check-floorplan-top
check-floorplan: $(BANK)/6_place.odb
	$(BANK_ENV) DATABASE=$(BANK)/6_place.odb $(STAGE) scripts/check_floorplan.tcl
	$(BANK_ENV) DATABASE=$(BANK)/6_place.odb BROKEN=$(BROKEN_BANK) $(STAGE) tests/cases/bank_broken_floorplan.tcl
	! $(BANK_ENV) DATABASE=$(BROKEN_BANK) $(STAGE) -log $(BANK)/broken_floorplan.log scripts/check_floorplan.tcl
	@for check in macros keep-outs pins; do \
	  grep -q "check: $$check FAILED" $(BANK)/broken_floorplan.log || { echo "check-floorplan: the broken copy passed $$check"; exit 1; }; \
	done
	@echo "check-floorplan: the broken copy fails on macros, keep-outs and pins, as it should"

check-floorplan-top: $(TOP)/6_place.odb
	$(TOP_ENV) DATABASE=$(TOP)/6_place.odb $(STAGE) scripts/check_floorplan.tcl

# ---------------------------------------------------------------- early sign-off

# Constraints and taps of each placed level, with ideal clocks
.PHONY: early early-bank early-top
early: early-bank early-top
early-bank: $(BANK)/6_place.odb
	$(SIGNOFF) run signoff/tsu_bank.toml -j $(NUM_CORES) --early $(BANK)/6_place.odb --out $(BUILD)/signoff/early_bank
early-top: $(TOP)/6_place.odb $(BANK_VIEWS)
	$(SIGNOFF) run signoff/tsu_top.toml -j $(NUM_CORES) --early $(TOP)/6_place.odb --out $(BUILD)/signoff/early_top

# ---------------------------------------------------------------- pictures

# One picture of each placed level, drawn by KLayout from the DEF
IMAGE_WIDTH := 800

.PHONY: images
images: $(BUILD)/tsu_bank_place.png $(BUILD)/tsu_top_place.png

$(BUILD)/tsu_bank_place.png: $(BANK)/6_place.odb flow/scripts/write_def.tcl flow/scripts/layout_image.py
	DATABASE=$(BANK)/6_place.odb DEF=$(BANK)/6_place.def $(STAGE) flow/scripts/write_def.tcl
	$(KLAYOUT) -zz -r flow/scripts/layout_image.py -rd def_file=$(BANK)/6_place.def \
	  -rd lefs="$(KIT_LEFS) $(KIT_LEF)/fakeram7_128x64.lef" -rd image=$@ -rd width=$(IMAGE_WIDTH)

$(BUILD)/tsu_top_place.png: $(TOP)/6_place.odb $(BANK)/tsu_bank.lef flow/scripts/write_def.tcl flow/scripts/layout_image.py
	DATABASE=$(TOP)/6_place.odb DEF=$(TOP)/6_place.def $(STAGE) flow/scripts/write_def.tcl
	$(KLAYOUT) -zz -r flow/scripts/layout_image.py -rd def_file=$(TOP)/6_place.def \
	  -rd lefs="$(KIT_LEFS) $(BANK)/tsu_bank.lef" -rd image=$@ -rd width=$(IMAGE_WIDTH)

# One picture of each routed level, drawn by KLayout from its GDS
.PHONY: images-routed
images-routed: $(BUILD)/tsu_bank_route.png $(BUILD)/tsu_top_route.png
$(BUILD)/tsu_%_route.png: $(BUILD)/tsu_%/final.gds flow/scripts/routed_image.py
	$(KLAYOUT) -zz -r flow/scripts/routed_image.py -rd gds=$< \
	  -rd image=$@ -rd width=$(IMAGE_WIDTH)

# ---------------------------------------------------------------- risks

# Slack, length and contents behind the plan's three known risks
.PHONY: risks
risks: $(BANK)/6_place.odb $(TOP)/6_place.odb
	$(BANK_ENV) DATABASE=$(BANK)/6_place.odb REPORT_DIR=$(BUILD) $(STAGE) scripts/risk_reports.tcl
	$(TOP_ENV) DATABASE=$(TOP)/6_place.odb REPORT_DIR=$(BUILD) $(STAGE) scripts/risk_reports.tcl
