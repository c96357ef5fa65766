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
    logic stage2_copy_n;

    // Assertion passes both stages too, since the kit's scan flops have no asynchronous reset.
    always_ff @(posedge clk) begin
        stage1 <= ~rst_n_async;
        stage2 <= stage1;
    end

    // A second last stage feeds a unit with many reset loads from its own
    // flop. It is stored inverted so that synthesis does not merge it with
    // stage2.
    always_ff @(posedge clk) begin
        stage2_copy_n <= ~stage1;
    end

    assign rst      = stage2;
    assign rst_copy = ~stage2_copy_n;

endmodule
