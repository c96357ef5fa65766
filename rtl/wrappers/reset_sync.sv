// =============================================================================
// reset_sync.sv     Reset synchronizer, active-high output
// =============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst,
    output logic rst_copy
);

    logic stage1;
    logic stage2;
    logic stage3;

    // Assertion passes both stages too, since the kit's scan flops have no asynchronous reset.
    always_ff @(posedge clk) begin
        stage1 <= ~rst_n_async;
        stage2 <= stage1;
    end

    // A third stage feeds a unit with many reset loads from its own flop,
    // one cycle after rst. The first stage must feed the second alone, so
    // the copy is taken after the chain.
    always_ff @(posedge clk) begin
        stage3 <= stage2;
    end

    assign rst      = stage2;
    assign rst_copy = stage3;

endmodule
