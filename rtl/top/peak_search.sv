// Peak search over one partition's result stream.
// Each finished repeater arrives as LAGS consecutive lags, lag 0 first, and
// we keep the lag of largest magnitude max(|I|,|Q|) + min(|I|,|Q|)/2, the
// lowest lag winning a tie. The best lag is held as the result until the
// next repeater starts. Every integration gives exactly 16 results per
// partition in slot order, so the repeater number comes from a slot count.

module peak_search #(
    parameter int PART = 0,
    parameter int PARTS = 4,
    parameter int LAGS = 32,
    localparam int PART_BITS = $clog2(PARTS),
    localparam int REP_BITS = 4 + PART_BITS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        res_valid,
    input  logic [51:0] res_data,
    input  logic        res_last,

    output logic        pk_valid,
    input  logic        pk_ready,
    output logic [REP_BITS-1:0] pk_rep,
    output logic [25:0] pk_i,
    output logic [25:0] pk_q
);

    // Magnitude
    logic signed [25:0] in_i;
    logic signed [25:0] in_q;
    logic        [25:0] abs_i;
    logic        [25:0] abs_q;
    logic        [25:0] larger;
    logic        [25:0] smaller;
    logic               mag_valid;
    logic               mag_last;
    logic        [25:0] magnitude;
    logic        [25:0] mag_raw_i;
    logic        [25:0] mag_raw_q;

    assign in_i = res_data[51:26];
    assign in_q = res_data[25:0];
    assign abs_i = in_i[25] ? 26'(-in_i) : 26'(in_i);
    assign abs_q = in_q[25] ? 26'(-in_q) : 26'(in_q);
    assign larger = (abs_i > abs_q) ? abs_i : abs_q;
    assign smaller = (abs_i > abs_q) ? abs_q : abs_i;

    // Magnitude and best-lag registers are clocked only while lags arrive
    logic data_clk;

    lpc_clk_gate u_data_gate (
        .clk     (clk),
        .en      (res_valid | mag_valid),
        .test_en (test_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_valid <= 1'b0;
            mag_last <= 1'b0;
        end else begin
            mag_valid <= res_valid;
            mag_last <= res_last;
        end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= '0;
            mag_raw_i <= '0;
            mag_raw_q <= '0;
        end else if (res_valid) begin
            magnitude <= larger + (smaller >> 1);
            mag_raw_i <= in_i;
            mag_raw_q <= in_q;
        end
    end

    // Best lag so far, which is also the result
    logic               searching;
    logic        [25:0] best_mag;
    logic               take;
    logic        [3:0]  slot;

    assign take = !searching || (magnitude > best_mag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching <= 1'b0;
        end else if (mag_valid) begin
            searching <= !mag_last;
        end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_mag <= '0;
            pk_i <= '0;
            pk_q <= '0;
        end else if (mag_valid && take) begin
            best_mag <= magnitude;
            pk_i <= mag_raw_i;
            pk_q <= mag_raw_q;
        end
    end

    // The CORDIC must take the result before the next repeater's lag 0 reaches the search
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_valid <= 1'b0;
            pk_rep <= '0;
            slot <= '0;
        end else if (mag_valid && mag_last) begin
            pk_valid <= 1'b1;
            pk_rep <= {slot, PART_BITS'(PART)};
            slot <= slot + 4'd1;
        end else if (pk_ready) begin
            pk_valid <= 1'b0;
        end
    end

    // Stream checks
    logic [5:0] lag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag <= '0;
        end else begin
            if (res_valid) begin
                lag <= res_last ? 6'd0 : lag + 6'd1;
                last_lag_in_place: assert (res_last == (lag == 6'(LAGS - 1)));
            end
            if (mag_valid && !searching) begin
                result_taken_in_time: assert (!pk_valid || pk_ready);
            end
        end
    end

endmodule
