// Span record walk and stream output.
// After an integration's last unwrap the table is read in repeater order,
// up to four reads ahead of the stream, and each span beat carries the
// difference of repeater r and r - 1, whose phase and valid bit are kept in
// a register. A walk that is still reading when the next integration's
// first result wants the table is cut and ends with an abort beat.

module record_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        walk_start,
    input  logic        walk_enable,
    input  logic [6:0]  walk_nrep,
    input  logic [13:0] walk_seq,
    input  logic [1:0]  int_clip,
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

    input  logic        overrun_clear,
    output logic [15:0] overrun
);

    localparam int DEPTH = 4;

    // Walk state
    logic        pending;
    logic [6:0]  pending_nrep;
    logic [13:0] pending_seq;
    logic        walking;
    logic        abort_due;
    logic [6:0]  nrep;
    logic [13:0] seq;
    logic        out_free;
    logic        cut;
    logic        start;
    logic        send_abort;

    assign out_free = !m_axis_tvalid || m_axis_tready;
    assign cut = cut_request && (walking || pending);
    assign cut_done = !walking && !pending;

    // Reads in flight and returned words
    logic [6:0]  requested;
    logic [2:0]  outstanding;
    logic [2:0]  stored;
    logic [2:0]  tokens;
    logic        want_read;
    logic [24:0] fifo [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic        push;
    logic        pop;

    assign start = pending && !walking && !abort_due && !cut_request && out_free && !rec_req && (outstanding == 3'd0);
    assign send_abort = abort_due && !walking && out_free;

    assign tokens = outstanding + stored + 3'(rec_req);
    assign want_read = walking && !cut_request && (requested < nrep) && (tokens < 3'(DEPTH));
    assign push = rec_rvalid && walking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_req <= 1'b0;
            rec_addr <= '0;
            requested <= '0;
            outstanding <= '0;
        end else begin
            if (start) begin
                requested <= '0;
            end else if ((!rec_req || rec_gnt) && want_read) begin
                requested <= requested + 7'd1;
            end

            if (!rec_req || rec_gnt) begin
                rec_req <= want_read;
                rec_addr <= requested[5:0];
            end

            outstanding <= outstanding + 3'(rec_req && rec_gnt) - 3'(rec_rvalid);
        end
    end

    assign rec_we = 1'b0;
    assign rec_wdata = '0;
    assign rec_wmask = '0;
    assign rec_lock = 1'b0;

    // Span beat from the oldest word
    logic [23:0] head_phase;
    logic        head_valid;
    logic [6:0]  beat_rep;
    logic [23:0] previous_phase;
    logic        previous_valid;
    logic        flagged;
    logic [23:0] difference;
    logic        send_span;
    logic        final_span;

    assign head_phase = fifo[read_pointer][23:0];
    assign head_valid = fifo[read_pointer][24];
    assign flagged = !(head_valid && previous_valid);
    assign difference = flagged ? 24'd0 : head_phase - previous_phase;
    assign final_span = (beat_rep == nrep - 7'd1);

    // Repeater 0 gives no beat of its own
    assign send_span = walking && !cut_request && (stored != 3'd0) && (beat_rep != 7'd0) && out_free;
    assign pop = walking && !cut_request && (stored != 3'd0) && ((beat_rep == 7'd0) || out_free);

    // The word queue is clocked only when a word returns from the table
    logic fifo_clk;

    lpc_clk_gate u_fifo_gate (
        .clk     (clk),
        .en      (push),
        .test_en (test_en),
        .gclk    (fifo_clk)
    );

    always_ff @(posedge fifo_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                fifo[entry] <= '0;
            end
        end else if (push && !start && !cut) begin
            fifo[write_pointer] <= {tbl_rdata[37], tbl_rdata[61:38]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            beat_rep <= '0;
            previous_phase <= '0;
            previous_valid <= 1'b0;
        end else if (start || cut) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            beat_rep <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end

            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
                beat_rep <= beat_rep + 7'd1;
                previous_phase <= head_phase;
                previous_valid <= head_valid;
            end

            stored <= stored + 3'(push) - 3'(pop);
        end
    end

    // Packet sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_nrep <= '0;
            pending_seq <= '0;
            walking <= 1'b0;
            abort_due <= 1'b0;
            nrep <= '0;
            seq <= '0;
        end else begin
            if (walk_start && walk_enable) begin
                pending <= 1'b1;
                pending_nrep <= walk_nrep;
                pending_seq <= walk_seq;
            end else if (start || (cut && pending)) begin
                pending <= 1'b0;
            end

            if (start) begin
                walking <= (pending_nrep > 7'd1);
                nrep <= pending_nrep;
                seq <= pending_seq;
            end else if (cut && walking) begin
                walking <= 1'b0;
                abort_due <= 1'b1;
            end else if (send_span && final_span) begin
                walking <= 1'b0;
            end else if (send_abort) begin
                abort_due <= 1'b0;
            end
        end
    end

    // Stream register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= '0;
            m_axis_tlast <= 1'b0;
        end else if (start) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tdata <= {2'b10, pending_seq, overrun[7:0], int_clip[pending_seq[0]], pending_nrep};
            m_axis_tlast <= (pending_nrep <= 7'd1);
        end else if (send_span) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tdata <= {1'b0, flagged, beat_rep[5:0], difference};
            m_axis_tlast <= final_span;
        end else if (send_abort) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tdata <= {2'b11, seq, 16'd0};
            m_axis_tlast <= 1'b1;
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    // Walks cut or skipped, held at the top of the range. A cut in the
    // cycle of a clear is counted after it, so that no cut goes unseen.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= '0;
        end else if (overrun_clear) begin
            overrun <= {15'd0, cut};
        end else if (cut && overrun != 16'hFFFF) begin
            overrun <= overrun + 16'd1;
        end
    end

endmodule
