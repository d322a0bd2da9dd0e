// Segment deserializer and chip-sign window.
// Beats of the next slot's segment shift into a shadow register. At the slot
// start the shadow is unpacked into a window of one sign per lag, already
// aligned by the start parity, and a queue of the chips still to come. Every
// accumulate cycle the window moves by one sample position and takes its new
// sign from the queue, which advances one chip every second position.

module seg_shift #(
    parameter int LAGS = 32
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            seg_valid,
    input  logic [15:0]     seg_data,
    input  logic            copy_en,
    input  logic            shift_en,
    output logic [LAGS-1:0] chip_sign
);

    localparam int CHIPS = 144;
    localparam int AHEAD = CHIPS - LAGS / 2;

    // Shadow register
    // After a whole segment, beat 0 has dropped out at the bottom into the
    // parity bit and chip c sits in bit c.
    logic             shadow_clk;
    logic [CHIPS-1:0] shadow_chips;
    logic             shadow_parity;

    lpc_clk_gate u_shadow_gate (
        .clk     (clk),
        .en      (seg_valid),
        .test_en (scan_en),
        .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_chips <= '0;
            shadow_parity <= 1'b0;
        end else if (seg_valid) begin
            shadow_chips <= {seg_data, shadow_chips[CHIPS-1:16]};
            shadow_parity <= shadow_chips[0];
        end
    end

    // Window and queue at the slot start
    // Lag l of sample n uses sample position p + LAGS - 1 + n - l, and
    // position k carries chip k / 2.
    logic [LAGS-1:0]  start_window;
    logic [AHEAD-1:0] start_queue;
    logic             start_odd;

    for (genvar lag = 0; lag < LAGS; lag++) begin : g_window
        assign start_window[lag] = shadow_parity ? shadow_chips[(LAGS - lag) / 2] : shadow_chips[(LAGS - 1 - lag) / 2];
    end

    for (genvar index = 0; index < AHEAD; index++) begin : g_queue
        localparam int EVEN_CHIP = index + LAGS / 2;
        localparam int ODD_CHIP = index + (LAGS + 1) / 2;
        logic even_value;
        logic odd_value;
        if (EVEN_CHIP < CHIPS) begin : g_even
            assign even_value = shadow_chips[EVEN_CHIP];
        end else begin : g_even_pad
            assign even_value = 1'b0;
        end
        if (ODD_CHIP < CHIPS) begin : g_odd
            assign odd_value = shadow_chips[ODD_CHIP];
        end else begin : g_odd_pad
            assign odd_value = 1'b0;
        end
        assign start_queue[index] = shadow_parity ? odd_value : even_value;
    end

    assign start_odd = shadow_parity ^ LAGS[0];

    // Working registers
    logic [AHEAD-1:0] chip_queue;
    logic             position_odd;
    logic             window_clk;

    lpc_clk_gate u_window_gate (
        .clk     (clk),
        .en      (copy_en | shift_en),
        .test_en (scan_en),
        .gclk    (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_sign <= '0;
            chip_queue <= '0;
            position_odd <= 1'b0;
        end else if (copy_en) begin
            chip_sign <= start_window;
            chip_queue <= start_queue;
            position_odd <= start_odd;
        end else if (shift_en) begin
            chip_sign <= {chip_sign[LAGS-2:0], chip_queue[0]};
            position_odd <= ~position_odd;
            if (position_odd) begin
                chip_queue <= {1'b0, chip_queue[AHEAD-1:1]};
            end
        end
    end

endmodule
