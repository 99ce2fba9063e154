R06: partition routing
======================

``make pipe-grt pipe-route`` from the clock tree of R04, on the flow of
commit dd4f8c9. The partition's scan chains, clock-tree hold buffers and SRAM
taps were checked on the clock tree stage's netlist in the same run.

Global route
------------

The first global route did not converge. The tree builder gives its nets
double spacing, the route overflowed, and the router then dropped the rule
from one clock net at a time and ran ten more iterations after each:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_buffer.g_queue\[14\].u_tail_gate.gated_clk

With the rule taken off the partition's clock nets (``clock_spacing_rule``)
and a capacity cut of 10% in place of the platform's 25%, the route
converged in ten iterations with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              903045        270002           29.90%             0 /  0 /  0
   M3             1218426        399827           32.82%             0 /  0 /  0
   M4              895974        205333           22.92%             0 /  0 /  0
   M5              858786        142423           16.58%             0 /  0 /  0
   Total          3876231       1017585           26.25%             0 /  0 /  0

After ``repair_design`` the incremental route ended with some congestion
(``GRT-0115``, with the advice to cut the adjustment to 8%).

Timing repair at this stage ran at about 5 s a move. Setup repair took the
worst path from -308 to -254 ps in 700 moves over 15 minutes and then
stalled, and hold repair added about one buffer a second. Both were taken
out of the stage and wait for an ECO on the routed database.

::

   Corner ss, propagated clocks, slack in ps (global route)
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk         -478.4  -272913.4       2293     -152.2        695

   Corner ff, propagated clocks, slack in ps (global route)
   core_clk          -30.3     -623.6         29     -171.3       2693

Setup at SS went from -205 ps on placement parasitics (R04) to -478 ps on
the global route's. The worst endpoints are still the ``pending_gate``
clock gates and the link bank's write data (design review R17 and R18).

Detailed route
--------------

The first detailed route took about 35 minutes for its first iteration and
left 40,150 violations. Its second iteration had reached 10% after 4 minutes
with the machine shared, which put a full route beyond this run's time. It
was stopped and started again with the router's last iteration set to 1
(``route_iterations``), so that a first pass reaches extraction, GDS and
sign-off with the violations it leaves. The first iteration again left
40,150 violations. The second was still running when this record was
written, so the partition has no routed database, extraction, GDS or full
sign-off run from this run.

::

   [INFO DRT-0199]   Number of violations = 40150.
   [INFO DRT-0195] Start 1st optimization iteration.

Violations of that count after the first iteration point at local
congestion rather than at the router's settings: the global route's usage is
low on average (26%), and the hot spots are the 18 um logic channels between
facing SRAM banks and the ``in_data`` pins on the south edge, where most of
the 11,390 hold buffers of R04 sit. The next run reads the congestion map of
``5_1_grt`` before changing either.

Checks on the clock tree stage
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - scan shift (``scripts/scan_shift.py``)
     - ``4_cts`` netlist
     - PASS: 8 chains of 1,359 and 1,360 flops (10,876), 2,052 bits
       compared, 211 s
   * - SRAM input hold buffers (``scripts/sram_hold.tcl``, FF)
     - ``4_cts``, placement parasitics
     - PASS: no hold cell and 1,613 buffers ahead of the 10 SRAMs' inputs,
       worst hold slack 11.8 ps, SRAM clock 15 to 44 ps ahead of the flops
       that drive it
   * - four-state simulation (``scripts/four_state.sh``)
     - RTL
     - PASS in 104 s, 4,044 cells out

Open
----

- Detailed routing, extraction, GDS and the full ``signoff run`` of the
  partition.
- Setup (-478 ps at global route) and hold (-171 ps at FF): an ECO stage on
  the routed database, after the RTL and clock fixes of design review R17
  and R18.
