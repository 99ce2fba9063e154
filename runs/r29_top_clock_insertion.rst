R29: the top's clock tree by channel hops
=========================================

The top's ``core_clk`` reached the partition clock pins at 899 to 988 ps at
SS and 586 to 714 ps at FF in the global route of R27. The partition tree
placed a BUFx12 every 90 um, but buffers can stand only in the five
channels that have rows, so several steps fell into one channel and the
300 um hops between them were buffered again by the clock stage. Up to
eleven BUFx4 then trimmed the branches. The top's registers hung on the
builder's tree from the port, 950 um wide, with 79 of its own delay
buffers and 14 BUFx4 ahead of it. Since every ps at the ring's west stage
is hold delay on ``ring_in_*``, R27 showed that no delay chain closed those
inputs at that insertion delay.

We replaced both trees in ``flow/ingress_cluster/tree.tcl`` and ran the top
from synthesis to global route three times at 4 threads (runs A, B and C),
against the partition's early views of R24, the same views as R27. The
partition and the RTL did not change.

Tree
----

- One BUFx16f for each hop between channels with rows, at the partitions'
  mid-height. The root in the west channel drives three heads in the first
  pass-through channel. Pipeline 0 is reached over two 300 um hops (out and
  back), pipelines 1 and 2 through the centre channel and back, and
  pipelines 3 to 5 through the centre channel to the second pass-through
  channel. The hops are mostly wire, whose delay is the same at SS and FF,
  and every pin's path crosses about the same wire, so the pins match at
  both corners. The pins are trimmed on their own arrival, since two
  drivers stand 150 um from their pins.
- One register tap in each channel, beside that channel's pin drivers.
  Every top register and clock gate moves to the tap of its channel, and
  the builder builds only the tap nets and the gated nets
  (``-clk_nets``). Each tap is delayed by a BUFx4 chain in two rounds. The
  second round takes each tap's step at SS and FF from the first and
  keeps the registers nearest the partitions' registers (pin arrival plus
  the views' latency, 396.3 ps at SS and 257.2 ps at FF) at the worse
  corner.
- Clock wires are buffered above 400 um only, in the tree script and in
  the clock stage, so that the hops keep one buffer each.
- ``pt_clk`` takes the same hops to a point in the centre channel, and one
  hop from there to each pass-through stage.
- Each ``ring_in_*`` input gets a chain of SLVT BUFx4 ahead of the west
  stage, sized for hold at FF, in a 150 um band of the west channel.
- The top's clock nets route on M4 to M7 (run C).

Delay chains on the data
------------------------

We ran the tree script alone on run A's placed database with three cells
for the chains, and measured each chain's delay at SS, with the late
derate, against its delay at FF, with the early derate:

===========================  ============  ========================  =======================
chain ahead of the stage     cells         hold at FF after (ps)     setup at SS after (ps)
===========================  ============  ========================  =======================
HB4xp67, SLVT                1,223         16.5                      -231.1
BUFx2, LVT                   3,826         23.9                      -201.7
BUFx4, SLVT                  2,811         11.1                      -32.5
===========================  ============  ========================  =======================

Before the chains the west stage missed hold at FF by 577.6 ps and met
setup at SS by 1,099.4 ps. The SLVT BUFx4 chain gives 1.9 ps at SS for
each ps at FF, against 2.2 for the other two, and only it came near the
budget. The west stage's clock took 1.375 times as long at SS as at FF,
so a chain of ratio 2.2 closes both checks only if the west stage arrives
within about 370 ps at FF, and one of 1.9 within about 560 ps. Run B
then moved the west stage later at SS and earlier at FF within its
window. Its 2,947 chain buffers left hold at 11.1 ps and setup at 36.3 ps
at the tree stage.

Results
-------

Run A placed each chain at its input's driver, which overflowed M3 beside
the ring's pins, and set the tap delays at SS alone. Run B spread the
chains and set the tap delays at both corners. Run C is run B with the
clock nets on M4 to M7, and is the flow of this record; its tree stage
is that of run B to the last cell. Arrivals and slacks below come from
the global route's parasitics in sessions of one corner (a script outside
the flow), except the rows marked as flow reports. R25's figures are
those of its record, on the views of R18, whose own tree took 431.9 ps at
SS.

=====================================  ==================  ==================  ==================  ==================  ==================
figure (ps)                            R25 run B           R27                 A                   B                   C
=====================================  ==================  ==================  ==================  ==================  ==================
partition pins, SS                     891.5 to 974.7      899.1 to 987.9      421.0 to 429.2      422.0 to 431.3      420.0 to 426.8
partition pins, FF                     580.7 to 701.8      586.2 to 713.9      305.2 to 335.8      306.3 to 338.1      304.6 to 335.4
partition registers, SS / FF           1,362.9 / 937.5     1,336.8 / 910.6     819.7 / 580.2       821.0 / 581.5       818.6 / 578.9
top registers, mean SS / FF            1,361.8 / 869.2     1,309.6 / 839.4     853.6 / 560.9       870.2 / 570.3       862.9 / 561.6
ring west stage, mean SS / FF          not taken           1,165.8 / 796.7     842.6 / 566.3       857.1 / 573.9       855.7 / 571.6
ring west stage, range SS              not taken           1,000.0 to 1,255.9  750.6 to 860.5      768.0 to 879.4      767.9 to 878.3
pass-through stages, mean SS           not taken           616.1 and 593.8     531.9 and 564.4     551.5 and 584.0     548.1 and 574.7
``ring_in_*`` setup SS                 met                 -1,835.9            -71.3               37.1                35.5
``ring_in_*`` hold FF                  -920.6              115.6               -4.5                -7.6                -3.8
``pt_in_data*`` hold FF                not taken           -180.9              -95.6               -109.9              -105.2
``core_clk`` setup SS, flow report     -874.3 (1,177)      -1,835.9 (938)      -686.2 (731)        -684.4 (669)        -672.1 (599)
``core_clk`` setup TNS SS              -192,667.9          -219,213.0          -102,348.1          -87,527.2           -82,203.0
``core_clk`` hold FF, flow report      -920.6 (3,569)      -283.8 (3,585)      -111.5 (3,298)      -132.7 (3,353)      -136.7 (3,285)
``ring_out_*`` setup / hold SS         77.2 / 93.3         76.2 / 93.1         68.4 / 89.6         69.3 / 89.9         72.1 / 92.2
``pt_out_data*`` setup / hold SS       -210.1 / 96.5       -290.7 / 59.4       85.5 / 22.8         93.5 / 21.6         24.9 / 96.4
``pt_out_data*`` hold FF               38.8                8.7                 -28.2               -29.4               31.6
overflow                               0                   122 (M6)            30 (M3, M5, M7)     0                   0
cells                                  25,776              27,200              25,619              25,778              25,778
=====================================  ==================  ==================  ==================  ==================  ==================

In run C the insertion delay at the partition pins fell by 55% at SS and
51% at FF against R27, and the top's registers followed. The ring inputs
now miss hold at FF by 3.8 ps with 35.5 ps of setup left at SS, against a
miss of 1.8 ns in R27. Run B's path, the same in run C but for the wire:

::

   ring_in_data[44] -> u_ring.data_in[44]_reg, hold, corner ff
    143.7  167.6 ^ clock_west_head/Y (BUFx16f_ASAP7_75t_L)
    ...
      4.7  614.1 ^ u_ring.data_in[44]_reg/CLK (SDFHx1_ASAP7_75t_L)
           620.0   data arrival time (42 SLVT BUFx4)
            -7.6   slack (VIOLATED)

The ``core_clk`` setup misses left at SS are the paths that R25 named:
the top's registers to pipeline 0 over the north margin's M2 hops
(``cfg_addr``, ``cfg_wdata``, ``arb_grant``, -672.1 ps in run C) and the
``arb_demand`` returns from the end partitions. The hold misses at FF
are mostly ``in_data`` into the partitions (-136.7 ps). Their nets run
from the port to the partition pin and are dont-touch, so no hold repair
at the top can pad them: they close inside the partition or through the
clock arrivals (run record R31).

What failed or was not checked
------------------------------

- The port-register window is exceeded at global route. At the tree
  stage the top's mean was set 14 ps after the partitions' registers at SS
  and 40 ps before them at FF. At global route the top's registers arrived
  later than the tree stage's estimate, by 52 ps at SS with clock nets on
  M2 to M7 (run B) and by 44 ps on M4 to M7 (run C), the pins only about
  17 ps later. In run C the top's mean stands 44.3 ps after the
  partitions' registers at SS, and the west stage's latest register
  59.7 ps after them. The cause of the rest of the drift was not found.
  The west stage's registers also spread over 110 ps at SS, between those
  behind its clock gate and the others, since the builder does not
  balance gated nets that are built on their own.
- The BUFx4 chains at the taps gain 1.75 times as much at SS as at FF,
  against 1.54 times for the partition's tree, so that the top's registers
  cannot stand at the partitions' registers at both corners.
- ``ring_in_*`` hold at FF misses by 3.8 ps (run C). The top's ECO had
  no hold repair at the time of this run (run record R31 adds it), and
  closing the miss would spend about 8 ps of the 35.5 ps of setup at SS.
- ``pt_clk`` gained 68 ps at the first pass-through stage and 19 ps at
  the second (run C). Its forwarded clock is still tapped 500 um from the
  east pin, so that its figures move with that one wire: ``pt_out_data*``
  missed hold at FF by 29.4 ps in run B and met it by 31.6 ps in run C,
  and its setup at SS fell from 93.5 to 24.9 ps.
- Run A's chains overflowed the global route (30) and are not kept.
- No detailed route, extraction, flat timing, ``clocks`` check or
  sign-off ran. The partition registers' arrivals are the pin arrivals
  plus the views' latency, not flat timing.
