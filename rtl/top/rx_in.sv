// Sample pin register and the sample spine toward the partitions

module rx_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        rx_valid,
    input  logic [11:0] rx_i,
    input  logic [11:0] rx_q,

    input  logic        block_begin,
    output logic        smp_strobe,
    output logic        smp_clip,

    output logic        west_valid,
    output logic [23:0] west_data,
    output logic        west_first,
    output logic        east_valid,
    output logic [23:0] east_data,
    output logic        east_first
);

    // Pin register
    logic        in_valid;
    logic [11:0] in_i;
    logic [11:0] in_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_i <= '0;
            in_q <= '0;
        end else begin
            in_valid <= rx_valid;
            in_i <= rx_i;
            in_q <= rx_q;
        end
    end

    assign smp_strobe = in_valid;

    // Full scale on I or Q, before the clip below
    assign smp_clip = in_valid && (in_i == 12'h7FF || in_i == 12'h800 || in_q == 12'h7FF || in_q == 12'h800);

    // Clip -2048 so that every sample can be negated
    logic [11:0] clipped_i;
    logic [11:0] clipped_q;
    logic [23:0] sample;
    logic        first;

    assign clipped_i = (in_i == 12'h800) ? 12'h801 : in_i;
    assign clipped_q = (in_q == 12'h800) ? 12'h801 : in_q;
    assign sample = in_valid ? {clipped_i, clipped_q} : 24'd0;
    assign first = in_valid && block_begin;

    // Spine registers, one set per side
    // The two sets hold equal values and must both be kept, because each is
    // placed next to its own pair of partitions. A sample word is clocked with
    // its strobe and once more to return the spine to zero.
    logic west_clk;
    logic east_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_valid <= 1'b0;
            west_first <= 1'b0;
            east_valid <= 1'b0;
            east_first <= 1'b0;
        end else begin
            west_valid <= in_valid;
            west_first <= first;
            east_valid <= in_valid;
            east_first <= first;
        end
    end

    lpc_clk_gate u_west_gate (
        .clk     (clk),
        .en      (in_valid | west_valid),
        .test_en (test_en),
        .gclk    (west_clk)
    );

    always_ff @(posedge west_clk or negedge rst_n) begin
        if (!rst_n) begin
            west_data <= '0;
        end else begin
            west_data <= sample;
        end
    end

    lpc_clk_gate u_east_gate (
        .clk     (clk),
        .en      (in_valid | east_valid),
        .test_en (test_en),
        .gclk    (east_clk)
    );

    always_ff @(posedge east_clk or negedge rst_n) begin
        if (!rst_n) begin
            east_data <= '0;
        end else begin
            east_data <= sample;
        end
    end

endmodule
