// Block and integration sequencer.
// We count samples into blocks and blocks into integrations on the strobe of
// the pin register, and send ctl_start with sample 255 of every block through
// one spine register per side, as deep as the sample path. A slot timer started
// by each block asks the segment reader for every slot's segment, and at the
// integration boundary the staged settings move into force. We also keep
// each integration's clip flag for its record header.

module sequencer #(
    parameter int LAGS = 32,
    parameter int NREP_RESET = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        smp_strobe,
    input  logic        smp_clip,
    output logic        block_begin,
    output logic        sample_even,

    input  logic        cfg_enable,
    input  logic [6:0]  cfg_nrep,
    input  logic [6:0]  cfg_intblk,

    output logic        ctl_west_start,
    output logic        ctl_west_first,
    output logic        ctl_west_last,
    output logic        ctl_east_start,
    output logic        ctl_east_first,
    output logic        ctl_east_last,

    output logic        fetch,
    output logic [3:0]  fetch_slot,
    output logic [9:0]  fetch_block,
    output logic        fetch_old,
    output logic        fetch_first,
    output logic        fetch_boundary,

    output logic        ctx_valid,
    output logic        ctx_enable,
    output logic [6:0]  ctx_nrep,
    output logic [13:0] ctx_seq,
    output logic [1:0]  int_clip,

    output logic        force_enable,
    output logic [6:0]  force_nrep,
    output logic [6:0]  force_intblk,
    output logic [13:0] int_seq
);

    localparam int SLOT_CYCLES = 256 + LAGS;
    localparam int FETCH_AT = 8;

    // Sample position in the block
    // Counters and block registers change only with a sample, so their clock
    // runs on the strobe alone.
    logic [7:0] sample_pos;
    logic       block_done;
    logic       sample_clk;

    assign block_done = smp_strobe && (sample_pos == 8'd255);
    assign block_begin = (sample_pos == 8'd0);
    assign sample_even = !sample_pos[0];

    lpc_clk_gate u_sample_gate (
        .clk     (clk),
        .en      (smp_strobe),
        .test_en (test_en),
        .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_pos <= '0;
        end else if (smp_strobe) begin
            sample_pos <= sample_pos + 8'd1;
        end
    end

    // Settings in force
    // N and INT_BLOCKS are kept XOR their reset values (NREP_RESET and 64),
    // so that those values come from cleared flops.
    localparam logic [6:0] NREP_FLIP = 7'(NREP_RESET);

    logic [6:0] nrep_inverted;
    logic [6:0] intblk_inverted;
    logic       boundary;

    logic       fetch_clk;

    assign force_nrep = nrep_inverted ^ NREP_FLIP;
    assign force_intblk = intblk_inverted ^ 7'h40;

    always_ff @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            force_enable <= 1'b0;
            nrep_inverted <= '0;
            intblk_inverted <= '0;
            int_seq <= '0;
        end else if (boundary) begin
            force_enable <= cfg_enable;
            nrep_inverted <= cfg_nrep ^ NREP_FLIP;
            intblk_inverted <= cfg_intblk ^ 7'h40;
            int_seq <= int_seq + 14'd1;
        end
    end

    // Blocks and integrations
    logic [5:0] block_in_int;
    logic       int_first;
    logic       int_last;
    logic [9:0] block_num;
    logic       block_old;

    assign int_first = (block_in_int == 6'd0);
    assign int_last = ((7'(block_in_int) + 7'd1) == force_intblk);

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_in_int <= '0;
            block_num <= '0;
            block_old <= 1'b0;
        end else if (block_done) begin
            block_in_int <= int_last ? 6'd0 : block_in_int + 6'd1;
            block_num <= block_num + 10'd1;
            if (block_num == 10'd1023) begin
                block_old <= 1'b1;
            end
        end
    end

    // Spine registers, one set per side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_west_start <= 1'b0;
            ctl_west_first <= 1'b0;
            ctl_west_last <= 1'b0;
        end else begin
            ctl_west_start <= block_done;
            ctl_west_first <= block_done && int_first;
            ctl_west_last <= block_done && int_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_east_start <= 1'b0;
            ctl_east_first <= 1'b0;
            ctl_east_last <= 1'b0;
        end else begin
            ctl_east_start <= block_done;
            ctl_east_first <= block_done && int_first;
            ctl_east_last <= block_done && int_last;
        end
    end

    // Integration context for the result path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_valid <= 1'b0;
        end else begin
            ctx_valid <= block_done && int_last;
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_enable <= 1'b0;
            ctx_nrep <= '0;
            ctx_seq <= '0;
        end else if (block_done && int_last) begin
            ctx_enable <= force_enable;
            ctx_nrep <= force_nrep;
            ctx_seq <= int_seq;
        end
    end

    // Clip flag of the integration under way
    // ctx_valid follows the integration's last sample by one cycle, so a
    // sample in that cycle already belongs to the next integration.
    logic clip_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_any <= 1'b0;
        end else begin
            clip_any <= smp_clip || (clip_any && !ctx_valid);
        end
    end

    // Clip flags of the last two integrations, by sequence parity
    // Two are enough, because a walk that has not started by the next
    // integration's first result is cut, and that result comes about 4,770
    // cycles before the integration after that can end at INT_BLOCKS = 1.
    // So every header is formed, or its packet dropped, before its slot is
    // written again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            int_clip <= '0;
        end else if (ctx_valid) begin
            int_clip[ctx_seq[0]] <= clip_any;
        end
    end

    // Block under processing
    logic [9:0] proc_block;
    logic       proc_old;
    logic       proc_first;
    logic       proc_last;

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_block <= '0;
            proc_old <= 1'b0;
            proc_first <= 1'b0;
            proc_last <= 1'b0;
        end else if (block_done) begin
            proc_block <= block_num;
            proc_old <= block_old;
            proc_first <= int_first;
            proc_last <= int_last;
        end
    end

    // Slot timer, zero in the cycle that ctl_start reaches the partitions
    logic       timer_run;
    logic [8:0] slot_time;
    logic [3:0] slot_num;
    logic       fetch_due;
    logic       next_block;

    assign fetch_due = timer_run && (slot_time == 9'(FETCH_AT - 1));
    assign next_block = (slot_num == 4'd15);
    assign boundary = fetch_due && next_block && proc_last;

    // Settings in force and the fetch fields change only on a fetch
    lpc_clk_gate u_fetch_gate (
        .clk     (clk),
        .en      (fetch_due),
        .test_en (test_en),
        .gclk    (fetch_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_run <= 1'b0;
            slot_time <= '0;
            slot_num <= '0;
        end else if (block_done) begin
            timer_run <= 1'b1;
            slot_time <= '0;
            slot_num <= '0;
        end else if (timer_run) begin
            if (slot_time == 9'(SLOT_CYCLES - 1)) begin
                slot_time <= '0;
                slot_num <= slot_num + 4'd1;
            end else begin
                slot_time <= slot_time + 9'd1;
            end
            if (fetch_due && next_block) begin
                timer_run <= 1'b0;
            end
        end
    end

    // Segment fetch for the next slot
    // The fetch after slot 15 serves slot 0 of the block now arriving.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch <= 1'b0;
        end else begin
            fetch <= fetch_due;
        end
    end

    always_ff @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_slot <= '0;
            fetch_block <= '0;
            fetch_old <= 1'b0;
            fetch_first <= 1'b0;
            fetch_boundary <= 1'b0;
        end else begin
            if (fetch_due) begin
                fetch_slot <= slot_num + 4'd1;
                fetch_block <= next_block ? block_num : proc_block;
                fetch_old <= next_block ? block_old : proc_old;
                fetch_first <= next_block ? proc_last : proc_first;
                fetch_boundary <= next_block && proc_last;
            end
        end
    end

    timer_done_before_next_block: assert property (@(posedge clk) disable iff (!rst_n)
        !(block_done && timer_run));

endmodule
