R01: first synthesis and the pipeline count
===========================================

The first synthesis of the full partition RTL (Yosys, ASAP7 SS libraries,
LVT, RVT and SLVT, flops kept by name) was run on the working tree before the
partition RTL was first committed, so its figures cannot be rebuilt from a
commit. The partition was then placed on the plan's 270 x 140 um outline to
see the growth from placement repair. Later figures in this folder come from
committed RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placed (270 x 140 um)
   * - cells
     - 42,403
     - 47,838
   * - flops
     - 10,497
     - 10,497
   * - clock gates
     - 138
     - 138
   * - buffers
     -
     - 9,387
   * - cell area (um2)
     - 6,487
     - 7,756
   * - utilization
     -
     - 54.9%

The plan expected about 27,000 placed cells and 9,000 flops. The flops are
close to that, and the difference is combinational: every per-queue table
(tail words, pending store, heads, tails, counts) is a 32-way register file
with its own write decode and read multiplexers, and the kit's flops have an
inverted output only, which adds an inverter to many of them.

Sizing rule
-----------

The plan keeps eight pipelines unless a partition passes about 30,900 placed
cells, and otherwise takes whichever of 8 and 6 brings the cluster nearest
235,000 placed cells. With about 48,000 placed cells a partition and about
19,000 at the top:

.. list-table::
   :header-rows: 1

   * - pipelines
     - partitions
     - cluster
   * - 8
     - 384,000
     - about 403,000
   * - 6
     - 288,000
     - about 307,000

Six is nearer, so ``PIPELINES`` is 6. The write port then takes five cells per
cycle (2,688 Gb/s for 2,400 Gb/s of pipelines), the top has two rows of three
partitions, and the partition outline grows to hold its measured cell area at
50% (see R02).

What this run did not settle: the top's own logic came out at about 9,000
cells (6 pipelines) against the plan's 3,000, because the arbiter's state
(grant work registers, the demand and grant status registers, the ages) and
the ring's eight stages are larger than the plan assumed. The top's placed
total still comes from the top's placement record.
