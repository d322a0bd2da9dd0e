// ALAMOSA-LPC repeater-loopback phase-sensing correlator.
// The top sends the probe, keeps its history, and feeds every partition the
// samples, each slot's probe segment and the block commands over the spine.
// The partitions return each repeater's lags at the end of an integration, and
// the result path turns them into unwrapped phases and span records.

module lpc_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    input  logic        rx_valid,
    input  logic [11:0] rx_i,
    input  logic [11:0] rx_q,

    output logic        probe_valid,
    output logic        probe_chip,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // Must equal the default of lpc_part, which is never overridden
    localparam int LAGS = 32;

    // Chains are stitched after placement
    assign scan_out = '0;

    // Resets
    logic main_rst_n;
    logic apb_rst_n;

    lpc_rst_sync u_main_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (main_rst_n)
    );

    lpc_rst_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // Clock gates stay open while the main domain is in reset, so that every
    // gated register sees clock edges with its reset asserted, in simulation
    // from any start state as in silicon. The flag is a register, so the raw
    // reset reaches only reset pins.
    logic reset_done;
    logic gate_force;

    always_ff @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    assign gate_force = scan_en | ~reset_done;

    // Samples
    logic        smp_strobe;
    logic        smp_clip;
    logic        block_begin;
    logic        sample_even;
    logic        west_valid;
    logic [23:0] west_data;
    logic        west_first;
    logic        east_valid;
    logic [23:0] east_data;
    logic        east_first;

    rx_in u_rx_in (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .test_en     (gate_force),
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

    // Sequencer
    logic        cfg_enable;
    logic [6:0]  cfg_nrep;
    logic [6:0]  cfg_intblk;
    logic        ctl_west_start;
    logic        ctl_west_first;
    logic        ctl_west_last;
    logic        ctl_east_start;
    logic        ctl_east_first;
    logic        ctl_east_last;
    logic        fetch;
    logic [3:0]  fetch_slot;
    logic [9:0]  fetch_block;
    logic        fetch_old;
    logic        fetch_first;
    logic        fetch_boundary;
    logic        ctx_valid;
    logic        ctx_enable;
    logic [6:0]  ctx_nrep;
    logic [13:0] ctx_seq;
    logic [1:0]  int_clip;
    logic        force_enable;
    logic [6:0]  force_nrep;
    logic [6:0]  force_intblk;
    logic [13:0] int_seq;

    sequencer #(
        .LAGS (LAGS)
    ) u_sequencer (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .test_en        (gate_force),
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

    // Probe and its history
    logic         hist_rd_en;
    logic [35:0]  hist_rd_addr;
    logic [255:0] hist_rd_data;

    probe_gen u_probe_gen (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .test_en     (gate_force),
        .smp_strobe  (smp_strobe),
        .sample_even (sample_even),
        .probe_valid (probe_valid),
        .probe_chip  (probe_chip)
    );

    probe_hist u_probe_hist (
        .clk        (clk),
        .rst_n      (main_rst_n),
        .scan_mode  (scan_mode),
        .scan_en    (gate_force),
        .chip_valid (probe_valid),
        .chip       (probe_chip),
        .rd_en      (hist_rd_en),
        .rd_addr    (hist_rd_addr),
        .rd_data    (hist_rd_data)
    );

    // Repeater table
    logic        seg_req;
    logic        seg_we;
    logic [5:0]  seg_addr;
    logic [63:0] seg_wdata;
    logic [63:0] seg_wmask;
    logic        seg_lock;
    logic        seg_gnt;
    logic        seg_rvalid;
    logic        unw_req;
    logic        unw_we;
    logic [5:0]  unw_addr;
    logic [63:0] unw_wdata;
    logic [63:0] unw_wmask;
    logic        unw_lock;
    logic        unw_gnt;
    logic        unw_rvalid;
    logic        rec_req;
    logic        rec_we;
    logic [5:0]  rec_addr;
    logic [63:0] rec_wdata;
    logic [63:0] rec_wmask;
    logic        rec_lock;
    logic        rec_gnt;
    logic        rec_rvalid;
    logic        apb_req;
    logic        apb_we;
    logic [5:0]  apb_addr;
    logic [63:0] apb_wdata;
    logic [63:0] apb_wmask;
    logic        apb_lock;
    logic        apb_gnt;
    logic        apb_rvalid;
    logic [63:0] tbl_rdata;
    logic        table_ready;

    rep_table u_rep_table (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_mode   (scan_mode),
        .scan_en     (gate_force),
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
        .rec_we      (rec_we),
        .rec_addr    (rec_addr),
        .rec_wdata   (rec_wdata),
        .rec_wmask   (rec_wmask),
        .rec_lock    (rec_lock),
        .rec_gnt     (rec_gnt),
        .rec_rvalid  (rec_rvalid),
        .apb_req     (apb_req),
        .apb_we      (apb_we),
        .apb_addr    (apb_addr),
        .apb_wdata   (apb_wdata),
        .apb_wmask   (apb_wmask),
        .apb_lock    (apb_lock),
        .apb_gnt     (apb_gnt),
        .apb_rvalid  (apb_rvalid),
        .tbl_rdata   (tbl_rdata),
        .table_ready (table_ready)
    );

    // Segments
    logic [3:0]  beat_valid;
    logic [63:0] beat_data;
    logic [63:0] inv_mark;

    seg_reader #(
        .LAGS (LAGS)
    ) u_seg_reader (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .scan_en        (gate_force),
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

    // Partitions, 0 and 1 west of the hub, 2 and 3 east
    logic [3:0]  res_valid;
    logic [51:0] res_data [4];
    logic [3:0]  res_last;

    lpc_part u_part0 (
        .clk       (clk),
        .rst_n     (main_rst_n),
        .smp_valid (west_valid),
        .smp_data  (west_data),
        .smp_first (west_first),
        .seg_valid (beat_valid[0]),
        .seg_data  (beat_data[15:0]),
        .ctl_start (ctl_west_start),
        .ctl_first (ctl_west_first),
        .ctl_last  (ctl_west_last),
        .res_valid (res_valid[0]),
        .res_data  (res_data[0]),
        .res_last  (res_last[0]),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:0]),
        .scan_out  ()
    );

    lpc_part u_part1 (
        .clk       (clk),
        .rst_n     (main_rst_n),
        .smp_valid (west_valid),
        .smp_data  (west_data),
        .smp_first (west_first),
        .seg_valid (beat_valid[1]),
        .seg_data  (beat_data[31:16]),
        .ctl_start (ctl_west_start),
        .ctl_first (ctl_west_first),
        .ctl_last  (ctl_west_last),
        .res_valid (res_valid[1]),
        .res_data  (res_data[1]),
        .res_last  (res_last[1]),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  ()
    );

    lpc_part u_part2 (
        .clk       (clk),
        .rst_n     (main_rst_n),
        .smp_valid (east_valid),
        .smp_data  (east_data),
        .smp_first (east_first),
        .seg_valid (beat_valid[2]),
        .seg_data  (beat_data[47:32]),
        .ctl_start (ctl_east_start),
        .ctl_first (ctl_east_first),
        .ctl_last  (ctl_east_last),
        .res_valid (res_valid[2]),
        .res_data  (res_data[2]),
        .res_last  (res_last[2]),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  ()
    );

    lpc_part u_part3 (
        .clk       (clk),
        .rst_n     (main_rst_n),
        .smp_valid (east_valid),
        .smp_data  (east_data),
        .smp_first (east_first),
        .seg_valid (beat_valid[3]),
        .seg_data  (beat_data[63:48]),
        .ctl_start (ctl_east_start),
        .ctl_first (ctl_east_first),
        .ctl_last  (ctl_east_last),
        .res_valid (res_valid[3]),
        .res_data  (res_data[3]),
        .res_last  (res_last[3]),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  ()
    );

    // Result input registers and peak searches
    logic [3:0]   pk_valid;
    logic [3:0]   pk_ready;
    logic [23:0]  pk_rep;
    logic [103:0] pk_i;
    logic [103:0] pk_q;

    for (genvar part = 0; part < 4; part++) begin : gen_result
        logic        in_valid;
        logic [51:0] in_data;
        logic        in_last;
        logic        in_clk;

        always_ff @(posedge clk or negedge main_rst_n) begin
            if (!main_rst_n) begin
                in_valid <= 1'b0;
                in_last <= 1'b0;
            end else begin
                in_valid <= res_valid[part];
                in_last <= res_last[part];
            end
        end

        // The result word is clocked only while the partition sends lags
        lpc_clk_gate u_in_gate (
            .clk     (clk),
            .en      (res_valid[part]),
            .test_en (gate_force),
            .gclk    (in_clk)
        );

        always_ff @(posedge in_clk or negedge main_rst_n) begin
            if (!main_rst_n) begin
                in_data <= '0;
            end else begin
                in_data <= res_data[part];
            end
        end

        peak_search #(
            .PART (part),
            .LAGS (LAGS)
        ) u_peak_search (
            .clk       (clk),
            .rst_n     (main_rst_n),
            .test_en   (gate_force),
            .res_valid (in_valid),
            .res_data  (in_data),
            .res_last  (in_last),
            .pk_valid  (pk_valid[part]),
            .pk_ready  (pk_ready[part]),
            .pk_rep    (pk_rep[6 * part +: 6]),
            .pk_i      (pk_i[26 * part +: 26]),
            .pk_q      (pk_q[26 * part +: 26])
        );
    end

    // Phase, unwrap and records
    logic        ph_valid;
    logic        ph_ready;
    logic [5:0]  ph_rep;
    logic [15:0] ph_phase;
    logic        walk_start;
    logic        walk_enable;
    logic [6:0]  walk_nrep;
    logic [13:0] walk_seq;
    logic        cut_request;
    logic        cut_done;
    logic [15:0] overrun;
    logic        overrun_clear;

    cordic u_cordic (
        .clk      (clk),
        .rst_n    (main_rst_n),
        .test_en  (gate_force),
        .pk_valid (pk_valid),
        .pk_ready (pk_ready),
        .pk_rep   (pk_rep),
        .pk_i     (pk_i),
        .pk_q     (pk_q),
        .ph_valid (ph_valid),
        .ph_ready (ph_ready),
        .ph_rep   (ph_rep),
        .ph_phase (ph_phase)
    );

    unwrap u_unwrap (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .test_en     (gate_force),
        .ph_valid    (ph_valid),
        .ph_ready    (ph_ready),
        .ph_rep      (ph_rep),
        .ph_phase    (ph_phase),
        .ctx_valid   (ctx_valid),
        .ctx_enable  (ctx_enable),
        .ctx_nrep    (ctx_nrep),
        .ctx_seq     (ctx_seq),
        .inv_mark    (inv_mark),
        .unw_req     (unw_req),
        .unw_we      (unw_we),
        .unw_addr    (unw_addr),
        .unw_wdata   (unw_wdata),
        .unw_wmask   (unw_wmask),
        .unw_lock    (unw_lock),
        .unw_gnt     (unw_gnt),
        .unw_rvalid  (unw_rvalid),
        .tbl_rdata   (tbl_rdata),
        .walk_start  (walk_start),
        .walk_enable (walk_enable),
        .walk_nrep   (walk_nrep),
        .walk_seq    (walk_seq),
        .cut_request (cut_request),
        .cut_done    (cut_done)
    );

    record_out u_record_out (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .test_en       (gate_force),
        .walk_start    (walk_start),
        .walk_enable   (walk_enable),
        .walk_nrep     (walk_nrep),
        .walk_seq      (walk_seq),
        .int_clip      (int_clip),
        .cut_request   (cut_request),
        .cut_done      (cut_done),
        .rec_req       (rec_req),
        .rec_we        (rec_we),
        .rec_addr      (rec_addr),
        .rec_wdata     (rec_wdata),
        .rec_wmask     (rec_wmask),
        .rec_lock      (rec_lock),
        .rec_gnt       (rec_gnt),
        .rec_rvalid    (rec_rvalid),
        .tbl_rdata     (tbl_rdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .overrun_clear  (overrun_clear),
        .overrun       (overrun)
    );

    // Registers
    logic        hs_req;
    logic [9:0]  hs_addr;
    logic [31:0] hs_wdata;
    logic        hs_write;
    logic        main_busy;
    logic        main_ack;
    logic [31:0] main_rdata;

    apb_regs u_apb_regs (
        .pclk        (pclk),
        .rst_n       (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .main_ready  (table_ready),
        .main_busy   (main_busy),
        .main_ack    (main_ack),
        .main_rdata  (main_rdata),
        .hs_req      (hs_req),
        .hs_addr     (hs_addr),
        .hs_wdata    (hs_wdata),
        .hs_write    (hs_write)
    );

    apb_bridge u_apb_bridge (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .apb_rst_n    (apb_rst_n),
        .hs_req       (hs_req),
        .hs_addr      (hs_addr),
        .hs_wdata     (hs_wdata),
        .hs_write     (hs_write),
        .main_busy    (main_busy),
        .main_ack     (main_ack),
        .main_rdata   (main_rdata),
        .cfg_enable   (cfg_enable),
        .cfg_nrep     (cfg_nrep),
        .cfg_intblk   (cfg_intblk),
        .force_enable (force_enable),
        .force_nrep   (force_nrep),
        .force_intblk (force_intblk),
        .int_seq      (int_seq),
        .overrun      (overrun),
        .overrun_clear (overrun_clear),
        .apb_req      (apb_req),
        .apb_we       (apb_we),
        .apb_addr     (apb_addr),
        .apb_wdata    (apb_wdata),
        .apb_wmask    (apb_wmask),
        .apb_lock     (apb_lock),
        .apb_gnt      (apb_gnt),
        .apb_rvalid   (apb_rvalid),
        .tbl_rdata    (tbl_rdata)
    );

endmodule
