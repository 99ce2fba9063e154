R25: the top's bus hops and clock balance at global route
=========================================================

The top of commit ef35089 reached global route with setup at SS missing by
734.5 ps on ``core_clk`` at 4,108 endpoints, against the partition's early
views of run record R18, run C. We ran it again at 6 threads (the same
figures to the last digit), read the paths, changed the top's floorplan and
tree scripts, and ran the top once more from synthesis to global route
(run B below). The partition and the RTL did not change.

Causes
------

We sorted every failing endpoint by where its path starts and ends. Three
causes account for most of them.

- The top's registers were clocked about 200 ps ahead of the partitions'
  registers. The tree script delays them to the partition pin arrival plus
  the partition's own tree (431.9 ps at SS), but the clock stage then
  buffered 23 long clock wires after the trims. The top's mean fell from
  1,399.5 ps, as trimmed, to 1,109.3 ps at global route, against about
  1,312 ps at the partitions' registers. Every port budget counts from
  that mean, so ``out_data`` missed setup at 3,074 endpoints and
  ``in_data`` missed hold at 3,258.
- The hops from the end partitions to their first repeater, and from the
  last repeater to the drivers of their inputs, ran about 225 um, because
  the channel beside pipelines 0 and 5 on the way to the centre is plain.
  The router took these hops and the 300 um hops between channels along the
  plain north margin on M2 (46 ohm/um) rather than on M6 in the bus band:

  ::

     pipeline[0].u_pipe/arb_demand[22]        66.0 fF  842.5 ps from the pin's clock
     arb_demand__22___repeater_east4/A       slew 1,332.9  wire 440.1
     guide of cfg_addr__5___repeater_west4_out (run B):
       M2 x 11.4-313.5 y 330.0-330.6

- The forwarded clocks were tapped to match the mean of all registers,
  not the registers that launch ``ring_out_*`` and ``pt_out_data*``.

The partition's output arcs are believable as arcs: 654 to 842 ps from the
clock pin includes the partition's own tree of 431.9 ps, and the slow
``pfc_quanta`` arc (1,207.8 ps) is the partition's own path. The port
figures of the forwarded clocks in the flow's reports are not. The stage
reports time both corners in one session, and there ``core_clk_out`` at the
pin is given its fast arrival for setup at SS and its slow one for hold at
FF. In a session of one corner, as sign-off runs, run B meets both:

::

   corner ss  ring_out_data[15]  setup  77.2 (MET)   hold 93.3 (MET)
              pt_out_data[571]   setup -210.1        hold 96.5 (MET)
   corner ff  ring_out_data[1]   hold 44.2 (MET)     pt_out_data[551] hold 38.8 (MET)

Fixes in run B
--------------

- The tree script buffers long clock wires itself, before the partition
  branches are trimmed and the top's registers are delayed, and delays them
  to the mean of the six pin arrivals. At global route the top's mean is
  1,361.8 ps at SS against 1,362.9 ps at the partitions' registers (pins
  891.5 to 974.7 ps). At FF the top is 68 ps early (869.2 against 937.5 ps).
- The input drivers and first output repeaters of pipelines 0 and 5 stand
  in the edge channels, about 75 um from their pins.
- The forwarded clocks are tapped 80 ps ahead of their launching registers.

Results
-------

Global route, flow reports (both corners in one session), ps:

=====================================  ==================  ==================
figure                                 A: ef35089          B: this change
=====================================  ==================  ==================
``core_clk`` setup, SS                 -734.5 (4,108)      -874.3 (1,177)
``core_clk`` setup TNS, SS             -401,122.7          -192,667.9
``core_clk`` hold, SS                  -507.2 (3,595)      -1,349.7 (2,477)
``core_clk`` hold, FF                  -452.0 (3,771)      -920.6 (3,569)
``core_clk_out`` setup / hold, SS      -80.9 / -266.1      -422.0 / -35.6
``core_clk_out`` hold, FF              -559.8              -459.4
``pt_clk`` setup / hold, SS            -92.3 / -52.5       -359.7 / -51.9
``pt_clk`` hold, FF                    -193.6              -135.8
``pt_clk_out`` setup / hold, SS        -202.9 / -87.9      -409.4 / 59.4
``pt_clk_out`` hold, FF                -309.5              -171.1
overflow                               0                   0
cells (hold buffers)                   25,125 (6,093)      25,776 (6,114)
=====================================  ==================  ==================

By path class, worst slack and failing endpoints:

=============================================  ==================  ==================
class                                          A                   B
=============================================  ==================  ==================
partition ``cfg_rdata`` to ring, setup SS      -734.5 (16)         -277.1 (15)
partition ``arb_demand`` to arbiter, setup SS  -727.1 (125)        -485.2 (77)
``out_data`` ports, setup SS                   -258.8 (3,074)      -29.9 (5)
``pfc_quanta`` ports, setup SS                 -567.0 (96)         -338.1 (51)
top to partition ``arb_grant``, setup SS       -249.9 (70)         -810.6 (250)
top to partition ``cfg_addr``, setup SS        -60.6 (5)           -874.3 (29)
``in_data`` ports, hold SS / FF                -318.3 / -345.5     -122.3 / -220.1
``ring_in_*``, hold SS / FF                    -507.2 / -452.0     -1,349.7 / -920.6
=============================================  ==================  ==================

Run B moved the failure rather than removing it. The top-to-partition
paths of pipeline 0 now cross 300 um of M2 in the north margin from the
first pass-through channel to their drivers (1,134.6 ps of slew at the
driver, 376.7 ps of wire), and the ``pt_in_data`` hops from the west edge
channel do the same (1,217.2 ps of slew, 404.6 ps of wire). The
``ring_in_*`` inputs now need about 1.35 ns of delay at SS, because the
ring's west stage moved with the top's mean, and the tree stage's hold
repair again stopped at its buffer limit (RSZ-0060).

Not run or unchecked
--------------------

- Blocking M2 to M4 over the north margin, so that these hops take M6, and
  a delay chain of its own ahead of the ring's west stage (the plan's RV2
  fix) were written but not run, so they are not in this commit.
- The partition tree still stacks BUFx12 where several 90 um steps fall in
  one channel, and its pins are 891.5 to 974.7 ps at SS and 580.7 to
  701.8 ps at FF. A tree with one buffer a channel would lower the
  insertion delay that the west inputs must be padded for.
- Single-corner figures of run A's forwarded clocks were not taken. Run
  B's figures above are the only ones in one-corner sessions.
- No detailed route, extraction or sign-off ran.
