// Idle testbench for power: both resets, then the clocks alone with every input quiet
`timescale 1ns/1ps

module lpc_idle_tb;

  localparam real PCLK_NS = 20.0;
  localparam int RESET_CYCLES = 30;
  localparam int IDLE_CYCLES = 20000;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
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

  real period_ns = 8.68;
  int records = 0;

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(3.37);
        forever begin
          #(PCLK_NS / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  end

  // No record may leave an idle block
  always @(posedge clk)
    if (rst_n && m_axis_tvalid)
      records <= records + 1;

  initial begin
    #(1_000_000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Resets, then the clocks alone
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    $display("idle run, clk period %0.3f ns, %0d cycles", period_ns, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (records == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d stream beats while idle", records);
    $finish;
  end

endmodule
