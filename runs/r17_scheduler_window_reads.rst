R17: the scheduler's reads for the current window (design review R15)
=====================================================================

The bench run test=held_over failed at both levels since it was added
(design review R15), and with it the coverage and mutant checks, which need
every run to pass. The first error of the partition's run on commit
a8b208a:

::

   BENCH ERROR cycle 865: window 41: pipeline 3 sent priorities '{'h3, 'h3, 'h3, 'h2, ...
     in slots '{'h0, 'h1, 'h3, 'h4, ...}, the grant of epoch 40 orders '{'h3, 'h2, 'h2, ...} from slot 0
   INFO 2298 granted slots unused and 428 cells held over into the next window with out_ready high
   BENCH ERROR total 6

Cause
-----

In test=held_over five pipelines own every slot, so each reads in every
cycle, and a read that gives way to a waiting link word costs an owned slot.
The scheduler chose a read for the current window whenever the cells read
and not sent did not cover that window's slots in the horizon. It did so
even when the only uncovered slots were fewer than four cycles ahead, which
a read issued now can no longer reach, and even after a read for the next
window had been made. Such a cell then left in the next window, ahead of
or among that window's own cells, with ``out_ready`` high throughout.

Fix
---

``pipe_scheduler`` closes the current window for reads when one of these
holds:

- every owned slot of the current window in the horizon is covered, as
  before;
- no owned slot of the current window lies four or five cycles ahead of the
  issue, the read latency to a send;
- a read for the next window has been issued since the last window switch,
  or is the request being presented.

A closed window takes no more reads, and reads for the next window may
start. Its unread grants are dropped at the window switch, as for any lost
slot, and count as demand again. The change adds one register
(``next_started_q``) and is the fifth RTL change after the freeze (plan,
section RTL freeze).

One cell can still be held over with ``out_ready`` high. A request chosen
in the last cycle that reaches the window can be held back by one cycle
(a steal, or the read pace after an earlier steal), and it then misses the
window's last slot. A probe in a scratch copy of the scheduler (not
committed) counted 125 current-window requests held back by a steal in that
cycle in test=held_over, against 120 cells held over. The
bench already allows one held-over cell after a window with a lost slot.
The Interface now states it (section Epochs, demand and grants).

Results
-------

Bench figures are from the partition's runs, ``signoff run
signoff/ingress_pipe.toml --only design,bench`` on a8b208a (before) and
``--only lock,design,bench,coverage,mutants -j 3`` on fcf334e (after). That
run ended ``SIGNOFF FAIL`` only because the pending rows of test=held_over,
coverage and mutants had nothing left to cover. With the rows removed
(commit 6cbc229) the same run ends ``SIGNOFF PARTIAL`` with design, bench,
coverage and mutants passed and the same figures, and the cluster's
(``signoff run signoff/ingress_cluster.toml`` with the same checks, 18
minutes) ends ``SIGNOFF PARTIAL`` with design, bench, coverage and mutants
passed and lock not applicable. The cluster's bench runs print the same
figures as the partition's.

.. list-table::
   :header-rows: 1

   * - figure
     - before (a8b208a)
     - after (fcf334e)
   * - bench runs passed
     - 9 of 10 (test=held_over fails, 6 errors)
     - 10 of 10
   * - ``FIGURE write_gbps`` (test=workload)
     - 2688.0
     - 2688.0
   * - ``FIGURE grant_loop_cycles``
     - 18
     - 18
   * - ``FIGURE slot_loss_pct`` (test=slot_loss)
     - 8.0
     - 8.0
   * - test=held_over: slots unused, cells held over with ``out_ready`` high
     - 2,298 and 428
     - 2,332 and 120
   * - test=held_over: windows exact and loose
     - 699 and 1,131
     - 706 and 1,124
   * - slots unused with ``out_ready`` high, other runs (arbiter, backpressure, buffer, pfc, slot_loss)
     - 73, 1, 9, 13, 70
     - 72, 1, 9, 11, 70
   * - coverage, partition
     - not judged
     - 99.72% of lines (700 of 702), 97.70% of branches (212 of 217)
   * - mutants, partition
     - not judged
     - 30 of 30, and 19 of 20 in control logic
   * - coverage, cluster
     - not judged
     - 99.07% of lines (1,063 of 1,073), 97.03% of branches (294 of 303)
   * - mutants, cluster
     - not judged (28 of 30 and 20 of 20 with test=held_over left out)
     - 28 of 30, and 20 of 20 in control logic

The partition's survivor is 108 in control logic: the reset of the
scheduler's slot horizon (``ahead_owned_q``, ``owned_q``, ``later_q``,
line 344) removed. Those registers shift in ownership computed from the
reset values of the grant and phase, so a reset of more than six cycles
clears them anyway. The cluster's survivors are two of those that run
record R14 explains:

- 10, in ``cluster_arbiter`` line 202: ``phase[3]`` inverted in
  ``forced_q[8 * i + p] & current[p]``. It only adds forced cells of
  priority 0, which the arbitration never produces.
- 23, in the scheduler of pipeline 3, line 251: ``carried_q[level] !=
  3'd0`` stuck at 1 in the decrement of the cells carried from an ended
  window. The decrement never runs at zero, as ``a_carried_known`` states.

The design was not changed for any survivor.

Assertion arming
----------------

Run record R13 armed the scheduler's assertions after two reset cycles in a
row and left the same one-cycle rule unaudited in five modules. The fault
was an assertion that compares a partition register (``phase_q``) with an
input from the top's arbiter, whose reset comes one cycle earlier from
another flop. One reset cycle from the partition's reset flop at its random
start left the arbiter unreset. We read each module's assertions for the
same pattern:

.. list-table::
   :header-rows: 1

   * - module
     - assertions
     - why one reset cycle is enough
   * - ``pipe_free_list``
     - ``a_allocate_reserved``, ``a_no_double_free``
     - Both compare the free map with the allocate and release of the
       buffer, all on the partition's ``reset_n``. The map is cleared by
       one reset cycle.
   * - ``pipe_buffer``
     - 12, on tables, bypasses, steals and macro access
     - Every signal compared is the buffer's own or the scheduler's
       request, on the same ``reset_n``. The grant and ``arb_epoch`` reach
       it only through the scheduler, which requests queues that hold
       cells whatever the grant.
   * - ``pipe_egress``
     - ``a_send_owned``, ``a_send_after_ready``, ``a_no_overflow``
     - The first two hold by construction (``out_valid`` is
       ``sendable_q & ready_q``, and ``ready_q`` is the reset flop of
       ``out_ready``). The third rests on the read pace, at most five cells
       read and not sent, which holds for any slot ownership and so for any
       grant.
   * - ``cluster_arbiter``
     - ``a_grants_fit``
     - Its antecedent ``history_valid`` is cleared by reset and set at
       phase 16, 18 cycles after any reset cycle (reset leaves phase 18),
       after a whole pass from the demand capture. Grants fit for any
       demand, and every 6-bit demand is legal.
   * - ``arbiter_fill``
     - ``a_leftovers_placed``
     - Its antecedent needs phase 14 (16 cycles after any reset cycle) and
       ``fill_priority_q``, cleared by reset and loaded by the strict pass
       of the same epoch, which also loads the search registers it reads.

After a one-cycle reset at a random start, the real reset follows within
two cycles (run record R13), long before either arbiter antecedent can be
true, and the partition's state is as consistent after one reset cycle as
after many. The five modules keep the one-cycle rule. At RTL with every
register started at random (``+verilator+rand+reset+2``, seeds 1 to 30,
test=reset and test=workload, on fcf334e) no assertion fired in any module.
The same 60 runs failed on the bench's PFC monitor in cycle 17 in 28 of the
30 seeds (``PFC fields changed to port 0 class 00000000 quanta 0 between
messages``), on the old RTL as well. The bench clears its record of the
latest message in the fourth cycle of the power-on reset and gives that
reset six cycles to act, so a ``pfc_valid`` that starts high can most
likely still be recorded after the clear. This was not traced further, and
these runs show the assertions only.
The gate-level check (``gatesim``) was not run in this record.

Not checked
-----------

The changed scheduler was not synthesized. The netlists of run records R12
and R16 predate it, so the ``rtl`` and ``gatesim`` checks must
run again on a new build, and the timing of the added terms in the read
choice is unmeasured (they join ``use_current`` from registers only).
