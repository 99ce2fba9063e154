Integration notes
=================

``ingress_cluster`` is one of the switch's eight ingress clusters, a hard
block in ASAP7 that uses M1 to M7 and has its supply pins on M7. It holds six
hardened ``ingress_pipe`` partitions, which use M1 to M5. The block has six
pipelines (``PIPELINES = 6``), so every per-pipeline bus is six fields wide
and the traffic manager's write port sees at most five cells per cycle
(2,688 Gb/s). What the ports and registers do is given in the Interface
document.

Figures marked (planned) come from the plan (section Revision 2: one row of
six) and wait for the runs of the new floorplan. The only routed databases so
far are those of run record R12, on the first floorplan.

Outline
-------

The plan's Revision 2 places the six partitions in one row, all in
orientation N, with each partition's ``in_`` and ``pfc_`` pins facing the
south edge and its ``out_`` pins the north edge. The arbiter, the ring's
middle stage, the configuration decode and the reset synchronizers sit in a
channel of about 36 um between pipelines 2 and 3.

=====================  ================================  ===========================
item                   base revision                     reduced revision
=====================  ================================  ===========================
die                    about 970 x 334 um, 2.9:1         same width, 96% of the
                       (planned)                         height, about 320.6 um
                                                         (planned)
partition              about 143 x 322 um at 50%         about 143 x 309 um at about
                       (planned)                         52%, 55% allowed (planned)
built so far           1,064.6 x 338.85 um, two rows     not built
                       of three partitions (R12, first
                       floorplan, superseded)
=====================  ================================  ===========================

Both revisions are built from the same frozen netlist, and the reduced one
must be proved equivalent to the base. Sizing, buffering and Vt changes are
allowed between them.

Pins
----

The block has 8,043 signal pins, counted from the RTL ports at six
pipelines, and two supply pins. R12's DEF has the same count on each edge.

=====  =====  ========================================================  ======
edge   pins   ports                                                     layer
=====  =====  ========================================================  ======
south  3,438  ``in_valid``, ``in_data``, ``in_ready``, ``pfc_valid``,   M5
              ``pfc_port``, ``pfc_class``, ``pfc_quanta``
              (573 per pipeline)
north  3,276  ``out_valid``, ``out_data``, ``out_ready``                M5
              (546 per pipeline)
west   668    ``core_clk``, ``pt_clk``, ``core_rst_n``, ``pt_rst_n``,   M4, M6
              ``cluster_id``, ``scan_en``, ``test_mode``,
              ``scan_in[17:0]``, ``ring_in_valid``,
              ``ring_in_data[63:0]``, ``pt_in_data[575:0]``
east   661    ``core_clk_out``, ``pt_clk_out``, ``scan_out[17:0]``,     M4, M6
              ``ring_out_valid``, ``ring_out_data[63:0]``,
              ``pt_out_data[575:0]``
area   2      ``VDD``, ``VSS``                                          M7
=====  =====  ========================================================  ======

Per-pipeline buses are packed vectors with pipeline 0 in the low bits.

- Every south and north pin lies straight under or over the partition pin
  that it feeds, so a pipeline's pins stay within that partition's width and
  follow the partition's own pin order. In one row every such pin faces its
  own partition, a few um away, on M5 (planned). R12, with two rows, also
  used M7 for the row beyond the adjacent one.
- West and east pins are on M4 and M6, as in R12, and stay in the lower 90%
  of the edge, below about 300 um (planned), so that the reduced outline
  keeps them. ``core_clk`` enters at mid-height of the west edge, where its
  tree starts (planned).
- Coordinates are in the LEF view and in the pin listing of the comparison
  (section Reduced outline).

Clocks
------

================  ====  ===========================  ===========  ==============================
clock             pin   period                       uncertainty  timing reference of
                                                     setup, hold
================  ====  ===========================  ===========  ==============================
``core_clk``      west  952 ps (1.05 GHz)            29, 8 ps     every core port except
                                                                  ``ring_out_*``
``pt_clk``        west  909 ps (1.1 GHz)             27, 8 ps     ``pt_in_data``, scan chains
                                                                  16 and 17
``core_clk_out``  east  ``core_clk``, divided by 1   29, 8 ps     ``ring_out_valid``,
                                                                  ``ring_out_data``
``pt_clk_out``    east  ``pt_clk``, divided by 1     27, 8 ps     ``pt_out_data``
================  ====  ===========================  ===========  ==============================

- ``core_clk`` and ``pt_clk`` are asynchronous, and no path joins them: the
  pass-through never meets core logic and no scan chain mixes the two. No
  clock group is set, so a path that appeared between them would be timed
  and fail.
- The forwarded clocks leave the trees at the depth of the east output
  registers, so ``ring_out_*`` change after rising edges of ``core_clk_out``
  and ``pt_out_data`` after rising edges of ``pt_clk_out``.
- In scan shift both clocks run at 10 ns with 29 ps and 8 ps of uncertainty.
- The ring and pass-through inputs are timed at our west pins against our
  clock there. The neighbour must launch them with the clock as it arrives
  at our pin. Their hold is closed inside the block by delay on the data
  ahead of the first stage (about 330 ps at FF on the ring's 65 bits,
  planned), because the first stages are clocked after our whole insertion
  delay. The top's insertion delay is to become a budget of the
  specification (plan, section Clocking); neither that delay nor the budget
  is built yet.
- South and north ports are timed from the mean clock arrival at our
  registers. The hand-off SDC names the register clock pin nearest that
  mean as the reference pin of each such port.

Port budgets
------------

The budgets are the specification's, given as external delays in the
``func`` mode. Every minimum delay is 0. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF, and cell and net
delays carry 5% of on-chip variation.

=====================================  ====  =====  ===============================  ========
ports                                  dir   edge   timed against                    max (ps)
=====================================  ====  =====  ===============================  ========
``in_valid``, ``in_data``              in    south  mean ``core_clk`` arrival        380
``in_ready``                           out   south  mean ``core_clk`` arrival        475
``pfc_valid``, ``pfc_port``,           out   south  mean ``core_clk`` arrival        430
``pfc_class``, ``pfc_quanta``
``out_valid``, ``out_data``            out   north  mean ``core_clk`` arrival        475
``out_ready``                          in    north  mean ``core_clk`` arrival        520
``ring_in_valid``, ``ring_in_data``    in    west   ``core_clk`` at the pin          400
``ring_out_valid``, ``ring_out_data``  out   east   ``core_clk_out`` at the pin      400
``pt_in_data``                         in    west   ``pt_clk`` at the pin            410
``pt_out_data``                        out   east   ``pt_clk_out`` at the pin        410
``scan_in`` (``shift`` mode)           in    west   mean arrival of the chain's      2,000
                                                    clock
``scan_out`` (``shift`` mode)          out   east   mean arrival of the chain's      2,000
                                                    clock
``core_rst_n``, ``pt_rst_n``,          in    west   none, maximum delay from the     909
``cluster_id``                                      pin
=====================================  ====  =====  ===============================  ========

Note that ``out_ready`` leaves the least time inside the block, which is why
it drives one register per pipeline and nothing else. ``scan_en`` and
``test_mode`` are constants in each mode (0 in ``func``, 1 in ``shift``).
In ``shift`` the ring and pass-through inputs are timed from the mean
arrival like every other port.

Resets
------

Each domain has its own asynchronous, active-low reset pin, synchronized by
two flops in that domain. The partitions get a synchronous ``rst_n`` from a
top flop, because the kit's scan flops have no asynchronous reset. What each
reset does at the ports, how long ``core_rst_n`` must stay low, and the first
cycles after each reset are given in the Interface document, section Resets.
``cluster_id`` is a strap and must be stable before the core reset ends. The
reset and strap pins have no hold check.

Configuration ring
------------------

A word passes through the block in exactly 8 cycles, whatever it addresses.
A word whose cluster field (bits 63:61) equals the ``cluster_id`` strap is
served on the way and leaves with its done bit (59) set. Bits 58:55 select
the target and bits 54:48 the register.

======  ==============  ====================================================
target  addresses       registers
======  ==============  ====================================================
15      0x00 to 0x15    top registers ``AGE_LIMIT``, ``EPOCH_COUNT``,
                        ``LAST_DEMAND[i]`` and ``LAST_GRANT[i]``
0 to 5  0x00 to 0x3F    registers of pipeline ``i``, with the PFC thresholds
                        and pause settings, ECC injection and counters,
                        ``BUFFER_FREE`` and ``QUEUE_COUNT[q]``
======  ==============  ====================================================

An unused target or address is answered with done set and zero read data.
The register map is in the Interface document, sections Top registers and
Pipeline registers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, as pins on M7 straps that
run the height of the block. In R12 the straps are 0.544 um wide at a pitch
of 10.8 um, with each ``VSS`` strap 0.672 um west of its ``VDD`` strap. The
chip's grid connects to them from above M7. Revision 2 keeps the M7 pins and
thins out the top's M6 straps over the band of horizontal buses (planned).

The specification allows 3% of static drop per rail, measured from our M7
pins. We share it out as 1.5% in the partitions and 1.5% in the top's grid,
10.5 mV each at 0.7 V, because the two drops add. Any drop in the chip's
grid above M7 comes on top of that.

Each 256x128 macro is counted at 6 mW and each 256x64 macro at 3 mW, so the
60 macros draw 324 mW. A partition measured 112.1 mW at TT on the workload
test, 83.7 mW of it in the macros (run record R13).

Reduced outline
---------------

The reduced revision gives a strip of 4% of the block's height along the
north edge to the traffic manager's write block, pending that block owner's
approval. It is built later as a flow variant from the same frozen netlist,
into ``build/ingress_pipe_reduced`` and ``build/ingress_cluster_reduced``.

- The width is unchanged and the north edge is about 13.4 um lower
  (planned).
- The partitions are implemented again at about 143 x 309 um, up to 55%
  utilization, with channels still at most 12 um (planned).
- Every west, south and east pin keeps its base layer and coordinates. The
  north pins follow the edge down and are spread again in their base order
  over the same span.

``scripts/compare_pins.py`` compares the pins of two DEF files (or two LEF
abstracts), lists every pin with its side, layer and coordinates in both,
and fails when:

- a west, south or east pin moved, changed layer or shape, or left its edge,
- a north pin left the north edge or is out of its base order along it,
- a supply pin changed layer or its straps no longer stand at the same x
  positions (they may be shorter),
- a pin disappeared, or a pin was added,
- an input cannot be read: a missing ``PINS`` section, an entry it does not
  parse, a count that differs from the declared one, or an unplaced pin.

A north pin that changes layer, or north pins that cover a different span,
are listed as notes. ``make pins-test`` runs the script on the cases in
``tests/cases`` (a base, a good reduced revision, and one bad revision for
each rule above) and checks that each ends as expected.

Estimates and open items
------------------------

- The SRAM macros have a typical timing view only. Every corner uses it with
  a 10% derate, so the Liberty views' arcs through an SRAM and every check at
  an SRAM pin are estimates.
- The kit has one set of extraction rules, so one SPEF (nominal) serves every
  timing corner.
- The SRAM macros are abstracts in the kit, so their cells are empty in the
  GDS.
- The top's constraints drive every input, the clock pins included, with
  ``BUFx4_ASAP7_75t_R``. The top's Liberty views therefore count that buffer
  into their clock arcs. The partition's constraints leave the clock pin
  undriven for its views.
- In the top's Liberty views the arcs of ``core_clk_out`` and ``pt_clk_out``
  are related to those pins themselves, because the forwarded clocks are
  defined on the output ports. Their cross-edge values (a falling output
  after a rising edge) are not meaningful and differ from one run to the
  next, so the views of two runs on one database can differ there. The
  forwarded clocks must be timed from the netlist, the SPEF and the SDC.
- The design is not signed off. The README lists every target against the
  measured result.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
(``6_final``) into ``build/handoff/<revision>/<block>/``. ``REVISION=reduced``
reads the reduced revision's build folders instead, and adds the pin
comparison of each level against the base, so that hand-off fails when a pin
outside the north edge moved. A database that is missing stops the hand-off,
and no flow stage is started from it. Views older than their database are
written again.

.. code-block:: sh

   make handoff                      # base revision
   make handoff REVISION=reduced     # reduced outline, with the pin comparison
   make pins-test                    # the comparison's own test cases

==============================  =============================================================
file                            content
==============================  =============================================================
``<block>.gds``                 layout, streamed by the flow, with the partitions merged into
                                the top
``<block>.lef``                 abstract with pins and obstructions over the used layers
``<block>.ss.lib``,             timing model at SS (0.63 V), TT (0.70 V) and FF (0.77 V),
``<block>.tt.lib``,             each corner written in an OpenROAD session of its own on the
``<block>.ff.lib``              extracted parasitics, because with several corners loaded the
                                fast view gets the slow delays
``<block>.v``                   final netlist
``<block>.pg.v``                final netlist with the supply connections, for LVS
``<block>.nominal.spef``        extracted parasitics
``<block>.func.sdc``,           constraints of each mode, read on the final database as the
``<block>.shift.sdc``           flow reads them and written back as plain SDC
``<block>.pins.txt``            pin comparison against the base (reduced revision only)
``sources.txt``                 the databases read, with size and date, and the flow's commit
``SHA256SUMS``                  checksums of every file of the revision
==============================  =============================================================

The top's Liberty views are written against the partition's views of the
same revision. On R12's databases the whole base hand-off took 7 min 10 s
with ``make -j2 handoff THREADS=1``, at most 1.6 GB for one session. None of
these files is kept in the repository.
