// Shift, two capture cycles and a short shift, with every watcher on throughout

initial begin
    $timeformat(-9, 2, " ns", 12);
    #(SETTLE_NS);
    scan_watch_pkg::watching = 1'b1;
    scan_watch_pkg::shifting = 1'b1;

    fork
        wait (scan_watch_pkg::chains_done == CHAINS);
        #((MAX_LENGTH + 400) * SHIFT_NS);
    join_any
    disable fork;
    if (scan_watch_pkg::chains_done != CHAINS) begin
        $error("only %0d of %0d chains finished", scan_watch_pkg::chains_done, CHAINS);
    end

    // Capture with scan_mode still 1: resets and SRAM enables must stay off
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    #(SETTLE_NS);
    scan_watch_pkg::watching = 1'b0;

    $display("FLOPS watched %0d of %0d in the netlist", scan_watch_pkg::flops, FLOPS);
    $display("MACROS watched %0d of %0d in the netlist", scan_watch_pkg::macros, MACROS);
    $display("CHAINS %0d of %0d passed", scan_watch_pkg::chains_done - scan_watch_pkg::chain_faults, CHAINS);
    $display("RESET FAULTS %0d", scan_watch_pkg::reset_faults);
    $display("ENABLE FAULTS %0d", scan_watch_pkg::enable_faults);
    if (scan_watch_pkg::flops == FLOPS && scan_watch_pkg::macros == MACROS
            && scan_watch_pkg::chains_done == CHAINS && scan_watch_pkg::chain_faults == 0
            && scan_watch_pkg::reset_faults == 0 && scan_watch_pkg::enable_faults == 0) begin
        $display("SCAN PASS");
    end else begin
        $error("SCAN FAIL");
    end
    $finish;
end
