// Clock gate pulses and the events that predict them, bound into lpc_part and each top

// Each count is held at the last cycle of its window in which the logic
// behind the gate was idle, so that pulses and events cover the same work.
// The run itself ends in mid-block, with work still in flight.

module gate_monitor_part (
    input logic       clk,
    input logic       rst_n,
    input logic [8:0] gclk,

    input logic       block_start,
    input logic       ctl_first,
    input logic       ctl_last,

    input logic       ctl_start,
    input logic       running,
    input logic [2:0] fill_valid,
    input logic [3:0] sample_valid,
    input logic       seg_valid,
    input logic       last_block
);

    localparam int GATES = 9;

    function automatic string gate_name(int gate);
        case (gate)
            0: return "u_seg.u_shadow_gate";
            1: return "u_store.u_swap_gate";
            2: return "u_res_gate";
            3: return "u_smp.u_operand_gate";
            8: return "u_seg.u_window_gate";
            default: return $sformatf("u_bank.g_gate[%0d].u_gate", gate - 4);
        endcase
    endfunction

    // Name of the partition instance, from the monitor's own path
    string part_name;

    initial begin
        string path;
        int last_dot;
        int dot_before;
        path = $sformatf("%m");
        last_dot = -1;
        dot_before = -1;
        for (int index = 0; index < path.len(); index++) begin
            if (path.getc(index) == ".") begin
                dot_before = last_dot;
                last_dot = index;
            end
        end
        part_name = path.substr(dot_before + 1, last_dot - 1);
    end

    // Window: idle after a block that ended no integration, since such a
    // block leaves its last repeater's results to the next block's slot 0
    logic quiet;

    assign quiet = !running && !ctl_start && (fill_valid == '0) && (sample_valid == '0) && !seg_valid && !last_block;

    // Events
    longint cycles;
    longint blocks;
    longint first_blocks;
    longint last_blocks;
    longint held_cycles;
    longint held_blocks;
    longint held_first;
    longint held_last;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles = 0;
            blocks = 0;
            first_blocks = 0;
            last_blocks = 0;
            held_cycles = 0;
            held_blocks = 0;
            held_first = 0;
            held_last = 0;
        end else begin
            cycles = cycles + 1;
            if (block_start) begin
                blocks = blocks + 1;
                first_blocks = first_blocks + longint'(ctl_first);
                last_blocks = last_blocks + longint'(ctl_last);
            end
            if (quiet) begin
                held_cycles = cycles;
                held_blocks = blocks;
                held_first = first_blocks;
                held_last = last_blocks;
            end
        end
    end

    // Pulses
    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
        longint pulses;
        longint held;

        always @(posedge gclk[gate] or negedge rst_n) begin
            if (!rst_n) begin
                pulses <= 0;
            end else begin
                pulses <= pulses + 1;
            end
        end

        always @(negedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held <= 0;
            end else if (quiet) begin
                held <= pulses;
            end
        end

        final begin
            $display("GATE %s.%s pulses=%0d window=%0d run_pulses=%0d run_cycles=%0d blocks=%0d first_blocks=%0d last_blocks=%0d",
                     part_name, gate_name(gate), held, held_cycles, pulses, cycles, held_blocks, held_first, held_last);
        end
    end

endmodule

module gate_monitor_top #(
    parameter int PARTS = 4
) (
    input logic             clk,
    input logic             rst_n,
    input logic [PARTS-1:0] in_gclk,
    input logic [PARTS-1:0] data_gclk,
    input logic       rotate_gclk,
    input logic       work_gclk,
    input logic       fifo_gclk,
    input logic       good_gclk,
    input logic       read_gclk,
    input logic       stage_gclk,
    input logic       fetch_gclk,
    input logic [PARTS-1:0] seg_in_gclk,
    input logic       west_gclk,
    input logic       east_gclk,
    input logic       sample_gclk,
    input logic       probe_gclk,
    input logic       pack_gclk,
    input logic [PARTS-1:0] smp_in_gclk,
    input logic       table_gclk,

    // Samples
    input logic       rx_valid,
    input logic       smp_strobe,
    input logic       west_valid,
    input logic       east_valid,
    input logic       probe_valid,

    // Segment reader
    input logic       block_done,
    input logic       timer_run,
    input logic       fetch,
    input logic       fetch_boundary,
    input logic       reader_idle,
    input logic [2:0] reader_stages,
    input logic [3:0] beat_count,
    input logic       beat_valid_q,
    input logic [PARTS-1:0] beat_valid,

    // Result path
    input logic [PARTS-1:0] res_valid,
    input logic [PARTS-1:0] res_last,
    input logic [PARTS-1:0] in_valid,
    input logic [PARTS-1:0] mag_valid,
    input logic [PARTS-1:0] pk_valid,
    input logic       cordic_busy,
    input logic       ph_valid,
    input logic       unwrap_idle,
    input logic [1:0] contexts,
    input logic       ctx_valid,
    input logic       unwrap_written,

    // Record walks
    input logic       walk_start,
    input logic       walk_enable,
    input logic       walk_begin,
    input logic [6:0] walk_nrep,
    input logic       pending,
    input logic       walking,
    input logic       cut,
    input logic [6:0] nrep,
    input logic [6:0] requested,
    input logic [2:0] outstanding,
    input logic       rec_req,
    input logic       rec_rvalid,

    // Repeater table
    input logic       apb_req,
    input logic       apb_we,
    input logic       apb_gnt,
    input logic [3:0] read_sent,
    input logic [3:0] read_back
);

    // Gate numbers: the result path's, the segment reader's and sample side's
    localparam int IN = 0;
    localparam int DATA = PARTS;
    localparam int ROTATE = 2 * PARTS;
    localparam int SEG_IN = 2 * PARTS + 7;
    localparam int WEST = 3 * PARTS + 7;
    localparam int SMP_IN = 3 * PARTS + 12;
    localparam int TABLE = 4 * PARTS + 12;
    localparam int GATES = 4 * PARTS + 13;

    // Windows
    logic samples_quiet;
    logic segments_quiet;
    logic results_quiet;
    logic walks_quiet;
    logic table_quiet;

    assign samples_quiet = !rx_valid && !smp_strobe && !west_valid && !east_valid && !probe_valid;
    assign segments_quiet = !block_done && !timer_run && !fetch && reader_idle && (read_sent[0] == 1'b0)
                            && (read_back[0] == 1'b0) && (reader_stages == '0) && (beat_count == '0)
                            && !beat_valid_q && (beat_valid == '0);
    assign results_quiet = (res_valid == '0) && (in_valid == '0) && (mag_valid == '0) && (pk_valid == '0)
                           && !cordic_busy && !ph_valid && unwrap_idle && (contexts == '0) && !ctx_valid;
    assign walks_quiet = !(walk_start && walk_enable) && !pending && (outstanding == '0) && !rec_req && !rec_rvalid
                         && (!walking || (requested == nrep));
    assign table_quiet = segments_quiet && results_quiet && walks_quiet && !apb_req && (read_sent == '0)
                         && (read_back == '0);

    // Events, each held at its window's last idle cycle
    longint cycles;
    longint samples;
    longint chips;
    longint blocks_ended;
    longint fetches;
    longint boundary_walks;
    longint integrations;
    longint bursts [PARTS];
    longint peaks;
    longint results;
    longint walks;
    longint walk_words;
    longint cut_walks;
    longint cut_words;
    longint apb_reads;

    longint samples_cycles;
    longint samples_held [2];
    longint segments_cycles;
    longint segments_held [2];
    longint results_cycles;
    longint results_held [3];
    longint bursts_held [PARTS];
    longint walks_cycles;
    longint walks_held [4];
    longint table_cycles;
    longint table_held [6];

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles = 0;
            samples = 0;
            chips = 0;
            blocks_ended = 0;
            fetches = 0;
            boundary_walks = 0;
            integrations = 0;
            peaks = 0;
            results = 0;
            walks = 0;
            walk_words = 0;
            cut_walks = 0;
            cut_words = 0;
            apb_reads = 0;
            samples_cycles = 0;
            segments_cycles = 0;
            results_cycles = 0;
            walks_cycles = 0;
            table_cycles = 0;
            samples_held = '{0, 0};
            segments_held = '{0, 0};
            results_held = '{0, 0, 0};
            for (int part = 0; part < PARTS; part++) begin
                bursts[part] = 0;
                bursts_held[part] = 0;
            end
            walks_held = '{0, 0, 0, 0};
            table_held = '{0, 0, 0, 0, 0, 0};
        end else begin
            cycles = cycles + 1;

            // Samples; the first after reset sits at position 0, so every
            // second one is an even sample and carries a probe chip
            if (rx_valid) begin
                chips = chips + longint'(samples % 2 == 0);
                samples = samples + 1;
            end
            if (samples_quiet) begin
                samples_cycles = cycles;
                samples_held = '{samples, chips};
            end

            // Segment reader
            blocks_ended = blocks_ended + longint'(block_done);
            fetches = fetches + longint'(fetch);
            boundary_walks = boundary_walks + longint'(fetch && fetch_boundary);
            if (segments_quiet) begin
                segments_cycles = cycles;
                segments_held = '{blocks_ended, fetches};
            end

            // Result path
            integrations = integrations + longint'(ctx_valid);
            for (int part = 0; part < PARTS; part++) begin
                bursts[part] = bursts[part] + longint'(res_last[part]);
                peaks = peaks + longint'(res_last[part]);
            end
            results = results + longint'(unwrap_written);
            if (results_quiet) begin
                results_cycles = cycles;
                results_held = '{integrations, peaks, results};
                bursts_held = bursts;
            end

            // Record walks; a walk of one repeater sends its header alone
            if (walk_begin) begin
                walks = walks + 1;
                if (walk_nrep > 7'd1) begin
                    walk_words = walk_words + longint'(walk_nrep);
                end
            end
            if (cut && walking) begin
                cut_walks = cut_walks + 1;
                cut_words = cut_words + longint'(nrep);
            end
            if (walks_quiet) begin
                walks_cycles = cycles;
                walks_held = '{walks, walk_words, cut_walks, cut_words};
            end

            // Table reads of the register interface
            apb_reads = apb_reads + longint'(apb_req && apb_gnt && !apb_we);
            if (table_quiet) begin
                table_cycles = cycles;
                table_held = '{fetches, boundary_walks, results, walk_words, cut_words, apb_reads};
            end
        end
    end

    // Pulses
    logic [GATES-1:0] gclk;
    logic [GATES-1:0] gate_quiet;

    assign gclk = {table_gclk, smp_in_gclk, pack_gclk, probe_gclk, sample_gclk, east_gclk, west_gclk,
                   seg_in_gclk, fetch_gclk, stage_gclk, read_gclk, good_gclk, fifo_gclk, work_gclk, rotate_gclk,
                   data_gclk, in_gclk};
    assign gate_quiet = {table_quiet, {(PARTS + 5){samples_quiet}}, {(PARTS + 4){segments_quiet}}, walks_quiet,
                         {(2 * PARTS + 2){results_quiet}}};

    longint pulses [GATES];
    longint held [GATES];

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
        always @(posedge gclk[gate] or negedge rst_n) begin
            if (!rst_n) begin
                pulses[gate] <= 0;
            end else begin
                pulses[gate] <= pulses[gate] + 1;
            end
        end

        always @(negedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held[gate] <= 0;
            end else if (gate_quiet[gate]) begin
                held[gate] <= pulses[gate];
            end
        end
    end

    // Report
    function automatic void report(string name, int gate, longint window, string events);
        $display("GATE %s pulses=%0d window=%0d run_pulses=%0d run_cycles=%0d %s",
                 name, held[gate], window, pulses[gate], cycles, events);
    endfunction

    final begin
        string samples_events;
        string segments_events;
        string results_events;
        string walks_events;
        string table_events;
        samples_events = $sformatf("samples=%0d chips=%0d", samples_held[0], samples_held[1]);
        segments_events = $sformatf("blocks_ended=%0d fetches=%0d", segments_held[0], segments_held[1]);
        results_events = $sformatf("integrations=%0d peaks=%0d results=%0d",
                                   results_held[0], results_held[1], results_held[2]);
        walks_events = $sformatf("walks=%0d walk_words=%0d cut_walks=%0d cut_words=%0d",
                                 walks_held[0], walks_held[1], walks_held[2], walks_held[3]);
        table_events = $sformatf("fetches=%0d boundary_walks=%0d results=%0d walk_words=%0d cut_words=%0d apb_reads=%0d",
                                 table_held[0], table_held[1], table_held[2], table_held[3], table_held[4],
                                 table_held[5]);

        for (int part = 0; part < PARTS; part++) begin
            report($sformatf("gen_result[%0d].u_in_gate", part), IN + part, results_cycles,
                   $sformatf("%s bursts=%0d", results_events, bursts_held[part]));
            report($sformatf("gen_result[%0d].u_peak_search.u_data_gate", part), DATA + part, results_cycles,
                   $sformatf("%s bursts=%0d", results_events, bursts_held[part]));
            report($sformatf("u_part%0d.u_seg_gate", part), SEG_IN + part, segments_cycles, segments_events);
            report($sformatf("u_part%0d.u_smp_gate", part), SMP_IN + part, samples_cycles, samples_events);
        end
        report("u_cordic.u_rotate_gate", ROTATE, results_cycles, results_events);
        report("u_unwrap.u_work_gate", ROTATE + 1, results_cycles, results_events);
        report("u_record_out.u_fifo_gate", ROTATE + 2, walks_cycles, walks_events);
        report("u_seg_reader.u_good_gate", ROTATE + 3, segments_cycles, segments_events);
        report("u_seg_reader.u_read_gate", ROTATE + 4, segments_cycles, segments_events);
        report("u_seg_reader.u_stage_gate", ROTATE + 5, segments_cycles, segments_events);
        report("u_sequencer.u_fetch_gate", ROTATE + 6, segments_cycles, segments_events);
        report("u_rx_in.u_west_gate", WEST, samples_cycles, samples_events);
        report("u_rx_in.u_east_gate", WEST + 1, samples_cycles, samples_events);
        report("u_sequencer.u_sample_gate", WEST + 2, samples_cycles, samples_events);
        report("u_probe_gen.u_chip_gate", WEST + 3, samples_cycles, samples_events);
        report("u_probe_hist.u_chip_gate", WEST + 4, samples_cycles, samples_events);
        report("u_rep_table.u_read_gate", TABLE, table_cycles, table_events);
    end

endmodule

// Counting starts once the reset flag is set, because every gate is held
// open while its level is in reset and in the cycle after.
bind lpc_part gate_monitor_part u_gate_monitor (
    .clk          (clk),
    .rst_n        (reset_done),
    .gclk         ({u_seg.u_window_gate.gclk, u_bank.g_gate[3].u_gate.gclk, u_bank.g_gate[2].u_gate.gclk, u_bank.g_gate[1].u_gate.gclk,
                    u_bank.g_gate[0].u_gate.gclk, u_smp.u_operand_gate.gclk, u_res_gate.gclk,
                    u_store.u_swap_gate.gclk, u_seg.u_shadow_gate.gclk}),
    .block_start  (u_ctl.block_start),
    .ctl_first    (ctl_first_q),
    .ctl_last     (ctl_last_q),
    .ctl_start    (ctl_start_q),
    .running      (u_ctl.running),
    .fill_valid   (u_ctl.fill_valid),
    .sample_valid (u_ctl.sample_valid),
    .seg_valid    (seg_valid_q),
    .last_block   (u_ctl.last_block)
);

bind lpc_top gate_monitor_top u_gate_monitor (
    .clk            (clk),
    .rst_n          (reset_done),
    .in_gclk        ({gen_result[3].u_in_gate.gclk, gen_result[2].u_in_gate.gclk,
                      gen_result[1].u_in_gate.gclk, gen_result[0].u_in_gate.gclk}),
    .data_gclk      ({gen_result[3].u_peak_search.u_data_gate.gclk, gen_result[2].u_peak_search.u_data_gate.gclk,
                      gen_result[1].u_peak_search.u_data_gate.gclk, gen_result[0].u_peak_search.u_data_gate.gclk}),
    .rotate_gclk    (u_cordic.u_rotate_gate.gclk),
    .work_gclk      (u_unwrap.u_work_gate.gclk),
    .fifo_gclk      (u_record_out.u_fifo_gate.gclk),
    .good_gclk      (u_seg_reader.u_good_gate.gclk),
    .read_gclk      (u_seg_reader.u_read_gate.gclk),
    .stage_gclk     (u_seg_reader.u_stage_gate.gclk),
    .fetch_gclk     (u_sequencer.u_fetch_gate.gclk),
    .seg_in_gclk    ({u_part3.u_seg_gate.gclk, u_part2.u_seg_gate.gclk, u_part1.u_seg_gate.gclk,
                      u_part0.u_seg_gate.gclk}),
    .west_gclk      (u_rx_in.u_west_gate.gclk),
    .east_gclk      (u_rx_in.u_east_gate.gclk),
    .sample_gclk    (u_sequencer.u_sample_gate.gclk),
    .probe_gclk     (u_probe_gen.u_chip_gate.gclk),
    .pack_gclk      (u_probe_hist.u_chip_gate.gclk),
    .smp_in_gclk    ({u_part3.u_smp_gate.gclk, u_part2.u_smp_gate.gclk, u_part1.u_smp_gate.gclk,
                      u_part0.u_smp_gate.gclk}),
    .table_gclk     (u_rep_table.u_read_gate.gclk),
    .rx_valid       (rx_valid),
    .smp_strobe     (smp_strobe),
    .west_valid     (west_valid),
    .east_valid     (east_valid),
    .probe_valid    (probe_valid),
    .block_done     (u_sequencer.block_done),
    .timer_run      (u_sequencer.timer_run),
    .fetch          (fetch),
    .fetch_boundary (fetch_boundary),
    .reader_idle    (u_seg_reader.state == 0),
    .reader_stages  ({u_seg_reader.a_valid, u_seg_reader.b_valid, u_seg_reader.c_valid}),
    .beat_count     (u_seg_reader.beat_count),
    .beat_valid_q   (u_seg_reader.beat_valid_q),
    .beat_valid     (beat_valid),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .in_valid       ({gen_result[3].in_valid, gen_result[2].in_valid, gen_result[1].in_valid, gen_result[0].in_valid}),
    .mag_valid      ({gen_result[3].u_peak_search.mag_valid, gen_result[2].u_peak_search.mag_valid,
                      gen_result[1].u_peak_search.mag_valid, gen_result[0].u_peak_search.mag_valid}),
    .pk_valid       (pk_valid),
    .cordic_busy    (u_cordic.running | u_cordic.finished),
    .ph_valid       (ph_valid),
    .unwrap_idle    (u_unwrap.state == 0),
    .contexts       (u_unwrap.contexts),
    .ctx_valid      (ctx_valid),
    .unwrap_written (u_unwrap.written),
    .walk_start     (walk_start),
    .walk_enable    (walk_enable),
    .walk_begin     (u_record_out.start),
    .walk_nrep      (u_record_out.pending_nrep),
    .pending        (u_record_out.pending),
    .walking        (u_record_out.walking),
    .cut            (u_record_out.cut),
    .nrep           (u_record_out.nrep),
    .requested      (u_record_out.requested),
    .outstanding    (u_record_out.outstanding),
    .rec_req        (u_record_out.rec_req),
    .rec_rvalid     (u_record_out.rec_rvalid),
    .apb_req        (apb_req),
    .apb_we         (apb_we),
    .apb_gnt        (apb_gnt),
    .read_sent      (u_rep_table.read_sent),
    .read_back      (u_rep_table.read_back)
);
