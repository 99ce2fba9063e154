R16: the partition on one row of six, judged at global route
=============================================================

This pass moved the partition to the floorplan of the plan's Revision 2
(Partition, sections Macro rows and Partition outline): 143.208 x 322.11 um
in five bands from south to north, with the data slices in two macro rows
whose channels line up and the link pair in the middle band. It was judged
at global route against R15, whose netlist it shares (51,569 cells at
synthesis, the RTL of commit 41bfb27). Detailed routing was not started,
by the flow's rule of routing only with no overflow and timing nearly met.
No sign-off figure changes here.

All runs: partition only, 8 threads, from an empty stage chain unless
named. Setup is at SS and hold at FF in ps, from the flow's own stage
reports (``reports/*_timing_*.txt``, ``*_cells.txt``) and the global
route's log.

What changed
------------

Run 1 took the new floorplan with the rest of R15's flow:

- Die 143.208 x 322.11 um (46,128 um2, within the 46,500 um2 goal). Row A
  at y = 41.04 um, row B at y = 196.56 um, pairs abutting at the centre
  line, 20 um channels, 18.1 um side columns. The link pair at the centre of
  the middle band.
- Pins: ``in_data`` and ``out_data`` under and over the column that stores
  the bits, the metadata with ``pfc_`` at the south centre and with
  ``arb_`` and ``cfg_`` at the north centre, clock, reset and scan at
  mid-height of the west edge.
- Scan chains by band (``stitch_scan_chains_by_band``): the centre lines of
  the two data macro rows cut the flops into three bands, the chains are
  shared out by flop count, and each band is walked in 5 um vertical strips.
  No chain crosses a macro row.
- Each slice's capture flops (``read_data[*]_reg``) held in its channel by
  a region.
- Port budgets for the short top wires (plan, section Port budgets): 400 ps
  in, 500 ps out, 420 and 380 ps for ``arb_`` and ``cfg_``.

Run 2 added four changes, each at a cause read in run 1:

- The link pair stands in line with slices 1 and 3 (x = 71.6 um), not at
  the centre of the middle band. In run 1, 181 units of overflow lay on
  wires taken over the link macros between the logic on either side of
  them, and 221 more in the middle band's gaps beside them.
- Setup repair at placement (``flow/place.tcl``). The placed partition of run
  1 missed setup by 391.8 ps on ideal clocks at 4,274 endpoints. A trial on
  that database ran 3,300 moves in 612 s at 4 threads (about 0.2 s a move)
  and took the worst path to -131.0 ps and the failing endpoints to 638.
- Clock leaf clusters at most 15 um across, with the tree builder aware of
  the macros (``-sink_clustering_max_diameter 15 -obstruction_aware``). In
  run 1 one leaf net of the capture clock (``s3_clock``) joined flops in
  the channels of slices 0 and 1 and overflowed at 58 edges over the
  macros between them.
- The placer's regions replaced by a move of each region cell into its
  region after global placement: with the link pair moved, global placement
  diverged in the region of slice 2 (GPL-0307), with 128 cells in a region
  of 1,512 um2.

Run 3 moved the link pair against the east edge of the core (x = 89.2 um)
and ran to global route from an empty build in a scratch copy, with the
other changes of run 2.

A trial of repair on the global route's parasitics (``grt_repair_design 1``,
on run 2's tree database) was stopped after 30 minutes: ``repair_design``
had printed no line past its first (64,800 nets to check), as in R07.

Results
-------

The placed partition of run 2 is in ``r16_ingress_pipe_place.png`` (cell
density over the die, north up: row B at the top, the link pair on the
right of the middle band, row A below).

.. list-table::
   :header-rows: 1

   * - at global route
     - R15
     - run 1
     - run 2
     - run 3
   * - overflow (units)
     - 1,434
     - 674
     - 267
     - 655
   * - setup at SS (ps)
     - -742.2
     - -913.3
     - -514.0
     - -328.9
   * - total negative slack at SS (ps)
     - -1,691,136
     - -1,820,551
     - -742,827
     - -423,832
   * - hold at FF (ps), failing endpoints
     - -289.6, 3,240
     - -105.2, 1,390
     - -160.8, 1,476
     - -84.3, 623
   * - wire length (um)
     - 997,678
     - 1,050,307
     - 973,420
     - 949,620
   * - hold cells (HB4xp67, tree stage)
     - 5,983
     - 4,736
     - 5,821
     - 4,853
   * - cells, utilization
     - 62,737, 53.5%
     - 62,158, 49.9%
     - 63,011, 49.9%
     - 61,850, 49.6%

Earlier stages of the same runs, setup at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - run 1
     - run 2
     - run 3
   * - placement, ideal clocks
     - -391.8 (4,274 endpoints)
     - -30.2 (39)
     - -22.0 (39)
   * - tree, propagated clocks
     - -446.6 (5,355)
     - -149.7 (3,355)
     - -154.2 (3,306)

The tree stage met hold at FF in runs 2 and 3 (+6.0 and +11.3 ps). In every run
the stitch put the 10,874 flops in three bands, so that no chain crosses a
macro row by construction; the floorplan check's chain rule was not run on
these databases.

Where the overflow stands
-------------------------

By band, from the global route's congestion report (a unit is one edge
over capacity; the report lists 182 units of run 2's 267):

.. list-table::
   :header-rows: 1

   * - where
     - run 1
     - run 2
     - run 3
   * - middle band, over the link pair
     - 181
     - 88
     - 275
   * - middle band, elsewhere
     - 221
     - 49
     - 197
   * - over the macros of row A
     - 137
     - 36
     - 79
   * - over the macros of row B
     - 63
     - 0
     - 39
   * - channels and side columns
     - 6
     - 9
     - 17

Nearly every unit over a macro is on an edge of zero capacity: a horizontal
wire across a macro, where M2 to M4 are blocked and M5 runs vertically only.
In run 1 the largest single net was a leaf of the capture clock across the
macros of row A, which run 2's 15 um clusters removed. In run 2 the rest are
data nets, most of them across the link macros. The nets across row A were
not traced; the syndrome trees, which combine the read bits of both channels
of a row (one code covers slices 0 and 1), are a likely source.

Why setup is missed
-------------------

Setup fell from -149.7 ps on the tree stage's estimate to -514.0 ps on the
global route's parasitics in run 2. The worst path starts at the ingress
stage's one-hot queue register and ends at a link macro's write data:

::

   clock network delay (propagated)   622.8  stage_hot[9]_reg/CLK, slew 258.2
   place7265/Y (BUFx3)                 357.4  15 loads, 31.7 fF
   _64891_/Y (AO32x1)                  270.9
   u_link_bank0.u_macro/clk            418.2  clock network delay
   slack                              -514.0

The launching register is clocked 205 ps after the link macro and its clock
pin sees 258 ps of slew, against the kit's 60 ps, and the one-hot queue
fans out from the ingress band to the 32 per-queue entries in the middle
band, about 100 um north, through buffers sized for the placement estimate.
The global route's electrical report lists 788 slew violations, up to
852 ps. Repair on the global route's parasitics, which would size these
buffers, did not finish (above). With the link pair at the east edge (run
3) the tables sit closer to the ingress stage's column and setup improved
by 185 ps, but the overflow over the link pair tripled.

Decision
--------

The flow keeps run 2's floorplan: it has the least overflow, and detailed
routing waits for a global route without overflow. Run 3's setup gain
comes with the overflow that the revision set out to remove.

After these runs the scan stitching was changed so that chains are equal in
length. Run 2's chains held 1,040 to 1,549 flops, because the cut between
bands lay at each row's centre line, and the floorplan check's rule of 5%
failed. The cut may lie anywhere within a row's height, since a channel's
flops are reached from either side, and the flow now sets it where the
chains come out equal: on run 2's placement, bands of 2,719, 4,077 and
4,078 flops take 2, 3 and 3 chains of 1,359 or 1,360 flops. This stitch
was checked on run 2's placement by hand (script in scratch) and has not
been through a global route.

Not run or unchecked
--------------------

- Detailed routing, extraction, GDS and sign-off of the new floorplan. Every
  sign-off figure in the README and in ``signoff/pending`` is still R12's
  or R13's, on the first floorplan.
- Setup repair after the tree and after the global route. In a trial on run
  1's tree database, ``repair_timing -setup`` took about 5 s a move (70
  moves in about 6 minutes at 4 threads), against 0.2 s at placement. A
  second trial timed the ports against a virtual clock at the mean arrival
  in place of the reference pin, to see whether the reference pin forces a
  full update at each move; it was slower still (no move in 8 minutes), so
  that is not the cause, and the cause is not found.
- The clock slew at the ingress registers (258 ps) and the 60 ps limit at
  TT were not worked on.
- The port-register window (design review DR6) was not measured on these
  runs.
