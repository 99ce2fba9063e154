Model check of the buffer ordering protocol
===========================================

The link scheme of the buffer manager (cells written to the bank that is not
read, link words completed one cell late and parked in a per-queue pending
store, reads served from four places) is the partition's ordering protocol.
We check it with two Murphi models under rumur before the RTL is final. The
messages model covers what the pipeline exchanges with the MAC, the arbiter
and the traffic manager. The buffer pipeline model is cycle accurate and holds
every table that the link scheme reads and writes.

Both run with ``make model`` (``model/run.sh``), outside CI. The script builds
each verifier with rumur and ``cc -std=c11 -O2 -mcx16``, runs it on 2 threads
with a limit of 300 s, and prints one line per model. It fails when a model
finds an error, leaves a cover unreached, does not build or does not finish.
It also builds every seeded fault (``FAULT`` constant) and fails unless each
one stops on its expected error. Rumur comes from the Debian package
``rumur``. Scratch files go to ``build/model``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time (2 threads)
     - result
   * - messages, PFC run
     - 2 priorities, 3 buffer cells, 2 cells on the wire, PFC bus 2, egress FIFO 2, 2 slots per epoch
     - 2,468,410
     - 61 s
     - no error, 7 covers reached
   * - messages, marked run
     - as above
     - 4,207,684
     - 135 s
     - no error, 5 covers reached
   * - buffer pipeline
     - 2 queues, 2 banks of 3 cells
     - 345,291
     - 40 s
     - no error, 5 covers reached

A full ``make model`` with the six seeded faults takes about 5 minutes.
The fault runs stop on their first errors, so their state counts vary from
run to run with thread timing.

Messages model
--------------

``model/messages.m`` holds one MAC port with two priorities, so both queues
share the wire, the buffer, the PFC output and the send window. It contains:

* the MAC, which sends cells of a class until an XOFF for that class lands,
  and may go quiet at any time;
* the wire, where up to 2 cells are still in flight when an XOFF arrives;
* the ingress and buffer, with 3 addresses shared by both queues;
* the queue manager with the pause state of one class, its last message sent
  and its refresh timer, and the PFC output toward the MAC;
* the epoch, as its three events in the design's order: demand registered
  (phase 0), the previous grant's window opens (phase 8), the new grant is
  loaded (phase 17), with slots of the open window at any point between;
* the arbiter, which grants any count up to the demand, since other
  pipelines may take the rest;
* the owned slots in window order, the egress FIFO and ``out_ready`` of the
  cycle before each slot.

Every step is a separate rule, so messages may wait any time in their
channels. A message that its receiver does not expect is an error: an XON
for a class that is not paused, a grant while the previous one waits, a read
into a full egress FIFO.

Order and loss are checked with two marked cells (red, then blue) of one
queue among any number of plain cells. Because the pipeline treats cells the
same whatever their content, one pair stands for any two cells. The model
runs twice, because with the pause machinery and the marks together it did
not finish within the limit (more than 25 million states). PFC only holds
the MAC back, and no cell handling looks at it, so every cell sequence of
the PFC run is also a sequence of the marked run. The marked run therefore
carries the cell properties, and the PFC run carries the PFC properties.

Properties:

* cell ownership: every address is free or held exactly once by one queue
  (marked run);
* no loss or duplication: each marked cell is on the wire, in the buffer or
  in the FIFO exactly once until it is delivered (marked run);
* per-queue order: blue is never delivered ahead of red (marked run);
* the MAC's pause state equals the last PFC message sent, once no message is
  in flight (PFC run);
* deadlock freedom: from every state, once the MAC goes quiet, the system
  can drain to an empty buffer, FIFO and wire with the class released. The
  traffic manager's readiness is free in each slot, which stands for fair
  readiness (both runs).

The model leaves out:

* a second port, so round robin over ports within a priority is not
  exercised;
* PFC of the second class (classes are independent and share only the PFC
  output, whose order between classes does not matter to a MAC);
* other pipelines and the arbitration arithmetic (aging, water fill);
* ``in_ready`` timing and the ingress skid (a cell enters when an address is
  free);
* the 40-cycle message bound, the 18-cycle loop and every other cycle count;
* expiry of a pause at the MAC (see rule M2);
* cell data and reset.

Buffer pipeline model
---------------------

``model/buffer_pipeline.m`` has one rule per clock cycle, with the arriving
queue, the queue to dequeue and the data write bank as its choices. Its
state is the partition's tables at model size:

.. list-table::
   :header-rows: 1

   * - table
     - model
   * - free bitmap, per bank
     - one bit per address
   * - head, tail and count, per queue
     - tail register holds the tail's word, which has no next pointer yet
   * - pending store
     - one word (cell, next) per queue
   * - link macros, one port per bank
     - next pointer per address
   * - ingress register
     - queue of the cell waiting for its data write
   * - data read address
     - registered from the previous cycle's link read

Each cycle:

1. The waiting cell is written to the first free address of a bank whose data
   macros are not read in this cycle. When no such bank has room, the cell
   waits. When neither bank is read, both choices are explored.
2. The head of the dequeued queue is read from the tail register (only cell),
   the pending store (its word is pending) or the link macro.
3. The new cell completes the tail's word, which enters the pending store,
   unless the queue is empty or its only cell leaves in this cycle. Then the
   new cell becomes head and tail, and the leaving cell's word is dropped.
4. If the entering queue still holds a word for the bank being read, the
   dequeue slot is given up.
5. Each link macro that is not read writes one pending word of its bank.
6. The dequeued address returns to the free bitmap, and its pending entry is
   cleared.

We use 3 cells per bank because case (b) below and the state in which every
queue holds a word for the bank being read need a third cell in one bank.
With 2 cells both covers stay unreached.

Properties:

* cell ownership: every address is free or reached exactly once by walking
  from one queue's head through the pending store and the link macros, and
  each walk ends at the tail register;
* data: every link word read, from a macro or the pending store, carries the
  next pointer written when that word was completed;
* per-queue order: each dequeued cell is the oldest of its queue (checked
  against a reference list per queue);
* bounded pending store: a queue never needs a second pending word, and
  every pending word belongs to a queued cell other than the tail;
* port use: a data write never meets a data read in one bank;
* deadlock freedom: every state can drain to empty queues and an empty
  pending store.

Covers, all reached:

* the only cell of a queue leaves as a new one arrives (design review DR3);
* a dequeue slot is given up, and every queue holds a word for the bank
  being read (DR5);
* a cell whose word was read from the pending store has its address reused
  by the other queue, case (a);
* two consecutive words of one queue in one bank wait at once while reads
  alternate banks, case (b).

The model leaves out:

* cell data, SEC-DED and descriptors (a cell is its address);
* grants and egress (any queue with cells may be dequeued in any cycle,
  back to back included);
* the ingress skid and ``in_ready`` (one input register, refilled when its
  cell is written);
* the data read pipeline after the registered address;
* the next-free register, modelled as a find-first on the current bitmap;
* reset, and every size above 2 queues and 6 cells;
* the shared spill word that the partition RTL adds beside the pending
  store. The RTL writes a second completed word of one bank there instead
  of giving up a read cycle at once, so its drain order is richer than the
  model's P5 and P6, and that part of the RTL rests on the bench alone.

Counterexamples
---------------

Each was found on a naive version of the model, fixed, and kept as a seeded
fault. The bench test named in each row should be written from the
specification.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - fix
     - bench test
   * - MC1 (messages, ``FAULT 1``)
     - The queue manager keeps one message slot per queue, set by each
       threshold crossing. Two cells reach the XOFF threshold and the XOFF
       waits for the PFC output. A granted cell leaves, occupancy falls to
       the XON threshold, and the XON replaces the XOFF. The MAC gets an XON
       for a class it never paused.
     - Rule M1: messages follow the pause state, not its changes.
     - PFC sequence checker on every run: per port and class, the first
       message after reset is an XOFF and every XON follows an XOFF.
       Directed test with thresholds one cell apart, the XOFF held back by
       31 other queues' messages while a cell is sent.
   * - MC2 (messages, ``FAULT 2``)
     - Demand counts only cells in the queues. A cell is read for its slot
       while ``out_ready`` was low and waits in the egress FIFO. Its queue
       is empty, so demand is 0, no slot is granted, and the cell never
       leaves (liveness).
     - Rule M3: demand counts every held cell.
     - One cell, ``out_ready`` low in the cycle before its slot, then no
       traffic: the cell must leave in the first window granted from a
       demand registered after the lost slot.
   * - PC1 (pipeline, ``FAULT 1``)
     - DR3 as reviewed: queue 0 holds cell 0, cell 1 arrives as 0 leaves.
       The head is loaded from the empty next field, cell 1 is unreachable,
       and the word of the freed cell 0 waits in the pending store (3
       cycles).
     - Rule P9.
     - DR3's test: one-cell queues with arrivals timed to every dequeue.
   * - PC2 (pipeline, ``FAULT 2``)
     - Case (a): queue 1 holds cells 4 and 0, with the word 4 to 0 pending.
       Cell 4 leaves through the pending store, but its entry stays. Queue 0
       takes address 4 and its word 4 to 2 is written. The stale word 4 to
       0 is written next and cuts queue 0's chain.
     - Rule P7.
     - Dequeue a cell whose word is still pending (its bank read every
       cycle), reuse its address in another queue within a few cycles,
       then drain both queues and check order and data.
   * - PC3 (pipeline, ``FAULT 3``)
     - DR5 without the given-up slot: queue 0 holds cells 0, 1 and 2 in
       bank 0, and the word of cell 1 waits. Cell 3 arrives as cell 0 is
       read from bank 0, so queue 0 needs a second pending word.
     - Rule P6.
     - DR5's test: drain one bank while all queues receive, and count
       given-up slots and ``in_ready`` low cycles.
   * - PC4 (pipeline, ``FAULT 4``)
     - The idle cycle writes the lowest queue's word. Both queues hold a
       word for bank 0. A cell for queue 1 gives up the read of bank 0, and
       the idle cycle writes queue 0's word, so queue 1 needs a second
       word.
     - Rule P5.
     - Two queues with bank-0 words waiting, then a cell for the
       higher-numbered queue while bank 0 is read.

Rules the specification must state
----------------------------------

The plan leaves these open. Each is decided in the simplest way that the
models show safe.

Messages:

* M1. PFC messages follow the pause state. Per queue the manager keeps the
  state (paused or not) and the last message sent. It sends an XOFF when
  paused and the last message was an XON, or when paused and a refresh is
  due. It sends an XON when released and the last message was an XOFF. A
  release cancels a due refresh. An XOFF that has not left when the queue is
  released is therefore never sent, and the 40-cycle bound applies only to a
  message whose state still holds.
* M2. The pause time of an XOFF must exceed the refresh period
  (``PAUSE_REFRESH`` rounded up to a multiple of 32) plus the 40-cycle
  message bound, so that a MAC never resumes on its own while its queue is
  paused. One quantum is 512 bit times at 100 Gb/s, 5.376 cycles. The reset
  values give about 352,000 cycles against 1,064.
* M3. Demand counts every cell held, including cells in the read pipeline
  and the egress FIFO. The interface (Epochs, demand and grants) defines it
  so, and the plan's "queued cells" must be read the same way.
* M4. An owned slot counts against the grant of the cell sent in it if
  that cell was read for the window and its priority has a grant left.
  Otherwise (a lost slot, a carried cell, no grant left) it counts against
  the last grant left in the send order, whose cell counts as demand again.
  When an egress FIFO cell goes out first in another priority's
  slot, its own priority can hold grants for more cells than it has (the
  model reaches this with a correct arbiter). The clamp at zero covers it,
  and the extra slot goes unused.

Buffer pipeline:

* P1. When the bank that is not read has no free cell, the arriving cell
  waits in the input register and ``in_ready`` falls through the skid. A
  dequeue is never held back for a write.
* P2. In a cycle without a data read, either bank with room may take the
  write.
* P3. A completed word always enters the pending store, and is written from
  the next cycle on. An entry may be written out and refilled in one cycle.
* P4. A link macro counts as read in every cycle that dequeues a head in its
  bank, even when the word comes from the pending store or the tail
  register.
* P5. In a bank's idle cycle, the pending word of the queue whose tail word
  completes in that cycle is written first. The others may go in any fixed
  order.
* P6. A dequeue slot is given up exactly when the arriving cell completes a
  word for its queue, that queue's pending word belongs to the bank being
  read, and that word is not the one of the cell leaving in this cycle. A
  given-up slot is lost like an unused slot, and its cell counts as demand
  again.
* P7. A queue's pending entry is cleared in the cycle its cell is dequeued.
* P8. A dequeued address returns to the free bitmap at the end of its link
  read cycle. It is never written in the next cycle, because that cycle's
  data read is in its bank.
* P9. When the only cell of a queue leaves in the cycle a new cell arrives
  for it, the new cell becomes head and tail and the leaving cell's word is
  dropped.

Notes for the partition RTL
---------------------------

* The give-up of P6 depends on the bank of the next head, which comes out
  of the pointer chase. Its gate on the link macro enable is therefore part
  of the one-cycle loop, beside the bypass compare.
* The drain choice of P5 and the pending clear of P7 act in the same cycle
  as the arrival and the dequeue that cause them.
* The models do not bound how often a slot is given up. The DR5 bench run
  should report it.
