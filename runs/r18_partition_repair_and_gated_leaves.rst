R18: timing repair from the tree on, and gated leaves within 15 um
==================================================================

R16 left the one-row partition at global route with 267 units of overflow
and setup at SS of -514.0 ps, with no setup repair after placement because
each move took about 5 s once the tree was built. This pass found why, and
repaired setup after the tree and on the global route's parasitics. It also
split the gated clock branches by location. All runs are the partition
alone at 8 threads, judged at global route; detailed routing was not
started, since no global route was free of overflow and near timing.

- Run A is R16's flow with the balanced scan chains, from an empty build,
  on the RTL of R16 (commit e3b0dda's tree).
- Run B adds the changes below and the scheduler change of run record R17.
- Run C is run B's placement with a lighter tree under the small gates.

Why setup repair was slow
-------------------------

On run A's tree database, ``repair_timing -setup`` took about 8 s a move
with propagated clocks (30 moves in 4 minutes, both corners or SS alone),
and 0.02 s a move with the clocks ideal (1,200 moves in 22 s). The resizer
times the whole tree again after each move. Setup repair never changes the
tree, so the flow now holds each clock pin's propagated arrival at SS as an
ideal latency while it repairs, late for launch and early for capture
(``flow/lib/repair.tcl``), and propagates the clocks again afterwards. On
that database the held view read -195.1 ps against -193.9 ps propagated,
and the repair ran at about 0.4 s a move. A first version took the early
arrival over both corners, that is at FF, and read -342.8 ps; the arrivals
are now taken at the setup corner only.

The repair runs after the tree (``cts_repair_setup``), and on the global
route's parasitics (``grt_repair_design``, ``grt_repair_setup``). There the
parasitics are written out (``estimate_parasitics -global_routing
-spef_file``) and read back over placement estimates, as in the ECO, so
that a changed net is estimated from its placement and the incremental
router routes the changed nets once, at the end. With estimates taken from
the router after each move, repair_design had not finished its first pass
in 40 minutes (R07, R16). In run B the setup repair's buffer removal merged
two nets that the incremental router could not follow (GRT-0013), which
stopped the repair at -175.8 ps; the stage's reports then failed and no
database was saved. The repair now skips buffer removal, and the stage saves
its database before its reports.

Gated leaves
------------

Run A's global route gave 821 register clock pins over 60 ps of slew at TT,
up to 414 ps. Nearly all hung on leaves of the queues' tail gates, whose six
to nine registers lay 45 to 60 um apart on both sides of a data slice, so
the leaf ran round the macros. ``split_clock_gates`` now halves a gate's
registers across their longer side until they lie within 15 um, and gives
each group its own copy of the gate. At the tree stage of run B no register
clock pin is over 60 ps at TT (worst 43.9 ps, placement parasitics), against
run A's list of leaves at 77 to 82 ps there.

The split cost area. It added 2,032 gate copies, and the tree builder gave
each small gated net about three buffers of its own (3,762 clock buffers
against 1,553), so run B has 68,634 cells and 53.2% utilization after the
tree, against 62,945 and 49.9%. The floorplan check allows 51%.

Overflow
--------

Run A overflowed at 394 units after 10 congestion iterations, 175 of them
placed by the report: 59 in the middle band beside the link pair, 58 over
the link macros, 39 over the macros of row A, 18 in the channels. Over the
macros nearly every unit is a single net on an edge of zero capacity, and
the largest were a buffered net from the middle band's west side to the
link channel (``net7192``, 29 edges across link bank 0) and the syndrome
XOR trees that join the channels of slices 0 and 1 across row A. The rest
sat at the mouth of slice 1's channel under the link pair (x = 60 to
100 um, y = 120 to 160 um). The partition now runs 50 congestion
iterations. Run B's first global route ended at 21 units (M4 14, M5 4, M3
3), in 33 minutes against about 4.

Results
-------

Setup at SS and hold at FF in ps, from the stages' own reports
(``reports/*_timing_*.txt``, ``*_cells.txt``) and the global route's log.
Run C is run B's placement with the tree of commit fbe5c3d (gates with at
most eight registers drive them directly, sized to them) and the
global-route repair of the commit after it (the router's own parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - run A
     - run B
     - run C
   * - tree: setup at SS (failing endpoints)
     - -193.9 (3,691)
     - -53.7 (380)
     - -62.4 (564)
   * - tree: total negative slack at SS
     - -280,800
     - -5,574
     - -5,473
   * - tree: hold at FF
     - +6.7
     - +8.0
     - +8.5
   * - tree: hold cells
     - 5,754
     - 4,558
     - 4,635
   * - tree: clock buffers
     - 1,553
     - 3,762
     - 1,404
   * - tree: cells, utilization
     - 62,945, 49.9%
     - 68,634, 53.2%
     - 63,746, 50.7%
   * - global route: overflow after the first route
     - 394 (10 iterations)
     - 21 (50 iterations)
     - 8 (50 iterations); 60 in the rerun
   * - global route: wire length (um)
     - 977,538
     - 1,020,368
     - 1,003,811; 1,030,802 in the rerun
   * - global route: setup at SS before its repair
     - -588.9 (no repair)
     - -848.4
     - -542.3
   * - global route: setup at SS as the stage reports it
     - -588.9 (4,403)
     - -769.2 (4,080)
     - -785.3 (3,862), rerun without the repair
   * - global route: hold at FF
     - -143.1 (1,011)
     - -100.5 (1,058)
     - -110.7 (728), rerun
   * - global route: cells, utilization
     - 62,956, 49.9%
     - 69,140, 53.4%
     - 63,787, 50.7%, rerun

Run B's repair on the global route's parasitics did not hold. repair_design
took setup from -848.4 to -561.3 ps, and the setup repair reported -101.7 ps
when it ended (1,522 cells resized, 261 buffers, 116 endpoints left), but
the stage's own report after the incremental route gave -769.2 ps. In a
separate session on run B's database the same path read -761.2 ps with the
written-back parasitics and -101.7 ps with placement estimates alone: the
nets that the repair touched had fallen back to their placement estimates,
which miss the route's detours. The worst path shows it, a buffer pair
between the ingress band and slice 3 whose wire carries 80.3 fF:

::

   clock network delay (propagated)   499.6  inject_index[8]_reg/CLK
   place6149/Y (BUFx6f)               1263.3  80.3 fF
   place6148/Y (BUFx2)                2037.7  774.5 ps for the wire and the cell
   u_data_bank1_slice3.u_macro/wd_in[19]  slack -769.2

Run C therefore repairs on the router's own parasitics, with the
incremental router routing each changed net, as the flow did before R07.
The ECO stage reads extracted parasitics over placement estimates in the
same way, so its repair has the same weakness: its figures must be read
after its own route and extraction.

Run C's repair on the router's own parasitics stopped at once: in its
first pass repair_design raised GRT-0229 (a vertical edge with a usage of
65,535 against a limit of 2,600, an underflow in the incremental router),
and the stage ended without a database. The partition's setup now leaves
the repair out (``grt_repair_design 0``): slew and capacitance are repaired
on placement parasitics before the route, and timing waits for the ECO. Run
C was then routed again that way from the same tree database. That route
ended with 60 units of overflow where the first one, without the repair
ahead of it, had 8: 22 of the 57 that the report places lie in the channels
and side columns, 16 in the middle band, 15 over row A and 4 over the link
pair, so the count moves with small changes of the netlist and is not yet
robustly zero.

Setup at SS goes from -62.4 ps after the tree to -785.3 ps on the global
route's parasitics. The worst path is the one-hot queue register of the
ingress stage into a link macro's write data, as in R16, now through a
chain of placement buffers whose last one drives 75.2 fF:

::

   clock network delay (propagated)   435.0  stage_hot[13]_reg/CLK
   place7671/Y (BUFx2)                 956.9  7 loads, 75.2 fF, slew 394.6
   _54612_/Y (OAI22x1)                1769.9  813.0 ps for the wire and the cell
   u_link_bank0.u_macro/wd_in[17]     slack -785.3

The placement estimates miss what the route does to the long nets between
the ingress band and the link pair and row B by several hundred ps. No
repair in this flow yet sees it before the ECO, and the ECO's repair has the
weakness named above. That is the next cause to work on, before a detailed
route: a repair on routed or globally routed parasitics that keeps them for
every net it changes.

A trial on the rerun's database (a session of its own, not a flow stage)
repaired in rounds: the global route's parasitics written back over
placement estimates, setup repair, and the incremental router on the
changed nets, three times. The repair ended each round at -248.0, -180.9
and -256.5 ps in its own view, and the route then gave:

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS before
     - total negative slack before
     - after the round's route
   * - 1
     - -785.3
     - -609,988
     - -750.6
   * - 2
     - -750.6
     - -519,248
     - -729.0
   * - 3
     - -729.0
     - -435,877
     - -721.0 (total -386,347)

Each round takes about three minutes and gains little on the worst path,
because the repair keeps taking the changed nets at their placement
estimate. With the placement
estimates of the changed nets doubled for the repair (``set_wire_rc
-signal`` at twice the kit's resistance and capacitance; the route's own
parasitics are unchanged), one round reached -647.4 ps (total -439,352) and
a second -646.2 ps (total -432,542), where the repair's own view ended at
-419.9 and -500.0 ps. Neither form closes the gap: the worst paths cross
about 100 to 250 um from the ingress band to the link pair and row B, and
their routed wires are what the repair would have to buffer. The next run
should buffer those nets on their routed length, or shorten them in the
floorplan, before it repairs by sizing.

The global route's picture of run C (``r18_ingress_pipe_grt.png``) shows the
cell density over the die, north up, with row B at the top, the link pair
on the right of the middle band and row A below.

Not run or unchecked
--------------------

- Detailed routing, the ECO, extraction and sign-off of either run.
- Any repair on the global route's parasitics that holds: the two tried are
  described above. Hold is repaired after the tree and in the ECO.
- The port-register window (design review DR6) and the SRAM input hold
  count were not measured.
- Run C's tree stage ran in a scratch copy of the repository at the same
  commit and thread count, and its database was put in the build folder
  with the stamps written again, in place of a second make run.

Floorplan check
---------------

``make ci`` stopped in the floorplan check, which read a setting
(``slice_bits``) that the partition's setup did not give, and once given, it
placed 372 data pins off their slices' columns: the column was taken as the
span of the slice's two macros, while the floorplan spreads a column's pins
from the die edge to the centre line. A column now reaches from its die edge
to the line between the two columns. On the legalized copy of CI's placed
partition every rule passes, and each of the eight cases that
``tests/cases/floorplan_faults.tcl`` writes from it fails its rule
(``r18_floorplan_check_cases.txt``).
