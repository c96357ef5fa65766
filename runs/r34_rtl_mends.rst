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

3. r35 figures
==============

Synthesis gave 120,619 cells. The table below compares r35 with r34 up to
the hold passes.

============================== ================ ================
Figure                         r34 (338c12f)    r35 (1d200f7)
============================== ================ ================
Setup at SS after placement    +30.3 ps         +29.1 ps
Design area after placement    31,299 um2 (59%) 31,309 um2 (59%)
Tree stage, before its repair  -75.6 ps         -90.8 ps
Tree stage, after its repair   +50.0 ps         +49.8 ps
Design area after the repair   31,810 um2       31,820 um2 (60%)
Hold buffers io                745              786
Hold buffers macro             40               44
Hold buffers cross             10               14
Hold buffers scan              1,774            1,591
Hold buffers local             6                10
Hold at FF after the passes    +5.0 ps          +5.0 ps
============================== ================ ================

4. r35 global route
===================

The global route took 2 h 11 min (r33: 31 min). The router took the wide
rule off 15 clock trunk feeds (r33: 5), with ten more congestion
iterations after each, and overflowed by 256, again in the band above
the ring row:

.. code-block:: text

   M6             1168178        411994           35.27%             1 /  1 / 81
   M7             1182935         97000            8.20%             1 /  1 / 169
   Total          7086397       2638769           37.24%             3 /  4 / 256

The session was stopped in the setup repair that follows, with the route's
database written. In the flow of ``906831d`` the route and its repair are
two stages, and the repair loads the route's guides from the route's
database. r35's route database was renamed to that stage's name and its
stamp written by make, since the split left the route's commands as they
were; only the repair ran again. Loaded that way, the route read the same
slack as in the session that routed it.

Before its repair the route read -131.4 ps on 199 endpoints at SS
(-7.75 ns), led by the ring packer's byte offset into its frame offset and
by the transmit arbiter's ``middle`` register into the enables of 124 leaf
clock gates (-101.6 ps). Hold at FF read -48.5 ps on 131 endpoints. The
slew and load repair inserted 1,030 buffers on 485 nets and resized 22
cells (+0.6% of area). The setup repair resized 62 cells, inserted 3
buffers and cloned 3 gates, and stopped at the 60% utilization limit at
-20.3 ps. The incremental routes after both repairs wrote no congestion
report, and every signal net of the repaired database has guides (a read
of the database, 134,929 nets).

=========================== ================ ================
Figure                      Before repair    After repair
=========================== ================ ================
Setup at SS, WNS            -131.4 ps        -20.7 ps
Setup at SS, endpoints      199              3
Setup at SS, TNS            -7.75 ns         -0.02 ns
Hold at FF, WNS             -48.5 ps         -53.6 ps
Hold at FF, endpoints       131              158
Hold at SS, WNS             -                -35.5 ps (3)
Design area                 31,820 um2 (1)   32,251 um2 (61%)
=========================== ================ ================

(1) After the tree stage's repair.

The three endpoints left all start at ``u_tx_arbiter.middle``: the link
control word's pending flag of the receive decoder (-20.7 ps), a restore
index of the generator (-0.4 ps) and a scan lockup latch (0.0 ps).

5. r35 detailed route
=====================

The detailed route first ran on 8 threads. Its first iteration overlapped
a landing check of about an hour on 4 threads, and its second ran alone.
Both were much slower than r33's and left more violations:

========== ================= ================= =================
Iteration  r33, 8 threads    r35, 8 threads    r35, 14 threads
========== ================= ================= =================
0          67,690, 31 min    99,673, 84 min    99,673, 40 min
1          22,772, 42 min    41,034, 99 min    41,034, 59 min
========== ================= ================= =================

The router's memory rises and falls with each batch of its iteration, and
the first iteration peaked at 44.4 GB on 8 threads. Since the route had
no room to end in the session, it was started again on 14 threads after its
second iteration, to measure the gain. Every progress line gave the same
violation count as on 8 threads, the first iteration took half the time,
and it peaked at 45.9 GB of the machine's 48.3 GB (46.1 GB in the
second iteration). The flow of this
record's commit routes on 14 threads and keeps the route after the
repairs, which peaked at 45 GB on 8 threads in r33, on 8.

The violations were not located, since the router writes its report every
fifth iteration and neither start reached one. Which part of the die holds
them, and why this placement routes slower than r33's, is not known.

6. What did not run
===================

r34 was stopped 47 minutes into its global route, in its congestion
iterations, so it has no routed figures. r35's detailed route on 14 threads
was stopped in its third iteration, past 40% of it (39,914 violations), so r35 has no routed
database. Its global route and repair are kept (``5_1_grt.odb``), and the
route starts again from them. The repairs after routing, the route of their
nets, the final database, the hand-off views, the project's own checks of
the final design and ``signoff run`` have not run on r35.
