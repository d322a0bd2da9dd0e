// Integration smoke run of lpc_top_r32: its own register values, settings over APB, records of the first enabled integrations
`timescale 1ns / 1ps

module top_r32_smoke_tb;

    localparam int REPEATERS = 32;
    localparam int DELAY_MAX = 130400;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    always #4.34 clk = ~clk;

    initial begin
        #3.1;
        forever #10 pclk = ~pclk;
    end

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
    logic [11:0] scan_out;

    lpc_top_r32 u_top (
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
        .scan_in       (12'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = addr;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge pclk);
        end while (!apb_pready);
        if (apb_pslverr) begin
            fail($sformatf("write %h failed", addr));
        end
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    logic [31:0] read_data;
    logic        read_error;

    // One transfer whose outcome is checked against expect_error
    task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge pclk);
        end while (!apb_pready);
        read_data = apb_prdata;
        read_error = apb_pslverr;
        if (apb_pslverr != expect_error) begin
            fail($sformatf("%s %h data %h: pslverr %b", write ? "write" : "read", addr, data, apb_pslverr));
        end
        if (apb_pslverr && apb_prdata != 32'd0) begin
            fail($sformatf("failed transfer to %h returned %h", addr, apb_prdata));
        end
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] addr);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = addr;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge pclk);
        end while (!apb_pready);
        read_data = apb_prdata;
        if (apb_pslverr) begin
            fail($sformatf("read %h failed", addr));
        end
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // Echo of the probe: every repeater's loop-back at delay 700 + 8r + 5,
    // so its peak is at lag 5, on top of the sample index as a ramp
    bit chips [$];
    longint samples = 0;

    always @(posedge clk) begin
        if (probe_valid) begin
            chips.push_back(probe_chip);
        end
    end

    function automatic int echo(input longint t);
        int sum;
        sum = 0;
        for (int rep = 0; rep < REPEATERS; rep++) begin
            longint u;
            u = t - (700 + 8 * rep + 5);
            if (u >= 0 && u / 2 < chips.size()) begin
                sum += chips[u / 2] ? -20 : 20;
            end
        end
        return sum;
    endfunction

    initial begin
        forever begin
            @(negedge clk);
            if (rst_n) begin
                rx_valid = 1'b1;
                rx_i = 12'(echo(samples));
                rx_q = 12'(-echo(samples) / 2);
                samples++;
                @(negedge clk);
                rx_valid = 1'b0;
                repeat (18) @(negedge clk);
            end
        end
    end

    // Stream monitor
    int  packets = 0;
    int  beats = 0;
    int  flagged = 0;
    int  unflagged = 0;
    bit  in_packet = 0;
    int  expect_rep;

    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tready) begin
            if (!in_packet) begin
                if (m_axis_tdata[31:30] != 2'b10) begin
                    fail($sformatf("packet starts with %h", m_axis_tdata));
                end
                if (m_axis_tdata[6:0] != 7'(REPEATERS)) begin
                    fail($sformatf("header N is %0d", m_axis_tdata[6:0]));
                end
                $display("header %h at %0t", m_axis_tdata, $time);
                in_packet = 1;
                expect_rep = 1;
                packets++;
            end else begin
                if (m_axis_tdata[31] != 1'b0 || int'(m_axis_tdata[29:24]) != expect_rep) begin
                    fail($sformatf("span beat %h, expected repeater %0d", m_axis_tdata, expect_rep));
                end
                if (m_axis_tdata[30]) begin
                    flagged++;
                end else begin
                    unflagged++;
                end
                expect_rep++;
                beats++;
                if (m_axis_tlast != (expect_rep == REPEATERS)) begin
                    fail("tlast out of place");
                end
            end
            if (m_axis_tlast) begin
                if (in_packet && expect_rep != REPEATERS) begin
                    fail($sformatf("packet ends after %0d span beats", expect_rep - 1));
                end
                in_packet = 0;
            end
        end
    end

    initial begin
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #200;
        rst_n = 1'b1;
        presetn = 1'b1;
        #2000;

        // Values of the derivative after reset
        apb_access(1'b0, 12'h000, 32'd0, 1'b0);
        if (read_data != 32'h4C50_4314) begin
            fail($sformatf("ID %h", read_data));
        end
        apb_access(1'b0, 12'h008, 32'd0, 1'b0);
        if (read_data != 32'd32) begin
            fail($sformatf("NREP after reset %h", read_data));
        end
        apb_access(1'b0, 12'h010, 32'd0, 1'b0);
        if (read_data != 32'h0040_2000) begin
            fail($sformatf("STATUS after reset %h", read_data));
        end

        // Counts and delays out of range, and repeaters 32 to 63, are refused
        apb_access(1'b1, 12'h008, 32'd33, 1'b1);
        apb_access(1'b1, 12'h008, 32'd64, 1'b1);
        apb_access(1'b1, 12'h008, 32'd0, 1'b1);
        apb_access(1'b1, 12'h00C, 32'd64, 1'b0);
        apb_access(1'b1, 12'h400, 32'(DELAY_MAX + 1), 1'b1);
        apb_access(1'b1, 12'h400, 32'(DELAY_MAX), 1'b0);
        apb_access(1'b0, 12'h400, 32'd0, 1'b0);
        if (read_data != 32'h8000_0000) begin
            fail($sformatf("DELAY[0] after a write at the cap %h", read_data));
        end
        apb_access(1'b1, 12'h480, 32'd700, 1'b1);
        apb_access(1'b0, 12'h480, 32'd0, 1'b1);
        apb_access(1'b0, 12'h8FC, 32'd0, 1'b1);
        apb_access(1'b1, 12'h008, 32'd32, 1'b0);
        apb_access(1'b0, 12'h008, 32'd0, 1'b0);
        if (read_data != 32'd32) begin
            fail($sformatf("NREP after a write of 32 %h", read_data));
        end

        apb_write(12'h004, 32'd1);
        apb_write(12'h00C, 32'd1);
        for (int rep = 0; rep < REPEATERS; rep++) begin
            apb_write(12'h400 + 12'(4 * rep), 32'(700 + 8 * rep));
        end

        // Integration 0 keeps the reset settings for 64 blocks
        wait (packets == 4);
        repeat (100) @(posedge clk);
        $display("packets %0d, span beats %0d (flagged %0d)", packets, beats, flagged);

        // Every echo has I : Q = 2 : -1, which is -4836 in units of 2^-16 turn
        for (int rep = 0; rep < REPEATERS; rep += 5) begin
            int phase;
            apb_read(12'h800 + 12'(4 * rep));
            phase = int'($signed(read_data[15:0]));
            if (!read_data[31] || phase < -4836 - 300 || phase > -4836 + 300) begin
                fail($sformatf("repeater %0d phase register %h", rep, read_data));
            end
        end
        if (unflagged == 0) begin
            fail("no span had two valid ends");
        end
        if (errors == 0) begin
            $display("PASS top_r32_smoke_tb");
        end else begin
            $display("FAIL top_r32_smoke_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        fail("time-out");
        $display("FAIL top_r32_smoke_tb: %0d errors", errors);
        $finish;
    end

endmodule
