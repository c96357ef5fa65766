.. =============================================================================
.. r27_comb_trials.rst     Trunk layer and comb trials beside r26
.. =============================================================================

=====================================
r27: trunk layers and a comb trunk
=====================================

1. Why
======

The H-tree's first-level branches leave the core centre, which lies at the
top edge of the ring row, and run 82 um east and west through the band above
it. Without the wide rule the global router sent the south-east branch over
twice its length (r25, ``htree2_norule``), and with the rule the global
route of r26 took 1 h 11 min. The trials below asked whether the clock nets
route straight when M4 and M5 are open to them, and whether a trunk whose
horizontal runs lie in the top rows routes straight without any rule.

Every trial ran on the placement of r24 and r26 on 4 threads beside r26,
from the flow of ``48f417b`` with the trial's changes in a separate
checkout, and was judged with the project's clock report (derates 1.0) on a
first global route without repair.

2. Routing demand
=================

The table below gives the share of tracks that the guides of the first
global route of ``norule_m4`` take on M6 in 10 um bins, read from the
guide boxes of every signal and clock net against the raw track count
(M6 pitch 0.064 um), for a few rows of the core (y in um at the bin's
lower edge) and every fourth column (x in um).

===== ===== ===== ===== ===== ===== ===== ===== ===== =====
y     x 0   x 40  x 80  x 120 x 160 x 200 x 240 x 280 x 320
===== ===== ===== ===== ===== ===== ===== ===== ===== =====
150   3     1     7     25    51    20    12    8     1
130   3     4     7     21    53    58    66    12    0
110   4     10    27    21    79    74    77    56    1
90    3     7     27    51    79    67    81    72    11
60    3     0     11    31    53    17    60    51    1
20    3     10    30    33    51    20    53    52    0
===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The band above the ring row between x 140 and 260 takes 67 to 81% of the
M6 tracks in the bins shown (and 59 to 85% of M4), more than the router can
use once the straps and its 10% adjustment are taken off. Over the banks M4
is blocked and M6 is 17 to 60% taken. M7 stays at 0 to 10% in the west and
east thirds of the core and reaches 57% only in the hot band. Horizontal
clock wire across the centre of the core finds no free track, and vertical
wire has plenty.

3. Trials
=========

============== ===================================================================
Trial          Change from the flow of ``48f417b``
============== ===================================================================
norule_m4      H-tree, no rule, clock nets on M4 to M7 (tree stage of r26)
rule_m4        H-tree, rule kept, clock nets on M4 to M7 (tree stage of r26)
comb3          Comb: a bar of binary splits along y = 157 um (three levels, eight
               column nodes), from each column node one feed for each of four
               rows of tiles, each feed driving its tile's taps; the mux drives
               the bar's first feeds, no root driver; feeds balanced from
               BUFx4 to BUFx24 before the taps; no rule
comb2          As comb3 with two bar levels (four column nodes)
comb3s         As comb3, feeds from BUFx8 and taps from BUFx4 up
comb3r8        As comb3s with eight rows of tiles
comb2r8        As comb2 with eight rows of tiles, feeds from BUFx8 and taps from
               BUFx4 up
============== ===================================================================

Results at SS (core_clk, flip-flops) on the first global route, against
r26's H-tree with the rule on the same route:

============== ==================== ======== ========= ========== ============
Trial          Tree stage (ps)      Global   FF spread Port regs  Route time
                                    route                >35 ps
============== ==================== ======== ========= ========== ============
r26            209.2 to 249.2       224.9 to 65.7      0          1:10:50
                                    302.9
norule_m4      209.2 to 249.2       272.3 to 117.2     232        0:06:13
                                    402.1
rule_m4        209.2 to 249.2       290.2 to 116.7     232        0:06:52
                                    421.8
comb3          244.3 to 300.2       248.1 to -         0          0:07:43
                                    331.3
comb2          230.2 to 290.4       235.6 to -         0          0:07:46
                                    309.9
============== ==================== ======== ========= ========== ============

The FF clock report of the comb trials was not run. The last three trials
were stopped after their tree stage, because none came within 60 ps there
and r26's detailed route waited on them for memory:

============== ==================== ========
Trial          Tree stage (ps)      Spread
============== ==================== ========
comb3s         229.4 to 302.4       73.0
comb3r8        222.7 to 289.5       66.8
comb2r8        212.9 to 292.2       79.3
============== ==================== ========

4. Diagnosis
============

With M4 and M5 open, the router took the trunk off M6 and M7 altogether and
routed the south-east first-level branch over 284 um (``norule_m4``) and
339 um (``rule_m4``) for 134.8 um between its pins, through the hot band on
M4. Opening the lower layers makes the detour worse, not better.

The comb's bar and drops routed as drawn: the bar's first feed of comb2
took 110.0 um for 94.5 um between its pins, 96.9 um of it on M6, and a drop
of 113.3 um took 122.0 um, 109.4 um of it on M7. Without any rule the comb
came within 4 ps of r26's spread in a global route of under eight minutes.
Its late tail has two causes. The repair of the clock nets put a buffer
into the longest drops (``wire5889`` in comb2), whose net to 16 taps over
82 um of row was routed over 323.8 um. The balance of comb3 brought the
near rows down to BUFx4 feeds and BUFx2 taps, and those weak drivers slowed
most on their routed wires: its latest flip-flop hangs on such a pair at
331.3 ps.

5. What follows
===============

Without the weak cells (comb3s) the balance could not slow the near rows
enough, and the tree stage spread grew from 55.9 to 73.0 ps. Eight rows of
tiles did not help either. The drops from a bar at the top differ in length
by the height of the core (15 to 137 um for four rows), and sizing alone
cannot match that at the tree stage without drivers that routing slows
most.

Nothing of these trials was taken into the flow, and r26 runs with the
H-tree and its rule. The comb's bar and drops route straight without a rule
and in minutes, which the H-tree's branches through the band do not. A comb
whose columns split again along y, from a node at mid height, would give
every tile the same length of wire from the bar, at the cost of one or two
more buffer levels. That is a change of the clock structure, and it needs
its own review and trials before it replaces the H-tree.
