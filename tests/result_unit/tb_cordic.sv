// CORDIC against the interface document's algorithm, four streams, random backpressure

`timescale 1ns / 1ps

module tb_cordic;

    import result_reference::*;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         test_en = 1'b0;
    logic [3:0]   pk_valid = '0;
    logic [3:0]   pk_ready;
    logic [23:0]  pk_rep = '0;
    logic [103:0] pk_i = '0;
    logic [103:0] pk_q = '0;
    logic         ph_valid;
    logic         ph_ready = 1'b0;
    logic [5:0]   ph_rep;
    logic [15:0]  ph_phase;

    always #5 clk = !clk;

    cordic dut (.*);

    // Vectors
    localparam int RANDOM_VECTORS = 4000;
    localparam logic signed [25:0] MOST = 26'sh1FFFFFF;
    localparam logic signed [25:0] LEAST = -26'sh2000000;

    logic signed [25:0] vec_i [$];
    logic signed [25:0] vec_q [$];

    task automatic add(input logic signed [25:0] in_i, input logic signed [25:0] in_q);
        vec_i.push_back(in_i);
        vec_q.push_back(in_q);
    endtask

    task automatic build_vectors();
        add(LEAST, 26'sd0);
        add(LEAST, LEAST);
        add(LEAST, MOST);
        add(MOST, LEAST);
        add(MOST, MOST);
        add(MOST, 26'sd0);
        add(26'sd0, MOST);
        add(26'sd0, LEAST);
        add(26'sd0, 26'sd0);
        add(26'sd1, 26'sd0);
        add(-26'sd1, 26'sd0);
        add(26'sd0, 26'sd1);
        add(26'sd0, -26'sd1);
        add(-26'sd1, -26'sd1);
        add(-26'sd1, 26'sd1);
        add(26'sd1000, 26'sd1000);
        add(-26'sd1000, 26'sd1000);
        add(-26'sd1000, -26'sd1000);
        add(26'sd1000, -26'sd1000);
        add(-26'sd5, 26'sd0);
        add(-26'sd5, -26'sd0);
        for (int n = 0; n < RANDOM_VECTORS; n++) begin
            case (n % 4)
                0: add(26'($urandom), 26'($urandom));
                1: add(26'($signed(12'($urandom))), 26'($signed(12'($urandom))));
                2: add(26'($signed(4'($urandom))), 26'($signed(4'($urandom))));
                default: add(26'($signed(26'($urandom)) >>> ($urandom % 26)), 26'($signed(26'($urandom)) >>> ($urandom % 26)));
            endcase
        end
    endtask

    // Four streams, each with its own expected queue
    logic signed [25:0] sent_i [4][$];
    logic signed [25:0] sent_q [4][$];
    logic [5:0]         sent_rep [4][$];
    int                 taken_at [4][$];
    int                 next_vector = 0;
    int                 slot [4] = '{0, 0, 0, 0};
    int                 cycle = 0;
    int                 checked = 0;
    int                 errors = 0;
    int                 min_latency = 1000;
    int                 max_latency = 0;
    int                 outstanding = 0;
    bit                 serial = 1'b0;
    bit                 started = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if (pk_valid[p] && pk_ready[p]) begin
                    sent_i[p].push_back($signed(pk_i[26 * p +: 26]));
                    sent_q[p].push_back($signed(pk_q[26 * p +: 26]));
                    sent_rep[p].push_back(pk_rep[6 * p +: 6]);
                    taken_at[p].push_back(cycle);
                    pk_valid[p] <= 1'b0;
                end
            end
            for (int p = 0; p < 4; p++) begin
                if (started && (!pk_valid[p] || pk_ready[p]) && next_vector < vec_i.size() && ($urandom % 3 == 0)
                    && !(serial && (outstanding != 0 || pk_valid != 0))) begin
                    pk_valid[p] <= 1'b1;
                    pk_i[26 * p +: 26] <= vec_i[next_vector];
                    pk_q[26 * p +: 26] <= vec_q[next_vector];
                    pk_rep[6 * p +: 6] <= 6'(4 * slot[p] + p);
                    slot[p] = (slot[p] + 1) % 16;
                    next_vector = next_vector + 1;
                    outstanding++;
                end
            end
            ph_ready <= serial || ($urandom % 4 != 0);
        end
    end

    always @(posedge clk) begin
        if (rst_n && ph_valid && ph_ready) begin
            automatic int p = int'(ph_rep[1:0]);
            automatic logic [15:0] expected;
            automatic int latency;
            if (sent_rep[p].size() == 0) begin
                $display("ERROR: phase for repeater %0d with nothing outstanding", ph_rep);
                errors++;
            end else begin
                expected = phase_of(sent_i[p][0], sent_q[p][0]);
                latency = cycle - taken_at[p][0];
                if (latency < min_latency) min_latency = latency;
                if (latency > max_latency) max_latency = latency;
                if (ph_rep != sent_rep[p][0] || ph_phase != expected) begin
                    $display("ERROR: I=%0d Q=%0d rep %0d phase %h, expected rep %0d phase %h",
                             sent_i[p][0], sent_q[p][0], ph_rep, ph_phase, sent_rep[p][0], expected);
                    errors++;
                end
                void'(sent_i[p].pop_front());
                void'(sent_q[p].pop_front());
                void'(sent_rep[p].pop_front());
                void'(taken_at[p].pop_front());
                outstanding--;
                checked++;
            end
        end
    end

    // Known answers of the reference
    task automatic known(input logic signed [25:0] in_i, input logic signed [25:0] in_q, input int phase);
        if (phase_of(in_i, in_q) != 16'(phase)) begin
            $display("ERROR: reference gives %h for I=%0d Q=%0d, expected %h", phase_of(in_i, in_q), in_i, in_q, 16'(phase));
            errors++;
        end
    endtask

    // Random traffic, then one peak at a time to measure the latency
    initial begin
        known(MOST, 26'sd0, 0);
        known(26'sd0, MOST, 16384);
        known(LEAST, 26'sd0, -32768);
        known(26'sd0, LEAST, -16384);
        known(MOST, MOST, 8192);
        known(LEAST, LEAST, -24576);
        known(LEAST, MOST, 24576);
        known(MOST, LEAST, -8192);
        known(LEAST, 26'sd1, -32768);
        known(LEAST, -26'sd1, -32768);
        build_vectors();
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        started = 1'b1;
        wait (checked == vec_i.size());
        repeat (5) @(posedge clk);
        $display("cordic: %0d vectors under backpressure, latency %0d to %0d cycles", checked, min_latency, max_latency);

        serial = 1'b1;
        min_latency = 1000;
        max_latency = 0;
        for (int n = 0; n < 12; n++) begin
            add(26'($urandom), 26'($urandom));
        end
        wait (checked == vec_i.size());
        repeat (5) @(posedge clk);
        $display("cordic: single peaks, latency %0d to %0d cycles", min_latency, max_latency);
        if (min_latency != 18 || max_latency != 18) begin
            $display("ERROR: latency of a single peak is not 18 cycles");
            errors++;
        end
        if (errors != 0) begin
            $display("FAIL cordic: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS cordic");
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL cordic: timeout after %0d of %0d", checked, vec_i.size());
        $fatal(1);
    end

endmodule
