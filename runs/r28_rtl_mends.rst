.. =============================================================================
.. r28_rtl_mends.rst     RTL mends taken to global routing
.. =============================================================================

=====================================
r28: the mended RTL to global routing
=====================================

1. Run
======

r28 ran the RTL of ``b6a7bab`` with the flow of ``48f417b`` and the hold
margin of ``26c063b`` on 8 threads, from synthesis in an empty build
folder. The RTL holds the mends of nine faults of the retry controller,
the frame generator, the script engine and the transmit arbiter, each with
a bench case (``tests/cases/README.rst``). The same flow on the RTL of
``c479b2f``, rebuilt from synthesis on the same machine, repeated r26 to the
figure through global routing and its repair: 107,733 cells, hold passes of
733, 54, 2, 1,766 and 2 cells, setup at SS -149.6 ps on 1,178 endpoints
before the repair and -92.2 ps on 38 after it, hold at FF -28.5 ps. The
differences below therefore come from the RTL alone.

The bench runs on the RTL and on the synthesized netlist of r28 passed
(``signoff run --only lock,design,bench,coverage,mutants`` and ``--only
gatesim``, 12 runs from three random starts and from all ones on the
netlist). Coverage is 99.7% of lines and 99.3% of branches, and 28 of 30
mutants and 17 of 20 in control logic were caught.

2. Synthesis to the hold passes
===============================

The stage times and figures are listed below.

=================================== ================ ================
Figure                              c479b2f          r28
=================================== ================ ================
Cells after synthesis               107,733          109,921
Retry controller cells              11,981           14,390
Flip-flops after scan               17,987           18,397
Utilization after scan              53.65%           54.30%
Setup at SS after the setup stage   -0.2 ps (3)      -3.1 ps (1)
Hold cells, io pass                 733              906
Hold cells, macro pass              54               48
Hold cells, cross pass              2                5
Hold cells, scan pass               1,766            1,672
Hold cells, local pass              2                6
=================================== ================ ================

The retry controller grew by 2,409 cells, most of them the two added replay
contexts and the three-stage shadow pipeline with its own sequence number
and window per stage. Synthesis took 5 minutes, floorplan and placement 9,
the tree stage 11, and setup repair and the five hold passes 16.

The project's clock report on the tree stage's placement estimate gives
core_clk from 208.0 to 247.4 ps at SS (39.4 ps of spread, mean 230.2 ps)
and a spread of 29.4 ps at FF, as in r26 (40.0 and 30.2 ps).

3. Global routing
=================

The first global route took 56 minutes. The router dropped the wide rule
from 11 trunk nets, as in r26, and left an overflow of 369 (125 on M6, 221
on M7), against 323 in r26.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2_feed
   Total          7090458       2541760           35.85%             4 /  3 / 369

The clock report on this route, before the setup repair, gives:

================================ ==================== ====================
Figure (core_clk)                r26                  r28
================================ ==================== ====================
Flip-flops at SS                 224.9 to 302.9 ps    233.1 to 343.3 ps
Spread at SS                     78.0 ps              110.2 ps
Spread at FF                     65.7 ps              96.4 ps
Port registers > 35 ps from mean 0 of 1,094           200 of 1,100
================================ ==================== ====================

The latest flip-flops lie in the channels beside banks 4 to 7 (mean 331.4
and 322.2 ps, against 250.2 ps in the west band). Their path runs through
the south-east first-level branch, which lost its rule and was routed over
447.4 um for 134.8 um between its pins (``clock_trunk_2_feed``, 283.3 um
of it on M7), and through its second-level branch ``clock_trunk_2_1_feed``
(196.1 um for 67.8 um). That detour was seen in r24 and r25, and r26 did
not have it. The trunk and its buffers stand at the same places in both
runs, so the skew is decided by how the router takes the trunk's branches
through the crowded band above the ring row, which moves from run to run
with the rest of the netlist.

Setup and hold before and after the repair on global-route parasitics
(``5_1_grt_timing.txt``) are listed below with r26's.

============================ ==================== ==================== ====================
Figure (core_clk)            r26 after repair     r28 before repair    r28 after repair
============================ ==================== ==================== ====================
Setup at SS                  -92.2 ps (38)        -201.7 ps (1,238)    -99.9 ps (643)
Setup TNS at SS              -0.89 ns             -64.47 ns            -20.41 ns
Hold at SS                   +4.5 ps              -                    -26.6 ps (7)
Hold at FF                   -28.5 ps (87)        -54.5 ps (127)       -54.5 ps (130)
Overflow                     323                  369                  -
Design area                  30,678 um2           -                    30,975 um2
============================ ==================== ==================== ====================

Before the repair the worst paths ran inside the frame generator, from
``record_next`` into the sequencer (-201.7 ps), and from
``u_rx_decoder.ctl_valid`` into the frame record (-181.6 ps). The second
is the replay commit into the generator's restore, which the mends
changed. Those paths were not read cell by cell. After the repair, 282 of
the 643 failing endpoints run from the retry controller into the frame
generator, led by ``u_retry_controller.free_pointer[4]`` into
``u_frame_generator.record_class_hot[7]`` at -99.9 ps, and 133 from the
receive decoder into the replay ring at -46.0 ps.

The two worst paths, read with OpenSTA on the repaired database at SS with
global-route parasitics, are below.

* ``free_pointer[4]`` to ``record_class_hot[7]``, -99.9 ps over 28 cell
  stages. The free-space distance (a chain of five MAJ cells, as in r20)
  is followed by a 160.9 ps OA211 at the end of a long wire from the retry
  controller, and the start decision then fans out through four buffers
  into the frame record. The launch clock arrives at 266.0 ps and the
  capture clock at 232.2 ps, 33.8 ps against the path.
* ``u_rx_decoder.ctl_valid`` to ``u_replay_ring.u_packer.bank_unit[14]``,
  -46.0 ps. The commit reaches the packer's write stop through nine buffer
  levels, with the launch clock at 270.6 ps and the capture clock at
  218.8 ps, 51.8 ps against the path.

.. code-block:: text

   1181.7 v _110135_/Y (BUFx16f_ASAP7_75t_SL)
   1271.1 ^ _119765_/Y (OAI22x1_ASAP7_75t_SL)
   1295.4 ^ u_frame_generator.record_class_hot[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    -99.9   slack (VIOLATED)

About a third of the worst miss is clock skew, and the second path would
pass with the two registers on one clock arrival.

4. What did not run
===================

The repair left setup 100 ps short on 643 endpoints, far from the point at
which detailed routing is worth its three hours, so the run was stopped
as detailed routing began. There is no routed database, sign-off, hold-buffer
table or view of this RTL. The next step is RTL work on the paths above
(the free-space and class checks ahead of the frame record, and the commit
into the generator), taken through placement and global routing before any
detailed route.
