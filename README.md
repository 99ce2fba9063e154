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

![placed ingress_cluster](runs/r03_ingress_cluster_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size on their designed floorplans; clock trees, routing, GDS and the
full sign-off run are the next work. The layout figures below come from
commit 3c9cf9c with the top placement setting committed beside them (run
records R02 and R03 in `runs/`), and the bench figures from commit 9554f48.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 952 ps (1.05 GHz), 29 ps uncertainty, 5% OCV | partition -44.6 ps WNS, top -1,439.5 ps WNS, both placed at ideal clocks | R02, R03 |
| pass-through clock, setup at SS | 909 ps (1.1 GHz), 27 ps uncertainty | -101.6 ps WNS (inputs to the first stage), -216.2 ps at the east outputs | R03 |
| hold at SS and FF | no negative slack, 8 ps uncertainty | partition -0.4 ps (6 endpoints at FF), top +0.4 ps, ideal clocks | R02, R03 |
| write-port throughput | 400 Gb/s per pipeline, 2,400 Gb/s at six | 2,688 Gb/s (5.0 cells per cycle, no granted slot lost) | bench test=workload |
| demand to grant loop | at most 18 cycles | 18 | bench test=workload |
| pipelines | 6 to 8 | 6, by the plan's sizing rule | R01 |
| partition utilization | 50% | 49.7% | R02 |
| top outline | about 3:1 | 1,064.6 x 338.9 um, 3.14:1 | R03 |
| SLVT share | at most 28% | 11.0% (partition), 4.8% (top) | R02, R03 |
| plain channels | at most 12 um | widest 0.02 um (partition) | R02 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `signoff --only bench,mutants`, commit 9554f48 |
| static IR drop | 1.5% partition, 1.5% top | not run | |
| routing, antenna, DRC, LVS | no violation | not run | |
| reduced outline | both revisions signed off, no moved pin outside the north edge | not built | |

## What is closed and what is open

Closed:
- The specification (the plan and the interface, in `doc/`), the design review
  table with the plan's nine findings and five further cases, and the model
  check of the buffer protocol (`make model`: two Murphi models, six seeded
  faults caught).
- Full-size RTL of both levels, with six pipelines by the plan's sizing rule
  (run record R01).
- The self-checking testbench: eight runs, about 8 s together, all passing,
  with the arbiter compared against a reference model every epoch; mutants
  28 of 30 and 19 of 20.
- Constraints by mode (`func`, `shift`) at both levels; early sign-off passes
  at both levels.
- The partition placed on its designed floorplan at 49.7%, within 48 ps of
  the period (R02); the top placed on its floorplan (R03).

Open:
- Top placed timing (R03): the reset net and the `cluster_id` strap run
  unbuffered over the partitions, and the pass-through stages sit too far
  from their pins. These are floorplan and repeater fixes for the next run.
- The top's placement stages run with the flow's own checks as warnings
  (`TOP_CHECKS=report`): the flow counts the forwarded clock outputs, the
  `cluster_id` strap and the synchronizers' first stages as unconstrained,
  where early sign-off accepts the top's SDC. The top's synthesis, which CI
  runs, still stops on a failed check.
- Clock trees, routing, GDS, the full `signoff run` at each level, flat
  timing across the hierarchy, the scan-shift and four-state simulations,
  coverage, IR drop, DRC and LVS, and the reduced outline.
- A probe found a window that starts with two held-over cells while
  `out_ready` stayed high (design review R15). It is not a bench run yet,
  because every run must pass for the mutant check.
- The partition's shared spill word is not in the buffer model, and the
  RTL's author measured 6 to 10% of granted slots lost when two to four
  queues of one pipeline hold every slot. Neither is a bench run.
- Two mutants survive: one the bench's author judges equivalent (a forced
  cell at priority 0), one caught only by the R15 stimulus.
- The top's own logic is about 8,800 cells at synthesis against the plan's
  3,000 (R01).
- `make ci` takes about 40 minutes, over the 20 minutes aimed at; the
  mutants take half of it.

## Building and testing

The test command is `make ci`. It runs the landing checks: `signoff` on the
function (lock, design, bench, mutants) at the top and on the partition's
design, the partition's flow through placement and its abstract, the
floorplan, scan and SLVT checks on the placed partition, the top's
synthesis, and early sign-off of both levels. It took 40 minutes on
6 threads on a clean clone (20 of them in the mutants) and prints
`N passed, N failed` at the end.

| command | what it builds |
|---|---|
| `make pipe` | `ingress_pipe` through placement, its LEF and its SS, TT and FF Liberty views |
| `make top` | `ingress_cluster` through placement (needs the partition's views) |
| `make place` | both levels |
| `make model` | the two Murphi models of the buffer protocol (outside CI, about 5 minutes) |
| `make bench` | the testbench through `signoff` |
| `make ci` | the landing checks |

Results go to `build/` (link it to a cache folder if you like). Each stage
saves a database, and a stage is redone when the hash of its inputs changes.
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
| `tb/` | the self-checking testbench, the arbiter reference model, the cell scoreboard, SRAM models for our own simulations |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts and each block's setup, floorplan, clock and ECO files |
| `signoff/` | `signoff` configurations, the locked limits and the list of open items |
| `scripts/` | CI driver, installer, floorplan and SLVT checks |
| `runs/` | the run table, run records and layout pictures |
