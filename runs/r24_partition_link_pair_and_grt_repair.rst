R24: link banks in the outer columns, and repair on the global route
====================================================================

R18's run C reached global route with 60 units of overflow after 50
congestion iterations and setup at SS of -785.3 ps, against -62.4 ps after
the tree. These runs read why and fixed it in the floorplan, then turned the
repair on the global route's parasitics on again. Every run is the
partition alone at 8 threads on the netlist of R18, from commit f6c6a62
(floorplan) and the commit of this record (repair).

Cause
-----

The global route of run C was read net by net (router wire length against
each net's bounding box). In all, 974,295 um of routed wire stood against
635,928 um of bounding boxes, a normal ratio, but 456 nets ran more than
twice their box plus 40 um, 80,604 um of excess. The worst in the worst
path:

::

   net7670  fanout 7  bounding box 62.5 um  routed 451.4 um (M2 200.1, M3 248.5, M4 2.9)
   net7513  fanout 10 bounding box 95 um    routed 518 um
   net5435  fanout 3  bounding box 42 um    routed 436 um

Two groups made up nearly all of them. Nets from the west half to the link
pair's channel (x = 88 to 108 um) had to pass the link bank 0 at
x = 71.6 to 88.3 um through the 15.4 um below or the 14.2 um above it,
where the overflow of run C sat (x = 72 um, y = 125 to 140 um). Slice 1's
read data ran north through the same channel, which also held the link
logic. Detoured nets ran on M2 and M3 (36 to 46 ohm/um), so one BUFx2 on a
75 fF net gave 813 ps. The other group joins cells in the two channels of
one row, whose macros abut at the centre line and block M2 to M4 over the
whole 84 um.

Fix
---

The link banks now stand in the outer columns of the middle band: bank 0
over slice 0's bank 0 (x = 18.1 um), bank 1 under slice 3's bank 1
(x = 108.3 um), facing each other 73.46 um apart. Both row channels open
into the middle band, and nothing stands between the tables of the band.
The floorplan check passes (pairs facing, channels 20.00 and 73.46 um, the
link pair between the rows). The pointer chase (link ``rd_out`` to link ``addr_in``) now spans the band
and has 198.9 ps of slack at SS after the repair, against 106.9 ps in run
C.

With no overflow, the repair on the global route's parasitics was tried
again in the form R18 had dropped: slew and capacitance, then setup on the
tree's arrivals, with the router's own parasitics and each changed net
routed again by the incremental router. It ran without GRT-0229 and took
12 minutes at 8 threads. Its own view read -107.3 ps at the end, and the
stage's report -128.1 ps, so the estimate of the changed nets held to
within 21 ps. The same stage at 6 threads gave the same figures.

Results
-------

=====================================  ===============  ================  ================
global route                           R18 run C        R24, no repair    R24, repair
=====================================  ===============  ================  ================
overflow                               60 (50 iter.)    0 (first pass)    0 (first pass)
router time                            23 min 6 s       1 min 49 s        1 min 39 s
wire length (um)                       1,030,802        924,904           911,561 (first
                                                                          route)
setup at SS (ps)                       -785.3           -272.2            -128.1
setup TNS at SS (ps), endpoints        -609,988, 3,862  -180,091, 3,535   -8,478, 391
hold at FF (ps), endpoints             -110.7, 728      -84.4, 1,099      -93.4, 1,139
cells                                  63,787           63,864            64,282
utilization                            50.7%            50.8%             51.0%
SLVT share                             15.9%            16.3%             19.4%
slew and capacitance report lines      2,007            655               91
=====================================  ===============  ================  ================

After the tree the new floorplan read -184.1 ps at SS (307 endpoints), worse
than run C's -62.4 ps. The worst paths there run from ``in_data`` into the
ingress stage's one-hot queue registers, whose gated clocks arrive about
120 ps before the registers' mean after the gate moves of the tree stage.
The input budget counts from the mean, so these registers lose that time.
This is not fixed here.

What remains at global route
----------------------------

The failing endpoints after the repair, grouped:

- ``read_syndrome`` (-128.1 ps): the bank select fans out to the read
  capture muxes and the SEC-DED syndrome tree, which spans the slices.
- Row B's write data (slices 2 and 3, -230 to -253 ps before the repair):
  ``inject_double`` and ``inject_index`` feed the SEC-DED encoder in the
  ingress band, 150 to 240 um from row B, and the launching registers sit
  about 120 ps later in the tree than the macros' clock pins.
- The pending store and the link write address from ``stage_hot``
  (-110 and -199 ps before the repair): one register's buffer tree to 32
  queues' tables.

Hold at FF is left to the ECO, as before.

Detailed route
--------------

The repaired global route was routed in detail with the stage's five
iterations (``route_iterations 4``) in 45 minutes 25 seconds at a peak of
30.8 GB, against 1 hour 58 minutes and 3,291 violations left on the first
floorplan (R12):

::

   [INFO DRT-0199]   Number of violations = 31208.
   [INFO DRT-0199]   Number of violations = 7655.
   [INFO DRT-0199]   Number of violations = 6813.
   [INFO DRT-0199]   Number of violations = 1706.
   [INFO DRT-0199]   Number of violations = 925.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     57      0     27      0
   EOL                  0     26      0     36      0     20      0      4
   Metal Spacing        5     29      0     53      0     23      0      4
   Recheck              0      5      0     10      0      2      0      0
   Short                0     81      9    112      1     56      3     11
   eolKeepOut           0    102      0    108      0    120      0     21
   Total wire length = 797550 um.

The count still fell by about half an iteration when the stage stopped, so
more iterations, or the ECO's own router pass (15 iterations), are expected
to mend most of the rest.

Not run
-------

Extraction, the ECO, the final stage and sign-off were not run on this
routed database before this commit; the routed database is not committed
and is rebuilt by ``make pipe-route``. The top was not rebuilt on these
views.
The reduced outline's partition database (R20) still has the old link
position; its floorplan takes the same script, so it follows on its next
build.
