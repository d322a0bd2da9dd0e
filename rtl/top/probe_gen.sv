// PRBS-31 probe, one chip for every even sample, registered at the pins

module probe_gen (
    input  logic clk,
    input  logic rst_n,
    input  logic test_en,

    input  logic smp_strobe,
    input  logic sample_even,

    output logic probe_valid,
    output logic probe_chip
);

    // XNOR feedback keeps the all-zero reset state a running state
    logic [30:0] state;
    logic        next_chip;
    logic        chip_due;
    logic        chip_clk;

    assign next_chip = ~(state[30] ^ state[27]);
    assign chip_due = smp_strobe && sample_even;

    lpc_clk_gate u_chip_gate (
        .clk     (clk),
        .en      (chip_due),
        .test_en (test_en),
        .gclk    (chip_clk)
    );

    always_ff @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
        end else if (chip_due) begin
            state <= {state[29:0], next_chip};
        end
    end

    // Pin register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_valid <= 1'b0;
            probe_chip <= 1'b0;
        end else begin
            probe_valid <= chip_due;
            probe_chip <= chip_due && next_chip;
        end
    end

endmodule
