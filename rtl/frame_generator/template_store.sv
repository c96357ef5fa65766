// =============================================================================
// template_store.sv     Header template registers A and B, background loader
// =============================================================================

module template_store (
    input  logic         clk,
    input  logic         rst,

    // Templates wanted, first and second in order of use
    input  logic         want_first_valid,
    input  logic [3:0]   want_first,
    input  logic         want_second_valid,
    input  logic [3:0]   want_second,

    // Lookup for the frame at the start stage, given as the template it
    // will hold next cycle: kept, loaded with a new record, or restored
    input  logic [3:0]   lookup_hold,
    input  logic [3:0]   lookup_load,
    input  logic [3:0]   lookup_restore,
    input  logic         lookup_take_load,
    input  logic         lookup_take_restore,
    output logic         lookup_hit,
    output logic [511:0] lookup_data,

    // Template memory read port
    output logic         tmpl_rd_en,
    output logic [6:0]   tmpl_rd_addr,
    input  logic [63:0]  tmpl_rd_data,

    output logic         loader_busy,

    // Ring writes of the template memory, and the SENDs with a frame
    // started or next to start
    input  logic         load_hold,
    input  logic         written_valid,
    input  logic [3:0]   written_template,
    input  logic         drop_kept,
    input  logic [1:0]   send_started,
    input  logic [1:0][3:0] send_template,
    input  logic [1:0]   send_alternate
);

    logic [1:0][511:0] content;
    logic [1:0][3:0]   tag;
    logic [1:0]        loaded;
    logic [1:0]        in_use;
    logic [1:0]        drop_now;
    logic [1:0]        kept;

    logic              loading;
    logic              load_target;
    logic [3:0]        load_template;
    logic [3:0]        issue_row;
    logic              data_valid;
    logic [2:0]        data_row;

    logic [1:0]        first_hit;
    logic [1:0]        second_hit;
    logic              start_load;
    logic              start_target;
    logic [3:0]        start_template;
    logic [1:0][3:0]   tag_next;
    logic [1:0]        loaded_next;
    logic [1:0]        hit_hold;
    logic [1:0]        hit_load;
    logic [1:0]        hit_restore;
    logic [1:0]        lookup_found;
    logic              lookup_second_n;

    // =========================================================================
    // Lookup
    // =========================================================================
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            first_hit[r]  = loaded[r] & (tag[r] == want_first);
            second_hit[r] = loaded[r] & (tag[r] == want_second);
        end
    end

    // The hits are registered from the next tags and the next lookup, so the
    // 512-bit select and the start condition come from flops. The late
    // record load and restore only pick among three compares.
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            hit_hold[r]    = loaded_next[r] & (tag_next[r] == lookup_hold);
            hit_load[r]    = loaded_next[r] & (tag_next[r] == lookup_load);
            hit_restore[r] = loaded_next[r] & (tag_next[r] == lookup_restore);
        end
    end

    // The select of register B is also held inverted, which synthesis keeps
    // apart, and each copy drives half of the word.
    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_found    <= 2'b00;
            lookup_second_n <= 1'b1;
        end else if (lookup_take_restore) begin
            lookup_found    <= hit_restore;
            lookup_second_n <= ~hit_restore[1];
        end else if (lookup_take_load) begin
            lookup_found    <= hit_load;
            lookup_second_n <= ~hit_load[1];
        end else begin
            lookup_found    <= hit_hold;
            lookup_second_n <= ~hit_hold[1];
        end
    end

    assign lookup_hit  = |lookup_found;
    assign lookup_data = {lookup_second_n ? content[0][511:256] : content[1][511:256],
                          lookup_found[1] ? content[1][255:0] : content[0][255:0]};

    // =========================================================================
    // Load choice
    // =========================================================================
    // The first template is never evicted for the second, and a register is
    // overwritten only after its content was copied at a frame start. No load
    // starts while a ring write of the template memory is granted.
    always_comb begin
        start_load     = 1'b0;
        start_target   = 1'b0;
        start_template = want_first;
        if (!loading && !load_hold) begin
            if (want_first_valid && (first_hit == 2'b00)) begin
                start_load     = 1'b1;
                start_template = want_first;
                if (!loaded[0]) begin
                    start_target = 1'b0;
                end else if (!loaded[1]) begin
                    start_target = 1'b1;
                end else if (want_second_valid && second_hit[0]) begin
                    start_target = 1'b1;
                end else begin
                    start_target = 1'b0;
                end
            end else if (want_first_valid && want_second_valid && (second_hit == 2'b00)) begin
                start_load     = 1'b1;
                start_template = want_second;
                start_target   = ~first_hit[1];
            end
        end
    end

    // =========================================================================
    // Loader
    // =========================================================================
    always_ff @(posedge clk) begin
        if (rst) begin
            loading       <= 1'b0;
            load_target   <= 1'b0;
            load_template <= 4'd0;
            issue_row     <= 4'd0;
            data_valid    <= 1'b0;
            data_row      <= 3'd0;
        end else begin
            data_valid <= loading & ~issue_row[3];
            data_row   <= issue_row[2:0];
            if (start_load) begin
                loading       <= 1'b1;
                load_target   <= start_target;
                load_template <= start_template;
                issue_row     <= 4'd0;
            end else if (loading) begin
                if (!issue_row[3]) begin
                    issue_row <= issue_row + 4'd1;
                end
                if (data_valid && (data_row == 3'd7)) begin
                    loading <= 1'b0;
                end
            end
        end
    end

    assign tmpl_rd_en   = loading & ~issue_row[3];
    assign tmpl_rd_addr = {load_template, issue_row[2:0]};
    assign loader_busy  = loading;

    // =========================================================================
    // Registers A and B
    // =========================================================================
    always_comb begin
        tag_next    = tag;
        loaded_next = loaded & ~drop_now & ~(kept & {2{drop_kept}});
        if (start_load) begin
            loaded_next[start_target] = 1'b0;
            tag_next[start_target]    = start_template;
        end
        if (loading && data_valid && (data_row == 3'd7)) begin
            loaded_next[load_target] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tag    <= '0;
            loaded <= 2'b00;
        end else begin
            tag    <= tag_next;
            loaded <= loaded_next;
        end
    end

    // Rows are written by constant index: a variable part-select into the
    // two-dimensional register was read by the synthesis front end with a
    // write mask of only 64 bits, so rows 1 to 7 were never written.
    always_ff @(posedge clk) begin
        for (int target = 0; target < 2; target++) begin
            for (int row = 0; row < 8; row++) begin
                if (data_valid && (load_target == 1'(target)) && (data_row == 3'(row))) begin
                    content[target][64*row +: 64] <= tmpl_rd_data;
                end
            end
        end
    end

    // =========================================================================
    // Ring writes
    // =========================================================================
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            in_use[r] = 1'b0;
            for (int k = 0; k < 2; k++) begin
                if (send_started[k] && ((tag[r] == send_template[k])
                                        || (send_alternate[k] && (tag[r] == send_template[k] + 4'd1)))) begin
                    in_use[r] = 1'b1;
                end
            end
        end
    end

    // A register that holds the written template is dropped, so that the
    // next frame to use it waits for a load of the template as written. A
    // started SEND keeps its register until the next script starts instead,
    // so that its frames, cut frames built again included, do not change
    // partway. The drop is registered, which is safe because loads are held
    // and the write lands well after the grant.
    always_ff @(posedge clk) begin
        if (rst) begin
            drop_now <= 2'b00;
            kept     <= 2'b00;
        end else begin
            for (int r = 0; r < 2; r++) begin
                drop_now[r] <= written_valid & (tag[r] == written_template) & ~in_use[r];
                if (drop_kept) begin
                    kept[r] <= 1'b0;
                end else if (written_valid && (tag[r] == written_template) && in_use[r]) begin
                    kept[r] <= 1'b1;
                end
            end
        end
    end

endmodule
