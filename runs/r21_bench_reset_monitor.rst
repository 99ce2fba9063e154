R21: the PFC monitor after a random start (design review R22)
=============================================================

The gate-level check runs every bench test from three random starts and
from all ones. We ran the same starts at RTL with Verilator
(``--x-assign unique --x-initial unique``, then ``+verilator+rand+reset+2
+verilator+seed+N`` for seeds 1 to 30, and ``+verilator+rand+reset+1`` for
all ones), test=reset and test=workload, on 3d521e8. The kit's clock gate
and buffer were given small functional models for this probe only. In 28 of
the 30 seeds and from all ones both tests failed in cycle 17, the first
cycle of ``in_ready``, in the PFC monitor of design review R20:

::

   BENCH ERROR cycle 17: pipeline 0 PFC fields changed to port 0 class 00000000 quanta 0 between messages
   BENCH ERROR cycle 17: pipeline 1 PFC fields changed to port 0 class 00000000 quanta 0 between messages
   BENCH ERROR cycle 17: pipeline 3 PFC fields changed to port 0 class 00000000 quanta 0 between messages

From zeros both tests passed.

Cause
-----

The bench was at fault, not the RTL. The fields it read were 0, as the
Interface requires after a core reset (section PFC). The record it compared
them with was not. A trace of seed 1 (a copy of the bench that prints the
monitor's state, not committed) shows the sequence:

::

   cycle 1  rst_n 0  cleared 1  pfc_valid 011011  held0 0000000  fields0 0040000
   cycle 2  rst_n 0  cleared 1  pfc_valid 000000  held0 0040000  fields0 0000000
   ...
   cycle 17 rst_n 1  cleared 1  synced 1  pfc_valid 000000  held0 0040000  fields0 0000000

The message registers start at random, so ``pfc_valid`` can be high in the
first cycles of the power-on reset, before the reset reaches them. The
monitor stores the fields of every cycle with ``pfc_valid`` high as the
latest message. After a later core reset the bench clears that record, with
the rest of its core state, four cycles after ``core_rst_n`` falls. For the
power-on reset it started with the state marked as already cleared, so it
cleared nothing after time 0 and kept what the random start had shown.

Run record R17 put the clear in the fourth cycle of the power-on reset,
two cycles before the bench judges that reset, without tracing it. The
record was not cleared during the power-on reset at all. Had it been, the difference
between four and six cycles would have left the same fault for a start that
holds ``pfc_valid`` high in cycle 4 or 5.

Fix
---

Only ``tb/ingress_cluster_tb.sv`` changed:

- The power-on reset starts uncleared, and the bench clears its core state,
  the PFC record among it, in the same cycle from which it judges the reset
  (cycle 6 after the power-on reset's fall, 4 after any other). One function,
  ``reset_acted``, now gives that cycle to the reset checks, the clear and
  the search for the first ``in_ready``.
- The monitor compares the fields with the latest message from the end of
  every core reset. It used to start at the first cycle of ``in_ready``
  (cycle ``F``), four cycles later. The Interface gives the fields as 0
  after a core reset, so those cycles are now checked too.

Nothing in the RTL changed.

Results
-------

RTL runs with random starts (Verilator 5.046):

.. list-table::
   :header-rows: 1

   * - run
     - before (3d521e8)
     - after (65a37ed)
   * - test=reset, seeds 1 to 30
     - 2 passed, 28 failed (cycle 17)
     - 30 passed
   * - test=workload, seeds 1 to 30
     - 2 passed, 28 failed (cycle 17)
     - 30 passed
   * - test=reset and test=workload, all ones
     - both failed
     - both passed
   * - test=reset and test=workload, zeros
     - both passed
     - both passed

The changed monitor was run on two faults in copies of
``pipe_queue_manager`` (not committed):

.. list-table::
   :header-rows: 1

   * - fault
     - result with the fixed bench
   * - ``pfc_port[1]`` set to 1 in every cycle without a message (R20)
     - test=reset, test=pfc and test=workload fail in cycle 17
   * - reset of ``pfc_port``, ``pfc_class`` and ``pfc_quanta`` removed
     - fails in cycle 13, the first cycle after the power-on reset, from
       random starts (seeds 1 to 3, test=reset); passes from zeros

The sign-off runs on 65a37ed, ``signoff run signoff/ingress_pipe.toml
--only lock,design,bench,coverage,mutants -j 2`` (build/signoff/b_pipe) and
the same for ``ingress_cluster`` with ``-j 3`` (build/signoff/b_cluster):

.. list-table::
   :header-rows: 1

   * - figure
     - ingress_pipe
     - ingress_cluster
   * - verdict
     - ``SIGNOFF PARTIAL``: design, bench, coverage, mutants passed, lock not applicable
     - ``SIGNOFF PARTIAL``: design, bench, coverage, mutants passed, lock not applicable
   * - bench runs passed
     - 10 of 10
     - 10 of 10
   * - ``FIGURE write_gbps``, ``grant_loop_cycles``, ``slot_loss_pct``
     - 2688.0, 18, 8.0
     - 2688.0, 18, 8.0
   * - coverage
     - 99.72% of lines (700 of 702), 97.70% of branches (212 of 217)
     - 99.07% of lines (1,063 of 1,073), 97.03% of branches (294 of 303)
   * - mutants
     - 30 of 30, and 19 of 20 in control logic (survivor 108)
     - 28 of 30 (survivors 10 and 23), and 20 of 20 in control logic

The figures match run record R17, which explains the survivors.

Not checked
-----------

The ``gatesim`` check was not run. It needs the final netlist
(``build/ingress_pipe/6_final.odb``), which was not built for this record.
Only the synthesized netlist was (``make pipe-synth``). The random starts
above were run at RTL only.

No bench run has a core reset after a PFC message has been sent (test=reset
sends none). From zeros, which the mutant check uses, a fault that loses
the reset of the message fields therefore passes every run, and only a
random start shows it, as above.
