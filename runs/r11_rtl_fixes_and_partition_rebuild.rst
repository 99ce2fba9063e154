R11: RTL changes after the first sign-off, and the partition again to global route
================================================================================

This pass started on a new machine with an empty build folder: none of the
databases of R07 to R10 was left, and the sign-off runs of R09 cannot be
repeated without rebuilding both levels. It made the RTL changes that R09
called for and the synthesis change of R10, tried R10's floorplan, and took the
partition from synthesis to global route at 8 threads, twice (two
placement settings) and a third time with the floorplan of R07 as a
control. No run went past global route, so no figure of R09 is replaced:
the README's sign-off figures remain those of R09, on commit b087183.

RTL changes
-----------

Each change has its reason from R09's reports or from design review R17.
All three were checked on this commit's RTL with ``signoff run
signoff/ingress_cluster.toml``: ``--only design,bench`` (12 of 12 runs
pass) and ``--only coverage,mutants`` (99.07% of lines and 97.03% of
branches; mutants 93.3% of 30 and 95.0% of 20 in control logic, with
survivors 10, 23 and 105 in the report's notes).

1. **Assertions armed after a reset** (``gatesim`` at both levels, R09).
   Every assertion was disabled only by the synchronized reset, whose
   flops start at random in gate-level simulation, so assertions sampled
   state that the reset had not cleared. Each module with assertions now
   holds a flag ``reset_seen``, cleared by its declaration and set while
   the reset is active, and each assertion is disabled until it is set.
   Only assertions read the flag, so synthesis removes it: no
   ``reset_seen`` cell is in the partition's netlist. ``gatesim`` has not
   been run on it, since it needs a final netlist.
2. **Read data registered on 16 bits** (``rtl`` at the partition, R09).
   No configuration register is wider than 16 bits. With all 32 bits of
   ``cfg_rdata`` registered, synthesis turned the high half into
   constants, which equal the RTL only once reset has acted. The high
   half is now a constant zero in the RTL too.
3. **Pending words on the tail's gated clock** (design review R17). The
   pending registers of each queue had a clock gate enabled by ``fill``,
   which comes late in the cycle from the link-port choice, and as a gate
   enable it lost the depth of the tree under the gate. They now share
   the tail's gated clock, which opens on each enqueue of the queue, and
   load on a fill. A new assertion, ``a_fill_in_enqueue``, states that a
   fill comes only with an enqueue of the same queue. It was seen to
   fail: with the fill enable widened to every queue in a copy of the
   RTL, the ``ring`` and ``reset`` runs (and others) failed on it, for
   example
   ``Assertion failed in ingress_cluster_tb.dut.pipeline[3].u_pipe.u_buffer.g_queue[0].a_fill_in_enqueue``.
   The cost is an enable multiplexer on each of the 2,048 pending flops
   of a partition.

Synthesis
---------

The small register arrays are mapped to flops by element before the
generic synthesis (``memory_collect`` and ``memory_map``, from R10), so
that ``count`` and ``occupancy`` flops carry their RTL names (``rtl`` at
the partition, R09). The partition synthesized to 51,715 cells (47,580 in
R01's flow; 47,759 with the array mapping alone in R10): the difference
is mostly the pending flops' multiplexers and their buffering. One Yosys
warning is new, an undriven read of ``u_egress.fifo_side`` at index 3 of
a 3-entry array; the RTL's read pointer wraps at 2 and never reads it.

Flow changes
------------

- The partition's floorplan of R10's trial 3 (a 30 um link channel and
  partial placement blockages of 25% and 70% at a density of 0.60) was
  tried in runs A and B and then left out again, after run C (below).
  The floorplan check passes on the placements of both A (utilization
  50.5%) and C (50.7%); the SLVT share of A's placement is 16.6%.
- The top is implemented up to its detailed route against early views of
  the partition, written from the partition's global route into
  ``abstract_early``, so that both levels can route side by side; its
  ECO and final stages, the GDS and sign-off read the views of the routed
  partition. Make stops the top's ECO stage if the partition's LEF
  differs between the two sets. The guide for this kit notes the cost: a
  top balanced to a block's early clock latency missed hold by 27 ps on
  the final views. Not run yet.
- The top's M6-M7 power vias: the grid uses the kit's wide power via, a
  bar of 0.288 by 0.032 um, which at a cut pitch of 0.078 um in both
  directions overlapped into V6 width and spacing markers (R09). The
  pitch is now 0.34 um by 0.08 um. Not run yet.

Runs
----

Each run: partition, 8 threads, synthesis of this commit's RTL, stages
floorplan to global route. Setup and hold in ps from the flow's reports;
overflow from the global router's final congestion report.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - setup at SS, placed / tree / global route
     - hold at FF, tree / global route
     - overflow (M2 / M3 / M4 / M5)
   * - A
     - R10 trial 3: link channel 30 um, blockages 25 / 70%, density 0.60
     - -198.5 / -276.9 / -807.0
     - +3.6 / -134.5
     - 1,551 (893 / 47 / 526 / 85)
   * - B
     - as A, blockages 25 / 50%, density 0.55
     - -151.5 / -245.6 / -795.4
     - +7.2 / -173.8
     - 3,434 (2,157 / 69 / 1,102 / 106)
   * - C
     - R07: link channel 18 um, no blockages, density 0.40
     - -165.7 / -287.1 / -747.3
     - +5.5 / -173.0
     - 410 (48 / 31 / 209 / 122)

The global router's words for run A:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              908352        327939           36.10%             3 /  0 / 893
   M3             1219483        505600           41.46%             1 /  9 / 47
   M4              901213        241668           26.82%             3 /  1 / 526
   M5              860487        126359           14.68%             1 /  4 / 85
   Total          3889535       1201566           30.89%             8 / 14 / 1551

Diagnosis
---------

In the congestion report of run A, 1,193 of the 1,359 overflowing edge
units lie between x = 238 and 272 um, and 166 between 204 and 238 um:
over slice 2's bank 1 (236.7 to 253.4 um) and the abutting back of slice
3's bank 0 (253.4 to 270.1 um), in the bands south (648) and north (363)
of the macro row and over the macros themselves (348, some at edges of
zero capacity). This is the place where trial 3 of R10 had most of its
181 edges, grown eightfold with this RTL. Run B, with softer placement,
doubles the same hot spot. Run C, the control, puts R07's floorplan under this RTL: it overflows at
410 edges (550 in R07 with the old RTL), less than a third of run A's,
with a better setup figure at global route (-747.3 ps against -807.0)
and hold at FF within 2 ps of run A's. R10's trials had ranked trial 3
above R07's floorplan on the old RTL; with this RTL the order is
reversed, so the flow goes back to R07's floorplan (link channel 18 um,
no blockages, density 0.40), whose placement also passes the floorplan
check (utilization 50.7%). Run C's database is the one kept for the next
stage. R10's changes stay in the patch beside that record.

The setup figure at global route is set by the
SECDED check of the read data (``u_buffer.s2_bank_q`` to
``read_syndrome[4]``, -807.0 ps), no longer by the ``pending_gate``
enables. The cause of the hot spot was not found in this pass: the
placement picture and the nets that cross there were not read.

Open
----

- No floorplan routes globally without overflow with this RTL: 410 edges
  remain with R07's floorplan, most of them on M4 and M5. Detailed
  routing was not started.
- Nothing of this commit has reached a final database, so the
  ``gatesim``, ``rtl`` and ``drc`` changes above are unmeasured, and
  every sign-off figure in the README is still that of R09.
- The hot spot of runs A and B over slice 2's bank 1 and slice 3's bank 0
  is not explained, and run C's 410 edges were not located in full.
