.. =============================================================================
.. r20_rtl_batch_clock_trunk.rst     RTL batch and placed clock trunk from synthesis
.. =============================================================================

==========================================
r20 RTL batch and placed clock trunk
==========================================

1. Run
======

``make final`` from synthesis in an empty build folder on 8 threads, with
the RTL batch (own replay-state registers in the transmit arbiter, ungated
``tx_data``, the START that waits for an idle generator) and the clock
structure of r19. Synthesis to placement ran with the flow of ``cceaea3``
and the later stages with that of ``d501cf3``, which differ only in the
clock stage scripts. Two attempts stopped before that:

- with ``2801d07``'s predecessor the setup stage stopped on
  ``[ERROR DPL-0033] detailed placement checks failed``: the taps had been
  fixed in place before the balance resized them, so four of them overlapped
  their neighbours. Taps are now fixed only after their sizing.
- with ``2801d07`` the tree stage stopped on ``[ERROR EST-0104] inconsistent
  parasitics state`` at the legalization after the ts and ring balance, in
  the session that had built the trees. The same balance and legalization
  ran cleanly on the saved database, so the balance now opens the setup
  stage.

2. Synthesis and placement
==========================

Synthesis gave 107,733 cells (107,190 in r17). Placement met setup at SS on
ideal clocks with +0.7 ps (r18: -0.4 ps, 7 endpoints). The scan_en tree
replaced the repair's chain of buffers:

.. code-block:: text

   scan_en tree: 0 buffers removed, 18093 pins in 1090 leaf clusters, 85 trunk buffers
   scan_en tree: 1177 buffers removed, 19048 pins in 1100 leaf clusters, 85 trunk buffers

The first line is the placement stage, the second the tree stage, where the
clock gate clones' SE pins join.

3. Clock trees
==============

.. code-block:: text

   core tree: 1015 clock gates, 8733 ungated sinks in 1083 leaf buffers
   core tree: 64 taps, 86 trunk buffers, 14.9 ps of wire delay from the top node to every tap
   tap balance round 5: tap means 258.8 to 280.3 ps, target 264.4 ps
   ts_clk: 6 balance buffers, mean arrival +8.8 ps at SS and +2.7 ps at FF against core_clk
   ring_clk: 4 balance buffers, mean arrival +11.4 ps at SS and +0.6 ps at FF against core_clk

The clock report on the database after the setup stage (placement
estimates, no derates) against r18 at the same stage:

====================== ============== ============== ============== ==============
Figure                 r18 SS         r20 SS         r18 FF         r20 FF
====================== ============== ============== ============== ==============
core_clk latest        426.8 ps       281.2 ps       311.3 ps       186.3 ps
core_clk spread        99.4 ps        48.0 ps        90.4 ps        34.2 ps
core_clk mean          353.5 ps       252.9 ps       242.2 ps       165.3 ps
ts_clk mean            -              260.0 ps       -              166.9 ps
tx registers, worst    +73.2 ps       +15.8 ps       +68.8 ps       +14.5 ps
====================== ============== ============== ============== ==============

The tree-stage targets (insertion at most 320 ps at SS, skew at most 60 ps,
port registers within 35 ps of the mean at SS and FF) are met. The SRAM
clock pins are not where they were meant to be: they arrive at 230.0 to
284.1 ps at SS against the flip-flop mean of 252.9 ps, instead of about
40 ps ahead of it, since the hanging assumes 25 ps for the bank clock gate
(``MACRO_GATE_DELAY_PS``) and the gate with its wire takes about twice
that.

4. Setup and hold before routing
================================

The tree's skew shows in the hold misses at FF before the hold passes
(``4_2_setup_timing.txt``):

========== ===================== =====================
Clock      r18                   r20
========== ===================== =====================
core_clk   -87.5 ps, 2,454 ends  -25.8 ps, 519 ends
ts_clk     -37.6 ps, 80 ends     -25.5 ps, 80 ends
ring_clk   -66.3 ps, 59 ends     -36.2 ps, 28 ends
========== ===================== =====================

Setup at SS after the setup stage is met (0.0 ps, r18 -0.4 ps), and the
paths from ``replay_running`` no longer lead the list. The hold passes
inserted these buffers:

======== ===== =====
Cause    r18   r20
======== ===== =====
io       666   622
macro    77    58
cross    24    2
local    175   1,158
scan     753   535
======== ===== =====

Each pass ended with its own class met at FF. The local pass of r20 took
more buffers than that of r18 (1,158 against 175), though the core_clk hold
misses before the passes were fewer. Its first and last endpoints are the
scan inputs of flip-flops in the functional mode:

.. code-block:: text

   [INFO RSZ-0046] Found 1159 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -25.793 | -1206.503 | u_frame_generator.checkpoint[462]$_DFF_P_/SI
       final |       0 |    1158 |            0 |    +0.4% |   5.001 |   0.000 | u_replay_ring.u_window.bank_q[567]$_DFF_P_/SI

The sign-off times those pins in the functional mode too (r18 failed hold
at TT on one of them). Section 7 gives the paths by kind of endpoint.

5. Global routing
=================

Global routing (``5_1_grt_timing.txt``, before its setup repair) against
r18 at the same point:

================================ ======================== ========================
Figure                           r18                      r20
================================ ======================== ========================
Setup at SS, core_clk            -207.8 ps, 978 ends,     -252.3 ps, 1,034 ends,
                                 -43.11 ns                -47.68 ns
Hold at FF, core_clk             -72.8 ps, 756 ends       -84.3 ps, 359 ends
Hold at FF, ring_clk             -34.0 ps, 77 ends        -8.4 ps, 10 ends
Overflow (total, max H)          208, 5                   41, 3
================================ ======================== ========================

The worst setup paths are the frame generator's own, from
``checkpoint_head_valid`` to ``seq_following`` and ``sequencer``
(-252.3 to -184.2 ps), and from its ``out_valid`` to the enables of the
clock gate clones of its output pipeline (-172.7 ps, 192 endpoints). The
paths from ``replay_running`` are gone. A clock gate clone sits one leaf
stage above the flip-flops it drives, so its enable has about 40 ps less
than a path between flip-flops.

The setup repair that follows (``repair_design`` on 328 nets, then
``repair_timing`` over 1,502 iterations) ended as below, against r18 after
the same repair:

.. code-block:: text

   [INFO RSZ-0094] Found 905 endpoints with setup violations.
       final |       0 |     543 |      102 |      2 |    41 |    +0.0% |  -15.948 |    -8054.3 |      -52.2 |      4 | u_frame_generator.sequencer\[40\]$_SDFFE_PP0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

================================ ======================== ========================
Figure, after the repair         r18                      r20
================================ ======================== ========================
Setup at SS, core_clk            -115.4 ps, 141 ends,     -17.1 ps, 8 ends,
                                 -5.78 ns                 -0.058 ns
Hold at SS, core_clk             -50.3 ps, 62 ends        -53.6 ps, 23 ends
Hold at FF, core_clk             -71.9 ps, 756 ends       -86.7 ps, 365 ends
Hold at FF, ring_clk             -34.0 ps, 79 ends        -8.4 ps, 10 ends
Design area                      -                        30,592 um2
================================ ======================== ========================

The eight setup misses left run from ``u_retry_controller.free_pointer[5]``
to the frame generator's ``sequencer`` (-17.1 to -0.9 ps). The hold misses
are repaired after routing by cause. The same report lists pins over the
320 ps slew limit at SS, the worst at 494 ps, which the repairs after
routing take up.

The worst of them was read on the global-route parasitics at SS. It has
26 cell levels from ``free_pointer[5]`` in the retry controller: the frame
generator's ring-room compare (``record.offset == free_pointer`` and the
12-bit distance against 2,048 units), a carry chain of five MAJ cells, then
its start decision and the sequencer's next state. Two nets of the path,
with 133 and 112 ps of slew, add about 60 ps. The launching flip-flop's
clock arrives 28.6 ps after the capturing one's (286.8 against 258.2 ps),
because trunk node ``clock_trunk_1_1`` arrives 25 ps after
``clock_trunk_1_3`` on these parasitics, and tap sizing evens out the
mean arrival of each tap, not the trunk's own nodes:

.. code-block:: text

   203.7 ^ clock_trunk_1_1/Y (BUFx24_ASAP7_75t_SL)
   286.8 ^ u_retry_controller.free_pointer[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
  1178.6 ^ clock_trunk_1_3/Y (BUFx24_ASAP7_75t_SL)
  1258.2 ^ u_frame_generator.sequencer[40]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
           -17.1   slack (VIOLATED)

A free pointer that reaches the generator one cycle later only delays a
start by one cycle when the ring has just drained or is nearly full, so a
register copy of it beside the generator is the candidate for the next RTL
batch.

The clock report on the global-route database (placement estimates, no
derates) gives the core tree of the setup stage unchanged, 233.0 to
281.1 ps at SS (spread 48.0 ps) and 151.9 to 186.1 ps at FF (34.2 ps), and
ts_clk at a mean of 250.2 and 157.3 ps. Guide lengths are not a measure of
detours on these nets: every trunk node and tap drives four to 28 pins, so
a net's Steiner length exceeds its half perimeter by design, and the guides
also count their layer boxes. The skew after routing is measured on the
extracted parasitics of the final database.

6. Detailed routing
===================

Detailed routing ran on 8 threads from the global-route database. The
violation count fell quickly in the first iterations and then by only 10
to 20% an iteration, against r18, which reached 0 in iteration 8. The counts
and times are from ``5_2_route.log``:

========= ========== ========== ==============
Iteration r18        r20        r20 time (min)
========= ========== ========== ==============
0         59,051     72,968     42
1         17,694     27,137     54
2         16,346     24,342     42
3         1,342      6,149      25
4         315        3,238      18
5         32         2,272      13
6         10         1,708      11
7         10         1,383      9
8         0          1,122      7
9         -          934        7
10        -          827        6
11        -          707        6
12        -          649        -
13        -          597        -
========= ========== ========== ==============

The router's report after iteration 10 holds 827 violations, 819 of
them of type Rect Only, every one on M5 and on the clock trunk's nets
(``clock_trunk_*`` and ``clock_root``), at the via stacks that join the
trunk to its buffers:

.. code-block:: text

   violation type: Rect Only
           srcs: net:clock_trunk_1_1_0
           bbox = (67.9200, 108.2400) - (67.9440, 108.2640) on Layer M5

After iteration 5 the same report had 2,167 Rect Only violations, 2,154
on M5 and 13 on M6, and only 6 of them were not on the trunk. The trunk's
non-default rule gave it twice the width and spacing on M5 to M7. The
violations sit where the trunk's vias meet its twice-wide M5 wires, and
rerouting cleared only 40 to 60 of them an iteration. The route was stopped
during iteration 14, after iteration 13 had left 597 violations, 4 hours 18
minutes after the stage started. A routed database with them would fail
the router and deck checks, and the routing after the repairs would meet
the same rule again.

The fix keeps twice the spacing on M5 to M7 and twice the width on M6 and
M7 only (``flow/clock_trunk.tcl``). It changes the tree stage, so run r21
takes it from the tree stage on, with the placement of r20.

7. Local hold pass
==================

The local pass (section 4) was read on the database before it, with the
other causes' exceptions applied (``open_hold_cause local``), at FF on
placement estimates. Of the 305 endpoints that missed hold at 0 ps margin,
298 are scan inputs (SI) fed by the chain's previous flip-flop, and 7 are
data inputs. The worst is
``u_frame_generator.checkpoint[651]/QN`` to
``u_frame_generator.checkpoint[462]/SI`` at -25.8 ps. The functional mode
times these chain links as any other path within one tree, and because the
scan pass came last, their buffers were counted as local. From r21 the
scan pass runs before the local one (``flow/flow.mk``), so these links are
buffered and counted as scan shift, and the local row holds what is left.

8. Not run
==========

The repairs after routing, the final database, the views and the sign-off
of r20 were not run. The SRAM clock hanging (its assumed gate delay of
25 ps) and the frame generator's setup paths after global routing remain
open from this run.
