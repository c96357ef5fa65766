.. =============================================================================
.. interface.rst     cowra_llr ports, registers and access rules
.. =============================================================================

=============================
cowra_llr ports and registers
=============================

1. Ports
========

The ports of ``cowra_llr`` are listed below by edge. Budgets are given against
the named clock in functional mode. In shift mode every port is budgeted at
4.0 ns in and out against scan_clk.

====================== ===== ===== ========== ====== =======================================
Port                   Dir   Width Clock      Edge   Budget or use
====================== ===== ===== ========== ====== =======================================
rx_data                in    512   core_clk   West   Input delay 0.40 ns max, 0.04 ns min
rx_valid               in    1     core_clk   West   Word qualifier
rx_sop, rx_eop         in    1     core_clk   West   Frame start and end word
rx_empty               in    6     core_clk   West   Unused top lanes of the eop word
rx_error               in    1     core_clk   West   PCS error on this word
tx_data                out   512   core_clk   East   Output delay 0.40 ns, hold -0.03 ns
tx_valid               out   1     core_clk   East   Word qualifier
tx_sop, tx_eop         out   1     core_clk   East   Frame start and end word
tx_empty               out   6     core_clk   East   Unused top lanes of the eop word
tx_error               out   1     core_clk   East   Set on the last word of a cut frame
tod_time               in    80    ts_clk     North  Input delay 1.8 ns
ring_in_data           in    16    ring_clk   North  Input delay 5.0 ns
ring_in_valid          in    1     ring_clk   North  Word qualifier
ring_out_data          out   16    ring_clk   North  Output delay 5.0 ns
ring_out_valid         out   1     ring_clk   North  Word qualifier
core_clk               in    1                North  1.0 ns
ts_clk                 in    1                North  4.0 ns, edges aligned with core_clk
ring_clk               in    1                North  10.0 ns, asynchronous
core_rst_n             in    1                North  Asynchronous, active low
ts_rst_n               in    1                North  Asynchronous, active low
ring_rst_n             in    1                North  Asynchronous, active low
scan_clk               in    1                South  10.0 ns, shift only
scan_en                in    1                South  Scan shift enable, 0 in operation
test_mode              in    1                South  Selects scan_clk at the clock roots
scan_in                in    16    scan_clk   South  Chain inputs
scan_out               out   16    scan_clk   South  Chain outputs, 0 until scan is stitched
====================== ===== ===== ========== ====== =======================================

Neither PCS interface has backpressure. A word with ``rx_valid`` low is
ignored. ``tx_valid`` is low in every cycle that carries no word, and
``tx_data`` is then undefined.

2. Registers
============

2.1 Access
----------

Registers are 32 bits wide at 16-bit word addresses and are reached through
the register ring (section 10 of the specification). A read of an unmapped
address returns 0, and a write to one is acknowledged and ignored. Read-only
registers ignore writes. Bits outside a register's fields read 0 and ignore
writes, and CONTROL reads 0.

2.2 Map
-------

The register map is given below. Reset values are those after core_rst_n.

=============== ==================== ====== ============ ===========================================
Address         Name                 Access Reset        Fields
=============== ==================== ====== ============ ===========================================
0x0000          ID                   RO     0x434C4C52   Block identifier
0x0001          CONTROL              WO     0            [0] START, [1] STOP, [2] CLEAR_STATS,
                                                         each acts when written as 1
0x0002          STATUS               RO     0            [0] running, [1] fault (set until the next
                                                         START), [2] replay active, [3] paused,
                                                         [4] memory write held, [14:8] script
                                                         address (of the HALT after a HALT, of the
                                                         bad instruction after an unknown opcode)
0x0003          ACK_TIMEOUT          RW     4096         [19:0] cycles, 0 turns the timer off
0x0004          CREDIT_ENABLE        RW     0            [7:0] credit check per class
0x0005          PAUSE_QUANTA         RW     0x0100       [15:0] pause time of pause-storm frames
0x0006          PRBS_SEED            RW     0x7FFFFFFF   [30:0] payload generator start state
0x0007          WINDOW               RO     0            [11:0] oldest, [27:16] next
0x0008          RX_EXPECTED          RO     0            [11:0] expected sequence number
0x0010 + c      TX_CREDIT c          RO     0            [15:0] returned, [31:16] consumed
0x0018 + c      RX_CREDIT c          RO     0            [15:0] running total sent for class c
0x0100 + 2k     STAT_LOW k           RO     0            Low half of counter k, takes the snapshot
0x0101 + 2k     STAT_HIGH k          RO     0            High half of the snapshot
0x0200 + 8s     SLOT_INDEX s         RW     0            [31:0] frame index
0x0201 + 8s     SLOT_CONTROL s       RW     0            [0] armed, [2:1] action, [3] fired (a
                                                         write of 0 clears it, a write of 1 leaves
                                                         it), [31:16] storm frames
0x0202 + 8s     SLOT_STAMP_NS s      RO     0            Nanoseconds of the last firing
0x0203 + 8s     SLOT_STAMP_SEC s     RO     0            Seconds, bits 31 to 0
0x0204 + 8s     SLOT_STAMP_SEC_HIGH  RO     0            [15:0] seconds, bits 47 to 32
0x1000 + 2i + h SCRIPT i             RW     undefined    Instruction i, h = 0 bits 31:0, 1 bits 63:32
0x2000 + 2i + h TEMPLATE i           RW     undefined    Template i div 8, bytes 8 (i mod 8) to +7;
                                                         byte 0 of the entry in bits 7:0 of h = 0
=============== ==================== ====== ============ ===========================================

The statistics counters k = 0 to 24 are listed in section 9 of the
specification. The trigger slots are s = 0 to ``TRIGGER_SLOTS`` - 1.

3. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below. Where the table says that the order is free, either outcome is
correct and a test must accept both.

+-------------------------------------------------------+---------------------------------------------+
| Case                                                  | Outcome                                     |
+=======================================================+=============================================+
| Ring write to script or template memory while the     | Refused with error code 2. The memory is    |
| engine runs or a template load is under way           | unchanged                                   |
+-------------------------------------------------------+---------------------------------------------+
| Core read of a memory row during a granted ring write | Cannot happen: the grant holds off start    |
|                                                       | and template loads until the write is done  |
+-------------------------------------------------------+---------------------------------------------+
| CONTROL.START while a memory write is held            | Refused with error code 2                   |
+-------------------------------------------------------+---------------------------------------------+
| CONTROL.START while the engine runs                   | Acknowledged and ignored                    |
+-------------------------------------------------------+---------------------------------------------+
| Ring write to a template in register A or B while the | Granted. Frames carry the template as       |
| generator still sends after HALT or STOP              | written. A started SEND that uses the       |
|                                                       | register keeps the old template, and later  |
|                                                       | SENDs of its script can keep it too, until  |
|                                                       | the next script starts (section 10.3 of the |
|                                                       | specification)                              |
+-------------------------------------------------------+---------------------------------------------+
| Ring read of script or template memory                | Served after the engine's and loader's      |
|                                                       | reads of that cycle                         |
+-------------------------------------------------------+---------------------------------------------+
| CLEAR_STATS in the cycle of a counter increment       | The clear wins and the increment is lost    |
+-------------------------------------------------------+---------------------------------------------+
| STAT_LOW read in the cycle of an increment            | The snapshot holds the value before it      |
+-------------------------------------------------------+---------------------------------------------+
| Write to SLOT_CONTROL in the cycle its frame starts   | The write wins and the slot does not fire   |
+-------------------------------------------------------+---------------------------------------------+
| CONTROL.STOP during a SEND                            | The frame under way completes, the rest of  |
|                                                       | the SEND is abandoned                       |
+-------------------------------------------------------+---------------------------------------------+
| NAK that cuts frames after CONTROL.STOP               | Every cut frame that started before the     |
|                                                       | STOP is sent again after the replay. The    |
|                                                       | rest of the SEND stays abandoned            |
+-------------------------------------------------------+---------------------------------------------+
| CONTROL.STOP during the replay of a NAK that cut      | The cut frames are sent again after the     |
| frames                                                | replay. Frames of the SEND not started      |
|                                                       | before the STOP are abandoned               |
+-------------------------------------------------------+---------------------------------------------+
| CONTROL.START while the generator still holds a SEND  | Taken: STATUS reads running at script       |
| or a frame of the last script, after HALT or STOP     | address 0, and the script runs from         |
|                                                       | PRBS_SEED and frame index 0 once the        |
|                                                       | generator is idle (section 7.1 of the       |
|                                                       | specification)                              |
+-------------------------------------------------------+---------------------------------------------+
| NAK that cuts a frame of the last script after such a | The cut frame is sent again with its own    |
| CONTROL.START                                         | payload and frame index, then the new       |
|                                                       | script's frames                             |
+-------------------------------------------------------+---------------------------------------------+
| CONTROL.STOP while such a CONTROL.START waits         | The engine stops before its first           |
|                                                       | instruction. The frame under way completes, |
|                                                       | the rest of the SEND is abandoned           |
+-------------------------------------------------------+---------------------------------------------+
| NAK during a replay                                   | The replay restarts from the new NAK's      |
|                                                       | sequence number, 11 cycles after its eop    |
+-------------------------------------------------------+---------------------------------------------+
| Control frame within three cycles after a NAK         | The NAK still replays from its own sequence |
|                                                       | number 11 cycles after its eop. A later NAK |
|                                                       | restarts that replay 11 cycles after its    |
|                                                       | own eop                                     |
+-------------------------------------------------------+---------------------------------------------+
| Control frames with the NAK flag that start no        | A replay of 64-byte frames goes on at one   |
| replay, one per cycle during a replay                 | word per cycle, for runs of any length,     |
|                                                       | when e lies outside the window, when the    |
|                                                       | words carry a PCS error or a bad FCS, or    |
|                                                       | when the ACK of a control frame one to      |
|                                                       | three cycles ahead moves oldest past e      |
|                                                       | (section 8.1 of the specification)          |
+-------------------------------------------------------+---------------------------------------------+
| ACK timeout during a replay                           | Cannot happen: the timer is held during a   |
|                                                       | replay                                      |
+-------------------------------------------------------+---------------------------------------------+
| ACK and NAK in one control frame                      | The ACK part is applied first, then the NAK |
+-------------------------------------------------------+---------------------------------------------+
| NAK for a frame that entered the window after its     | Not replayed from that frame: the NAK acts  |
| descriptor read                                       | as an ACK (section 5.2 of the               |
|                                                       | specification)                              |
+-------------------------------------------------------+---------------------------------------------+
| Good DATA and link control word due in one cycle      | One pending word, updated in place          |
+-------------------------------------------------------+---------------------------------------------+
| Ring request for this node while one is outstanding   | Turned into an error response, code 1       |
+-------------------------------------------------------+---------------------------------------------+
| core_rst_n during a ring request                      | Error response, code 3                      |
+-------------------------------------------------------+---------------------------------------------+
| Ring request for this node while core_rst_n is held   | Error response, code 3                      |
+-------------------------------------------------------+---------------------------------------------+
| ring_rst_n during a ring request                      | The request is dropped and no response is   |
|                                                       | sent                                        |
+-------------------------------------------------------+---------------------------------------------+
| ts_rst_n during a time-stamp                          | The time-stamp reads zero time plus phase   |
+-------------------------------------------------------+---------------------------------------------+
