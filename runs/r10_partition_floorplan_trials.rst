R10: partition floorplan trials at global route
===============================================

Design review R19 puts the partition's routing misses in the channel between
the two link macros. These trials looked for a floorplan that routes,
judged at global route only, on a working copy of commit f94ac1d with 4
threads. Their flow changes are in ``r10_partition_floorplan_trials.patch``
beside this record. They are not in the flow yet, because they change the
synthesis of both levels and every stage of the partition, and so the
databases that R09 signed off.

Cause
-----

The macros block M1 to M4, so every net with a pin between two facing
macros leaves its channel through the channel's two ends, upright on M3
or M5. An 18 um end offers about 870 tracks, 780 after the 10% capacity
cut. In R07 the south end of the link channel carried 787 nets: the link
macros' own pins, whose read data sit in the bottom 18 um, about 1,800
cells that the placer pulled into the channel (among them
``pending_addr_q`` and the bypass logic), and 143 clock nets of the tail
and pending clock gates, which cross only on M5. At a density of 0.60 the
data channels fill to 55 to 60% as well.

Trials
------

Each trial places at the platform's density of 0.60 and keeps the plan's
single row of five facing pairs, the outline and every pin. The channels
get partial placement blockages, which only the global placer reads; the
detailed placer takes them for full blockages, so they are removed after
global placement. "Mouth" is the share of the raw tracks at the link
channel's south end that its crossing nets use.

.. list-table::
   :header-rows: 1

   * - trial
     - link channel (um), blockage density link/data (%)
     - setup at SS, placed / tree / global route (ps)
     - hold at FF, tree / global route (ps)
     - overflow, total / link channel
     - mouth
   * - R07
     - 18, none (density 0.40)
     - -163 / -354 / -950
     - -0.9 / -211
     - 550 / nearly all
     - 90%
   * - 1
     - 30, 25 / none
     - -83 / -251 / -861
     - +5.5 / -168
     - 314 / 0
     - 53%
   * - 2
     - 18, 25 / 40
     - -177 / -353 / -566
     - +4.5 / -87
     - 432 / 3
     - 77%
   * - 3
     - 30, 25 / 70
     - -67 / -276 / -645
     - -57.5 / -250
     - 181 / 0
     - 53%

Trial 3's global route, in the tool's words:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              907841        295208           32.52%             2 /  0 / 27
   M3             1219483        471276           38.65%             0 /  7 / 25
   M4              901213        218550           24.25%             3 /  0 / 116
   M5              860487        106848           12.42%             1 /  2 / 13
   Total          3889024       1091882           28.08%             6 /  9 / 181

Trial 2 shows that the plan's 18 um link channel can be kept under
overflow only by keeping it nearly empty, and then the bands overflow
instead and setup after the tree is 100 ps worse than trial 3's. The
smallest deviation from the plan that served is a link channel of 30 um,
paid for with 12 um of the empty row ends; the pin rows keep the first
floorplan's positions.

The same working copy maps the small register arrays to flops by element
before the generic synthesis (``memory_collect`` and ``memory_map`` after
reading the RTL). The partition then synthesized to 47,759 cells (47,580
before) and 7,116.1 um2 (7,117.4), and all 320 ``count``, 320
``occupancy`` and 6 ``fifo_side`` flops carry their RTL names. The
``rtl`` check itself was not run on it, since it needs a final database.

Open
----

- Trial 3 still overflows at 181 edges, none in the link channel: most at
  the south end of slice 2's data channel and the band below it, and about
  37 where two-pin nets were routed through a macro. Wider data channels
  or firmer blockages there are the next step, judged by the same figure.
- Hold repair after the tree did not finish in trial 3 (RSZ-0064, -57.5 ps
  at FF, from a -151 ps scan path into ``u_egress.fifo[1408]_reg/SI``);
  trial 1's did.
- Each trial ran once; none was taken to detailed route, and trial 3 was
  not repeated at a larger capacity cut to measure its margin.
- Timing at global route is still set by the clock and the slew, with no
  repair at that stage, and the ``pending_gate`` paths (design review R17)
  are among the worst.
