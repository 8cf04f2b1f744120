// ============================================================================
// lane_reset_tb.sv : unknown start, minimum reset, bpe_lane control outputs
// ============================================================================

`timescale 1ps/1fs

module lane_reset_tb;

    localparam realtime HALF_PERIOD   = 444.445;
    localparam realtime INPUT_DELAY   = 100.0;
    localparam int      RESET_CYCLES  = 16;
    localparam int      IDLE_CYCLES   = 200;
    localparam int      REPORT_LIMIT  = 20;

    logic clk_core   = 1'b0;
    logic rst_core_n = 1'b0;

    logic          sort_out_valid;
    logic [1:0]    sort_out_lane;
    logic [8:0]    sort_out_addr;
    logic [22:0]   sort_out_entry;
    logic          sort_out_done;
    logic          sort_out_count_valid;
    logic [9:0]    sort_out_count;
    logic          sort_out_rdata_valid;
    logic [22:0]   sort_out_rdata;
    logic          fetch_req_valid;
    logic [1:0]    fetch_req_lane;
    logic [8:0]    fetch_req_addr;
    logic [3:0]    fetch_req_tag;
    logic          serve_resp_valid;
    logic [5:0]    serve_resp_tag;
    logic [127:0]  serve_resp_data;
    logic          lookup_req_valid;
    logic [9:0]    lookup_req_word;
    logic [2:0]    lookup_req_tag;
    logic          pair_valid;
    logic [53:0]   pair_data;
    logic          pair_done;
    logic [19:0]   scan_out;

    always #(HALF_PERIOD) clk_core = !clk_core;

    bpe_lane dut (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (20'd0),
        .scan_out             (scan_out),
        .ctrl_lane            (2'd1),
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
        .sort_out_valid       (sort_out_valid),
        .sort_out_lane        (sort_out_lane),
        .sort_out_addr        (sort_out_addr),
        .sort_out_entry       (sort_out_entry),
        .sort_out_done        (sort_out_done),
        .sort_out_count_valid (sort_out_count_valid),
        .sort_out_count       (sort_out_count),
        .sort_out_rdata_valid (sort_out_rdata_valid),
        .sort_out_rdata       (sort_out_rdata),
        .box_in_valid         (1'b0),
        .box_in_write         (1'b0),
        .box_in_addr          (9'd0),
        .box_in_tag           (4'd0),
        .box_in_data          (128'd0),
        .fetch_req_valid      (fetch_req_valid),
        .fetch_req_lane       (fetch_req_lane),
        .fetch_req_addr       (fetch_req_addr),
        .fetch_req_tag        (fetch_req_tag),
        .serve_req_valid      (1'b0),
        .serve_req_addr       (9'd0),
        .serve_req_tag        (6'd0),
        .serve_resp_valid     (serve_resp_valid),
        .serve_resp_tag       (serve_resp_tag),
        .serve_resp_data      (serve_resp_data),
        .lookup_req_valid     (lookup_req_valid),
        .lookup_req_word      (lookup_req_word),
        .lookup_req_tag       (lookup_req_tag),
        .lookup_resp_valid    (1'b0),
        .lookup_resp_tag      (3'd0),
        .lookup_resp_data     (128'd0),
        .pair_valid           (pair_valid),
        .pair_data            (pair_data),
        .pair_done            (pair_done)
    );

    // ------------------------------------------------------------------------
    // Unknown checks
    // ------------------------------------------------------------------------

    logic checking    = 1'b0;
    int   reset_edges = 0;
    int   samples     = 0;
    int   unknowns    = 0;

    task automatic check(input string signal, input logic value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= REPORT_LIMIT) begin
                $display("FAIL %s unknown at %t", signal, $realtime);
            end
        end
    endtask

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b0) begin
            reset_edges++;
        end
    end

    always @(negedge clk_core) begin
        if (checking) begin
            samples++;
            check("sort_out_valid", sort_out_valid);
            check("sort_out_done", sort_out_done);
            check("sort_out_count_valid", sort_out_count_valid);
            check("sort_out_rdata_valid", sort_out_rdata_valid);
            check("fetch_req_valid", fetch_req_valid);
            check("serve_resp_valid", serve_resp_valid);
            check("lookup_req_valid", lookup_req_valid);
            check("pair_valid", pair_valid);
            check("pair_done", pair_done);
        end
    end

    // ------------------------------------------------------------------------
    // Reset and idle run
    // ------------------------------------------------------------------------

    // The lane has no reset timing of its own at its ports, so its outputs
    // are checked from the last edge of the minimum reset on.
    initial begin
        $timeformat(-9, 3, " ns", 0);

        repeat (RESET_CYCLES) @(posedge clk_core);
        checking = 1'b1;
        #(INPUT_DELAY);
        rst_core_n = 1'b1;
        $display("lane_reset_tb: rst_core_n low for %0d clk_core edges, released at %t", reset_edges,
                 $realtime);

        repeat (IDLE_CYCLES) @(posedge clk_core);

        $display("fourstate: bpe_lane, %0d samples, %0d unknown, %0d other failures", samples, unknowns,
                 reset_edges != RESET_CYCLES);
        if (unknowns == 0 && reset_edges == RESET_CYCLES) begin
            $display("fourstate: bpe_lane PASS");
        end else begin
            $display("fourstate: bpe_lane FAIL");
        end
        $finish;
    end

endmodule
