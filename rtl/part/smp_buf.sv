// Sample buffer: two 256-sample halves in one two-port SRAM, plus the
// registered read and its four operand copies for the lag bank.

module smp_buf (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    input  logic             scan_en,
    input  logic             smp_valid,
    input  logic             smp_first,
    input  logic [23:0]      smp_data,
    input  logic             block_start,
    input  logic             sample_read,
    output logic [3:0][23:0] sample_pos,
    output logic [3:0][23:0] sample_neg
);

    // Write side
    // The half flips with the first sample of every block.
    logic       write_half;
    logic [7:0] write_count;
    logic       next_half;
    logic [7:0] next_count;

    assign next_half = smp_first ? ~write_half : write_half;
    assign next_count = smp_first ? 8'd0 : write_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_half <= 1'b0;
            write_count <= '0;
        end else if (smp_valid) begin
            write_half <= next_half;
            write_count <= next_count + 8'd1;
        end
    end

    // Read side
    logic       read_half;
    logic [7:0] read_count;
    logic       read_en;
    logic [8:0] read_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_half <= 1'b0;
            read_count <= '0;
            read_en <= 1'b0;
            read_addr <= '0;
        end else begin
            if (block_start) begin
                read_half <= write_half;
            end
            if (sample_read) begin
                read_count <= read_count + 8'd1;
            end
            read_en <= sample_read;
            read_addr <= {read_half, read_count};
        end
    end

    logic [31:0] read_data;

    lpc_sram_smp u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .wr_en     (smp_valid),
        .wr_addr   ({next_half, next_count}),
        .wr_data   ({8'd0, smp_data}),
        .rd_en     (read_en),
        .rd_addr   (read_addr),
        .rd_data   (read_data)
    );

    // Read register and operand copies
    // They are clocked in the two cycles after each read and hold between
    // slots and between blocks.
    logic [1:0]  read_done;
    logic        operand_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= '0;
        end else begin
            read_done <= {read_done[0], read_en};
        end
    end

    lpc_clk_gate u_operand_gate (
        .clk     (clk),
        .en      (|read_done),
        .test_en (scan_en),
        .gclk    (operand_clk)
    );

    logic [11:0] sample_i;
    logic [11:0] sample_q;

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= '0;
            sample_q <= '0;
        end else begin
            sample_i <= read_data[23:12];
            sample_q <= read_data[11:0];
        end
    end

    // Each copy feeds one quarter of the bank, which keeps every sample net
    // near 16 loads. Samples are clipped to -2047, so the negation fits.
    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_pos <= '0;
            sample_neg <= '0;
        end else begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                sample_pos[quarter] <= {sample_i, sample_q};
                sample_neg[quarter] <= {-sample_i, -sample_q};
            end
        end
    end

endmodule
