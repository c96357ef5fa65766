// =============================================================================
// rx_fcs_check.sv     Three-stage FCS check with variable end
// =============================================================================

module rx_fcs_check
  import crc32_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic [5:0]   word_empty,
  input  logic [511:0] word_data,
  output logic         single_good,
  output logic         fcs_good
);

  localparam int          CHUNKS      = 4;
  localparam int          CHUNK_BITS  = 512 / CHUNKS;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE     = 32'hDEBB20E3;

  localparam crc32_data_matrix_t  DATA_MATRIX    = crc32_data_matrix(64);
  localparam crc32_state_matrix_t ADVANCE_MATRIX = crc32_advance_matrix(64);

  // ---------------------------------------------------------------------------
  // Residue after trailing zero lanes
  // ---------------------------------------------------------------------------
  // Unused lanes of the eop word are forced to zero and run through the CRC,
  // so a good frame leaves the register at RESIDUE advanced over empty zero
  // bytes. Comparing against that advanced value avoids stepping the CRC back
  // over the padding.
  typedef logic [63:0][31:0] residue_table_t;

  function automatic residue_table_t residue_table();
    residue_table_t table_value;
    logic [31:0]    state;
    state = RESIDUE;
    for (int empty = 0; empty < 64; empty++) begin
      table_value[empty] = state;
      state              = crc32_byte(state, 8'd0);
    end
    return table_value;
  endfunction

  localparam residue_table_t RESIDUE_TABLE = residue_table();

  // A one-word frame with no empty lanes starts from the initial register,
  // so its slices alone must give RESIDUE after that register is advanced.
  localparam logic [31:0] SINGLE_SYNDROME = RESIDUE ^ crc32_apply_state(ADVANCE_MATRIX, CRC_INITIAL);

  // ===========================================================================
  // Stage 1: lane mask and slice parities
  // ===========================================================================
  logic [63:0]             lane_used;
  logic [511:0]            masked_data;
  logic [CHUNKS-1:0][31:0] slice_value;
  logic [CHUNKS-1:0][31:0] slice_crc;
  logic [31:0]             single_syndrome;
  logic                    stage1_valid;
  logic                    stage1_sop;
  logic [5:0]              stage1_empty;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      lane_used[lane]        = !word_eop || (word_empty <= 6'(63 - lane));
      masked_data[8*lane+:8] = word_data[8*lane+:8] & {8{lane_used[lane]}};
    end
  end

  // Slice parities
  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      for (int row = 0; row < 32; row++) begin
        slice_value[chunk][row] = ^(masked_data[chunk*CHUNK_BITS+:CHUNK_BITS]
                                    & DATA_MATRIX[row][chunk*CHUNK_BITS+:CHUNK_BITS]);
      end
    end
  end

  // Whole-word check, valid for a word with sop, eop and no empty lanes.
  // It is ready at cycle 2, three cycles ahead of fcs_good, so that a NAK
  // word with a bad FCS makes no descriptor read.
  always_comb begin
    single_syndrome = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      single_syndrome = single_syndrome ^ slice_value[chunk];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      single_good  <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
      single_good  <= single_syndrome == SINGLE_SYNDROME;
    end
    stage1_sop   <= word_sop;
    stage1_empty <= word_empty;
    slice_crc    <= slice_value;
  end

  // ===========================================================================
  // Stage 2: running CRC of the frame
  // ===========================================================================
  logic [31:0] crc_seed;
  logic [31:0] crc_advanced;
  logic [31:0] word_crc;
  logic [31:0] running_crc;
  logic [5:0]  stage2_empty;

  assign crc_seed     = stage1_sop ? CRC_INITIAL : running_crc;
  assign crc_advanced = crc32_apply_state(ADVANCE_MATRIX, crc_seed);

  always_comb begin
    word_crc = crc_advanced;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      word_crc = word_crc ^ slice_crc[chunk];
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      running_crc <= word_crc;
    end
    stage2_empty <= stage1_empty;
  end

  // ===========================================================================
  // Stage 3: residue compare
  // ===========================================================================
  always_ff @(posedge clk) begin
    fcs_good <= running_crc == RESIDUE_TABLE[stage2_empty];
  end

  // ---------------------------------------------------------------------------
  // Whole-word check against the full check
  // ---------------------------------------------------------------------------
  logic [2:0] single_word_line;
  logic [1:0] single_good_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      single_word_line <= '0;
    end else begin
      single_word_line <= {single_word_line[1:0], word_valid && word_sop && word_eop && (word_empty == 6'd0)};
    end
    single_good_line <= {single_good_line[0], single_good};
  end

  always_ff @(posedge clk) begin
    if (!rst && single_word_line[2]) begin
      assert (single_good_line[1] == fcs_good)
        else $error("rx_fcs_check: whole-word check differs from the full check");
    end
  end

endmodule
