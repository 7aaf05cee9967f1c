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

![Routed top, M1 to M7 (R82)](runs/images/tsu_top_route_r82.png)

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interface (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the chip integration notes
(`doc/integration.rst`), the bank's budgets (`doc/budgets.rst`), the bus
plan (`doc/bus_plan.rst`) and the top's track budget
(`doc/track_budget.rst`). The runs and their records are in `runs/`.

## Targets and results

Each figure names the run that gave it; the runs are listed in
`runs/index.rst`. The bank's layout figures come from R74, which laid it
out again from the RTL of 8dbcc6e (unchanged since) with its
detailed routing and ECO on fourteen threads, and signed it off. The
top's come from R82, R78's layout of the current RTL (ebee9b9) after the
routed ECO's stages of 919549c, signed off; release 1.0's signed-off
figures (R60, R64) stand beside them. RTL freeze is declared at commit
a4a6ed6 (below).

| item | target | measured | run |
|---|---|---|---|
| core clock, bank | 850 MHz (1.176 ns) at SS | +17.4 ps setup at SS, +5.8 ps hold at FF, routed and signed off (SIGNOFF PASS) | R74 |
| core clock, top | 850 MHz at SS | current RTL: +7.0 ps setup at SS, +3.2 ps hold at FF, routed and signed off (SIGNOFF PASS; -39.6 ps placed with ideal clocks, +0.4 ps at global routing, -69.3 ps routed, R78); release 1.0: +15.0 ps setup at SS, +2.2 ps hold at FF, signed off | R82, R78, R60 |
| port register skew, top | 5% of the period (58.8 ps) | current RTL: 36.0 ps, passed (R82); release 1.0: 26.7 ps at SS, 20.3 ps at TT, 15.2 ps at FF, passed | R82, R60 |
| clock pin slew, top | 60 ps at TT | current RTL: 46.5 ps, passed (R82; R78 read 71.3 ps before its clock gates were split); release 1.0: 58.2 ps, passed | R82, R60 |
| top clock tree | spread of the registers' arrivals at most 80 ps at SS on the routed estimate; banks' mean internal arrival within 30 ps of the registers' | current RTL, on the extracted wires (the routed estimate not read): 74.9 ps; -25.1 ps; release 1.0: 48.5 ps; -9.0 ps | R82, R60 |
| by-page invalidation latency | 14 cycles | 12 cycles on the RTL, on the top's RTL with R74's bank netlist, and on R82's top netlist with it | R74, R82 |
| lookup hit latency | 13 cycles | 12 cycles, on the same three | R74, R82 |
| by-page invalidation interval | 2 cycles | 1.390 cycles on the first two, 1.397 on R82's netlist | R74, R82 |
| sweep | 300 cycles | 140 cycles (146 in the sweep stream; 147 on R82's netlist) | R75, R74, R82 |
| lookup rate, banks in turn | one lookup a cycle (requirement 1) | 1.000 lookups a cycle on the RTL, with R74's bank netlist and on R82's top netlist (release 1.0: 0.889) | R74, R82 |
| lookup rate, two banks in turn | at most 8/9 with four credits a bank | 0.890, on the same three (release 1.0: 0.729) | R74, R82 |
| lookup rate, one bank | one lookup a cycle (requirement 1); four in nine cycles (Specification, Throughput) | 0.446, on the same three, a miss against requirement 1 (release 1.0: 0.334) | R74, R82 |
| bank size | about 24,000 cells (the plan's estimate from synthesis: about 18,100) | 18,947 cells at synthesis, 22,866 placed, 3,570.8 um2 of cells routed | R74 |
| top size | about 17,000 cells (the plan's estimate from synthesis: about 39,000) | current RTL: 44,954 cells at synthesis, 55,061 placed, 9,014.4 um2 of cells routed (R82); release 1.0: 39,554 cells at synthesis, 35,925 without buffers and ties (R48) | R82, R48 |
| bank utilization | 52% routed | 52.9% | R74 |
| outline | about 1.6:1, long side east-west | die 489.024 x 307.260 um (1.59:1), core 488.160 x 306.180 um | R09 |
| scan chains | at most 400 flops | bank 12 chains of 356 to 366 flops, shifted clean on its final netlist; top 128 chains of 100 to 366 flops, shifted clean on R82's final netlist | R74, R82 |
| coverage | 90% of lines and branches | top 99.7% and 99.3% (R77), bank 100% and 100% (R75) | R77, R75 |
| SLVT | at most 28% of cells | bank 1.2% on its final database; top 5.7% on R82's (release 1.0: 2.2%) | R74, R82 |
| bank power and IR drop | 0.5% of the rail, each SRAM at 1.5 mW or more | 24.2 mW, 0.23%, passed | R74 |
| top power and IR drop | 2.5% of the rail, fed at the bump sites | current RTL: 208.8 mW, 2.13% (14.9 mV), passed (R82); release 1.0: 204 mW (203.98); VDD 2.10%, VSS 1.55%, passed | R82, R60 |
| mutants | 26 of 30 and 14 of 20 | top 28 and 20 (R77), bank 29 and 19 (R75) | R77, R75 |
| protocol models | under five minutes each | 111 s and 147 s, no error (not run again since the report hold) | R11 |
| `make -j2 signoff` from a clean clone | five hours or less, both levels signed off | release 1.0: 5 h 36 min, SIGNOFF PASS at both levels, every project check passing, the time not met; not yet run on the current RTL (the bank's stages took 1 h 49 min, R74) | R64, R74 |
| release 1.0 | `signoff run --release` passes at both levels | tsu_bank 29 passed, tsu_top 30 passed, release true (on release 1.0's RTL) | R66 |

## Status

Release 1.0 is commit 0fa677b (tag `v1.0`): from a clean clone, one
`make -j2 signoff` rebuilt both levels and passed at both (R64), and both
passed `signoff run --release` (R66). Since then the RTL has had three
mends, each with a bench case that fails on release 1.0's RTL and passes
on the mended one, and the hand-off has gained the top's Liberty views:

* Lookups enter the hub at its full rate. Each slot of the hub writes its
  result bits on its own path, and a bank with no idle slot takes a
  lookup into a slot that holds a hit, whose answer leaves in that cycle
  or waits in the bank's spare answer register, so a credit returns nine
  cycles after its issue. Lookups spread over the banks run at 1.000 a cycle (release 1.0:
  0.889) and a stream to one bank at 0.446 (0.334).
* A filled segment-cache entry is kept until a lookup hits it, or for
  1,024 to 2,048 cycles, so more segments in use in one bank than its
  entries no longer livelock their lookups (40 and 32 segments in one
  bank: every lookup finishes after at most two retries; release 1.0:
  none in 30,000 cycles).
* A read that finds several ECC errors reports every one, one a cycle,
  while the bank's arbiter holds its reads (release 1.0 reported only the
  lowest bad tag, and not the hit's data error beside it).
* `make top-views` writes the top's timing model at SS, TT and FF from
  its final database, and the hand-off and its read-back include them.

R67 laid both levels out anew from the mended RTL, and R74 again on a
new machine. The bank passed its sign-off run both times, in R74 with
`SIGNOFF PASS tsu_bank: 28 passed`, setup +17.4 ps at SS and hold +5.8 ps
at FF, its figures recorded in `runs/signoff.csv`. The top did not close
in R67: with the hub of 8dbcc6e, whose slots took a lookup in the
cycle their response left, its global route missed setup by 161.0 ps at
SS on the path from walk control's `miss_ready` through the merge and the
lookup port's arbitration into `lookup_ready` and the slots' clock gates.
The hub was reworked (c8b5fb9): a bank with no idle slot takes a lookup
into a slot that holds a hit, whose answer leaves in the same cycle or
moves to the bank's spare answer register, so `lookup_ready` comes from
registers, at the same rates. On that RTL the top's global placement
diverged near an overflow of 0.24 (R69). Each pass now stops at 0.25,
with the nets reweighted for timing at 0.64 and 0.30 so that the second
reweight comes before the stop (R73), and the top placed at -19.5 ps with
ideal clocks, but its global route missed setup by 188.3 ps at SS (R74).
Two causes remain. The top's clock tree is balanced on the placement
estimate, and on the global route's estimate the registers of the tree's
fifth tap, which holds the lookup port's registers, arrive 74 to 106 ps
before the other taps' (spread 144.5 ps, target 80). And the path from
the hub's rewrite mark through the merge, where a marked answer's data
are forced to 0, into the lookup port's response registers takes about
1,200 ps on this placement, 75 ps over the cycle. In trials, trimming the
tree again on the global route's estimate took R74's global route from
-188.3 to -142.8 ps and R73's from -142.6 to -103.8 ps (R74).

The hub's answers now follow the registered rewrite mark alone
(ebee9b9): a hit that leaves the merge in a rewrite sweep's issue cycle
read its bank before the sweep and leaves unchanged, while a miss
leaving in that cycle still takes the mark to walk control, which takes
invalidation control's register out of the path into the lookup port's
data. The bench's `axi_rewrite` run also reads the hits held in the hub
when a sweep is issued: at least four must answer no-context, and no
held hit may answer after the first held no-context answer (R77: 7 of
12). R78 laid the top out again on this RTL. Its global route stage
trims the tree again on its own estimate before setup repair, and the
top's hold repair is now a stage of its own from the setup-repaired
database, which routes in full, delays each clock tap that is early
against the latest (on that route tap 2's registers came about 60 ps
before taps 0 and 1), trims the early leaf groups and repairs setup
again before the delay cells: the global route ended at +0.4 ps setup
and +15.0 ps hold at FF. Detailed routing stopped after its 21 passes
with 9 markers, 4 beside the M5 supply strap at x = 222.1 um in the hub
and 5 of one net at the edge of the reserved sensor site's obstructions,
and the extracted wires read -69.3 ps at SS, -24.0 ps after 321
threshold swaps, on the path from walk control's `queue_valid` through
the hub's pick into the lookup port's response data, whose cells all
have the fastest threshold already; its sign-off run failed on those
markers, on setup, on 48 pins over the slew limit and on 71.3 ps of
clock pin slew at TT (R78). A routed ECO with new wires, tried on that
database (R80, scripts in `flow/trials` at 194f595, outside the build),
cleared the sensor site's shorts and most slew misses but left 5 markers
at the supply straps at x = 222.1 um and -32.5 ps from the twin of the
register that it had clocked earlier.

The routed ECO now has those changes as stages of the flow (7cd34a5,
919549c), each by a rule on the database and the router's last markers:
`eco_route.tcl` clocks the launch registers of paths under 25 ps ahead of
their leaf trims (walk control's two `queue_valid` registers and its
`reset` register among them), with delay cells at the scan inputs whose
hold they take, repairs threshold swaps again on the moved clocks,
splits the clock gates with slow clock pins, moves cells off the sensor
site's edge, takes out the rail-to-M5 via stacks of the two M5 straps at
x = 222.1 um over the hub rows of their markers (y = 138.1 to 164.7 um,
whose rails are fed by the straps 5.4 um to each side), buffers slow
nets and gives drivers of slow single-load nets their faster twin; it
routes the changes incrementally (no marker after nine passes, 20 min).
`eco_swap.tcl` then repairs setup by threshold swaps on the extraction
of that route (-18.5 to +6.6 ps in the flow's extraction). R82 signed
the top off: `SIGNOFF PASS tsu_top: 29 passed`, setup +7.0 ps at SS, hold
+3.2 ps at FF, clock pin slew 46.5 ps at TT, no pin over the slew limit,
IR drop 2.13%, 208.8 mW, its figures recorded in `runs/signoff.csv`. On
its final database and netlist the latency bounds and lookup rates were
met, every scan chain shifted clean, flat timing of both levels read
setup +10.3 ps at SS and hold +3.2 ps at FF (shift hold +6.4 and +3.2
ps), every bank instance kept its budgets, the hand-off with the top's
Liberty views read back, and the bus plan check reads 7 differences, all
repeater counts and command 7's layers, the lookup response's setup now
met (+13.4 ps). The bench, coverage, mutants and CI
pass on this RTL (R77, R79, R81, R83).

No ECO script or metal-change patch was written for release 1.0's
databases: both levels were laid out anew, so none is kept.

RTL freeze is declared at commit a4a6ed6, and any later change needs a
reason from a report, a review or a failing test. Five changes have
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
queue's head missed by 195.3 ps into `walk_req_data`. At 8dbcc6e come the
three mends above, whose reasons are the failing bench cases, and at
c8b5fb9 the hub's spare answer registers, whose reason is R67's global
route (setup -161.0 ps into `lookup_ready` and the slots' clock gates).
At ebee9b9 the hub's answers follow the registered rewrite mark alone,
whose reason is R74's global route (setup -188.3 ps from invalidation
control's `inv_mask` through the merge into the lookup port's data). The
outline is fixed with the freeze: the top's die is 489.024 x 307.260 um
and its core 488.160 x 306.180 um, from the bank's 94.176 x 132.840 um at
52% utilization; the bank's core is 93.312 x 131.760 um.

Closed: the specification, the interface and the review table; the two
Murphi models (on release 1.0's bank pipeline); the whole RTL; the
self-checking testbench, whose twelve runs pass on the RTL at both
levels (R75); coverage and mutants at both levels (R75); the latency
bounds and the lookup rates on the RTL; the bank partition, routed to
GDS with its views and signed off (R74); the top on the current RTL,
routed to GDS and signed off, with flat timing, the budgets at the eight
banks, the latency bounds and lookup rates on its final netlist and the
hand-off with its Liberty views (R82); release 1.0 (R64, R66).

Open, in `signoff/pending`: the top's hold repair by more delay cells
than the clock tree aimed at; and `make -j2 signoff` as one command
within five hours, not yet run on the current RTL. The bus plan check
fails on 7 differences of the layout against the plan's repeater ranges
and command 7's layers (R82). The chip integration notes give the
delivered layouts' figures, but not yet the top's mean clock arrivals, the
window between its clock pins from the crossings' own slacks (R82's worst
slacks bound it at 3.2 ps either way) or each of its rails' drop: the
delivered top's database was gone from the build machine, and neither
rebuild of both levels from the committed sources (R84, R86: the bank
equal to R74's in netlist, abstract and views, the top equal to R78's
figures at every stage it reached) has yet reached the final database on
which `make integration-readings` reads them: the two levels take six to
seven hours from an empty build folder to that database (R84, R86).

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

Known weaknesses: a stream of lookups to a single bank runs at 0.446
lookups a cycle (four in nine cycles), a miss against requirement 1's one
lookup a cycle, because each bank has four lookup credits and a credit
returns nine cycles after its issue; lookups spread over the banks run at
1.000 a cycle and two banks in turn at 0.890 (`+test=rate`, R67). A read
that finds more than one ECC error holds the bank's reads while its later
reports go out, one a cycle, so lookups behind it can miss the 13-cycle
bound, and its later reports can leave up to four cycles after the read's
own response. Through the ports a set never holds more than one bad tag
word, because every read clears one, so the bench reaches reads with a
bad tag and a data error but not several bad tags in one read. A
segment-cache entry stays kept until any lookup hits it, so a lookup of
another page of the same segment can release it before the lookup that
asked for it returns; while every entry of a bank is kept its segment
fills install nothing and their lookups walk again. The bank pipeline
model has no hold for ECC reports and was not run again after it. A core that is disabled while it owes more than 15 acknowledgments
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
it drifts. The top's mutant draw on the current RTL leaves two survivors of 30 (R75, R77),
and the bank's one of 30 and one of 20. Three of them appear to have no effect at
the ports, and the whole bench passes on a copy of the RTL with each: the top's ECC decoder compare of data column 14 in bank 2
(fills write only good words, and injection flips only codeword bits 0
and 1), the top's 64 KB page mask also clearing EPN bits 3:0 in bank 5
(every tag and key compared in a set agree on those bits), and the bank's
page fill no longer counting its read as the head command's start (the
fill's own steps decide the arbiter in those cycles). The fourth, an
out-of-range index into the bank's lookup queue, is read as in range by
the simulator of the mutant draw, so no bench run can see it. The
specification's latency table gives no cycles for a sweep: a lookup
accepted in the same cycle as a process sweep reaches its bank one cycle
before the sweep's command, which the interface allows (R75). In release 1.0's draw two mutants survived in
the bank that no test can reach from the ports (an ECC data bit that the injection cannot flip, and EPN bits that
every 4 KB tag in a set shares). The cut LEF opens one track pitch around
each signal pin on M3 and assumes that the bank has no other M3 metal
there; the routed top's DRC shows no marker there (R48, R60). The bank's layout
was made with its gap obstructions in place; the router marked six wires
against them, which the finish stage takes out (R26). The top's clock
tree is balanced on placement estimates: on R60's routed estimate the
banks' mean internal arrival is 9.0 ps before the top registers' mean at
SS (R48: banks 0 and 4 were 32 ps after them). The routed ECO
changes wires only through the rules of `eco_route.tcl` (launch clocks,
clock gate copies, moves off the sensor site, supply stacks at markers,
slew buffers), each tuned on R78's database; beyond them it swaps
thresholds, so a miss that needs a larger cell after detailed routing
stays. Its own timing before routing reads the detailed route's
extraction, with the changed nets unwired: it read +6.2 ps where the
extraction of its route read -18.5 ps, on a path through one of its
slew buffers, which the last session's swaps then mended (R82). In the
hub, the two M5 straps at x = 222.1 um have no rail stacks from y =
138.1 to 164.7 um, so about 50 rows there are fed by the straps 5.4 um
to each side; the top's drop, 2.13% against 2.5%, includes it (R82).
Four scan inputs have a delay cell for hold from the launch registers
that the ECO clocks earlier (R82). The check that a repair made only
threshold swaps of one footprint is written out three times, in
`eco.tcl`, `eco_route.tcl` and `eco_swap.tcl`; moving it into
`eco_common.tcl` would run the top's ECO stages again, and was left for
the next layout. The GDS and SPEF that the flow and the sign-off
command write carry the time they were written, so a layout built again
can be compared with the hand-off manifest's SHA-256 only through its
netlist, abstract and timing views (R84). Timing read in the session that made the
incremental routes of the global route stage differs from a fresh
session on its database: in R78 the stage had the top's registers at
485 to 544 ps after its trim and hold misses down to -112.7 ps, where a
fresh full route of the same database put them at 407 to 524 ps, tap 2
about 60 ps early, and a fresh session's hold repair read -63.3 ps; the
hold stage now measures and balances the tree on its own route, and
the cause of the difference was not found. The control clock is matched to the
core clock on the placement estimate, and the core clock's tree then
grows by about 33 ps at SS to the extracted wires while the control
clock's does not; the routed ECO makes up for it by slower thresholds in
the control clock's delay chain, which leaves hold from the control leaf
to `core_state[0]` at +2.2 ps at FF and setup the other way at +20.4 ps
(R60). Clock pin slew is 58.2 ps at TT against 60 ps (R60). Hold is still
repaired with thousands of delay cells at global routing (R78: 3,088),
where the clock tree aimed at hundreds. The global route stage reads its constraints before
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
| `make bank-final`, `make top-final` | one level to GDS through tree, global route (at the top, its hold repair in a stage of its own from the setup-repaired database), route, ECO and finish; each stage restarts only when the content of its inputs changes |
| `make bank-views` | the bank's LEF and its Liberty at each corner, one session each, from the SDC without driving cells, under a set clock edge and from the extracted SPEF read back; both abstracts get their signal pins cut out of the obstructions |
| `make top-views` | the top's Liberty at each corner from its final database, two sessions each: the extracted SPEF and the clock pins' edge under sign-off's driving cell, then the model without driving cells under that edge |
| `make abstract-check-broken` | the abstract checks' failing cases: a moved clock pin, and OpenROAD's abstract with its pins covered |
| `make scan-sim-bank`, `scan-sim-top`, `scan-sim-broken` | scan shift through every chain of a final netlist, and its failing case; at the top, the chain lengths by group (`scripts/chain_lengths.py`) |
| `make xcheck`, `xcheck-broken` | four-state Icarus run, no control output unknown after reset, and its failing case |
| `make flat-timing`, `budgets` (and `-broken`) | flat timing of both levels with each bank's parasitics, and the bank's budgets at all eight instances, from the sign-off runs' outputs |
| `make slvt-share`, `bank-utilization`, `bus-plan`, `bus-plan-check` | SLVT share per level, routed bank utilization, the bus plan table, and its check against the hand-written plan |
| `make bump-sources` | the top's bump feed points for IR drop, `signoff/tsu_top_bumps.toml` |
| `make model` | both Murphi models, outside CI |
| `make images`, `make images-routed` | pictures of the placed levels and of each routed GDS |
| `make clock-report` | the project's clock report of the top at each corner: register arrivals by tap and by clock gate, the banks' pins and internal insertion, the edge at the bank clock pins, the crossings with the window that their slacks leave the control clock's edge, and the clock pin slew; `CLOCK_SDC` picks the mode |
| `make pin-report` | the top's pins by side, its clock and reset pins, and its M9 supply straps |
| `make integration-readings` | the chip integration notes' figures from the top's final database: the sign-off command's clocks and IR drop checks, the clock report in both modes on that run's parasitics, the scan shift with its chain lengths, and the pin report |
| `make track-budget`, `track-budget-doc` | the spine's and the bank rows' free tracks against the global route's nets, bus by bus, with the congestion map |
| `make latency` (and `latency-broken`) | the bench's workload, sweep stream and lookup rates on the RTL, on the top's RTL with the bank's final netlist, and on the top's final netlist with the eight banks' inside, against the latency bounds and the rates' lower bounds, with its failing cases |
| `make handoff`, `handoff-check` (and `-broken`) | the hand-off views of both levels (the top's Liberty included) with a manifest, and each view read back once |
| `make budgets-doc` | the bank's budgets and the measured arrival at each placed instance, `doc/budgets.rst` |

The test command is `make -j3 test`, and `.ci/run` installs what it needs
and runs it; on a clean checkout it took 10 to 17 minutes (R29, R33, R35, R39, R45, R49, R52, R57, R62, R65, R76, R79, R81, R83).
