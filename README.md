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

![ingress_pipe routed, filled and extracted](runs/r07_ingress_pipe_final.png)

![ingress_cluster after one detailed-route iteration](runs/r08_ingress_cluster_route.png)

The design is **not signed off**. The partition, `ingress_pipe`, is now
routed, filled, extracted and streamed to GDS, and its full `signoff run`
has been made (run record R07): its router left 814 violations, most of
them in the channel between the two link macros (design review R19), and it
misses setup at SS by about 1 ns and hold by about 250 ps. The top,
`ingress_cluster`, has a routed database from one detailed-route iteration
(R08, 10,023 violations, 2 hours 20 minutes on 8 threads), extracted and
streamed to GDS, but no full `signoff run` yet; flat timing on the routed
data has run at SS only, and the top's scan-shift simulation not at all. What is open is listed
below, in the run records and in `signoff/pending`. The RTL is frozen at
tag `rtl-freeze-1`.

Layout figures of the partition come from the flow of commit 60f9b13 (run
record R07), with the final stage of commit 1a31232 for the rerun of its
layout checks; those of the top from R05 and R08 (commit 60f9b13, and the final stage of
commit 1a31232); coverage
from the frozen RTL; and the bench and mutant figures of the top from a
clean-clone run of `make ci` on commit bddc655.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 952 ps (1.05 GHz), 29 ps uncertainty, 5% OCV | partition -1,015.2 ps (`signoff run`, routed and extracted); top -423.2 ps (flow's final report, extracted) | R07, R08 |
| pass-through clock, setup at SS | 909 ps (1.1 GHz), 27 ps uncertainty | -315.9 ps (flow's final report, extracted) | R08 |
| hold at SS and FF | no negative slack, 8 ps uncertainty | partition -247.4 ps at SS and -204.0 ps at FF (`signoff run`); top -951.4 ps at SS and -654.9 ps at FF (flow's final report; west inputs timed at the pins, design review R16) | R07, R08 |
| write-port throughput | 400 Gb/s per pipeline, 2,400 Gb/s at six | 2,688 Gb/s (5.0 cells per cycle, no granted slot lost) | bench test=workload |
| demand to grant loop | at most 18 cycles | 18 | bench test=workload |
| pipelines | 6 to 8 | 6, by the plan's sizing rule | R01 |
| partition utilization | 50% | 52.7% routed, with 10,541 hold buffers; the floorplan check's bound of 51% is missed | R07 |
| top outline | about 3:1 | 1,064.6 x 338.9 um, 3.14:1 | R03 |
| SLVT share | at most 28% | 9.1% (partition, routed), 3.3% (top, after the clock tree) | R07, R05 |
| plain channels | at most 12 um | widest 0.02 um (partition) | R02 |
| coverage | 90% of lines and branches | 99.04% of lines, 96.89% of branches (top); 99.7% and 97.6% (partition) | `signoff --only coverage`, R07 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (top); 26 of 30, 20 of 20 (partition) | `make ci` on a clean clone of commit bddc655, R07 |
| port-register window | 47.6 ps either side of the mean | 183.4 ps from the mean at SS, flat timing on the routed data | R08 |
| forwarded clocks | `ring_out_*`, `pt_out_*` met against `core_clk_out`, `pt_clk_out` | met at SS on the routed data (setup 66.9 and 90.3 ps, hold 122.2 and 2.6 ps); FF not run | R08 |
| SRAM inputs without hold buffers | no hold buffer at the SRAM inputs | no hold cell (688 plain buffers) on the routed partition, but hold at the SRAM inputs missed by up to 54.7 ps at FF | R07 |
| routing, antenna, DRC, LVS, IR drop | no violation; 1.5% drop at each level | partition: 814 router violations (732 in the link channel), routing, DRC and LVS misses in `signoff run` (see R07), no antenna violation, static drop 0.82%; top: 10,023 router violations after one iteration, not yet checked by `signoff run` | R07, R08 |
| power | none set; recorded | partition 111.4 mW at TT on the workload test, 83.7 mW of it in the SRAMs | R07 |
| reduced outline | both revisions signed off, no moved pin outside the north edge | not built | |

## What is closed and what is open

Closed:
- The specification (the plan and the interface, in `doc/`), the design review
  table (DR1 to DR9 from the plan, R10 to R19 found since), and the model
  check of the buffer protocol (`make model`).
- Full-size RTL of both levels, frozen at `rtl-freeze-1` with coverage of
  99.04% of lines and 96.89% of branches.
- The self-checking testbench (eight runs, all passing) and the mutant check.
- Constraints by mode (`func`, `shift`) at both levels.
- The flow's stages through clock tree, global and detailed routing,
  extraction and GDS, with the partition's clock gates split to 32
  registers, its SRAM clock pins tapped ahead of their registers, its clock
  nets on M4 and M5, and views for the top from any stage (R04, R06, R07).
- The partition routed, filled, extracted and streamed to GDS, with its
  views for the top written from the final database one corner a session,
  and its full `signoff run` made (R07).
- The top's placement fixes (reset drivers per column, registered
  `cluster_id` strap, pass-through stages at their pins), its 18 scan chains
  through the partitions with lockup latches, and its H-tree with the six
  partition clock pins within 3.8 ps of each other (R05).
- The project's own checks: four-state simulation (`scripts/four_state.sh`),
  scan-shift simulation through every chain (`scripts/scan_shift.py`), flat
  timing across the hierarchy with the port-register skew
  (`scripts/flat_timing.sh`), the SRAM input hold-buffer count
  (`scripts/sram_hold.tcl`), and the floorplan, scan and SLVT checks. Each was
  seen to fail on a bad input.

Open:
- The top's detailed route (R08): one iteration left 10,023 violations
  (2 hours 41 minutes on 7 threads, 2 hours 20 on 8); the second would have
  taken about two hours. Its final database and GDS exist; its full
  `signoff run`, flat timing at FF and the scan-shift simulation of its
  final netlist have not been run (`signoff/pending`). Flat timing at SS
  on the routed data misses setup by 1,040.7 ps and hold by 951.4 ps, and
  puts the port registers 183.4 ps from the mean (R08). At the final stage the top misses setup at
  SS by 423.2 ps (`core_clk`) and 315.9 ps (`pt_clk`), and hold by up to
  951.4 ps.
- The partition's layout (R07, `signoff/pending`): 814 detailed-route
  violations, 732 of them in the channel between the link macros, where
  the global route overflows at every capacity cut tried (design review
  R19: east-west capacity across the macro row); the misses of its full
  `signoff run` listed there.
- Partition timing (R07): setup at SS is missed by 1,015 ps, worst at the
  buffer's `pending_gate` clock gates (design review R17), whose enable
  compare must move a cycle earlier; the placement density of 0.40 that
  routing needed costs about 150 ps of it. Hold is missed by up to 247 ps,
  mostly on scan paths, and by up to 54.7 ps at the SRAM inputs, where the
  taps set on placement parasitics no longer lead after routing. Slew is
  over its limit at about 3,200 pins. Timing repair runs at about one move
  every 5 s at this size and is left to an ECO on the routed database.
- Port-register skew (design review DR6): flat timing at SS on the routed
  data puts the partitions' port registers 183.4 ps from the mean against a
  window of 47.6 ps (R08); the partition alone reads 147.6 ps (R07).
- The top's clock structure: the west inputs are timed at the pins against
  an insertion delay of 1.2 ns at SS (design review R16), and the H-tree's
  insertion delay is about twice what its stages should cost. The top's tree
  was balanced to the partition's clock tree stage views (R05), not to the
  routed partition's 626 ps at SS.
- The H-tree's routing rule on M6 and M7 is not applied.
- Design review R15 (two held-over cells at a window start) is not a bench
  run yet; the partition's spill word is not in the buffer model; two
  mutants survive (one judged equivalent, one caught only by the R15
  stimulus).
- The top's own logic is about 9,000 cells at synthesis against the plan's
  3,000, and 44,300 cells after its tree, most of them buffers.
- `make ci` took 47 minutes on 4 threads on a clean clone with the
  partition's placement density of 0.40, over the 20 minutes aimed at. The top's bench, coverage
  and mutants took 18 of them and the partition's flow through placement
  23.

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
`4_cts.odb`, `5_1_grt.odb`, `5_route.odb` and `6_final.odb` (with
`6_final.v`, `6_final.spef`, `6_final.def` and `6_final.gds`) under
`build/<block>/`, and a stage is redone when the hash of its inputs changes.
`PIPE_VIEWS=4_cts` lets the top start from the partition's clock tree stage.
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
