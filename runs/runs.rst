Runs
====

One row per run that decided something. Timing is setup at SS and hold at
FF, at ideal clocks until a clock tree is built and propagated after it, in
ps. Area is placed cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2), utilization
   * - R01
     - ingress_pipe, 270 x 140 um
     - before the RTL's first commit
     - placed
     - -543.1
     - -615,720
     - 11.5 (SS)
     - not run
     - not run
     - 7,756, 54.9%
   * - R02
     - ingress_pipe, 340 x 126 um
     - 3c9cf9c
     - placed
     - -44.6
     - -1,226
     - -0.4
     - 0
     - not run
     - 8,277, 49.7%
   * - R03
     - ingress_cluster, 1,064.6 x 338.9 um
     - 3c9cf9c and the top's placement setting
     - placed
     - -1,439.5 (core_clk), -101.6 (pt_clk)
     - -66,610 (core_clk)
     - 0.4
     - 0
     - not run
     - 5,748 (own cells; partitions as macros)
   * - R04
     - ingress_pipe, 340 x 126 um
     - 7d9fcd9
     - clock tree
     - -205.2
     - -34,081
     - -11.0
     - not run
     - not run
     - 9,521, 52.7%
   * - R05
     - ingress_cluster, 1,064.6 x 338.9 um
     - 00b3bfc
     - clock tree, global route
     - -313.1 (core_clk), -111.4 (pt_clk); -344.2 and -249.7 at global route
     - -225,966 (core_clk)
     - -630.8 (core_clk); -922.8 at global route
     - 0
     - not run (detailed route stopped)
     - 7,190 (own cells; partitions as macros)
   * - R06
     - ingress_pipe, 340 x 126 um
     - dd4f8c9
     - global route; detailed route stopped in its second iteration
     - -478.4 at global route
     - -272,913
     - -171.3
     - 0 (26.3% usage)
     - 40,150 after the router's first iteration
     - not measured after routing
   * - R07
     - ingress_pipe, 340 x 126 um
     - 60f9b13
     - placed at density 0.40, clock tree, global route, detailed route (five iterations), final, GDS, views
     - -162.8 placed (ideal clocks); -353.6 after the tree; -950.2 at global route; -1,015.2 final (extracted)
     - -1,252,834 (final)
     - -0.9 after the tree; -202.4 final (extracted)
     - 550 edges (10% cut), in the link channel
     - 814 router violations, 732 of them in the link channel
     - 9,528, 52.7%
   * - R08
     - ingress_cluster, 1,064.6 x 338.9 um
     - 60f9b13, from R05's global route
     - detailed route (first iteration only), final, GDS
     - -423.2 (core_clk), -315.9 (pt_clk), final (extracted, flow's report)
     - -327,633 (core_clk)
     - -654.9 at FF, -951.4 at SS (core_clk)
     - 0 (R05)
     - 10,023 after the first iteration (7 threads)
     - 7,190 (own cells; partitions as macros)
   * - R09
     - both levels
     - b087183 (partition of R07; top of R08 with the ECO and final stages)
     - top ECO stage and final; full ``signoff run`` of both levels; flat timing at SS and FF; scan-shift simulation of both final netlists
     - partition -1,015.2; top -423.2 (core_clk, ``signoff run``); flat -1,040.7 at SS
     - partition -1,254,000; top -136,500 (core_clk, ``signoff run``)
     - partition -204.0; top -669.6 (``signoff run``)
     - not rerun
     - partition 800 routing markers, 39 shorts; top 7,141 routing markers, 855 shorts
     - partition 9,530.6, 52.7%; top unchanged less 36 cells
   * - R10
     - ingress_pipe, 340 x 126 um, trials
     - f94ac1d with the trial changes beside R10
     - placed at density 0.60, clock tree, global route (three floorplans)
     - best -67 placed, -276 after the tree, -566 to -861 at global route
     - -616,475 at global route (trial 3)
     - -57.5 to +5.5 after the tree
     - 181 (trial 3, none in the link channel) to 432
     - not run
     - about 52.2 to 52.7%
   * - R11
     - ingress_pipe, 340 x 126 um
     - the commits that add R11 (three RTL changes, synthesis)
     - synthesis, floorplan to global route: R10's trial 3 (A), a softer variant (B), R07's floorplan (C, kept)
     - -807.0 (A), -747.3 (C) at global route
     - -800,915 (A), -1,692,542 (C) at global route
     - -134.5 (A), -173.0 (C) at global route, FF
     - 1,551 (A), 3,434 (B), 410 (C)
     - not run
     - 51,715 cells synthesized; 50.5% (A), 50.7% (C) placed
   * - R12
     - ingress_pipe, 340 x 126 um
     - 201cd56 (RTL, synthesis and floorplan of R11, run C)
     - synthesis to GDS and final views; full ``signoff run`` twice (the second after the bench's ring monitor was corrected)
     - -821.5 (final, extracted; ``signoff run``)
     - -1,945,225 (final)
     - -148.9 (``signoff run``)
     - 410 at global route
     - 3,291 router violations after five iterations; 4,373 routing markers, 1,112 shorts; 287 DRC markers in 91 of 455 windows
     - 9,920.1, 53.6%
   * - R12
     - ingress_cluster, 1,064.6 x 338.9 um
     - 201cd56, early views from the partition's clock tree, ECO and final stages on its final views
     - synthesis to GDS; ``signoff run`` of every check but ``drc``; flat timing; scan-shift simulation
     - -644.8 (final, flow's report)
     - -950,315 (final)
     - -616.9 (final, flow's report)
     - 0 at global route
     - 10,574 router violations after one iteration
     - 7,193.6 at global route (44,324 cells)
   * - R13
     - ingress_cluster, 1,064.6 x 338.9 um
     - R12's databases; every check of ``signoff run`` in groups
     - sign-off of R12's top (no change to the layout)
     - -559.4 (``signoff run``)
     - -165,700 at the registers (``signoff run``)
     - -631.3 (``signoff run``)
     - 0 at global route
     - 7,715 routing markers; 1,506 DRC markers in 728 of 3,638 windows
     - 7,193.6 at global route (44,324 cells)
   * - R13
     - ingress_cluster, 1,064.6 x 338.9 um, trial
     - 18da3a6 on R12's partition, early views from its global route
     - synthesis to global route; timed against the final views
     - -588.3 (global route, final views)
     - -129,091 (same)
     - -1,065.4 (same)
     - 0 at global route
     - not run
     - 7,198.5 at global route (44,367 cells)
   * - R14
     - ingress_cluster, 1,064.6 x 338.9 um
     - R12's databases; a whole ``signoff run``, with a 40 GB swap file
     - sign-off of R12's top (no change to the layout): ``SIGNOFF OPEN``
     - -559.4 (``signoff run``)
     - -165,700 at the registers (``signoff run``)
     - -631.3 (``signoff run``)
     - 0 at global route
     - 7,715 routing markers; 1,506 DRC markers in 728 of 3,638 windows
     - 7,193.6 at global route (44,324 cells)
   * - R14
     - ingress_pipe, 340.4 x 126.1 um, trial
     - the ECO stage of this record on a copy of R12's ``5_route.odb``
     - routed database repaired and legalized; the router's ECO pass stopped on DRT-1231
     - -343.4 (routed wires, placement estimates for the changed nets)
     - -715,350 (same)
     - -148.8 (not repaired)
     - not run
     - not reached
     - +474 cells, 2,531 resized
   * - R15
     - ingress_pipe, 340.4 x 126.1 um, control
     - this netlist (RTL of 41bfb27) with the tree stage of 2ae39af
     - global route
     - -851.5
     - -1,796,984
     - -318.2
     - 1,348
     - not run
     - 10,018.9, 53.8% (66,855 cells, 10,116 hold buffers)
   * - R15
     - ingress_pipe, 340.4 x 126.1 um, trial
     - scan order leaf by leaf, on R12's placement
     - global route
     - not read
     - not read
     - not read
     - 40,237
     - not run
     - 3,054 hold buffers; links 4.1 times longer; rejected
   * - R15
     - ingress_pipe, 340.4 x 126.1 um
     - 4239228: scan order by clock arrival, ingress registers ahead, delay cells for hold
     - global route
     - -742.2
     - -1,691,136
     - -289.6
     - 1,434
     - not run
     - 9,893.6, 53.5% (62,737 cells, 5,983 hold cells)
   * - R15
     - ingress_pipe, 340.4 x 126.1 um, trial
     - the ECO stage of 2ae39af on a copy of R12's ``5_route.odb``
     - router's second ECO iteration at 90% (28,046 violations); stopped
     - -343.4 (before the route)
     - -715,350 (same)
     - -148.8 (not repaired)
     - not run
     - not reached
     - +474 cells, 2,531 resized
   * - R15
     - ingress_pipe, 340.4 x 126.1 um, trial
     - 4239228 with routability-driven global placement (not committed)
     - global route
     - -650.9
     - -1,853,822
     - -268.1
     - 2,316
     - not run
     - 5,628 hold cells; rejected for its overflow
   * - R15
     - ingress_pipe, 340.4 x 126.1 um, trial
     - the ECO stage of 4239228 (with hold repair) on a copy of R12's ``5_route.odb``
     - repaired and legalized; stopped as the router started
     - -343.3 (routed wires, estimates for the changed nets)
     - -726,824 (same)
     - -113.0 (44 endpoints)
     - not run
     - not reached
     - +4,307 cells (3,833 hold), 2,531 resized
   * - R16
     - ingress_pipe, 143.2 x 322.1 um, run 1
     - the floorplan of Revision 2 with the flow of 4239228, link pair at the band's centre
     - global route
     - -913.3
     - -1,820,551
     - -105.2
     - 674
     - not run
     - 9,890.9, 49.9% (62,158 cells, 4,736 hold cells)
   * - R16
     - ingress_pipe, 143.2 x 322.1 um, run 2
     - link pair in line with slices 1 and 3, setup repair at placement, 15 um clock leaves
     - global route
     - -514.0
     - -742,827
     - -160.8
     - 267
     - not run
     - 9,913.2, 49.9% (63,011 cells, 5,821 hold cells)
   * - R16
     - ingress_pipe, 143.2 x 322.1 um, run 3
     - run 2 with the link pair at the east edge (scratch copy, not committed)
     - global route
     - -328.9
     - -423,832
     - -84.3
     - 655
     - not run
     - 49.6% (61,850 cells, 4,853 hold cells); rejected for its overflow
   * - R17
     - ingress_pipe and ingress_cluster, RTL
     - 6cbc229 (the scheduler change of fcf334e, design review R15)
     - ``signoff run --only lock,design,bench,coverage,mutants``: every bench run passes, coverage and mutants judged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not built; bench ``FIGURE write_gbps`` 2688.0, coverage 99.72% and 99.07% of lines, mutants 30 of 30 and 28 of 30
   * - R18
     - ingress_pipe, 143.2 x 322.1 um, run A
     - e3b0dda (R16's flow with the chains balanced)
     - global route
     - -588.9
     - -704,531
     - -143.1
     - 394
     - not run
     - 9,908.6, 49.9% (62,956 cells, 5,754 hold cells)
   * - R18
     - ingress_pipe, 143.2 x 322.1 um, run B
     - 04b17e6 with the scheduler change of fcf334e (repair on held arrivals, gated leaves within 15 um, 50 congestion iterations), global route of 19f306f
     - global route, repaired on written-back parasitics
     - -769.2
     - -565,067
     - -100.5
     - 21 before the repair
     - not run
     - 11,503.6, 53.4% (69,140 cells, 4,558 hold cells)
   * - R18
     - ingress_pipe, 143.2 x 322.1 um, run C
     - run B's placement, the tree of fbe5c3d, global route of 8b6d11e (no repair on its parasitics)
     - global route
     - -785.3
     - -609,988
     - -110.7
     - 60 (8 in a first route before slew repair)
     - not run
     - 10,257.7, 50.7% (63,787 cells, 4,635 hold cells)
   * - R21
     - ingress_pipe and ingress_cluster, RTL
     - 65a37ed (the bench's power-on clear, design review R22)
     - ``signoff run --only lock,design,bench,coverage,mutants``, and test=reset and test=workload from 30 random starts and all ones at RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not built; random starts 60 of 60 pass (before: 4 of 60); bench ``FIGURE write_gbps`` 2688.0, coverage 99.72% and 99.07% of lines, mutants 30 of 30 and 28 of 30
   * - R20
     - ingress_pipe, reduced outline, 143.2 x 308.6 um
     - 8f8cb28
     - placed
     - -19.8
     - -547
     - 0.1
     - 0 (placement estimate)
     - not run
     - 8,849.8, 49.7% (55,112 cells); base at 2 threads, same netlist: -30.3, -691, 8,859.9, 47.6%
   * - R20
     - ingress_pipe, reduced outline, 143.2 x 308.6 um
     - 853e1dd
     - clock tree, chains in the order of the base's global placement
     - -190.9
     - -353,414
     - 0.7
     - not run
     - not run
     - 9,922.0, 52.1% (63,034 cells, 5,932 hold cells); base at 2 threads: -193.9, -280,800, 6.7, 9,905.1, 49.9%, 5,754 hold cells
   * - R19
     - ingress_cluster, 968.3 x 335.1 um, one row of six
     - 82beaf4 (stages before the global route on ffd5546), views from the partition's global placement
     - synthesis to global route
     - -984.2 (core_clk), -484.7 (pt_clk), -1,009.1 (pt_clk_out)
     - -444,266 (core_clk)
     - -509.8 (core_clk, FF)
     - 7,789 (6,995 on M6, over the bus band)
     - not run
     - 4,282.5 at global route (25,712 cells)
   * - R23
     - ingress_cluster, 968.3 x 335.1 um, one row of six
     - 1780c4c, global route stage only, on R19's tree database (ffd5546), views from the partition's global placement
     - global route
     - -463.1 (core_clk), -74.1 (pt_clk), -194.6 (pt_clk_out)
     - -151,466 (core_clk)
     - -289.1 (core_clk, FF)
     - 0 (R19: 7,789)
     - not run
     - 4,282.5 at global route (25,712 cells)
   * - R24
     - ingress_pipe, 143.2 x 322.1 um, link banks in the outer columns
     - f6c6a62 (synthesis to global route, no repair there)
     - global route
     - -272.2
     - -180,091
     - -84.4 (FF)
     - 0 (first pass)
     - not run
     - 10,301.1, 50.8% (63,864 cells)
   * - R24
     - ingress_pipe, as above, repair on the global route
     - cb2d3f3 (global route stage on f6c6a62's tree database)
     - global route
     - -128.1
     - -8,478
     - -93.4 (FF)
     - 0 (first pass)
     - not run
     - 10,397.8, 51.0% (64,282 cells)
   * - R24
     - ingress_pipe, as above, detailed route
     - cb2d3f3
     - detailed route, five iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 925 router violations (R12: 3,291)
     - 10,397.8, 51.0% (64,282 cells)
   * - R25
     - ingress_cluster, 968.3 x 335.1 um, one row of six
     - ef35089 (run A) and 03e15c8 (run B), 6 threads, views of R18 run C
     - global route
     - A -734.5, B -874.3 (core_clk)
     - A -401,123, B -192,668 (core_clk)
     - A -452.0, B -920.6 (core_clk, FF)
     - 0
     - not run
     - A 4,208.3 (25,125 cells), B 4,377.7 (25,776 cells)
   * - R26
     - ingress_pipe, R24's tree database, global route again at 4 threads (baseline)
     - 6da4bab (global route stage on R24's tree database)
     - global route
     - -128.1
     - -8,478
     - -93.4 (FF)
     - 0 (first pass)
     - not run
     - 10,397.8, 51.0% (64,282 cells)
   * - R26
     - ingress_pipe, gate moves bounded by the registers' data slack, three to a tree net, constraints read again after the moves (reverted)
     - 549330e (tree and global route stages on R24's placed database, 4 threads), reverted by d090802
     - global route
     - -175.1 (tree stage: -49.3, R24 -184.1)
     - -34,383
     - -65.6 (FF)
     - 0 (first pass)
     - not run
     - 10,369.9, 50.9% (64,019 cells)
   * - R27
     - ingress_cluster, as R25, north margin blocked on M2 to M4 and delay ahead of the ring's west stage
     - 03e15c8 with the record's patch, 8 threads, early views of R24
     - global route
     - -1,835.9 (core_clk, ring_in_*)
     - -219,213 (core_clk)
     - -283.8 (core_clk, FF)
     - 122 (M6)
     - not run
     - 4,521.5 (27,200 cells)
   * - R29
     - ingress_cluster, as R25, channel tree for core_clk and pt_clk, SLVT BUFx4 ahead of the ring's west stage, clock nets on M4 to M7 (run C)
     - 67dd6d9 (run C), 5c5da96 (run B), 4 threads, early views of R24
     - global route
     - A -686.2, B -684.4, C -672.1 (core_clk); C +35.5 (ring_in_*)
     - A -102,348, B -87,527, C -82,203 (core_clk)
     - C -136.7 (core_clk, FF); C -3.8 (ring_in_*, FF)
     - A 30 (M3, M5, M7), B 0, C 0
     - not run
     - C 4,250.5 (25,778 cells)
   * - R31
     - ingress_cluster, delay chains on ``pt_in_data`` within the setup slack, hold repair in the ECO (run 2)
     - 0175931 and eafa9fc, 4 threads, early views of the partition's global route on the frozen RTL (R30, trial A)
     - global route; detailed route stopped at 60% of its first iteration; ECO repair on the global route's estimates
     - -786.3 (core_clk); +12.9 (pt_in_data)
     - -111,513 (core_clk)
     - -135.4 (core_clk, FF, ``in_data``); -93.6 (pt_in_data, FF), -36.3 (pt_in_data, SS)
     - 0
     - not run (9,011 router violations at 60% of the first iteration)
     - 4,054.6 (24,756 cells)
   * - R28
     - ingress_pipe, R24's route, ECO with every signal wire routed again, final stage and sign-off
     - 3025289 (ECO on R24's routed database, 8 threads)
     - signed off (SIGNOFF FAIL: ir, drc row; open: routing, lvs, slack, clocks, electrical)
     - -1,254.3 (ECO's own figure before its route: -144.2)
     - -441,400
     - -26.6 (FF)
     - 0 (first pass)
     - 148 routing markers, 11 shorts, 0 judged DRC markers
     - 10,522.4, 51.3%
   * - R30
     - ingress_pipe, frozen RTL, ingress gates on branches without a length bound, hold at global route (trial A)
     - 253bcfd (flow), 8 threads
     - global route
     - -258.8 (tree stage: -46.1)
     - -176,940
     - -105.9 (FF)
     - 0
     - not run
     - 51.2% (65,305 cells)
   * - R30
     - ingress_pipe, as trial A with branches within 60 um and the constraints read again on the parasitics (trial B)
     - 253bcfd with the stage library of 64e5ee4, 4 threads, trial A's placement
     - global route
     - -110.3 (tree stage: -27.5)
     - -17,103
     - -20.1 (FF)
     - 0
     - not run
     - 51.0%
   * - R30
     - ingress_pipe, mended RTL from synthesis, fresh global route ahead of a 15-iteration route, no ECO edits
     - 1d4836b to 09ccfa8 (flow and RTL), 8 threads; sign-off at bfe65c0
     - signed off (SIGNOFF FAIL: ir row, drc; open: routing, lvs, slack, clocks, electrical)
     - -341.2 (global route -341.8)
     - -401,512
     - -23.0 (FF)
     - 0
     - 128 routing markers, 17 shorts, 3 judged DRC markers
     - 10,527, 51.3% (65,698 cells)
   * - R31
     - ingress_cluster, as run 2 on the early views of R30's rebuild
     - bfe65c0, 4 threads
     - global route
     - -692.3 (core_clk)
     - -132,596 (core_clk)
     - -37.5 (core_clk, FF); -126.5 (pt_clk, FF)
     - 0
     - not run
     - 24,680 cells
   * - R32
     - ingress_pipe, RTL with the held-demand mend, from synthesis; five-iteration route, then the ECO's repair on its parasitics and a full re-route of sixteen iterations
     - 46a1b8e to b7d500d (RTL and flow), 8 threads; sign-off at 8584883
     - signed off (SIGNOFF OPEN: open routing, drc, lvs, slack, clocks, electrical)
     - -475.9 (global route -433.8; ECO's own view after repair -195.1)
     - -460,958
     - -26.4 (FF)
     - 0
     - 442 routing markers, 54 shorts (LVS), 26 judged DRC markers
     - 51.8% on the final database (65,973 cells at global route)
   * - R32
     - ingress_cluster, R31's global route routed in detail (one iteration)
     - 5752831 (flow as at bfe65c0), 4 threads
     - routed
     - not timed
     - not timed
     - not timed
     - 0
     - 16,571 router violations
     - 24,680 cells
   * - R33
     - ingress_cluster, R32's route with its ECO (hold repair, one router iteration) and final stage on the final views of R32's partition
     - 6ce4c8f (ECO), final stage of 3d98f10, 4 threads
     - signed off without drc (SIGNOFF FAIL: macros; open: routing, ir, lvs, slack, clocks, electrical, levels)
     - -907.6 (core_clk)
     - -151,600
     - -209.8 (pt_clk, FF); -100.5 (core_clk, FF)
     - 0
     - 16,838 router violations, 3,841 shorts, 772 LVS shorts; DRC not run
     - 24,910 cells, 87.0%
   * - R33
     - ingress_pipe_reduced, base scan order stitched before global placement
     - 51c5ff7 (stamped with an earlier copy of its global-placement script that differed only in an unused option), 4 threads
     - global route
     - -367.4 (tree stage: -69.3)
     - -362,060
     - 2.6 (FF)
     - 0
     - not run
     - 53.2% (64,443 cells)
   * - R33
     - ingress_pipe_reduced, the global route above routed in detail (fresh global route, five iterations)
     - 3d98f10 (route stage as at 6ce4c8f), 4 threads
     - routed
     - not timed
     - not timed
     - not timed
     - 0
     - 1,238 router violations (358 shorts)
     - 53.2% (64,443 cells at global route)
   * - R33
     - ingress_cluster_reduced, on the reduced partition's early views, with the base top's chain order
     - 74c3809 (its setup file before the comment of 5a5ecd8), 4 threads
     - global route
     - -666.5 (core_clk)
     - -156,051 (core_clk)
     - -44.5 (core_clk, FF); -96.4 (pt_clk, FF)
     - 15 (M6)
     - not run
     - 24,239 cells
   * - R33
     - ingress_cluster_reduced, the global route above routed in detail (one iteration)
     - 74c3809 (its setup file before the comment of 5a5ecd8; route stage as at 6ce4c8f), 4 threads
     - routed
     - not timed
     - not timed
     - not timed
     - 15 (M6)
     - 8,619 router violations
     - 24,239 cells
