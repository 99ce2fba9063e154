R31: hold repair at the top and delay on the pass-through inputs
================================================================

The top had no hold repair after its tree stage. Its ECO stage only removed
unloaded buffers and tie cells, its global route stage repairs nothing
(``grt_repair_design 0``), and the tree stage's hold repair works on
placement estimates. Of the two west buses that are timed at the pins,
only ``ring_in_*`` had delay ahead of its first stage, although
``pt_in_data`` is timed the same way (plan, section Timing at the pins).

We gave the top's ECO a hold repair on the routed database and the tree
stage delay chains on ``pt_in_data``, and ran the top against the
partition's early views of the RTL before the mends of run record R30 (the
global route of its trial A,
clock latency 404.9 ps at SS and 260.1 ps at FF). The top ran from
synthesis to global route at 4 threads, and its detailed route was started
at 3. The scripts were first exercised on a top built against views of the
partition's global placement. The ratio limit below and the first and
third faults were found there, since ``pt_clk`` and the pass-through bus do
not depend on the partition's views; no other figure comes from it.

Delay on the pass-through inputs
--------------------------------

The first pass-through stage is clocked about 455 ps after the pin at FF
and 550 ps at SS, and its inputs missed hold at FF by up to 364 ps before
any chain (282 ps once the stage's slew repair had buffered their wires). A chain closes hold at FF within setup at SS only if it takes at
most 2.2 times as long at SS as at FF, per input (from the slacks of all
576 inputs at the tree stage). Measured in a chain of ten at 0.6 fF:

===================  ================  ================  =====
cell                 FF (ps a cell)    SS (ps a cell)    ratio
===================  ================  ================  =====
HB4xp67, RVT         35.8              110.1             3.08
HB4xp67, LVT         29.9              80.9              2.71
HB4xp67, SLVT        26.9              64.6              2.41
BUFx4, LVT           13.5              30.4              2.25
BUFx4, SLVT          12.7              25.1              1.99
===================  ================  ================  =====

Only SLVT buffers come under the limit, and they would take about 15,000
cells, which with the ring's chains would put the top past the SLVT limit
of 28%. The tree stage therefore puts LVT HB4xp67 chains ahead of each
first-stage gate, as long as the setup slack at SS allows, and leaves
hold short. The chain procedure is the ring's, which now stops a chain
where the input's setup slack runs out.

Three things went wrong on the way, each seen in a run:

- All chains at their gates, sized for hold alone (about 6,600 cells),
  overfilled the first pass-through channel's rows (DPL-0036). They are
  spread from 30 um below the gates to the highest.
- The global route took about 135 ps of these inputs' setup from the tree
  stage's estimate: ``pt_clk`` arrives earlier on M4 to M7 than on the M5
  estimate, and the 300 um wires are slower. The chains leave 150 ps.
- The tree stage's hold repair padded these inputs behind the west
  repeaters and between the gates and the registers, and left setup at SS
  at -221 ps. Their nets are dont-touch once the chains are in.

Sized before the stage's slew repair (run 1 below), the chains were cut
short on the unbuffered 300 um wires' slews, and some inputs kept 350 ps
of setup while hold missed at SS. Run 2 sizes them after it and is the
flow of this record (commit 0175931). Figures at global route, in
sessions of one corner:

=====================================  ==============  ==============
``pt_in_data`` (ps)                    run 1           run 2
=====================================  ==============  ==============
delay cells                            2,500           2,684
hold at FF                             -111.3 (524)    -93.6 (508)
hold at SS                             -92.4 (137)     -36.3 (78)
setup at SS                            +3.5            +12.9
=====================================  ==============  ==============

The hold misses at SS are on inputs whose chains stopped at the tree
stage's setup estimate and that have more setup at global route, such as
``pt_in_data[416]`` with 253.9 ps of setup at SS and -36.3 ps of hold. The
chain's cells rise faster than they fall, and with the derates that
input's hold path at SS takes 521 ps against 691 ps for its setup path.

The top's ECO
-------------

The ECO stage now reads the routed database's extracted parasitics for
each corner, repairs hold at SS and FF together with the kit's delay cells
at a 5 ps margin, puts SLVT BUFx4 ahead of the registers that the repair
leaves where setup allows, legalizes with every unchanged cell locked, and
routes the changed nets. Held out of the repair are the paths on
dont-touch port nets (into and out of the partitions, and ``pt_in_data``)
and the forwarded-clock outputs: with both corners loaded, ``ring_out_*``
read -276.5 ps of hold at FF, and 45.8 ps in a session of one corner.

The changed nets alone are routed again, where the partition's ECO routes
every wire. The top's route stage runs one router iteration, so routing
every wire would repeat the whole route, and the top's hold cells stand in
its channels beside locked cells on a global route without overflow.

On run 2's global route, with the router's estimates written as the
parasitics file (a scratch session, 1 thread):

::

   ECO routed, hold misses at SS: pt_in_data -40.2 ps (91), partition_ports -10.4 ps (13), from_partitions -5.5 ps (3)
   ECO routed, hold misses at FF: forwarded -276.5 ps (641), partition_ports -136.8 ps (1421), pt_in_data -95.0 ps (511), ring_in_ -14.9 ps (5), top_registers -13.2 ps (36)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   ECO: 19 delay cells on the endpoints that the repair left
   ECO after hold repair, hold misses at SS: pt_in_data -40.2 ps (91), partition_ports -10.4 ps (13)
   ECO after hold repair, hold misses at FF: forwarded -276.5 ps (641), partition_ports -136.8 ps (1421), pt_in_data -95.0 ps (511)
   ECO: added 109 resized 0 moved 0 removed 0

Setup at SS stayed at -779.7 ps on the same 933 endpoints (total -105,886
to -105,736 ps). The incremental global route gave each of the 466
changed nets a guide.

What stays
----------

- ``in_data`` into the partitions misses hold at FF by up to 135.4 ps
  (1,363 of 3,264 endpoints at global route). The nets run from the port
  to the partition pin and are dont-touch. On the worst, into pipeline 3,
  the input's reference register is clocked at 534.6 ps, the partition's
  pin at 350.4 ps, and the view asks for 315.1 ps after the pin, of which
  260.1 ps are the partition's own tree: the top's reference stands 76 ps
  before the partition's registers at FF, and the partition's early view
  misses 55 ps of its own at the pin, before the partition's ECO repairs
  hold. These close inside the partition or through the clock arrivals.
  ``out_ready`` misses by 10.1 ps at FF (2 endpoints) for the same reason.
- ``pt_in_data`` misses hold at FF by 93.6 ps and at SS by 36.3 ps (above).
  Closing it needs a first stage clocked earlier, within the port-register
  window, or chains that the SLVT limit does not allow.
- The partition's final views were not available. The ECO read its early
  views, which the final ones replace in ``make top``.

On the mended partition
-----------------------

The top was built again from synthesis to global route at 4 threads on the
early views of R30's rebuild (the mended RTL, commit bfe65c0). The repair
before the route first put a BUFx16f 25 um inside ``pipeline[4]`` on a net
across it, and legalization stopped on it (DPL-0036); the stage now moves
such cells to the channel beside the block, 19 of them here. The global
route has no overflow (1,587,867 um):

================  ==========================  ==========================
clock             setup at SS                 hold at SS, FF
================  ==========================  ==========================
``core_clk``      -692.3 ps (1,556)           3.6 ps; -37.5 ps (1,379)
``pt_clk``        58.1 ps                     -72.0 ps (313); -126.5 ps (548)
``core_clk_out``  -217.9 ps (13)              10.6 ps; -250.9 ps (65)
================  ==========================  ==========================

The ``core_clk_out`` hold figure at FF is the forwarded clock read with
both corners loaded (above). These are global route estimates against
early views; the top's ECO has not run on them.

What was not run
----------------

- The top's detailed route (``make top-route``, 3 threads, the first on
  the one-row floorplan) was terminated from outside the flow 46 minutes
  into its single iteration, when a partition route took 30 GB beside it
  and less than 20 GB stayed free. It had reached 60% with 9,011 router
  violations at 12.6 GB. It was not started again, so the extraction, the
  ECO on the routed database and the detailed route of its changes did
  not run. The ECO's repair, legalization and incremental global route ran
  only on the global-route database above, and whether the changed nets
  alone route clean at the top is not known.
- No flat timing, final stage or sign-off of the top.
- Hold repair at the global route stage (``flow/global_route.tcl``) was
  not added. The stage is shared with the partition, whose routed
  databases would all be built again, and the ECO repairs on the routed
  wires.
