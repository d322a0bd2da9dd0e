// Peak search over one partition's result stream

module peak_search #(
    parameter int PART = 0,
    parameter int LAGS = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        res_valid,
    input  logic [51:0] res_data,
    input  logic        res_last,

    output logic        pk_valid,
    input  logic        pk_ready,
    output logic [5:0]  pk_rep,
    output logic [25:0] pk_i,
    output logic [25:0] pk_q
);

endmodule
