# Lobby-TSU

Lobby-TSU is the translation shootdown engine and translation cache of the
fabric node of a 32-core server processor. It takes TLB invalidations from
the fabric, clears the matching translations in eight bank partitions,
forwards the invalidations to the cores on the core ring, and completes a
tlbsync once every earlier invalidation has been performed everywhere.
Between invalidations the banks serve translation lookups, and a miss
launches a hashed page-table walk whose refill is installed in the bank that
missed.

The design is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V,
100 C). It has two levels: the bank partition `tsu_bank` (512 four-way
translations in eight 128 x 64 SRAMs, a segment cache in flops), hardened
once and placed eight times, and the top `tsu_top`. Synthesis uses
OpenROAD-flow-scripts; every later stage is the project's own Tcl in
OpenROAD.

![Routed top, M1 to M7 (R60)](runs/images/tsu_top_route.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interface (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the chip integration notes
(`doc/integration.rst`), the bank's budgets (`doc/budgets.rst`), the bus
plan (`doc/bus_plan.rst`) and the top's track budget
(`doc/track_budget.rst`). The runs and their records are in `runs/`.

## Targets and results

Each figure names the run that gave it; the runs are listed in
`runs/index.rst`. The top's layout figures come from R60, made by the flow
of 01b7b23 on the RTL of 421ac2c, and are the same in R64, the release
build from a clean clone of 0fa677b (R48's, from c917edb, where named); the
bank's layout is R26's as the flow of 7c1b14c rebuilds it from a clean
clone, with the same netlist and its clock pin moved inside the outline,
signed off again in R55. RTL freeze is declared at commit a4a6ed6 (below).

| item | target | measured | run |
|---|---|---|---|
| core clock, bank | 850 MHz (1.176 ns) at SS | +3.9 ps setup, +5.2 ps hold, routed and signed off (SIGNOFF PASS) | R26, R55 |
| core clock, top | 850 MHz at SS | +15.0 ps setup at SS, +2.2 ps hold at FF, routed and signed off (SIGNOFF PASS); +4.0 ps at global routing, -67.8 ps on the extracted wires before the ECO (R58: hold -2.9 ps at FF in `shift`) | R60 |
| port register skew, top | 5% of the period (58.8 ps) | 26.7 ps at SS, 20.3 ps at TT, 15.2 ps at FF, passed (R58: 75.2 ps, failed) | R60 |
| clock pin slew, top | 60 ps at TT | 58.2 ps, passed (R48: 51.3 ps; R44: 132.4 ps) | R60 |
| top clock tree | spread of the registers' arrivals at most 80 ps at SS on the routed estimate; banks' mean internal arrival within 30 ps of the registers' | 48.5 ps; -9.0 ps (R58: 69.4 ps; -13.3 ps) | R60 |
| by-page invalidation latency | 14 cycles | 12 cycles on the RTL, the bank's final netlist and the top's with the eight banks' (the top's of R60 too) | R50, R60 |
| lookup hit latency | 13 cycles | 12 cycles, on the same three | R50, R60 |
| by-page invalidation interval | 2 cycles | 1.392 cycles (1.394 on the final netlists) | R49, R50 |
| sweep | 300 cycles | 140 cycles (144 in the sweep stream) | R49, R50 |
| bank size | about 24,000 cells (the plan's estimate from synthesis: about 18,100) | 18,056 cells at synthesis, 3,413.7 um2 of cells routed | R26 |
| top size | about 17,000 cells (the plan's estimate from synthesis: about 39,000) | 39,554 cells at synthesis, 35,925 without buffers and ties | R48 |
| bank utilization | 52% routed | 52% (flow report) | R26 |
| outline | about 1.6:1, long side east-west | die 489.024 x 307.260 um (1.59:1), core 488.160 x 306.180 um | R09 |
| scan chains | at most 400 flops | bank 12 chains of 348 to 353 flops, top 128 chains of 100 to 353 flops (44,140 with the banks'), all shifted clean on the final netlists | R26, R60 |
| coverage | 90% of lines and branches | top 99.6% and 99.3%, bank 100% and 100% | R49 |
| SLVT | at most 28% of cells | bank 0.7%, top 2.2%, both on the final database | R26, R60 |
| bank power and IR drop | 0.5% of the rail, each SRAM at 1.5 mW or more | 23.8 mW, passed | R26 |
| top power and IR drop | 2.5% of the rail, fed at the bump sites | 204 mW (203.98); VDD 2.10%, VSS 1.55%, passed, with two eight-row supply stacks at each bank crossing (R55: 2.28% and 2.587% with one) | R60 |
| mutants | 26 of 30 and 14 of 20 | bank 26 and 18, top 28 and 20 | R49 |
| protocol models | under five minutes each | 111 s and 147 s, no error | R11 |
| `make -j2 signoff` from a clean clone | five hours or less, both levels signed off | 5 h 36 min, SIGNOFF PASS at both levels, every project check passing; the time is not met | R64 |
| release 1.0 | `signoff run --release` passes at both levels | tsu_bank 29 passed, tsu_top 30 passed, release true | R66 |

## Status

Release 1.0 is commit 0fa677b (tag `v1.0`). From a clean clone of it,
with an empty build folder on a machine whose build cache was empty, one
`make -j2 signoff` rebuilt both levels from their sources to GDS, ran
each level's whole sign-off run and the project's own checks, and
passed: `SIGNOFF PASS tsu_bank: 29 passed` and `SIGNOFF PASS tsu_top:
30 passed`, every project check passing, in 5 h 36 min (R64), against
the aim of five hours or less. Both
levels then passed `signoff run --release` on that run's databases:
tsu_bank 29 checks, tsu_top 30 checks, each report with `"release":
true` (R66). The later commits add the records of those runs only.

RTL freeze is declared at commit a4a6ed6, and any later change needs a
reason from a report, a review or a failing test. Two changes have
followed. At 5432c66 the bank controller's checks of its own predictions
wait for the bank's first reset, because the top's gate-level runs stopped
on them before the top's reset reached the banks (R36, R37, R40). At
421ac2c the top got a kept reset leaf register in every unit, from a trunk
register for each region, every port valid and ready straight from a
register, and a launch stage in the walk controller, which makes
`walk_req_valid` one cycle later (Specification, Resets and Walks). The
reasons were R44's sign-off paths: one reset register drove about 1,250
loads and clock gate enables missed by 503.6 ps before repair,
`lkp_req_ready` missed by 82.8 ps behind that register, and the walk
queue's head missed by 195.3 ps into `walk_req_data`. The bank's RTL is
unchanged. The outline is fixed with the freeze: the top's die is 489.024 x
307.260 um and its core 488.160 x 306.180 um, from the bank's 94.176 x
132.840 um at 52% utilization; the bank's core is 93.312 x 131.760 um.

Closed: the specification, the interface and the review table; the two
Murphi models; the whole RTL; the self-checking testbench, whose eleven
runs pass on the RTL and, in sign-off's gate-level check, on the
synthesized and final netlists of both levels; coverage and mutants at
both levels (R49); the latency bounds on the RTL and on the final netlists
(R50, R60, R64); the bank partition, routed to GDS with its views and
signed off (R26, R40, R50, R55, R64); the top, routed to GDS and signed
off (R60, R64), with flat timing across both levels in `func` and `shift`
at SS and FF, the bank's budgets at its eight instances and the bus plan
met on its routed database (R60, R64); the hand-off views with their
manifest (R64); release 1.0 (R64, R66).

Open, in `signoff/pending`: the top's hold is repaired with 1,999 delay
cells at global routing (R60, R64), where the clock tree aimed at
hundreds; and `make -j2 signoff` took 5 h 36 min against the aim of five
hours (R64), most of the excess in the bank's routing and its routed ECO,
which routes every net again.

How the top was closed. R60 gave the channel between banks 5 and 6, where
the clk pin, the trunk's riser and the lookup port's registers lie, a
fifth tap of the top's clock tree, half way down the channel on the hub's
net and delayed to the banks' insertion like the other four: in R58 those
registers were clocked from tap 2 over a 150 um branch, 75.2 ps after the
port registers' mean in sign-off. On the routed estimate the registers'
spread fell from 69.4 to 48.5 ps at SS, hold repair from 2,784 to 1,999
delay cells, and detailed routing converged to no marker in six passes
(20 min 29 s). Repeaters on the long branches had been tried first and
made those registers later, not earlier (R60, trial 1). The routed ECO
times the scan paths for hold as in shift, keeps 6 ps of hold at port
inputs for flat timing, and mends hold from the control clock to the core
clock by slower thresholds in the control clock's delay chain, whose match
to the core clock is made on the placement estimate (R60's one hold miss
after its data-path passes, -4.8 ps at FF, became +2.2 ps). Before that,
R58 drew the supply in paired stacks over the banks (each 1.6 um M8 strap
as two of 0.7 um) and kept cells off the supply crossing beside station 5,
where every earlier layout left its last router markers: DRC, LVS, the
router's check and IR drop passed there for the first time. R47 and R48
built the top's clock tree as a structure below the trunk's taps (every
register reached through the same stages, clock gates beside their
registers, each bank's clock pin with a buffer of its own, each tap's
register side delayed to the bank view's insertion): the registers'
spread on the routed estimate fell from 189.4 ps (R44) to 54.1 ps and
hold repair from 8,459 to 1,379 delay cells, and detailed routing
converged where R44 left 11,072 violations. Each of these runs has its
record in `runs/`.

Known weaknesses: a stream of lookups to a single bank runs at four
lookups in about nine cycles, because each bank has four lookup credits, so
the South port's rate of one lookup a cycle needs lookups spread over
banks. A core that is disabled while it owes more than 15 acknowledgments
and then enabled again can let a tlbsync complete early, so a core must be
enabled only when it holds no invalidation. Core acknowledgments owed across
`rst_n` must be cleared by the ring and the cores, as the integration notes
require. The four-state check runs one reset sequence with idle inputs and
a few transactions, and RTL simulation takes an unknown condition as
false, so a register without a reset that reaches an output only through a
branch can pass it. The scan shift simulation has no cell delays, and
derives each chain's length from the same netlist that it shifts. The
latency runs on the netlists have no cell delays either, and the two
throughput figures move by a few thousandths from one build to the next,
because the simulator orders the bench's processes on one edge
differently; the two latencies do not move. The bench's case for the
hub's marking of late hits assumes that the marking comes within about
five cycles of a tlbsync's last core acknowledgment, which the
specification does not bound; the case checks its own timing and stops if
it drifts. Two mutants survive in the bank that no test can reach from the
ports (an ECC data bit that the injection cannot flip, and EPN bits that
every 4 KB tag in a set shares). The cut LEF opens one track pitch around
each signal pin on M3 and assumes that the bank has no other M3 metal
there; the routed top's DRC shows no marker there (R48, R60). The bank's layout
was made with its gap obstructions in place; the router marked six wires
against them, which the finish stage takes out (R26). The top's clock
tree is balanced on placement estimates: on R60's routed estimate the
banks' mean internal arrival is 9.0 ps before the top registers' mean at
SS (R48: banks 0 and 4 were 32 ps after them). The routed ECO
can only swap thresholds: a miss that needs a buffer or a larger cell
after detailed routing stays. The control clock is matched to the
core clock on the placement estimate, and the core clock's tree then
grows by about 33 ps at SS to the extracted wires while the control
clock's does not; the routed ECO makes up for it by slower thresholds in
the control clock's delay chain, which leaves hold from the control leaf
to `core_state[0]` at +2.2 ps at FF and setup the other way at +20.4 ps
(R60). Clock pin slew is 58.2 ps at TT against 60 ps (R60). Hold is still
repaired with 1,999 delay cells at global routing, where the clock tree
aimed at hundreds. The global route stage reads its constraints before
any parasitics, so its repair counts the port budgets from a register
other than sign-off's (21 ps apart at SS in R58); the routed ECO and the
bus plan's facts read the parasitics first.

## Building

The project needs these tools on the path: `signoff` (the sign-off command
of this workplace, which judges every level), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog 13, KLayout, and `rumur` for the models. The ASAP7 platform
of the flow is the only kit used.

| command | what it does |
|---|---|
| `make -j3 test` | what CI runs: lock, design, bench, coverage and mutants at both levels; the bank through placement with its floorplan check; the early sign-off check of both levels; the four-state check and its failing case |
| `make -j2 signoff` | every level from its sources to GDS, each whole sign-off run, and the project's own checks; hours, outside CI; with -j2 the bank's sign-off run goes beside the top's stages |
| `make bank-final`, `make top-final` | one level to GDS through tree, global route, route, ECO and finish; each stage restarts only when the content of its inputs changes |
| `make bank-views` | the bank's LEF and its Liberty at each corner, one session each, from the SDC without driving cells, under a set clock edge and from the extracted SPEF read back; both abstracts get their signal pins cut out of the obstructions |
| `make abstract-check-broken` | the abstract checks' failing cases: a moved clock pin, and OpenROAD's abstract with its pins covered |
| `make scan-sim-bank`, `scan-sim-top`, `scan-sim-broken` | scan shift through every chain of a final netlist, and its failing case |
| `make xcheck`, `xcheck-broken` | four-state Icarus run, no control output unknown after reset, and its failing case |
| `make flat-timing`, `budgets` (and `-broken`) | flat timing of both levels with each bank's parasitics, and the bank's budgets at all eight instances, from the sign-off runs' outputs |
| `make slvt-share`, `bank-utilization`, `bus-plan`, `bus-plan-check` | SLVT share per level, routed bank utilization, the bus plan table, and its check against the hand-written plan |
| `make bump-sources` | the top's bump feed points for IR drop, `signoff/tsu_top_bumps.toml` |
| `make model` | both Murphi models, outside CI |
| `make images`, `make images-routed` | pictures of the placed levels and of each routed GDS |
| `make clock-report` | the project's clock report of the top at each corner: register arrivals by tap and by clock gate, the banks' pins and internal insertion, the edge at the bank clock pins, the crossings and the clock pin slew |
| `make track-budget`, `track-budget-doc` | the spine's and the bank rows' free tracks against the global route's nets, bus by bus, with the congestion map |
| `make latency` (and `latency-broken`) | the bench's workload on the RTL, on the top's RTL with the bank's final netlist, and on the top's final netlist with the eight banks' inside, with its failing case |
| `make handoff`, `handoff-check` (and `-broken`) | the hand-off views of both levels with a manifest, and each view read back once |
| `make budgets-doc` | the bank's budgets and the measured arrival at each placed instance, `doc/budgets.rst` |

The test command is `make -j3 test`, and `.ci/run` installs what it needs
and runs it; on a clean checkout it took 10 to 17 minutes (R29, R33, R35, R39, R45, R49, R52, R57, R62, R65).
