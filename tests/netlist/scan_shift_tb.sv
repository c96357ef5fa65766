// =============================================================================
// scan_shift_tb.sv     Shift patterns through every scan chain
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS     = 16;
    localparam int MAX_CYCLES = 16384;
    localparam int MARGIN     = 8;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------
    logic              scan_clk = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;
    wire  [511:0]      tx_data;
    wire               tx_valid, tx_sop, tx_eop, tx_error;
    wire  [5:0]        tx_empty;
    wire  [15:0]       ring_out_data;
    wire               ring_out_valid;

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
        .core_clk       (1'b0),
        .ts_clk         (1'b0),
        .ring_clk       (1'b0),
        .core_rst_n     (1'b1),
        .ts_rst_n       (1'b1),
        .ring_rst_n     (1'b1),
        .scan_clk       (scan_clk),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .test_mode      (1'b1),
        .scan_out       (scan_out)
    );

    always #5 scan_clk = ~scan_clk;

    // -------------------------------------------------------------------------
    // Expected lengths
    // -------------------------------------------------------------------------
    int expected [CHAINS];
    int longest;
    int misses;

    task automatic read_chains();
        string path;
        string line;
        string last;
        int    file;
        int    chain;
        int    flops;
        int    lockups;
        int    found;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("MISS  no +chains=FILE given");
            misses++;
            return;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("MISS  cannot open %s", path);
            misses++;
            return;
        end
        for (int k = 0; k < CHAINS; k++) expected[k] = -1;
        found = 0;
        while ($fgets(line, file) != 0) begin
            if ($sscanf(line, "%d %d %d %s", chain, flops, lockups, last) == 4 &&
                chain >= 0 && chain < CHAINS) begin
                expected[chain] = flops;
                found++;
            end
        end
        $fclose(file);
        for (int k = 0; k < CHAINS; k++) begin
            if (expected[k] < 1) begin
                $display("MISS  chain %0d has no length in %s", k, path);
                misses++;
            end
            if (expected[k] > longest) longest = expected[k];
        end
        if (found != CHAINS) begin
            $display("MISS  %0d chain lines in %s, expected %0d", found, path, CHAINS);
            misses++;
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus and capture
    // -------------------------------------------------------------------------
    // Zeros flush every chain, a single one walks through, then a random
    // pattern follows and zeros drain it. A bit driven before rising edge c
    // leaves a chain of n flops at the sample taken before edge c + n.
    logic [CHAINS-1:0] driven  [MAX_CYCLES];
    logic [CHAINS-1:0] sampled [MAX_CYCLES];

    int phase;
    int marker;
    int random_start;
    int cycles;

    initial begin
        int seed;
        seed = 32'h5ca4_0001;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        misses = 0;
        longest = 0;
        read_chains();
        if (misses > 0 || 4 * (longest + MARGIN) > MAX_CYCLES) begin
            $display("MISS  chain lengths unusable, longest %0d", longest);
            $display("SCAN SHIFT CHECK FAIL");
            $finish;
        end

        phase        = longest + MARGIN;
        marker       = phase;
        random_start = 2 * phase;
        cycles       = 4 * phase;

        @(negedge scan_clk);
        for (int c = 0; c < cycles; c++) begin
            sampled[c] = scan_out;
            if (c == marker) begin
                scan_in = '1;
            end else if (c >= random_start && c < random_start + phase) begin
                scan_in = CHAINS'($urandom);
            end else begin
                scan_in = '0;
            end
            driven[c] = scan_in;
            @(negedge scan_clk);
        end
        judge();
        $finish;
    end

    // -------------------------------------------------------------------------
    // Judgement
    // -------------------------------------------------------------------------
    task automatic judge();
        for (int k = 0; k < CHAINS; k++) begin
            int    length;
            int    wrong;
            int    first_wrong;
            int    pulses;
            logic  background;
            logic  inverted;

            // Length from the walking one
            background = sampled[marker][k];
            length = -1;
            pulses = 0;
            for (int c = marker + 1; c < random_start; c++) begin
                if (sampled[c][k] !== background) begin
                    if (length < 0) length = c - marker;
                    pulses++;
                end
            end

            // Pattern against the expected length and its inversion
            inverted    = expected[k] % 2;
            wrong       = 0;
            first_wrong = -1;
            for (int c = phase; c < cycles; c++) begin
                if (sampled[c][k] !== (driven[c - expected[k]][k] ^ inverted)) begin
                    if (first_wrong < 0) first_wrong = c;
                    wrong++;
                end
            end

            $display("chain %2d  length %5d  expected %5d  mismatches %5d", k, length, expected[k], wrong);
            if (length != expected[k]) begin
                $display("MISS  chain %0d length %0d, expected %0d", k, length, expected[k]);
                misses++;
            end
            if (pulses != 1) begin
                $display("MISS  chain %0d gave %0d cycles of the walking one, expected 1", k, pulses);
                misses++;
            end
            if (wrong > 0) begin
                $display("MISS  chain %0d %0d mismatches, first at shift cycle %0d", k, wrong, first_wrong);
                misses++;
            end
        end

        $display("%0d shift cycles, longest chain %0d", cycles, longest);
        if (misses > 0) $display("SCAN SHIFT CHECK FAIL");
        else            $display("SCAN SHIFT CHECK PASS");
    endtask

endmodule
