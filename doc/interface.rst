Interface
=========

This is what the cluster shows at its ports and registers. A testbench can be
written from it alone. Times are in ``core_clk`` cycles unless stated.
``PIPELINES`` is 6 in this implementation (8 was planned, and the RTL still
elaborates with 8). ``LANES`` is 5 with 6 pipelines and 6 with 8, and an
epoch has ``SLOTS = 20 * LANES`` write slots (100 with 6 pipelines).
Pipeline ``i`` uses bit field ``i`` of every per-pipeline bus (pipeline 0 in
the low bits).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.05 GHz
   * - ``pt_clk``
     - in
     - 1
     -
     - west
     - pass-through clock, 1.1 GHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``pt_rst_n``
     - in
     - 1
     - async
     - west
     - pass-through reset, active low
   * - ``in_valid``
     - in
     - P
     - core
     - south
     - a cell is offered
   * - ``in_data``
     - in
     - 544 P
     - core
     - south
     - cell: data in bits 511:0, metadata in bits 543:512
   * - ``in_ready``
     - out
     - P
     - core
     - south
     - the pipeline takes the offered cell in this cycle
   * - ``pfc_valid``
     - out
     - P
     - core
     - south
     - a PFC message toward the MACs
   * - ``pfc_port``
     - out
     - 2 P
     - core
     - south
     - 100G port of the message
   * - ``pfc_class``
     - out
     - 8 P
     - core
     - south
     - class-enable vector, one bit set
   * - ``pfc_quanta``
     - out
     - 16 P
     - core
     - south
     - pause time in quanta, 0 for XON
   * - ``out_valid``
     - out
     - P
     - core
     - north
     - a cell for the traffic manager's write port
   * - ``out_data``
     - out
     - 544 P
     - core
     - north
     - cell, same layout as ``in_data``
   * - ``out_ready``
     - in
     - P
     - core
     - north
     - the write port can take a cell in the next cycle
   * - ``ring_in_valid``
     - in
     - 1
     - core
     - west
     - ring word valid
   * - ``ring_in_data``
     - in
     - 64
     - core
     - west
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - core
     - east
     - ring word valid
   * - ``ring_out_data``
     - out
     - 64
     - core
     - east
     - ring word
   * - ``cluster_id``
     - in
     - 3
     - static
     - west
     - this cluster's ring address, a strap
   * - ``pt_in_data``
     - in
     - 576
     - pt
     - west
     - neighbour's read bus
   * - ``pt_out_data``
     - out
     - 576
     - pt
     - east
     - ``pt_in_data`` two ``pt_clk`` cycles later
   * - ``core_clk_out``
     - out
     - 1
     -
     - east
     - forwarded ``core_clk``, the timing reference of ``ring_out_*``
   * - ``pt_clk_out``
     - out
     - 1
     -
     - east
     - forwarded ``pt_clk``, the timing reference of ``pt_out_data``
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable (0 in functional mode)
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - test mode, opens every clock gate (0 in functional mode)
   * - ``scan_in``
     - in
     - 18
     - shift
     - west
     - chains 0 to 15 on ``core_clk``, 16 and 17 on ``pt_clk``
   * - ``scan_out``
     - out
     - 18
     - shift
     - east
     - chain outputs, 0 in the RTL until scan is inserted

P stands for ``PIPELINES``.

Cell format
-----------

.. list-table::
   :header-rows: 1

   * - bits of ``in_data`` and ``out_data``
     - field
   * - 511:0
     - cell data, protected inside the pipeline by two SEC-DED codes (bits 255:0 and 511:256)
   * - 513:512
     - port (0 to 3)
   * - 516:514
     - priority (0 is the highest, 7 the lowest)
   * - 542:517
     - descriptor, carried unchanged
   * - 543
     - at ingress reserved and ignored; at egress set when the data had an uncorrectable error.
       The data of a half with an uncorrectable error is undefined, and the other half and the
       metadata leave exact.

Queue number ``q = {priority, port}`` (5 bits). The 32 metadata bits 543:512
are stored with the cell and leave unchanged except bit 543.

Ingress handshake
-----------------

A cell is accepted in every cycle in which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` comes from a flop and does not depend on ``in_valid``
in the same cycle. The buffer is lossless: every accepted cell leaves on
``out_*`` exactly once unless a core reset intervenes. ``in_ready`` is low
while the core is in reset and while the buffer could not store a cell. It
also falls while the bank that the egress does not read in that cycle has no
free cell, so it can be low with free cells in the other bank.

Egress handshake (ready latency one)
------------------------------------

``out_valid`` may be high in cycle ``t`` only if ``out_ready`` was high in
cycle ``t-1``. A cell is transferred in every cycle in which ``out_valid`` is
high; there is no refusal. The traffic manager's write port takes at most
``LANES`` cells per cycle, and the cluster never raises more than ``LANES``
bits of ``out_valid`` in one cycle.

Within one queue, cells leave in the order in which they were accepted. Cells
of different queues have no order between them.

Epochs, demand and grants
-------------------------

Let cycle ``F`` be the first cycle after a core reset in which ``in_ready`` is
high. Every pipeline raises ``in_ready`` for the first time in the same
cycle, and epoch 0 begins in it. Epoch ``k`` begins in cycle ``F + 20k`` and
its phases are 0 to 19.

* At the end of phase 0 every pipeline registers its demand from its counts
  as they stand in phase 0: per priority, the cells that it holds (accepted
  and not yet sent) minus the cells already granted to it and not yet sent,
  clamped at 0 and saturated at 63. An accepted cell counts as held from the
  second cycle after its acceptance, and a sent cell no longer counts from
  the cycle after it leaves.
* The arbiter turns the demands of all pipelines into grants. The grant is
  loaded by the pipeline at the end of phase 17 of the same epoch, 18 cycles
  after the demand was registered (cycles 0 to 17).
* The grant of epoch ``k`` governs the send window of epoch ``k+1``. Slot
  ``j`` (0 to 19) of that window is output cycle
  ``F + 20(k+1) + j + SEND_OFFSET`` with ``SEND_OFFSET = 8``. A pipeline with
  grant total ``G`` and start slot ``s`` owns slots ``s`` to ``s+G-1``
  modulo 20, and raises ``out_valid`` only in cycles of its own slots.
* A granted slot that is not used (no cell ready, a read cycle given up to
  write a waiting link word, or ``out_ready`` low in the cycle before) is
  lost, and its cell counts as demand again. A cell that
  was read for a slot and could not be sent waits in the pipeline's egress
  FIFO and is sent first, in the pipeline's next owned slot.
* A cell is read at least four cycles ahead of its slot. No cell is read
  for a window once a cell has been read for the next one, and the window's
  unread grants are then lost slots. A window therefore starts with cells of
  an earlier window only after ``out_ready`` was low, with one exception.
  A read delayed by one cycle in the last cycle from which it could still
  reach its window (by a read cycle given up to write a waiting link word,
  or by the read pace after one) misses that window's last owned slot. The
  slot is lost, and the cell is sent first in the next owned slot. So a
  window that follows one with a lost slot may start with one cell of that
  window while ``out_ready`` stays high.
* Owned slots are used in time order, so a window that wraps (``s+G > 20``)
  starts with slot 0. Cells read into the egress FIFO are still held for
  demand and occupancy.
* Within a window the pipeline sends first one cell of every granted
  priority, lowest priority first, then the rest of the grant in strict
  priority order, and within a priority round robin over the four ports.
  A priority with no readable cell at its turn is passed over, and its cell
  is read later in the window. Each priority keeps one round-robin pointer
  across windows, cleared to port 0 by a core reset. The next port is the
  first after the pointer with a readable cell. An owned slot counts
  against the grant of the cell sent in it if that cell was read for the
  window and its priority has a grant left. Otherwise (a lost slot, a
  carried cell, no grant left) it counts against the last grant left in the
  send order, whose cell counts as demand again. A forced cell is sent within the first eight owned
  slots of its window, and is lost only when one of those slots is lost (for
  example to ``out_ready`` low); the arbiter has then reset its age, which
  climbs to the limit again.

Grant and demand formats (48 bits each):

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - demand
     - 6p+5:6p
     - demand of priority p, 0 to 63
   * - grant
     - 5p+4:5p
     - cells granted at priority p, 0 to 20
   * - grant
     - 44:40
     - start slot s, 0 to 19
   * - grant
     - 47:45
     - reserved, 0

Arbitration
-----------

The arbiter computes, for each epoch, the grant ``g[i][p]`` of every
pipeline ``i`` and priority ``p`` from the demands ``d[i][p]``:

1. Slots ``R = SLOTS``; capacity ``c[i] = 20``.
2. Aging: ``f[i][p] = 1`` when ``AGE_LIMIT[p] != 0``,
   ``age[i][p] >= AGE_LIMIT[p]`` and ``d[i][p] > 0``, else 0. Then
   ``d[i][p] -= f[i][p]``, ``c[i] -= sum over p of f[i][p]`` and
   ``R -= sum of all f``. At most ``8 * PIPELINES`` cells are forced (48 with
   6 pipelines), fewer than ``SLOTS``, so they always fit.
3. For ``p = 0`` to ``7``: ``e[i] = min(d[i][p], c[i])``.

   * If ``sum e <= R``: ``w[i][p] = e[i]``.
   * Otherwise (water fill, at most once per epoch): ``L`` is the largest
     level with ``sum min(e[i], L) <= R``; ``w[i][p] = min(e[i], L)``. The
     ``R - sum w`` leftover slots go one each to pipelines with
     ``e[i] > L``, in the order ``ptr[p]+1, ptr[p]+2, ...`` modulo
     ``PIPELINES``; ``ptr[p]`` becomes the last pipeline that took a
     leftover slot, and stays if none did.
   * ``c[i] -= w[i][p]``; ``R -= sum w``.

4. ``g[i][p] = w[i][p] + f[i][p]``; ``G[i] = sum over p of g[i][p]``.
5. Start slots by wrap-around over the lanes:
   ``s[i] = (G[0] + ... + G[i-1]) mod 20``. No slot has more than ``LANES``
   owners, and no pipeline owns a slot twice.
6. Age update: ``age[i][p] = 0`` when ``g[i][p] > 0`` or the original
   ``d[i][p] == 0``; otherwise ``age[i][p] + 1``, saturating at 63.

After reset every ``age`` and ``ptr[p]`` is 0.

Reference: the forced cell follows the idea of a bounded wait for each
requester in *Workload-aware Shaping of Shared Resource Accesses in
Mixed-criticality Systems* (section on the arbitration scheme); the slot
accounting here is our own.

PFC
---

Each pipeline tracks the occupancy of its 32 queues, which counts the cells
held as demand does (section Epochs, demand and grants). For queue (port,
priority p):

* When the occupancy reaches ``XOFF_THRESHOLD[p]`` while the queue is not
  paused, the queue becomes paused and an XOFF message is sent: ``pfc_port``
  = port, ``pfc_class`` = ``1 << p``, ``pfc_quanta`` = ``PAUSE_QUANTA``.
* While paused, the message is repeated by the pause timer, every
  ``PAUSE_REFRESH`` cycles rounded up to a multiple of 32 (the timer is
  served by the same 32-cycle rotation that sends the messages).
* When the occupancy falls to ``XON_THRESHOLD[p]`` or below while paused,
  the queue is released and an XON message (``pfc_quanta`` = 0) is sent.

Messages follow the pause state, not its changes: an XOFF that has not
left when its queue is released is never sent, so no XON follows it, and a
release cancels a refresh that is due. ``PAUSE_QUANTA`` must cover more than
the refresh period plus the 40-cycle message bound, or a MAC can resume
between refreshes (the reset values give about 352,000 cycles of pause
against 1,064).

``XON_THRESHOLD[p]`` must be below ``XOFF_THRESHOLD[p]``, and
``PAUSE_REFRESH`` at least 1. The pause state changes only at an acceptance
or a send of the queue, so a threshold write acts at the queue's next one. A
``PAUSE_REFRESH`` write applies at once, counted from each paused queue's
last XOFF.

A message is one cycle of ``pfc_valid`` high. Between messages ``pfc_port``,
``pfc_class`` and ``pfc_quanta`` hold the values of the latest message, and
they are 0 after a core reset. At most one message leaves per cycle, chosen round robin over the 32 queues, so a message may wait up to 32
cycles. It leaves at most 40 cycles after the occupancy change that caused
it. Cells in flight after an XOFF are still accepted while ``in_ready`` is
high. Thresholds act per queue, and ``in_ready`` protects the shared buffer.
When the XOFF thresholds of the 32 queues add up to more than 512,
``in_ready`` can fall before any queue pauses.

Configuration ring
------------------

Every word on ``ring_in_*`` leaves on ``ring_out_*`` exactly
``RING_LATENCY = 8`` cycles later, in order, whatever it addresses. A word
addressed to this cluster is served on the way and leaves with ``done`` set
and, for a read, the register value in ``data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - cluster (matched against ``cluster_id``)
   * - 60
     - write (1) or read (0)
   * - 59
     - done, set by the cluster that served the word. A word with done set is not served again.
   * - 58:55
     - target: 0 to ``PIPELINES-1`` a pipeline, 15 the top, others nothing
   * - 54:48
     - register address
   * - 47:0
     - write data, or read data on the way out

A word that enters on ``ring_in_*`` in cycle ``t`` is served in cycle
``t+2`` for a top register and ``t+3`` for a pipeline register (the pipeline
sees ``cfg_valid`` then, and its read data is merged into the word in cycle
``t+6``). ``LAST_DEMAND`` and ``LAST_GRANT`` take their new values in
phase 17 of each epoch (a read served in phase 17 returns them), and
``AGE_LIMIT`` is sampled in phase 15 for the aging pass of the next epoch.

A word for this cluster with an unused target or address is returned with
``done`` set and, for a read, zero data. A write takes effect in the cycle
after the word is served; a read returns the value before any write carried
by a later word. Where a ring write and an internal update hit one register
in the same cycle, the ring write wins and the internal update of that
cycle is lost (a counter misses that one event). While the core is in reset
``ring_out_valid`` is 0, and words that arrive or were in flight are lost.
Words that arrive after the reset ends and before cycle ``F`` may be lost. A
word that leaves has been served as usual.

Top registers (target 15)
-------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``AGE_LIMIT``
     - RW
     - 16 in every field
     - 8 x 6 bits, priority p in bits 6p+5:6p; 0 turns aging off for p
   * - 0x01
     - ``EPOCH_COUNT``
     - RO
     - 0
     - epochs begun since reset, 48 bits, wraps
   * - 0x08 + i
     - ``LAST_DEMAND[i]``
     - RO
     - 0
     - the demand of pipeline i used by the latest grant
   * - 0x10 + i
     - ``LAST_GRANT[i]``
     - RO
     - 0
     - the latest grant sent to pipeline i

Pipeline registers (target i)
-----------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00 + p
     - ``XOFF_THRESHOLD[p]``
     - RW
     - 48
     - 10 bits, occupancy that pauses a queue of priority p
   * - 0x08 + p
     - ``XON_THRESHOLD[p]``
     - RW
     - 24
     - 10 bits, occupancy that releases it
   * - 0x10
     - ``PAUSE_QUANTA``
     - RW
     - 0xFFFF
     - 16 bits, quanta of XOFF messages
   * - 0x11
     - ``PAUSE_REFRESH``
     - RW
     - 1024
     - 16 bits, cycles between XOFF messages of a paused queue
   * - 0x12
     - ``ECC_INJECT``
     - RW
     - 0
     - bits 8:0 data bit index, bit 9 arm a single-bit error, bit 10 arm a
       double-bit error (index and index XOR 1). Both arm bits give the
       double-bit error. The first cell written into the buffer after the
       cycle in which the write takes effect gets the error, and the arm bits
       clear (a cell is written in the cycle after its acceptance, later while
       the buffer has no free cell for it, in acceptance order).
   * - 0x13
     - ``ECC_CORRECTED``
     - RW
     - 0
     - 16-bit saturating count of corrected cells; any write clears it
   * - 0x14
     - ``ECC_UNCORRECTED``
     - RW
     - 0
     - 16-bit saturating count of cells sent with bit 543 set; any write clears it
   * - 0x15
     - ``BUFFER_FREE``
     - RO
     - 512
     - free cell buffers. A cell's buffer is free once the cell has been read
       for its slot.
   * - 0x20 + q
     - ``QUEUE_COUNT[q]``
     - RO
     - 0
     - occupancy of queue q as section PFC counts it, 10 bits

Read data is zero-extended to 48 bits. Writes to read-only registers are
ignored.

Pass-through
------------

``pt_out_data`` equals ``pt_in_data`` sampled at the second earlier rising
edge of ``pt_clk``. It never meets core logic.

Resets
------

``core_rst_n`` and ``pt_rst_n`` are asynchronous at the pins and are
synchronized in their own domains. ``core_rst_n`` must stay low across at
least four rising edges of ``core_clk``. A core reset alone clears every core
register and the buffer's tables: cells held are lost, ``in_ready``,
``out_valid``, ``pfc_valid`` and ``ring_out_valid`` are 0 from at most four
cycles after ``core_rst_n`` falls until the end of reset, and no port accepts
a transfer. The four cycles are the two synchronizer flops, the top's reset
flop and the synchronous reset of the registers behind it. The pass-through
keeps running. A pass-through reset alone clears both pass-through stages
(``pt_out_data`` is 0 from at most four ``pt_clk`` cycles after ``pt_rst_n``
falls) and leaves the core running. After ``pt_rst_n`` rises,
``pt_out_data`` may stay 0 for up to four rising edges of ``pt_clk`` before
it follows ``pt_in_data``.

After a core reset ends, the first cycle of ``in_ready`` high is cycle ``F``
above. Cycle ``F`` begins at the fourth rising edge of ``core_clk`` after
``core_rst_n`` rises. A cell offered in it is accepted, and a ring word
arriving in it is served.

Clocks
------

``core_clk_out`` and ``pt_clk_out`` are the input clocks, forwarded from the
clock trees at the depth of the east output registers. ``ring_out_*`` change
after rising edges of ``core_clk_out``; ``pt_out_data`` after rising edges of
``pt_clk_out``.

Partition ports (ingress_pipe)
------------------------------

The partition ports match the top's per-pipeline fields. The others are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - west, mid-height
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset from a top flop, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west
     - eight chains
   * - ``arb_epoch``
     - in
     - 1
     - north
     - high in phase 0 of every epoch
   * - ``arb_demand``
     - out
     - 48
     - north
     - registered at the end of phase 0, held for the epoch
   * - ``arb_grant``
     - in
     - 48
     - north
     - stable from phase 17 to phase 16 of the next epoch, loaded at the end of phase 17
   * - ``cfg_valid``
     - in
     - 1
     - north
     - a register access in this cycle
   * - ``cfg_write``
     - in
     - 1
     - north
     - write (1) or read (0)
   * - ``cfg_addr``
     - in
     - 7
     - north
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - read data, valid two cycles after ``cfg_valid`` (registered twice)

A write with ``cfg_valid`` in cycle ``t`` takes effect at the end of cycle
``t+1``. ``cfg_rdata`` in cycle ``t+2`` holds the register as it was in cycle
``t+1``.
