// Unit test of the register map, the handshake into clk, the table port and both resets
`timescale 1ns / 1ps

module apb_tb;

    int unsigned seed = 1;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    always #4.34 clk = ~clk;

    initial begin
        #3.1;
        forever #10 pclk = ~pclk;
    end

    // APB master
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    // Main-domain stand-ins
    logic        force_enable = 1'b0;
    logic [6:0]  force_nrep = 7'd64;
    logic [6:0]  force_intblk = 7'd64;
    logic [13:0] int_seq = 14'h1234;
    logic [15:0] overrun = 16'hBEEF;
    logic        overrun_clear;

    logic        seg_req = 1'b0;
    logic        seg_we = 1'b0;
    logic [5:0]  seg_addr = '0;
    logic [63:0] seg_wdata = '0;
    logic [63:0] seg_wmask = '0;
    logic        seg_lock = 1'b0;
    logic        seg_gnt;
    logic        seg_rvalid;
    logic        unw_req = 1'b0;
    logic [5:0]  unw_addr = '0;
    logic [63:0] unw_wdata = '0;
    logic [63:0] unw_wmask = '0;
    logic        unw_gnt;
    logic        unw_rvalid;

    // Units under test
    logic        main_rst_n;
    logic        apb_rst_n;
    logic        table_ready;
    logic [63:0] tbl_rdata;
    logic        hs_req;
    logic [9:0]  hs_addr;
    logic [31:0] hs_wdata;
    logic        hs_write;
    logic        main_busy;
    logic        main_ack;
    logic [31:0] main_rdata;
    logic        cfg_enable;
    logic [6:0]  cfg_nrep;
    logic [6:0]  cfg_intblk;
    logic        apb_req;
    logic        apb_we;
    logic [5:0]  apb_addr;
    logic [63:0] apb_wdata;
    logic [63:0] apb_wmask;
    logic        apb_lock;
    logic        apb_gnt;
    logic        apb_rvalid;
    logic        rec_gnt;
    logic        rec_rvalid;

    lpc_rst_sync u_main_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (main_rst_n)
    );

    lpc_rst_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (1'b0),
        .rst_n_out (apb_rst_n)
    );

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

    rep_table u_rep_table (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_mode   (1'b0),
        .scan_en     (1'b0),
        .seg_req     (seg_req),
        .seg_we      (seg_we),
        .seg_addr    (seg_addr),
        .seg_wdata   (seg_wdata),
        .seg_wmask   (seg_wmask),
        .seg_lock    (seg_lock),
        .seg_gnt     (seg_gnt),
        .seg_rvalid  (seg_rvalid),
        .unw_req     (unw_req),
        .unw_we      (1'b1),
        .unw_addr    (unw_addr),
        .unw_wdata   (unw_wdata),
        .unw_wmask   (unw_wmask),
        .unw_lock    (1'b0),
        .unw_gnt     (unw_gnt),
        .unw_rvalid  (unw_rvalid),
        .rec_req     (1'b0),
        .rec_we      (1'b0),
        .rec_addr    (6'd0),
        .rec_wdata   (64'd0),
        .rec_wmask   (64'd0),
        .rec_lock    (1'b0),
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

    // Results
    int errors = 0;
    int checks = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
        checks++;
        if (seen !== expected) begin
            fail($sformatf("%s: %h, expected %h", what, seen, expected));
        end
    endtask

    // Protocol checks on every pclk edge
    // They start one edge after the first reset, because a flop that starts
    // out at its reset value sees no reset edge in simulation.
    bit checking = 1'b0;

    always @(posedge pclk) begin
        if (!presetn) begin
            checking <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (!checking) begin
        end else if (!presetn || !apb_rst_n) begin
            if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
                fail("APB outputs not 0 during presetn");
            end
        end
        if (checking && apb_pready && !(apb_psel && apb_penable)) begin
            fail("pready outside an access phase");
        end
    end

    // Table accesses made for APB, one for each transfer that reaches the table
    int apb_grants = 0;
    int apb_table_transfers = 0;

    always @(posedge clk) begin
        if (apb_gnt) begin
            apb_grants++;
        end
    end

    // Clears of OVERRUN, one clk cycle each
    int overrun_clears = 0;
    int clears_expected = 0;

    always @(posedge clk) begin
        if (overrun_clear !== 1'b0 && main_rst_n) begin
            overrun_clears++;
        end
    end

    // APB transfer
    logic [31:0] last_rdata;
    bit          last_error;
    int          last_wait;

    task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        last_wait = 0;
        forever begin
            @(posedge pclk);
            if (apb_pready) begin
                break;
            end
            // The master shares presetn and drops its transfer with it
            if (!presetn) begin
                break;
            end
            last_wait++;
            if (last_wait > 5000) begin
                fail($sformatf("transfer to %h never completes", addr));
                break;
            end
        end
        last_rdata = apb_prdata;
        last_error = apb_pslverr;
        if (apb_pready && !apb_pslverr && (addr[11:10] != 2'b00)) begin
            apb_table_transfers++;
        end
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'hFFF;
        apb_pwdata = 32'hDEAD_BEEF;
    endtask

    task automatic read_ok(input logic [11:0] addr, input logic [31:0] expected);
        apb_transfer(1'b0, addr, 32'd0);
        expect_equal($sformatf("read %h", addr), last_rdata, expected);
        expect_equal($sformatf("read %h error", addr), 32'(last_error), 32'd0);
    endtask

    task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
        apb_transfer(1'b1, addr, data);
        expect_equal($sformatf("write %h error", addr), 32'(last_error), 32'd0);
    endtask

    // A failing transfer must end in its first access cycle
    task automatic fails_at_once(input bit write, input logic [11:0] addr, input logic [31:0] data);
        apb_transfer(write, addr, data);
        expect_equal($sformatf("%s %h error", write ? "write" : "read", addr), 32'(last_error), 32'd1);
        expect_equal($sformatf("%s %h wait states", write ? "write" : "read", addr), 32'(last_wait), 32'd0);
        expect_equal($sformatf("%s %h read data", write ? "write" : "read", addr), last_rdata, 32'd0);
    endtask

    // Table helpers on the other ports
    // Fields change on the falling edge, and grants are read one step later
    // in the same cycle.
    logic [63:0] held_word;

    task automatic hold_table(input int word);
        @(negedge clk);
        seg_req = 1'b1;
        seg_we = 1'b0;
        seg_lock = 1'b1;
        seg_addr = 6'(word);
        #1;
        while (!seg_gnt) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        seg_req = 1'b0;
        seg_lock = 1'b0;
        #1;
        while (!seg_rvalid) begin
            @(negedge clk);
            #1;
        end
        held_word = tbl_rdata;
    endtask

    task automatic release_table(input int word, input logic [63:0] data, input logic [63:0] mask);
        @(negedge clk);
        seg_req = 1'b1;
        seg_we = 1'b1;
        seg_addr = 6'(word);
        seg_wdata = data;
        seg_wmask = mask;
        #1;
        while (!seg_gnt) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        seg_req = 1'b0;
        seg_we = 1'b0;
    endtask

    // Promotion as the segment reader does it: a locked read, then the pending
    // delay written into force with its flag cleared
    task automatic promote(input int word);
        hold_table(word);
        release_table(word, {27'd0, 1'b0, 18'd0, held_word[35:18]}, held_word[36] ? {27'd0, 1'b1, 18'd0, {18{1'b1}}} : 64'd0);
    endtask

    task automatic write_phase(input int word, input logic [23:0] phase, input bit valid);
        @(negedge clk);
        unw_req = 1'b1;
        unw_addr = 6'(word);
        unw_wdata = {2'b00, phase, valid, 37'd0};
        unw_wmask = {2'b00, {25{1'b1}}, 37'd0};
        #1;
        while (!unw_gnt) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        unw_req = 1'b0;
    endtask

    // Resets of at least the minimum length, 160 ns
    task automatic main_reset(input int extra);
        rst_n = 1'b0;
        #(160 + extra);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(input int extra);
        presetn = 1'b0;
        #(160 + extra);
        presetn = 1'b1;
    endtask

    task automatic wait_ready();
        wait (table_ready === 1'b1);
        repeat (4) @(posedge pclk);
    endtask

    // Register map after reset
    task automatic check_reset_values();
        read_ok(12'h000, 32'h4C50_4304);
        expect_equal("ID wait states", 32'(last_wait), 32'd0);
        read_ok(12'h004, 32'd0);
        read_ok(12'h008, 32'd64);
        read_ok(12'h00C, 32'd64);
        read_ok(12'h010, 32'h0040_4000);
        read_ok(12'h014, 32'h0000_1234);
        read_ok(12'h018, 32'h0000_BEEF);
        for (int rep = 0; rep < 64; rep += 9) begin
            read_ok(12'h400 + 12'(4 * rep), 32'd0);
            read_ok(12'h800 + 12'(4 * rep), 32'd0);
        end
    endtask

    initial begin
        #5ms;
        fail("time-out");
        $display("FAIL apb_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Both resets, from whatever state the flops start in
        #(1 + $urandom_range(0, 40));
        fork
            main_reset($urandom_range(0, 30));
            apb_reset($urandom_range(0, 30));
        join

        // Main-domain access during the table clear fails at once, once the
        // APB domain is out of its reset synchronizer
        repeat (3) @(posedge pclk);
        fails_at_once(1'b1, 12'h004, 32'd1);
        fails_at_once(1'b1, 12'h018, 32'd0);
        wait_ready();
        check_reset_values();

        // Settings, written and read back
        write_ok(12'h004, 32'hFFFF_FFFF);
        write_ok(12'h008, 32'h8000_0005);
        write_ok(12'h00C, 32'd1);
        read_ok(12'h004, 32'd1);
        read_ok(12'h008, 32'd5);
        read_ok(12'h00C, 32'd1);
        expect_equal("staged enable", 32'(cfg_enable), 32'd1);
        expect_equal("staged N", 32'(cfg_nrep), 32'd5);
        expect_equal("staged INT_BLOCKS", 32'(cfg_intblk), 32'd1);
        write_ok(12'h008, 32'd64);
        write_ok(12'h00C, 32'd64);
        read_ok(12'h008, 32'd64);
        read_ok(12'h00C, 32'd64);

        // Values in force come from the sequencer
        force_enable = 1'b1;
        force_nrep = 7'd17;
        force_intblk = 7'd3;
        read_ok(12'h010, 32'h0003_1101);

        // Failing transfers, each without effect
        fails_at_once(1'b0, 12'h01C, 32'd0);
        fails_at_once(1'b0, 12'h100, 32'd0);
        fails_at_once(1'b0, 12'h500, 32'd0);
        fails_at_once(1'b0, 12'hC00, 32'd0);
        fails_at_once(1'b0, 12'h002, 32'd0);
        fails_at_once(1'b1, 12'h005, 32'd0);
        fails_at_once(1'b0, 12'h401, 32'd0);
        fails_at_once(1'b1, 12'h803, 32'd0);
        fails_at_once(1'b1, 12'h000, 32'd0);
        fails_at_once(1'b1, 12'h010, 32'd0);
        fails_at_once(1'b1, 12'h014, 32'd0);
        fails_at_once(1'b1, 12'h81C, 32'd0);
        fails_at_once(1'b1, 12'h008, 32'd0);
        fails_at_once(1'b1, 12'h008, 32'd65);
        fails_at_once(1'b1, 12'h008, 32'h0000_0180);
        fails_at_once(1'b1, 12'h00C, 32'd0);
        fails_at_once(1'b1, 12'h00C, 32'd127);
        fails_at_once(1'b1, 12'h40C, 32'd0);
        fails_at_once(1'b1, 12'h40C, 32'd511);
        fails_at_once(1'b1, 12'h40C, 32'd261501);
        fails_at_once(1'b1, 12'h40C, 32'h0003_FFFF);
        read_ok(12'h008, 32'd64);
        read_ok(12'h00C, 32'd64);
        read_ok(12'h40C, 32'd0);
        expect_equal("clears before the first write of OVERRUN", 32'(overrun_clears), 32'd0);

        // A write of OVERRUN, whatever its data, gives one clear and nothing else
        write_ok(12'h018, 32'hFFFF_FFFF);
        clears_expected++;
        expect_equal("clears after a write of OVERRUN", 32'(overrun_clears), 32'(clears_expected));
        write_ok(12'h018, 32'd0);
        clears_expected++;
        expect_equal("clears after a second write", 32'(overrun_clears), 32'(clears_expected));
        read_ok(12'h018, 32'h0000_BEEF);
        read_ok(12'h004, 32'd1);
        read_ok(12'h008, 32'd64);

        // Delays: pending until moved into force by the segment reader
        write_ok(12'h414, 32'hFFFC_0000 | 32'd512);
        read_ok(12'h414, 32'h8000_0000);
        write_ok(12'h414, 32'd261500);
        read_ok(12'h414, 32'h8000_0000);
        promote(5);
        read_ok(12'h414, 32'd261500);
        write_ok(12'h4FC, 32'd1000);
        read_ok(12'h4FC, 32'h8000_0000);

        // Phases come from the unwrap, which leaves the delay fields alone
        write_phase(63, 24'hABCDEF, 1'b1);
        read_ok(12'h8FC, 32'h80AB_CDEF);
        read_ok(12'h4FC, 32'h8000_0000);
        write_phase(7, 24'h123456, 1'b0);
        read_ok(12'h81C, 32'h0012_3456);

        // A table access waits while another requester holds the table
        hold_table(20);
        fork
            write_ok(12'h450, 32'd777);
            begin
                repeat (40) @(posedge clk);
                release_table(20, 64'd0, 64'd0);
            end
        join
        expect_equal("wait states behind a held table", 32'(last_wait > 10), 32'd1);
        read_ok(12'h450, 32'h8000_0000);
        promote(20);
        read_ok(12'h450, 32'd777);

        // rst_n alone in mid-transfer: the transfer fails and is never replayed
        hold_table(30);
        fork
            begin
                apb_transfer(1'b1, 12'h478, 32'd4321);
                expect_equal("write cut by rst_n", 32'(last_error), 32'd1);
            end
            begin
                #(200 + $urandom_range(0, 100));
                main_reset($urandom_range(0, 50));
                @(negedge clk);
                seg_req = 1'b0;
                seg_lock = 1'b0;
            end
        join
        read_ok(12'h000, 32'h4C50_4304);
        fails_at_once(1'b0, 12'h478, 32'd0);
        fails_at_once(1'b1, 12'h018, 32'd0);
        wait_ready();
        force_enable = 1'b0;
        force_nrep = 7'd64;
        force_intblk = 7'd64;
        check_reset_values();
        read_ok(12'h478, 32'd0);
        repeat (400) @(posedge clk);
        read_ok(12'h478, 32'd0);

        // An access in the first cycle after rst_n ends
        fork
            main_reset(0);
            begin
                wait (rst_n === 1'b1);
                fails_at_once(1'b0, 12'h004, 32'd0);
            end
        join
        wait_ready();

        // presetn alone in mid-transfer: the main domain completes the write
        write_ok(12'h004, 32'd1);
        hold_table(40);
        fork
            begin
                apb_transfer(1'b1, 12'h4A0, 32'd5555);
            end
            begin
                #(120 + $urandom_range(0, 60));
                apb_reset($urandom_range(0, 20));
            end
        join
        fork
            begin
                // First cycle after presetn ends, while the main side still
                // waits for the table with the old request
                read_ok(12'h004, 32'd1);
            end
            begin
                repeat (200) @(posedge clk);
                release_table(40, 64'd0, 64'd0);
            end
        join
        apb_table_transfers++;
        read_ok(12'h4A0, 32'h8000_0000);
        promote(40);
        read_ok(12'h4A0, 32'd5555);
        read_ok(12'h000, 32'h4C50_4304);
        read_ok(12'h004, 32'd1);

        // Both resets together in mid-transfer
        hold_table(50);
        fork
            begin
                apb_transfer(1'b1, 12'h4C8, 32'd6000);
            end
            begin
                #(150 + $urandom_range(0, 60));
                fork
                    main_reset($urandom_range(0, 20));
                    apb_reset($urandom_range(0, 20));
                join
                @(negedge clk);
                seg_req = 1'b0;
                seg_lock = 1'b0;
            end
        join
        repeat (3) @(posedge pclk);
        fails_at_once(1'b1, 12'h004, 32'd1);
        wait_ready();
        check_reset_values();
        repeat (300) @(posedge clk);
        read_ok(12'h4C8, 32'd0);

        // Random traffic against a model of the map
        begin
            logic [31:0] model_ctrl;
            logic [31:0] model_nrep;
            logic [31:0] model_intblk;
            logic [17:0] model_pending [64];
            bit          model_flag [64];
            logic [17:0] model_force [64];
            model_ctrl = 0;
            model_nrep = 64;
            model_intblk = 64;
            for (int rep = 0; rep < 64; rep++) begin
                model_pending[rep] = '0;
                model_flag[rep] = 0;
                model_force[rep] = '0;
            end
            repeat (400) begin
                int          pick;
                int          rep;
                logic [31:0] value;
                pick = $urandom_range(0, 5);
                rep = $urandom_range(0, 63);
                value = $urandom;
                case (pick)
                    0: begin
                        write_ok(12'h004, value);
                        model_ctrl = {31'd0, value[0]};
                    end
                    1: begin
                        value = $urandom_range(1, 64) | (value & 32'hFFFF_FF80);
                        write_ok(12'h008, value);
                        model_nrep = {25'd0, value[6:0]};
                    end
                    2: begin
                        value = $urandom_range(512, 261500) | (value & 32'hFFFC_0000);
                        write_ok(12'h400 + 12'(4 * rep), value);
                        model_pending[rep] = value[17:0];
                        model_flag[rep] = 1;
                    end
                    3: begin
                        read_ok(12'h004, model_ctrl);
                        read_ok(12'h008, model_nrep);
                        read_ok(12'h00C, model_intblk);
                    end
                    4: begin
                        read_ok(12'h400 + 12'(4 * rep), {model_flag[rep], 13'd0, model_force[rep]});
                    end
                    default: begin
                        if (model_flag[rep]) begin
                            promote(rep);
                            model_flag[rep] = 0;
                            model_force[rep] = model_pending[rep];
                            read_ok(12'h400 + 12'(4 * rep), {14'd0, model_force[rep]});
                        end
                    end
                endcase
            end
        end

        repeat (20) @(posedge clk);
        expect_equal("table accesses for APB", 32'(apb_grants), 32'(apb_table_transfers));
        expect_equal("clears of OVERRUN", 32'(overrun_clears), 32'(clears_expected));
        $display("%0d checks", checks);
        if (errors == 0) begin
            $display("PASS apb_tb");
        end else begin
            $display("FAIL apb_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
