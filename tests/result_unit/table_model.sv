// Behavioral repeater table with two requesters and a higher-priority blocker

module table_model #(
    parameter int LATENCY = 2
) (
    input  logic        clk,
    input  logic        busy,

    input  logic        unw_req,
    input  logic        unw_we,
    input  logic [5:0]  unw_addr,
    input  logic [63:0] unw_wdata,
    input  logic [63:0] unw_wmask,
    output logic        unw_gnt,
    output logic        unw_rvalid,

    input  logic        rec_req,
    input  logic        rec_we,
    input  logic [5:0]  rec_addr,
    input  logic [63:0] rec_wdata,
    input  logic [63:0] rec_wmask,
    output logic        rec_gnt,
    output logic        rec_rvalid,

    output logic [63:0] tbl_rdata
);

    logic [63:0] memory [64];
    logic [63:0] data_pipe [LATENCY];
    logic        unw_pipe [LATENCY];
    logic        rec_pipe [LATENCY];

    assign unw_gnt = unw_req && !busy;
    assign rec_gnt = rec_req && !busy && !unw_req;

    // Read data is garbage except in the cycle of rvalid
    assign unw_rvalid = unw_pipe[LATENCY - 1];
    assign rec_rvalid = rec_pipe[LATENCY - 1];
    assign tbl_rdata = (unw_rvalid || rec_rvalid) ? data_pipe[LATENCY - 1] : {$urandom, $urandom};

    initial begin
        for (int word = 0; word < 64; word++) begin
            memory[word] = '0;
        end
        for (int stage = 0; stage < LATENCY; stage++) begin
            unw_pipe[stage] = 1'b0;
            rec_pipe[stage] = 1'b0;
            data_pipe[stage] = '0;
        end
    end

    always @(posedge clk) begin
        for (int stage = LATENCY - 1; stage > 0; stage--) begin
            unw_pipe[stage] <= unw_pipe[stage - 1];
            rec_pipe[stage] <= rec_pipe[stage - 1];
            data_pipe[stage] <= data_pipe[stage - 1];
        end
        unw_pipe[0] <= unw_gnt && !unw_we;
        rec_pipe[0] <= rec_gnt && !rec_we;
        data_pipe[0] <= unw_gnt ? memory[unw_addr] : memory[rec_addr];
        if (unw_gnt && unw_we) begin
            memory[unw_addr] <= (memory[unw_addr] & ~unw_wmask) | (unw_wdata & unw_wmask);
        end
        if (rec_gnt && rec_we) begin
            memory[rec_addr] <= (memory[rec_addr] & ~rec_wmask) | (rec_wdata & rec_wmask);
        end
    end

endmodule
