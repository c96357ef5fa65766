.. =============================================================================
.. r37_route_hold.rst     Hold repair on the global route, one detailed route
.. =============================================================================

=========================================================
r37: hold repair on the global route, one detailed route
=========================================================

1. Run
======

r37 lays out the RTL of ``1e66d79`` from synthesis in an empty build folder
on 8 threads, with the flow of ``8ea9fae`` up to the setup repair after
global routing, that of ``9d1e735`` for the hold passes on the global
route and that of ``2dbe93e`` from the last setup repair on. Up to that repair the
flow is r36's, and r37 gave the same figures at every stage: 121,998 cells,
+27.2 ps at SS after placement, +45.2 ps after the tree stage, the same
hold buffers by cause (879, 59, 17, 1,614 and 7) and +46.9 ps at SS after
the hold passes.

2. Change of flow
=================

Up to r36 the detailed route was followed by repairs of slew, load, setup
and hold on its extracted parasitics and by a second route of the changed
nets. That second route starts on a routed die, rebuilds the global route
and holds about as much memory as the first detailed route. It stopped on
DRT-1231 in r24, r32 and r33 and never finished on a database with every
net routed, and the detailed route and that second route together took
4 to 5 hours after the global route.

In the flow of ``9d1e735`` the five hold passes by cause run again after
the setup repair of the global route, on its parasitics, each in a session
of its own with a margin of 10 ps (``flow/grt_hold.tcl``). Their buffers are
named hold_CAUSE_route_N, and the incremental global route gives each new
net a guide. The detailed route then routes every net once, and the final
stage takes its database. The repairs on the routed database stay in the
tree as ``make eco``, outside the flow.

3. Global route
===============

The global route gave r36's result, an overflow of 354 (M7 220, M6 107,
M4 24) and -198.8 ps at SS before the repair, but took 1 h 27 min where
r36 took 50 min, with 10 more minutes of pin access ahead of it. Its setup
repair again ended at 0.0 ps at SS with hold at FF -31.3 ps on 91
endpoints. The router ran its 9 extra iterations ten times, and after each
round it took the wide rule off one more clock net:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2_1_feed
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_root
   M6             1168178        410198           35.11%             2 /  1 / 107
   M7             1182935        107604            9.10%             1 /  2 / 220
   [INFO GRT-0303] Global routing runtime = 01:27:22

The overflow stays on M6 and M7, which are also the clock layers
(``CLOCK_MIN_LAYER`` and ``CLOCK_MAX_LAYER``), so the trunk's wide wires
and the signals of the band above the ring row compete for the same
tracks. The log gives no overflow for each round, so what the rounds
gained is not known, and most of the route's time is spent in them.
Neither reading has been tested by a run.

4. Hold passes on the global route
==================================

The table below gives each pass on the global route's parasitics, with the
worst hold slack of its own cause at FF before the pass and after it.

======== ============ ==================== ===================
Pass     Hold buffers Before, at FF        After, at FF
======== ============ ==================== ===================
io       7            -2.4 ps (ts_clk, 1)  +11.8 ps
macro    63           -31.3 ps (17)        +10.5 ps
cross    35           +2.1 ps              +10.2 ps
scan     2,928        -22.5 ps (81)        +10.0 ps
local    1            +10.0 ps             +10.0 ps
======== ============ ==================== ===================

The scan pass found 2,967 endpoints of shift mode below the 10 ps margin,
of which 81 missed hold, and the local pass one. The last pass read hold at FF +10.0 ps on
every clock and at SS +30.4 ps, but setup at SS had gone from 0.0 ps to
-101.1 ps on 65 endpoints (-3.40 ns), all of them from the generator's
``next_frame_index`` into the script engine's pause-storm sums:

.. code-block:: text

   -101.1  u_frame_generator.next_frame_index[29]$_SDFFE_PP0P_/QN -> u_script_engine.storm_sum[23]$_DFF_P_/D
    -99.8  u_frame_generator.next_frame_index[29]$_SDFFE_PP0P_/QN -> u_script_engine.storm_sum[24]$_DFF_P_/D

The scan pass times shift mode alone, on scan_clk, so it does not see the
functional setup of the paths that its buffers lengthen. The flow of
``2dbe93e`` repairs setup once more after the last pass
(``flow/grt_setup.tcl``), with every buffer kept. That repair resized 6
cells (2 larger, 4 to a faster threshold voltage) and left:

=========================== ==================== ====================
Figure                      After the hold       After the last setup
                            passes               repair
=========================== ==================== ====================
Setup at SS, WNS            -101.1 ps (65)       0.0 ps (1)
Setup at SS, TNS            -3.40 ns             0
Hold at FF, WNS             +10.0 ps             -21.6 ps (1)
Hold at SS, WNS             +30.4 ps             +18.5 ps
Design area                 -                    32,814 um2 (62%)
=========================== ==================== ====================

The endpoint at 0.0 ps is the transmit data into a scan lockup latch, as in
r36. One endpoint lost its hold margin in the setup repair, and shift mode
was not timed after it. In all, 5,610 hold buffers stand in the design,
2,576 from the passes before routing and 3,034 from those on the global
route.

5. Detailed route
=================

The detailed route ran on 14 threads from ``5_1_setup.odb``. Its first
iteration took 41 min and left 114,144 violations, at a peak of 47.1 GB.
The table below compares it with r33 and r36.

========== ================= ================= =================
Iteration  r33, 8 threads    r36, 14 threads   r37, 14 threads
========== ================= ================= =================
0          67,690, 31 min    112,389, 26 min   114,144, 41 min
1          22,772, 42 min    52,979, 33 min    55,251, 56 min
========== ================= ================= =================

The second iteration left 55,251 violations in 56 min, at a peak of 47.5 GB
of the machine's 48.3 GB, and the route was stopped at the start of its
third. The violations were not located, since the router writes its report
every fifth iteration.

6. What did not run
===================

r37 has no routed database. The rest of its detailed route, the final
database, the hold-buffer table, the hand-off views, the project's own
checks of the final design and ``signoff run`` have not run. The stage
databases through ``5_1_setup.odb`` are kept in the build folder of the
machine that ran r37, and ``make final`` starts again from the detailed
route when their stamps match. Shift mode was not timed after the last
setup repair, and how far the detailed route moves hold from the global
route's estimate is not yet known.
