.. =============================================================================
.. r33_route.rst     Global and detailed route of r33, repairs after routing
.. =============================================================================

=====================================================
r33: global route, detailed route, repairs after it
=====================================================

1. Run
======

r33 runs the RTL of ``1bb3dd2`` on 8 threads. Its synthesis, placement, tree
stage, hold passes and first global route are in section 4 of
``runs/r32_route.rst``. The stages from the global route on ran with the
flow of ``e3da21a``, and the repairs after routing with that of
``e618592``. Neither changes a stage before the global route, so the
databases up to the hold passes were kept.

2. Global route
===============

The second global route took 31 min 18 s and overflowed by 305, as the
first (215 on M7 and 76 on M6, in the band above the ring row). The router
took the wide rule off five clock trunk feeds to ease that band:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_3_0_0_feed
   M6             1168178        394164           33.74%             1 /  1 / 76
   M7             1182935         88362            7.47%             1 /  2 / 215
   Total          7086379       2590760           36.56%             4 /  6 / 305

Before its repair it read, as before, -209.1 ps on 253 endpoints at SS,
led by the ring packer's byte offset into its staged image. The slew and
load repair then inserted 837 buffers and resized 10 cells (+0.5% of area).
The setup repair reached the 60% utilization limit at -23.6 ps and, with
the flow of ``7da6529``, kept its changes and went on:

.. code-block:: text

       final |       0 |     135 |        7 |      2 |     1 |    +0.0% |  -23.580 |    -8118.5 |     -201.3 |     33 | u_stats_counters.inc_held\[322\]$_SDFF_PP0_/D
   [ERROR RSZ-0025] max utilization reached.
   global_route: setup repair stopped at the utilization limit

The table below compares the stage's figures before and after the repair.

=========================== ================ ================
Figure                      Before repair    After repair
=========================== ================ ================
Setup at SS, WNS            -209.1 ps        -23.7 ps
Setup at SS, endpoints      253              37
Setup at SS, TNS            -9.87 ns         -0.25 ns
Hold at FF, WNS             -24.3 ps         -24.3 ps
Hold at FF, endpoints       48               46
Design area                 31,137 um2 (1)   32,089 um2 (60%)
=========================== ================ ================

(1) After placement.

After the repair, the worst paths are the statistics strobe of the
transmit arbiter into ``u_stats_counters.inc_held[322]`` (-23.7 ps, one
endpoint) and 34 east outputs (-18.6 ps), and two ring packer endpoints
remain (-5.1 ps). 61 pins stay over the 320 ps slew limit, led by 477 ps,
for the repairs after routing.

The stage wrote its database before the repair under the stage's own name.
When the previous start of this stage was stopped during its repair, make
would therefore have taken the unrepaired database as done. The flow of
``e3da21a`` writes that database as ``5_1_grt_unrepaired.odb`` and the
stage's database last.

3. Detailed route
=================

The detailed route ended with no violations after 22 iterations, in
2 h 36 min at a peak of 44.3 GB, and found no antenna violation (r32: 10
iterations, 2 h 24 min, 43.8 GB). Most of the extra iterations were short,
on fewer than 30 violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0267] cpu time = 18:25:24, elapsed time = 02:36:20, memory = 6242.72 (MB), peak = 44311.93 (MB)

The table below gives the count of violations after the first iterations.

========== ========== ==========
Iteration  Violations Time
========== ========== ==========
0          67,690     31 min
1          22,772     42 min
2          20,157     34 min
3          2,617      17 min
4          869        6 min
5 to 20    552 to 11  2 to 5 min each
21         0          under 1 min
========== ========== ==========

4. Repairs after routing
========================

On the extracted parasitics of the routed database, setup at SS read
-155.5 ps on 459 endpoints (-14.89 ns), against -23.7 ps on 37 after the
global-route repair. The ring packer leads again, now from the byte offset
into a bank write enable and the merge register, followed by the pause
storm count into the link control word and the replay valid into
``tx_error``:

.. code-block:: text

   -155.5  u_replay_ring.u_packer.byte_offset[0] -> u_replay_ring.u_ring_bank7.write_en
   -136.9  u_replay_ring.u_packer.byte_offset[2] -> u_replay_ring.u_packer.merge[101]
   -107.6  u_tx_arbiter.storm_left[12] -> u_rx_decoder.lcw_nak
    -99.9  u_replay_ring.replay_valid -> u_tx_arbiter.tx_error

The slew and load repair inserted 388 buffers and resized 14 cells, and the
setup repair took 74 more cells and 5 buffers. Setup at SS then read 0.0 ps
with one endpoint at zero (``tx_data[3]`` into a scan lockup latch), on the
routed parasitics with the 1,004 changed nets estimated from placement.
Hold at FF read -37.4 ps on 234 endpoints before the hold passes.

The hold passes then inserted the buffers below and left hold at FF at
+10.0 ps and at SS at +28.5 ps, in the functional mode and in shift, on the
same parasitics.

======== ============ ===========================
Pass     Hold buffers Nets to route again
======== ============ ===========================
io       17           34
macro    57           114
cross    163          321
scan     3,245        6,469
local    0            0
======== ============ ===========================

Before its pass, shift mode read -39.3 ps at FF on 196 scan inputs. Its
pass again adds the most buffers, as in r32 (3,464). The passes after
routing repair to a margin of 10 ps and those before it to 5 ps, which is
one likely cause, but the share of scan inputs between the two margins was
not counted.

The passes read setup at SS at -104.8 ps to -128.6 ps, the same artefact as
in r32 (section 3 of ``runs/r32_route.rst``): the routed SPEF gives each
net that the slew repair split its old wire whole. The extraction of the
final database decides setup.

5. Route of the changed nets
============================

The repairs changed 7,922 nets (5.8% of the signal nets), so only those
were routed again, with the flow of ``e618592``. Each try spends 8 minutes
on pin access and 8 on the global route before its detailed route. Both
tries stopped on a pin without an access point, each time at the scan
enable pin of a flip-flop whose net no repair had changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_frame_generator.g4\[48\]$_SDFFE_PP0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_replay_ring.u_packer.staged_image\[156\]$_DFF_P_/SE does not have access point

The first stopped between 10% and 20% of the first iteration, with the
process at 45 GB. The second also
routed every net of ``u_frame_generator.g4[48]``, passed that point and
stopped at 90%, with 22,980 violations open. The table below gives both.

==== ============ ======================== ================ ==========
Try  Nets         Stop                     Share of iter. 0 Memory
==== ============ ======================== ================ ==========
0    7,922        g4[48] SE                10 to 20%        45 GB (2)
1    7,926        staged_image[156] SE     90%              32 GB (1)
==== ============ ======================== ================ ==========

(1) At the last progress line before the stop.

(2) Resident size read by ``ps`` just before the stop.

Every stop seen so far, in r24, r32 and r33, lies on a scan enable pin.
The scan pass after routing puts most of its 3,245 buffers on scan
inputs, so new cells stand beside many flip-flops. One reading is that
the router, clearing violations there, rips up a kept scan enable wire and
then finds no access to its pin. That cause has not been tested, and
whether new cells stand beside the three named flip-flops was not looked
up. The flow of ``7938fe6`` therefore routes
again, from the first try on, the scan enable net of every cell in the row
of a new cell or the rows beside it, up to 4 um to either side. On r33 that adds 921 nets
(8,849 in all, 6.5% of the signal nets).

6. What did not run
===================

The third try, the first with those scan enable nets, ended its first
iteration with no stop and 39,369 violations, at a peak of 45.5 GB on its
progress lines. Its later iterations were running when this record was
written, and they end with the session, so the stage has to run again. The final database, the hand-off views, the
project's own checks of the final design and ``signoff run`` have not run
on r33. Its databases were then lost with the machine that held them, and
the next runs start from synthesis (``runs/r34_rtl_mends.rst``).
