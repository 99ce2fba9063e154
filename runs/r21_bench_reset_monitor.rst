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

PFC fields across a core reset
------------------------------

The gap named above is now closed in test=reset. Before its second core
reset the test stops the write port of pipelines 0, 3, 4 and 5 (it stopped
3 to 5 before) and sends each of them 50 cells for one queue of port 3,
beyond the default XOFF threshold of 48:

.. list-table::
   :header-rows: 1

   * - pipeline
     - queue
     - fields of its XOFF
   * - 0
     - 31 (priority 7)
     - port 3, class ``10000000``, quanta 65535
   * - 3
     - 19 (priority 4)
     - port 3, class ``00010000``, quanta 65535
   * - 4
     - 15 (priority 3)
     - port 3, class ``00001000``, quanta 65535
   * - 5
     - 11 (priority 2)
     - port 3, class ``00000100``, quanta 65535

The test waits until the latest message of each of the four pipelines has
port, class and quanta all non-zero, and fails if that takes more than 200
cycles. The reset follows five cycles later. Pipeline 0 is among them
because the partition's design file names it as the bench's instance of
``ingress_pipe``.

The reset monitor now also checks that ``pfc_port``, ``pfc_class`` and
``pfc_quanta`` are 0 in every cycle of a core reset from the cycle in which
it has acted (cycle 6 of the power-on reset, cycle 4 of any other), as it
already did for ``pfc_valid``. This holds for the
power-on reset of every test as well. After the reset ends, the PFC monitor
compares the fields with the cleared record, as before. Nothing in the RTL
changed.

Fault copy
~~~~~~~~~~

We built the bench on a copy of ``pipe_queue_manager`` with the reset of
the three field registers removed (``pfc_valid`` still reset), outside the
repository:

.. list-table::
   :header-rows: 1

   * - start
     - bench of aa8b4e9
     - bench of 081041f
   * - zeros, test=reset
     - passes (0 PFC messages)
     - fails in cycle 800, cycle 4 of the second core reset
   * - random, seeds 1 to 3, test=reset
     - fails in cycle 13, the first after the power-on reset
     - fails in cycle 6 of the power-on reset

::

   INFO pipeline 0 PFC fields before the core reset: port 3 class 10000000 quanta 65535
   BENCH ERROR cycle 800: pipeline 0 PFC fields port 3 class 10000000 quanta 65535 in cycle 4 of the core reset
   BENCH ERROR cycle 800: pipeline 3 PFC fields port 3 class 00010000 quanta 65535 in cycle 4 of the core reset
   BENCH ERROR cycle 801: pipeline 0 PFC fields changed to port 3 class 10000000 quanta 65535 between messages

With the RTL as committed, the new bench passes test=reset and
test=workload from zeros, from random starts (seeds 1 to 10) and from all
ones. A copy of the new bench that sends the 50 cells to port 0 fails its
wait, so the test can't lose its non-zero fields unnoticed:

::

   BENCH ERROR cycle 920: pipelines 111001 sent no XOFF with non-zero PFC fields before the core reset

Sign-off figures
~~~~~~~~~~~~~~~~

The sign-off runs on 081041f, ``signoff run signoff/ingress_pipe.toml
--only lock,design,bench,coverage,mutants -j 3`` (build/signoff/c_pipe) and
the same for ``ingress_cluster`` (build/signoff/c_cluster):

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

The figures are those of the first fix, survivors included. Neither
mutant draw holds a lost reset of the PFC fields, so the fault copy above
is the check of this change. The run time of test=reset did not
change beyond the spread between runs on the shared machine:

.. list-table::
   :header-rows: 1

   * - test=reset
     - before (aa8b4e9)
     - after (081041f)
   * - cycles
     - 1,908
     - 1,900
   * - PFC messages
     - 0
     - 4
   * - wall time in the bench check
     - 0.46 s (build/signoff/before_cluster)
     - 0.39 s (c_pipe), 0.47 s (c_cluster)

Pipelines 1 and 2 keep their write port through the second core reset and
send no message before it. A lost reset of their fields is therefore found
only from a random start, by the reset monitor in the power-on reset, and
not from zeros. The top's mutant check places its mutants in any of the six
instances, so such a mutant in pipeline 1 or 2 would survive.
