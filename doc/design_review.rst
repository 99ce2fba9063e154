Design review
=============

Each row is a fault in the plan, shown by a concrete case that fails, with
its severity, the fix now in the specification (or why there is none) and the
test or run that covers it. DR1 to DR9 were found before any design work.
R10 to R14 are further cases, settled in the Interface document and the
buffer pipeline model. The cases are stated for the eight-pipeline plan in
which they were found. The cluster now has six pipelines (DR9), and every fix
holds for six.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Pipeline 0 is saturated at priority 0 and has one aged cell at each of
       priorities 1 to 7. The aging pass forces 7 cells but leaves its
       capacity at 20, and the strict pass then grants 20 more at priority 0.
       The pipeline holds 27 grants for a 20-slot window, so its window
       overlaps itself or a seventh cell lands in one cycle.
     - high
     - Capacity is 20 minus the forced cells before the strict passes.
     - Assertions in every run (at most 20 cells granted per pipeline, at most
       ``LANES`` bits of ``out_valid`` per cycle), and test=arbiter with priority 0
       saturated.
   * - DR2
     - Pipeline 2 has demand 5 at priority 0 and one aged cell at priority 6.
       The forced cell is granted, and the strict pass grants the same cell
       again because priority 6 now fits. Cells granted and not sent exceed
       the cells held, the next demand is -1 and wraps to 63, and the arbiter
       grants cells that do not exist.
     - high
     - The forced cell is taken off its priority's demand before the strict
       passes, and the partition clamps demand at zero.
     - Reference-model comparison of every grant (test=arbiter), and test=arbiter
       with an aged one-cell queue whose priority then fits.
   * - DR3
     - A queue holds one cell X. In the cycle X is dequeued, cell Y arrives
       for the same queue. The head is loaded from X's empty next field, so Y
       is stranded or a later dequeue follows X's freed address into another
       queue. X's completed link word also waits in the pending store for an
       address that is already free.
     - high
     - The enqueue of the same cycle is a third bypass source. Y becomes head
       and tail, and X's completed word is dropped, not written.
     - Buffer pipeline model (``make model``), which reaches this case,
       and test=buffer with arrivals timed to every dequeue.
   * - DR4
     - ``out_ready`` falls in cycle c. The output register holds, but the read
       pipeline sees the stall a cycle later, so the capture flop overwrites
       a cell and the read issued in c returns with nowhere to go. Separately,
       952 - 700 - 29 = 223 ps cannot carry ``out_ready`` to a clock-gate
       enable whose branch spans 270 um.
     - high
     - Egress handshake with a ready latency of one, ``out_ready`` drives one
       flop only, and an egress FIFO as deep as the read pipeline plus one
       sits before the output register. Grants left unsent at the end of the
       window are dropped.
     - test=backpressure with ``out_ready`` low for 1, 2, 5 and 50 cycles in
       mid-traffic, checking loss, order and the lane limit, and partition timing
       of ``out_ready``.
   * - DR5
     - 200 cells queued in bank 0 leave over 200 cycles, so link macro 0 is
       never idle. The first new cell of every queue whose tail is in bank 0
       completes a bank-0 link word. A pending buffer of a few entries fills,
       and ``in_ready`` stays low for up to 200 cycles while bank 1 has room.
     - medium
     - The pending store holds one word per queue, indexed by queue. A
       dequeue slot is given up to drain it only when a queue would need a
       second word.
     - Buffer pipeline model (bounded store, no deadlock), and test=buffer
       counting the cycles with ``in_ready`` low.
   * - DR6
     - A clock trunk along the strip taps the end columns far apart (786 um
       in the first floorplan, 846 um in the eight-pipeline one), about
       160 ps at the slow corner. Port registers sit about 80 ps either side
       of the mean, outside 5% of the period, and column 0 really has 640 ps for its
       ``in_*`` paths. Clock pins on one partition edge also put one row
       140 um further from the strip than the other.
     - high
     - ``core_clk`` runs to the strip and through a balanced H-tree to the
       six partition clock pins, each at mid-height of its west edge. A trunk
       in the six-pipeline floorplan would tap the end columns 704 um apart,
       about 140 ps, and still fail.
     - Flat timing across the hierarchy at the slow and fast corners (own
       script), and skew at the port registers of all six partitions (own
       script and sign-off).
   * - DR7
     - A 250 x 140 um partition holds 12,640 um2 of macros and 4,900 um2 of
       synthesized cells, 50.1%. After scan and 8 to 24% growth to routing
       it is at 53 to 56%, and with the reduced outline (250 x 132.7 um) at
       56 to 59%, above the 55% allowed.
     - high
     - The partition is sized for placed cells, first at 270 x 140 um and,
       after the first synthesis (DR9), at 340.416 x 126.09 um (48.8% before
       clock tree and repair, 51.6% in the reduced outline). The top is
       1,064.6 x 338.85 um (3.14:1). SRAM clocks are tapped ahead of their
       launching flops so that the write inputs need no hold buffers.
     - Own utilization script in CI on the placed partition in both outlines,
       and the hold-buffer count in the run record.
   * - DR8
     - The ring's last stage sits at the west end. Its clock carries the top
       tree's insertion delay (about 250 ps), and the word then crosses
       1,040 um to the east pins, while ``core_clk_out`` is a plain branch.
       Against 952 - 400 - 29 = 523 ps at the pin the path misses by about
       170 ps.
     - medium
     - Ring stages next to the west pins, in the middle of the strip and next
       to the east pins. The forwarded clocks leave the tree at the depth of
       the east output registers.
     - Top timing of ``ring_out_*`` and ``pt_out_*`` against the forwarded
       clocks at the slow and fast corners, and test=ring.
   * - DR9
     - The sizing rule turns to 6 pipelines once a partition passes about
       30,900 placed cells (at 31,000, eight give 267,000 and six 205,000).
       The write port is then held to 2,688 Gb/s, and two rows of three give
       an outline far from 3:1 (about 2.3:1 with the 270 x 140 um partition)
       after the south pins were fixed. The top's own logic also has only
       about 3,000 of its 19,000 cells once port buffers and repeaters are
       counted.
     - medium
     - None to the rule, because ``PIPELINES`` is the sizing parameter and 6
       is accepted. The count is now defined as placed cells estimated at the
       first synthesis, the limits hold 400 Gb/s per pipeline, and a change
       to 6 comes with a new top floorplan before placement.

       The case happened. Run record R01 puts a partition at about 48,000
       placed cells, so ``PIPELINES`` is 6 with five write lanes
       (2,688 Gb/s). The partitions grew to 340.416 x 126.09 um, and the top
       is two rows of three at 1,064.6 x 338.85 um (3.14:1). The top's own
       logic came to about 8,800 cells at synthesis, against the 3,000
       planned.
     - Cell counts and the choice of ``PIPELINES`` in run record R01, and the
       top's cell count in its placement record.
   * - R10
     - All six lanes are full and ``out_ready`` is low for one cycle. A
       pipeline's held cell would leave in the next cycle beside the six
       cells that own that cycle's slots, so seven cells reach the write
       port.
     - high
     - A pipeline sends only in its own granted slots. A held cell waits in
       the egress FIFO for the pipeline's next owned slot.
     - test=backpressure (one-cycle stalls at full load), and the lane-limit assertion
       in every run.
   * - R11
     - The cell forced by aging has a low priority, so it is sent last in its
       window and is the first to go when a slot is lost to a stall. A
       granted queue has its age cleared, so the age starts again every
       epoch and the cell never leaves.
     - medium
     - In each window one cell of every granted priority is sent first,
       lowest priority first, and the rest follow in strict priority order.
     - test=arbiter with ``out_ready`` stalls, checking that every forced cell
       leaves.
   * - R12
     - A dequeue slot given up to drain a pending link word loses a granted
       slot. One such loss per epoch in the cluster gives 3,198.7 Gb/s,
       under the 3,200 Gb/s target.
     - high
     - Cells are read ahead of their send slots into the egress FIFO, so a
       drain cycle uses a read cycle that the pipeline does not need (at full
       load a pipeline sends in 15 of 20 cycles). With six pipelines about 10
       of the 100 slots an epoch are spare, and the fix stays.
     - test=workload (``FIGURE write_gbps``) and test=buffer.
   * - R13
     - Cell A is dequeued while its completed link word is still pending. A's
       address is freed and reused by a cell of another queue, and the stale
       word is then written over the new cell's link.
     - high
     - A queue's pending entry is cleared in the cycle its cell is dequeued.
     - Buffer pipeline model (``make model``) and test=buffer.
   * - R14
     - Every ring cycle carries a word, so a configuration read finds no free
       word for its reply.
     - medium
     - Every word takes a fixed 8 cycles (``RING_LATENCY``), which covers the
       slowest configuration read, and the reply is merged into the request's
       own word.
     - test=ring with a word in every cycle and reads of every target.
   * - R15
     - Found by a bench probe. LANES pipelines own every slot, so each
       reads in every cycle, and arrivals alternate between queues 8 and
       13. A completed link word that meets a dequeue read in its bank,
       with its queue's pending word and the spill word taken, makes the
       dequeue give way, and with no spare read cycle every such read
       costs an owned slot later. The scheduler still chooses reads for the
       current window that can no longer reach any of its slots, and after
       a lost slot it goes back to the current window behind a read already
       made for the next one. The cells of two windows then interleave, and
       a window starts with cells held over from the previous one while
       ``out_ready`` stayed high (window 41 of pipeline 3 sends priorities
       3, 3, 3, 2 against a grant order of 3, 2 x 10, 3 x 9). The Interface
       holds a cell over only after ``out_ready`` was low.
     - medium
     - A read for the current window is chosen only while one of its
       slots is at least four cycles ahead (issue to send), and none once
       a read for the next window has been made. Its unread grants then
       count as demand again, as for any lost slot. This is an RTL change
       after the freeze, in the scheduler (run record R17). One cell can
       still be held over when a waiting link word delays its read by a
       cycle in the last cycle that reaches the window, and the Interface
       now states it (section Epochs, demand and grants).
     - test=held_over (five pipelines on two queues for 100 epochs, then
       five more after their buffers were filled), which passes with every
       other bench run at both levels in run record R17. The cells it
       counts as held over with ``out_ready`` high fell from 428 to 120.
   * - R16
     - Found at the top's clock tree (run record R05). The west inputs are
       timed at the pins with a minimum delay of 0, and the top's clock
       reaches their first registers 0.66 ns after the pin at FF. Every
       ``ring_in_*`` and ``pt_in_*`` bit then misses hold by up to 631 ps,
       and hold repair cannot pad that much.
     - high
     - Open. The first west stages need a clock that leaves the pin early and
       travels east with the data, and the H-tree's insertion delay must
       come down. A top balanced to the routed partition's latency misses
       this hold by 417 ps more at SS (run record R13).
     - Hold at FF in the top's timing and in flat timing.
   * - R17
     - Found at the partition's clock tree (run record R04). A clock gate is
       clocked ahead of its registers by the depth of the tree under it, so
       an enable that arrives late in the cycle loses that much. The ingress
       gates took ``in_valid`` straight from the pin (-352 ps), and the
       buffer's ``pending_gate`` enables are a 15-gate compare of the tail
       pointers (-205 ps).
     - high
     - Gates with more than 32 registers are split by the flow. The ingress
       gates no longer wait for ``in_valid``. The pending gates are gone
       (run record R11): the pending words share the tail's gated clock and
       load on a fill. In the routed partition of run record R12 the worst
       setup path runs from the ingress's ``inject_index`` register into
       an SRAM's write data (-821.5 ps at SS), not through a clock gate.
     - Setup at SS in the partition's timing.
   * - R18
     - Found at the partition's clock tree (run record R04). The plan taps
       the SRAM clocks 50 ps early because the write paths have the slack to
       pay for it. After the tree the link bank's ``wd_in`` was the worst
       setup endpoint before repair (-163 ps).
     - medium
     - Open. The tap stays at the plan's 50 ps until the write data path is
       shortened or the lead is reduced.
     - Setup at SS in the partition's timing, and the SRAM input hold-buffer
       count (``scripts/sram_hold.tcl``).
   * - R19
     - Found at the partition's global route (run record R07). The ten SRAMs
       stand in one row across the middle and block M1 to M4, and the
       partition routes on M2 to M5, so a horizontal net crosses the row
       only in the 21 um strips above and below it or through the logic
       channels. The 18 um channel between the link macros, beside the
       queue manager, overflows at every capacity cut tried (100 edges at
       10%, 4,622 at 25%), and the first detailed route left 40,150
       violations.
     - high
     - Open. The placement density is down to 0.40, which spreads the logic
       but costs about 150 ps of setup. Trials at global route (run record
       R10) found the cause at the channels' ends, which every net between
       two facing macros must leave through. A 30 um link channel and
       partial blockages over the channels, at a density of 0.60, cleared
       the link channel's overflow and improved setup at global route from
       -950 to -645 ps, with 181 edges still over elsewhere. With the
       RTL of run record R11 that floorplan overflowed at 1,551 edges and
       the density of 0.40 at 410, so the flow keeps the latter. Its
       detailed route (run record R12) left 3,291 violations after five
       iterations, 2,552 of them within 20 um of the south edge, in the
       ingress band where the input bus enters and where the remaining
       overflow lies; the link channel has 86. Open.
     - Overflow map of the partition's global route, and the detailed
       router's violation count.
   * - R20
     - Found by the mutant check (run record R14). A fault that holds bit 1
       of ``pfc_port`` at 1 whenever no PFC message is sent changes no
       message, since every message loads the right port. The Interface
       gave ``pfc_port`` no value between messages, so a MAC that samples
       it without ``pfc_valid`` could see any port there.
     - low
     - The Interface now says that ``pfc_port``, ``pfc_class`` and
       ``pfc_quanta`` hold the latest message's values between messages
       and are 0 after a core reset, which is what the RTL does.
     - The bench's PFC monitor compares the three fields with the latest
       message in every cycle of every run. A copy of the RTL with this
       fault failed every run tried (buffer, pfc, workload) in cycle 17.
   * - R21
     - Found by the mutant check (run record R14, top survivor 105). A
       fault that reads the tail of queue 8 in pipeline 1 as bank 0 in the
       conflict flag drains a pending word into a bank that is being read
       and refills the spill word while it still holds a word. The cell
       behind the lost word then leaves corrupted or out of order. That
       needs the queue's tail, its pending word and the spill word all in
       bank 1 while a dequeue reads bank 1 as the queue receives a cell,
       and no bench run had one pipeline owning every slot on a few
       queues, where the link macros are busy in every cycle.
     - low
     - None to the design. test=slot_loss runs pipeline 1 alone on two to
       four queues of priority 2 (8 to 11) and reaches that state within
       about 500 cycles.
     - test=slot_loss and test=held_over. With the fault in a copy of the
       RTL both failed (cells with a corrupted tag word in queue 8), and
       the top's mutant check, run with test=held_over left out, caught 105
       with test=slot_loss.
   * - R22
     - Found by a probe with every register started at random at RTL, as
       the gate-level check starts its runs. A ``pfc_valid`` that starts
       high in the first cycles of the power-on reset, before the reset has
       acted, was kept by the bench as the latest PFC message. The bench
       never cleared that record during the power-on reset, so the PFC
       monitor of R20 failed in cycle 17, the first cycle of ``in_ready``,
       in 28 of 30 random starts and from all ones (test=reset and
       test=workload). The RTL was right, and its fields read 0 once the
       reset had acted.
     - low
     - The bench now clears its core state, the PFC record among it, in
       the cycle from which it judges the power-on reset (cycle 6), as it
       does four cycles after any later core reset. The monitor compares
       the fields from the end of every core reset, not only from the
       first cycle of ``in_ready``. No change to the design.
     - test=reset, in which pipelines 0, 3, 4 and 5 each send an XOFF
       with non-zero port, class and quanta before the second core reset,
       and the reset monitor, which expects the three fields at 0 in every
       test once a core reset has acted. Run record R21: reset and
       workload pass from zeros, from all ones and from random starts (30
       with the first fix, 10 with the XOFF). A copy of the RTL with the
       fields' reset removed fails test=reset from zeros in cycle 4 of the
       second core reset, and from random starts in cycle 6 of the
       power-on reset. With the first fix the R20 fault failed
       test=reset, test=pfc and test=workload.

Review of the one-row floorplan
-------------------------------

After the first full pass the plan moved to one row of six partitions
(plan, Revision 2). One more review of that floorplan, against the budgets,
found four faults, RV1 to RV4, now fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV1
     - A 143 x 300 um partition sized on the 8,300 um2 of cells placed
       before the tree holds about 10,000 um2 after the tree and hold
       repair. With 12,640 um2 of macros that is 53.8% of the core, and the
       reduced partition at 143 x 287 um reaches 56.2%, over the 55%
       allowed, before any ECO cell.
     - high
     - Partition 143.208 x 322.11 um, top about 970 x 334 um. The reduced
       partition is about 143 x 309 um.
     - Utilization at global route, run record R16: 49.9% of the core
       (9,913 um2 of cells, 63,011 cells). After the tree in run record
       R18, with the gated branches split to 15 um: 53.2% with a tree
       under every gate, 50.7% with the small gates driving their
       registers. The reduced partition: 52.1% after its tree (run record
       R20). After the ECO on the routed partition: 51.3% against the
       floorplan check's 51% (run record R28), a miss listed as pending.
   * - RV2
     - The ring's west stage on a clock tap near its pin is clocked about
       415 ps ahead of the top's registers at SS, against the port-register
       window of 47.6 ps. Pass-through stages taken from a spine where they
       stand sit 38 to 93 ps either side of their mean against 45.5 ps.
     - high
     - Every port register stays on balanced clocks within the window. The
       west inputs' hold at the pins is closed by delay on the data ahead
       of the first stage, and the top's insertion delay becomes a budget.
       Both pass-through stages take ``pt_clk`` at one depth from one point
       between them.
     - Open. The structure is built (run record R29): a tree of one
       buffer a channel hop, register taps by channel, both pass-through
       stages from one point, and SLVT BUFx4 chains ahead of the west
       stage. At global route the partition pins are at 420 to 427 ps at
       SS, ``ring_in_*`` misses hold at FF by 3.8 ps with 35.5 ps of setup
       left at SS, and the top's registers stand 44.3 ps after the
       partitions' at SS (the west stage's latest 59.7 ps), outside the
       window. A delay chain at the old insertion delay cannot close both
       checks (run record R27). The ``clocks`` check has not run on the
       top.
   * - RV3
     - A 50 um middle band has about 5,750 um2 of rows beside the link pair,
       and the per-queue tables hold 5,248 flops, about 4,800 um2 after
       repair, or 84% of those rows. The 42 um link macros leave 8 um beside
       them for about 780 nets.
     - high
     - Middle band of 71.5 um, which leaves 29.6 um beside the link pair;
       the side columns take part of the tables.
     - Global route of run record R16. With the link pair at the band's
       centre, 402 units of overflow lay in the middle band (181 of them
       over the link macros); with it in line with slices 1 and 3, 137 of
       the 182 units that the report places remain there (267 in all).
       Run record R18: 394 units after 10 congestion iterations (117 of
       the 175 placed in the middle band and over the link pair), 21 after
       50. Run record R24: with the link banks in the outer columns, facing
       across the band, the first pass has no overflow. Closed at global
       route.
   * - RV4
     - A 6 um north margin has 386 horizontal tracks against 510 ``arb_``
       and ``cfg_`` wires of pipelines 0 to 2, and a plain margin takes no
       repeater. Over pipeline 2, M6 carries about 1,160 wires, about
       135 um of height at 55% usage, where the plan counted 37 um for the
       pass-through alone.
     - medium
     - Every horizontal bus of the top on M6 over the partitions, with
       repeaters in the channels, in a band that the top's M6 straps leave
       or thin out over. IR drop checked on the grid as built.
     - Global route of run records R19 and R23. The router kept half of M6
       over the partitions for vias to their M5 obstruction (7,789 units of
       overflow, 6,995 on M6); given a view without it, the top routes with
       no overflow, and the buses take 56% of the band's M6 tracks at the
       worst cut. Blocking M2 to M4 over the north margin overflowed M6
       by 122 and was left out (run record R27). Open: the partition's
       static drop is 1.52% on VSS against 1.5% (run record R28), and the
       top's has not run on its new grid.
