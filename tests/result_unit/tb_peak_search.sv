// Peak search: magnitude, lowest-lag ties, repeater numbering and a held result
`timescale 1ns / 1ps

module tb_peak_search;

    import result_reference::*;

    localparam int LAGS = 32;
    localparam int PART = 3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_en = 1'b0;
    logic        res_valid = 1'b0;
    logic [51:0] res_data = '0;
    logic        res_last = 1'b0;
    logic        pk_valid;
    logic        pk_ready = 1'b0;
    logic [5:0]  pk_rep;
    logic [25:0] pk_i;
    logic [25:0] pk_q;

    always #5 clk = !clk;

    peak_search #(.PART(PART), .LAGS(LAGS)) dut (.*);

    logic signed [25:0] lag_i [LAGS];
    logic signed [25:0] lag_q [LAGS];
    logic [25:0]        want_i [$];
    logic [25:0]        want_q [$];
    logic [5:0]         want_rep [$];
    int                 want_lag [$];
    int                 results = 0;
    int                 checked = 0;
    int                 errors = 0;

    task automatic send_repeater(input int gap);
        longint best;
        int     best_lag;
        best = -1;
        best_lag = 0;
        for (int l = 0; l < LAGS; l++) begin
            if (magnitude(lag_i[l], lag_q[l]) > best) begin
                best = magnitude(lag_i[l], lag_q[l]);
                best_lag = l;
            end
        end
        want_i.push_back(lag_i[best_lag]);
        want_q.push_back(lag_q[best_lag]);
        want_rep.push_back(6'(4 * (results % 16) + PART));
        want_lag.push_back(best_lag);
        results++;

        // Lags change 1 ns after the edge, since Verilator lets a register on
        // a gated clock take a value that the testbench sets at that edge
        for (int l = 0; l < LAGS; l++) begin
            @(posedge clk);
            #1;
            res_valid <= 1'b1;
            res_data <= {lag_i[l], lag_q[l]};
            res_last <= (l == LAGS - 1);
        end
        @(posedge clk);
        #1;
        res_valid <= 1'b0;
        res_last <= 1'b0;
        res_data <= {$urandom, $urandom};
        repeat (gap) @(posedge clk);
    endtask

    task automatic random_lags(input int bits);
        for (int l = 0; l < LAGS; l++) begin
            lag_i[l] = 26'($signed(26'($urandom)) >>> (26 - bits));
            lag_q[l] = 26'($signed(26'($urandom)) >>> (26 - bits));
        end
    endtask

    // Consumer, slow but always in time for the next repeater
    int waited = 0;

    always @(posedge clk) begin
        waited <= pk_valid && !pk_ready ? waited + 1 : 0;
        pk_ready <= ($urandom % 8 == 0) || (waited >= 6);
        if (rst_n && pk_valid && pk_ready) begin
            if (want_rep.size() == 0) begin
                $display("ERROR: unexpected result");
                errors++;
            end else begin
                if (pk_rep != want_rep[0] || pk_i != want_i[0] || pk_q != want_q[0]) begin
                    $display("ERROR: result %0d rep %0d I %0d Q %0d, expected rep %0d I %0d Q %0d (lag %0d)",
                             checked, pk_rep, $signed(pk_i), $signed(pk_q), want_rep[0],
                             $signed(want_i[0]), $signed(want_q[0]), want_lag[0]);
                    errors++;
                end
                void'(want_i.pop_front());
                void'(want_q.pop_front());
                void'(want_rep.pop_front());
                void'(want_lag.pop_front());
                checked++;
            end
        end
    end

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        // All lags equal: lag 0 wins
        for (int l = 0; l < LAGS; l++) begin
            lag_i[l] = 26'sd100;
            lag_q[l] = -26'sd100;
        end
        send_repeater(40);

        // Equal magnitude from different I and Q: the lower lag wins
        random_lags(8);
        lag_i[9] = 26'sd3000;
        lag_q[9] = -26'sd6000;
        lag_i[4] = -26'sd6000;
        lag_q[4] = 26'sd3000;
        lag_i[20] = 26'sd6000;
        lag_q[20] = 26'sd3001;
        send_repeater(40);

        // Odd minimum: the halving truncates, 7000 + 1500 against 7000 + 1501 >> 1
        random_lags(8);
        lag_i[30] = 26'sd7000;
        lag_q[30] = 26'sd3001;
        lag_i[2] = -26'sd7000;
        lag_q[2] = 26'sd3000;
        send_repeater(40);

        // Full scale, the most negative value included
        random_lags(25);
        lag_i[31] = -26'sh2000000;
        lag_q[31] = -26'sh2000000;
        send_repeater(40);
        random_lags(25);
        lag_i[0] = 26'sh1FFFFFF;
        lag_q[0] = -26'sh2000000;
        lag_i[17] = -26'sh2000000;
        lag_q[17] = 26'sh1FFFFFF;
        send_repeater(40);

        // Peak at the last lag
        random_lags(10);
        lag_i[31] = 26'sd5000;
        lag_q[31] = 26'sd0;
        send_repeater(40);

        // Random repeaters past the slot count's wrap, some back to back
        for (int n = 0; n < 60; n++) begin
            random_lags(1 + ($urandom % 25));
            send_repeater(($urandom % 2) ? 40 : 10);
        end

        repeat (100) @(posedge clk);
        $display("peak_search: %0d results checked", checked);
        if (errors != 0 || checked != results) begin
            $display("FAIL peak_search: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS peak_search");
        $finish;
    end

endmodule
