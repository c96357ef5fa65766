// =============================================================================
// stats_counters.sv     25 statistics counters of 64 bits
// =============================================================================

module stats_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic [349:0] inc,
  input  logic         rd_en,
  input  logic [4:0]   rd_index,
  input  logic         rd_high,
  output logic [31:0]  rd_data
);

  localparam int COUNTERS  = 25;
  localparam int INC_WIDTH = 14;

  // ===========================================================================
  // Counter halves
  // ===========================================================================
  // The low half's carry is registered and added to the high half one cycle
  // later, so the counter's value is high + carry_pending above low.
  logic [COUNTERS-1:0][31:0] low;
  logic [COUNTERS-1:0][31:0] high;
  logic [COUNTERS-1:0]       carry_pending;

  // The increments and the clear come from every unit, so both are
  // registered here first and the adders start from local flip-flops.
  logic [349:0] inc_held;
  logic         clear_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_held   <= '0;
      clear_held <= 1'b0;
    end else begin
      inc_held   <= inc;
      clear_held <= clear;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [32:0] low_sum;

    assign low_sum = {1'b0, low[index]} + 33'(inc_held[INC_WIDTH*index+:INC_WIDTH]);

    always_ff @(posedge clk) begin
      if (rst || clear_held) begin
        low[index]           <= '0;
        high[index]          <= '0;
        carry_pending[index] <= 1'b0;
      end else begin
        low[index]           <= low_sum[31:0];
        high[index]          <= high[index] + 32'(carry_pending[index]);
        carry_pending[index] <= low_sum[32];
      end
    end
  end

  // ===========================================================================
  // Read and snapshot
  // ===========================================================================
  logic [31:0] selected_low;
  logic [31:0] selected_high;
  logic        selected_carry;
  logic [31:0] snapshot_high;
  logic        snapshot_carry;
  logic [COUNTERS-1:0] read_select;

  // One-hot index into an AND-OR, so no index bit drives a wide multiplexer
  always_comb begin
    selected_low   = '0;
    selected_high  = '0;
    selected_carry = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      read_select[index] = (rd_index == 5'(index));
      selected_low      |= {32{read_select[index]}} & low[index];
      selected_high     |= {32{read_select[index]}} & high[index];
      selected_carry    |= read_select[index] & carry_pending[index];
    end
  end

  // A low read returns the low half at once and keeps the high half and the
  // pending carry, so both halves belong to one instant. The carry is added
  // when the high half is read, to keep the adder after a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data        <= '0;
      snapshot_high  <= '0;
      snapshot_carry <= 1'b0;
    end else if (rd_en) begin
      if (rd_high) begin
        rd_data <= snapshot_high + 32'(snapshot_carry);
      end else begin
        rd_data        <= selected_low;
        snapshot_high  <= selected_high;
        snapshot_carry <= selected_carry;
      end
    end
  end

endmodule
