R14: the top's whole sign-off run, its supply rails, and a timing ECO on the routed partition
==============================================================================================

This pass ran ``signoff run`` on the whole top for the first time, found
the cause of the top's supply drop and fixed it in the flow, and tried a
timing ECO on the routed partition in a scratch build. The databases
judged are R12's, built from the flow of commit 201cd56, and the layout in
``build/`` did not change.

The top's whole run
-------------------

R13 ran the top's checks in groups, since a whole run was stopped by the
kernel at 42.0 GB. This pass added a 40 GB swap file under ``/var/cache``
and ran the whole configuration beside the partition's ECO session (up to
4 GB) and short bench simulations
(``signoff run signoff/ingress_cluster.toml -j 8 --record``, from 05:05 to
07:32, 8,823 s). The command's process peaked at 41.2 GB resident and free
memory fell to 2.6 GB (sampled every 2 s). Whether the swap file was
touched was not logged, and it held nothing when the run ended. The run
ended with a verdict line:

::

   SIGNOFF OPEN ingress_cluster (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every open check is covered by its row in ``signoff/pending``, and every
figure equals the figure of R13's group runs: ``slack`` -559.4 ps setup at
the registers and -616.3 ps at the outputs, -886.5 ps hold at SS and
-631.3 ps at FF; ``routing`` 7,715 markers; ``lvs`` 836 shorts; ``drc``
1,506 markers in 17 rules in the same 728 of 3,638 windows; ``ir`` 8.6%
and 40.2%; ``clocks`` 55.4 ps and 50.0 ps of port skew. ``gatesim`` passes
16 of 16 runs and ``mutants`` both items. ``--record`` wrote the top's 17
figures to ``runs/signoff.csv``, in place of the partial figures of R12's
stopped run. Each check's status line is in ``runs/r14_top_signoff.txt``.

The pending row ``top_signoff_run`` (a reason starting with ``tool:``) is
removed: the command serves the whole top on this machine once it has the
swap file, and the README says so under the tools it needs.
The top's supply drop
---------------------

R13 read 40.2% of static drop on VSS and 8.6% on VDD at the top, and left
the cause unread. The ``ir`` check of this run gives the same figures. Its
voltage file names the worst terminals:

::

   VSS  hold28734  M1  612.7110  7.5600  281.5 mV
   VDD  wire9333   M1  813.5100  135.8100  60.1 mV

Every terminal over the limit is a cell's rail pin on M1, and they lie in
four rows, one beside each edge of a partition row that faces the margins
or the strip: 1,980 VSS terminals at y = 0 to 20 um and 428 at y = 200 to
220 um, 540 VDD terminals at y = 120 to 140 um. The grid around them
(``6_final.odb``, x = 600 to 612 um) shows the cause:

::

   VSS M2 rail        0.540  7.551  1064.070  7.569
   VSS M5 strap     601.380  0.517   601.500  7.544
   VDD M5 strap     601.572  0.787   601.692  7.313

The partitions' grid keep-out of 1.0 um starts at y = 7.64 um, and
``pdngen`` ends the M5 straps 0.096 um short of it, at 7.544 um, just
below the last rail (7.551 to 7.569 um). That rail gets no via stack
where the straps cross it, only in the channels between the partitions,
so each of the four rails runs 1,064 um on 18 nm of M1 and M2 with up
to 162 um between vias.

The fix gives the grid its own keep-out around the partitions,
``partition_grid_halo`` = 0.9 um, and leaves the cells' keep-out at 1.0
um. The floorplan stage now also fails where a follow-pin rail has more
than ``rail_via_gap`` (16.2 um, three strap pitches) between its vias or
from an end to its first via, since ``check_power_grid`` passes a rail
that a single via joins to the grid. ``runs/r14_rail_vias.tcl`` rebuilds
the top's grid on R12's floorplan database at a given keep-out and runs
that check:

.. list-table::
   :header-rows: 1

   * - grid keep-out
     - rails on M2 (VDD and VSS)
     - rails over 16.2 um between vias
   * - 1.0 um (R12)
     - 304
     - 4: VDD at y = 135.81 and 332.37 um (162.0 um), VSS at 7.56 and 204.12 um (113.4 um)
   * - 0.9 um
     - 304
     - 0

On the partition's floorplan the check passes (2,372 rails). The drop
itself is judged by ``ir`` on the next top built with this grid; this run
did not rebuild the top.

Surviving mutants
-----------------

The partition's run of R13 left four survivors (26 of 30 caught) and the
top's run above four (10, 23, 24 and 105). The bench gained checks from
the interface's sections PFC and Pipeline registers:

- ``pfc_every_queue`` pauses every queue of every pipeline twice (8 cells
  at a pause refresh of 64, then 12 at 1024). The thresholds read back as
  written, an XON leaves only when its queue holds ``XON_THRESHOLD`` cells
  or fewer, and in the second round every queue sends its XOFF within 40
  cycles of reaching ``XOFF_THRESHOLD``.
- ``buffer`` fills five queues per pipeline to 96 to 100 cells behind a
  stopped write port, in two rounds that reach every queue number in some
  pipeline, and reads their ``QUEUE_COUNT`` and ``BUFFER_FREE``.
- The window check lets held-over cells wait through windows in which
  their pipeline owns no slot, as the interface allows (section Epochs,
  demand and grants). Without that the new buffer step failed on clean
  RTL. The six unchanged runs give the same window counts as before.

Each new check was seen to fail on the mutant it catches:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - the bench's failure line
   * - partition 4, ``XON_THRESHOLD`` bit 4 stuck at 1
     - test=pfc
     - XON with 7 cells, XON_THRESHOLD is 1
   * - partition 13, ``QUEUE_COUNT`` bit 6
     - test=buffer
     - QUEUE_COUNT[7] read 34 with 98 cells
   * - partition 15, ``QUEUE_COUNT`` bit 5
     - test=buffer
     - QUEUE_COUNT[27] read 66 with 98
   * - top 24, ``xoff_pending_q[24]`` of pipeline 3 stuck at 0
     - test=pfc
     - queue 24 of pipeline 3 gets no XOFF

``signoff run ... --only design,bench,mutants`` on commit 6a64e37 then
reads 29 of 30 and 20 of 20 on the partition and 28 of 30 and 19 of 20 on
the top. The bench's eight runs take 9.7 to 12.9 s together (10.3 s
before), against the command's 40 s. The buffer step covers each queue
number in one pipeline only, so a count mutant in another pipeline's
queue is caught about one time in three; all 32 queues in every pipeline
would take seven rounds and about 5 s more.

Four survivors stay, each for a stated reason:

- Partition 19, ``pfc_port[1]`` stuck at 1 on the register's hold path.
  Every message carries the right port, so only cycles with ``pfc_valid``
  low differ, and the interface gives ``pfc_port`` no value there.
- Top 10, ``phase[3]`` inverted in the forced-cell term. It only adds
  priority-0 forced cells, which the arbitration rules never produce: with
  at most 48 cells forced, at least 52 slots remain, so every priority-0
  demand is granted and its age stays 0.
- Top 23, ``carried_q[level] != 0`` stuck at 1. It guards a decrement that
  never runs at zero, which the RTL's assertion ``a_carried_known`` states
  and no run has fired.
- Top 105, the tail-bank bit of queue 8 in pipeline 1 stuck at 0 in the
  pending-read compare. It overwrites the spill word only when that
  queue's waiting link word, its tail and the spill word all sit in bank
  1 as a cell for it arrives during a bank-1 read. The ports can't steer
  bank placement, and a probe that counted the state (not committed) saw
  it a few dozen times a run on other queues and never on this one.
  Saturated phases four times longer did not reach it either.

A timing ECO on the routed partition
------------------------------------

R12's partition was routed and extracted with no timing repair after
placement, and its routed nets run two to three times their placement
estimate. The worst setup path at SS shows what that costs: undersized
drivers on long routed nets.

::

   Fanout   Cap     Slew    Delay   Time    Description
       6   36.0415  0.1899  0.3955  1.3753 v place4740/Y (BUFx2_ASAP7_75t_L)
       3   29.1358  0.1861  0.2313  1.6066 v _54999_/Y (AND2x2_ASAP7_75t_R)
      16   44.8677  0.2227  0.2445  1.9182 v place4531/Y (BUFx2_ASAP7_75t_L)
                    0.1020  0.0110  2.2539 ^ u_buffer.u_data_bank0_slice3.u_macro/wd_in[95]
                                   -0.8215   slack (VIOLATED)

The ECO stage (``flow/ingress_pipe/eco.tcl`` with ``flow/lib/eco.tcl``)
now repairs on the routed wires. A session of its own
(``flow/extract.tcl``) extracts ``5_route.odb``, because extraction drops
the router's patch wires from the database in memory. The ECO session
reads that SPEF over placement estimates, which then serve each net that a
repair changes. Read alone, the SPEF left the resizer on wire-load models
(``EST-0027``), and its buffering failed on every net (``RSZ-0075``). The
SPEF reproduces sign-off's figures exactly (-821.5 ps setup at SS, -148.8
ps hold at FF, 2,694 slew violations). The session then opens an
incremental global route, runs ``repair_design`` and ``repair_timing
-setup``, legalizes, removes the wires of every net on an instance that
was added, resized, moved or reconnected, closes the global route and runs
the detailed router on those nets.

The trials ran in scratch builds on a copy of R12's ``5_route.odb``, at 6
and 8 threads beside the top's sign-off run:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps), total, endpoints
     - hold at FF (ps)
     - slew violations
   * - routed (R12)
     - -821.5, -1,945,225, 6,974
     - -148.8
     - 2,694
   * - after ``repair_design`` (303 buffers, 23 resized)
     - -706.1, -1,637,812, 6,458
     - -148.8
     - 975
   * - after ``repair_timing -setup`` on the worst 2% of the endpoints, 10 passes each
     - -343.4, -715,350, 5,686
     - -148.8
     - 640

The setup repair took 39 minutes. It inserted 171 buffers, upsized 555
cells, swapped pins on 187 and moved 2,417 cells to a faster Vt, the last
of them in its final pass, which took the worst path from -385.6 to
-343.4 ps. With ``repair_design``'s cells and legalization, 474 cells were
added, 2,531 resized and 528 moved, which left 11,809 nets to route
again. Its limits were found by trial. Over the worst 10% of the endpoints with no
limit on passes, it reached -359.3 ps in 18 minutes and gained 1 ps in the
next 16, so it was stopped. ``-max_iterations 200`` did not bound the
repair (it went past 500 iterations), and ``-max_passes`` limits each
endpoint's passes: at 10, the 129 endpoints ended after 1,200 iterations.
Hold is not repaired in this stage yet (``eco_hold 0``): its run time on
the routed block has not been measured.

The detailed router then stopped ten minutes into its first iteration:

::

   [ERROR DRT-1231] Pin u_ingress.skid_cell_q\[388\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_buffer.g_queue\[0\].tail_word_q\[37\]_reg/SE does not have access point
   Error: eco.tcl, 9 DRT-1231

Both pins are scan enables on nets that no repair changed, beside cells
that the repair moved or resized. The session ended there after 1 h 3
min at a peak of 26.9 GB, so its repairs were lost and no routed ECO
database exists. A second trial with ``repair_design`` alone stopped on
the same pin. The stage now reads the router's log, removes the wires of
the nets on the pins that it names and runs the router again, at most
three times. On the trial with ``repair_design`` alone, the first attempt
stopped on the same two pins, and the second passed them and reached 80%
of its first iteration (3,817 violations, 29.8 GB). The route had not
finished when this record was written, so the retry is not known to end
in a routed database.
