R27: the top with its north margin blocked and delay ahead of the ring's west stage
==================================================================================

Run record R25 left two fixes written but not run: M2 to M4 blocked over
the top's plain north margin, so that the hops between channels take M6 in
the bus band, and a chain of delay cells ahead of the ring's west stage, so
that the ``ring_in_*`` inputs meet hold at the pins (the plan's RV2). We
ran the top from synthesis to global route with both, on commit 03e15c8
and the patch ``r27_top_margin_and_west_delay.patch`` beside this record,
at 8 threads. The partition views are the early views of R24's global
route, not R18's as in R25, so the two runs differ in the partition too.
Neither fix is kept in the flow.

North margin
------------

The first floorplan failed its supply check (PSM-0069): a blockage that
starts at the partitions' north edge cuts the M2 rail and its vias on the
top row's edge in every channel. Starting it one row higher mended that.
With the margin blocked, the hops from the channels to the partitions'
north pins moved off M2, and the worst top-to-partition paths improved, but
the bus band on M6 overflowed.

::

   M6   5508611   1590502   28.87%   1 / 0 / 122
   [WARNING GRT-0115] Global routing finished with congestion.

West input delay
----------------

The tree script put 1,560 HB4xp67 cells on the 65 ``ring_in_*`` inputs in
its first round (24 a bit), for 43.8 ps a cell at FF, and hold at FF went
from -976.9 to -9.6 ps. At SS the same cells take 117 to 183 ps each, so
the chain on ``ring_in_data[45]`` is 3.3 ns long:

::

   400.0  400.0 v input external delay
   146.9  553.5 v ring_in_data_45__hold1_0/Y (HB4xp67_ASAP7_75t_R)
   ...
   140.9 3721.3 v ring_in_data_45__hold1_23/Y (HB4xp67_ASAP7_75t_R)
         3764.7   data arrival time
  1025.5 1977.5   clock network delay (propagated)
        -1835.9   slack (VIOLATED)

The arithmetic shows that no delay chain can close both checks at this
insertion delay. At SS the data may take 952 + 1,025.5 - 400 - 29 - 19.7 =
1,528.8 ps to the west stage. At FF hold needs about 977 ps of delay. The
delay cells are about three times slower at SS than at FF, while the clock
tree is about 1.6 times slower, so the chain at SS would be about 2.9 ns.
Both checks can hold only if the west stage's clock arrives within about
500 ps at FF, which is the insertion-delay budget that RV2 asks for (about
330 ps at FF). The fix is a shorter top tree, not more delay.

Results
-------

Global route, flow reports (both corners in one session), ps:

=====================================  ==================  ==================
figure                                 R25 run B           this run
=====================================  ==================  ==================
``core_clk`` setup, SS                 -874.3 (1,177)      -1,835.9 (938)
``core_clk`` setup TNS, SS             -192,667.9          -219,213.0
``core_clk`` hold, SS                  -1,349.7 (2,477)    -220.7 (3,315)
``core_clk`` hold, FF                  -920.6 (3,569)      -283.8 (3,585)
``core_clk_out`` setup / hold, SS      -422.0 / -35.6      -390.8 / -27.1
``pt_clk`` setup / hold, SS            -359.7 / -51.9      -174.3 / -38.6
``pt_clk_out`` setup / hold, SS        -409.4 / 59.4       -496.4 / 22.4
overflow                               0                   122 (M6)
cells (buffers)                        25,776              27,200 (9,602)
=====================================  ==================  ==================

By path class at SS, worst slack and failing endpoints:

=============================================  ==================  ==================
class                                          R25 run B           this run
=============================================  ==================  ==================
``ring_in_*`` to the west stage, setup         met                 -1,835.9 (64)
top to partition ``arb_grant``                 -810.6 (250)        -651.4 (103)
top to partition ``cfg_addr``                  -874.3 (29)         -478.5 (20)
partition ``arb_demand`` to the arbiter        -485.2 (77)         -420.7 (53)
arbiter ``reach_q`` to ``group_q``             not listed          -340.4 (200)
``pt_out_data`` ports                          not listed          -290.7 (120)
=============================================  ==================  ==================

What failed or was not checked
------------------------------

- The west-input delay fails setup by 1.8 ns and is left out. The top's
  insertion delay stays the cause of the ``ring_in_*`` hold misses.
- The blocked margin overflowed M6 and is left out. The paths that it
  helped still miss by 478 to 651 ps.
- The arbiter's own paths (-340.4 ps) have no repair at the top's global
  route, since the top's setup leaves it off.
- The stage's run stopped after it had saved the global route, before its
  reports. The reports above were made by the stage's report commands on
  the saved database in a session of their own.
- No detailed route, extraction or sign-off ran.
