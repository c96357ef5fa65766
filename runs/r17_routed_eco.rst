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

4. Sign-off
===========

``make signoff`` then ran on the same build folder: the hand-off views (one
corner a session), the bump feed points, the whole ``signoff run`` with
``--record`` and the project's own checks. Sign-off passed 20 checks,
among them equiv, rtl, crossings, drc, ir, gatesim, power and mutants, and
gave this verdict:

.. code-block:: text

   SIGNOFF FAIL cowra_llr (not signed off): 20 passed; failed: rtl, routing, ir, lvs, parasitics; open: slack, clocks, electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record
   fail opens: 2453 of 126728 nets open: net16453 (hold_local_route_728/Y on M1 at 177.671 138.546 um does not reach _096587_/A), ...
   fail setup/func/SS: -0.15183 ns (at least 0), u_retry_controller.replay_running$_SDFFE_PP0P_/QN to _185226__leaf2/ENA; 365 of 38252 endpoints miss, by 11.54 ns in all
   fail port_skew/func/SS/core_clk: 0.10357 ns (at most 0.05), u_tx_arbiter.tx_data[137]$_DFF_P_/CLK at 0.4553, mean 0.3517; 191 of 1044 port registers over
   fail slew/func/TT: 89.657 ps (at most 60), u_frame_generator.checkpoint_capture[113]$_DFF_P_/CLK; 20 of 17986 pins over

The rtl and ir checks failed only because their pending rows still stood:
every register was matched (290 of 56,627 compare points on 20,000 random
cycles rather than a proof), and the drop was 2.85% on VDD and 2.35% on
VSS. The slack of each mode and corner is listed below (worst slack, with
the failing endpoints and their total in parentheses).

====== ====== ================================== ==================================
Mode   Corner Setup                              Hold
====== ====== ================================== ==================================
func   SS     -151.8 ps (365, -11.54 ns)         +4.0 ps
func   TT     0.0 ps                             -13.3 ps (5, -0.04 ns)
func   FF     +70.1 ps                           -28.7 ps (57, -0.64 ns)
shift  SS     +4,111 ps                          -43.0 ps (32, -0.98 ns)
shift  TT     +4,234 ps                          -42.2 ps (38, -1.08 ns)
shift  FF     +4,304 ps                          -42.1 ps (90, -1.73 ns)
====== ====== ================================== ==================================

Every figure above rests on a database in which the 2,453 nets that the
repairs after routing created are open. They are exactly the output nets of
the 2,453 cells that those repairs added (257 in the repair of slew, load
and setup and 2,196 in the hold passes). In the ECO-routed database they
have neither wires nor guides, and the incremental global route of that
session printed no line at all. It was started on a database read from
disk, in a session where no global route had run, which is the likely
reason that it updated no net. The older nets that the repairs had changed
kept their guides from the first global route and were routed along them.
The wires of the open nets are missing from the timing and slew figures.
The ECO route must give those nets guides before the next run, and no fix
has been tried yet.

The power on the workload was 95.1 mW (44.0 mW of it in the macros), the
design had 124,920 placed cells in 18,654 um2 of standard cells, and the
utilization was 59.1%.

5. The project's own checks
===========================

``make -k check-final`` ran on the same final database, with its own
extraction. The clock check failed at every corner, and the SLVT share and
hold-buffer area passed:

.. code-block:: text

   core_clk  SS     flip-flops    17601     310.5     492.0     181.5
   core_clk  TT     flip-flops    17601     240.3     405.0     164.7
   core_clk  FF     flip-flops    17601     204.4     360.9     156.5
   ts_clk    SS     flip-flops       83     327.3     337.7      10.3
   MISS  core_clk SS insertion delay 476.6 ps at u_replay_ring.u_ring_bank6.u_macro/clk, allowed 350
   SLVT CHECK PASS: 20.8% of 124920 cells, allowed 35%

The latest flip-flops are the read window's bank registers beside bank 6,
492.0 ps at SS against 442.8 ps in r13. The hold buffers of the final
database, by the cause in their names, are listed below. They count the
buffers of the passes before and after routing together.

========= ====== ========= ===========================
Cause     Count  Area um2  Share of standard-cell area
========= ====== ========= ===========================
io        675    68.89     0.37%
macro     1,127  114.90    0.62%
cross     25     2.55      0.01%
local     4,195  428.14    2.30%
scan      754    76.92     0.41%
total     6,776  691.41    3.71%
========= ====== ========= ===========================

The scan shift simulation (4,528 shift cycles through 16 chains of 1,124
flip-flops), the four-state reset simulation, the chain balance, the
floorplan and the final layout checks passed. They read the netlist and the
placement, so the open nets do not enter them. ``make signoff`` ended with
an error, as it must while sign-off fails and the clock check misses.
