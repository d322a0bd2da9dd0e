// Scan shift of a top through all its chains, from the routed netlists of the top and its partitions
`timescale 1ns/1ps

module scan_top_tb;

    `include "chains.svh"

    localparam real SHIFT_NS = 40.0;
    localparam real SETTLE_NS = 5.0;
    localparam real PCLK_OFFSET_NS = 7.0;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;
    logic scan_mode = 1'b1;
    logic scan_en = 1'b1;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire probe_valid;
    wire probe_chip;
    wire m_axis_tvalid;
    wire [31:0] m_axis_tdata;
    wire m_axis_tlast;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    // The derivative is chosen at compile time with +define+LPC_R32
`ifdef LPC_R32
    lpc_top_r32 dut (
`else
    lpc_top dut (
`endif
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .rx_valid      (1'b0),
        .rx_i          (12'd0),
        .rx_q          (12'd0),
        .probe_valid   (probe_valid),
        .probe_chip    (probe_chip),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at the shift period, pclk offset because the domains are asynchronous
    initial begin
        #(SETTLE_NS);
        forever #(SHIFT_NS / 2.0) clk = ~clk;
    end

    initial begin
        #(SETTLE_NS + PCLK_OFFSET_NS);
        forever #(SHIFT_NS / 2.0) pclk = ~pclk;
    end

    for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
        scan_chain_driver #(
            .CHAIN    (chain),
            .LENGTH   (CHAIN_LENGTH[chain]),
            .INVERTED (CHAIN_INVERTED[chain])
        ) u_driver (
            .clock    (CHAIN_ON_PCLK[chain] ? pclk : clk),
            .scan_in  (scan_in[chain]),
            .scan_out (scan_out[chain])
        );
    end

    `include "scan_sequence.svh"

endmodule
