Obernai-IBA ingress cluster
===========================

The cluster is the ingress buffer and fair-share PFC arbiter of one eighth of
a 25.6 Tb/s switch, built in ASAP7 for a 1.05 GHz core clock. Six ingress
pipelines each take one 64-byte cell per cycle from the parser, keep it in one
of 32 queues and send it to the traffic manager's write port in slots that a
central arbiter grants once per 20-cycle epoch. The write port takes five cells
per cycle for the whole cluster, so the arbiter hands out 100 slots an epoch.
The top also serves a 64-bit configuration ring and carries a neighbour's
576-bit read bus on that bus's own clock.

We harden one pipeline as the partition ``ingress_pipe`` and place it six
times in the top ``ingress_cluster``. We planned eight pipelines and six write
lanes, and the first synthesis moved the cluster to six (section Sizing
``PIPELINES``). What the ports and registers show is given in the Interface
document, and this plan points to its sections instead of repeating them.

=====================================================  =========================================
item                                                   name
=====================================================  =========================================
partition, hardened, 6 instances                       ``ingress_pipe``
top                                                    ``ingress_cluster``
core clock, 1.05 GHz (0.952 ns)                        ``core_clk``
pass-through clock, 1.1 GHz (0.909 ns), asynchronous   ``pt_clk``
forwarded clocks, east edge                            ``core_clk_out``, ``pt_clk_out``
resets, asynchronous, active low                       ``core_rst_n``, ``pt_rst_n``
partition reset, synchronous, from a top flop          ``rst_n``
modes                                                  ``func``, ``shift`` (``scan_en`` and
                                                       ``test_mode`` high, clocks at 10 ns)
sizing parameter                                       ``PIPELINES``, 6 (8 planned)
=====================================================  =========================================

Port names keep the prefixes ``in_``, ``out_``, ``pfc_``, ``ring_in_``,
``ring_out_``, ``pt_in_``, ``pt_out_``, ``scan_in`` and ``scan_out``, and at
the partition also ``arb_`` and ``cfg_``, because the limits match on them.

Partition
---------

Units and pipelines
~~~~~~~~~~~~~~~~~~~

Cells enter the partition on its south edge and leave on its north edge, and
the units follow that flow. Ingress logic fills the band south of the macro
row and egress logic the band north of it. The buffer holds 512 cells in two
banks of 256, each with a 256-bit free bitmap, and the 32 queues are linked
lists with head, tail and count.

A cell is written in this order:

1. Input register and a one-entry skid, so that ``in_ready`` leaves from a
   flop. Queue number ``{priority, port}`` from the metadata, and two
   (266,256) SEC-DED codes over the 512 data bits.
2. Free address from the bank that is not read in this cycle. Each bank's
   find-first runs a cycle ahead of its use.
3. Data write into that bank's four 256x128 macros. The link word of the
   queue's previous tail, held in flops (32 x 52 bits), is now complete.
4. The completed word waits in the pending store, one entry per queue, until
   its bank's link macro is idle.

A cell is read in this order:

1. Slot check and choice of queue in the send order.
2. Link read of the head (the pointer chase).
3. Data read one cycle later, from a registered address.
4. Bank select and capture in the channel between the two banks.
5. SEC-DED check and correction, bit 543 set on an uncorrectable error.
6. Egress FIFO, as deep as the read pipeline plus one, and output register.

The queue manager sits next to the link macros. It tracks occupancy against
the XOFF and XON thresholds, runs one pause timer per port and priority and
sends the PFC messages. Demand is registered at the end of phase 0, and the
grant loaded at the end of phase 17 drives the next epoch's send window. The
configuration registers are reached over the ``cfg_`` bus from the top.

Reads run ahead of the send slots, and the delay from slot to ``out_valid`` is
fixed at ``SEND_OFFSET`` (Interface, section Epochs, demand and grants).

The pointer chase is the partition's only loop through a macro. The link
``rd_out`` of either bank goes through bank select and the bypass back to the
link ``addr_in`` in one cycle, so that one queue can be dequeued on
consecutive cycles. The bypass has three sources besides the macro: the
pending store, the tail register and the enqueue of the same cycle. The SRAM
view gives 218 ps from clock to ``rd_out`` and 50 ps of setup, both typical
only, and sign-off derates such an instance by 10%. That leaves
952 - 29 - 240 - 55 = 628 ps for bank select, bypass and wire (estimate,
typical-only SRAM model). The data macros stay out of this loop because their
address is registered.

Macro rows
~~~~~~~~~~

===================  ==========  ====  ==========  ==============================================
macro                size (um)   each  area (um2)  content
===================  ==========  ====  ==========  ==============================================
``fakeram_256x128``  16.72 x 84  8     11,235.8    cell data, four macros (512 bits) per bank
``fakeram_256x64``   16.72 x 42  2     1,404.5     link word per cell (next pointer, descriptor,
                                                   check bits)
total                            10    12,640.3
===================  ==========  ====  ==========  ==============================================

The sizes are those of the kit's LEF views. Each macro has all its signal
and supply pins on M4, the signal pins along its west edge (the long side),
and obstructs M1 to M4 over its whole area.

The partition is laid out in bands from south to north, in the direction the
cells move.

==============  ===========  ==========================================================
band            height (um)  contents
==============  ===========  ==========================================================
ingress         40.5         skid and stage registers, SEC-DED encode, write steering
macro row A     84           data slices 0 (bits 127:0) and 1 (bits 255:128)
middle          71.5         link pair, queue manager, free lists, scheduler, pending
                             store, configuration
macro row B     84           data slices 2 (bits 383:256) and 3 (bits 511:384)
egress          41.0         egress FIFO, SEC-DED check, output registers
==============  ===========  ==========================================================

Each slice is a facing pair. Bank 0 is placed FN and bank 1 N, so that their
pin edges face each other across a 20 um logic channel that holds the
slice's write drivers, bank-select muxes and capture flops. The capture
flops of each slice are kept in its channel by a placement region during
global placement. The channel carries cells, so the 12 um limit on plain
channels does not apply to it. The backs of the two pairs of a row abut at the
partition's centre line, and slice 2 stands over slice 0 and slice 3 over
slice 1, so that the channels line up. Write data for row B and read data of
row A pass over the other row on M5, which the macros leave free: about 300
wires for each column against about 350 M5 tracks over a 16.72 um macro. The
side columns west and east of the pairs, 18.1 um wide, carry the rest and
part of the per-queue tables.

The link pair stands in the middle band in the outer columns, bank 0 over
slice 0's bank 0 and bank 1 under slice 3's bank 1, and faces across the
whole band (73.46 um between the macros). The queue manager, the per-queue
tables and the ends of both row channels then share one open area, and the
wires between them pass no macro. Two earlier positions failed at global
route. At the centre of the band the wires between the tables on either
side of the pair overflowed over it and beside it (run record R16). In line
with slices 1 and 3 the pair's own channel also carried slice 1's read data,
and every wire from the west half reached it through the 15 um beside a
link macro, where routes detoured to up to seven times their bounding box
(run record R24). The per-queue
tables (tail words, pending store, free bitmaps, head, tail and count, pause
timers) hold about half of the flops, about 4,800 um2 after repair, against
about 7,800 um2 of rows in the middle band.

A pair is 16.72 + 20 + 16.72 = 53.44 um wide, two pairs take 106.9 um of the
143.208 um width, and 18.1 um of rows stay on each side. Macro origins lie on
the site grid and on a multiple of 2.16 um in height, where the rows and the
M4 tracks meet, so that every macro pin lies on a track.

Partition outline
~~~~~~~~~~~~~~~~~

We size the partition for its placed cells after the clock tree and repair,
not for the synthesized netlist.

=============================  ==========  =============================================
item                           area (um2)  basis
=============================  ==========  =============================================
standard cells at synthesis    6,487       42,403 cells, 10,497 flops (run record R01)
placed standard cells          8,300       about 51,000 cells (run record R12)
cells after tree and repair    10,000      run records R12 and R15
macros                         12,640      table above
total                          22,640      cells after repair and macros
=============================  ==========  =============================================

We take 143.208 x 322.11 um (2,652 sites of 0.054 um by 1,193 rows of
0.27 um, 46,128 um2, within the 46,500 um2 that the limits allow). The cells
after repair and the macros use 22,640 / 46,128 = 49.1%. The width comes from
the top's aspect ratio with one row of six (section Floorplan), the height
from the bands above: 40.5 + 84 + 71.5 + 84 + 41.0 = 321 um and the margins.

The reduced outline takes 4% of the top's height, about 13.4 um, off the
north edge. The partition is then implemented again at 143.208 x 308.61 um
(1,143 rows, 44,195 um2), where the same cells use 51.2%, under the 55%
allowed there, with room for 0.55 x 44,195 - 12,640 = 11,667 um2 of cells.

Port budgets
~~~~~~~~~~~~

The partition's port budgets come from the top's wires. Each partition's
``in_`` and ``pfc_`` pins face the die's south edge and its ``out_`` pins the
north edge, about 6 um away, so a south or north port takes the top's pin
budget plus about 20 ps for a port buffer and the short wire (25 ps for an
output, which also drives the top's output load). No bus crosses a partition,
so the 180 ps crossing allowance of the first floorplan is gone.

The ``arb_`` and ``cfg_`` ports run between a partition register and a top
register in the centre channel. The farthest are pipelines 0 and 5, whose
pins lie at the middle of their north edges: 3 x 155.2 - 71.6 + 18 = 412 um
along the die on M6, about 400 um from pin to register once the register
stands at the channel's near side. At 180 ps per 210 um with repeaters
(0.86 ps/um, the rate the first floorplan measured for its crossing buses)
that is 343 ps. The top register adds about 70 ps of clock-to-output or
30 ps of setup (SDFHx1, LVT, slow corner). ``rst_n`` comes from a top
register in the centre channel too. Scan data meets a lockup latch in the
channel west of the partition, and 60 ps covers that wire.

==============================  ===  ==================  ====  ==========  ======
partition ports                 dir  at the top (ps)     wire  budget      left
==============================  ===  ==================  ====  ==========  ======
``in_valid``, ``in_data``       in   380 input delay     20    400 input   523
``in_ready``                    out  475 output delay    25    500 output  423
``out_valid``, ``out_data``     out  475 output delay    25    500 output  423
``pfc_*``                       out  430 output delay    20    450 output  473
``out_ready``                   in   520 input delay     20    540 input   383
``arb_grant``, ``arb_epoch``    in   70 clock-to-output  343   420 input   503
``cfg_*`` inputs, ``rst_n``     in   70 clock-to-output  343   420 input   503
``arb_demand``, ``cfg_rdata``   out  30 setup            343   380 output  543
``scan_in``                     in   476 falling edge    60    536 input   387
``scan_out``                    out  0                   60    60 output   863
==============================  ===  ==================  ====  ==========  ======

All figures are in ps, budgets are rounded up to 10 ps, and what is left
inside the partition is 952 - 29 - budget. The smallest share is that of
``out_ready``, which is why it drives exactly one flop and nothing else. Flat
timing across the hierarchy checks the sum on every path.

Top
---

Units
~~~~~

The top's own logic stands in the channels between the partitions (section
Floorplan). During global placement a region holds each unit, with the
gates around its registers, in its channel, and the regions are removed
after it.

============================================  ====================  ===========================
unit                                          channel               height (um)
============================================  ====================  ===========================
ring west stage (``u_ring_west``)             ring west             193.59 to 320.59
first pass-through stage (``pt_middle``)      pass-through first    193.59 to 320.59
ring middle stage and decode (``u_ring``)     centre                6.48 to 328.59
arbiter and epoch counter (``u_arbiter``)     centre                6.48 to 328.59
reset synchronizers, partition reset root     centre                6.48 to 328.59
second pass-through stage (``pt_out_data``)   pass-through second   193.59 to 320.59
ring east stage (``u_ring_east``)             ring east             193.59 to 320.59
partition pin drivers                         see below             320.59 to 328.59
partition reset drivers                       see below             8 um around the rst_n pins
bus repeaters                                 every channel with    as the channel's unit
                                              cells
============================================  ====================  ===========================

The stages and the repeaters of the edge and pass-through channels stand in
the bus band, where their buses run, and leave its top 8 um to the pin
drivers.

- The arbiter holds the demand input registers, the aging pass, the eight
  strict passes, the water fill, the slot schedule and the grant output
  register, with the age counters (6 x 8 x 6 bits) and the rotating
  pointers. Its farthest partition pins are about 400 um away (section Port
  budgets). The algorithm is given in Interface, section Arbitration. The
  epoch counter beside it drives ``arb_epoch`` to every partition.
- The ring has three stages. The west and east stages stand in the edge
  channels beside their pins, and the middle stage, with the decode, the
  ``cfg_`` master and the ``cluster_id`` strap register, in the centre.
  Every word leaves after ``RING_LATENCY`` cycles.
- The pass-through has two stages of 576 flops on ``pt_clk``, in the
  channels a third of the way in from each end (between pipelines 1 and 2,
  and between 3 and 4), one partition away from the centre channel. The
  bus runs from the west pins to the first stage, through the centre to the
  second and on to the east pins, all on M6 in the band. Only the first
  stage has a reset, and the second is cleared one cycle later by copying
  it. The pass-through never meets core logic.
- Each domain has a two-flop reset synchronizer. The partitions get
  ``rst_n`` from a top flop, because ASAP7 scan flops have no asynchronous
  reset. It is taken at the core synchronizer's own output, ahead of the
  buffers that synthesis put in for the top's loads, through one root
  buffer, and each partition has its own BUFx12 driver in the channel west
  of its ``rst_n`` pin. Pipelines 1 and 5 are driven from the channel east
  of them, since the one west of them is plain. The gates that clear the
  ring's west stage take the reset from pipeline 0's driver in their own
  channel instead of from the centre, about 450 um away.
- Each partition's 90 ``cfg_`` and ``arb_`` inputs (``cfg_valid``,
  ``cfg_write``, 7 address bits, 32 write data bits, ``arb_epoch`` and 48
  grant bits) have a BUFx12 driver of their own in the channel beside the
  partition on the way to the centre. Where that channel is plain, the
  driver stands in the channel on the partition's other side, which is
  about 75 um from the pins instead of 225 um. Pipelines 0 and 5 are
  therefore driven from the edge channels, 1 from the first pass-through
  channel, 2 and 3 from the centre and 4 from the second pass-through
  channel (run record R25).
- Every net from a unit, a partition or a west or east port to units in
  other channels gets one BUFx12 repeater in each channel with cells on the
  way, so that no wire runs over more than two partitions and a plain
  channel. A partition output drives its own wire to its first repeater in
  the channel beside it, and a partition whose neighbour on the way is
  plain has its first repeater in the channel on its other side, about
  75 um from its pins (run record R25). Run record R19 placed 3,167
  repeaters on 2,448 nets.
- The south and north ports have no cell at the top. Each lies straight
  under or over the partition pin that it feeds, and the partition's own
  port buffer drives the wire (section Port budgets).

The nets of the pin drivers, the reset drivers and the partition outputs up
to their first repeater are dont-touch. A repeater or hold buffer on them
would stand over a partition, where no row lies within the legalizer's
reach (DPL-0036), so hold on these paths is padded ahead of the driver, in
the channel.

The top's own logic came to about 8,800 cells at synthesis (run record R01),
with 3,453 flops of which 1,152 are the pass-through, against the 3,000 cells
planned. With port buffers and repeaters, a placement on the first
floorplan gave about 28,900 cells. On one row the south and north ports
take no cell at the top, and at global route the top holds fewer.

============================  =======  ============================
top cells, global route       count    basis
============================  =======  ============================
from the synthesized netlist  11,941   run record R19
hold cells                    3,973    run record R19
all cells                     25,712   run records R19 and R23
cell area (um2)               4,282.5  run records R19 and R23
============================  =======  ============================

The rest are the repeaters and drivers above, taps, clock buffers and the
buffers of the repair ahead of the route. The hold cells rest on the
partition's global-placement views (run record R19).

Epoch timeline
~~~~~~~~~~~~~~

The loop from demand registered to grant loaded is fixed at cycles 0 to 17,
so extra stages cannot help it. The arbiter does one priority per cycle, and
only one priority can need the water fill, because that step uses up every
remaining slot.

========  =========  ===========================================================
cycle     level      step
========  =========  ===========================================================
0         partition  ``arb_demand`` registered
1         top        demand input register, one wire cycle from the farthest
                     partition (about 400 um)
2         top        aging pass, forced cells taken off demand, capacity and
                     remaining slots
3 to 10   top        one priority per cycle, full grant when the demand fits
11 to 13  top        water-fill level search, 2 bits per cycle
14        top        leftover slots after the rotating pointer
15        top        start slots by wrap-around over the lanes
16        top        grant output register
17        partition  ``arb_grant`` loaded
========  =========  ===========================================================

Floorplan
~~~~~~~~~

The top is one row of six partitions, all in orientation N, and pipeline
``i`` is the ``i``-th partition from the west. The top's own logic stands in
the channels between the partitions. The south and north margins are plain
and hold no cell.

=========  ========================================================  ==========
direction  parts (um)                                                total (um)
=========  ========================================================  ==========
width      6 x 143.208 partitions + 109.08 of channels (below)       968.328
height     6.48 south + 322.11 partitions + 6.48 north               335.07
=========  ========================================================  ==========

The outline is 968.33 x 335.07 um (0.324 mm2), an aspect ratio of 2.89:1.
Partition origins lie on multiples of 0.432 um in x, where sites (0.054 um)
and M5 tracks (0.048 um) coincide, and at y = 6.48 um, a multiple of 2.16 um
where rows and M4 tracks coincide, so the partitions' pins stay on the top's
tracks. The west half is laid out on that grid and mirrored, so that the two
pass-through stages and the partitions' clock pins stand at equal distances
from the centre channel.

========  ===========
pipeline  x from (um)
========  ===========
0         15.120
1         164.592
2         322.704
3         502.416
4         660.528
5         810.000
========  ===========

The channels, from west to east:

===================  ==================  ==========  ==================================================
channel              x (um)              width (um)  contents
===================  ==================  ==========  ==================================================
ring west            0 to 15.12          15.120      ring west stage, beside the west pins
plain                158.328 to 164.592  6.264       no cell
pass-through first   307.800 to 322.704  14.904      first pass-through stage (``pt_middle``)
centre               465.912 to 502.416  36.504      arbiter, ring middle stage and ``cfg_`` decode,
                                                     epoch counter, reset synchronizers and the
                                                     partitions' reset flop
pass-through second  645.624 to 660.528  14.904      second pass-through stage (``pt_out_data``)
plain                803.736 to 810.000  6.264       no cell
ring east            953.208 to 968.328  15.120      ring east stage, beside the east pins
===================  ==================  ==========  ==================================================

The pass-through channels sit a third of the way in from each end. Every
channel with cells also holds the repeaters of the buses that pass it and
the drivers of the partition pins nearest to it, so that no wire runs over
more than two partitions and a plain channel. A partition's ``cfg_`` and
``arb_`` inputs are driven from the nearest channel with cells on the way to
the centre, and its ``rst_n`` from the one west of it, or east where that one
is plain. The plain channels stay under the 12 um limit.

The 6.48 um margins carry only the south and north ports, each straight
under or over the partition pin that it feeds and on that pin's layer. On
the west and east edges the clocks stand at the partitions' mid-height
(167.5 um) on M6, the resets, strap and scan just below them on M4, and the
ring and pass-through on M6 from 193.7 to 301.5 um, inside the bus band and
the lower 90% of the edge (301.56 um). The order on every edge is given in
the Integration notes, section Pins.

Bus band
^^^^^^^^

The top routes over the partitions on M6 and M7 only, and the floorplan
obstructs M1 to M5 over each of them. Every horizontal bus of the top runs on
M6 in a band of 135 um under the partitions' north edge (y = 193.59 to
328.59 um). In the edge and pass-through channels the stages and repeaters
of those buses are placed at the band's height. The partition pin drivers take the top 8 um
of the band. Below the band M6 is open to the top's other nets.

The M6 straps are pairs of 0.288 um wires 0.096 um apart. They stand every
5.4 um below the band (36 pairs) and every 27 um in it (5 pairs), so the
strap metal covers 2.1% of the band's height against 10.8% below it.

The worst cut lies beside the centre channel, over the east half of pipeline
2 (and the west half of pipeline 3). The pass-through runs from its first
stage to its second through the centre, and the ring word on its way to the
middle stage crosses it. Each pipeline has 170 ``arb_`` and ``cfg_`` wires
(48 demand, 48 grant, 1 epoch and 73 for the ``cfg_`` bus), and all three
pipelines of the west half reach the centre channel through this cut,
pipeline 2 from the pins at the middle of its north edge. We count the
``cfg_`` buses per pipeline, although address and write data could be shared.

=============================================  =====================
bus                                            wires at the worst cut
=============================================  =====================
``pt_middle``, first to second stage           576
ring, west stage to middle stage               65
demand and grant, 3 pipelines x 96             288
``cfg_`` and ``arb_epoch``, 3 pipelines x 74   222
total                                          1,151
=============================================  =====================

M6 has a pitch of 0.064 um, 15.6 tracks/um, from the technology LEF and the
flow's track definitions. We let the buses take 55% of the tracks, as in the
first floorplan's strip, so the band needs 1,151 / (0.55 x 15.6) = 134 um,
and we keep 135 um. Its 2,109 tracks lose 5 x 0.672 / 0.064 = 52 to the
straps, and the buses take 1,151 / 2,057 = 56% of the rest. The remainder
goes to the taps of the repeaters and drivers and to the jogs of vertical
routes. The global router holds back a quarter of every layer and counts 6
wires in each 0.57 um gcell, 1,385 across the band over pipeline 2 (run
record R23), of which the buses would take 83%.

Note that the global router also keeps half of a layer's capacity over a
macro's obstruction on the layer below, for vias down to it. Over the
partitions' M5 obstruction that left M6 with 3 wires a gcell, 684 across the
band, and the buses overflowed it (run records R19 and R23). The global route
stage therefore routes against a copy of the partition's abstract without its
M5 obstruction, with the floorplan's own M5 obstruction in its place, and
restores the abstract before the database is saved.

M7 runs vertically over the partitions and carries the straps (pairs of
0.544 um every 10.8 um) and the vertical routes. No bus of the partitions'
south and north edges passes over a partition.

Clocking
--------

``core_clk`` enters the west edge on M6 at the partitions' mid-height
(167.5 um). The top's tree stage builds two kinds of tree on it: one by
script to the six partition clock pins, and the tree builder's balanced
trees for the top's own registers, delayed to match the partitions'
registers. ``pt_clk`` enters 2 um above it and has only the builder's tree,
for the pass-through stages and its synchronizer.

Partition tree
~~~~~~~~~~~~~~

Each partition has its clock pin at mid-height of its west edge. Buffers
can stand only in the five channels that have rows, so the tree is built
of hops between them, one BUFx16f a hop, at the partitions' mid-height. The
root in the west channel drives three heads in the first pass-through
channel. Pipeline 0 is reached over two 300 um hops (out and back),
pipelines 1 and 2 through the centre channel and back, and pipelines 3 to
5 through the centre channel to the second pass-through channel. The hops
are mostly wire, whose delay is the same at SS and FF, and every pin's
path crosses about the same length of wire, so the pins match at both
corners. Each pin is trimmed by BUFx4 on its own arrival, since two
drivers stand 150 um from their pins. Clock wires are buffered only above
400 um, so each hop keeps one buffer (run record R29).

The first tree of this floorplan placed a BUFx12 every 90 um, which
stacked several steps in one channel, and took the pins to 899 to 988 ps
at SS (run record R27). The hop tree takes them to 420 to 427 ps at SS and
305 to 335 ps at FF at global route (run record R29, run C).

Top registers and forwarded clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has one register tap beside its pin drivers. Every top
register and clock gate moves to the tap of its channel, and the builder
builds only the tap nets and the gated nets. Each tap is delayed by a BUFx4
chain, set in two rounds so that the registers stand nearest the
partitions' registers (pin arrival plus the partition's own tree, which
its timing views record) at the worse of SS and FF. ``pt_clk`` takes the
same hops to one point in the centre channel and one hop from there to
each pass-through stage (run record R29).

``core_clk_out`` and ``pt_clk_out`` each leave from the tree net whose
arrival is 80 ps ahead of the registers that launch the data beside them
(``ring_out_*`` and ``pt_out_data*``), so that the forwarded clock reaches
the pin about as the data leaves (run record R25).

All figures below are at global route unless noted, and rest on the
partition's global-placement views, which carry no clock latency. The
top's tree was therefore balanced against the partition clock pins alone.

========================================  ==================  ==================  ==================
clock arrival (ps)                        R19, tree stage     R19                 R23
                                          (placement)
========================================  ==================  ==================  ==================
partition clock pins, SS                  923.8 to 956.2      1,067.2 to 1,248.1  848.7 to 881.5
partition clock pins, FF                  not recorded        747.1 to 967.2      555.1 to 632.4
top registers, mean at SS                 1,153.2             929.7               not recorded
``core_clk_out`` at SS (target)           1,246.4 (1,133.2)   not recorded        not recorded
``pt_clk_out`` at SS (target)             1,057.2 (926.7)     not recorded        not recorded
========================================  ==================  ==================  ==================

The spread of 181 ps in R19 came from branches that followed the
overflowing route's detours. With the route fixed in R23 the pins are again
within 32.8 ps at SS. Setup at SS against the forwarded clocks misses by
47.3 ps on ``core_clk_out`` and by 194.6 ps on ``pt_clk_out`` in R23.

Design review RV2
~~~~~~~~~~~~~~~~~

Every port register must stay within 5% of the period of its domain's mean
clock arrival at every corner, 47.6 ps either side on ``core_clk`` and
45.5 ps on ``pt_clk``. The tree stage builds part of the fix of design
review RV2.

================================================  ====================================================
RV2 fix                                           in the flow
================================================  ====================================================
port registers on balanced clocks                 Built. The ring's west and east stages and both
                                                  pass-through stages are sinks of the builder's
                                                  trees on their channels' register taps.
port registers within the window                  Not met at global route. The top's mean stands
                                                  44.3 ps after the partitions' registers at SS,
                                                  and the west stage's latest register 59.7 ps
                                                  after them (run record R29, run C). The
                                                  ``clocks`` check has not run on this top.
west-input hold closed by delay on the data       Built. Each ``ring_in_*`` input has a chain of SLVT
ahead of the first stage (about 330 ps at FF on   BUFx4 ahead of the west stage, sized for hold at
the ring's 65 bits)                               FF; at global route hold misses by 3.8 ps at FF with
                                                  35.5 ps of setup at SS (run record R29, run C).
top's insertion delay a budget of the             Measured, not yet set. At global route the
specification                                     partition pins are at 420 to 427 ps at SS and
                                                  305 to 335 ps at FF, and the top's registers at
                                                  863 and 562 ps on average (run record R29, run
                                                  C). With SLVT BUFx4 chains on the ring's inputs,
                                                  hold at FF and setup at SS can both be met while
                                                  the west stage arrives within about 560 ps at FF.
both pass-through stages on ``pt_clk`` at one     Built. Both stages take one hop from one point in
depth from one point between them                 the centre channel (run record R29).
================================================  ====================================================

At the global route of R23, where hold is not repaired, hold at FF on
``core_clk`` misses by up to 289.1 ps on the west inputs, and 3,391
endpoints fail.

Clock routing
~~~~~~~~~~~~~

The H-tree's routing rule of the first floorplan, double width and spacing
on M6 and M7, is not applied. The top's global route stage removes the
builder's double spacing from every clock net (``clock_spacing_rule 0``),
and the top's clock nets route on M4 to M7 at plain width and spacing
(run record R29). On the one-row floorplan the router
dropped the double spacing one clock net at a time when the route
overflowed, with ten more iterations of about three minutes after each
(GRT-0273). Ahead of the route, clock wires are estimated with M5's
parasitics (19 ohm/um) rather than the platform's average.

Partition clocks
~~~~~~~~~~~~~~~~

Each partition builds its own tree from its clock pin.

Synthesis gives each enable one clock gate, and the largest gates hold up to
577 registers. The tree under such a gate is four levels deep, so the gate
is clocked about 250 ps ahead of its registers and its enable path loses that
much. Before the tree is built, each gate with more than 32 registers is
copied, and its registers are shared among the copies by location.

The macros' clock pins are tapped about 50 ps ahead of the flops that launch
their inputs, which covers the macros' 50 ps hold time without hold buffers
(estimate, typical-only SRAM model). The write paths pay those 50 ps from
their slack, the read paths gain them, and the pointer chase runs from macro
to macro and is not affected.

Timing at the pins
~~~~~~~~~~~~~~~~~~

West inputs and east outputs are timed at the pins. The neighbour sends with
our clock at our pin, and the east outputs go with the forwarded clocks.
South and north ports are timed from the mean clock arrival at the
registers. The first ring and pass-through stages see the whole insertion
delay as hold against the pin, so their inputs need hold delay at the fast
corner (table above).

Scan
----

Scan is full, with ``scan_en`` and ``test_mode``, and every clock gate is an
ICG whose test pin is on ``test_mode``.

=========  ===================================  ==============================================
level      chains                               content
=========  ===================================  ==============================================
partition  8 on ``core_clk``                    about 1,310 flops each (10,497 / 8, run
                                                record R01)
top        16 on ``core_clk`` (chains 0 to 15)  three partition chains and about 140 top flops
                                                each, about 4,100 flops
top        2 on ``pt_clk`` (chains 16, 17)      the 1,152 pass-through flops, 576 each
=========  ===================================  ==============================================

In the partition no chain crosses a macro row. The rows cut the flops into
three bands (the ingress band with the lower part of row A's channels, the
middle band with the parts of both rows next to it, and the egress band with
the upper part of row B's channels), and each band takes two or three
chains. A band's cut may lie anywhere within a row's height, because a
channel's flops are reached from either band through the channel's open
end, so the cuts are set where the chains come out of equal length. Within a
band the flops are linked in 5 um vertical strips, up one strip and down the
next, so that no link passes over a macro.

The six partitions have 48 chains. We stitch them as 16 top chains of three
rather than 12 of four, so the scan ports stay as they were (``scan_in[15:0]``
on ``core_clk``, ``scan_in[17:16]`` on ``pt_clk``). Top chain ``c`` runs west
to east along the row through chain ``c mod 8`` of every other partition,
chains 0 to 7 through the even pipelines and 8 to 15 through the odd ones,
so that 16 x 3 covers all 48 partition chains. The top flops are cut by
height into one part per chain, 143 or 144 flops each (run record R19).
A lockup latch follows each partition chain, because the partition's flops
and the top's flops are on different branches of the tree. No chain mixes
clock domains, and no chain ends on the first stage of a synchronizer.

Power grid
----------

=========  ==============================================  ====  =====================
level      grid                                            pins  static drop per rail
=========  ==============================================  ====  =====================
partition  M1 and M2 rails, M4 and M5 straps               M5    1.5%
top        M1 and M2 rails and M5 straps in the channels,  M7    1.5%
           M6 and M7 straps over the whole die
=========  ==============================================  ====  =====================

The drops of the two levels add, so the specification's 3% per rail is
shared out as 1.5% in the partition and 1.5% at the top. At 0.7 V each share
is 10.5 mV. In the partition the M5 straps cross the macro row and join the
macros' M4 supply pins.

The top's grid is built at its floorplan stage. Every strap is a VDD and
VSS pair.

=====  ==========  ==========  ============  ==========  ================================
layer  direction   width (um)  spacing (um)  pitch (um)  where
=====  ==========  ==========  ============  ==========  ================================
M1     rails       0.018                     0.54        rows, in the channels
M2     rails       0.018                     0.54        rows, in the channels
M5     vertical    0.12        0.072         5.4         channels
M6     horizontal  0.288       0.096         5.4         below the bus band, 36 pairs
M6     horizontal  0.288       0.096         27          in the bus band, 5 pairs
M7     vertical    0.544       0.128         10.8        whole die, with the supply pins
=====  ==========  ==========  ============  ==========  ================================

- The M6 straps thin out over the bus band to a fifth of their density, so
  that the buses keep their tracks (section Bus band). The margins and
  plain channels have no rows and so no rails.
- The partitions' M5 supply pins join the M6 straps that cross them, and
  the M6 straps join M7 over the partitions as well. The M6 to M7 vias are
  the kit's wide power vias, set at cut pitches of 0.34 and 0.08 um so that
  the deck's V6 width and spacing hold (run record R11).
- The grid keeps 0.9 um clear of each partition, less than the cells'
  keep-out of 1.0 um. At 1.0 um the M5 straps stopped 0.096 um short of the
  rail next to each partition, which then had vias only at its far end (run
  record R14). At 0.9 um the straps reach those rails.
- The floorplan stage checks that every rail has vias at most 16.2 um
  apart, three M5 strap pitches. Run record R19 gives 5,970 rails on M2
  that pass.

No IR drop figure exists for this grid. The static drop of the grid as
built, with the thinned straps over the band, has not run (run record R19,
design review RV4).

Each 256x128 macro counts 6 mW and each 256x64 macro 3 mW, so the macros of a
partition draw 8 x 6 + 2 x 3 = 54 mW, or 77 mA at 0.7 V. The flops' clock
pins alone take about 8 mW (10,497 x 0.75 fJ at 1.05 GHz, from the typical
Liberty and the flop count of run record R01). Until the workload has given
the logic's power, we plan the grid for as much again as the macros, about
108 mW or 155 mA per partition and 0.93 A for the six. The measured figure comes from the power run record.

Layers and threshold voltage
----------------------------

=========  ===============  ==============  ==============================================
level      signals          clocks          pins
=========  ===============  ==============  ==============================================
partition  M2 to M5         M4 and M5       M5 on the south and north edges, M4 on the
                                            west edge
top        M2 to M7         M4 to M7        south and north on the partition pin's layer
                                            (M5), west and east on M6 (clocks, ring,
                                            pass-through) and M4 (resets, strap, scan)
=========  ===============  ==============  ==============================================

- M1 holds cell pins and rails only, at both levels. The partition's clock
  layers come from run record R07.
- The partition's abstract obstructs M1 to M5 over the whole partition and
  has no shape on M6 or M7. The top's floorplan obstructs M1 to M5 over
  each partition too, so the top crosses the partitions on M6 and M7 only.
  Its horizontal buses run on M6 in the bus band, and M7 carries the
  vertical routes and the straps (section Bus band).
- The top's global route stage routes against a copy of the abstract
  without its M5 obstruction and puts the abstract back before the
  database is saved (section Bus band, run record R23). The congestion
  estimate after placement and the ECO's incremental global route still use
  the abstract, and so see only half of M6 over the partitions (run record
  R23).
- Ahead of the route, the top's signal wires are estimated with M6's
  parasitics (12 ohm/um), the layer of its long buses, and its clock wires
  with M5's (section Clocking).
- SLVT cells are at most 28% of the cells at each level, measured on the
  final netlist by our own script. LVT is free.

RTL freeze
----------

The RTL is frozen at the tag ``rtl-freeze-1`` on commit dd4f8c9 (``git tag
rtl-freeze-1 dd4f8c9`` makes the tag again in a clone without it), after the
first pass through clock trees and routing, with the testbench covering 99.04% of its lines and
96.89% of its branches. From there an RTL change needs a reason from a
report, a design review finding or a failing test, and CI runs the coverage
check with the bench. The changes that the first pass called for and that
are not in the frozen RTL are listed as open in the design review (R16 to
R19). Three changes followed the freeze, each for a sign-off report or a
review finding (run record R11): assertions armed once a reset has been
seen, read data registered on its 16 used bits, and the pending registers
on the tail's gated clock (design review R17). A fourth, for a failing
gate-level test (run record R13), arms the scheduler's assertions only
after two reset cycles in a row. It changes assertion code only. A fifth,
for the failing bench run test=held_over (design review R15, run record
R17), changes the scheduler's read choice: a read for the current window
is chosen only while one of its slots is at least four cycles ahead, and
none once a read for the next window has been made. A sixth, for the
failing bench runs test=lost_slot+pfc_state and test=port_round_robin (run
record R30), counts a lost slot's cell as demand again from the next
registration, sends PFC messages from the pause state instead of its
changes, and keeps the round robin over ports from resting on a read
dropped at the window switch.

Reduced outline
---------------

The traffic manager's write block may take a strip of 4% of the top's height
along the north edge, 13.40 um of the base's 335.07 um. We take 50 rows
(13.5 um), so the reduced top is 968.328 x 321.57 um, built from the same
frozen function. The reduced revision is a variant of the flow with its own
build folders (``build/ingress_pipe_reduced``, ``build/ingress_cluster_reduced``),
its own block settings (``flow/ingress_pipe_reduced``,
``flow/ingress_cluster_reduced``, which source the base's files and change
the outline) and its own sign-off configurations.

- The margins and channels keep their sizes, so the partitions give up the
  whole strip and are 143.208 x 308.61 um, at 51.2% of cells after repair and
  macros (section Partition outline).
- In the partition, the ingress band and macro row A stay. Row B moves down
  6.48 um, three steps of the 2.16 um macro grid, which leaves a middle band of
  65.0 um, and the egress band loses 7.02 um (34.0 um are left).
- The partitions keep their origins, so every south pin of both levels keeps
  its coordinates.
- West and east pins keep the base's layers and coordinates at both levels.
  In the partition they stay at the mid-height of the base's middle band
  (160.8 um), inside the reduced middle band (125.04 to 190.08 um). At the
  top the clocks, resets, strap and scan stay at the base partitions'
  mid-height (167.5 um), and the ring and pass-through pins from 193.6 to
  301.6 um, inside the reduced bus band (180.1 to 315.1 um). They lie in the
  lower 90% of the base's edge, not of the reduced one (289.4 um), and the
  clocks are no longer at mid-height of the reduced partition, so the
  floorplan check's rules for these two fail on the reduced outline.
- North pins move down with the edge and are spread again over the same
  span in the base's order.

The pin comparison between the two revisions must show no moved pin outside
the north edge. ``make handoff REVISION=reduced`` runs it on both levels, and
``make signoff-reduced`` runs it beside the signoff command.

Equivalence and scan order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reduced configuration has a ``[frozen]`` table that starts from the
base's final database of its level and keeps ``logic``, ``ports`` and
``pin_order``. Sign-off then proves that only sizes, buffers, cloned gates
and Vt differ and that every edge keeps its pins in order. No cell is listed
as an exception.

The scan chains are part of that logic, since the flow inserts them. Both
revisions read the same synthesized netlist, and global placement swaps the
same flops and stitches them by band as in the base. The base then orders
each chain again by clock arrival once its tree is built (section Scan), on
its own placement, so chains stitched or ordered on the reduced placement
would link other flops than the base's. We therefore read the chains out of
the base's final database, one element a line (a flop, a lockup latch or a
partition's chain), through any buffers and delay cells on the links, and
stitch the reduced revision in that order at its tree stage, where the base
orders its own. The reduced flow does not order them again. The stitch stops
when a flop of the order is missing from the design, when a scan flop is on
no chain, or when a chain does not trace back as ordered.

We did not start from the base's final netlist instead. It carries the
base's tree, hold cells and repair buffers, which would have to be stripped
before the partition is placed again, and global placement would stitch over
its chains unless the block's scan settings were turned off, which the
floorplan check reads. With the synthesized netlist every stage of the
reduced flow is the base's own, and only the source of the scan order
differs.

``make pipe-reduced``, ``make top-reduced`` and ``make signoff-reduced``
build and judge the reduced revision. Because the scan order and the
``[frozen]`` start are the base's final databases, make builds the base to
its final stage first. ``PIPE_BASE_ORDER`` and ``TOP_BASE_ORDER`` name
another base stage to read the order from, for trials before the base is
routed.

Sizing ``PIPELINES``
--------------------

At the first synthesis we count each level's cells, add the port buffers,
repeaters and the growth from scan, tree and repair, and set ``PIPELINES`` to
whichever of 8 and 6 brings the cluster nearest 235,000 placed cells. With a
partition of P cells and a top of about 19,000, the two are equally near when
8P + 19,000 - 235,000 = 235,000 - 6P - 19,000, that is at P = 30,857. Eight
therefore stays unless a partition passes about 30,900 placed cells.

+-----------------------------+-----------+---------+---------+---------------+
| placed cells                | partition | top     | cluster | ``PIPELINES`` |
+=============================+===========+=========+=========+===============+
| plan estimate               | 27,000    | 19,000  | 235,000 | 8             |
+-----------------------------+-----------+---------+---------+---------------+
| run record R01, 8           | 48,000    | 19,000  | 403,000 |               |
+-----------------------------+-----------+---------+---------+---------------+
| run record R01, 6           | 48,000    | 19,000  | 307,000 | 6             |
+-----------------------------+-----------+---------+---------+---------------+

A partition came to 42,000 to 47,000 cells at synthesis and about 48,000 to
51,000 placed, well above the 30,900-cell point, so ``PIPELINES`` is 6. The
table keeps the plan's 19,000 for the top. The larger top estimate under Top
(about 28,900) adds about as much to either choice and does not change the
result.

The limits hold 400 Gb/s per pipeline, 2,400 Gb/s for six. The write port's
5 lanes give 5 x 512 bit x 1.05 GHz = 2,688 Gb/s, so 2,400 Gb/s needs 89.3
of the 100 slots of an epoch and about 10 slots an epoch are spare. The
workload test measures 2,688 Gb/s (``FIGURE write_gbps``) at 6 pipelines.
Six pipelines came with the new top floorplan (two rows of three, wider
partitions) before placement.

Decisions
---------

The architecture left these points open. The Interface document settles
them, and the Design review gives the case behind each.

- Egress slots. A pipeline raises ``out_valid`` only in cycles of its own
  granted slots. A cell held by ``out_ready`` waits in the egress FIFO for
  the pipeline's next owned slot (R10).
- Send order. Each window opens with one cell of every granted priority,
  lowest priority first (R11). The Interface gives the whole order, section
  Epochs, demand and grants.
- Read-ahead. Cells are read ahead of their send slots into the egress FIFO,
  so a cycle spent draining a pending link word uses a spare read cycle
  while the pipeline has one (R12). A pipeline that owns every slot on two
  to four queues has none, and loses up to about 9% of its owned slots to
  drain cycles (R15). The bench measures 8.0% in that case (test=slot_loss,
  run record R17).
- Pending link words. A queue's pending entry is cleared in the cycle its
  cell is dequeued, so a stale word never reaches a reused address (R13).
  The buffer pipeline model (``make model``) checks this.
- Ring latency. Every word leaves after ``RING_LATENCY = 8`` cycles, which
  covers the slowest configuration read, and the reply travels in the
  request's own word (R14).
- Ring write against an internal update. When both hit one register in the
  same cycle, the ring write wins and the internal update of that cycle is
  lost.
- Reset alignment. Every pipeline raises ``in_ready`` for the first time in
  the same cycle after a core reset, and epoch 0 begins in that cycle.
