// Main-domain side of the register handshake and the staged settings.
// A request from the APB domain is taken when its synchronized level rises,
// its fields are copied, and the register or table access is done. The read
// data is then held and the acknowledge raised until the request falls.

module apb_bridge #(
    parameter int NREP_RESET = 64
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        apb_rst_n,
    input  logic        hs_req,
    input  logic [9:0]  hs_addr,
    input  logic [31:0] hs_wdata,
    input  logic        hs_write,
    output logic        main_busy,
    output logic        main_ack,
    output logic [31:0] main_rdata,

    output logic        cfg_enable,
    output logic [6:0]  cfg_nrep,
    output logic [6:0]  cfg_intblk,
    input  logic        force_enable,
    input  logic [6:0]  force_nrep,
    input  logic [6:0]  force_intblk,
    input  logic [13:0] int_seq,
    input  logic [15:0] overrun,
    output logic        overrun_clear,

    output logic        apb_req,
    output logic        apb_we,
    output logic [5:0]  apb_addr,
    output logic [63:0] apb_wdata,
    output logic [63:0] apb_wmask,
    output logic        apb_lock,
    input  logic        apb_gnt,
    input  logic        apb_rvalid,
    input  logic [63:0] tbl_rdata
);

    // Handshake inputs
    logic req_sync;
    logic apb_up;

    lpc_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hs_req),
        .q     (req_sync)
    );

    lpc_sync2 u_apb_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (apb_rst_n),
        .q     (apb_up)
    );

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        WAIT_READ,
        ACK
    } state_t;

    state_t state;

    // Request copy, without reset
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic        write;
    logic        take;

    assign take = (state == IDLE) && req_sync && apb_up;

    always_ff @(posedge clk) begin
        if (take) begin
            addr <= hs_addr;
            wdata <= hs_wdata;
            write <= hs_write;
        end
    end

    // Decode, word address
    logic is_table;
    logic is_phase;
    logic is_ctrl;
    logic is_nrep;
    logic is_intblk;
    logic is_status;
    logic is_intseq;
    logic is_overrun;

    assign is_table = (addr[9:6] == 4'b0100) || (addr[9:6] == 4'b1000);
    assign is_phase = addr[9];
    assign is_ctrl = (addr == 10'd1);
    assign is_nrep = (addr == 10'd2);
    assign is_intblk = (addr == 10'd3);
    assign is_status = (addr == 10'd4);
    assign is_intseq = (addr == 10'd5);
    assign is_overrun = (addr == 10'd6);

    // Register reads
    logic [31:0] reg_rdata;

    always_comb begin
        reg_rdata = '0;
        if (is_ctrl) begin
            reg_rdata[0] = cfg_enable;
        end
        if (is_nrep) begin
            reg_rdata[6:0] = cfg_nrep;
        end
        if (is_intblk) begin
            reg_rdata[6:0] = cfg_intblk;
        end
        if (is_status) begin
            reg_rdata[0] = force_enable;
            reg_rdata[14:8] = force_nrep;
            reg_rdata[22:16] = force_intblk;
        end
        if (is_intseq) begin
            reg_rdata[13:0] = int_seq;
        end
        if (is_overrun) begin
            reg_rdata[15:0] = overrun;
        end
    end

    // Table reads
    logic [31:0] table_rdata;

    always_comb begin
        table_rdata = '0;
        if (is_phase) begin
            table_rdata[31] = tbl_rdata[37];
            table_rdata[23:0] = tbl_rdata[61:38];
        end else begin
            table_rdata[31] = tbl_rdata[36];
            table_rdata[17:0] = tbl_rdata[17:0];
        end
    end

    // Table port: a delay write sets the pending delay and its flag only
    assign apb_req = (state == ACCESS) && is_table;
    assign apb_we = write;
    assign apb_addr = addr[5:0];
    assign apb_wdata = {27'd0, 1'b1, wdata[17:0], 18'd0};
    assign apb_wmask = {27'd0, 1'b1, {18{1'b1}}, 18'd0};
    assign apb_lock = 1'b0;

    // Staged settings
    // N and INT_BLOCKS are kept XOR their reset values (NREP_RESET and 64),
    // so that those values come from cleared flops.
    localparam logic [6:0] NREP_FLIP = 7'(NREP_RESET);

    logic [6:0] nrep_inverted;
    logic [6:0] intblk_inverted;
    logic       reg_write;

    assign cfg_nrep = nrep_inverted ^ NREP_FLIP;
    assign cfg_intblk = intblk_inverted ^ 7'h40;
    assign reg_write = (state == ACCESS) && !is_table && write;
    assign overrun_clear = reg_write && is_overrun;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            nrep_inverted <= '0;
            intblk_inverted <= '0;
        end else if (reg_write) begin
            if (is_ctrl) begin
                cfg_enable <= wdata[0];
            end
            if (is_nrep) begin
                nrep_inverted <= wdata[6:0] ^ NREP_FLIP;
            end
            if (is_intblk) begin
                intblk_inverted <= wdata[6:0] ^ 7'h40;
            end
        end
    end

    // Transfer state
    // Busy and acknowledge are flops of their own, because they cross into
    // pclk.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            main_busy <= 1'b0;
            main_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= ACCESS;
                        main_busy <= 1'b1;
                    end
                end
                ACCESS: begin
                    if (!is_table) begin
                        state <= ACK;
                        main_ack <= 1'b1;
                    end else if (apb_gnt && write) begin
                        state <= ACK;
                        main_ack <= 1'b1;
                    end else if (apb_gnt) begin
                        state <= WAIT_READ;
                    end
                end
                WAIT_READ: begin
                    if (apb_rvalid) begin
                        state <= ACK;
                        main_ack <= 1'b1;
                    end
                end
                ACK: begin
                    if (!req_sync) begin
                        state <= IDLE;
                        main_busy <= 1'b0;
                        main_ack <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                    main_busy <= 1'b0;
                    main_ack <= 1'b0;
                end
            endcase
        end
    end

    // Returned data, without reset, held from before the acknowledge until the
    // next request
    always_ff @(posedge clk) begin
        if ((state == ACCESS) && !is_table) begin
            main_rdata <= write ? 32'd0 : reg_rdata;
        end else if ((state == WAIT_READ) && apb_rvalid) begin
            main_rdata <= table_rdata;
        end
    end

endmodule
