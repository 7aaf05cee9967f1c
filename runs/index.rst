Runs
====

Each run that decided something has a record of its own. Timing is at the
slow corner with ideal clocks unless a record says otherwise; no run has
reached the clock tree before R18; from R18 on hold is with propagated
clocks ("none" below means the stage was not run).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - R01
     - ``tsu_bank``
     - 9bbada2
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 15,539 cells, 2,356 um2
   * - R02
     - ``tsu_bank``
     - 9bbada2
     - detailed placement
     - +53.1 ps
     - 0
     - -9.9 ps (ideal clocks)
     - none
     - none
     - 11,506 um2 core, 48.4%
   * - R03
     - ``tsu_top``
     - 727135f
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 46,879 cells
   * - R04
     - both
     - 727135f
     - RTL simulation
     - none
     - none
     - none
     - none
     - none
     - bench 153 s to 37.7 s
   * - R05
     - ``tsu_top``
     - bfe2303
     - sign-off lock, design, bench
     - none
     - none
     - none
     - none
     - none
     - latencies 12 and 12 cycles
   * - R06
     - ``tsu_bank``
     - bfe2303
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 18,064 cells, 2,633 um2
   * - R07
     - ``tsu_bank``
     - bfe2303
     - detailed placement
     - +51.4 ps
     - 0
     - -9.9 ps (ideal clocks)
     - none
     - none
     - 12,295 um2 core, 48%
   * - R08
     - ``tsu_top``
     - 304e8dd
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 38,983 cells
   * - R09
     - ``tsu_top``
     - d7470d5
     - detailed placement
     - +35.0 ps
     - 0
     - -4.0 ps (ideal clocks)
     - none
     - none
     - 489.0 x 307.3 um die, 72%
   * - R10
     - ``tsu_top``
     - bfe2303
     - sign-off mutants
     - none
     - none
     - none
     - none
     - none
     - 22 of 30, 14 of 20
   * - R11
     - both
     - 602811b
     - Murphi models
     - none
     - none
     - none
     - none
     - none
     - 3.5 and 9.2 million states
   * - R12
     - both
     - d7470d5
     - early sign-off
     - none
     - none
     - none
     - none
     - none
     - SIGNOFF PARTIAL at both levels
   * - R13 to R15
     - both
     - d7470d5
     - detailed placement, risk reports
     - +76.0 ps (hub to station)
     - 0
     - none
     - none
     - none
     - one record per known risk
   * - R16
     - both
     - d2a7a4d
     - sign-off mutants
     - none
     - none
     - none
     - none
     - none
     - top 26 of 30, 18 of 20; bank 22 of 30, 19 of 20

   * - R17
     - both
     - a4a6ed6
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - passed in 12 min 21 s

   * - R18
     - ``tsu_bank``
     - 291e598
     - clock tree
     - +24.0 ps
     - 0
     - -0.6 ps (fast)
     - none
     - none
     - 2,818 hold buffers
   * - R19
     - ``tsu_bank``
     - 38efc34
     - global route
     - +6.1 ps
     - 0
     - +10.0 ps
     - 0
     - none
     - 51% utilization
   * - R20
     - ``tsu_bank``
     - 97ddb13
     - whole sign-off
     - -1.4 ps
     - -1.4 ps
     - +1.8 ps
     - 0
     - 7 router markers, DRC 0
     - 51.4%, 21,305 cells, 23.7 mW
   * - R21
     - ``tsu_top``
     - 97ddb13
     - clock tree
     - -190.8 ps
     - -20,279 ps
     - -114.5 ps
     - none
     - none
     - before repair
   * - R22
     - ``tsu_top``
     - 97ddb13
     - global route, stopped
     - none
     - none
     - none
     - left after 39 extra iterations
     - none
     - none
   * - R23
     - ``tsu_bank``
     - 97ddb13
     - routed ECO, failed (DRT-1231)
     - none
     - none
     - none
     - none
     - none
     - scan 12 of 12 chains; SLVT 0.4%
   * - R24
     - both
     - 97ddb13
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - passed in 12 min 51 s
   * - R25
     - ``tsu_top``
     - 65c374b
     - global route study
     - none
     - none
     - none
     - 8,797 at the old setting, 0 after ten passes at the new
     - none
     - none
   * - R26
     - ``tsu_bank``
     - 65c374b
     - sign-off, SIGNOFF PASS
     - +3.9 ps
     - 0
     - +5.2 ps
     - 0
     - 0 markers, DRC passed
     - 52%, 3,413.7 um2 of cells, 23.8 mW
   * - R27
     - ``tsu_top``
     - 65c374b
     - clock tree
     - -428.6 ps
     - -37,147 ps
     - -132.4 ps
     - none
     - none
     - before repair; 383 clock gate copies
   * - R28
     - ``tsu_top``
     - 4819f5d
     - global route and setup repair
     - -103.8 ps
     - -1,477 ps
     - -122.8 ps, not repaired
     - 0
     - none
     - 108,321 um2 with the banks; SLVT 2.9%
   * - R29
     - both
     - d1a25c1
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - passed in 13 min 21 s
   * - R30
     - ``tsu_top``
     - 4819f5d
     - detailed route, stopped at pin access (DRT-0073)
     - none
     - none
     - none
     - none
     - none
     - none
   * - R31
     - ``tsu_top``
     - 6d271a7
     - global route (floorplan again on the cut abstract)
     - -46.9 ps (global route)
     - -419.2 ps
     - -139.4 ps, not repaired
     - 0
     - none
     - 108,374 um2 with the banks (73%)
   * - R32
     - ``tsu_top``
     - ce8cd5f
     - detailed route, first pass (45,304 violations); stopped in the second
     - none
     - none
     - none
     - none
     - none
     - none
   * - R33
     - both
     - ce8cd5f
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - passed in 14 min 47 s
   * - R34
     - ``tsu_top``
     - 151fa2d
     - global route (placement with cell padding; routed again in a scratch session)
     - -91.8 ps (global route)
     - -13,224.2 ps
     - -130.4 ps, not repaired
     - 0
     - none
     - 108,396 um2 with the banks (73%)
   * - R35
     - both
     - 151fa2d
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - passed in 16 min 59 s
   * - R36
     - ``tsu_top``
     - 91349e0
     - GDS after two routing passes, no routed ECO; whole sign-off run, failed
     - -181.1 ps (sign-off, SS)
     - -45,690 ps (sign-off, SS)
     - -136.5 ps (SS), -105.5 ps (FF), not repaired
     - none
     - 26,121 router markers; sign-off DRC failed
     - 108,394 um2 with the banks (73%)
   * - R37
     - ``tsu_top``
     - c575653
     - GDS after two routing passes, hold repaired by delay cells, ports buffered; whole sign-off run
     - -139.8 ps (global route, SS)
     - -27,055 ps (global route, SS)
     - -2.4 ps (SS), -6.9 ps (FF), global route
     - none
     - 12,880 router markers
     - 109,329 um2 with the banks (73%)
   * - R38
     - ``tsu_top``
     - c575653
     - IR drop study on R36's layout, scratch sessions
     - none
     - none
     - none
     - none
     - none
     - worst drop 3.76% as built, 1.55% with the banks' power spread, 1.57% with aligned M8 and 5 um M9
   * - R39
     - both
     - 4a3f9af, 57894c1
     - CI on a clean checkout, twice
     - none
     - none
     - none
     - none
     - none
     - passed in 13 min 26 s and 12 min 39 s
   * - R40
     - ``tsu_bank``
     - 5432c66
     - checks armed at the first reset; whole sign-off run on R26's layout
     - +3.9 ps (sign-off, SS)
     - 0
     - +5.2 ps
     - none
     - 0
     - SIGNOFF PASS, netlist unchanged
   * - R41
     - ``tsu_top``
     - 9d9e835
     - GDS after three routing passes on R37's global route; whole sign-off run
     - -169.2 ps (sign-off, SS)
     - -52,120 ps (sign-off, SS)
     - -26.6 ps (SS), -25.8 ps (FF), sign-off
     - none
     - 10,897 router markers; 3,998 DRC markers
     - 109,329 um2 with the banks (73%)
   * - R42
     - both
     - 8852e78, 91142cc
     - CI on a clean checkout, twice
     - none
     - none
     - none
     - none
     - none
     - passed in 14 min 16 s and 11 min 55 s
   * - R43
     - ``tsu_top``
     - 9d9e835
     - placement and global-route trials from R37's databases, scratch sessions
     - none
     - none
     - none
     - none
     - none
     - hub columns 47 to 65% full in the final layout; no trial moved them
   * - R44
     - both
     - ee05912
     - bank views written again; top from its power grid to GDS; whole sign-off run
     - -195.3 ps (sign-off, SS)
     - -79.5 ns (sign-off, SS)
     - -49.0 ps (SS), -23.2 ps (FF), sign-off
     - none
     - 11,072 router markers; 3,984 DRC markers
     - 109,366 um2 with the banks (73%)
   * - R45
     - both
     - ee05912, 3a23146
     - CI on a clean checkout, twice
     - none
     - none
     - none
     - none
     - none
     - passed in 12 min 0 s and 11 min 45 s
   * - R46
     - ``tsu_top``
     - ee05912
     - global route with the early clock groups lifted, scratch session
     - -132.1 ps (global route, SS)
     - -28,836 ps
     - -39.5 ps (SS), -17.1 ps (FF)
     - none
     - none
     - none
   * - R47
     - ``tsu_top``
     - R44's placement (ee05912)
     - global route with the tree built as a structure, scratch sessions
     - -40.2 ps (global route, SS)
     - -1,917 ps
     - +2.0 ps (SS), -12.4 ps (FF)
     - 0
     - none
     - 1,219 delay cells
   * - R48
     - ``tsu_top``
     - 421ac2c, c917edb
     - routed (4 router markers), GDS, whole sign-off run
     - -88.1 ps (sign-off, SS); -19.1 ps (global route)
     - -11,650 ps
     - -1.9 ps (FF, sign-off)
     - 0
     - 1,386 markers on 2 rules
     - 108,351 um2 of cells, 72%; 39,554 cells at synthesis
   * - R49
     - both
     - b242048
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R50
     - both
     - c917edb and later
     - bank's whole sign-off run again; the top's clocks and levels checks again
     - +3.9 ps (bank)
     - 0
     - +5.2 ps (bank)
     - none
     - 0 (bank)
     - bank unchanged
   * - R51
     - ``tsu_top``
     - R48's routed database
     - routed ECO of the router's last markers, scratch session
     - none
     - none
     - none
     - none
     - see the record
     - none
   * - R52
     - both
     - bc96a0d
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R53
     - ``tsu_top``
     - R48's inputs
     - power grid and global route trials, scratch sessions
     - -65.9 ps (global route, SS)
     - -889 ps
     - -7.7 ps (FF)
     - 0
     - none
     - 1,201 delay cells
   * - R54
     - ``tsu_top``
     - R48's routed database
     - routed threshold-swap ECO and slew repair trials, scratch sessions
     - -88.1 to -9.9 ps (flow's extraction, SS)
     - -21.5 ps
     - -1.9 to +0.2 ps (FF)
     - none
     - none
     - 277 threshold swaps
   * - R55
     - ``tsu_top``; ``tsu_bank`` from a clean clone
     - 421ac2c, 8f28607; bank 7c1b14c
     - routed (3 router markers), ECO, GDS, whole sign-off run; bank rebuilt and signed off
     - -18.3 ps (sign-off, SS); -9.1 ps (global route)
     - -32.4 ps
     - -0.4 ps (FF, sign-off)
     - 0
     - 2 markers on 1 rule
     - 108,423 um2 of cells, 73%; bank netlist unchanged, SIGNOFF PASS
   * - R56
     - ``tsu_top``
     - 421ac2c, f24b538; R55's bank
     - routed (13 router markers), ECO, GDS; sign-off run partly read
     - met (sign-off, SS); -34.8 ps (global route)
     - 0
     - -9.7 ps (FF, sign-off; shift -16.2 ps)
     - 0
     - 34,141 markers on 4 rules (34,125 M7 spacing at the split stacks)
     - 108,441 um2 of cells, 73%; 1,921 delay cells
   * - R57
     - both
     - f24b538, d6be9ff, 8e8fd13
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R58
     - ``tsu_top``
     - 421ac2c, 6adf66c; R55's bank
     - routed (no router marker), ECO, GDS, whole sign-off run with ``--record``
     - met (sign-off, SS); +0.5 ps (global route)
     - 0
     - -2.9 ps (FF, sign-off, ``shift``; ``func`` met)
     - 0
     - passed
     - 108,533 um2 of cells, 73%; 2,784 delay cells
   * - R59
     - both
     - e63bdea
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R60
     - ``tsu_top``
     - 421ac2c, 59b03a5 (tree), 01b7b23 (ECO); R55's bank
     - routed (no router marker), ECO, GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +15.0 ps (sign-off, SS); +4.0 ps (global route)
     - 0
     - +2.2 ps (FF, sign-off)
     - 0
     - passed
     - 108,429 um2 of cells, 73%; 1,999 delay cells
   * - R61
     - both
     - 59b03a5 to 2788859
     - ``make -j2 signoff`` from a clean clone (see its record)
     - see R60
     - see R60
     - see R60
     - see R60
     - see R60
     - see R60
   * - R62
     - both
     - 2788859
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R63
     - both
     - R60's top, R55's bank
     - release 1.0 candidate: both sign-off runs with ``--release``, SIGNOFF PASS
     - +15.0 ps (top), +3.9 ps (bank)
     - 0
     - +2.2 ps (top), +5.2 ps (bank)
     - 0
     - passed
     - as R60 and R55
   * - R64
     - both
     - 0fa677b
     - ``make -j2 signoff`` from a clean clone, one run, 5 h 36 min: SIGNOFF PASS at both levels, every project check passing
     - +15.0 ps (top), +3.9 ps (bank)
     - 0
     - +2.2 ps (top), +5.2 ps (bank)
     - 0
     - passed
     - as R60 and R55
   * - R65
     - both
     - 0fa677b
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R66
     - both
     - 0fa677b (R64's databases)
     - release 1.0: both sign-off runs with ``--release``, SIGNOFF PASS
     - +15.0 ps (top), +3.9 ps (bank)
     - 0
     - +2.2 ps (top), +5.2 ps (bank)
     - 0
     - passed
     - as R60 and R55
   * - R67
     - both
     - 45600a0 (RTL 8dbcc6e, flow fedf9a5)
     - both levels laid out anew from the mended RTL: the bank signed off (SIGNOFF PASS, 29 passed); the top missed setup at global routing and was stopped
     - +13.7 ps (bank); -161.0 ps (top, global route)
     - 0 (bank)
     - +5.5 ps (bank)
     - 0 (bank)
     - passed (bank)
     - 22,842 placed cells, 52.9% (bank); 1,579 delay cells (top)
   * - R68
     - both
     - f715cec
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R69
     - top
     - c8b5fb9 (reworked hub), R67's bank
     - the top laid out again with the reworked hub (see its record)
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
   * - R70
     - both
     - c8b5fb9
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R71
     - both
     - c8b5fb9, R67's bank
     - project checks that need no routed top: latency and lookup rates on the RTL and the bank's netlist, bank scan shift, utilization and SLVT
     - none
     - none
     - none
     - none
     - none
     - none
   * - R72
     - ``tsu_top``
     - 5a2f260
     - function run: bench, coverage and mutants with the segment-cache checks
     - none
     - none
     - none
     - none
     - none
     - none
   * - R73
     - ``tsu_top``
     - b031a28, early bank views
     - global placement trials, one taken through the global route
     - -1.5 ps placed; -142.6 ps routed estimate
     - -33,355.0 ps routed estimate
     - +15.0 ps (FF)
     - 0
     - none
     - see its record
   * - R74
     - ``tsu_bank``
     - b031a28
     - routed and signed off (SIGNOFF PASS)
     - +17.4 ps
     - 0
     - +5.8 ps (FF)
     - 0
     - 0
     - 3,570.8 um2
   * - R74
     - ``tsu_top``
     - 817dd82
     - global route, stopped
     - -188.3 ps
     - -50,061.2 ps
     - +2.7 ps (FF)
     - 0
     - none
     - see its record
   * - R75
     - both
     - 01802de
     - function runs with the checks for the last survivors
     - none
     - none
     - none
     - none
     - none
     - none
   * - R76
     - both
     - 75db247
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R77
     - ``tsu_top``
     - cccdbdd
     - bench, coverage, mutants
     - none
     - none
     - none
     - none
     - none
     - 16 of 16 tests, mutants 28 of 30
   * - R78
     - ``tsu_top``
     - f4efb1b
     - sign-off, failed
     - -24.0 ps
     - -480.5 ps
     - +3.1 ps (FF)
     - 0
     - 9 router markers
     - 3,088 delay cells at global routing
   * - R79
     - both
     - 18ad6fe
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R80
     - ``tsu_top``
     - routed ECO trial on R78
     - extracted timing, not signed off
     - -32.5 ps
     - -871.9 ps
     - +3.2 ps (FF)
     - 0
     - 5 router markers
     - launch clock, 7 clock gates split, 3 slew buffers
   * - R81
     - both
     - 194f595
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R82
     - ``tsu_top``
     - 919549c
     - sign-off, passed
     - +7.0 ps
     - 0
     - +3.2 ps (FF)
     - 0
     - none
     - 9,014.4 um2 of cells
   * - R83
     - both
     - ccd416f
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R84
     - both
     - 6e6c2a7
     - the top's wired ECO, cut off in its detailed route
     - none
     - none
     - none
     - none
     - none
     - none
   * - R85
     - both
     - a77d3c7
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none
   * - R86
     - both
     - cae8db5
     - the top's hold stage, stopped while it ran
     - none
     - none
     - none
     - none
     - none
     - none
   * - R87
     - both
     - 3190171
     - CI on a clean checkout
     - none
     - none
     - none
     - none
     - none
     - none

Records: ``R01_bank_first_synthesis.rst``, ``R03_top_first_synthesis.rst``,
``R04_bench_speed.rst``, ``R05_function_top.rst``,
``R06_bank_synthesis_seg24.rst``, ``R07_bank_place.rst``,
``R08_top_synthesis_smaller.rst``, ``R09_top_place.rst``,
``R10_mutants_top.rst``, ``R11_models.rst``, ``R12_early_signoff.rst``,
``R13_risk_broadcast.rst``, ``R14_risk_master_eight_contexts.rst``,
``R15_risk_read_path.rst``, ``R16_mutants_after_tests.rst``,
``R17_ci_dry_run.rst``, ``R18_bank_clock_tree.rst``, ``R19_bank_global_route.rst``,
``R20_bank_signoff.rst``, ``R21_top_clock_tree.rst``, ``R22_top_global_route.rst``,
``R23_bank_eco.rst``, ``R24_ci_dry_run.rst``, ``R25_top_congestion.rst``,
``R26_bank_layout_and_signoff.rst``, ``R27_top_place_and_tree.rst``,
``R28_top_global_route.rst``, ``R29_ci_dry_run.rst``,
``R30_top_detailed_route.rst``, ``R31_top_pin_access_and_chains.rst``,
``R32_top_detailed_route.rst``, ``R33_ci_dry_run.rst``,
``R34_top_padding_and_hold_cells.rst``, ``R35_ci_dry_run.rst``,
``R36_top_route_and_signoff.rst``, ``R37_top_density_hold_and_route.rst``,
``R38_top_ir_study.rst``, ``R39_ci_dry_run.rst`` and
``R40_bank_checks_after_reset.rst``, ``R41_top_third_route_pass.rst``,
``R42_ci_dry_run.rst``, ``R43_top_congestion_trials.rst``,
``R44_top_new_layout.rst``, ``R45_ci_dry_run.rst``,
``R46_top_clock_lift_trial.rst``, ``R47_top_clock_tree.rst``,
``R48_top_layout.rst``, ``R49_ci_dry_run.rst``,
``R50_signoff_again.rst``, ``R51_top_routed_eco.rst``,
``R52_ci_dry_run.rst``, ``R53_top_stage_trials.rst``,
``R54_top_routed_eco_trials.rst``, ``R55_top_layout_threshold_eco.rst``,
``R56_top_layout_single_vias.rst``, ``R57_ci_dry_run.rst``,
``R58_top_layout_paired_stacks.rst``, ``R59_ci_dry_run.rst``,
``R60_top_channel_tap.rst``, ``R61_make_signoff_clean_clone.rst``,
``R62_ci_dry_run.rst``, ``R63_release_1_0.rst``,
``R64_make_signoff_release.rst``, ``R65_ci_dry_run.rst``,
``R66_release_1_0.rst``, ``R67_mended_rtl_layout.rst``,
``R68_ci_dry_run.rst``, ``R69_top_reworked_hub.rst``,
``R70_ci_dry_run.rst``, ``R71_project_checks_bank.rst``,
``R72_function_top_segment_checks.rst``,
``R73_top_placement_trials.rst``, ``R74_layout_both_levels.rst``,
``R75_function_runs_survivors.rst``, ``R76_ci_dry_run.rst``,
``R77_function_top_marked_answers.rst``, ``R78_top_hold_stage.rst``,
``R79_ci_dry_run.rst``, ``R80_top_routed_wire_eco.rst``,
``R81_ci_dry_run.rst``, ``R82_top_wired_eco.rst``,
``R83_ci_dry_run.rst``, ``R84_rebuild_and_integration_readings.rst``,
``R85_ci_dry_run.rst``, ``R86_rebuild_again.rst`` and
``R87_ci_dry_run.rst``. R02 was the first placement of
the bank, superseded by R07 with the same floorplan rule; its figures are in
the table only.

The placed pictures in ``images/`` are written by ``make images``
(``flow/scripts/layout_image.py``), the bank's from R07 and the top's
from R48, and the files in ``excerpts/`` by ``scripts/risk_reports.tcl``
from R07 and R09.

``images/tsu_bank_route.png`` is drawn by ``make images-routed``
(``flow/scripts/routed_image.py``) from the GDS of R20, and
``images/tsu_top_route.png`` the same way from the top's GDS of R60, M1
to M7 only, and ``images/tsu_top_route_r78.png`` from R78's, ``images/tsu_top_route_r82.png`` from R82's, the signed-off top of the current RTL; ``images/tsu_top_place.png`` is the top's placement of R48,
and ``images/tsu_top_congestion.png`` the congestion map of R48's global
route, drawn by ``make track-budget`` (``scripts/congestion_map.py``). ``signoff.csv`` holds the figures
written by ``signoff run --record``, each level's from its last recording
run (the top's from R82, the bank's from R74).
