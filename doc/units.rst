.. =============================================================================
.. units.rst     cowra_llr unit boundaries and port names
.. =============================================================================

=========================
cowra_llr unit boundaries
=========================

The units of section 1 of the specification meet at the ports below. Every
port name here is binding for the RTL.

::

   All core-domain units take `clk` (the core clock after its root clock mux) and `rst` (active-high synchronous reset from reset_sync). Signals named *_valid / pulses are one cycle wide. Credit vectors are packed: class c at [16c+15:16c]. Statistics increments are packed: counter k at [14k+13:14k] of the unit's own slice, added to the counter every cycle (0 when nothing happens).

   rx_decoder (rtl/rx_decoder/)
     in  rx_data[511:0], rx_valid, rx_sop, rx_eop, rx_empty[5:0], rx_error   (top ports, direct)
     out nak_hint_valid, nak_hint_seq[11:0], nak_hint_flag   cycle 2 (see spec 8.1): a one-word frame with Ethertype 0x88B5 opcode 0x02 is in FCS stage 1; seq = its expected-sequence field, flag = its NAK flag; the full FCS check not yet done
     out nak_early_valid, nak_early_seq[11:0]     cycle 1: the same NAK from the input register, with no PCS error and no empty lanes
     out nak_fcs_good                             cycle 2: the FCS of that one-word frame is good (whole-word check from the slices of FCS stage 1)
     out ctl_valid, ctl_expect[11:0], ctl_nak, ctl_credit[127:0]   cycle 5: a good 64-byte CONTROL frame
     out pause_valid, pause_quanta[15:0]          cycle 5: a good 64-byte PAUSE frame
     out lcw_pending, lcw_nak, lcw_expect[11:0], lcw_credit[127:0]  link control word state (spec 4.2, 5.4), registered
     in  lcw_sent                                 pulse: the tx arbiter loads the link control word into its output register this cycle; pending and NAK flag clear unless a new event arrives in the same cycle (pending_next = (pending & ~sent) | event)
     out rx_expected[11:0]                        expected sequence number x, for the RX_EXPECTED register
     out stat_inc[153:0]                          counters 0..9 of spec section 9 (rx_frames .. rx_discarded_words) in slices 0..9, and counter 24 (rx_words) in slice 10
     The ACK turnaround must give the link control word at the east port in cycle 6 with the east idle: lcw_* must reflect a frame whose eop was at the west port in cycle 0 by cycle 5, so the tx arbiter's formatter (cycle 5) and output register (cycle 6) can send it.

   stats_counters (rtl/stats_counters/)
     in  clear (pulse, wins over an increment in that cycle), inc[349:0] (25 counters x 14 bits)
     in  rd_en, rd_index[4:0], rd_high     out rd_data[31:0] valid in the cycle after rd_en. A low read snapshots the whole 64-bit value including a pending carry; a high read returns the snapshot's high half.

   tod_capture (rtl/tod_capture/)
     in  ts_clk, ts_rst, clk, rst, tod_time[79:0]
     out stamp[79:0]   core-side time-stamp (spec section 11), registered on clk

   Transmit side: frame_generator, replay_ring, retry_controller, tx_arbiter (rtl/frame_generator/, rtl/replay_ring/, rtl/retry_controller/, rtl/tx_arbiter/)
     The ports between these four units are internal to the transmit side. Their boundary with the rest is:
     in  (from rx_decoder) nak_hint_valid, nak_hint_seq, nak_hint_flag, nak_early_valid, nak_early_seq, nak_fcs_good, ctl_valid, ctl_expect, ctl_nak, ctl_credit, pause_valid, pause_quanta, lcw_pending, lcw_nak, lcw_expect, lcw_credit;  out lcw_sent
     out tx_data[511:0], tx_valid, tx_sop, tx_eop, tx_empty[5:0], tx_error   (top ports, from the tx_arbiter output register)
     in  (from script_engine) cmd_valid, cmd_count[15:0], cmd_length[13:0], cmd_template[3:0], cmd_class[2:0], cmd_alternate, cmd_step[13:0]; out cmd_ready (the generator takes the SEND when cmd_valid & cmd_ready)
     in  engine_start (pulse: frame index to 0, PRBS state to prbs_seed; sent only while gen_idle is 1), engine_stop (pulse: abandon the rest of the current SEND after the frame under way)
     out gen_idle (no SEND held and no frame of one under way or waiting)
     out next_frame_index[31:0] (index the next new frame will take), frame_start (pulse in the cycle a new frame starts, with next_frame_index as its index)
     in  fault_corrupt, fault_drop, fault_storm, fault_storm_count[15:0]  valid in every cycle for the frame that would start in that cycle (the script engine guarantees this even in the cycle right after a frame_start)
     in  stamp[79:0] (not needed by TX unless useful)
     out tmpl_rd_en, tmpl_rd_addr[6:0]; in tmpl_rd_data[63:0] (template memory read port, data in the cycle after tmpl_rd_en; the loader has priority over ring reads, muxed at the top)
     in  config: ack_timeout[19:0], credit_enable[7:0], pause_quanta_cfg[15:0], prbs_seed[30:0]
     out status: replay_active, paused, window_oldest[11:0], window_next[11:0], credit_returned[127:0], credit_consumed[127:0]
     out stat_inc[195:0]  counters 10..23 of spec section 9 (rx_ack_invalid, rx_nak_invalid, tx_frames, tx_bytes, tx_new_frames, tx_replayed_frames, tx_replay_starts, tx_timeouts, tx_control_frames, tx_pause_frames, tx_cut_frames, tx_dropped_frames, tx_corrupted_frames, credit_stall_cycles), slice j = counter 10+j
     The ring banks (sram_256x128 wrappers u_ring_bank0..7) sit inside replay_ring; the descriptor banks (sram_256x34 wrappers u_desc_even, u_desc_odd) inside retry_controller.
     The ring bank enables, rows and write data come from the bank input registers of the packer and the read window (cycle 6 of spec 8.1), so the NAK turnaround gives the first replayed word at the east port in cycle 11 on every replay.

   script_engine (rtl/script_engine/)
     parameter TRIGGER_SLOTS = 16 (8 to 32)
     in  req_valid, req_kind[1:0] (0 read, 1 write, 2 memory-write grant, 3 memory-write done), req_addr[15:0], req_wdata[31:0]   from reg_bridge core half
     out resp_valid, resp_code[1:0] (0 ok, 1 busy, 2 refused, 3 reset), resp_rdata[31:0]   one response per request
     out scr_rd_en, scr_rd_addr[6:0]; in scr_rd_data[63:0]     script memory read port (owned by the engine)
     out tmpl_ring_en, tmpl_ring_addr[6:0]; in tmpl_ring_grant, tmpl_rd_data[63:0]   ring reads of template memory, granted only when the loader is idle (grant = en & ~tmpl_rd_en at the top; data the cycle after a granted read)
     out cmd_*, engine_start, engine_stop; in cmd_ready, gen_idle, next_frame_index, frame_start
     out fault_corrupt, fault_drop, fault_storm, fault_storm_count (see above)
     in  stamp[79:0]
     out config (ack_timeout, credit_enable, pause_quanta_cfg, prbs_seed), stats_clear, stat_rd_en, stat_rd_index[4:0], stat_rd_high; in stat_rd_data[31:0]
     in  status (replay_active, paused, window_oldest, window_next, credit_returned, credit_consumed, rx_expected, lcw_credit for the RX_CREDIT registers)
     The register map is doc/interface.rst section 2.

   ring_node (rtl/ring_node/)  (clock ring_clk after its mux, reset ring-domain)
     in ring_in_data[15:0], ring_in_valid; out ring_out_data[15:0], ring_out_valid (top ports)
     out breq_valid, breq_kind[1:0], breq_addr[15:0], breq_wdata[31:0];  in bresp_valid, bresp_code[1:0], bresp_rdata[31:0]   (to and from reg_bridge ring half)
     out scr_wr_en, tmpl_wr_en, mem_wr_addr[6:0], mem_wr_data[63:0], mem_wr_mask[63:0]   regfile write ports on ring_clk, only after a granted memory-write (spec 10.3)

   reg_bridge (rtl/reg_bridge/): ring half on ring_clk and core half on core_clk, toggle handshake through sync_2ff, held data, resets as in spec 2.3.

   wrappers (rtl/wrappers/)
     sram_256x128 (clk, read_en, write_en, addr[7:0], wdata[127:0], rdata[127:0]) around fakeram_256x128 (ports clk, ce_in, we_in, addr_in, wd_in, rd_out); asserts that read_en and write_en are never both 1; gates the macro clock with clock_gate when idle.
     sram_256x34 (same shape, 34 bits) around fakeram7_256x34.
     regfile_2clk_128x64 (wclk, write_en, waddr[6:0], wdata[63:0], wmask[63:0], rclk, read_en, raddr[6:0], rdata[63:0]), ungated, around fakeregfile_128x64 (ports wclk, rclk, wen_in, ren_in, waddr_in, raddr_in, wdata_in, wmask_in, rdata_out).
     fakeregfile_128x64 behavioural model with the Liberty's ports (the kit's model has the wrong ports).
     clock_gate (clk, enable, test_enable, gclk) around an ICG kit cell; clock_mux (clk0, clk1, select, clk) around a kit cell; sync_2ff (clk, rst, d, q); reset_sync (clk, rst_n_async, rst, rst_copy) two flops, synchronous assert and release, outputs active-high; rst_copy comes from a third stage, one cycle after rst, and drives only the statistics reset.
   top cowra_llr (rtl/cowra_llr.sv). Instantiates three clock_mux (core, ts, ring roots; select = test_mode; clk1 = scan_clk), three reset_sync, the units above with instance names u_rx_decoder, u_frame_generator, u_replay_ring, u_tx_arbiter, u_retry_controller, u_script_engine, u_stats_counters, u_ring_node, u_reg_bridge, u_tod_capture, and the two regfile wrappers u_script_mem and u_template_mem. scan_out tied to 0.
