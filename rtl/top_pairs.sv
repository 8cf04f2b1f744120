// ============================================================================
// top_pairs.sv : lane pair queues, round-robin merge and summary beat
// ============================================================================

module top_pairs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // lane pairs from the port registers
    input  logic [3:0]       lane_pair_valid,
    input  logic [3:0][53:0] lane_pair_data,
    output logic [3:0]       pair_credit,

    // frame state
    input  logic             frame_start,
    input  logic             drain,
    input  logic [11:0]      body_count,
    input  logic             frame_dropped,
    input  logic             frame_oversize,
    output logic [23:0]      pair_count,
    output logic             summary_sent,

    // pair stream
    output logic             pair_valid,
    input  logic             pair_ready,
    output logic [63:0]      pair_data
);

    logic [3:0]        head_valid;
    logic [3:0][53:0]  head_data;
    logic [3:0]        merge_request;
    logic [3:0]        merge_grant;
    logic              summary_issued;
    logic              summary_issue;
    logic              merge_valid;
    logic [63:0]       merge_data;
    logic              skid_valid;
    logic [63:0]       skid_data;
    logic              path_empty;

    // ------------------------------------------------------------------------
    // Pair queues, eight entries a lane
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : lane_queue
        top_queue #(
            .WIDTH (54),
            .LINES (1),
            .DEPTH (8)
        ) u_queue (
            .clk             (clk),
            .rst_n           (rst_n),
            .test_enable     (test_enable),
            .push            (lane_pair_valid[lane]),
            .push_request    (1'b1),
            .push_data       (lane_pair_data[lane]),
            .grant           (merge_grant[lane]),
            .request         (head_valid[lane]),
            .request_data    (head_data[lane]),
            .granted_valid   (),
            .granted_request (),
            .granted_data    (),
            .busy            ()
        );
    end

    // ------------------------------------------------------------------------
    // Round-robin merge into the output stage
    // ------------------------------------------------------------------------

    // The merge fills only when the skid register is free, so pair_ready
    // reaches nothing but the output stage.
    assign merge_request = skid_valid ? 4'b0000 : head_valid;

    top_rr_arbiter u_merge_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (merge_request),
        .grant   (merge_grant)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_credit <= 4'b0000;
        end else begin
            pair_credit <= merge_grant;
        end
    end

    assign path_empty    = (head_valid == 4'b0000) && (lane_pair_valid == 4'b0000);
    assign summary_issue = drain && path_empty && !summary_issued && !skid_valid;
    assign merge_valid   = (merge_grant != 4'b0000) || summary_issue;

    always_comb begin
        merge_data = 64'd0;
        if (summary_issue) begin
            merge_data = {1'b1, 25'd0, frame_oversize, frame_dropped, body_count, pair_count};
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (merge_grant[lane]) begin
                merge_data = merge_data | {10'd0, head_data[lane]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_count     <= 24'd0;
            summary_issued <= 1'b0;
        end else if (frame_start) begin
            pair_count     <= 24'd0;
            summary_issued <= 1'b0;
        end else begin
            if (merge_grant != 4'b0000) begin
                pair_count <= pair_count + 24'd1;
            end
            if (summary_issue) begin
                summary_issued <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output stage, held while pair_ready is low
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!pair_valid || pair_ready) begin
            pair_valid <= skid_valid || merge_valid;
            skid_valid <= 1'b0;
        end else if (merge_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!pair_valid || pair_ready) begin
            if (skid_valid) begin
                pair_data <= skid_data;
            end else if (merge_valid) begin
                pair_data <= merge_data;
            end
        end else if (merge_valid) begin
            skid_data <= merge_data;
        end
    end

    assign summary_sent = pair_valid && pair_ready && pair_data[63];

endmodule
