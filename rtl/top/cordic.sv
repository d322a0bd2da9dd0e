// Shared vectoring CORDIC

module cordic (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [3:0]   pk_valid,
    output logic [3:0]   pk_ready,
    input  logic [23:0]  pk_rep,
    input  logic [103:0] pk_i,
    input  logic [103:0] pk_q,

    output logic         ph_valid,
    input  logic         ph_ready,
    output logic [5:0]   ph_rep,
    output logic [15:0]  ph_phase
);

endmodule
