`include "check_links.vh"
`timescale 1ns/1ps

module check_scan_harness;

    localparam integer LINKS = `CHECK_LINKS;
    localparam integer SCAN_CHAINS = 2 * LINKS + 2;

    // SHIFT CLOCK
    // Only clk_test runs in shift mode, and the root muxes pass it to both trees.
    reg clk_test = 1'b0;

    always #2.5 clk_test = ~clk_test;

    reg [SCAN_CHAINS-1:0] scan_in = {SCAN_CHAINS{1'b0}};
    wire [SCAN_CHAINS-1:0] scan_out;

    sorella_llr dut (
        .clk_link        (1'b0),
        .clk_ahb         (1'b0),
        .clk_test        (clk_test),
        .rst_link_n      (1'b1),
        .rst_ahb_n       (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .phy_tx_valid    (),
        .phy_tx_data     (),
        .phy_rx_valid    ({LINKS{1'b0}}),
        .phy_rx_data     ({64*LINKS{1'b0}}),
        .fab_tx_valid    ({LINKS{1'b0}}),
        .fab_tx_data     ({64*LINKS{1'b0}}),
        .fab_tx_ready    (),
        .fab_rx_valid    (),
        .fab_rx_data     (),
        .fab_rx_ready    ({LINKS{1'b0}}),
        .trace_in_valid  (1'b0),
        .trace_in_data   (512'd0),
        .trace_out_valid (),
        .trace_out_data  (),
        .bar_close       (1'b0),
        .bar_ready       (),
        .bar_release     (),
        .bar_cycle       (),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (12'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd0),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hrdata      (),
        .ahb_hreadyout   (),
        .ahb_hresp       ()
    );

    // PATTERN
    // A 64-bit xorshift sequence gives each chain its own bit stream, so a shift by any number of
    // cycles or a swap of two chains shows as a mismatch.
    reg [63:0] state = 64'h9e3779b97f4a7c15;
    reg [SCAN_CHAINS-1:0] sampled;
    integer cycles;
    integer cycle;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $error("no +cycles given");
            $finish;
        end

        // Each line holds scan_out after cycle + 1 rising edges and the scan_in taken at the next one.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk_test);
            sampled = scan_out;
            scan_in = state[SCAN_CHAINS-1:0];
            $display("SHIFT %0d %b %b", cycle, scan_in, sampled);
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
