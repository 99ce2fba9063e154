R08: top detailed route
=======================

``make top-route`` from the global route of R05, on the flow of commit
60f9b13. That database was built by
the tree script as it stood before commit 8cc8f1b, whose H-tree nets share
their buffers' names; the final stage now renames such nets (suffix
``_out``), as the tree script does since that commit. A clean build
rebuilds the top's tree and global route from the committed scripts and
does not reproduce this database to the net name. The partition views are
those of its clock tree stage (R04's flow, ``PIPE_VIEWS=4_cts``); the
top's routing reads only their LEF, whose pins and obstructions the
routed partition of R07 keeps.

First iteration
---------------

On 7 threads, with the machine shared with the partition's runs, the
router's pin access took 3 minutes and its first iteration 2 hours 41
minutes, at a peak of 17.0 GB, and left 10,023 violations, a quarter of the
partition's count on eight times its area:

::

   [INFO DRT-0199]   Number of violations = 10023.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    117      0    436      0     54      0     59      0
   EOL                  0    325      0    126      0     89      0     14      0      2      0      0
   Metal Spacing       16    537      0    491      0    191      0     36      0    189      0     40
   Recheck              5    772      0    604      0    505      0    212      0     61      0      6
   Short                0   1224     38    358      7    320     16     96     24    221      6     35
   eolKeepOut           0   1827      0    451      0    432      0     72      0      9      0      0
   [INFO DRT-0267] cpu time = 18:10:25, elapsed time = 02:40:45, memory = 15143.77 (MB), peak = 17019.78 (MB)

The second iteration reached 10% after 12 minutes, about two hours for the
whole, and the run was set to end after two more. That would have ended
after the time left for this pass, so the run was stopped and started
again on 8 threads with the router's last iteration set to the first
(``route_iterations 0``). Where the router spends its time was not
measured. The top's 44,300 cells stand in the channels between and around
the partitions: 23,400 buffers from placement's repair and port buffering,
and 8,563 hold buffers from the clock tree stage (R05), among them padding
on the west inputs that design review R16 says no padding can close.

Result
------

On 8 threads the first iteration took 2 hours 20 minutes at a peak of
17.3 GB and left the same 10,023 violations, by layer and rule exactly as
above; ``check_antennas`` found no violation. The routed database
(``5_route.odb``) is the top's first.

The final stage (commit 1a31232) then filled the top with 289,021 cells,
renamed the 77 H-tree nets that were named like their buffers, wrote the
database before extraction and extracted it, with the routed partition's
views of R07:

::

   Corner ss, propagated clocks, slack in ps (final, extracted)
   clock         setup_wns  setup_tns    failing   hold_wns    failing
   core_clk         -423.2  -327632.8       3170     -951.4       3684
   core_clk_out     -229.8    -7646.5         65       12.1          0
   pt_clk           -315.9   -66532.7        571     -581.9        593

   Corner ff, propagated clocks, slack in ps (final, extracted)
   core_clk          -81.0    -1569.6        104     -654.9       4387
   core_clk_out      212.0        0.0          0     -355.8         65
   pt_clk             65.1        0.0          0     -460.5        724

The GDS (``make top-gds``, 204 cells, the partition's GDS of R07 inside)
was written after it. These are the flow's own figures. Flat timing across
the hierarchy (``scripts/flat_timing.sh ss``, both final netlists and SPEF,
782 s) then ran at SS only:

::

   clock           setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   core_clk          -1040.7   -7766424.4    34934     -951.4    -313123.2     5032
   core_clk_out         66.9          0.0        0      122.2          0.0        0
   pt_clk             -315.9     -66532.7      571     -581.9    -252953.6      593
   pt_clk_out           90.3          0.0        0        2.6          0.0        0
   Mean arrival over 67653 registers 1215.7 ps. Port registers reach 183.4 ps from it, against 47.6: BEYOND THE WINDOW

The forwarded buses meet their clocks at SS (DR8). The top's full
``signoff run``, flat timing at FF and the top's scan-shift simulation were
not run in this pass.

.. image:: r08_ingress_cluster_route.png

Open
----

- 10,023 router violations after one iteration: the router needs more
  iterations, and the top its clock structure first (design review R16),
  whose change rebuilds the tree and the route.
- The top's timing is still that of R05 (global route, partition views from
  the clock tree stage). The routed partition's views (R07) put its clock
  latency at 626 ps at SS, which the top's tree must be balanced to.
