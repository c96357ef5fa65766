.. =============================================================================
.. r21_trunk_rule_macro_clocks.rst     Trunk rule, hold pass order, SRAM clocks
.. =============================================================================

==============================================
r21 and r22 trunk rule, hold order, SRAM clocks
==============================================

1. Runs
=======

Both runs start from the placement of r20 (RTL and flow to placement
unchanged since ``d501cf3``) and run ``make final`` on 8 threads.

======= ========== ========================================================
Run     Commit     Change against r20
======= ========== ========================================================
r21     ``d358098`` Trunk rule without double width on M5, scan hold pass
                   ahead of the local pass
r22     ``dc4c90c`` As r21, with the SRAM clock gate taken as 50 ps and the
                   taps balanced again after the SRAM clocks hang
======= ========== ========================================================

r21 ran its tree, setup and hold stages and was stopped two minutes into
global routing, so that r22 could take the SRAM clock change from the tree
stage. The SRAM clock change was tried first at the tree stage alone, on
4 threads, beside r21.

2. Hold passes in the new order
===============================

The trunk rule does not enter the placement estimates, so r21's tree and
setup stages repeat r20's (``ts_clk: 6 balance buffers, mean arrival
+8.8 ps at SS and +2.7 ps at FF against core_clk`` in both). With the scan
pass ahead of the local one, the passes inserted the buffers below
(``hold pass CAUSE: N cells`` in each pass's log):

======== ============ ============
Pass     r20          r21
======== ============ ============
io       622          622
macro    58           58
cross    2            2
local    1,158        5
scan     535          1,689
Total    2,375        2,376
======== ============ ============

The total is unchanged, and the local pass is left with 5 buffers. The
1,153 others were chain links into scan inputs, as read in r20
(``runs/r20_rtl_batch_clock_trunk.rst``, section 7), and are now counted as
scan shift. After the local pass hold at FF met on placement estimates
(core_clk +4.3 ps, ring_clk +5.6 ps, ts_clk +13.9 ps).

3. SRAM clocks
==============

The SRAM clock pins are taken off before the tree is built and hung on the
tree buffer output whose arrival best meets the register mean less 40 ps,
less the assumed delay of a bank's clock gate, with 0.5 ps per um of
distance added to the cost. With the gate taken as 25 ps, the target of
199.8 ps lay between the level-2 trunk nodes (about 180 ps) and the taps
(about 225 ps), so five of the eight banks went on taps and reached 272.9 to
284.1 ps, after the register mean of 252.9 ps. A bank or descriptor on a
trunk node measured 49 to 53 ps from the node's output to the SRAM clock
pin, and 49 to 58 ps in the trial below.

The trial took the gate as 50 ps, which puts every gated SRAM on a level-2
trunk node, and balanced the taps again after the hang, since the SRAM
clock wires load those nodes. The tree-stage clock report (``make
clock-report``, SS, placement estimates, no derates) gives:

============================= ====================== ======================
Figure                        Gate 25 ps (r20, r21)  Gate 50 ps (trial, r22)
============================= ====================== ======================
core_clk flip-flops           233.1 to 281.2 ps      236.2 to 275.1 ps
Spread                        48.0 ps                38.9 ps
Mean                          252.9 ps               255.1 ps
Ring bank clock pins          230.0 to 284.1 ps      233.7 to 240.4 ps
Descriptor clock pins         234.0, 234.8 ps        234.0, 234.8 ps
Regfile read clocks           261.4, 266.0 ps        256.5, 260.3 ps
rx and tx port registers      246.4 to 268.7 ps      247.5 to 268.7 ps
============================= ====================== ======================

Every gated SRAM now clocks 15 to 21 ps ahead of the register mean, against
the plan's 40 ps. The next step down the trunk (level 1, about 140 ps)
would put them about 60 ps ahead. The second tap balance continued the
first, which had stopped at its limit of six rounds, and took the spread
down by 9 ps. The regfile read clocks have no gate and stay on taps near
the mean. r22 takes this change.

4. r22 tree stage
=================

r22's tree stage on 8 threads gave the trial's figures at SS exactly
(core_clk 236.2 to 275.1 ps, SRAM clock pins 233.7 to 240.4 ps). At FF the
flip-flops read 152.7 to 184.3 ps (spread 31.6 ps, r20 34.2 ps, mean
166.5 ps), the gated SRAM clock pins 147.1 to 155.0 ps, and the rx and tx
port registers 163.1 to 179.8 ps.

Its hold passes inserted the buffers below, against r21:

======== ============ ============
Pass     r21          r22
======== ============ ============
io       622          759
macro    58           12
cross    2            2
scan     1,689        1,733
local    5            4
Total    2,376        2,510
======== ============ ============

The SRAM inputs took 46 fewer buffers with their earlier clock. The I/O
pass took 137 more. The rx registers moved from 246.4 to 256.0 ps to 250.5
to 260.1 ps at SS, later against the register mean (252.9 and 255.1 ps)
from which the port budgets count, which would need more hold delay at the
inputs; the I/O paths were not read one by one. After the last pass, on placement estimates, hold
at FF met (core_clk +5.0 ps) and setup at SS read -0.8 ps on 5 endpoints
(r21: met).

5. Not run
==========

At the time of this record r22 was in global routing, which started at the
end of its hold passes. Global and
detailed routing with the new trunk rule, and every routed figure of r21
and r22, have not been measured. Hold of the SRAM inputs and setup of the
paths into the SRAMs with the earlier clock are judged after routing.
