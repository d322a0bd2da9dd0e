// Scan shift of lpc_part through its four chains, from its routed netlist
`timescale 1ns/1ps

module scan_part_tb;

    `include "chains.svh"

    localparam real SHIFT_NS = 40.0;
    localparam real SETTLE_NS = 5.0;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_mode = 1'b1;
    logic scan_en = 1'b1;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire res_valid;
    wire [51:0] res_data;
    wire res_last;

    lpc_part dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (1'b0),
        .smp_data  (24'd0),
        .smp_first (1'b0),
        .seg_valid (1'b0),
        .seg_data  (16'd0),
        .ctl_start (1'b0),
        .ctl_first (1'b0),
        .ctl_last  (1'b0),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_last  (res_last),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    initial begin
        #(SETTLE_NS);
        forever #(SHIFT_NS / 2.0) clk = ~clk;
    end

    for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
        scan_chain_driver #(
            .CHAIN    (chain),
            .LENGTH   (CHAIN_LENGTH[chain]),
            .INVERTED (CHAIN_INVERTED[chain])
        ) u_driver (
            .clock    (clk),
            .scan_in  (scan_in[chain]),
            .scan_out (scan_out[chain])
        );
    end

    `include "scan_sequence.svh"

endmodule
