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

The design is **not signed off**. Both levels of this commit's RTL are
routed, filled, extracted and streamed to GDS (run record R12). The
partition's full `signoff run` ends open, with every miss listed in
`signoff/pending`: it misses setup at SS by 821 ps and hold by 149 ps,
and its router left 3,291 violations after five iterations, most of them
in the ingress band along the south edge, where the global route still
overflows (design review R19). The top has a route of one detailed-route
iteration (10,574 violations). A run of every check of its `signoff run`
but `drc` was stopped by the machine's memory limit after 19 checks, all
of them passed or open with their misses listed; the other 14 checks were
started again in a run of their own, of which `gatesim` (open), `power` and
`mutants` (both pass) had ended when this commit was made. The top's DRC deck,
about three hours on the whole top, has not run on this commit. The top misses hold by up to
886 ps on its west inputs, which are timed at the pins against the whole
insertion delay (design review R16), and setup by 616 ps on the
partitions' `in_ready`, since its tree was balanced to the partition's
early clock latency (407.6 ps at SS) and the routed partition's is 651.9
ps. Flat timing across the hierarchy has run at both corners, the four-state
simulation passes, and so does the partition's scan-shift simulation;
the top's had not ended when this commit was made. The RTL is frozen at tag `rtl-freeze-1`, followed by three
changes, each with a report as its reason (R11).

The layout, sign-off, flat-timing and scan-shift figures are from R12:
both levels built by `make` at 8 threads on an empty build folder from the
RTL and flow of commit 201cd56, and judged with the bench of commit
caa413f (its ring monitor corrected for the reset window; the RTL is
unchanged since commit 9622cde). The bench, coverage and mutant figures
come from the same sign-off runs.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 952 ps (1.05 GHz), 29 ps uncertainty, 5% OCV | partition -821.5 ps (`signoff run`); top -559.4 ps at its registers and -616.3 ps at the `in_ready` outputs on the partition's views (`signoff run`); flat across the hierarchy -849.5 ps | R12 |
| pass-through clock, setup at SS | 909 ps (1.1 GHz), 27 ps uncertainty | -268.2 ps (flat timing, routed and extracted) | R12 |
| hold at SS and FF | no negative slack, 8 ps uncertainty | partition -140.2 ps at SS and -148.9 ps at FF; top -886.5 ps at SS and -631.3 ps at FF on its west inputs, timed at the pins (design review R16) (`signoff run`) | R12 |
| write-port throughput | 400 Gb/s per pipeline, 2,400 Gb/s at six | 2,688 Gb/s (5.0 cells per cycle, no granted slot lost) | bench test=workload, R12 |
| demand to grant loop | at most 18 cycles | 18 | bench test=workload, R12 |
| pipelines | 6 to 8 | 6, by the plan's sizing rule | R01 |
| partition utilization | 50% | 53.6% routed, with 9,554 hold buffers; the floorplan check's bound of 51% is missed | R12 |
| top outline | about 3:1 | 1,064.6 x 338.9 um, 3.14:1 | R03 |
| SLVT share | at most 28% | 13.5% (partition, routed), 3.4% (top, routed) | R12 |
| plain channels | at most 12 um | widest 0.02 um (partition) | R12 |
| coverage | 90% of lines and branches | 99.07% of lines, 97.03% of branches (top); 99.71% and 97.70% (partition) | `signoff run`, R12 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (partition); the top's check passes (both items) with the corrected bench | `signoff run`, R12 |
| port-register window | 47.6 ps either side of the mean | 186.2 ps (SS) and 182.6 ps (FF) from the mean, flat timing on the routed data | R12 |
| forwarded clocks | `ring_out_*`, `pt_out_*` met against `core_clk_out`, `pt_clk_out` | flat timing: ring met at SS (setup 144.5 ps, hold 44.8 ps), pass-through met at SS (setup 91.2 ps, hold 29.2 ps); at FF the pass-through meets (setup 200.6 ps, hold 9.5 ps) and the ring misses hold by 9.0 ps on `ring_out_valid`, as in the top's own run | R12 |
| SRAM inputs without hold buffers | no hold buffer at the SRAM inputs | no hold cell (674 plain buffers) on the routed partition, but hold at the SRAM inputs missed by up to 80.2 ps at FF | R12 |
| routing, antenna, DRC, LVS, IR drop | no violation; 1.5% drop at each level | partition: 4,373 routing markers and 1,112 shorts (3,291 router violations), 328 LVS shorts, 287 DRC markers in the 91 of 455 windows run, no antenna rules in the kit, drop 1.07% (VDD) and 0.91% (VSS); top: not judged in the runs of this commit (R09's route of the same kind: 7,141 routing markers, 855 shorts) | R12, R09 |
| power | none set; recorded | partition 112.1 mW at TT on the workload test, 83.7 mW of it in the SRAMs; the cluster's figure is in the top's run whose results are not in this commit | R12 |
| reduced outline | both revisions signed off, no moved pin outside the north edge | not built | |

## What is closed and what is open

Closed:
- The specification (the plan and the interface, in `doc/`), the design review
  table (DR1 to DR9 from the plan, R10 to R19 found since), and the model
  check of the buffer protocol (`make model`).
- Full-size RTL of both levels, frozen at `rtl-freeze-1` with coverage of
  99.04% of lines and 96.89% of branches at the freeze.
- The self-checking testbench (eight runs, all passing) and the mutant check.
- Constraints by mode (`func`, `shift`) at both levels.
- The flow's stages through clock tree, global and detailed routing, a
  scripted ECO stage on the routed database, extraction and GDS, with the
  partition's clock gates split to 32 registers, its SRAM clock pins tapped
  ahead of their registers, its clock nets on M4 and M5, and views for the
  top from any stage (R04, R06, R07, R09).
- Both levels of this commit routed, filled, extracted and streamed to GDS
  by `make` from an empty build folder, with the partition's views for the
  top written from its final database one corner a session, and the
  partition's full `signoff run`, whose misses all stand in
  `signoff/pending` (R12).
- Gate-level simulation of the partition (R12): every bench run passes on
  its synthesized and final netlists from three random starts and from all
  ones, after R11's assertion change and this commit's correction of the
  bench's ring monitor in reset (the interface's section Resets).
- The `rtl` check at both levels (R12): with the small arrays mapped to
  flops by element and 16-bit read data (R11), the final netlists match
  the RTL.
- The top's placement fixes (reset drivers per column, registered
  `cluster_id` strap, pass-through stages at their pins), its 18 scan chains
  through the partitions with lockup latches, and its H-tree with the six
  partition clock pins within 3.8 ps of each other (R05).
- The project's own checks: four-state simulation (`scripts/four_state.sh`),
  scan-shift simulation through every chain (`scripts/scan_shift.py`), flat
  timing across the hierarchy with the port-register skew and the forwarded
  clocks (`scripts/flat_timing.sh`), the SRAM input hold-buffer count
  (`scripts/sram_hold.tcl`), and the floorplan, scan and SLVT checks. Each was
  seen to fail on a bad input. On this commit (R12): four-state simulation
  passes; flat timing has run at both corners; the scan-shift simulation
  passes on the partition's final netlist; the top's had not ended.

Open:
- The top's full `signoff run`: every check but `drc` has run on this
  commit's top (R12); the DRC deck, about three hours on the whole top,
  has not, so the top has no whole sign-off run of this commit, and its
  `levels` check reads the partition's run as open.
- The top's detailed route: one iteration (1 h 41 min at 8 threads) left
  10,574 violations. Its routing, LVS and drop checks are in the run
  whose results are not in this commit; R09's route of the same kind had
  7,141 routing markers and 855 shorts, VDD to VSS among them.
- The partition's layout (R12): 3,291 router violations after five
  iterations, 2,552 of them within 20 um of the south edge in the ingress
  band, where the 544-bit input bus enters and where the global route
  still overflows (410 edges, design review R19); sign-off counts 4,373
  routing markers, 1,112 shorts, 328 LVS shorts and 287 DRC markers in the
  91 windows run. Detailed routing was started with that overflow so that
  both levels reached GDS and sign-off in one pass.
- Partition timing (R12): setup at SS is missed by 821 ps (6,904
  endpoints), worst from the ingress's `inject_index` register into an
  SRAM's write data; hold by 149 ps, mostly on scan paths, and by up to
  80.2 ps at the SRAM inputs; 2,693 pins over the slew limit, up to 1.12
  ns, since slew is repaired on placement parasitics only; clock-pin slew
  up to 582 ps; port registers 148.6 ps from the mean. No timing repair has
  been made on the routed database.
- Top timing and clock structure (R12): the west inputs are timed at the
  pins against an insertion delay of about 1.2 ns at SS (design review
  R16), so hold misses by up to 886 ps. The top is implemented against the
  partition's views from its clock tree stage, whose latency (407.6 ps at
  SS) is 244 ps under the routed partition's (651.9 ps), so the
  partitions' outputs arrive late against the top's registers: setup
  misses by 616 ps on `in_ready` and 559 ps into the arbiter. The
  partitions' port registers stand 186.2 ps from the mean (design review
  DR6). Views from the partition's global route, or a latency written from
  the routed partition, would bring the two closer.
- Gate-level simulation at the top (R12): every test passes on the final
  netlist from every start, but on the synthesized netlist every test fails
  from the third random start at the first clock edge, on the partition's
  assertion `a_epoch_aligned`; the cause is not settled (a one-cycle reset
  from the reset synchronizer's random start is suspected).
- The H-tree's routing rule on M6 and M7 is not applied.
- Design review R15 (two held-over cells at a window start) is not a bench
  run yet; the partition's spill word is not in the buffer model; mutants
  survive at both levels (listed in the sign-off reports).
- The top's own logic is about 9,000 cells at synthesis against the plan's
  3,000, and 44,300 cells after its tree, most of them buffers.
- `make ci` took 45 minutes on 4 threads on a clean clone beside the
  builds of R12, over the 20 minutes aimed at.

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
