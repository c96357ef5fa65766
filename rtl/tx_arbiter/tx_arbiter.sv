// =============================================================================
// tx_arbiter.sv     East output priority, formatter and output register
// =============================================================================

module tx_arbiter (
    input  logic         clk,
    input  logic         rst,

    // Replayed words
    input  logic         replay_valid,
    input  logic [511:0] replay_data,
    input  logic         replay_sop,
    input  logic         replay_eop,
    input  logic [5:0]   replay_empty,
    input  logic         replay_first,
    input  logic         replay_first_next,
    input  logic         replay_pending_next,
    input  logic         replay_running_next,
    input  logic         replay_commit,

    // New frame words
    input  logic         new_valid,
    input  logic [511:0] new_data,
    input  logic         new_sop,
    input  logic         new_eop,
    input  logic [5:0]   new_empty,
    input  logic         new_cut,
    input  logic         new_corrupt,
    input  logic         new_drop,
    input  logic [15:0]  new_storm,
    input  logic         enter_ready_next,
    output logic         new_take,
    output logic         new_write,
    output logic         kill_cut,

    // Link control word
    input  logic         lcw_pending,
    input  logic         lcw_nak,
    input  logic [11:0]  lcw_expect,
    input  logic [127:0] lcw_credit,
    output logic         lcw_sent,
    input  logic [19:0]  ack_timeout,
    input  logic [15:0]  pause_quanta_cfg,
    output logic         gap_request,
    input  logic         gap_grant,

    // East port
    output logic [511:0] tx_data,
    output logic         tx_valid,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [5:0]   tx_empty,
    output logic         tx_error,

    // Statistics
    output logic         stat_tx_frame,
    output logic [6:0]   stat_tx_bytes,
    output logic         stat_replayed_frame,
    output logic         stat_control_frame,
    output logic         stat_pause_frame,
    output logic         stat_dropped_frame,
    output logic         stat_corrupted_frame,
    output logic         stat_new_frame,
    output logic         stat_cut_frame
);

    typedef enum logic [2:0] {
        SEND_IDLE    = 3'd0,
        SEND_REPLAY  = 3'd1,
        SEND_NEW     = 3'd2,
        SEND_CONTROL = 3'd3,
        SEND_PAUSE   = 3'd4
    } send_t;

    logic         middle;
    logic         middle_new;
    logic         dropping;
    logic         draining;
    logic [16:0]  storm_left;
    logic [4:0]   since_control;
    logic         gap_wait;
    logic [5:0]   gap_slot;
    logic         replay_east;

    logic [511:0] control_word;
    logic [511:0] pause_word;

    // =========================================================================
    // Formatter
    // =========================================================================
    control_formatter u_formatter (
        .lcw_nak      (lcw_nak),
        .lcw_expect   (lcw_expect),
        .lcw_credit   (lcw_credit),
        .pause_quanta (pause_quanta_cfg),
        .control_word (control_word),
        .pause_word   (pause_word)
    );

    // =========================================================================
    // Replay and window state
    // =========================================================================
    // These registers load from the next states given by the retry controller
    // and the read window, so the choice starts from flops of this unit.
    logic replay_running;
    logic old_replay;
    logic enter_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            replay_running <= 1'b0;
            old_replay     <= 1'b0;
            enter_ready    <= 1'b1;
        end else begin
            replay_running <= replay_running_next;
            old_replay     <= replay_running_next | replay_pending_next;
            enter_ready    <= enter_ready_next;
        end
    end

    // =========================================================================
    // New frame gating
    // =========================================================================
    // Words of a cut frame already produced still go east after the commit,
    // up to the first replayed word, but are not written to the ring.
    logic take_block;
    logic write_block;
    logic new_ready;

    // In the commit cycle itself takes go on unless a replay was already
    // under way, so the commit reaches only the write enable.
    assign take_block  = old_replay & ~draining;
    assign write_block = replay_running | replay_commit;
    assign new_ready   = new_valid & ~take_block;

    // =========================================================================
    // Link control word refresh
    // =========================================================================
    // A word goes again once none has left for ACK_TIMEOUT cycles, so that a
    // lost word that returned credit is repaired when no frame flows.
    logic [19:0] control_age;
    logic [20:0] control_age_step;
    logic        refresh_due;
    logic        control_pending;

    // The compare with the configured timeout is made one cycle ahead, for
    // the age being written, so that the refresh comes from a flop and the
    // configuration register stays out of the east choice.
    assign control_age_step = {1'b0, control_age} + 21'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            control_age <= '0;
            refresh_due <= 1'b0;
        end else if (lcw_sent) begin
            control_age <= '0;
            refresh_due <= 1'b0;
        end else if (!refresh_due) begin
            control_age <= control_age_step[19:0];
            refresh_due <= (ack_timeout != 20'd0) & (control_age_step >= {1'b0, ack_timeout});
        end else begin
            refresh_due <= (ack_timeout != 20'd0) & (control_age >= ack_timeout);
        end
    end

    assign control_pending = lcw_pending | refresh_due;

    // =========================================================================
    // Choice
    // =========================================================================
    send_t send;
    logic  new_frame_ready;
    logic  storm_ready;
    logic  east_idle;
    logic  drop_take;

    // A frame may start in the cycle before the first replayed word. It is
    // cut to one word there, which keeps the east busy up to the replay.
    // The cycle that a replay holds for a link control word is not idle,
    // since the held replay word is ready behind it.
    assign new_frame_ready = new_ready & new_sop & ~new_drop & ~dropping & enter_ready;
    assign storm_ready     = (storm_left != 17'd0);
    assign east_idle       = ~storm_ready & ~new_frame_ready & ~gap_slot[5];

    always_comb begin
        send = SEND_IDLE;
        if (replay_valid) begin
            send = SEND_REPLAY;
        end else if (middle) begin
            if (middle_new && new_ready) begin
                send = SEND_NEW;
            end
        end else if (control_pending && (east_idle || since_control[4])) begin
            send = SEND_CONTROL;
        end else if (storm_ready) begin
            send = SEND_PAUSE;
        end else if (new_frame_ready) begin
            send = SEND_NEW;
        end
    end

    assign drop_take = new_ready & ~(middle & middle_new) & (dropping | (new_sop & new_drop & enter_ready));
    assign new_take  = (send == SEND_NEW) | drop_take;
    assign new_write = new_take & ~new_cut & ~write_block;
    assign kill_cut  = replay_first;
    assign lcw_sent  = (send == SEND_CONTROL);

    // =========================================================================
    // Output word
    // =========================================================================
    logic [511:0] word_data;
    logic         word_sop;
    logic         word_eop;
    logic [5:0]   word_empty;
    logic         word_cut;
    logic         word_corrupt;

    assign word_corrupt = (send == SEND_NEW) & new_eop & new_corrupt & ~new_cut;

    always_comb begin
        word_data  = new_data;
        word_sop   = new_sop;
        word_eop   = new_eop;
        word_empty = new_empty;
        case (send)
            SEND_REPLAY: begin
                word_data  = replay_data;
                word_sop   = replay_sop;
                word_eop   = replay_eop;
                word_empty = replay_empty;
            end
            SEND_CONTROL: begin
                word_data  = control_word;
                word_sop   = 1'b1;
                word_eop   = 1'b1;
                word_empty = 6'd0;
            end
            SEND_PAUSE: begin
                word_data  = pause_word;
                word_sop   = 1'b1;
                word_eop   = 1'b1;
                word_empty = 6'd0;
            end
            default: begin
            end
        endcase

        // Last FCS byte of a faulted first transmission
        for (int lane = 0; lane < 64; lane++) begin
            if (word_corrupt && (6'(lane) == 6'd63 - new_empty)) begin
                word_data[8*lane +: 8] = ~new_data[8*lane +: 8];
            end
        end

        // A frame in progress ends before the first replayed word
        word_cut = ((send == SEND_REPLAY) | (send == SEND_NEW)) & ~word_eop & replay_first_next;
        if (word_cut) begin
            word_eop   = 1'b1;
            word_empty = 6'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tx_valid <= 1'b0;
            tx_sop   <= 1'b0;
            tx_eop   <= 1'b0;
            tx_empty <= 6'd0;
            tx_error <= 1'b0;
        end else begin
            tx_valid <= (send != SEND_IDLE);
            tx_sop   <= (send != SEND_IDLE) & word_sop;
            tx_eop   <= (send != SEND_IDLE) & word_eop;
            tx_empty <= (send != SEND_IDLE) ? word_empty : 6'd0;
            tx_error <= word_cut;
        end
    end

    // The data register loads in every cycle and is left without a clock
    // gate. Its enable would be the whole east choice, due at the gate's
    // clock pin ahead of the registers, and a word is sent in most cycles.
    always_ff @(posedge clk) begin
        tx_data <= word_data;
    end

    // =========================================================================
    // Frame state
    // =========================================================================
    always_ff @(posedge clk) begin
        if (rst) begin
            middle        <= 1'b0;
            middle_new    <= 1'b0;
            dropping      <= 1'b0;
            draining      <= 1'b0;
            storm_left    <= 17'd0;
            since_control <= 5'd16;
            gap_wait      <= 1'b0;
            gap_slot      <= 6'd0;
            replay_east   <= 1'b0;
            gap_request   <= 1'b0;
        end else begin
            if ((send == SEND_REPLAY) || (send == SEND_NEW)) begin
                middle     <= ~word_eop;
                middle_new <= (send == SEND_NEW);
            end

            // The rest of a cut frame is removed from the generator
            if (kill_cut) begin
                dropping <= 1'b0;
            end else if (drop_take) begin
                dropping <= ~new_eop;
            end

            if (replay_first) begin
                draining <= 1'b0;
            end else if (replay_commit && !old_replay) begin
                draining <= 1'b1;
            end

            if (new_write && new_eop) begin
                storm_left <= storm_left + {1'b0, new_storm} - {16'd0, send == SEND_PAUSE};
            end else if (send == SEND_PAUSE) begin
                storm_left <= storm_left - 17'd1;
            end

            if (send == SEND_CONTROL) begin
                since_control <= 5'd1;
            end else if (!since_control[4]) begin
                since_control <= since_control + 5'd1;
            end

            // Room for a link control word between replayed frames. A held
            // issue cycle reaches the east choice 6 cycles after its grant,
            // so a request raised at since_control 9 places the word at the
            // first replay boundary at least 16 cycles after the last one.
            // Requests wait for the first replayed word, because words
            // still leave under the 16-cycle rule up to it. A word sent in
            // a hole of the replay withdraws the request, and so does a
            // restart, which must wait for its own first word.
            gap_slot <= {gap_slot[4:0], gap_grant};
            if (replay_commit) begin
                replay_east <= 1'b0;
            end else if (replay_first) begin
                replay_east <= 1'b1;
            end else if (!replay_running) begin
                replay_east <= 1'b0;
            end
            if (gap_grant) begin
                gap_request <= 1'b0;
                gap_wait    <= 1'b1;
            end else if (replay_east && replay_running && control_pending && (since_control >= 5'd9) && !gap_wait) begin
                gap_request <= 1'b1;
            end
            if (gap_slot[5] || !replay_running) begin
                gap_wait <= 1'b0;
            end
            if ((send == SEND_CONTROL) || !replay_running || replay_commit) begin
                gap_request <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Statistics
    // =========================================================================
    // Every count is taken from a register beside the output register. The
    // word after a core reset leaves in the first cycle out of reset, while
    // the statistics reset still holds, and a count taken from the choice
    // would be lost. The register also keeps the east choice off the long
    // wires to the statistics block.
    logic control_sent;
    logic replayed_sent;
    logic pause_sent;
    logic dropped_written;
    logic corrupted_sent;
    logic new_written;
    logic cut_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            control_sent    <= 1'b0;
            replayed_sent   <= 1'b0;
            pause_sent      <= 1'b0;
            dropped_written <= 1'b0;
            corrupted_sent  <= 1'b0;
            new_written     <= 1'b0;
            cut_sent        <= 1'b0;
        end else begin
            control_sent    <= (send == SEND_CONTROL);
            replayed_sent   <= (send == SEND_REPLAY) & replay_eop;
            pause_sent      <= (send == SEND_PAUSE);
            dropped_written <= new_write & new_eop & new_drop;
            corrupted_sent  <= word_corrupt;
            new_written     <= new_write & new_eop;
            cut_sent        <= word_cut | ((send == SEND_NEW) & new_eop & ~new_write);
        end
    end

    assign stat_tx_frame        = tx_valid & tx_eop;
    assign stat_tx_bytes        = tx_valid ? (tx_eop ? (7'd64 - {1'b0, tx_empty}) : 7'd64) : 7'd0;
    assign stat_replayed_frame  = replayed_sent;
    assign stat_control_frame   = control_sent;
    assign stat_pause_frame     = pause_sent;
    assign stat_dropped_frame   = dropped_written;
    assign stat_corrupted_frame = corrupted_sent;
    assign stat_new_frame       = new_written;
    assign stat_cut_frame       = cut_sent;

endmodule
