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

![ingress_pipe routed, filled and extracted](runs/r12_ingress_pipe_final.png)

![ingress_cluster routed (one detailed-route iteration), filled and extracted](runs/r12_ingress_cluster_final.png)

The design is **not signed off**. The partition's flow now builds the
one-row floorplan of the plan's Revision 2 (143.2 x 322.1 um, run record
R16), judged at global route only: overflow 267 against R15's 1,434, setup
at SS -514.0 ps, hold at FF -160.8 ps. The top's one-row floorplan scripts
are in the flow but were not run to completion in this commit, and every
sign-off figure below is still from the first floorplan (R12 to R14).
`make ci` was not run on this commit; an earlier version of its new
parallel form took 23 to 25 minutes on 8 threads, with the scan-length
rule of the floorplan check failing before the stitch was balanced.

Earlier status, on the first floorplan: Both levels are routed, filled,
extracted and streamed to GDS (run record R12), and a whole `signoff run`
of each ends `SIGNOFF OPEN`: the partition's in R13, the top's in R14.
Every miss of both runs is listed in `signoff/pending`. The top's run
needs more memory than the machine's 47 GB of RAM (its process peaks at
41.2 GB beside the tools it starts), so it ran with a 40 GB swap file.

The main misses are timing and routing. The partition misses setup at SS
by 821 ps and hold by 149 ps, and its router left 3,291 violations, most
of them in the ingress band along the south edge, where the global route
overflows. The
top has one detailed-route iteration (7,715 routing markers, 836 LVS
shorts with VDD to VSS among them, 1,506 DRC markers in the 728 windows
the deck ran on). It misses hold by up to 886 ps on its west inputs, which are timed at the pins against the whole
insertion delay (design review R16). It misses setup by 616 ps on the
partitions' `in_ready`, because its tree was balanced to the partition's
clock latency from the placement estimate, 244 ps under the routed one.
The flow now writes the top's early views from the partition's global
route, within 21 ps of the routed latency (R13). Flat timing, the
four-state simulation and the scan-shift simulations of both levels have
run, and both scan-shift simulations pass.

The RTL is frozen at tag `rtl-freeze-1`, on commit dd4f8c9 (a clone
without the tag gets it again with `git tag rtl-freeze-1 dd4f8c9`). Four changes followed it, each
with a report or a failing test as its reason (R11, R13). The last one
changes assertion code only, so R12's netlists still match the RTL, and
the partition's `rtl` check passes on them.

The layout and flat-timing figures and the partition's scan-shift figure
come from R12: both levels were built by `make` at 8 threads from an empty
build folder, from the RTL and flow of commit 201cd56. The sign-off
figures come from the runs on those databases: the partition's whole run
and the top's scan-shift simulation from R13, the top's whole run from R14,
both with the RTL and bench of commit 41bfb27. The bench of commit 6a64e37
has run the bench and mutant checks of both levels and `make ci`, not the
whole runs. The flow changes since 201cd56 have been tried on parts of the
flow only: the early views of commit 18da3a6 on the top's global route
(R13), the top's grid of R14 on R12's floorplan database, and the
partition's timing ECO of R14 in scratch builds. The tree stage of R15
(scan order by clock arrival, ingress registers clocked ahead, delay cells
for hold) has run on the partition to global route only, on the netlist
of this commit's RTL, which differs from R12's. `make` on this commit
rebuilds both levels.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 952 ps (1.05 GHz), 29 ps uncertainty, 5% OCV | partition -821.5 ps (`signoff run`); top -559.4 ps at its registers and -616.3 ps at the `in_ready` outputs on the partition's views (`signoff run`); flat across the hierarchy -849.5 ps | R13, R12 |
| pass-through clock, setup at SS | 909 ps (1.1 GHz), 27 ps uncertainty | -268.2 ps (flat timing, routed and extracted) | R12 |
| hold at SS and FF | no negative slack, 8 ps uncertainty | partition -140.2 ps at SS and -148.9 ps at FF; top -886.5 ps at SS and -631.3 ps at FF on its west inputs, timed at the pins (design review R16) (`signoff run`) | R13 |
| write-port throughput | 400 Gb/s per pipeline, 2,400 Gb/s at six | 2,688 Gb/s (5.0 cells per cycle, no granted slot lost) | bench test=workload, R13 |
| demand to grant loop | at most 18 cycles | 18 | bench test=workload, R13 |
| pipelines | 6 to 8 | 6, by the plan's sizing rule | R01 |
| partition utilization | 50% | 53.6% routed, with 9,554 hold buffers; the floorplan check's bound of 51% is missed. 53.5% at global route with this commit's tree stage (5,983 hold cells, against 10,116 buffers for the same netlist without it) | R12, R15 |
| top outline | about 3:1 | 1,064.6 x 338.9 um, 3.14:1 | R03 |
| SLVT share | at most 28% | 13.5% (partition, routed), 3.4% (top, routed) | R12 |
| plain channels | at most 12 um | widest 0.02 um (partition) | R12 |
| coverage | 90% of lines and branches | 99.71% of lines, 97.70% of branches (partition); 99.07% of lines, 97.03% of branches (top) | `signoff run`, R13 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (partition); 28 of 30, 19 of 20 (top) | `signoff run --only design,bench,mutants` on commit 6a64e37, R14 |
| gate-level simulation | every test from three random starts and from all ones, synthesized and final netlists | passes at both levels | `signoff run`, R13 |
| port-register window | 47.6 ps either side of the mean | partition 153.0 ps (`signoff run`); top's own port registers 55.4 ps at SS (`signoff run`); all six partitions' port registers against one mean 186.2 ps (SS) and 182.6 ps (FF), flat timing | R13, R12 |
| forwarded clocks | `ring_out_*`, `pt_out_*` met against `core_clk_out`, `pt_clk_out` | flat timing: ring met at SS (setup 144.5 ps, hold 44.8 ps), pass-through met at SS (setup 91.2 ps, hold 29.2 ps); at FF the pass-through meets (setup 200.6 ps, hold 9.5 ps) and the ring misses hold by 9.0 ps on `ring_out_valid`, as in the top's own run | R12, R13 |
| SRAM inputs without hold buffers | no hold buffer at the SRAM inputs | no hold cell (674 plain buffers) on the routed partition, but hold at the SRAM inputs missed by up to 80.2 ps at FF | R12 |
| routing, antenna, DRC, LVS | no violation | partition: 4,373 routing markers and 1,112 shorts (3,291 router violations), 328 LVS shorts, 287 DRC markers in the 91 of 455 windows run; top: 7,715 routing markers (2,288 shorts), 836 LVS shorts with VDD to VSS among them, 1,506 DRC markers in the 728 of 3,638 windows run; the kit has no antenna rules | R13 |
| IR drop | 1.5% at each level | partition 1.07% (VDD) and 0.91% (VSS); top 8.6% (VDD) and 40.2% (VSS), nearly all on four rails beside the partition rows that the grid left with up to 162 um between vias; the flow's grid is fixed, the top not rebuilt | R13, R14 |
| power | none set; recorded | partition 112.1 mW at TT on the workload test, 83.7 mW of it in the SRAMs; the top's `power` check passes, with each partition counted at that figure | R13 |
| reduced outline | both revisions signed off, no moved pin outside the north edge | not built | |

## What is closed and what is open

Closed:
- The specification (the plan and the interface, in `doc/`), the design review
  table (DR1 to DR9 from the plan, R10 to R20 found since), and the model
  check of the buffer protocol (`make model`).
- Full-size RTL of both levels, frozen at `rtl-freeze-1` with coverage of
  99.04% of lines and 96.89% of branches at the freeze, and four changes
  since, each with its reason (R11, R13).
- The self-checking testbench (eight runs, all passing) and the mutant check.
- Constraints by mode (`func`, `shift`) at both levels.
- The flow's stages through clock tree, global and detailed routing, a
  scripted ECO stage on the routed database (its timing repair tried in
  R14, its route not yet finished), extraction and GDS, with the
  partition's clock gates split to 32 registers, its SRAM clock pins tapped
  ahead of their registers, its clock nets on M4 and M5, and views for the
  top from any stage (R04, R06, R07, R09). The top's early views come from
  the partition's global route, with the global route's parasitics (R13).
- The partition's tree stage orders the scan chains again by clock arrival
  once the tree is built, clocks the ingress registers 35 ps ahead of the
  mean, and repairs hold with the kit's delay cells. On this commit's
  netlist that took the hold cells from 10,116 to 5,983 (those on the input
  bus from 2,262 to 543) and setup at global route from -851.5 to -742.2 ps
  against the same flow without it (R15).
- Both levels routed, filled, extracted and streamed to GDS by `make` from
  an empty build folder (R12), and a whole `signoff run` of each: the
  partition's ends `SIGNOFF OPEN` (R13), and so does the top's (R14), with
  21 checks passed. Every miss of both levels stands in `signoff/pending`.
- Gate-level simulation at both levels (R13): every test passes on the
  synthesized and final netlists from three random starts and from all
  ones. At the top this needed the scheduler's assertions to arm after two
  reset cycles, not one (R13).
- The `rtl` check at both levels (R12, R13): the final netlists match the
  RTL, R12's partition netlist also against the changed RTL of R13.
- The top's placement fixes (reset drivers per column, registered
  `cluster_id` strap, pass-through stages at their pins), its 18 scan chains
  through the partitions with lockup latches, and its H-tree with the six
  partition clock pins within 3.8 ps of each other (R05).
- The project's own checks: four-state simulation (`scripts/four_state.sh`),
  scan-shift simulation through every chain (`scripts/scan_shift.py`), flat
  timing across the hierarchy with the port-register skew and the forwarded
  clocks (`scripts/flat_timing.sh`), the SRAM input hold-buffer count
  (`scripts/sram_hold.tcl`), and the floorplan, scan and SLVT checks. Each was
  seen to fail on a bad input. On R12's databases the four-state simulation
  passes, flat timing has run at both corners, and the scan-shift
  simulation passes on both levels' final netlists (the top's 18 chains of
  68,699 flops in 93 minutes, R13).

Open:
- The top's `levels` check reads the partition's run as open.
- The top's detailed route: one iteration (1 h 41 min at 8 threads) left
  10,574 violations. Sign-off counts 7,715 routing markers, 6,362 of them
  in and beside the strip between the partition rows, 836 LVS shorts with
  VDD to VSS among them, and 1,506 DRC markers in 17 rules in the 728 of
  3,638 windows the deck ran on (R14).
- The top's static drop is 8.6% on VDD and 40.2% on VSS against 1.5%
  (R14). Nearly every terminal over the limit sits on one of the four
  follow-pin rails beside the partition rows, whose vias the M5 straps
  missed by 0.096 um. The flow now keeps the grid 0.9 um from the
  partitions, and its floorplan stage fails on a rail with vias more than
  16.2 um apart. The top has not been rebuilt with that grid.
- The partition's global route with this commit's netlist overflows at
  1,434 edges (R15), with or without the new tree stage, nearly all of it
  on wires taken over data slice 1's macros between the slice-1 channel and
  the link pockets, where the macros leave no horizontal track: clock tree
  nets that the tree builder joins across the macro row (M4 and M5 only),
  scan links of chains that run across it, and data nets of logic placed
  on both sides. Routability-driven global placement raised it to 2,316
  in a trial. Detailed routing was not started on it.
- The partition's layout (R12): 3,291 router violations after five
  iterations, 2,552 of them within 20 um of the south edge in the ingress
  band, where the 544-bit input bus enters and where the global route
  still overflows (410 edges, design review R19). Sign-off counts 4,373
  routing markers, 1,112 shorts, 328 LVS shorts and 287 DRC markers in the
  91 windows run. Detailed routing was started with that overflow so that
  both levels reached GDS and sign-off in one pass. The routed nets detour
  through these bands to 2 to 2.4 times their placement estimate (R13),
  which costs both the data paths and the clock.
- Partition timing (R12, R13): setup at SS is missed by 821 ps (6,904
  endpoints), worst from the ingress's `inject_index` register into an
  SRAM's write data; hold by 149 ps, mostly on scan paths, and by up to
  80.2 ps at the SRAM inputs; 2,693 pins over the slew limit, up to 1.12
  ns, since slew is repaired on placement parasitics only; clock-pin slew
  up to 582 ps; port registers 153.0 ps from the mean. No timing repair has
  been made on a routed database yet. The ECO stage now repairs on the
  routed wires: in a trial on R12's routed partition it took setup at SS
  from -821.5 to -343.4 ps and the slew violations from 2,694 to 640
  before routing, but the detailed router then stopped on two pins left
  without access points (DRT-1231), so no routed ECO database exists
  (R14). The stage now removes the wires of such pins' nets and routes
  again. In R15 that retry passed the two pins, and the router's first
  iteration ended with 85,726 violations over the whole block (29 min);
  its second stood at 28,046 at 90% when the run was stopped, so a routed
  ECO database still does not exist. The stage now repairs hold too, with
  the kit's delay cells: in a trial on the same copy it took hold at FF
  from -148.8 ps (1,616 endpoints) to -113.0 ps (44 endpoints) with 3,833
  cells, in at most 42 minutes, before the router; its route was not run.
- Top timing and clock structure: the west inputs are timed at the pins
  against an insertion delay of about 1.2 ns at SS (design review R16), so
  hold misses by up to 886 ps. R12's top was balanced to the partition's
  latency from its clock tree stage, 244 ps under the routed one, so setup
  misses by 616 ps on `in_ready` and 559 ps into the arbiter. A trial top
  balanced to views from the partition's global route cut the total
  negative slack at global route four to five times, but its worst hold on
  the west inputs grew by 417 ps (R13). R16 needs the clock change it
  names. The partitions' port registers stand 186.2 ps from the mean in
  flat timing (design review DR6).
- The H-tree's routing rule on M6 and M7 is not applied.
- Design review R15 (two held-over cells at a window start) is not a bench
  run yet. The partition's spill word is not in the buffer model. The
  assertion arming of R11 stands unaudited in five other modules (R13).
- Four mutants survive (R14). Three change no output that the
  specification defines: `pfc_port` between PFC messages, for which the
  interface gives no value (partition 19, design review R20), a priority-0 forced cell that
  the arbitration rules never produce (top 10), and a guard on a
  decrement that never runs at zero (top 23). The fourth (top 105, the
  tail-bank compare of one queue's pending read) can corrupt a spill word,
  but only in a bank state that the ports can't steer, and the bench never
  reaches it on that queue.
- The top's own logic is about 9,000 cells at synthesis against the plan's
  3,000, and 44,300 cells after its tree, most of them buffers.
- `make ci` took about 53 minutes on 4 threads on a clean clone of commit
  4239228 (8 passed, 0 failed), beside the trials of R15, over the 20
  minutes aimed at.

## Building and testing

The test command is `make ci`. It runs the landing checks: `signoff` on the
function (lock, design, bench, coverage, mutants) at the top and on the partition's
design, the partition's flow through placement and its abstract, the
floorplan, scan and SLVT checks on the placed partition, the top's
synthesis, and early sign-off of both levels. It prints `N passed, N failed`
at the end.

| command | what it builds |
|---|---|
| `make pipe` | `ingress_pipe` to GDS, its LEF and its SS, TT and FF Liberty views |
| `make top` | `ingress_cluster` to GDS (needs the partition's views) |
| `make signoff` | both levels, then `signoff run` on each and the project's own checks |
| `make model` | the two Murphi models of the buffer protocol (about 5 minutes) |
| `make bench` | the testbench through `signoff` |
| `make ci` | the landing checks |

Stages save `1_synth.v`, `2_floorplan.odb`, `3_1_gplace.odb`, `3_place.odb`,
`4_cts.odb`, `5_1_grt.odb`, `5_route.odb`, `5_2_eco.odb` (the block's own ECO, from `flow/<block>/eco.tcl`) and `6_final.odb` (with
`6_final.v`, `6_final.spef`, `6_final.def` and `6_final.gds`) under
`build/<block>/`, and a stage is redone when the hash of its inputs changes.
The top is placed, clocked and routed against early views of the partition
(`PIPE_EARLY`, by default its global route, with the global route's parasitics) and finished against the views of
the routed partition (`PIPE_VIEWS`, by default `6_final`); each set's three corners
are written in sessions of their own, side by side.
Set `THREADS` to pin the thread count (8 by default); results repeat exactly
at a fixed count.

Tools the project needs: the machine's `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, the flow scripts and ASAP7 platform in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, Xvfb (pictures), and `rumur` for
`make model`. `scripts/install.sh` installs the Debian packages and stops
when a machine tool is missing.

A whole `signoff run` of the top holds every check's data in one process,
which reached 41.2 GB beside the tools it starts (R14). On a machine with
47 GB of RAM it needs swap: we add a 40 GB swap file (`fallocate`,
`mkswap`, `swapon`) under `/var/cache` before `make signoff`. The
partition's run and `make ci` need no swap.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the model check, integration notes |
| `rtl/` | `pipe/` the partition, `top/` the top, `common/` the SRAM, clock-gate, synchronizer and clock-buffer wrappers |
| `tb/` | the self-checking testbench, the arbiter reference model, the cell scoreboard, SRAM and cell models for our own simulations |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts and each block's setup, floorplan, clock tree and ECO files |
| `signoff/` | `signoff` configurations, the locked limits and the list of open items |
| `scripts/` | CI and sign-off drivers, installer, and the project's own checks |
| `runs/` | the run table, run records and layout pictures |
