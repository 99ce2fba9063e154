R07: partition placement density, clock tree and routing
========================================================

``make pipe-cts pipe-grt pipe-route pipe-final pipe-gds pipe-abstract`` from
the floorplan of R02, on the flow of commit 60f9b13, 8 threads for
placement, the tree, the global and the detailed route, 7 for the final
stage and the views. The RTL is the
frozen one (``rtl-freeze-1``).

Why the first detailed route did not converge
----------------------------------------------

R06's router left 40,150 violations after its first iteration, most of them
on M2:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    713      0    239      0
   EOL                  0   2162      0    986      0    379      0     27
   Metal Spacing      459   1134      0   1879      0    607      0     34
   Recheck              8   3512      0   2681      0    747      0     85
   Short                0   4714    269   2566     51   1163     29    140
   eolKeepOut           0  10323      0   3063      0   2039      0    141

The clock tree database of R04 was read cell by cell in 20 um squares. The
placer had packed the logic between the outer SRAM columns to the 60%
target (up to 72% in the squares along the south edge) and left the 41 um
west of the first column and the 42 um east of the last almost empty:

::

   cell area in um2 per 400 um2 square, R04 (x from the west edge, um)
         0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300
   y 40  1     0     0    43     0   123    78     0   218     0    94    95     0    93     0     0
   y  0  1     0    61   155   132   265   289   248   241   242   278   230   161   133    48     0

A global route of the same database with the platform's kind of capacity
cut (30%, where R06 used 10%) overflowed at 14,244 edges, nearly all of them
in the squares from x = 120 to 280 um and y = 20 to 80 um, around the link
pair and the queue manager. With 10% the same route showed no overflow, so
the router received guides that were full to the last track across that
area. A cut of 30% with every cell padded by one site each side made it no
better (14,244 overflowed edges, wirelength 817 mm against 711 mm): padding
raises the local density where it is already highest.

The partition routes on M2 to M5 only, four layers where the platform's
density of 0.60 assumes six. The placement density is now 0.40, so that the
placer spreads the logic over the whole free area.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R02 and R04 (density 0.60)
     - this run (density 0.40)
   * - setup at SS, placed, ideal clocks
     - -44.6 ps
     - -162.8 ps
   * - wirelength, global-route estimate at placement
     - 623 mm
     - 742 mm
   * - setup at SS after the tree
     - -205.2 ps
     - -353.6 ps
   * - hold at FF after the tree
     - -11.0 ps (repair stopped at its buffer limit)
     - -0.9 ps (repair finished)
   * - hold buffers
     - 11,390
     - 10,541
   * - cells, utilization
     - 62,210, 52.7%
     - 62,256, 52.7%

The wider spread costs about 120 ps of setup at placement and 150 ps after
the tree: the worst paths are the link bank's read through the bypass
compare into ``bypass_word_q`` and the ``pending_gate`` enables (design
review R17), which now span longer wires.

The tree step also moves the clock pin of a gate whose registers trail the
registers' mean by more than 20 ps to an earlier net of the tree, by as much
as its enable's setup slack allows (10 ps kept). R04's skid gates had
trailed by about 100 ps; in this run the largest lag before hold repair was
52 ps, and three gates were moved by about 20 ps. The enable slack is read
before ``repair_design`` and the hold repair, so it is pessimistic, and the
gates of the skid registers (27 ps lag) were kept where they were.

Global route
------------

With the new placement and the 10% cut, the route overflowed at 100 edges,
all but a few in the 18 um channel between the two link macros (x = 161 to
179 um, y = 41 to 83 um), through which much of the partition's east-west
traffic passes below M5. A 25% cut overflowed at 4,622 edges in the same
middle band, so the cut stays at 10%.

The repair on routed parasitics that followed ran for over 40 minutes
without finishing its first pass. A stack sample showed why: each repeater
sent the incremental router through its maze stage again
(``GlobalRouter::updateDirtyRoutes`` under ``RepairDesign::makeRepeater``).
The partition now leaves that repair out (``grt_repair_design 0``) and
mends slew and capacitance on placement parasitics just before the route,
with the case values of ``scan_en`` and ``test_mode`` lifted as at
placement. Without that, the ``test_mode`` net to the 202 clock-gate copies
that the tree stage adds reached 3.5 ns of slew.

The same route showed the cause of most of the setup loss between the tree
and the global route in R06 too: the clock nets were routed on M2 and M3,
and the launching registers of the worst paths were clocked at 888 ps at SS
against 539 ps at the tree stage. The partition's clock nets now stay on M4
and M5 (``clock_routing_layers``), as the platform does; that took the same
registers to 742 ps (459 ps at the tree stage) and raised the overflow to
550 edges, still in the link channel.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              901378        347973           38.60%             3 /  0 /  9
   M3             1218426        515281           42.29%             0 /  4 / 32
   M4              895974        254875           28.45%             7 /  1 / 269
   M5              858786        142612           16.61%             1 / 14 / 240

   Corner ss, propagated clocks, slack in ps (global route)
   core_clk         -950.2 -1067344.6       5316     -237.2        711

   Corner ff, propagated clocks, slack in ps (global route)
   core_clk         -233.6   -16331.0        177     -210.6       2154

Setup at SS is now -950 ps at global route, against -478 ps in R06. The
worst endpoints are still the ``pending_gate`` enables (R17): a 22-gate
compare of the tail pointers whose last nets cross the middle of the
partition, with the gate clocked 236 ps ahead of the launching register.
2,568 pins break the slew limit on the global route's parasitics, mostly
long nets that the placement estimate had judged short.

Detailed route
--------------

Five iterations (``route_iterations 4``) on 8 threads, at a peak of 28.0 GB
beside the top's router:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 35,442 (R06: 40,150)
     - 29
   * - 1
     - 8,934
     - 29
   * - 2
     - 7,624
     - 23
   * - 3
     - 1,346
     - about 15
   * - 4
     - 814
     - about 10

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     34      0     46      0
   EOL                  0     10      0     28      0     18      0      7
   Metal Spacing        9     14      0     43      0     21      0      8
   Recheck              1      9      0      4      0      0      0      0
   Short                0     53      8    113      5     49      2     39
   eolKeepOut           0     42      0     89      0    129      0     33

The first iteration's count fell by only 12% with the lower density, so
most of the 35,000 were the router's ordinary first-pass conflicts, which
the later iterations cleared. Of the 814 left, 732 lie in one 20 um square,
x = 160 to 180 um and y = 40 to 60 um, which is the link channel where the
global route overflowed (design review R19). ``check_antennas`` found no
violation.

Final stage
-----------

The first final stage stopped in fill: with fillers and decaps of the first
Vt only, the placer found none for a gap beside an RVT cell
(``[ERROR DPL-0050] No fillers found for RVTN.``). Fillers and decaps now
come in all three Vts; 119,145 were placed. Extraction took about two
minutes.

::

   Corner ss, propagated clocks, slack in ps (final, extracted)
   core_clk        -1015.2 -1252834.1       5512     -247.4        655

   Corner ff, propagated clocks, slack in ps (final, extracted)
   core_clk         -237.9   -20096.5        257     -202.4       1874

The views for the top were written from the final database, one corner a
session. The clock latency that the top's tree allows for is now 626.0 ps
at SS, 508.1 ps at TT and 439.3 ps at FF.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``scripts/scan_shift.py``, ``6_final.v``)
     - PASS: 8 chains of 1,359 and 1,360 flops (10,876), 1,616 shift
       cycles, 2,052 bits compared, 268 s
   * - SLVT share (``scripts/check_slvt.tcl``)
     - PASS: 9.1%, 5,641 of 62,265 cells
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - FAIL on utilization only: 52.7% of the core against the check's 51%
       (the plan's 50% and its margin); keep-out, pins, orientation, plain
       channels (widest 0.02 um), layers (signals on M2 to M5 only) and
       scan pass
   * - SRAM inputs (``scripts/sram_hold.tcl``, FF, extracted)
     - MISS: no hold cell and 688 plain buffers ahead of the inputs of the
       ten SRAMs, but hold at their inputs is missed by up to 54.7 ps. The
       taps set at the tree stage gave each SRAM 42 to 60 ps of lead at SS
       on placement parasitics; routed and extracted, at FF, the leads are
       18.7 to 64.4 ps, and the first link macro is clocked 33.3 ps after
       its flops (-54.7 ps), the second 32.6 ps ahead (-10.6 ps).

Sign-off
--------

``signoff run signoff/ingress_pipe.toml -j 7`` on the final database, 55
minutes, beside the top's router. The run was made without ``--record``, so
its ``record`` check errs. Verdict:

::

   SIGNOFF FAIL ingress_pipe (not signed off): 18 passed; failed: gatesim, rtl, structure,
   routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, grid, crossings, equiv, parasitics, macros, corners, constrained, sdc
     - pass; ``equiv`` proves all 653 outputs and 10,876 register next states of
       the final netlist equal to the synthesis netlist
   * - bench, coverage, mutants
     - pass: the bench through the top; 99.7% of the partition's lines and
       97.6% of its branches; 26 of 30 and 20 of 20 mutants caught
   * - power, ir
     - pass: 111.4 mW at TT on ``test=workload`` (83.7 mW in the SRAMs);
       static drop 0.82% (5.7 mV) against 1.5%, with ideal supplies on the M5
       pins
   * - slack
     - fail: setup -1,015.2 ps at SS, -528.7 at TT, -260.3 at FF; hold
       -247.4 ps at SS, -204.0 at FF; shift mode meets setup with 4.5 ns
   * - clocks
     - fail: port registers up to 147.6 ps from the mean (47.6 allowed);
       clock-pin slew up to 532 ps at TT (60 allowed) at 1,333 pins; latency
       657 ps, skew 396 ps
   * - electrical
     - fail: about 3,200 pins over the slew limit, 15 over capacitance
   * - structure
     - fail: the upper 16 bits of ``cfg_rdata`` are constant and the upper 16
       of ``cfg_wdata``, grant bits 47:45 and cell bit 543 unread, all as the
       interface specifies; they are now listed under ``[[allow]]`` with that
       reason
   * - rtl
     - fail: 16 outputs (``cfg_rdata[31:16]``) and 179 register next states
       differ from the RTL, and 616 RTL registers have no partner in the
       netlist; not diagnosed yet. The gate-level simulation below passes
       every test at seed 1 on the same netlist.
   * - gatesim
     - fail: every test fails at time 0 with registers started at random
       (seed 2) or at ones, on the top's arbiter assertion
       ``a_leftovers_placed``, which samples the arbiter on the first clock
       edge before the reset synchronizer has cleared it. With seed 1 all
       eight tests pass on both the synthesis and the final netlist.
   * - routing, drc, lvs
     - fail: thousands of corner-spacing misses on M2 and M3 and 18,215 of V1
       enclosure by M2, 13 database wires missing from the GDS, and 40
       shorts. Sign-off noted that the final database had no patch wire: the
       final stage wrote it after extraction, which drops them.

Patch wires
~~~~~~~~~~~

The final stage now writes the database and the DEF before extraction
(commit 1a31232). Run again that way (the DEF grew from 50 to 98 MB), the
layout checks read:

::

   signoff run signoff/ingress_pipe.toml --only structure,routing,drc,lvs --out build/signoff/ingress_pipe_patch
   PASS  structure    7 of 7 items passed
   OPEN  lvs          6 of 7 items passed       39 shorts; no database wire missing from the GDS
   OPEN  routing      4 of 27 items passed      800 markers, 768 of them in the link channel
   OPEN  drc          3 of 4 items passed       M4.S.1, 2 markers, in 91 of the die's 455 windows

The corner-spacing and V1 enclosure misses of the full run are gone, and
the 13 wires missing from the GDS with them. What remains is the router's
own: the link channel of design review R19. The structure check passes with
the ``[[allow]]`` entries. The full run's other checks were not run again on the
new database.
