// Phase unwrap into the repeater table

module unwrap (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ph_valid,
    output logic        ph_ready,
    input  logic [5:0]  ph_rep,
    input  logic [15:0] ph_phase,

    input  logic        ctx_valid,
    input  logic        ctx_enable,
    input  logic [6:0]  ctx_nrep,
    input  logic [13:0] ctx_seq,
    input  logic [63:0] inv_mark,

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

endmodule
