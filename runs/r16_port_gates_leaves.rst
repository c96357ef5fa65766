.. =============================================================================
.. r16_port_gates_leaves.rst     Port register gates back at the leaves
.. =============================================================================

==========================================
r16 Port register gates back at the leaves
==========================================

1. Change
=========

Run r16 repeats r15 from the tree stage on the same placement, with the
gates of the rx and tx port registers left at the leaves of the tree as
before r15 (commit ``364bece``). Nothing else was changed.

2. Figures
==========

The tree and the repairs after it gave the figures below, on placement
parasitics up to the hold passes and on global-route parasitics after.

============================== ============ =========== ==========
Stage                          core_clk WNS TNS         Failing
============================== ============ =========== ==========
Setup repair on the trees      -1.0 ps      -           9
Global route, before repair    -166.5 ps    -           1,062
Global route, after repair     -83.5 ps     -4.97 ns    288
============================== ============ =========== ==========

The mean clock arrival of the core registers was 346.8 ps at SS and
238.2 ps at FF, with 157.8 ps of setup skew. The rx port registers arrived
at 367.5 to 398.1 ps and the tx port registers at 352.4 to 453.2 ps. The
hold passes added io 744, macro 94, cross 36, local 3,121 and scan 742
cells, and global routing overflowed 153. Hold after global routing was
-68.4 ps at FF (812 endpoints) and -40.7 ps at SS (93), and the design
area was 31,189 um2.

3. Misses after global routing
==============================

Setup after the repair is held by two groups of paths from
``replay_running`` in the retry controller, which reaches the frame
generator's class record (100 endpoints) and the enables of the tx gate
clones (56 endpoints) across the core:

.. code-block:: text

   u_retry_controller.replay_running$_SDFFE_PP0P_/QN -> u_frame_generator.record_class_hot ...
   u_retry_controller.replay_running$_SDFFE_PP0P_/QN -> _185226__leaf*/ENA

The slew report after the repair also showed 1,064 ps on the ``test_mode``
net to the three root muxes. The repair skips nets under case analysis,
and the flow lifted it for ``scan_en`` only, so ``test_mode`` was never
buffered. The flow now lifts it for both test inputs in every repair
(commit ``af33397``), and a repair of slew and load on the routed
database runs ahead of the hold passes after routing.

4. Not done
===========

Detailed routing was started and stopped when the machine was shut down, so
no routed figure, extraction or sign-off exists for r16.
