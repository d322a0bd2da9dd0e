// Partition testbench: scan_mode raised in functional clocking holds every SRAM off
`timescale 1ns/1ps

module lpc_part_scan_tb;

  localparam int LAGS = 32;
  localparam int BLOCK = 256;
  localparam int SLOTS = 16;
  localparam int SLOT_CYCLES = LAGS + BLOCK;
  localparam int CHIPS = 144;
  localparam int BLOCKS = 4;
  localparam int SPACING = 20;
  localparam int BEATS = 10;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [23:0] smp_data = '0;
  logic smp_first = 1'b0;
  logic seg_valid = 1'b0;
  logic [15:0] seg_data = '0;
  logic ctl_start = 1'b0;
  logic ctl_first = 1'b0;
  logic ctl_last = 1'b0;
  wire res_valid;
  wire [51:0] res_data;
  wire res_last;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  lpc_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .ctl_start(ctl_start),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // Stimulus
  // Block 0 opens an integration, block 1 is a middle block, block 2 closes
  // it and block 3 opens the next one, so block 2's lags leave on res_.

  bit block_first [BLOCKS] = '{1'b1, 1'b0, 1'b0, 1'b1};
  bit block_last [BLOCKS] = '{1'b0, 1'b0, 1'b1, 1'b0};

  logic [11:0] sample_i [BLOCKS][BLOCK];
  logic [11:0] sample_q [BLOCKS][BLOCK];
  bit seg_chip [BLOCKS][SLOTS][CHIPS];
  bit seg_parity [BLOCKS][SLOTS];

  int unsigned rng = 32'h1F2E_3D4C;

  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // Full scale but never -2048, as the top clips before the spine
  function automatic logic [11:0] draw_sample();
    return 12'(int'(draw() % 4095) - 2047);
  endfunction

  function automatic void make_stimulus();
    for (int b = 0; b < BLOCKS; b++) begin
      for (int n = 0; n < BLOCK; n++) begin
        sample_i[b][n] = draw_sample();
        sample_q[b][n] = draw_sample();
      end
      for (int s = 0; s < SLOTS; s++) begin
        seg_parity[b][s] = draw() % 2;
        for (int c = 0; c < CHIPS; c++)
          seg_chip[b][s][c] = draw() % 2;
      end
    end
  endfunction

  // Schedule, in cycles of the pins
  // Samples are 20 cycles apart, except that block 2's samples from 200 on
  // wait until block 1's slots have all finished, so that their writes can be
  // held off with nothing else going on.
  localparam int PAUSE_SAMPLE = 200;

  longint sample_cycle [BLOCKS][BLOCK];
  longint start_cycle [BLOCKS];
  longint end_cycle;

  function automatic longint slot_base(int b, int s);
    return start_cycle[b] + 2 + SLOT_CYCLES * s;
  endfunction

  function automatic void make_schedule();
    longint at;
    at = 40;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int n = 0; n < BLOCK; n++) begin
        if (b == 2 && n == PAUSE_SAMPLE && at < slot_base(1, SLOTS) + 20)
          at = slot_base(1, SLOTS) + 20;
        sample_cycle[b][n] = at;
        at += SPACING;
      end
      start_cycle[b] = sample_cycle[b][BLOCK - 1];
    end
    end_cycle = slot_base(BLOCKS - 1, 0) + LAGS + 16;
  endfunction

  // Segment for slot s of block b, sent inside the slot before it
  function automatic longint segment_cycle(int b, int s);
    if (s > 0)
      return slot_base(b, s - 1) + 40;
    if (b > 0)
      return slot_base(b - 1, SLOTS - 1) + 40;
    return 10;
  endfunction

  // Scan windows
  // Each entry holds scan_mode at 1 from cycle first to cycle last. The SRAM
  // accesses of slot s in block b fall at these cycles: load of lag l at
  // slot_base + l + 1, store of the outgoing lag l at slot_base + l + 4, and
  // read of sample n at slot_base + 32 + n. A sample on the pins in cycle c is
  // written at the end of cycle c + 1.
  longint window_first [$];
  longint window_last [$];

  function automatic void add_window(longint first, longint last);
    window_first.push_back(first);
    window_last.push_back(last);
  endfunction

  function automatic void make_windows();
    // Swap of an even slot: loads of lags 0 to 30 and stores of 0 to 27
    add_window(slot_base(1, 8) + 1, slot_base(1, 8) + 31);
    // Swap of an odd slot, through the first sample reads
    add_window(slot_base(1, 11) + 1, slot_base(1, 11) + 35);
    // Writes of block 2's samples 200 to 219, after block 1's slots
    add_window(sample_cycle[2][PAUSE_SAMPLE] + 1, sample_cycle[2][PAUSE_SAMPLE + 19] + 1);
    // Reads of samples 100 to 109 in block 2, slot 5
    add_window(slot_base(2, 5) + 132, slot_base(2, 5) + 141);
  endfunction

  function automatic bit scan_at(longint cycle);
    foreach (window_first[w])
      if (cycle >= window_first[w] && cycle <= window_last[w])
        return 1'b1;
    return 1'b0;
  endfunction

  // Reference
  // The model follows each SRAM access of the plan in time order. An access
  // in a scan window does nothing, and the SRAM's read port keeps the last
  // word that it read.
  logic [23:0] smp_mem [2][BLOCK];
  bit smp_known [2][BLOCK];
  logic [23:0] smp_dout;
  bit smp_dout_known = 1'b0;
  logic [51:0] lag_mem [2][256];
  bit lag_known [2][256];
  logic [51:0] lag_dout [2];
  bit lag_dout_known [2] = '{1'b0, 1'b0};
  logic [25:0] bank_i [LAGS];
  logic [25:0] bank_q [LAGS];

  logic [51:0] expect_data [$];
  bit expect_last [$];
  int blocked_writes = 0;
  int blocked_reads = 0;
  int blocked_loads = 0;
  int blocked_stores = 0;

  function automatic void model_writes(int b);
    int half;
    half = (b + 1) % 2;
    for (int n = 0; n < BLOCK; n++) begin
      if (scan_at(sample_cycle[b][n] + 1)) begin
        blocked_writes++;
      end else begin
        smp_mem[half][n] = {sample_i[b][n], sample_q[b][n]};
        smp_known[half][n] = 1'b1;
      end
    end
  endfunction

  function automatic void model_swap(int b, int s);
    longint base;
    int load_bank;
    int out_slot;
    int store_bank;
    bit out_last;
    logic [51:0] fill [LAGS];
    base = slot_base(b, s);
    load_bank = s % 2;
    out_slot = (s + SLOTS - 1) % SLOTS;
    store_bank = out_slot % 2;
    out_last = (s == 0) ? (b > 0 && block_last[b - 1]) : block_last[b];

    // Incoming repeater
    for (int l = 0; l < LAGS; l++) begin
      int address;
      address = (s / 2) * LAGS + l;
      if (block_first[b]) begin
        fill[l] = '0;
      end else begin
        if (scan_at(base + l + 1)) begin
          blocked_loads++;
        end else begin
          if (!lag_known[load_bank][address])
            fail($sformatf("set-up: block %0d slot %0d loads an unwritten word", b, s));
          lag_dout[load_bank] = lag_mem[load_bank][address];
          lag_dout_known[load_bank] = 1'b1;
        end
        if (!lag_dout_known[load_bank])
          fail($sformatf("set-up: block %0d slot %0d holds a read that never happened", b, s));
        fill[l] = lag_dout[load_bank];
      end
    end

    // Outgoing repeater
    for (int l = 0; l < LAGS; l++) begin
      int address;
      address = (out_slot / 2) * LAGS + l;
      if (scan_at(base + l + 4)) begin
        blocked_stores++;
      end else begin
        lag_mem[store_bank][address] = {bank_i[l], bank_q[l]};
        lag_known[store_bank][address] = 1'b1;
      end
      if (out_last) begin
        expect_data.push_back({bank_i[l], bank_q[l]});
        expect_last.push_back(l == LAGS - 1);
      end
    end

    for (int l = 0; l < LAGS; l++) begin
      bank_i[l] = fill[l][51:26];
      bank_q[l] = fill[l][25:0];
    end
  endfunction

  function automatic void model_accumulate(int b, int s);
    longint base;
    int half;
    base = slot_base(b, s);
    half = (b + 1) % 2;
    for (int n = 0; n < BLOCK; n++) begin
      logic [11:0] value_i;
      logic [11:0] value_q;
      if (scan_at(base + 32 + n)) begin
        blocked_reads++;
      end else begin
        if (!smp_known[half][n])
          fail($sformatf("set-up: block %0d reads an unwritten sample %0d", b, n));
        smp_dout = smp_mem[half][n];
        smp_dout_known = 1'b1;
      end
      if (!smp_dout_known)
        fail("set-up: a held sample read that never happened");
      value_i = smp_dout[23:12];
      value_q = smp_dout[11:0];
      for (int l = 0; l < LAGS; l++) begin
        bit chip;
        chip = seg_chip[b][s][(int'(seg_parity[b][s]) + LAGS - 1 + n - l) / 2];
        if (chip) begin
          bank_i[l] -= 26'(signed'(value_i));
          bank_q[l] -= 26'(signed'(value_q));
        end else begin
          bank_i[l] += 26'(signed'(value_i));
          bank_q[l] += 26'(signed'(value_q));
        end
      end
    end
  endfunction

  function automatic void build_expected();
    for (int l = 0; l < LAGS; l++) begin
      bank_i[l] = '0;
      bank_q[l] = '0;
    end
    for (int b = 0; b < BLOCKS; b++) begin
      model_writes(b);
      for (int s = 0; s < SLOTS; s++) begin
        model_swap(b, s);
        if (b == BLOCKS - 1)
          break;
        model_accumulate(b, s);
      end
    end
  endfunction

  // Pin drive
  logic [15:0] beat_at [longint];

  function automatic void make_beats();
    for (int b = 0; b < BLOCKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        longint at;
        at = segment_cycle(b, s);
        beat_at[at] = {15'd0, seg_parity[b][s]};
        for (int beat = 1; beat < BEATS; beat++) begin
          logic [15:0] word;
          for (int k = 0; k < 16; k++)
            word[k] = seg_chip[b][s][16 * (beat - 1) + k];
          beat_at[at + beat] = word;
        end
      end
    end
  endfunction

  real period_ns = 8.68;
  longint cycle = 0;

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  task automatic drive();
    int b;
    int n;
    b = 0;
    n = 0;
    for (cycle = 0; cycle <= end_cycle; cycle++) begin
      @(posedge clk);
      #(1.0);
      rst_n = (cycle >= 5);
      scan_mode = scan_at(cycle);
      smp_valid = 1'b0;
      smp_first = 1'b0;
      smp_data = '0;
      ctl_start = 1'b0;
      ctl_first = 1'b0;
      ctl_last = 1'b0;
      if (b < BLOCKS && cycle == sample_cycle[b][n]) begin
        smp_valid = 1'b1;
        smp_first = (n == 0);
        smp_data = {sample_i[b][n], sample_q[b][n]};
        if (n == BLOCK - 1) begin
          ctl_start = 1'b1;
          ctl_first = block_first[b];
          ctl_last = block_last[b];
          b++;
          n = 0;
        end else begin
          n++;
        end
      end
      seg_valid = beat_at.exists(cycle);
      seg_data = seg_valid ? beat_at[cycle] : 16'd0;
    end
  endtask

  // Result check
  int received = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (expect_data.size() == 0) begin
        fail($sformatf("unexpected result %h", res_data));
      end else begin
        logic [51:0] want;
        bit want_last;
        want = expect_data.pop_front();
        want_last = expect_last.pop_front();
        if (res_data !== want || res_last !== want_last)
          fail($sformatf("result %0d: got %h last %b, expected %h last %b", received, res_data, res_last,
                         want, want_last));
        received++;
      end
    end else if (rst_n && res_last) begin
      fail("res_last without res_valid");
    end
  end

  // Watchdog
  initial begin
    #(5.0e5);
    fail("watchdog");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    make_stimulus();
    make_schedule();
    make_windows();
    make_beats();
    build_expected();
    if (blocked_writes == 0 || blocked_reads == 0 || blocked_loads == 0 || blocked_stores == 0)
      fail("set-up: a scan window blocks nothing");
    $display("scan windows hold off %0d writes, %0d reads, %0d loads and %0d stores", blocked_writes,
             blocked_reads, blocked_loads, blocked_stores);

    drive();
    if (expect_data.size() != 0)
      fail($sformatf("%0d results never came", expect_data.size()));
    if (received != SLOTS * LAGS)
      fail($sformatf("%0d results, expected %0d", received, SLOTS * LAGS));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
