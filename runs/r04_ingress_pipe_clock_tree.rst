R04: partition clock tree
=========================

``make pipe-cts`` on the placed partition of R02 after the ingress change
below, with the clock tree stage that lands with this record: clock gates
split, register tree by ``clock_tree_synthesis``, SRAM clock pins tapped
ahead of the registers, port budgets read again from the tree's mean
arrival, and hold repair. Timing is with propagated clocks and placement
parasitics.

First attempt
-------------

The first tree left the clock gates about 250 ps ahead of their registers,
and the gating checks failed by up to 352 ps:

::

   Endpoint: u_ingress.u_skid_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
    1154.4 ^ u_ingress.u_skid_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     -93.2 1032.2   library setup time
                            -352.4   slack (VIOLATED)

Synthesis gives each enable one gate. The largest held 543 to 577 registers,
and the tree under them was four levels deep. Three changes followed:

- ``flow/lib/gates.tcl`` copies every gate with more than 32 registers and
  shares the registers among the copies by location (202 copies on the
  partition).
- The ingress stage and skid gates no longer wait for ``in_valid``. Its path
  from the pin (560 ps of the 952 ps budget) into a gate that is clocked
  early cannot close. The gates now open whenever a cell may arrive, and a
  load without a cell is never marked valid. The bench passes unchanged.
- Three SRAMs tapped on one leaf net arrived 52 to 65 ps after the registers
  instead of 50 ps ahead. A tree net now takes one macro at most.

The tree builder stopped on ``CTS-0118`` (no physical master for the dummy
load ``CKINVDCx5p33``), so the tree is built without dummy loads.

Setup repair after the tree took about 5 s a move. On 500 failing endpoints
it ran for over half an hour and gained 40 ps (-125 to -88 ps), so the tree
stage now repairs hold only and leaves setup to the global route stage.

Result
------

::

   Corner ss, propagated clocks, slack in ps
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk         -205.2   -34081.2        482       -9.5          7

   Corner ff, propagated clocks, slack in ps
   core_clk           51.7        0.0          0      -11.0        111

.. list-table::
   :header-rows: 1

   * - figure
     - placed (R02 flow, this RTL)
     - after the tree
   * - cells (taps aside)
     - 48,856
     - 62,210
   * - buffers
     - 6,205
     - 19,357, of which 11,390 hold buffers
   * - utilization
     - 49.7%
     - 52.7%
   * - SLVT share
     - 11.0%
     - 9.1%
   * - SRAM clock lead on the registers' mean
     - none
     - 41.5 to 61.9 ps (ten macros, SS)

Open
----

- Setup misses by 205 ps. The worst endpoints are the ``pending_gate``
  clock gates, whose enable is a 15-gate compare of the tail pointers
  (launched at 539 ps, gate clocked at 354 ps, 90 ps gate setup). The
  enable needs registering a cycle earlier in the RTL.
- The tree's skew is 249 ps between the deepest registers and the clock
  gates, which are clocked early by design. The spread of the port registers
  against the port window is measured by the flat timing script, not here.
- Hold repair stopped on its buffer limit (``RSZ-0060``) after 11,390 buffers.
  Most of them sit on the 543 ``in_data`` inputs into the skid registers,
  whose gated branch is clocked about 100 ps after the mean that the port
  budgets count from, and on scan paths between flops of different branches.
  A few scan paths (``u_egress.fifo[324]_reg/SI``, -42 ps) were not mended.
