.. =============================================================================
.. r07_clock_tree.rst     Clock tree trials on the r06 placement
.. =============================================================================

=========================
r07 Clock tree trials
=========================

1. Runs
=======

The clock tree stage (``flow/cts.tcl``) was tried on the placed database of
r06 (commit acaf09d), with TritonCTS at the default settings first and then
with the changes below, one trial a build folder on 4 threads. The figures
are the latencies of the core_clk register clock pins at SS, taken midway
between early and late arrival as the SDC's port budgets take them, after
placement-based parasitics with the clock wires estimated on M5.

2. First tree
=============

The first stage run (ICGx2 SLVT gates, an LVT and SLVT buffer list, clusters
of 20 within 50 um) gave this in the tool's own skew report:

.. code-block:: text

   Clock core_clk
    433.59 source latency u_replay_ring.u_window.read_control[16]$_SDFF_PP0_/CLK ^
   -190.13 target latency _149778_/CLK ^
   --------------
    260.17 setup skew

TritonCTS put the 73 gate and macro clock pins on a tree of their own and
the 7,176 free registers on another, hung a whole subtree of up to 2,723
sinks below each of Yosys's 74 clock gates, and balanced the result with 39
delay buffers at the roots. The spread came from the subtrees below the
gates.

3. Changes and trials
=====================

The trials and their latencies at SS are given below (ps; "free" are the
registers without a gate, "gated" those behind a gate).

===== ================================================ ====== ====== ====== ====== ======
Trial Change                                           min    p10    mean   p90    max
===== ================================================ ====== ====== ====== ====== ======
A     Gates cloned to clusters of 24 sinks, balanced   328.4  350.3  365.3  380.1  413.3
      levels
B     As A without the clones                          346.7  370.1  395.6  422.1  455.9
C     Clones, trees from the root muxes only, SLVT     317.5  330.4  347.9  365.5  389.6
      buffers, clusters of 30 within 60 um
D     As C with clusters of 16 sinks a gate            323.4  333.6  351.0  374.3  401.6
C3    As C with the root muxes fixed at their pins     328.7  341.6  359.1  376.6  400.8
===== ================================================ ====== ====== ====== ====== ======

Trial C was kept. With the trees built from the three root muxes only, a
cloned gate drives its cluster of at most 24 flip-flops directly and no
subtree hangs below it. The latency budget of a late register in trial C is
about 59 ps to the root mux (the port's driving cell into a net that the
tree builder lengthened when it moved the mux to the middle of its sinks),
44 ps in the mux, and eight SLVT buffers of 26 to 34 ps. Fixing the mux at
its pin (C3) made it 11 ps worse, because the mux then drives the trunk
itself. The two lockup latches of chain 15 are clocked at about 545 ps and
are left out of the figures above.

The stage then hangs the 14 SRAM and regfile clock pins (or the wrapper's
gate ahead of an SRAM) on the tree net that reaches them 40 ps ahead of
the registers, and adds buffers at the ts and ring roots until their mean
arrival is within 15 ps of the core tree's. On the r06 placement that took
10 buffers for ts_clk and 9 for ring_clk (mean arrival 337 and 349 ps against
349 ps).

4. What is left
===============

Insertion delay at SS exceeds 350 ps at the late registers by about 40 ps
when it is counted from the clock source with the port's driving cell, and
the spread of about 70 ps leaves little of the 80 ps skew limit. Fewer tree
levels (wider branching than the binary H-tree) are the next step. The
figures of record come from the project's clock check on the routed design.
