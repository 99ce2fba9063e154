R09: sign-off runs of both routed levels
========================================

This pass made the full ``signoff run`` of both levels on their routed
databases, flat timing at both corners and the scan-shift simulation of the
top's final netlist. It changed no RTL, no placement and no routing of the
partition. The top's routed database gained one scripted ECO stage, and the
top's sign-off configuration and shift-mode constraints four corrections
that the runs called for. The partition is the database of R07 (flow of commit 60f9b13, final
stage of commit 1a31232). The top is the route of R08 with the new ECO and
final stages of commit b087183.

Scan outputs with two drivers
-----------------------------

The first scan-shift simulation of the top's final netlist stopped before
simulating:

::

   SCAN_SHIFT FAIL: ingress_cluster: net scan_out[0] is driven by an assign and by BUFx2_ASAP7_75t_L _17578_ (7 s)

The top's stitch script moved each ``scan_out`` port to its chain's end but
left the port's RTL tie-off in place: a ``TIELO`` cell into the port buffer
that ``buffer_ports`` had added, whose output net lost the port and kept its
name. ``write_verilog`` printed that net under the port's name, so all 18
``scan_out`` bits had two drivers in the netlist, and flat timing had read
those 18 drivers as partly annotated. The database itself was connected
correctly, and sign-off's own checks read it without complaint.

Two changes:

- ``flow/scripts/scan_top.tcl`` now removes the old net with its buffer and
  tie cell, as the partition's stitch has done since commit 7d9fcd9. A
  global placement of the top with the change (a scratch run on the
  committed floorplan database, not used further) wrote a netlist in which
  each ``scan_out`` bit has a single driver.
- The routed top, made before that change, gets a new stage between detailed
  route and the final stage (``flow/eco.tcl``, ``make top-eco``), which
  sources the block's own ``eco.tcl``. The top's removes every buffer and tie
  cell whose output reaches nothing: 36 cells, the 18 port buffers and their
  18 tie cells, with their wires. Fill goes in after it. The partition's
  ``eco.tcl`` makes no edit; its final database was made from
  ``5_route.odb`` directly, before the stage existed.

After the ECO and a new final stage, the simulation traced all 18 chains
(16 of 4,220 to 4,226 flops with six lockup latches each, two of 577 on
``pt_clk``), ran past its one-hour limit on the loaded machine, and on a
second try with a longer limit failed in 67 minutes:

::

   SCAN_SHIFT mismatch: scan_out[12] cycle 4221 is 1, expected 0
   SCAN_SHIFT mismatch: scan_out[2] cycle 4222 is 0, expected 1
   SCAN_SHIFT FAIL: ingress_cluster, 18 chains of 4220, 4224, ... 577, 577 flops (68711), 4482 shift cycles, 11965 bits compared, 660 wrong (4032 s)

The script simulates the kit's cell models with no delays. A flop's output
then changes in the same time step as its clock edge, and a register whose
clock passes fewer buffers updates before a deeper-clocked register, or a
lockup latch, has sampled it. The partition's trees were shallow enough to
hide this; the top's H-tree and the partitions' trees behind it were not.
Flop and latch outputs now switch 20 ps after their clock in the
simulation's models, which leaves hold to the timing checks, as intended.
With that, the top's final netlist passed, through the partitions' final
netlist in all six places:

::

   SCAN_SHIFT PASS: ingress_cluster, 18 chains of 4220, 4224, 4221, 4223, 4221, 4224, 4221, 4224, 4220, 4224, 4221, 4224, 4220, 4224, 4220, 4226, 577, 577 flops (68711), 4482 shift cycles, 11965 bits compared (3995 s)

``make signoff`` now gives this simulation three and a half hours.

Sign-off configuration of the top
---------------------------------

The top's runs failed on three items that were faults of the configuration
or the constraints, not of the design, and a fourth is described under Top
below:

- ``crossings``: the partitions tie their reserved read-data bits
  ``cfg_rdata[31:16]`` low, their timing views give those pins no arc, and the
  top saw 96 unclocked inputs of the ring's read register. They are listed as
  static, with that reason. An entry for the resets in shift mode matched
  nothing, because sign-off does not search shift mode for crossings, and was
  removed.
- ``equiv``: the 48 partition scan inputs are tied low in the synthesized
  netlist and driven by the chains after stitching. With ``scan_en`` low a
  partition reads them nowhere (its own equivalence run compares with the
  same hold), so the top now compares them held low. A run of ``equiv`` alone
  then passed in 56 s.
- ``sdc``: the specification times the ring and pass-through inputs at the
  pins in func mode only, and the configuration's shift-mode entries judge
  them from the mean clock arrival, as the other ports. The port file,
  which both modes source, timed them at the pins in shift too, which the
  tree puts 0.70 to 0.88 ns before the mean arrival:

  ::

     fail input_delay/shift: pt_in_data[0] ... [-0.7017, -0.2917] ns against the mean clock arrival at SS (min at most 0, max at least 0.41)

  Before the tree the two coincide, so the early runs passed. The port file
  now takes the mean arrival for those inputs in shift mode, and a run of
  ``sdc`` alone on the routed top then passed (23 of 23 items, 324 s). The
  flow reads the func-mode file only, so no database changed.

The first two were found and corrected before the full run of the top that
counts here; the third was found by it, and that run's ``sdc`` item is the
only one of its misses that the committed files no longer give.

Partition
---------

The first full run (``-j 5 --record``, 75 minutes) wrote the partition's
figures to ``runs/signoff.csv`` and failed only on ``record``: the open-items
row that said the partition had no row yet no longer had anything failing
under it. With that row removed, the second full run (``-j 4 --record``)
ended open, with every miss in ``signoff/pending``:

::

   SIGNOFF OPEN ingress_pipe (not signed off): 19 passed; open: gatesim, rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are those of R07, on the same database:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, TT, FF
     - -1,015.2, -528.7, -260.3 ps (5,590 endpoints at SS), worst at a ``pending_gate`` enable
   * - hold at SS, TT, FF
     - -247.4, -214.3, -204.0 ps, worst on a scan path into ``pending_addr_q[0]``
   * - clocks
     - port registers 147.6 ps from the mean at SS; clock-pin slew 532.2 ps at TT at 1,333 pins
   * - electrical
     - 3,186 pins over the slew limit and 15 over capacitance at SS
   * - routing, lvs, drc
     - 800 markers, 39 shorts, two M4.S.1 markers in 91 windows
   * - rtl
     - 177 register next states and 16 outputs differ
   * - gatesim
     - every test fails at time 0 from seed 2 and from all ones
   * - coverage, mutants
     - 99.7% of lines, 97.6% of branches; 26 of 30 and 20 of 20
   * - power, IR drop
     - 111.4 mW at TT; 0.80% on VDD, 0.82% on VSS

The scan-shift simulation of its final netlist, with the flop delay
described above, passed: 8 chains of 1,359 or 1,360 flops, 2,052 bits
compared in 234 s.

Top
---

The top's full run (``-j 6 --record``, 3 hours 36 minutes, about three hours
of it in ``drc`` over 728 windows) ended:

::

   SIGNOFF FAIL ingress_cluster (not signed off): 19 passed; failed: gatesim, routing, ir, drc, lvs, slack, clocks, electrical, sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its misses were written into ``signoff/pending`` while it ran, after it had
read that list, so it reports every miss as failed rather than open. Two of them are not misses of the design: ``sdc``, which the port
file's correction above removes, and ``levels``, where the run took a
partial report of the partition's from an earlier run of a few checks. The
macro's entry now names the partition's full run, and ``levels`` alone
then read it as open:

::

   OPEN  levels       0 of 1 items passed, 18 s
           fail ingress_pipe: build/signoff/ingress_pipe/report.json says OPEN

A second run of every check but ``drc`` (``-j 9``, 53 minutes), with the
port file's and the macro entry's corrections and the open-items list as
committed, ended with every miss open and listed:

::

   SIGNOFF FAIL ingress_cluster (not signed off): 20 passed; failed: record; open: gatesim, routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Its one failure is the recorded power. With the macro entry naming the
partition's run, ``power`` counts each partition at that run's 111.4 mW, and
the cluster reads 722.3 mW against the first run's 53.8 mW, which counted
the partitions by their Liberty views only. ``power`` was run again alone
with ``--record``, which wrote 722.27 mW to ``runs/signoff.csv``. The ``drc`` item of
the first run stands in the open-items list; the full run that would show
the top open end to end, some three and a half hours with ``drc``, has not
been made.

The top's figures, from the first run unless noted:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, TT, FF (core_clk)
     - -423.2, -152.6 ps, met (1,204 endpoints at SS), worst from ``arb_demand`` into ``u_arbiter.forced_q``; output setup -383.9 ps at SS on ``in_ready``
   * - hold at SS, TT, FF
     - -951.4, -769.7, -669.6 ps, worst ``ring_in_data`` into ``u_ring.data_in`` (design review R16); output hold -8.3 ps at FF on ``pt_out_data[288]``
   * - clocks
     - core_clk port registers 237.3 ps from the mean at SS, pt_clk 47.1 ps against 45.5; clock-pin slew 211.8 ps at TT at three pins
   * - electrical
     - 130 pins over the slew limit at SS, 51 at TT, 33 at FF
   * - routing, lvs
     - 7,141 markers, 6,346 of them in the strip; 855 shorts, VDD to VSS among them
   * - drc
     - 1,204 markers in 15 rules in 728 of 3,638 windows, 956 of them in the strip; V6 spacing at the grid's M6-M7 via arrays
   * - IR drop
     - 6.3% on VDD, 16.3% on VSS, with the VDD-to-VSS short
   * - gatesim
     - every run fails at time 0, from every start
   * - rtl, equiv, crossings, structure
     - pass
   * - coverage, mutants
     - 99.04% of lines, 96.89% of branches; 28 of 30 and 19 of 20
   * - power
     - 722.3 mW at TT on the workload test, each partition at 111.4 mW (second run)


Flat timing
-----------

``scripts/flat_timing.sh`` on both final netlists and SPEF, one corner a
session, after the top's ECO (SS 1,077 s, FF 1,073 s). No driver is partly
annotated now at either corner; before the ECO 18 were, at SS.

::

   corner ss
   clock           setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   core_clk          -1040.7   -7766423.8    34934     -951.4    -314331.3     5048
   core_clk_out         66.6          0.0        0      122.6          0.0        0
   pt_clk             -315.9     -66537.0      571     -581.9    -252953.7      593
   pt_clk_out           90.0          0.0        0        3.0          0.0        0
   Port registers reach 183.4 ps from it, against 47.6: BEYOND THE WINDOW

   corner ff
   clock           setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   core_clk           -282.0    -162508.4     2141     -669.6    -487719.6    14335
   core_clk_out        207.9          0.0        0       58.5          0.0        0
   pt_clk               53.4          0.0        0     -477.6    -229850.2      723
   pt_clk_out          196.0          0.0        0       -8.3         -8.8        2
   Port registers reach 179.8 ps from it, against 47.6: BEYOND THE WINDOW

The forwarded ring meets ``core_clk_out`` at both corners (setup 66.6 and
207.9 ps, hold 122.6 and 58.5 ps). The pass-through bus meets
``pt_clk_out`` at SS but misses hold at FF by 8.3 ps on two bits, the worst
``pt_out_data[288]``, which sign-off's ``slack`` check also reports. Setup at
FF misses by 282 ps because the clock skew across the hierarchy (the
partitions' port registers 180 ps after the mean, the top's west inputs
timed at the pins, design review R16) is as large as at SS while the
paths are shorter. The worst paths across a partition boundary are the
ingress data into ``stage_hot`` (setup, -487.4 ps at SS) and the arbiter's
grant registers into the partitions' schedulers (hold, -266.0 ps at FF).

Diagnoses
---------

- ``rtl`` on the partition: Yosys maps the 32-word arrays ``count``
  (``pipe_buffer``) and ``occupancy`` (``pipe_queue_manager``) as memories,
  and ``memory_map`` builds each from two 160-bit flops named ``count[0]``
  and ``count[1]``. A probe synthesis of ``pipe_buffer`` alone shows it:

  ::

     Mapping memory \count in module \pipe_buffer:
       created 2 $dff cells and 0 static cells of width 160.

  Netlist flop ``u_buffer.count[1][k]_reg`` is then word 16 + k/10, bit k mod
  10, while the RTL's ``count[1][k]`` is word 1, bit k. The check pairs
  registers by name, so it pairs these with the wrong words, and every
  register that reads them (pause state, PFC pending bits, ``single``, read
  data) goes unmatched. The 16 differing outputs are ``cfg_rdata[31:16]``,
  registers in the RTL that are zero only once reset has acted and constants
  in the netlist. Both are for the next synthesis: flops named by element,
  and only the low 16 read-data bits registered.
- ``gatesim`` on both levels: the RTL's assertions are disabled by the
  synchronized reset (``disable iff (!rst_n)``), and in gatesim the
  synchronizer's flops start at random. An assertion then samples state that
  reset has not cleared: at time 0 the top's ``a_leftovers_placed`` in the
  partition's runs (the top is RTL there), the partition's
  ``a_outstanding_bound`` in the top's runs (the partition is RTL there, and
  fails from every start). Each assertion must wait until a reset has been
  seen, an RTL change left to the next synthesis.
- Clock-pin slew in the partition (532 ps at TT at 1,333 pins): the pending
  store's clock gate of a queue clocks registers about 150 um apart,
  ``pending_word_q`` in the west data slices and ``pending_addr_q`` in the
  link channel. The tree's leaf buffer for the second group stands 55 um
  from its eight sinks, across the congested channel.

What was not done
-----------------

No timing repair, no ECO for hold or slew and no new route were made on
either level in this pass. The partition's final stage was not rerun after
the ECO stage was added. The top's ``[[timing.offset]]`` case for its
pin-timed ring and pass-through registers was not written: it comes with
the clock-structure change of design review R16.
