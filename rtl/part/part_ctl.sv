// Slot sequencer of the partition.
// An accepted block start runs 16 slots of LAGS + 256 cycles. In each slot the
// sequencer requests the incoming repeater's lags from the lag store and then
// the block's 256 samples, and fixed delay lines turn those requests into the
// swap, store, result and accumulate strobes, matched to the read latency of
// each memory. A block start that comes while the slots run is ignored.

module part_ctl #(
    parameter int LAGS = 32
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ctl_start,
    input  logic       ctl_first,
    input  logic       ctl_last,
    output logic       block_start,
    output logic       copy_en,
    output logic       sample_read,
    output logic       accumulate_en,
    output logic       load_en,
    output logic       load_bank,
    output logic [7:0] load_addr,
    output logic       swap_en,
    output logic       fill_bank,
    output logic       fill_zero,
    output logic       store_en,
    output logic       store_bank,
    output logic [7:0] store_addr,
    output logic       result_en,
    output logic       result_last
);

    localparam int SLOT_CYCLES = LAGS + 256;

    // Slot counter
    logic       running;
    logic [8:0] phase;
    logic [3:0] slot;
    logic       slot_end;

    assign block_start = ctl_start & ~running;
    assign slot_end = phase == 9'(SLOT_CYCLES - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            phase <= '0;
            slot <= '0;
        end else if (block_start) begin
            running <= 1'b1;
            phase <= '0;
            slot <= '0;
        end else if (running) begin
            if (slot_end) begin
                phase <= '0;
                slot <= slot + 4'd1;
                running <= slot != 4'd15;
            end else begin
                phase <= phase + 9'd1;
            end
        end
    end

    // Block flags
    logic first_block;
    logic last_block;
    logic last_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_block <= 1'b0;
            last_block <= 1'b0;
            last_before <= 1'b0;
        end else if (block_start) begin
            first_block <= ctl_first;
            last_block <= ctl_last;
            last_before <= last_block;
        end
    end

    // Requests
    // Phase 0 lies two cycles before the slot start on the pins, so the copy
    // of the segment at phase 2 falls on the slot start itself.
    logic load_request;

    assign load_request = running & (phase < 9'(LAGS));
    assign load_en = load_request & ~first_block;
    assign load_bank = slot[0];
    assign load_addr = {slot[3:1], phase[4:0]};
    assign sample_read = running & (phase >= 9'(LAGS - 1)) & (phase < 9'(LAGS + 255));
    assign copy_en = running & (phase == 9'd2);

    // Fill delay line
    // A lag read here reaches the bank three cycles later: the store's input
    // register, the SRAM access and the store's read register.
    logic [2:0] fill_valid;
    logic [3:0] fill_slot [3];
    logic [4:0] fill_lag [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_valid <= '0;
            for (int stage = 0; stage < 3; stage++) begin
                fill_slot[stage] <= '0;
                fill_lag[stage] <= '0;
            end
        end else begin
            fill_valid <= {fill_valid[1:0], load_request};
            fill_slot[0] <= slot;
            fill_lag[0] <= phase[4:0];
            for (int stage = 1; stage < 3; stage++) begin
                fill_slot[stage] <= fill_slot[stage - 1];
                fill_lag[stage] <= fill_lag[stage - 1];
            end
        end
    end

    // Swap, store and result strobes
    logic [3:0] outgoing_slot;
    logic       outgoing_last;

    assign outgoing_slot = fill_slot[2] - 4'd1;
    assign outgoing_last = (fill_slot[2] == 4'd0) ? last_before : last_block;

    assign swap_en = fill_valid[2];
    assign fill_bank = fill_slot[2][0];
    assign fill_zero = first_block;
    assign store_en = fill_valid[2];
    assign store_bank = outgoing_slot[0];
    assign store_addr = {outgoing_slot[3:1], fill_lag[2]};
    assign result_en = fill_valid[2] & outgoing_last;
    assign result_last = fill_lag[2] == 5'(LAGS - 1);

    // Accumulate delay line
    // A sample read here is added four cycles later: the buffer's input
    // register, the SRAM access, the read register and the operand copies.
    logic [3:0] sample_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= '0;
        end else begin
            sample_valid <= {sample_valid[2:0], sample_read};
        end
    end

    assign accumulate_en = sample_valid[3];

    // Protocol check
    start_while_running: assert property (@(posedge clk) disable iff (!rst_n) !(ctl_start && running));

endmodule
