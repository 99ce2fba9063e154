R15: the partition's hold cells, its scan order, and where its global route overflows
=====================================================================================

This pass read where the partition's 9,554 hold buffers of R12 stand and
why, changed the tree stage to need fewer of them, and judged the change at
global route against a control built from the same netlist. It also let
the ECO stage of R14 route further on R12's routed partition. No stage
past global route was run on the new flow, so no sign-off figure changes:
the databases that ``signoff/pending`` and the README's sign-off figures
describe are still R12's.

All runs: partition only, 8 threads, the flow and constraints of commit
2ae39af unless a change is named. Times are setup at SS and hold at FF in
ps, from the flow's own stage reports.

Where R12's hold buffers stand
------------------------------

A script (run by hand in scratch, not committed) followed each hold buffer
of R12's ``4_cts.odb`` down to the first cell that is not a hold buffer and
up to its source:

.. list-table::
   :header-rows: 1

   * - hold buffers
     - ending on a scan flop's SI
     - fed from an ``in_data`` port
     - within 20 um of the south edge
   * - 9,554
     - 7,123
     - 2,069
     - 4,414

So three in four serve scan links, and one in five the input bus, most of
them in the ingress band where R12's router failed.

The scan links. The chains were stitched after global placement by
location alone (horizontal bands, out east and back west). Once the tree
exists, a link joins two flops on different leaf nets of the tree 9,244
times out of 10,866. Every one of the 5,127 links that took hold buffers
joins two different leaf nets; the 1,622 links within one leaf net took
none. The buffered links have the capturing flop clocked from 10 ps before
to 60 ps after the launching one at FF; at that corner a link needs the
capturing clock a few ps ahead of the launching one, since the repair
keeps a hold margin of 10 ps and the constraints an uncertainty of 8 ps.

The input bus. The input delay of ``in_data`` counts from the mean clock
arrival, 0 ps at FF, and the skid and stage registers behind the ingress
gates were clocked at the mean or up to 23 ps after it, behind only an
input buffer. The path of ``in_data[100]``, for one, took three BUFx2 ahead
of the input buffer and one after it.

Changes
-------

Three changes, all in the tree stage (``flow/cts.tcl``,
``flow/ingress_pipe/tree.tcl``, ``flow/lib/taps.tcl``,
``flow/scripts/scan_order.tcl``):

- Scan order by clock arrival. After the tree is built and its gates have
  moved, each chain keeps its flops and its two end flops, and is walked
  again from its first flop: the next flop is one of the next 32 flops of
  the old order, the one with the least distance in um plus, for each ps by
  which its clock arrival at FF comes after that of the flop it follows,
  1 um (nothing on the same leaf net). The links are then joined QN to SI,
  buffers that served only old links go, and ``repair_design`` runs on the
  new links before hold repair. The chains are traced from their ports
  after the change, and the stage stops if a chain does not end on its
  own scan-out port.
- Input registers ahead. The ingress gates (``u_skid_gate``,
  ``u_stage_gate``) move to an earlier net of the tree so that their
  registers arrive 35 ps before the mean at SS, within the port window of
  design review DR6, as far as each gate's enable slack allows less 10 ps.
  Before the tree's ``repair_design`` their enable slack read about
  -640 ps (unbuffered nets), after it +11 to +262 ps, so these moves run
  after that repair. 36 of the 40 gates moved, by 6 to 58 ps.
- Delay cells for hold. The kit's list of cells not to use bars every
  ``*xp*`` cell, among them the delay cells HB1xp67 to HB4xp67. The tree
  stage frees them for its hold repair only. HB4xp67 gives 34 ps at FF
  (BUFx2 13 ps) at 0.102 um2 (BUFx2 0.073 um2). The repair then took
  HB4xp67 for 5,982 of its 5,983 cells, also where one BUFx2 would have
  served, so the cells are fewer and the delay added is more.

The ECO stage now also repairs hold (``eco_hold 1``), with the same cells
freed.

A first ordering, rejected
--------------------------

The first ordering put each chain's flops leaf by leaf (leaves in the mean
of their flops' old positions). On R12's placement it cut the links
between leaves from 9,244 to 1,924 and the hold buffers from 9,554 to 3,054
(681 on SI), but it stretched the links from 27,103 um to 111,626 um in
all (1,095 links over 30 um), since a leaf's flops lie among those of other
leaves, and ``repair_design`` buffered 348 of the new nets (1,048 buffers).
The global route then overflowed at 40,237 edges (R12: 410) with 1,165,374
um of wire (R12: 972,549). Windowed orderings were tried offline on R12's
tree, reading the lateness in ps over links whose capturing clock is not
ahead of the launching one:

.. list-table::
   :header-rows: 1

   * - order
     - distance between linked flops (um)
     - late links
     - lateness (ps)
   * - R12's
     - 33,150
     - 4,614
     - 31,175
   * - window 12, 3 um a ps
     - 33,282
     - 4,415
     - 27,978
   * - window 16, 1.5 um a ps
     - 31,620
     - 4,418
     - 28,050
   * - window 32, 1 um a ps (chosen)
     - 30,162
     - 4,092
     - 20,833

(Distances here are between clock pins; the 27,103 um above is between
driver and SI pins.)

Runs to global route
--------------------

The RTL of commit 41bfb27 (assertion code only, R13) synthesizes to a
different netlist from R12's: the same 10,874 flops, 51,569 cells against
51,725. So the change is judged against a control: this commit's netlist
and placement, with the tree stage of commit 2ae39af.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells at the tree (on SI / from ``in_data`` / south 20 um)
     - tree stage setup SS / hold FF
     - global route setup SS (endpoints) / hold FF (endpoints)
     - overflow (report units), wire
     - cells, utilization
   * - R12 (R12's netlist)
     - 9,554 BUFx2 (7,123 / 2,069 / 4,414)
     - -287.1 / +5.5
     - -747.3 (6,642) / -173.0
     - 410 (136), 972,549 um
     - 65,986, 53.6% (final)
   * - control (this netlist, old tree stage)
     - 10,116 BUFx2 (7,469 / 2,262 / 4,695)
     - -316.3 / -12.8
     - -851.5 (6,780) / -318.2 (3,944)
     - 1,348 (1,098), 1,003,978 um
     - 66,855, 53.8%
   * - first try (scan order before the gate moves)
     - 6,165 (4,837 / 543 / 2,783)
     - -353.9 / -36.3
     - -966.9 (7,154) / -280.8
     - 1,479 (1,167), 999,424 um
     - not read
   * - this commit
     - 5,983 HB4xp67 (4,659 / 543 / 2,713)
     - -361.0 / -36.3
     - -742.2 (7,409) / -289.6 (3,240)
     - 1,434 (1,170), 997,678 um
     - 62,737, 53.5%

Against the control the hold cells fall by 41% (4,133 cells) and the
input bus's by 76%; setup at global route gains 109 ps at the worst
endpoint, hold at FF 29 ps with 704 endpoints fewer. The overflow does not
fall (1,434 against 1,348), and utilization hardly moves, since each
HB4xp67 is larger than a BUFx2. In the first try the order read the clock
arrivals before the ingress gates moved, so links into the ingress
registers, now clocked up to 58 ps earlier, were judged on stale
arrivals; with the order after the moves the lateness over the chains
fell from 38,096 ps (4,539 links) to 27,861 ps (4,187 links) and the
distance from 29,469 to 27,943 um.

The tree stage leaves nine hold misses at FF, worst -36.3 ps (the control
one, -12.8 ps). The stage's own report names them; they were not read.

.. image:: r15_ingress_pipe_cts.png

The placement density at the tree stage of this commit
(``flow/scripts/picture.tcl`` with ``FLOW_STAGE=4_cts``).

Where the global route overflows
--------------------------------

The overflow with this netlist is not where R12's was. In report units
(20 um squares, x across, y up):

::

   y \ x  100  120  140  160
   100      5   21   69    0
    80      0  198   70    7
    40     16   88   42    0
    20     21  332  107    0
     0     10   30   20    0

989 of the 1,170 units are on edges of zero capacity: wires that the
global router took over a macro, where the macros block M2 to M4 and only
M5 (vertical) passes, so that no horizontal track crosses the macro row.
The squares lie around ``u_data_bank1_slice1`` (x = 127.8 to 144.5 um,
y = 21.6 to 105.6 um), between the slice-1 channel on its west side and
the link pair's pockets on its east side, where the link macros (y = 41.0
to 83.0 um) are shorter than the data macros. The 40 nets with most
units join cells at x = 123 to 126 um to cells at x = 146 to 170 um at the
same height, in the macro row:

- clock tree nets (``clkbuf_leaf_8_core_clk`` at x = 125 um to an ICG at
  162 um, ``delaynet_75_core_clk``, ``clknet_0_core_clk_regs``, the tail
  gates' trees of queues 0, 1, 4, 10, 12 and 15): the tree builder places
  and joins its buffers without regard to the macros, and clock nets may
  use M4 and M5 only (R07), so they cannot turn around the macro;
- scan links (``_05597_``, ``_04268_``, ``_07377_``): the chains run in
  horizontal bands, so each chain crosses the macro row's pairs twice;
- data nets and placement buffers that join logic on both sides
  (``net4350``, ``net4771``, ``net5114``).

The same squares carry overflow in the control, so they come with this
netlist's placement, not with this commit's tree stage; R12's netlist
placed the same logic so that 410 edges overflowed, in the south band.
Detailed routing was not started on this commit: the flow's rule is to
route only with no overflow.

One trial followed from this reading: routability-driven global placement
(``global_placement -routability_driven``, with the routing layers and
their capacity cut set before it), which estimates routing demand against
each layer's capacity, where the macros leave M2 to M4 no track, and
spreads cells where it finds congestion. It ran from this commit's
floorplan database in a scratch copy of the flow (the change is not
committed). The placer counted 29.6% of its tiles over capacity and
inflated the cells by 5.8%; at global route the overflow rose to 2,316
(wire 1,012,698 um), setup at SS was -650.9 ps (6,464 endpoints) and hold
at FF -268.1 ps (1,993 endpoints), with 5,628 hold cells. The trial is
rejected for its overflow; its better setup figure was not read further.

The changes that follow from this reading:
a clock tree whose nets between channels turn in the bands, chains that
run along the channels rather than across the macro row, and logic of
the link pockets kept east of data slice 1.

The ECO stage on R12's routed partition
---------------------------------------

R14's trial with ``repair_design`` alone reached 80% of the router's first
iteration. This pass ran the whole stage of commit 2ae39af (setup repair,
no hold repair) on a copy of R12's ``5_route.odb``. The repair gave R14's
figures again (-343.4 ps, 474 cells added, 2,531 resized, 11,809 nets to
route). The router stopped on the same two scan-enable pins without access
points (DRT-1231), the stage removed their nets' wires and started again,
and the second attempt passed them:

::

   [INFO DRT-0199]   Number of violations = 85726.     (first iteration, 29 min)
       Completing 90% with 28046 violations.            (second iteration, 21 min)

The router works over the whole block in each iteration, not over the
changed nets alone, and its memory rose to 32.3 GB. The run was stopped
there, 1 h 50 min after the stage started, to free memory and cores for the runs above; no
routed ECO database exists yet. A second trial of this commit's stage on
the same copy, with hold repair (``eco_hold 1``, this commit's stage), ran
to the router to measure the hold repair on the routed wires:

::

   ECO after setup repair: setup at SS -343.4 ps (total -715349.5 ps, 5686 endpoints), hold at FF -148.8 ps (1611 endpoints), 640 slew and 1 capacitance violations
   [INFO RSZ-0046] Found 1616 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3833 hold buffers.
   ECO after hold repair: setup at SS -343.3 ps (total -726824.2 ps, 5702 endpoints), hold at FF -113.0 ps (44 endpoints), 637 slew and 1 capacitance violations
   ECO: added 4307 resized 2531 moved 3930 removed 0
   ECO: wires of 20084 changed nets removed

The hold repair left 44 of 1,616 endpoints failing and cost setup 0.1 ps
at the worst endpoint. The log has no time stamps: setup repair had ended
by a reading 48 minutes into the run, and the router had just started at
a reading 1 h 30 min in, so hold repair and legalization took at most
42 minutes. The run was stopped there; its route would redo 20,084 nets,
against 11,809 without hold repair.

Open
----

- The overflow around data slice 1 and the link pockets (above). With
  1,434 units of overflow the partition has not been routed on this flow.
- Nine hold misses after the tree stage (-36.3 ps at worst), not read.
- HB4xp67 was taken even where a BUFx2 would do; the smaller delay cells
  were not tried on their own.
- The routed ECO database (above), and the 44 hold misses that the ECO's
  hold repair left in its trial.
