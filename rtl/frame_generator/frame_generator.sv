// =============================================================================
// frame_generator.sv     DATA frame sequencer, payload and FCS pipeline
// =============================================================================

module frame_generator
    import crc32_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    // SEND instructions
    input  logic         cmd_valid,
    input  logic [15:0]  cmd_count,
    input  logic [13:0]  cmd_length,
    input  logic [3:0]   cmd_template,
    input  logic [2:0]   cmd_class,
    input  logic         cmd_alternate,
    input  logic [13:0]  cmd_step,
    output logic         cmd_ready,
    input  logic         engine_start,
    input  logic         engine_stop,
    output logic         gen_idle,

    // Trigger slots
    output logic [31:0]  next_frame_index,
    output logic [31:0]  restore_index,
    output logic         restored,
    output logic         frame_start,
    input  logic         fault_corrupt,
    input  logic         fault_drop,
    input  logic         fault_storm,
    input  logic [15:0]  fault_storm_count,

    // Template memory
    output logic         tmpl_rd_en,
    output logic [6:0]   tmpl_rd_addr,
    input  logic [63:0]  tmpl_rd_data,
    output logic         tmpl_loading,
    input  logic         tmpl_load_hold,
    input  logic         tmpl_written,
    input  logic [3:0]   tmpl_written_id,

    // Configuration and received PAUSE
    input  logic [30:0]  prbs_seed,
    input  logic [7:0]   credit_enable,
    input  logic         pause_valid,
    input  logic [15:0]  pause_quanta,
    output logic         paused,

    // Retry controller
    input  logic [11:0]  free_seq,
    input  logic [15:0]  free_pointer,
    input  logic [127:0] credit_available,
    input  logic [127:0] credit_restored_held,
    input  logic [127:0] credit_restored_update,
    input  logic         credit_update,
    input  logic         committed_pending,
    input  logic [2:0]   committed_pending_class,
    input  logic [7:0]   committed_pending_units,
    input  logic         replay_commit,
    output logic         charge_valid,
    output logic [2:0]   charge_class,
    output logic [7:0]   charge_units,
    output logic         restore,

    // Ring packer
    input  logic         frame_committed,

    // Frame words to the packer and the arbiter
    output logic         out_valid,
    output logic [511:0] out_data,
    output logic         out_sop,
    output logic         out_eop,
    output logic [5:0]   out_empty,
    output logic         out_cut,
    output logic [13:0]  out_length,
    output logic [2:0]   out_class,
    output logic         out_corrupt,
    output logic         out_drop,
    output logic [15:0]  out_storm,
    input  logic         out_take,
    input  logic         kill_cut,

    output logic         stat_credit_stall
);

    localparam int CHECKPOINTS = 8;

    localparam crc32_data_matrix_t  DATA_MATRIX    = crc32_data_matrix(64);
    localparam crc32_state_matrix_t ADVANCE_64     = crc32_advance_matrix(64);
    localparam crc32_state_matrix_t REWIND_1       = crc32_rewind_matrix(1);
    localparam crc32_state_matrix_t REWIND_2       = crc32_rewind_matrix(2);
    localparam crc32_state_matrix_t REWIND_4       = crc32_rewind_matrix(4);
    localparam crc32_state_matrix_t REWIND_8       = crc32_rewind_matrix(8);
    localparam crc32_state_matrix_t REWIND_16      = crc32_rewind_matrix(16);
    localparam crc32_state_matrix_t REWIND_32      = crc32_rewind_matrix(32);

    // =========================================================================
    // Types
    // =========================================================================
    typedef struct packed {
        logic        active;
        logic        slot;
        logic [13:0] length;
        logic [15:0] remaining;
        logic        parity;
        logic [15:0] pointer;
    } sequencer_t;

    typedef struct packed {
        logic [13:0] length;
        logic [2:0]  class_id;
        logic [3:0]  template_id;
        logic [7:0]  units;
        logic [15:0] offset;
        logic [11:0] end_unit;
        logic [6:0]  covered;
        logic        slot;
    } record_t;

    typedef struct packed {
        record_t     frame;
        sequencer_t  after;
        logic [30:0] prbs;
        logic [31:0] index;
        logic [11:0] seq;
    } checkpoint_t;

    typedef struct packed {
        logic [13:0] length;
        logic [2:0]  class_id;
        logic [11:0] seq;
        logic        corrupt;
        logic        drop;
        logic [15:0] storm;
    } frame_info_t;

    typedef struct packed {
        logic        valid;
        logic [1:0]  epoch;
        logic        sop;
        logic        eop;
        logic [5:0]  empty;
        logic [6:0]  covered;
        logic [6:0]  tail;
        frame_info_t info;
    } word_control_t;

    // Bytes of a word under the FCS, from the bytes left in the frame
    function automatic logic [6:0] covered_bytes(input logic [13:0] remaining);
        logic [6:0] result;
        if (remaining <= 14'd4) begin
            result = 7'd0;
        end else if (remaining >= 14'd68) begin
            result = 7'd64;
        end else begin
            result = 7'(remaining - 14'd4);
        end
        return result;
    endfunction

    // Lanes under the FCS, from the covered byte count
    function automatic logic [63:0] covered_lanes(input logic [6:0] covered);
        logic [63:0] result;
        for (int j = 0; j < 64; j++) begin
            result[j] = (7'(j) < covered);
        end
        return result;
    endfunction

    // Upper four lanes of a header word under the FCS
    function automatic logic [63:60] tail_lanes(input logic [6:0] covered);
        logic [63:60] result;
        for (int j = 60; j < 64; j++) begin
            result[j] = (7'(j) < covered);
        end
        return result;
    endfunction

    function automatic logic [13:0] wrap_length(input logic [14:0] value);
        logic [14:0] result;
        result = value;
        if (result > 15'd9216) begin
            result = result - 15'd9153;
        end
        if (result > 15'd9216) begin
            result = result - 15'd9153;
        end
        return result[13:0];
    endfunction

    // =========================================================================
    // Instruction slots
    // =========================================================================
    logic [1:0]        slot_pending;
    logic [1:0][3:0]   slot_template;
    logic [1:0][2:0]   slot_class;
    logic [1:0][7:0]   slot_class_hot;
    logic [1:0]        slot_alternate;
    logic [1:0][13:0]  slot_step;
    logic [1:0][13:0]  slot_length;
    logic [1:0][15:0]  slot_count;
    logic              fill_slot;
    logic [1:0]        slot_referenced;
    logic [1:0]        slot_free;
    logic              stop_drain;

    sequencer_t        sequencer;
    sequencer_t        sequencer_next;
    record_t           record;
    logic              record_valid;
    record_t           record_next;
    logic              record_produce;
    logic [7:0]        next_class_hot;
    logic [7:0]        charge_class_hot;

    checkpoint_t [CHECKPOINTS-1:0] checkpoint;
    logic [CHECKPOINTS-1:0]        checkpoint_frame_slot;
    logic [CHECKPOINTS-1:0]        checkpoint_after_active;
    logic [CHECKPOINTS-1:0]        checkpoint_after_slot;
    logic [CHECKPOINTS-1:0]        checkpoint_valid;
    logic [2:0]                    checkpoint_head;
    logic                          checkpoint_head_valid;
    logic [2:0]                    checkpoint_tail;
    checkpoint_t                   checkpoint_stored;
    checkpoint_t                   checkpoint_restore;
    checkpoint_t                   checkpoint_capture;
    logic                          checkpoint_write;
    logic [2:0]                    checkpoint_write_index;
    logic                          restore_now;
    logic [31:0]                   restore_index_following;
    logic                          regenerating;
    logic [11:0]                   seq_fresh;
    logic                          stop_clear;

    logic [1:0]        epoch;
    logic [30:0]       prbs_state;
    logic [31:0]       frame_index;
    logic [31:0]       frame_index_following;
    logic [11:0]       seq;
    logic [11:0]       seq_following;
    logic [15:0]       pause_count;
    logic              pause_running;
    logic [7:0]        record_class_hot;

    // Word emission
    logic              emit_active;
    logic              emit_idle;
    logic [13:0]       emit_remaining;
    logic [6:0]        emit_covered;
    logic [63:0]       emit_lanes;
    logic [63:0]       record_lanes;
    logic [63:60]      record_tail_lanes;
    logic              record_loaded;
    frame_info_t       emit_info;
    logic              advance;
    logic              start;
    logic              emit_word;

    logic [511:0]      prbs_bits;
    logic [30:0]       prbs_advanced;
    logic              template_hit;
    logic [511:0]      template_data;
    logic              loader_busy;

    // =========================================================================
    // Slot bookkeeping
    // =========================================================================
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            slot_referenced[k] = sequencer.active & (sequencer.slot == k[0]);
            if (record_valid && (record.slot == k[0])) begin
                slot_referenced[k] = 1'b1;
            end
            for (int c = 0; c < CHECKPOINTS; c++) begin
                if (checkpoint_valid[c] && (checkpoint_frame_slot[c] == k[0])) begin
                    slot_referenced[k] = 1'b1;
                end
                if (checkpoint_valid[c] && checkpoint_after_active[c] && (checkpoint_after_slot[c] == k[0])) begin
                    slot_referenced[k] = 1'b1;
                end
            end
            slot_free[k] = ~slot_pending[k] & ~slot_referenced[k];
        end
    end

    // After a STOP, no SEND is taken until the stopped script's frames are
    // completely in the ring, so a restore never has to bring back frames
    // of the next script
    assign cmd_ready = slot_free[fill_slot] & ~stop_drain;

    always_ff @(posedge clk) begin
        if (rst) begin
            stop_drain <= 1'b0;
        end else if (engine_stop) begin
            stop_drain <= 1'b1;
        end else if ((checkpoint_valid == '0) && !record_valid && !regenerating) begin
            stop_drain <= 1'b0;
        end
    end

    // A STOP takes the SENDs and the waiting record only once every cut
    // frame that had started before it has started again
    assign stop_clear = (engine_stop | stop_drain) & ~regenerating;

    // =========================================================================
    // Sequencer and record
    // =========================================================================
    logic [13:0] record_length;
    logic [13:0] grown_length;
    logic        activate;
    logic        other_slot;

    assign record_produce = sequencer.active & (~record_valid | start);
    assign other_slot     = ~sequencer.slot;
    assign activate       = ~sequencer.active & slot_pending[other_slot];
    assign record_length  = (sequencer.length < 14'd64) ? 14'd64 : sequencer.length;
    assign grown_length   = wrap_length({1'b0, sequencer.length} + {1'b0, slot_step[sequencer.slot]});
    assign next_class_hot = slot_class_hot[sequencer.slot];

    always_comb begin
        record_next.length      = record_length;
        record_next.class_id    = slot_class[sequencer.slot];
        record_next.template_id = slot_template[sequencer.slot] + {3'd0, slot_alternate[sequencer.slot] & sequencer.parity};
        record_next.units       = 8'((record_length + 14'd63) >> 6);
        record_next.offset      = sequencer.pointer;
        record_next.end_unit    = 12'((sequencer.pointer + {2'd0, record_length} - 16'd1) >> 4);
        record_next.covered     = covered_bytes(record_length);
        record_next.slot        = sequencer.slot;
    end

    always_comb begin
        sequencer_next = sequencer;
        if (activate) begin
            sequencer_next.active    = (slot_count[other_slot] != 16'd0);
            sequencer_next.slot      = other_slot;
            sequencer_next.length    = wrap_length({1'b0, slot_length[other_slot]});
            sequencer_next.remaining = slot_count[other_slot];
            sequencer_next.parity    = 1'b0;
        end else if (record_produce) begin
            sequencer_next.pointer   = sequencer.pointer + {2'd0, record_length};
            sequencer_next.length    = grown_length;
            sequencer_next.remaining = sequencer.remaining - 16'd1;
            sequencer_next.parity    = ~sequencer.parity;
            if (sequencer.remaining == 16'd1) begin
                sequencer_next.active = 1'b0;
                if (slot_pending[other_slot] && (slot_count[other_slot] != 16'd0)) begin
                    sequencer_next.active    = 1'b1;
                    sequencer_next.slot      = other_slot;
                    sequencer_next.length    = wrap_length({1'b0, slot_length[other_slot]});
                    sequencer_next.remaining = slot_count[other_slot];
                    sequencer_next.parity    = 1'b0;
                end
            end
        end
    end

    // =========================================================================
    // Start conditions
    // =========================================================================
    logic        window_room;
    logic        ring_room;
    logic        window_room_held;
    logic        window_room_following;
    logic        ring_room_held;
    logic        ring_room_loaded;
    logic        credit_fits;
    logic        credit_fits_held;
    logic        credit_fits_loaded;
    logic [15:0] available_held;
    logic [15:0] available_loaded;
    logic [7:0]  pending_held;
    logic [7:0]  pending_loaded;
    logic [7:0]  started_loaded;
    logic [2:0]  restore_class;
    logic [15:0] restore_held;
    logic [15:0] restore_update;
    logic        fits_restore_held;
    logic        fits_restore_update;
    logic [7:0]  pending_restore;
    logic [2:0]  head_class;
    logic [7:0]  head_units;
    logic [2:0]  head_following;
    logic [2:0]  head_class_staying;
    logic [7:0]  head_units_staying;
    logic [2:0]  head_class_moving;
    logic [7:0]  head_units_moving;
    logic [2:0]  head_class_cleared;
    logic [7:0]  head_units_cleared;
    logic        credit_fits_restore;
    logic        credit_gated;
    logic        credit_room;
    logic        can_start;
    (* keep *) logic start_ready;

    function automatic logic window_has_room(input logic [11:0] number, input logic [11:0] freed);
        logic [11:0] distance;
        distance = number - freed;
        return distance < 12'd512;
    endfunction

    function automatic logic ring_has_room(input logic [15:0] offset, input logic [11:0] end_unit,
                                           input logic [15:0] freed);
        logic [11:0] distance;
        distance = end_unit - freed[15:4];
        return (offset == freed) | (distance < 12'd2048);
    endfunction

    function automatic logic credit_covers(input logic [15:0] available, input logic [7:0] units,
                                           input logic [7:0] pending, input logic [7:0] started);
        return ~available[15] & (available[14:0] >= 15'(units) + 15'(pending) + 15'(started));
    endfunction

    // The room flags are registered one cycle ahead, for the record and
    // sequence number of the next cycle, which keeps the free-space compares
    // off the start decision. Frees only add room, so a waiting frame starts
    // at most one cycle late. A restore sets both flags, because the
    // restored frame had room at its first start and frees never pass it.
    assign window_room_held      = window_has_room(seq, free_seq);
    assign window_room_following = window_has_room(seq_following, free_seq);
    assign ring_room_held        = ring_has_room(record.offset, record.end_unit, free_pointer);
    assign ring_room_loaded      = ring_has_room(record_next.offset, record_next.end_unit, free_pointer);

    // The credit flag is loaded one cycle ahead in the same way. The
    // available credit it reads still lacks two charges, the one in flight
    // (charge_valid) and that of a frame starting in this cycle, so both are
    // added to the units needed when they are of the record's class. A
    // record that loads with a start follows the starting frame, and one
    // that loads without a start follows none.
    always_comb begin
        available_held   = '0;
        available_loaded = '0;
        credit_gated     = 1'b0;
        for (int c = 0; c < 8; c++) begin
            available_held   |= {16{record_class_hot[c]}} & credit_available[16*c +: 16];
            available_loaded |= {16{next_class_hot[c]}} & credit_available[16*c +: 16];
            credit_gated     |= record_class_hot[c] & credit_enable[c];
        end
    end

    assign pending_held   = (charge_valid && ((charge_class_hot & record_class_hot) != '0)) ? charge_units : 8'd0;
    assign pending_loaded = (charge_valid && ((charge_class_hot & next_class_hot) != '0)) ? charge_units : 8'd0;
    assign started_loaded = (record_valid && ((record_class_hot & next_class_hot) != '0)) ? record.units : 8'd0;

    assign credit_fits_held   = credit_covers(available_held, record.units, pending_held, 8'd0);
    assign credit_fits_loaded = credit_covers(available_loaded, record_next.units, pending_loaded, started_loaded);

    // The credit flag of a restored frame is loaded at the restore from the
    // restored credit, which is returned less the committed totals. The
    // available credit of that cycle still holds the charges of the cut
    // frames, the restored frame's own included, and would start it late.
    // The frame that entered in the cycle before is not yet in the restored
    // credit and is added to the units needed, and a control frame in the
    // same cycle selects the restored credit from its totals.
    assign restore_class       = head_class;
    assign restore_held        = credit_restored_held[16*restore_class +: 16];
    assign restore_update      = credit_restored_update[16*restore_class +: 16];
    assign pending_restore     = (committed_pending && (committed_pending_class == restore_class)) ? committed_pending_units : 8'd0;
    assign fits_restore_held   = credit_covers(restore_held, head_units, pending_restore, 8'd0);
    assign fits_restore_update = credit_covers(restore_update, head_units, pending_restore, 8'd0);
    assign credit_fits_restore = credit_update ? fits_restore_update : fits_restore_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            window_room <= 1'b0;
            ring_room   <= 1'b0;
            credit_fits <= 1'b0;
        end else if (restore_now) begin
            window_room <= 1'b1;
            ring_room   <= 1'b1;
            credit_fits <= credit_fits_restore;
        end else begin
            window_room <= start ? window_room_following : window_room_held;
            ring_room   <= record_produce ? ring_room_loaded : ring_room_held;
            credit_fits <= record_produce ? credit_fits_loaded : credit_fits_held;
        end
    end

    assign paused          = pause_running;

    // The enable is kept out of the flag, so a CREDIT_ENABLE write acts
    // without the lag of the flag.
    assign credit_room = ~credit_gated | credit_fits;

    assign can_start = record_valid & window_room & ring_room & ~paused & template_hit & ~replay_commit & ~stop_clear;

    // The conditions that settle early are kept as a net of their own, so
    // that advance and the replay commit, which arrive late from other units,
    // meet them in one gate ahead of the start fanout.
    assign start_ready = ~emit_active & record_valid & window_room & ring_room & ~paused & template_hit & ~stop_clear
                       & credit_room;
    assign start       = advance & ~replay_commit & start_ready;
    assign emit_word = advance & emit_active;

    assign stat_credit_stall = advance & ~emit_active & can_start & ~credit_room;
    assign frame_start       = start;
    assign next_frame_index  = frame_index;

    // =========================================================================
    // Templates and payload
    // =========================================================================
    // SENDs with a frame next to start or not yet completely in the ring
    logic [1:0] slot_started;

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            slot_started[k] = record_valid & (record.slot == k[0]);
            for (int c = 0; c < CHECKPOINTS; c++) begin
                if (checkpoint_valid[c] && (checkpoint_frame_slot[c] == k[0])) begin
                    slot_started[k] = 1'b1;
                end
            end
        end
    end

    template_store u_template_store (
        .clk                 (clk),
        .rst                 (rst),
        .want_first_valid    (record_valid | sequencer.active),
        .want_first          (record_valid ? record.template_id : record_next.template_id),
        .want_second_valid   (record_valid & sequencer.active),
        .want_second         (record_next.template_id),
        .lookup_hold         (record.template_id),
        .lookup_load         (record_next.template_id),
        .lookup_restore      (checkpoint_restore.frame.template_id),
        .lookup_take_load    (record_produce),
        .lookup_take_restore (restore_now),
        .lookup_hit          (template_hit),
        .lookup_data         (template_data),
        .tmpl_rd_en          (tmpl_rd_en),
        .tmpl_rd_addr        (tmpl_rd_addr),
        .tmpl_rd_data        (tmpl_rd_data),
        .loader_busy         (loader_busy),
        .load_hold           (tmpl_load_hold),
        .written_valid       (tmpl_written),
        .written_template    (tmpl_written_id),
        .drop_kept           (engine_start),
        .send_started        (slot_started),
        .send_template       (slot_template),
        .send_alternate      (slot_alternate)
    );

    assign tmpl_loading = loader_busy;

    prbs31_word u_prbs (
        .state      (prbs_state),
        .bits       (prbs_bits),
        .next_state (prbs_advanced)
    );

    // =========================================================================
    // Checkpoints
    // =========================================================================
    // A frame's checkpoint is pushed when it starts and popped when its eop
    // word is written to the ring, so the head is the oldest frame not
    // completely in the ring.
    //
    // The entry is written one cycle after the start from capture registers
    // that load every cycle, which keeps the start decision off the enables
    // of the whole array. Reads take the entry being written from the capture
    // registers.
    always_comb begin
        for (int c = 0; c < CHECKPOINTS; c++) begin
            checkpoint_frame_slot[c]   = checkpoint[c].frame.slot;
            checkpoint_after_active[c] = checkpoint[c].after.active;
            checkpoint_after_slot[c]   = checkpoint[c].after.slot;
            if (checkpoint_write && (checkpoint_write_index == 3'(c))) begin
                checkpoint_frame_slot[c]   = checkpoint_capture.frame.slot;
                checkpoint_after_active[c] = checkpoint_capture.after.active;
                checkpoint_after_slot[c]   = checkpoint_capture.after.slot;
            end
        end
    end

    always_comb begin
        checkpoint_stored = checkpoint[0];
        for (int c = 1; c < CHECKPOINTS; c++) begin
            if (checkpoint_head == 3'(c)) begin
                checkpoint_stored = checkpoint[c];
            end
        end
    end

    assign checkpoint_restore = (checkpoint_write && (checkpoint_write_index == checkpoint_head)) ? checkpoint_capture : checkpoint_stored;

    assign restore_now = replay_commit & checkpoint_head_valid;
    assign restore     = restore_now;

    // Class and units of the head checkpoint, registered for the next cycle
    // so that the restored credit flag starts from flops. Each candidate is
    // the entry as it will stand, taking the write of this cycle's start and
    // the write now under way, and the late commit and restore only select.
    assign head_following = checkpoint_head + 3'd1;

    always_comb begin
        head_class_staying = checkpoint_restore.frame.class_id;
        head_units_staying = checkpoint_restore.frame.units;
        if (start && (checkpoint_tail == checkpoint_head)) begin
            head_class_staying = record.class_id;
            head_units_staying = record.units;
        end

        head_class_moving = checkpoint[head_following].frame.class_id;
        head_units_moving = checkpoint[head_following].frame.units;
        if (checkpoint_write && (checkpoint_write_index == head_following)) begin
            head_class_moving = checkpoint_capture.frame.class_id;
            head_units_moving = checkpoint_capture.frame.units;
        end
        if (start && (checkpoint_tail == head_following)) begin
            head_class_moving = record.class_id;
            head_units_moving = record.units;
        end

        head_class_cleared = checkpoint[0].frame.class_id;
        head_units_cleared = checkpoint[0].frame.units;
        if (checkpoint_write && (checkpoint_write_index == 3'd0)) begin
            head_class_cleared = checkpoint_capture.frame.class_id;
            head_units_cleared = checkpoint_capture.frame.units;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_class <= 3'd0;
            head_units <= 8'd0;
        end else if (restore_now) begin
            head_class <= head_class_cleared;
            head_units <= head_units_cleared;
        end else if (frame_committed) begin
            head_class <= head_class_moving;
            head_units <= head_units_moving;
        end else begin
            head_class <= head_class_staying;
            head_units <= head_units_staying;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && restore_now) begin
            assert ((head_class == checkpoint_restore.frame.class_id) && (head_units == checkpoint_restore.frame.units))
                else $error("frame_generator: head copy class %0d units %0d, restored checkpoint class %0d units %0d",
                            head_class, head_units, checkpoint_restore.frame.class_id, checkpoint_restore.frame.units);
        end
    end

    // The script engine registers its slot matches one cycle ahead, for the
    // index shown and the one after it. A restore moves the index back, so
    // the engine also registers matches for restore_index, the index of the
    // head checkpoint, and takes those in the cycle after a restore.
    // Checkpoints hold consecutive indices, so restore_index counts the
    // frames committed since the last restore or engine start.
    // The next index is kept in a register of its own, as for frame_index,
    // so that the late commit only selects and never enters the carry chain.
    always_ff @(posedge clk) begin
        if (rst) begin
            restore_index           <= 32'd0;
            restore_index_following <= 32'd1;
        end else if (restore_now) begin
            restore_index           <= restore_index;
            restore_index_following <= restore_index_following;
        end else if (engine_start) begin
            restore_index           <= 32'd0;
            restore_index_following <= 32'd1;
        end else if (frame_committed) begin
            restore_index           <= restore_index_following;
            restore_index_following <= restore_index + 32'd2;
        end
    end

    // The engine's restore matches must be those of the restored frame
    always_ff @(posedge clk) begin
        if (!rst && restored) begin
            assert (frame_index == restore_index)
                else $error("frame_generator: restored frame index %0d, restore matches taken for %0d",
                            frame_index, restore_index);
        end
    end

    //
    // Frames numbered below seq_fresh started before the last restore and
    // are started again after it. seq_fresh follows seq at all other times.
    always_ff @(posedge clk) begin
        if (rst) begin
            restored     <= 1'b0;
            regenerating <= 1'b0;
            seq_fresh    <= 12'd0;
        end else begin
            restored <= restore_now;
            if (restore_now) begin
                regenerating <= 1'b1;
            end else if (start && (seq_following == seq_fresh)) begin
                regenerating <= 1'b0;
            end
            if (!regenerating) begin
                seq_fresh <= seq;
            end
        end
    end

    // The valid flag of the head entry is kept in a register of its own, so
    // the restore needs no lookup by the head pointer
    always_ff @(posedge clk) begin
        if (rst || restore_now) begin
            checkpoint_head_valid <= 1'b0;
        end else if (frame_committed) begin
            checkpoint_head_valid <= checkpoint_valid[checkpoint_head + 3'd1]
                                   | (start & (checkpoint_tail == checkpoint_head + 3'd1));
        end else begin
            checkpoint_head_valid <= checkpoint_valid[checkpoint_head]
                                   | (start & (checkpoint_tail == checkpoint_head));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            checkpoint_valid <= '0;
            checkpoint_head  <= 3'd0;
            checkpoint_tail  <= 3'd0;
        end else if (restore_now) begin
            checkpoint_valid <= '0;
            checkpoint_head  <= 3'd0;
            checkpoint_tail  <= 3'd0;
        end else begin
            if (start) begin
                checkpoint_valid[checkpoint_tail] <= 1'b1;
                checkpoint_tail                   <= checkpoint_tail + 3'd1;
            end
            if (frame_committed) begin
                checkpoint_valid[checkpoint_head] <= 1'b0;
                checkpoint_head                   <= checkpoint_head + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            checkpoint_write       <= 1'b0;
            checkpoint_write_index <= 3'd0;
        end else begin
            checkpoint_write       <= start;
            checkpoint_write_index <= checkpoint_tail;
        end
    end

    always_ff @(posedge clk) begin
        checkpoint_capture.frame <= record;
        checkpoint_capture.after <= sequencer;
        checkpoint_capture.prbs  <= prbs_state;
        checkpoint_capture.index <= frame_index;
        checkpoint_capture.seq   <= seq;
        for (int c = 0; c < CHECKPOINTS; c++) begin
            if (checkpoint_write && (checkpoint_write_index == 3'(c))) begin
                checkpoint[c] <= checkpoint_capture;
            end
        end
    end

    // =========================================================================
    // Generator state
    // =========================================================================
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_pending          <= 2'b00;
            slot_template         <= '0;
            slot_class            <= '0;
            slot_class_hot        <= {8'd1, 8'd1};
            slot_alternate        <= 2'b00;
            slot_step             <= '0;
            slot_length           <= '0;
            slot_count            <= '0;
            fill_slot             <= 1'b0;
            sequencer             <= '{active: 1'b0, slot: 1'b1, default: '0};
            record_valid          <= 1'b0;
            record                <= '0;
            epoch                 <= 2'd0;
            prbs_state            <= 31'h7FFF_FFFF;
            frame_index           <= 32'd0;
            frame_index_following <= 32'd1;
            seq                   <= 12'd0;
            seq_following         <= 12'd1;
            pause_count           <= 16'd0;
            pause_running         <= 1'b0;
            record_class_hot      <= 8'd1;
            emit_active           <= 1'b0;
            emit_idle             <= 1'b1;
            emit_remaining        <= 14'd0;
            emit_covered          <= 7'd0;
            emit_lanes            <= '0;
            record_tail_lanes     <= '0;
            record_loaded         <= 1'b0;
            emit_info             <= '0;
        end else begin
            // Received PAUSE
            if (pause_valid) begin
                pause_count   <= pause_quanta;
                pause_running <= (pause_quanta != 16'd0);
            end else if (pause_running) begin
                pause_count   <= pause_count - 16'd1;
                pause_running <= (pause_count != 16'd1);
            end

            if (restore_now) begin
                // Cut: back to the oldest frame not completely in the ring
                record                <= checkpoint_restore.frame;
                record_class_hot      <= 8'd1 << checkpoint_restore.frame.class_id;
                record_tail_lanes     <= tail_lanes(checkpoint_restore.frame.covered);
                record_loaded         <= 1'b1;
                record_valid          <= 1'b1;
                sequencer             <= checkpoint_restore.after;
                prbs_state            <= checkpoint_restore.prbs;
                frame_index           <= checkpoint_restore.index;
                frame_index_following <= checkpoint_restore.index + 32'd1;
                seq                   <= checkpoint_restore.seq;
                seq_following         <= checkpoint_restore.seq + 12'd1;
                emit_active           <= 1'b0;
                emit_idle             <= 1'b1;
                // Two epochs may be in flight during one drain, so a third
                // value keeps the oldest words distinct
                epoch                 <= epoch + 2'd1;
                for (int k = 0; k < 2; k++) begin
                    if (k[0] != checkpoint_restore.frame.slot) begin
                        slot_pending[k] <= ~slot_free[k] & ~(checkpoint_restore.after.active & (checkpoint_restore.after.slot == k[0]));
                    end else begin
                        slot_pending[k] <= 1'b0;
                    end
                end
            end else begin
                if (activate || (record_produce && sequencer.remaining == 16'd1 && slot_pending[other_slot])) begin
                    slot_pending[other_slot] <= 1'b0;
                end

                // Records
                sequencer <= sequencer_next;
                if (record_produce) begin
                    record           <= record_next;
                    record_class_hot <= next_class_hot;
                    record_tail_lanes <= tail_lanes(record_next.covered);
                    record_loaded     <= 1'b1;
                    record_valid     <= 1'b1;
                end else if (start) begin
                    record_valid <= 1'b0;
                end

                // Frame start and words. Each number has a register holding it
                // plus one, and that register steps from the number itself, so
                // start only selects between two registers' values.
                if (start) begin
                    seq                   <= seq_following;
                    seq_following         <= seq + 12'd2;
                    frame_index           <= frame_index_following;
                    frame_index_following <= frame_index + 32'd2;
                    emit_active           <= (record.length > 14'd64);
                    emit_idle             <= (record.length <= 14'd64);
                end else if (emit_word) begin
                    emit_active <= (emit_remaining > 14'd64);
                    emit_idle   <= (emit_remaining <= 14'd64);
                    prbs_state  <= prbs_advanced;
                end

                // The rest of a frame loads in every cycle without a frame
                // under way and is used only after a start, which keeps the
                // start decision off these enables. emit_idle is an inverted
                // copy of emit_active that synthesis keeps, for half the load.
                if (emit_idle) begin
                    emit_remaining     <= record.length - 14'd64;
                    emit_covered       <= covered_bytes(record.length - 14'd64);
                    emit_lanes         <= covered_lanes(covered_bytes(record.length - 14'd64));
                    emit_info.length   <= record.length;
                    emit_info.class_id <= record.class_id;
                    emit_info.seq      <= seq;
                    emit_info.corrupt  <= fault_corrupt;
                    emit_info.drop     <= fault_drop;
                    emit_info.storm    <= fault_storm ? fault_storm_count : 16'd0;
                end else if (emit_word) begin
                    emit_remaining <= emit_remaining - 14'd64;
                    emit_covered   <= covered_bytes(emit_remaining - 14'd64);
                    emit_lanes     <= covered_lanes(covered_bytes(emit_remaining - 14'd64));
                end

                if (engine_start) begin
                    prbs_state            <= prbs_seed;
                    frame_index           <= 32'd0;
                    frame_index_following <= 32'd1;
                end

                // STOP abandons the SENDs but not the frames already started.
                // The pointer goes back over a dropped record so that the
                // next frame lands where the packer writes.
                if (stop_clear) begin
                    slot_pending      <= 2'b00;
                    sequencer.active  <= 1'b0;
                    sequencer.slot    <= 1'b1;
                    sequencer.pointer <= record_valid ? record.offset : sequencer.pointer;
                    record_valid      <= 1'b0;
                end
            end

            // The next SEND goes to the slot that activates first
            if (engine_stop) begin
                fill_slot <= 1'b0;
            end

            // Instruction intake, also in a restore cycle
            if (cmd_valid && cmd_ready) begin
                slot_pending[fill_slot]   <= 1'b1;
                slot_template[fill_slot]  <= cmd_template;
                slot_class[fill_slot]     <= cmd_class;
                slot_class_hot[fill_slot] <= 8'd1 << cmd_class;
                slot_alternate[fill_slot] <= cmd_alternate;
                slot_step[fill_slot]      <= cmd_step;
                slot_length[fill_slot]    <= cmd_length;
                slot_count[fill_slot]     <= cmd_count;
                fill_slot                 <= ~fill_slot;
            end
        end
    end

    // =========================================================================
    // Word of the start stage
    // =========================================================================
    // The content, the FCS mask and the CRC partial sums come straight from
    // registers of the start stage, so the start decision reaches only the
    // valid bit and the pipeline enables.
    word_control_t word_next;
    logic [13:0]   word_remaining;
    logic [6:0]    word_covered;

    assign advance        = ~out_valid | out_take;
    assign word_remaining = emit_active ? emit_remaining : record.length;
    assign word_covered   = emit_active ? emit_covered : record.covered;

    always_comb begin
        word_next.valid   = start | emit_word;
        word_next.epoch   = epoch;
        word_next.sop     = ~emit_active;
        word_next.eop     = (word_remaining <= 14'd64);
        word_next.empty   = (word_remaining <= 14'd64) ? 6'(14'd64 - word_remaining) : 6'd0;
        word_next.covered = word_covered;
        word_next.tail    = (word_remaining > 14'd68) ? 7'd127 : word_remaining[6:0];
        if (emit_active) begin
            word_next.info = emit_info;
        end else begin
            word_next.info.length   = record.length;
            word_next.info.class_id = record.class_id;
            word_next.info.seq      = seq;
            word_next.info.corrupt  = fault_corrupt;
            word_next.info.drop     = fault_drop;
            word_next.info.storm    = fault_storm ? fault_storm_count : 16'd0;
        end
    end

    // =========================================================================
    // Pipeline registers and kill
    // =========================================================================
    word_control_t g2;
    word_control_t g3;
    word_control_t g4;
    word_control_t g5;
    word_control_t g6;

    logic [511:0]         g2_data;
    logic [511:0]         g3_data;
    logic [511:0]         g4_data;
    logic [511:0]         g5_data;
    logic [511:0]         g6_data;
    logic [3:0][31:0]     g2_partial;
    logic [31:0]          g3_remainder;
    logic [31:0]          g4_remainder;
    logic [31:0]          g5_fcs;

    function automatic word_control_t killed(input word_control_t value, input logic kill, input logic [1:0] current);
        word_control_t result;
        result = value;
        if (kill && (value.epoch != current)) begin
            result.valid = 1'b0;
        end
        return result;
    endfunction

    // Control through the stages
    always_ff @(posedge clk) begin
        if (rst) begin
            g2 <= '0;
            g3 <= '0;
            g4 <= '0;
            g5 <= '0;
            g6 <= '0;
        end else if (advance) begin
            g2 <= word_next;
            g3 <= killed(g2, kill_cut, epoch);
            g4 <= killed(g3, kill_cut, epoch);
            g5 <= killed(g4, kill_cut, epoch);
            g6 <= killed(g5, kill_cut, epoch);
        end else begin
            g2 <= killed(g2, kill_cut, epoch);
            g3 <= killed(g3, kill_cut, epoch);
            g4 <= killed(g4, kill_cut, epoch);
            g5 <= killed(g5, kill_cut, epoch);
            g6 <= killed(g6, kill_cut, epoch);
        end
    end

    // =========================================================================
    // G2: word and CRC partial sums
    // =========================================================================
    logic [511:0]     header;
    logic [63:0]      payload_lanes;
    logic [63:0]      header_lanes;
    logic [511:0]     formed;
    logic [511:0]     crc_input;
    logic [3:0][31:0] partial;

    // Lane enables come from lane masks held beside the covered counts, so
    // emit_active gates 128 lanes rather than driving a 512-bit select.
    // A header word always covers lanes 0 to 3.
    assign payload_lanes = {64{emit_active}} & emit_lanes;
    assign header_lanes  = {64{emit_idle}} & record_lanes;

    // Every record is at least 64 bytes long, so its header word covers
    // lanes 0 to 59 and only four lane flops follow the record. This keeps
    // 60 loads off the start decision.
    assign record_lanes = {record_tail_lanes, {60{record_loaded}}};

    always_comb begin
        header = template_data;
        header[12*8 +: 8] = 8'h88;
        header[13*8 +: 8] = 8'hB5;
        header[14*8 +: 8] = 8'h01;
        header[15*8 +: 8] = {5'd0, record.class_id};
        header[16*8 +: 8] = {4'd0, seq[11:8]};
        header[17*8 +: 8] = seq[7:0];
        for (int j = 0; j < 64; j++) begin
            formed[8*j +: 8] = ({8{payload_lanes[j]}} & prbs_bits[8*j +: 8])
                             | ({8{header_lanes[j]}} & header[8*j +: 8]);
        end
        crc_input = formed;
        // Inverting the first four bytes stands for the all-ones start value
        for (int j = 0; j < 4; j++) begin
            crc_input[8*j +: 8] = ({8{payload_lanes[j]}} & prbs_bits[8*j +: 8])
                                | ({8{header_lanes[j]}} & ~header[8*j +: 8]);
        end
        for (int g = 0; g < 4; g++) begin
            for (int i = 0; i < 32; i++) begin
                partial[g][i] = ^(crc_input[128*g +: 128] & DATA_MATRIX[i][128*g +: 128]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            g2_data    <= formed;
            g2_partial <= partial;
        end
    end

    // =========================================================================
    // G3: remainder over whole words
    // =========================================================================
    logic [31:0] word_sum;

    assign word_sum = g2_partial[0] ^ g2_partial[1] ^ g2_partial[2] ^ g2_partial[3];

    // Without a reset, so the late advance reaches only a clock gate enable.
    // A frame's first word loads the remainder before any use.
    always_ff @(posedge clk) begin
        if (advance && g2.valid && (g2.covered != 7'd0)) begin
            if (g2.sop) begin
                g3_remainder <= word_sum;
            end else begin
                g3_remainder <= crc32_apply_state(ADVANCE_64, g3_remainder) ^ word_sum;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            g3_data <= g2_data;
        end
    end

    // =========================================================================
    // G4, G5: rewind over the zero bytes past the last covered byte
    // =========================================================================
    logic [5:0]  g3_zeros;
    logic [5:3]  g4_zeros;
    logic [31:0] rewind_low;
    logic [31:0] rewind_high;
    logic        g4_last;

    assign g3_zeros = 6'(7'd64 - g3.covered);
    assign g4_last  = g4.valid & (g4.covered != 7'd0) & ((g4.tail >= 7'd5) & (g4.tail <= 7'd68));

    always_comb begin
        rewind_low = g3_remainder;
        if (g3_zeros[0]) begin
            rewind_low = crc32_apply_state(REWIND_1, rewind_low);
        end
        if (g3_zeros[1]) begin
            rewind_low = crc32_apply_state(REWIND_2, rewind_low);
        end
        if (g3_zeros[2]) begin
            rewind_low = crc32_apply_state(REWIND_4, rewind_low);
        end
    end

    always_comb begin
        rewind_high = g4_remainder;
        if (g4_zeros[3]) begin
            rewind_high = crc32_apply_state(REWIND_8, rewind_high);
        end
        if (g4_zeros[4]) begin
            rewind_high = crc32_apply_state(REWIND_16, rewind_high);
        end
        if (g4_zeros[5]) begin
            rewind_high = crc32_apply_state(REWIND_32, rewind_high);
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            g4_data      <= g3_data;
            g4_remainder <= rewind_low;
            g4_zeros     <= g3_zeros[5:3];
            g5_data      <= g4_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            g5_fcs <= 32'd0;
        end else if (advance && g4_last) begin
            g5_fcs <= ~rewind_high;
        end
    end

    // =========================================================================
    // G6: FCS insertion and output register
    // =========================================================================
    logic [511:0] inserted;
    logic [7:0]   lane_offset;

    always_comb begin
        inserted = g5_data;
        for (int j = 0; j < 64; j++) begin
            lane_offset = 8'(j + 4) - {1'b0, g5.tail};
            if (lane_offset < 8'd4) begin
                inserted[8*j +: 8] = g5_fcs[8*lane_offset[1:0] +: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            g6_data <= inserted;
        end
    end

    assign out_valid   = g6.valid;
    assign out_data    = g6_data;
    assign out_sop     = g6.sop;
    assign out_eop     = g6.eop;
    assign out_empty   = g6.empty;
    assign out_cut     = (g6.epoch != epoch);
    assign out_length  = g6.info.length;
    assign out_class   = g6.info.class_id;
    assign out_corrupt = g6.info.corrupt;
    assign out_drop    = g6.info.drop;
    assign out_storm   = g6.info.storm;

    // =========================================================================
    // Credit charge
    // =========================================================================
    always_ff @(posedge clk) begin
        if (rst) begin
            charge_valid     <= 1'b0;
            charge_class     <= 3'd0;
            charge_class_hot <= 8'd0;
            charge_units     <= 8'd0;
        end else begin
            charge_valid     <= start;
            charge_class     <= record.class_id;
            charge_class_hot <= record_class_hot;
            charge_units     <= record.units;
        end
    end

    assign gen_idle = (slot_pending == 2'b00) & ~sequencer.active & ~record_valid & ~emit_active
                    & (checkpoint_valid == '0) & ~g2.valid & ~g3.valid & ~g4.valid
                    & ~g5.valid & ~g6.valid & ~loader_busy;

endmodule
