// =============================================================================
// script_engine.sv     Script sequencer, trigger slots and registers
// =============================================================================

module script_engine #(
    parameter int TRIGGER_SLOTS = 16
) (
    input  logic         clk,
    input  logic         rst,

    // Register requests
    input  logic         req_valid,
    input  logic [1:0]   req_kind,
    input  logic [15:0]  req_addr,
    input  logic [31:0]  req_wdata,
    output logic         resp_valid,
    output logic [1:0]   resp_code,
    output logic [31:0]  resp_rdata,

    // Script memory read port
    output logic         scr_rd_en,
    output logic [6:0]   scr_rd_addr,
    input  logic [63:0]  scr_rd_data,

    // Template memory ring reads
    output logic         tmpl_ring_en,
    output logic [6:0]   tmpl_ring_addr,
    input  logic         tmpl_ring_grant,
    input  logic [63:0]  tmpl_rd_data,

    // Template loader and ring writes
    input  logic         tmpl_loading,
    output logic         tmpl_load_hold,
    output logic         tmpl_written,
    output logic [3:0]   tmpl_written_id,

    // Generator commands
    output logic         cmd_valid,
    output logic [15:0]  cmd_count,
    output logic [13:0]  cmd_length,
    output logic [3:0]   cmd_template,
    output logic [2:0]   cmd_class,
    output logic         cmd_alternate,
    output logic [13:0]  cmd_step,
    output logic         engine_start,
    output logic         engine_stop,
    input  logic         cmd_ready,
    input  logic         gen_idle,
    input  logic [31:0]  next_frame_index,
    input  logic [31:0]  restore_index,
    input  logic         restored,
    input  logic         frame_start,

    // Fault injection
    output logic         fault_corrupt,
    output logic         fault_drop,
    output logic         fault_storm,
    output logic [15:0]  fault_storm_count,
    input  logic [79:0]  stamp,

    // Configuration
    output logic [19:0]  ack_timeout,
    output logic [7:0]   credit_enable,
    output logic [15:0]  pause_quanta_cfg,
    output logic [30:0]  prbs_seed,

    // Statistics
    output logic         stats_clear,
    output logic         stat_rd_en,
    output logic [4:0]   stat_rd_index,
    output logic         stat_rd_high,
    input  logic [31:0]  stat_rd_data,

    // Status
    input  logic         replay_active,
    input  logic         paused,
    input  logic [11:0]  window_oldest,
    input  logic [11:0]  window_next,
    input  logic [127:0] credit_returned,
    input  logic [127:0] credit_consumed,
    input  logic [11:0]  rx_expected,
    input  logic [127:0] lcw_credit
);

    // =========================================================================
    // Constants
    // =========================================================================

    localparam logic [31:0] BLOCK_ID = 32'h434C_4C52;

    // Request kinds and response codes
    localparam logic [1:0] KIND_READ      = 2'd0;
    localparam logic [1:0] KIND_WRITE     = 2'd1;
    localparam logic [1:0] KIND_MEM_GRANT = 2'd2;
    localparam logic [1:0] CODE_OK        = 2'd0;
    localparam logic [1:0] CODE_REFUSED   = 2'd2;

    // Register addresses
    localparam logic [15:0] ADDR_ID            = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL       = 16'h0001;
    localparam logic [15:0] ADDR_STATUS        = 16'h0002;
    localparam logic [15:0] ADDR_ACK_TIMEOUT   = 16'h0003;
    localparam logic [15:0] ADDR_CREDIT_ENABLE = 16'h0004;
    localparam logic [15:0] ADDR_PAUSE_QUANTA  = 16'h0005;
    localparam logic [15:0] ADDR_PRBS_SEED     = 16'h0006;
    localparam logic [15:0] ADDR_WINDOW        = 16'h0007;
    localparam logic [15:0] ADDR_RX_EXPECTED   = 16'h0008;
    localparam logic [7:0]  PAGE_STATS         = 8'h01;
    localparam logic [7:0]  PAGE_SLOTS         = 8'h02;
    localparam logic [7:0]  PAGE_SCRIPT        = 8'h10;
    localparam logic [7:0]  PAGE_TEMPLATE      = 8'h20;
    localparam int          STAT_COUNTERS      = 25;

    // Slot registers, address bits 2:0
    localparam logic [2:0] SLOT_INDEX    = 3'd0;
    localparam logic [2:0] SLOT_CONTROL  = 3'd1;
    localparam logic [2:0] SLOT_NS       = 3'd2;
    localparam logic [2:0] SLOT_SEC      = 3'd3;
    localparam logic [2:0] SLOT_SEC_HIGH = 3'd4;

    // Opcodes
    localparam logic [3:0] OP_HALT    = 4'h0;
    localparam logic [3:0] OP_SEND    = 4'h1;
    localparam logic [3:0] OP_WAIT    = 4'h2;
    localparam logic [3:0] OP_ARM     = 4'h3;
    localparam logic [3:0] OP_LOOP    = 4'h4;
    localparam logic [3:0] OP_JUMP    = 4'h5;
    localparam logic [3:0] OP_WAITTRG = 4'h6;

    // Slot actions
    localparam logic [1:0] ACTION_CORRUPT = 2'd0;
    localparam logic [1:0] ACTION_DROP    = 2'd1;
    localparam logic [1:0] ACTION_STORM   = 2'd2;

    // Reset values
    localparam logic [19:0] ACK_TIMEOUT_RESET  = 20'd4096;
    localparam logic [15:0] PAUSE_QUANTA_RESET = 16'h0100;
    localparam logic [30:0] PRBS_SEED_RESET    = 31'h7FFF_FFFF;

    typedef enum logic [3:0] {
        S_IDLE,
        S_FETCH,
        S_LOAD,
        S_EXEC,
        S_SEND,
        S_WAIT_IDLE,
        S_WAIT_COUNT,
        S_WAIT_TRIG,
        S_START
    } seq_state_t;

    typedef enum logic [2:0] {
        R_IDLE,
        R_STAT,
        R_SCRIPT,
        R_SCRIPT_DATA,
        R_TEMPLATE,
        R_TEMPLATE_DATA
    } req_state_t;

    // Storm counts are added in slot pairs, then as a carry-save tree of
    // 3:2 compressors
    localparam int STORM_WIDTH = 16 + $clog2(TRIGGER_SLOTS);
    localparam int STORM_PAIRS = (TRIGGER_SLOTS + 1) / 2;

    typedef logic [STORM_WIDTH-1:0] storm_term_t;

    function automatic int storm_terms_after(input int levels);
        int count;
        count = STORM_PAIRS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + (count % 3);
        end
        return count;
    endfunction

    function automatic int storm_levels();
        int levels;
        levels = 0;
        while (storm_terms_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int STORM_LEVELS = storm_levels();

    // =========================================================================
    // Signals
    // =========================================================================

    // Sequencer
    seq_state_t  state;
    logic [6:0]  pc;
    logic [63:0] instr;
    logic [3:0]  opcode;
    logic [6:0]  target;
    logic [4:0]  instr_slot;
    logic        instr_slot_fired;
    logic        running;
    logic        fault;
    logic        mem_held;
    logic        loop_active;
    logic [31:0] loop_count;
    logic [31:0] wait_count;
    logic        arm_now;

    // Request decode
    req_state_t  rstate;
    logic        req_read;
    logic        req_write;
    logic        req_stats;
    logic        req_slots;
    logic        req_script;
    logic        req_template;
    logic [4:0]  req_slot;
    logic        req_slot_valid;
    logic        req_slot_write;
    logic        control_write;
    logic        start_now;
    logic        stop_now;
    logic        start_refused;
    logic        ring_script_read;
    logic        grant_request;
    logic        grant_now;
    logic [31:0] reg_rdata;
    logic [31:0] slot_rdata;

    // Slot write pipeline: a write is decoded one cycle ahead of its effect,
    // so the precomputed match can leave out the slot being written.
    logic        wr_valid_d;
    logic [4:0]  wr_slot_d;
    logic        wr_index_en_d;
    logic        wr_control_en_d;
    logic [31:0] wr_index_d;
    logic [31:0] wr_index_before_d;
    logic        wr_armed_d;
    logic [1:0]  wr_action_d;
    logic [15:0] wr_storm_d;
    logic        wr_fired_keep_d;
    logic        wr_valid;
    logic [4:0]  wr_slot;
    logic        wr_index_en;
    logic        wr_control_en;
    logic [31:0] wr_index;
    logic [31:0] wr_index_before;
    logic        wr_armed;
    logic [1:0]  wr_action;
    logic [15:0] wr_storm;
    logic        wr_fired_keep;

    // Trigger slots
    logic        slot_armed        [TRIGGER_SLOTS];
    logic [1:0]  slot_action       [TRIGGER_SLOTS];
    logic [15:0] slot_storm        [TRIGGER_SLOTS];
    logic [31:0] slot_index        [TRIGGER_SLOTS];
    logic [31:0] slot_index_before [TRIGGER_SLOTS];
    logic        slot_fired        [TRIGGER_SLOTS];
    logic [79:0] slot_stamp        [TRIGGER_SLOTS];
    logic [79:0] slot_stamp_shown  [TRIGGER_SLOTS];
    logic        stamp_pending     [TRIGGER_SLOTS];
    logic [79:0] stamp_held;
    logic        slot_hit          [TRIGGER_SLOTS];
    logic        slot_written      [TRIGGER_SLOTS];
    logic        slot_excluded     [TRIGGER_SLOTS];
    logic        slot_armed_d      [TRIGGER_SLOTS];
    logic        slot_armed_kept   [TRIGGER_SLOTS];
    logic        slot_armed_fired  [TRIGGER_SLOTS];
    logic [1:0]  slot_action_d     [TRIGGER_SLOTS];
    logic [15:0] slot_storm_d      [TRIGGER_SLOTS];
    logic [31:0] slot_index_d      [TRIGGER_SLOTS];
    logic [31:0] slot_index_before_d [TRIGGER_SLOTS];
    logic        slot_fired_d      [TRIGGER_SLOTS];
    logic        match_same        [TRIGGER_SLOTS];
    logic        match_following   [TRIGGER_SLOTS];
    logic        match_restore     [TRIGGER_SLOTS];
    logic [31:0] compare_same;
    logic [31:0] compare_following;

    // Hit vectors for the index shown now (same) and for the one after it
    // (following), chosen next cycle by whether a frame started
    logic        hit_same_d        [TRIGGER_SLOTS];
    logic        hit_following_d   [TRIGGER_SLOTS];
    logic        hit_same          [TRIGGER_SLOTS];
    logic        hit_following     [TRIGGER_SLOTS];
    logic        hit_restore_d     [TRIGGER_SLOTS];
    logic        hit_restore       [TRIGGER_SLOTS];
    logic        frame_started;

    // Fault flags and storm counts in carry-save form for both choices
    logic        corrupt_same_d;
    logic        drop_same_d;
    logic        storm_same_d;
    logic        corrupt_following_d;
    logic        drop_following_d;
    logic        storm_following_d;
    logic        corrupt_same;
    logic        drop_same;
    logic        storm_same;
    logic        corrupt_following;
    logic        drop_following;
    logic        storm_following;
    logic        corrupt_restore_d;
    logic        drop_restore_d;
    logic        storm_restore_d;
    logic        corrupt_restore;
    logic        drop_restore;
    logic        storm_restore;
    storm_term_t storm_value   [STORM_PAIRS*2];
    logic        storm_take    [3][STORM_PAIRS*2];
    storm_term_t storm_both    [STORM_PAIRS];
    storm_term_t storm_pair    [3][STORM_PAIRS];
    storm_term_t storm_sum_d   [3];
    storm_term_t storm_carry_d [3];
    storm_term_t storm_sum     [3];
    storm_term_t storm_carry   [3];
    storm_term_t storm_total   [3];
    logic [15:0] storm_count   [3];

    // =========================================================================
    // Request decode
    // =========================================================================

    assign req_read     = req_valid && (req_kind == KIND_READ);
    assign req_write    = req_valid && (req_kind == KIND_WRITE);
    assign req_stats    = (req_addr[15:8] == PAGE_STATS) && (int'(req_addr[7:1]) < STAT_COUNTERS);
    assign req_slots    = (req_addr[15:8] == PAGE_SLOTS);
    assign req_script   = (req_addr[15:8] == PAGE_SCRIPT);
    assign req_template = (req_addr[15:8] == PAGE_TEMPLATE);
    assign req_slot     = req_addr[7:3];

    assign req_slot_valid = req_slots && (int'(req_slot) < TRIGGER_SLOTS);
    assign req_slot_write = req_write && req_slot_valid && ((req_addr[2:0] == SLOT_INDEX) || (req_addr[2:0] == SLOT_CONTROL));

    assign control_write = req_write && (req_addr == ADDR_CONTROL);
    assign start_refused = control_write && req_wdata[0] && mem_held;
    assign stop_now      = control_write && req_wdata[1] && !start_refused;
    assign start_now     = control_write && req_wdata[0] && !req_wdata[1] && !mem_held && !running;

    // Statistics read issued straight from the held request
    assign stat_rd_en    = req_read && req_stats;
    assign stat_rd_index = req_addr[5:1];
    assign stat_rd_high  = req_addr[0];

    // =========================================================================
    // Register read mux
    // =========================================================================

    // The address is decoded into one-hot selects first, and every source is
    // gated by its own select into one OR, so no address bit drives a wide
    // multiplexer.
    logic [TRIGGER_SLOTS-1:0] read_slot;
    logic [4:0]               read_field;
    logic [7:0]               read_credit;
    logic                     read_credit_page;

    always_comb begin
        for (int s = 0; s < TRIGGER_SLOTS; s++) begin
            read_slot[s] = req_slots && (req_slot == 5'(s));
        end
        for (int f = 0; f < 5; f++) begin
            read_field[f] = (req_addr[2:0] == 3'(f));
        end
        read_credit_page = (req_addr[15:4] == 12'h001);
        for (int c = 0; c < 8; c++) begin
            read_credit[c] = read_credit_page && (req_addr[2:0] == 3'(c));
        end
    end

    always_comb begin
        slot_rdata = '0;
        for (int s = 0; s < TRIGGER_SLOTS; s++) begin
            slot_rdata |= {32{read_slot[s] && read_field[SLOT_INDEX]}} & slot_index[s];
            slot_rdata |= {32{read_slot[s] && read_field[SLOT_CONTROL]}}
                        & {slot_storm[s], 12'd0, slot_fired[s], slot_action[s], slot_armed[s]};
            slot_rdata |= {32{read_slot[s] && read_field[SLOT_NS]}} & slot_stamp_shown[s][31:0];
            slot_rdata |= {32{read_slot[s] && read_field[SLOT_SEC]}} & slot_stamp_shown[s][63:32];
            slot_rdata |= {32{read_slot[s] && read_field[SLOT_SEC_HIGH]}} & {16'd0, slot_stamp_shown[s][79:64]};
        end
    end

    always_comb begin
        reg_rdata = slot_rdata;
        for (int c = 0; c < 8; c++) begin
            if (read_credit[c]) begin
                reg_rdata |= req_addr[3] ? {16'd0, lcw_credit[16*c +: 16]}
                                         : {credit_consumed[16*c +: 16], credit_returned[16*c +: 16]};
            end
        end
        case (req_addr)
            ADDR_ID:            reg_rdata |= BLOCK_ID;
            ADDR_STATUS:        reg_rdata |= {17'd0, pc, 3'd0, mem_held, paused, replay_active, fault, running};
            ADDR_ACK_TIMEOUT:   reg_rdata |= {12'd0, ack_timeout};
            ADDR_CREDIT_ENABLE: reg_rdata |= {24'd0, credit_enable};
            ADDR_PAUSE_QUANTA:  reg_rdata |= {16'd0, pause_quanta_cfg};
            ADDR_PRBS_SEED:     reg_rdata |= {1'b0, prbs_seed};
            ADDR_WINDOW:        reg_rdata |= {4'd0, window_next, 4'd0, window_oldest};
            ADDR_RX_EXPECTED:   reg_rdata |= {20'd0, rx_expected};
            default:            ;
        endcase
    end

    // =========================================================================
    // Request handling
    // =========================================================================

    // Ring reads of the script memory take the port in cycles without a fetch
    assign ring_script_read = (rstate == R_SCRIPT) && (state != S_FETCH);

    assign scr_rd_en   = (state == S_FETCH) || ring_script_read;
    assign scr_rd_addr = (state == S_FETCH) ? pc : req_addr[7:1];

    assign tmpl_ring_en   = (rstate == R_TEMPLATE);
    assign tmpl_ring_addr = req_addr[7:1];

    // Memory write grant. A load that would start in the cycle of the grant
    // is held too, since the loader is seen idle in that cycle.
    assign grant_request  = req_valid && (req_kind == KIND_MEM_GRANT);
    assign grant_now      = grant_request && !running && !tmpl_loading;
    assign tmpl_load_hold = mem_held || grant_request;

    always_ff @(posedge clk) begin
        if (rst) begin
            tmpl_written    <= 1'b0;
            tmpl_written_id <= 4'd0;
        end else begin
            tmpl_written    <= grant_now && req_template;
            tmpl_written_id <= req_addr[7:4];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rstate           <= R_IDLE;
            resp_valid       <= 1'b0;
            resp_code        <= CODE_OK;
            resp_rdata       <= '0;
            mem_held         <= 1'b0;
            stats_clear      <= 1'b0;
            ack_timeout      <= ACK_TIMEOUT_RESET;
            credit_enable    <= '0;
            pause_quanta_cfg <= PAUSE_QUANTA_RESET;
            prbs_seed        <= PRBS_SEED_RESET;
        end else begin
            resp_valid  <= 1'b0;
            stats_clear <= 1'b0;

            if (req_valid) begin
                rstate     <= R_IDLE;
                resp_code  <= CODE_OK;
                resp_rdata <= '0;
                case (req_kind)
                    KIND_READ: begin
                        if (req_stats) begin
                            rstate <= R_STAT;
                        end else if (req_script) begin
                            rstate <= R_SCRIPT;
                        end else if (req_template) begin
                            rstate <= R_TEMPLATE;
                        end else begin
                            resp_valid <= 1'b1;
                            resp_rdata <= reg_rdata;
                        end
                    end

                    KIND_WRITE: begin
                        resp_valid <= 1'b1;
                        if (start_refused) begin
                            resp_code <= CODE_REFUSED;
                        end else begin
                            case (req_addr)
                                ADDR_CONTROL:       stats_clear      <= req_wdata[2];
                                ADDR_ACK_TIMEOUT:   ack_timeout      <= req_wdata[19:0];
                                ADDR_CREDIT_ENABLE: credit_enable    <= req_wdata[7:0];
                                ADDR_PAUSE_QUANTA:  pause_quanta_cfg <= req_wdata[15:0];
                                ADDR_PRBS_SEED:     prbs_seed        <= req_wdata[30:0];
                                default:            ;
                            endcase
                        end
                    end

                    // Granted only while the engine and the template loader are idle
                    KIND_MEM_GRANT: begin
                        resp_valid <= 1'b1;
                        if (grant_now) begin
                            mem_held <= 1'b1;
                        end else begin
                            resp_code <= CODE_REFUSED;
                        end
                    end

                    default: begin
                        resp_valid <= 1'b1;
                        mem_held   <= 1'b0;
                    end
                endcase
            end else begin
                case (rstate)
                    R_STAT: begin
                        resp_valid <= 1'b1;
                        resp_rdata <= stat_rd_data;
                        rstate     <= R_IDLE;
                    end

                    R_SCRIPT: begin
                        if (ring_script_read) begin
                            rstate <= R_SCRIPT_DATA;
                        end
                    end

                    R_SCRIPT_DATA: begin
                        resp_valid <= 1'b1;
                        resp_rdata <= req_addr[0] ? scr_rd_data[63:32] : scr_rd_data[31:0];
                        rstate     <= R_IDLE;
                    end

                    R_TEMPLATE: begin
                        if (tmpl_ring_grant) begin
                            rstate <= R_TEMPLATE_DATA;
                        end
                    end

                    R_TEMPLATE_DATA: begin
                        resp_valid <= 1'b1;
                        resp_rdata <= req_addr[0] ? tmpl_rd_data[63:32] : tmpl_rd_data[31:0];
                        rstate     <= R_IDLE;
                    end

                    default: rstate <= R_IDLE;
                endcase
            end
        end
    end

    // =========================================================================
    // Sequencer
    // =========================================================================

    assign opcode     = instr[63:60];
    assign target     = instr[59:53];
    assign instr_slot = instr[59:55];
    assign running    = (state != S_IDLE);

    // A slot beyond the built ones counts as fired, so WAITTRG on it passes
    always_comb begin
        instr_slot_fired = 1'b1;
        for (int s = 0; s < TRIGGER_SLOTS; s++) begin
            if (instr_slot == 5'(s)) begin
                instr_slot_fired = slot_fired[s];
            end
        end
    end

    // An ARM waits one cycle when a ring write to a slot takes the write pipeline
    assign arm_now = (state == S_EXEC) && (opcode == OP_ARM) && !req_slot_write;

    assign cmd_valid     = (state == S_SEND);
    assign cmd_count     = instr[59:44];
    assign cmd_length    = instr[43:30];
    assign cmd_template  = instr[29:26];
    assign cmd_class     = instr[25:23];
    assign cmd_alternate = instr[22];
    assign cmd_step      = instr[21:8];

    always_ff @(posedge clk) begin
        if (rst) begin
            state        <= S_IDLE;
            pc           <= '0;
            instr        <= '0;
            fault        <= 1'b0;
            loop_active  <= 1'b0;
            loop_count   <= '0;
            wait_count   <= '0;
            engine_start <= 1'b0;
            engine_stop  <= 1'b0;
        end else begin
            engine_start <= 1'b0;
            engine_stop  <= 1'b0;

            if (stop_now) begin
                state       <= S_IDLE;
                engine_stop <= 1'b1;
            end else if (start_now) begin
                state       <= S_START;
                pc          <= '0;
                fault       <= 1'b0;
                loop_active <= 1'b0;
            end else begin
                case (state)
                    // A START waits until the generator holds no SEND and no
                    // frame of an earlier script, so that a cut frame of that
                    // script keeps its own PRBS state and frame index
                    S_START: begin
                        if (gen_idle) begin
                            state        <= S_FETCH;
                            engine_start <= 1'b1;
                        end
                    end

                    S_FETCH: state <= S_LOAD;

                    S_LOAD: begin
                        instr <= scr_rd_data;
                        state <= S_EXEC;
                    end

                    S_EXEC: begin
                        case (opcode)
                            OP_HALT: state <= S_IDLE;

                            OP_SEND: state <= S_SEND;

                            OP_WAIT: begin
                                wait_count <= instr[31:0];
                                state      <= S_WAIT_IDLE;
                            end

                            OP_ARM: begin
                                if (arm_now) begin
                                    pc    <= pc + 7'd1;
                                    state <= S_FETCH;
                                end
                            end

                            OP_LOOP: begin
                                state <= S_FETCH;
                                if (loop_active) begin
                                    if (loop_count == 32'd0) begin
                                        loop_active <= 1'b0;
                                        pc          <= pc + 7'd1;
                                    end else begin
                                        loop_count <= loop_count - 32'd1;
                                        pc         <= target;
                                    end
                                end else if (instr[31:0] == 32'd0) begin
                                    pc <= pc + 7'd1;
                                end else begin
                                    loop_active <= 1'b1;
                                    loop_count  <= instr[31:0] - 32'd1;
                                    pc          <= target;
                                end
                            end

                            OP_JUMP: begin
                                pc    <= target;
                                state <= S_FETCH;
                            end

                            OP_WAITTRG: state <= S_WAIT_TRIG;

                            default: begin
                                fault <= 1'b1;
                                state <= S_IDLE;
                            end
                        endcase
                    end

                    S_SEND: begin
                        if (cmd_ready) begin
                            pc    <= pc + 7'd1;
                            state <= S_FETCH;
                        end
                    end

                    S_WAIT_IDLE: begin
                        if (gen_idle) begin
                            state <= S_WAIT_COUNT;
                        end
                    end

                    S_WAIT_COUNT: begin
                        if (wait_count == 32'd0) begin
                            pc    <= pc + 7'd1;
                            state <= S_FETCH;
                        end else begin
                            wait_count <= wait_count - 32'd1;
                        end
                    end

                    S_WAIT_TRIG: begin
                        if (instr_slot_fired) begin
                            pc    <= pc + 7'd1;
                            state <= S_FETCH;
                        end
                    end

                    default: state <= S_IDLE;
                endcase
            end
        end
    end

    // =========================================================================
    // Slot write pipeline
    // =========================================================================

    always_comb begin
        wr_valid_d      = 1'b0;
        wr_slot_d       = instr_slot;
        wr_index_en_d   = 1'b1;
        wr_control_en_d = 1'b1;
        wr_index_d      = instr[31:0];
        wr_armed_d      = 1'b1;
        wr_action_d     = instr[54:53];
        wr_storm_d      = instr[52:37];
        wr_fired_keep_d = 1'b0;
        if (req_slot_write) begin
            wr_valid_d      = 1'b1;
            wr_slot_d       = req_slot;
            wr_index_en_d   = (req_addr[2:0] == SLOT_INDEX);
            wr_control_en_d = (req_addr[2:0] == SLOT_CONTROL);
            wr_index_d      = req_wdata;
            wr_armed_d      = req_wdata[0];
            wr_action_d     = req_wdata[2:1];
            wr_storm_d      = req_wdata[31:16];
            wr_fired_keep_d = req_wdata[3];
        end else if (arm_now) begin
            wr_valid_d = (int'(instr_slot) < TRIGGER_SLOTS);
        end
    end

    // Index less one, so a slot compares with the index after the shown one
    // without an incrementer on the generator's index
    assign wr_index_before_d = wr_index_d - 32'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_valid        <= 1'b0;
            wr_slot         <= '0;
            wr_index_en     <= 1'b0;
            wr_control_en   <= 1'b0;
            wr_index        <= '0;
            wr_index_before <= '1;
            wr_armed        <= 1'b0;
            wr_action       <= '0;
            wr_storm        <= '0;
            wr_fired_keep   <= 1'b0;
        end else begin
            wr_valid        <= wr_valid_d;
            wr_slot         <= wr_slot_d;
            wr_index_en     <= wr_index_en_d;
            wr_control_en   <= wr_control_en_d;
            wr_index        <= wr_index_d;
            wr_index_before <= wr_index_before_d;
            wr_armed        <= wr_armed_d;
            wr_action       <= wr_action_d;
            wr_storm        <= wr_storm_d;
            wr_fired_keep   <= wr_fired_keep_d;
        end
    end

    // =========================================================================
    // Trigger slots
    // =========================================================================

    // Next slot state: a write wins over a firing in the same cycle
    always_comb begin
        for (int s = 0; s < TRIGGER_SLOTS; s++) begin
            slot_hit[s]            = restored ? hit_restore[s] : frame_started ? hit_following[s] : hit_same[s];
            slot_written[s]        = wr_valid && (wr_slot == 5'(s));
            slot_excluded[s]       = wr_valid_d && (wr_slot_d == 5'(s));
            slot_armed_d[s]        = slot_armed[s];
            slot_action_d[s]       = slot_action[s];
            slot_storm_d[s]        = slot_storm[s];
            slot_index_d[s]        = slot_index[s];
            slot_index_before_d[s] = slot_index_before[s];
            slot_fired_d[s]        = slot_fired[s];
            if (slot_written[s]) begin
                if (wr_index_en) begin
                    slot_index_d[s]        = wr_index;
                    slot_index_before_d[s] = wr_index_before;
                end
                if (wr_control_en) begin
                    slot_armed_d[s]  = wr_armed;
                    slot_action_d[s] = wr_action;
                    slot_storm_d[s]  = wr_storm;
                    slot_fired_d[s]  = slot_fired[s] && wr_fired_keep;
                end
            end else if (frame_start && slot_hit[s]) begin
                slot_armed_d[s] = 1'b0;
                slot_fired_d[s] = 1'b1;
            end
        end
    end

    // Matches for the index the generator shows next cycle: the shown one
    // when no frame starts, the one after it when a frame starts, zero when
    // the engine starts. The armed flag is taken without and with the firing,
    // so nothing here waits for frame_start.
    //
    // The engine start picks the compare values ahead of the compares: a
    // slot index of zero is an index before of all ones. Each compare value
    // then drives one half of the compares.
    assign compare_same      = engine_start ? 32'd0 : next_frame_index;
    assign compare_following = engine_start ? 32'hFFFF_FFFF : next_frame_index;

    always_comb begin
        for (int s = 0; s < TRIGGER_SLOTS; s++) begin
            slot_armed_kept[s]  = (slot_written[s] && wr_control_en) ? wr_armed : slot_armed[s];
            slot_armed_fired[s] = slot_armed_kept[s] && (slot_written[s] || !slot_hit[s]);
            match_same[s]       = (slot_index_d[s] == compare_same);
            match_following[s]  = (slot_index_before_d[s] == compare_following);
            match_restore[s]    = (slot_index_d[s] == restore_index);
            hit_same_d[s]      = slot_armed_kept[s] && match_same[s] && !slot_excluded[s];
            hit_following_d[s] = slot_armed_fired[s] && match_following[s] && !slot_excluded[s];
            hit_restore_d[s]   = slot_armed_kept[s] && match_restore[s] && !slot_excluded[s];
        end
    end

    // A firing's time-stamp is written one cycle late from a held copy, which
    // keeps frame_start off the 80-bit enables. Reads in between are served
    // from the held copy.
    for (genvar s = 0; s < TRIGGER_SLOTS; s++) begin : g_slot
        always_ff @(posedge clk) begin
            if (rst) begin
                slot_armed[s]        <= 1'b0;
                slot_action[s]       <= '0;
                slot_storm[s]        <= '0;
                slot_index[s]        <= '0;
                slot_index_before[s] <= '1;
                slot_fired[s]        <= 1'b0;
                slot_stamp[s]        <= '0;
                stamp_pending[s]     <= 1'b0;
                hit_same[s]          <= 1'b0;
                hit_following[s]     <= 1'b0;
                hit_restore[s]       <= 1'b0;
            end else begin
                slot_armed[s]        <= slot_armed_d[s];
                slot_action[s]       <= slot_action_d[s];
                slot_storm[s]        <= slot_storm_d[s];
                slot_index[s]        <= slot_index_d[s];
                slot_index_before[s] <= slot_index_before_d[s];
                slot_fired[s]        <= slot_fired_d[s];
                stamp_pending[s]     <= frame_start && slot_hit[s];
                hit_same[s]          <= hit_same_d[s];
                hit_following[s]     <= hit_following_d[s];
                hit_restore[s]       <= hit_restore_d[s];
                if (stamp_pending[s]) begin
                    slot_stamp[s] <= stamp_held;
                end
            end
        end

        assign slot_stamp_shown[s] = stamp_pending[s] ? stamp_held : slot_stamp[s];
    end

    always_ff @(posedge clk) begin
        stamp_held <= stamp;
    end

    // =========================================================================
    // Fault outputs
    // =========================================================================

    // Both choices are registered from the next slot state, so the outputs
    // hold for the frame that can start in any cycle, the one right after a
    // frame_start included.
    //
    // Each pair of slots has the sum of its two storm counts formed ahead,
    // and the matches, gated by action, armed flag and exclusion, only pick
    // one of four values per pair in front of the carry-save tree. The final
    // add runs for both choices after the registers, and frame_started picks
    // a finished count.
    always_comb begin
        for (int s = 0; s < STORM_PAIRS * 2; s++) begin
            storm_value[s]   = '0;
            storm_take[0][s] = 1'b0;
            storm_take[1][s] = 1'b0;
            storm_take[2][s] = 1'b0;
            if (s < TRIGGER_SLOTS) begin
                storm_value[s]   = STORM_WIDTH'(slot_storm_d[s]);
                storm_take[0][s] = (slot_action_d[s] == ACTION_STORM) && !slot_excluded[s]
                                 && slot_armed_kept[s] && match_same[s];
                storm_take[1][s] = (slot_action_d[s] == ACTION_STORM) && !slot_excluded[s]
                                 && slot_armed_fired[s] && match_following[s];
                storm_take[2][s] = (slot_action_d[s] == ACTION_STORM) && !slot_excluded[s]
                                 && slot_armed_kept[s] && match_restore[s];
            end
        end

        for (int p = 0; p < STORM_PAIRS; p++) begin
            storm_both[p] = storm_value[2*p] + storm_value[2*p+1];
            for (int choice = 0; choice < 3; choice++) begin
                case ({storm_take[choice][2*p+1], storm_take[choice][2*p]})
                    2'b01:   storm_pair[choice][p] = storm_value[2*p];
                    2'b10:   storm_pair[choice][p] = storm_value[2*p+1];
                    2'b11:   storm_pair[choice][p] = storm_both[p];
                    default: storm_pair[choice][p] = '0;
                endcase
            end
        end
    end

    always_comb begin
        corrupt_same_d      = 1'b0;
        drop_same_d         = 1'b0;
        storm_same_d        = 1'b0;
        corrupt_following_d = 1'b0;
        drop_following_d    = 1'b0;
        storm_following_d   = 1'b0;
        corrupt_restore_d   = 1'b0;
        drop_restore_d      = 1'b0;
        storm_restore_d     = 1'b0;
        for (int s = 0; s < TRIGGER_SLOTS; s++) begin
            case (slot_action_d[s])
                ACTION_CORRUPT: begin
                    corrupt_same_d      = corrupt_same_d || hit_same_d[s];
                    corrupt_following_d = corrupt_following_d || hit_following_d[s];
                    corrupt_restore_d   = corrupt_restore_d || hit_restore_d[s];
                end
                ACTION_DROP: begin
                    drop_same_d      = drop_same_d || hit_same_d[s];
                    drop_following_d = drop_following_d || hit_following_d[s];
                    drop_restore_d   = drop_restore_d || hit_restore_d[s];
                end
                ACTION_STORM: begin
                    storm_same_d      = storm_same_d || hit_same_d[s];
                    storm_following_d = storm_following_d || hit_following_d[s];
                    storm_restore_d   = storm_restore_d || hit_restore_d[s];
                end
                default: ;
            endcase
        end
    end

    // Carry-save tree: each level takes the terms in groups of three
    for (genvar choice = 0; choice < 3; choice++) begin : g_storm
        for (genvar level = 0; level <= STORM_LEVELS; level++) begin : g_level
            localparam int COUNT = storm_terms_after(level);

            storm_term_t terms [COUNT];

            if (level == 0) begin : g_first
                for (genvar k = 0; k < COUNT; k++) begin : g_term
                    assign terms[k] = storm_pair[choice][k];
                end
            end else begin : g_reduce
                localparam int ABOVE        = storm_terms_after(level - 1);
                localparam int ABOVE_GROUPS = ABOVE / 3;
                for (genvar g = 0; g < ABOVE_GROUPS; g++) begin : g_group
                    storm_term_t a;
                    storm_term_t b;
                    storm_term_t c;
                    assign a                = g_level[level - 1].terms[3 * g];
                    assign b                = g_level[level - 1].terms[3 * g + 1];
                    assign c                = g_level[level - 1].terms[3 * g + 2];
                    assign terms[2 * g]     = a ^ b ^ c;
                    assign terms[2 * g + 1] = {(a[STORM_WIDTH-2:0] & b[STORM_WIDTH-2:0])
                                             | (a[STORM_WIDTH-2:0] & c[STORM_WIDTH-2:0])
                                             | (b[STORM_WIDTH-2:0] & c[STORM_WIDTH-2:0]), 1'b0};
                end
                for (genvar k = 3 * ABOVE_GROUPS; k < ABOVE; k++) begin : g_pass
                    assign terms[2 * ABOVE_GROUPS + k - 3 * ABOVE_GROUPS] = g_level[level - 1].terms[k];
                end
            end
        end

        assign storm_sum_d[choice]   = g_level[STORM_LEVELS].terms[0];
        assign storm_carry_d[choice] = g_level[STORM_LEVELS].terms[1];

        assign storm_total[choice] = storm_sum[choice] + storm_carry[choice];
        assign storm_count[choice] = (storm_total[choice] > STORM_WIDTH'(16'hFFFF)) ? 16'hFFFF : storm_total[choice][15:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_started     <= 1'b0;
            corrupt_same      <= 1'b0;
            drop_same         <= 1'b0;
            storm_same        <= 1'b0;
            corrupt_following <= 1'b0;
            drop_following    <= 1'b0;
            storm_following   <= 1'b0;
            corrupt_restore   <= 1'b0;
            drop_restore      <= 1'b0;
            storm_restore     <= 1'b0;
        end else begin
            frame_started     <= frame_start;
            corrupt_same      <= corrupt_same_d;
            drop_same         <= drop_same_d;
            storm_same        <= storm_same_d;
            corrupt_following <= corrupt_following_d;
            drop_following    <= drop_following_d;
            storm_following   <= storm_following_d;
            corrupt_restore   <= corrupt_restore_d;
            drop_restore      <= drop_restore_d;
            storm_restore     <= storm_restore_d;
        end
    end

    // Without a reset, so no reset gate follows the tree; the count is used
    // only with a storm flag, and the flags are reset
    always_ff @(posedge clk) begin
        storm_sum   <= storm_sum_d;
        storm_carry <= storm_carry_d;
    end

    // No frame starts in a restore cycle, so restored and frame_started
    // are never set together
    assign fault_corrupt      = restored ? corrupt_restore : frame_started ? corrupt_following : corrupt_same;
    assign fault_drop         = restored ? drop_restore : frame_started ? drop_following : drop_same;
    assign fault_storm        = restored ? storm_restore : frame_started ? storm_following : storm_same;
    assign fault_storm_count  = restored ? storm_count[2] : frame_started ? storm_count[1] : storm_count[0];

endmodule
