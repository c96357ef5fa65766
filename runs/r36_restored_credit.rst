.. =============================================================================
.. r36_restored_credit.rst     Run of the restored credit flag mend
.. =============================================================================

==========================================
r36: run of the restored credit flag mend
==========================================

1. Run
======

r36 starts from synthesis in an empty build folder on 8 threads, since the
databases of r35 were lost with the machine that held them. It runs the
RTL of ``1e66d79`` with the flow of ``8ea9fae``.

The RTL adds one mend to that of r35. At a restore the frame generator
loaded the credit flag of the restored frame from the available credit of
the commit cycle, which still held the charges of the cut frames, the
restored frame's own included. A replay of one word that cut a frame of a
credit-checked class whose credit was short of that frame before the
restore left two idle cycles instead of one (specification 5.5). The flag
is now loaded from the restored credit, returned less the committed totals.

2. Placement of the mend
========================

The mend took four starts. The first two were stopped after the report of
their placement and the third after its tree stage, each on a path of the
new flag:

=========== ===================================== ==========================
RTL         Worst path after placement (SS)       Cause
=========== ===================================== ==========================
``14dfa57`` ``ctl_valid`` to ``credit_fits``,     ``ctl_valid`` reaches the
            -10.1 ps                              returned-total muxes
                                                  through five buffers, and
                                                  the difference, class
                                                  select and compare follow
``af910b8`` ``enter_held_units`` to               the committed total's
            ``credit_fits``, -13.7 ps             adder and the subtractor
                                                  ripple in series (15
                                                  majority gates)
``2cb252f`` ``checkpoint_head`` to                the head checkpoint's
            ``credit_fits``, -1.4 ps, and         select (about 300 ps)
            -46.8 ps after the tree stage         ahead of the class select,
                                                  the pending add and the
                                                  compare
``1e66d79`` ``committed_pending`` to a            the flag is off the list
            descriptor address, +27.2 ps
=========== ===================================== ==========================

In ``af910b8`` the retry controller gives both restored differences, from
the held totals and from the control frame of the cycle, and ``ctl_valid``
picks after the compare. In ``2cb252f`` both differences come from
registers loaded one cycle ahead, from the returned totals and from the
receive decoder's totals of the next cycle, less the committed totals. The
frame that entered in the cycle before goes to the generator as a pending
charge, which the compare adds to the units needed, as for the other credit
flags. In ``1e66d79`` the generator registers the head checkpoint's class
and units one cycle ahead, with the entry as it will stand after the start
and checkpoint write of the cycle, and the late commit and restore only
select. An assertion holds that copy to the restored checkpoint at every
restore. A bench built with Verilator's ``--assert`` ran ``cut``,
``nak_stress``, ``credits``, ``workload``, ``faults``, ``stop_and_free``
and ``ring_full`` with no assertion message and each ended in
``BENCH PASS``. Synthesis of ``1e66d79`` gave 121,998 cells (r35: 120,619),
and the design area after placement is 31,543 um2 (59%, r35: 31,309 um2).

3. Tree stage
=============

The tree stage of ``2cb252f`` first stopped its setup repair at the 60%
utilization limit:

.. code-block:: text

   final |       0 |    1432 |       33 |      1 |    20 |    +0.0% |  -56.481 |    -8272.7 |      -56.5 |      7 | u_frame_generator.credit_fits$_SDFF_PP0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.

r35 had ended its tree stage at 59.8%, and its repair after global routing
had stopped at the same limit at -20.3 ps. The flow of ``8ea9fae`` raises
the limit of placement, the tree stage and the repair after global routing
to 62%. The repairs after routing keep 64%. With that limit the repair
ended at -46.8 ps on the flag alone, at 31,977 um2 (60%), while every other
endpoint met the 50 ps margin (next worst +49.4 ps), and the run was
started again on ``1e66d79``.

4. Tree stage and hold passes of ``1e66d79``
============================================

The table below compares r36 with r35 up to the hold passes.

============================== ================ ================
Figure                         r35 (1d200f7)    r36 (1e66d79)
============================== ================ ================
Cells after synthesis          120,619          121,998
Setup at SS after placement    +29.1 ps         +27.2 ps
Design area after placement    31,309 um2 (59%) 31,543 um2 (59%)
Tree stage, before its repair  -90.8 ps         -137.7 ps
Tree stage, after its repair   +49.8 ps         +45.2 ps
Design area after the repair   31,820 um2       32,081 um2 (60%)
Hold buffers io                786              879
Hold buffers macro             44               59
Hold buffers cross             14               17
Hold buffers scan              1,591            1,614
Hold buffers local             10               7
Hold at FF after the passes    +5.0 ps          +5.0 ps
Setup at SS after the passes   -                +46.9 ps
============================== ================ ================

Before its repair the tree stage's worst endpoint is the enable of a leaf
clock gate (``_132822__leaf255/ENA``), as in r35. The repair resized 587
cells, inserted 52 buffers and cloned 6 gates, and ended with the script
engine's read data from the register bridge (+45.2 ps) as the worst path.

5. Global route and its repair
==============================

The global route took 50 minutes (r35: 2 h 11 min). The router took the
wide rule off 10 clock trunk feeds and the clock root (r35: 15), and
overflowed by 354, again in the band above the ring row and east of its
middle (the congestion report's markers lie between x = 218 and 254 um):

.. code-block:: text

   M4             1109183        418297           37.71%             1 /  0 / 24
   M6             1168178        410198           35.11%             2 /  1 / 107
   M7             1182935        107604            9.10%             1 /  2 / 220
   Total          7084574       2673698           37.74%             6 /  4 / 354

Before its repair the route read -198.8 ps at SS on 745 endpoints
(-35.24 ns), led by the ring packer's byte offset into the retry
controller's entered offset and by ``replay_valid`` into the transmit
arbiter's data register (472 endpoints, -139.6 ps). The slew and load
repair inserted 960 buffers on 431 nets and resized 28 cells (+0.5% of
area), and the setup repair resized 139 cells and inserted 18 buffers.

=========================== ================ ================ ================
Figure                      r35 after repair r36 before       r36 after repair
=========================== ================ ================ ================
Setup at SS, WNS            -20.7 ps         -198.8 ps        0.0 ps
Setup at SS, TNS            -0.02 ns         -35.24 ns        0
Hold at FF, WNS             -53.6 ps (158)   -31.3 ps (93)    -31.3 ps (91)
Hold at SS, WNS             -35.5 ps (3)     -                +5.8 ps
Design area                 32,251 um2 (61%) -                32,504 um2 (61%)
=========================== ================ ================ ================

The restored credit flag met setup after the repair (+0.8 ps from
``record_next`` into ``credit_fits``), as did the head copy (+0.4 ps into
``head_units``). The worst path left is the transmit data into a scan
lockup latch at 0.0 ps.

6. Detailed route
=================

The detailed route ran on 14 threads and was stopped in its third
iteration for the end of the session that ran it. It ran faster than r35's
and left more violations:

========== ================= ================= =================
Iteration  r33, 8 threads    r35, 14 threads   r36, 14 threads
========== ================= ================= =================
0          67,690, 31 min    99,673, 40 min    112,389, 26 min
1          22,772, 42 min    41,034, 59 min    52,979, 33 min
========== ================= ================= =================

The first iteration peaked at 46.2 GB and the second at 46.4 GB of the
machine's 48.3 GB. The violations were not located, since the router
writes its report every fifth iteration.

7. What did not run
===================

r36 has no routed database. Its detailed route, the repairs after routing,
the route of their nets, the final database, the hold-buffer table, the
hand-off views, the project's own checks of the final design and
``signoff run`` have not run. The stage databases through ``5_1_grt.odb``
were kept in the build folder of the machine that ran it, and the route
starts again from them when their stamps match. Why this placement and
r35's route with 1.5 to 2 times r33's violations is not known.
