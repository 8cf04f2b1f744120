// ============================================================================
// top_ingest.sv : body port, cell keys and entry distribution
// ============================================================================

module top_ingest (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // body stream
    input  logic         body_valid,
    output logic         body_ready,
    input  logic [127:0] body_data,
    input  logic         body_last,

    // frame control
    input  logic [3:0]   cell_shift,
    input  logic         summary_sent,
    output logic         frame_opening,
    output logic         frame_start,
    output logic         ingest_done,
    output logic [11:0]  body_count,
    output logic         frame_dropped,
    output logic         frame_oversize,
    output logic         dropped_body,
    output logic         oversize_body,

    // box store write
    output logic         store_valid,
    output logic [10:0]  store_address,
    output logic [116:0] store_data,

    // entry to its lane
    output logic         entry_valid,
    output logic [1:0]   entry_lane,
    output logic [8:0]   entry_addr,
    output logic [22:0]  entry
);

    logic         transfer;
    logic         in_frame;
    logic         in_frame_next;
    logic         opening_ready;
    logic         body_ready_q;
    logic         opening_ready_q;
    logic         closed;
    logic         closed_next;
    logic [3:0]   startup;
    logic [3:0]   frame_shift;

    logic         body_stage_valid;
    logic         body_stage_first;
    logic         body_stage_last;
    logic [116:0] body_stage_data;
    logic         body_stage_keep;
    logic [10:0]  body_stage_index;
    logic         body_clk;

    logic [2:0][3:0]  axis_cell;
    logic [2:0]       axis_oversize;
    logic [2:0][16:0] center_sum;
    logic [2:0][16:0] extent;
    logic [15:0]      size_mask;

    logic         key_stage_valid;
    logic         key_stage_end;
    logic         key_stage_oversize;
    logic [11:0]  key_stage_key;
    logic [10:0]  key_stage_index;

    // ------------------------------------------------------------------------
    // Body port and frame boundaries
    // ------------------------------------------------------------------------

    // The opening condition has its own register, so body_valid meets one
    // gate on its way to the frame logic. Both registers are qualified by the
    // synchronized reset, so that no body is taken and no frame opens at the
    // edge at which rst_n clears the ingest registers.
    assign body_ready    = body_ready_q && rst_n;
    assign opening_ready = opening_ready_q && rst_n;
    assign transfer      = body_valid && body_ready;
    assign frame_opening = body_valid && opening_ready;
    assign in_frame_next = (in_frame || transfer) && !(transfer && body_last);
    assign closed_next   = (transfer && body_last) || (closed && !summary_sent);

    // body_ready rises on the tenth edge after rst_core_n is sampled high,
    // so the lanes are out of their own reset before a CLEAR reaches them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            startup <= 4'd0;
        end else if (startup != 4'd8) begin
            startup <= startup + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_frame        <= 1'b0;
            closed          <= 1'b0;
            body_ready_q    <= 1'b0;
            opening_ready_q <= 1'b0;
        end else begin
            in_frame        <= in_frame_next;
            closed          <= closed_next;
            body_ready_q    <= !closed_next && (startup == 4'd8);
            opening_ready_q <= !closed_next && (startup == 4'd8) && !in_frame_next;
        end
    end

    // cell_shift is held for the whole frame from its first body, with the
    // size mask of the oversize check. The copy follows cell_shift while a
    // first body is awaited and no body is in the pipeline, so it does not
    // wait for body_valid.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_shift <= 4'd12;
            size_mask   <= 16'hF000;
        end else if (opening_ready) begin
            frame_shift <= cell_shift;
            size_mask   <= 16'hFFFF << cell_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Body register and arrival index
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            body_stage_valid <= 1'b0;
        end else begin
            body_stage_valid <= transfer;
        end
    end

    always_ff @(posedge clk) begin
        body_stage_first <= frame_opening;
        body_stage_last  <= body_last;
    end

    bpe_clock_gate u_body_gate (
        .clk         (clk),
        .enable      (transfer || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (body_clk)
    );

    always_ff @(posedge body_clk) begin
        body_stage_data <= body_data[116:0];
    end

    assign frame_start = body_stage_valid && body_stage_first;

    // Bodies past 2,048 are taken at full rate and dropped here.
    assign body_stage_keep  = body_stage_valid && (body_stage_first || !body_count[11]);
    assign body_stage_index = body_stage_first ? 11'd0 : body_count[10:0];
    assign dropped_body     = body_stage_valid && !body_stage_keep;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            body_count    <= 12'd0;
            frame_dropped <= 1'b0;
        end else if (frame_start) begin
            body_count    <= 12'd1;
            frame_dropped <= 1'b0;
        end else if (body_stage_keep) begin
            body_count <= body_count + 12'd1;
        end else if (dropped_body) begin
            frame_dropped <= 1'b1;
        end
    end

    assign store_valid   = body_stage_keep;
    assign store_address = body_stage_index;
    assign store_data    = body_stage_data;

    // ------------------------------------------------------------------------
    // Cell key and size check
    // ------------------------------------------------------------------------

    // The center is the 17-bit sum shifted by one, so the cell field starts
    // at bit cell_shift + 1 of the sum.
    //
    // An extent exceeds 2^cell_shift when max - min - 1 has a bit at or above
    // cell_shift. max + ~min gives max - min - 1 with a carry out exactly when
    // max > min, so the check costs one adder.
    for (genvar axis = 0; axis < 3; axis++) begin : axis_key
        assign center_sum[axis]    = {1'b0, body_stage_data[16*axis +: 16]} + {1'b0, body_stage_data[48 + 16*axis +: 16]};
        assign extent[axis]        = {1'b0, body_stage_data[48 + 16*axis +: 16]} + {1'b0, ~body_stage_data[16*axis +: 16]};
        assign axis_cell[axis]     = 4'(center_sum[axis] >> (5'(frame_shift) + 5'd1));
        assign axis_oversize[axis] = extent[axis][16] && ((extent[axis][15:0] & size_mask) != 16'd0);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            key_stage_valid    <= 1'b0;
            key_stage_end      <= 1'b0;
            key_stage_oversize <= 1'b0;
        end else begin
            key_stage_valid    <= body_stage_keep;
            key_stage_end      <= body_stage_valid && body_stage_last;
            key_stage_oversize <= body_stage_keep && (axis_oversize != 3'b000);
        end
    end

    always_ff @(posedge clk) begin
        key_stage_key   <= {axis_cell[2], axis_cell[1], axis_cell[0]};
        key_stage_index <= body_stage_index;
    end

    assign oversize_body = key_stage_oversize;
    assign ingest_done   = key_stage_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_oversize <= 1'b0;
        end else if (frame_start) begin
            frame_oversize <= 1'b0;
        end else if (key_stage_oversize) begin
            frame_oversize <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Entry to lane index mod 4 at local address index >> 2
    // ------------------------------------------------------------------------

    assign entry_valid = key_stage_valid;
    assign entry_lane  = key_stage_index[1:0];
    assign entry_addr  = key_stage_index[10:2];
    assign entry       = {key_stage_key, key_stage_index};

endmodule
