// Result path from four partition streams to span packets, on the partition timeline
`timescale 1ns / 1ps

module tb_result_path;

    import result_reference::*;

    localparam int LAGS = 32;
    localparam int INTEGRATIONS = 11;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         test_en = 1'b0;
    logic [3:0]   res_valid = '0;
    logic [51:0]  res_data [4];
    logic [3:0]   res_last = '0;
    logic [3:0]   pk_valid;
    logic [3:0]   pk_ready;
    logic [23:0]  pk_rep;
    logic [103:0] pk_i;
    logic [103:0] pk_q;
    logic         ph_valid;
    logic         ph_ready;
    logic [5:0]   ph_rep;
    logic [15:0]  ph_phase;
    logic         ctx_valid = 1'b0;
    logic         ctx_enable = 1'b0;
    logic [6:0]   ctx_nrep = '0;
    logic [13:0]  ctx_seq = '0;
    logic [63:0]  inv_mark = '0;
    logic         unw_req;
    logic         unw_we;
    logic [5:0]   unw_addr;
    logic [63:0]  unw_wdata;
    logic [63:0]  unw_wmask;
    logic         unw_lock;
    logic         unw_gnt;
    logic         unw_rvalid;
    logic         rec_req;
    logic         rec_we;
    logic [5:0]   rec_addr;
    logic [63:0]  rec_wdata;
    logic [63:0]  rec_wmask;
    logic         rec_lock;
    logic         rec_gnt;
    logic         rec_rvalid;
    logic [63:0]  tbl_rdata;
    logic         walk_start;
    logic         walk_enable;
    logic [6:0]   walk_nrep;
    logic [13:0]  walk_seq;
    logic [1:0]   int_clip = '0;
    logic         cut_request;
    logic         cut_done;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    logic [31:0]  m_axis_tdata;
    logic         m_axis_tlast;
    logic         overrun_clear = 1'b0;
    logic [15:0]  overrun;
    logic         busy = 1'b0;

    always #5 clk = !clk;

    for (genvar p = 0; p < 4; p++) begin : g_part
        peak_search #(.PART(p), .LAGS(LAGS)) u_peak (
            .clk, .rst_n, .test_en,
            .res_valid(res_valid[p]), .res_data(res_data[p]), .res_last(res_last[p]),
            .pk_valid(pk_valid[p]), .pk_ready(pk_ready[p]), .pk_rep(pk_rep[6 * p +: 6]),
            .pk_i(pk_i[26 * p +: 26]), .pk_q(pk_q[26 * p +: 26])
        );
    end

    cordic u_cordic (.*);
    unwrap u_unwrap (.*);
    record_out u_record (.*);
    table_model #(.LATENCY(2)) memory (.*);

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        busy <= ($urandom % 4 == 0);
    end

    // Integrations
    bit               int_enable [INTEGRATIONS];
    int               int_nrep [INTEGRATIONS];
    int               int_blocks [INTEGRATIONS];
    bit               int_mark [INTEGRATIONS][64];
    logic signed [25:0] lag_i [INTEGRATIONS][64][LAGS];
    logic signed [25:0] lag_q [INTEGRATIONS][64][LAGS];
    logic [24:0]      expected_table [INTEGRATIONS][64];
    int               int_end [INTEGRATIONS];

    // Host: ready except during stalls the schedule asks for
    int stall_from [INTEGRATIONS];
    int stall_until [INTEGRATIONS];

    always @(posedge clk) begin
        automatic bit stalled = 1'b0;
        for (int k = 0; k < INTEGRATIONS; k++) begin
            if (cycle >= stall_from[k] && cycle < stall_until[k]) begin
                stalled = 1'b1;
            end
        end
        m_axis_tready <= !stalled && ($urandom % 8 != 0);
    end

    // Partition streams: slot s of a last block leaves in slot s + 1, slot 15 in slot 0 of the next block
    int start_cycle [INTEGRATIONS];

    function automatic int leave_cycle(int k, int s);
        return (s < 15) ? start_cycle[k] + 4 + 288 * (s + 1) : start_cycle[k] + 5120 + 4;
    endfunction

    always @(posedge clk) begin
        res_valid <= '0;
        res_last <= '0;
        ctx_valid <= 1'b0;
        if (rst_n) begin
            for (int k = 0; k < INTEGRATIONS; k++) begin
                if (cycle == start_cycle[k]) begin
                    ctx_valid <= 1'b1;
                    ctx_enable <= int_enable[k];
                    ctx_nrep <= 7'(int_nrep[k]);
                    ctx_seq <= 14'(k);
                end
                for (int s = 0; s < 16; s++) begin
                    automatic int lag = cycle - leave_cycle(k, s);
                    if (lag >= 0 && lag < LAGS) begin
                        for (int p = 0; p < 4; p++) begin
                            res_valid[p] <= 1'b1;
                            res_data[p] <= {lag_i[k][4 * s + p][lag], lag_q[k][4 * s + p][lag]};
                            res_last[p] <= (lag == LAGS - 1);
                        end
                    end
                end
                // Marks move to the next integration at its first block's fetches
                for (int s = 0; s < 16; s++) begin
                    automatic int fetch = (s == 0) ? start_cycle[k] - 5120 * (int_blocks[k] - 1) - 5120 + 4328 + 100
                                                   : start_cycle[k] - 5120 * (int_blocks[k] - 1) + 8 + 288 * (s - 1) + 100;
                    if (cycle == fetch) begin
                        for (int p = 0; p < 4; p++) begin
                            inv_mark[4 * s + p] <= int_mark[k][4 * s + p];
                        end
                    end
                end
            end
        end
    end

    // Packets
    bit     in_packet = 1'b0;
    int     packet_int;
    int     next_rep;
    int     complete = 0;
    int     aborted = 0;
    int     seen [INTEGRATIONS];
    logic   held = 1'b0;

    always @(posedge clk) begin
        if (rst_n && m_axis_tvalid && !held) begin
            automatic logic [31:0] beat = m_axis_tdata;
            if (!in_packet) begin
                packet_int = int'(beat[29:16]);
                if (beat[31:30] != 2'b10 || packet_int >= INTEGRATIONS || !int_enable[packet_int]
                    || int'(beat[6:0]) != int_nrep[packet_int] || beat[15:8] != overrun[7:0]) begin
                    $display("ERROR: header %h", beat);
                    errors++;
                end else begin
                    seen[packet_int] = m_axis_tlast ? 1 : 3;
                end
                in_packet = !m_axis_tlast;
                next_rep = 1;
                if (m_axis_tlast) begin
                    complete++;
                end
            end else if (beat[31:30] == 2'b11) begin
                if (beat != {2'b11, 14'(packet_int), 16'd0} || !m_axis_tlast) begin
                    $display("ERROR: abort %h", beat);
                    errors++;
                end
                seen[packet_int] = 2;
                in_packet = 1'b0;
                aborted++;
            end else begin
                automatic logic [24:0] far = expected_table[packet_int][next_rep];
                automatic logic [24:0] near = expected_table[packet_int][next_rep - 1];
                automatic bit flag = !(far[24] && near[24]);
                automatic logic [31:0] expected = {1'b0, flag, 6'(next_rep), flag ? 24'd0 : far[23:0] - near[23:0]};
                if (beat != expected || m_axis_tlast != (next_rep == int_nrep[packet_int] - 1)) begin
                    $display("ERROR: integration %0d span %0d beat %h, expected %h", packet_int, next_rep, beat, expected);
                    errors++;
                end
                if (m_axis_tlast) begin
                    in_packet = 1'b0;
                    seen[packet_int] = 1;
                    complete++;
                end
                next_rep++;
            end
        end
        held <= m_axis_tvalid && !m_axis_tready;
    end

    initial begin
        automatic logic [24:0] table_now [64];
        automatic int start = 400;

        for (int r = 0; r < 64; r++) begin
            table_now[r] = '0;
        end
        for (int k = 0; k < INTEGRATIONS; k++) begin
            int_enable[k] = (k != 4);
            int_nrep[k] = (k == 6) ? 23 : (k == 7) ? 1 : 64;
            int_blocks[k] = (k % 3 == 2) ? 2 : 1;
            start += 5120 * int_blocks[k];
            start_cycle[k] = start;
            stall_from[k] = 0;
            stall_until[k] = 0;
            seen[k] = 0;
            for (int r = 0; r < 64; r++) begin
                automatic longint best = -1;
                automatic int best_lag = 0;
                int_mark[k][r] = (k < 2) ? (r >= 60) : ($urandom % 16 == 0);
                for (int l = 0; l < LAGS; l++) begin
                    lag_i[k][r][l] = 26'($signed(26'($urandom)) >>> (6 + $urandom % 18));
                    lag_q[k][r][l] = 26'($signed(26'($urandom)) >>> (6 + $urandom % 18));
                    if (magnitude(lag_i[k][r][l], lag_q[k][r][l]) > best) begin
                        best = magnitude(lag_i[k][r][l], lag_q[k][r][l]);
                        best_lag = l;
                    end
                end
                table_now[r] = unwrapped(int_enable[k] && r < int_nrep[k], int_mark[k][r], table_now[r],
                                         phase_of(lag_i[k][r][best_lag], lag_q[k][r][best_lag]));
                expected_table[k][r] = table_now[r];
            end
        end

        // A host stall cuts the walk of integration 3, and a longer one cuts 8 and skips 9
        stall_from[3] = start_cycle[3] + 5120 + 100;
        stall_until[3] = start_cycle[3] + 5120 + 1200;
        stall_from[8] = start_cycle[8] + 5120 + 140;
        stall_until[8] = start_cycle[10] + 1000;

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        wait (cycle > start_cycle[INTEGRATIONS - 1] + 5120 + 2000);

        for (int k = 0; k < INTEGRATIONS; k++) begin
            $display("integration %0d: %s", k, seen[k] == 1 ? "complete" : seen[k] == 2 ? "aborted" : seen[k] == 3 ? "unfinished" : "no packet");
        end
        for (int k = 0; k < INTEGRATIONS; k++) begin
            automatic bit host_free = (k != 3) && (k != 8) && (k != 9);
            if (int_enable[k] && host_free && seen[k] != 1) begin
                $display("ERROR: integration %0d gave no complete packet with the host ready", k);
                errors++;
            end
        end
        if (overrun != 16'd3) begin
            $display("ERROR: overrun %0d", overrun);
            errors++;
        end
        if (seen[3] != 2 || seen[8] != 2 || seen[9] != 0) begin
            $display("ERROR: stalls did not cut the walks they should");
            errors++;
        end
        for (int r = 0; r < 64; r++) begin
            if (memory.memory[r][61:37] != {expected_table[INTEGRATIONS - 1][r][23:0], expected_table[INTEGRATIONS - 1][r][24]}) begin
                $display("ERROR: final table word %0d", r);
                errors++;
            end
        end
        $display("result_path: %0d complete, %0d aborted, overrun %0d", complete, aborted, overrun);
        if (errors != 0) begin
            $display("FAIL result_path: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS result_path");
        $finish;
    end

endmodule
