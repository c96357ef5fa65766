.. =============================================================================
.. r24_branch_trunk_route.rst     Branch-driver trunk taken to the routed database
.. =============================================================================

==============================================
r24: the branch-driver trunk through routing
==============================================

1. Run
======

r24 ran the flow of ``171eeb1`` (one driver per trunk branch, clock nets on
M6 and M7) on 8 threads. Its synthesis, floorplan and placement stages were
those of r22, which had taken them from r20, and the flow of ``171eeb1``
found their content stamps unchanged, so the run started at the tree
stage.

2. Tree stage and hold passes
=============================

On placement estimates the tree stage put the rx port registers between
249.3 and 257.5 ps and the tx port registers between 246.3 and 269.8 ps at
SS (``4_cts_timing.txt``). After the setup stage the worst setup slack at SS
was -0.6 ps on 3 endpoints. The hold passes before routing added the cells
below. The r18 column counts the cells of its passes before routing in its
final database (``doc/hold_buffers.rst``); its local pass ran ahead of the
scan pass and so took the links into scan inputs too.

============ ============ ============
Pass         r18          r24
============ ============ ============
io           666          644
macro        77           20
cross        24           2
scan         753          2,189
local        3,060        2
Total        4,580        2,857
============ ============ ============

The local pass of r24 repairs hold between registers of one tree in the
functional mode once the scan inputs are done, so it measures the skew
within the tree on placement estimates. The local and scan passes together
added 2,191 cells, against 3,813 in r18.

3. Global routing
=================

Before and after the setup repair on global-route parasitics
(``5_1_grt_timing.txt``), against r22 before its repair:

================================ ==================== ==================== ====================
Figure                           r22 before repair    r24 before repair    r24 after repair
================================ ==================== ==================== ====================
Setup at SS, core_clk            -357.6 ps, 1,228     -140.6 ps, 1,086     -38.6 ps, 129
                                 ends, -98.70 ns      ends, -47.71 ns      ends, -1.65 ns
Hold at FF, core_clk             -107.7 ps, 498 ends  -38.8 ps, 258 ends   -39.8 ps, 264 ends
Hold at SS, core_clk             -                    -                    -8.8 ps, 2 ends
Overflow (first route)           69                   294                  -
================================ ==================== ==================== ====================

The setup repair inserted 188 buffers, resized 1,350 cells (836 of them to
a faster threshold) and cloned 19, and left the ten worst paths on the
frame generator's record and sequencer registers from ``ctl_valid`` of the
receive decoder and ``free_pointer`` of the retry controller.

The tree on the global-route parasitics before the repair (``make
clock-report CHECK_PARASITICS=global_route``, derates 1.0), against the
trial ``feeds`` of r23, which had the same configuration on r20's
placement:

============================= ====================== ======================
core_clk                      Trial feeds (r23)      r24
============================= ====================== ======================
Flip-flops at SS              233.7 to 335.4 ps      233.4 to 354.7 ps
Spread at SS                  101.7 ps               121.4 ps
Mean at SS                    269.2 ps               272.2 ps
Spread at FF                  96.9 ps                120.4 ps
rx port registers at SS       252.9 to 262.4 ps      252.9 to 263.0 ps
tx port registers at SS       256.6 to 331.1 ps      257.0 to 350.4 ps
============================= ====================== ======================

The global router of r24 dropped the wide rule from the east first-level
branch wire ``clock_trunk_3_feed``, which the trial had kept:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_1_feed
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_3_feed

That wire was routed over 313.5 um for 135.3 um between its pins and took
48.1 ps, and the east half of the tree arrived late by about that much. The
mean at SS was 258.0 ps in the west band, 311.1 ps in the channel between
banks 6 and 7 and 303.8 ps in the east band. The latest register's path
also has 63.1 ps of wire from tap ``clock_trunk_3_0_2`` to its clock gate:
that tap's 33 loads lie on both sides of bank 7 (101 um between pins, 426
um routed).

4. Trials on r24's placement
============================

Four changes of the trunk and two balance steps were tried on 4 threads
while r24 ran, each judged as in r23 on a first global route without
repair. The first three are given below.

======== ============================================== ========== ========= ============ ============
Trial    Change                                         SS range   SS spread FF spread    tx max (SS)
======== ============================================== ========== ========= ============ ============
lift3    Top node at least 50 um above the ring row     226.9 to   114.8     108.7        337.3
                                                        341.7
lift2    Top and first-level nodes at least 50 um above 216.7 to   123.4     121.5        335.6
         the ring row                                   340.1
lift4    As lift2 with four trunk levels (256 taps),    210.6 to   123.5     107.0        328.3
         wide rule on the top two levels only           334.0
======== ============================================== ========== ========= ============ ============

Lifting the upper nodes out of the congested band shortened the east branch
wire (147.5 um between pins, 228.6 um routed in ``lift2`` against 313.5 um
in r24), but none of the three trials narrowed the spread:

- In ``lift3`` the longer east wire received a repair buffer at the tree
  stage, in the band, and the east half stayed late.
- In ``lift2`` the ring-row taps kept their long nets (``clock_trunk_3_0_2``
  over 101 um between pins, 67.8 ps of wire to its farthest clock gate).
- In ``lift4`` the tap nets were short, but the tree stage itself left
  the tap inputs between 166.5 and 210.0 ps. The nodes' model takes every
  branch as a wire into a light load, while a trunk buffer's own delay
  changed by up to 16 ps with its wire, and the legaliser moved feeds of
  the fourth level up to 30 um from their node. 92 of the 256 taps ended
  at the largest size and 70 at the smallest.

The fourth trial (``hgap``) cut each node's loads along the wider side and
each half across the other axis, at the widest gap between neighbouring
loads within 15% of the median count, so that a cut in the ring row falls
at a bank. On its first global route (46.9 minutes, the wide rule dropped
from 7 nets) it gave the smallest spread so far, 270.6 to 368.3 ps at SS
(97.8 ps) and 88.5 ps at FF, with the east band's mean (303.8 ps) within
6 ps of the west band's and one tx register more than 35 ps from the mean.
Its insertion grew, however: the mean rose to 307.4 ps, and the latest
register, above the ring, ended a tap of 43 loads whose net was routed over
297 um for 82.5 um between its pins, most of it on M2 and M3, below the
clock layers, which was not explained. It was not taken into the flow in
this run.

Two balance steps were also tried. Sizing down the lowest feeds of early
taps at the tree stage widened the spread of the tap inputs (155.9 to
180.3 ps before, 147.8 to 180.3 ps after five rounds): the early tap inputs
moved earlier, not later, so a smaller feed into a short wire and one
light load is faster than a BUFx24 there. Tap sizing on the global-route
parasitics of the trial ``feeds``, inside an incremental global route,
reported the same tap means (262.8 to 338.0 ps) in each of six rounds, and
why the sizes did not move them was not found. Neither step was taken into
the flow.

5. Detailed routing
===================

Detailed routing of r24 ended with no violations after ten iterations (0
to 9) in 1 h 42 min on 8 threads, at a peak of 42.5 GB, and the antenna
report was empty. Its count of violations by iteration is given below, against r20,
whose trunk rule had twice the width on M5 as well and which was stopped in
its 14th iteration.

========== ========== ==========
Iteration  r20        r24
========== ========== ==========
0          60,056     46,544
1          26,407     16,321
3          6,086      1,076
5          2,260      76
9          934        0
11         707        -
========== ========== ==========

The 30 Rect Only violations that were left after the fifth iteration were
cleared by the later ones, so the wide rule on M6 and M7 routed clean.

6. Extraction and the repairs after routing
===========================================

The first pass of the repair stage stopped on the routed database:

.. code-block:: text

   port buffers: 16
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_design.tcl, 97 EST-0104

Reading the extracted SPEF had also dropped the parasitics of every net
that the tree scripts had named like its driving buffer (the trunk, taps,
leaf buffers and the scan enable tree, 2,418 nets):

.. code-block:: text

   [WARNING STA-1652] .../final.spef line 251900, pin clock_leaf_767:24 not found.

OpenSTA takes ``clock_leaf_767:24``, an internal node of the net
``clock_leaf_767``, as pin 24 of the instance of the same name. The
project's clock check on that SPEF failed with 1,084 leaf nets without
parasitics. Both faults were fixed in ``2a40dea``: the extraction stage
renames each net that shares its name with an instance (``_net`` is
appended) and writes the renamed database, and the port buffers are now
inserted before the parasitics are estimated, since a repair that starts
on a database edited after the estimate stops with EST-0104. The stage was
restarted from the extraction.

The routed database before the repairs, on the extracted parasitics
(``5_3_eco_design_timing.txt``):

================================ ==================== ====================
Figure                           Before the repairs   After slew, load and
                                                      setup repair
================================ ==================== ====================
Setup at SS, core_clk            -83.3 ps, 522 ends,  0.0 ps, 1 end
                                 -9.76 ns
Hold at FF, core_clk             -                    -82.2 ps, 691 ends,
                                                      -9.25 ns
Pins over the slew limit at SS   1,446                128
Pins over the load limit at SS   1                    0
================================ ==================== ====================

7. The tree after routing
=========================

The project's clock check (``make check-clock-tree``) on the routed
database with the renamed nets, before the repairs, against r17's routed
tree, which the tool had built:

========== ======================== ======================== ========================
Corner     core_clk r17             core_clk r24             ts_clk r24
========== ======================== ======================== ========================
SS         skew 181.5, max 492.0    skew 148.4, max 391.9    skew 4.1, max 227.7
TT         skew 164.7, max 405.0    skew 145.3, max 339.8    skew 3.9, max 174.8
FF         skew 156.5, max 360.9    skew 147.6, max 317.4    skew 3.9, max 147.9
========== ======================== ======================== ========================

The clock report on the same SPEF gives the mean by region at SS below.
The rx port registers lie 14 to 24 ps ahead of the mean of 289.4 ps, but
372 of the 573 tx port registers are more than 35 ps behind it (374 at FF).

============= ======= ======== ========
Region        Sinks   Mean ps  Max ps
============= ======= ======== ========
West band     5,121   269.8    281.2
Channel 0-1   375     271.9    281.2
Channel 2-3   403     285.2    294.2
Channel 4-5   148     274.4    305.2
Channel 6-7   202     340.3    349.2
Above ring    3,734   284.5    362.6
North         5,164   291.8    346.2
East band     2,457   332.5    391.9
============= ======= ======== ========

The latest register's path shows the cause. The east first-level branch
wire, which lost its wide rule in global routing, was routed over 226.2 um
for 135.3 um between its pins (131.8 um on M6, 91.0 um on M7) and took
68.3 ps of wire, against 48.1 ps on the global-route estimate, and the
slow edge at its end added about 13 ps to the next driver. Below it, the
tap ``clock_trunk_3_0_2`` drives 33 loads on both sides of bank 7 over
264.8 um of wire, 64.2 ps to the farthest clock gate. Together these put
the east band and the channel between banks 6 and 7 about 60 ps behind
the west band.

8. Hold passes after routing
============================

The hold passes on the extracted parasitics added the cells below
(``5_3_eco_*`` logs). The scan pass runs in shift mode with scan_en free,
so it repairs the data inputs of the chain's flip-flops as well as their
scan inputs.

============ ================ ============ ============ ================
Pass         Endpoints found  New cells    r18 cells    Worst at FF
============ ================ ============ ============ ================
io           21               6            9            +7.3 ps
macro        69               95           1,050        -31.2 ps
cross        80               165          1            -21.1 ps
scan         14,368           12,866       1            -76.0 ps
local        43               30           1,135        -26.8 ps
============ ================ ============ ============ ================

The endpoints are those within the 20 ps margin of the pass, and the worst
slack is that of the pass's own class before it ran. The r18 column counts
the cells of its passes after routing in its final database. r18's scan
pass still held scan_en under case analysis, which left every gated
register of the shift mode untimed, so its links into scan inputs fell to
the local pass. In r24 the chain links and the capture paths of the test
mode see the routed tree's spread under scan_clk, and the scan pass needed
six times the cells that it had added before routing. Their legalisation
left 25,717 nets to route again.

9. Not done
===========

- r24 ended without a final database. Its route of the nets that the
  repairs after routing had changed (27,116 nets) stopped in the first
  iteration of the first try on pins without an access point:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_script_engine.slot_index\[6\]\[22\]$_SDFF_PP0_/SE does not have access point
     [ERROR DRT-1231] Pin u_frame_generator.emit_info\[42\]$_SDFFE_PP0P_/SE does not have access point

  The flow then routed those pins' nets again as well. The second try
  ended its first iteration with 42,115 violations and its second with
  4,224, and stopped in its third on two other scan enable pins:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_retry_controller.g_context\[1\].u_context.queue\[23\]$_DFF_P_/SE does not have access point
     [ERROR DRT-1231] Pin u_script_engine.slot_index\[0\]\[13\]$_SDFF_PP0_/SE does not have access point

  The third try, with all four nets added, was killed for lack of memory
  in its first iteration (44.3 GB resident), after two tree trials had
  been started beside it. The four pins sit on scan enable leaf nets
  (``scan_enable_leaf_332_net``, ``_417_net``, ``_418_net``,
  ``_637_net``) that no repair had changed and whose wires were kept, so
  routing a failing pin's net again only moved the stop to another pin.
  The route after the repairs now takes every signal net again from its
  new global route when the repairs changed more than 10% of the signal
  nets (20.3% in r24) or after a DRT-1231 stop, as in the first detailed
  route. r24 has no sign-off run, hand-off view, hold-buffer table or
  layout picture, and its hold after the passes and its share of hold
  buffers are not measured.

- The tree misses the project's skew and insertion targets by the margins
  of section 7. The candidates that follow from this run and from the
  review of the trunk (``doc/design_review.rst``, section 4) are a legal
  wide rule on M6 and M7 (0.160 um), taps cut by ring channel so that no
  tap spans a bank, branch lengths matched at each level and taps sized
  against SS and FF together, and smaller drivers at the lower trunk
  levels. None of them has been tried on a global route yet.
- The setup paths left after global routing run from ``ctl_valid`` of the
  receive decoder and ``free_pointer`` of the retry controller into the
  frame generator's record and sequencer registers (-38.6 ps at SS). They
  were met on the routed database by the repair after routing, and no RTL
  change was made for them.
