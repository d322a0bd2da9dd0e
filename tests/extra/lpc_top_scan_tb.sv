// Top testbench: samples that arrive while scan_mode is 1 never reach the sample buffers
`timescale 1ns/1ps

module lpc_top_scan_tb;
  import lpc_ref_pkg::*;

  localparam real PCLK_NS = 20.0;
  localparam int SPACING = 20;

  // Four repeaters, one in slot 0 of each partition of lpc_top and two in
  // slots 0 and 1 of each in the derivative, all on the same delay, so every
  // partition sees the same samples and segments and every span is 0.
  localparam int COUNT = 4;
  localparam int DELAY = 700;
  localparam int TRUE_DELAY = DELAY + 9;
  localparam int AMPLITUDE = 900;

  // Integration 0 runs blocks 0 to 63 on the reset values. With INT_BLOCKS = 1
  // integration i is block 63 + i, and the run ends once integration 3's
  // packet is out.
  localparam int FIRST_BLOCK = 64;
  localparam int SCAN_BLOCK = 66;
  localparam int BLOCKS = 68;
  localparam int SAMPLES = BLOCKS * BLOCK;
  localparam int INTEGRATIONS = 3;

  // Samples 128 to 251 of the scan block are held off the buffers. Words of
  // the probe history are written after samples 126 and 254 of each block, so
  // both stay outside the window.
  localparam int SCAN_FROM = 128;
  localparam int SCAN_TO = 251;

  // Ports

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  wire probe_valid;
  wire probe_chip;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  // The derivative is chosen at compile time with +define+LPC_R32
`ifdef LPC_R32
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 20;
`endif

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef LPC_R32
  lpc_top_r32 dut (
`else
  lpc_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rx_valid(rx_valid),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .probe_valid(probe_valid),
    .probe_chip(probe_chip),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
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

  // Clocks

  real period_ns = 8.68;
  longint cyc = 0;

  always @(posedge clk)
    cyc <= cyc + 1;

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(3.1);
        forever begin
          #(PCLK_NS / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  endtask

  // Probe and received samples
  // Each block turns the carrier by 0.137 turn, so the held-over samples of
  // two blocks before carry another phase and correlate with other chips.
  bit chip [SAMPLES / 2];
  int sample_i [SAMPLES];
  int sample_q [SAMPLES];
  int unsigned rng = 32'h5A17_C3E9;

  function automatic int noise();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return int'(rng % 41) - 20;
  endfunction

  function automatic void make_samples();
    logic [30:0] state;
    state = '0;
    for (int j = 0; j < SAMPLES / 2; j++) begin
      state = prbs_next(state);
      chip[j] = state[0];
    end
    for (int t = 0; t < SAMPLES; t++) begin
      real angle;
      real value_i;
      real value_q;
      value_i = 0.0;
      value_q = 0.0;
      if (t >= TRUE_DELAY) begin
        angle = 2.0 * 3.14159265358979 * 0.137 * (t / BLOCK);
        value_i = (chip[(t - TRUE_DELAY) / 2] ? -1.0 : 1.0) * AMPLITUDE * $cos(angle);
        value_q = (chip[(t - TRUE_DELAY) / 2] ? -1.0 : 1.0) * AMPLITUDE * $sin(angle);
      end
      sample_i[t] = clip_input(clip12($rtoi(value_i) + noise()));
      sample_q[t] = clip_input(clip12($rtoi(value_q) + noise()));
    end
  endfunction

  // Reference
  // A block's buffer half holds its own samples, except where a write was
  // held off, which keeps the sample of two blocks before.
  logic [23:0] expect_phase [INTEGRATIONS + 1];
  logic [31:0] expect_beat [$];
  bit expect_last [$];

  function automatic int buffered(int block, int n, bit want_q);
    int t;
    t = BLOCK * block + n;
    if (block == SCAN_BLOCK && n >= SCAN_FROM && n <= SCAN_TO)
      t -= 2 * BLOCK;
    return want_q ? sample_q[t] : sample_i[t];
  endfunction

  function automatic void build_expected();
    logic [23:0] p;
    p = '0;
    for (int index = 1; index <= INTEGRATIONS; index++) begin
      int block;
      int t0;
      longint acc_i [LAGS];
      longint acc_q [LAGS];
      int lag;
      logic [15:0] phase;
      block = FIRST_BLOCK + index - 1;
      t0 = BLOCK * block;
      if (!segment_valid(t0, DELAY))
        fail("set-up: invalid segment in an enabled integration");
      for (int l = 0; l < LAGS; l++) begin
        acc_i[l] = 0;
        acc_q[l] = 0;
        for (int n = 0; n < BLOCK; n++) begin
          int sign;
          sign = chip[(t0 + n - DELAY - l) / 2] ? -1 : 1;
          acc_i[l] += sign * buffered(block, n, 1'b0);
          acc_q[l] += sign * buffered(block, n, 1'b1);
        end
      end
      lag = peak_lag(acc_i, acc_q);
      phase = cordic_phase(acc_i[lag], acc_q[lag]);
      if (index == 1)
        p = {{8{phase[15]}}, phase};
      else
        p = unwrap_step(p, phase);
      expect_phase[index] = p;
      $display("integration %0d: peak lag %0d, I %0d, Q %0d, P %h", index, lag, acc_i[lag], acc_q[lag], p);

      expect_beat.push_back(header_beat(index, 0, 1'b0, COUNT));
      expect_last.push_back(1'b0);
      for (int r = 1; r < COUNT; r++) begin
        expect_beat.push_back(span_beat(r, 1'b0, 24'd0));
        expect_last.push_back(r == COUNT - 1);
      end
    end
  endfunction

  // Sample schedule, in cycles after the release of rst_n
  // The scan block's samples from SCAN_FROM on wait until the previous block's
  // slots, its results and the boundary walk are all over.
  longint sample_cycle [SAMPLES];
  longint scan_first;
  longint scan_last;

  function automatic void make_schedule();
    longint at;
    at = 200;
    for (int t = 0; t < SAMPLES; t++) begin
      if (t == BLOCK * SCAN_BLOCK + SCAN_FROM)
        at = sample_cycle[BLOCK * SCAN_BLOCK - 1] + 5200;
      sample_cycle[t] = at;
      at += SPACING;
    end

    // A sample on the pins is written on the fourth edge after it
    scan_first = sample_cycle[BLOCK * SCAN_BLOCK + SCAN_FROM] - 2;
    scan_last = sample_cycle[BLOCK * SCAN_BLOCK + SCAN_TO] + 6;
  endfunction

  function automatic longint block_end(int block);
    return sample_cycle[BLOCK * block + BLOCK - 1];
  endfunction

  longint release_cyc;

  task automatic drive_samples();
    int t;
    t = 0;
    while (t < SAMPLES) begin
      @(posedge clk);
      #(1.0);
      rx_valid = 1'b0;
      scan_mode = (cyc - release_cyc >= scan_first) && (cyc - release_cyc <= scan_last);
      if (cyc - release_cyc == sample_cycle[t]) begin
        rx_valid = 1'b1;
        rx_i = 12'(sample_i[t]);
        rx_q = 12'(sample_q[t]);
        t++;
      end
    end
    @(posedge clk);
    #(1.0);
    rx_valid = 1'b0;
  endtask

  task automatic wait_cycle(longint at);
    while (cyc - release_cyc < at)
      @(posedge clk);
  endtask

  // APB

  logic [31:0] read_data;
  logic read_error;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(2.0);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (waited >= 200)
      fail($sformatf("APB access to %h never completed", address));
    read_data = apb_prdata;
    read_error = apb_pslverr;
    #(2.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Main-domain writes are refused during the table clear after reset
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int tries;
    tries = 0;
    do begin
      apb_access(1'b1, address, data);
      tries++;
    end while (read_error && tries < 50);
    if (read_error)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic check_phases(int index);
    for (int r = 0; r < COUNT; r++) begin
      logic [31:0] want;
      want = {1'b1, 7'd0, expect_phase[index]};
      apb_access(1'b0, A_PHASE + 12'(4 * r), 32'd0);
      if (read_error || read_data !== want)
        fail($sformatf("PHASE[%0d] after integration %0d: read %h (error %b), expected %h", r, index, read_data,
                       read_error, want));
    end
  endtask

  // Probe check

  int chips_seen = 0;

  always @(posedge clk) begin
    if (rst_n && probe_valid) begin
      if (chips_seen < SAMPLES / 2 && probe_chip !== chip[chips_seen])
        fail($sformatf("probe chip %0d is %b", chips_seen, probe_chip));
      chips_seen++;
    end
  end

  // Record check

  int beats = 0;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (expect_beat.size() == 0) begin
        fail($sformatf("unexpected beat %h", m_axis_tdata));
      end else begin
        logic [31:0] want;
        bit want_last;
        want = expect_beat.pop_front();
        want_last = expect_last.pop_front();
        if (m_axis_tdata !== want || m_axis_tlast !== want_last)
          fail($sformatf("beat %0d: got %h last %b, expected %h last %b", beats, m_axis_tdata, m_axis_tlast, want,
                         want_last));
      end
      beats++;
    end
  end

  // Watchdog
  initial begin
    #(4.0e6);
    fail("watchdog");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    make_samples();
    make_schedule();
    build_expected();
    run_clocks();

    repeat (30) @(posedge clk);
    #(1.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    release_cyc = cyc;
    fork
      drive_samples();
    join_none

    // Settings for integration 1 on, after the table clear
    wait_cycle(150);
    reg_write(A_NREP, COUNT);
    reg_write(A_INTBLK, 1);
    for (int r = 0; r < COUNT; r++)
      reg_write(A_DELAY + 12'(4 * r), DELAY);
    reg_write(A_CTRL, 1);

    // Phases once slot 0's results are unwrapped, away from the scan window
    for (int index = 1; index <= INTEGRATIONS; index++) begin
      wait_cycle(block_end(FIRST_BLOCK + index - 1) + 1500);
      check_phases(index);
    end

    wait_cycle(block_end(BLOCKS - 1) + 1500);
    if (expect_beat.size() != 0)
      fail($sformatf("%0d record beats never came", expect_beat.size()));
    if (beats != INTEGRATIONS * COUNT)
      fail($sformatf("%0d record beats, expected %0d", beats, INTEGRATIONS * COUNT));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
