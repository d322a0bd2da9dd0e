// SRAM enable watch, bound into every SRAM macro of the design
//
// While the bench's scan run is on, no macro may be enabled with scan_mode at
// 1. A lag store bank is accessed twice per lag of each slot, 1,024 times per
// 5,120-cycle block over two banks, so its enables are held to a tenth of the
// cycles plus one block's worth.
module sram_watch #(
    parameter bit LAG_BANK = 1'b0
) (
    input logic clk,
    input logic port_a_enable,
    input logic port_b_enable
);

  longint cycles = 0;
  longint enables = 0;
  bit over = 1'b0;

  always @(posedge clk) begin
    if ($root.lpc_tb.sram_watch_on) begin
      cycles++;
      enables += longint'(port_a_enable);
      if ($root.lpc_tb.scan_mode && (port_a_enable || port_b_enable))
        $root.lpc_tb.fail($sformatf("%m: SRAM enabled while scan_mode is 1"));
      if (LAG_BANK && !over && enables > cycles / 10 + 512) begin
        over = 1'b1;
        $root.lpc_tb.fail($sformatf("%m: lag bank enabled in %0d of %0d cycles", enables, cycles));
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_watch #(.LAG_BANK(1'b1)) u_watch (.clk(A_CLK), .port_a_enable(A_MEN),
                                                                          .port_b_enable(1'b0));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_watch u_watch (.clk(A_CLK), .port_a_enable(A_MEN), .port_b_enable(B_MEN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_watch u_watch (.clk(A_CLK), .port_a_enable(A_MEN), .port_b_enable(1'b0));
bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_watch u_watch (.clk(A_CLK), .port_a_enable(A_MEN), .port_b_enable(1'b0));
