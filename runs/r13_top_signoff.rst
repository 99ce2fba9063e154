R13: the top's sign-off checks, a gate-level reset fault, and views from the global route
=========================================================================================

This pass ran every check of the top's ``signoff run`` on the databases of
run record R12 (both levels of commit 201cd56's flow, unchanged), found the
cause of the top's gate-level failure, and measured how close the
partition's views from each stage come to the routed partition. The
layout did not change.

Sign-off of the top
-------------------

A whole run (``signoff run signoff/ingress_cluster.toml -j 8 --record``)
started at 00:16, beside the top's scan-shift simulation (2.6 GB) and
smaller trial sessions. After 42 minutes, with 20 checks ended and three
not applicable, the kernel stopped it:

::

   Out of memory: Killed process 6956 (python3) total-vm:46063948kB, anon-rss:42033480kB

The command runs its checks in one process. That process held 22 GB at
the 36th minute, while the DRC windows were being run, and 42 GB when it
was stopped, as the LVS trace began. A run of ``lvs`` alone rose from 18
to 35.0 GB within three minutes (sampled every 2 s), so a whole run of
the top does not fit in the machine's 47 GB. The checks were therefore
run in groups with ``--only``, each with its own ``--out``, and never
beside another large group. A script stopped the smaller groups and trial
builds whenever free memory fell under 4 GB.

The groups, with the run each result comes from:

.. list-table::
   :header-rows: 1

   * - run
     - checks and results
   * - whole run (stopped at 42 minutes)
     - pass: lock, size, structure, design, crossings, placement, equiv,
       grid, bench, rtl, macros, coverage, parasitics, corners, power,
       mutants; open: slack, electrical, ir; open then, passing later:
       gatesim; not applicable: frozen, rebuilt, antenna
   * - ``--only lvs`` (29 minutes, peak 35.0 GB)
     - open: 836 shorts, VDD to VSS among them
   * - ``--only routing`` (29 minutes)
     - open: 7,715 markers, 2,288 of them shorts between 1,631 net pairs;
       no open net
   * - ``--only clocks,sdc,constrained,exceptions,levels,goals,faults``
     - pass: sdc, constrained, exceptions; open: clocks; ``goals`` needs
       the bench's figures in the same run, and ``levels`` the partition's
       report, which its own run was rewriting, so both were run again
       below; not applicable: faults. A first attempt was stopped by the
       memory script when the LVS run peaked.
   * - ``--only bench,gatesim,goals``, after the assertion change
     - pass: bench (12 of 12), goals (4 of 4); gatesim passes 16 of 16
       runs and fails only on its pending row, under which nothing fails
       any more, so the row was removed
   * - ``--only levels``, after the partition's run of this pass
     - open: the partition's run is ``SIGNOFF OPEN``
   * - ``--only drc -j 6``
     - open: 1,506 markers in 17 rules in the 728 of 3,638 windows the deck ran on (2 h 34 min); 944 in the strip and 232 within 20 um of the south edge, mostly M4 bends and spacing and V4 to V6 spacing where the router left misses. R09 had 1,204

``record`` was not run: it compares one run's figures with
``runs/signoff.csv``, and the top has no single run. ``--record`` wrote
nothing for the top in this pass.

The figures that changed since R12's pending rows:

- ``routing``: 7,715 markers from the router's single iteration, 6,362
  of them at y = 120 to 220 um, the strip between the partition rows and
  its edges. R09's route of the same kind had 7,141.
- ``lvs``: 836 shorts (R09: 855), VDD to VSS among them.
- ``ir``: static drop 8.6% on VDD (546 terminals over 1.5%, the worst
  60.1 mV at 813.5, 135.8 um) and 40.2% on VSS (2,414 terminals over, most
  within 50 um of the south edge, the worst 281.5 mV at 612.7, 7.6 um).
  R09 read 6.3% and 16.3%. The VDD-to-VSS short is in the grid; the cause
  of the south edge's VSS drop was not read.
- ``clocks``: port registers of ``core_clk`` up to 55.4 ps from the mean
  at SS (33 of 146 over 47.6 ps, the worst ``u_ring.data_in[56]_reg``) and
  50.0 ps at FF; clock-pin slew up to 239.3 ps at TT at eight pass-through
  registers. R09 read 237.3 ps of port skew.
- ``slack``, ``electrical``, ``power``, ``mutants`` and ``coverage`` repeat
  R12's figures.

The partition's full run was repeated on the changed RTL
(``signoff run signoff/ingress_pipe.toml -j 4 --record``, 80 minutes):

::

   SIGNOFF OPEN ingress_pipe (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal R12's, ``runs/signoff.csv`` is unchanged, and ``rtl``
passes: R12's final netlist matches the changed RTL.

Sign-off's ``--only`` runs are no sign-off, so the top has no single
verdict line. The pending row ``top_signoff_run`` says so, with a reason
that starts with ``tool:``.

Gate-level failure from a random start
--------------------------------------

R12's top ``gatesim`` failed on the synthesized netlist from the third
random start, at every test, on the scheduler's assertion
``a_epoch_aligned`` in pipeline 1. The run was repeated from the sign-off
command lines with monitors on the reset path (Verilator 5.046 stopped with
an internal error when tracing was added, so no waveform was read):

- At time 0 ``core_rst_n`` is low, the top's synchronizer
  (``u_core_reset.meta_n``) and its output ``core_reset_n`` start at 1,
  and the partition's own reset flop (``reset_n`` in ``ingress_pipe``)
  starts at 0 in partitions 1, 4 and 5.
- At the first edge (0.476 ns) partition 1 sees a reset, its scheduler
  loads ``phase_q`` = 19 and marks the reset as seen, and its reset flop
  takes ``core_reset_n`` = 1. The arbiter is not reset, and its
  ``arb_epoch`` register loads 1 from a random ``phase``.
- At the second edge (1.428 ns) the assertion is armed with ``arb_epoch``
  high and ``phase_q`` at 19, and fails. The log's ``[1000]`` is the time
  in whole nanoseconds.

The same three start values predicted the result in all 90 runs of seeds
1 to 30 (40 ns each): the synthesized netlist fails from seeds 3, 17, 19,
23, 24 and 25, the final netlist from 5, 7, 16, 18, 23, 24 and 30, and the
RTL top under ``--x-initial unique`` from 2, 7, 8, 26 and 29. The final
netlist passed sign-off's third start only because its ``core_reset_n``
happened to start at 0.

The fault is in the assertion's arming rule of R11, not in the design: one
cycle of reset inside the partition can be its reset flop's start value,
while the top's arbiter has not been reset. Once ``core_reset_n`` is low,
the arbiter is reset one cycle before the partitions, as designed, and the
interface (section Resets) promises quiet outputs only from the fourth
cycle after ``core_rst_n`` falls. The scheduler's flag now waits for two
reset cycles in a row, which the top's reset flop must have driven. The
change is in assertion code only, which synthesis drops. With it the
synthesized netlist passed seeds 1 to 30 (40 ns), all eight tests at seed
3, and the reset test at seeds 17, 19, 23, 24 and 25.

On R12's top with the changed RTL, sign-off's ``gatesim`` passes all 16
runs: every test from three random starts and from all ones, on the
synthesized and the final netlist.

The same arming rule stands in ``pipe_free_list``, ``pipe_buffer``,
``pipe_egress``, ``cluster_arbiter`` and ``arbiter_fill``. Their
assertions read state of their own level only and did not fire in the 120
runs above, but they were not audited one by one.

A fresh synthesis of the partition with the changed RTL gives a different
mapping (51,569 cells against 51,725, the same 10,874 flops), since ABC's
result follows the netlist's order. The databases of R12 were not rebuilt
for it; the partition's ``rtl`` check compares R12's final netlist with
the changed RTL (below).

Partition views from the global route
-------------------------------------

The top's tree is balanced to the partition's mean register clock arrival
that its early views give. R12 wrote them from the clock tree stage, with
placement parasitics, and they fell 244 ps short of the routed partition.
Views written from R12's global-route database with the global route's
parasitics (``estimate_parasitics -global_routing``) come within 21 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - clock tree stage, placement parasitics
     - global route, global-route parasitics
     - routed and extracted
   * - SS
     - 407.6 ps
     - 672.7 ps
     - 651.9 ps
   * - FF
     - 256.5 ps
     - 477.4 ps
     - 460.2 ps

Placement parasitics miss the routed partition because its routes detour
through the congested bands. On the worst setup path of R12, the net
``net4739`` runs 162 um on M2 to M5 against a Steiner estimate of about
68 um, and carries 33.0 fF of wire against 11.8 fF estimated. The same
holds for the clock nets. ``PIPE_EARLY`` is now ``5_1_grt``, and views
from that stage take the global route's parasitics. The top then starts
about ten minutes later.

The top was taken from synthesis to global route against the new early
views, at 8 threads in a separate build folder on R12's partition, and
its global-route database was timed against the routed partition's final
views, with the global route's parasitics, beside R12's top timed the same
way:

.. list-table::
   :header-rows: 1

   * - core_clk, global route, final views (ps)
     - R12's top (tree balanced to 407.6 ps)
     - trial (tree balanced to 672.7 ps)
   * - setup at SS: worst, total, failing endpoints
     - -588.1, -656,956, 3,914
     - -588.3, -129,091, 1,795
   * - hold at SS: worst, total, failing endpoints
     - -1,132.3, -734,259, 4,149
     - -1,549.3, -135,531, 845
   * - setup at FF: worst, failing endpoints
     - -294.3, 393
     - -48.4, 11
   * - hold at FF: worst, total, failing endpoints
     - -842.9, -827,207, 4,823
     - -1,065.4, -212,308, 2,987

The totals fall by a factor of four to five, since the top's registers and
the partitions' now share one clock arrival. The worst setup paths are
input and output ports timed through the partition's views (``in_ready``
in R12's top, ``in_data`` into the partition in the trial), which a tree
cannot move. The worst hold grows by 417 ps at SS: the deeper tree clocks
the west input registers later still against their pins, which is design
review R16 and needs the clock change it names. The trial was not routed;
the top of this commit's records is still R12's.

The project's own checks
------------------------

Run on R12's databases in this pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top
     - ``SCAN_SHIFT PASS``: 18 chains of 577 to 4,226 flops (68,699 in
       all), 4,482 shift cycles, 11,977 bits compared (5,604 s)

The other own checks of R12 (four-state simulation, flat timing, SLVT,
floorplan, SRAM hold buffers, the partition's scan shift) read the same
databases and were not run again.

Open
----

- The top has no single ``signoff run`` verdict (``tool:`` row), and
  ``record`` has not run on it.
- Every layout and timing miss of R12 stands: the top's single router
  iteration, the partition's south band, no timing repair on either
  routed database, and design review R16, which the trial above makes
  worse.
- The trial top was not routed; the next build of both levels takes the
  early views from the partition's global route.
- The VSS drop along the top's south edge has not been diagnosed.
- The assertion arming in five other modules has not been audited.
