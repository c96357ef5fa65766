.. =============================================================================
.. r17_routed_eco.rst     Routed database with repairs after routing
.. =============================================================================

==============================================
r17 Routed database with repairs after routing
==============================================

1. Run
======

``make final`` on 8 threads, from synthesis, with the flow of commit
``84b408d``. The stages up to detailed routing ran from commit ``af33397``,
whose scripts for them are the same. Since r16 every repair lifts the case
analysis of ``test_mode`` as well as ``scan_en``, and the routed database
gets a repair of slew, load and setup ahead of the five hold passes by
cause, each pass in a session of its own on the extracted parasitics. Each
of these six stages lists the nets that it changed (pins added, removed or
resized), and only those nets are routed again. Setup is at SS and hold at
FF unless stated, as the flow reads them.

============================== ============ =========== ========== ===========
Stage                          core_clk WNS TNS         Failing    Area (um2)
============================== ============ =========== ========== ===========
Placement (ideal clocks)       -9.0 ps      -24.3 ps    7          29,885
Setup repair on the trees      -0.4 ps      -1.5 ps     7          -
Global route, before repair    -207.8 ps    -43.11 ns   978        -
Global route, after repair     -115.4 ps    -5.78 ns    141        31,171
Routed, extracted              -145.3 ps    -17.32 ns   616        -
Routed, after the repairs      -30.4 ps     -0.17 ns    39         -
============================== ============ =========== ========== ===========

The last row reads the new cells' nets without wires, so it is optimistic.

2. Clock trees and hold passes before routing
=============================================

The mean clock arrival of the core registers was 344.2 ps at SS and
236.6 ps at FF, with 152.5 ps of setup skew. The rx port registers arrived
at 362.3 to 392.9 ps and the tx port registers at 347.3 to 448.0 ps. The
ts and ring trees took 11 and 8 balance buffers to come within 4.5 ps of
the core tree's mean. The hold passes added io 666, macro 77, cross 24,
local 3,060 and scan 753 cells.

A trial of the tree stage with ``-balance_levels`` on the same placement
gave the same tree to the picosecond, and the tree builder reported the
option as obsolete (CTS-0132).

3. Routing and the repairs after it
===================================

Global routing overflowed 208 (r16: 153). Its setup repair ran 4,287
iterations in about an hour. The worst slack settled near -96 ps by the
800th, held by ``replay_running`` in the retry controller, which reaches
the class record of the frame generator and the enables of the tx gate
clones through about twenty cells, while the endpoints' total kept falling
from -33.1 ns to -5.7 ns. Detailed routing ended with no violation after
nine iterations in 1 hour 34 minutes, with a peak of 42.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59051.
   [INFO DRT-0199]   Number of violations = 17694.
   [INFO DRT-0199]   Number of violations = 16346.
   [INFO DRT-0199]   Number of violations = 1342.
   [INFO DRT-0199]   Number of violations = 315.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

On the extracted parasitics the repair of slew and load inserted 250
buffers in 273 nets, and the setup repair resized 187 cells (113 of them to
a faster threshold voltage), cloned 7 and swapped pins on 33. The hold
passes then added the cells below, and 5,258 nets were routed again.

============ ========= ======================= =======================
Pass         New cells Hold at FF before (ps)  Hold at FF after (ps)
============ ========= ======================= =======================
io           9         -41.5 (5)               5.0
macro        1,050     -105.8 (319)            5.2
cross        1         -5.7 (1, ring_clk)      12.4
local        1,135     -85.6 (731)             5.0
scan         1         1.7 (shift)             5.0 (shift)
============ ========= ======================= =======================

The macro pass found 319 SRAM inputs short of their hold at FF on the
extracted parasitics, and took most of the buffers after routing.

The first route of those nets stopped in its third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_replay_ring.u_window.units\[75\]$_DFF_P_/SE does not have access point

No repair had changed that flip-flop or its neighbours within 2 um, and its
scan enable net (``net7819``) was not among the changed nets. The ECO route
now reads such pins from its log, adds their nets to the list and tries
again, up to three times (commit ``236705e``). The second try routed the
5,259 nets with no violation in nine iterations (15,685, 1,909, 1,247,
154, 86, 32, 31, 31, 0) in 48.6 minutes, with a peak of 43.9 GB and no
antenna violation. It was run by hand as the recipe's second try, with the
pin of the first try's log in its list.
