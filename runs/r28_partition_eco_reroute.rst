R28: the partition's ECO on the routed one-row floorplan
=======================================================

R24 routed the partition in detail with 925 router violations. This run
extracted it, ran the ECO stage (``make pipe-eco``) on it three times, and
took the last to the final stage, the GDS and sign-off. Every run used 8
threads, and the ECO's edits were the same in all three, since they start
from the same routed database and parasitics.

ECO edits
---------

The stage reads the extracted parasitics, then repairs slew, setup on the
tree's arrivals and hold with the kit's delay cells.

::

   ECO routed: setup at SS -144.2 ps (total -40503.4 ps, 1678 endpoints), hold at FF -91.1 ps (1139 endpoints), 406 slew and 0 capacitance violations
   ECO after repair_design: setup at SS -144.2 ps (total -39191.1 ps, 1652 endpoints), hold at FF -91.1 ps (1141 endpoints), 68 slew ...
   ECO after setup repair: setup at SS -144.2 ps (total -5736.1 ps, 201 endpoints), hold at FF -91.1 ps (1141 endpoints), 67 slew ...
   ECO after hold repair: setup at SS -144.2 ps (total -23896.7 ps, 651 endpoints), hold at FF -41.5 ps (143 endpoints), 67 slew ...
   ECO: added 1106 resized 286

The worst setup path, which no repair moves, is ``in_data[516]`` into
``stage_hot[18]_reg``. That register's gated clock arrives at 322.9 ps
against the input reference's 456.2 ps at SS, so the input loses 133 ps
to the tree (run record R26 gives the cause in the tree stage's gate
moves). The hold misses left at FF are ``in_data`` into
``u_ingress.stage_cell_q``, behind ``u_stage_gate.u_icg_43``. That gate
stands in the ingress band at y = 6.5 um, and its clock net comes from a
tree buffer 107 um north with 20 more gates on it, so the gate takes
158.1 ps at FF and its registers clock 133 ps after the reference. The
hold repair pads those inputs and costs setup elsewhere (TNS -5,736 to
-23,897 ps). It was not traced further.

Routing the changes
-------------------

============================================  ==========  ===========  ==================================
ECO route                                     moved       nets routed  router violations
============================================  ==========  ===========  ==================================
changed nets only, cells free to move         1,738       6,643        37,829 after the first iteration,
                                                                       13,613 after 15 (54 min, 33.8 GB)
changed nets only, old cells locked           0           4,975        33,684 after the first; stopped
every signal wire again on the kept guides    0           66,044       32,091 after the first, 145 after
                                                                       15 (1 h 19 min, 33.9 GB)
============================================  ==========  ===========  ==================================

With only the changed nets' wires removed, the first iteration left about
as many violations as a route of the whole block, and they stayed spread
over it (the violations lay across the middle band and in the slice
channels, 5,370 on M2 and 4,662 on M3). Locking the old cells did not
change that. Routed from scratch on the guides that the database keeps,
the block followed the path of R24's route (31,208, 7,655, 6,813, 1,706,
925) and went on to 145:

::

   32091 7392 6723 1242 707 495 447 363 276 250 239 187 159 147 146 145

       57 Short
       43 Lef58EolKeepOut
       22 Metal Spacing
       12 Lef58SpacingEndOfLine
        7 Lef58CutSpacingTable
        4 Cut Short

The ECO stage now locks every cell that it did not resize during
legalization and routes every signal wire again. That takes as long as
the route stage itself, so hold was also tried at the global route stage
in a change that was written but not run; it is not in the flow.

Sign-off
--------

The final stage, the GDS and the views followed (``make pipe-gds
pipe-abstract``), then a whole run, ``signoff run signoff/ingress_pipe.toml
-j 8 --record`` (32 minutes):

::

   SIGNOFF FAIL ingress_pipe (not signed off): 21 passed; failed: ir, drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` failed only because its pending row had nothing left to hold: the
deck found no judged marker in the 99 windows it ran on, and the row is
removed. ``ir`` is a new miss and now has a pending row.

================================  ===============================  ===============================
check                             R12 (first floorplan)            this run
================================  ===============================  ===============================
setup at SS                       -821.5 ps (6,904)                -1,254.3 ps (4,423)
hold at FF                        -148.9 ps                        -26.6 ps (83)
slew over 320 ps at SS            2,693 pins                       369 pins (worst 1.855 ns)
port registers from the mean, SS  148.6 ps                         156.8 ps (1,062 of 1,935 over)
clock-pin slew at TT              582 ps at 1,554 pins             139.2 ps at 19 pins
routing markers                   4,373                            148
LVS shorts                        328                              11
DRC, judged markers               287                              0 in 99 windows
static drop, VSS                  1.07%                            1.52% (limit 1.5%)
gatesim, bench, coverage,         pass                             pass
mutants, equiv, rtl
power at TT                       112.1 mW                         118.2 mW
================================  ===============================  ===============================

The project's own checks on the final database: scan shift passes on all
eight chains (10,875 flops, 187 s), the SLVT share is 19.2%, the SRAM
inputs meet hold at FF by 8.1 ps with no hold cell, and the floorplan check
passes on everything but utilization, 51.3% against 51%.

The setup miss grew from the ECO's own figure (-144.2 ps) to -1,254.3 ps.
The worst paths run through nets that the ECO added or changed, and the
incremental global route that gave them their guides ended with
congestion (GRT-0115). The worst, ``net16094`` from the repeater
``wire16102`` to two SRAMs' ``wd_in[15]``, was routed 331 um for 82 um
between its pins, with 918 ps on the wire. The whole route grew only from
797,550 to 816,882 um, so the loss sits in a few hundred detoured nets
that fan out to many endpoints: ``request_hot`` into the pending store
accounts for 1,472 of the failing endpoints.

.. image:: r28_ingress_pipe_final.png

Next
----

Since every wire is routed again anyway, the ECO should route the whole
block globally afresh after its edits, not incrementally, so that no
changed net takes a congested guide; and setup should then be repaired
once more on the final extraction. Neither was run.

What failed or was not checked
------------------------------

- 145 router violations remain after the ECO's 15 iterations, and the
  sign-off run reads 148 markers and 11 shorts.
- Setup at SS misses by 1,254.3 ps after the re-route (above), and by
  144.2 ps on the ECO's own figures before it, on ``in_data`` into the
  ingress stage's gated registers, whose clocks the tree stage leaves
  133 ps from the reference at SS and at FF.
- The drop on VSS (1.52%) was not traced beyond its location in the
  middle band.
- Why the hold repair raised the setup TNS from -5,736 to -23,897 ps was
  not traced.
