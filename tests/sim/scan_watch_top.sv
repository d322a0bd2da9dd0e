// Watchers in the SRAMs of the top

bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_sram_watch u_scan_watch (
    .a_men (A_MEN),
    .a_wen (A_WEN),
    .a_ren (A_REN),
    .b_men (1'b0),
    .b_wen (1'b0),
    .b_ren (1'b0)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist scan_sram_watch u_scan_watch (
    .a_men (A_MEN),
    .a_wen (A_WEN),
    .a_ren (A_REN),
    .b_men (1'b0),
    .b_wen (1'b0),
    .b_ren (1'b0)
);
