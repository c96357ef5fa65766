.. =============================================================================
.. r34_rtl_mends.rst     Runs of the replay idle-cycle mends
.. =============================================================================

==================================================
r34 and r35: runs of the replay idle-cycle mends
==================================================

1. Runs
=======

Both runs start from synthesis in an empty build folder, on 8 threads, with
the flow of ``f1b4cb8``. The databases of r33 were lost with the machine that
held them, so r33's route after its repairs did not run again and r33 has no
final database.

r34 runs the RTL of ``338c12f``. The receive decoder checks the FCS of a
one-word frame at cycle 2 from the slices of its first FCS stage, and the
retry controller makes no descriptor read for a NAK word that fails that
check. The frame generator loads the credit flag of a restored frame at the
restore instead of one cycle later.

r35 runs the RTL of ``1d200f7``, which adds one more mend. A NAK word with a
good FCS whose e is passed by the ACK of a control word one to three cycles
ahead of it can never commit, but still made its descriptor read. The bench
showed up to 8 idle cycles inside a replay from runs of such pairs
(``tests/cases/README.rst``, run ``nak_stress``). The retry controller now
judges those ACKs at cycle 1 and makes no read for such a NAK. r34 was
stopped in its global route to start r35, so that one run carries every mend.

2. r34 figures
==============

Synthesis gave 120,223 cells (r33: 119,393). The table below compares the
stages that r34 completed with those of r33.

============================== ================ ================
Figure                         r33 (1bb3dd2)    r34 (338c12f)
============================== ================ ================
Setup at SS after placement    +20.8 ps         +30.3 ps
Design area after placement    31,137 um2       31,299 um2 (59%)
Tree stage, before its repair  -78.8 ps         -75.6 ps
Tree stage, after its repair   +50.2 ps         +50.0 ps
Hold buffers io                937              745
Hold buffers macro             38               40
Hold buffers cross             11               10
Hold buffers scan              1,714            1,774
Hold buffers local             1                6
Hold at FF after the passes    +5.0 ps          +5.0 ps
Setup at SS after the passes   +49.9 ps         +50.1 ps
============================== ================ ================

The worst path after placement runs from the generator's checkpoint head into
its next frame index (+30.3 ps). No path of the early FCS check is among the
worst paths that the placement and tree-stage reports list.

3. What did not run
===================

r34 was stopped 47 minutes into its global route, in its congestion
iterations, so it has no routed figures. r35's figures follow in this record
as its stages complete.
