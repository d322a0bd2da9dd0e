// Unit testbench of lpc_part: blocks and segments on the pins, with a
// reference correlation that every res_ beat is checked against.

`timescale 1ns/1ps

module tb_part;

    localparam int LAGS = 32;
    localparam int SLOT_CYCLES = LAGS + 256;
    localparam int CHIPS = 144;

    // Blocks of the run
    // Two integrations of three and one block, then a block with a slower
    // sample stride, then a flush block that carries out the last slot 15.
    localparam int BLOCKS = 6;
    localparam bit BLOCK_FIRST [BLOCKS] = '{1, 0, 0, 1, 1, 1};
    localparam bit BLOCK_LAST [BLOCKS] = '{0, 0, 1, 1, 1, 0};
    localparam int BLOCK_STRIDE [BLOCKS] = '{20, 20, 20, 20, 23, 20};

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [23:0] smp_data = '0;
    logic        smp_first = 1'b0;
    logic        seg_valid = 1'b0;
    logic [15:0] seg_data = '0;
    logic        ctl_start = 1'b0;
    logic        ctl_first = 1'b0;
    logic        ctl_last = 1'b0;
    logic        res_valid;
    logic [51:0] res_data;
    logic        res_last;
    logic [3:0]  scan_out;

    always #4.34 clk = ~clk;

    // The partition sees its inputs 1 ns after the testbench sets them,
    // because Verilator lets a register on a gated clock take a value that
    // is set at its edge
    logic        pin_smp_valid;
    logic [23:0] pin_smp_data;
    logic        pin_smp_first;
    logic        pin_seg_valid;
    logic [15:0] pin_seg_data;
    logic        pin_ctl_start;
    logic        pin_ctl_first;
    logic        pin_ctl_last;

    assign #1 pin_smp_valid = smp_valid;
    assign #1 pin_smp_data = smp_data;
    assign #1 pin_smp_first = smp_first;
    assign #1 pin_seg_valid = seg_valid;
    assign #1 pin_seg_data = seg_data;
    assign #1 pin_ctl_start = ctl_start;
    assign #1 pin_ctl_first = ctl_first;
    assign #1 pin_ctl_last = ctl_last;

    lpc_part dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (pin_smp_valid),
        .smp_data  (pin_smp_data),
        .smp_first (pin_smp_first),
        .seg_valid (pin_seg_valid),
        .seg_data  (pin_seg_data),
        .ctl_start (pin_ctl_start),
        .ctl_first (pin_ctl_first),
        .ctl_last  (pin_ctl_last),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_last  (res_last),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    // Stimulus tables
    int sample_i [BLOCKS][256];
    int sample_q [BLOCKS][256];
    bit chip [BLOCKS][16][CHIPS];
    bit parity [BLOCKS][16];
    int block_begin [BLOCKS];
    int block_end [BLOCKS];

    function automatic int random_sample();
        int value;
        value = int'($urandom_range(4094)) - 2047;
        if ($urandom_range(15) == 0) begin
            value = ($urandom_range(1) == 1) ? 2047 : -2047;
        end
        return value;
    endfunction

    // Reference correlation, in result order
    longint expected_i [$];
    longint expected_q [$];

    task automatic build_reference();
        longint acc_i [16][LAGS];
        longint acc_q [16][LAGS];
        for (int block = 0; block < BLOCKS; block++) begin
            for (int slot = 0; slot < 16; slot++) begin
                for (int lag = 0; lag < LAGS; lag++) begin
                    if (BLOCK_FIRST[block]) begin
                        acc_i[slot][lag] = 0;
                        acc_q[slot][lag] = 0;
                    end
                    for (int n = 0; n < 256; n++) begin
                        int position;
                        position = int'(parity[block][slot]) + LAGS - 1 + n - lag;
                        if (chip[block][slot][position / 2]) begin
                            acc_i[slot][lag] -= longint'(sample_i[block][n]);
                            acc_q[slot][lag] -= longint'(sample_q[block][n]);
                        end else begin
                            acc_i[slot][lag] += longint'(sample_i[block][n]);
                            acc_q[slot][lag] += longint'(sample_q[block][n]);
                        end
                    end
                    if (BLOCK_LAST[block]) begin
                        expected_i.push_back(acc_i[slot][lag]);
                        expected_q.push_back(acc_q[slot][lag]);
                    end
                end
            end
        end
    endtask

    // Cycle counter
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic wait_until(input int target);
        while (cycle < target) begin
            @(posedge clk);
        end
    endtask

    // Sample and block start driver
    task automatic drive_samples();
        for (int block = 0; block < BLOCKS; block++) begin
            for (int n = 0; n < 256; n++) begin
                wait_until(block_begin[block] + n * BLOCK_STRIDE[block]);
                smp_valid <= 1'b1;
                smp_data <= {12'(sample_i[block][n]), 12'(sample_q[block][n])};
                smp_first <= n == 0;
                ctl_start <= n == 255;
                ctl_first <= n == 255 && BLOCK_FIRST[block];
                ctl_last <= n == 255 && BLOCK_LAST[block];
                @(posedge clk);
                smp_valid <= 1'b0;
                smp_first <= 1'b0;
                ctl_start <= 1'b0;
                ctl_first <= 1'b0;
                ctl_last <= 1'b0;
            end
        end
    endtask

    // Segment driver
    // Even slots get their segment as late as allowed, odd slots as early as
    // allowed, so both edges of the window are used.
    task automatic send_segment(input int block, input int slot, input int first_beat);
        wait_until(first_beat);
        for (int beat = 0; beat < 10; beat++) begin
            seg_valid <= 1'b1;
            if (beat == 0) begin
                seg_data <= {15'd0, parity[block][slot]};
            end else begin
                for (int bit_index = 0; bit_index < 16; bit_index++) begin
                    seg_data[bit_index] <= chip[block][slot][16 * (beat - 1) + bit_index];
                end
            end
            @(posedge clk);
        end
        seg_valid <= 1'b0;
        seg_data <= '0;
    endtask

    task automatic drive_segments();
        for (int block = 0; block < BLOCKS; block++) begin
            for (int slot = 0; slot < 16; slot++) begin
                int slot_start;
                int window_open;
                slot_start = block_end[block] + 4 + SLOT_CYCLES * slot;
                if (slot > 0) begin
                    window_open = slot_start - SLOT_CYCLES;
                end else if (block > 0) begin
                    window_open = block_end[block - 1] + 4 + SLOT_CYCLES * 15;
                end else begin
                    window_open = 4;
                end
                if (slot % 2 == 0) begin
                    send_segment(block, slot, slot_start - 11);
                end else begin
                    send_segment(block, slot, window_open + 1);
                end
            end
        end
    endtask

    // Result monitor
    int results = 0;
    int errors = 0;
    int run_length = 0;

    always @(posedge clk) begin
        if (rst_n && res_valid) begin
            int lag;
            lag = results % LAGS;
            if (expected_i.size() == 0) begin
                $error("result beat %0d was not expected", results);
                errors++;
            end else begin
                longint want_i;
                longint want_q;
                want_i = expected_i.pop_front();
                want_q = expected_q.pop_front();
                if (res_data !== {26'(want_i), 26'(want_q)}) begin
                    $error("repeater %0d lag %0d: got I %0d Q %0d, expected I %0d Q %0d", results / LAGS, lag,
                           $signed(res_data[51:26]), $signed(res_data[25:0]), want_i, want_q);
                    errors++;
                end
            end
            if (res_last !== (lag == LAGS - 1)) begin
                $error("res_last wrong at lag %0d", lag);
                errors++;
            end
            results++;
            run_length++;
        end else begin
            if (run_length != 0 && run_length != LAGS) begin
                $error("result run of %0d beats", run_length);
                errors++;
            end
            run_length = 0;
        end
    end

    // Run
    initial begin
        int begin_cycle;
        begin_cycle = 20;
        for (int block = 0; block < BLOCKS; block++) begin
            block_begin[block] = begin_cycle;
            block_end[block] = begin_cycle + 255 * BLOCK_STRIDE[block];
            begin_cycle = block_end[block] + BLOCK_STRIDE[block];
            for (int n = 0; n < 256; n++) begin
                sample_i[block][n] = random_sample();
                sample_q[block][n] = random_sample();
            end
            for (int slot = 0; slot < 16; slot++) begin
                parity[block][slot] = 1'($urandom_range(1));
                for (int index = 0; index < CHIPS; index++) begin
                    chip[block][slot][index] = 1'($urandom_range(1));
                end
            end
        end
        build_reference();

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        fork
            drive_samples();
            drive_segments();
        join
        wait_until(block_end[BLOCKS - 1] + 4 + SLOT_CYCLES);

        if (results != 3 * 16 * LAGS) begin
            $error("%0d result beats, expected %0d", results, 3 * 16 * LAGS);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS %0d result beats checked", results);
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
