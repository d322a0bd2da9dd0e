// Probe history SRAM of the 32-repeater top, 256 x 64, single port with bit write mask

module lpc_sram_hist_r32 (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    // Enables are held off in scan so that capture cycles never touch the array
    logic mem_en;
    logic write_en;
    logic read_en;

    assign mem_en = en & ~scan_mode;
    assign write_en = mem_en & we;
    assign read_en = mem_en & ~we;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (mem_en),
        .A_WEN       (write_en),
        .A_REN       (read_en),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
