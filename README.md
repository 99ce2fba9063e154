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

![ingress_pipe on the one-row floorplan at global route: cell density, row B at the top, the link pair in the middle band, row A below (run record R18, run C)](runs/r18_ingress_pipe_grt.png)

**The design is not signed off.** Neither level has a `SIGNOFF PASS`. The
floorplan of the plan's Revision 2 (one row of six partitions, each
143.2 x 322.1 um) is built at both levels. The partition is routed in
detail (R24), the top only globally; every sign-off figure below that comes from a whole
`signoff run` is still from the first floorplan (two rows, run records R12
to R14). The reduced outline is built as a flow variant up to its clock
tree, and its sign-off has not run.

What changed since the first floorplan, in run records R16 to R24:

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
| core clock, setup at SS | 952 ps (1.05 GHz), 29 ps uncertainty, 5% OCV | one row of six, global route: partition -128.1 ps (391 endpoints, TNS -8,478 ps); top -463.1 ps on the partition's global-placement views. First floorplan, `signoff run`: partition -821.5 ps, top -559.4 ps at its registers and -616.3 ps at `in_ready`; flat -849.5 ps | R24, R23; R13, R14, R12 |
| pass-through clock, setup at SS | 909 ps (1.1 GHz), 27 ps uncertainty | top at global route -74.1 ps on `pt_clk`, -194.6 ps on `pt_clk_out`; first floorplan, flat timing -268.2 ps | R23, R12 |
| hold at SS and FF | no negative slack, 8 ps uncertainty | after the tree the partition meets hold at both corners (+8.5 ps at FF); at global route, before the ECO's hold repair, the partition -110.7 ps; top -289.1 ps at FF on its west inputs (design review R16). First floorplan, `signoff run`: partition -148.9 ps, top -886.5 ps | R18, R23, R13 |
| write-port throughput | 400 Gb/s per pipeline, 2,400 Gb/s at six | 2,688 Gb/s (5.0 cells per cycle) | bench test=workload, R17 |
| demand to grant loop | at most 18 cycles | 18 | bench test=workload, R17 |
| slot loss with every slot owned | none set; measured | 8.0% (test=slot_loss) | R17 |
| pipelines | 6 to 8 | 6, by the plan's sizing rule | R01 |
| partition outline | die at most 46,500 um2 (goal) | 143.208 x 322.11 um, 46,128 um2 | R16 |
| top outline | about 3:1; at most 56,000 um2 a pipeline (goal) | 968.33 x 335.07 um, 2.89:1, 54,076 um2 a pipeline | R19 |
| partition utilization | 50% (floorplan check: at most 51%) | 47.6% placed; after the tree 53.2% (run B) and 50.7% (run C); 50.7% (run C) at global route | R18 |
| SLVT share | at most 28% | partition 16.4% after the tree (run B), 12.9% placed in CI; first floorplan, routed: 13.5% and 3.4% | R18, R12 |
| plain channels | at most 12 um | partition 0.02 um; top 6.26 um | CI, R23 |
| coverage | 90% of lines and branches | 99.72% and 97.70% (partition), 99.07% and 97.03% (top) | R17, R21 |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 19 of 20 (partition), 28 of 30 and 20 of 20 (top) | R17, R21 |
| gate-level simulation | every test from three random starts and from all ones | passed at both levels on R12's netlists; not run on R17's RTL | R13 |
| port-register window | 47.6 ps either side of the mean | not measured on the new floorplan; first floorplan: partition 153.0 ps, all six in flat timing 186.2 ps | R13, R12 |
| forwarded clocks | `ring_out_*`, `pt_out_*` against `core_clk_out`, `pt_clk_out` | first floorplan, flat timing: met at SS; at FF the ring misses hold by 9.0 ps | R12, R13 |
| routing, DRC, LVS | no violation | partition after the detailed route's five iterations: 925 router violations, before the ECO's router pass; top not routed. First floorplan: partition 3,291 router violations, top 10,574 after one iteration | R24; R12, R13 |
| IR drop | 1.5% at each level | not analysed on the new grids; first floorplan: partition 1.07%, top 40.2% on VSS | R13, R14 |
| power | none set; recorded | partition 112.1 mW at TT on the workload test (first floorplan) | R13 |
| reduced outline | both revisions signed off, no moved pin outside the north edge | partition built to its tree (143.208 x 308.61 um, 52.1% after the tree); floorplans compare clean (593 pins unchanged, 716 north pins in base order) | R20 |
| CI | at most 30 minutes on 8 threads | 11 passed, 0 failed in 647 s (10.8 minutes), the mutant check included, on a clean clone of commit 091979c | `make ci` |

## What is closed and what is open

Closed:

- The specification (plan, interface), the design review table (DR1 to DR9
  from the plan, R10 to R22 found since, RV1 to RV4 from the review of the
  one-row floorplan) and the model check of the buffer protocol
  (`make model`).
- Full-size RTL of both levels, frozen at `rtl-freeze-1` (commit dd4f8c9;
  `git tag rtl-freeze-1 dd4f8c9` makes the tag again), with five changes
  since, each with its reason (R11, R13, R17). The fifth changes the
  scheduler's read choice (design review R15).
- The testbench: ten runs, all passing at both levels (R17, R21). Coverage
  99.72% of lines and 97.70% of branches in the partition, 99.07% and
  97.03% at the top. Mutants caught: 30 of 30 and 19 of 20 in control logic
  (partition), 28 of 30 and 20 of 20 (top). The three survivors change no
  output that the specification defines (R14, R17).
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
  outline. On the one-row floorplan they have run through global route
  only (the reduced outline through its tree), and `make handoff` only on
  R12's databases of the first floorplan.

Open (every sign-off miss stands in `signoff/pending` with its figure):

- Sign-off on the new floorplan: no detailed route, ECO, extraction or
  `signoff run` of either level has been made on it, nor of the reduced
  outline. The figures of the whole runs in the table come from the first
  floorplan (R12 to R14).
- Partition timing at global route (R24): setup at SS -128.1 ps (391
  endpoints) after the repair on the global route's parasitics, worst in
  the SEC-DED syndrome of the read path, then row B's write data from the
  ingress band and the pending store from the ingress stage's one-hot queue
  register; hold at FF -93.4 ps (1,139 endpoints) before the ECO's hold
  repair. After the tree the new floorplan reads -184.1 ps, because the
  ingress stage's gated registers arrive about 120 ps before the mean
  after the tree stage's gate moves (R24). Utilization is 51.0% at global
  route, at the floorplan check's limit, with the ECO's cells to come.
- Partition detailed route (R24): 925 router violations after five
  iterations; extraction, ECO, final stage and sign-off not run on it.
- The ECO stage's repair reads extracted parasitics over placement
  estimates, so it has the weakness found at global route in R18, and its
  result counts only after its own route and extraction.
- Partition area: splitting the gated branches to 15 um added 2,032 gate
  copies. With a tree under each small branch utilization reached 53.2%
  after the tree (R18, run B), over the floorplan check's 51%; with the
  small gates driving their registers directly it is 50.7% (run C), with
  the ECO's cells still to come.
- Top (R19, R23, views from the partition's global placement): setup at SS
  -463.1 ps on `core_clk`, -74.1 ps on `pt_clk` and -194.6 ps on
  `pt_clk_out`; hold at FF -289.1 ps, the worst on the west inputs (design
  review R16 and RV2); partition clock pins 848.7 to 881.5 ps at SS. The
  partition's `scan_en` pin carries the load of every scan flop in the
  global-placement views (13.3 ns of slew). The top's placement congestion
  estimate and its ECO route still see the partition's M5 obstruction.
- The top's clock structure of design review RV2 (balanced port registers,
  west-input hold closed by delay, an insertion-delay budget) is not built,
  and the H-tree's routing rule is not applied.
- IR drop on the new grids of both levels has not been analysed.
- test=reset sends PFC messages from four of the six pipelines before a core
  reset, so a lost reset of the PFC fields in pipeline 1 or 2 passes from
  zero starts (R21).
- The gate-level simulation has not run on the RTL of R17.
- The reduced outline: built to the partition's tree; its top, its
  `[frozen]` check and its sign-off have not run, and the pin comparison of
  the two tops waits for both.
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

On a clean clone of commit 091979c, with an empty home folder, `make ci`
took 647 s (10.8 minutes) on 8 threads, 6 of them for the function checks
beside the flow, and ended 11 passed, 0 failed. The mutant check is the
longest step. Later commits change documents only.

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
of every stage's hash.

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
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the model check, integration notes |
| `rtl/` | `pipe/` the partition, `top/` the top, `common/` the SRAM, clock-gate, synchronizer and clock-buffer wrappers |
| `tb/` | the self-checking testbench, the arbiter reference model, the cell scoreboard, SRAM and cell models for our own simulations |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts and each block's setup, floorplan, clock tree and ECO files, for the base and the reduced outline |
| `signoff/` | `signoff` configurations of both revisions, the locked limits and the list of open items |
| `scripts/` | CI and sign-off drivers, installer, and the project's own checks |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `runs/` | the run table, run records, report excerpts and layout pictures |
