// Probe history of the 32-repeater top, 65,536 chips in four 256 x 64 SRAMs.
// Chips are packed 64 to a word and word w goes to SRAM w mod 4 at address
// w / 4, as in probe_hist, so the address wraps after 1,024 words. A write
// that meets a segment read waits one cycle. This is a copy of probe_hist
// rather than a parameter of it, because choosing the SRAM in a generate
// block would rename the 64-repeater top's SRAM instances.

module probe_hist_r32 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         scan_en,

    input  logic         chip_valid,
    input  logic         chip,

    input  logic         rd_en,
    input  logic [31:0]  rd_addr,
    output logic [255:0] rd_data
);

    // Word packing
    logic [63:0] word;
    logic [5:0]  chip_count;
    logic        write_due;
    logic        write_go;
    logic [9:0]  word_num;

    logic        chip_clk;

    assign write_go = write_due && !rd_en;

    lpc_clk_gate u_chip_gate (
        .clk     (clk),
        .en      (chip_valid),
        .test_en (scan_en),
        .gclk    (chip_clk)
    );

    always_ff @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
            chip_count <= '0;
        end else if (chip_valid) begin
            word <= {chip, word[63:1]};
            chip_count <= chip_count + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_due <= 1'b0;
            word_num <= '0;
        end else begin
            if (chip_valid && (chip_count == 6'd63)) begin
                write_due <= 1'b1;
            end else if (write_go) begin
                write_due <= 1'b0;
            end

            if (write_go) begin
                word_num <= word_num + 10'd1;
            end
        end
    end

    // History SRAMs
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        logic       selected;
        logic       mem_en;
        logic       mem_we;
        logic [7:0] mem_addr;

        assign selected = write_go && (word_num[1:0] == 2'(bank));
        assign mem_en = rd_en || selected;
        assign mem_we = selected;
        assign mem_addr = rd_en ? rd_addr[8 * bank +: 8] : word_num[9:2];

        lpc_sram_hist_r32 u_hist (
            .clk       (clk),
            .scan_mode (scan_mode),
            .en        (mem_en),
            .we        (mem_we),
            .addr      (mem_addr),
            .wdata     (word),
            .wmask     ({64{1'b1}}),
            .rdata     (rd_data[64 * bank +: 64])
        );
    end

    // The word must not move before it is written
    word_written_before_next_chip: assert property (@(posedge clk) disable iff (!rst_n)
        !(chip_valid && write_due));

endmodule
