.. =============================================================================
.. spec.rst     cowra_llr specification and physical plan
.. =============================================================================

=========================================
cowra_llr link-level retry exerciser port
=========================================

1. Description
==============

cowra_llr is one port of a 200GbE link-level retry exerciser. It emulates a
link partner that runs frame-level retry (go-back-N) and credit-based flow
control. It receives a 512-bit MAC stream from the receive PCS on the west
edge and sends one to the transmit PCS on the east edge, one 64-byte word per
core cycle in each direction, replays included. A chip top places eight copies.

The block is built in ASAP7 as one flat level with 12 SRAM macros and about
107,000 standard cells, at 1.0 GHz, with ``TRIGGER_SLOTS`` at 8. The first
estimate was about 50,000 cells. The 512-bit datapaths make the difference:
the generator carries five 512-bit pipeline stages, two 512-bit templates
and eight frame checkpoints with its 512-bit FCS, the ring's byte-granular
packer and five-bank read window with its rotation are wide multiplexers,
and the statistics hold 25 counters of 65 flip-flops behind a 25-to-1 read
multiplexer. The count by unit after synthesis of the frozen RTL (run r20)
is given below, against the first estimate.

====================== ========= ===========
Unit                   Cells     Estimate
====================== ========= ===========
``rx_decoder``         10,463    9,000
``frame_generator``    27,611    11,000
``replay_ring``        26,441    10,000
``tx_arbiter``         5,187     3,000
``retry_controller``   11,981    4,000
``script_engine``      13,131    8,000
``stats_counters``     10,132    3,500
``ring_node``          1,289     1,000 (with reg_bridge)
``reg_bridge``         754
``tod_capture``        685       500
Top level              59
Total                  107,733   50,000
====================== ========= ===========

With the lockup latches, the clock trees and the buffers of the repairs,
the routed design of r17 held 124,920 cells.

The units of the block are listed below. Each unit is a directory of
SystemVerilog under ``rtl/``, and the ports between units are given in
``doc/units.rst``.

============================== ==================== ============ ==================================================
Unit                           Top module           Clock        Function
============================== ==================== ============ ==================================================
Receive decoder                ``rx_decoder``       core         Input register, FCS check, frame classification,
                                                                 DATA acceptance, control and PAUSE decode
Frame generator                ``frame_generator``  core         Templates A and B, PRBS31 payload, sequence
                                                                 numbers, FCS, fault injection, pause storms
Replay ring                    ``replay_ring``      core         Write packer, 8 bank wrappers, read window and
                                                                 64-byte rotation
Transmit arbiter               ``tx_arbiter``       core         Output priority, control-frame formatter, output
                                                                 register
Retry and credit controller    ``retry_controller`` core         Sequence window, ACK timeout, replay start,
                                                                 descriptor store, class credits
Script engine                  ``script_engine``    core         Script sequencer, trigger slots, configuration
                                                                 registers
Statistics                     ``stats_counters``   core         25 counters of 64 bits
Register ring node             ``ring_node``,       ring, core   Hop-count ring node and handshake bridge to the
                               ``reg_bridge``                    core registers
Time of day                    ``tod_capture``      ts, core     ToD register and 1 ns core-side time-stamp
============================== ==================== ============ ==================================================

2. Clocks and resets
====================

2.1 Clocks
----------

The block has four clocks, listed below.

============ ========== ============================================================
Clock        Period     Relation
============ ========== ============================================================
core_clk     1.0 ns     Port PLL. Datapath, SRAMs and both PCS interfaces
ts_clk       4.0 ns     Same PLL, edges aligned with core_clk, timed together (4:1)
ring_clk     10.0 ns    Register ring, asynchronous to core_clk and ts_clk
scan_clk     10.0 ns    Tester pins, scan shift only
============ ========== ============================================================

A clock mux at each functional root (``clock_mux``) selects scan_clk when
``test_mode`` is 1, so in shift mode every flip-flop is clocked by scan_clk.
``test_mode`` and ``scan_en`` are 0 in functional operation.

2.2 Crossings
-------------

The ToD register on ts_clk is sampled by core_clk directly, because the two
clocks are synchronous. A ts phase toggle gives the core side the position
within each 4 ns period.

ring_clk crosses to core_clk at two places only. The script and template
regfiles are written on ring_clk and read on core_clk, and ``reg_bridge``
carries register requests and answers through a request and acknowledge toggle
handshake. Each toggle passes a ``sync_2ff`` and the data it qualifies is held
stable from before the toggle until the acknowledge returns.

2.3 Resets
----------

The three resets are active low and asynchronous at the pins. Each is
synchronized into its own domain by ``reset_sync`` (two flip-flops, assertion
and release both synchronous), and all logic behind it uses synchronous reset,
because ASAP7 scan flip-flops have no asynchronous reset. The core
synchronizer has a third stage that drives only the statistics reset, so the
statistics enter and leave reset one cycle after the rest of the core. No
increment is lost, because every increment reaches the counters at least two
cycles after the unit that makes it leaves reset.

What a reset of each domain alone does is given below.

============ ===========================================================================
Reset        Effect
============ ===========================================================================
core_rst_n   Clears every core_clk register: generator, retry state, window, credits,
             statistics, script engine, trigger slots and configuration registers
             return to their reset values. The core half of ``reg_bridge`` is cleared,
             and the reset is carried to the ring half, which answers a request in
             flight with an error response. tx_valid is 0 from the first core_clk
             edge after the synchronizer asserts until the reset ends. Received
             words are ignored while the reset is held. After it ends, words up to
             the next rx_sop are discarded and counted in ``rx_discarded_words``.
ring_rst_n   Clears ``ring_node`` and the ring half of ``reg_bridge``, and is carried
             to the core half, which drops a request in flight. While the reset is
             held the node forwards every ring word unchanged, two ring_clk cycles
             late. Core state, the regfiles and traffic on the PCS ports are not
             affected.
ts_rst_n     Clears the ToD register and the phase toggle. Core-side time-stamps
             read zero seconds and nanoseconds plus the phase until the first ts_clk
             edge after the reset ends. Nothing else is affected.
============ ===========================================================================

The minimum length of each reset is given below. Each covers two cycles of
its own synchronizer, the crossing of the reset into the other half of
``reg_bridge`` (two flip-flops of the far clock plus one cycle), and the
deepest pipeline that it must clear (the 11-cycle NAK pipeline in the core).

============ =================== ===========================================================
Reset        Minimum low time    Derivation
============ =================== ===========================================================
core_rst_n   64 ns               2 core cycles to assert, 3 ring cycles (30 ns) to reach the
                                 ring half of reg_bridge, 11 core cycles of pipeline, margin
ring_rst_n   60 ns (6 ring)      2 ring cycles to assert, 3 core cycles to reach the core
                                 half, 1 ring cycle for the node's forward register, margin
ts_rst_n     16 ns (4 ts)        2 ts cycles to assert, 2 ts cycles to clear the register
============ =================== ===========================================================

The core reset ends at the second core_clk edge that samples core_rst_n high.
The west word at the third such edge is the first one taken, and tx_valid is 0
at every edge up to that one.

The resets may be released in any order and at any time relative to each
other. A ring request is accepted from the first ring_clk cycle after the
ring_rst_n synchronizer releases, and a core register access needs both
domains out of reset.

3. Frame formats
================

3.1 Conventions
---------------

A frame is a sequence of 64-byte words from a word with sop to a word with eop
(one word may carry both). Byte lane 0 is ``data[7:0]`` and is the first byte
on the wire. ``empty`` gives the number of unused top lanes in the eop word
and is 0 in other words. Multi-byte fields are big-endian (most significant
byte in the lower lane). A frame is 64 to 9,216 bytes long, so it takes
1 to 144 words.

The FCS is the Ethernet CRC-32 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final inversion) over bytes 0 to L-5, placed in bytes L-4 to L-1
least significant byte first. It equals Python's ``zlib.crc32`` of the bytes
before it. A frame is good when its FCS is correct, no word carries error, and
its length lies within 64 to 9,216 bytes.

Sequence numbers are 12 bits wide and are compared modulo 4,096. The distance
from a to b is (b - a) mod 4,096.

3.2 DATA frame
--------------

A DATA frame carries one retry sequence number. The first word is taken from a
64-byte header template, and the generator writes the fields below over it.

=========== ======================================================================
Bytes       Field
=========== ======================================================================
0 to 11     DA and SA, from the template
12, 13      Ethertype 0x88B5
14          Opcode 0x01 (DATA)
15          Class in bits 2 to 0, bits 7 to 3 zero
16, 17      Sequence number in bits 11 to 0, bits 15 to 12 zero
18 to 63    From the template (18 to 59 in a 64-byte frame)
64 to L-5   Payload, PRBS31
L-4 to L-1  FCS
=========== ======================================================================

The payload is PRBS31 (x^31 + x^28 + 1). The generator state is 31 bits
S[30:0], where S[i] is the bit sent i+1 bits ago, and each new bit is
S[27] xor S[30]. A payload word takes the next 512 bits of the sequence, bit k
of the word being the k-th bit produced, so lane j holds bits 8j to 8j+7 with
the earliest in bit 0. The state advances 512 bits for every word after the
first, a last word that holds only FCS bytes (L = 64k + 1 to 64k + 4)
included. It is set to the ``PRBS_SEED`` register when the script engine
starts (section 7.1), and it runs on across frames.

3.3 Link control frame
----------------------

Acknowledgements, NAKs and credit returns share one 64-byte frame, the link
control word. Its fields are given below.

=========== ======================================================================
Bytes       Field
=========== ======================================================================
0 to 5      DA 01-80-C2-00-00-0E
6 to 11     SA 02-00-00-00-00-00
12, 13      Ethertype 0x88B5
14          Opcode 0x02 (CONTROL)
15          Bit 0 NAK, bits 7 to 1 zero
16, 17      Expected sequence number in bits 11 to 0, bits 15 to 12 zero
18 to 33    Credit running totals of classes 0 to 7, 16 bits each, class 0 first
34 to 59    Zero
60 to 63    FCS
=========== ======================================================================

The expected sequence number e acknowledges every frame before e. With NAK set
it also asks for a replay from e. The credit totals count 64-byte units
modulo 65,536 since reset.

The FCS of a link control word is an affine function of its 157 variable bits,
so the formatter computes it with one XOR tree and needs no CRC pipeline.

3.4 PAUSE frame
---------------

A PAUSE frame is one 64-byte word: DA 01-80-C2-00-00-01, SA
02-00-00-00-00-00, Ethertype 0x8808 at bytes 12 and 13, opcode 0x0001 at 14
and 15, pause time in quanta at 16 and 17, zero to byte 59, and the FCS. One
quantum is one core cycle (512 bit times at the word rate).

3.5 Received frames
-------------------

The receive decoder classifies each frame at its eop word by Ethertype, opcode
and length alone, as given below.

============================ ================================================================
Frame                        Action
============================ ================================================================
Bad (FCS, error, length)     Counted. Requests a NAK (section 5.4)
DATA, good                   Sequence check (section 5.4)
CONTROL, good, 64 bytes      ACK, NAK and credit update (section 5.2)
PAUSE, good, 64 bytes        Stops new frames for the pause time (section 4.5)
Other good frame             Counted in ``rx_other_frames`` and ignored
============================ ================================================================

A CONTROL or PAUSE frame that is not exactly one word is counted as other.
The addresses and the bits given as zero in sections 3.2 to 3.4 are not
checked.

4. Transmit path
================

4.1 Transmit priority
---------------------

The transmit arbiter chooses at each frame boundary, in the order below. A
frame, once started, is sent word by word without a gap, except that a replay
cuts a new frame (section 5.5).

===== ========================== =============================================================
Order Source                     Rule
===== ========================== =============================================================
1     Replay words               From the first replayed word of a replay start
2     Link control word          When pending and either the east side is idle, or at least
                                 16 cycles have passed since the last one
3     Pause-storm frames         Queued by a trigger slot
4     New frames                 From the generator
===== ========================== =============================================================

The east side is idle when no replay, pause-storm or new-frame word is ready.
During a replay a pending link control word goes between replayed frames, in
a cycle that the replay holds for it. The held cycle is the first boundary
between replayed frames that lies at least 16 cycles after the last word, 7
cycles after the word became pending and 8 cycles after the first replayed
word of the replay start. A word therefore never goes ahead of that first
word, and the NAK turnaround stays fixed. A NAK that restarts the replay
withdraws a request not yet granted, and the held cycle then lies at least 8
cycles after the first replayed word of the restart. A held cycle is not
idle. A word goes sooner than 16 cycles after the last one only in a cycle
in which the replay has no word ready, and a held cycle that follows such a
word within 16 cycles stays empty.

4.2 Link control word
---------------------

There is one pending link control word, updated in place. It becomes pending
when the receive side accepts a DATA frame, receives a duplicate, or requests
a NAK. When sent it carries the current expected sequence number, the NAK flag
if a NAK is due, and the current credit totals of the eight classes. Sending
clears the pending state and the NAK flag. Because every word carries running
totals and a cumulative sequence number, a lost word is repaired by the next
one.

The word is also pending after core reset, and it becomes pending again when
none has been sent for ``ACK_TIMEOUT`` cycles (never when the register is 0).
When ``ACK_TIMEOUT`` is written below the count already reached, the refresh
acts at once. Without this refresh, a lost word that returned credit would
strand both ends when no frame is left to send.

4.3 Frame generator
-------------------

The generator builds frames from a SEND instruction of the script engine
(section 7). Each frame takes the template of the instruction (or, for
alternate frames, the next template), the instruction's class and length, and
the next sequence number. A frame starts only when all of the conditions below
hold.

* The window has room: fewer than 512 frames are held (section 5.1).
* The ring has room for the whole frame without writing the unit that holds
  the oldest held byte (section 6.2).
* The class has credit for the frame's units (section 5.3), or its credit
  check is disabled.
* No received PAUSE time is running.
* The selected template is loaded.

The window, ring and credit conditions are taken from registers that are
loaded one cycle ahead, against the free pointer, free sequence number and
available credit of that cycle. The credit register also counts the units of
the frames of the class that started in that cycle and the cycle before, which
the available credit does not yet hold. A frame that waits for room or credit
therefore starts at the earliest in the cycle after the one in which those
show the room or the units, and a returned total that falls is applied one
cycle late. A change of ``CREDIT_ENABLE`` applies at once. At a restore
(section 4.4) the credit register is loaded from the class and units of the
restored frame's checkpoint, against the restored available credit (returned
less the consumed totals of the checkpoint), and the window and ring
registers are set, because that frame had room when it first started.

The generator keeps two template registers, A and B. A frame uses the
register that holds its template. A template that neither holds is loaded
into the register not in use from the template memory in 8 cycles, in the
background, so frames can alternate between two templates at line rate.

The generator numbers every new frame with a 32-bit frame index, starting at 0
when the script engine starts (section 7.1). Trigger slots match on it.

4.4 Checkpoints
---------------

At each frame start the generator records a checkpoint: PRBS state, template
selection, sequence number, frame index, length state of the SEND, consumed
credit totals, the ring write pointer and the 16-byte merge register as they
will stand when the frame's first byte is written. The checkpoint travels with
the frame through the generator and packer pipeline. When a replay cuts frames
(section 5.5), the generator restores the checkpoint of the oldest frame that
is not completely in the ring, and after the replay it continues from that
frame. Frames behind it in the pipeline are discarded with it. The restored
frame always belongs to the script whose SENDs the generator holds or last
held, since a new script starts only when the generator is idle (section
7.1).

4.5 Fault injection and pause storms
------------------------------------

A trigger slot that fires on a frame applies its action to that frame's first
transmission only. The ring always keeps the frame with its correct FCS.

=========== ===================================================================
Action      Effect on the frame with the matching index
=========== ===================================================================
CORRUPT     The last FCS byte is inverted at the transmit stage
DROP        The frame is written to the ring and the window but not sent
PAUSE_STORM After the frame, the given number of PAUSE frames are sent back to
            back with the ``PAUSE_QUANTA`` register's pause time
STAMP       Only the time-stamp is taken
=========== ===================================================================

Every firing records in the slot the core-side time-stamp of the cycle
before the one in which the generator starts the frame, because the
time-stamp reaches the generator through a register. When nothing holds the
frame back, that is 7 cycles ahead of its first word at the east port.
A slot fires at most once per arming. If its frame is cut by a replay, the
action is lost with it, and the regenerated frame is sent without it.

A received PAUSE frame stops new frames from starting for its pause time,
counted in core cycles from the cycle after its eop word is decoded. A new
PAUSE replaces the time left. Replays, link control words and pause storms are
not stopped.

5. Retry and credit
===================

5.1 Window
----------

The retry controller holds every frame from its entry to its acknowledgement.
The window is the range of sequence numbers from ``oldest`` to ``next`` (not
included). A frame enters the window when its eop word is written to the ring,
and ``next`` counts it from the cycle T in which that word is at the east port.
A NAK of the frame therefore finds it below ``next`` at its descriptor read
(section 8.1) when the NAK's eop word is at the west port in cycle T - 2 or
later.
Sequence number n uses descriptor entry n mod 512, which holds its ring
offset (15 bits), length (14 bits), class (3 bits) and two flags. The window
holds at most 512 frames, counted from the oldest frame whose descriptor and
ring space have not yet been freed.

5.2 ACK and NAK
---------------

A good CONTROL frame with expected sequence number e is handled as follows.

+------------------------------------------------+------------------------------------------------+
| Condition                                      | Action                                         |
+================================================+================================================+
| e within oldest to next (both included)        | Frames before e are acknowledged: oldest = e,  |
|                                                | the ACK timer restarts                         |
+------------------------------------------------+------------------------------------------------+
| e outside that range                           | The ACK part is ignored and counted in         |
|                                                | ``rx_ack_invalid``                             |
+------------------------------------------------+------------------------------------------------+
| NAK set, oldest <= e < next as they stood when | Replay from e (section 5.5), after the ACK     |
| the descriptor read was issued (cycle 2), and  | part                                           |
| e not behind the oldest frame left by the ACK  |                                                |
| parts of earlier control frames                |                                                |
+------------------------------------------------+------------------------------------------------+
| NAK set, e equal to next at that cycle         | ACK part only                                  |
+------------------------------------------------+------------------------------------------------+
| NAK set, e outside the window                  | Ignored, counted in ``rx_nak_invalid``         |
+------------------------------------------------+------------------------------------------------+
| Credit totals                                  | Always taken as the partner's returned totals  |
+------------------------------------------------+------------------------------------------------+

A frame that entered the window after the NAK's descriptor read is still
replayed if the replay reaches it, but it cannot be the NAK's own frame, so a
descriptor row is never read before its write. A NAK whose e lies outside the
window at cycle 2, or whose word carries a PCS error, is shorter than 64 bytes
or has a bad FCS, reads no descriptor of e and takes no read cycle from a
running replay. Neither does a NAK whose e lies behind the expected sequence
number of a good control frame one to three cycles ahead of it, when that
number lies inside the window, because the ACK of that frame moves oldest past
e before the window check.

Acknowledged frames are freed in the background. The controller reads the
descriptor of each freed frame in a cycle when neither a NAK read nor a
replay prefetch nor a buffered write uses the bank, and moves the ring's free
pointer to the end of that frame.

5.3 Credits
-----------

Each of the eight classes keeps two 16-bit running totals: returned, taken
from the last good CONTROL frame, and consumed, counted by the port. Both are 0
after reset, so a class whose credit check is enabled sends nothing until the
partner's first control word. The partner's totals start at its buffer size. A frame of
length L uses ceil(L / 64) units. A new frame is charged once, when it starts,
whether it is then sent or dropped, and never on a replay. The consumed totals
are part of the checkpoint, so a cut frame is charged once. Available credit is
(returned - consumed) mod 65,536 read as a signed number. A frame of a class
whose bit in ``CREDIT_ENABLE`` is 1 starts only when its units do not exceed
the available credit.

The receive side adds ceil(L / 64) to the class's returned total for each
accepted DATA frame, and these totals go in every link control word it sends.

5.4 Receive sequence
--------------------

The receive side keeps the expected sequence number x, starting at 0. A good
DATA frame with sequence number s is handled by the distance d = (s - x) mod
4,096.

================ ===========================================================================
Distance         Action
================ ===========================================================================
d = 0            Accepted: x = s + 1, credit added, link control word pending, NAK flag
                 cleared
1 to 2,047       Gap: discarded. A NAK is requested unless one was already sent for x
2,048 to 4,095   Duplicate: discarded, no credit. The link control word becomes pending
                 with the current x and credit totals
================ ===========================================================================

A bad frame also requests a NAK unless one was already sent for x. A NAK
request makes the link control word pending with the NAK flag set. The flag
stays set until a word carrying it is sent, and no further NAK is requested
until x advances.

5.5 Replay
----------

A valid NAK for n, or an ACK timeout, starts a go-back-N replay. The replay
sends frames n through the last frame in the window, one word per cycle, each
frame from its descriptor's offset and length, with sop, eop and empty as
originally sent and a correct FCS. An ACK timeout replays from oldest. A NAK
that arrives during a replay restarts the replay from its own n, with the same
fixed latency.

At the replay commit (cycle 5 of section 8.1), new frames stop writing the
ring, the descriptors and the window. A frame whose eop word has not been
written by the commit is cut: it does not enter the window, its words already
produced go on east until the cycle before the first replayed word, and the
last of them carries tx_eop and tx_error (unless its eop word has already left
with its own eop). A cut frame may still start in the cycle before the first
replayed word, and then leaves as that one word, so the east port stays busy
up to the replay. The generator then restores the checkpoint of section 4.4.
New frames resume in the cycle after the last replayed word, or at cycle 13
if that is later, because the restored frame starts in the generator two
cycles after the commit at the earliest.

The ACK timer counts core cycles while the window holds a frame and no replay
runs. It restarts on every acknowledgement that moves oldest and at the end of
every replay. When it reaches ``ACK_TIMEOUT`` a replay from oldest starts.
When ``ACK_TIMEOUT`` is written below the count already reached, the timeout
acts at once.

6. Replay ring
==============

6.1 Packing
-----------

The ring is a byte FIFO of 32 KB held in eight 256x128 banks. Unit u (16 bytes)
of the ring lies in bank u mod 8, row u div 8, and byte b of the ring in unit
b div 16. Each frame is written from the write pointer, byte after byte, with
no gap between frames, and the pointer wraps at 32,768.

Writes are written through. Every unit that a word touches is written in the
next cycle, including a partial tail unit, whose bytes are also kept in a
16-byte merge register and merged into the next write. A 64-byte word touches
at most five units, which lie in five different banks, and any bank can take
any of the five. The packer therefore registers the word's image with its
bank enables, rows and unit selects, and each bank's write data is selected
from that register in the next cycle. Replay reads pass a register of their
own in the same cycle (section 8.1), so reads and writes reach every bank in
the order in which they were issued. A bank is never read and written in the
same cycle.

6.2 Free space
--------------

The free pointer marks the first byte of the oldest frame not yet freed. Free
space is counted in whole units, because the banks have no byte mask: the unit
that holds the byte at the free pointer is never written. A frame starts only
if all its bytes fit between the write pointer and that unit.

6.3 Read window
---------------

A replayed word is bytes o to o+63 of the ring for a frame word at offset o.
These lie in at most five units of five different banks. The bank enables and
rows are registered in front of the banks, the banks are read in one cycle, the
outputs registered, and the 80 bytes rotated to the 64 needed in two stages.

7. Script engine
================

7.1 Instructions
----------------

The script memory holds 128 instructions of 64 bits. The engine runs from
address 0 when ``CONTROL.START`` is written and stops at HALT or on
``CONTROL.STOP``. The script address wraps from 127 to 0 when no HALT ends the
script. The instruction set is given below, with the opcode in bits [63:60].
Fields not named are zero.

======== ======= ==================================================================================
Opcode   Name    Fields and action
======== ======= ==================================================================================
0x0      HALT    Stops the engine
0x1      SEND    [59:44] count (1 to 65,535 frames), [43:30] length, [29:26] template, [25:23]
                 class, [22] alternate (frames 1, 3, 5 and so on of the SEND, counted from
                 0, use template + 1 modulo 16), [21:8] length step. After each frame the
                 length grows by the step. A length over 9,216, the instruction's own first
                 length included, has 9,153 taken off until it is at most 9,216. Lengths
                 below 64 are sent as 64. The engine moves on when the generator has taken
                 the instruction
0x2      WAIT    [31:0] cycles. Waits for the generator to finish, then for the cycles
0x3      ARM     [59:55] slot, [54:53] action (0 CORRUPT, 1 DROP, 2 PAUSE_STORM, 3 STAMP),
                 [52:37] pause-storm frames, [31:0] frame index. Arms the slot
0x4      LOOP    [59:53] target, [31:0] count. Jumps to target count times, then falls
                 through. One loop counter, loaded at a LOOP reached with no loop under way
                 and free again after the fall-through and at every START. Nested LOOPs are
                 not supported
0x5      JUMP    [59:53] target
0x6      WAITTRG [59:55] slot. Waits until the slot's fired flag is set. Passes at once
                 when the flag is already set or the slot is beyond ``TRIGGER_SLOTS`` - 1
======== ======= ==================================================================================

An unknown opcode stops the engine with ``STATUS.FAULT`` set.

The generator holds at most two SEND instructions, the one being sent and the
next, and sends them in the order taken. The engine moves past a SEND when the
generator takes it, so after HALT the generator may still be sending the
script's last SENDs. STOP discards both SENDs and a frame of them that has not
started. The frames already started, the one under way included, go on. A
replay that cuts frames of the stopped script restores the checkpoint of the
oldest of them (section 4.4). After the replay the generator sends again, in
order, every cut frame that started before the STOP, and no frame that had
not started by then. The same holds when the NAK comes first and the STOP
lands during its replay, so every frame that the replay cut is sent again
after it.

A START of the idle engine takes effect at once: STATUS reads running at
script address 0. The engine then waits, as WAIT does, until the generator
holds no SEND and every frame that it has started has left it and is
completely in the ring, whether the last script ended at HALT or on STOP. Only
then does it set the PRBS state to ``PRBS_SEED`` as the register stands at
that moment and the frame index to 0, and run the first instruction. The
frames of the last script, including one that a replay cuts during the wait
and the generator sends again, therefore keep their own PRBS state, frame
index, template, class and length. The new script's frames follow them in
their own order, and its ARMs never match a frame of the last script. A STOP
during the wait ends the engine before it runs an instruction.

7.2 Trigger slots
-----------------

The block has ``TRIGGER_SLOTS`` slots (8 as built, 8 to 32 accepted, 16 in the
first plan). Each holds an armed flag, the action, the pause-storm count, a
32-bit frame index, a fired flag, and the 80-bit time-stamp of its last
firing. ARM clears the slot's fired flag, and a ``SLOT_CONTROL`` write clears
it unless bit 3 is written 1. An armed slot fires when the generator starts a
new frame whose index equals its own, then disarms. Several slots may fire on
one frame, and their actions add up. The pause-storm counts of such slots are
summed and the sum is held at 65,535 frames. A slot index beyond
``TRIGGER_SLOTS`` - 1 is ignored.

8. Turnaround pipelines
=======================

8.1 NAK to first replayed word
------------------------------

Cycle 0 is the cycle in which the NAK frame's eop word is at the west port, and
cycle k is the cycle in which the word has passed k registers. The first
replayed word is at the east port in cycle 11 for every replay, against the
limit of 12. The stages are listed below.

====== ====================================================================================
Cycle  Stage
====== ====================================================================================
1      Input register. e judged against each window that cycle 2 can hold and
       against the ACKs of the control frames at cycles 2 to 4
2      FCS stage 1, with the whole-word FCS check of a 64-byte frame. Opcode, NAK flag
       and expected sequence decoded, descriptor read issued (reads win over
       buffered writes), oldest and next recorded with it
3, 4   FCS stages 2 and 3
5      FCS and window check, replay commit, ring unit addresses from the offset
6      Bank input registers of the read window and the packer. Read enables and rows at
       the bank pins, write data selected from the registered image along the ring row
7      Ring bank read
8      Bank output register in the channel beside each bank pair
9, 10  Window select and 64-byte rotation
11     Transmit mux and output register, first replayed word at the east port
====== ====================================================================================

The late commit select of cycle 5 ends at the bank input register.

The transmit arbiter keeps its own registers of the replay state, one for a
running replay and one for a replay running or words in the read window. They
are written at the end of cycle 5 from the next-state values of the retry
controller and the read window, together with the controller's own register,
so the choice of cycle 11 starts from flip-flops in the east band.

Descriptors of the following frames are prefetched from the even and odd banks,
so back-to-back 64-byte frames replay at one word per cycle. The running replay
reads one descriptor per cycle and a second one from the other bank when that
bank is free, and holds up to eight descriptors ahead of its words. Each
descriptor bank has a four-entry write buffer with read bypass, so a write waits
for a free cycle and is never lost.

The NAK flag is taken at cycle 2, ahead of the full FCS check. The FCS of a
64-byte frame (one word with no empty lanes) is also checked at cycle 2, from
the slice parities of FCS stage 1, and the full check still decides the frame
at cycle 5. The two checks must agree on every 64-byte frame. The window test
of cycle 2 is made at cycle 1 for oldest as it stands or as the ACK of that
cycle sets it, and for next as it stands or one frame on, and the moves
registered at cycle 1 pick the result. At cycle 1 e is also compared with the
expected sequence numbers of the good 64-byte control frames at cycles 2 to 4,
which apply their ACKs before the window check of cycle 4. A 64-byte control
frame with the flag set, no PCS error, a good FCS by the check of cycle 2 and e
inside the window, and whose e none of those ACKs passes, takes a replay
context of its own for its descriptor read, and four contexts
hold the running replay and a NAK at each of cycles 3 to 5. NAKs on
consecutive cycles therefore each reach cycle 11 with their own first word. A
NAK that will commit needs a prefetch read in each of cycles 3 to 5 to replay
without an idle cycle. Each bank takes one read per cycle, in the order of the
table below.

==== ============================== ===========================================================
Rank Read                           Rule
==== ============================== ===========================================================
1    Descriptor of e                Cycle 2 of a 64-byte control frame with the NAK flag set,
                                    no PCS error, a good FCS by the check of cycle 2 and e
                                    inside the window and passed by no ACK in flight, or of
                                    an ACK timeout
2    Running replay, first read     Unless six or more of its descriptors are held or in
                                    flight, or it restarted in the last cycle while the NAK at
                                    cycle 5 is set to commit
3    NAK prefetch, cycles 3 to 5    Cycle 3 first, then 4 and 5
4    Running replay, first read     When it yields under rank 2
5    Running replay, second read    With its first read granted under rank 2
6    Descriptor of e, no NAK flag   For the free pointer
7    Background free                No buffered write waiting on the bank
==== ============================== ===========================================================

Below six descriptors, a read of rank 1 therefore takes the running replay's
bank for at most one cycle. The replay reads its descriptors in order, so a run
of rank 1 reads on one bank, one per cycle, holds its prefetch until the run
ends. A control frame without the flag, with e outside the window, with a PCS
error, with a bad FCS or with e passed by an ACK in flight makes no rank 1
read, so runs of such frames of any length never leave an idle cycle inside a
replay.

8.2 Received frame end to link control word
-------------------------------------------

With the east side idle, the link control word that acknowledges a frame is at
the east port in cycle 6 after its eop word, against the limit of 9. Cycles 1 to
4 are those of section 8.1, the formatter takes cycle 5 and the output register
cycle 6.

9. Statistics
=============

The 25 counters are 64 bits wide and count from core reset. Each is built as
two 32-bit halves with a pipelined carry. Reading the low half takes a
snapshot of the whole counter, including a carry still pending, and reading
the high half returns the snapshot's high half. The counters are listed below.

===== ========================== ===============================================================
Index Counter                    Counts
===== ========================== ===============================================================
0     rx_frames                  Frames received (eop words)
1     rx_bytes                   Bytes of received frames
2     rx_bad_frames              Frames with a bad FCS, error or length
3     rx_data_accepted           DATA frames accepted in order
4     rx_data_duplicate          Duplicate DATA frames
5     rx_data_gap                DATA frames discarded for a gap
6     rx_control_frames          Good CONTROL frames
7     rx_pause_frames            Good PAUSE frames
8     rx_other_frames            Other good frames
9     rx_discarded_words         Words discarded after a core reset, up to the next sop
10    rx_ack_invalid             CONTROL frames whose ACK part was ignored
11    rx_nak_invalid             NAKs outside the window
12    tx_frames                  Frames sent (eop words with tx_valid)
13    tx_bytes                   Bytes sent
14    tx_new_frames              DATA frames from the generator whose eop word is written to
                                 the ring, sent or dropped. A frame that the generator sends
                                 again after a cut is counted again
15    tx_replayed_frames         DATA frames replayed whole. A dropped frame sent later by a
                                 replay is counted here, after tx_new_frames and
                                 tx_dropped_frames counted it when it was dropped
16    tx_replay_starts           Replays started (NAK or timeout)
17    tx_timeouts                ACK timeouts
18    tx_control_frames          Link control words sent
19    tx_pause_frames            PAUSE frames sent
20    tx_cut_frames              DATA frames cut by a replay after their first word left, ended
                                 with tx_error or whole. A frame cut before any of its words
                                 left is counted in no counter until the generator sends it
                                 again, and so is a dropped frame that a replay cuts
21    tx_dropped_frames          Frames dropped by injection
22    tx_corrupted_frames        Frames sent with a corrupted FCS
23    credit_stall_cycles        Cycles in which a frame waited for credit
24    rx_words                   Words with rx_valid taken by the decoder (not discarded)
===== ========================== ===============================================================

Every DATA frame that leaves east is counted once, in ``tx_new_frames``,
``tx_replayed_frames`` or ``tx_cut_frames``, so at rest their sum less
``tx_dropped_frames`` equals the DATA frames sent.

A clear (``CONTROL.CLEAR_STATS``) in the cycle of an increment wins, and the
increment is lost.

10. Register ring
=================

10.1 Packets
------------

The ring carries 16-bit words, each qualified by valid. A packet is four words
in consecutive cycles, given below.

===== ==================================================================================
Word  Field
===== ==================================================================================
0     [15:12] hop count, [11:8] type, [7:0] tag
1     Address
2     Data, bits 31 to 16
3     Data, bits 15 to 0
===== ==================================================================================

The types are 1 read request, 2 write request, 3 read response, 4 write
response and 5 error response. A request whose hop count is 0 on arrival is for
this node. Any other request is passed on with the hop count less one, and
responses are passed on unchanged. A node adds two ring_clk cycles to every
word it passes.

10.2 Node behaviour
-------------------

A request for this node is taken off the ring and executed through
``reg_bridge``. Its response (same tag and address, hop count 0, the read data
or the written data) is put on the ring at the next packet boundary, and a
packet arriving meanwhile waits in a four-word buffer. A response is inserted
only when that buffer is empty. A request for this node that arrives while one
is outstanding is turned in place into an error response with data 1 (busy).
An error response carries the code in its data: 1 busy, 2 refused, 3 reset.

10.3 Memory writes
------------------

The script and template memories are written on ring_clk. A write to either
is first granted by the core through ``reg_bridge``. The core grants it only
when the script engine and the template loader are idle, and then holds off
script start and template loads until the ring side reports the write done
through a second transaction on the bridge. A write that is not granted is
answered with error code 2. A memory write is 32 bits into one half of a
64-bit entry, by the regfile's write mask. Reads of the memories by the core
are never blocked. A ring read of a memory is served in a cycle when the engine
and loader leave the read port free.

A granted write to a template that register A or B holds (section 4.3) drops
that register, and the next frame that uses the template waits for a load of
the template as written. A register that a started SEND uses is kept instead
until the next script starts (section 7.1). A SEND counts as started while the
generator holds its next frame ready to start or one of its frames is not yet
completely in the ring. Its frames, cut frames sent again included, therefore
keep the template they started with. A later SEND of the same script that uses
the same template can also still carry the old one.

11. Time of day
===============

``tod_time`` holds seconds in bits 79 to 32 and nanoseconds in bits 31 to 0,
on ts_clk. The ToD register samples it at every ts_clk edge and a phase
toggle flips at every ts_clk edge. The core side counts core cycles since the
last toggle change (0 to 3) and adds that count to the nanoseconds, carrying
into the seconds at 1,000,000,000. This is the core-side time-stamp, with 1 ns
resolution.

12. Memories
============

The 12 macros are listed below. Each sits behind a wrapper that instantiates
it by name.

======================== ==================== =========== ======================= =================================
Instance                 Macro                Size (um)   Ports                   Use
======================== ==================== =========== ======================= =================================
u_ring_bank0 to 7        fakeram_256x128      16.72 x 84  1RW, core_clk           Ring, 2,048 units of 16 bytes
u_desc_even, u_desc_odd  fakeram7_256x34      8.93 x 42   1RW, core_clk           Descriptors of even and odd seq
u_script_mem             fakeregfile_128x64   8.36 x 33.6 W ring_clk, R core_clk  Script, 128 instructions
u_template_mem           fakeregfile_128x64   8.36 x 33.6 W ring_clk, R core_clk  16 templates of 8 entries
======================== ==================== =========== ======================= =================================

The macro Liberty views are typical-only, so every figure that rests on them
is an estimate, and the timer derates them by 10%. The fakeregfile model that
the kit ships has the wrong ports, so the project supplies its own.

13. Physical plan
=================

13.1 Floorplan
--------------

The outline is a rectangle of about 2:1 with its long axis west to east,
sized at 53% utilization (standard cells after scan plus macros, over the core
area). The macros take 12,548 um2. The netlist before the bank input register
had 15,629 um2 of standard cells after scan, which gave the core below. The
RTL is frozen, and the outline is fixed at these figures.

============================ ============================
Item                         Size
============================ ============================
Core                         328.212 x 162.000 um
Margin on every side         2.16 um
Die                          332.532 x 166.320 um
Die area                     55,306.7 um2
Utilization at floorplan     53.7% (netlist of r14)
============================ ============================

The regions follow the data flow from west to east, as given below.

============================ ==================================================================
Region                       Content
============================ ==================================================================
West band, x 0 to 60 um      rx_decoder: input registers at the pins, FCS check, control decode
South row, x 60 to 290 um    Ring banks flush with the south core edge in four mirrored pairs,
                             pins facing a shared 24 um channel that holds the bank output
                             registers
Band above the ring          Read window and rotation, write packer, frame generator, retry
                             controller
North edge, centre           Descriptor banks and regfiles flush with the north edge, ring_node
                             and reg_bridge beside the ring pins, tod_capture beside the ToD pins
East band, x 290 to 328 um   tx_arbiter: output mux and registers at the pins
============================ ==================================================================

Pins are on M4 and M6 at the west and east edges, in the same lane order on
both, so that copies abut PCS blocks with straight wires. North and south pins
are on M5 and M7. The scan pins sit on the south edge outside the ring row.
Signals are routed on M1 to M7.

Over the ring banks M6 is the only horizontal layer, since the bank
obstructions reach M4. Global placement therefore holds the ring channels to
30% and the field east of bank 7 to 45% of cell density, so that the read
window and its select logic lie above the row and the bank data rises
through the channels before it turns east.

13.2 Clock trees
----------------

The core tree has about 17,600 flip-flops, 9,400 of them behind some 1,100
clock gate clones, and 12 SRAM clock pins. It is built for at most 350 ps of
insertion and 80 ps of skew at every corner, with the port registers at the
west and east edges within 50 ps of the mean arrival. The tree built by the
tool from the root mux alone had eight buffer levels, reached 492 ps at SS
with 181 ps of skew after routing, and put the east port registers 103 ps
behind the mean, so its upper part is designed and placed by script. Every
cell of the tree is SLVT, flip-flops stay LVT, and the SLVT share of cells
(at most 35%) is counted with the tree in it.

The core tree has the levels given below.

============ ======================= ======================================================
Level        Cell                    Placement
============ ======================= ======================================================
Root mux     AO22x2 (clock_mux)      Two rows inside the core below the core_clk pin
Root driver  BUFx24                  Beside the root mux
Trunk (84)   BUFx24                  Three levels of an H-tree over the core area, one
                                     driver for each branch
Taps (204)   BUFx2 to BUFx24         Centre of a cluster of at most 20 leaf drivers within
                                     30 um in one tile, sized to balance
Leaf drivers ICGx3 or BUFx4          Centre of a cluster of at most 16 flip-flops within 20 um
============ ======================= ======================================================

The trunk is an H-tree over the core area of 328.2 x 162.0 um. The top node
sits at the centre of the core and each node's children at the centres of
the four quarters of its box, so that every branch of one level has the same
length whatever the spread of the sinks: 122.6 um from the top node, 61.3 um
from the second level, and 30.6 um from the third to the centres of 64 tiles
of 41.0 x 20.3 um, where the taps are. A node that falls on a macro or its
halo moves along x or y to the nearest point that no macro covers, which in
the ring row is a channel. Six of the 21 nodes move, by 5 to 14 um, and the
top node moves 5 um north of bank 3 into the band above the ring row. A node
is a group of BUFx24, one for each branch, so that every trunk wire joins
two points. The trunk that it replaced cut the leaf drivers into quarters of
equal count, so that its branches differed in length (the east first-level
branch was 135 um against 59 um for its neighbour), and the balance that its
node placement computed from estimated wire delays did not survive routing
(``runs/r24_branch_trunk_route.rst``).

The leaf drivers of a tile are cut into clusters of at most 20 within 30 um
(width plus height), each with a tap of its own at its centre, so that a
dense tile does not make its taps late. With one tap for each tile, one tap
drove 81 leaf drivers and set the latest flip-flop. Once the trunk is
placed, each tap is sized up or down in steps between BUFx2 and BUFx24 until
its mean flip-flop arrival at SS is within 5 ps of the mean over all taps,
for at most ten rounds. The trunk and the root driver are fixed in place
before any later placement step.

The trunk's branch wires have twice the width and spacing on M6 and M7, and
every clock net above the leaf level is routed on M6 and M7 only. With M5
allowed, the router ran most vertical trunk wire on single-width M5 at three
times the estimated resistance, and on twice-wide M5 trunk wires it left
Rect Only violations at the vias that it did not clear. The tap nets keep
the default rule. The router gives the clock no priority over signal nets:
in the band above the ring row, M6 has no free track between x = 155 and 290
um (``runs/r23_trunk_branches.rst``). Without the wide rule the H-tree's
south-east first-level branch was routed over 271 um for 139 um there, and
with it the global router dropped the rule from 12 trunk nets and took 1 h
28 min against 6 to 8 minutes without it (``runs/r25_htree_trials.rst``).

Yosys gives one clock gate to each enable, and some gates drive over 2,000
flip-flops. Each gate is cloned once for every cluster of at most 16 of its
sinks within 20 um (width plus height) and placed at the cluster's centre.
The SRAM and regfile clock pins (or the wrapper's gate ahead of an SRAM) are
taken off before the tree is built and connected afterwards to the tree net
that comes nearest to reaching them 40 ps ahead of the registers, to reduce
hold buffers at their 50 ps input hold, with 50 ps taken for a bank's clock
gate and its wire. Every gated SRAM then hangs on a branch wire below the
first trunk level. On global-route parasitics the ring bank clock pins
arrived 29 to 42 ps ahead of the register mean at SS
(``runs/r23_trunk_branches.rst``, trial ``feeds``). The taps are balanced
again after the SRAM clocks are hung, since those wires load the branch
drivers. The ts and ring trees are built by the tool from their root muxes. At the start of the setup stage each gets a chain of root
buffers, as many as bring the larger of its SS and FF mismatches against the
core tree's mean arrival down, so that the 4:1 crossing and the shift mode,
in which all three trees hang from scan_clk, need few hold buffers.

13.3 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps, with
the block's supply pins on M9. Static IR drop is judged with feed points on the
M9 straps at a 50 um bump pitch for each rail, each bump modelled by points
across its pad footprint, and each rail must stay within 3%. The SRAMs are
counted at the specification's power (3 mW per 256x128, 1.5 mW per 256x34 or
128x64) on top of their Liberty clock energy, about 63 mW or 1.6 W/mm2 over
the macros, so the M8 and M9 straps are sized for that and bank clocks are
gated when a bank is idle. At the chip top the limit is shared between the
levels, because their drops add.

13.4 Scan
---------

Every flip-flop is a scan flip-flop (SDFHx1, swapped after floorplan) on one of
16 chains balanced within 10%, 1,124 flip-flops each, stitched by location
after global placement. SDFHx1 has only QN, so chains invert. A DLLx1
lockup latch is placed wherever a chain passes between the core, ts and ring
trees, and no chain ends on a synchronizer's first stage. Clock-gate test
enables are connected to scan_en.

13.5 Timing budgets
-------------------

At SS with 30 ps of setup uncertainty and 5% derates, a core_clk stage holds
about 20 gate levels. The FCS trees (about 10 XOR levels over 512 bits) take
two stages or more, the 80-to-64-byte rotation two, SRAM read paths one
(218 ps clock to output, derated by 10%), and the bank write data select with
its wire along the ring row one. Hold is expected at the rx inputs
(40 ps minimum input delay), the tx outputs (30 ps at the neighbour), every
SRAM input (50 ps), the ts and core crossing, and scan shift across three
trees at FF. Hold buffers must stay within 10% of standard-cell area, so hold
repair runs in separate passes by cause, one session a pass in this order:
I/O, macro pins, the core and ts crossing, scan shift (in the shift SDC, chain
links into scan inputs included), and skew within one tree. Each pass names
its buffers hold_CAUSE_N, and the hold-buffer table is read from those names
in the routed design. After the global route and its setup repair the same
passes run again, on the global route's parasitics, and name their buffers
hold_CAUSE_route_N. The scan pass times shift mode alone, so setup is
repaired once more after the last pass, with every hold buffer kept. The
detailed route then routes every net, new ones included, and the final
stage takes its database.

The repairs on the routed database (``make eco``) are not part of the flow.
They repair slew, load, setup and hold by cause on the extracted parasitics
of the detailed route, with new cells named repair_route_N and
hold_CAUSE_route_N, and route the changed nets again in up to four tries
(``flow/eco_route.tcl``). ``make final FINAL_INPUT=5_4_eco_route`` then takes
their database. Each try starts from the database of the last hold pass,
removes the wires of the nets it chooses, routes the whole design globally
again so that every net gets a guide that counts the others, and routes the
chosen nets in detail. A try is made only when the one before it stopped on
a pin without an access point (DRT-1231). Any other failure, or a stop in
the last try, ends the flow with an error. The nets of each try are given
below, with the try number as in its log ``logs/5_4_eco_route_N.log``.

===== ==========================================================================
Try   Nets routed again
===== ==========================================================================
0     Every net that the repairs after routing changed, and the scan enable
      nets of the cells near each new cell
1, 2  As try 0, and every signal net of the cells named in the DRT-1231 stops
      of the earlier tries
3     Every signal net
===== ==========================================================================

A cell is near a new cell (hold_CAUSE_route_N or repair_route_N) when it lies
in the same row or the row above or below, with its lower left corner in one
of the 2 um bins along x that the new cell spans or in the bin on either side
of them. The scan enable nets are included because the stops seen so far
were all on scan enable pins, on nets that no repair changed. When the
chosen nets are more than 10% of the signal nets (``ECO_FULL_ROUTE_PCT``),
every signal net is routed in that try. The tries run with jemalloc set to
return freed pages at once (``ECO_ROUTE_MALLOC_CONF``), because a try holds
about as much memory as the first detailed route.

