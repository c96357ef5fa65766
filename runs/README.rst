.. =============================================================================
.. README.rst     Run table of the cowra_llr block
.. =============================================================================

===================
cowra_llr run table
===================

Each run that decided something is listed below, with a record of its own
where one was written. Setup timing is at SS and hold at FF, with 5% derates
and 30 ps of setup uncertainty on core_clk. Placement runs use ideal clocks,
and what a run did not measure is shown as "-".

===== ========== ================== =========== ============= ====== ========= ====== ============== ==========================
Run   Commit     Stage reached      WNS (ps)    TNS (ns)      Hold   Overflow  DRC    Area (um2)     Record
===== ========== ================== =========== ============= ====== ========= ====== ============== ==========================
r01   8d9d35a    synthesis          -           -             -      -         -      14,500         ``r01_first_synthesis.rst``
r02   25c5150    placement          -2,118      -868.4        -      -         -      29,528         ``r02_first_placement.rst``
r03   e66f2dd    mutants            -           -             -      -         -      -              ``r03_yosys_reading.rst``
r04   6c21f15    placement          -59.1       -44.4         -      -         -      29,074         ``r04_timing_fixes.rst``
r05   5eec19d    placement          -80.0       -43.8         -      -         -      29,137         ``r04_timing_fixes.rst``
r06   acaf09d    placement          -86.8       -34.9         -      -         -      29,199         ``r04_timing_fixes.rst``
r07   acaf09d    clock tree trials  -           -             -      -         -      -              ``r07_clock_tree.rst``
r08   4408da1    placement          -99.8       -96.2         -      -         -      29,613         ``r08_placement_closure.rst``
r09   e539fa6    placement          +1.1        0             -      -         -      29,269         ``r08_placement_closure.rst``
r10   04897f7    placement          +0.2        0             -      -         -      29,212         ``r08_placement_closure.rst``
r11   04897f7    global route       -399.5      -71.9         -107.0 2,335     -      29,578         ``r11_first_route.rst``
r12   0e08ae3    placement          +1.0        0             -      -         -      29,272         ``r08_placement_closure.rst``
r13   0848df8    sign-off           -530.4      -192.7        -42.9  195       0      30,134         ``r13_routed_pass.rst``
r14   dc84e2e    detailed route     -4.3        -0.009        -199.6 928       491    30,808         ``r14_bank_input_register.rst``
r15   fc9f157    global route       -114.6      -9.2          -57.3  169       -      31,136         ``r15_ring_density.rst``
r16   364bece    global route       -83.5       -4.97         -68.4  153       -      31,189         ``r16_port_gates_leaves.rst``
r17   84b408d    sign-off           -151.8      -11.54        -43.0  208       0      31,418         ``r17_routed_eco.rst``
r18   30b96ff    sign-off           -203.3      -54.37        -19.8  -         0      31,418         ``r18_eco_route.rst``
r19   fd87ebf    clock tree trials  -           -             -      -         -      -              ``r19_clock_structure.rst``
r20   d501cf3    detailed route     -17.1       -0.058        -86.7  41        597    30,592         ``r20_rtl_batch_clock_trunk.rst``
r21   d358098    hold passes        0.0         0             +4.3   -         -      -              ``r21_trunk_rule_macro_clocks.rst``
r22   dc4c90c    global route       -357.6      -98.70        -107.7 69        -      -              ``r23_trunk_branches.rst``
r23   171eeb1    clock tree trials  -           -             -      240       -      -              ``r23_trunk_branches.rst``
r24   171eeb1    repairs after      0.0         0             -82.2  294       0      30,676         ``r24_branch_trunk_route.rst``
                 routing
r25   1688499    clock tree trials  -           -             -      -         -      -              ``r25_htree_trials.rst``
r26   48f417b    detailed route     -92.2       -0.89         -28.5  323       0      30,678         ``r26_htree_route.rst``
r27   48f417b    clock tree trials  -           -             -      -         -      -              ``r27_comb_trials.rst``
r28   b6a7bab    global route       -99.9       -20.41        -54.5  369       -      30,975         ``r28_rtl_mends.rst``
r29   1e7d123    global route       -57.7       -0.86         -28.9  449       -      30,982         ``r29_setup_margin.rst``
r30   1e7d123    global route       -150.9      -11.59        -28.8  259       -      -              ``r30_start_timing.rst``
r31   41a340f    global route       0.0         0             -44.5  298       -      31,785         ``r30_start_timing.rst``
r32   ad6d3c3    repairs after      -11.1       -0.011        +7.5   268       0      31,871         ``r32_route.rst``
                 routing
r33   1bb3dd2    repairs after      0.0         0             +10.0  305       0      32,089         ``r33_route.rst``
                 routing
r34   338c12f    hold passes        +50.1       0             +5.0   -         -      31,810         ``r34_rtl_mends.rst``
r35   1d200f7    detailed route     -20.7       -0.021        -53.6  256       41,034 32,251         ``r34_rtl_mends.rst``
r36   1e66d79    detailed route     0.0         0             -31.3  354       52,979 32,504         ``r36_restored_credit.rst``
r37   1e66d79    detailed route     0.0         0             -21.6  354       55,251 32,814         ``r37_route_hold.rst``
===== ========== ================== =========== ============= ====== ========= ====== ============== ==========================

Area is the design area reported after placement (standard cells and
macros), for r11 after the hold passes and for r13 after routing; for r01 it
is the standard-cell area of the synthesized netlist. Runs from r11 on were
made with the flow of their own record, on the RTL of the commit given. The
figures of r13 are those of the whole ``signoff run`` on its routed database
(setup at SS, hold at FF in the functional mode), and its DRC column is the
router's count; the kit's deck passed too. For r14 the slack and hold are
those after global routing and its repair, and the DRC column is the
router's count after twelve iterations of a route that did not finish.
The figures of r15 and r16 are those after global routing and its repair,
with the design area from the same report. Those of r17 are from the whole
``signoff run`` on its final database (hold is the worst of both modes, at
shift SS), with 2,453 nets of the repairs after routing left open, and its
area is from the final report. r18 redid only the route after the repairs
of r17, with the flow of ``96f84c1`` and the ``eco_route.tcl`` of
``30b96ff``. Its figures are those of the flow's final report on the
extracted SPEF (setup at SS and hold at FF in the functional mode), with
every net routed.

r19 tried the clock tree stage alone on the placement of the RTL of
``fd87ebf``. The figures of r20 are those after global routing and its
repair, with the design area from the same report. Its detailed routing
was stopped in iteration 14 with 597 violations left, nearly all of them
Rect Only on the clock trunk's M5 wires, and the DRC column is the router's
count after iteration 13. The figures of r21 are those after its last
hold pass, on placement estimates; it was stopped at the start of global
routing so that r22 could take the SRAM clock change, which its record also
holds. The figures of r22 are those of its global route before the setup
repair, in which it was stopped. r23 is a set of trials of the trunk on
r20's placement, each taken to a first global route without repair; the
overflow shown is that of the configuration committed in ``171eeb1``.
r24 ran the flow of ``171eeb1`` on the placement of r20 and r22, with the
stage after routing of ``2a40dea``. Its slack is that of the extracted
routed database after the setup repair and before the hold passes, its
overflow that of the first global route, its DRC column the detailed
router's count, and its area the design area after global routing. Its
route of the nets that those repairs had changed stopped three times (twice
on DRT-1231, then for lack of memory), so it has no final database. r25 is
a set of H-tree trials on the same placement, with the flow of ``1688499``
and each trial's changes, judged on the placement estimate and a first
global route without repair. r26 ran the flow of ``48f417b`` from the tree
stage on the same placement, with the hold margin after routing of its
record. Its figures are those after global routing and its repair, with
the overflow of the first route and the design area of the same report;
its detailed route ended with no violations.
r27 is a set of trunk trials beside r26 on the same placement, judged as
r25's.
r28 ran the RTL of ``b6a7bab`` with r26's flow from synthesis. Its figures
are those after global routing and its repair (hold at FF), with the
overflow of the first route, and it was stopped as detailed routing began.
r29 ran r28's netlist and floorplan (RTL of ``b6a7bab``) with the flow of
``1e7d123``, from global placement. Its figures are those after global
routing and its repair. r30 ran the RTL and flow of ``1e7d123`` from
synthesis. Its figures are those of the first global route, before the
repair, during which it was stopped. r31 and r32 ran the RTL of their
commits with the same flow from synthesis. The figures of r31 are those
after global routing and its repair, with the overflow of the first route.
Those of r32 are those after the setup repair on its extracted routed
parasitics, with hold at FF after the hold passes on the same parasitics
(the repaired nets estimated from placement), the overflow of its first
global route, the detailed router's count and the design area after global
routing. r33 ran the RTL of ``1bb3dd2`` from synthesis, and its figures
are taken as r32's. r34 ran the RTL of ``338c12f`` from synthesis with the
flow of ``f1b4cb8``. Its figures are those after its last hold pass, on
placement estimates, and it was stopped in its global route. r35 ran the
RTL of ``1d200f7`` from synthesis with the same flow, and its global
route's repair and detailed route with that of ``906831d``. Its figures
are those after global routing and its repair, with the overflow of the
route, and its DRC column is the detailed router's count after the second
iteration of a route that was stopped.
r36 ran the RTL of ``1e66d79`` from synthesis with the flow of
``8ea9fae``, and its figures are taken as r35's, with the detailed router's
count after its second iteration.
r37 ran the same RTL from synthesis with the flow of ``8ea9fae`` up to the
setup repair after global routing and that of ``2dbe93e`` after it. Its
figures are those after the hold passes and the last setup repair on the
global route's parasitics, with the overflow of the route and the design
area of the same report, and its DRC column is the detailed router's count
after the last iteration that ended before the route was stopped.

``signoff.csv`` is written by ``signoff run --record`` on a whole run, and
holds the main figures that the next run is held to.
