// =============================================================================
// tb_rx_tx.sv     Turnarounds measured from the west port to the east port
// =============================================================================

module tb_rx_tx;
    import crc32_pkg::*;

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   cycle = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // =========================================================================
    // West port
    // =========================================================================
    logic [511:0] rx_data = '0;
    logic         rx_valid = 1'b0;
    logic         rx_sop = 1'b0;
    logic         rx_eop = 1'b0;
    logic [5:0]   rx_empty = '0;
    logic         rx_error = 1'b0;

    // =========================================================================
    // Receive decoder and transmit path
    // =========================================================================
    logic         nak_hint_valid;
    logic [11:0]  nak_hint_seq;
    logic         nak_hint_flag;
    logic         nak_early_valid;
    logic [11:0]  nak_early_seq;
    logic         nak_fcs_good;
    logic         control_early_valid;
    logic         ctl_valid;
    logic [11:0]  ctl_expect;
    logic         ctl_nak;
    logic [127:0] ctl_credit;
    logic         pause_valid;
    logic [15:0]  pause_quanta;
    logic         lcw_pending;
    logic         lcw_nak;
    logic [11:0]  lcw_expect;
    logic [127:0] lcw_credit;
    logic         lcw_sent;
    logic [11:0]  rx_expected;
    logic [139:0] rx_stat_inc;

    logic [511:0] tx_data;
    logic         tx_valid;
    logic         tx_sop;
    logic         tx_eop;
    logic [5:0]   tx_empty;
    logic         tx_error;

    logic         cmd_valid = 1'b0;
    logic [15:0]  cmd_count = '0;
    logic [13:0]  cmd_length = 14'd64;
    logic         cmd_ready;
    logic         gen_idle;
    logic [31:0]  next_frame_index;
    logic         frame_start;
    logic         tmpl_rd_en;
    logic [6:0]   tmpl_rd_addr;
    logic [63:0]  tmpl_rd_data = '0;
    logic         tmpl_loading;
    logic         replay_active;
    logic         paused;
    logic [11:0]  window_oldest;
    logic [11:0]  window_next;
    logic [127:0] credit_returned;
    logic [127:0] credit_consumed;
    logic [195:0] stat_inc;

    rx_decoder u_rx (
        .clk            (clk),
        .rst            (rst),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_sop         (rx_sop),
        .rx_eop         (rx_eop),
        .rx_empty       (rx_empty),
        .rx_error       (rx_error),
        .nak_hint_valid (nak_hint_valid),
        .nak_hint_seq   (nak_hint_seq),
        .nak_hint_flag  (nak_hint_flag),
        .control_early_valid (control_early_valid),
        .nak_early_valid (nak_early_valid),
        .nak_early_seq  (nak_early_seq),
        .nak_fcs_good   (nak_fcs_good),
        .ctl_valid      (ctl_valid),
        .ctl_expect     (ctl_expect),
        .ctl_nak        (ctl_nak),
        .ctl_credit     (ctl_credit),
        .pause_valid    (pause_valid),
        .pause_quanta   (pause_quanta),
        .lcw_pending    (lcw_pending),
        .lcw_nak        (lcw_nak),
        .lcw_expect     (lcw_expect),
        .lcw_credit     (lcw_credit),
        .lcw_sent       (lcw_sent),
        .rx_expected    (rx_expected),
        .stat_inc       (rx_stat_inc)
    );

    tx_path u_tx (
        .clk               (clk),
        .rst               (rst),
        .nak_hint_valid    (nak_hint_valid),
        .nak_hint_seq      (nak_hint_seq),
        .nak_hint_flag     (nak_hint_flag),
        .control_early_valid (control_early_valid),
        .nak_early_valid   (nak_early_valid),
        .nak_early_seq     (nak_early_seq),
        .nak_fcs_good      (nak_fcs_good),
        .ctl_valid         (ctl_valid),
        .ctl_expect        (ctl_expect),
        .ctl_nak           (ctl_nak),
        .ctl_credit        (ctl_credit),
        .pause_valid       (pause_valid),
        .pause_quanta      (pause_quanta),
        .lcw_pending       (lcw_pending),
        .lcw_nak           (lcw_nak),
        .lcw_expect        (lcw_expect),
        .lcw_credit        (lcw_credit),
        .lcw_sent          (lcw_sent),
        .tx_data           (tx_data),
        .tx_valid          (tx_valid),
        .tx_sop            (tx_sop),
        .tx_eop            (tx_eop),
        .tx_empty          (tx_empty),
        .tx_error          (tx_error),
        .cmd_valid         (cmd_valid),
        .cmd_count         (cmd_count),
        .cmd_length        (cmd_length),
        .cmd_template      (4'd0),
        .cmd_class         (3'd0),
        .cmd_alternate     (1'b0),
        .cmd_step          (14'd0),
        .cmd_ready         (cmd_ready),
        .engine_start      (1'b0),
        .engine_stop       (1'b0),
        .gen_idle          (gen_idle),
        .next_frame_index  (next_frame_index),
        .frame_start       (frame_start),
        .fault_corrupt     (1'b0),
        .fault_drop        (1'b0),
        .fault_storm       (1'b0),
        .fault_storm_count (16'd0),
        .tmpl_rd_en        (tmpl_rd_en),
        .tmpl_rd_addr      (tmpl_rd_addr),
        .tmpl_rd_data      (tmpl_rd_data),
        .tmpl_loading      (tmpl_loading),
        .ack_timeout       (20'd0),
        .credit_enable     (8'd0),
        .pause_quanta_cfg  (16'd256),
        .prbs_seed         (31'h7FFF_FFFF),
        .replay_active     (replay_active),
        .paused            (paused),
        .window_oldest     (window_oldest),
        .window_next       (window_next),
        .credit_returned   (credit_returned),
        .credit_consumed   (credit_consumed),
        .stat_inc          (stat_inc)
    );

    always @(posedge clk) begin
        if (tmpl_rd_en) begin
            tmpl_rd_data <= {8{1'b0, tmpl_rd_addr}};
        end
    end

    // =========================================================================
    // Partner words
    // =========================================================================
    int failures = 0;

    function automatic logic [511:0] one_word_frame(input logic [15:0] ethertype, input logic [7:0] opcode,
                                                    input logic [7:0] flags, input logic [11:0] field);
        logic [511:0] word;
        logic [31:0]  crc;
        word = '0;
        word[47:0]      = 48'h0E_00_00_C2_80_01;
        word[95:48]     = 48'h00_00_00_00_00_04;
        word[12*8 +: 8] = ethertype[15:8];
        word[13*8 +: 8] = ethertype[7:0];
        word[14*8 +: 8] = opcode;
        word[15*8 +: 8] = flags;
        word[16*8 +: 8] = {4'd0, field[11:8]};
        word[17*8 +: 8] = field[7:0];
        crc = 32'hFFFF_FFFF;
        for (int b = 0; b < 60; b++) crc = crc32_byte(crc, word[8*b +: 8]);
        word[60*8 +: 32] = ~crc;
        return word;
    endfunction

    // The word is at the west port from this falling edge to the next rising
    // edge, which is its cycle 0
    int west_cycle;

    task automatic send_word(input logic [511:0] word);
        @(negedge clk);
        west_cycle = cycle;
        rx_data  = word;
        rx_valid = 1'b1;
        rx_sop   = 1'b1;
        rx_eop   = 1'b1;
        @(negedge clk);
        rx_valid = 1'b0;
        rx_sop   = 1'b0;
        rx_eop   = 1'b0;
    endtask

    // =========================================================================
    // East monitor
    // =========================================================================
    int nak_eop = -1;
    int nak_seq = -1;
    int ack_eop = -1;
    int nak_latency [$];
    int ack_latency [$];

    always @(negedge clk) begin
        if (!rst && tx_valid && tx_sop) begin
            if (tx_data[14*8 +: 8] == 8'h01 && nak_eop >= 0
                && {tx_data[16*8 +: 4], tx_data[17*8 +: 8]} == 12'(nak_seq) && cycle - nak_eop <= 12) begin
                nak_latency.push_back(cycle - nak_eop);
                nak_eop = -1;
            end
            if (tx_data[14*8 +: 8] == 8'h02 && ack_eop >= 0) begin
                ack_latency.push_back(cycle - ack_eop);
                ack_eop = -1;
            end
        end
    end

    // =========================================================================
    // Runs
    // =========================================================================
    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Link control word after an accepted DATA frame, east idle
        repeat (20) @(negedge clk);
        for (int n = 0; n < 8; n++) begin
            send_word(one_word_frame(16'h88B5, 8'h01, 8'h00, 12'(n)));
            ack_eop = west_cycle;
            repeat (20) @(negedge clk);
        end

        // NAKs during line-rate 64-byte frames
        cmd_count = 16'd3000;
        cmd_valid = 1'b1;
        while (!cmd_ready) @(negedge clk);
        @(negedge clk);
        cmd_valid = 1'b0;
        repeat (100) @(negedge clk);
        for (int n = 0; n < 10; n++) begin
            nak_seq = int'(window_next) - 20 - n % 2;
            send_word(one_word_frame(16'h88B5, 8'h02, 8'h01, 12'(nak_seq)));
            nak_eop = west_cycle;
            repeat (40) @(negedge clk);
            send_word(one_word_frame(16'h88B5, 8'h02, 8'h00, window_next - 12'd10));
            repeat (40) @(negedge clk);
        end

        $display("ack_latency %p", ack_latency);
        $display("nak_latency %p", nak_latency);
        if (ack_latency.size() != 8) begin
            $display("FAIL %0d link control words, expected 8", ack_latency.size());
            failures++;
        end
        foreach (ack_latency[i]) if (ack_latency[i] != 6) failures++;
        if (nak_latency.size() != 10) begin
            $display("FAIL %0d replays, expected 10", nak_latency.size());
            failures++;
        end
        foreach (nak_latency[i]) if (nak_latency[i] != 11) failures++;
        if (failures == 0) $display("PASS rx_tx");
        else $display("FAIL rx_tx (%0d failures)", failures);
        $finish;
    end

endmodule
