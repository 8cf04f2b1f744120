// ============================================================================
// top_xbar_slice.sv : port registers and request queues of one lane
// ============================================================================

module top_xbar_slice (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_enable,

    // lane control
    output logic          lane_rst_n,
    output logic          ctrl_cmd_valid,
    output logic [2:0]    ctrl_cmd,
    output logic [1:0]    ctrl_pass,
    output logic [9:0]    ctrl_q,
    output logic [10:0]   ctrl_base,
    output logic [9:0]    ctrl_count,
    output logic          ctrl_pair_credit,

    // lane sort ports
    output logic          sort_in_wr0_valid,
    output logic [7:0]    sort_in_wr0_addr,
    output logic [22:0]   sort_in_wr0_entry,
    output logic          sort_in_wr1_valid,
    output logic [7:0]    sort_in_wr1_addr,
    output logic [22:0]   sort_in_wr1_entry,
    output logic          sort_in_offset_valid,
    output logic [10:0]   sort_in_offset,
    output logic          sort_in_credit,
    output logic          sort_in_read_valid,
    output logic [8:0]    sort_in_read_addr,
    input  logic          sort_out_valid,
    input  logic [1:0]    sort_out_lane,
    input  logic [8:0]    sort_out_addr,
    input  logic [22:0]   sort_out_entry,
    input  logic          sort_out_done,
    input  logic          sort_out_count_valid,
    input  logic [9:0]    sort_out_count,
    input  logic          sort_out_rdata_valid,
    input  logic [22:0]   sort_out_rdata,

    // lane box, fetch and lookup ports
    output logic          box_in_valid,
    output logic          box_in_write,
    output logic [8:0]    box_in_addr,
    output logic [3:0]    box_in_tag,
    output logic [127:0]  box_in_data,
    input  logic          fetch_req_valid,
    input  logic [1:0]    fetch_req_lane,
    input  logic [8:0]    fetch_req_addr,
    input  logic [3:0]    fetch_req_tag,
    output logic          serve_req_valid,
    output logic [8:0]    serve_req_addr,
    output logic [5:0]    serve_req_tag,
    input  logic          serve_resp_valid,
    input  logic [5:0]    serve_resp_tag,
    input  logic [127:0]  serve_resp_data,
    input  logic          lookup_req_valid,
    input  logic [9:0]    lookup_req_word,
    input  logic [2:0]    lookup_req_tag,
    output logic          lookup_resp_valid,
    output logic [2:0]    lookup_resp_tag,
    output logic [127:0]  lookup_resp_data,

    // lane pair port
    input  logic          pair_valid,
    input  logic [53:0]   pair_data,
    input  logic          pair_done,

    // commands from the frame control
    input  logic          cmd_valid,
    input  logic [2:0]    cmd,
    input  logic [1:0]    pass,
    input  logic [9:0]    q,
    input  logic [10:0]   base,
    input  logic [9:0]    count,
    input  logic          pair_credit,
    input  logic          offset_valid,
    input  logic [10:0]   offset,
    input  logic          read_valid,
    input  logic [8:0]    read_addr,

    // writes selected for this lane
    input  logic          write0_valid,
    input  logic [7:0]    write0_addr,
    input  logic [22:0]   write0_entry,
    input  logic          write1_valid,
    input  logic [7:0]    write1_addr,
    input  logic [22:0]   write1_entry,
    input  logic          box_valid,
    input  logic          box_write,
    input  logic [8:0]    box_addr,
    input  logic [3:0]    box_tag,
    input  logic [127:0]  box_data,
    input  logic          serve_valid,
    input  logic [8:0]    serve_addr,
    input  logic [5:0]    serve_tag,
    input  logic          lookup_valid,
    input  logic [2:0]    lookup_tag,
    input  logic [127:0]  lookup_data,

    // scatter queue, one request line per destination sort SRAM
    output logic [7:0]    scatter_request,
    input  logic          scatter_grant,
    output logic          scatter_granted_valid,
    output logic [7:0]    scatter_granted_sram,
    output logic [7:0]    scatter_granted_word,
    output logic [22:0]   scatter_granted_entry,
    output logic          scatter_busy,

    // fetch queue, one request line per target lane
    output logic [3:0]    fetch_request,
    input  logic          fetch_grant,
    output logic          fetch_granted_valid,
    output logic [3:0]    fetch_granted_lane,
    output logic [8:0]    fetch_granted_addr,
    output logic [3:0]    fetch_granted_tag,

    // lookup queue, one request line per cell-table bank
    output logic [3:0]    lookup_request,
    output logic [7:0]    lookup_head_address,
    output logic [2:0]    lookup_head_tag,
    input  logic          lookup_grant,

    // registered lane outputs
    output logic          count_valid,
    output logic [9:0]    count_value,
    output logic          sort_done,
    output logic          rdata_valid,
    output logic [22:0]   rdata,
    output logic          response_valid,
    output logic [5:0]    response_tag,
    output logic [127:0]  response_data,
    output logic          lane_pair_valid,
    output logic [53:0]   lane_pair_data,
    output logic          lane_pair_done
);

    logic [7:0]  scatter_sram;
    logic [3:0]  fetch_lane;
    logic [3:0]  lookup_bank;
    logic [30:0] scatter_granted;
    logic [12:0] fetch_granted;
    logic        scatter_queue_busy;
    logic        write0_clk;
    logic        write1_clk;
    logic        box_clk;
    logic        lookup_clk;
    logic        response_clk;
    logic        pair_clk;

    // ------------------------------------------------------------------------
    // Lane reset and control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        lane_rst_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl_cmd_valid   <= 1'b0;
            ctrl_cmd         <= 3'd0;
            ctrl_pass        <= 2'd0;
            ctrl_count       <= 10'd0;
            ctrl_pair_credit <= 1'b0;
        end else begin
            ctrl_cmd_valid   <= cmd_valid;
            ctrl_pair_credit <= pair_credit;
            if (cmd_valid) begin
                ctrl_cmd   <= cmd;
                ctrl_pass  <= pass;
                ctrl_count <= count;
            end
        end
    end

    always_ff @(posedge clk) begin
        ctrl_q    <= q;
        ctrl_base <= base;
    end

    // ------------------------------------------------------------------------
    // Output port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sort_in_wr0_valid    <= 1'b0;
            sort_in_wr1_valid    <= 1'b0;
            sort_in_offset_valid <= 1'b0;
            sort_in_credit       <= 1'b0;
            sort_in_read_valid   <= 1'b0;
            box_in_valid         <= 1'b0;
            serve_req_valid      <= 1'b0;
            lookup_resp_valid    <= 1'b0;
        end else begin
            sort_in_wr0_valid    <= write0_valid;
            sort_in_wr1_valid    <= write1_valid;
            sort_in_offset_valid <= offset_valid;
            sort_in_credit       <= scatter_grant;
            sort_in_read_valid   <= read_valid;
            box_in_valid         <= box_valid;
            serve_req_valid      <= serve_valid;
            lookup_resp_valid    <= lookup_valid;
        end
    end

    // narrow fields are read only with their valid
    always_ff @(posedge clk) begin
        sort_in_offset    <= offset;
        sort_in_read_addr <= read_addr;
        serve_req_addr    <= serve_addr;
        serve_req_tag     <= serve_tag;
    end

    // wide fields load only with their valid
    bpe_clock_gate u_write0_gate (
        .clk         (clk),
        .enable      (write0_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (write0_clk)
    );

    always_ff @(posedge write0_clk) begin
        sort_in_wr0_addr  <= write0_addr;
        sort_in_wr0_entry <= write0_entry;
    end

    bpe_clock_gate u_write1_gate (
        .clk         (clk),
        .enable      (write1_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (write1_clk)
    );

    always_ff @(posedge write1_clk) begin
        sort_in_wr1_addr  <= write1_addr;
        sort_in_wr1_entry <= write1_entry;
    end

    bpe_clock_gate u_box_gate (
        .clk         (clk),
        .enable      (box_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (box_clk)
    );

    always_ff @(posedge box_clk) begin
        box_in_write <= box_write;
        box_in_addr  <= box_addr;
        box_in_tag   <= box_tag;
        box_in_data  <= box_data;
    end

    bpe_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        lookup_resp_tag  <= lookup_tag;
        lookup_resp_data <= lookup_data;
    end

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_valid     <= 1'b0;
            sort_done       <= 1'b0;
            rdata_valid     <= 1'b0;
            response_valid  <= 1'b0;
            lane_pair_valid <= 1'b0;
            lane_pair_done  <= 1'b0;
        end else begin
            count_valid     <= sort_out_count_valid;
            sort_done       <= sort_out_done;
            rdata_valid     <= sort_out_rdata_valid;
            response_valid  <= serve_resp_valid;
            lane_pair_valid <= pair_valid;
            lane_pair_done  <= pair_done;
        end
    end

    always_ff @(posedge clk) begin
        count_value <= sort_out_count;
        rdata       <= sort_out_rdata;
    end

    bpe_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (serve_resp_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_tag  <= serve_resp_tag;
        response_data <= serve_resp_data;
    end

    bpe_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        lane_pair_data <= pair_data;
    end

    // ------------------------------------------------------------------------
    // Scatter queue
    // ------------------------------------------------------------------------

    assign scatter_sram = 8'b00000001 << {sort_out_lane, sort_out_addr[0]};

    top_queue #(
        .WIDTH (31),
        .LINES (8),
        .DEPTH (8)
    ) u_scatter_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .push            (sort_out_valid),
        .push_request    (scatter_sram),
        .push_data       ({sort_out_addr[8:1], sort_out_entry}),
        .grant           (scatter_grant),
        .request         (scatter_request),
        .request_data    (),
        .granted_valid   (scatter_granted_valid),
        .granted_request (scatter_granted_sram),
        .granted_data    (scatter_granted),
        .busy            (scatter_queue_busy)
    );

    assign scatter_granted_word  = scatter_granted[30:23];
    assign scatter_granted_entry = scatter_granted[22:0];

    assign scatter_busy = scatter_queue_busy || sort_in_wr0_valid || sort_in_wr1_valid;

    // ------------------------------------------------------------------------
    // Fetch queue
    // ------------------------------------------------------------------------

    assign fetch_lane = 4'b0001 << fetch_req_lane;

    top_queue #(
        .WIDTH (13),
        .LINES (4),
        .DEPTH (10)
    ) u_fetch_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .push            (fetch_req_valid),
        .push_request    (fetch_lane),
        .push_data       ({fetch_req_addr, fetch_req_tag}),
        .grant           (fetch_grant),
        .request         (fetch_request),
        .request_data    (),
        .granted_valid   (fetch_granted_valid),
        .granted_request (fetch_granted_lane),
        .granted_data    (fetch_granted),
        .busy            ()
    );

    assign fetch_granted_addr = fetch_granted[12:4];
    assign fetch_granted_tag  = fetch_granted[3:0];

    // ------------------------------------------------------------------------
    // Lookup queue
    // ------------------------------------------------------------------------

    // The bank address register beside the cell table takes the offered
    // head in the grant cycle.
    assign lookup_bank = 4'b0001 << lookup_req_word[9:8];

    top_queue #(
        .WIDTH (11),
        .LINES (4),
        .DEPTH (7)
    ) u_lookup_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .push            (lookup_req_valid),
        .push_request    (lookup_bank),
        .push_data       ({lookup_req_word[7:0], lookup_req_tag}),
        .grant           (lookup_grant),
        .request         (lookup_request),
        .request_data    ({lookup_head_address, lookup_head_tag}),
        .granted_valid   (),
        .granted_request (),
        .granted_data    (),
        .busy            ()
    );

endmodule
