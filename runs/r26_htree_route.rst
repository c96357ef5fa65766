.. =============================================================================
.. r26_htree_route.rst     H-tree trunk taken through routing
.. =============================================================================

=====================================
r26: the H-tree through routing
=====================================

1. Run
======

r26 ran the flow of ``48f417b`` (the H-tree of spec 13.2) on 8 threads. Its
synthesis, floorplan and placement stages were those of r20, r22 and r24,
whose content stamps were unchanged, so the run started at the tree stage.
The stages after routing take the hold margin of ``flow/config.mk`` as
committed with this record (section 5).

2. Tree stage and hold passes
=============================

The project's clock report (``make clock-report``, derates 1.0) on the
tree stage's placement estimate gives core_clk from 209.2 to 249.2 ps at SS
(40.0 ps of spread, mean 229.9 ps) and 144.3 to 174.5 ps at FF (30.2 ps),
as the trial ``htree2`` of r25 did. Every region's mean lies within 7 ps of
the others:

============ ====== ======== ======== ========
Region       Sinks  Mean ps  Min ps   Max ps
============ ====== ======== ======== ========
west         5,121  229.2    214.5    240.3
channel 0-1  375    235.4    212.3    244.1
channel 2-3  403    234.6    209.2    240.4
channel 4-5  148    229.2    213.4    235.5
channel 6-7  202    229.3    209.2    239.0
above ring   3,734  228.5    210.0    249.1
north        5,164  231.5    215.0    249.2
east         2,457  228.5    212.7    240.0
============ ====== ======== ======== ========

The rx port registers lie between 222.8 and 235.6 ps and the tx port
registers between 218.3 and 239.3 ps at SS. After the setup stage the
worst setup slack at SS was -0.2 ps on 3 endpoints
(``4_2_setup_timing.txt``). The hold passes before routing added the cells
below (``hold pass`` lines of the stage logs).

============ ============ ============
Pass         r24          r26
============ ============ ============
io           644          733
macro        20           54
cross        2            2
scan         2,189        1,766
local        2            2
Total        2,857        2,557
============ ============ ============

3. Global routing
=================

The global route took 1 h 10 min 50 s. The router dropped the wide rule
from 11 trunk nets, among them ``clock_root`` and all four first-level
branches:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2_feed
   [INFO GRT-0303] Global routing runtime = 01:10:50

Its overflow was 323 (145 on M6, 164 on M7). The clock report on the first
route, before the setup repair, gives:

================================ ==================== ==================== ====================
Figure (core_clk, SS)            r24                  r25 htree            r26
================================ ==================== ==================== ====================
Flip-flops                       233.4 to 354.7 ps    232.1 to 328.7 ps    224.9 to 302.9 ps
Spread at SS                     121.4 ps             96.6 ps              78.0 ps
Spread at FF                     120.4 ps             80.4 ps              65.7 ps
Port registers > 35 ps from mean -                    0 of 1,094           0 of 1,094
================================ ==================== ==================== ====================

The channels beside banks 4 to 7 and the east band arrive about 20 ps after
the west band (271 against 250 ps), and the south-east first-level branch
kept its length this time. The latest flip-flop hangs on a tap of 14 leaf
drivers whose net was routed over 136.2 um for 50.3 um between its pins, at
the north edge of the band. The north-east first-level branch, which lost
its rule, took 229.7 um for 116.9 um (``clock_trunk_3_feed``).

Setup at SS before and after the repair on global-route parasitics
(``5_1_grt_timing.txt``):

============================ ============================ ============================
Figure                       Before repair                After repair
============================ ============================ ============================
Setup at SS, core_clk        -149.6 ps, 1,178 endpoints,  -92.2 ps, 38 endpoints,
                             -50.80 ns                    -0.89 ns
Hold at FF, core_clk         -28.5 ps, 84 endpoints       -28.5 ps, 87 endpoints
Hold at SS, core_clk         -                            +4.5 ps
============================ ============================ ============================

Before the repair the worst paths ended at the enables of the tx gate
clones (``u_tx_arbiter.storm_left[4]`` to ``_117882__leaf222/ENA``). After
it, 32 of the 38 failing endpoints run from
``u_retry_controller.ack_applied`` into ``u_frame_generator.record_next``,
at -92.2 ps, where the repair stopped after 2,172 iterations.

4. Detailed routing
===================

The global route missed the spread gate of review row H3 (60 ps at SS) by
18 ps. The run went on to detailed routing all the same, because no class
of the sign-off has a routed figure newer than r18's with the RTL batch and
the new tree, and the tree's growth through detailed routing is itself
unmeasured.

Detailed routing was held by SIGSTOP for 29 minutes soon after its start,
while trials of r27 finished, so that their memory did not meet its peak.
Its iterations ran slower than r24's, from more violations:

========== ========== ========== ==============
Iteration  r24        r26        r26 time
========== ========== ========== ==============
0          46,544     61,901     41 min 43 s
1          16,321     18,427     50 min 38 s
========== ========== ========== ==============

The first iteration peaked at 42.4 GB. The iteration-0 violations of r26
were mostly end-of-line keep-out, shorts and spacing on M2 to M4 (14,589
eolKeepOut and 5,731 shorts on M2), and 341 Rect Only on M6, where the
trunk's rule holds. Where they lie was not read.
The route ended with no violations after 26 iterations (0 to 25) in
2 h 56 min, at a peak of 42.6 GB (``5_2_route.odb``). The stages after
routing had only begun when this record was written, and no figure of the
routed database has been read yet.

5. Hold margin after routing
============================

The hold passes after routing kept 20 ps of margin, because hold at TT had
missed by 13.3 ps in r17. That miss was read on a database in which the
2,453 nets of the repairs after routing were open (r17, section 4), and FF
missed there too, by 28.7 ps. On r24's routed parasitics, read at TT and FF
in one session with the SPEF at each corner, no endpoint within 20 ps of a
hold miss was worse at TT than at FF, in shift mode (before the scan pass)
or in the functional mode (before the first pass). The difference TT minus
FF of those endpoints:

================ ============== ==============
TT - FF (ps)     Shift, ends    Func, ends
================ ============== ==============
0 to 5           8              8
5 to 10          4,274          4,271
10 to 15         600            595
15 to 20         111            83
20 and more      196            221
================ ============== ==============

In shift mode 14,363 endpoints lay within 20 ps of a miss at FF, 5,027
within 10 ps and 682 below zero, and the scan pass of r24 added 12,866
cells at its 20 ps margin. The margin after routing is now 10 ps, which
covers the placement estimate of the nets that a pass creates.
