// Lag store: even slots in one SRAM and odd slots in the other, one word per
// lag, with the registers on both sides of each SRAM.

module lag_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        load_en,
    input  logic        load_bank,
    input  logic [7:0]  load_addr,
    input  logic        store_en,
    input  logic        store_bank,
    input  logic [7:0]  store_addr,
    input  logic [51:0] store_data,
    input  logic        fill_bank,
    input  logic        fill_zero,
    output logic [51:0] fill_data
);

    // SRAM input registers
    // A swap loads from one bank while it stores into the other, so each bank
    // sees at most one request in a cycle.
    logic [1:0]  bank_en;
    logic [1:0]  bank_we;
    logic [7:0]  bank_addr [2];
    logic        read_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en <= '0;
            bank_we <= '0;
            bank_addr[0] <= '0;
            bank_addr[1] <= '0;
            read_done <= 1'b0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (store_en && store_bank == 1'(bank)) begin
                    bank_en[bank] <= 1'b1;
                    bank_we[bank] <= 1'b1;
                    bank_addr[bank] <= store_addr;
                end else begin
                    bank_en[bank] <= load_en && load_bank == 1'(bank);
                    bank_we[bank] <= 1'b0;
                    bank_addr[bank] <= load_addr;
                end
            end
            read_done <= |(bank_en & ~bank_we);
        end
    end

    // Swap registers
    // Write data and read registers are clocked only in the swap's store
    // cycles and in the cycle after each read.
    logic        swap_clk;
    logic [51:0] write_data;

    lpc_clk_gate u_swap_gate (
        .clk     (clk),
        .en      (store_en | read_done),
        .test_en (scan_en),
        .gclk    (swap_clk)
    );

    always_ff @(posedge swap_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
        end else if (store_en) begin
            write_data <= store_data;
        end
    end

    one_request_per_bank: assert property (@(posedge clk) disable iff (!rst_n) !(load_en && store_en && load_bank == store_bank));

    // SRAMs and their read registers
    logic [63:0] read_data [2];
    logic [51:0] loaded [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        lpc_sram_lag u_sram (
            .clk       (clk),
            .scan_mode (scan_mode),
            .en        (bank_en[bank]),
            .we        (bank_we[bank]),
            .addr      (bank_addr[bank]),
            .wdata     ({12'd0, write_data}),
            .rdata     (read_data[bank])
        );

        always_ff @(posedge swap_clk or negedge rst_n) begin
            if (!rst_n) begin
                loaded[bank] <= '0;
            end else begin
                loaded[bank] <= read_data[bank][51:0];
            end
        end
    end

    // Incoming lag, zero in the first block of an integration
    assign fill_data = fill_zero ? 52'd0 : loaded[fill_bank];

endmodule
