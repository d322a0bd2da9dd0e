// Unit test of the sample spine, sequencer, probe, history, table and segment reader,
// sized as in lpc_top, or as in lpc_top_r32 when LPC_R32 is defined
`timescale 1ns / 1ps

module seg_tb;

    localparam int LAGS = 32;
    localparam int SLOT_CYCLES = 256 + LAGS;
    localparam int CHIPS = (256 + LAGS) / 2;
`ifdef LPC_R32
    localparam int PARTS = 2;
    localparam int HIST_ADDR_BITS = 8;
    localparam int DELAY_MAX = 130400;
`else
    localparam int PARTS = 4;
    localparam int HIST_ADDR_BITS = 9;
    localparam int DELAY_MAX = 261500;
`endif
    localparam int REPEATERS = 16 * PARTS;

    // Run settings
    int unsigned blocks = 24;
    int unsigned seed = 1;
    int          far = 0;
    int          resets = 1;
    int          jitter = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    longint cycle = 0;

    always #4.34 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Stimulus
    logic        rx_valid = 1'b0;
    logic [11:0] rx_i = '0;
    logic [11:0] rx_q = '0;
    logic        cfg_enable = 1'b0;
    logic [6:0]  cfg_nrep = 7'(REPEATERS);
    logic [6:0]  cfg_intblk = 7'd64;

    // Table requesters driven by the bench
    logic        unw_req = 1'b0;
    logic        unw_we = 1'b0;
    logic [5:0]  unw_addr = '0;
    logic [63:0] unw_wdata = '0;
    logic [63:0] unw_wmask = '0;
    logic        unw_lock = 1'b0;
    logic        rec_req = 1'b0;
    logic [5:0]  rec_addr = '0;
    logic        apb_req = 1'b0;
    logic        apb_we = 1'b0;
    logic [5:0]  apb_addr = '0;
    logic [63:0] apb_wdata = '0;
    logic [63:0] apb_wmask = '0;

    // Units under test
    logic         smp_strobe;
    logic         smp_clip;
    logic         block_begin;
    logic         sample_even;
    logic         west_valid;
    logic [23:0]  west_data;
    logic         west_first;
    logic         east_valid;
    logic [23:0]  east_data;
    logic         east_first;
    logic         ctl_west_start;
    logic         ctl_west_first;
    logic         ctl_west_last;
    logic         ctl_east_start;
    logic         ctl_east_first;
    logic         ctl_east_last;
    logic         fetch;
    logic [3:0]   fetch_slot;
    logic [9:0]   fetch_block;
    logic         fetch_old;
    logic         fetch_first;
    logic         fetch_boundary;
    logic         ctx_valid;
    logic         ctx_enable;
    logic [6:0]   ctx_nrep;
    logic [13:0]  ctx_seq;
    logic [1:0]   int_clip;
    logic         force_enable;
    logic [6:0]   force_nrep;
    logic [6:0]   force_intblk;
    logic [13:0]  int_seq;
    logic         probe_valid;
    logic         probe_chip;
    logic         hist_rd_en;
    logic [4*HIST_ADDR_BITS-1:0] hist_rd_addr;
    logic [255:0] hist_rd_data;
    logic         seg_req;
    logic         seg_we;
    logic [5:0]   seg_addr;
    logic [63:0]  seg_wdata;
    logic [63:0]  seg_wmask;
    logic         seg_lock;
    logic         seg_gnt;
    logic         seg_rvalid;
    logic         unw_gnt;
    logic         unw_rvalid;
    logic         rec_gnt;
    logic         rec_rvalid;
    logic         apb_gnt;
    logic         apb_rvalid;
    logic [63:0]  tbl_rdata;
    logic         table_ready;
    logic [PARTS-1:0]     beat_valid;
    logic [16*PARTS-1:0]  beat_data;
    logic [REPEATERS-1:0] inv_mark;

    rx_in u_rx_in (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_en     (1'b0),
        .rx_valid    (rx_valid),
        .rx_i        (rx_i),
        .rx_q        (rx_q),
        .block_begin (block_begin),
        .smp_strobe  (smp_strobe),
        .smp_clip    (smp_clip),
        .west_valid  (west_valid),
        .west_data   (west_data),
        .west_first  (west_first),
        .east_valid  (east_valid),
        .east_data   (east_data),
        .east_first  (east_first)
    );

    sequencer #(
        .LAGS       (LAGS),
        .NREP_RESET (REPEATERS)
    ) u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_en        (1'b0),
        .smp_strobe     (smp_strobe),
        .smp_clip       (smp_clip),
        .block_begin    (block_begin),
        .sample_even    (sample_even),
        .cfg_enable     (cfg_enable),
        .cfg_nrep       (cfg_nrep),
        .cfg_intblk     (cfg_intblk),
        .ctl_west_start (ctl_west_start),
        .ctl_west_first (ctl_west_first),
        .ctl_west_last  (ctl_west_last),
        .ctl_east_start (ctl_east_start),
        .ctl_east_first (ctl_east_first),
        .ctl_east_last  (ctl_east_last),
        .fetch          (fetch),
        .fetch_slot     (fetch_slot),
        .fetch_block    (fetch_block),
        .fetch_old      (fetch_old),
        .fetch_first    (fetch_first),
        .fetch_boundary (fetch_boundary),
        .ctx_valid      (ctx_valid),
        .ctx_enable     (ctx_enable),
        .ctx_nrep       (ctx_nrep),
        .ctx_seq        (ctx_seq),
        .int_clip       (int_clip),
        .force_enable   (force_enable),
        .force_nrep     (force_nrep),
        .force_intblk   (force_intblk),
        .int_seq        (int_seq)
    );

    probe_gen u_probe_gen (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_en     (1'b0),
        .smp_strobe  (smp_strobe),
        .sample_even (sample_even),
        .probe_valid (probe_valid),
        .probe_chip  (probe_chip)
    );

`ifdef LPC_R32
    probe_hist_r32 u_probe_hist (
`else
    probe_hist u_probe_hist (
`endif
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .chip_valid (probe_valid),
        .chip       (probe_chip),
        .rd_en      (hist_rd_en),
        .rd_addr    (hist_rd_addr),
        .rd_data    (hist_rd_data)
    );

    rep_table u_rep_table (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (1'b0),
        .scan_en     (1'b0),
        .seg_req     (seg_req),
        .seg_we      (seg_we),
        .seg_addr    (seg_addr),
        .seg_wdata   (seg_wdata),
        .seg_wmask   (seg_wmask),
        .seg_lock    (seg_lock),
        .seg_gnt     (seg_gnt),
        .seg_rvalid  (seg_rvalid),
        .unw_req     (unw_req),
        .unw_we      (unw_we),
        .unw_addr    (unw_addr),
        .unw_wdata   (unw_wdata),
        .unw_wmask   (unw_wmask),
        .unw_lock    (unw_lock),
        .unw_gnt     (unw_gnt),
        .unw_rvalid  (unw_rvalid),
        .rec_req     (rec_req),
        .rec_we      (1'b0),
        .rec_addr    (rec_addr),
        .rec_wdata   (64'd0),
        .rec_wmask   (64'd0),
        .rec_lock    (1'b0),
        .rec_gnt     (rec_gnt),
        .rec_rvalid  (rec_rvalid),
        .apb_req     (apb_req),
        .apb_we      (apb_we),
        .apb_addr    (apb_addr),
        .apb_wdata   (apb_wdata),
        .apb_wmask   (apb_wmask),
        .apb_lock    (1'b0),
        .apb_gnt     (apb_gnt),
        .apb_rvalid  (apb_rvalid),
        .tbl_rdata   (tbl_rdata),
        .table_ready (table_ready)
    );

    seg_reader #(
        .LAGS           (LAGS),
        .PARTS          (PARTS),
        .HIST_ADDR_BITS (HIST_ADDR_BITS)
    ) u_seg_reader (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .fetch          (fetch),
        .fetch_slot     (fetch_slot),
        .fetch_block    (fetch_block),
        .fetch_old      (fetch_old),
        .fetch_first    (fetch_first),
        .fetch_boundary (fetch_boundary),
        .seg_req        (seg_req),
        .seg_we         (seg_we),
        .seg_addr       (seg_addr),
        .seg_wdata      (seg_wdata),
        .seg_wmask      (seg_wmask),
        .seg_lock       (seg_lock),
        .seg_gnt        (seg_gnt),
        .seg_rvalid     (seg_rvalid),
        .tbl_rdata      (tbl_rdata),
        .hist_rd_en     (hist_rd_en),
        .hist_rd_addr   (hist_rd_addr),
        .hist_rd_data   (hist_rd_data),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .inv_mark       (inv_mark)
    );

    // Error count
    int errors = 0;
    int segments_checked = 0;
    int valid_segments = 0;
    int walks_seen = 0;
    int pending_promoted = 0;
    int write_collisions = 0;
    int marks_held = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, what);
        end
    endtask

    // Reference probe
    bit          chips [$];
    logic [30:0] prbs;

    function automatic bit next_reference_chip();
        bit chip;
        chip = ~(prbs[30] ^ prbs[27]);
        prbs = {prbs[29:0], chip};
        return chip;
    endfunction

    // Reference of the bench's view of time since reset
    longint sample_count;
    longint block_count;
    int     block_in_int;
    bit     in_force_enable;
    int     in_force_nrep;
    int     in_force_intblk;
    int     ref_seq;

    // Expected pin-side events by cycle
    typedef struct {
        longint when;
        bit     chip_valid;
        bit     chip;
        bit     first;
        bit     last_sample;
        bit     block_first;
        bit     block_last;
        logic [23:0] data;
    } sample_event_t;

    sample_event_t sample_events [$];

    // Expected segment fetches, per partition
    typedef struct {
        longint window_open;
        longint window_close;
        int     slot;
        longint t0;
        bit     first;
    } fetch_t;

    fetch_t fetches [PARTS][$];

    // Delays returned to the segment reader, per partition
    typedef struct {
        int   rep;
        int   delay;
    } delay_t;

    delay_t delays_read [PARTS][$];

    // Table model
    logic [63:0] table_model [64];
    bit          lock_held;
    int          lock_owner;
    logic [63:0] read_expect [4][$];
    bit          walking;
    int          walk_reads;
    int          walk_writes;
    int          locked_word [$];
    bit          inv_model [64];

    function automatic logic [63:0] apply(input logic [63:0] old, input logic [63:0] data, input logic [63:0] mask);
        return (old & ~mask) | (data & mask);
    endfunction

    task automatic reset_models();
        prbs = '0;
        chips.delete();
        sample_count = 0;
        block_count = 0;
        block_in_int = 0;
        in_force_enable = 0;
        in_force_nrep = REPEATERS;
        in_force_intblk = 64;
        ref_seq = 0;
        sample_events.delete();
        for (int part = 0; part < PARTS; part++) begin
            fetches[part].delete();
            delays_read[part].delete();
        end
        for (int who = 0; who < 4; who++) begin
            read_expect[who].delete();
        end
        for (int rep = 0; rep < 64; rep++) begin
            table_model[rep] = '0;
            inv_model[rep] = 1'b1;
        end
        lock_held = 0;
        walking = 0;
        walk_reads = 0;
        walk_writes = 0;
        locked_word.delete();
    endtask

    // Table monitor
    logic [3:0]  gnt_vec;
    logic [3:0]  req_we;
    logic [5:0]  req_addr [4];
    logic [63:0] req_wdata [4];
    logic [63:0] req_wmask [4];
    logic [3:0]  req_lock;
    logic [3:0]  rvalid_vec;

    assign gnt_vec = {apb_gnt, rec_gnt, unw_gnt, seg_gnt};
    assign req_we = {apb_we, 1'b0, unw_we, seg_we};
    assign req_addr = '{seg_addr, unw_addr, rec_addr, apb_addr};
    assign req_wdata = '{seg_wdata, unw_wdata, 64'd0, apb_wdata};
    assign req_wmask = '{seg_wmask, unw_wmask, 64'd0, apb_wmask};
    assign req_lock = {1'b0, 1'b0, unw_lock, seg_lock};
    assign rvalid_vec = {apb_rvalid, rec_rvalid, unw_rvalid, seg_rvalid};

    always @(posedge clk) begin
        if (rst_n && u_probe_hist.write_due && hist_rd_en) begin
            write_collisions++;
        end
    end

    // Sampled on the edge that acts on the grant, since the requesters here
    // change their fields on the falling edge
    always @(posedge clk) begin
        if (rst_n) begin
            if ((gnt_vec != 0) && !table_ready) begin
                fail("grant during the table clear");
            end
            if ($countones(gnt_vec) > 1) begin
                fail("more than one grant");
            end
            for (int who = 0; who < 4; who++) begin
                if (rvalid_vec[who]) begin
                    if (read_expect[who].size() == 0) begin
                        fail($sformatf("read data for requester %0d that asked nothing", who));
                    end else begin
                        logic [63:0] expected;
                        expected = read_expect[who].pop_front();
                        if (tbl_rdata !== expected) begin
                            fail($sformatf("requester %0d read %h, table holds %h", who, tbl_rdata, expected));
                        end
                    end
                end
            end
            for (int who = 0; who < 4; who++) begin
                if (gnt_vec[who]) begin
                    if (lock_held && lock_owner != who) begin
                        fail($sformatf("requester %0d granted while %0d holds the lock", who, lock_owner));
                    end
                    if (req_we[who]) begin
                        if (who == 0) begin
                            logic [63:0] promoted;
                            int word;
                            if (!walking) begin
                                fail("segment reader writes outside the boundary walk");
                            end
                            word = locked_word.pop_front();
                            if (word != int'(req_addr[0])) begin
                                fail($sformatf("walk writes word %0d after reading word %0d", req_addr[0], word));
                            end
                            promoted = table_model[word];
                            if (promoted[36]) begin
                                promoted[17:0] = promoted[35:18];
                                promoted[36] = 1'b0;
                                pending_promoted++;
                            end
                            if (apply(table_model[word], req_wdata[0], req_wmask[0]) !== promoted) begin
                                fail($sformatf("walk write of word %0d gives %h, expected %h", word, apply(table_model[word], req_wdata[0], req_wmask[0]), promoted));
                            end
                            walk_writes++;
                            if (walk_writes == 64) begin
                                walking = 0;
                            end
                        end
                        table_model[req_addr[who]] = apply(table_model[req_addr[who]], req_wdata[who], req_wmask[who]);
                        if (lock_held && lock_owner == who) begin
                            lock_held = 0;
                        end
                    end else begin
                        read_expect[who].push_back(table_model[req_addr[who]]);
                        if (req_lock[who]) begin
                            lock_held = 1;
                            lock_owner = who;
                        end
                        if (who == 0 && req_lock[0]) begin
                            if (!walking) begin
                                fail("locked read outside the boundary walk");
                            end
                            if (int'(req_addr[0]) != walk_reads) begin
                                fail($sformatf("walk reads word %0d out of order", req_addr[0]));
                            end
                            walk_reads++;
                            locked_word.push_back(int'(req_addr[0]));
                        end else if (who == 0) begin
                            delay_t entry;
                            if (walking) begin
                                fail("segment read during the boundary walk");
                            end
                            entry.rep = int'(req_addr[0]);
                            entry.delay = int'(table_model[req_addr[0]][17:0]);
                            delays_read[int'(req_addr[0]) % PARTS].push_back(entry);
                        end
                    end
                end
            end
        end
    end

    // Sample source and reference timeline
    // Samples are driven in the cycle after a negative edge; every expected
    // event is placed by the cycle in which the bench drives the strobe.
    task automatic expect_block_end(input longint strobe_cycle);
        longint t;
        bit     first;
        bit     last;
        t = strobe_cycle + 2;
        first = (block_in_int == 0);
        last = (block_in_int + 1 == in_force_intblk);
        for (int slot = 1; slot < 16; slot++) begin
            for (int part = 0; part < PARTS; part++) begin
                fetch_t entry;
                entry.window_open = t + 4 + SLOT_CYCLES * (slot - 1);
                entry.window_close = t + 4 + SLOT_CYCLES * slot - 2;
                entry.slot = slot;
                entry.t0 = 256 * block_count;
                entry.first = first;
                fetches[part].push_back(entry);
            end
        end
        for (int part = 0; part < PARTS; part++) begin
            fetch_t entry;
            entry.window_open = t + 4 + SLOT_CYCLES * 15;
            entry.window_close = t + 4 + SLOT_CYCLES * 16 - 2;
            entry.slot = 0;
            entry.t0 = 256 * (block_count + 1);
            entry.first = last;
            fetches[part].push_back(entry);
        end
        if (last) begin
            boundary_due.push_back(t + 8 + SLOT_CYCLES * 15);
        end
        block_in_int = last ? 0 : block_in_int + 1;
        block_count++;
    endtask

    longint boundary_due [$];

    task automatic drive_sample();
        sample_event_t event_entry;
        logic [11:0] value_i;
        logic [11:0] value_q;
        int          pick;
        pick = $urandom_range(0, 9);
        value_i = (pick == 0) ? 12'h800 : 12'($urandom);
        value_q = (pick == 1) ? 12'h800 : 12'($urandom);
        rx_valid = 1'b1;
        rx_i = value_i;
        rx_q = value_q;
        event_entry.when = cycle + 2;
        event_entry.chip_valid = (sample_count % 2 == 0);
        event_entry.chip = 1'b0;
        if (event_entry.chip_valid) begin
            event_entry.chip = next_reference_chip();
            chips.push_back(event_entry.chip);
        end
        event_entry.first = (sample_count % 256 == 0);
        event_entry.last_sample = (sample_count % 256 == 255);
        event_entry.block_first = (block_in_int == 0);
        event_entry.block_last = (block_in_int + 1 == in_force_intblk);
        event_entry.data = {(value_i == 12'h800) ? 12'h801 : value_i, (value_q == 12'h800) ? 12'h801 : value_q};
        sample_events.push_back(event_entry);
        if (event_entry.last_sample) begin
            expect_block_end(cycle);
        end
        sample_count++;
    endtask

    // Boundary: staged settings move into force
    // Taken on the clock edge, where the sequencer samples the same settings.
    always @(posedge clk) begin
        if (rst_n && boundary_due.size() > 0 && boundary_due[0] == cycle + 1) begin
            void'(boundary_due.pop_front());
            in_force_enable = cfg_enable;
            in_force_nrep = int'(cfg_nrep);
            in_force_intblk = int'(cfg_intblk);
            ref_seq++;
            walking = 1;
            walk_reads = 0;
            walk_writes = 0;
            walks_seen++;
        end
    end

    // Spine, probe and command checks
    always @(negedge clk) begin
        if (rst_n) begin
            bit expect_sample;
            sample_event_t entry;
            expect_sample = (sample_events.size() > 0) && (sample_events[0].when == cycle);
            if (expect_sample) begin
                entry = sample_events.pop_front();
            end
            if (west_valid !== expect_sample || east_valid !== expect_sample) begin
                fail("spine strobe out of place");
            end
            if (probe_valid !== (expect_sample && entry.chip_valid)) begin
                fail("probe strobe out of place");
            end
            if (expect_sample) begin
                if (west_data !== entry.data || east_data !== entry.data) begin
                    fail($sformatf("spine sample %h, expected %h", west_data, entry.data));
                end
                if (west_first !== entry.first || east_first !== entry.first) begin
                    fail("first-sample tag wrong");
                end
                if (entry.chip_valid && probe_chip !== entry.chip) begin
                    fail("probe chip differs from the PRBS-31 reference");
                end
                if ({ctl_west_start, ctl_east_start} !== {2{entry.last_sample}}) begin
                    fail("ctl_start not with sample 255");
                end
                if (entry.last_sample) begin
                    if ({ctl_west_first, ctl_east_first} !== {2{entry.block_first}} || {ctl_west_last, ctl_east_last} !== {2{entry.block_last}}) begin
                        fail("ctl_first or ctl_last wrong");
                    end
                    if (ctx_valid !== entry.block_last) begin
                        fail("context pulse missing or extra");
                    end
                    if (entry.block_last && (ctx_enable !== in_force_enable || int'(ctx_nrep) != in_force_nrep || int'(ctx_seq) != ref_seq % 16384)) begin
                        fail("context values wrong");
                    end
                end
            end else begin
                if (probe_chip !== 1'b0) begin
                    fail("probe chip not 0 between strobes");
                end
                if ({ctl_west_start, ctl_east_start, ctx_valid} !== 3'b000) begin
                    fail("ctl_start without sample 255");
                end
            end
            if (force_enable !== in_force_enable || int'(force_nrep) != in_force_nrep || int'(force_intblk) != in_force_intblk || int'(int_seq) != ref_seq % 16384) begin
                fail("settings in force differ from the staged model");
            end
        end
    end

    // Segment checks
    int          beat_count [PARTS];
    logic [15:0] beats [PARTS][10];
    longint      burst_start [PARTS];

    task automatic check_segment(input int part);
        fetch_t entry;
        delay_t delay_entry;
        longint u0;
        bit     invalid;
        bit     parity;
        int     rep;
        if (fetches[part].size() == 0 || delays_read[part].size() == 0) begin
            fail($sformatf("partition %0d segment without a fetch", part));
            return;
        end
        entry = fetches[part].pop_front();
        delay_entry = delays_read[part].pop_front();
        rep = PARTS * entry.slot + part;
        if (delay_entry.rep != rep) begin
            fail($sformatf("partition %0d segment read repeater %0d, expected %0d", part, delay_entry.rep, rep));
        end
        if (burst_start[part] <= entry.window_open || cycle > entry.window_close) begin
            fail($sformatf("partition %0d slot %0d segment in cycles %0d to %0d, window %0d to %0d", part, entry.slot, burst_start[part], cycle, entry.window_open, entry.window_close));
        end
        u0 = entry.t0 - delay_entry.delay - (LAGS - 1);
        invalid = (delay_entry.delay < 512) || (u0 < 0);
        parity = invalid ? 1'b0 : 1'(u0 % 2);
        if (beats[part][0] !== {15'd0, parity}) begin
            fail($sformatf("partition %0d parity beat %h", part, beats[part][0]));
        end
        for (int chip = 0; chip < CHIPS; chip++) begin
            bit expected;
            bit seen;
            expected = 1'b0;
            if (!invalid) begin
                longint index;
                index = u0 / 2 + chip;
                if (index >= chips.size()) begin
                    fail("segment needs a chip that does not exist yet");
                end else begin
                    expected = chips[index];
                end
            end
            seen = beats[part][1 + chip / 16][chip % 16];
            if (seen !== expected) begin
                fail($sformatf("repeater %0d delay %0d chip %0d is %b, expected %b", rep, delay_entry.delay, chip, seen, expected));
                break;
            end
        end
        if (!entry.first && inv_model[rep] && !invalid) begin
            marks_held++;
        end
        inv_model[rep] = entry.first ? invalid : (inv_model[rep] | invalid);
        if (inv_mark[rep] !== inv_model[rep]) begin
            fail($sformatf("invalid mark of repeater %0d is %b, expected %b", rep, inv_mark[rep], inv_model[rep]));
        end
        segments_checked++;
        if (!invalid) begin
            valid_segments++;
        end
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            for (int part = 0; part < PARTS; part++) begin
                if (beat_valid[part]) begin
                    if (beat_count[part] == 0) begin
                        burst_start[part] = cycle;
                    end
                    if (beat_count[part] < 10) begin
                        beats[part][beat_count[part]] = beat_data[16 * part +: 16];
                    end
                    beat_count[part]++;
                end else if (beat_count[part] != 0) begin
                    if (beat_count[part] != 10) begin
                        fail($sformatf("partition %0d segment of %0d beats", part, beat_count[part]));
                    end else begin
                        check_segment(part);
                    end
                    beat_count[part] = 0;
                end
                if (!beat_valid[part] && beat_data[16 * part +: 16] !== 16'd0) begin
                    fail("segment data not 0 between beats");
                end
            end
        end else begin
            for (int part = 0; part < PARTS; part++) begin
                beat_count[part] = 0;
            end
        end
    end

    // Other table traffic
    // The unwrap stand-in reads a word and later writes its phase fields, now
    // and then holding the lock in between. APB writes pending delays.
    int max_delay;

    task automatic table_traffic();
        int choice;
        choice = $urandom_range(0, 999);
        if (!unw_req && choice < 20) begin
            unw_req = 1'b1;
            unw_we = 1'b0;
            unw_addr = 6'($urandom % REPEATERS);
            unw_lock = ($urandom_range(0, 3) == 0);
        end
        if (!apb_req && choice >= 990) begin
            apb_req = 1'b1;
            apb_we = ($urandom_range(0, 3) != 0);
            apb_addr = 6'($urandom % REPEATERS);
            apb_wdata = {27'd0, 1'b1, 18'($urandom_range(512, max_delay)), 18'd0};
            if ($urandom_range(0, 19) == 0) begin
                apb_wdata[35:18] = 18'($urandom_range(1, 600));
            end
            apb_wmask = {27'd0, 1'b1, {18{1'b1}}, 18'd0};
        end
        if (!rec_req && choice >= 500 && choice < 510) begin
            rec_req = 1'b1;
            rec_addr = 6'($urandom % REPEATERS);
        end
    endtask

    int unw_wait;

    always @(negedge clk) begin
        if (!rst_n) begin
            unw_req = 1'b0;
            apb_req = 1'b0;
            rec_req = 1'b0;
            unw_wait = 0;
        end else begin
            if (apb_gnt) begin
                apb_req = 1'b0;
            end
            if (rec_gnt) begin
                rec_req = 1'b0;
            end
            if (unw_gnt && !unw_we) begin
                unw_req = 1'b0;
                unw_wait = $urandom_range(3, 8);
            end else if (unw_gnt && unw_we) begin
                unw_req = 1'b0;
                unw_we = 1'b0;
                unw_lock = 1'b0;
            end else if (unw_wait != 0) begin
                unw_wait--;
                if (unw_wait == 0) begin
                    unw_req = 1'b1;
                    unw_we = 1'b1;
                    unw_wdata = {2'b00, 24'($urandom), 1'($urandom), 37'd0};
                    unw_wmask = {2'b00, {25{1'b1}}, 37'd0};
                end
            end
            table_traffic();
        end
    end

    // Main sequence
    int gap;

    // Now and then the strobe that completes a history word is held back
    // until it lands its write on a segment's history read.
    bit read_seen;
    int aim_wait;
    bit aiming;

    function automatic bit aim_word();
        if (sample_count % 128 != 126) begin
            aiming = ($urandom_range(0, 3) == 0);
            aim_wait = 0;
            return 1'b0;
        end
        if (!aiming || read_seen || aim_wait >= 600) begin
            return 1'b0;
        end
        aim_wait++;
        return 1'b1;
    endfunction

    task automatic run_blocks(input int count);
        longint stop_at;
        stop_at = block_count + count;
        while (block_count < stop_at) begin
            @(negedge clk);
            if (gap == 0 && aim_word()) begin
                rx_valid = 1'b0;
            end else if (gap == 0) begin
                drive_sample();
                gap = ($urandom_range(0, 99) < jitter) ? $urandom_range(20, 60) : 19;
            end else begin
                rx_valid = 1'b0;
                gap--;
            end
            read_seen = seg_gnt && !seg_we && !seg_lock;
            if ($urandom_range(0, 20000) == 0) begin
                cfg_enable = 1'($urandom);
                cfg_nrep = 7'($urandom_range(1, REPEATERS));
                cfg_intblk = 7'($urandom_range(1, 4));
            end
        end
        repeat (SLOT_CYCLES * 16 + 600) begin
            @(negedge clk);
            if (gap == 0) begin
                drive_sample();
                gap = ($urandom_range(0, 99) < jitter) ? $urandom_range(20, 60) : 19;
            end else begin
                rx_valid = 1'b0;
                gap--;
            end
        end
    endtask

    task automatic apply_reset(input int length);
        @(negedge clk);
        rst_n = 1'b0;
        rx_valid = 1'b0;
        repeat (length) @(negedge clk);
        reset_models();
        gap = $urandom_range(0, 19);
        rst_n = 1'b1;
    endtask

    initial begin
        void'($value$plusargs("blocks=%d", blocks));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("far=%d", far));
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("jitter=%d", jitter));
        void'($urandom(seed));
        max_delay = far ? DELAY_MAX : 24000;
        cfg_intblk = 7'd2;
        reset_models();
        gap = 0;

        // Registers on a gated clock see no clock edge in reset, so they
        // are reset by the falling edge of rst_n alone
        #1 rst_n = 1'b0;
        apply_reset(20);

        // Short integrations so that boundaries come often
        run_blocks(blocks);
        for (int index = 0; index < resets; index++) begin
            apply_reset(19 + $urandom_range(0, 40));
            run_blocks(blocks / 2);
        end

        $display("segments %0d (valid %0d), boundary walks %0d, delays promoted %0d, history writes held %0d, marks held %0d", segments_checked, valid_segments, walks_seen, pending_promoted, write_collisions, marks_held);
        if (valid_segments == 0 || walks_seen == 0 || pending_promoted == 0 || write_collisions == 0 || marks_held == 0) begin
            fail("the run missed valid segments, walks, promotions, a held history write or a held mark");
        end
        if (errors == 0) begin
            $display("PASS seg_tb");
        end else begin
            $display("FAIL seg_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
