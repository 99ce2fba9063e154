Surviving mutants of the partition
==================================

The partition's mutant check catches 30 of 30 mutants drawn over all modules
and 18 of 20 in control logic. The two that survive change no port of the
partition in any cycle, for any inputs, once a core reset as long as the
Interface specification requires (section Resets) has ended. No test can
therefore catch them, and the bench has none for them. The arguments follow,
one for each mutant, in terms of the RTL's own signals.

Release of a queue that is not paused
-------------------------------------

The mutant holds the term ``paused_q[queue] & send_hot[queue]`` of one queue
at 1 in the queue manager, so ``send_paused`` is 1 in every cycle.

* ``send_paused`` is read only by ``release_event``. That is read only by
  ``release_here`` of each queue, gated by ``send_hot``, and ``release_here``
  is read only by the same queue's ``paused_q``.
* ``send_hot`` is one-hot or zero, so in the RTL ``send_paused`` is
  ``paused_q`` of the queue being sent. The mutant differs only while that
  queue is not paused. Its next ``paused_q`` is then
  ``pause_here & ~release_here`` where the RTL has ``pause_here``, and the two
  differ only when both terms are 1 for the same queue.
* ``pause_here`` of a queue needs ``accept_valid`` and its bit of
  ``accept_hot``, and ``release_here`` needs ``send``, its bit of ``send_hot``
  and no ``same_queue``. ``accept_hot`` is decoded from the same bits of
  ``in_data`` as ``accept_queue``, in the same register stage with no
  enable. ``send_hot`` is decoded from the same ``output_d`` as
  ``send_queue``, on the same gated clock, and ``send`` needs
  ``output_valid_q``, which rises after a reset only with such a load.
  Both bits on one queue therefore mean ``accept_queue`` equals
  ``send_queue`` with ``accept_valid`` and ``send`` high, which is
  ``same_queue``, and ``same_queue`` holds ``release_event`` low.

``paused_q`` is thus the same in the mutant and the RTL in every cycle, and
nothing else reads the mutated term. The argument rests on the tie between
each one-hot register and its queue number, which holds in every reachable
state but not in every state, so an equivalence proof must first find it.

Lost reset of the slot look-ahead
---------------------------------

The mutant leaves ``ahead_owned_q`` in the scheduler (ownership of the slot
that enters the horizon in the next cycle) out of the reset, so during a reset
it still loads ``ahead_offset < ahead_total``.

* After the first edge of a reset, ``phase_q`` is 19 and ``current_total_q``
  and ``next_total_q`` are 0. In phase 19 ``ahead_total`` is
  ``current_total_q``, so the compare gives 0 from the second reset edge on,
  which is the reset value.
* The value loaded at the first reset edge enters ``owned_d`` and is read in
  the next cycle by ``owned_q`` and ``room_q``, which the next reset edge
  clears, and by the dequeue choice. That choice makes no request then,
  because the first edge has cleared every read budget, so ``request_valid``
  stays 0 and ``request_queue`` and ``request_hot`` (which have no reset)
  load the same queue in both designs.
* A core reset holds ``core_rst_n`` low across at least four rising edges of
  ``core_clk`` (Interface, section Resets). The synchronizer's two flops and
  the partition's own reset flop delay that low level without shortening it,
  except by the first edge if that one meets the synchronizer's metastable
  window. The partition's logic therefore sees three reset edges or more,
  where two are enough, and every register agrees with the RTL's when the
  reset ends.

A one-cycle reset at the partition's ``rst_n``, outside the specification,
still shows nothing at the ports. The mutant then enters one extra owned slot
into the horizon, which reaches ``slot_owned`` and leaves within six cycles.
No cell can use it, because the reset has emptied the buffer and cleared
every grant, and the first grant after a reset is loaded in phase 17. A lost
slot takes a grant only where one is left, and ``arb_demand`` does not read
the horizon.

Checks
------

Each mutant was applied by hand to a copy of the RTL, outside the repository,
in all six pipelines. On each copy every bench run passed
(``signoff run signoff/ingress_pipe.toml --only design,bench``, bench 15 of
15 items).

We also ran the unchanged partition and each mutated copy side by side on the
same random inputs, in a harness kept outside the repository, for 200,000
cycles with five seeds each. The inputs were traffic on a few queues with low
pause thresholds, random grants within the demand, and a core reset of one to
five cycles (mostly one) every 500 cycles on average. No output differed in
any cycle.

.. list-table::
   :header-rows: 1

   * - mutant
     - cycles in which the mutant acted, per run
     - state apart after a reset
     - outputs apart
   * - release of a queue that is not paused
     - 34,300 to 36,900 (release of an unpaused queue)
     - ``paused_q`` never, in any cycle
     - never
   * - lost reset of the slot look-ahead
     - 147 to 166 (``ahead_owned_q`` not 0 after a reset edge)
     - ``owned_q`` or ``room_q`` after one-cycle resets only, and never in
       five more runs whose resets were all two cycles or longer
     - never

With ``send_paused`` held at 0 instead, the same harness found a missing XON
message at the ports in cycle 1,206 of its first seed.
