// Scan shift checks of both levels: chain drivers, and watchers bound into every flop and SRAM
`timescale 1ns/1ps

package scan_watch_pkg;

    localparam int REPORT_LIMIT = 20;

    // Set by the testbench while scan_mode is 1 and every pin has settled
    bit watching = 1'b0;
    bit shifting = 1'b0;

    int flops = 0;
    int macros = 0;
    int reset_faults = 0;
    int enable_faults = 0;
    int chains_done = 0;
    int chain_faults = 0;

endpackage

// Every flop's reset pin must stay high while scan_mode is 1
module scan_flop_watch (
    input logic reset_b
);

    initial scan_watch_pkg::flops++;

    always @(reset_b or scan_watch_pkg::watching) begin
        if (scan_watch_pkg::watching && reset_b !== 1'b1) begin
            scan_watch_pkg::reset_faults++;
            if (scan_watch_pkg::reset_faults <= scan_watch_pkg::REPORT_LIMIT) begin
                $error("RESET %m sees RESET_B = %b at %0t", reset_b, $time);
            end
        end
    end

endmodule

// Every SRAM enable must stay low while scan_mode is 1
module scan_sram_watch (
    input logic a_men,
    input logic a_wen,
    input logic a_ren,
    input logic b_men,
    input logic b_wen,
    input logic b_ren
);

    initial scan_watch_pkg::macros++;

    always @(a_men or a_wen or a_ren or b_men or b_wen or b_ren or scan_watch_pkg::watching) begin
        if (scan_watch_pkg::watching && {a_men, a_wen, a_ren, b_men, b_wen, b_ren} !== 6'b0) begin
            scan_watch_pkg::enable_faults++;
            if (scan_watch_pkg::enable_faults <= scan_watch_pkg::REPORT_LIMIT) begin
                $error("ENABLE %m sees MEN/WEN/REN A %b%b%b B %b%b%b at %0t",
                       a_men, a_wen, a_ren, b_men, b_wen, b_ren, $time);
            end
        end
    end

endmodule

// One chain: a walking one and random bits in at scan_in, the same bits out at
// scan_out exactly LENGTH rising edges later. The chain starts unknown, so the
// first known bit must also arrive after exactly LENGTH edges.
module scan_chain_driver #(
    parameter int CHAIN = 0,
    parameter int LENGTH = 1,
    parameter bit INVERTED = 1'b0,
    parameter int PATTERN = 128
) (
    input  logic clock,
    output logic scan_in,
    input  logic scan_out
);

    bit pattern [PATTERN];
    int first_known = 0;
    int mismatches = 0;
    logic expected;

    initial begin
        scan_in = 1'b0;
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
            pattern[bit_index] = (bit_index < 32) ? (bit_index == 16) : 1'($urandom);
        end

        // The clocks start low after shifting is set, so no edge comes before the first bit
        wait (scan_watch_pkg::shifting);

        // Bit e - 1 goes in before rising edge e and leaves the last flop after edge e + LENGTH - 1
        for (int edge_count = 1; edge_count < LENGTH + PATTERN; edge_count++) begin
            scan_in = (edge_count <= PATTERN) ? pattern[edge_count - 1] : 1'b0;
            @(posedge clock);
            @(negedge clock);
            if (first_known == 0 && !$isunknown(scan_out)) begin
                first_known = edge_count;
            end
            if (edge_count >= LENGTH) begin
                expected = pattern[edge_count - LENGTH] ^ INVERTED;
                if (scan_out !== expected) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $error("CHAIN %0d edge %0d: scan_out %b, expected %b", CHAIN, edge_count, scan_out, expected);
                    end
                end
            end
        end

        if (first_known != LENGTH) begin
            $error("CHAIN %0d: first known bit after %0d edges, length %0d", CHAIN, first_known, LENGTH);
        end
        if (mismatches != 0 || first_known != LENGTH) begin
            scan_watch_pkg::chain_faults++;
        end
        $display("CHAIN %0d length %0d first known after %0d edges, %0d of %0d bits wrong",
                 CHAIN, LENGTH, first_known, mismatches, PATTERN);
        scan_watch_pkg::chains_done++;
    end

endmodule

// Watchers in every approved flop and the partition's SRAMs
bind sg13g2_sdfrbpq_1 scan_flop_watch u_scan_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbpq_2 scan_flop_watch u_scan_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbp_1 scan_flop_watch u_scan_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbp_2 scan_flop_watch u_scan_watch (.reset_b(RESET_B));

bind RM_IHPSG13_1P_256x64_c2_bm_bist scan_sram_watch u_scan_watch (
    .a_men (A_MEN),
    .a_wen (A_WEN),
    .a_ren (A_REN),
    .b_men (1'b0),
    .b_wen (1'b0),
    .b_ren (1'b0)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist scan_sram_watch u_scan_watch (
    .a_men (A_MEN),
    .a_wen (A_WEN),
    .a_ren (A_REN),
    .b_men (B_MEN),
    .b_wen (B_WEN),
    .b_ren (B_REN)
);
