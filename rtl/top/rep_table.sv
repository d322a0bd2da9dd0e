// Repeater table: the 64 x 64 SRAM and its four requesters.
// Requests are served one a cycle in fixed priority (segment reader, unwrap,
// record walk, APB), with the SRAM pins driven straight from the winner, so read
// data is on tbl_rdata two cycles after the grant. A read granted with its lock
// set reserves the table for that requester until its next write is granted.
// After reset every word is cleared, and nothing is granted until that is done.

module rep_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,

    input  logic        seg_req,
    input  logic        seg_we,
    input  logic [5:0]  seg_addr,
    input  logic [63:0] seg_wdata,
    input  logic [63:0] seg_wmask,
    input  logic        seg_lock,
    output logic        seg_gnt,
    output logic        seg_rvalid,

    input  logic        unw_req,
    input  logic        unw_we,
    input  logic [5:0]  unw_addr,
    input  logic [63:0] unw_wdata,
    input  logic [63:0] unw_wmask,
    input  logic        unw_lock,
    output logic        unw_gnt,
    output logic        unw_rvalid,

    input  logic        rec_req,
    input  logic        rec_we,
    input  logic [5:0]  rec_addr,
    input  logic [63:0] rec_wdata,
    input  logic [63:0] rec_wmask,
    input  logic        rec_lock,
    output logic        rec_gnt,
    output logic        rec_rvalid,

    input  logic        apb_req,
    input  logic        apb_we,
    input  logic [5:0]  apb_addr,
    input  logic [63:0] apb_wdata,
    input  logic [63:0] apb_wmask,
    input  logic        apb_lock,
    output logic        apb_gnt,
    output logic        apb_rvalid,

    output logic [63:0] tbl_rdata,
    output logic        table_ready
);

    // Requests by priority, segment reader first
    logic [3:0]  req;
    logic [3:0]  we;
    logic [3:0]  lock;
    logic [5:0]  addr [4];
    logic [63:0] wdata [4];
    logic [63:0] wmask [4];

    assign req = {apb_req, rec_req, unw_req, seg_req};
    assign we = {apb_we, rec_we, unw_we, seg_we};
    assign lock = {apb_lock, rec_lock, unw_lock, seg_lock};
    assign addr = '{seg_addr, unw_addr, rec_addr, apb_addr};
    assign wdata = '{seg_wdata, unw_wdata, rec_wdata, apb_wdata};
    assign wmask = '{seg_wmask, unw_wmask, rec_wmask, apb_wmask};

    // Clear after reset
    logic [6:0] clear_count;
    logic       clearing;

    assign clearing = !clear_count[6];
    assign table_ready = clear_count[6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_count <= '0;
        end else if (clearing) begin
            clear_count <= clear_count + 7'd1;
        end
    end

    // Arbiter
    logic       lock_held;
    logic [1:0] lock_owner;
    logic [3:0] allowed;
    logic [3:0] eligible;
    logic [3:0] gnt;

    always_comb begin
        allowed = 4'b1111;
        if (lock_held) begin
            allowed = 4'b0001 << lock_owner;
        end
    end

    assign eligible = clearing ? 4'b0000 : (req & allowed);

    always_comb begin
        gnt = 4'b0000;
        if (eligible[0]) begin
            gnt[0] = 1'b1;
        end else if (eligible[1]) begin
            gnt[1] = 1'b1;
        end else if (eligible[2]) begin
            gnt[2] = 1'b1;
        end else if (eligible[3]) begin
            gnt[3] = 1'b1;
        end
    end

    assign seg_gnt = gnt[0];
    assign unw_gnt = gnt[1];
    assign rec_gnt = gnt[2];
    assign apb_gnt = gnt[3];

    // Lock
    logic [1:0] gnt_index;
    logic       locked_read;
    logic       owner_write;

    always_comb begin
        gnt_index = 2'd0;
        for (int index = 0; index < 4; index++) begin
            if (gnt[index]) begin
                gnt_index = 2'(index);
            end
        end
    end

    assign locked_read = |(gnt & ~we & lock);
    assign owner_write = lock_held && gnt[lock_owner] && we[lock_owner];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_held <= 1'b0;
            lock_owner <= '0;
        end else if (locked_read) begin
            lock_held <= 1'b1;
            lock_owner <= gnt_index;
        end else if (owner_write) begin
            lock_held <= 1'b0;
        end
    end

    // SRAM port
    logic        mem_en;
    logic        mem_we;
    logic [5:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_wmask;
    logic [63:0] mem_rdata;

    always_comb begin
        mem_en = clearing || (|gnt);
        mem_we = clearing || (|(gnt & we));
        mem_addr = clearing ? clear_count[5:0] : 6'd0;
        mem_wdata = '0;
        mem_wmask = clearing ? {64{1'b1}} : 64'd0;
        for (int index = 0; index < 4; index++) begin
            if (gnt[index]) begin
                mem_addr = mem_addr | addr[index];
                mem_wdata = mem_wdata | wdata[index];
                mem_wmask = mem_wmask | wmask[index];
            end
        end
    end

    lpc_sram_table u_table (
        .clk       (clk),
        .scan_mode (scan_mode),
        .en        (mem_en),
        .we        (mem_we),
        .addr      (mem_addr),
        .wdata     (mem_wdata),
        .wmask     (mem_wmask),
        .rdata     (mem_rdata)
    );

    // Read return
    logic [3:0] read_sent;
    logic [3:0] read_back;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent <= '0;
            read_back <= '0;
        end else begin
            read_sent <= gnt & ~we;
            read_back <= read_sent;
        end
    end

    // Read data goes straight into a register, as for every SRAM here, which
    // is clocked only in the cycle after a read
    logic read_clk;

    lpc_clk_gate u_read_gate (
        .clk     (clk),
        .en      (|read_sent),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_rdata <= '0;
        end else begin
            tbl_rdata <= mem_rdata;
        end
    end

    assign seg_rvalid = read_back[0];
    assign unw_rvalid = read_back[1];
    assign rec_rvalid = read_back[2];
    assign apb_rvalid = read_back[3];

endmodule
