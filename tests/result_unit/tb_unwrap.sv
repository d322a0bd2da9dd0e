// Unwrap rules, context queue, masked writes and the cut handshake
`timescale 1ns / 1ps

module tb_unwrap;

    import result_reference::*;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_en = 1'b0;
    logic        ph_valid = 1'b0;
    logic        ph_ready;
    logic [5:0]  ph_rep = '0;
    logic [15:0] ph_phase = '0;
    logic        ctx_valid = 1'b0;
    logic        ctx_enable = 1'b0;
    logic [6:0]  ctx_nrep = '0;
    logic [13:0] ctx_seq = '0;
    logic [63:0] inv_mark = '0;
    logic        unw_req;
    logic        unw_we;
    logic [5:0]  unw_addr;
    logic [63:0] unw_wdata;
    logic [63:0] unw_wmask;
    logic        unw_lock;
    logic        unw_gnt;
    logic        unw_rvalid;
    logic [63:0] tbl_rdata;
    logic        walk_start;
    logic        walk_enable;
    logic [6:0]  walk_nrep;
    logic [13:0] walk_seq;
    logic        cut_request;
    logic        cut_done = 1'b1;
    logic        busy = 1'b0;
    logic        rec_gnt;
    logic        rec_rvalid;

    always #5 clk = !clk;

    unwrap dut (.*);

    table_model #(.LATENCY(3)) memory (
        .clk, .busy,
        .unw_req, .unw_we, .unw_addr, .unw_wdata, .unw_wmask, .unw_gnt, .unw_rvalid,
        .rec_req(1'b0), .rec_we(1'b0), .rec_addr(6'd0), .rec_wdata(64'd0), .rec_wmask(64'd0),
        .rec_gnt, .rec_rvalid,
        .tbl_rdata
    );

    // Integrations
    localparam int INTEGRATIONS = 12;

    bit          int_enable [INTEGRATIONS];
    int          int_nrep [INTEGRATIONS];
    int          int_seq [INTEGRATIONS];
    bit          int_early_next [INTEGRATIONS];
    logic [15:0] int_phase [INTEGRATIONS][64];
    bit          int_mark [INTEGRATIONS][64];

    // Reference table and the other requesters' fields
    logic [23:0] ref_phase [64];
    bit          ref_valid [64];
    logic [36:0] other_fields [64];
    int          errors = 0;
    int          walks = 0;

    function automatic logic [15:0] near(logic [15:0] base);
        case ($urandom % 4)
            0: return 16'($urandom);
            1: return base + 16'h7FFF;
            2: return base + 16'h8000;
            default: return base + 16'($signed(10'($urandom)));
        endcase
    endfunction

    task automatic apply(input int k, input int r);
        logic [24:0] result;
        result = unwrapped(int_enable[k] && r < int_nrep[k], int_mark[k][r], {ref_valid[r], ref_phase[r]}, int_phase[k][r]);
        ref_valid[r] = result[24];
        ref_phase[r] = result[23:0];
    endtask

    // Driver: events are a context pulse (-1 - k) or a result (k * 64 + r)
    int events [$];
    int current_int;

    always @(posedge clk) begin
        ctx_valid <= 1'b0;
        busy <= ($urandom % 3 == 0);
        if (rst_n) begin
            if (ph_valid && ph_ready) begin
                ph_valid <= 1'b0;
                apply(current_int, int'(ph_rep));
            end else if (!ph_valid && events.size() != 0 && ($urandom % 4 == 0)) begin
                if (events[0] < 0) begin
                    automatic int k = -1 - events[0];
                    ctx_valid <= 1'b1;
                    ctx_enable <= int_enable[k];
                    ctx_nrep <= 7'(int_nrep[k]);
                    ctx_seq <= 14'(int_seq[k]);
                    void'(events.pop_front());
                end else begin
                    automatic int k = events[0] / 64;
                    automatic int r = events[0] % 64;
                    ph_valid <= 1'b1;
                    ph_rep <= 6'(r);
                    ph_phase <= int_phase[k][r];
                    inv_mark <= {$urandom, $urandom};
                    inv_mark[r] <= int_mark[k][r];
                    current_int = k;
                    void'(events.pop_front());
                end
            end
        end
    end

    // Record walk stand-in: reading from walk_start until done or cut
    int walk_left = 0;
    int cut_delay = 0;

    always @(posedge clk) begin
        if (walk_start) begin
            cut_done <= 1'b0;
            walk_left <= 20 + ($urandom % 300);
            cut_delay <= $urandom % 6;
        end else if (!cut_done) begin
            if (walk_left == 0 || (cut_request && cut_delay == 0)) begin
                cut_done <= 1'b1;
            end
            walk_left <= walk_left - 1;
            if (cut_request && cut_delay != 0) begin
                cut_delay <= cut_delay - 1;
            end
        end
        if (unw_req && unw_we && unw_gnt && !cut_done) begin
            $display("ERROR: table written while the walk reads it");
            errors++;
        end
        if (unw_req && unw_gnt && unw_wmask != {2'b00, {25{1'b1}}, 37'd0} && unw_we) begin
            $display("ERROR: write mask %h", unw_wmask);
            errors++;
        end
        if (unw_lock) begin
            $display("ERROR: unwrap locks the table");
            errors++;
        end
    end

    // Other requesters write their own fields at random
    always @(posedge clk) begin
        if (rst_n && !(unw_gnt && unw_we) && ($urandom % 5 == 0)) begin
            automatic int r = $urandom % 64;
            other_fields[r] = 37'({$urandom, $urandom});
            memory.memory[r][36:0] <= other_fields[r];
        end
    end

    // Table against the reference at each walk start
    int walk_expected [$];

    always @(posedge clk) begin
        if (walk_start) begin
            automatic int k = walk_expected.size() ? walk_expected[0] : -1;
            walks++;
            if (k < 0) begin
                $display("ERROR: walk start with no integration finished");
                errors++;
            end else begin
                void'(walk_expected.pop_front());
                if (walk_enable != int_enable[k] || walk_nrep != 7'(int_nrep[k]) || walk_seq != 14'(int_seq[k])) begin
                    $display("ERROR: walk %0d enable %0d N %0d seq %0d", k, walk_enable, walk_nrep, walk_seq);
                    errors++;
                end
                for (int r = 0; r < 64; r++) begin
                    automatic logic [63:0] word = memory.memory[r];
                    if (word[61:38] != ref_phase[r] || word[37] != ref_valid[r] || word[63:62] != 2'b00
                        || word[36:0] != other_fields[r]) begin
                        $display("ERROR: integration %0d repeater %0d phase %h valid %0d other %h, expected %h %0d %h",
                                 k, r, word[61:38], word[37], word[36:0], ref_phase[r], ref_valid[r], other_fields[r]);
                        errors++;
                    end
                end
            end
        end
    end

    initial begin
        for (int r = 0; r < 64; r++) begin
            ref_phase[r] = '0;
            ref_valid[r] = 1'b0;
            other_fields[r] = '0;
        end

        // Settings: full, partial, disabled, single, and all marked invalid
        for (int k = 0; k < INTEGRATIONS; k++) begin
            int_enable[k] = 1'b1;
            int_nrep[k] = 64;
            int_seq[k] = (k * 1237 + 16380) % 16384;
            int_early_next[k] = (k % 2 == 1);
            for (int r = 0; r < 64; r++) begin
                int_mark[k][r] = ($urandom % 10 == 0);
            end
        end
        int_nrep[2] = 40;
        int_enable[3] = 1'b0;
        int_nrep[5] = 1;
        int_nrep[7] = 17;
        for (int r = 0; r < 64; r++) begin
            int_mark[0][r] = (r % 2 == 0);
            int_mark[6][r] = 1'b1;
        end

        for (int k = 0; k < INTEGRATIONS; k++) begin
            for (int r = 0; r < 64; r++) begin
                int_phase[k][r] = near(k == 0 ? 16'($urandom) : int_phase[k - 1][r]);
            end
        end

        // Slot order, partitions in random order within a slot
        events.push_back(-1);
        for (int k = 0; k < INTEGRATIONS; k++) begin
            for (int s = 0; s < 16; s++) begin
                automatic int first = $urandom % 4;
                if (s == 15 && k + 1 < INTEGRATIONS && int_early_next[k]) begin
                    events.push_back(-2 - k);
                end
                for (int p = 0; p < 4; p++) begin
                    events.push_back(k * 64 + 4 * s + (p + first) % 4);
                end
            end
            if (k + 1 < INTEGRATIONS && !int_early_next[k]) begin
                events.push_back(-2 - k);
            end
            walk_expected.push_back(k);
        end

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;

        // A phase near the top of the range wraps through 2^24
        for (int r = 0; r < 4; r++) begin
            memory.memory[r][61:37] = {24'h7FFF00 + 24'(r * 64), 1'b1};
            ref_phase[r] = 24'h7FFF00 + 24'(r * 64);
            ref_valid[r] = 1'b1;
            int_mark[0][r] = 1'b0;
            int_phase[0][r] = 16'hFF00 + 16'(r * 64) + 16'h4000;
        end

        wait (events.size() == 0 && !ph_valid);
        repeat (400) @(posedge clk);
        $display("unwrap: %0d integrations, %0d walks started", INTEGRATIONS, walks);
        if (errors != 0 || walks != INTEGRATIONS) begin
            $display("FAIL unwrap: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS unwrap");
        $finish;
    end

    initial begin
        #10000000;
        $display("FAIL unwrap: timeout");
        $fatal(1);
    end

endmodule
