`include "check_links.vh"
`timescale 1ns/1ps

module check_reset_harness;

    localparam integer LINKS = `CHECK_LINKS;
    localparam integer SCAN_CHAINS = 2 * LINKS + 2;
    localparam integer RESET_CYCLES = 20;
    localparam integer RUN_CYCLES = 50;

    // CLOCKS
    reg clk_link = 1'b0;
    reg clk_ahb = 1'b0;
    reg clk_test = 1'b0;

    always #0.3704 clk_link = ~clk_link;
    always #1.0 clk_ahb = ~clk_ahb;
    always #2.5 clk_test = ~clk_test;

    // IDLE INPUTS
    reg rst_link_n = 1'b0;
    reg rst_ahb_n = 1'b0;
    wire [SCAN_CHAINS-1:0] scan_out;
    wire [LINKS-1:0] phy_tx_valid;
    wire [64*LINKS-1:0] phy_tx_data;
    wire [LINKS-1:0] fab_tx_ready;
    wire [LINKS-1:0] fab_rx_valid;
    wire [64*LINKS-1:0] fab_rx_data;
    wire trace_out_valid;
    wire [511:0] trace_out_data;
    wire bar_ready;
    wire bar_release;
    wire [11:0] bar_cycle;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    sorella_llr dut (
        .clk_link        (clk_link),
        .clk_ahb         (clk_ahb),
        .clk_test        (clk_test),
        .rst_link_n      (rst_link_n),
        .rst_ahb_n       (rst_ahb_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         ({SCAN_CHAINS{1'b0}}),
        .scan_out        (scan_out),
        .phy_tx_valid    (phy_tx_valid),
        .phy_tx_data     (phy_tx_data),
        .phy_rx_valid    ({LINKS{1'b0}}),
        .phy_rx_data     ({64*LINKS{1'b0}}),
        .fab_tx_valid    ({LINKS{1'b0}}),
        .fab_tx_data     ({64*LINKS{1'b0}}),
        .fab_tx_ready    (fab_tx_ready),
        .fab_rx_valid    (fab_rx_valid),
        .fab_rx_data     (fab_rx_data),
        .fab_rx_ready    ({LINKS{1'b0}}),
        .trace_in_valid  (1'b0),
        .trace_in_data   (512'd0),
        .trace_out_valid (trace_out_valid),
        .trace_out_data  (trace_out_data),
        .bar_close       (1'b0),
        .bar_ready       (bar_ready),
        .bar_release     (bar_release),
        .bar_cycle       (bar_cycle),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (12'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd0),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp)
    );

    // CONTROL OUTPUTS
    integer unknown_bits = 0;
    integer unknown_samples = 0;
    reg [9:0] unknown_ports = 10'd0;

    task count_port(input integer port, input integer bits);
        begin
            if (bits > 0) begin
                unknown_bits = unknown_bits + bits;
                unknown_ports[port] = 1'b1;
            end
        end
    endtask

    function integer unknown_count(input [1023:0] value, input integer width);
        integer bit_index;
        begin
            unknown_count = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
                    unknown_count = unknown_count + 1;
                end
            end
        end
    endfunction

    task sample(input integer cycle);
        integer previous_bits;
        begin
            previous_bits = unknown_bits;
            count_port(0, unknown_count(phy_tx_valid, LINKS));
            count_port(1, unknown_count(fab_tx_ready, LINKS));
            count_port(2, unknown_count(fab_rx_valid, LINKS));
            count_port(3, unknown_count(trace_out_valid, 1));
            count_port(4, unknown_count(bar_ready, 1));
            count_port(5, unknown_count(bar_release, 1));
            count_port(6, unknown_count(bar_cycle, 12));
            count_port(7, unknown_count(ahb_hreadyout, 1));
            count_port(8, unknown_count(ahb_hresp, 1));
            // scan_out carries the last flop of a chain, so it is data in mode func and not judged
            if (unknown_bits != previous_bits) begin
                unknown_samples = unknown_samples + 1;
                $display("UNKNOWN cycle %0d phy_tx_valid %b fab_tx_ready %b fab_rx_valid %b trace_out_valid %b bar_ready %b bar_release %b bar_cycle %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
                    cycle, phy_tx_valid, fab_tx_ready, fab_rx_valid, trace_out_valid, bar_ready, bar_release,
                    bar_cycle, ahb_hreadyout, ahb_hresp, scan_out);
            end
        end
    endtask

    // SEQUENCE
    // Both resets are held long enough for the link pipeline and ten clk_ahb edges, then every control
    // output is sampled away from the edges, in the last reset cycle and in each cycle after the release.
    integer cycle;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk_link);
        @(negedge clk_link);
        sample(0);
        rst_link_n = 1'b1;
        rst_ahb_n = 1'b1;

        for (cycle = 1; cycle <= RUN_CYCLES; cycle = cycle + 1) begin
            @(negedge clk_link);
            sample(cycle);
        end

        $display("UNKNOWN PORTS%s%s%s%s%s%s%s%s%s%s",
            unknown_ports[0] ? " phy_tx_valid" : "", unknown_ports[1] ? " fab_tx_ready" : "",
            unknown_ports[2] ? " fab_rx_valid" : "", unknown_ports[3] ? " trace_out_valid" : "",
            unknown_ports[4] ? " bar_ready" : "", unknown_ports[5] ? " bar_release" : "",
            unknown_ports[6] ? " bar_cycle" : "", unknown_ports[7] ? " ahb_hreadyout" : "",
            unknown_ports[8] ? " ahb_hresp" : "", unknown_ports[9] ? " scan_out" : "");
        $display("FIGURE reset_unknown_samples %0d of %0d", unknown_samples, RUN_CYCLES + 1);
        $display("FIGURE reset_unknown_bits %0d", unknown_bits);
        if (unknown_samples == 0) begin
            $display("RESET CHECK PASS");
        end else begin
            $error("RESET CHECK FAIL");
        end
        $finish;
    end

endmodule
