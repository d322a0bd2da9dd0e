// Drives lpc_top from the reference model's stimulus files and logs what it sends back

`timescale 1ns / 10ps

module xcheck_tb;

    localparam int MAX_SAMPLES = 1 << 17;
    localparam int MAX_ACCESSES = 1024;
    localparam int SAMPLE_CYCLES = 20;
    localparam int START_CYCLES = 200;
    localparam int DRAIN_CYCLES = 4000;

    // Clocks and resets
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    always #4.34 clk = ~clk;
    always #10 pclk = ~pclk;

    // Both resets fall after time 0 so that every asynchronous reset sees an edge
    initial begin
        #1 rst_n = 1'b0;
        presetn = 1'b0;
        #300 presetn = 1'b1;
        #100 rst_n = 1'b1;
    end

    // Device
    logic        rx_valid = 1'b0;
    logic [11:0] rx_i = '0;
    logic [11:0] rx_q = '0;
    logic        probe_valid;
    logic        probe_chip;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [19:0] scan_out;

    lpc_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .rx_valid      (rx_valid),
        .rx_i          (rx_i),
        .rx_q          (rx_q),
        .probe_valid   (probe_valid),
        .probe_chip    (probe_chip),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out)
    );

    // Stimulus files
    logic [23:0] samples [MAX_SAMPLES];
    logic [79:0] accesses [MAX_ACCESSES];
    int          sample_count;
    int          access_count;
    string       directory;
    string       log_name;
    int          log_file;

    initial begin
        if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("log=%s", log_name)
            || !$value$plusargs("samples=%d", sample_count) || !$value$plusargs("accesses=%d", access_count)) begin
            $fatal(1, "need +dir, +log, +samples and +accesses");
        end
        if (sample_count > MAX_SAMPLES || access_count > MAX_ACCESSES) begin
            $fatal(1, "stimulus larger than the harness arrays");
        end
        $readmemh({directory, "/samples.hex"}, samples, 0, sample_count - 1);
        $readmemh({directory, "/apb.hex"}, accesses, 0, access_count - 1);
        log_file = $fopen(log_name, "w");
        if (log_file == 0) begin
            $fatal(1, "cannot open %s", log_name);
        end
    end

    // Sample stream, one strobe every 20 cycles from a fixed cycle after reset
    longint cycle = 0;
    longint start_cycle = -1;
    int     sent = 0;
    int     spacing = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rx_valid <= 1'b0;
        if (rst_n && start_cycle < 0) begin
            start_cycle <= cycle + START_CYCLES;
        end
        if (start_cycle >= 0 && cycle >= start_cycle && sent < sample_count) begin
            if (spacing == 0) begin
                rx_valid <= 1'b1;
                rx_i <= samples[sent][23:12];
                rx_q <= samples[sent][11:0];
                if (sent == 0) begin
                    $fdisplay(log_file, "strobe0 %0d", cycle);
                end
                sent <= sent + 1;
            end
            spacing <= (spacing == SAMPLE_CYCLES - 1) ? 0 : spacing + 1;
        end
    end

    // Host readiness, at random below 100 percent, and held low while the
    // stream is between the two stall samples
    int ready_percent = 100;
    int stall_from = 0;
    int stall_to = 0;

    initial begin
        void'($value$plusargs("ready_percent=%d", ready_percent));
        void'($value$plusargs("stall_from=%d", stall_from));
        void'($value$plusargs("stall_to=%d", stall_to));
    end

    always @(posedge clk) begin
        m_axis_tready <= (ready_percent >= 100 || int'($urandom_range(99)) < ready_percent)
                         && !(sent >= stall_from && sent < stall_to);
    end

    // Outputs as they stood in the cycle before this edge
    bit          probe_warned = 1'b0;
    logic        stalled = 1'b0;
    logic [32:0] stalled_beat;

    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({probe_valid, m_axis_tvalid})) begin
                $fdisplay(log_file, "error unknown probe_valid or m_axis_tvalid in cycle %0d", cycle - 1);
            end
            if (probe_valid) begin
                $fdisplay(log_file, "probe %0d %0d", cycle - 1, probe_chip);
            end else if (probe_chip && !probe_warned) begin
                $fdisplay(log_file, "error probe_chip high without probe_valid in cycle %0d", cycle - 1);
                probe_warned <= 1'b1;
            end
            if (m_axis_tvalid && m_axis_tready) begin
                if ($isunknown({m_axis_tdata, m_axis_tlast})) begin
                    $fdisplay(log_file, "error unknown beat in cycle %0d", cycle - 1);
                end
                $fdisplay(log_file, "beat %0d %08x %0d", cycle - 1, m_axis_tdata, m_axis_tlast);
            end
            if (stalled && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != stalled_beat)) begin
                $fdisplay(log_file, "error beat changed while stalled in cycle %0d", cycle - 1);
            end
            stalled <= m_axis_tvalid && !m_axis_tready;
            stalled_beat <= {m_axis_tlast, m_axis_tdata};
        end
    end

    // Register accesses, each once the stream has reached its sample
    typedef enum logic [1:0] {IDLE, SETUP, ACCESS} apb_state_t;
    apb_state_t apb_state = IDLE;
    int         served = 0;
    logic [79:0] current;

    always @(posedge pclk) begin
        case (apb_state)
            IDLE: begin
                current = accesses[served];
                if (served < access_count && sent >= int'(current[31:0])) begin
                    apb_psel <= 1'b1;
                    apb_penable <= 1'b0;
                    apb_pwrite <= current[76];
                    apb_paddr <= current[75:64];
                    apb_pwdata <= current[76] ? current[63:32] : 32'd0;
                    apb_state <= SETUP;
                end
            end
            SETUP: begin
                apb_penable <= 1'b1;
                apb_state <= ACCESS;
            end
            ACCESS: begin
                if (apb_pready) begin
                    $fdisplay(log_file, "apb %0d %0d %03x %08x %08x %0d %0d",
                              served, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pslverr, sent);
                    apb_psel <= 1'b0;
                    apb_penable <= 1'b0;
                    served <= served + 1;
                    apb_state <= IDLE;
                end
            end
            default: apb_state <= IDLE;
        endcase
    end

    // End of run
    longint drained = 0;

    always @(posedge clk) begin
        if (sent == sample_count && served == access_count && apb_state == IDLE) begin
            drained <= drained + 1;
            if (drained == DRAIN_CYCLES) begin
                $fdisplay(log_file, "end %0d", cycle);
                $fclose(log_file);
                $finish;
            end
        end
        if (cycle > longint'(sample_count) * SAMPLE_CYCLES + 400_000) begin
            $fdisplay(log_file, "error time-out in cycle %0d with %0d samples and %0d accesses done", cycle, sent, served);
            $fclose(log_file);
            $finish;
        end
    end

endmodule
