Integration notes
=================

``ingress_cluster`` is one of the switch's eight ingress clusters. It is a
hard block of 1,064.6 x 338.85 um in ASAP7, with six hardened
``ingress_pipe`` partitions inside, and it uses M1 to M7. A reduced revision
of 1,064.6 x 325.3 um gives the north 4% of the height to the traffic
manager's write block. Both revisions come from the same frozen function and
are proved equivalent.

The block has six pipelines (``PIPELINES = 6``), so the per-pipeline buses are
six fields wide and the traffic manager's write port sees at most five cells
per cycle (``LANES = 5``, 2,688 Gb/s).

Views
-----

``make views`` builds every view of both revisions under ``build/``, one
folder per revision, together with the pin comparison between them. None of
them is kept in the repository.

================  ==============================================================
view              content
================  ==============================================================
GDS               full layout, partitions and macros merged
LEF               abstract with pins, supply pins on M7, obstructions M1 to M7
Liberty           one file per corner (slow, fast, typical), each written in
                  a session with that corner alone
netlist           Verilog of the top with the partitions as instances
SPEF              extracted parasitics of the top and of each partition copy
SDC               constraints for ``func`` and ``shift``
pin comparison    every pin of the reduced revision against the base
================  ==============================================================

The Liberty views are written from constraints without a driving cell on the
clock ports, because the timing model would otherwise count that cell into
every arc.

Pins
----

Pipeline ``i`` is placed in row ``i / 3`` (row 0 in the south) and column
``i mod 3`` from the west, and its south and north pins lie within that
column. Per-pipeline buses are packed vectors with pipeline 0 in the low bits.
Within a bus, bits run in ascending order from west to east on the south and
north edges and from south to north on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - layers
     - order
   * - south
     - M5
     - For each column from the west, first the south-row pipeline ``c``,
       then the north-row pipeline ``c + 3``. For each pipeline:
       ``in_valid``, ``in_data``, ``in_ready``, ``pfc_valid``, ``pfc_port``,
       ``pfc_class``, ``pfc_quanta``.
   * - north
     - M5
     - For each column from the west, first the north-row pipeline ``c + 3``,
       then the south-row pipeline ``c``. For each pipeline: ``out_valid``,
       ``out_data``, ``out_ready``.
   * - west
     - M4, M6
     - From the south: ``core_clk``, ``core_rst_n``, ``cluster_id``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``ring_in_valid``,
       ``ring_in_data``, ``pt_clk``, ``pt_rst_n``, ``pt_in_data``. The bits
       of ``pt_in_data`` alternate between M4 and M6.
   * - east
     - M4, M6
     - From the south: ``core_clk_out``, ``scan_out``, ``ring_out_valid``,
       ``ring_out_data``, ``pt_clk_out``, ``pt_out_data``. The bits of
       ``pt_out_data`` alternate between M4 and M6.

The clock, reset, strap, scan and ring pins on the west and east edges lie
in the strip, between 134.73 and 197.34 um above the south edge, a band that
the strip covers in both revisions. The pass-through pins need more room than
the strip has, so they run beside the partition rows on M6, from 5% to 90% of
the base height (16.9 to 305.0 um). The reduced outline is 325.3 um tall, so
every west and east pin keeps its layer and coordinates in both revisions.
Coordinates are in the LEF.

Clocks
------

================  ====  ==========  ===============================================
clock             edge  frequency   notes
================  ====  ==========  ===============================================
``core_clk``      west  1.05 GHz    cells, PFC, ring and configuration
``pt_clk``        west  1.1 GHz     pass-through only, asynchronous to ``core_clk``
``core_clk_out``  east  1.05 GHz    forwarded ``core_clk``, reference of
                                    ``ring_out_*``
``pt_clk_out``    east  1.1 GHz     forwarded ``pt_clk``, reference of
                                    ``pt_out_data``
================  ====  ==========  ===============================================

In scan shift both clocks run at 100 MHz. The ring and pass-through inputs
are timed at our pins against our own clock there, with 400 ps and 410 ps
input delay. The neighbour downstream captures ``ring_out_*`` with
``core_clk_out`` and ``pt_out_data`` with ``pt_clk_out``, with 400 ps and
410 ps output delay. South and north ports are timed against the mean clock
arrival at the block's registers, with the delays in the specification's
limits (380 ps in and 475 ps out for the parser side, 520 ps for
``out_ready``, 475 ps for ``out_*`` and 430 ps for ``pfc_*``).

Resets
------

``core_rst_n`` and ``pt_rst_n`` are asynchronous and active low, and each is
synchronized inside its own domain.

- A core reset stops every core port within four cycles of ``core_rst_n``
  falling. Cells held in the buffer are lost, and ring words that arrive or
  are in flight are lost. The pass-through keeps running.
- A pass-through reset clears both pass-through stages, so ``pt_out_data``
  is 0, and leaves the core running.
- After a core reset, every pipeline raises ``in_ready`` for the first time
  in the same cycle. That cycle starts epoch 0, a cell offered in it is
  accepted and a ring word arriving in it is served.

The Interface document, section Resets, gives the exact behaviour.

Configuration ring
------------------

A word passes through the block in exactly 8 cycles, whatever it addresses.
A word whose cluster field (bits 63:61) equals the ``cluster_id`` strap is
served on the way and leaves with its done bit (59) set. Bits 58:55 select
the target and bits 54:48 the register.

======  ==============  ====================================================
target  addresses       registers
======  ==============  ====================================================
15      0x00 to 0x15    top registers ``AGE_LIMIT``, ``EPOCH_COUNT``,
                        ``LAST_DEMAND[i]`` and ``LAST_GRANT[i]``
0 to 5  0x00 to 0x3F    registers of pipeline ``i``, with the PFC thresholds
                        and pause settings, ECC injection and counters,
                        ``BUFFER_FREE`` and ``QUEUE_COUNT[q]``
======  ==============  ====================================================

An unused target or address is answered with done set and zero read data.
The register map is in the Interface document, sections Top registers and
Pipeline registers.

Power
-----

The block has one supply pair, with its pins on M7. Its static drop is held
to the specification's 3% per rail measured from those pins, shared out as
1.5% in the partitions and 1.5% in the top's grid. Any drop in the chip's
grid above M7 comes on top of that.

Each 256x128 macro is counted at 6 mW and each 256x64 macro at 3 mW, 324 mW
for the 60 macros. The grid is planned for about 155 mA per partition, an
allowance of twice the macros' share until the power run on the workload
gives the measured figure.

Reduced outline
---------------

The reduced revision is 13.55 um lower. Only north pins move. They follow the
north edge down and are spread again in their order along it. Every west,
south and east pin keeps its layer and coordinates, and the pin comparison
built by ``make views`` must show no moved pin outside the north edge. The
strip is given up only once the traffic manager's side approves it.

Open items
----------

The design is not signed off. ``PIPELINES`` was set to 6 at the first
synthesis (run record R01). Placed cell counts, timing, IR drop and power come
from the run records under ``runs/``, and the README lists the targets against
the measured results.
