// Correlator partition for 16 repeaters, one slot of LAGS + 256 cycles each.
// While one block is written into half of the sample buffer, the other half is
// replayed once per slot and every sample is added, with its chip's sign, into
// LAGS accumulators. Between slots the lag bank swaps the finished repeater out
// to the lag store and loads the next, and a repeater at the end of its
// integration also leaves on the result port.

module lpc_part #(
    parameter int LAGS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [23:0] smp_data,
    input  logic        smp_first,
    input  logic        seg_valid,
    input  logic [15:0] seg_data,
    input  logic        ctl_start,
    input  logic        ctl_first,
    input  logic        ctl_last,
    output logic        res_valid,
    output logic [51:0] res_data,
    output logic        res_last,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // Clock gates stay open while the partition is in reset, so that every
    // gated register sees clock edges with its reset asserted, in simulation
    // from any start state as in silicon. The flag is a register, so the reset
    // port reaches only reset pins.
    logic reset_done;
    logic gate_force;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    assign gate_force = scan_en | ~reset_done;

    // Input registers
    // Sample and segment words are clocked only with their strobes.
    logic        smp_valid_q;
    logic [23:0] smp_data_q;
    logic        smp_first_q;
    logic        seg_valid_q;
    logic [15:0] seg_data_q;
    logic        ctl_start_q;
    logic        ctl_first_q;
    logic        ctl_last_q;
    logic        smp_clk;
    logic        seg_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid_q <= 1'b0;
            smp_first_q <= 1'b0;
            seg_valid_q <= 1'b0;
            ctl_start_q <= 1'b0;
            ctl_first_q <= 1'b0;
            ctl_last_q <= 1'b0;
        end else begin
            smp_valid_q <= smp_valid;
            smp_first_q <= smp_first;
            seg_valid_q <= seg_valid;
            ctl_start_q <= ctl_start;
            ctl_first_q <= ctl_first;
            ctl_last_q <= ctl_last;
        end
    end

    lpc_clk_gate u_smp_gate (
        .clk     (clk),
        .en      (smp_valid),
        .test_en (gate_force),
        .gclk    (smp_clk)
    );

    always_ff @(posedge smp_clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_data_q <= '0;
        end else begin
            smp_data_q <= smp_data;
        end
    end

    lpc_clk_gate u_seg_gate (
        .clk     (clk),
        .en      (seg_valid),
        .test_en (gate_force),
        .gclk    (seg_clk)
    );

    always_ff @(posedge seg_clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_data_q <= '0;
        end else begin
            seg_data_q <= seg_data;
        end
    end

    // Slot sequencer
    logic       block_start;
    logic       copy_en;
    logic       sample_read;
    logic       accumulate_en;
    logic       load_en;
    logic       load_bank;
    logic [7:0] load_addr;
    logic       swap_en;
    logic       fill_bank;
    logic       fill_zero;
    logic       store_en;
    logic       store_bank;
    logic [7:0] store_addr;
    logic       result_en;
    logic       result_last;

    part_ctl #(
        .LAGS (LAGS)
    ) u_ctl (
        .clk           (clk),
        .rst_n         (rst_n),
        .ctl_start     (ctl_start_q),
        .ctl_first     (ctl_first_q),
        .ctl_last      (ctl_last_q),
        .block_start   (block_start),
        .copy_en       (copy_en),
        .sample_read   (sample_read),
        .accumulate_en (accumulate_en),
        .load_en       (load_en),
        .load_bank     (load_bank),
        .load_addr     (load_addr),
        .swap_en       (swap_en),
        .fill_bank     (fill_bank),
        .fill_zero     (fill_zero),
        .store_en      (store_en),
        .store_bank    (store_bank),
        .store_addr    (store_addr),
        .result_en     (result_en),
        .result_last   (result_last)
    );

    // Sample buffer
    logic [3:0][23:0] sample_pos;
    logic [3:0][23:0] sample_neg;

    smp_buf u_smp (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .scan_en     (gate_force),
        .smp_valid   (smp_valid_q),
        .smp_first   (smp_first_q),
        .smp_data    (smp_data_q),
        .block_start (block_start),
        .sample_read (sample_read),
        .sample_pos  (sample_pos),
        .sample_neg  (sample_neg)
    );

    // Segment and chip signs
    logic [LAGS-1:0] chip_sign;

    seg_shift #(
        .LAGS (LAGS)
    ) u_seg (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (gate_force),
        .seg_valid (seg_valid_q),
        .seg_data  (seg_data_q),
        .copy_en   (copy_en),
        .shift_en  (accumulate_en),
        .chip_sign (chip_sign)
    );

    // Lag bank and lag store
    logic [51:0] fill_data;
    logic [51:0] bank_out;

    lag_bank #(
        .LAGS (LAGS)
    ) u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (gate_force),
        .swap_en       (swap_en),
        .accumulate_en (accumulate_en),
        .fill_data     (fill_data),
        .chip_sign     (chip_sign),
        .sample_pos    (sample_pos),
        .sample_neg    (sample_neg),
        .bank_out      (bank_out)
    );

    lag_store u_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .scan_en    (gate_force),
        .load_en    (load_en),
        .load_bank  (load_bank),
        .load_addr  (load_addr),
        .store_en   (store_en),
        .store_bank (store_bank),
        .store_addr (store_addr),
        .store_data (bank_out),
        .fill_bank  (fill_bank),
        .fill_zero  (fill_zero),
        .fill_data  (fill_data)
    );

    // Output registers
    // The result word is clocked only when a lag leaves on the result port.
    logic res_clk;

    lpc_clk_gate u_res_gate (
        .clk     (clk),
        .en      (result_en),
        .test_en (gate_force),
        .gclk    (res_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_last <= 1'b0;
        end else begin
            res_valid <= result_en;
            res_last <= result_en & result_last;
        end
    end

    always_ff @(posedge res_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= '0;
        end else if (result_en) begin
            res_data <= bank_out;
        end
    end

    // Chains are stitched after placement
    assign scan_out = 4'b0000;

endmodule
