# Obernai-IBA ingress cluster

Obernai-IBA is the ingress buffer and fair-share PFC arbiter cluster of a
25.6 Tb/s lossless data-center switch, implemented in ASAP7 for a 1.05 GHz
core clock. Six hardened `ingress_pipe` partitions each take one 64-byte cell
per cycle, hold it in one of 32 queues (two banks of 256 cells in ten SRAM
macros) and send it to the traffic manager's write port in slots that the
top's arbiter grants every 20-cycle epoch, in strict priority with a
max-min fair share inside a priority and an aging guarantee. The top,
`ingress_cluster`, also serves a 64-bit configuration ring and carries a
neighbour's 576-bit read bus on its own clock.

![ingress_pipe routed on the one-row floorplan: row B at the top, the link pair in the middle band, row A below (run record R32)](runs/r32_ingress_pipe_final.png)

**The design is not signed off.** Neither level has a `SIGNOFF PASS`. The
floorplan of the plan's Revision 2 (one row of six partitions, each
143.2 x 322.1 um) is built at both levels. The RTL carries the mends of the
lost slot's demand (also while a later window is granted), the PFC messages
and the port round robin. The partition was laid out from it through its ECO
to a whole `signoff run` (R32, commit 8584883): `SIGNOFF OPEN`, 22 checks
passed, and routing, DRC, LVS, slack, clocks and electrical open, each miss
in a pending row. The top was finished on that partition's final views, by
its ECO on the routed top, its final stage and GDS, and signed off without
the DRC deck (R33, commit 3d98f10): `SIGNOFF FAIL`, 18 checks passed, and
`macros` failed (the top was laid out against the partition's early LEF,
whose obstructions end 71 nm short of the final one's), with routing, IR
drop, LVS, slack, clocks, electrical and levels open in pending rows;
`macros` has a pending row since, and the same checks run again read
`SIGNOFF PARTIAL` with every miss open. The reduced outline's partition now routes globally without overflow and is
routed in detail (1,238 router violations after five iterations, R33), and
the reduced top is built on it through its detailed route (8,619 router
violations after one iteration, R33); their ECOs, final stages and sign-off
have not run.

What changed since the first floorplan, in run records R16 to R33:

- The top's ECO repaired hold on the routed top against the routed
  partition's views (230 cells), and its final stage, GDS and sign-off ran
  on the one-row floorplan for the first time (R33). The final stage now
  renames a net named like a port that it does not reach: each
  `pt_out_data` port had been written with two drivers, which sign-off's
  structure and equivalence checks and the scan shift simulation caught.
- The reduced partition stitches the base's scan order before global
  placement instead of after it. Its scan links fell from 150,471 to
  109,243 um, and its global route went from 414 units of overflow to none,
  with setup at SS -367.4 ps (R33). The reduced top needed three flow
  mends to reach its global route: an overflow target for its global
  placement, a wider reach for its legalizer, and a kept scan order in
  which a partition is on several chains (R33).
- The scheduler counts the cell of a lost slot as demand again at the next
  registration, also while its pipeline holds a grant for a later window
  (`test=held_demand`, and a floor on the demand at every registration,
  which failed seven of the twelve runs before the mend). The partition's
  route stage now stops after five iterations and its ECO repairs on the
  routed parasitics and routes every wire again: the repair reached
  -195.1 ps on the first route's wires, but the re-route read -475.9 ps at
  SS, against -341.2 ps for R30's single route of fifteen iterations (R32).
- The RTL mends three faults found with new bench runs (R30):
  `test=lost_slot` (a cell whose slot was lost was never demanded again),
  `test=pfc_state` (PFC messages followed changes of the pause state) and
  `test=port_round_robin` (a read dropped at the window switch moved the
  port pointer). All three failed on the frozen RTL and pass now.
- The flow's stages read the constraints again once parasitics are loaded,
  since the port budgets' reference register had been chosen without them
  (77 ps off the mean at global route). Hold is repaired at global route,
  and the route stage routes globally afresh before the detailed route
  (fifteen iterations in R30; R32 moved them into the ECO). The rebuilt partition's sign-off
  reads setup at SS -341.2 ps against R28's -1,254.3 ps, port registers up
  to 114.9 ps from the mean against 156.8 ps, and static drop 0.82% against
  1.52% (R30).
- The top's ECO repairs hold on its routed database, and its tree stage
  puts delay chains ahead of the first pass-through stage as it does for
  the ring's west inputs (R31); the hold repair ran on the routed top only
  as a trial against R30's views (R32).
- The partition's ECO, where it edits (`eco_edits 1`), routes every signal
  wire again on a fresh global route of the whole block, with only new and
  resized cells moving in legalization. On R24's route its re-route on the
  incremental guides ended at 145 router violations with setup at SS
  -1,254.3 ps, since the changed nets detoured (R28).
- The top's clock is built of one buffer a channel hop, with register
  taps by channel, and its insertion delay at the partition pins fell from
  899 to 988 ps at SS to 420 to 427 ps (R29); the ring's west inputs then
  come within 3.8 ps of closing hold at FF with 35.5 ps of setup at SS.
  Blocking the top's north margin and delay chains at the old insertion
  delay were tried and left out (R27).
- The ingress stage's gates that move earlier in the tree hang on branch
  buffers of their own within 60 um of a tree net. Bounding the moves by
  the registers' data slack alone was tried and reverted (R26), and
  branches without a length bound put registers 167 ps after the mean at
  global route (R30).
- The partition's link banks moved to the outer columns of the middle
  band, facing across it (R24). Its global route has no overflow in the
  first pass (60 after 50 congestion iterations before), and the repair on
  the global route's parasitics works again: setup at SS at global route
  is -128.1 ps (391 endpoints), against -785.3 ps (3,862) in R18's run C.
  The detailed route's five iterations left 925 router violations in
  45 minutes (R12: 3,291 in 2 hours). Extraction, the ECO and sign-off
  have not run on it yet.

- Both levels are placed, clocked and routed globally on one row of six
  (R16, R18, R19, R23). The partition's global route came down from 1,434
  units of overflow (R15) to between 8 and 60 with 50 congestion
  iterations (R18),
  and the top's from 7,789 to 0 once the router was given a view of the
  partition without its M5 obstruction (R23). Neither level has been
  detailed-routed on the new floorplan in those runs; the partition is
  since R24.
- Setup is now repaired after the tree, with the tree's arrivals held as
  ideal latencies, which took the repair from about 8 s to 0.4 s a move
  (R18). After the tree the partition misses
  setup at SS by 53.7 ps at 380 endpoints, against 193.9 ps at 3,691. At
  global route it missed by 785.3 ps (R18, run C), because the long nets
  between the ingress band, the link pair and row B detoured round the
  link pair; R24 removed the cause.
- Design review R15 is fixed in the scheduler, and every bench run passes at
  both levels, so coverage and the mutant check judge again (R17). The
  bench's reset monitor was fixed for random starts (R21).
- The reduced outline is a flow variant with its own build folders, setup
  files and sign-off configurations, built to the partition's clock tree
  (R20).

## Targets and results

Figures name the run record (`runs/`) that made them, and the run table
(`runs/runs.rst`) names each run's commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 952 ps (1.05 GHz), 29 ps uncertainty, 5% OCV | partition, `signoff run` on the present RTL: -475.9 ps (5,009 endpoints, estimate), output setup -76.5 ps on `in_ready` (estimate); R30's single route -341.2 ps (estimate). Top, `signoff run` on the routed partition's views: -907.6 ps (920 endpoints, estimate), the worst from the arbiter into pipeline 5's `arb_grant` pins, and -117.4 ps at `in_ready[0]` (estimate). Flat timing on both final netlists: -984.4 ps (estimate) | R32, R30, R33 |
| pass-through clock, setup at SS | 909 ps (1.1 GHz), 27 ps uncertainty | top, `signoff run`: -73.5 ps on `pt_in_data` into the first stage, -96.1 ps at `pt_out_data` against `pt_clk_out` (estimate); first floorplan, flat timing -268.2 ps | R33, R12 |
| hold at SS and FF | no negative slack, 8 ps uncertainty | partition, `signoff run`: -26.4 ps at FF (38 endpoints, from `scan_in`, estimate), -1.6 ps at TT, met at SS (estimate). Top, `signoff run`: -209.8 ps at FF and -175.5 ps at SS on `pt_in_data` (estimate), -100.5 ps at FF on `in_data` into the partitions (estimate), output hold -45.2 ps at FF on `pt_out_data`; shift mode -100.5 ps at FF (estimate). First floorplan: top -886.5 ps (estimate) | R32, R33, R14 |
| write-port throughput | 400 Gb/s per pipeline, 2,400 Gb/s at six | 2,688 Gb/s (5.0 cells per cycle) | bench test=workload, R17 |
| demand to grant loop | at most 18 cycles | 18 | bench test=workload, R17 |
| slot loss with every slot owned | none set; measured | 8.0% (test=slot_loss) | R17 |
| pipelines | 6 to 8 | 6, by the plan's sizing rule | R01 |
| partition outline | die at most 46,500 um2 (goal) | 143.208 x 322.11 um, 46,128 um2 | R16 |
| top outline | about 3:1; at most 56,000 um2 a pipeline (goal) | 968.33 x 335.07 um, 2.89:1, 54,076 um2 a pipeline | R19 |
| partition utilization | 50% (floorplan check: at most 51%) | 51.8% on the final database, 51.4% at global route | R32 |
| SLVT share | at most 28% | partition 18.4% on the final database; top 18.0% on the final database | R32, R33 |
| plain channels | at most 12 um | partition 0.02 um; top 6.26 um | CI, R23 |
| coverage | 90% of lines and branches | 99.32% and 98.25% (partition), 98.83% and 97.46% (top) | R32, CI |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 18 of 20 (partition); 29 of 30 and 20 of 20 (top) | R32, CI |
| gate-level simulation | every test from three random starts and from all ones | `gatesim` passes (24 of 24) on the final netlists of the partition (R32) and of the top (R33) | R32, R33 |
| port-register window | 47.6 ps either side of the mean | partition 122.4 ps at SS (213 of 1,941 port registers over, estimate); top 147.5 ps at SS (137 of 138 `core_clk` port registers over, estimate), `pt_clk` within 37.8 ps; all six in flat timing 179.8 ps at SS and 144.8 ps at FF (estimate) | R32, R33 |
| forwarded clocks | `ring_out_*`, `pt_out_*` against `core_clk_out`, `pt_clk_out` | top, `signoff run`: `ring_out_*` meets setup at SS (173.9 ps) and hold; `pt_out_data` misses setup by 96.1 ps at SS and output hold by 45.2 ps at FF (estimate) | R33 |
| routing, DRC, LVS | no violation | partition: 442 routing markers (131 shorts), 54 LVS shorts, 26 judged DRC markers in the 99 windows drawn; top: 16,838 router violations after one iteration (3,841 shorts, 14,476 in the centre channel), 772 LVS shorts, DRC not run | R32; R33 |
| IR drop | 1.5% at each level | partition 1.10% on VDD and 0.66% on VSS (static, ideal supplies on its M5 pins, estimate); top 6.63% on VDD and 6.45% on VSS, the worst inside pipeline 0 (static, ideal supplies on its M7 pins, estimate) | R32, R33 |
| power | none set; recorded | partition 118.5 mW at TT on the workload test (estimate: 83.8 mW of it is the SRAMs' Liberty power); top 743.9 mW, 711.1 mW of it the six partitions' own figure (estimate) | R32, R33 |
| reduced outline | both revisions signed off, no moved pin outside the north edge | partition on the present RTL: global route without overflow, setup at SS -367.4 ps (estimate), 1,238 router violations after its route stage; top at global route, 15 units of overflow, setup at SS -666.5 ps (estimate), 8,619 router violations after one iteration; floorplans compare clean (593 pins unchanged, 716 north pins in base order) | R33, R20 |
| CI | aims at 20 minutes | 11 passed, 0 failed in 780 s (13.0 minutes), the mutant check included, on a clean clone of commit 74c3809 | `make ci` |

Figures marked estimate rest on the kit's SRAM timing views, which are
typical only and carried to SS and FF with a 10% derate, or, for the top on
the one-row floorplan, on the partition's early abstract views.

## What is closed and what is open

Closed:

- The specification (plan, interface), the design review table (DR1 to DR9
  from the plan, R10 to R22 found since, RV1 to RV4 from the review of the
  one-row floorplan) and the model check of the buffer protocol
  (`make model`).
- Full-size RTL of both levels, frozen at `rtl-freeze-1` (commit dd4f8c9;
  `git tag rtl-freeze-1 dd4f8c9` makes the tag again), with seven changes
  since, each with its reason (R11, R13, R17, R30, R32). The sixth mends
  the lost slot's demand, the PFC messages and the port round robin; the
  seventh counts the cell of a lost slot as demand while its pipeline holds
  a grant for a later window.
- The testbench: twelve runs, all passing at both levels (R32, CI), among
  them `test=lost_slot+pfc_state+passed_over+held_demand` and
  `test=port_round_robin`, which fail on the frozen RTL, and a floor on the
  registered demand checked at every registration of every run, which
  failed seven runs on R30's RTL. Coverage 99.32% of lines and 98.25% of
  branches in the partition, 98.83% and 97.46% at the top (R32).
  Mutants caught at the top: 29 of 30 and 20 of 20 in control logic (R32).
- Constraints by mode (`func`, `shift`) at both levels, with the port
  budgets of the plan's Revision 2.
- The one-row floorplan of both levels. The floorplan check passes on the
  placed partition (CI) and on the top's placed and globally routed
  databases (R19, R23), and every fault case of
  `tests/cases/floorplan_faults.tcl` fails it (R18, R19).
- The pin comparison (`scripts/compare_pins.py`): its own cases pass in CI,
  and the base and reduced partition floorplans compare clean (R20).
- Flow stages through clock tree, global and detailed routing, a scripted
  ECO, extraction, GDS and hand-off views, for the base and the reduced
  outline. On the one-row floorplan the partition has run through all of
  them to a whole `signoff run` on the present RTL (R32), the top through
  its ECO, final stage and GDS to a `signoff run` without the DRC deck
  (R33), the reduced outline's partition and top through their detailed
  routes (R33);
  `make handoff` has run only on R12's databases of the first floorplan.
- On the partition's final database (R32): `gatesim`, `equiv`, `rtl`,
  bench, coverage, mutants, `ir` and `power` pass in the `signoff run`, the
  scan chains shift (8 chains, 10,835 flops) and the SLVT share is 18.4%.
- On the top's final database (R33): `gatesim` (24 of 24), `equiv`, `rtl`,
  `structure`, bench (16 of 16), `crossings`, `grid`, `power` and the
  timing set-up checks pass in the `signoff run`; the scan chains shift
  (18 chains, 68,465 flops through the partitions), the SLVT share is
  18.0% and the four-state simulation passes.

Open (every sign-off miss stands in `signoff/pending` with its figure):

- Partition sign-off (R32, `SIGNOFF OPEN`): setup at SS -475.9 ps (5,009
  endpoints), the worst from the ECC injection registers in the ingress
  band through the encoder into the data SRAMs' write data, over repeater
  wires of up to 228 ps with the SRAM clocked 142 ps ahead; output setup
  -76.5 ps on `in_ready`; hold at FF -26.4 ps (38 endpoints) from
  `scan_in`; 528 slew violations at SS; port registers up to 122.4 ps
  from the mean (design review DR6); clock-pin slew 173.0 ps at 15 pins;
  442 routing markers (131 shorts), 54 LVS shorts and 26 judged DRC
  markers, nearly all where the slice channels open into the middle band
  above row A; SRAM input hold at FF -4.1 ps; utilization 51.8% against
  the floorplan check's 51%. The ECO's repair on the first route's
  parasitics reached -195.1 ps, and its full re-route undid most of it,
  so R30's single route (-341.2 ps) was the better flow; neither closes.
  The partition's two surviving mutants (control logic) change no port
  once a core reset of the specified length has ended, as the note
  Surviving mutants of the partition argues, so the bench has no test for
  them.
- The gap between a repair's view and the next route was not traced: the
  repair at global route read -133.6 ps against -341.8 ps after its
  incremental route (R30), and the ECO's -195.1 ps against -475.9 ps after
  its re-route (R32). Both come from wires that the next route lays longer
  than the one the repair saw.
- Top sign-off (R33, `SIGNOFF FAIL`, without the DRC deck): `macros`
  fails, since the top was placed and routed against the partition's
  early LEF, whose obstructions end 71 nm short of the final LEF's (the
  pins agree). Setup at SS -907.6 ps (920 endpoints), the worst from the
  arbiter's grant registers to the partitions' `arb_grant` pins, with up
  to 787 ps on the last driver's wire in the north margin, and -117.4 ps
  at `in_ready[0]`; 2,371 slew violations at SS on the same wires, which
  the top's ECO (hold repair only) does not resize. Hold at FF -209.8 ps
  on `pt_in_data`, whose delay chains are held by setup, and -100.5 ps on
  `in_data` into the partitions over dont-touch port nets; output hold
  -45.2 ps on `pt_out_data`. `core_clk` port registers up to 147.5 ps
  from the mean at SS; clock-pin slew 113.7 ps at 117 pins. One router
  iteration, as the top's flow sets, left 16,838 violations (3,841
  shorts), 14,476 of them in the centre channel where the arbiter meets
  the six partitions' demand and grant buses, and 772 LVS shorts. Static
  drop 6.63% on VDD and 6.45% on VSS inside pipeline 0, not traced
  further. The DRC deck, coverage and mutants of the top were not part of
  this run (coverage and mutants run in CI). The H-tree's routing rule is
  not applied.
- The reduced outline's partition is built on the present RTL through its
  detailed route (R33): the base's scan order is now stitched before
  global placement, the global route has no overflow, setup at SS reads
  -367.4 ps there (4,131 endpoints) with hold met and 53.2% utilization,
  and the route stage leaves 1,238 router violations, 988 of them at the
  mouth of slice 1's channel above row A, as in the base. The reduced top
  is built through its detailed route (15 units of overflow on M6 at
  global route, `core_clk` setup at SS -666.5 ps there, 8,619 router
  violations after one iteration, 6,549 of them in the centre channel). Their ECOs, final stages, the `[frozen]` check
  and sign-off have not run, and the pin comparison of the two tops waits
  for both.
- Bench weaknesses: test=reset sends PFC messages from four of the six
  pipelines before a core reset, so a lost reset of the PFC fields in
  pipeline 1 or 2 passes from zero starts (R21). The window-order check
  now passes over a priority only while it has no readable cell, as the
  Interface allows; two of 160 heavy traffic mixes run outside the
  committed bench had read a cell less than four cycles ahead of its slot
  on R30's RTL, and pass on the present RTL (R32). `test=pending_store`
  does not reach every queue number in every pipeline (pipeline 3 queue 4
  and pipeline 4 queue 17 are left out). The top's mutant 10
  (`u_arbiter.phase[3]` inverted in the forced term of priority 0)
  survives: a priority-0 cell is never forced, by the Interface's
  arbitration (every pipeline with priority-0 demand gets a priority-0
  slot), and a k-induction check of the arbiter alone, run outside the
  repository, found no forced priority-0 cell on either the design or the
  mutant; nothing in the repository proves it.
- The plan's partition power grid row was not checked again against the
  one-row partition.

## Building and testing

The test command is `make ci`. It runs the landing checks, prints
`N passed, N failed` at the end, and fails on any failed step:

- `signoff` on the function of the top (lock, design, bench, coverage,
  mutants) and on the partition's design,
- the pin comparison's own cases (`make pins-test`),
- the partition's flow through global placement, its abstract, and a
  legalized copy of the placed partition with its supplies checked,
- the floorplan, scan-chain and SLVT checks on that copy,
- the top's synthesis, and early sign-off of both levels.

On a clean clone of commit 74c3809, with an empty home folder, `make ci`
took 780 s (13.0 minutes) on 8 threads, 6 of them for the function checks
beside the flow, and ended 11 passed, 0 failed. The top's function check,
with its mutants, is the longest step. A clean clone of 61cda7b, after
the pending rows, recorded figures and a comment in the reduced top's
setup changed, ended the same in 693 s; later commits change run records
only.

| command | what it builds |
|---|---|
| `make pipe` | `ingress_pipe` to GDS, its LEF and its SS, TT and FF Liberty views |
| `make top` | `ingress_cluster` to GDS (needs the partition's views) |
| `make signoff` | both levels, then `signoff run` on each and the project's own checks |
| `make pipe-reduced`, `make top-reduced`, `make signoff-reduced` | the same for the reduced outline (needs the base's final databases for the scan order and the equivalence check) |
| `make handoff` (`REVISION=reduced` for the reduced outline) | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode into `build/handoff/<revision>/` |
| `make pins-test` | the pin comparison on its own good and bad cases |
| `make model` | the two Murphi models of the buffer protocol (about 5 minutes) |
| `make bench` | the testbench through `signoff` |
| `make ci` | the landing checks |

Stages save `1_synth.v`, `2_floorplan.odb`, `3_1_gplace.odb`, `3_place.odb`,
`4_cts.odb`, `5_1_grt.odb`, `5_route.odb`, `5_2_eco.odb` (the block's own
ECO, from `flow/<block>/eco.tcl`) and `6_final.odb` (with `6_final.v`,
`6_final.spef`, `6_final.def` and `6_final.gds`) under `build/<block>/`, and
a stage is redone when the hash of its inputs changes. The top is placed,
clocked and routed against early views of the partition (`PIPE_EARLY`, by
default its global route) and finished against the views of the routed
partition (`PIPE_VIEWS`, by default `6_final`); each set's three corners are
written in sessions of their own. Set `THREADS` to pin the thread count (8
by default); results repeat exactly at a fixed count, and the count is part
of every stage's hash. The partition's databases of R32 are built at 8
threads, the top's (R31 to R33) and the reduced partition's at 4
(`make top THREADS=4`).

Tools the project needs: the machine's `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, the flow scripts and ASAP7 platform in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, Xvfb (pictures), and `rumur` for
`make model`. `scripts/install.sh` installs the Debian packages and stops
when a machine tool is missing.

A whole `signoff run` of the top held every check's data in one process,
which reached 41.2 GB beside the tools it starts (R14, first floorplan). On
a machine with 47 GB of RAM it needs swap: we add a 40 GB swap file
(`fallocate`, `mkswap`, `swapon`) under `/var/cache` before `make signoff`.
The partition's run and `make ci` need no swap.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the model check, integration notes, the surviving mutants |
| `rtl/` | `pipe/` the partition, `top/` the top, `common/` the SRAM, clock-gate, synchronizer and clock-buffer wrappers |
| `tb/` | the self-checking testbench, the arbiter reference model, the cell scoreboard, SRAM and cell models for our own simulations |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts and each block's setup, floorplan, clock tree and ECO files, for the base and the reduced outline |
| `signoff/` | `signoff` configurations of both revisions, the locked limits and the list of open items |
| `scripts/` | CI and sign-off drivers, installer, and the project's own checks |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `runs/` | the run table, run records, report excerpts and layout pictures |
