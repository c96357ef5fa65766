// =============================================================================
// script_engine_tb.sv     Bench of the script engine
// =============================================================================

`timescale 1ns/1ps

module script_engine_tb;

    localparam int SLOTS = 16;

    // =========================================================================
    // Clocks and the design
    // =========================================================================

    logic         clk = 1'b0;
    logic         wclk = 1'b0;
    logic         rst = 1'b1;

    logic         req_valid = 1'b0;
    logic [1:0]   req_kind = '0;
    logic [15:0]  req_addr = '0;
    logic [31:0]  req_wdata = '0;
    logic         resp_valid;
    logic [1:0]   resp_code;
    logic [31:0]  resp_rdata;

    logic         scr_rd_en;
    logic [6:0]   scr_rd_addr;
    logic [63:0]  scr_rd_data;
    logic         scr_wr_en = 1'b0;
    logic [6:0]   scr_wr_addr = '0;
    logic [63:0]  scr_wr_data = '0;

    logic         tmpl_ring_en;
    logic [6:0]   tmpl_ring_addr;
    logic         tmpl_ring_grant;
    logic [63:0]  tmpl_rd_data = '0;
    logic         loader_busy = 1'b0;
    logic         tmpl_load_hold;
    logic         tmpl_written;
    logic [3:0]   tmpl_written_id;

    logic         cmd_valid;
    logic [15:0]  cmd_count;
    logic [13:0]  cmd_length;
    logic [3:0]   cmd_template;
    logic [2:0]   cmd_class;
    logic         cmd_alternate;
    logic [13:0]  cmd_step;
    logic         engine_start;
    logic         engine_stop;
    logic         cmd_ready;
    logic         gen_idle;
    logic [31:0]  next_frame_index = '0;
    logic         frame_start = 1'b0;

    logic         fault_corrupt;
    logic         fault_drop;
    logic         fault_storm;
    logic [15:0]  fault_storm_count;
    logic [79:0]  stamp = '0;

    logic [19:0]  ack_timeout;
    logic [7:0]   credit_enable;
    logic [15:0]  pause_quanta_cfg;
    logic [30:0]  prbs_seed;
    logic         stats_clear;
    logic         stat_rd_en;
    logic [4:0]   stat_rd_index;
    logic         stat_rd_high;
    logic [31:0]  stat_rd_data = '0;

    logic [127:0] credit_returned;
    logic [127:0] credit_consumed;
    logic [127:0] lcw_credit;

    always #0.5 clk = ~clk;
    always #5.0 wclk = ~wclk;

    for (genvar c = 0; c < 8; c++) begin : g_credit
        assign credit_returned[16 * c +: 16] = 16'(16'h1000 + c);
        assign credit_consumed[16 * c +: 16] = 16'(16'h2000 + c);
        assign lcw_credit[16 * c +: 16]      = 16'(16'h3000 + c);
    end

    assign tmpl_ring_grant = tmpl_ring_en && !loader_busy;

    script_engine #(
        .TRIGGER_SLOTS (SLOTS)
    ) u_dut (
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
        .tmpl_loading      (loader_busy),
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
        .replay_active     (1'b1),
        .paused            (1'b0),
        .window_oldest     (12'h123),
        .window_next       (12'h456),
        .credit_returned   (credit_returned),
        .credit_consumed   (credit_consumed),
        .rx_expected       (12'h789),
        .lcw_credit        (lcw_credit)
    );

    regfile_2clk_128x64 u_script_mem (
        .wclk     (wclk),
        .write_en (scr_wr_en),
        .waddr    (scr_wr_addr),
        .wdata    (scr_wr_data),
        .wmask    ({64{1'b1}}),
        .rclk     (clk),
        .read_en  (scr_rd_en),
        .raddr    (scr_rd_addr),
        .rdata    (scr_rd_data)
    );

    // =========================================================================
    // Stand-ins for the statistics, template memory and generator
    // =========================================================================

    int cycle = 0;
    int stat_clears = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        stamp <= stamp + 80'd1;
        if (stat_rd_en) begin
            stat_rd_data <= {16'h5A00, 10'd0, stat_rd_index, stat_rd_high};
        end
        if (tmpl_ring_grant) begin
            tmpl_rd_data <= {25'h0ABCDEF, tmpl_ring_addr, 25'h1234567, tmpl_ring_addr};
        end
        if (stats_clear) begin
            stat_clears <= stat_clears + 1;
        end
    end

    typedef struct {
        int   index;
        bit   corrupt;
        bit   drop;
        bit   storm;
        int   storm_count;
        int   at;
    } frame_t;

    frame_t      frames [$];
    int          sends = 0;
    int          starts = 0;
    int          stops = 0;
    int          frame_gap = 0;
    int          written_seen = 0;
    logic [3:0]  written_last;
    int          hold_missed = 0;
    logic        holding = 1'b0;
    int          left = 0;
    int          gap_left = 0;
    logic [15:0] last_count;
    logic [13:0] last_length;
    logic [3:0]  last_template;

    assign cmd_ready = !holding;
    assign gen_idle  = !holding;

    always @(posedge clk) begin
        if (frame_start) begin
            frames.push_back('{int'(next_frame_index), fault_corrupt, fault_drop, fault_storm, int'(fault_storm_count), cycle});
            next_frame_index <= next_frame_index + 32'd1;
        end
        if (engine_start) begin
            next_frame_index <= '0;
            starts <= starts + 1;
        end
        if (engine_stop) begin
            stops <= stops + 1;
        end
        if (tmpl_written) begin
            written_seen <= written_seen + 1;
            written_last <= tmpl_written_id;
        end
        if (req_valid && (req_kind == 2'd2) && !tmpl_load_hold) begin
            hold_missed <= hold_missed + 1;
        end
        frame_start <= 1'b0;
        if (cmd_valid && cmd_ready) begin
            holding       <= 1'b1;
            left          <= int'(cmd_count);
            gap_left      <= 0;
            sends         <= sends + 1;
            last_count    <= cmd_count;
            last_length   <= cmd_length;
            last_template <= cmd_template;
        end else if (holding) begin
            if (engine_stop || left == 0) begin
                holding <= 1'b0;
            end else if (gap_left != 0) begin
                gap_left <= gap_left - 1;
            end else begin
                frame_start <= 1'b1;
                left        <= left - 1;
                gap_left    <= frame_gap;
            end
        end
    end

    // =========================================================================
    // Helpers
    // =========================================================================

    int errors = 0;
    int checks = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("mismatch: %s", what);
        end
    endtask

    task automatic access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                          output logic [1:0] code, output logic [31:0] rdata);
        int waited = 0;
        @(negedge clk);
        req_valid = 1'b1;
        req_kind  = kind;
        req_addr  = addr;
        req_wdata = data;
        @(negedge clk);
        req_valid = 1'b0;
        while (!resp_valid && waited < 200) begin
            @(negedge clk);
            waited++;
        end
        code  = resp_code;
        rdata = resp_rdata;
        check(resp_valid, $sformatf("response to kind %0d at %h", kind, addr));
        @(negedge clk);
    endtask

    task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want_code);
        logic [1:0]  code;
        logic [31:0] rdata;
        access(2'd1, addr, data, code, rdata);
        check(code == want_code, $sformatf("write %h code %0d, expected %0d", addr, code, want_code));
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want);
        logic [1:0]  code;
        logic [31:0] rdata;
        access(2'd0, addr, 32'd0, code, rdata);
        check(code == 2'd0 && rdata == want, $sformatf("read %h = %h, expected %h", addr, rdata, want));
    endtask

    task automatic kind_code(input logic [1:0] kind, input logic [15:0] addr, input logic [1:0] want_code);
        logic [1:0]  code;
        logic [31:0] rdata;
        access(kind, addr, 32'd0, code, rdata);
        check(code == want_code, $sformatf("kind %0d code %0d, expected %0d", kind, code, want_code));
    endtask

    task automatic load(input int addr, input logic [63:0] instr);
        @(negedge wclk);
        scr_wr_en   = 1'b1;
        scr_wr_addr = 7'(addr);
        scr_wr_data = instr;
        @(negedge wclk);
        scr_wr_en   = 1'b0;
    endtask

    task automatic wait_stopped(input int limit);
        logic [1:0]  code;
        logic [31:0] rdata;
        for (int k = 0; k < limit; k++) begin
            access(2'd0, 16'h0002, 32'd0, code, rdata);
            if (!rdata[0]) begin
                return;
            end
        end
        check(0, "engine did not stop");
    endtask

    function automatic logic [63:0] op_send(input int count, input int length, input int tmpl);
        return {4'h1, 16'(count), 14'(length), 4'(tmpl), 3'd2, 1'b0, 14'd0, 8'd0};
    endfunction

    function automatic logic [63:0] op_arm(input int slot, input int action, input int storm, input int index);
        return {4'h3, 5'(slot), 2'(action), 16'(storm), 5'd0, 32'(index)};
    endfunction

    function automatic logic [63:0] op_target(input logic [3:0] op, input int target, input int count);
        return {op, 7'(target), 21'd0, 32'(count)};
    endfunction

    function automatic logic [63:0] op_waittrg(input int slot);
        return {4'h6, 5'(slot), 55'd0};
    endfunction

    function automatic logic [63:0] op_wait(input int cycles);
        return {4'h2, 28'd0, 32'(cycles)};
    endfunction

    // =========================================================================
    // Tests
    // =========================================================================

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // Reset values and the read-only map
        expect_reg(16'h0000, 32'h434C_4C52);
        expect_reg(16'h0002, 32'h0000_0004);
        expect_reg(16'h0003, 32'd4096);
        expect_reg(16'h0004, 32'd0);
        expect_reg(16'h0005, 32'h0100);
        expect_reg(16'h0006, 32'h7FFF_FFFF);
        expect_reg(16'h0007, 32'h0456_0123);
        expect_reg(16'h0008, 32'h789);
        expect_reg(16'h0013, 32'h2003_1003);
        expect_reg(16'h001D, 32'h3005);
        expect_reg(16'h0009, 32'd0);
        expect_reg(16'h0001, 32'd0);
        check(ack_timeout == 20'd4096 && pause_quanta_cfg == 16'h0100 && prbs_seed == 31'h7FFF_FFFF && credit_enable == 8'd0,
              "configuration reset values");

        // Configuration writes
        write_reg(16'h0003, 32'hFFF1_2345, 2'd0);
        write_reg(16'h0004, 32'h0000_01A5, 2'd0);
        write_reg(16'h0005, 32'h0001_0200, 2'd0);
        write_reg(16'h0006, 32'h1234_5678, 2'd0);
        write_reg(16'h0000, 32'h0, 2'd0);
        write_reg(16'h0777, 32'h0, 2'd0);
        expect_reg(16'h0003, 32'h0001_2345);
        expect_reg(16'h0004, 32'h0000_00A5);
        expect_reg(16'h0005, 32'h0000_0200);
        expect_reg(16'h0006, 32'h1234_5678);
        expect_reg(16'h0000, 32'h434C_4C52);
        check(ack_timeout == 20'h12345 && credit_enable == 8'hA5 && pause_quanta_cfg == 16'h0200 && prbs_seed == 31'h1234_5678,
              "configuration outputs");

        // Statistics reads and clear
        expect_reg(16'h0100 + 2 * 5, 32'h5A00_000A);
        expect_reg(16'h0100 + 2 * 23 + 1, 32'h5A00_002F);
        expect_reg(16'h0100 + 2 * 24, 32'h5A00_0030);
        expect_reg(16'h0100 + 2 * 25, 32'd0);
        write_reg(16'h0001, 32'h4, 2'd0);
        check(stat_clears == 1, "CLEAR_STATS pulse");

        // Slot registers
        write_reg(16'h0200 + 8 * 7, 32'hDEAD_0007, 2'd0);
        write_reg(16'h0201 + 8 * 7, 32'h0033_000D, 2'd0);
        expect_reg(16'h0200 + 8 * 7, 32'hDEAD_0007);
        expect_reg(16'h0201 + 8 * 7, 32'h0033_0005);
        write_reg(16'h0201 + 8 * 7, 32'h0, 2'd0);
        write_reg(16'h0200 + 8 * 16, 32'h1, 2'd0);
        expect_reg(16'h0200 + 8 * 16, 32'd0);

        // Script: arming, sends, trigger wait, loop and halt
        load(0, op_arm(2, 0, 0, 3));
        load(1, op_arm(3, 1, 0, 4));
        load(2, op_arm(4, 2, 7, 4));
        load(3, op_arm(5, 2, 5, 4));
        load(4, op_arm(6, 3, 0, 5));
        load(5, op_arm(20, 1, 0, 1));
        load(6, op_send(10, 64, 3));
        load(7, op_waittrg(6));
        load(8, op_send(1, 100, 4));
        load(9, op_target(4'h4, 8, 2));
        load(10, op_wait(20));
        load(11, 64'h0);
        write_reg(16'h0001, 32'h1, 2'd0);
        @(negedge clk);
        check(starts == 1, "engine_start pulse one cycle after the START state");
        wait_stopped(100);
        check(sends == 4, $sformatf("SEND count with loop: %0d", sends));
        check(last_length == 14'd100 && last_template == 4'd4 && last_count == 16'd1, "SEND fields");
        check(frames.size() == 13, $sformatf("frames started: %0d", frames.size()));
        foreach (frames[k]) begin
            check(frames[k].corrupt == (frames[k].index == 3) && frames[k].drop == (frames[k].index == 4)
                  && frames[k].storm == (frames[k].index == 4) && frames[k].storm_count == ((frames[k].index == 4) ? 12 : 0),
                  $sformatf("faults of frame %0d: %0d %0d %0d %0d", frames[k].index, frames[k].corrupt, frames[k].drop,
                            frames[k].storm, frames[k].storm_count));
        end
        expect_reg(16'h0201 + 8 * 2, 32'h0000_0008);
        expect_reg(16'h0201 + 8 * 4, 32'h0007_000C);
        expect_reg(16'h0202 + 8 * 6, 32'(frames[5].at));
        expect_reg(16'h0203 + 8 * 6, 32'd0);
        expect_reg(16'h0204 + 8 * 6, 32'd0);
        expect_reg(16'h0201 + 8 * 9, 32'd0);
        expect_reg(16'h0002, 32'h0000_0B04);

        // Back-to-back frames hitting consecutive indices, stamps of each
        frames.delete();
        write_reg(16'h0200 + 8 * 0, 32'd1, 2'd0);
        write_reg(16'h0201 + 8 * 0, 32'h0000_0001, 2'd0);
        write_reg(16'h0200 + 8 * 1, 32'd2, 2'd0);
        write_reg(16'h0201 + 8 * 1, 32'h0000_0003, 2'd0);
        write_reg(16'h0200 + 8 * 8, 32'd3, 2'd0);
        write_reg(16'h0201 + 8 * 8, 32'h0009_0005, 2'd0);
        load(0, op_send(5, 64, 0));
        load(1, op_wait(3));
        load(2, 64'h0);
        write_reg(16'h0001, 32'h1, 2'd0);
        wait_stopped(100);
        check(frames.size() == 5, "five frames");
        foreach (frames[k]) begin
            check(frames[k].at == frames[0].at + k, "frames back to back");
            check(frames[k].corrupt == (k == 1) && frames[k].drop == (k == 2) && frames[k].storm == (k == 3)
                  && frames[k].storm_count == ((k == 3) ? 9 : 0),
                  $sformatf("back-to-back faults of frame %0d: %0d %0d %0d %0d", k, frames[k].corrupt, frames[k].drop,
                            frames[k].storm, frames[k].storm_count));
        end
        expect_reg(16'h0202 + 8 * 0, 32'(frames[1].at));
        expect_reg(16'h0202 + 8 * 1, 32'(frames[2].at));
        expect_reg(16'h0202 + 8 * 8, 32'(frames[3].at));

        // A slot write in the cycle its frame starts wins
        frames.delete();
        frame_gap = 30;
        write_reg(16'h0200 + 8 * 10, 32'd1, 2'd0);
        write_reg(16'h0201 + 8 * 10, 32'h0000_0001, 2'd0);
        load(0, op_send(3, 64, 0));
        load(1, op_wait(0));
        load(2, 64'h0);
        write_reg(16'h0001, 32'h1, 2'd0);
        wait (frames.size() == 1);
        repeat (30) @(negedge clk);
        req_valid = 1'b1;
        req_kind  = 2'd1;
        req_addr  = 16'h0201 + 8 * 10;
        req_wdata = 32'h0000_0001;
        @(negedge clk);
        req_valid = 1'b0;
        wait_stopped(200);
        check(frames.size() == 3 && frames[1].index == 1 && frames[1].at == frames[0].at + 31, "write lands on the frame start");
        check(!frames[1].corrupt, "write wins: no action");
        expect_reg(16'h0201 + 8 * 10, 32'h0000_0001);
        frame_gap = 0;

        // STOP during a SEND
        frames.delete();
        frame_gap = 10;
        load(0, op_send(50, 64, 0));
        load(1, 64'h0);
        write_reg(16'h0001, 32'h1, 2'd0);
        repeat (40) @(posedge clk);
        write_reg(16'h0001, 32'h2, 2'd0);
        check(stops == 1, "engine_stop pulse");
        expect_reg(16'h0002, 32'h0000_0104);
        repeat (30) @(posedge clk);
        check(frames.size() < 10, "rest of the SEND abandoned");
        frame_gap = 0;

        // START while the generator still sends the SEND of a halted script:
        // STATUS reads running at address 0 (with the replay bit that the
        // bench holds), and engine_start and the first fetch wait for
        // gen_idle (spec 7.1)
        frames.delete();
        frame_gap = 10;
        load(0, op_send(20, 64, 0));
        load(1, 64'h0);
        write_reg(16'h0001, 32'h1, 2'd0);
        wait_stopped(20);
        begin
            int starts_before;
            int sends_before;
            starts_before = starts;
            sends_before  = sends;
            write_reg(16'h0001, 32'h1, 2'd0);
            expect_reg(16'h0002, 32'h0000_0005);
            check(holding && starts == starts_before && sends == sends_before, "START waits for gen_idle");
            wait (!holding);
            repeat (3) @(negedge clk);
            check(starts == starts_before + 1, "engine_start once the generator is idle");
            wait_stopped(20);
            wait (!holding);
            check(sends == sends_before + 1 && frames.size() == 40, "the script runs after the wait");
        end
        frame_gap = 0;

        // Unknown opcode sets the fault bit
        load(0, 64'hF000_0000_0000_0000);
        write_reg(16'h0001, 32'h1, 2'd0);
        wait_stopped(20);
        expect_reg(16'h0002, 32'h0000_0006);

        // Memory write grant and hold-off
        load(0, op_wait(400));
        load(1, 64'h0);
        write_reg(16'h0001, 32'h1, 2'd0);
        kind_code(2'd2, 16'h1000, 2'd2);
        expect_reg(16'h1001, 32'h2000_0000);
        expect_reg(16'h1000, 32'd400);
        write_reg(16'h0001, 32'h2, 2'd0);
        kind_code(2'd2, 16'h1000, 2'd0);
        expect_reg(16'h0002, 32'h0000_0014);
        write_reg(16'h0001, 32'h1, 2'd2);
        expect_reg(16'h0002, 32'h0000_0014);
        kind_code(2'd3, 16'h1000, 2'd0);
        expect_reg(16'h0002, 32'h0000_0004);
        write_reg(16'h0001, 32'h1, 2'd0);
        write_reg(16'h0001, 32'h2, 2'd0);

        // Grant while the generator still sends after HALT, with loads held
        // until done, and refused while a template load runs
        frame_gap = 20;
        load(0, op_send(40, 64, 0));
        load(1, 64'h0);
        write_reg(16'h0001, 32'h1, 2'd0);
        wait_stopped(20);
        check(holding, "generator still sends after HALT");
        written_seen = 0;
        kind_code(2'd2, 16'h2036, 2'd0);
        check(tmpl_load_hold, "template loads held while a write is granted");
        check(written_seen == 1 && written_last == 4'd3, "granted template write reported for template 3");
        kind_code(2'd3, 16'h2036, 2'd0);
        check(!tmpl_load_hold, "template loads free once the write is done");
        kind_code(2'd2, 16'h1040, 2'd0);
        kind_code(2'd3, 16'h1040, 2'd0);
        check(written_seen == 1, "script write not reported as a template write");
        loader_busy = 1'b1;
        kind_code(2'd2, 16'h2036, 2'd2);
        loader_busy = 1'b0;
        check(written_seen == 1, "refused write not reported");
        check(hold_missed == 0, "template loads held in the cycle of every grant request");
        wait (!holding);
        frame_gap = 0;

        // Template reads wait for the loader
        loader_busy = 1'b1;
        fork
            expect_reg(16'h2013, {25'h0ABCDEF, 7'd9});
            begin
                repeat (12) @(posedge clk);
                loader_busy = 1'b0;
            end
        join
        expect_reg(16'h2012, {25'h1234567, 7'd9});

        $display("script_engine: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200us;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
