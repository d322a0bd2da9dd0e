// One partition over a 64-block integration of full-scale samples
`timescale 1ns/1ps

module part_fullscale_tb;

  localparam int LAGS = 32;
  localparam int SLOTS = 16;
  localparam int BLOCK = 256;
  localparam int BLOCKS = 64;
  localparam int SLOT_CYCLES = BLOCK + LAGS;
  localparam int FULL = 2047;
  localparam real PERIOD_NS = 8.68;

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
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  longint cyc = 0;
  always @(posedge clk)
    cyc <= cyc + 1;

  int errors = 0;
  bit corrupt = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL at cycle %0d: %s", cyc, message);
  endfunction

  // Segments: slot 0 all chips 0, slot 1 all chips 1, the rest a hash of
  // block, slot and chip, so every lag of slots 0 and 1 reaches full scale
  function automatic bit segment_chip(int block, int slot, int chip);
    int mixed;
    if (slot == 0)
      return 1'b0;
    if (slot == 1)
      return 1'b1;
    mixed = (block * 7919 + slot * 104729 + chip * 1299709) ^ (chip * 31 + block);
    mixed = mixed ^ (mixed >>> 7) ^ (mixed >>> 13);
    return mixed[3];
  endfunction

  function automatic bit segment_parity(int block, int slot);
    if (slot < 2)
      return slot[0];
    return segment_chip(block, slot, 200);
  endfunction

  // Sample n of block k as driven. The corrupted run changes one sample
  // without telling the reference.
  function automatic int sample_value(int block, int n, bit quadrature, bit driven);
    if (driven && corrupt && block == 10 && n == 77 && !quadrature)
      return FULL - 1;
    return quadrature ? -FULL : FULL;
  endfunction

  // Exact sums of the integration, in 64-bit arithmetic
  longint expected_i [SLOTS][LAGS];
  longint expected_q [SLOTS][LAGS];

  task automatic reference();
    for (int s = 0; s < SLOTS; s++)
      for (int l = 0; l < LAGS; l++) begin
        expected_i[s][l] = 0;
        expected_q[s][l] = 0;
      end
    for (int k = 0; k < BLOCKS; k++)
      for (int s = 0; s < SLOTS; s++) begin
        int parity;
        parity = segment_parity(k, s);
        for (int l = 0; l < LAGS; l++)
          for (int n = 0; n < BLOCK; n++) begin
            bit chip;
            chip = segment_chip(k, s, (parity + LAGS - 1 + n - l) / 2);
            if (chip) begin
              expected_i[s][l] -= sample_value(k, n, 1'b0, 1'b0);
              expected_q[s][l] -= sample_value(k, n, 1'b1, 1'b0);
            end else begin
              expected_i[s][l] += sample_value(k, n, 1'b0, 1'b0);
              expected_q[s][l] += sample_value(k, n, 1'b1, 1'b0);
            end
          end
      end
  endtask

  // Pin schedule: sample j of the run in cycle START + 20j, block start T
  // with sample 255, segment fetches where the top starts them
  localparam longint START = 40;

  function automatic longint block_start(int block);
    return START + 20 * (BLOCK * block + BLOCK - 1);
  endfunction

  longint segment_cycle [$];
  int segment_block [$];
  int segment_slot [$];

  task automatic plan_segments();
    for (int k = 0; k <= BLOCKS; k++) begin
      segment_cycle.push_back(block_start(k) - 5120 + 4328 + 16);
      segment_block.push_back(k);
      segment_slot.push_back(0);
      for (int s = 1; s < SLOTS; s++) begin
        segment_cycle.push_back(block_start(k) + 8 + SLOT_CYCLES * (s - 1) + 16);
        segment_block.push_back(k);
        segment_slot.push_back(s);
      end
    end
  endtask

  task automatic drive();
    int beat;
    int sent;
    beat = -1;
    sent = 0;
    forever begin
      @(posedge clk);
      #(1.0);
      smp_valid = 1'b0;
      smp_first = 1'b0;
      ctl_start = 1'b0;
      ctl_first = 1'b0;
      ctl_last = 1'b0;
      seg_valid = 1'b0;
      seg_data = '0;
      if (cyc >= START && (cyc - START) % 20 == 0 && (cyc - START) / 20 < BLOCK * (BLOCKS + 1)) begin
        int index;
        int k;
        int n;
        index = (cyc - START) / 20;
        k = index / BLOCK;
        n = index % BLOCK;
        smp_valid = 1'b1;
        smp_first = n == 0;
        smp_data = {12'(sample_value(k, n, 1'b0, 1'b1)), 12'(sample_value(k, n, 1'b1, 1'b1))};
        if (n == BLOCK - 1) begin
          ctl_start = 1'b1;
          ctl_first = k == 0 || k == BLOCKS;
          ctl_last = k == BLOCKS - 1;
        end
      end
      if (beat < 0 && sent < segment_cycle.size() && cyc == segment_cycle[sent])
        beat = 0;
      if (beat >= 0) begin
        seg_valid = 1'b1;
        if (beat == 0) begin
          seg_data = {15'b0, segment_parity(segment_block[sent], segment_slot[sent])};
        end else begin
          for (int b = 0; b < 16; b++)
            seg_data[b] = segment_chip(segment_block[sent], segment_slot[sent], 16 * (beat - 1) + b);
        end
        beat++;
        if (beat == 10) begin
          beat = -1;
          sent++;
        end
      end
    end
  endtask

  // Results: slot s of the last block leaves during slot s + 1, slot 15
  // during slot 0 of the next block
  int result_slot = 0;
  int result_lag = 0;
  longint previous_cyc = 0;
  longint largest = 0;

  task automatic monitor();
    forever begin
      @(negedge clk);
      if (!rst_n || res_valid !== 1'b1)
        continue;
      if (result_slot >= SLOTS) begin
        fail("result beyond the 16 slots of the integration");
        continue;
      end
      begin
        longint window;
        longint seen_i;
        longint seen_q;
        window = block_start(BLOCKS - 1) + 4 + SLOT_CYCLES * (result_slot + 1);
        if (result_slot == SLOTS - 1)
          window = block_start(BLOCKS) + 4;
        if (result_lag == 0 && (cyc < window || cyc >= window + SLOT_CYCLES))
          fail($sformatf("slot %0d result starts in cycle %0d, outside its slot at %0d", result_slot, cyc,
                         window));
        if (result_lag > 0 && cyc != previous_cyc + 1)
          fail($sformatf("slot %0d lag %0d not in the cycle after the previous lag", result_slot, result_lag));
        seen_i = longint'($signed(res_data[51:26]));
        seen_q = longint'($signed(res_data[25:0]));
        if (seen_i != expected_i[result_slot][result_lag] || seen_q != expected_q[result_slot][result_lag])
          fail($sformatf("slot %0d lag %0d: I %0d Q %0d, expected I %0d Q %0d", result_slot, result_lag, seen_i,
                         seen_q, expected_i[result_slot][result_lag], expected_q[result_slot][result_lag]));
        if (res_last !== (result_lag == LAGS - 1))
          fail($sformatf("res_last %b at slot %0d lag %0d", res_last, result_slot, result_lag));
        if (seen_i > largest)
          largest = seen_i;
        if (-seen_i > largest)
          largest = -seen_i;
        previous_cyc = cyc;
        result_lag++;
        if (result_lag == LAGS) begin
          result_lag = 0;
          result_slot++;
        end
      end
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    reference();
    if (expected_i[0][0] != 33538048 || expected_q[0][0] != -33538048 || expected_i[1][31] != -33538048)
      fail("reference sums of slots 0 and 1 are not full scale");
    plan_segments();
    fork
      drive();
      monitor();
    join_none
    repeat (10) @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    while (cyc <= block_start(BLOCKS) + 4 + SLOT_CYCLES + 100)
      @(posedge clk);
    if (result_slot != SLOTS)
      fail($sformatf("%0d of 16 results seen", result_slot));
    $display("largest |I| %0d against 2^25 = 33554432", largest);
    if (errors == 0)
      $display("PART FULLSCALE PASS");
    else
      $display("PART FULLSCALE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
