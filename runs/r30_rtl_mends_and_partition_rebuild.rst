R30: three RTL mends, and the partition rebuilt with its repairs at global route
==============================================================================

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
parasitics; trial B and the rebuild read the constraints again.
