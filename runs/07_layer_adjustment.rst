.. ===========================================================================
.. 07_layer_adjustment.rst : global routing with raised M2 to M4 adjustments
.. ===========================================================================

=======================================
Run 07: Global Routing Layer Adjustment
=======================================

Run 05 left 39% of M2's global-routing capacity in use against 5% of M5
and M6, and 71% of its first detailed-routing pass's violations were on
M2. This run restarted from run 05's clock-tree database with the
adjustments of ``flow/pre_global_route.tcl`` (M2 0.55, M3 0.45, M4 0.30,
M5 to M7 0.25, in place of the flow's flat value), set just before global
routing so that the placer does not read them. Nothing else changed.

The excerpts are in ``excerpts/07_grt_drt.txt``.

=======================================  ==========  ==========
Figure                                   Run 05      Run 07
=======================================  ==========  ==========
M2 demand (global-routing units)         264,948     192,812
M4 demand                                93,986      156,127
M5 demand                                37,436      62,354
total demand                             659,664     660,869
overflow                                 0           0
setup WNS after global-route repair      -8.3 ps     -4.1 ps
endpoints failing setup                  1           3
hold buffers added at global route       164         114
first detailed-routing pass, violations  23,708      19,785
of which on M2                           16,930      13,603
first pass, elapsed                      --          26 min
=======================================  ==========  ==========

Demand on M2 fell by 27% and moved to M4 and M5, as intended, and setup
after the global-route repair improved. The first detailed-routing pass
fell only 17%, and most of what is left on M2 is end-of-line keep-out and
recheck markers near cell pins (6,000 and 5,245), which track pin access
more than congestion. The second pass had reached 60% with 10,937
violations after 35 minutes when the run was stopped, so that the clean
rebuild of run 08 could take its memory (each detailed router holds about
25 GB, and the machine has 47 GB).

Run 08 rebuilt the design from a clean clone and gave a different clock
tree from run 05's (the placement databases were equal, see record 08),
so this run's layout is not the one that was carried on.
