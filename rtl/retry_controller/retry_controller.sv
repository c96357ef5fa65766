// =============================================================================
// retry_controller.sv     Retry window, NAK and timeout replay, credits
// =============================================================================

module retry_controller (
    input  logic         clk,
    input  logic         rst,

    // Receive side
    input  logic         nak_hint_valid,
    input  logic [11:0]  nak_hint_seq,
    input  logic         nak_hint_flag,
    input  logic         control_early_valid,
    input  logic         nak_early_valid,
    input  logic [11:0]  nak_early_seq,
    input  logic         nak_fcs_good,
    input  logic         ctl_valid,
    input  logic [11:0]  ctl_expect,
    input  logic         ctl_nak,
    input  logic [127:0] ctl_credit,
    input  logic [127:0] ctl_credit_next,

    input  logic [19:0]  ack_timeout,

    // Generator
    input  logic         charge_valid,
    input  logic [2:0]   charge_class,
    input  logic [7:0]   charge_units,
    input  logic         restore,
    output logic [11:0]  free_seq,
    output logic [15:0]  free_pointer,
    output logic [127:0] credit_available,
    output logic [127:0] credit_restored_held,
    output logic [127:0] credit_restored_update,
    output logic         committed_pending,
    output logic [2:0]   committed_pending_class,
    output logic [7:0]   committed_pending_units,
    output logic         replay_commit,
    output logic         enter_ready_next,

    // Frames entering the window
    input  logic         enter_valid,
    input  logic [14:0]  enter_offset,
    input  logic [13:0]  enter_length,
    input  logic [2:0]   enter_class,
    input  logic [1:0]   enter_flags,

    // Ring read requests
    output logic         active_valid,
    output logic [14:0]  active_address,
    output logic         active_sop,
    output logic         active_eop,
    output logic [5:0]   active_empty,
    output logic         active_first,
    output logic         shadow_valid,
    output logic [14:0]  shadow_address,
    output logic         shadow_sop,
    output logic         shadow_eop,
    output logic [5:0]   shadow_empty,
    output logic         shadow_first,
    output logic         use_shadow,
    output logic         replay_running,
    output logic         replay_running_next,

    // Link control word room during a replay
    input  logic         gap_request,
    output logic         gap_grant,

    // Status and statistics
    output logic [11:0]  window_oldest,
    output logic [11:0]  window_next,
    output logic [127:0] credit_returned,
    output logic [127:0] credit_consumed,
    output logic         stat_ack_invalid,
    output logic         stat_nak_invalid,
    output logic         stat_replay_start,
    output logic         stat_timeout
);

    // =========================================================================
    // Window
    // =========================================================================
    logic [11:0] oldest;
    logic [11:0] next;
    logic [11:0] next_following;
    logic [11:0] free_issue;
    logic [15:0] pointer_free;
    logic [11:0] seq_free;

    // =========================================================================
    // ACK part, cycle 5
    // =========================================================================
    logic [11:0] ack_distance;
    logic [11:0] window_span;
    logic        ack_in_window;
    logic        ack_apply;
    logic        ack_applied;
    logic        running;
    logic        running_next;

    assign ack_distance  = ctl_expect - oldest;
    assign window_span   = next - oldest;
    assign ack_in_window = (ack_distance <= window_span);
    assign ack_apply     = ctl_valid & ack_in_window;

    // =========================================================================
    // Shadow pipeline of the NAKs in flight
    // =========================================================================
    // A control frame whose NAK flag is set opens a shadow at cycle 2 with a
    // context of its own, because its FCS is known only at cycle 5. Stages 1
    // to 3 hold the shadows at cycles 3 to 5, one per cycle, so up to three
    // shadows and the running replay hold the four contexts.
    localparam int CONTEXTS = 4;

    logic [3:1]        shadow_age;
    logic [3:1][1:0]   shadow_context;
    logic [3:1][11:0]  shadow_number;
    logic [3:1][11:0]  shadow_base;
    logic [3:1]        shadow_inside;
    logic [3:1]        shadow_timed;
    logic [3:1]        window_end_hint;
    logic              shadow_busy;
    logic              shadow_timeout;
    logic              timeout_held;
    logic [11:0]       shadow_seq;
    logic [1:0]        active_index;
    logic [1:0]        active_index_next;
    logic [1:0]        restart_index;
    logic [1:0]        idle_index;
    logic [CONTEXTS-1:0] context_held;
    logic              hint_read;
    logic              probe_read;
    logic              probe_grant;
    logic [11:0]       hint_seq;
    logic              hint_inside;
    logic              timeout_fire;
    logic              timeout_inject;
    logic [3:0]        early_inside;
    logic [1:0]        early_open;
    logic              hint_clean;
    logic [3:0]        hint_window;
    logic [1:0]        hint_open;
    logic              entered;
    logic              hint_window_now;
    logic              control_clean;
    logic [2:1]        ack_ahead_valid;
    logic [2:1][11:0]  ack_ahead_seq;
    logic [2:0]        ack_passes;
    logic              hint_passed;
    logic              hint_open_now;

    logic        check_current;
    logic        check_previous;
    logic        check_current_q;
    logic        check_previous_q;
    logic        check_selected;
    logic        commit;

    // Window check. The read of cycle 2 is valid when e lay inside the
    // window then. At cycle 4 e must not be behind the oldest frame as it
    // stands, or as the control frame one cycle ahead may set it at the end
    // of the cycle. All distances are taken from the oldest frame recorded
    // with the read, so an ACK of a frame that entered later cannot wrap them.
    function automatic logic in_range(input logic [11:0] value, input logic [11:0] base, input logic [11:0] limit);
        logic [11:0] offset;
        logic [11:0] span;
        offset = value - base;
        span   = limit - base;
        return offset < span;
    endfunction

    function automatic logic not_behind(input logic [11:0] value, input logic [11:0] base, input logic [11:0] floor);
        logic [11:0] offset;
        logic [11:0] moved;
        offset = value - base;
        moved  = floor - base;
        return offset >= moved;
    endfunction

    assign hint_seq       = nak_hint_valid ? nak_hint_seq : oldest;
    assign hint_inside    = in_range(hint_seq, oldest, next);
    assign check_current  = shadow_inside[2] & not_behind(shadow_number[2], shadow_base[2], oldest);
    assign check_previous = shadow_inside[2] & not_behind(shadow_number[2], shadow_base[2], ctl_expect);
    assign check_selected = ack_applied ? check_previous_q : check_current_q;
    assign commit         = shadow_age[3] & check_selected
                          & (shadow_timed[3] | (ctl_valid & ctl_nak));

    assign shadow_seq     = shadow_number[3];
    assign shadow_timeout = shadow_timed[3];
    assign shadow_busy    = (shadow_age != 3'd0);
    assign timeout_held   = |(shadow_age & shadow_timed);

    // Window test of cycle 2, made at cycle 1
    //
    // e is judged one cycle ahead against every window that cycle 2 can
    // hold: oldest as it stands or moved by this cycle's ACK, next as it
    // stands or stepped by this cycle's entry. The registered moves pick the
    // result, so that the NAK hint stays off the read choice and a NAK that
    // can never replay takes no bank from the running replay.
    assign early_inside[0] = in_range(nak_early_seq, oldest, next);
    assign early_inside[1] = in_range(nak_early_seq, oldest, next_following);
    assign early_inside[2] = in_range(nak_early_seq, ctl_expect, next);
    assign early_inside[3] = in_range(nak_early_seq, ctl_expect, next_following);
    assign early_open[0]   = (nak_early_seq != next);
    assign early_open[1]   = (nak_early_seq != next_following);

    always_ff @(posedge clk) begin
        if (rst) begin
            hint_clean <= 1'b0;
            entered    <= 1'b0;
        end else begin
            hint_clean <= nak_early_valid;
            entered    <= enter_valid;
        end
        hint_window <= early_inside;
        hint_open   <= early_open;
    end

    assign hint_window_now = hint_window[{ack_applied, entered}];
    assign hint_open_now   = hint_open[entered];

    // ACKs in flight, made at cycle 1
    //
    // Good control words at cycles 2 to 4 apply their ACK part before the
    // NAK's check at cycle 4. One whose expected sequence lies inside the
    // window and beyond e moves oldest past e, so that NAK can never commit
    // and makes no read. An ACK outside the window now is left out, which
    // only keeps a read that a later window might have saved.
    always_ff @(posedge clk) begin
        if (rst) begin
            control_clean   <= 1'b0;
            ack_ahead_valid <= '0;
        end else begin
            control_clean   <= control_early_valid;
            ack_ahead_valid <= {ack_ahead_valid[1], control_clean & nak_fcs_good};
        end
        ack_ahead_seq <= {ack_ahead_seq[1], nak_hint_seq};
    end

    always_comb begin
        ack_passes[0] = control_clean & nak_fcs_good & in_range(nak_early_seq, oldest, nak_hint_seq)
                      & ~in_range(next, oldest, nak_hint_seq);
        for (int k = 1; k <= 2; k++) begin
            ack_passes[k] = ack_ahead_valid[k] & in_range(nak_early_seq, oldest, ack_ahead_seq[k])
                          & ~in_range(next, oldest, ack_ahead_seq[k]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hint_passed <= 1'b0;
        end else begin
            hint_passed <= |ack_passes;
        end
    end

    // Only a NAK with a good FCS and e inside the window that no ACK in
    // flight passes, or a timeout, takes a shadow. Other control frames read the descriptor of e for the free
    // pointer, after the replay prefetch.
    assign timeout_inject = timeout_fire & ~nak_hint_valid & ~shadow_busy & ~running;
    assign hint_read      = (hint_clean & nak_fcs_good & hint_window_now & ~hint_passed) | timeout_inject;
    assign probe_read     = nak_hint_valid & ~nak_hint_flag & hint_open_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            shadow_age       <= 3'd0;
            window_end_hint  <= 3'd0;
            check_current_q  <= 1'b0;
            check_previous_q <= 1'b0;
            ack_applied      <= 1'b0;
        end else begin
            shadow_age       <= {shadow_age[2:1], hint_read};
            window_end_hint  <= {window_end_hint[2:1], nak_hint_valid & (nak_hint_seq == next)};
            check_current_q  <= check_current;
            check_previous_q <= check_previous;
            ack_applied      <= ack_apply;
        end
    end

    always_ff @(posedge clk) begin
        shadow_context[1] <= restart_index;
        shadow_number[1]  <= hint_seq;
        shadow_base[1]    <= oldest;
        shadow_inside[1]  <= hint_inside;
        shadow_timed[1]   <= ~nak_hint_valid;
        for (int s = 2; s <= 3; s++) begin
            shadow_context[s] <= shadow_context[s-1];
            shadow_number[s]  <= shadow_number[s-1];
            shadow_base[s]    <= shadow_base[s-1];
            shadow_inside[s]  <= shadow_inside[s-1];
            shadow_timed[s]   <= shadow_timed[s-1];
        end
    end

    // Context choice at cycle 2. A context held by no shadow and no running
    // replay is taken. When all four are held, the one that this cycle's
    // commit decision leaves free is taken, as for two contexts.
    always_comb begin
        for (int c = 0; c < CONTEXTS; c++) begin
            context_held[c] = (running & (active_index == 2'(c)));
            for (int s = 1; s <= 3; s++) begin
                context_held[c] |= shadow_age[s] & (shadow_context[s] == 2'(c));
            end
        end
        idle_index = 2'd0;
        for (int c = CONTEXTS - 1; c >= 0; c--) begin
            if (!context_held[c]) idle_index = 2'(c);
        end
    end

    assign active_index_next = commit ? shadow_context[3] : active_index;
    assign restart_index     = (context_held != '1) ? idle_index
                             : (commit ? active_index : shadow_context[3]);

    // =========================================================================
    // Replay contexts
    // =========================================================================
    logic [CONTEXTS-1:0]        context_restart;
    logic [CONTEXTS-1:0]        context_prefetch;
    logic [CONTEXTS-1:0]        context_request;
    logic [CONTEXTS-1:0][11:0]  context_seq;
    logic [CONTEXTS-1:0]        context_grant;
    logic [CONTEXTS-1:0]        context_landing;
    logic [CONTEXTS-1:0][33:0]  context_data;
    logic [CONTEXTS-1:0]        second_request;
    logic [CONTEXTS-1:0][11:0]  second_seq;
    logic [CONTEXTS-1:0]        second_grant;
    logic [CONTEXTS-1:0]        second_landing;
    logic [CONTEXTS-1:0][33:0]  second_data;
    logic [CONTEXTS-1:0]        context_ahead;
    logic [CONTEXTS-1:0]        context_issue;
    logic [CONTEXTS-1:0]        context_hold;
    logic [CONTEXTS-1:0]        word_valid;
    logic [CONTEXTS-1:0][14:0]  word_address;
    logic [CONTEXTS-1:0]        word_sop;
    logic [CONTEXTS-1:0]        word_eop;
    logic [CONTEXTS-1:0][5:0]   word_empty;
    logic [CONTEXTS-1:0]        word_first;
    logic [CONTEXTS-1:0]        context_boundary;
    logic [CONTEXTS-1:0]        context_done;
    logic [CONTEXTS-1:0][1:0]   context_generation;
    logic [1:0]                 issue_index;
    logic                       replay_end;

    assign issue_index = active_index_next;

    // A shadow whose e lay outside the window at its read can never commit,
    // so it reads no further descriptors
    always_comb begin
        for (int c = 0; c < CONTEXTS; c++) begin
            context_restart[c]  = hint_read & (restart_index == 2'(c));
            context_prefetch[c] = running & (active_index == 2'(c));
            for (int s = 1; s <= 3; s++) begin
                context_prefetch[c] |= shadow_age[s] & shadow_inside[s] & (shadow_context[s] == 2'(c));
            end
            context_issue[c]    = (shadow_age[2] & (shadow_context[2] == 2'(c)))
                                | ((issue_index == 2'(c)) & (running | commit));
            context_hold[c]     = (issue_index == 2'(c)) & gap_request & running & ~commit;
        end
    end

    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
        replay_context u_context (
            .clk             (clk),
            .rst             (rst),
            .restart         (context_restart[c]),
            .restart_seq     (hint_seq),
            .end_seq         (next),
            .prefetch_enable (context_prefetch[c]),
            .read_request    (context_request[c]),
            .read_seq        (context_seq[c]),
            .read_grant      (context_grant[c]),
            .second_request  (second_request[c]),
            .second_seq      (second_seq[c]),
            .second_grant    (second_grant[c]),
            .landing_valid   (context_landing[c]),
            .landing_data    (context_data[c][33:5]),
            .second_landing  (second_landing[c]),
            .second_data     (second_data[c][33:5]),
            .ahead           (context_ahead[c]),
            .issue_enable    (context_issue[c]),
            .issue_hold      (context_hold[c]),
            .word_valid      (word_valid[c]),
            .word_address    (word_address[c]),
            .word_sop        (word_sop[c]),
            .word_eop        (word_eop[c]),
            .word_empty      (word_empty[c]),
            .word_first      (word_first[c]),
            .frame_boundary  (context_boundary[c]),
            .done            (context_done[c])
        );
    end

    assign gap_grant = running & ~commit & gap_request & context_boundary[issue_index];

    // Active word for the read window. Both candidates come from registered
    // indices and the commit only picks one.
    logic [1:0] committing_index;

    assign committing_index = shadow_context[3];
    assign active_valid   = commit ? word_valid[committing_index] : (word_valid[active_index] & running);
    assign active_address = commit ? word_address[committing_index] : word_address[active_index];
    assign active_sop     = commit ? word_sop[committing_index] : word_sop[active_index];
    assign active_eop     = commit ? word_eop[committing_index] : word_eop[active_index];
    assign active_empty   = commit ? word_empty[committing_index] : word_empty[active_index];
    assign active_first   = commit ? word_first[committing_index] : word_first[active_index];

    // First word of the shadow at cycle 4
    assign shadow_valid   = shadow_age[2] & word_valid[shadow_context[2]];
    assign shadow_address = word_address[shadow_context[2]];
    assign shadow_sop     = word_sop[shadow_context[2]];
    assign shadow_eop     = word_eop[shadow_context[2]];
    assign shadow_empty   = word_empty[shadow_context[2]];
    assign shadow_first   = word_first[shadow_context[2]];
    assign use_shadow     = commit;

    assign replay_end   = running & ~commit & context_done[active_index];
    assign running_next = commit | (running & ~replay_end);

    always_ff @(posedge clk) begin
        if (rst) begin
            active_index <= 2'd0;
            running      <= 1'b0;
        end else begin
            active_index <= active_index_next;
            running      <= running_next;
        end
    end

    // The transmit arbiter registers its own copy of the running state from
    // running_next. replay_running is left for the status register only.
    assign replay_running      = running;
    assign replay_running_next = running_next;
    assign replay_commit       = commit;

    // =========================================================================
    // Descriptor reads: NAK, prefetch, ACK probe, buffered write, free
    // =========================================================================
    // Sources in priority order: the shadow's first read, the running
    // replay's prefetch, the shadows' prefetch from the youngest shadow up,
    // the running replay's second read, the probe of an ACK and the
    // background free. The probe comes after the prefetch, so control frames
    // in a row never hold a replay of short frames, and an ACK without its
    // probe is freed in the background.
    localparam int SOURCES = CONTEXTS + 3;
    localparam int SOURCE_HINT = 0;
    localparam int SOURCE_SECOND = CONTEXTS + 1;
    localparam int SOURCE_FREE = CONTEXTS + 2;

    typedef enum logic [2:0] {
        READ_CONTEXT0 = 3'd0,
        READ_CONTEXT1 = 3'd1,
        READ_CONTEXT2 = 3'd2,
        READ_CONTEXT3 = 3'd3,
        READ_FREE     = 3'd4,
        READ_PROBE    = 3'd5
    } read_kind_t;

    logic [1:0]                     read_valid;
    logic [1:0][7:0]                read_row;
    logic [1:0][SOURCES-1:0]        read_choice;
    logic [SOURCES-1:0][7:0]        read_candidates;
    read_kind_t [1:0]               read_kind;
    logic [1:0][1:0]                read_generation;
    logic [1:0][11:0]               read_free_seq;
    logic [1:0][11:0]               stage1_free_seq;
    logic [1:0][11:0]               stage2_free_seq;
    logic                           free_request;
    logic [1:0]                     free_grant;
    logic [1:0]                     write_valid;
    logic [1:0][2:0]                buffered;
    logic [4:0][1:0]                rank_index;
    logic [4:0]                     rank_valid;
    logic                           restarted;
    logic                           running_yield;
    logic                           running_first_free;
    logic                           running_second;

    logic [1:0]        bank_read;
    logic [1:0]        bank_write;
    logic [1:0][7:0]   bank_address;
    logic [1:0][33:0]  bank_wdata;
    logic [1:0][33:0]  bank_rdata;
    logic [1:0][33:0]  read_data;

    logic [1:0]        read_second;
    logic [1:0]        stage1_valid;
    read_kind_t [1:0]  stage1_kind;
    logic [1:0][1:0]   stage1_generation;
    logic [1:0]        stage1_second;
    logic [1:0]        stage2_valid;
    read_kind_t [1:0]  stage2_kind;
    logic [1:0][1:0]   stage2_generation;
    logic [1:0]        stage2_second;

    assign free_request = (free_issue != oldest);

    // Each source row is compared with the write buffers in parallel, and
    // read_choice names the source taken
    always_comb begin
        read_candidates[SOURCE_HINT] = hint_seq[8:1];
        for (int c = 0; c < CONTEXTS; c++) begin
            read_candidates[c + 1] = context_seq[c][8:1];
        end
        read_candidates[SOURCE_SECOND] = second_seq[active_index][8:1];
        read_candidates[SOURCE_FREE]   = free_issue[8:1];
    end

    // Prefetch ranks
    //
    // The running replay reads ahead of the shadows, because a shadow may
    // belong to a control frame that fails its FCS. Its second read lets it
    // hold up to eight descriptors, and with six or more it yields to the
    // shadows, which need a read in each of cycles 3 to 5 to replay without
    // a gap. Six cover four hint reads in a row on the bank it needs next.
    //
    // A replay restarted one cycle ago also yields while the oldest shadow
    // is set to commit, because its reads would land after that commit.
    always_ff @(posedge clk) begin
        if (rst) begin
            restarted <= 1'b0;
        end else begin
            restarted <= commit;
        end
    end

    assign running_yield = context_ahead[active_index] | (restarted & shadow_age[3] & check_selected);

    assign rank_index = {active_index, shadow_context[3], shadow_context[2], shadow_context[1], active_index};
    assign rank_valid = {running & running_yield, shadow_age[3], shadow_age[2], shadow_age[1],
                         running & ~running_yield};

    assign running_first_free = ~(hint_read & (hint_seq[0] == context_seq[active_index][0]));
    assign running_second     = running & ~running_yield & running_first_free
                              & context_request[active_index] & second_request[active_index];

    always_comb begin
        context_grant = '0;
        second_grant  = '0;
        free_grant    = 2'b00;
        probe_grant   = 1'b0;
        for (int p = 0; p < 2; p++) begin
            read_valid[p]      = 1'b0;
            read_row[p]        = 8'd0;
            read_choice[p]     = '0;
            read_kind[p]       = READ_FREE;
            read_generation[p] = 2'd0;
            read_free_seq[p]   = 12'd0;
            read_second[p]     = 1'b0;
            if (hint_read && (hint_seq[0] == p[0])) begin
                read_valid[p]              = 1'b1;
                read_row[p]                = hint_seq[8:1];
                read_choice[p][SOURCE_HINT] = 1'b1;
                read_kind[p]               = read_kind_t'({1'b0, restart_index});
                read_generation[p]         = context_generation[restart_index] + 2'd1;
            end else begin
                for (int r = 0; r < 5; r++) begin
                    if (!read_valid[p] && rank_valid[r] && context_request[rank_index[r]]
                        && (context_seq[rank_index[r]][0] == p[0])) begin
                        read_valid[p]                       = 1'b1;
                        read_row[p]                         = context_seq[rank_index[r]][8:1];
                        read_choice[p][int'(rank_index[r]) + 1] = 1'b1;
                        read_kind[p]                        = read_kind_t'({1'b0, rank_index[r]});
                        read_generation[p]                  = context_generation[rank_index[r]];
                        context_grant[rank_index[r]]        = 1'b1;
                    end
                end
                if (!read_valid[p] && running_second && (second_seq[active_index][0] == p[0])) begin
                    read_valid[p]                 = 1'b1;
                    read_row[p]                   = second_seq[active_index][8:1];
                    read_choice[p][SOURCE_SECOND] = 1'b1;
                    read_kind[p]                  = read_kind_t'({1'b0, active_index});
                    read_generation[p]            = context_generation[active_index];
                    read_second[p]                = 1'b1;
                    second_grant[active_index]    = 1'b1;
                end
                if (!read_valid[p] && probe_read && (hint_seq[0] == p[0])) begin
                    read_valid[p]               = 1'b1;
                    read_row[p]                 = hint_seq[8:1];
                    read_choice[p][SOURCE_HINT] = 1'b1;
                    read_kind[p]                = READ_PROBE;
                    probe_grant                 = 1'b1;
                end else if (!read_valid[p] && (buffered[p] == 3'd0) && free_request && (free_issue[0] == p[0])) begin
                    read_valid[p]               = 1'b1;
                    read_row[p]                 = free_issue[8:1];
                    read_choice[p][SOURCE_FREE] = 1'b1;
                    read_kind[p]                = READ_FREE;
                    read_free_seq[p]            = free_issue;
                    free_grant[p]               = 1'b1;
                end
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            write_valid[p] = enter_valid & (next[0] == p[0]);
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_descriptor
        descriptor_bank #(
            .SOURCES         (SOURCES)
        ) u_buffer (
            .clk             (clk),
            .rst             (rst),
            .write_valid     (write_valid[p]),
            .write_row       (next[8:1]),
            .write_data      ({enter_offset, enter_length, enter_class, enter_flags}),
            .buffered        (buffered[p]),
            .read_valid      (read_valid[p]),
            .read_row        (read_row[p]),
            .read_candidates (read_candidates),
            .read_choice     (read_choice[p]),
            .bank_read       (bank_read[p]),
            .bank_write      (bank_write[p]),
            .bank_address    (bank_address[p]),
            .bank_wdata      (bank_wdata[p]),
            .bank_rdata      (bank_rdata[p]),
            .read_data       (read_data[p])
        );
    end

    sram_256x34 u_desc_even (
        .clk      (clk),
        .read_en  (bank_read[0]),
        .write_en (bank_write[0]),
        .addr     (bank_address[0]),
        .wdata    (bank_wdata[0]),
        .rdata    (bank_rdata[0])
    );

    sram_256x34 u_desc_odd (
        .clk      (clk),
        .read_en  (bank_read[1]),
        .write_en (bank_write[1]),
        .addr     (bank_address[1]),
        .wdata    (bank_wdata[1]),
        .rdata    (bank_rdata[1])
    );

    // Stop new frames while a buffer may fill. The flag is registered in the
    // transmit arbiter, beside the choice that reads it.
    assign enter_ready_next = (buffered[0] <= 3'd2) & (buffered[1] <= 3'd2);

    // =========================================================================
    // Read tags and landing
    // =========================================================================
    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid       <= 2'b00;
            stage2_valid       <= 2'b00;
            stage1_kind        <= '{default: READ_FREE};
            stage2_kind        <= '{default: READ_FREE};
            stage1_generation  <= '0;
            stage2_generation  <= '0;
            stage1_second      <= '0;
            stage2_second      <= '0;
            stage1_free_seq    <= '0;
            stage2_free_seq    <= '0;
            context_generation <= '0;
        end else begin
            stage1_valid      <= read_valid;
            stage1_kind       <= read_kind;
            stage1_generation <= read_generation;
            stage1_second     <= read_second;
            stage2_valid      <= stage1_valid;
            stage2_kind       <= stage1_kind;
            stage2_generation <= stage1_generation;
            stage2_second     <= stage1_second;
            stage1_free_seq   <= read_free_seq;
            stage2_free_seq   <= stage1_free_seq;
            for (int c = 0; c < CONTEXTS; c++) begin
                if (context_restart[c]) begin
                    context_generation[c] <= context_generation[c] + 2'd1;
                end
            end
        end
    end

    logic        free_landing;
    logic [13:0] free_length;

    // A landing is not masked by a restart of its context in the same cycle,
    // which keeps the NAK hint compare out of the shadow word path. The restart
    // clears the context state, and a first word issued from it is replaced in
    // the read window before the commit can use it.
    always_comb begin
        context_landing = '0;
        context_data    = '0;
        second_landing  = '0;
        second_data     = '0;
        free_landing    = 1'b0;
        free_length     = 14'd0;
        for (int p = 0; p < 2; p++) begin
            if (stage2_valid[p] && (stage2_kind[p] == READ_FREE) && (stage2_free_seq[p] == seq_free)) begin
                free_landing = 1'b1;
                free_length  = read_data[p][18:5];
            end
            for (int c = 0; c < CONTEXTS; c++) begin
                if (stage2_valid[p] && (stage2_kind[p] == read_kind_t'(c))
                    && (stage2_generation[p] == context_generation[c])) begin
                    if (stage2_second[p]) begin
                        second_landing[c] = 1'b1;
                        second_data[c]    = read_data[p];
                    end else begin
                        context_landing[c] = 1'b1;
                        context_data[c]    = read_data[p];
                    end
                end
            end
        end
    end

    // =========================================================================
    // Frees on ACK
    // =========================================================================
    // The descriptor read of a control frame at cycle 2 returns the offset of
    // frame e, which is where the free pointer goes when its ACK moves the
    // oldest frame to e. Frees then need no read of their own, because a
    // partner that acknowledges every frame would otherwise keep both banks
    // busy. Background reads remain for the cases without such a read.
    logic [5:3]        probe_valid;
    logic [4:3]        probe_from_read;
    logic [5:3][11:0]  probe_seq;
    logic [5:3][14:0]  probe_offset;
    logic [11:0]       probe_behind;
    logic              fast_free;
    logic [14:0]       entered_offset;
    logic [13:0]       entered_length;
    logic [14:0]       end_offset;
    logic              free_whole_ring;

    // The end offset is summed from the held offset and length of the last
    // frame that entered, which keeps the ring packer's pointer out of this
    // adder and gives the sum a whole cycle.
    assign end_offset   = entered_offset + {1'b0, entered_length};
    assign probe_behind = next - nak_hint_seq;
    assign fast_free    = ack_apply & probe_valid[5] & (probe_seq[5] == ctl_expect);

    // A free of all 32,768 held bytes lands on the same offset, so the
    // distance reads 0 and the lap bit must be carried in explicitly. Both
    // compares are taken from flops to keep them off the ACK path.
    assign free_whole_ring = (probe_seq[5] != seq_free) & (probe_offset[5] == pointer_free[14:0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            probe_valid     <= '0;
            probe_from_read <= '0;
            probe_seq       <= '0;
            probe_offset    <= '0;
            entered_offset  <= 15'd0;
            entered_length  <= 14'd0;
        end else begin
            if (enter_valid) begin
                entered_offset <= enter_offset;
                entered_length <= enter_length;
            end

            probe_valid[3]     <= nak_hint_valid & (probe_behind <= 12'd512)
                                & ((probe_behind == 12'd0) | hint_read | probe_grant);
            probe_from_read[3] <= nak_hint_valid & (probe_behind != 12'd0);
            probe_seq[3]       <= nak_hint_seq;
            probe_offset[3]    <= end_offset;

            probe_valid[4]     <= probe_valid[3];
            probe_from_read[4] <= probe_from_read[3];
            probe_seq[4]       <= probe_seq[3];
            probe_offset[4]    <= probe_offset[3];

            probe_valid[5]     <= probe_valid[4];
            probe_seq[5]       <= probe_seq[4];
            probe_offset[5]    <= probe_from_read[4] ? read_data[probe_seq[4][0]][33:19] : probe_offset[4];
        end
    end

    // =========================================================================
    // Window pointers and frees
    // =========================================================================
    always_ff @(posedge clk) begin
        if (rst) begin
            oldest         <= 12'd0;
            next           <= 12'd0;
            next_following <= 12'd1;
            free_issue   <= 12'd0;
            seq_free     <= 12'd0;
            pointer_free <= 16'd0;
        end else begin
            if (ack_apply) begin
                oldest <= ctl_expect;
            end
            // next_following holds next plus one and steps from next, so the
            // late enter_valid only selects between two registers' values
            if (enter_valid) begin
                next           <= next_following;
                next_following <= next + 12'd2;
            end
            if (fast_free) begin
                free_issue   <= ctl_expect;
                seq_free     <= ctl_expect;
                pointer_free <= pointer_free + {free_whole_ring, 15'(probe_offset[5] - pointer_free[14:0])};
            end else begin
                if (free_grant != 2'b00) begin
                    free_issue <= free_issue + 12'd1;
                end
                if (free_landing) begin
                    seq_free     <= seq_free + 12'd1;
                    pointer_free <= pointer_free + {2'd0, free_length};
                end
            end
        end
    end

    assign free_seq      = seq_free;
    assign free_pointer  = pointer_free;
    assign window_oldest = oldest;
    assign window_next   = next;

    // =========================================================================
    // ACK timer
    // =========================================================================
    logic [19:0] timer;
    logic [20:0] timer_step;
    logic        timer_clear;
    logic        timer_count;
    logic        timer_reached;

    // The compare with the configured timeout is made one cycle ahead, for
    // the timer value being written, so that the timeout comes from a flop
    // and the configuration register stays out of the timeout replay start.
    // A new timeout value takes effect one cycle later.
    assign timer_step   = {1'b0, timer} + 21'd1;
    assign timer_clear  = (ack_apply && (ctl_expect != oldest)) || replay_end || commit;
    assign timer_count  = (oldest != next) && !running && !timeout_held && !timeout_fire;
    assign timeout_fire = timer_reached & (oldest != next);

    always_ff @(posedge clk) begin
        if (rst) begin
            timer         <= 20'd0;
            timer_reached <= 1'b0;
        end else if (timer_clear) begin
            timer         <= 20'd0;
            timer_reached <= 1'b0;
        end else if (timer_count) begin
            timer         <= timer_step[19:0];
            timer_reached <= (ack_timeout != 20'd0) & (timer_step >= {1'b0, ack_timeout});
        end else begin
            timer_reached <= (ack_timeout != 20'd0) & (timer >= ack_timeout);
        end
    end

    // =========================================================================
    // Credits
    // =========================================================================
    logic [7:0][15:0] returned;
    logic [7:0][15:0] consumed;
    logic [7:0][15:0] consumed_committed;
    logic [7:0][15:0] returned_next;
    logic [7:0]       charge_hit;
    logic [7:0][15:0] consumed_charged;
    logic [7:0][15:0] consumed_next;
    logic [7:0][15:0] available_uncharged;
    logic [7:0][15:0] available_with_charge;
    logic [7:0][15:0] available_charged;
    logic [7:0][15:0] restored_held;
    logic [7:0][15:0] restored_update;
    logic [7:0][15:0] restored_update_next;
    logic [7:0][15:0] available_restored;
    logic [7:0][15:0] available;
    logic [7:0]       enter_units;
    logic             restore_held;
    logic             available_restore;
    logic             enter_held;
    logic [2:0]       enter_held_class;
    logic [7:0]       enter_held_units;
    logic [7:0][15:0] committed_total;

    assign enter_units = 8'((enter_length + 14'd63) >> 6);

    // A frame that enters is added to the committed totals one cycle later
    // from registers, because enter_valid arrives late from the east choice.
    // Until then committed_total adds it. Frames never enter in a commit
    // cycle, so the pending frame is always in the totals by the restore.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            committed_total[c] = consumed_committed[c]
                               + ((enter_held && (enter_held_class == 3'(c))) ? {8'd0, enter_held_units} : 16'd0);
        end
    end

    // The restore from the generator reaches this unit late and drives many
    // flops, so the consumed totals take it one cycle later from a register.
    // No frame starts or enters in a commit cycle, so the committed totals
    // still hold then and nothing is charged in the cycle after.
    // The sums with the charge are formed for every class, and the late
    // charge_valid only picks them, so it stays off the adders.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            returned_next[c]         = ctl_valid ? ctl_credit[16*c +: 16] : returned[c];
            charge_hit[c]            = charge_valid && (charge_class == 3'(c));
            consumed_charged[c]      = charge_hit[c] ? (consumed[c] + {8'd0, charge_units}) : consumed[c];
            consumed_next[c]         = restore_held ? committed_total[c] : consumed_charged[c];
            available_uncharged[c]   = returned_next[c] - consumed[c];
            available_with_charge[c] = returned_next[c] - consumed[c] - {8'd0, charge_units};
            available_charged[c]     = charge_hit[c] ? available_with_charge[c] : available_uncharged[c];
            available_restored[c]    = returned_next[c] - committed_total[c];
            restored_update_next[c]  = ctl_credit_next[16*c +: 16] - committed_total[c];
        end
    end

    // Both differences are ready before the commit, which only picks one.
    // The commit stands in for the restore here: without a frame to restore,
    // every charged frame has entered and the two differences are equal.
    assign available_restore = commit | restore_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            returned           <= '0;
            consumed           <= '0;
            consumed_committed <= '0;
            available          <= '0;
            restored_held      <= '0;
            restored_update    <= '0;
            restore_held       <= 1'b0;
            enter_held         <= 1'b0;
            enter_held_class   <= 3'd0;
            enter_held_units   <= 8'd0;
        end else begin
            returned         <= returned_next;
            consumed         <= consumed_next;
            restored_held    <= available_restored;
            restored_update  <= restored_update_next;
            restore_held     <= restore;
            enter_held       <= enter_valid;
            enter_held_class <= enter_class;
            enter_held_units <= enter_units;
            for (int c = 0; c < 8; c++) begin
                available[c] <= available_restore ? available_restored[c] : available_charged[c];
                if (enter_held && (enter_held_class == 3'(c))) begin
                    consumed_committed[c] <= consumed_committed[c] + {8'd0, enter_held_units};
                end
            end
        end
    end

    assign credit_available = available;

    // The restored credit for the generator's flag, taken from registers.
    // Both differences lack the frame that entered in the cycle before,
    // which goes with them as a pending charge, and a control frame in the
    // commit cycle picks the second after the generator's compare. This
    // keeps the adders and the wide fanout of ctl_valid off that flag.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            credit_restored_held[16*c +: 16]   = restored_held[c];
            credit_restored_update[16*c +: 16] = restored_update[c];
        end
    end

    assign committed_pending       = enter_held;
    assign committed_pending_class = enter_held_class;
    assign committed_pending_units = enter_held_units;
    assign credit_returned  = returned;
    assign credit_consumed  = consumed;

    // =========================================================================
    // Statistics
    // =========================================================================
    assign stat_ack_invalid  = ctl_valid & ~ack_in_window;
    assign stat_nak_invalid  = ctl_valid & ctl_nak & ~commit & ~window_end_hint[3];
    assign stat_replay_start = commit;
    assign stat_timeout      = commit & shadow_timeout;

    // The control frame at cycle 5 is the one whose hint opened the shadow
    always_ff @(posedge clk) begin
        if (!rst && commit && !shadow_timeout) begin
            assert (ctl_expect == shadow_seq)
                else $error("retry_controller: NAK sequence differs from its hint");
        end
    end

    // A control word passed by an ACK in flight must find e outside the
    // window at cycle 5
    logic [2:0] passed_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            passed_line <= '0;
        end else begin
            passed_line <= {passed_line[1:0], hint_passed};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && passed_line[2] && ctl_valid) begin
            assert (!ack_in_window)
                else $error("retry_controller: control word passed by an ACK in flight is inside the window");
        end
    end

    // The early window test must match the window of cycle 2
    always_ff @(posedge clk) begin
        if (!rst && nak_hint_valid) begin
            assert ((hint_window_now == hint_inside) && (hint_open_now == (nak_hint_seq != next)))
                else $error("retry_controller: early window test differs from the window at the read");
        end
        if (!rst && hint_clean) begin
            assert (nak_hint_valid && nak_hint_flag)
                else $error("retry_controller: early NAK without its hint");
        end
    end

endmodule
