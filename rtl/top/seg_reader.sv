// Segment reader.
// For each fetch the partitions are served in turn: the repeater's delay
// is read from the table, u0 = t0 - d - (LAGS - 1) gives the four history words
// and the chip offset, and the segment leaves on the partition's own bus as the
// start parity and nine beats of 16 chips, each aligned from the held words by
// a 16-bit barrel shifter. A segment that needs chips from before reset, or has
// a delay under 512, is sent as zeros and marks its repeater invalid for the
// integration. At an integration boundary the table is first walked with locked
// read-modify-writes that move every pending delay into force.

module seg_reader #(
    parameter int LAGS = 32,
    parameter int PARTS = 4,
    parameter int HIST_ADDR_BITS = 9,
    localparam int PART_BITS = $clog2(PARTS),
    localparam int REPEATERS = 16 * PARTS
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fetch,
    input  logic [3:0]   fetch_slot,
    input  logic [9:0]   fetch_block,
    input  logic         fetch_old,
    input  logic         fetch_first,
    input  logic         fetch_boundary,

    output logic         seg_req,
    output logic         seg_we,
    output logic [5:0]   seg_addr,
    output logic [63:0]  seg_wdata,
    output logic [63:0]  seg_wmask,
    output logic         seg_lock,
    input  logic         seg_gnt,
    input  logic         seg_rvalid,
    input  logic [63:0]  tbl_rdata,

    output logic         hist_rd_en,
    output logic [4*HIST_ADDR_BITS-1:0] hist_rd_addr,
    input  logic [255:0] hist_rd_data,

    output logic [PARTS-1:0] beat_valid,
    output logic [16*PARTS-1:0] beat_data,

    output logic [REPEATERS-1:0] inv_mark
);

    // Table word fields
    localparam int FORCE_LSB = 0;
    localparam int PENDING_LSB = 18;
    localparam int PENDING_FLAG = 36;
    localparam logic [63:0] PROMOTE_MASK = (64'h1 << PENDING_FLAG) | 64'h3FFFF;

    // Table reads of one fetch are this far apart, so that each segment finds
    // the read register free
    localparam int READ_SPACING = 10;
    localparam int WALK_DEPTH = 2;

    typedef enum logic [1:0] {
        IDLE,
        WALK,
        READ
    } state_t;

    state_t state;

    // Fetch context
    logic [3:0]  slot;
    logic        first;
    logic        old;
    logic [19:0] base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
            first <= 1'b0;
            old <= 1'b0;
            base <= '0;
        end else if (fetch) begin
            slot <= fetch_slot;
            first <= fetch_first;
            old <= fetch_old;
            base <= {2'b00, fetch_block, 8'd0} - 20'(LAGS - 1);
        end
    end

    // Boundary walk
    // Two locked reads go out, then each word is written back in the cycle its
    // data returns. The write is always granted at once, because no other
    // requester can win the table while this one asks every cycle or holds the
    // lock.
    logic [6:0] walk_read;
    logic [6:0] walk_written;
    logic [1:0] walk_outstanding;
    logic       walk_read_req;
    logic       walk_write_req;

    assign walk_write_req = (state == WALK) && seg_rvalid;
    assign walk_read_req = (state == WALK) && !seg_rvalid && !walk_read[6] && (walk_outstanding < 2'(WALK_DEPTH));

    // Segment reads
    logic [PART_BITS:0] read_part;
    logic [3:0] read_wait;
    logic       seg_read_req;

    assign seg_read_req = (state == READ) && !read_part[PART_BITS] && (read_wait == 4'd0);

    // Table port
    assign seg_req = walk_write_req || walk_read_req || seg_read_req;
    assign seg_we = walk_write_req;
    assign seg_lock = walk_read_req;

    always_comb begin
        seg_addr = 6'({slot, read_part[PART_BITS-1:0]});
        if (walk_write_req) begin
            seg_addr = walk_written[5:0];
        end else if (walk_read_req) begin
            seg_addr = walk_read[5:0];
        end
    end

    assign seg_wdata = 64'(tbl_rdata[PENDING_LSB +: 18]) << FORCE_LSB;
    assign seg_wmask = tbl_rdata[PENDING_FLAG] ? PROMOTE_MASK : 64'd0;

    // Sequencing
    logic read_granted;

    assign read_granted = seg_gnt && !seg_we;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            walk_read <= '0;
            walk_written <= '0;
            walk_outstanding <= '0;
            read_part <= '0;
            read_wait <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (fetch) begin
                        state <= fetch_boundary ? WALK : READ;
                        walk_read <= '0;
                        walk_written <= '0;
                        walk_outstanding <= '0;
                        read_part <= '0;
                        read_wait <= '0;
                    end
                end
                WALK: begin
                    if (read_granted) begin
                        walk_read <= walk_read + 7'd1;
                    end
                    if (walk_write_req) begin
                        walk_written <= walk_written + 7'd1;
                    end
                    walk_outstanding <= walk_outstanding + 2'(read_granted) - 2'(seg_rvalid);
                    if (walk_written == 7'd64) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (read_granted) begin
                        read_part <= read_part + (PART_BITS + 1)'(1);
                        read_wait <= 4'(READ_SPACING - 1);
                    end else if (read_wait != 4'd0) begin
                        read_wait <= read_wait - 4'd1;
                    end
                    if (read_part[PART_BITS]) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Stage A: segment start and validity
    // Reads return in order, so a count gives each one's partition.
    logic        delay_back;
    logic [17:0] delay;
    logic [19:0] start;
    logic        too_early;
    logic        too_short;
    logic [PART_BITS-1:0] back_part;

    assign delay_back = seg_rvalid && (state != WALK);
    assign delay = tbl_rdata[FORCE_LSB +: 18];
    assign start = base - {2'b00, delay};
    assign too_early = start[19] && !old;
    assign too_short = (delay < 18'd512);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_part <= '0;
        end else if (fetch) begin
            back_part <= '0;
        end else if (delay_back) begin
            back_part <= back_part + PART_BITS'(1);
        end
    end

    logic        a_valid;
    logic [HIST_ADDR_BITS+8:0] a_start;
    logic        a_invalid;
    logic [PART_BITS-1:0] a_part;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_start <= '0;
            a_invalid <= 1'b0;
            a_part <= '0;
        end else begin
            a_valid <= delay_back;
            if (delay_back) begin
                a_start <= start[HIST_ADDR_BITS+8:0];
                a_invalid <= too_early || too_short;
                a_part <= back_part;
            end
        end
    end

    // Invalid marks
    // Kept inverted so that every repeater comes out of reset marked, since
    // slot 0 of block 0 is never fetched.
    logic [REPEATERS-1:0] seg_good;
    logic [4+PART_BITS-1:0] a_rep;

    assign a_rep = {slot, a_part};
    assign inv_mark = ~seg_good;

    // Clocked only when a segment's validity is known, once a slot and partition
    logic good_clk;

    lpc_clk_gate u_good_gate (
        .clk     (clk),
        .en      (a_valid),
        .test_en (scan_en),
        .gclk    (good_clk)
    );

    always_ff @(posedge good_clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_good <= '0;
        end else if (a_valid) begin
            seg_good[a_rep] <= !a_invalid && (first || seg_good[a_rep]);
        end
    end

    // Stage B: history addresses
    // Chip c = u0 / 2 lies in word c / 64, in SRAM (c / 64) mod 4. Banks below
    // the first bank hold the words of the next address, and the row wraps
    // with the history.
    logic [HIST_ADDR_BITS-1:0] first_row;
    logic [1:0] first_bank;
    logic [HIST_ADDR_BITS-1:0] next_row;
    logic [4*HIST_ADDR_BITS-1:0] rows;

    assign first_row = a_start[HIST_ADDR_BITS+8:9];
    assign first_bank = a_start[8:7];
    assign next_row = first_row + HIST_ADDR_BITS'(1);

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            rows[HIST_ADDR_BITS * bank +: HIST_ADDR_BITS] = (2'(bank) < first_bank) ? next_row : first_row;
        end
    end

    logic       b_valid;
    logic [7:0] b_shift;
    logic       b_parity;
    logic       b_invalid;
    logic [PART_BITS-1:0] b_part;
    logic       stage_clk;

    // Stage B and C fields are clocked only while a segment passes
    lpc_clk_gate u_stage_gate (
        .clk     (clk),
        .en      (a_valid | b_valid),
        .test_en (scan_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_rd_en <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            hist_rd_en <= a_valid && !a_invalid;
            b_valid <= a_valid;
        end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_rd_addr <= '0;
            b_shift <= '0;
            b_parity <= 1'b0;
            b_invalid <= 1'b0;
            b_part <= '0;
        end else begin
            if (a_valid) begin
                hist_rd_addr <= rows;
                b_shift <= a_start[8:1];
                b_parity <= a_start[0];
                b_invalid <= a_invalid;
                b_part <= a_part;
            end
        end
    end

    // Stage C: SRAM access
    logic       c_valid;
    logic [7:0] c_shift;
    logic       c_parity;
    logic       c_invalid;
    logic [PART_BITS-1:0] c_part;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= b_valid;
        end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            c_shift <= '0;
            c_parity <= 1'b0;
            c_invalid <= 1'b0;
            c_part <= '0;
        end else begin
            if (b_valid) begin
                c_shift <= b_shift;
                c_parity <= b_parity;
                c_invalid <= b_invalid;
                c_part <= b_part;
            end
        end
    end

    // Stage D: read register
    // SRAM read data goes into this register with no logic in between. Its
    // clock is gated, so the word stays for the ten beats of its segment.
    logic         read_clk;
    logic [255:0] read_word;

    lpc_clk_gate u_read_gate (
        .clk     (clk),
        .en      (c_valid),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else begin
            read_word <= hist_rd_data;
        end
    end

    // Beats: parity first, then nine beats of 16 chips
    // Chip i of the segment sits at bit (u0 / 2 + i) mod 256 of the read
    // word, so beat b takes 32 bits from 16-bit slices k and k + 1, with
    // k = (u0 / 2) / 16 + b - 1, and shifts them by (u0 / 2) mod 16.
    logic [3:0]  beat_count;
    logic [3:0]  slice;
    logic [3:0]  fine;
    logic        parity;
    logic        invalid;
    logic [PART_BITS-1:0] part;
    logic [31:0] window;
    logic [15:0] chips;
    logic [15:0] beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= '0;
            slice <= '0;
            fine <= '0;
            parity <= 1'b0;
            invalid <= 1'b0;
            part <= '0;
        end else if (c_valid) begin
            beat_count <= 4'd10;
            slice <= c_shift[7:4];
            fine <= c_shift[3:0];
            parity <= c_parity;
            invalid <= c_invalid;
            part <= c_part;
        end else if (beat_count != 4'd0) begin
            beat_count <= beat_count - 4'd1;
            if (beat_count != 4'd10) begin
                slice <= slice + 4'd1;
            end
        end
    end

    always_comb begin
        window = '0;
        for (int index = 0; index < 16; index++) begin
            if (slice == 4'(index)) begin
                window = {read_word[16 * ((index + 1) % 16) +: 16], read_word[16 * index +: 16]};
            end
        end
    end

    assign chips = 16'(window >> fine);

    always_comb begin
        beat = chips;
        if (beat_count == 4'd10) begin
            beat = {15'd0, parity};
        end
        if (invalid) begin
            beat = '0;
        end
    end

    // Beat register in the hub, then output registers placed at each
    // partition
    logic        beat_valid_q;
    logic [15:0] beat_q;
    logic [PART_BITS-1:0] part_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            beat_q <= '0;
            part_q <= '0;
        end else begin
            beat_valid_q <= (beat_count != 4'd0);
            beat_q <= (beat_count != 4'd0) ? beat : 16'd0;
            part_q <= part;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= '0;
            beat_data <= '0;
        end else begin
            for (int index = 0; index < PARTS; index++) begin
                beat_valid[index] <= beat_valid_q && (part_q == PART_BITS'(index));
                beat_data[16 * index +: 16] <= (beat_valid_q && (part_q == PART_BITS'(index))) ? beat_q : 16'd0;
            end
        end
    end

    // Checks
    word_held_for_its_beats: assert property (@(posedge clk) disable iff (!rst_n)
        !c_valid || (beat_count <= 4'd1));

    walk_write_granted: assert property (@(posedge clk) disable iff (!rst_n)
        !walk_write_req || seg_gnt);

    fetch_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
        !fetch || (state == IDLE));

endmodule
