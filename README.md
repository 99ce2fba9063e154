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

The design is **not signed off**. Both levels are routed, filled, extracted
and streamed to GDS, and both have had their full `signoff run` (run record
R09). The partition's ended open, with every miss listed in
`signoff/pending`. The top's ended FAIL: its misses were listed while it
ran, after it had read the list, and two of its failures were faults of the
configuration, corrected since (the shift-mode port delays and the
partition report that `levels` reads). A second run of every check but
`drc`, with those corrections, ended with all its misses open and listed,
and with a new power figure that counts each partition at its own run's
power. All of the top's misses now stand in `signoff/pending`. The partition's router left 814
violations, most of them in the channel between the two link macros
(design review R19), and the partition misses setup at SS by about 1 ns and
hold by about 250 ps. The top has a route of one detailed-route iteration
(R08, 10,023 violations) and misses hold by up to 951 ps on its west
inputs, which are timed at the pins against the whole insertion delay
(design review R16). Flat timing across the hierarchy has run at both
corners, and the scan-shift simulation on both final netlists. The RTL is
frozen at tag `rtl-freeze-1`.

Layout figures of the partition come from the flow of commit 60f9b13 (run
record R07), with the final stage of commit 1a31232; those of the top from
R08 and the ECO and final stages of commit b087183. Sign-off, flat timing
and scan-shift figures of both levels are from R09, on the databases and
flow of commit b087183, with the configuration corrections that R09
describes. The bench, coverage and mutant figures come from the same
sign-off runs.

**The layout and sign-off figures above are not of this commit.** This
commit changes the RTL in three places (assertions armed after a reset,
16-bit read data, the pending registers on the tail's gated clock), the
synthesis (small arrays mapped to flops by element) and the flow of the
top, with the reasons in run record R11. Its RTL passes the bench,
coverage and mutants. Its partition has been taken only to global route
(R11), where it overflows at 410 edges, so neither level
of this commit has a routed database, a GDS or a sign-off run, and the RTL
freeze of `rtl-freeze-1` is followed by these three changes, each with a
report as its reason.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 952 ps (1.05 GHz), 29 ps uncertainty, 5% OCV | partition -1,015.2 ps; top -423.2 ps on the partition's views (`signoff run`); flat across the hierarchy -1,040.7 ps | R09 |
| pass-through clock, setup at SS | 909 ps (1.1 GHz), 27 ps uncertainty | -315.9 ps (flat timing, routed and extracted) | R09 |
| hold at SS and FF | no negative slack, 8 ps uncertainty | partition -247.4 ps at SS and -204.0 ps at FF; top -951.4 ps at SS and -669.6 ps at FF on its west inputs, timed at the pins (design review R16) (`signoff run`) | R09 |
| write-port throughput | 400 Gb/s per pipeline, 2,400 Gb/s at six | 2,688 Gb/s (5.0 cells per cycle, no granted slot lost) | bench test=workload |
| demand to grant loop | at most 18 cycles | 18 | bench test=workload |
| pipelines | 6 to 8 | 6, by the plan's sizing rule | R01 |
| partition utilization | 50% | 52.7% routed, with 10,541 hold buffers; the floorplan check's bound of 51% is missed | R07 |
| top outline | about 3:1 | 1,064.6 x 338.9 um, 3.14:1 | R03 |
| SLVT share | at most 28% | 9.1% (partition, routed), 3.3% (top, final) | R07, R09 |
| plain channels | at most 12 um | widest 0.02 um (partition) | R02 |
| coverage | 90% of lines and branches | 99.04% of lines, 96.89% of branches (top); 99.7% and 97.6% (partition); this commit's RTL: 99.07% and 97.03% (top) | `signoff run`, R09, R11 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (top); 26 of 30, 20 of 20 (partition); this commit's RTL: 28 of 30, 19 of 20 (top) | `signoff run`, R09, R11 |
| port-register window | 47.6 ps either side of the mean | 183.4 ps (SS) and 179.8 ps (FF) from the mean, flat timing on the routed data | R09 |
| forwarded clocks | `ring_out_*`, `pt_out_*` met against `core_clk_out`, `pt_clk_out` | ring met at SS and FF (setup 66.6 and 207.9 ps, hold 122.6 and 58.5 ps); pass-through met at SS (setup 90.0 ps, hold 3.0 ps), hold missed at FF by 8.3 ps on two bits | R09 |
| SRAM inputs without hold buffers | no hold buffer at the SRAM inputs | no hold cell (688 plain buffers) on the routed partition, but hold at the SRAM inputs missed by up to 54.7 ps at FF | R07 |
| routing, antenna, DRC, LVS, IR drop | no violation; 1.5% drop at each level | partition: 800 routing markers (768 in the link channel), 39 shorts, two M4.S.1 markers in the 91 windows run, no antenna violation, drop 0.82%; top: 7,141 routing markers and 855 shorts after one router iteration, VDD shorted to VSS, 1,204 DRC markers in the 728 of 3,638 windows run, drop 6.3% (VDD) and 16.3% (VSS) with that short | R09 |
| power | none set; recorded | partition 111.4 mW at TT on the workload test, 83.7 mW of it in the SRAMs; cluster 722.3 mW at TT, each partition counted at its own run's 111.4 mW | R07, R09 |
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
- Both levels routed, filled, extracted and streamed to GDS, with the
  partition's views for the top written from its final database one corner
  a session, and the full `signoff run` of each level, whose misses all
  stand in `signoff/pending` (R09).
- The top's placement fixes (reset drivers per column, registered
  `cluster_id` strap, pass-through stages at their pins), its 18 scan chains
  through the partitions with lockup latches, and its H-tree with the six
  partition clock pins within 3.8 ps of each other (R05).
- The project's own checks: four-state simulation (`scripts/four_state.sh`),
  scan-shift simulation through every chain (`scripts/scan_shift.py`), flat
  timing across the hierarchy with the port-register skew and the forwarded
  clocks (`scripts/flat_timing.sh`), the SRAM input hold-buffer count
  (`scripts/sram_hold.tcl`), and the floorplan, scan and SLVT checks. Each was
  seen to fail on a bad input. Flat timing has run at both corners and the
  scan-shift simulation on both final netlists (R09).

Open:
- The top's detailed route (R08): one iteration left 10,023 violations;
  the second would take about two hours more. Sign-off counts 7,141 routing
  markers, 6,346 of them in the strip between the partition rows, and 855
  shorts, among them VDD to VSS, which also spoils the drop analysis (6.3%
  and 16.3%). 1,204 DRC markers in the 728 of 3,638 windows run_OPEN
- The partition's layout (R07): 800 routing markers, 768 of them in the
  channel between the link macros, where the global route overflows
  (design review R19: every net between two facing macros leaves through
  the channel's ends), and 39 shorts. Trials at global route (R10) cleared
  the link channel with a 30 um link channel and partial blockages over
  the channels at a density of 0.60, and improved setup there from -950 to
  -645 ps; 181 edges still overflowed elsewhere. With this commit's RTL
  (R11) that floorplan overflowed at 1,551 edges and R07's at 410, so the
  flow keeps R07's; detailed routing has not been started on either.
- Partition timing (R07, R09): setup at SS is missed by 1,015 ps, worst at
  the buffer's `pending_gate` clock gates (design review R17), which R11
  replaced by the tail's gated clock with a data enable (at R11's global
  route the worst path is the read data's SECDED check); the placement density of 0.40 that
  routing needed costs about 150 ps of it. Hold is missed by up to 247 ps,
  mostly on scan paths, and by up to 54.7 ps at the SRAM inputs. Slew is
  over its limit at about 3,200 pins, and clock-pin slew reaches 532 ps
  where one pending-store gate clocks registers 150 um apart. Timing repair
  is left to an ECO on the routed database.
- Top timing and clock structure (R08, R09): the west inputs are timed at
  the pins against an insertion delay of about 1.2 ns at SS (design review
  R16), so hold misses by up to 951 ps; setup misses by 423 ps from the
  partitions' demand outputs into the arbiter and by 384 ps on `in_ready`.
  The partitions' port registers stand 183.4 ps from the mean (design review
  DR6), the pass-through bus misses hold at FF by 8.3 ps (DR8), and 130
  pins are over the slew limit. The top's tree was balanced to the
  partition's clock tree stage views (R05), not to the routed partition's
  626 ps at SS.
- Gate-level simulation fails at both levels at time 0 (R09): the RTL's
  assertions were disabled by the synchronized reset, whose flops start at
  random, so an assertion sampled state that reset had not cleared. Since
  R11 each assertion waits until a reset has been seen; not yet run on a
  final netlist.
- The partition's `rtl` check (R09): Yosys mapped the arrays `count` and
  `occupancy` as memories into flops whose names the check paired with the
  wrong words, and `cfg_rdata[31:16]` were registers in the RTL but
  constants in the netlist. Both are changed in R11 (flops named by
  element, 16-bit read data); not yet run on a final database.
- The top is now implemented against early views of the partition (from
  its global route) and finished against its final views (R11), and its
  M6-M7 power vias have a new cut pitch for the V6 markers of R09; neither
  has run yet.
- The H-tree's routing rule on M6 and M7 is not applied.
- Design review R15 (two held-over cells at a window start) is not a bench
  run yet; the partition's spill word is not in the buffer model; mutants
  survive at both levels (listed in the sign-off reports).
- The top's own logic is about 9,000 cells at synthesis against the plan's
  3,000, and 44,300 cells after its tree, most of them buffers.
- `make ci` took 47 minutes on 4 threads on a clean clone, over the 20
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
