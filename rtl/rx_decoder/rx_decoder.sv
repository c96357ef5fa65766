// =============================================================================
// rx_decoder.sv     Receive decoder of the west MAC stream
// =============================================================================

module rx_decoder (
  input  logic         clk,
  input  logic         rst,

  input  logic [511:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [5:0]   rx_empty,
  input  logic         rx_error,

  output logic         nak_hint_valid,
  output logic [11:0]  nak_hint_seq,
  output logic         nak_hint_flag,
  output logic         control_early_valid,
  output logic         nak_early_valid,
  output logic [11:0]  nak_early_seq,
  output logic         nak_fcs_good,

  output logic         ctl_valid,
  output logic [11:0]  ctl_expect,
  output logic         ctl_nak,
  output logic [127:0] ctl_credit,
  output logic [127:0] ctl_credit_next,

  output logic         pause_valid,
  output logic [15:0]  pause_quanta,

  output logic         lcw_pending,
  output logic         lcw_nak,
  output logic [11:0]  lcw_expect,
  output logic [127:0] lcw_credit,
  input  logic         lcw_sent,

  output logic [11:0]  rx_expected,
  output logic [153:0] stat_inc
);

  localparam logic [15:0] ETHERTYPE_LLR   = 16'h88B5;
  localparam logic [15:0] ETHERTYPE_MAC   = 16'h8808;
  localparam logic [7:0]  OPCODE_DATA     = 8'h01;
  localparam logic [7:0]  OPCODE_CONTROL  = 8'h02;
  localparam logic [15:0] OPCODE_PAUSE    = 16'h0001;
  localparam logic [7:0]  MAX_FRAME_WORDS = 8'd144;

  localparam int STAT_WIDTH       = 14;
  localparam int STAT_FRAMES      = 0;
  localparam int STAT_BYTES       = 1;
  localparam int STAT_BAD         = 2;
  localparam int STAT_ACCEPTED    = 3;
  localparam int STAT_DUPLICATE   = 4;
  localparam int STAT_GAP         = 5;
  localparam int STAT_CONTROL     = 6;
  localparam int STAT_PAUSE       = 7;
  localparam int STAT_OTHER       = 8;
  localparam int STAT_DISCARDED   = 9;
  localparam int STAT_WORDS       = 10;

  // ===========================================================================
  // Cycle 1: input register
  // ===========================================================================
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic         in_error;
  logic [511:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
    in_sop   <= rx_sop;
    in_eop   <= rx_eop;
    in_empty <= rx_empty;
    in_error <= rx_error;
    in_data  <= rx_data;
  end

  // ===========================================================================
  // Cycle 2: frame tracking and header decode
  // ===========================================================================
  logic        frame_open;
  logic        word_take;
  logic        word_discard;
  logic [15:0] word_ethertype;
  logic [7:0]  word_opcode;
  logic [15:0] word_field;
  logic        word_data;
  logic        word_control;
  logic        word_pause;

  // Outside a frame every word up to the next sop is discarded, which covers
  // the words after a core reset.
  assign word_take    = in_valid && (in_sop || frame_open);
  assign word_discard = in_valid && !in_sop && !frame_open;

  // Header fields
  assign word_ethertype = {in_data[103:96], in_data[111:104]};
  assign word_opcode    = in_data[119:112];
  assign word_field     = {in_data[135:128], in_data[143:136]};
  assign word_data      = word_ethertype == ETHERTYPE_LLR && word_opcode == OPCODE_DATA;
  assign word_control   = word_ethertype == ETHERTYPE_LLR && word_opcode == OPCODE_CONTROL;
  assign word_pause     = word_ethertype == ETHERTYPE_MAC && {word_opcode, in_data[127:120]} == OPCODE_PAUSE;

  // Stage 1 word flags
  logic         stage1_take;
  logic         stage1_discard;
  logic         stage1_sop;
  logic         stage1_eop;
  logic [5:0]   stage1_empty;

  // Frame state, also the stage 1 copy of the frame's fields
  logic [7:0]   frame_words;
  logic         frame_error;
  logic         frame_data;
  logic         frame_control;
  logic         frame_pause;
  logic [2:0]   frame_class;
  logic [15:0]  frame_field;
  logic         frame_nak;
  logic [127:0] frame_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open     <= 1'b0;
      stage1_take    <= 1'b0;
      stage1_discard <= 1'b0;
      nak_hint_valid <= 1'b0;
    end else begin
      if (word_take) begin
        frame_open <= !in_eop;
      end
      stage1_take    <= word_take;
      stage1_discard <= word_discard;
      nak_hint_valid <= in_valid && in_sop && in_eop && word_control;
    end
    stage1_sop   <= in_sop;
    stage1_eop   <= in_eop;
    stage1_empty <= in_empty;
  end

  // Word count and error of the frame so far
  always_ff @(posedge clk) begin
    if (word_take) begin
      if (in_sop) begin
        frame_words <= 8'd1;
        frame_error <= in_error;
      end else begin
        if (frame_words != 8'hFF) begin
          frame_words <= frame_words + 8'd1;
        end
        frame_error <= frame_error || in_error;
      end
    end
  end

  // Header of the frame, held from its sop word
  always_ff @(posedge clk) begin
    if (word_take && in_sop) begin
      frame_data    <= word_data;
      frame_control <= word_control;
      frame_pause   <= word_pause;
      frame_class   <= in_data[122:120];
      frame_field   <= word_field;
      frame_nak     <= in_data[120];
      for (int class_index = 0; class_index < 8; class_index++) begin
        frame_credit[16*class_index+:16] <= {in_data[8*(18+2*class_index)+:8], in_data[8*(19+2*class_index)+:8]};
      end
    end
  end

  // The NAK flag is taken before the FCS check, so it may belong to a bad
  // frame. The retry controller only uses it to choose its reads.
  assign nak_hint_seq  = frame_field[11:0];
  assign nak_hint_flag = frame_nak;

  // The same control word one cycle earlier, from the input register, so
  // that the retry controller can judge e against its window before the
  // read. A word with a PCS error or empty lanes is already known to be bad,
  // and the FCS of the word follows at cycle 2 as nak_fcs_good.
  assign control_early_valid = in_valid && in_sop && in_eop && word_control
                            && !in_error && (in_empty == 6'd0);
  assign nak_early_valid     = control_early_valid && in_data[120];
  assign nak_early_seq       = word_field[11:0];

  // ===========================================================================
  // Cycles 2 to 4: FCS check
  // ===========================================================================
  logic fcs_good;

  rx_fcs_check u_fcs_check (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (word_take),
    .word_sop    (in_sop),
    .word_eop    (in_eop),
    .word_empty  (in_empty),
    .word_data   (in_data),
    .single_good (nak_fcs_good),
    .fcs_good    (fcs_good)
  );

  // ===========================================================================
  // Cycle 3: length check
  // ===========================================================================
  logic         stage2_take;
  logic         stage2_discard;
  logic         stage2_sop;
  logic         stage2_eop;
  logic [5:0]   stage2_empty;
  logic         stage2_clean;
  logic [7:0]   stage2_units;
  logic         stage2_data;
  logic         stage2_control;
  logic         stage2_pause;
  logic [2:0]   stage2_class;
  logic [15:0]  stage2_field;
  logic         stage2_nak;
  logic [127:0] stage2_credit;
  logic         length_ok;

  // A one-word frame is 64 bytes only with no empty lanes, and a longer frame
  // is at least 65 bytes, so the word count alone bounds it at 9,216.
  assign length_ok = stage1_sop ? stage1_empty == 6'd0 : frame_words <= MAX_FRAME_WORDS;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_take    <= 1'b0;
      stage2_discard <= 1'b0;
    end else begin
      stage2_take    <= stage1_take;
      stage2_discard <= stage1_discard;
    end
    stage2_sop     <= stage1_sop;
    stage2_eop     <= stage1_eop;
    stage2_empty   <= stage1_empty;
    stage2_clean   <= length_ok && !frame_error;
    stage2_units   <= frame_words;
    stage2_data    <= frame_data;
    stage2_control <= frame_control;
    stage2_pause   <= frame_pause;
    stage2_class   <= frame_class;
    stage2_field   <= frame_field;
    stage2_nak     <= frame_nak;
    stage2_credit  <= frame_credit;
  end

  // ===========================================================================
  // Cycle 4: frame kind and byte count
  // ===========================================================================
  logic         stage3_take;
  logic         stage3_discard;
  logic         stage3_eop;
  logic [6:0]   stage3_bytes;
  logic         stage3_clean;
  logic [7:0]   stage3_units;
  logic         stage3_data;
  logic         stage3_control;
  logic         stage3_pause;
  logic [2:0]   stage3_class;
  logic [15:0]  stage3_field;
  logic         stage3_nak;
  logic [127:0] stage3_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_take    <= 1'b0;
      stage3_discard <= 1'b0;
    end else begin
      stage3_take    <= stage2_take;
      stage3_discard <= stage2_discard;
    end
    stage3_eop     <= stage2_eop;
    stage3_bytes   <= stage2_eop ? 7'd64 - 7'(stage2_empty) : 7'd64;
    stage3_clean   <= stage2_clean;
    stage3_units   <= stage2_units;
    stage3_data    <= stage2_data;
    stage3_control <= stage2_control && stage2_sop;
    stage3_pause   <= stage2_pause && stage2_sop;
    stage3_class   <= stage2_class;
    stage3_field   <= stage2_field;
    stage3_nak     <= stage2_nak;
    stage3_credit  <= stage2_credit;
  end

  // ===========================================================================
  // Cycle 5: classification, sequence and link control word
  // ===========================================================================
  logic frame_end;
  logic frame_good;
  logic frame_bad;
  logic data_good;
  logic control_good;
  logic pause_good;
  logic other_good;
  logic accepted;
  logic duplicate;
  logic gap;

  assign frame_end    = stage3_take && stage3_eop;
  assign frame_good   = fcs_good && stage3_clean;
  assign frame_bad    = frame_end && !frame_good;
  assign data_good    = frame_end && frame_good && stage3_data;
  assign control_good = frame_end && frame_good && stage3_control;
  assign pause_good   = frame_end && frame_good && stage3_pause;
  assign other_good   = frame_end && frame_good && !stage3_data && !stage3_control && !stage3_pause;

  rx_sequence u_sequence (
    .clk           (clk),
    .rst           (rst),
    .frame_bad     (frame_bad),
    .data_good     (data_good),
    .data_class    (stage3_class),
    .data_sequence (stage3_field[11:0]),
    .data_units    (stage3_units),
    .lcw_sent      (lcw_sent),
    .accepted      (accepted),
    .duplicate     (duplicate),
    .gap           (gap),
    .lcw_pending   (lcw_pending),
    .lcw_nak       (lcw_nak),
    .expected      (lcw_expect),
    .credit        (lcw_credit)
  );

  assign rx_expected = lcw_expect;

  // Control and pause results
  logic [15:0] result_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid   <= 1'b0;
      pause_valid <= 1'b0;
    end else begin
      ctl_valid   <= control_good;
      pause_valid <= pause_good;
    end
    result_field <= stage3_field;
    ctl_nak      <= stage3_nak;
    ctl_credit   <= stage3_credit;
  end

  assign ctl_expect      = result_field[11:0];
  assign ctl_credit_next = stage3_credit;
  assign pause_quanta    = result_field;

  // ---------------------------------------------------------------------------
  // Statistics increments
  // ---------------------------------------------------------------------------
  logic [153:0] stat_next;

  always_comb begin
    stat_next = '0;
    stat_next[STAT_WIDTH*STAT_FRAMES+:STAT_WIDTH]    = STAT_WIDTH'(frame_end);
    stat_next[STAT_WIDTH*STAT_BYTES+:STAT_WIDTH]     = stage3_take ? STAT_WIDTH'(stage3_bytes) : '0;
    stat_next[STAT_WIDTH*STAT_BAD+:STAT_WIDTH]       = STAT_WIDTH'(frame_bad);
    stat_next[STAT_WIDTH*STAT_ACCEPTED+:STAT_WIDTH]  = STAT_WIDTH'(accepted);
    stat_next[STAT_WIDTH*STAT_DUPLICATE+:STAT_WIDTH] = STAT_WIDTH'(duplicate);
    stat_next[STAT_WIDTH*STAT_GAP+:STAT_WIDTH]       = STAT_WIDTH'(gap);
    stat_next[STAT_WIDTH*STAT_CONTROL+:STAT_WIDTH]   = STAT_WIDTH'(control_good);
    stat_next[STAT_WIDTH*STAT_PAUSE+:STAT_WIDTH]     = STAT_WIDTH'(pause_good);
    stat_next[STAT_WIDTH*STAT_OTHER+:STAT_WIDTH]     = STAT_WIDTH'(other_good);
    stat_next[STAT_WIDTH*STAT_DISCARDED+:STAT_WIDTH] = STAT_WIDTH'(stage3_discard);
    stat_next[STAT_WIDTH*STAT_WORDS+:STAT_WIDTH]     = STAT_WIDTH'(stage3_take);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_inc <= '0;
    end else begin
      stat_inc <= stat_next;
    end
  end

endmodule
