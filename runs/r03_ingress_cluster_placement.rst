R03: top placement with six partitions
======================================

``make top`` after R02, on the same commit with the top's global placement
not timing-driven (the flow change that lands with this record): synthesis of
the top's own logic with the partition as a macro, floorplan of two rows of
three partitions around the strip, global placement, repair and detailed
placement. Timing uses the partition's SS and FF Liberty views from R02, at
ideal clocks.

Timing-driven global placement, together with the strip's placement regions,
had stalled at 60% overflow after 1,200 iterations on this floorplan. The
regions already carry the data flow (arbiter at the centre, ring stages along
the strip, pass-through stages near their ends), so the top now places
without timing weights.

Results
-------

::

   Corner ss, ideal clocks, slack in ps
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk        -1439.5   -66609.5        455       13.1          0
   core_clk_out      314.8        0.0          0      153.4          0
   pt_clk           -101.6   -13838.8        239       61.9          0
   pt_clk_out       -216.2   -28475.8        240      319.3          0

   Corner ff, ideal clocks, slack in ps
   core_clk        -1134.2   -15536.6         54        0.4          0
   pt_clk             65.5        0.0          0       28.6          0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1,064.6 x 338.9 um (3.14:1)
   * - placed cells (own logic, buffers, taps aside)
     - 30,815, of which 19,375 buffers and 3,452 flops
   * - cell area
     - 5,748 um2
   * - global route overflow
     - 0

Diagnosis
---------

The top misses by far more than the 48 ps this stage aims at, and the causes
are wires, not logic:

- ``core_clk``, -1,440 ps: the synchronized reset leaves ``core_reset_n_reg``
  at the strip's west end and reaches the six partitions' ``rst_n`` pins
  through four repeaters and then one unbuffered 170 fF wire (4.9 ns slew at
  the pin). Repair did not insert repeaters on the part of the net that runs
  over the partitions. The fix is a reset flop per partition column in the
  strip (the partitions register ``rst_n`` again on their side) or repeaters
  placed by script in the channels.
- ``core_clk``, -550 ps: the ``cluster_id`` strap to the ring's middle stages,
  bounded by its 909 ps maximum delay, over the same kind of long, unbuffered
  strip wire.
- ``pt_clk`` and ``pt_clk_out``, -102 and -216 ps: the pass-through stages sit
  a third of the way in from each end, so each bit crosses about 350 um from
  its pin to its stage. The stages belong next to their pins, with the bus
  carried between them in the strip.

Not run: clock trees, routing and everything after placement. The hold
figures are at ideal clocks.
