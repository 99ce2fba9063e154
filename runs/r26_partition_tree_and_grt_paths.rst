R26: gate moves of the tree stage, and the paths left at global route
=====================================================================

R24 left the partition at -184.1 ps of setup at SS after the tree stage and
-128.1 ps at global route, both on ``in_data`` into the one-hot queue
registers ``stage_hot`` behind the ingress stage gates. These runs read why
on R24's tree database and tried a change to the gate moves of the tree
stage, which helped after the tree and hurt at global route, so it was
reverted. Every run of this record is the partition alone at 4 threads,
from R24's placed database (the netlist of R18), with R24's global route
stage.

Cause
-----

Three things in the tree stage combined.

- ``advance_gates`` moved each ingress gate by the registers' lag plus the
  35 ps lead, bounded only by the enable's slack. The gates of the 32
  ``stage_hot`` registers (``u_stage_gate.u_icg_12``, ``_13``, ``_21``,
  ``_22``) moved by 14.6 to 70.2 ps, although the decode from ``in_data``
  into them already had -4.9 to -35.7 ps of slack. On R24's tree database
  they sit 67.4 to 81.2 ps before the mean at SS.
- Each gate was tapped by its own call of ``tap_clock_pins``, so the rule of
  one moved pin per net did not hold across gates. 21 gates went onto
  ``clknet_3_2_0_core_clk`` (driver at 223.0 ps, last gate clock at
  339.2 ps) and 22 onto ``clknet_5_8_0_core_clk`` (324.2 and 414.3 ps).
  The ingress gates' registers ended from 81 ps before to 154 ps after the
  mean, where they were meant to sit 35 ps before it.
- The stage read the constraints once, right after the tree and before the
  ingress gates moved. The register that the port budgets count from moved
  with them. On R24's tree database the worst ``in_data`` path read
  -184.1 ps in the stage's report and -101.9 ps with the constraints read
  again, so the repairs of the tree stage saw every input about 80 ps too
  late and every output as much too early.

Change tried
------------

In ``flow/lib/taps.tcl`` a gate's move is also bounded by the setup slack
at its registers' data pins, less the same 10 ps margin, since the
registers capture earlier by as much as the gate moves. A tree net takes at
most three moved gates, and none goes on a net that carries an SRAM clock
pin. In ``flow/cts.tcl`` the constraints are read again after the tree's
block steps, so that the repairs after them count from the mean of the
tree as built. After the tree the four ``stage_hot`` gates stay where the
tree builder put them (data slack -35.7, -9.2, -27.1 and -4.9 ps), and 103
of the 119 ingress gates move, at most three to a net.

Results
-------

The global route stage of R24 was run again at 4 threads on R24's tree
database as the baseline. It gave R24's figures to the last digit (setup
-128.1 ps, TNS -8,477.9 ps on 391 endpoints, hold -93.4 ps on 1,139, 64,282
cells, 911,561 um, no overflow), so the column R24 stands for both thread
counts. Clock arrivals are at SS from the global route's parasitics, and
the window of design review DR6 is 47.6 ps.

=========================================  ================  ================
stage and figure                           R24               R26
=========================================  ================  ================
tree: setup at SS (ps)                     -184.1            -49.3
tree: TNS at SS (ps), endpoints            -15,024.9, 307    -7,055.9, 447
tree: hold at FF (ps), endpoints           -15.0, 9          -0.0, 1
global route: setup at SS (ps)             -128.1            -175.1
global route: TNS at SS (ps), endpoints    -8,478, 391       -34,383, 1,632
global route: hold at FF (ps), endpoints   -93.4, 1,139      -65.6, 389
global route: utilization, cells           51.0%, 64,282     50.9%, 64,019
global route: overflow, wire length (um)   0, 911,561        0, 913,374
mean register arrival at SS (ps)           442.5             455.9
ingress registers from the mean (ps)       -88.9 to 165.5    -78.5 to 112.6
=========================================  ================  ================

The tree stage gained 135 ps and the global route lost 47 ps. The failing
endpoints at global route, by launching and capturing registers, read from
the saved databases with the router's parasitics at SS (worst slack in ps,
endpoints):

=====================================================  ==============  ==============
group                                                  R24             R26
=====================================================  ==============  ==============
``in_data`` to ``stage_hot``                           -122.2, 32      met
``s2_bank_q`` to ``read_syndrome``                     -76.2, 9        -175.1, 16
``inject_index`` to row B write data (bank 1 slice 3)  -21.9, 8        -122.9, 75
``inject_index`` to row B write data (bank 0 slice 3)  -20.6, 6        -112.3, 70
``stage_hot`` to link bank 0 write data                -39.7, 6        -89.6, 55
``stage_hot`` to ``pending_word_q``                    -17.3, 17       -47.0, 392
``stage_hot`` to ``pending_addr_q``                    met             -64.2, 132
``stage_cell_q`` to ``tail_word_q``                    -27.0, 74       -66.8, 221
=====================================================  ==============  ==============

Two effects made R26 worse at global route.

- ``stage_hot`` is a bottleneck on both sides. Its registers now sit
  -11.3 to +45.3 ps from the mean at global route, against -88.9 to
  -75.6 ps in R24, so they launch 65 to 120 ps later, and their fanout to
  the 32 queues' pending store and to the link bank fails instead. R24's
  move had traded the other way.
- The moved gates, three to a net, now load 41 tree nets instead of 16,
  and the registers' mean arrives 13.4 ps later, unevenly. ``s2_bank_q``
  went from 60.0 to 25.3 ps before the mean, and its read path launches
  51 ps later while the ``read_syndrome`` registers capture 12 ps earlier.
  The data path is 11.4 ps longer than R24's (992.9 against 981.5 ps).
  The SRAM clocks, whose nets took no moved gate, moved by -18 to +63 ps
  against the mean (bank 1 slice 3 from -43.5 to -59.6 ps, bank 1 slice 1
  from -57.0 to +6.4 ps).

R24's tree at global route, read from its database (``s2_bank_q`` to
``read_syndrome[16]``):

::

                         407.5  407.5   clock network delay (propagated)
                   15.4    0.0  407.5 ^ u_buffer.s2_bank_q_reg/CLK (SDFHx1_ASAP7_75t_L)
                   28.6    1.4 1389.0 v read_syndrome[16]_reg/D (SDFHx1_ASAP7_75t_L)
                         381.3 1333.3   clock network delay (propagated)
                                -76.2   slack (VIOLATED)

R26 at global route, from the stage's report (``grt_timing_ss.txt``):

::

                         458.8  458.8   clock network delay (propagated)
                   16.6    0.0  458.8 ^ u_buffer.s2_bank_q_reg/CLK (SDFHx1_ASAP7_75t_L)
                  118.9   39.3 1451.7 ^ read_syndrome[7]_reg/D (SDFHx1_ASAP7_75t_L)
                         369.2 1321.2   clock network delay (propagated)
                               -175.1   slack (VIOLATED)

The change was therefore reverted, and the flow is R24's again. It is kept
in the history (``549330e``, reverted by the commit that follows it) so
that the figures above can be rebuilt.

What remains
------------

The findings stand and are not fixed in the flow:

- The ingress registers spread from -88.9 to +165.5 ps around the mean
  at global route, far outside the DR6 window, because the moves pile onto
  a few nets. R26's limit of three to a net narrowed that to -78.5 to
  +112.6 ps, which is still outside.
- The tree stage repairs against a stale input reference (80 ps on R24's
  tree database). The global route stage reads the constraints afresh, so
  its repair is not affected.
- No clock arrival of ``stage_hot`` meets both its ``in_data`` decode and
  its fanout at global route. Each gate move trades one against the
  other, so it needs a shorter path on one side (placement of the
  registers and of the decode near the ingress pins, or cloning of their
  fanout buffers), not a clock move alone.

A version that tapped the gates again over three passes on their measured
arrivals was tried on R24's tree database before the run and diverged: the
gates ended up to 312 ps off their targets and the mean went from 389.6 to
573.2 ps, most likely because each gate on an upper net delays every
register below it. A next try should give the moved gates taps of their own (buffers
branched off near the root for the ingress band) rather than loads on the
shared nets.

A useful-skew step was written for the launch points of the paths left
failing after the tree's setup repair (``s2_bank_q``, ``inject_index``,
``stage_hot``): each is clocked earlier by half the difference of its input
and output slacks, bounded by its enable's slack. It was not run in the
flow. Applied by hand to R24's tree database (placement parasitics, SS,
constraints read afresh: -97.5 ps, TNS -10,410.6 ps on 263 endpoints), it
found two launch points only, since most failing paths there start at
``in_data``, and moved ``skid_valid_q`` and ``inject_double`` by 28.9 and
15.4 ps, after which setup read -107.0 ps (TNS -10,543.4 ps on 248
endpoints). It is not in the flow.

Not run
-------

The useful-skew step above within the flow, the SRAM input hold check
(``scripts/sram_hold.tcl``) on R26's databases, detailed route, extraction,
the ECO and sign-off. Hold is left to the ECO, as in R24. R26's tree and
global route databases are not committed. ``make pipe-cts pipe-grt`` at
``549330e`` rebuilds them from R24's placed database.
