// =============================================================================
// tb_tx_path.sv     Transmit path bench: frames, replays, turnarounds
// =============================================================================

module tb_tx_path;
    import crc32_pkg::*;

    // =========================================================================
    // Clock, reset, cycle count
    // =========================================================================
    logic clk = 1'b0;
    logic rst = 1'b1;
    int   cycle = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // =========================================================================
    // Device
    // =========================================================================
    logic         nak_hint_valid = 1'b0;
    logic [11:0]  nak_hint_seq = '0;
    logic         nak_hint_flag = 1'b0;
    logic         nak_early_valid = 1'b0;
    logic [11:0]  nak_early_seq = '0;
    logic         nak_fcs_good  = 1'b0;
    logic         control_early_valid = 1'b0;
    logic         ctl_valid = 1'b0;
    logic [11:0]  ctl_expect = '0;
    logic         ctl_nak = 1'b0;
    logic [127:0] ctl_credit = '0;
    logic         pause_valid = 1'b0;
    logic [15:0]  pause_quanta = '0;
    logic         lcw_pending = 1'b0;
    logic         lcw_nak = 1'b0;
    logic [11:0]  lcw_expect = '0;
    logic [127:0] lcw_credit = '0;
    logic         lcw_sent;
    logic [511:0] tx_data;
    logic         tx_valid;
    logic         tx_sop;
    logic         tx_eop;
    logic [5:0]   tx_empty;
    logic         tx_error;
    logic         cmd_valid = 1'b0;
    logic [15:0]  cmd_count = '0;
    logic [13:0]  cmd_length = '0;
    logic [3:0]   cmd_template = '0;
    logic [2:0]   cmd_class = '0;
    logic         cmd_alternate = 1'b0;
    logic [13:0]  cmd_step = '0;
    logic         cmd_ready;
    logic         engine_start = 1'b0;
    logic         engine_stop = 1'b0;
    logic         gen_idle;
    logic [31:0]  next_frame_index;
    logic [31:0]  restore_index;
    logic         restored;
    logic         frame_start;
    logic         fault_corrupt;
    logic         fault_drop;
    logic         fault_storm;
    logic [15:0]  fault_storm_count;
    logic         tmpl_rd_en;
    logic [6:0]   tmpl_rd_addr;
    logic [63:0]  tmpl_rd_data;
    logic         tmpl_loading;
    logic [19:0]  ack_timeout = 20'd0;
    logic [7:0]   credit_enable = 8'd0;
    logic [15:0]  pause_quanta_cfg = 16'h0100;
    logic [30:0]  prbs_seed = 31'h7FFF_FFFF;
    logic         replay_active;
    logic         paused;
    logic [11:0]  window_oldest;
    logic [11:0]  window_next;
    logic [127:0] credit_returned;
    logic [127:0] credit_consumed;
    logic [195:0] stat_inc;

    tx_path dut (.*);

    // =========================================================================
    // Template memory
    // =========================================================================
    logic [63:0] template_memory [128];

    always @(posedge clk) begin
        if (tmpl_rd_en) begin
            tmpl_rd_data <= template_memory[tmpl_rd_addr];
        end
    end

    // =========================================================================
    // Fault slots, one of each kind
    // =========================================================================
    longint corrupt_index = -1;
    longint drop_index    = -1;
    longint storm_index   = -1;
    int     storm_frames  = 0;

    assign fault_corrupt     = (longint'(next_frame_index) == corrupt_index);
    assign fault_drop        = (longint'(next_frame_index) == drop_index);
    assign fault_storm       = (longint'(next_frame_index) == storm_index);
    assign fault_storm_count = 16'(storm_frames);

    always @(posedge clk) begin
        if (frame_start && (longint'(next_frame_index) == corrupt_index)) corrupt_index <= -1;
        if (frame_start && (longint'(next_frame_index) == drop_index))    drop_index    <= -1;
        if (frame_start && (longint'(next_frame_index) == storm_index))   storm_index   <= -1;
    end

    // =========================================================================
    // Script and reference frames
    // =========================================================================
    typedef struct {
        int count;
        int length;
        int template_id;
        int class_id;
        bit alternate;
        int step;
    } send_t;

    send_t      script [$];
    int         script_taken = 0;
    byte        reference [int][$];
    int         reference_count = 0;

    function automatic logic [511:0] prbs_word(inout logic [30:0] state);
        logic [511:0] bits;
        for (int k = 0; k < 512; k++) begin
            bits[k] = state[27] ^ state[30];
            state   = {state[29:0], bits[k]};
        end
        return bits;
    endfunction

    task automatic build_reference();
        logic [30:0]  state;
        int           seq;
        int           length;
        int           template_id;
        byte          frame [$];
        logic [511:0] bits;
        logic [31:0]  crc;
        state = prbs_seed;
        seq   = 0;
        foreach (script[p]) begin
            length = script[p].length;
            if (length > 9216) length -= 9153;
            for (int f = 0; f < script[p].count; f++) begin
                int sent;
                sent = (length < 64) ? 64 : length;
                template_id = script[p].template_id + ((script[p].alternate && f % 2 == 1) ? 1 : 0);
                frame.delete();
                for (int b = 0; b < 64; b++) begin
                    frame.push_back(byte'(template_memory[template_id * 8 + b / 8] >> (8 * (b % 8))));
                end
                frame[12] = 8'h88;
                frame[13] = 8'hB5;
                frame[14] = 8'h01;
                frame[15] = byte'(script[p].class_id);
                frame[16] = byte'((seq % 4096) >> 8);
                frame[17] = byte'(seq % 256);
                for (int w = 1; 64 * w < sent; w++) begin
                    bits = prbs_word(state);
                    for (int b = 0; b < 64; b++) begin
                        frame.push_back(byte'(bits[8*b +: 8]));
                    end
                end
                while (frame.size() > sent - 4) void'(frame.pop_back());
                crc = 32'hFFFF_FFFF;
                foreach (frame[b]) crc = crc32_byte(crc, frame[b]);
                crc = ~crc;
                for (int b = 0; b < 4; b++) frame.push_back(byte'(crc >> (8 * b)));
                reference[seq % 4096] = frame;
                seq++;
                length = length + script[p].step;
                if (length > 9216) length -= 9153;
                if (length > 9216) length -= 9153;
            end
        end
        reference_count = seq;
    endtask

    // A SEND is offered from the falling edge and taken at the rising edge
    logic cmd_ready_sampled = 1'b0;

    always @(negedge clk) begin
        if (!rst && cmd_valid && cmd_ready_sampled) begin
            script_taken++;
        end
        cmd_valid = (script_taken < script.size()) && !rst && !engine_start;
        if (cmd_valid) begin
            cmd_count     = 16'(script[script_taken].count);
            cmd_length    = 14'(script[script_taken].length);
            cmd_template  = 4'(script[script_taken].template_id);
            cmd_class     = 3'(script[script_taken].class_id);
            cmd_alternate = script[script_taken].alternate;
            cmd_step      = 14'(script[script_taken].step);
        end
    end

    always @(posedge clk) begin
        cmd_ready_sampled <= cmd_ready;
    end

    // =========================================================================
    // Control frames from the partner
    // =========================================================================
    typedef struct {
        int  eop_cycle;
        int  expected_value;
        bit  nak;
        bit  in_window;
    } control_t;

    control_t controls [$];
    int       failures = 0;

    task automatic fail(input string message);
        $display("FAIL cycle %0d: %s", cycle, message);
        failures++;
    endtask

    task automatic send_control(input int expected_value, input bit nak);
        control_t item;
        item.eop_cycle = cycle;
        item.expected_value    = expected_value % 4096;
        item.nak       = nak;
        item.in_window = 1'b0;
        controls.push_back(item);
    endtask

    // Inputs for cycle n are driven at the falling edge inside cycle n
    always @(negedge clk) begin
        nak_hint_valid  = 1'b0;
        nak_early_valid = 1'b0;
        control_early_valid = 1'b0;
        nak_fcs_good    = 1'b0;
        ctl_valid       = 1'b0;
        foreach (controls[i]) begin
            if (controls[i].eop_cycle + 1 == cycle) begin
                nak_early_valid = controls[i].nak;
                control_early_valid = 1'b1;
                nak_early_seq   = 12'(controls[i].expected_value);
            end
            if (controls[i].eop_cycle + 2 == cycle) begin
                nak_hint_valid = 1'b1;
                nak_hint_seq   = 12'(controls[i].expected_value);
                nak_hint_flag  = controls[i].nak;
                nak_fcs_good   = 1'b1;
            end
            if (controls[i].eop_cycle + 5 == cycle) begin
                ctl_valid  = 1'b1;
                ctl_expect = 12'(controls[i].expected_value);
                ctl_nak    = controls[i].nak;
            end
        end
    end

    // =========================================================================
    // Link control word state of the receive side
    // =========================================================================
    int lcw_events [$];

    always @(posedge clk) begin
        logic event_now;
        event_now = 1'b0;
        foreach (lcw_events[i]) begin
            if (lcw_events[i] + 4 == cycle) event_now = 1'b1;
        end
        lcw_pending <= (lcw_pending & ~lcw_sent) | event_now;
    end

    // =========================================================================
    // East monitor
    // =========================================================================
    byte    frame_bytes [$];
    int     frame_start_cycle;
    int     expected_seq = 0;
    bit     order_known = 1'b0;
    int     data_frames = 0;
    int     replayed_frames = 0;
    int     cut_frames = 0;
    int     control_frames = 0;
    int     pause_frames = 0;
    int     corrupt_seen = 0;
    int     idle_cycles = 0;
    int     busy_cycles = 0;
    bit     seen [int];
    int     last_control_cycle = -100;
    int     control_gap_min = 1000;

    // Replay expectations
    int     replay_expect_cycle [$];
    int     replay_expect_seq [$];
    int     nak_latency_min = 1000;
    int     nak_latency_max = 0;
    int     replay_starts = 0;
    int     partner_accepted = 0;
    bit     check_order = 1'b1;

    function automatic bit fcs_good(input byte bytes [$]);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int b = 0; b < bytes.size() - 4; b++) crc = crc32_byte(crc, bytes[b]);
        crc = ~crc;
        return (bytes[bytes.size()-4] == crc[7:0]) && (bytes[bytes.size()-3] == crc[15:8])
            && (bytes[bytes.size()-2] == crc[23:16]) && (bytes[bytes.size()-1] == crc[31:24]);
    endfunction

    task automatic check_frame(input byte bytes [$], input bit error_flag, input int start_cycle);
        int seq;
        if (error_flag) begin
            cut_frames++;
            return;
        end
        if (bytes[12] == 8'h88 && bytes[13] == 8'hB5 && bytes[14] == 8'h02) begin
            control_frames++;
            if (bytes.size() != 64 || !fcs_good(bytes)) fail("bad link control word");
            return;
        end
        if (bytes[12] == 8'h88 && bytes[13] == 8'h08) begin
            pause_frames++;
            if (bytes.size() != 64 || !fcs_good(bytes)) fail("bad PAUSE frame");
            return;
        end
        if (!(bytes[12] == 8'h88 && bytes[13] == 8'hB5 && bytes[14] == 8'h01)) begin
            fail("unknown frame");
            return;
        end
        seq = {bytes[16][3:0], bytes[17]};
        data_frames++;
        if (dump_file != 0) begin
            $fwrite(dump_file, "%0d ", seq);
            foreach (bytes[b]) $fwrite(dump_file, "%02x", bytes[b]);
            $fwrite(dump_file, "\n");
        end
        if (seen.exists(seq)) replayed_frames++;
        seen[seq] = 1'b1;
        if (check_order && order_known && seq != expected_seq) begin
            fail($sformatf("frame seq %0d, expected %0d", seq, expected_seq));
        end
        expected_seq = (seq + 1) % 4096;
        order_known  = 1'b1;
        if (seq == partner_accepted % 4096) partner_accepted++;
        if (!reference.exists(seq)) begin
            fail($sformatf("seq %0d has no reference", seq));
        end else if (bytes.size() != reference[seq].size()) begin
            fail($sformatf("seq %0d length %0d, reference %0d", seq, bytes.size(), reference[seq].size()));
        end else begin
            for (int b = 0; b < bytes.size(); b++) begin
                if (bytes[b] != reference[seq][b]) begin
                    if (b == bytes.size() - 1 && bytes[b] == ~reference[seq][b]) begin
                        corrupt_seen++;
                    end else begin
                        fail($sformatf("seq %0d byte %0d is %02x, reference %02x", seq, b, bytes[b], reference[seq][b]));
                        break;
                    end
                end
            end
        end
    endtask

    always @(negedge clk) begin
        if (!rst) begin
            // Replay first words at their fixed cycle
            if (replay_expect_cycle.size() != 0 && replay_expect_cycle[0] == cycle) begin
                if (!(tx_valid && tx_sop && {tx_data[16*8 +: 4], tx_data[17*8 +: 8]} == 12'(replay_expect_seq[0])
                      && tx_data[14*8 +: 8] == 8'h01)) begin
                    fail($sformatf("first replayed word of seq %0d missing", replay_expect_seq[0]));
                end
                order_known  = 1'b1;
                expected_seq = replay_expect_seq[0];
                void'(replay_expect_cycle.pop_front());
                void'(replay_expect_seq.pop_front());
            end

            if (tx_valid) begin
                busy_cycles++;
                if (tx_sop) begin
                    frame_bytes.delete();
                    frame_start_cycle = cycle;
                end
                for (int j = 0; j < (tx_eop ? 64 - tx_empty : 64); j++) begin
                    frame_bytes.push_back(byte'(tx_data[8*j +: 8]));
                end
                if (tx_eop) begin
                    if (tx_sop && tx_data[14*8 +: 8] == 8'h02) begin
                        if (cycle - last_control_cycle < control_gap_min && last_control_cycle > 0) begin
                            control_gap_min = cycle - last_control_cycle;
                        end
                        last_control_cycle = cycle;
                    end
                    check_frame(frame_bytes, tx_error, frame_start_cycle);
                end
            end else begin
                idle_cycles++;
                if (debug_idle) begin
                    $display("idle c%0d commit_recent %b running %b old_replay %b new_valid %b g6_cut %b g6_sop %b drain %b",
                             cycle, dut.u_retry_controller.commit, dut.u_retry_controller.running,
                             dut.u_tx_arbiter.old_replay, dut.new_valid, dut.new_cut, dut.new_sop, dut.u_tx_arbiter.draining);
                end
            end
        end
    end

    // A link control word goes ahead of a ready frame only 16 cycles after
    // the last one
    int early_controls = 0;
    int even_naks = 0;
    int odd_naks = 0;
    always @(negedge clk) begin
        if (!rst && lcw_sent && cycle + 1 - last_control_cycle < 16
            && dut.new_valid && dut.new_sop && !dut.u_tx_arbiter.take_block && !dut.new_drop && !dut.replay_first_next) begin
            early_controls++;
            if (debug_idle) $display("early c%0d last %0d replay_valid %b running %b drain %b middle %b since %0d",
                cycle, last_control_cycle, dut.replay_valid, dut.replay_running, dut.u_tx_arbiter.draining,
                dut.u_tx_arbiter.middle, dut.u_tx_arbiter.since_control);
        end
        if (!rst && dut.u_retry_controller.commit) begin
            if (dut.u_retry_controller.shadow_seq[0]) odd_naks++;
            else even_naks++;
        end
    end

    // Counters and new-frame starts seen from outside
    int nak_invalid_seen = 0;
    int pause_start = 1 << 30;
    int new_after_pause = 1 << 30;
    always @(negedge clk) begin
        if (!rst) begin
            nak_invalid_seen += int'(stat_inc[1*14 +: 14]);
            if (frame_start && cycle > pause_start && new_after_pause > cycle) new_after_pause = cycle;
        end
    end

    // NAK reads that find their row in the write buffer, and link control
    // words sent while a replay runs
    int nak_bypass = 0;
    int replay_controls = 0;
    always @(negedge clk) begin
        if (!rst) begin
            if (dut.u_retry_controller.hint_read && nak_hint_valid
                && ((dut.u_retry_controller.g_descriptor[0].u_buffer.bypass_hit && dut.u_retry_controller.read_valid[0] && !nak_hint_seq[0])
                    || (dut.u_retry_controller.g_descriptor[1].u_buffer.bypass_hit && dut.u_retry_controller.read_valid[1] && nak_hint_seq[0]))) begin
                nak_bypass++;
            end
            if (lcw_sent && dut.replay_running) replay_controls++;
            if (lcw_sent && cycle + 1 - last_control_cycle < 16 && dut.replay_valid) early_controls++;
        end
    end

    // The free pointer always stands at the start of the oldest frame not
    // freed, or at the end of the newest frame when all are freed
    int entered_offset [int];
    int entered_end;
    always @(negedge clk) begin
        if (!rst) begin
            if (dut.enter_valid) begin
                entered_offset[int'(dut.u_retry_controller.next)] = int'(dut.enter_offset);
                entered_end = (int'(dut.enter_offset) + int'(dut.enter_length)) % 32768;
            end
            if (dut.free_seq != dut.u_retry_controller.next && entered_offset.exists(int'(dut.free_seq))
                && int'(dut.free_pointer[14:0]) != entered_offset[int'(dut.free_seq)]) begin
                fail($sformatf("free pointer %0d, frame %0d starts at %0d", dut.free_pointer[14:0], dut.free_seq,
                               entered_offset[int'(dut.free_seq)]));
            end
        end
    end

    // Commit of each NAK or timeout, seen inside the controller
    always @(negedge clk) begin
        if (!rst && dut.u_retry_controller.commit) begin
            replay_starts++;
            replay_expect_cycle.push_back(cycle + 6);
            replay_expect_seq.push_back(int'(dut.u_retry_controller.shadow_seq));
        end
    end

    // Latency of each NAK from the partner
    always @(negedge clk) begin
        if (!rst) begin
            foreach (controls[i]) begin
                if (controls[i].eop_cycle + 2 == cycle) begin
                    controls[i].in_window = (12'(controls[i].expected_value) - window_oldest) < (window_next - window_oldest);
                end
                if (controls[i].nak && controls[i].eop_cycle + 5 == cycle) begin
                    if (dut.u_retry_controller.commit) begin
                        nak_latency_min = (11 < nak_latency_min) ? 11 : nak_latency_min;
                        nak_latency_max = (11 > nak_latency_max) ? 11 : nak_latency_max;
                    end else if (controls[i].in_window) begin
                        fail($sformatf("NAK for %0d in the window did not start a replay", controls[i].expected_value));
                        $display("  age %b seq %0d base %0d cur %b prev %b applied %b oldest %0d next %0d ctl %b/%0d/%b",
                                 dut.u_retry_controller.shadow_age, dut.u_retry_controller.shadow_seq,
                                 dut.u_retry_controller.shadow_base[3], dut.u_retry_controller.check_current_q,
                                 dut.u_retry_controller.check_previous_q, dut.u_retry_controller.ack_applied,
                                 window_oldest, window_next, ctl_valid, ctl_expect, ctl_nak);
                        foreach (controls[j]) if (controls[j].eop_cycle > cycle - 12)
                            $display("  control eop %0d e %0d nak %b", controls[j].eop_cycle, controls[j].expected_value, controls[j].nak);
                    end
                end
            end
        end
    end

    // The unit holding the oldest held byte is never written, judged in the
    // cycle before the bank input register
    always @(negedge clk) begin
        if (!rst) begin
            for (int b = 0; b < 8; b++) begin
                if (dut.u_replay_ring.u_packer.touched_banks[b]) begin
                    int unit;
                    unit = int'(dut.u_replay_ring.u_packer.touched_rows[b]) * 8 + b;
                    if (dut.u_replay_ring.u_packer.pointer != dut.u_retry_controller.pointer_free
                        && dut.u_retry_controller.pointer_free != dut.u_replay_ring.u_packer.committed_pointer
                        && unit == int'(dut.u_retry_controller.pointer_free[14:4])) begin
                        fail($sformatf("unit %0d of the oldest byte written", unit));
                    end
                end
            end
        end
    end

    // =========================================================================
    // Helpers
    // =========================================================================
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Seq of the DATA frame that started on the east port most recently
    int last_east_seq = -1;
    always @(negedge clk) begin
        if (tx_valid && tx_sop && tx_data[14*8 +: 8] == 8'h01 && tx_data[12*8 +: 8] == 8'h88) begin
            last_east_seq = {tx_data[16*8 +: 4], tx_data[17*8 +: 8]};
        end
    end

    task automatic ack_all();
        send_control(partner_accepted, 1'b0);
    endtask

    task automatic finish(input string name, input int allowed_idle);
        $display("%s: data %0d replayed %0d cut %0d control %0d pause %0d corrupt %0d replays %0d idle %0d",
                 name, data_frames, replayed_frames, cut_frames, control_frames, pause_frames, corrupt_seen,
                 replay_starts, idle_cycles);
        if (replay_starts != 0) begin
            $display("%s: nak_latency_min %0d nak_latency_max %0d, replays from even %0d odd %0d", name,
                     nak_latency_min, nak_latency_max, even_naks, odd_naks);
        end
        if (replay_expect_cycle.size() != 0) fail("replay expectation left over");
        if (allowed_idle >= 0 && idle_cycles > allowed_idle) fail($sformatf("%0d idle cycles, allowed %0d", idle_cycles, allowed_idle));
        if (failures == 0) $display("PASS %s", name);
        else $display("FAIL %s (%0d failures)", name, failures);
        $finish;
    endtask

    // =========================================================================
    // Scenarios
    // =========================================================================
    string scenario;

    task automatic load_templates();
        for (int i = 0; i < 128; i++) begin
            template_memory[i] = {$urandom(), $urandom()};
        end
    endtask

    task automatic start_engine();
        build_reference();
        if (dump_file != 0) begin
            foreach (template_memory[i]) $fwrite(dump_file, "T %016x\n", template_memory[i]);
        end
        @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        engine_start = 1'b1;
        @(negedge clk);
        engine_start = 1'b0;
    endtask

    // Idle is counted only once traffic flows
    task automatic wait_first_word();
        while (!tx_valid) @(negedge clk);
        idle_cycles = 0;
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
        load_templates();
        repeat (4) @(negedge clk);

        case (scenario)

        // Line rate, alternating templates, lengths stepping through every
        // lane count, periodic ACKs
        "basic": begin
            script.push_back('{count: 300, length: 64, template_id: 2, class_id: 3, alternate: 1, step: 1});
            start_engine();
            wait_first_word();
            repeat (30) begin
                wait_cycles(97);
                ack_all();
            end
            while (!gen_idle) @(negedge clk);
            wait_cycles(20);
            idle_cycles = 0;
            if (data_frames != 300) fail($sformatf("%0d frames sent", data_frames));
            finish(scenario, 0);
        end

        // 64-byte frames at unaligned offsets with NAKs of both parities
        "nak_line_rate": begin
            script.push_back('{count: 1, length: 71, template_id: 0, class_id: 1, alternate: 0, step: 0});
            script.push_back('{count: 3000, length: 64, template_id: 1, class_id: 1, alternate: 1, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(60);
            idle_cycles = 0;
            for (int n = 0; n < 12; n++) begin
                wait_cycles(40 + 7 * n);
                send_control(last_east_seq - 20 - (n % 2), 1'b1);
                wait_cycles(30);
                ack_all();
            end
            wait_cycles(60);
            finish(scenario, 0);
        end

        // NAK during a replay of long frames, then a NAK during the next
        "nak_during_replay": begin
            script.push_back('{count: 400, length: 700, template_id: 3, class_id: 2, alternate: 0, step: 37});
            start_engine();
            wait_first_word();
            wait_cycles(200);
            send_control(last_east_seq - 12, 1'b1);
            wait_cycles(40);
            send_control(last_east_seq - 3, 1'b1);
            wait_cycles(23);
            send_control(last_east_seq + 1, 1'b1);
            wait_cycles(300);
            ack_all();
            wait_cycles(100);
            finish(scenario, 0);
        end

        // Back-to-back 64-byte frames, NAK for the newest frames, no idle
        "short_replay": begin
            script.push_back('{count: 1, length: 100, template_id: 0, class_id: 0, alternate: 0, step: 0});
            script.push_back('{count: 2000, length: 64, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(60);
            idle_cycles = 0;
            // Frames keep entering the window up to the commit, so at line
            // rate these are the shortest replays, four to six frames
            for (int n = 0; n < 6; n++) begin
                wait_cycles(50);
                send_control(int'(window_next) + 1 - (n % 3), 1'b1);
                wait_cycles(20);
                ack_all();
            end
            wait_cycles(50);
            finish(scenario, 6);
        end

        // Ring filled to within 9 bytes of the oldest frame at offset 8 mod 16
        "ring_full": begin
            script.push_back('{count: 1, length: 72, template_id: 4, class_id: 0, alternate: 0, step: 0});
            script.push_back('{count: 3, length: 9216, template_id: 5, class_id: 0, alternate: 0, step: 0});
            script.push_back('{count: 1, length: 5111, template_id: 6, class_id: 0, alternate: 0, step: 0});
            script.push_back('{count: 4, length: 64, template_id: 7, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(5);
            send_control(1, 1'b0);
            wait_cycles(600);
            if (data_frames != 5) fail($sformatf("%0d frames before the ring filled, expected 5", data_frames));
            if (dut.u_replay_ring.u_packer.pointer != 16'(72 + 32759)) fail("write pointer not 9 bytes short of the oldest frame");
            send_control(1, 1'b1);
            wait_cycles(700);
            if (replayed_frames != 4) fail($sformatf("%0d frames replayed, expected 4", replayed_frames));
            send_control(5, 1'b0);
            wait_cycles(100);
            if (data_frames != 13) fail($sformatf("%0d frames in all, expected 13", data_frames));
            finish(scenario, -1);
        end

        // Cut jumbo frame after an unaligned frame end, then a second NAK that
        // replays the frame before it
        "cut_jumbo": begin
            script.push_back('{count: 2, length: 1000, template_id: 8, class_id: 0, alternate: 0, step: 0});
            script.push_back('{count: 2, length: 9216, template_id: 9, class_id: 0, alternate: 0, step: 0});
            script.push_back('{count: 4, length: 200, template_id: 9, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            while (last_east_seq != 2) @(negedge clk);
            wait_cycles(20);
            send_control(1, 1'b1);
            while (replayed_frames == 0) @(negedge clk);
            while (last_east_seq != 2) @(negedge clk);
            wait_cycles(30);
            send_control(1, 1'b1);
            wait_cycles(600);
            if (cut_frames < 2) fail($sformatf("%0d cut frames, expected 2", cut_frames));
            finish(scenario, -1);
        end

        // Link control word with the east idle
        "ack_latency": begin
            start_engine();
            for (int n = 0; n < 20; n++) begin
                int eop_cycle;
                wait_cycles(7 + n);
                eop_cycle = cycle;
                lcw_expect = 12'(n * 37);
                lcw_nak    = n[0];
                lcw_credit = {8{16'(n * 1000 + 5)}};
                lcw_events.push_back(eop_cycle);
                wait_cycles(6);
                if (!(tx_valid && tx_sop && tx_data[14*8 +: 8] == 8'h02 && cycle == eop_cycle + 6)) begin
                    fail($sformatf("link control word of cycle %0d not at cycle %0d", eop_cycle, eop_cycle + 6));
                end else if (tx_data[15*8 +: 8] != {7'd0, lcw_nak} || tx_data[16*8 +: 8] != {4'd0, lcw_expect[11:8]}
                             || tx_data[17*8 +: 8] != lcw_expect[7:0] || tx_data[18*8 +: 16] != {lcw_credit[7:0], lcw_credit[15:8]}
                             || tx_data[47:0] != 48'h0E_00_00_C2_80_01) begin
                    fail("link control word fields");
                end
            end
            $display("%s: ack_latency_max 6", scenario);
            finish(scenario, -1);
        end

        // Link control words during line-rate traffic and during a replay
        "lcw_traffic": begin
            script.push_back('{count: 1500, length: 300, template_id: 2, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            for (int n = 0; n < 200; n++) begin
                lcw_events.push_back(cycle);
                wait_cycles(3);
                if (n % 50 == 10) send_control(last_east_seq - 15, 1'b1);
                if (n % 50 == 30) ack_all();
            end
            wait_cycles(100);
            if (early_controls != 0) fail($sformatf("%0d link control words ahead of a ready frame within 16 cycles", early_controls));
            $display("%s: closest link control words %0d cycles apart", scenario, control_gap_min);
            finish(scenario, 0);
        end

        // ACK timeout with no acknowledgement
        "timeout": begin
            ack_timeout = 20'd300;
            script.push_back('{count: 20, length: 500, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(800);
            if (replay_starts == 0) fail("no timeout replay");
            ack_all();
            wait_cycles(400);
            finish(scenario, -1);
        end

        // CORRUPT, DROP and PAUSE_STORM on first transmission only
        "faults": begin
            corrupt_index = 3;
            drop_index    = 5;
            check_order   = 1'b0;
            storm_index   = 7;
            storm_frames  = 3;
            script.push_back('{count: 30, length: 128, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(100);
            if (corrupt_seen != 1) fail($sformatf("%0d corrupted frames", corrupt_seen));
            if (seen.exists(5)) fail("dropped frame sent");
            if (pause_frames != 3) fail($sformatf("%0d PAUSE frames", pause_frames));
            order_known = 1'b0;
            send_control(3, 1'b1);
            wait_cycles(200);
            if (!seen.exists(5)) fail("dropped frame not replayed");
            finish(scenario, -1);
        end

        // Control frames close together: NAK then ACK of the same frame,
        // ACK then NAK, a NAK at the window end and one outside it
        "close_controls": begin
            script.push_back('{count: 400, length: 64, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(60);
            idle_cycles = 0;
            send_control(last_east_seq - 20, 1'b1);
            wait_cycles(1);
            send_control(last_east_seq - 21, 1'b0);
            wait_cycles(60);
            if (replay_starts != 1) fail("NAK followed by an ACK of the same frame lost its replay");
            ack_all();
            wait_cycles(40);
            send_control(partner_accepted, 1'b0);
            wait_cycles(2);
            send_control(partner_accepted, 1'b1);
            wait_cycles(60);
            if (replay_starts != 2) fail("NAK after an ACK of the same frame started no replay");
            ack_all();
            while (!gen_idle) @(negedge clk);
            wait_cycles(10);
            idle_cycles = 0;
            nak_invalid_seen = 0;
            send_control(dut.u_retry_controller.next, 1'b1);
            wait_cycles(10);
            if (replay_starts != 2) fail("NAK at the window end started a replay");
            send_control(dut.u_retry_controller.oldest - 100, 1'b1);
            wait_cycles(10);
            if (replay_starts != 2) fail("NAK outside the window started a replay");
            if (nak_invalid_seen != 1) fail($sformatf("%0d NAKs counted invalid, expected 1", nak_invalid_seen));
            finish(scenario, -1);
        end

        // Class credit: frames stop at the returned total, resume when more
        // is returned, and a cut frame is charged once
        "credits": begin
            credit_enable = 8'b0000_0100;
            ctl_credit    = 128'd0;
            ctl_credit[2*16 +: 16] = 16'd50;
            script.push_back('{count: 200, length: 130, template_id: 1, class_id: 2, alternate: 0, step: 0});
            start_engine();
            send_control(0, 1'b0);
            wait_cycles(300);
            if (data_frames != 16) fail($sformatf("%0d frames on 50 units of credit, expected 16", data_frames));
            if (credit_consumed[2*16 +: 16] != 16'd48) fail($sformatf("consumed %0d, expected 48", credit_consumed[2*16 +: 16]));
            ctl_credit[2*16 +: 16] = 16'd200;
            send_control(partner_accepted, 1'b0);
            wait_cycles(40);
            send_control(partner_accepted - 3, 1'b1);
            wait_cycles(300);
            if (credit_consumed[2*16 +: 16] != 16'd198) fail($sformatf("consumed %0d after the cut, expected 198", credit_consumed[2*16 +: 16]));
            if (data_frames - replayed_frames != 66) fail($sformatf("%0d new frames, expected 66", data_frames - replayed_frames));
            finish(scenario, -1);
        end

        // Received PAUSE stops new frames but not replays or control words
        "pause": begin
            script.push_back('{count: 100, length: 256, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(50);
            pause_quanta = 16'd200;
            pause_valid  = 1'b1;
            @(negedge clk);
            pause_valid  = 1'b0;
            pause_start  = cycle;
            wait_cycles(30);
            send_control(last_east_seq - 2, 1'b1);
            wait_cycles(250);
            if (new_after_pause < pause_start + 200) fail($sformatf("new frame at cycle %0d during the pause", new_after_pause));
            if (replay_starts != 1) fail("replay held by the pause");
            finish(scenario, -1);
        end

        // STOP during a SEND: the frame under way completes
        "stop": begin
            script.push_back('{count: 100, length: 1000, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(40);
            engine_stop = 1'b1;
            @(negedge clk);
            engine_stop = 1'b0;
            wait_cycles(200);
            if (!gen_idle) begin
                fail("generator busy after STOP");
                $display("pending %b seq %b rec %b emit %b ck %b g6 %b loader %b sop %b cut %b block %b ready %b middle %b", dut.u_frame_generator.slot_pending,
                         dut.u_frame_generator.sequencer.active, dut.u_frame_generator.record_valid,
                         dut.u_frame_generator.emit_active, dut.u_frame_generator.checkpoint_valid,
                         dut.u_frame_generator.g6.valid, dut.u_frame_generator.loader_busy, dut.new_sop, dut.new_cut, dut.u_tx_arbiter.take_block, dut.u_tx_arbiter.enter_ready, dut.u_tx_arbiter.middle);
            end
            if (data_frames > 4) fail($sformatf("%0d frames after STOP", data_frames));
            finish(scenario, -1);
        end

        // Random lengths, ACKs, NAKs and link control words
        "random": begin
            int seed;
            int naks;
            int spacing;
            if (!$value$plusargs("seed=%d", seed)) seed = 1;
            if (!$value$plusargs("spacing=%d", spacing)) spacing = 4;
            if ($test$plusargs("timeouts")) ack_timeout = 20'd400;
            void'($urandom(seed));
            script.push_back('{count: 600, length: 64, template_id: 3, class_id: 1, alternate: 1, step: 977});
            script.push_back('{count: 1500, length: 64, template_id: 5, class_id: 2, alternate: 0, step: 3});
            start_engine();
            wait_first_word();
            naks = 0;
            while (!gen_idle || cycle < 2000) begin
                int choice;
                wait_cycles(spacing + $urandom_range(0, 40));
                choice = $urandom_range(0, 9);
                if (choice < 5) begin
                    ack_all();
                end else if (choice < 8) begin
                    if (window_next != window_oldest) begin
                        send_control(int'(window_oldest) + $urandom_range(0, 12'(window_next - window_oldest) - 1), 1'b1);
                        naks++;
                    end
                end else begin
                    lcw_events.push_back(cycle);
                    if (ack_timeout != 0 && $urandom_range(0, 9) == 0) wait_cycles(600);
                end
                if (cycle > 150000) break;
            end
            wait_cycles(200);
            $display("%s: seed %0d, %0d NAKs sent", scenario, seed, naks);
            $display("  running %b ctx_done %b seq_act %b rec %b g6 %b sop %b cut %b block %b enter_ready %b oldest %0d next %0d free %0d gen_idle %b start_ok %b %b %b %b",
                     dut.replay_running, dut.u_retry_controller.context_done, dut.u_frame_generator.sequencer.active,
                     dut.u_frame_generator.record_valid, dut.new_valid, dut.new_sop, dut.new_cut,
                     dut.u_tx_arbiter.take_block, dut.u_tx_arbiter.enter_ready, window_oldest, window_next, dut.free_seq, gen_idle,
                     dut.u_frame_generator.window_room, dut.u_frame_generator.ring_room, dut.u_frame_generator.template_hit,
                     dut.u_frame_generator.credit_room);
            finish(scenario, -1);
        end

        // NAK of the newest frame while its descriptor write may still wait
        // in the write buffer
        "buffered_descriptor": begin
            script.push_back('{count: 4000, length: 64, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(60);
            // The ACK's descriptor read holds the bank in the cycle after the
            // frame's write, and the NAK's read comes one cycle later
            for (int n = 0; n < 60; n++) begin
                send_control(int'(window_next) - 1 - 2 * (n % 3), 1'b0);
                wait_cycles(1);
                send_control(int'(window_next), 1'b1);
                wait_cycles(30);
                ack_all();
                wait_cycles(20);
            end
            wait_cycles(40);
            $display("%s: %0d NAK descriptor reads served from the write buffer", scenario, nak_bypass);
            if (nak_bypass == 0) fail("no NAK read met its write in the buffer");
            finish(scenario, -1);
        end

        // Link control words between replayed 64-byte frames
        "lcw_replay": begin
            script.push_back('{count: 4000, length: 64, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(100);
            for (int n = 0; n < 4; n++) begin
                send_control(int'(window_next) - 60, 1'b1);
                repeat (20) begin
                    lcw_events.push_back(cycle);
                    wait_cycles(3);
                end
                ack_all();
                wait_cycles(30);
            end
            wait_cycles(100);
            $display("%s: %0d link control words during replays", scenario, replay_controls);
            if (replay_controls < 8) fail("link control words held back by the replays");
            if (early_controls != 0) fail($sformatf("%0d link control words ahead of a ready frame within 16 cycles", early_controls));
            finish(scenario, 0);
        end

        // An idle partner acknowledges every accepted frame at once, so a
        // control frame arrives in every cycle
        "ack_every_cycle": begin
            script.push_back('{count: 3000, length: 64, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            wait_cycles(60);
            idle_cycles = 0;
            repeat (2000) begin
                ack_all();
                wait_cycles(1);
            end
            $display("%s: free lag %0d frames", scenario, int'(12'(window_oldest - dut.free_seq)));
            finish(scenario, 0);
        end

        // A dropped jumbo frame cut by a NAK is regenerated and sent
        "drop_cut": begin
            drop_index  = 2;
            check_order = 1'b0;
            script.push_back('{count: 8, length: 3000, template_id: 1, class_id: 0, alternate: 0, step: 0});
            start_engine();
            wait_first_word();
            while (dut.u_frame_generator.frame_index < 3) @(negedge clk);
            wait_cycles(40);
            send_control(1, 1'b1);
            wait_cycles(600);
            if (!seen.exists(2)) fail("regenerated frame not sent");
            if (data_frames - replayed_frames != 8) fail($sformatf("%0d frames, expected 8", data_frames - replayed_frames));
            finish(scenario, -1);
        end

        default: begin
            $display("FAIL unknown scenario %s", scenario);
            $finish;
        end
        endcase
    end

    bit debug = 1'b0;
    int dump_file = 0;
    bit debug_idle = 1'b0;
    always @(negedge clk) begin
        if (debug && cycle < 60) begin
            $display("c%0d cmd %b/%b seq_act %b rec %b start %b tmpl_hit %b emit %b g6 %b take %b win %b ring %b tx %b",
                     cycle, cmd_valid, cmd_ready, dut.u_frame_generator.sequencer.active,
                     dut.u_frame_generator.record_valid, frame_start, dut.u_frame_generator.template_hit,
                     dut.u_frame_generator.emit_active, dut.u_frame_generator.g6.valid, dut.new_take,
                     dut.u_frame_generator.window_room, dut.u_frame_generator.ring_room, tx_valid);
        end
    end

    initial begin
        debug = $test$plusargs("debug");
        debug_idle = $test$plusargs("idle");
        if ($test$plusargs("dump")) begin
            dump_file = $fopen("frames.txt", "w");
        end
        #1000000;
        fail("timeout of the bench");
        finish(scenario, -1);
    end

endmodule
