// Clock gate pulses and the events that predict them, bound into lpc_part and lpc_top

// Each count is held at the last cycle of its window in which the logic
// behind the gate was idle, so that pulses and events cover the same work.
// The run itself ends in mid-block, with work still in flight.

module gate_monitor_part (
    input logic       clk,
    input logic       rst_n,
    input logic [7:0] gclk,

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

    localparam int GATES = 8;

    function automatic string gate_name(int gate);
        case (gate)
            0: return "u_seg.u_shadow_gate";
            1: return "u_store.u_swap_gate";
            2: return "u_res_gate";
            3: return "u_smp.u_operand_gate";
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

module gate_monitor_top (
    input logic       clk,
    input logic       rst_n,
    input logic [3:0] in_gclk,
    input logic [3:0] data_gclk,
    input logic       rotate_gclk,
    input logic       work_gclk,
    input logic       fifo_gclk,
    input logic       good_gclk,
    input logic       read_gclk,

    // Segment reader
    input logic       block_done,
    input logic       timer_run,
    input logic       fetch,
    input logic       reader_idle,
    input logic [1:0] reader_table,
    input logic [2:0] reader_stages,
    input logic [3:0] beat_count,
    input logic       beat_valid,

    // Result path
    input logic [3:0] res_valid,
    input logic [3:0] res_last,
    input logic [3:0] in_valid,
    input logic [3:0] mag_valid,
    input logic [3:0] pk_valid,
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
    input logic       rec_rvalid
);

    // Windows
    logic segments_quiet;
    logic results_quiet;
    logic walks_quiet;

    assign segments_quiet = !block_done && !timer_run && !fetch && reader_idle && (reader_table == '0)
                            && (reader_stages == '0) && (beat_count == '0) && !beat_valid;
    assign results_quiet = (res_valid == '0) && (in_valid == '0) && (mag_valid == '0) && (pk_valid == '0)
                           && !cordic_busy && !ph_valid && unwrap_idle && (contexts == '0) && !ctx_valid;
    assign walks_quiet = !(walk_start && walk_enable) && !pending && (outstanding == '0) && !rec_req && !rec_rvalid
                         && (!walking || (requested == nrep));

    // Events
    longint cycles;
    longint blocks_ended;
    longint fetches;
    longint integrations;
    longint bursts [4];
    longint peaks;
    longint results;
    longint walks;
    longint walk_words;
    longint cut_walks;
    longint cut_words;

    longint segments_cycles;
    longint held_blocks_ended;
    longint held_fetches;
    longint results_cycles;
    longint held_integrations;
    longint held_bursts [4];
    longint held_peaks;
    longint held_results;
    longint walks_cycles;
    longint held_walks;
    longint held_walk_words;
    longint held_cut_walks;
    longint held_cut_words;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles = 0;
            blocks_ended = 0;
            fetches = 0;
            integrations = 0;
            peaks = 0;
            results = 0;
            walks = 0;
            walk_words = 0;
            cut_walks = 0;
            cut_words = 0;
            segments_cycles = 0;
            held_blocks_ended = 0;
            held_fetches = 0;
            results_cycles = 0;
            held_integrations = 0;
            held_peaks = 0;
            held_results = 0;
            walks_cycles = 0;
            held_walks = 0;
            held_walk_words = 0;
            held_cut_walks = 0;
            held_cut_words = 0;
            for (int part = 0; part < 4; part++) begin
                bursts[part] = 0;
                held_bursts[part] = 0;
            end
        end else begin
            cycles = cycles + 1;

            // Segment reader
            blocks_ended = blocks_ended + longint'(block_done);
            fetches = fetches + longint'(fetch);
            if (segments_quiet) begin
                segments_cycles = cycles;
                held_blocks_ended = blocks_ended;
                held_fetches = fetches;
            end

            // Result path
            integrations = integrations + longint'(ctx_valid);
            for (int part = 0; part < 4; part++) begin
                bursts[part] = bursts[part] + longint'(res_last[part]);
                peaks = peaks + longint'(res_last[part]);
            end
            results = results + longint'(unwrap_written);
            if (results_quiet) begin
                results_cycles = cycles;
                held_integrations = integrations;
                held_bursts = bursts;
                held_peaks = peaks;
                held_results = results;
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
                held_walks = walks;
                held_walk_words = walk_words;
                held_cut_walks = cut_walks;
                held_cut_words = cut_words;
            end
        end
    end

    // Pulses
    logic [12:0] gclk;
    logic [12:0] gate_quiet;

    assign gclk = {read_gclk, good_gclk, fifo_gclk, work_gclk, rotate_gclk, data_gclk, in_gclk};
    assign gate_quiet = {{2{segments_quiet}}, walks_quiet, {10{results_quiet}}};

    longint pulses [13];
    longint held [13];

    for (genvar gate = 0; gate < 13; gate++) begin : g_gate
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
    function automatic string counts(int gate, longint window);
        return $sformatf("pulses=%0d window=%0d run_pulses=%0d run_cycles=%0d", held[gate], window, pulses[gate], cycles);
    endfunction

    final begin
        for (int part = 0; part < 4; part++) begin
            $display("GATE gen_result[%0d].u_in_gate %s integrations=%0d bursts=%0d",
                     part, counts(part, results_cycles), held_integrations, held_bursts[part]);
        end
        for (int part = 0; part < 4; part++) begin
            $display("GATE gen_result[%0d].u_peak_search.u_data_gate %s integrations=%0d bursts=%0d",
                     part, counts(4 + part, results_cycles), held_integrations, held_bursts[part]);
        end
        $display("GATE u_cordic.u_rotate_gate %s integrations=%0d peaks=%0d",
                 counts(8, results_cycles), held_integrations, held_peaks);
        $display("GATE u_unwrap.u_work_gate %s integrations=%0d results=%0d",
                 counts(9, results_cycles), held_integrations, held_results);
        $display("GATE u_record_out.u_fifo_gate %s walks=%0d walk_words=%0d cut_walks=%0d cut_words=%0d",
                 counts(10, walks_cycles), held_walks, held_walk_words, held_cut_walks, held_cut_words);
        $display("GATE u_seg_reader.u_good_gate %s blocks_ended=%0d fetches=%0d",
                 counts(11, segments_cycles), held_blocks_ended, held_fetches);
        $display("GATE u_seg_reader.u_read_gate %s blocks_ended=%0d fetches=%0d",
                 counts(12, segments_cycles), held_blocks_ended, held_fetches);
    end

endmodule

bind lpc_part gate_monitor_part u_gate_monitor (
    .clk          (clk),
    .rst_n        (rst_n),
    .gclk         ({u_bank.g_gate[3].u_gate.gclk, u_bank.g_gate[2].u_gate.gclk, u_bank.g_gate[1].u_gate.gclk,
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
    .rst_n          (main_rst_n),
    .in_gclk        ({gen_result[3].u_in_gate.gclk, gen_result[2].u_in_gate.gclk,
                      gen_result[1].u_in_gate.gclk, gen_result[0].u_in_gate.gclk}),
    .data_gclk      ({gen_result[3].u_peak_search.u_data_gate.gclk, gen_result[2].u_peak_search.u_data_gate.gclk,
                      gen_result[1].u_peak_search.u_data_gate.gclk, gen_result[0].u_peak_search.u_data_gate.gclk}),
    .rotate_gclk    (u_cordic.u_rotate_gate.gclk),
    .work_gclk      (u_unwrap.u_work_gate.gclk),
    .fifo_gclk      (u_record_out.u_fifo_gate.gclk),
    .good_gclk      (u_seg_reader.u_good_gate.gclk),
    .read_gclk      (u_seg_reader.u_read_gate.gclk),
    .block_done     (u_sequencer.block_done),
    .timer_run      (u_sequencer.timer_run),
    .fetch          (fetch),
    .reader_idle    (u_seg_reader.state == 0),
    .reader_table   ({u_rep_table.read_sent[0], u_rep_table.read_back[0]}),
    .reader_stages  ({u_seg_reader.a_valid, u_seg_reader.b_valid, u_seg_reader.c_valid}),
    .beat_count     (u_seg_reader.beat_count),
    .beat_valid     (u_seg_reader.beat_valid_q),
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
    .rec_rvalid     (u_record_out.rec_rvalid)
);
