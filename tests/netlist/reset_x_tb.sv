// =============================================================================
// reset_x_tb.sv     Control outputs known after reset, four-state
// =============================================================================
`timescale 1ns/1ps

module reset_x_tb;

    // Minimum reset lengths and the window checked after them, in ns
    localparam realtime CORE_RESET = 64.0;
    localparam realtime TS_RESET   = 16.0;
    localparam realtime RING_RESET = 60.0;
    localparam realtime CHECK_FROM = 100.0;
    localparam realtime CHECK_TO   = 600.0;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------
    logic        core_clk   = 1'b0;
    logic        ts_clk     = 1'b0;
    logic        ring_clk   = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ts_rst_n   = 1'b0;
    logic        ring_rst_n = 1'b0;

    wire [511:0] tx_data;
    wire         tx_valid;
    wire         tx_sop;
    wire         tx_eop;
    wire [5:0]   tx_empty;
    wire         tx_error;
    wire [15:0]  ring_out_data;
    wire         ring_out_valid;
    wire [15:0]  scan_out;

    cowra_llr dut (
        .rx_data        ('0),
        .rx_valid       (1'b0),
        .rx_sop         (1'b0),
        .rx_eop         (1'b0),
        .rx_empty       (6'd0),
        .rx_error       (1'b0),
        .tx_data        (tx_data),
        .tx_valid       (tx_valid),
        .tx_sop         (tx_sop),
        .tx_eop         (tx_eop),
        .tx_empty       (tx_empty),
        .tx_error       (tx_error),
        .tod_time       (80'd0),
        .ring_in_data   (16'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .core_clk       (core_clk),
        .ts_clk         (ts_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ts_rst_n       (ts_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .test_mode      (1'b0),
        .scan_out       (scan_out)
    );

    // Rising edges at 0.5, 2 and 5 ns, so every reset is released on a
    // falling edge of its own clock
    always #0.5 core_clk = ~core_clk;
    always #2   ts_clk   = ~ts_clk;
    always #5   ring_clk = ~ring_clk;

    initial #(TS_RESET)   ts_rst_n   = 1'b1;
    initial #(RING_RESET) ring_rst_n = 1'b1;
    initial #(CORE_RESET) core_rst_n = 1'b1;

    // -------------------------------------------------------------------------
    // Sampling
    // -------------------------------------------------------------------------
    localparam int OUTPUTS = 8;
    string   names [OUTPUTS] = '{"tx_valid", "tx_sop", "tx_eop", "tx_empty", "tx_error",
                                 "ring_out_valid", "ring_out_data", "scan_out"};
    int      unknown [OUTPUTS];
    realtime first [OUTPUTS];
    int      samples;

    task automatic sample();
        logic [15:0] values [OUTPUTS];
        values[0] = 16'(tx_valid);
        values[1] = 16'(tx_sop);
        values[2] = 16'(tx_eop);
        values[3] = 16'(tx_empty);
        values[4] = 16'(tx_error);
        values[5] = 16'(ring_out_valid);
        values[6] = ring_out_data;
        values[7] = scan_out;
        for (int k = 0; k < OUTPUTS; k++) begin
            if ($isunknown(values[k])) begin
                if (unknown[k] == 0) first[k] = $realtime;
                unknown[k]++;
            end
        end
        samples++;
    endtask

    initial begin
        int misses;

        samples = 0;
        for (int k = 0; k < OUTPUTS; k++) unknown[k] = 0;

        #(CHECK_FROM);
        while ($realtime < CHECK_TO) begin
            @(negedge core_clk);
            sample();
        end

        misses = 0;
        $display("%-16s %10s %14s  %s", "output", "unknown", "first at ns", "last value");
        for (int k = 0; k < OUTPUTS; k++) begin
            string last;
            case (k)
                0: last = $sformatf("%b", tx_valid);
                1: last = $sformatf("%b", tx_sop);
                2: last = $sformatf("%b", tx_eop);
                3: last = $sformatf("%b", tx_empty);
                4: last = $sformatf("%b", tx_error);
                5: last = $sformatf("%b", ring_out_valid);
                6: last = $sformatf("%b", ring_out_data);
                default: last = $sformatf("%b", scan_out);
            endcase
            if (unknown[k] > 0) begin
                $display("%-16s %10d %14.1f  %s", names[k], unknown[k], first[k], last);
                misses++;
            end else begin
                $display("%-16s %10d %14s  %s", names[k], 0, "-", last);
            end
        end
        for (int k = 0; k < OUTPUTS; k++) begin
            if (unknown[k] > 0) begin
                $display("MISS  %s unknown in %0d of %0d samples, first at %.1f ns",
                         names[k], unknown[k], samples, first[k]);
            end
        end

        $display("%0d samples on falling core_clk edges from %.0f to %.0f ns, resets released at %.0f, %.0f and %.0f ns",
                 samples, CHECK_FROM, CHECK_TO, CORE_RESET, TS_RESET, RING_RESET);
        if (samples == 0 || misses > 0) $display("RESET X CHECK FAIL");
        else                             $display("RESET X CHECK PASS");
        $finish;
    end

endmodule
