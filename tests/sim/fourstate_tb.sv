// Four-state run of a top from an all-X start: no control output may be unknown after reset
`timescale 1ns/1ps

module fourstate_tb;

    // The derivative is chosen at compile time with +define+LPC_R32
`ifdef LPC_R32
    localparam int CHAINS = 12;
    localparam int REPEATERS = 32;
    localparam logic [31:0] ID = 32'h4C50_4314;
    localparam logic [31:0] STATUS = 32'h0040_2000;
`else
    localparam int CHAINS = 20;
    localparam int REPEATERS = 64;
    localparam logic [31:0] ID = 32'h4C50_4304;
    localparam logic [31:0] STATUS = 32'h0040_4000;
`endif

    localparam real CLK_NS = 8.68;
    localparam real PCLK_NS = 20.0;
    localparam real RESET_NS = 160.0;
    localparam real DRIVE_NS = 1.0;
    localparam int SAMPLE_CYCLES = 20;
    localparam int REPORT_LIMIT = 20;
    localparam int APB_TIMEOUT = 400;

    // Ports
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n;
    logic presetn;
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
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

`ifdef LPC_R32
    lpc_top_r32 dut (
`else
    lpc_top dut (
`endif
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
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks, pclk offset so that the domains never share an edge
    always #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #3.3;
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
    end

    // Output checks
    // A domain's outputs are checked from the first cycle after its reset is
    // first asserted, in and out of reset, on the falling edge of its clock.
    bit main_armed = 1'b0;
    bit apb_armed = 1'b0;
    int main_checks = 0;
    int apb_checks = 0;
    int unknowns = 0;
    int value_errors = 0;
    int stream_beats = 0;
    int probe_chips = 0;

    function automatic void unknown(string what, logic [31:0] value);
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
            $error("UNKNOWN %s = %h at %0t", what, value, $time);
        end
    endfunction

    always @(negedge clk) begin
        if (main_armed) begin
            main_checks++;
            if ($isunknown(probe_valid)) unknown("probe_valid", probe_valid);
            if ($isunknown(probe_chip)) unknown("probe_chip", probe_chip);
            if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
            if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast);
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) unknown("m_axis_tdata", m_axis_tdata);
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                stream_beats++;
                $display("BEAT %h last %b at %0t", m_axis_tdata, m_axis_tlast, $time);
            end
            if (probe_valid === 1'b1) probe_chips++;
        end
    end

    always @(negedge pclk) begin
        if (apb_armed) begin
            apb_checks++;
            if ($isunknown(apb_pready)) unknown("apb_pready", apb_pready);
            if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr);
            if (apb_pready === 1'b1 && $isunknown(apb_prdata)) unknown("apb_prdata", apb_prdata);
        end
    end

    // APB transfer; the result is taken at the rising edge with pready high, and
    // a transfer that never completes returns an unknown pslverr
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int cycles = 0;
        @(posedge pclk);
        #(DRIVE_NS);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #(DRIVE_NS);
        apb_penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1) break;
            cycles++;
            if (cycles > APB_TIMEOUT) begin
                $error("APB transfer to %h never completed", address);
                value_errors++;
                break;
            end
        end
        read_data = apb_prdata;
        error = (cycles > APB_TIMEOUT) ? 1'bx : apb_pslverr;
        #(DRIVE_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        logic error;
        apb_transfer(1'b0, address, 32'd0, value, error);
        if (error !== 1'b0 || value !== expected) begin
            value_errors++;
            $error("READ %h gave %h (pslverr %b), expected %h", address, value, error, expected);
        end
    endtask

    // An unmapped address completes with pslverr and reads 0
    task automatic expect_refused(input logic [11:0] address);
        logic [31:0] value;
        logic error;
        apb_transfer(1'b0, address, 32'd0, value, error);
        if (error !== 1'b1 || value !== 32'd0) begin
            value_errors++;
            $error("READ %h gave %h (pslverr %b), expected a refusal", address, value, error);
        end
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] value;
        logic error;
        apb_transfer(1'b1, address, data, value, error);
        if (error !== 1'b0) begin
            value_errors++;
            $error("WRITE %h of %h gave pslverr %b", address, data, error);
        end
    endtask

    // Polls CTRL until the main domain answers, which is after the table clear
    task automatic wait_main_ready(output int attempts);
        logic [31:0] value;
        logic error;
        attempts = 0;
        do begin
            apb_transfer(1'b0, 12'h004, 32'd0, value, error);
            attempts++;
        end while (error === 1'b1 && attempts < 100);
        if (error !== 1'b0) begin
            value_errors++;
            $error("the main domain never answered after reset");
        end
    endtask

    // Register reset values of the interface document, and the table after its clear
    task automatic check_reset_values();
        expect_read(12'h000, ID);
        expect_read(12'h004, 32'h0000_0000);
        expect_read(12'h008, 32'(REPEATERS));
        expect_read(12'h00C, 32'h0000_0040);
        expect_read(12'h010, STATUS);
        expect_read(12'h014, 32'h0000_0000);
        expect_read(12'h018, 32'h0000_0000);
        for (int r = 0; r < REPEATERS; r++) begin
            expect_read(12'h400 + 12'(4 * r), 32'h0000_0000);
            expect_read(12'h800 + 12'(4 * r), 32'h0000_0000);
        end
        for (int r = REPEATERS; r < 64; r++) begin
            expect_refused(12'h400 + 12'(4 * r));
            expect_refused(12'h800 + 12'(4 * r));
        end
    endtask

    // Samples, one strobe every 20 cycles while traffic is on
    bit traffic = 1'b0;

    initial begin
        forever begin
            @(posedge clk);
            if (traffic) begin
                repeat (SAMPLE_CYCLES - 1) @(posedge clk);
                #(DRIVE_NS);
                rx_valid = 1'b1;
                rx_i = 12'($urandom);
                rx_q = 12'($urandom);
                @(posedge clk);
                #(DRIVE_NS);
                rx_valid = 1'b0;
            end
        end
    end

    // Host ready at random
    always @(posedge clk) begin
        #(DRIVE_NS);
        m_axis_tready = ($urandom_range(3) != 0);
    end

    // Sequence
    int blocks = 2;
    int attempts;

    initial begin
        void'($value$plusargs("blocks=%d", blocks));
        $timeformat(-9, 2, " ns", 12);

        // Both resets at their minimum length from time 0
        rst_n = 1'b0;
        presetn = 1'b0;
        @(posedge clk);
        main_armed = 1'b1;
        @(posedge pclk);
        apb_armed = 1'b1;
        #(RESET_NS - $realtime);
        rst_n = 1'b1;
        presetn = 1'b1;
        $display("RELEASE both at %0t", $time);

        // ID answers at once, main-domain registers after the table clear
        traffic = 1'b1;
        expect_read(12'h000, ID);
        wait_main_ready(attempts);
        $display("MAIN READY after %0d polls at %0t", attempts, $time);
        check_reset_values();

        // Light register traffic
        expect_write(12'h008, 32'd3);
        expect_write(12'h00C, 32'd2);
        for (int r = 0; r < 3; r++) begin
            expect_write(12'h400 + 12'(4 * r), 32'(1000 + 37 * r));
        end
        expect_read(12'h008, 32'd3);
        expect_read(12'h00C, 32'd2);
        expect_read(12'h400, 32'h8000_0000);
        expect_write(12'h004, 32'd1);
        expect_read(12'h004, 32'd1);
        expect_write(12'h018, 32'hFFFF_FFFF);
        expect_read(12'h018, 32'h0000_0000);

        // Samples over the run's blocks
        repeat (blocks * 256 * SAMPLE_CYCLES) @(posedge clk);

        // Main reset alone in mid-traffic, with an access in its first cycle after release
        @(posedge clk);
        #(DRIVE_NS + 0.37);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        $display("RELEASE rst_n at %0t", $time);
        expect_read(12'h000, ID);
        wait_main_ready(attempts);
        check_reset_values();

        // APB reset alone
        @(posedge pclk);
        #(DRIVE_NS + 0.11);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
        $display("RELEASE presetn at %0t", $time);
        expect_read(12'h000, ID);
        expect_read(12'h008, 32'(REPEATERS));
        repeat (64 * SAMPLE_CYCLES) @(posedge clk);

        $display("CHECKED main %0d cycles, apb %0d cycles, %0d probe chips, %0d stream beats",
                 main_checks, apb_checks, probe_chips, stream_beats);
        $display("UNKNOWNS %0d", unknowns);
        $display("VALUE ERRORS %0d", value_errors);
        if (unknowns == 0 && value_errors == 0 && main_checks > 0 && apb_checks > 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

endmodule
