.. =============================================================================
.. r15_ring_density.rst     Density limits beside the ring row
.. =============================================================================

=========================================
r15 Density limits beside the ring row
=========================================

1. Cause
========

The first global route of r14 overflowed 928, 755 of it on M6, in a strip
over bank 6 and the last ring channel (x 240 to 260 um, y 0 to 80 um). The
congestion report names the read window's ``units_next`` nets there:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:u_replay_ring.u_window.units_next\[611\] net:u_replay_ring.u_window.units_next\[93\]
       comment: capacity:1 usage:2 overflow:1
       bbox = (250.8000, 67.2600) - (251.3700, 67.8300) on Layer -

The 640 window registers (``units``) were placed in the last channel and
beside bank 7, below y = 84 um, where the bank obstructions leave M6 as the
only horizontal layer. The bank output registers of all eight banks (1,024
bits) and the registered write image (640 bits) then crossed banks 6 and 7
on M6.

2. Trials
=========

Global placement of the r14 floorplan was run with partial blockages in the
four ring channels and in the field east of bank 7 (from the bank's east
edge to the core edge, up to the top of the row), and then a global route
without repair. Only the channels of the bank registers and their hold
buffers need room.

=================================== ======== ============================================
Density limit                       Overflow Where the window registers went
=================================== ======== ============================================
none                                27       last channel and beside bank 7 (x 240 to 280)
channels 30%                        3        east of bank 7, below the row
channels 40%                        32       east of bank 7, below the row
channels 30%, east of bank 7 25%    20       above the row; overflow above the row at x 160
channels 30%, east of bank 7 45%    1        above the row, x 200 to 300
=================================== ======== ============================================

These placements have no tree, scan or repair cells, so their overflow is far
below that of a full run, and only the place of the hot spot is compared.
The flow takes the last row. The detailed placer after scan stitching then
ran 15 minutes on one thread against 2 minutes in r14, as it takes a partial
blockage for a full one, so the limits are removed once global placement
ends.

3. Run
======

The frozen RTL with the naming of synthesis fixed (107,190 cells), the
density limits of section 2, and clock gates of ICGx3 (SLVT) cloned for at
most 16 sinks within 20 um (1,060 clones of 75 gates). In a trial on the r14
placement, ICGx2 clones of 24 sinks within 20 um reached 71 ps of clock slew
at TT on placement parasitics, against 60 ps at clock pins. The gates of the
rx and tx port registers (85 clones) were taken off before the tree was built
and hung on the tree afterwards, one gate delay (40 ps) ahead of the mean,
because the tx_data registers of r14 arrived 30 to 44 ps after the mean at
SS behind one gate.

============================== ============ =========== ========== ==========
Stage                          core_clk WNS TNS         Failing    Overflow
============================== ============ =========== ========== ==========
Placement (ideal clocks)       -9.0 ps      -24.3 ps    7          -
Tree, before setup repair      -220.0 ps    -40.95 ns   -          -
Setup repair on the trees      -1.0 ps      -6.1 ps     14         -
Global route, before repair    -169.3 ps    -46.97 ns   989        169
Global route, after repair     -114.6 ps    -9.20 ns    430        -
============================== ============ =========== ========== ==========

Global routing overflowed 169 (166 on M6) against 928 in r14, with no hot
spot at the east end of the row. Hold at FF after global routing was
-57.3 ps on 466 endpoints, against -199.6 ps on 745 in r14, so the 20 um
bound on the clock gate clones served. The hold passes added io 807,
macro 76, cross 34, local 3,262 and scan 394 cells.

4. Failure
==========

Setup repair after global routing stopped at -51.6 ps on the enable of a
hung tx gate clone, and the nets that it had buffered came out at -114.6 ps
after the incremental route:

.. code-block:: text

   -108.6  u_retry_controller  top level  u_retry_controller.replay_running$_SDFFE_PP0P_/QN -> _185226__leaf37/ENA
   -108.0  u_retry_controller  top level  u_retry_controller.replay_running$_SDFFE_PP0P_/QN -> _185226__leaf18/ENA

A gate hung 40 ps early also has its enable check 40 ps earlier, and
``replay_running`` reaches the tx gates from the retry controller across the
core. The hang was taken out again, and the run was ended at the start of
detailed routing. Run r16 repeats it from the tree stage on the same
placement.

Before that, moving late gates one tree level up had been tried on the r14
tree database. Moving every gate whose registers arrived more than 20 ps
after the mean (435 gates) made the 99th percentile of arrivals 477.5 ps
against 440.7 ps, and moving only the 46 port gates made the latest tx
register 481 ps against 432 ps, because the upper nets are long and took the
extra load. Neither was kept.

5. Tree trials
==============

The tree stage was run twice more on the placement of this run, on 4
threads, to see whether leaf clusters or the buffer list move the insertion
delay. Neither helps enough to be kept.

================================== ============ =========== ========== ===========
Tree                               Mean at SS   Setup skew  Levels     Buffers
================================== ============ =========== ========== ===========
Clusters of 30 within 60 um        343.5 ps     167.3 ps    7          308
Clusters of 50 within 80 um        337.3 ps     173.7 ps    6          196
BUFx16f and BUFx24 only            343.5 ps     167.3 ps    7          308
================================== ============ =========== ========== ===========

With either buffer list the tree builder characterizes and builds with
BUFx24 alone, so the third tree equals the first. The skew comes from the
gated registers, which arrive one gate delay after
the free ones, and from the west and east edges, which lie furthest from
the root at the north edge.

6. Hold repair after routing
============================

The hold passes after routing (``make eco``) were tried on the routed
database of r13 before this run: io 86, macro 16, cross 0, local 561 and
scan 1 cells, on its extracted parasitics. The 1,320 nets of the new cells
were routed again with the rest held: 848, 158, 141, 4, 1, 1 and 0
violations by iteration, in 30.5 minutes on 8 threads with a peak of
42.1 GB, and no antenna violation.
