// ============================================================================
// bpe_lane.sv : lane partition, port registers and unit wiring
// ============================================================================

module bpe_lane #(
    parameter int GROUP_SIZE = 4
) (
    input  logic           clk_core,
    input  logic           rst_core_n,
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic [19:0]    scan_in,
    output logic [19:0]    scan_out,

    input  logic [1:0]     ctrl_lane,
    input  logic           ctrl_cmd_valid,
    input  logic [2:0]     ctrl_cmd,
    input  logic [1:0]     ctrl_pass,
    input  logic [9:0]     ctrl_q,
    input  logic [10:0]    ctrl_base,
    input  logic [9:0]     ctrl_count,
    input  logic           ctrl_pair_credit,

    input  logic           sort_in_wr0_valid,
    input  logic [7:0]     sort_in_wr0_addr,
    input  logic [22:0]    sort_in_wr0_entry,
    input  logic           sort_in_wr1_valid,
    input  logic [7:0]     sort_in_wr1_addr,
    input  logic [22:0]    sort_in_wr1_entry,
    input  logic           sort_in_offset_valid,
    input  logic [10:0]    sort_in_offset,
    input  logic           sort_in_credit,
    input  logic           sort_in_read_valid,
    input  logic [8:0]     sort_in_read_addr,

    output logic           sort_out_valid,
    output logic [1:0]     sort_out_lane,
    output logic [8:0]     sort_out_addr,
    output logic [22:0]    sort_out_entry,
    output logic           sort_out_done,
    output logic           sort_out_count_valid,
    output logic [9:0]     sort_out_count,
    output logic           sort_out_rdata_valid,
    output logic [22:0]    sort_out_rdata,

    input  logic           box_in_valid,
    input  logic           box_in_write,
    input  logic [8:0]     box_in_addr,
    input  logic [3:0]     box_in_tag,
    input  logic [127:0]   box_in_data,

    output logic           fetch_req_valid,
    output logic [1:0]     fetch_req_lane,
    output logic [8:0]     fetch_req_addr,
    output logic [3:0]     fetch_req_tag,

    input  logic           serve_req_valid,
    input  logic [8:0]     serve_req_addr,
    input  logic [5:0]     serve_req_tag,
    output logic           serve_resp_valid,
    output logic [5:0]     serve_resp_tag,
    output logic [127:0]   serve_resp_data,

    output logic           lookup_req_valid,
    output logic [9:0]     lookup_req_word,
    output logic [2:0]     lookup_req_tag,
    input  logic           lookup_resp_valid,
    input  logic [2:0]     lookup_resp_tag,
    input  logic [127:0]   lookup_resp_data,

    output logic           pair_valid,
    output logic [53:0]    pair_data,
    output logic           pair_done
);

    localparam logic [2:0] COMMAND_CLEAR   = 3'd0;
    localparam logic [2:0] COMMAND_COUNTS  = 3'd1;
    localparam logic [2:0] COMMAND_SCATTER = 3'd2;
    localparam logic [2:0] COMMAND_GATHER  = 3'd3;
    localparam logic [2:0] COMMAND_QUERY   = 3'd4;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Reset synchronizer
    // ------------------------------------------------------------------------

    logic reset_n_sync;
    logic reset;

    bpe_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_reset_sync (
        .clk      (clk_core),
        .reset_n  (rst_core_n),
        .data_in  (1'b1),
        .data_out (reset_n_sync)
    );

    assign reset = !reset_n_sync;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic           ctrl_cmd_valid_reg;
    logic [2:0]     ctrl_cmd_reg;
    logic [1:0]     ctrl_lane_reg;
    logic [1:0]     ctrl_pass_reg;
    logic [9:0]     ctrl_q_reg;
    logic [10:0]    ctrl_base_reg;
    logic [9:0]     ctrl_count_reg;
    logic           ctrl_pair_credit_reg;

    logic           sort_in_wr0_valid_reg;
    logic [7:0]     sort_in_wr0_addr_reg;
    logic [22:0]    sort_in_wr0_entry_reg;
    logic           sort_in_wr1_valid_reg;
    logic [7:0]     sort_in_wr1_addr_reg;
    logic [22:0]    sort_in_wr1_entry_reg;
    logic           sort_in_offset_valid_reg;
    logic [10:0]    sort_in_offset_reg;
    logic           sort_in_credit_reg;
    logic           sort_in_read_valid_reg;
    logic [8:0]     sort_in_read_addr_reg;

    logic           box_in_valid_reg;
    logic           box_in_write_reg;
    logic [8:0]     box_in_addr_reg;
    logic [3:0]     box_in_tag_reg;
    logic [127:0]   box_in_data_reg;

    logic           serve_req_valid_reg;
    logic [8:0]     serve_req_addr_reg;
    logic [5:0]     serve_req_tag_reg;

    logic           lookup_resp_valid_reg;
    logic [2:0]     lookup_resp_tag_reg;
    logic [127:0]   lookup_resp_data_reg;

    // Strobes
    always_ff @(posedge clk_core) begin
        if (reset) begin
            ctrl_cmd_valid_reg       <= 1'b0;
            ctrl_pair_credit_reg     <= 1'b0;
            sort_in_wr0_valid_reg    <= 1'b0;
            sort_in_wr1_valid_reg    <= 1'b0;
            sort_in_offset_valid_reg <= 1'b0;
            sort_in_credit_reg       <= 1'b0;
            sort_in_read_valid_reg   <= 1'b0;
            box_in_valid_reg         <= 1'b0;
            serve_req_valid_reg      <= 1'b0;
            lookup_resp_valid_reg    <= 1'b0;
        end else begin
            ctrl_cmd_valid_reg       <= ctrl_cmd_valid;
            ctrl_pair_credit_reg     <= ctrl_pair_credit;
            sort_in_wr0_valid_reg    <= sort_in_wr0_valid;
            sort_in_wr1_valid_reg    <= sort_in_wr1_valid;
            sort_in_offset_valid_reg <= sort_in_offset_valid;
            sort_in_credit_reg       <= sort_in_credit;
            sort_in_read_valid_reg   <= sort_in_read_valid;
            box_in_valid_reg         <= box_in_valid;
            serve_req_valid_reg      <= serve_req_valid;
            lookup_resp_valid_reg    <= lookup_resp_valid;
        end
    end

    // Fields
    always_ff @(posedge clk_core) begin
        ctrl_cmd_reg          <= ctrl_cmd;
        ctrl_lane_reg         <= ctrl_lane;
        ctrl_pass_reg         <= ctrl_pass;
        ctrl_q_reg            <= ctrl_q;
        ctrl_base_reg         <= ctrl_base;
        ctrl_count_reg        <= ctrl_count;
        sort_in_wr0_addr_reg  <= sort_in_wr0_addr;
        sort_in_wr0_entry_reg <= sort_in_wr0_entry;
        sort_in_wr1_addr_reg  <= sort_in_wr1_addr;
        sort_in_wr1_entry_reg <= sort_in_wr1_entry;
        sort_in_offset_reg    <= sort_in_offset;
        sort_in_read_addr_reg <= sort_in_read_addr;
        box_in_write_reg      <= box_in_write;
        box_in_addr_reg       <= box_in_addr;
        box_in_tag_reg        <= box_in_tag;
        serve_req_addr_reg    <= serve_req_addr;
        serve_req_tag_reg     <= serve_req_tag;
        lookup_resp_tag_reg   <= lookup_resp_tag;
    end

    // Wide words load only with their strobe
    always_ff @(posedge clk_core) begin
        if (box_in_valid) begin
            box_in_data_reg <= box_in_data;
        end
        if (lookup_resp_valid) begin
            lookup_resp_data_reg <= lookup_resp_data;
        end
    end

    // ------------------------------------------------------------------------
    // Commands and phases
    // ------------------------------------------------------------------------

    logic command_clear;
    logic command_counts;
    logic command_scatter;
    logic command_gather;
    logic command_query;
    logic sort_phase;
    logic query_phase;
    logic scatter_enable;
    logic query_enable;
    logic scatter_clk;
    logic query_clk;

    assign command_clear   = ctrl_cmd_valid_reg && (ctrl_cmd_reg == COMMAND_CLEAR);
    assign command_counts  = ctrl_cmd_valid_reg && (ctrl_cmd_reg == COMMAND_COUNTS);
    assign command_scatter = ctrl_cmd_valid_reg && (ctrl_cmd_reg == COMMAND_SCATTER);
    assign command_gather  = ctrl_cmd_valid_reg && (ctrl_cmd_reg == COMMAND_GATHER);
    assign command_query   = ctrl_cmd_valid_reg && (ctrl_cmd_reg == COMMAND_QUERY);

    always_ff @(posedge clk_core) begin
        if (reset) begin
            sort_phase  <= 1'b0;
            query_phase <= 1'b0;
        end else begin
            if (command_counts || command_scatter) begin
                sort_phase <= 1'b1;
            end else if (command_clear || command_gather || command_query) begin
                sort_phase <= 1'b0;
            end
            if (command_query) begin
                query_phase <= 1'b1;
            end else if (command_clear) begin
                query_phase <= 1'b0;
            end
        end
    end

    // The command itself opens each gate, so the gated flops see the
    // command that starts or ends their phase. Reset keeps both gates open
    // so that the synchronous reset reaches every gated flop.
    assign scatter_enable = sort_phase || command_counts || command_scatter || reset;
    assign query_enable   = query_phase || command_query || reset;

    bpe_clock_gate u_scatter_gate (
        .clk         (clk_core),
        .enable      (scatter_enable),
        .test_enable (scan_en),
        .gated_clk   (scatter_clk)
    );

    bpe_clock_gate u_query_gate (
        .clk         (clk_core),
        .enable      (query_enable),
        .test_enable (scan_en),
        .gated_clk   (query_clk)
    );

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    logic           scan_read_valid;
    logic [8:0]     scan_read_addr;
    logic [22:0]    scan_read_data;
    logic           local_read_valid;
    logic [8:0]     local_read_addr;
    logic [6:0]     local_read_id;
    logic           local_read_grant;
    logic           local_resp_valid;
    logic [6:0]     local_resp_id;
    logic [127:0]   local_resp_data;
    logic           pair_push_valid;
    logic [53:0]    pair_push_data;
    logic           pair_room;
    logic           query_finished;

    lane_sort u_sort (
        .clk                  (clk_core),
        .scatter_clk          (scatter_clk),
        .reset                (reset),
        .command_clear        (command_clear),
        .command_counts       (command_counts),
        .command_scatter      (command_scatter),
        .command_gather       (command_gather),
        .command_query        (command_query),
        .pass                 (ctrl_pass_reg),
        .lane_entries         (ctrl_q_reg),
        .entry_count          (ctrl_count_reg),
        .write0_valid         (sort_in_wr0_valid_reg),
        .write0_addr          (sort_in_wr0_addr_reg),
        .write0_entry         (sort_in_wr0_entry_reg),
        .write1_valid         (sort_in_wr1_valid_reg),
        .write1_addr          (sort_in_wr1_addr_reg),
        .write1_entry         (sort_in_wr1_entry_reg),
        .offset_valid         (sort_in_offset_valid_reg),
        .offset               (sort_in_offset_reg),
        .credit               (sort_in_credit_reg),
        .gather_valid         (sort_in_read_valid_reg),
        .gather_addr          (sort_in_read_addr_reg),
        .scan_valid           (scan_read_valid),
        .scan_addr            (scan_read_addr),
        .scan_data            (scan_read_data),
        .sort_out_valid       (sort_out_valid),
        .sort_out_lane        (sort_out_lane),
        .sort_out_addr        (sort_out_addr),
        .sort_out_entry       (sort_out_entry),
        .sort_out_done        (sort_out_done),
        .sort_out_count_valid (sort_out_count_valid),
        .sort_out_count       (sort_out_count),
        .sort_out_rdata_valid (sort_out_rdata_valid),
        .sort_out_rdata       (sort_out_rdata)
    );

    lane_boxes u_boxes (
        .clk               (clk_core),
        .reset             (reset),
        .write_valid       (box_in_valid_reg && box_in_write_reg),
        .write_addr        (box_in_addr_reg),
        .write_data        (box_in_data_reg),
        .serve_valid       (serve_req_valid_reg),
        .serve_addr        (serve_req_addr_reg),
        .serve_tag         (serve_req_tag_reg),
        .serve_resp_valid  (serve_resp_valid),
        .serve_resp_tag    (serve_resp_tag),
        .serve_resp_data   (serve_resp_data),
        .local_valid       (local_read_valid),
        .local_addr        (local_read_addr),
        .local_id          (local_read_id),
        .local_grant       (local_read_grant),
        .local_resp_valid  (local_resp_valid),
        .local_resp_id     (local_resp_id),
        .local_resp_data   (local_resp_data)
    );

    lane_query #(
        .GROUP_SIZE (GROUP_SIZE)
    ) u_query (
        .clk                (query_clk),
        .reset              (reset),
        .command_clear      (command_clear),
        .command_query      (command_query),
        .own_lane           (ctrl_lane_reg),
        .lane_entries       (ctrl_q_reg),
        .lane_base          (ctrl_base_reg),
        .entry_count        (ctrl_count_reg),
        .scan_read_valid    (scan_read_valid),
        .scan_read_addr     (scan_read_addr),
        .scan_read_data     (scan_read_data),
        .lookup_req_valid   (lookup_req_valid),
        .lookup_req_word    (lookup_req_word),
        .lookup_req_tag     (lookup_req_tag),
        .lookup_resp_valid  (lookup_resp_valid_reg),
        .lookup_resp_tag    (lookup_resp_tag_reg),
        .lookup_resp_data   (lookup_resp_data_reg),
        .fetch_req_valid    (fetch_req_valid),
        .fetch_req_lane     (fetch_req_lane),
        .fetch_req_addr     (fetch_req_addr),
        .fetch_req_tag      (fetch_req_tag),
        .fetch_resp_valid   (box_in_valid_reg && !box_in_write_reg),
        .fetch_resp_tag     (box_in_tag_reg),
        .fetch_resp_data    (box_in_data_reg),
        .local_read_valid   (local_read_valid),
        .local_read_addr    (local_read_addr),
        .local_read_id      (local_read_id),
        .local_read_grant   (local_read_grant),
        .local_resp_valid   (local_resp_valid),
        .local_resp_id      (local_resp_id),
        .local_resp_data    (local_resp_data),
        .pair_push_valid    (pair_push_valid),
        .pair_push_data     (pair_push_data),
        .pair_room          (pair_room),
        .finished           (query_finished)
    );

    lane_pairs u_pairs (
        .clk            (clk_core),
        .reset          (reset),
        .command_clear  (command_clear),
        .command_query  (command_query),
        .pair_credit    (ctrl_pair_credit_reg),
        .push_valid     (pair_push_valid),
        .push_data      (pair_push_data),
        .room           (pair_room),
        .query_finished (query_finished),
        .pair_valid     (pair_valid),
        .pair_data      (pair_data),
        .pair_done      (pair_done)
    );

endmodule
