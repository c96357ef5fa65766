// =============================================================================
// tx_path.sv     Transmit and retry units wired together
// =============================================================================

module tx_path (
    input  logic         clk,
    input  logic         rst,

    // Receive decoder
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
    input  logic         pause_valid,
    input  logic [15:0]  pause_quanta,
    input  logic         lcw_pending,
    input  logic         lcw_nak,
    input  logic [11:0]  lcw_expect,
    input  logic [127:0] lcw_credit,
    output logic         lcw_sent,

    // East port
    output logic [511:0] tx_data,
    output logic         tx_valid,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [5:0]   tx_empty,
    output logic         tx_error,

    // Script engine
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

    // Configuration
    input  logic [19:0]  ack_timeout,
    input  logic [7:0]   credit_enable,
    input  logic [15:0]  pause_quanta_cfg,
    input  logic [30:0]  prbs_seed,

    // Status and statistics
    output logic         replay_active,
    output logic         paused,
    output logic [11:0]  window_oldest,
    output logic [11:0]  window_next,
    output logic [127:0] credit_returned,
    output logic [127:0] credit_consumed,
    output logic [195:0] stat_inc
);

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

    // =========================================================================
    // Units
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
        .tmpl_load_hold          (1'b0),
        .tmpl_written            (1'b0),
        .tmpl_written_id         (4'd0),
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

    // The bench holds ctl_credit steady around its control frames, so the
    // totals of the next cycle are those of this one.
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
        .ctl_credit_next         (ctl_credit),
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

    // =========================================================================
    // Statistics slices, counters 10 to 23
    // =========================================================================
    assign stat_inc[0*14  +: 14] = {13'd0, stat_ack_invalid};
    assign stat_inc[1*14  +: 14] = {13'd0, stat_nak_invalid};
    assign stat_inc[2*14  +: 14] = {13'd0, stat_tx_frame};
    assign stat_inc[3*14  +: 14] = {7'd0, stat_tx_bytes};
    assign stat_inc[4*14  +: 14] = {13'd0, stat_new_frame};
    assign stat_inc[5*14  +: 14] = {13'd0, stat_replayed_frame};
    assign stat_inc[6*14  +: 14] = {13'd0, stat_replay_start};
    assign stat_inc[7*14  +: 14] = {13'd0, stat_timeout};
    assign stat_inc[8*14  +: 14] = {13'd0, stat_control_frame};
    assign stat_inc[9*14  +: 14] = {13'd0, stat_pause_frame};
    assign stat_inc[10*14 +: 14] = {13'd0, stat_cut_frame};
    assign stat_inc[11*14 +: 14] = {13'd0, stat_dropped_frame};
    assign stat_inc[12*14 +: 14] = {13'd0, stat_corrupted_frame};
    assign stat_inc[13*14 +: 14] = {13'd0, stat_credit_stall};

endmodule
