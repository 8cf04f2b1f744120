// ============================================================================
// top_gather.sv : sorted walk, gather writes and cell-table build
// ============================================================================

module top_gather (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              start,
    input  logic [11:0]       body_count,
    input  logic [9:0]        q,

    // gather reads of the final sort buffer
    output logic              read_valid,
    output logic [1:0]        read_lane,
    output logic [8:0]        read_addr,
    input  logic [3:0]        rdata_valid,
    input  logic [3:0][22:0]  rdata,

    // box store
    output logic              store_valid,
    output logic [10:0]       store_address,
    input  logic [116:0]      store_data,

    // box writes to the lanes
    output logic              write_valid,
    output logic [1:0]        write_lane,
    output logic [8:0]        write_addr,
    output logic [127:0]      write_data,

    // cell-table words
    output logic              table_valid,
    output logic [9:0]        table_word,
    output logic [127:0]      table_data,

    output logic              done
);

    logic             walking;
    logic [11:0]      walk_position;
    logic [11:0]      last_position;
    logic [9:0]       last_local;
    logic [1:0]       walk_lane;
    logic [8:0]       walk_local;

    logic             entry_valid;
    logic [22:0]      entry;
    logic [11:0]      entry_position;
    logic [1:0]       entry_lane;
    logic [8:0]       entry_local;
    logic [11:0]      arrival_position;
    logic [1:0]       arrival_lane;
    logic [8:0]       arrival_local;
    logic             arrival_valid;
    logic [22:0]      arrival_entry;

    logic [1:0]       box_valid;
    logic [1:0][1:0]  box_lane;
    logic [1:0][8:0]  box_local;
    logic [1:0][10:0] box_index;

    logic             cell_open;
    logic [11:0]      cell_key;
    logic [3:0][31:0] cell_word;
    logic [3:0][31:0] cell_next;
    logic             new_word;
    logic             new_cell;
    logic [11:0]      entry_key;
    logic             flush;
    logic             finishing;
    logic             cell_clk;

    // ------------------------------------------------------------------------
    // Walk, position p read from lane p div Q at p - lane * Q
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking    <= 1'b0;
            read_valid <= 1'b0;
        end else if (start) begin
            walking    <= 1'b1;
            read_valid <= 1'b0;
        end else begin
            read_valid <= walking;
            if (walking && (walk_position == last_position)) begin
                walking <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            walk_position <= 12'd0;
            walk_lane     <= 2'd0;
            walk_local    <= 9'd0;
            last_position <= body_count - 12'd1;
            last_local    <= q - 10'd1;
        end else if (walking) begin
            read_lane     <= walk_lane;
            read_addr     <= walk_local;
            walk_position <= walk_position + 12'd1;
            if ({1'b0, walk_local} == last_local) begin
                walk_local <= 9'd0;
                walk_lane  <= walk_lane + 2'd1;
            end else begin
                walk_local <= walk_local + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries back from the lanes, in position order
    // ------------------------------------------------------------------------

    always_comb begin
        arrival_valid = 1'b0;
        arrival_entry = 23'd0;
        for (int lane = 0; lane < 4; lane++) begin
            if (rdata_valid[lane]) begin
                arrival_valid = 1'b1;
                arrival_entry = arrival_entry | rdata[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= arrival_valid && !start;
        end
    end

    always_ff @(posedge clk) begin
        entry <= arrival_entry;
        if (start) begin
            arrival_position <= 12'd0;
            arrival_lane     <= 2'd0;
            arrival_local    <= 9'd0;
        end else if (arrival_valid) begin
            entry_position   <= arrival_position;
            entry_lane       <= arrival_lane;
            entry_local      <= arrival_local;
            arrival_position <= arrival_position + 12'd1;
            if ({1'b0, arrival_local} == last_local) begin
                arrival_local <= 9'd0;
                arrival_lane  <= arrival_lane + 2'd1;
            end else begin
                arrival_local <= arrival_local + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Box store read and box write, two stages behind the entry
    // ------------------------------------------------------------------------

    assign store_valid   = entry_valid;
    assign store_address = entry[10:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            box_valid <= 2'b00;
        end else begin
            box_valid <= {box_valid[0], entry_valid};
        end
    end

    always_ff @(posedge clk) begin
        box_lane[0]  <= entry_lane;
        box_local[0] <= entry_local;
        box_index[0] <= entry[10:0];
        box_lane[1]  <= box_lane[0];
        box_local[1] <= box_local[0];
        box_index[1] <= box_index[0];
    end

    assign write_valid = box_valid[1];
    assign write_lane  = box_lane[1];
    assign write_addr  = box_local[1];
    assign write_data  = {box_index[1], store_data};

    // ------------------------------------------------------------------------
    // Cell table, one word written once its four cells are complete
    // ------------------------------------------------------------------------

    assign entry_key = entry[22:11];
    assign new_word  = !cell_open || (entry_key[11:2] != cell_key[11:2]);
    assign new_cell  = new_word || (entry_key[1:0] != cell_key[1:0]);

    // A word is written in the cycle that its successor opens, or in the
    // flush cycle after the last entry.
    assign table_valid = (entry_valid && cell_open && new_word) || flush;
    assign table_word  = cell_key[11:2];
    assign table_data  = cell_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cell_open <= 1'b0;
            flush     <= 1'b0;
        end else if (start) begin
            cell_open <= 1'b0;
            flush     <= 1'b0;
        end else if (entry_valid) begin
            cell_open <= 1'b1;
            flush     <= (entry_position == last_position);
        end else begin
            flush <= 1'b0;
            if (flush) begin
                cell_open <= 1'b0;
            end
        end
    end

    bpe_clock_gate u_cell_gate (
        .clk         (clk),
        .enable      (entry_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (cell_clk)
    );

    // each cell holds its first position and the position after its last
    for (genvar slot = 0; slot < 4; slot++) begin : cell_slot
        always_comb begin
            if (entry_key[1:0] == 2'(slot)) begin
                cell_next[slot][31:16] = {4'd0, entry_position + 12'd1};
                cell_next[slot][15:0]  = new_cell ? {4'd0, entry_position} : cell_word[slot][15:0];
            end else if (new_word) begin
                cell_next[slot] = 32'd0;
            end else begin
                cell_next[slot] = cell_word[slot];
            end
        end
    end

    always_ff @(posedge cell_clk) begin
        cell_key  <= entry_key;
        cell_word <= cell_next;
    end

    // ------------------------------------------------------------------------
    // Completion after the last word and the last box write
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finishing <= 1'b0;
            done      <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                finishing <= 1'b0;
            end else if (flush) begin
                finishing <= 1'b1;
            end else if (finishing && (box_valid == 2'b00)) begin
                finishing <= 1'b0;
                done      <= 1'b1;
            end
        end
    end

endmodule
