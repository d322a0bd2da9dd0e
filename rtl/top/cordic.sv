// Vectoring CORDIC shared by the peak searches, one per partition.
// A peak is taken from the partitions in round-robin order, folded into the
// right half plane, and rotated onto the x axis in 16 iterations, one per
// cycle. The angle accumulated in z, rounded to 16 bits, is the phase of the
// peak in units of 2^-16 turn, ready 18 cycles after the peak is taken.

module cordic #(
    parameter int PARTS = 4,
    localparam int PART_BITS = $clog2(PARTS),
    localparam int REP_BITS = 4 + PART_BITS
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_en,

    input  logic [PARTS-1:0]          pk_valid,
    output logic [PARTS-1:0]          pk_ready,
    input  logic [REP_BITS*PARTS-1:0] pk_rep,
    input  logic [26*PARTS-1:0]       pk_i,
    input  logic [26*PARTS-1:0]       pk_q,

    output logic                      ph_valid,
    input  logic                      ph_ready,
    output logic [REP_BITS-1:0]       ph_rep,
    output logic [15:0]               ph_phase
);

    // Round-robin choice
    logic [PART_BITS-1:0] last_served;
    logic [PART_BITS-1:0] chosen;
    logic       any_valid;
    logic       running;
    logic       finished;
    logic       accept;

    always_comb begin
        chosen = last_served;
        for (int step = PARTS; step >= 1; step--) begin
            if (pk_valid[PART_BITS'(last_served + PART_BITS'(step))]) begin
                chosen = PART_BITS'(last_served + PART_BITS'(step));
            end
        end
    end

    assign any_valid = |pk_valid;
    assign accept = any_valid && !running && !finished;

    always_comb begin
        pk_ready = '0;
        pk_ready[chosen] = accept;
    end

    // Fold into the right half plane
    logic signed [25:0] peak_i;
    logic signed [25:0] peak_q;
    logic signed [27:0] start_x;
    logic signed [27:0] start_y;
    logic        [19:0] start_z;

    assign peak_i = pk_i[26 * chosen +: 26];
    assign peak_q = pk_q[26 * chosen +: 26];
    assign start_x = peak_i[25] ? -28'(peak_i) : 28'(peak_i);
    assign start_y = peak_i[25] ? -28'(peak_q) : 28'(peak_q);
    assign start_z = peak_i[25] ? 20'h80000 : 20'h00000;

    // Arctangent table, 2^20 per turn
    logic [3:0]  iteration;
    logic [19:0] angle;

    always_comb begin
        case (iteration)
            4'd0: angle = 20'd131072;
            4'd1: angle = 20'd77376;
            4'd2: angle = 20'd40884;
            4'd3: angle = 20'd20753;
            4'd4: angle = 20'd10417;
            4'd5: angle = 20'd5213;
            4'd6: angle = 20'd2607;
            4'd7: angle = 20'd1304;
            4'd8: angle = 20'd652;
            4'd9: angle = 20'd326;
            4'd10: angle = 20'd163;
            4'd11: angle = 20'd81;
            4'd12: angle = 20'd41;
            4'd13: angle = 20'd20;
            4'd14: angle = 20'd10;
            default: angle = 20'd5;
        endcase
    end

    // Micro-rotation
    logic signed [27:0] x;
    logic signed [27:0] y;
    logic        [19:0] z;
    logic [REP_BITS-1:0] rep;
    logic signed [27:0] x_shifted;
    logic signed [27:0] y_shifted;

    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            finished <= 1'b0;
        end else if (accept) begin
            running <= 1'b1;
        end else if (running) begin
            running <= (iteration != 4'd15);
            finished <= (iteration == 4'd15);
        end else if (finished && (!ph_valid || ph_ready)) begin
            finished <= 1'b0;
        end
    end

    // The rotation registers are clocked only while a peak waits or rotates
    logic rotate_clk;

    lpc_clk_gate u_rotate_gate (
        .clk     (clk),
        .en      (any_valid | running),
        .test_en (test_en),
        .gclk    (rotate_clk)
    );

    always_ff @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_served <= '0;
            iteration <= '0;
            x <= '0;
            y <= '0;
            z <= '0;
            rep <= '0;
        end else if (accept) begin
            last_served <= chosen;
            iteration <= '0;
            x <= start_x;
            y <= start_y;
            z <= start_z;
            rep <= pk_rep[REP_BITS * chosen +: REP_BITS];
        end else if (running) begin
            if (y[27]) begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - angle;
            end else begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + angle;
            end
            iteration <= iteration + 4'd1;
        end
    end

    // Phase rounded to 16 bits
    logic [15:0] rounded;

    assign rounded = z[19:4] + 16'(z[3]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ph_valid <= 1'b0;
            ph_rep <= '0;
            ph_phase <= '0;
        end else if (finished && (!ph_valid || ph_ready)) begin
            ph_valid <= 1'b1;
            ph_rep <= rep;
            ph_phase <= rounded;
        end else if (ph_ready) begin
            ph_valid <= 1'b0;
        end
    end

endmodule
