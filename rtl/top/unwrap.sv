// Phase unwrap of each repeater's result into the repeater table.
// A phase is taken from the CORDIC, the repeater's word is read, the new
// unwrapped phase and valid bit are formed, and only those fields are
// written back. Results are matched to their integration by counting one
// per repeater for each context, and the record walk is started after the
// last of them is written.

module unwrap #(
    parameter int REPEATERS = 64,
    localparam int REP_BITS = $clog2(REPEATERS)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        ph_valid,
    output logic        ph_ready,
    input  logic [REP_BITS-1:0] ph_rep,
    input  logic [15:0] ph_phase,

    input  logic        ctx_valid,
    input  logic        ctx_enable,
    input  logic [6:0]  ctx_nrep,
    input  logic [13:0] ctx_seq,
    input  logic [REPEATERS-1:0] inv_mark,

    output logic        unw_req,
    output logic        unw_we,
    output logic [5:0]  unw_addr,
    output logic [63:0] unw_wdata,
    output logic [63:0] unw_wmask,
    output logic        unw_lock,
    input  logic        unw_gnt,
    input  logic        unw_rvalid,
    input  logic [63:0] tbl_rdata,

    output logic        walk_start,
    output logic        walk_enable,
    output logic [6:0]  walk_nrep,
    output logic [13:0] walk_seq,
    output logic        cut_request,
    input  logic        cut_done
);

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        READ,
        WAIT,
        DELTA,
        SUM,
        WRITE
    } state_t;

    state_t state;

    // Context queue, head first
    logic        head_enable;
    logic [6:0]  head_nrep;
    logic [13:0] head_seq;
    logic        tail_enable;
    logic [6:0]  tail_nrep;
    logic [13:0] tail_seq;
    logic [1:0]  contexts;
    logic [REP_BITS-1:0] results;
    logic        written;
    logic        pop;

    assign written = (state == WRITE) && unw_gnt;
    assign pop = written && (contexts != 2'd0) && (results == REP_BITS'(REPEATERS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_enable <= 1'b0;
            head_nrep <= '0;
            head_seq <= '0;
            tail_enable <= 1'b0;
            tail_nrep <= '0;
            tail_seq <= '0;
            contexts <= '0;
        end else begin
            if (pop) begin
                head_enable <= tail_enable;
                head_nrep <= tail_nrep;
                head_seq <= tail_seq;
            end

            if (ctx_valid) begin
                if (contexts == 2'd0 || (contexts == 2'd1 && pop)) begin
                    head_enable <= ctx_enable;
                    head_nrep <= ctx_nrep;
                    head_seq <= ctx_seq;
                end else begin
                    tail_enable <= ctx_enable;
                    tail_nrep <= ctx_nrep;
                    tail_seq <= ctx_seq;
                end
            end

            if (ctx_valid && !pop && contexts != 2'd2) begin
                contexts <= contexts + 2'd1;
            end else if (pop && !ctx_valid) begin
                contexts <= contexts - 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            results <= '0;
        end else if (written && contexts != 2'd0) begin
            results <= results + REP_BITS'(1);
        end
    end

    // Result in hand
    logic [REP_BITS-1:0] rep;
    logic [15:0] phase;
    logic        result_invalid;
    logic        in_force;
    logic        stored_valid;
    logic [23:0] stored_phase;
    logic [15:0] delta;
    logic [23:0] new_phase;
    logic        new_valid;

    assign ph_ready = (state == IDLE);

    // Not enabled or beyond N: valid cleared, phase kept
    // Invalid result or no valid phase: restart from this phase
    // Otherwise: step by the wrapped difference
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (ph_valid) begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (cut_done) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (unw_gnt) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (unw_rvalid) begin
                        state <= DELTA;
                    end
                end
                DELTA: begin
                    state <= SUM;
                end
                SUM: begin
                    state <= WRITE;
                end
                WRITE: begin
                    if (unw_gnt) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The result registers are clocked only while a phase is taken or worked on
    logic work_clk;

    lpc_clk_gate u_work_gate (
        .clk     (clk),
        .en      (ph_valid | (state != IDLE)),
        .test_en (test_en),
        .gclk    (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            rep <= '0;
            phase <= '0;
            result_invalid <= 1'b0;
            in_force <= 1'b0;
            stored_valid <= 1'b0;
            stored_phase <= '0;
            delta <= '0;
            new_phase <= '0;
            new_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (ph_valid) begin
                        rep <= ph_rep;
                        phase <= ph_phase;
                        result_invalid <= inv_mark[ph_rep];
                    end
                end
                HOLD: begin
                    in_force <= (contexts != 2'd0) && head_enable && (7'(rep) < head_nrep);
                end
                WAIT: begin
                    if (unw_rvalid) begin
                        stored_valid <= tbl_rdata[37];
                        stored_phase <= tbl_rdata[61:38];
                    end
                end
                DELTA: begin
                    delta <= phase - stored_phase[15:0];
                end
                SUM: begin
                    if (!in_force) begin
                        new_phase <= stored_phase;
                        new_valid <= 1'b0;
                    end else if (result_invalid || !stored_valid) begin
                        new_phase <= {{8{phase[15]}}, phase};
                        new_valid <= !result_invalid;
                    end else begin
                        new_phase <= stored_phase + {{8{delta[15]}}, delta};
                        new_valid <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Table port
    assign unw_req = (state == READ) || (state == WRITE);
    assign unw_we = (state == WRITE);
    assign unw_addr = 6'(rep);
    assign unw_wdata = {2'b00, new_phase, new_valid, 37'd0};
    assign unw_wmask = {2'b00, {25{1'b1}}, 37'd0};
    assign unw_lock = 1'b0;

    // Cut of a walk still reading the table
    assign cut_request = (state == HOLD);

    // Walk of the finished integration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_start <= 1'b0;
            walk_enable <= 1'b0;
            walk_nrep <= '0;
            walk_seq <= '0;
        end else begin
            walk_start <= pop;
            if (pop) begin
                walk_enable <= head_enable;
                walk_nrep <= head_nrep;
                walk_seq <= head_seq;
            end
        end
    end

endmodule
