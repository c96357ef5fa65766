.. =============================================================================
.. r32_route.rst     Detailed route and repairs after routing of r32
.. =============================================================================

===========================================================
r32 and r33: detailed route, repairs after routing, restart
===========================================================

1. Runs
=======

r32 ran the RTL of ``ad6d3c3`` with the flow of ``1e7d123`` on 8 threads
from synthesis (``runs/r30_start_timing.rst`` gives its stages up to global
routing). Its detailed route started from the global route of section 4 of
that record, and the repairs after routing ran with the flow of ``712e5f8``
on 6 threads. r33 runs the RTL of ``1bb3dd2`` with the same flow on 8
threads, from synthesis.

2. Detailed route of r32
========================

The route ended with no violations after ten iterations, in 2 h 24 min at a
peak of 43.8 GB, and found no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DRT-0267] cpu time = 17:34:12, elapsed time = 02:24:21, memory = 5065.24 (MB), peak = 43756.66 (MB)

The table below gives the count of violations after each iteration.

========== ========== ==========
Iteration  Violations Time
========== ========== ==========
0          59,278     37 min 46 s
1          15,425     39 min 39 s
2          13,198     31 min 24 s
3          747        18 min 7 s
4          97         3 min 35 s
5          32         3 min 4 s
6          4          1 min 5 s
7          4          57 s
8          1          5 min 19 s
9          0          51 s
========== ========== ==========

3. Repairs after routing
========================

On the extracted parasitics of the routed database, setup at SS read
-153.0 ps on 302 endpoints (-8.14 ns), against -35.6 ps on 3 after the
repair on global-route parasitics. The worst path was still the east
choice into the statistics (``u_tx_arbiter.middle`` to
``u_stats_counters.inc_held[266]``), then ``u_frame_generator.emit_active``
into the generator's second stage and the script engine's state (-89.4 and
-84.6 ps), and ``u_tx_arbiter.middle`` into the tx clock gate enables
(-84.3 ps). 1,051 pins were over the slew limit, led by a repair buffer on
the scan enable trunk (545.1 ps against 320 ps).

The first try of the setup repair stopped with an error:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.

The repair on global-route parasitics had already filled the design to the
60% of ``MAX_UTILIZATION`` (31,871 um2), so no repair after routing could
add a cell, and the error ended the stage before any hold pass. The flow of
``712e5f8`` gives the repairs after routing a limit of their own
(``ECO_MAX_UTILIZATION`` = 64) and lets a repair that reaches it keep its
changes. With it, the slew repair inserted 263 buffers, and setup at SS read
-11.1 ps on one endpoint (``u_rx_decoder.nak_hint_seq[4]`` to
``u_retry_controller.free_issue[11]``).

The hold passes then inserted the buffers below, and left hold at FF at
+7.5 ps and at SS at +22.3 ps in the functional mode, on the parasitics of
the routed database with the repaired nets estimated from placement.

======== ============ ===============
Pass     Endpoints    Hold buffers
======== ============ ===============
io       10           3
macro    234          122
cross    77           41
scan     3,729        3,464
local    2            2
======== ============ ===============

The passes read setup at SS at -149.6 ps to -209.0 ps, because the SPEF of
the routed database gives each net that the slew repair split its old wire
whole. That figure is not a measurement of the repaired design, and the
extraction of the final database decides it.

4. r33
======

r33 takes the mends of the retry controller (NAK words that start no
replay take no descriptor read, with the window test of cycle 2 made at
cycle 1), of the frame generator and script engine (no held cycle after a
restore, with slot matches registered for the restored index) and the
registered statistics strobes of the transmit arbiter. Its first synthesis
gave 119,546 cells (r32: 116,746).

Its first placement read -223.8 ps on 16 endpoints after repair, all from
the commit (``u_rx_decoder.ctl_valid``) through the window entry into
``u_frame_generator.restore_index[31:16]``. Synthesis had folded the
counter's enable into its adder, so the late commit rippled through 32
bits. The run was stopped, the next index was given a register of its own
(``1bb3dd2``), and r33 was started again from synthesis. It then gave
119,393 cells and +20.8 ps of setup at SS after placement (r32: +15.9 ps),
with the replay prefetch's rank into the context registers as the worst
path. The tree stage read -78.8 ps before its setup repair and +50.2 ps
after it (the margin is 50 ps), and the hold passes added 937, 38, 11,
1,714 and 1 cells (io, macro, cross, scan, local), leaving hold at FF at
+5.0 ps and setup at SS at +49.9 ps on placement estimates.

Its first global route overflowed by 305 (215 of it on M7, 76 on M6) and
read -209.1 ps on 253 endpoints (-9.87 ns) at SS, against -141.7 ps on 375
for r32. The statistics path is gone from the top of the list (-17.2 ps),
and the ring packer's byte offset into its staged image and merge register
now leads (101 endpoints):

.. code-block:: text

   -209.1  u_replay_ring.u_packer.byte_offset[3] -> u_replay_ring.u_packer.staged_image[255]
   -155.3  u_replay_ring.u_packer.byte_offset[2] -> u_replay_ring.u_packer.merge[101]
   -136.3  u_replay_ring -> u_tx_arbiter (5 endpoints)
   -134.9  u_frame_generator -> u_frame_generator (17 endpoints)
   -121.4  u_rx_decoder -> u_frame_generator (32 endpoints)

Hold at FF read -24.3 ps on 48 endpoints before the passes after routing.
The setup repair that followed reached the 60% utilization limit and
stopped with the same error as r32's first repair after routing:

.. code-block:: text

   Error: global_route.tcl, 59 RSZ-0025

The error ended the stage, and make deleted its database, 55 minutes of
global routing. The flow of ``7da6529`` lets that repair keep its changes
at the limit and go on, and r33 was started again from its global route.

The repairs changed 8,857 nets, 6.8% of the signal nets, so only those
were routed again. The route stopped after 12 minutes on a pin of a net
that no repair had changed, as in r24:

.. code-block:: text

   [ERROR DRT-1231] Pin u_replay_ring.u_packer.staged_image\[193\]$_DFF_P_/SE does not have access point

The flow's second try routes every signal net again from a new global
route, about as long as the first detailed route and with its peak memory.
It was stopped before it began, because r33 needs the machine's memory for
its own detailed route.

5. What did not run
===================

The second try of the route after the repairs, the final database, the
hand-off views and ``signoff run`` did not run on r32. r33 goes on in
``runs/r33_route.rst``.
