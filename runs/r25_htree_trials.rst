.. =============================================================================
.. r25_htree_trials.rst     H-tree trunk trials on r24's placement
.. =============================================================================

=====================================
r25: H-tree trunk trials
=====================================

1. Trials
=========

The trunk of r24 cut the leaf drivers into quarters of equal count, so its
first-level branches differed in length (135 um to the east node against
59 um to its neighbour), and the balance that its node placement computed
from estimated wire delays did not survive routing. The trials below
replaced it with an H-tree over the core area: each node at the centre of
its box, each child at the centre of one quarter, so that the branches of
one level have equal length (122.6, 61.3 and 30.6 um). A node that falls
on a macro or its halo moves to the nearest free point.

Each trial ran the tree stage on the placement of r24 (that of r20 and
r22) on 4 threads, with the flow of ``1688499`` and the trial's changes in
a separate checkout, and was judged with the project's clock report (``make
clock-report``, derates 1.0) on the placement estimate and on a first
global route without repair. r24's tree stage and its global route are the
reference.

============== ===================================================================
Trial          Change from r24's trunk
============== ===================================================================
htree          H-tree, one tap for each of the 64 tiles, wide rule as in r24
htree2         As htree, the leaf drivers of a tile cut into clusters of at most
               20 within 30 um, a tap for each (204 taps), taps from BUFx2 to
               BUFx24, ten balance rounds
htree2_w1      As htree2, rule of single width and twice the spacing
htree2_norule  As htree2, no rule, clock wires estimated at 11.9 ohm/um
htree3         As htree2_norule, nodes moved along x first, so that ring-row
               nodes land in a channel
htree_w160     As htree, rule of 0.160 um on M6 and M7
============== ===================================================================

2. Results
==========

On the placement estimate (core_clk, SS):

============== ==================== ======== ======== =========
Trial          Flip-flops (ps)      Spread   Mean     FF spread
============== ==================== ======== ======== =========
r24            211.4 to 261.0       49.6     241.8    -
htree          203.4 to 280.6       77.2     249.8    52.1
htree2         209.2 to 249.2       40.0     229.9    30.2
htree2_w1      237.1 to 274.2       37.1     257.2    27.6
htree2_norule  241.6 to 279.7       38.1     262.0    28.3
htree3         234.5 to 282.7       48.2     262.3    -
============== ==================== ======== ======== =========

In htree the tap inputs were within 5.4 ps of each other, and the spread
came from the taps: the dense north tiles' taps ended at BUFx24 up to
35 ps behind the mean, and the channel tiles' taps at BUFx6f about 35 ps
ahead of it. Cutting each tile into taps of at most 20 leaf drivers
(htree2) halved the spread.

On the first global route (core_clk):

============== ==================== ======== ========= ============ ========= ===========
Trial          Flip-flops at SS     Spread   FF spread tx > 35 ps   Route     Rule
               (ps)                                    from mean    time      dropped
============== ==================== ======== ========= ============ ========= ===========
r24            233.4 to 354.7       121.4    120.4     -            0:13:50   2 nets
htree          232.1 to 328.7       96.6     80.4      0 of 573     1:28:30   12 nets
htree2_norule  255.0 to 362.5       107.4    90.8      133          0:08:07   -
htree3         246.7 to 390.2       143.4    125.1     232          0:06:16   -
============== ==================== ======== ========= ============ ========= ===========

r24's route time is that of its flow on 8 threads. htree2 and htree2_w1
were stopped in their global route after about an hour, once the router had dropped the rule from 6 and 4 trunk nets and
restarted its extra rounds after each. htree_w160 stopped at once:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (197, 269) usage=65440 limit=3300

3. Diagnosis
============

htree gave the lowest insertion of any trunk so far on a global route
(328.7 ps at SS, against 354.7 ps for r24), and every port register within
35 ps of the mean at SS and FF. Its latest flip-flop hangs on a tap that
drove 81 leaf drivers over a net of 577 um of guide for 60.6 um between its
pins, the dense-tile case that htree2 removes.

Without the rule the trunk routes in minutes, but the south-east
first-level branch, which crosses the band above the ring row, was routed
over 286.7 um for 134.8 um (htree2_norule, 65.3 ps of wire) and over
271.3 um for 138.9 um when its node sat in channel 2-3 (htree3). With the
rule the router kept that branch short in htree, at the cost of a global
route of almost an hour and a half and the rule lost on 12 trunk nets.

4. What was taken
=================

The flow now builds the H-tree of htree2 with the wide rule of r24
(``doc/spec.rst``, section 13.2). The global route of that configuration
has not finished on any trial, so its routed balance is not measured, and
the long global route with the rule is a cost of every run. The rule of
0.160 um, the legal wide width on M6 and M7, cannot be used with the
installed global router (GRT-0228).
