// APB3 slave of the register map, in the pclk domain.
// Every transfer is decoded in its setup phase. ID reads and every failing
// transfer complete in the first access cycle, and all other transfers go to
// the main domain through a four-phase request and acknowledge handshake. The
// request's address, data and direction are held in flops without reset that
// are loaded only while the main side is idle, so a reset of either domain can
// cut a transfer but never change one.

module apb_regs #(
    parameter logic [31:0] ID_VALUE = 32'h4C50_4304,
    parameter int REPEATERS = 64,
    parameter int DELAY_MAX = 261500
) (
    input  logic        pclk,
    input  logic        rst_n,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        main_ready,
    input  logic        main_busy,
    input  logic        main_ack,
    input  logic [31:0] main_rdata,

    output logic        hs_req,
    output logic [9:0]  hs_addr,
    output logic [31:0] hs_wdata,
    output logic        hs_write
);

    // Main domain state
    // These synchronizers have no reset, so that they show the main domain as
    // it is from the first cycle after an APB reset, including a transfer that
    // the main side is still finishing.
    logic ready_sync;
    logic busy_sync;
    logic ack_sync;
    logic main_idle;

    lpc_sync2 u_ready_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (main_ready),
        .q     (ready_sync)
    );

    lpc_sync2 u_busy_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (main_busy),
        .q     (busy_sync)
    );

    lpc_sync2 u_ack_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (main_ack),
        .q     (ack_sync)
    );

    assign main_idle = !busy_sync && !ack_sync;

    // Address decode
    logic       aligned;
    logic       is_id;
    logic       is_ctrl;
    logic       is_nrep;
    logic       is_intblk;
    logic       is_status;
    logic       is_intseq;
    logic       is_overrun;
    logic       is_delay;
    logic       is_phase;
    logic       repeater_mapped;
    logic       mapped;
    logic       read_only;

    assign aligned = (apb_paddr[1:0] == 2'b00);
    assign is_id = (apb_paddr == 12'h000);
    assign is_ctrl = (apb_paddr == 12'h004);
    assign is_nrep = (apb_paddr == 12'h008);
    assign is_intblk = (apb_paddr == 12'h00C);
    assign is_status = (apb_paddr == 12'h010);
    assign is_intseq = (apb_paddr == 12'h014);
    assign is_overrun = (apb_paddr == 12'h018);
    assign repeater_mapped = (32'(apb_paddr[7:2]) < REPEATERS);
    assign is_delay = (apb_paddr[11:8] == 4'h4) && aligned && repeater_mapped;
    assign is_phase = (apb_paddr[11:8] == 4'h8) && aligned && repeater_mapped;

    assign mapped = is_id || is_ctrl || is_nrep || is_intblk || is_status || is_intseq || is_overrun || is_delay || is_phase;
    assign read_only = is_id || is_status || is_intseq || is_phase;

    // Write values out of range
    logic [6:0]  count_value;
    logic [17:0] delay_value;
    logic        count_bad;
    logic        nrep_over;
    logic        delay_bad;
    logic        value_bad;

    assign count_value = apb_pwdata[6:0];
    assign delay_value = apb_pwdata[17:0];
    assign count_bad = (count_value == 7'd0) || (count_value > 7'd64);

    // A smaller top's bound on NREP is a term of its own, constant 0 at 64
    // repeaters, because folding it into count_bad changed lpc_top's netlist
    assign nrep_over = (REPEATERS < 64) && (count_value > 7'(REPEATERS));
    assign delay_bad = (delay_value < 18'd512) || (delay_value > 18'(DELAY_MAX));
    assign value_bad = apb_pwrite && (((is_nrep || is_intblk) && count_bad) || (is_nrep && nrep_over) || (is_delay && delay_bad));

    // Outcome
    logic fail;
    logic immediate;

    assign fail = !mapped || (apb_pwrite && read_only) || value_bad || (!is_id && !ready_sync);
    assign immediate = fail || is_id;

    // Transfer state
    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK,
        RESPOND
    } state_t;

    state_t state;
    logic   alive;
    logic   take;
    logic   send;

    assign take = alive && (state == IDLE) && apb_psel;
    assign send = take && !immediate && main_idle;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            alive <= 1'b0;
            state <= IDLE;
            hs_req <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            alive <= 1'b1;
            case (state)
                IDLE: begin
                    if (take && immediate) begin
                        state <= RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= fail;
                        apb_prdata <= fail ? 32'd0 : ID_VALUE;
                    end else if (send) begin
                        state <= WAIT_ACK;
                        hs_req <= 1'b1;
                    end
                end
                WAIT_ACK: begin
                    if (!ready_sync) begin
                        state <= RESPOND;
                        hs_req <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= '0;
                    end else if (ack_sync) begin
                        state <= RESPOND;
                        hs_req <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b0;
                        apb_prdata <= hs_write ? 32'd0 : main_rdata;
                    end
                end
                RESPOND: begin
                    state <= IDLE;
                    apb_pready <= 1'b0;
                    apb_pslverr <= 1'b0;
                    apb_prdata <= '0;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Request fields, without reset
    always_ff @(posedge pclk) begin
        if (send) begin
            hs_addr <= apb_paddr[11:2];
            hs_wdata <= apb_pwdata;
            hs_write <= apb_pwrite;
        end
    end

endmodule
