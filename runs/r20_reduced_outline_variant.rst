R20: the reduced outline as a flow variant, partition to the clock tree
======================================================================

The reduced outline (plan, section Reduced outline) is now a variant of the
flow. Both levels have a block folder of their own
(``flow/ingress_pipe_reduced``, ``flow/ingress_cluster_reduced``) whose files
source the base's and change the outline, build folders of their own
(``build/ingress_pipe_reduced``, ``build/ingress_cluster_reduced``), make
targets (``pipe-reduced``, ``top-reduced``, ``signoff-reduced``, in
``flow/reduced.mk``) and sign-off configurations with the locked limits, a
``[frozen]`` table against the base's final database of their level and
goals of their own. No file that a base stage reads changed, so no base
stamp or result changes.

This run built the reduced partition from the base's synthesized netlist
through floorplan, global placement, placement and the clock tree stage, and
the base partition through the same stages for comparison. No final
database of the base exists on this machine, so the tree stage read the
chain order from the base's global placement instead, and nothing after the
tree stage ran, nor the ``[frozen]`` check. The top was not run.

All runs: partition only, 2 threads, from an empty build folder, with the
flow of commit 8f8cb28 (the tree stages and the scan-order trials with
that of 853e1dd). Setup at SS and hold at FF in ps, on ideal clocks before
the tree and propagated after it, from the flow's stage reports.

The reduced partition
---------------------

- Die 143.208 x 308.61 um (1,143 rows), 50 rows under the base. The top
  loses the same 50 rows (13.5 um, against 4% of 335.07 um = 13.40 um) and
  keeps its margins.
- Row A and the ingress band stay. Row B stands at y = 190.08 um, 6.48 um
  lower, so the middle band is 65.0 um and the egress band 34.0 um.
- South pins keep their coordinates by construction. West pins are placed
  again at the base's coordinates after the base's floorplan script has put
  them at the reduced mid-height. North pins are spread by the base's script
  over the same x span at the lower edge.
- Scan flops are swapped and stitched by band at global placement as in the
  base. The tree stage stitches the chains again in the order read from
  the base's final database (``flow/scan_base_order.tcl``,
  ``flow/scripts/scan_keep.tcl``) and does not order them by clock arrival.

Pin comparison
--------------

``scripts/compare_pins.py`` on DEFs written from the two floorplan
databases failed at first on one pin::

   FAIL: west pin core_clk moved by (0.000, 0.048) um
   pin comparison: FAIL, 1 problem in 1311 base pins

The base's script had already placed the west pins at the reduced
mid-height, and the pin placer keeps every track that a pin has taken in a
session. Placed again at 160.8 um, ``core_clk`` found the track at 160.812 um
taken by a scan pin of the first placement and took the next one. Removing
the pins' shapes did not help on its own. The reduced floorplan now removes
them and clears the placer's record (``ppl::clear``) before it places them,
and the comparison passes::

   pin comparison: PASS, 1311 pins, none moved outside the north edge, north order kept

593 west and south pins are the same, 716 north pins are spread again, and
the two supply pins keep their columns.

Results
-------

=====================================  ===================  ===================
partition                              base                 reduced
=====================================  ===================  ===================
die (um)                               143.208 x 322.11     143.208 x 308.61
core area (um2)                        45,627.4             43,708.6
floorplan, global placement (min:s)    1:47, 6:19           1:10, 5:44
instances at global placement          64,050               63,825
scan bands (flops), chains             2,719, 4,077, 4,078  2,719, 5,437, 2,718
                                       (2, 3, 3)            (2, 4, 2)
placed: setup WNS, TNS, failing        -30.3, -690.8, 39    -19.8, -547.3, 46
placed: hold at FF                     0.1                  0.1
placed: cells, buffers, taps           55,244, 9,241,       55,112, 9,108,
                                       8,014                7,789
placed: cell area (um2)                8,859.9              8,849.8
placed: utilization (report_cells)     47.6%                49.7%
placed: SLVT share                     12.6%                12.8%
placed: slew misses (worst)            6 (-0.6)             11 (-19.1)
route estimate: overflow, wire (um)    0, 848,131           0, 848,427
=====================================  ===================  ===================

The reduced partition places as well as the base at this stage, and its
utilization is 2.1 points higher for the 4.2% smaller core. In R16 (run 2)
the tree and its repairs took the base to 9,913.2 um2 of cells at global
route. The same cells, macros and taps would use 52.1% of the reduced core,
under 55% (an estimate, from a netlist of 10 cells more).

The floorplan check (``OUTLINE=reduced``, ``SCAN_REQUIRED=1``) on the
reduced global placement::

   PASS utilization   49.0% of the 142.13 x 307.53 um core, at most 55% (reduced outline)
   FAIL keep-out      580 cells inside a halo
   FAIL pins          373 misplaced: in_data[0] at x = 0.64 um is not on the column of slice 0 (18.14 to 71.58 um); ...
   PASS orientation   5 facing pairs, bank 0 FN and bank 1 N, channels 20.00 um; rows A and B in columns, link pair between them
   PASS channels      1 plain channels, the widest 0.02 um (at most 12)
   PASS layers        signals on M2-M5 (0 wire segments checked)
   PASS scan          8 on core_clk with 0 partition chains, 1359 to 1360 flops; no chain crosses a macro row

The base's global placement fails the same two rules (493 cells inside a
halo, 372 data pins off their slices' columns), since global placement is
not legalized and the data pins are spread from the core's edge to the
centre. The reduced outline adds one pin: ``core_clk is 6.51 um from
mid-height``, because it keeps the base's coordinates while the check asks
for the middle of the reduced die. The requirement that west pins keep
their coordinates and this rule cannot both hold on the reduced outline,
and the same will happen at the top, whose ring and pass-through pins stay
up to 301.6 um, above 90% of the reduced edge (289.4 um). The check was not
changed here.

After this run the check was changed in two ways. A data bit's column now
reaches from its die edge to the line between the two columns, so the pins
over the side strip beside a slice's outer bank belong to it. In the reduced
outline ``core_clk`` is held at the base's mid-height (the reduced setup's
``west_pin_middle`` and ``base_pin_middle``), and the 90% rule applies to the
base only. With those rules every check passes on the reduced partition's
placed database (``3_place.odb``, 49.7% of the core), and each of the eight
partition fault cases of ``tests/cases/floorplan_faults.tcl`` still fails the
base's check.

Scan order
----------

The order was read from the base's global placement
(``PIPE_BASE_ORDER=3_1_gplace``), which stands in for its final database: it
has the same flops in its band order. The reduced global placement shares 14
of its 10,875 chain positions, so every chain must be stitched again.

- On the reduced global placement the stitch took 1.3 s, and the chains
  traced afterwards are the base's line for line. A delay cell put into a
  link is passed over when the chain is traced.
- On the reduced placed database, whose scan ports have port buffers (618
  input and 645 output buffers in the block), the stitch removed 7 stale
  link buffers and every scan port kept its buffer. The chains again traced
  as the base's.
- An order naming a flop that the design lacks, one that leaves a scan
  flop off every chain, and a line with four fields each stopped the stitch
  before it changed anything.

The tree stage
--------------

The reduced tree stage ran in the flow (``make
build/ingress_pipe_reduced/4_cts.odb PIPE_BASE_ORDER=3_1_gplace``)::

   Scan: 8 chains of 1359, 1360, 1359, 1359, 1359, 1359, 1359, 1360 elements stitched in the order given, 7 cells left without a load removed
   [INFO RSZ-0032] Inserted 5932 hold buffers.

Traced again on the stage's database, through its 5,932 delay cells, the
chains are still the order that was read, line for line. The base's tree
stage orders its chains again by clock arrival instead::

   Scan order after: 27005 um between linked flops, 3722 links with a capturing clock under 0 ps ahead of the launching one, 22616 ps in all

=====================================  ===================  ===================
after the tree stage (2 threads)       base                 reduced
=====================================  ===================  ===================
scan order                             by band, then by     base's by band,
                                       clock arrival        not again
run time (min:s)                       14:28                12:48
setup at SS: WNS, TNS, failing         -193.9, -280,800,    -190.9, -353,414,
                                       3,691                3,833
hold at FF                             6.7                  0.7
hold cells (HB*)                       5,754                5,932
setup skew (report_clock_skew)         304.8                288.9
slew, capacitance, fanout misses       254                  265
cells, cell area (um2)                 62,945, 9,905.1      63,034, 9,922.0
utilization (report_cells)             49.9%                52.1%
SLVT share                             11.1%                11.2%
=====================================  ===================  ===================

The reduced partition is at 52.1% after the tree and hold repair, under the
55% allowed. It took 178 more hold cells and 72,600 ps more setup TNS than
the base here, partly because its chains kept the base's band order without
the ordering by clock arrival. In the real flow the order read is the
base's final one, ordered for the base's tree, so these two rows are not
yet the comparison that counts.

Sign-off
--------

``signoff validate`` accepts both reduced configurations, and ``--only
lock`` passes on both (the locked ``ingress_pipe.limits.toml`` and
``ingress_cluster.limits.toml``). The early run on the reduced global
placement ends ``SIGNOFF PARTIAL`` with lock, placement (taps),
exceptions, constrained and sdc passed. ``--only frozen`` fails, as it
must without the base's final database::

   error run: frozen.start: there is no file build/ingress_pipe/6_final.odb

Not run
-------

- The tree stage with the base's final order, and every stage after the
  tree of either partition.
- The ``[frozen]`` check of either level, which needs the base's final
  databases. Whether it takes the tree stage's cloned clock gates and the
  split tie cells as allowed differences is not known until it runs.
- The reduced top: its floorplan scripts (the partitions at 308.61 um, west
  and east pins back at the base's coordinates) have not run at all.
- ``make handoff REVISION=reduced`` and ``make signoff-reduced``, whose
  changes to ``scripts/signoff.sh`` were checked with ``bash -n`` only.
