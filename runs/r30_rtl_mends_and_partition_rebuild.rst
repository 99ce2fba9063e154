R30: three RTL mends, and the partition rebuilt with its repairs at global route
================================================================================

Three bench runs written from the Interface and the model check failed on
the frozen RTL. The RTL was mended, the bench passes, and the partition was
laid out again from synthesis with a changed flow. Every run is at 8
threads unless stated.

RTL mends
---------

- ``lost_slot`` (model check, rule M3 and MC2): a cell whose granted slot
  was lost to ``out_ready`` low was never demanded again. The scheduler
  counted the cells read for an ended window as granted, and kept a lost
  slot's grant until its window ended. Each owned slot now uses up one
  grant of its window, and a cell read for an ended window counts as
  granted only while a later slot is granted for it. The cell of the
  Interface's case leaves at F+88.
- ``pfc_state`` (rule M1): PFC messages followed changes of the pause
  state. The queue manager now keeps per queue the state and whether the
  last message was an XOFF, and sends from those in the queue's turn.
- ``port_round_robin`` (Interface, Epochs, demand and grants): a read for
  the ending window that was dropped at the window switch had already
  moved the next choice past its port. The choice in that cycle now uses
  the real pointer.

Synthesis grew from 51,662 to 52,535 cells and from 10,875 to 10,906
flops. Before the mends the two runs failed at both levels (14 errors in
``lost_slot+pfc_state``, 6 in ``port_round_robin``); after them the bench
passes 17 of 17 items at the partition.

Flow changes
------------

Port budgets count from the register nearest the mean clock arrival when
the constraints are read. The global route, ECO and final stages read them
before loading parasitics, and on the global route's parasitics the chosen
register's clock stood 77 ps after the mean (529.7 against 452.6 ps at SS on
trial A), so the repairs saw every input 77 ps late. The stages now read the
constraints again after loading parasitics.

The ingress stage's gates that move earlier in the tree now hang, by groups
of up to six within 20 um, on one BUFx4 each, on a tree net of its own, and
a move is bounded by the data slack of the gate's registers (R26). Without
a bound on the branch's length (trial A) the tree nets near the ingress band
were all late, the branches took upper nets up to 176 um away, and a 132 um
branch put its registers 167 ps after the mean at global route against 35 ps
before it on the placement estimate. With branches limited to 60 um (trial
B and the rebuild) few gates move, so the ingress registers stay near the
tree's own arrival.

Hold is repaired at global route (790 delay cells on trial A). The route
stage then routes globally afresh before the detailed route, since the
incremental router's guides after the repairs took changed nets through
congested gcells: on trial A's database a fresh global route read 38.7 ps
more slack on the same reference (-258.8 to -220.1 ps). The detailed route
runs fifteen iterations, and the ECO stage makes no edits.

Results
-------

Trials A and B are the frozen RTL (trial B at 4 threads from trial A's
placement); the rebuild is the mended RTL from synthesis. Port registers
are those behind the inputs and ahead of the outputs, their clock from the
mean at SS, read by a script outside the flow.

=====================================  ==================  ==================  ==================
figure                                 trial A             trial B             rebuild
=====================================  ==================  ==================  ==================
tree stage, setup at SS                -46.1 (94)          -27.5 (349)         -60.5 (2,308)
tree stage, hold at SS, FF             13.5, 3.4           13.5, 8.6           9.3, 2.2
ingress gates on branches              103 of 119          6 of 119            15 of 110
input port registers, tree stage       -78.4 to 99.3       -103.3 to 68.1
input port registers, global route     -87.3 to 167.0      -117.9 to 76.9
output port registers, global route    -67.7 to 83.0       -85.6 to 103.1
global route, setup at SS              -258.8 (3,557)      -110.3 (664)        -341.8 (4,355)
global route, hold at SS, FF           -80.6, -105.9       -19.2, -20.1        13.5, -26.3
utilization at global route            51.2%               51.0%               51.3%
=====================================  ==================  ==================  ==================

Trial A's global route figures count from the register chosen before the
parasitics; trial B and the rebuild read the constraints again. The
rebuild's port registers were read at sign-off only (below).

The rebuild's setup repair at global route ended at -133.6 ps on its own
view, and the stage's report read -341.8 ps after the incremental router
had routed the changed nets again. The route stage's fresh global route
(985,782 um, no overflow) did not win it back: the final stage reads
-341.2 ps. The worst paths run from ``request_hot`` through its buffer tree
into the pending store and the bypass word, with 335 ps on one wire of the
tree and the launching register clocked 100 ps after the capturing one, and
from the bank select into ``read_syndrome``.

Route and sign-off
------------------

The detailed route took 75 minutes at a peak of 32 GB:

::

   34226 9948 9251 2027 1232 963 780 619 492 455 269 200 166 152 133

Then the final stage, GDS and views, and ``signoff run
signoff/ingress_pipe.toml -j 8 --record`` (35 minutes, commit bfe65c0):

::

   SIGNOFF FAIL ingress_pipe (not signed off): 21 passed; failed: ir, drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna

``ir`` failed only on its pending row, since both rails now pass; the row is
removed. ``drc`` found three judged markers and has a pending row again.

================================  ===============================  ===============================
check                             R28                              this run
================================  ===============================  ===============================
setup at SS                       -1,254.3 ps (4,423)              -341.2 ps (4,504)
output setup at SS                -11.4 ps                         -192.6 ps (6, pfc_quanta)
hold at FF                        -26.6 ps (83)                    -23.0 ps (34)
slew over 320 ps at SS            369 pins (worst 1.855 ns)        763 pins (worst 851 ps)
port registers from the mean, SS  156.8 ps (1,062 of 1,935 over)   114.9 ps (514 of 1,939 over)
clock-pin slew at TT              139.2 ps at 19 pins              79.8 ps at 3 pins
routing markers, shorts           148, 11                          128, 17 (LVS)
DRC, judged markers               0 in 99 windows                  3 in 99 windows
static drop, VDD and VSS          1.52% on VSS                     0.73%, 0.82%
coverage, lines and branches      99.72%, 97.70%                   99.33%, 98.27%
mutants, all and control          30 of 30, 19 of 20               30 of 30, 18 of 20 (1 proved
                                                                   equivalent)
power at TT                       118.2 mW                         117.5 mW
================================  ===============================  ===============================

gatesim (24 of 24), equiv, rtl, bench (15 of 15), macros, grid, power and
the other checks pass. The project's own checks on the final database: the
scan chains shift (8 chains, 10,906 flops), the SLVT share is 20.5%, the
floorplan check fails on utilization only (51.3% against 51%), and the SRAM
inputs miss hold at FF by 11.6 ps with no hold cell.

.. image:: r30_ingress_pipe_final.png

The ECO's repair on the routed parasitics
-----------------------------------------

The ECO made no edits in this run. Its repair was run on the routed
database and its extracted parasitics in a session that saved nothing, to
see what it would take:

::

   ECO routed: setup at SS -341.2 ps (total -401373.6 ps, 4510 endpoints), hold at FF -23.0 ps (33 endpoints), 791 slew ...
   ECO after repair_design: setup at SS -283.2 ps (total -388789.9 ps, 4502 endpoints), ... 364 slew ...
   ECO after setup repair: setup at SS -171.8 ps (total -111408.5 ps, 3016 endpoints), ... 128 slew ...
   ECO after hold repair: setup at SS -171.8 ps (total -111390.0 ps, 3016 endpoints), hold at FF 0.1 ps (0 endpoints), 128 slew ...
   ECO try: added 380 resized 1345 moved 0 removed 0

That changes 5,555 nets, so its route would take the ECO's full re-route on
a fresh global route (flow/ingress_pipe/eco.tcl with ``eco_edits 1``), about
as long as the route stage. It was not run.

What failed or was not checked
------------------------------

- Setup at SS misses by 341.2 ps and hold at FF by 23.0 ps; the ECO that
  would mend most of it was not routed.
- The ingress gates stay on the tree's own nets where no free net within
  60 um arrives early enough, so the port-register window is missed by
  67 ps. Branches from the upper tree to the ingress band by repeater
  chains were not tried.
- The detours after the repairs at global route were read on a few paths
  only, and the fresh global route did not remove them. Why the repair's
  own view and the stage's report part by 208 ps was not traced.
- The top was rebuilt to global route on the rebuild's early views (run
  record R31 gives the top's flow); its route, ECO and sign-off did not
  run.
