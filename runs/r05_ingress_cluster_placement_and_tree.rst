R05: top placement fixes, scan chains and clock trees
=====================================================

``make top-cts`` with the partition's views taken from its clock tree stage
(``PIPE_VIEWS=4_cts``, R04), so that the top could start before the
partition was routed. The views' clock latency is an estimate on placement
parasitics.

Placement
---------

R03 had three faults, and each has its fix in the top's floorplan script or
RTL:

- The synchronized reset reached the six ``rst_n`` pins through one
  unbuffered wire (4.9 ns slew). The reset flop and its synchronizer now sit
  at the strip's centre, and a scripted branch from the flop feeds one
  driver per column in front of the ``rst_n`` pins.
- The ``cluster_id`` compare alone took about 940 ps, over the 909 ps bound
  on the strap. The strap is now registered beside the ring's decoder
  (``cluster_q``, one flop per bit, no reset). The bench and the mutant
  figures are unchanged.
- The pass-through stages were a third of the way in from each end. The
  second stage now sits at the east pins and the first 100 um in from the
  west end. A placement region had only ever held the registers, because
  the placer keeps other gates out of it, so each register's own gates are
  now pulled into its region by connection.

Every partition pin of the ``cfg_*``, ``arb_*`` and ``in_*`` crossings also
gets its own BUFx4 on the strip's edge, since one weak driver per bus over
the partitions had cost -603 ps in an interim run. The flow's own checks now
pass at the top (``TOP_CHECKS=stop``): the asynchronous resets and the
strap get a zero input delay on their clock, and the forwarded clock ports
a zero output delay, which only gives the check a clocked start.

::

   Corner ss, ideal clocks, slack in ps
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk          -72.2     -305.0          8       25.9          0
   pt_clk            -50.9      -91.2          2       41.6          0

The two ``pt_clk`` misses are the long west-to-east hops of the two
pass-through scan chains, timed at the functional period.

Scan chains
-----------

Sixteen ``core_clk`` chains hold 143 to 146 top flops each and one partition
chain in each column, with a DLLx1 lockup latch before and after each
partition chain (96 latches). The two ``pt_clk`` chains hold 577 flops each.
No chain ends on a synchronizer's first stage. ``reports/scan_chains.txt``
lists every chain in order.

Clock trees
-----------

The partition H-tree is built by script (``flow/ingress_cluster/tree.tcl``):
a trunk of four BUFx12 stages from the west pin to the root over the middle
column, and three branches of four 88 um stages. Before the repairs, the six
partition clock pins were within 3.8 ps of each other at SS:

::

   Partition clock: pipeline\[0\].u_pipe/core_clk at 783.9 ps
   Partition clock: pipeline\[2\].u_pipe/core_clk at 787.3 ps
   Partition clock: pipeline\[3\].u_pipe/core_clk at 783.5 ps

The script then read the top registers' mean arrival as 1,206.5 ps, the
same figure to 0.1 ps as the partitions' pin arrival plus their own tree
(422.6 ps at SS from the views), and inserted no delay chain. We have not
explained that equality, and after repair the report below times the top's
outputs against an arbiter register at 910 ps, so the balance between the
top's registers and the partitions is not shown by this run. Flat timing on
the routed levels measures it. ``core_clk_out`` and ``pt_clk_out`` were
tapped within 20 ps of their registers' mean.

::

   Corner ss, propagated clocks, slack in ps
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk         -313.1  -225965.8       2302     -932.3       2051
   core_clk_out     -241.1    -8535.7         65       43.9          0
   pt_clk           -111.4    -6833.6        445     -517.9        576
   pt_clk_out       -120.5   -15411.4        254      -47.7        188

   Corner ff, propagated clocks, slack in ps
   core_clk          -16.1      -52.6          6     -630.8       4014
   pt_clk            139.7        0.0          0     -401.1        606

Diagnosis
---------

The clocks now arrive about 1.2 ns after the pin at SS and 0.66 ns at FF,
and the interfaces that the plan times at the pins cannot live with that:

- The west inputs (``ring_in_*``, ``pt_in_*``) are timed at the pins with a
  minimum delay of 0, so their first registers see the whole insertion delay
  as hold: -631 ps at FF on ``u_ring.data_in[22]_reg``. Hold repair put in
  8,563 buffers before its limit and did not close one of them.
- The south and north outputs count from the mean register arrival, and the
  partitions' outputs leave 820 ps after their clock pin: -313 ps at SS on
  ``out_data``.

The fix belongs to the clock structure, not to repair: the first west stages
need a clock that leaves the pin early and travels east with the data
(source-synchronous on ``pt_clk``, and on the ring up to the strip's
decoder), and the H-tree's 784 ps at SS is about twice what eight stages of
88 um should cost. Both are the next run's work.

The picture (``r05_ingress_cluster_cts.png``) shows the placement density
after the tree: the strip, the margins and the channel between the second
and third columns hold the top's cells.

Routing
-------

Global routing finished without overflow (``5_1_grt``), and early sign-off
passes on that database (lock, placement, exceptions, constrained and sdc,
after the scan ports got their budgets in the configuration). Detailed
routing was started and stopped: its first pass had reached 10% after
15 minutes with 730 violations, which put the whole pass at about
150 minutes, beyond this run's time. The top therefore has no routed
database, GDS, full sign-off run or flat timing yet.

::

   Corner ss, propagated clocks, slack in ps (global route)
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk         -344.2  -358686.5       3486    -1254.4        951
   pt_clk           -249.7   -72609.4        575     -835.7        601

Flat timing on the clock tree stage
-----------------------------------

``scripts/flat_timing.sh ss`` on both levels' clock tree netlists, with
SPEF written from the placement estimates (``flat_timing.sh estimates
4_cts``), took 757 s. It is an estimate: 95 drivers were only partly
annotated, among them the H-tree's nets (see below).

::

   clock           setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   core_clk           -446.7    -306917.1     4575     -932.3     -82546.2      567
   core_clk_out         81.5          0.0        0      146.7          0.0        0
   pt_clk              -54.8      -6703.1      444     -517.9    -219032.0      576
   pt_clk_out          166.1          0.0        0        7.6          0.0        0

   PORT-REGISTER SKEW ON core_clk (ps), window 47.6 either side of the mean
   all                        11551     611.3     681.3     745.0     133.7
   Mean arrival over 67653 registers 694.2 ps. Port registers reach 82.9 ps from it, against 47.6: BEYOND THE WINDOW

- The port registers of the six partitions spread over 133.7 ps, and the
  farthest is 82.9 ps from the mean, against the window of 47.6 ps (design
  review DR6). The spread is the same in every partition, so it comes from
  the partition's own tree (its clock gates and gated branches), not from
  the H-tree.
- The worst setup paths across a partition boundary are the scan hops from
  the lockup latches into the partitions (-446.7 ps, timed at the
  functional period) and ``arb_epoch`` into the partitions' schedulers
  (-374.4 ps). The worst hold paths across a boundary are the partitions'
  ``arb_demand`` into the top's ``last_demand`` registers (-209.4 ps).
- ``ring_out_*`` and ``pt_out_*`` meet setup and hold against their
  forwarded clocks at SS (design review DR8). FF was not run.

The H-tree's buffers and nets had the same names, so a SPEF of the top reads
nodes such as ``partition_clock_column2:2`` as pins that do not exist
(``Warning 1652`` in sta). The scripts now give the nets an ``_out`` suffix.

Not run here: the clock routing rule on M6 and M7 that the plan gives the
H-tree (the tree's nets keep the tree builder's default rule), and timing at
the top against the routed partition's views.
