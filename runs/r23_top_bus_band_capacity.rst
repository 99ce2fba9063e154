R23: M6 capacity of the top's bus band at global route
======================================================

The top of run record R19 reached global route with 7,789 units of
overflow, 6,995 of them on M6 in the bus band over pipelines 1 to 4. The
global router gave M6 3 wires in each 0.57 um gcell over the partitions,
where the 0.064 um pitch holds 8.9 tracks. We found why, changed the top's
global route stage, and ran that stage again on R19's tree database
(``build/ingress_cluster/4_cts.odb``, stages up to the tree on ffd5546,
views from the partition's global placement), with the flow of commit
1780c4c. Everything else is as in R19, with 4 threads. No sign-off figure
changes here.

Cause
-----

The router's resource table in R19's log already shows it. M6 and M7 have
the same pitch, but M6 starts with about half the resources of M7, and its
"original" column already counts the obstructions:

::

   Layer     Direction    Resources     Resources    Reduction (%)
   M6         Horizontal    4177876       3037679          27.29%
   M7         Vertical      7867636       5322638          32.35%

The track definitions are not the cause. The flow makes M6 tracks at
0.064 um from y = 0.016 um (``GRT-0088 Layer M6 Track-Pitch = 0.0640``), and
the router's gcell grid counts 9 M6 tracks in each gcell over a partition,
as in the channels. The partition's abstract has no shape on M6 or M7. Its
obstructions cover M1 to M5 over the whole partition, as the floorplan check
requires.

We measured the capacity on a probe. A session read the tree database,
removed every signal net but three, ran the stage's ``global_route`` with
its layers (M2 to M7) and adjustment (0.25), and read the router's gcell
grid at one point over pipeline 1 (x = 300 um, y = 250 um), at one in the
centre channel (x = 484 um), and summed over the gcells of the band in one
column. Each variant changed one thing. The column at x = 300 um, over
pipeline 1, and the one at x = 440 um, over the east half of pipeline 2
beside the centre channel, gave the same sums, since the M6 straps run
along the row.

.. list-table::
   :header-rows: 1

   * - probe
     - free M6 tracks of 9, over a partition
     - free M6 tracks of 9, centre channel
     - free M6 tracks across the band over a partition
   * - as built
     - 3
     - 6
     - 684
   * - no adjustment
     - 4
     - 9
     - 915
   * - floorplan's M1 to M5 obstructions removed
     - 3
     - 6
     - 684
   * - top's power straps removed
     - 3
     - 6
     - 713
   * - partitions removed
     - 6
     - 6
     - 1,386
   * - abstract obstructing M1 to M4, floorplan's M5 obstruction kept
     - 6 (M5 fully blocked)
     - 6
     - 1,385
   * - abstract obstructing M1 to M4, no M5 obstruction
     - 6 (M5: 4 of 12 free, against 9 in the channel)
     - 6
     - 1,385
   * - abstract obstructing M1 to M6
     - 0 (M7 fully blocked)
     - 6
     - 2

Over a macro's obstruction on one layer, the global router keeps half of
the next layer up, which it reserves for vias down to that layer: 9 tracks,
less the quarter of the adjustment, are 6.75, and half of that, rounded
down, is 3. A
floorplan obstruction on M5 does not trigger this, only the macro's own.
The M6 straps cost 29 tracks across the band, and the floorplan's
obstructions none on M6. The top can never use vias to M5 over a
partition, because its floorplan obstructs M1 to M5 there, so the reserve
was pure loss.

Fix
---

The top's setup now names ``route_view_open_layers M5``. Around the
``global_route`` command, ``flow/global_route.tcl`` then writes a copy of
the partition's abstract without its M5 obstruction
(``build/ingress_cluster/ingress_pipe_route.lef``), swaps the partitions to
it, routes, swaps them back and drops the copy. Before the swap it checks
that a floorplan obstruction covers each partition on every layer that the
copy opens. The copy takes the abstract's timing cell, since ``swapMaster``
to a cell without one crashed in the timer. The saved database holds the
abstract as before. The floorplan check passes on it, with the layer rule
``partitions open on M6 and M7 only``. With the floorplan's M5 obstruction
removed from three partitions, a copy of the stage's session stops as it
should:

::

   Error: swaptest_bad.tcl, 87 no obstruction of the floorplan covers pipeline\[2\].u_pipe on M5

The abstract and ``flow/abstract.tcl`` are unchanged. The partition's stage
does not set the variable, so it runs as before. Its stamp changes with
``flow/global_route.tcl``, so that stage will run again once.

The band is wide enough at the true capacity. At the cut beside the centre
channel the buses need 576 + 65 + 3 x 170 = 1,151 wires. The band's 135 um
holds 2,109 M6 tracks, less 52 under its five strap pairs, so the buses
take 56% of them, or 83% of the 1,385 that the router counts after its
adjustment (plan, section Floorplan). The design is unchanged.

Results
-------

The stage was run by its make command line (``FLOW_VIEW_DIR=abstract_early
openroad ... flow/global_route.tcl``), because the setup file is in the stamp
of every top stage, and make would have rebuilt the top from its floorplan.
No earlier stage reads the new setting. It was run twice, before and after
the copy was dropped from the saved database, and gave the same reports.
The partition clock pins were read in a session on ``5_1_grt.odb`` with the
global route's parasitics, on both databases.

.. list-table::
   :header-rows: 1

   * - top at global route
     - R19
     - R23
   * - M6 resources, original and derated (GRT-0053)
     - 4,177,876 and 3,037,679
     - 8,151,808 and 5,508,611
   * - overflow (units)
     - 7,789 (M6 6,995, M2 436, M4 358)
     - 0 on every layer
   * - M6 and M7 usage (GRT-0096)
     - 39.18% and 3.15%
     - 23.91% and 1.37%
   * - M6 across the band at x = 440 um, wires and capacity
     - 650 of 684
     - 776 of 1,385
   * - wire length (um)
     - 1,680,687
     - 1,450,867
   * - route time, stage time
     - 19 min 44 s, not recorded
     - 2 min 2 s, 2 min 54 s
   * - setup at SS, core_clk: worst, total (ps), failing endpoints
     - -984.2, -444,266, 3,342
     - -463.1, -151,466, 752
   * - setup at SS, pt_clk, pt_clk_out, core_clk_out (ps)
     - -484.7, -1,009.1, -107.1
     - -74.1, -194.6, -47.3
   * - setup at FF, core_clk (ps)
     - -535.3
     - -45.1
   * - hold at FF, core_clk: worst (ps), failing endpoints
     - -509.8, 3,836
     - -289.1, 3,391
   * - partition clock pins at SS (ps)
     - 1,067.2 to 1,248.1
     - 848.7 to 881.5
   * - partition clock pins at FF (ps)
     - 747.1 to 967.2
     - 555.1 to 632.4
   * - violations in the slew, capacitance and fanout report
     - 2,300
     - 823
   * - cells, cell area (um2)
     - 25,712, 4,282.5
     - 25,712, 4,282.5

With no overflow, the router wrote no congestion report. R19's was moved
out of the reports folder, so that it is not read as this run's.

The worst setup path is R19's, now at -463.1 ps. It runs from pipeline 0's
``arb_demand[39]`` to the arbiter's ``forced_q[6]``. The partition pin has a
slew of 888 ps into 56.3 fF, its own wire to the first repeater in the
first pass-through channel, and its clock arrives 92 ps after the
arbiter's:

::

   clock network delay (propagated)   903.7  pipeline[0].u_pipe/core_clk
   pipeline[0].u_pipe/arb_demand[39]  416.3  slew 888.0
   arb_demand__39___repeater_east4/Y  532.6  BUFx12, 36.5 fF
   clock network delay (propagated)   811.6  u_arbiter.forced_q[6]_reg/CLK
   slack                             -463.1

The six worst slew violations (9.5 to 13.3 ns) are the drivers of the six
partitions' ``scan_en`` pins. The global-placement view gives ``scan_en``
the load of every scan flop of the partition (13,479.3 fF at SS), as it gave
``core_clk`` before R19. Next come ``arb_demand`` repeater inputs at up to
1.6 ns, on the partitions' own wires to their first repeater.

Not run or unchecked
--------------------

- The stages before the global route were not run again. They do not read
  the new setting, but make would redo them for the changed setup file.
- The congestion estimate after placement (``flow/place.tcl``) and the
  ECO's incremental global route (``flow/lib/eco.tcl``) still route against
  the abstract, with M6 halved over the partitions. The ECO would count
  overflow that is not there and may move nets out of the band. Both should
  use the same copy before the top reaches the ECO.
- Detailed routing, extraction and sign-off of the top. The detailed router
  uses the real tracks and never saw the halving.
- Hold is not repaired at this stage. The figures rest on the partition's
  global-placement views, as in R19, including the ``scan_en`` load above,
  which ``flow/abstract.tcl`` should treat as it treats ``core_clk``.
