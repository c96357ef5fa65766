// =============================================================================
// cowra_llr.sv     Link-level retry exerciser port, top level
// =============================================================================

module cowra_llr #(
    parameter int TRIGGER_SLOTS = 8
) (
    // West: receive PCS
    input  logic [511:0] rx_data,
    input  logic         rx_valid,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [5:0]   rx_empty,
    input  logic         rx_error,

    // East: transmit PCS
    output logic [511:0] tx_data,
    output logic         tx_valid,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [5:0]   tx_empty,
    output logic         tx_error,

    // North: time of day and register ring
    input  logic [79:0]  tod_time,
    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,

    // North: clocks and resets
    input  logic         core_clk,
    input  logic         ts_clk,
    input  logic         ring_clk,
    input  logic         core_rst_n,
    input  logic         ts_rst_n,
    input  logic         ring_rst_n,

    // South: scan
    input  logic         scan_clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         test_mode,
    output logic [15:0]  scan_out
);

    // =========================================================================
    // Signals
    // =========================================================================

    // Clock roots and resets
    logic         clk;
    logic         ts_root;
    logic         ring_root;
    logic         rst;
    logic         stats_rst;
    logic         ts_rst;
    logic         ring_rst;

    // Receive decoder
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
    logic [127:0] ctl_credit_next;
    logic         pause_valid;
    logic [15:0]  pause_quanta;
    logic         lcw_pending;
    logic         lcw_nak;
    logic [11:0]  lcw_expect;
    logic [127:0] lcw_credit;
    logic         lcw_sent;
    logic [11:0]  rx_expected;
    logic [153:0] rx_stat_inc;

    // Script engine and generator
    logic         cmd_valid;
    logic [15:0]  cmd_count;
    logic [13:0]  cmd_length;
    logic [3:0]   cmd_template;
    logic [2:0]   cmd_class;
    logic         cmd_alternate;
    logic [13:0]  cmd_step;
    logic         cmd_ready;
    logic         engine_start;
    logic         engine_stop;
    logic         gen_idle;
    logic [31:0]  next_frame_index;
    logic [31:0]  restore_index;
    logic         restored;
    logic         frame_start;
    logic         fault_corrupt;
    logic         fault_drop;
    logic         fault_storm;
    logic [15:0]  fault_storm_count;
    logic [79:0]  stamp;

    // Configuration and status
    logic [19:0]  ack_timeout;
    logic [7:0]   credit_enable;
    logic [15:0]  pause_quanta_cfg;
    logic [30:0]  prbs_seed;
    logic         replay_active;
    logic         paused;
    logic [11:0]  window_oldest;
    logic [11:0]  window_next;
    logic [127:0] credit_returned;
    logic [127:0] credit_consumed;
    logic [195:0] tx_stat_inc;

    // Generator to ring and arbiter
    logic         new_valid;
    logic [511:0] new_data;
    logic         new_sop;
    logic         new_eop;
    logic [5:0]   new_empty;
    logic         new_cut;
    logic [13:0]  new_length;
    logic [2:0]   new_class;
    logic         new_corrupt;
    logic         new_drop;
    logic [15:0]  new_storm;
    logic         new_take;
    logic         new_write;
    logic         kill_cut;

    // Generator and retry controller
    logic [11:0]  free_seq;
    logic [15:0]  free_pointer;
    logic [127:0] credit_available;
    logic [127:0] credit_restored_held;
    logic [127:0] credit_restored_update;
    logic         committed_pending;
    logic [2:0]   committed_pending_class;
    logic [7:0]   committed_pending_units;
    logic         replay_commit;
    logic         charge_valid;
    logic [2:0]   charge_class;
    logic [7:0]   charge_units;
    logic         restore;
    logic         enter_ready_next;

    // Window entries
    logic         enter_valid;
    logic [14:0]  enter_offset;
    logic [13:0]  enter_length;
    logic [2:0]   enter_class;
    logic [1:0]   enter_flags;

    // Ring reads
    logic         active_valid;
    logic [14:0]  active_address;
    logic         active_sop;
    logic         active_eop;
    logic [5:0]   active_empty;
    logic         active_first;
    logic         shadow_valid;
    logic [14:0]  shadow_address;
    logic         shadow_sop;
    logic         shadow_eop;
    logic [5:0]   shadow_empty;
    logic         shadow_first;
    logic         use_shadow;
    logic         replay_running;
    logic         replay_running_next;
    logic         gap_request;
    logic         gap_grant;

    // Replayed words
    logic         replay_valid;
    logic [511:0] replay_data;
    logic         replay_sop;
    logic         replay_eop;
    logic [5:0]   replay_empty;
    logic         replay_first;
    logic         replay_first_next;
    logic         replay_pending_next;

    // Statistics
    logic         stat_credit_stall;
    logic         stat_ack_invalid;
    logic         stat_nak_invalid;
    logic         stat_replay_start;
    logic         stat_timeout;
    logic         stat_tx_frame;
    logic [6:0]   stat_tx_bytes;
    logic         stat_replayed_frame;
    logic         stat_control_frame;
    logic         stat_pause_frame;
    logic         stat_dropped_frame;
    logic         stat_corrupted_frame;
    logic         stat_new_frame;
    logic         stat_cut_frame;

    // Statistics reads
    logic         stats_clear;
    logic         stat_rd_en;
    logic [4:0]   stat_rd_index;
    logic         stat_rd_high;
    logic [31:0]  stat_rd_data;

    // Script and template memories
    logic         scr_rd_en;
    logic [6:0]   scr_rd_addr;
    logic [63:0]  scr_rd_data;
    logic         tmpl_rd_en;
    logic [6:0]   tmpl_rd_addr;
    logic [63:0]  tmpl_rd_data;
    logic         tmpl_ring_en;
    logic [6:0]   tmpl_ring_addr;
    logic         tmpl_ring_grant;
    logic         tmpl_loading;
    logic         tmpl_load_hold;
    logic         tmpl_written;
    logic [3:0]   tmpl_written_id;
    logic         tmpl_port_en;
    logic [6:0]   tmpl_port_addr;
    logic         scr_wr_en;
    logic         tmpl_wr_en;
    logic [6:0]   mem_wr_addr;
    logic [63:0]  mem_wr_data;
    logic [63:0]  mem_wr_mask;

    // Register ring and bridge
    logic         breq_valid;
    logic [1:0]   breq_kind;
    logic [15:0]  breq_addr;
    logic [31:0]  breq_wdata;
    logic         bresp_valid;
    logic [1:0]   bresp_code;
    logic [31:0]  bresp_rdata;
    logic         req_valid;
    logic [1:0]   req_kind;
    logic [15:0]  req_addr;
    logic [31:0]  req_wdata;
    logic         resp_valid;
    logic [1:0]   resp_code;
    logic [31:0]  resp_rdata;

    // =========================================================================
    // Clock roots and reset synchronizers
    // =========================================================================

    clock_mux u_core_clock_mux (
        .clk0   (core_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (clk)
    );

    clock_mux u_ts_clock_mux (
        .clk0   (ts_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (ts_root)
    );

    clock_mux u_ring_clock_mux (
        .clk0   (ring_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (ring_root)
    );

    reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_n_async (core_rst_n),
        .rst         (rst),
        .rst_copy    (stats_rst)
    );

    reset_sync u_ts_reset_sync (
        .clk         (ts_root),
        .rst_n_async (ts_rst_n),
        .rst         (ts_rst),
        .rst_copy    ()
    );

    reset_sync u_ring_reset_sync (
        .clk         (ring_root),
        .rst_n_async (ring_rst_n),
        .rst         (ring_rst),
        .rst_copy    ()
    );

    // =========================================================================
    // Receive side
    // =========================================================================

    rx_decoder u_rx_decoder (
        .clk                 (clk),
        .rst                 (rst),
        .rx_data             (rx_data),
        .rx_valid            (rx_valid),
        .rx_sop              (rx_sop),
        .rx_eop              (rx_eop),
        .rx_empty            (rx_empty),
        .rx_error            (rx_error),
        .nak_hint_valid      (nak_hint_valid),
        .nak_hint_seq        (nak_hint_seq),
        .nak_hint_flag       (nak_hint_flag),
        .control_early_valid (control_early_valid),
        .nak_early_valid     (nak_early_valid),
        .nak_early_seq       (nak_early_seq),
        .nak_fcs_good        (nak_fcs_good),
        .ctl_valid           (ctl_valid),
        .ctl_expect          (ctl_expect),
        .ctl_nak             (ctl_nak),
        .ctl_credit          (ctl_credit),
        .ctl_credit_next     (ctl_credit_next),
        .pause_valid         (pause_valid),
        .pause_quanta        (pause_quanta),
        .lcw_pending         (lcw_pending),
        .lcw_nak             (lcw_nak),
        .lcw_expect          (lcw_expect),
        .lcw_credit          (lcw_credit),
        .lcw_sent            (lcw_sent),
        .rx_expected         (rx_expected),
        .stat_inc            (rx_stat_inc)
    );

    tod_capture u_tod_capture (
        .ts_clk   (ts_root),
        .ts_rst   (ts_rst),
        .clk      (clk),
        .rst      (rst),
        .tod_time (tod_time),
        .stamp    (stamp)
    );

    stats_counters u_stats_counters (
        .clk      (clk),
        .rst      (stats_rst),
        .clear    (stats_clear),
        .inc      ({rx_stat_inc[153:140], tx_stat_inc, rx_stat_inc[139:0]}),
        .rd_en    (stat_rd_en),
        .rd_index (stat_rd_index),
        .rd_high  (stat_rd_high),
        .rd_data  (stat_rd_data)
    );

    // =========================================================================
    // Transmit side
    // =========================================================================

    frame_generator u_frame_generator (
        .clk                     (clk),
        .rst                     (rst),
        .cmd_valid               (cmd_valid),
        .cmd_count               (cmd_count),
        .cmd_length              (cmd_length),
        .cmd_template            (cmd_template),
        .cmd_class               (cmd_class),
        .cmd_alternate           (cmd_alternate),
        .cmd_step                (cmd_step),
        .cmd_ready               (cmd_ready),
        .engine_start            (engine_start),
        .engine_stop             (engine_stop),
        .gen_idle                (gen_idle),
        .next_frame_index        (next_frame_index),
        .restore_index           (restore_index),
        .restored                (restored),
        .frame_start             (frame_start),
        .fault_corrupt           (fault_corrupt),
        .fault_drop              (fault_drop),
        .fault_storm             (fault_storm),
        .fault_storm_count       (fault_storm_count),
        .tmpl_rd_en              (tmpl_rd_en),
        .tmpl_rd_addr            (tmpl_rd_addr),
        .tmpl_rd_data            (tmpl_rd_data),
        .tmpl_loading            (tmpl_loading),
        .tmpl_load_hold          (tmpl_load_hold),
        .tmpl_written            (tmpl_written),
        .tmpl_written_id         (tmpl_written_id),
        .prbs_seed               (prbs_seed),
        .credit_enable           (credit_enable),
        .pause_valid             (pause_valid),
        .pause_quanta            (pause_quanta),
        .paused                  (paused),
        .free_seq                (free_seq),
        .free_pointer            (free_pointer),
        .credit_available        (credit_available),
        .credit_restored_held    (credit_restored_held),
        .credit_restored_update  (credit_restored_update),
        .credit_update           (ctl_valid),
        .committed_pending       (committed_pending),
        .committed_pending_class (committed_pending_class),
        .committed_pending_units (committed_pending_units),
        .replay_commit           (replay_commit),
        .charge_valid            (charge_valid),
        .charge_class            (charge_class),
        .charge_units            (charge_units),
        .restore                 (restore),
        .frame_committed         (enter_valid),
        .out_valid               (new_valid),
        .out_data                (new_data),
        .out_sop                 (new_sop),
        .out_eop                 (new_eop),
        .out_empty               (new_empty),
        .out_cut                 (new_cut),
        .out_length              (new_length),
        .out_class               (new_class),
        .out_corrupt             (new_corrupt),
        .out_drop                (new_drop),
        .out_storm               (new_storm),
        .out_take                (new_take),
        .kill_cut                (kill_cut),
        .stat_credit_stall       (stat_credit_stall)
    );

    replay_ring u_replay_ring (
        .clk                 (clk),
        .rst                 (rst),
        .write_valid         (new_write),
        .write_data          (new_data),
        .write_sop           (new_sop),
        .write_eop           (new_eop),
        .write_empty         (new_empty),
        .write_length        (new_length),
        .write_class         (new_class),
        .write_flags         ({new_corrupt, new_drop}),
        .restore             (restore),
        .enter_valid         (enter_valid),
        .enter_offset        (enter_offset),
        .enter_length        (enter_length),
        .enter_class         (enter_class),
        .enter_flags         (enter_flags),
        .active_valid        (active_valid),
        .active_address      (active_address),
        .active_sop          (active_sop),
        .active_eop          (active_eop),
        .active_empty        (active_empty),
        .active_first        (active_first),
        .shadow_valid        (shadow_valid),
        .shadow_address      (shadow_address),
        .shadow_sop          (shadow_sop),
        .shadow_eop          (shadow_eop),
        .shadow_empty        (shadow_empty),
        .shadow_first        (shadow_first),
        .use_shadow          (use_shadow),
        .replay_valid        (replay_valid),
        .replay_data         (replay_data),
        .replay_sop          (replay_sop),
        .replay_eop          (replay_eop),
        .replay_empty        (replay_empty),
        .replay_first        (replay_first),
        .replay_first_next   (replay_first_next),
        .replay_pending_next (replay_pending_next)
    );

    retry_controller u_retry_controller (
        .clk                     (clk),
        .rst                     (rst),
        .nak_hint_valid          (nak_hint_valid),
        .nak_hint_seq            (nak_hint_seq),
        .nak_hint_flag           (nak_hint_flag),
        .control_early_valid     (control_early_valid),
        .nak_early_valid         (nak_early_valid),
        .nak_early_seq           (nak_early_seq),
        .nak_fcs_good            (nak_fcs_good),
        .ctl_valid               (ctl_valid),
        .ctl_expect              (ctl_expect),
        .ctl_nak                 (ctl_nak),
        .ctl_credit              (ctl_credit),
        .ctl_credit_next         (ctl_credit_next),
        .ack_timeout             (ack_timeout),
        .charge_valid            (charge_valid),
        .charge_class            (charge_class),
        .charge_units            (charge_units),
        .restore                 (restore),
        .free_seq                (free_seq),
        .free_pointer            (free_pointer),
        .credit_available        (credit_available),
        .credit_restored_held    (credit_restored_held),
        .credit_restored_update  (credit_restored_update),
        .committed_pending       (committed_pending),
        .committed_pending_class (committed_pending_class),
        .committed_pending_units (committed_pending_units),
        .replay_commit           (replay_commit),
        .enter_ready_next        (enter_ready_next),
        .enter_valid             (enter_valid),
        .enter_offset            (enter_offset),
        .enter_length            (enter_length),
        .enter_class             (enter_class),
        .enter_flags             (enter_flags),
        .active_valid            (active_valid),
        .active_address          (active_address),
        .active_sop              (active_sop),
        .active_eop              (active_eop),
        .active_empty            (active_empty),
        .active_first            (active_first),
        .shadow_valid            (shadow_valid),
        .shadow_address          (shadow_address),
        .shadow_sop              (shadow_sop),
        .shadow_eop              (shadow_eop),
        .shadow_empty            (shadow_empty),
        .shadow_first            (shadow_first),
        .use_shadow              (use_shadow),
        .replay_running          (replay_running),
        .replay_running_next     (replay_running_next),
        .gap_request             (gap_request),
        .gap_grant               (gap_grant),
        .window_oldest           (window_oldest),
        .window_next             (window_next),
        .credit_returned         (credit_returned),
        .credit_consumed         (credit_consumed),
        .stat_ack_invalid        (stat_ack_invalid),
        .stat_nak_invalid        (stat_nak_invalid),
        .stat_replay_start       (stat_replay_start),
        .stat_timeout            (stat_timeout)
    );

    tx_arbiter u_tx_arbiter (
        .clk                  (clk),
        .rst                  (rst),
        .replay_valid         (replay_valid),
        .replay_data          (replay_data),
        .replay_sop           (replay_sop),
        .replay_eop           (replay_eop),
        .replay_empty         (replay_empty),
        .replay_first         (replay_first),
        .replay_first_next    (replay_first_next),
        .replay_pending_next  (replay_pending_next),
        .replay_running_next  (replay_running_next),
        .replay_commit        (replay_commit),
        .new_valid            (new_valid),
        .new_data             (new_data),
        .new_sop              (new_sop),
        .new_eop              (new_eop),
        .new_empty            (new_empty),
        .new_cut              (new_cut),
        .new_corrupt          (new_corrupt),
        .new_drop             (new_drop),
        .new_storm            (new_storm),
        .enter_ready_next     (enter_ready_next),
        .new_take             (new_take),
        .new_write            (new_write),
        .kill_cut             (kill_cut),
        .lcw_pending          (lcw_pending),
        .lcw_nak              (lcw_nak),
        .lcw_expect           (lcw_expect),
        .lcw_credit           (lcw_credit),
        .lcw_sent             (lcw_sent),
        .ack_timeout          (ack_timeout),
        .pause_quanta_cfg     (pause_quanta_cfg),
        .gap_request          (gap_request),
        .gap_grant            (gap_grant),
        .tx_data              (tx_data),
        .tx_valid             (tx_valid),
        .tx_sop               (tx_sop),
        .tx_eop               (tx_eop),
        .tx_empty             (tx_empty),
        .tx_error             (tx_error),
        .stat_tx_frame        (stat_tx_frame),
        .stat_tx_bytes        (stat_tx_bytes),
        .stat_replayed_frame  (stat_replayed_frame),
        .stat_control_frame   (stat_control_frame),
        .stat_pause_frame     (stat_pause_frame),
        .stat_dropped_frame   (stat_dropped_frame),
        .stat_corrupted_frame (stat_corrupted_frame),
        .stat_new_frame       (stat_new_frame),
        .stat_cut_frame       (stat_cut_frame)
    );

    assign replay_active = replay_running;

    // Statistics, counters 10 to 23
    assign tx_stat_inc[  0 +: 14] = {13'd0, stat_ack_invalid};
    assign tx_stat_inc[ 14 +: 14] = {13'd0, stat_nak_invalid};
    assign tx_stat_inc[ 28 +: 14] = {13'd0, stat_tx_frame};
    assign tx_stat_inc[ 42 +: 14] = {7'd0, stat_tx_bytes};
    assign tx_stat_inc[ 56 +: 14] = {13'd0, stat_new_frame};
    assign tx_stat_inc[ 70 +: 14] = {13'd0, stat_replayed_frame};
    assign tx_stat_inc[ 84 +: 14] = {13'd0, stat_replay_start};
    assign tx_stat_inc[ 98 +: 14] = {13'd0, stat_timeout};
    assign tx_stat_inc[112 +: 14] = {13'd0, stat_control_frame};
    assign tx_stat_inc[126 +: 14] = {13'd0, stat_pause_frame};
    assign tx_stat_inc[140 +: 14] = {13'd0, stat_cut_frame};
    assign tx_stat_inc[154 +: 14] = {13'd0, stat_dropped_frame};
    assign tx_stat_inc[168 +: 14] = {13'd0, stat_corrupted_frame};
    assign tx_stat_inc[182 +: 14] = {13'd0, stat_credit_stall};

    // =========================================================================
    // Script engine and memories
    // =========================================================================

    script_engine #(
        .TRIGGER_SLOTS (TRIGGER_SLOTS)
    ) u_script_engine (
        .clk               (clk),
        .rst               (rst),
        .req_valid         (req_valid),
        .req_kind          (req_kind),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .resp_valid        (resp_valid),
        .resp_code         (resp_code),
        .resp_rdata        (resp_rdata),
        .scr_rd_en         (scr_rd_en),
        .scr_rd_addr       (scr_rd_addr),
        .scr_rd_data       (scr_rd_data),
        .tmpl_ring_en      (tmpl_ring_en),
        .tmpl_ring_addr    (tmpl_ring_addr),
        .tmpl_ring_grant   (tmpl_ring_grant),
        .tmpl_rd_data      (tmpl_rd_data),
        .tmpl_loading      (tmpl_loading),
        .tmpl_load_hold    (tmpl_load_hold),
        .tmpl_written      (tmpl_written),
        .tmpl_written_id   (tmpl_written_id),
        .cmd_valid         (cmd_valid),
        .cmd_count         (cmd_count),
        .cmd_length        (cmd_length),
        .cmd_template      (cmd_template),
        .cmd_class         (cmd_class),
        .cmd_alternate     (cmd_alternate),
        .cmd_step          (cmd_step),
        .engine_start      (engine_start),
        .engine_stop       (engine_stop),
        .cmd_ready         (cmd_ready),
        .gen_idle          (gen_idle),
        .next_frame_index  (next_frame_index),
        .restore_index     (restore_index),
        .restored          (restored),
        .frame_start       (frame_start),
        .fault_corrupt     (fault_corrupt),
        .fault_drop        (fault_drop),
        .fault_storm       (fault_storm),
        .fault_storm_count (fault_storm_count),
        .stamp             (stamp),
        .ack_timeout       (ack_timeout),
        .credit_enable     (credit_enable),
        .pause_quanta_cfg  (pause_quanta_cfg),
        .prbs_seed         (prbs_seed),
        .stats_clear       (stats_clear),
        .stat_rd_en        (stat_rd_en),
        .stat_rd_index     (stat_rd_index),
        .stat_rd_high      (stat_rd_high),
        .stat_rd_data      (stat_rd_data),
        .replay_active     (replay_active),
        .paused            (paused),
        .window_oldest     (window_oldest),
        .window_next       (window_next),
        .credit_returned   (credit_returned),
        .credit_consumed   (credit_consumed),
        .rx_expected       (rx_expected),
        .lcw_credit        (lcw_credit)
    );

    regfile_2clk_128x64 u_script_mem (
        .wclk     (ring_root),
        .write_en (scr_wr_en),
        .waddr    (mem_wr_addr),
        .wdata    (mem_wr_data),
        .wmask    (mem_wr_mask),
        .rclk     (clk),
        .read_en  (scr_rd_en),
        .raddr    (scr_rd_addr),
        .rdata    (scr_rd_data)
    );

    // Template read port: the loader first, ring reads in its idle cycles
    assign tmpl_ring_grant = tmpl_ring_en && !tmpl_rd_en;
    assign tmpl_port_en    = tmpl_rd_en || tmpl_ring_en;
    assign tmpl_port_addr  = tmpl_rd_en ? tmpl_rd_addr : tmpl_ring_addr;

    regfile_2clk_128x64 u_template_mem (
        .wclk     (ring_root),
        .write_en (tmpl_wr_en),
        .waddr    (mem_wr_addr),
        .wdata    (mem_wr_data),
        .wmask    (mem_wr_mask),
        .rclk     (clk),
        .read_en  (tmpl_port_en),
        .raddr    (tmpl_port_addr),
        .rdata    (tmpl_rd_data)
    );

    // =========================================================================
    // Register ring
    // =========================================================================

    ring_node u_ring_node (
        .clk            (ring_root),
        .rst            (ring_rst),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .breq_valid     (breq_valid),
        .breq_kind      (breq_kind),
        .breq_addr      (breq_addr),
        .breq_wdata     (breq_wdata),
        .bresp_valid    (bresp_valid),
        .bresp_code     (bresp_code),
        .bresp_rdata    (bresp_rdata),
        .scr_wr_en      (scr_wr_en),
        .tmpl_wr_en     (tmpl_wr_en),
        .mem_wr_addr    (mem_wr_addr),
        .mem_wr_data    (mem_wr_data),
        .mem_wr_mask    (mem_wr_mask)
    );

    reg_bridge u_reg_bridge (
        .ring_clk    (ring_root),
        .ring_rst    (ring_rst),
        .breq_valid  (breq_valid),
        .breq_kind   (breq_kind),
        .breq_addr   (breq_addr),
        .breq_wdata  (breq_wdata),
        .bresp_valid (bresp_valid),
        .bresp_code  (bresp_code),
        .bresp_rdata (bresp_rdata),
        .core_clk    (clk),
        .core_rst    (rst),
        .req_valid   (req_valid),
        .req_kind    (req_kind),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .resp_valid  (resp_valid),
        .resp_code   (resp_code),
        .resp_rdata  (resp_rdata)
    );

    // Chains are stitched after placement
    assign scan_out = '0;

endmodule
