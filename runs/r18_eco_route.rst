.. =============================================================================
.. r18_eco_route.rst     Route of the nets made after routing
.. =============================================================================

========================================
r18 Route of the nets made after routing
========================================

1. Run
======

r18 redid only the route after the repairs of r17, on a copy of the r17
build folder, so that its repairs and their 2,453 new cells are those of
r17. In r17 the nets of those cells had neither guides nor wires and stayed
open (``runs/r17_routed_eco.rst``). The run took two tries on 8 threads.

2. New nets routed globally on their own
========================================

With the flow of commit ``96f84c1`` the ECO route found the nets that had
no guide and no wire and routed them globally on their own, with
``set_nets_to_route`` and ``global_route``. That took 9.4 minutes on the
r17 database in a trial and left no net without a guide. The guides did not
count the other nets, though, and detailed routing converged slowly. The
first try stopped on pins without access points in its third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_replay_ring.u_window.units\[621\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_replay_ring.u_window.units\[75\]$_DFF_P_/SE does not have access point

The second try, with both nets added, went from 35,524 violations to
8,096, 6,225, 3,135, 2,339, 2,015, 1,740 and 1,610 in eight iterations,
1 hour 40 minutes with a peak of 45.5 GB, mostly shorts and end-of-line
spacing on M2 to M4. It was stopped there.

3. Whole design routed globally again
=====================================

Commit ``30b96ff`` routes the whole design globally again after pin access,
as the first global route does, so that every net gets a guide that counts
the others. It ran with the flow of ``96f84c1`` and the ``eco_route.tcl`` of
``30b96ff``, by hand as the recipe's second try with the two pins above in
its list, so that it would not stop on them again. The global route
reported congestion (292 congested regions against 17 in the first global
route of r17), and detailed routing went as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32945.
   [INFO DRT-0199]   Number of violations = 4403.
   [INFO DRT-0199]   Number of violations = 3106.
   [INFO DRT-0199]   Number of violations = 821.
   [INFO DRT-0199]   Number of violations = 499.
   ...
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:17:23, elapsed time = 01:32:31, memory = 8008.02 (MB), peak = 45633.75 (MB)
   [INFO ANT-0002] Found 0 net violations.

It took 27 iterations (32,945, 4,403, 3,106, 821, 499, 306, 244, 185, 181,
136, 54, 37, 12, then 9 three times and one M3 spacing marker for ten
iterations, then 0) in 1 hour 33 minutes, with a peak of 45.6 GB of the
machine's 47. The routed database then had no signal net of two pins or
more without a wire (0 of 124,855), against 2,453 in r17.

The comparison with the route of r17 is below. r17 routed 5,259 nets along
their old guides and left the new ones out.

=============================== =============== ===============
Figure                          r17             r18
=============================== =============== ===============
Nets without guide or wire      2,453           0
Violations after iteration 0    15,685          32,945
Violations after iteration 1    1,909           4,403
Iterations to no violation      9               27
Time                            48.6 min        92.5 min
Peak memory                     43.9 GB         45.6 GB
=============================== =============== ===============

The peak memory leaves little room, so nothing else may run beside this
stage.

The flow's final report on the extracted SPEF, against the same report of
r17, shows what the new nets' wires cost:

================ ========================= =========================
Check (core_clk) r17 (2,453 nets open)     r18 (every net routed)
================ ========================= =========================
Setup at SS      -151.8 ps, 366, -11.54 ns -203.3 ps, 881, -54.37 ns
Setup at FF      +70.1 ps                  +67.7 ps
Hold at SS       +4.0 ps                   +12.0 ps
Hold at FF       -28.7 ps, 56, -0.64 ns    -19.8 ps, 22, -0.12 ns
================ ========================= =========================

The worst setup path is still ``replay_running`` to the enables of the tx
gate clones. The repairs after routing timed the nets that they made as
bare pins, so their own setup figure of -30.4 ps was 172.9 ps better than
the routed result, against 121.4 ps in r17 while those nets were open.

4. Sign-off
===========

``make signoff`` then ran on the same build folder. The lines below are
those of the checks that had ended when this record was written:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 810 s
           fail pending/*: nothing fails under the pending row cowra_llr:lvs: remove the row
   FAIL  parasitics   3 of 4 items passed, 860 s
           fail pending/*: nothing fails under the pending row cowra_llr:parasitics: remove the row
   fail setup/func/SS: -0.20326 ns (at least 0), u_retry_controller.replay_running$_SDFFE_PP0P_/QN to _185226__leaf2/ENA; 880 of 38252 endpoints miss, by 54.37 ns in all
   fail hold/func/FF: -0.019768 ns (at least 0), u_replay_ring.u_packer.staged_image[351]$_DFF_P_/QN to u_replay_ring.u_ring_bank6.u_macro/wd_in[95]; 22 of 38249 endpoints miss, by 0.1216 ns in all
   fail hold/shift/FF: -0.041536 ns (at least 0), u_reg_bridge.core_resp_rdata[20]$_DFF_P_/QN to u_reg_bridge.bresp_rdata[20]$_SDFFE_PP0P_/D; 55 of 38265 endpoints miss, by 1.192 ns in all
   fail slew/func/SS: 536 pins over; worst _141136__leaf125/SE 0.8365 ns (at most 0.32), _141136__leaf127/SE 0.8361 ns (at most 0.32)

Lock, placement, size, structure, design, grid, bench, crossings,
coverage, mutants, equiv, corners, macros, gatesim, power, drc, ir and rtl
passed. LVS and parasitics now fail only on their pending rows, which are
removed, so the open nets of r17 are closed. Routing then failed the same
way on its pending row, also removed. Sdc, constrained, exceptions and goals
passed. Clocks failed as in r17 (port skew of core_clk 102.9 ps at SS,
96.2 ps at TT and 94.6 ps at FF, clock-pin slew 89.8 ps at TT on 20 pins).
The faults check and the project's own checks had not ended when this
record was written.

====== ====== ================================== ==================================
Mode   Corner Setup                              Hold
====== ====== ================================== ==================================
func   SS     -203.3 ps (880, -54.37 ns)         met
func   TT     -19.5 ps (23, -0.20 ns)            -2.0 ps (1)
func   FF     met                                -19.8 ps (22, -0.12 ns)
shift  SS     met                                -42.3 ps (32, -0.95 ns)
shift  TT     met                                -41.5 ps (34, -1.02 ns)
shift  FF     met                                -41.5 ps (55, -1.19 ns)
====== ====== ================================== ==================================

The slew misses at every corner are led by the scan enable net of the
clock gate clones (``_141136__leaf*/SE``), 0.837 ns at SS, and three pins
are over their load limit, the worst a hold buffer of the macro pass
(``hold_macro_route_496/Y``, 31.5 fF against 23.0 fF). The power check
passed.

5. Changes of the repairs after routing, not yet run
====================================================

The sign-off of r17 also showed misses that the repairs after routing can
reach. Their fixes are committed (``94a4b31`` and ``e3af343``), but no
run has used them yet, so their effect is not known.

* Shift-mode hold of r17 missed by 42 ps at every corner on
  ``u_reg_bridge`` data from the core tree to the ring tree. The flow's own
  shift-mode report on the same database gave +31.2 ps at FF for the worst
  path to the same flip-flop, a loop through its own enable, and no path
  from the core side. With ``scan_en`` held at 1 by case analysis, OpenSTA
  passes no edge through a clock gate, so the gated registers of shift mode
  were untimed in the flow while sign-off timed them. The shift-mode hold
  passes before and after routing now leave ``scan_en`` free.
* The hold passes after routing repair at the slow and fast corners only,
  and hold at TT missed by 13.3 ps on five endpoints. They now keep a
  20 ps margin (``ECO_HOLD_MARGIN_PS``).
* The repairs after routing read the routed SPEF only, so a net that they
  made was timed as bare pins (``EST-0027``, no estimated parasitics). They
  now estimate every net from placement first and then read the SPEF over
  it.
* Fifteen ports met logic with no buffer in the electrical check. The
  repair of slew and load after routing now puts a buffer next to each
  data port that meets anything else. On the r17 database that rule found
  19 ports: ``ring_in_valid``, ``rx_valid``, ``scan_en``, 13 of the
  16 scan outputs, ``tx_empty[3]``, ``tx_empty[5]`` and ``tx_valid``.
