.. =============================================================================
.. r08_placement_closure.rst     Placed timing closed in the RTL
.. =============================================================================

====================================
r08 to r10 Placed timing in the RTL
====================================

1. Runs
=======

``make place`` on 4 threads, one build folder a run, with the flow settings
of r06 and ``TRIGGER_SLOTS`` at 8. Timing is at SS with scan flip-flops, clock
gates, 5% derates and 30 ps of setup uncertainty, with ideal clocks.

===== ======== ========================== ============ ======== ========== ==========
Run   Commit   core_clk WNS / TNS          Failing      ts_clk   ring_clk   core FF
===== ======== ========================== ============ ======== ========== ==========
r06   acaf09d  -86.8 ps / -34.9 ns        1,243        +311     +1,631     +211
r08   4408da1  -99.8 ps / -96.2 ns        1,855        +311     +1,632     +219
r09   e539fa6  +1.1 ps / 0                0            +311     +1,631     +206
r10   04897f7  +0.2 ps / 0                0            +311     +1,631     +212
===== ======== ========================== ============ ======== ========== ==========

Synthesis gives 108,091 cells in r08, 105,685 in r09 and 105,792 in r10
(17,181 flip-flops), against 111,123 in r06. The core of r10 is 327.5 x
162.0 um at 53%.

2. Causes and fixes
===================

r08 closed the read-window select, write packer, statistics reset and
committed-credit paths. Its worst path then ran from the record's class
through an eight-way credit select and a ripple compare into ``start``, and
from ``start`` through the 640 trigger-stamp enables, so WNS fell to
-99.8 ps:

.. code-block:: text

   u_frame_generator      u_script_engine               671      -99.8
   u_script_engine        u_script_engine                91      -98.8
   u_retry_controller     u_replay_ring                 105      -98.7
   u_frame_generator      u_frame_generator             421      -97.6

ABC gives every input the same arrival, so it rebuilt the eight class
compares as one carry chain and folded the late start enable into the
sequence incrementer. Only a register boundary kept the intended structure.
r09 therefore writes the trigger stamps one cycle after the firing from a
held copy (a register read in between is served from that copy, so reads
return the same value), picks the class's credit one-hot ahead of a single
compare, takes the template hit and the A/B select from registers built
from next-state tags, and keeps every "+1" value in a register that steps
from the number itself, so that ``start`` only selects between two
registers. r10 compares each descriptor read source against the write
buffer in parallel and registers the head checkpoint's valid flag and
inverted copies of three heavily loaded selects. Repair resized 791 cells in
r10 against 1,069 in r09.

No latency changed: the bench measures the NAK turnaround at 10 cycles and
the ACK at 6 on r10's RTL, and every bench run passes.

3. Run r12
==========

The RTL of commit 0e08ae3 fixes three faults that the bench found after r10
(a free of the whole ring, STOP with a queued SEND, and a NAK cut after
STOP). Synthesis gives 106,374 cells (17,183 flip-flops) and a core of 328.2
x 162.0 um at 53%. Placed timing stays closed: core_clk +1.0 ps at SS with
no failing endpoint, ts_clk +311 ps, ring_clk +1,632 ps, core_clk +211 ps at
FF. The stage report of r12 crashed in the clock slack summary, which read a
path after the next search had freed it, so the last stage was run with the
corrected summary of commit 16902dc.

4. What is left
===============

The repair stops at 0 ps, so r10 has no setup margin for the clock tree.
The paths within 20 ps of failing are the generator's CRC partial sums
(160 endpoints), the receive control into the ring bank address (87), and
the register read data of the script engine (15).
