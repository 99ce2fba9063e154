R32: a lost slot's cell demanded again under later grants, and the partition routed by its ECO
===============================================================================================

A bench run written from the Interface failed on the RTL of R30: the cell of
a lost slot was not counted as demand while its pipeline held a grant for a
later window. The scheduler was mended, and the partition was laid out again
from synthesis, with its repairs on the routed parasitics this time. Every
partition run is at 8 threads.

RTL mend
--------

- ``held_demand`` (Interface, Epochs, demand and grants; model check, rules
  M3 and M4): on pipeline 4, cell A (queue 7) at F+2 and cell B (queue 17)
  at F+22, ``out_ready[4]`` low at F+47 only. A's slot at F+48 is lost. The
  demand registered at F+60 read ``000000000000``; it must count A again
  (``000000000040``). The scheduler added to the grants not yet sent the
  cells read for the current window whose grants lost slots had taken
  (while a later window was granted) and the cells carried from an ended
  window (while any window was granted). Both are held and no longer
  granted; the demand is now the cells held minus the grants not yet sent.
  A now leaves at F+68 and B at F+88 (F+108 before).
- The bench gained a floor on the demand at every registration of every
  pipeline, in every run: the demand summed over the priorities is at least
  the cells held, counted at the ports, less the owned slots still to come.
  On R30's RTL it failed seven of the twelve runs (up to 36 registrations in
  a row short in ``test=pfc``, up to 5 cells short in the new run); after
  the mend all twelve pass with no registration short.

Synthesis went from 52,535 to 51,232 cells and from 10,906 to 10,835 flops:
the counts of cells read and not yet sent are now read only by two
assertions, and synthesis drops them. The bench passes 16 of 16 items at
the top and 15 of 15 at the partition; coverage is 98.83% of lines and
97.46% of branches at the top, 99.32% and 98.25% at the partition (runs
with ``--only design,bench,coverage`` at commit 824d3b9).

The documents now state the rule that the scheduler's BUDGETS section
implements: an owned slot counts against the grant of the cell sent in it
if that cell was read for the window and its priority has a grant left, and
otherwise against the last grant left in the send order (Interface, Epochs,
demand and grants; model check, rule M4).

Flow change
-----------

On R30 the repairs at global route left setup at SS at -341.2 ps on the
routed wires, while the ECO's repair on the extracted parasitics reached
-171.8 ps and met hold at FF; its changed nets needed the ECO's full
re-route. The route stage now stops after five router iterations, since its
wires only give the ECO its parasitics, and the ECO (``eco_edits 1``)
repairs on them, legalizes only new and resized cells, removes every signal
wire, routes globally afresh and runs fifteen router iterations.

The top's ECO compared the partition's early and final LEFs byte for byte.
Their obstructions cover the partition's occupied extent, which the route
widened from 142.692 to 142.727 um on R30's views, so the comparison would
stop every top ECO. The top's floorplan obstructs M1 to M5 over each
partition's whole outline, so the comparison now covers the pins, and an
obstruction difference is printed.

Results
-------

Stage times: synthesis 2 minutes, floorplan to placement 11, tree 29,
global route 46, route 56 (a fresh global route and five iterations, peak
32.7 GB), ECO 121 (repair 14, then a fresh global route and sixteen router
iterations, peak 34.6 GB), final stage, GDS, picture and views 6.

==========================================  ==========================  ==========================
figure                                      R30                         this run
==========================================  ==========================  ==========================
tree stage, setup at SS                     -60.5 ps (2,308)            -73.4 ps (570)
global route, setup at SS                   -341.8 ps (4,355)           -433.8 ps (3,700)
global route, hold at FF                    -26.3 ps                    -25.6 ps (25)
route stage, router violations              133 after 15 iterations     1,793 after 5
ECO on the routed parasitics, setup at SS   -341.2 ps (no edits)        -493.2 ps; -195.1 ps after repair
ECO, hold at FF                             -23.0 ps                    -31.7 ps; -15.6 ps (4) after repair
ECO, slew violations                        763                         854; 258 after repair
ECO edits                                   none                        1,416 added, 1,271 resized
ECO router violations                       none (no re-route)          450 after 16 iterations
final stage, setup at SS                    -341.2 ps (4,504)           -475.9 ps (5,014)
final stage, hold at FF                     -23.0 ps (34)               -23.0 ps (53)
cells at global route, utilization          65,698, 51.3%               65,973, 51.4%
final database, utilization                 51.3%                       51.8%
SLVT share (own check)                      20.5%                       18.4%
SRAM input hold at FF (own check)           -11.6 ps, no hold cell      -4.1 ps, 1 hold cell
==========================================  ==========================  ==========================

The ECO's repair on the routed parasitics did not survive the re-route. It
reached -195.1 ps on the wires of the five-iteration route, and the final
stage reads -475.9 ps on the ECO's own route: the fresh global route made
new detours on other nets. The worst path runs from ``inject_index[6]_reg``
in the ingress band through the ECC encoder into ``wd_in`` of data slice 2
of bank 0, with 228 ps and 168 ps on two of its repeater wires and 253 ps
into one inverter, and the SRAM's clock 142 ps ahead of the launching
register's. So the ECO's repair on one route's parasitics does not carry to
another route of the same netlist; R30's single route with fifteen
iterations read -341.2 ps.

The router's 450 violations lie where R30's did: 421 of them in x = 80 to
110 um, y = 120 to 150 um, where the slice channels open into the middle
band above row A.

The top's detailed route
------------------------

The top's global route of R31 (on the early views of R30's partition) was
routed in detail with the top's flow as it stands, one router iteration
(``route_iterations 0``): 67 minutes at 4 threads, peak 14.6 GB, 16,571
violations (6,509 end-of-line keep-out, 3,853 shorts, 1,813 spacing,
1,212 cut spacing). About 14,000 of them lie in x = 480 to 500 um, the
centre channel between the two halves, where the arbiter's logic meets the
six partitions' demand and grant buses; the next largest group, about
1,000, lies in x = 300 to 320 um.

Its ECO was run once as a trial in a scratch build folder, against R30's
final partition views (the LEF pins agree with the early views; the
obstructions differ by 35 nm, above). Its repair on the routed parasitics:

::

   ECO routed: setup at SS -912.9 ps (total -193689.0 ps, 1653 endpoints), hold at FF -155.1 ps (1596 endpoints), 2374 slew ...
   ECO routed, hold misses at FF: forwarded -280.2 ps (640), pt_in_data -210.3 ps (547), ring_in_ -155.1 ps (67), partition_ports -90.8 ps (1477), ...
   ECO after hold repair: setup at SS -912.9 ps (total -193390.1 ps, 1652 endpoints), hold at FF -90.8 ps (1552 endpoints), 2370 slew ...
   ECO after hold repair, hold misses at SS: pt_in_data -176.4 ps (377), forwarded -42.4 ps (23), partition_ports -4.7 ps (9)
   ECO: added 235 resized 0 moved 0 removed 0

The hold repair added 235 cells and left ``pt_in_data`` and the partition
ports, where delay would break setup, and the forwarded buses, which this
session reads with both corners loaded (their clock latencies then mix, so
that figure is not sign-off's). The trial was stopped in its router's
first iteration, since beside the partition's route free memory had
fallen to nothing. The top's ECO with R32's views, its final stage and its
sign-off did not run.

The reduced outline
-------------------

The reduced partition (143.208 x 308.61 um) was built from R32's synthesized
netlist at 4 threads. Its tree stage reads the base's chain order; it was
read from the base's tree stage before the base was finished, and the same
file read again from the base's final database is identical. Tree stage:
setup at SS -61.7 ps (2,115 endpoints), hold met. Its global route
overflowed in the first pass and ended with 414 units of overflow after
50 congestion iterations (150 on M2, 92 on M3, 110 on M4, 62 on M5), against
none in the base's first pass; setup at SS then read -1,067.7 ps, and
``repair_design`` printed no progress in 80 minutes on 65,112 nets, so the
stage was stopped. The reduced outline's route, ECO, top and sign-off did
not run.

Sign-off of the partition
-------------------------

``signoff run signoff/ingress_pipe.toml -j 8 --record`` at commit 8584883
(38 minutes, beside the CI run of the same commit):

::

   SIGNOFF OPEN ingress_pipe (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, ...

Every open check fails on a row of ``signoff/pending``; the rows were
written again with this run's figures after it.

================================  ===============================  ===============================
check                             R30                              this run
================================  ===============================  ===============================
setup at SS                       -341.2 ps (4,504)                -475.9 ps (5,009)
setup at TT, FF                   not listed                       -281.0 ps, -161.9 ps
output setup at SS                -192.6 ps (pfc_quanta)           -76.5 ps (4, in_ready)
hold at FF                        -23.0 ps (34)                    -26.4 ps (38, from scan_in)
slew over 320 ps at SS            763 pins (worst 851 ps)          528 pins (worst 801 ps)
port registers from the mean, SS  114.9 ps (514 of 1,939 over)     122.4 ps (213 of 1,941 over)
clock-pin slew at TT              79.8 ps at 3 pins                173.0 ps at 15 pins
routing markers, shorts           128, 43                          442, 131
LVS shorts                        17                               54
DRC, judged markers               3 in 99 windows                  26 in 99 windows
static drop, VDD and VSS          0.73%, 0.82%                     1.10%, 0.66%
coverage, lines and branches      99.33%, 98.27%                   99.32%, 98.25%
mutants, all and control          30 of 30, 18 of 20               30 of 30, 18 of 20
power at TT                       117.5 mW                         118.5 mW
================================  ===============================  ===============================

gatesim (24 of 24), equiv, rtl, bench (15 of 15), macros, grid, ir, power
and the other checks pass. The surviving control mutants are 102 (the PFC
send term held at 1 in the queue manager) and 109 (the scheduler's
``ahead_owned_q`` reset held off); they need better tests. The project's
own checks on the final database: the scan chains shift (8 chains,
10,835 flops), the SLVT share is 18.4%, the floorplan check fails on
utilization only (51.8% against 51%), and the SRAM inputs miss hold at FF
by 4.1 ps with one hold cell.

.. image:: r32_ingress_pipe_final.png

The bench's mutants at the top
------------------------------

The CI run of commit 933fe37 drew two survivors at the top: 10 (the
arbiter's ``phase[3]`` inverted in the forced term of priority 0) and 29
(bit 9 of a queue's occupancy held at 0 where pipeline 2 reads it out).
``test=full_queue`` (chained into ``test=ring``) fills one queue of every
pipeline with the whole buffer, for every queue number in turn, and reads
``QUEUE_COUNT`` exactly; with bit 9 held at 0 on queue 21 of pipeline 2 it
fails (``QUEUE_COUNT[21] of pipeline 2 read 7, expected 519``). The CI run
of commit 8584883 catches 29 of 30 and 20 of 20. Mutant 10 survives: by the
Interface's arbitration a pipeline with priority-0 demand always gets a
priority-0 slot, so a priority-0 cell is never forced, and a k-induction
check of the arbiter alone (clock gates as enables, its two assertions
removed), run outside the repository, found none forced on the design or
the mutant, while the same check for priority 1 found a forced cell. It is
not committed, so it proves nothing here.

What failed or was not checked
------------------------------

- Setup at SS misses by 475.9 ps and hold at FF by 26.4 ps. The ECO's
  full re-route undid its repair; why the routes differ so much between
  a repair and the next route was not traced beyond the worst paths.
- The routing hotspot at the slice channels' mouths above row A holds 415
  of the 442 routing markers, as it held R30's. No placement blockage or
  spreading there was tried.
- The top's ECO with this run's views, its final stage and its sign-off
  did not run; its trial ECO was stopped in its router.
- The reduced outline's global route overflowed and its repair was
  stopped.
