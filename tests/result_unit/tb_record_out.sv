// Span packets against the table, with a stalling host, cuts, skipped walks and clears of the count
`timescale 1ns / 1ps

module tb_record_out;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_en = 1'b0;
    logic        walk_start = 1'b0;
    logic        walk_enable = 1'b0;
    logic [6:0]  walk_nrep = '0;
    logic [13:0] walk_seq = '0;
    logic [1:0]  int_clip = '0;
    logic        cut_request = 1'b0;
    logic        cut_done;
    logic        rec_req;
    logic        rec_we;
    logic [5:0]  rec_addr;
    logic [63:0] rec_wdata;
    logic [63:0] rec_wmask;
    logic        rec_lock;
    logic        rec_gnt;
    logic        rec_rvalid;
    logic [63:0] tbl_rdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic        overrun_clear = 1'b0;
    logic [15:0] overrun;
    logic        busy = 1'b0;
    logic        unw_gnt;
    logic        unw_rvalid;

    always #5 clk = !clk;

    record_out dut (.*);

    table_model #(.LATENCY(2)) memory (
        .clk, .busy,
        .unw_req(1'b0), .unw_we(1'b0), .unw_addr(6'd0), .unw_wdata(64'd0), .unw_wmask(64'd0),
        .unw_gnt, .unw_rvalid,
        .rec_req, .rec_we, .rec_addr, .rec_wdata, .rec_wmask, .rec_gnt, .rec_rvalid,
        .tbl_rdata
    );

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Host
    int host_mode = 0;

    always @(posedge clk) begin
        case (host_mode)
            0: m_axis_tready <= 1'b1;
            1: m_axis_tready <= ($urandom % 2 == 0);
            2: m_axis_tready <= 1'b0;
            default: m_axis_tready <= ($urandom % 10 == 0);
        endcase
        busy <= ($urandom % 4 == 0);
    end

    task automatic fill_table();
        for (int r = 0; r < 64; r++) begin
            memory.memory[r] = {$urandom, $urandom};
            memory.memory[r][63:62] = 2'b00;
            if ($urandom % 8 == 0) begin
                memory.memory[r][37] = 1'b0;
            end
        end
    endtask

    // Walks issued, oldest first
    typedef struct {
        int          seq;
        int          nrep;
        logic [63:0] words [64];
        int          cut_at;
    } walk_t;

    walk_t walks [$];
    walk_t current;
    bit    in_packet = 1'b0;
    bit    start_wanted = 1'b0;
    bit    start_enable;
    int    start_nrep;
    int    start_seq;
    bit    cut_wanted = 1'b0;
    int    cuts_issued = 0;
    int    expected_overrun = 0;

    bit    hammer = 1'b0;
    int    hammer_phase = 0;

    // Cycle of a planned cut, and of a clear of the count
    int    cut_cycle = -1;
    int    clear_cycle = -1;

    always @(posedge clk) begin
        overrun_clear <= (cycle + 1 == clear_cycle);
    end

    // In hammer mode each walk is cut in the cycle after its start, so it is skipped
    always @(posedge clk) begin
        walk_start <= 1'b0;
        if (hammer) begin
            hammer_phase <= (hammer_phase + 1) % 3;
            walk_start <= (hammer_phase == 0);
            walk_enable <= 1'b1;
            walk_nrep <= 7'd64;
            if (hammer_phase == 0) begin
                expected_overrun++;
            end
        end else if (start_wanted) begin
            walk_start <= 1'b1;
            walk_enable <= start_enable;
            walk_nrep <= 7'(start_nrep);
            walk_seq <= 14'(start_seq);
            if (start_enable) begin
                automatic walk_t entry;
                entry.seq = start_seq;
                entry.nrep = start_nrep;
                entry.cut_at = -1;
                for (int r = 0; r < 64; r++) begin
                    entry.words[r] = memory.memory[r];
                end
                walks.push_back(entry);
            end
            start_wanted = 1'b0;
        end
    end

    // Unwrap stand-in: request, wait for the walk to let go, then rewrite the table
    always @(posedge clk) begin
        if (hammer) begin
            cut_request <= (hammer_phase == 1);
        end else if (cut_wanted && !cut_request && (cut_cycle < 0 || cycle + 1 == cut_cycle)) begin
            cut_request <= 1'b1;
            for (int n = 0; n < walks.size(); n++) begin
                if (walks[n].cut_at < 0) begin
                    walks[n].cut_at = cycle + 1;
                end
            end
            if (in_packet && current.cut_at < 0) begin
                current.cut_at = cycle + 1;
            end
        end else if (cut_request && cut_done) begin
            cut_request <= 1'b0;
            cut_wanted = 1'b0;
            cuts_issued++;
            fill_table();
        end
    end

    // Stream rules
    logic        held;
    logic [31:0] held_data;
    logic        held_last;
    int          packet_seq;
    int          next_rep;
    int          first_offer;
    int          complete = 0;
    int          aborted = 0;
    int          skipped = 0;
    logic [15:0] overrun_formed;
    logic [1:0]  clip_formed;
    int          clear_in_forming = 0;

    initial held = 1'b0;

    // The header carries the count of the cycle before its first offer, and
    // the clip flag of its parity from that cycle. The flags follow a shift
    // register of their own, which leaves the test's random draws as they were.
    logic [15:0] clip_pattern = 16'hACE1;

    always @(posedge clk) begin
        overrun_formed <= overrun;
        clip_formed <= int_clip;
        clip_pattern <= {clip_pattern[14:0], clip_pattern[15] ^ clip_pattern[13] ^ clip_pattern[12] ^ clip_pattern[10]};
        int_clip <= clip_pattern[1:0];
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (held && (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tlast != held_last)) begin
                $display("ERROR: beat changed before it was accepted at cycle %0d", cycle);
                errors++;
            end
            if (m_axis_tvalid && !held) begin
                first_offer = cycle;
                check_offer();
            end
            held <= m_axis_tvalid && !m_axis_tready;
            held_data <= m_axis_tdata;
            held_last <= m_axis_tlast;
        end
    end

    // Rules for a beat, at its first offer
    task automatic check_offer();
        logic [31:0] beat;
        beat = m_axis_tdata;
        if (!in_packet) begin
            if (beat[31:30] != 2'b10) begin
                $display("ERROR: packet starts with %h", beat);
                errors++;
                return;
            end
            while (walks.size() != 0 && walks[0].seq != int'(beat[29:16])) begin
                if (walks[0].cut_at < 0) begin
                    $display("ERROR: walk %0d skipped without a cut", walks[0].seq);
                    errors++;
                end
                skipped++;
                expected_overrun++;
                void'(walks.pop_front());
            end
            if (walks.size() == 0) begin
                $display("ERROR: header %h for no walk", beat);
                errors++;
                return;
            end
            current = walks.pop_front();
            if (current.cut_at >= 0 && current.cut_at < cycle) begin
                $display("ERROR: header of walk %0d offered after its cut", current.seq);
                errors++;
            end
            if (beat[15:8] != overrun_formed[7:0] || beat[7] != clip_formed[beat[16]] || int'(beat[6:0]) != current.nrep) begin
                $display("ERROR: header %h, overrun %h, clip flags %b, N %0d", beat, overrun_formed, clip_formed,
                         current.nrep);
                errors++;
            end
            if (overrun_formed != 16'd0 && overrun == 16'd0 && beat[15:8] != 8'd0) begin
                clear_in_forming++;
            end
            if (m_axis_tlast != (current.nrep == 1)) begin
                $display("ERROR: header tlast %0d with N %0d", m_axis_tlast, current.nrep);
                errors++;
            end
            in_packet = !m_axis_tlast;
            next_rep = 1;
            if (m_axis_tlast) begin
                complete++;
            end
        end else if (beat[31:30] == 2'b11) begin
            if (beat != {2'b11, 14'(current.seq), 16'd0} || !m_axis_tlast) begin
                $display("ERROR: abort beat %h tlast %0d for walk %0d", beat, m_axis_tlast, current.seq);
                errors++;
            end
            if (current.cut_at < 0) begin
                $display("ERROR: walk %0d aborted without a cut", current.seq);
                errors++;
            end
            in_packet = 1'b0;
            aborted++;
            expected_overrun++;
        end else begin
            automatic logic [63:0] far = current.words[next_rep];
            automatic logic [63:0] near = current.words[next_rep - 1];
            automatic bit flag = !(far[37] && near[37]);
            automatic logic [23:0] difference = flag ? 24'd0 : far[61:38] - near[61:38];
            automatic logic [31:0] expected = {1'b0, flag, 6'(next_rep), difference};
            automatic bit final_span = (next_rep == current.nrep - 1);
            if (beat != expected || m_axis_tlast != final_span) begin
                $display("ERROR: walk %0d span %0d beat %h tlast %0d, expected %h %0d",
                         current.seq, next_rep, beat, m_axis_tlast, expected, final_span);
                errors++;
            end
            if (final_span && current.cut_at >= 0 && current.cut_at < cycle) begin
                $display("ERROR: walk %0d offered its last span after the cut", current.seq);
                errors++;
            end
            next_rep++;
            if (final_span) begin
                in_packet = 1'b0;
                complete++;
            end
        end
    endtask

    // Scenario helpers
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Every walk after the first follows results of the next integration, so a cut request
    task automatic cut();
        cut_wanted = 1'b1;
        wait (!cut_wanted);
    endtask

    int walks_started = 0;

    task automatic start(input bit enable, input int nrep, input int seq);
        if (walks_started != 0) begin
            cut();
        end
        walks_started++;
        start_enable = enable;
        start_nrep = nrep;
        start_seq = seq;
        start_wanted = 1'b1;
        wait (!start_wanted);
    endtask

    task automatic drain();
        host_mode = 0;
        wait_cycles(20);
        wait (!in_packet && !m_axis_tvalid);
        wait_cycles(5);
    endtask

    // A walk held by the host and cut 6 cycles later, with a clear of the
    // count offset cycles from the cut
    task automatic cut_with_clear(input int offset);
        logic [15:0] previous;
        logic [15:0] expected;
        host_mode = 2;
        start(1'b1, 6, next_seq());
        wait_cycles(12);
        previous = overrun;
        cut_cycle = cycle + 6;
        clear_cycle = cut_cycle + offset;
        cut();
        wait_cycles(4);
        cut_cycle = -1;
        clear_cycle = -1;
        expected = (offset <= 0) ? 16'd1 : 16'd0;
        if (overrun != expected) begin
            $display("ERROR: clear %0d cycles from a cut left overrun %0d, expected %0d (was %0d)", offset, overrun,
                     expected, previous);
            errors++;
        end
        drain();
        expected_overrun = int'(overrun);
    endtask

    // A clear issued offset cycles after a walk start, against the forming header
    task automatic clear_near_header(input int offset);
        host_mode = 2;
        clear_cycle = cycle + 1 + offset;
        start(1'b1, 6, next_seq());
        wait_cycles(offset + 8);
        clear_cycle = -1;
        if (overrun != 16'd0) begin
            $display("ERROR: overrun %0d after a clear with a header under way", overrun);
            errors++;
        end
        expected_overrun = 0;
        drain();
    endtask

    int seq = 16370;

    function automatic int next_seq();
        seq = (seq + 1) % 16384;
        return seq;
    endfunction

    initial begin
        fill_table();
        wait_cycles(3);
        rst_n <= 1'b1;
        wait_cycles(3);

        // Full walks, fast and slow host
        host_mode = 0;
        start(1'b1, 64, next_seq());
        drain();
        host_mode = 1;
        start(1'b1, 64, next_seq());
        wait_cycles(400);
        drain();
        host_mode = 3;
        start(1'b1, 2, next_seq());
        wait_cycles(100);
        drain();

        // N = 1 and a disabled integration
        start(1'b1, 1, next_seq());
        drain();
        start(1'b0, 64, next_seq());
        wait_cycles(100);
        if (m_axis_tvalid) begin
            $display("ERROR: packet for a disabled integration");
            errors++;
        end

        // Stalled host: the header is held, then the abort follows
        host_mode = 2;
        start(1'b1, 5, next_seq());
        wait_cycles(30);
        cut();
        wait_cycles(100);
        drain();

        // Cut midway through a slow walk
        host_mode = 3;
        start(1'b1, 64, next_seq());
        wait_cycles(60);
        cut();
        drain();

        // Next walk waits behind a held abort and is skipped by the following cut
        host_mode = 2;
        start(1'b1, 64, next_seq());
        wait_cycles(10);
        cut();
        start(1'b1, 64, next_seq());
        wait_cycles(50);
        cut();
        host_mode = 1;
        wait_cycles(50);
        start(1'b1, 64, next_seq());
        drain();

        // The cut at every position of a short walk
        for (int delay = 0; delay < 24; delay++) begin
            for (int mode = 0; mode < 2; mode++) begin
                host_mode = mode;
                fill_table();
                start(1'b1, 4 + (delay % 3), next_seq());
                wait_cycles(delay);
                cut();
                drain();
            end
        end

        // Cut while the host is stalled on the final beat: no abort
        host_mode = 2;
        start(1'b1, 1, next_seq());
        wait_cycles(10);
        cut();
        drain();
        if (overrun != 16'(expected_overrun)) begin
            $display("ERROR: overrun %0d after a late cut, expected %0d", overrun, expected_overrun);
            errors++;
        end

        // Clears from two cycles before a cut to two after: a cut in the
        // cycle of the clear is counted after it
        for (int offset = -2; offset <= 2; offset++) begin
            for (int again = 0; again < 3; again++) begin
                host_mode = 1;
                start(1'b1, 3, next_seq());
                wait_cycles(4);
                cut();
                drain();
            end
            cut_with_clear(offset);
        end

        // Clears around the cycle in which a header is formed
        for (int offset = 0; offset < 6; offset++) begin
            for (int again = 0; again < 2; again++) begin
                host_mode = 2;
                start(1'b1, 3, next_seq());
                wait_cycles(4);
                cut();
                drain();
            end
            clear_near_header(offset);
        end
        if (clear_in_forming == 0) begin
            $display("ERROR: no clear met a header in the cycle it was formed");
            errors++;
        end

        // Random walks, host and cuts
        for (int n = 0; n < 60; n++) begin
            host_mode = $urandom % 4;
            start(($urandom % 8) != 0, 1 + ($urandom % 64), next_seq());
            wait_cycles($urandom % 200);
            if ($urandom % 2) begin
                cut();
            end
        end
        drain();

        $display("record_out: %0d complete, %0d aborted, %0d skipped, overrun %0d", complete, aborted, skipped, overrun);
        if (overrun != 16'(expected_overrun + walks.size()) || walks.size() > 1) begin
            $display("ERROR: overrun %0d, expected %0d", overrun, expected_overrun + walks.size());
            errors++;
        end
        while (walks.size() != 0) begin
            void'(walks.pop_front());
            expected_overrun++;
        end

        // The count holds at 0xFFFF and the header shows its low byte
        host_mode = 0;
        hammer = 1'b1;
        wait (overrun == 16'hFFFF);
        wait_cycles(30);
        hammer = 1'b0;
        wait_cycles(5);
        if (overrun != 16'hFFFF || m_axis_tvalid) begin
            $display("ERROR: overrun %h after saturation", overrun);
            errors++;
        end
        fill_table();
        start(1'b1, 8, next_seq());
        drain();

        // A clear brings the count back from saturation
        clear_cycle = cycle + 3;
        wait_cycles(4);
        clear_cycle = -1;
        if (overrun != 16'd0) begin
            $display("ERROR: overrun %h after a clear at saturation", overrun);
            errors++;
        end
        expected_overrun = 0;
        host_mode = 2;
        start(1'b1, 8, next_seq());
        wait_cycles(10);
        cut();
        drain();
        if (overrun != 16'd1) begin
            $display("ERROR: overrun %0d after a clear and a cut", overrun);
            errors++;
        end

        // Reset in the middle of a held packet: the stream falls at once and the count clears
        host_mode = 2;
        start(1'b1, 64, next_seq());
        wait_cycles(40);
        #3;
        rst_n = 1'b0;
        #1;
        if (m_axis_tvalid || overrun != 16'd0 || !cut_done || rec_req) begin
            $display("ERROR: reset left tvalid %0d overrun %0d cut_done %0d rec_req %0d", m_axis_tvalid, overrun, cut_done, rec_req);
            errors++;
        end
        wait_cycles(20);
        in_packet = 1'b0;
        held = 1'b0;
        walks.delete();
        expected_overrun = 0;
        rst_n <= 1'b1;
        host_mode = 0;
        fill_table();
        start(1'b1, 10, next_seq());
        drain();
        if (overrun != 16'd0) begin
            $display("ERROR: overrun %0d after reset", overrun);
            errors++;
        end

        if (complete == 0 || aborted < 10 || skipped < 10) begin
            $display("ERROR: too few cases reached");
            errors++;
        end

        if (errors != 0) begin
            $display("FAIL record_out: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS record_out");
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL record_out: timeout");
        $fatal(1);
    end

endmodule
