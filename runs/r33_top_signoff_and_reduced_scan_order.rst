R33: the top finished on the routed partition's views, and the reduced partition placed with its chains
=======================================================================================================

The top's ECO ran on its routed database against the final views of R32's
partition, followed by its final stage, GDS and a sign-off run without the
DRC deck. The reduced outline's partition was placed again with the base's
scan order stitched before placement, and its global route no longer
overflows. Top and reduced partition runs are at 4 threads.

The top's ECO and final stage
-----------------------------

The ECO read the route stage's parasitics (R32's one-iteration route of the
top) with the partition's final views. The partition's early and final LEFs
agree on their pins; their obstructions end at x = 142.692 and 142.763 um.

::

   ECO routed: setup at SS -907.1 ps (total -151794.2 ps, 927 endpoints), hold at FF -155.1 ps (2267 endpoints), 2373 slew and 0 capacitance violations
   ECO routed, hold misses at FF: forwarded -280.2 ps (640), pt_in_data -210.3 ps (547), ring_in_ -155.1 ps (67), partition_ports -100.7 ps (2151), from_ports -58.7 ps (16), top_registers -24.0 ps (34)
   ECO after hold repair: setup at SS -907.1 ps (total -151438.8 ps, 929 endpoints), hold at FF -100.7 ps (2226 endpoints), 2369 slew and 0 capacitance violations
   ECO after hold repair, hold misses at FF: forwarded -280.2 ps (640), pt_in_data -210.3 ps (547), partition_ports -100.7 ps (2151), ring_in_ -73.4 ps (67), from_ports -35.0 ps (8)
   ECO: added 230 resized 0 moved 0 removed 0

The hold repair (154 cells, and 76 delay cells on the endpoints that it
left) closed the top's own registers and took ``ring_in_*`` from -155.1 to
-73.4 ps. It leaves ``pt_in_data``, whose delay chains are held by setup,
the partition ports, whose nets are dont-touch from the port to the
partition pin, and the forwarded buses, which this session reads with both
corners loaded. The ECO's router iteration took 60 minutes (peak 17.0 GB)
and ended with 17,273 violations. The whole stage took 65 minutes, the
final stage, GDS and picture 3.

The final netlist drove each ``pt_out_data`` port twice
-------------------------------------------------------

The first sign-off run on the final database failed ``structure`` (576
combinational loops and 576 nets with drivers that can fight) and
``equiv`` (576 of 4,081 outputs differ), and the scan shift simulation
stopped at once:

::

   FAIL  structure    5 of 7 items passed, 27 s
           fail loop: 576 combinational loops not listed under [[allow]] what = "loop": (_09120_, pt_out_data_575__repeater_east8), ...
   FAIL  equiv        5 of 7 items passed, 61 s
           fail outputs: 576 of 4081 outputs differ from the synthesised netlist: pt_out_data[0], ...
   SCAN_SHIFT FAIL: ingress_cluster: net pt_out_data[0] is driven by an assign and by INVx1_ASAP7_75t_R _14521_ (3 s)

Each ``pt_out_data`` bit's output inverter drove a net that kept the port's
name, while the port itself hung on the net of its port buffer.
``write_verilog`` printed the inner net as the port and added
``assign pt_out_data[575] = \pt_out_data[575]701``, so each port had two
drivers and a loop through its repeater and port buffer. The database's
connections were right; its names were not. The final stage now renames a
net named like a port that it does not reach (suffix ``_core``): 576 nets
on the top, and the run was started again on the new final stage.

Sign-off of the top
-------------------

``signoff run signoff/ingress_cluster.toml -j 8`` with every check but
``drc``, ``coverage``, ``mutants`` and ``record`` (``--only``), on the
final database of this run, in 20 minutes. Coverage and mutants of the top
run in CI on every landing; the DRC deck took 2 h 27 min on the first
floorplan and was left out.

::

   SIGNOFF FAIL ingress_cluster (not signed off): 18 passed; failed: macros; open: routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: coverage, mutants, drc, record

===================================  =============================================  ==========================================
check                                first floorplan (R14)                          this run
===================================  =============================================  ==========================================
setup at SS                          -559.4 ps (1,005), -616.3 ps on in_ready       -907.6 ps (920), -117.4 ps on in_ready[0]
setup at TT, FF                      not listed                                     -532.5 ps, -325.6 ps
hold at SS                           -886.5 ps on ring_in_data                      -175.5 ps on pt_in_data (457)
hold at FF                           -631.3 ps on ring_in_data                      -209.8 ps on pt_in_data (2,768)
core_clk hold at FF                  not listed                                     -100.5 ps, in_data into the partitions
output hold at FF                    -9.0 ps on ring_out_valid                      -45.2 ps on pt_out_data (51)
shift-mode hold                      -392.5 ps at SS                                -38.1 ps at SS, -100.5 ps at FF
slew over 320 ps at SS               108 pins (worst 453 ps)                        2,371 pins (worst 2,236 ps)
port registers from the mean, SS     55.4 ps (33 of 146 over)                       147.5 ps (137 of 138 over)
clock-pin slew at TT                 239.3 ps at 8 pins                             113.7 ps at 117 pins
router violations, shorts            10,574, 2,288 pairs                            16,838, 3,841
LVS shorts                           836                                            772
static drop, VDD and VSS             8.6%, 40.2%                                    6.63%, 6.45%
power at TT                          not listed                                     743.9 mW (711.1 mW in the partitions)
===================================  =============================================  ==========================================

``gatesim`` passes (24 of 24) on the top's final netlist, for the first
time since R12, as do ``equiv``, ``rtl``, ``structure``, ``bench``
(16 of 16), ``crossings``, ``grid``, ``power`` and the timing set-up checks.
``macros`` fails: the top was placed and routed against the partition's
early LEF and is judged against its final LEF, whose obstructions end
71 nm further east; this is a new row of ``signoff/pending``. The same
checks were run again with the new rows and ``--record`` (19 figures
written to ``runs/signoff.csv``): ``SIGNOFF PARTIAL``, with the same
figures and ``macros`` open.

The worst setup path runs from the arbiter's ``arb_grant[244]_reg`` in the
centre channel to pipeline 5's ``arb_grant[4]`` pin, and 787 ps of it lie on
the last driver (``pipeline5_arb_grant_4_driver`` at (955.2, 318.6) um, in
the north margin) into the partition pin, a load of 22.6 fF; the arbiter's
register is clocked at 927 ps, through the twelve delay buffers of the
centre channel's register tap, against 431 ps at pipeline 5's clock pin, whose
view adds 51 ps of setup. The worst slews are on the same kind of
driver (2,236 ps at ``pipeline0_arb_grant_45_driver/A``). The ECO repairs
hold only, so the north margin's drivers and wires were not resized. Of the
16,838 router violations, 14,476 lie at x = 470 to 500 um, the centre
channel, and 530 at the west pins.

.. image:: r33_ingress_cluster_final.png

The project's own checks on the top's final database: the SLVT share is
18.0% (4,491 of 24,910 cells), the four-state simulation passes, and the
scan shift simulation passes on the renamed netlist:

::

   SCAN_SHIFT PASS: ingress_cluster, 18 chains of 4206, 4209, 4206, 4206, 4209, 4206, 4206, 4209, 4206, 4209, 4206, 4206, 4208, 4205, 4206, 4208, 576, 578 flops (68465), 4465 shift cycles, 11905 bits compared (2271 s)

Flat timing (``scripts/flat_timing.sh ss ff``, both final netlists with
their SPEF, one session a corner, 690 s and 500 s) fails, as on the first
floorplan:

==========================  ===============================  ===============================
figure                      SS                               FF
==========================  ===============================  ===============================
core_clk setup              -984.4 ps (31,285)               -367.9 ps (605)
core_clk hold               -71.4 ps (576)                   -89.0 ps (3,819)
pt_clk setup                -73.5 ps (7)                     met (127.7 ps)
pt_clk hold                 -175.5 ps (379)                  -209.8 ps (547)
ring_out_* against clock    setup 173.9 ps, hold 94.4 ps     setup 327.6 ps, hold 47.2 ps
pt_out_* against clock      setup -96.1 ps (11), hold 6.1    setup 52.2 ps, hold -45.2 (51)
port registers from mean    179.8 ps                         144.8 ps
==========================  ===============================  ===============================

The worst setup paths cross into pipeline 5's scheduler from the arbiter's
grant registers, and the worst ``core_clk`` hold paths run from ``in_data``
and ``out_ready`` into pipeline 0's first registers. Each partition's port
registers spread over 220.5 to 225.2 ps at SS by themselves.

The reduced partition's scan order
----------------------------------

R32's reduced partition had its chains stitched by band at global
placement, as in the base, and then stitched again in the base's final
order by the tree stage. The scan links measured:

===========================================  =======================
database                                     scan links, half-perimeter
===========================================  =======================
base, tree stage (R32)                       101,686 um
reduced, tree stage (R32)                    150,471 um
base, global placement                       105,188 um
reduced, global placement (this run)         109,243 um
===========================================  =======================

Global placement now stitches a partition that keeps another database's
order (``scan_base_order``) in that order before it places, so that the
placer sees the links; the tree stage only checks that every chain traces
in the base's order. A second trial with routability-driven placement was
stopped: the placer's own congestion estimate (0.68 against its target of
1.01) left nothing to inflate.

==================================  ===============================  ===============================
figure                              R32                              this run
==================================  ===============================  ===============================
placement, estimated wire           898,309 um                       854,319 um
placement, setup at SS (ideal)      not listed                       -9.5 ps (13)
tree stage, setup at SS             -61.7 ps (2,115)                 -69.3 ps (601)
tree stage, hold at FF              met                              met (6.0 ps)
global route, overflow              414 after 50 iterations          0 after 11 iterations
global route, wire                  1,196,514 um                     937,492 um
global route, setup at SS           -1,067.7 ps, repair stopped      -367.4 ps (4,131)
global route, hold at FF            not reached                      met (2.6 ps)
utilization at global route         not reached                      53.2% (limit 55%)
==================================  ===============================  ===============================

The base partition read -433.8 ps at the same stage (R32). The worst path
is the base's: ``inject_index`` through the ECC encoder into a data SRAM's
write data.

The reduced partition's route stage (a fresh global route and five router
iterations, as the base's) took 72 minutes at 4 threads, peak 30.0 GB, and
left 1,238 violations against the base's 1,793 (R32): 34,050, 9,472, 8,669,
2,187 and 1,238 after each iteration. 988 of them lie at x = 80 to 120 um,
y = 120 to 140 um, the mouth of slice 1's channel above row A, where the
base's lie too; 358 are shorts. Its ECO (about three hours at this thread
count, by R32's) was not started.

Slice 1's channel runs from x = 88.32 to 108.32 um and opens at y =
125.04 um, 11 um below link bank 1 (x = 108.32 to 125.04 um, from y =
136.08 um), whose pins face west along x = 108.32 um, in line with the
channel's east side. The placed cells cover 42.3% of the hotspot window
(x = 80 to 120, y = 120 to 140 um) and 42.2% of its mirror over slice 0's
channel, so the router's misses there come from the wires that meet at
that corner, not from a denser placement. This was read from the routed
database and not tried.

The reduced top
---------------

The reduced top (968.3 x 321.6 um) was built from the base top's
synthesized netlist on the reduced partition's early views (from its global
route above), with the base top's final chain order. Three stages stopped
on their first run, and each is mended in the flow:

- Global placement diverged (``GPL-0305``, an invalid step at 34%
  overflow). The base top's had diverged at 24% and gone back to that
  snapshot. The reduced top's global placement now ends at 35% overflow
  (``place_overflow``), and its regions take their cells from there.
- The place stage's legalizer could not place one buffer of
  ``repair_design`` (``wire904``, ``DPL-0036``) within its default reach
  of 500 sites and 100 rows. The reduced top opens the reach to the whole
  die (``place_max_displacement``).
- The tree stage's stitch in the base's order stopped on
  ``pipeline[0].u_pipe is on two chains or twice on one``: the check keyed
  each element by its instance, and a partition is on each of its chains
  through its own scan input. Elements are now keyed by instance and input
  pin. The 18 chains then stitched as ordered.

==================================  ===============================  ===============================
figure                              base top (R31)                   reduced top (this run)
==================================  ===============================  ===============================
place stage, setup at SS (ideal)    not listed                       -133.6 ps (24)
tree stage, hold at FF              not listed                       -46.4 ps (2,651)
global route, overflow              0                                15 on M6 after 11 iterations
global route, core_clk setup, SS    -692.3 ps (1,556)                -666.5 ps (811)
global route, core_clk hold, FF     -37.5 ps                         -44.5 ps (2,005)
global route, pt_clk hold, FF       -126.5 ps                        -96.4 ps (576)
cells at global route               24,680                           24,239
==================================  ===============================  ===============================

Its detailed route (one iteration, as the base top's) took 48 minutes at
4 threads, peak 13.2 GB, and left 8,619 violations against the base top's
16,571 (R32): 2,916 end-of-line keep-out, 1,801 shorts and 1,389 spacing,
6,549 of them in the centre channel (x = 470 to 500 um). Its ECO waits for
the reduced partition's final views.
