// Scan-enabled clock gate cell for the proofs: a latch open while CLK is low,
// then an AND with CLK. The kit's own model is built on a UDP, which the
// proof's reader does not take.

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable = 1'b0;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
