// Lag accumulators, 26-bit I and Q for each of LAGS lags.
// While accumulating, every lag adds the current sample, negated where its
// chip is 1. During the swap the bank is one shift chain: lag 0 leaves at the
// bottom and the incoming repeater enters at lag LAGS - 1. The bank's clock is
// gated off between slots and between blocks.

module lag_bank #(
    parameter int LAGS = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             swap_en,
    input  logic             accumulate_en,
    input  logic [51:0]      fill_data,
    input  logic [LAGS-1:0]  chip_sign,
    input  logic [3:0][23:0] sample_pos,
    input  logic [3:0][23:0] sample_neg,
    output logic [51:0]      bank_out
);

    // Clock gates, one per quarter
    logic       bank_en;
    logic [3:0] bank_clk;

    assign bank_en = swap_en | accumulate_en;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_gate
        lpc_clk_gate u_gate (
            .clk     (clk),
            .en      (bank_en),
            .test_en (scan_en),
            .gclk    (bank_clk[quarter])
        );
    end

    // Accumulators
    logic [25:0] acc_i [LAGS];
    logic [25:0] acc_q [LAGS];

    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
        localparam int QUARTER = lag * 4 / LAGS;

        // The sign only selects between two registered operands, so the
        // adder starts one mux after the flops.
        logic [25:0] value_i;
        logic [25:0] value_q;
        logic [23:0] operand;
        logic [25:0] sum_i;
        logic [25:0] sum_q;
        logic [25:0] chain_i;
        logic [25:0] chain_q;

        assign operand = chip_sign[lag] ? sample_neg[QUARTER] : sample_pos[QUARTER];
        assign sum_i = value_i + {{14{operand[23]}}, operand[23:12]};
        assign sum_q = value_q + {{14{operand[11]}}, operand[11:0]};

        if (lag == LAGS - 1) begin : g_top
            assign chain_i = fill_data[51:26];
            assign chain_q = fill_data[25:0];
        end else begin : g_link
            assign chain_i = acc_i[lag + 1];
            assign chain_q = acc_q[lag + 1];
        end

        always_ff @(posedge bank_clk[QUARTER] or negedge rst_n) begin
            if (!rst_n) begin
                value_i <= '0;
                value_q <= '0;
            end else if (swap_en) begin
                value_i <= chain_i;
                value_q <= chain_q;
            end else begin
                value_i <= sum_i;
                value_q <= sum_q;
            end
        end

        assign acc_i[lag] = value_i;
        assign acc_q[lag] = value_q;
    end

    assign bank_out = {acc_i[0], acc_q[0]};

endmodule
