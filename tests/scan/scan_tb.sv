// ============================================================================
// scan_tb.sv : scan shift of a placed netlist, stream recorded
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 109;
`else
    localparam int CHAINS = 20;
`endif

    localparam real HALF_PERIOD = 5.0;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    int cycles;
    int file;
    string path;

    always #(HALF_PERIOD) clk = !clk;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

    // Functional inputs are tied low. In shift every flop takes SI, and
    // scan_en holds the clock gates open.
`ifdef SCAN_TOP
    bpe_top dut (
        .clk_core   (clk),
        .clk_reg    (clk),
        .rst_core_n (1'b1),
        .rst_reg_n  (1'b1),
        .body_valid (1'b0),
        .body_ready (),
        .body_data  (128'd0),
        .body_last  (1'b0),
        .pair_valid (),
        .pair_ready (1'b0),
        .pair_data  (),
        .reg_req    (1'b0),
        .reg_ack    (),
        .reg_write  (1'b0),
        .reg_addr   (12'd0),
        .reg_wdata  (32'd0),
        .reg_rdata  (),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    bpe_lane dut (
        .clk_core             (clk),
        .rst_core_n           (1'b1),
        .scan_en              (1'b1),
        .test_mode            (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out),
        .ctrl_lane            (2'd0),
        .ctrl_cmd_valid       (1'b0),
        .ctrl_cmd             (3'd0),
        .ctrl_pass            (2'd0),
        .ctrl_q               (10'd0),
        .ctrl_base            (11'd0),
        .ctrl_count           (10'd0),
        .ctrl_pair_credit     (1'b0),
        .sort_in_wr0_valid    (1'b0),
        .sort_in_wr0_addr     (8'd0),
        .sort_in_wr0_entry    (23'd0),
        .sort_in_wr1_valid    (1'b0),
        .sort_in_wr1_addr     (8'd0),
        .sort_in_wr1_entry    (23'd0),
        .sort_in_offset_valid (1'b0),
        .sort_in_offset       (11'd0),
        .sort_in_credit       (1'b0),
        .sort_in_read_valid   (1'b0),
        .sort_in_read_addr    (9'd0),
        .sort_out_valid       (),
        .sort_out_lane        (),
        .sort_out_addr        (),
        .sort_out_entry       (),
        .sort_out_done        (),
        .sort_out_count_valid (),
        .sort_out_count       (),
        .sort_out_rdata_valid (),
        .sort_out_rdata       (),
        .box_in_valid         (1'b0),
        .box_in_write         (1'b0),
        .box_in_addr          (9'd0),
        .box_in_tag           (4'd0),
        .box_in_data          (128'd0),
        .fetch_req_valid      (),
        .fetch_req_lane       (),
        .fetch_req_addr       (),
        .fetch_req_tag        (),
        .serve_req_valid      (1'b0),
        .serve_req_addr       (9'd0),
        .serve_req_tag        (6'd0),
        .serve_resp_valid     (),
        .serve_resp_tag       (),
        .serve_resp_data      (),
        .lookup_req_valid     (),
        .lookup_req_word      (),
        .lookup_req_tag       (),
        .lookup_resp_valid    (1'b0),
        .lookup_resp_tag      (3'd0),
        .lookup_resp_data     (128'd0),
        .pair_valid           (),
        .pair_data            (),
        .pair_done            ()
    );
`endif

    // ------------------------------------------------------------------------
    // Random stream in, every scan_out recorded
    // ------------------------------------------------------------------------

    // Each line holds the cycle, the scan_in word clocked at the next rising
    // edge and the scan_out word seen just before that edge.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record=%s", path)) begin
            $display("scan_tb: +cycles and +record are required");
            $fatal(1);
        end
        file = $fopen(path, "w");
        if (file == 0) begin
            $display("scan_tb: cannot write %s", path);
            $fatal(1);
        end

        // Two edges let the clock gates latch the scan enable
        repeat (2) @(negedge clk);

        $fdisplay(file, "chains %0d cycles %0d", CHAINS, cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = 1'($urandom);
            end
            #1;
            $fdisplay(file, "%0d %h %h", cycle, scan_in, scan_out);
        end
        $fdisplay(file, "end");
        $fclose(file);
        $finish;
    end

endmodule
