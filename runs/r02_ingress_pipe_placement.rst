R02: partition placement on the 340 x 126 um outline
====================================================

``make pipe`` on the RTL and flow of commit 3c9cf9c (the flow files then
differed from that commit only in the top's placement settings): synthesis,
floorplan, timing-driven global placement with scan swap and stitching,
repair, detailed placement, and the LEF and Liberty views. Timing is at
ideal clocks before the clock tree, with the specification's derates and
uncertainty and the partition's port budgets.

What changed since R01
----------------------

The first placement (R01, 270 x 140 um) sat at 54.9% and later at 57%
utilization, and its worst path was -543 ps. Three changes brought it here:

- The outline is now 340.416 x 126.09 um for the measured cell area (R01
  gave the reason; the plan derives it).
- The partition RTL moved its per-queue lookups a cycle ahead, replaced the
  pause-timer scan with a rotating one-hot visit, registered the scheduler's
  queue select, and forms the SEC-DED syndrome before the capture flops.
  Those paths were -195, -174, -137 and -121 ps at synthesis.
- ``rst_n`` was the worst path (-318 ps): 540 ps of budget at the pin left
  under 400 ps to reach 10,900 flops. The partition now registers it once on
  its own side, and the top drives it from its synchronizer, so the reset
  tree has a whole cycle and the reset timing at the ports is unchanged.

Results
-------

::

   Corner ss, ideal clocks, slack in ps
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk          -44.6    -1226.2        109       11.6          0

   Corner ff, ideal clocks, slack in ps
   core_clk          103.9        0.0          0       -0.4          6

.. list-table::
   :header-rows: 1

   * - figure
     - R01 (270 x 140 um)
     - this run
   * - setup WNS at SS (ps)
     - -543.1
     - -44.6
   * - setup TNS at SS (ps)
     - -615,720
     - -1,226
   * - failing endpoints
     - 4,860
     - 109
   * - placed cells
     - 47,838
     - 49,213
   * - cell area (um2)
     - 7,756
     - 8,277
   * - utilization
     - 54.9%
     - 49.7%
   * - SLVT share
     -
     - 11.0%
   * - global route overflow
     -
     - 0

The worst paths now are the ``out_data`` outputs (-44.6 ps: 133 ps of
clock-to-output from the scan flop's inverted output, an inverter and two
buffers against the 660 ps budget) and the enqueue into the link macro of
bank 1 (-37 ps). Both are within the 48 ps (5% of the period) that this stage
aims at. Hold at FF shows 6 endpoints at -0.4 ps with ideal clocks, which the
clock tree and hold repair will settle.

Checks run on this database: the floorplan check (utilization 49.8% of the
core, halos, pins, five facing pairs, channels, 8 scan chains of 1,359 to
1,360 flops), the SLVT check (11.0%, 5,396 of 49,213 cells) and, on the
same flow at commit 0b3eb76, ``signoff run --early`` (lock, placement taps, exceptions,
constrained and sdc pass). Not run: clock tree, routing, extraction and
every sign-off check after placement.
