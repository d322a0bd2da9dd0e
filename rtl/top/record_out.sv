// Span record walk and stream output

module record_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        walk_start,
    input  logic        walk_enable,
    input  logic [6:0]  walk_nrep,
    input  logic [13:0] walk_seq,
    input  logic        cut_request,
    output logic        cut_done,

    output logic        rec_req,
    output logic        rec_we,
    output logic [5:0]  rec_addr,
    output logic [63:0] rec_wdata,
    output logic [63:0] rec_wmask,
    output logic        rec_lock,
    input  logic        rec_gnt,
    input  logic        rec_rvalid,
    input  logic [63:0] tbl_rdata,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,

    output logic [15:0] overrun
);

endmodule
