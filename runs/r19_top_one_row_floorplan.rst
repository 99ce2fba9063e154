R19: the top on one row of six, judged at global route
=======================================================

The top was taken for the first time through the floorplan of the plan's
Revision 2 (Top floorplan): six partitions in one row, all in orientation
N, a die of 968.3 x 335.1 um, channels for the ring's edge stages, the two
pass-through stages and the centre with the arbiter, and every horizontal
bus of the top on M6 in a band of 135 um under the partitions' north edge.
It ran from synthesis to global route against the partition's views from
its global placement (``PIPE_VIEWS=3_1_gplace PIPE_EARLY=3_1_gplace``), as
CI writes them, with the partition's flow of R16 (``make pipe-gplace``) and
4 threads throughout. The flow is that of commit 82beaf4; the stages up to
the tree ran on ffd5546, which differs only in a setting that the global
route stage reads. Detailed routing was not started. No sign-off figure
changes here.

What broke and how it was fixed
-------------------------------

Five problems stopped a stage or spoiled its result on the first pass. Each was fixed at
its cause and the flow run again from that stage.

- Global placement stopped in the scan stitch
  (``can't read "columns": no such variable``): ``flow/scripts/scan_top.tcl``
  still cut the core chains by the three columns and two rows of the first
  floorplan. Each core chain now runs west to east through one partition
  chain of every other partition (chains 0 to 7 the even partitions, 8 to
  15 the odd ones), and a band's odd flops go to the chains that have the
  fewest, so that the 16 chains hold 143 or 144 top flops each.
- The first stitch put both lockup latches of pipelines 1 and 5 in the
  nearest channel with rows, which for pipeline 5 is the east edge channel,
  since a plain channel lies west of it. Its chains then ran from the
  second pass-through channel to the east edge and back over the partition
  (-343.0 ps at SS on ideal clocks, at ``scan_in[7]``). The entry latch now
  stands in the nearest channel west of the pins: -51.5 ps.
- The congestion estimate after placement ran the router's 50 extra
  iterations at about a minute each. A block's setup can now cap them
  (``place_congestion_iterations``, 5 at the top); the partition keeps 50,
  and its stage database is saved before the estimate, as before.
- The tree stage stopped:

  ::

     Partition clock: pipeline\[0\].u_pipe/core_clk at 1856.6 ps
     Partition clock: pipeline\[1\].u_pipe/core_clk at 3985.8 ps
     ...
     Error: cts.tcl, 10 the top's registers would need 32 delay buffers

  A view written before the partition's tree gave ``core_clk`` the load of
  every register of the partition (1,555.6 fF at SS). The last BUFx12 of
  each branch took 680 ps into it, pipelines 1 and 5, whose drivers stand
  143 um away behind the plain channels, arrived 1.6 ns later still, and
  the trim overshot. ``flow/abstract.tcl`` now gives such a view the load of
  the tree's root buffer (1.2 fF), with the buffer held at zero delay and
  slew, so that every arc of the view is unchanged. A first version with
  the buffer's real delay put 553 ps into the view's clock tree path, which
  the top subtracts from the partition's arcs, and the top's placement then
  read -604.9 ps setup and -450.8 ps hold at the partition ports. With the
  fix the six partition clock pins arrive within 32.4 ps of each other
  (923.8 to 956.2 ps at SS, placement estimate).
- The global route stage ran its route (18 min 51 s, 6,976 units of
  overflow), and its repair on the global route's parasitics then printed
  no progress line in five minutes on 32,489 nets, as in the partition of
  R07. The top's setup now repairs on placement parasitics ahead of the
  route (``grt_repair_design 0``), as the partition's does. That change
  reached every stage's stamp, and to stay within the time of this pass the
  global route stage was run by its make command line on the tree database
  of the run before it; no earlier stage reads the setting.

``flow/abstract.tcl`` and ``flow/place.tcl`` are also the partition's. Neither
change alters a partition database: the abstract runs in a session of its
own and saves nothing, and the estimate follows the saved placement. Both
change the stamps of those partition stages, which are then redone once.

The floorplan against the plan
------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - built
   * - die
     - about 970 x 334 um (2.9:1)
     - 968.33 x 335.07 um (2.89:1)
   * - partitions
     - six in one row, all N, about 143 x 322 um
     - 143.208 x 322.11 um, all N (R0), FIRM, at y = 6.48 um
   * - channels from the west edge (um)
     - centre about 36; ring stages at the edges, pass-through a third of
       the way in; other channels plain, at most 12
     - ring_west 15.12, plain 6.26, pass_first 14.90, centre 36.50,
       pass_second 14.90, plain 6.26, ring_east 15.12
   * - margins
     - plain, at most 12 um
     - 6.48 um south and north, no row and no cell
   * - pins
     - ``in_`` and ``pfc_`` south, ``out_`` north, a few um from the
       partition pins; ring and pass-through west in and east out, lower
       90% of the edge
     - south and north pins straight under and over their partition pins
       on M5; ring and pass-through on M6 from 193.7 to 301.5 um (the band
       starts at 193.59 um, 90% of the edge is 301.56 um); ``core_clk`` at
       167.5 um, the partitions' mid-height
   * - bus band
     - every horizontal top bus on M6 over the partitions, about 135 um, M6
       straps thinned over it
     - 193.59 to 328.59 um; M6 strap pairs every 5.4 um below it (36) and
       every 27 um in it (5), 2.1% of the band's height against 10.8% below
   * - rails
     - vias on each rail at most three M5 strap pitches apart
     - ``Rails: 5970 rails on M2 with vias at most 16.2 um apart`` (floorplan
       stage)
   * - repeaters
     - in the channels
     - 3,167 on 2,448 nets, 180 pin drivers in each pass-through channel

``scripts/check_floorplan.tcl`` passes on the top's placed database
(``ODB=build/ingress_cluster/3_place.odb
SETTINGS=flow/ingress_cluster/setup.tcl``):

::

   PASS keep-out      no cell within the halo (1.00 x 1.00 um) of 6 blocks
   PASS pins          8043 ports on their edges (3438 south, 3276 north, 668 west, 661 east), ...
   PASS orientation   6 partitions, all N, in one row
   PASS channels      from the west edge: ring_west 15.12, plain 6.26, pass_first 14.90, centre 36.50, ...
   PASS layers        signals on M2-M7 (0 wire segments checked), partitions open on M6 and M7 only, M6 straps over 2.1% of the bus band's height against 10.8% below it
   PASS scan          16 on core_clk with 3 partition chains, 143 to 144 flops; 2 on pt_clk with 0 partition chains, 577 to 577 flops

The ten top cases of ``tests/cases/floorplan_faults.tcl``, written from the
first placed database of this pass, each fail it (exit 1): rotated,
moved_pin, forked_chain, raised_partition, shifted_partition,
cell_in_plain_channel, south_pin_off, bus_pin_out_of_band,
dense_band_straps and high_wire. The layer rule read no wire, since the
placed database has none.

.. image:: r19_ingress_cluster_place.png

The picture is the placement density after placement: the six partitions
count as full, and the channels hold the top's cells.

Results at global route
-----------------------

The flow's stage reports (``reports/grt_*``), the global route's log and,
for the clock pins and hold totals, a session on ``5_1_grt.odb`` with the
global route's parasitics. The early views make every figure at the
partition ports an estimate (below). The earlier tops ran on the first
floorplan (two rows, 1,064.6 x 338.9 um).

.. list-table::
   :header-rows: 1

   * - top
     - R12, global route (views from the partition's tree)
     - R13 trial, global route (views from the partition's global route, timed on the final views)
     - R14, routed (``signoff run`` on R12's databases)
     - R19, global route (views from the partition's global placement)
   * - overflow (units)
     - 0
     - 0
     - 0 (R12's route)
     - 7,789 (M6 6,995, M2 436, M4 358)
   * - setup at SS, core_clk: worst, total (ps)
     - -168.3, not recorded
     - -588.3, -129,091
     - -559.4 at the registers, -616.3 at ``in_ready``; -165,700
     - -984.2, -444,266 (3,342 endpoints)
   * - setup at SS, pt_clk and pt_clk_out (ps)
     - -258.4 (pt_clk)
     - not recorded
     - not recorded
     - -484.7 and -1,009.1
   * - hold at FF, core_clk: worst, total (ps)
     - -842.9, not recorded
     - -1,065.4, -212,308
     - -631.3, not recorded
     - -509.8, -1,324,399 (3,836 endpoints)
   * - cells (own, partitions as macros)
     - 44,324 (8,551 hold buffers)
     - 44,367
     - 44,324
     - 25,712 (3,973 hold cells); 11,941 synthesized
   * - cell area (um2)
     - 7,193.6
     - 7,198.5
     - 7,193.6
     - 4,282.5
   * - wire length (um)
     - not recorded
     - not recorded
     - 1,964,430 (routed)
     - 1,680,687 (global route)
   * - partition clock pins at SS (ps)
     - 783.5 to 787.3 (R05's H-tree, placement estimate)
     - not recorded
     - not recorded
     - 1,067.2 to 1,248.1; 923.8 to 956.2 at the tree stage (placement estimate)
   * - partition clock pins at FF (ps)
     - not recorded
     - not recorded
     - not recorded
     - 747.1 to 967.2

Slew and capacitance were repaired on placement parasitics ahead of the
route (573 slew violations, 1,133 buffers, 547 cells resized). On the
global route's parasitics 2,303 pins break the limits, the worst at 13.3 ns
of slew on repeaters whose nets detour out of the overflowing band.

The worst setup path at SS runs from pipeline 0's ``arb_demand[38]`` through
its repeater in the first pass-through channel to the arbiter's
``forced_q[6]`` in the centre channel, about 400 um away:

::

   clock network delay (propagated)   1190.7  pipeline[0].u_pipe/core_clk
   pipeline[0].u_pipe/arb_demand[38]   295.2  slew 665.2
   arb_demand__38___repeater_east4/Y   512.6  BUFx12, 72.7 fF
   _13493_/Y (OR4x1)                   511.9
   clock network delay (propagated)    854.5  u_arbiter.forced_q[6]_reg/CLK
   slack                              -984.2

Part of each miss comes from the clocks, not from the data wires. Here
the partition's clock pin arrives 336 ps after the arbiter's register. At
the tree stage the six pins stood at 923.8 to 956.2 ps and the top's
registers at a mean of 1,153.2 ps, on the placement estimate. On the global
route's parasitics the pins moved to 1,067.2 to 1,248.1 ps, a spread of
181 ps, since the branches take the route's detours, and the registers'
mean fell to 929.7 ps. The
forwarded clocks missed their taps at the tree stage (``core_clk_out`` at
1,246.4 ps against a target of 1,133.2, ``pt_clk_out`` at 1,057.2 against
926.7), and ``pt_out_data`` misses setup by up to 1,009.1 ps against
``pt_clk_out``. The hold misses are design review R16's west inputs, as
before: ``ring_in_data[56]`` at -409.7 ps at FF after the tree stage's hold
repair, which stopped at its margin with 3,973 cells.

Where the overflow stands
-------------------------

All 7,789 units are horizontal. By place, from the global route's
congestion report (gcells of 0.57 um):

.. list-table::
   :header-rows: 1

   * - where
     - units
   * - bus band over pipelines 2 and 3 (either side of the centre channel)
     - 4,009
   * - bus band over pipelines 1 and 4
     - 2,076
   * - bus band over pipelines 0 and 5, and in the channels
     - 223
   * - north margin
     - 812
   * - below the band
     - 669

The nets in the overflowing gcells are the top's horizontal buses: the
pass-through between its stages (``pt_middle``, ``pt_out_data``), the
demand and grant buses (``arb_demand``, ``arb_grant``) and the
configuration buses (``cfg_rdata``, ``cfg_wdata``), most of them behind the
channel repeaters. Over a partition the router gives M6 a capacity of 3 per
gcell edge after the 25% cut, where M6's pitch of 0.064 um holds 8.9
tracks, so the band carries about 710 wires against the plan's 1,160 over
pipeline 2; in the margins, where M2 and M4 are open, the same edges hold
24 to 26. M7, which runs vertically, is 3.2% used. The band as
planned does not hold the buses at the router's capacity; moving part of
them to a second horizontal layer over the partitions is not open, since
the top crosses partitions on M6 and M7 only.

Not run or unchecked
--------------------

- Detailed routing, extraction, GDS and sign-off of the top on this
  floorplan; the flow routes only with no overflow and timing nearly met.
- The views are from the partition's global placement, before its tree.
  They carry no clock latency, so the top's tree was balanced against the
  partitions' clock pins alone, and every figure at the partition ports
  rests on that. The run should be repeated on views from the partition's
  global route.
- The partition tree's branches were balanced on the placement estimate
  only; their spread of 181 ps on the global route's parasitics was not
  worked on.
- The IR drop of the grid as built, with the thinned straps over the band.
- ``doc/plan.rst`` still describes the top of the first floorplan (two rows,
  the H-tree to eight pins) and was not brought to this one.
- The router's M6 capacity over the partitions (above) was not explained.
- The flow's whole chain was not rerun from synthesis after the last setup
  change; the stages before the global route do not read it.
