// ============================================================================
// lane_query.sv : query groups, neighbor lookups and candidate tests
// ============================================================================

module lane_query #(
    parameter int GROUP_SIZE = 4
) (
    input  logic           clk,
    input  logic           reset,
    input  logic           command_clear,
    input  logic           command_query,
    input  logic [1:0]     own_lane,
    input  logic [9:0]     lane_entries,
    input  logic [10:0]    lane_base,
    input  logic [9:0]     entry_count,

    output logic           scan_read_valid,
    output logic [8:0]     scan_read_addr,
    input  logic [22:0]    scan_read_data,

    output logic           lookup_req_valid,
    output logic [9:0]     lookup_req_word,
    output logic [2:0]     lookup_req_tag,
    input  logic           lookup_resp_valid,
    input  logic [2:0]     lookup_resp_tag,
    input  logic [127:0]   lookup_resp_data,

    output logic           fetch_req_valid,
    output logic [1:0]     fetch_req_lane,
    output logic [8:0]     fetch_req_addr,
    output logic [3:0]     fetch_req_tag,
    input  logic           fetch_resp_valid,
    input  logic [3:0]     fetch_resp_tag,
    input  logic [127:0]   fetch_resp_data,

    output logic           local_read_valid,
    output logic [8:0]     local_read_addr,
    output logic [6:0]     local_read_id,
    input  logic           local_read_grant,
    input  logic           local_resp_valid,
    input  logic [6:0]     local_resp_id,
    input  logic [127:0]   local_resp_data,

    output logic           pair_push_valid,
    output logic [53:0]    pair_push_data,
    input  logic           pair_room,
    output logic           finished
);

    localparam int SETS        = 3;
    localparam int FETCH_TAGS  = 10;
    localparam int LOOKUP_TAGS = 7;
    localparam int LOOKUPS     = 10;
    localparam int CELLS       = 2;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // Lookup index i covers half-shell row i/2, left word for even i and
    // right word for odd i. Rows are (cy,cz), (cy+1,cz), (cy-1,cz+1),
    // (cy,cz+1) and (cy+1,cz+1). Row 0 spans cx to cx+1, the others cx-1 to
    // cx+1, so a row needs a right word only where it crosses a word edge.
    function automatic logic [LOOKUPS-1:0] lookups_needed(input logic [11:0] key);
        logic [LOOKUPS-1:0] needed;
        logic               edge_low;
        logic               edge_high;
        edge_low  = (key[1:0] == 2'd0);
        edge_high = (key[1:0] == 2'd3);
        needed    = 10'b01_01_01_01_01;
        needed[1] = edge_high;
        needed[3] = edge_low || edge_high;
        needed[5] = edge_low || edge_high;
        needed[7] = edge_low || edge_high;
        needed[9] = edge_low || edge_high;
        return needed;
    endfunction

    // Cell-table word and slot mask of one lookup, as {mask, word}
    function automatic logic [13:0] lookup_target(input logic [11:0] key, input logic [3:0] index);
        logic [3:0] cell_x;
        logic [3:0] cell_y;
        logic [3:0] cell_z;
        logic [3:0] row_y;
        logic [3:0] row_z;
        logic [3:0] word_x;
        logic [3:0] mask;
        logic [1:0] slot;
        logic       right;
        cell_x = key[3:0];
        cell_y = key[7:4];
        cell_z = key[11:8];
        slot   = cell_x[1:0];
        right  = index[0];
        case (index[3:1])
            3'd0: begin
                row_y = cell_y;
                row_z = cell_z;
            end
            3'd1: begin
                row_y = cell_y + 4'd1;
                row_z = cell_z;
            end
            3'd2: begin
                row_y = cell_y - 4'd1;
                row_z = cell_z + 4'd1;
            end
            3'd3: begin
                row_y = cell_y;
                row_z = cell_z + 4'd1;
            end
            default: begin
                row_y = cell_y + 4'd1;
                row_z = cell_z + 4'd1;
            end
        endcase
        if (index[3:1] == 3'd0) begin
            if (right) begin
                word_x = cell_x + 4'd1;
                mask   = 4'b0001;
            end else if (slot == 2'd3) begin
                word_x = cell_x;
                mask   = 4'b1000;
            end else begin
                word_x = cell_x;
                mask   = 4'b0011 << slot;
            end
        end else if (slot == 2'd0) begin
            if (right) begin
                word_x = cell_x;
                mask   = 4'b0011;
            end else begin
                word_x = cell_x - 4'd1;
                mask   = 4'b1000;
            end
        end else if (slot == 2'd3) begin
            if (right) begin
                word_x = cell_x + 4'd1;
                mask   = 4'b0001;
            end else begin
                word_x = cell_x;
                mask   = 4'b1100;
            end
        end else begin
            word_x = cell_x;
            mask   = 4'b0111 << (slot - 2'd1);
        end
        return {mask, row_z, row_y, word_x[3:2]};
    endfunction

    // Cells of consecutive keys hold consecutive positions, so the selected
    // slots of one word reduce to one range, as {nonempty, start, end}.
    function automatic logic [24:0] word_range(input logic [127:0] word, input logic [3:0] mask);
        logic [3:0]  present;
        logic [11:0] range_first;
        logic [11:0] range_last;
        for (int s = 0; s < 4; s++) begin
            present[s] = mask[s] && (word[32*s+16 +: 12] != 12'd0);
        end
        range_first = '0;
        range_last  = '0;
        for (int s = 3; s >= 0; s--) begin
            if (present[s]) begin
                range_first = word[32*s +: 12];
            end
        end
        for (int s = 0; s < 4; s++) begin
            if (present[s]) begin
                range_last = word[32*s+16 +: 12];
            end
        end
        return {|present, range_first, range_last};
    endfunction

    // Home cell of a row 0 lookup, the lowest slot of its mask
    function automatic logic [23:0] home_range(input logic [127:0] word, input logic [3:0] mask);
        logic [23:0] home;
        home = '0;
        for (int s = 3; s >= 0; s--) begin
            if (mask[s]) begin
                home = {word[32*s +: 12], word[32*s+16 +: 12]};
            end
        end
        return home;
    endfunction

    function automatic logic [GROUP_SIZE-1:0] thermometer(input logic [11:0] count);
        logic [GROUP_SIZE-1:0] value;
        for (int j = 0; j < GROUP_SIZE; j++) begin
            value[j] = (12'(j) < count);
        end
        return value;
    endfunction

    // Set i is picked when no other eligible set is older
    function automatic logic [SETS-1:0] oldest(input logic [SETS-1:0] eligible,
                                               input logic [SETS*SETS-1:0] older);
        logic [SETS-1:0] pick;
        for (int i = 0; i < SETS; i++) begin
            pick[i] = eligible[i];
            for (int j = 0; j < SETS; j++) begin
                if ((j != i) && eligible[j] && older[j*SETS+i]) begin
                    pick[i] = 1'b0;
                end
            end
        end
        return pick;
    endfunction

    function automatic logic [1:0] set_number(input logic [SETS-1:0] onehot);
        logic [1:0] number;
        number = '0;
        for (int i = 0; i < SETS; i++) begin
            if (onehot[i]) begin
                number = 2'(i);
            end
        end
        return number;
    endfunction

    // First half of x <= y on 16 bits, as {x_high < y_high, x_high == y_high, x_low <= y_low}
    function automatic logic [2:0] compare_bytes(input logic [15:0] x, input logic [15:0] y);
        return {x[15:8] < y[15:8], x[15:8] == y[15:8], x[7:0] <= y[7:0]};
    endfunction

    // Overlap tests of box a against box b: a.min <= b.max and b.min <= a.max per axis
    function automatic logic [17:0] compare_boxes(input logic [127:0] a, input logic [127:0] b);
        logic [17:0] result;
        for (int axis = 0; axis < 3; axis++) begin
            result[6*axis +: 3]   = compare_bytes(a[16*axis +: 16], b[48+16*axis +: 16]);
            result[6*axis+3 +: 3] = compare_bytes(b[16*axis +: 16], a[48+16*axis +: 16]);
        end
        return result;
    endfunction

    function automatic logic overlap(input logic [17:0] partial);
        logic result;
        result = 1'b1;
        for (int k = 0; k < 6; k++) begin
            result = result && (partial[3*k+2] || (partial[3*k+1] && partial[3*k]));
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // Command capture
    logic                           restart;
    logic                           started;
    logic [1:0]                     query_lane;
    logic [10:0]                    query_base;
    logic [9:0]                     query_count;
    logic [11:0]                    lane_bound [1:3];
    logic [11:0]                    start_base;

    // Scan of buffer B for cell starts
    logic [9:0]                     scan_address;
    logic [8:0]                     scan_entry_address;
    logic                           scan_read_sent;
    logic                           scan_data_ready;
    logic [11:0]                    previous_key;
    logic                           have_previous;
    logic [11:0]                    scan_key;
    logic                           scan_new_cell;
    logic                           scan_blocked;
    logic                           scan_consume;
    logic                           scan_done;

    // Cell queue
    logic [CELLS-1:0]               cell_valid;
    logic [LOOKUPS-1:0]             cell_selected [CELLS];
    logic [LOOKUPS-1:0]             cell_returned [CELLS];
    logic [LOOKUPS-1:0]             cell_nonempty [CELLS];
    logic [11:0]                    cell_range_start [CELLS][LOOKUPS];
    logic [11:0]                    cell_range_end [CELLS][LOOKUPS];
    logic [CELLS-1:0]               cell_skip;
    logic [CELLS-1:0]               cell_at_zero;
    logic [11:0]                    cell_key [CELLS];
    logic [11:0]                    cell_home_start [CELLS];
    logic [11:0]                    cell_home_end [CELLS];
    logic [11:0]                    cell_row_end [CELLS];
    logic [CELLS-1:0]               cell_settled;
    logic [11:0]                    cell_first_stop [CELLS];
    logic [GROUP_SIZE-1:0]          cell_first_mask [CELLS];
    logic [CELLS-1:0]               cell_first_walked;
    logic                           cell_head;
    logic                           cell_tail;
    logic                           cell_push;
    logic                           cell_pop;
    logic                           cell_head_ready;
    logic                           cell_allocate;
    logic                           allocate_plan;
    logic                           allocate_pending;
    logic [1:0]                     allocate_target;
    logic                           head_response;
    logic [LOOKUPS-1:0]             head_selected;
    logic [LOOKUPS-1:0]             head_returned;
    logic [LOOKUPS-1:0]             head_nonempty;
    logic [11:0]                    head_range_start [LOOKUPS];
    logic [11:0]                    head_range_end [LOOKUPS];

    // Query register sets
    logic [SETS-1:0]                set_valid;
    logic [11:0]                    set_key [SETS];
    logic [11:0]                    home_end [SETS];
    logic [11:0]                    row_end [SETS];
    logic [11:0]                    group_first [SETS];
    logic [11:0]                    group_stop [SETS];
    logic [11:0]                    next_stop [SETS];
    logic [GROUP_SIZE-1:0]          next_mask [SETS];
    logic [SETS-1:0]                next_walked;
    logic [GROUP_SIZE-1:0]          body_mask [SETS];
    logic [GROUP_SIZE-1:0]          body_loaded [SETS];
    logic [SETS-1:0]                load_walked;
    logic [LOOKUPS-1:0]             lookup_selected [SETS];
    logic [LOOKUPS-1:0]             lookup_returned [SETS];
    logic [LOOKUPS-1:0]             range_nonempty [SETS];
    logic [LOOKUPS-1:0]             range_walked [SETS];
    logic [11:0]                    range_start [SETS][LOOKUPS];
    logic [11:0]                    range_end [SETS][LOOKUPS];
    logic [3:0]                     candidate_count [SETS];
    logic [SETS*SETS-1:0]           older;
    logic [127:0]                   body [SETS][GROUP_SIZE];
    logic [LOOKUPS-1:0]             set_needed [SETS];
    logic [LOOKUPS-1:0]             cell_needed;
    logic [SETS-1:0]                allocate_onehot;
    logic [SETS-1:0]                allocate;
    logic [1:0]                     allocate_set;
    logic [SETS-1:0]                in_pipeline;
    logic [SETS-1:0]                bodies_ready;
    logic [SETS-1:0]                bodies_loaded;
    logic [SETS-1:0]                loads_local;
    logic [11:0]                    lane_end;
    logic [SETS-1:0]                group_complete;
    logic [SETS-1:0]                group_done;
    logic [11:0]                    home_next [SETS];
    logic [SETS-1:0]                more_groups;
    logic [SETS-1:0]                set_release;
    logic [SETS-1:0]                group_begin;
    logic [11:0]                    begin_first [SETS];
    logic [11:0]                    begin_stop [SETS];
    logic [GROUP_SIZE-1:0]          begin_mask [SETS];
    logic [LOOKUPS-1:0]             begin_walked [SETS];
    logic [SETS-1:0]                candidate_issue;
    logic [SETS-1:0]                candidate_release;

    // Lookup selection and issue
    logic [CELLS-1:0]               cell_home_pending;
    logic [CELLS-1:0]               cell_range_pending;
    logic [SETS-1:0]                set_pending;
    logic [SETS-1:0]                set_pick;
    logic [3:0]                     set_lookup_index [SETS];
    logic [13:0]                    set_lookup_target [SETS];
    logic [3:0]                     cell_lookup_index [CELLS];
    logic [13:0]                    cell_lookup_target [CELLS];
    logic                           lookup_pick_entry;
    logic                           lookup_pick_valid;
    logic                           lookup_pick_cell;
    logic                           lookup_pick_home;
    logic [1:0]                     lookup_pick_set;
    logic [3:0]                     lookup_pick_index;
    logic                           lookup_take;
    logic                           lookup_select_valid;
    logic                           lookup_select_cell;
    logic [1:0]                     lookup_select_set;
    logic [3:0]                     lookup_select_index;
    logic [13:0]                    lookup_select_target;
    logic                           lookup_repoint;
    logic                           pick_repoint;
    logic                           response_repoint;
    logic [13:0]                    lookup_pick_target;
    logic [LOOKUP_TAGS-1:0]         lookup_busy;
    logic [LOOKUP_TAGS-1:0]         lookup_tag_cell;
    logic [1:0]                     lookup_tag_set [LOOKUP_TAGS];
    logic [3:0]                     lookup_tag_index [LOOKUP_TAGS];
    logic [3:0]                     lookup_tag_mask [LOOKUP_TAGS];
    logic [LOOKUP_TAGS-1:0]         lookup_free;
    logic [2:0]                     lookup_free_tag;
    logic                           lookup_issue;

    // Lookup responses
    logic                           response_valid;
    logic                           response_cell;
    logic [1:0]                     response_set;
    logic [3:0]                     response_index;
    logic                           response_nonempty;
    logic [11:0]                    response_start;
    logic [11:0]                    response_end;
    logic [11:0]                    response_home_start;
    logic [11:0]                    response_home_end;
    logic [24:0]                    reduced_range;
    logic [23:0]                    reduced_home;

    // Range walk
    logic [SETS-1:0]                load_eligible;
    logic [LOOKUPS-1:0]             range_eligible [SETS];
    logic [SETS-1:0]                range_pending;
    logic [SETS-1:0]                load_pick;
    logic [SETS-1:0]                range_pick;
    logic [3:0]                     set_walk_index [SETS];
    logic [11:0]                    set_walk_start [SETS];
    logic [11:0]                    set_walk_end [SETS];
    logic                           walk_pick_valid;
    logic                           walk_pick_candidate;
    logic [1:0]                     walk_pick_set;
    logic [3:0]                     walk_pick_index;
    logic [11:0]                    walk_pick_start;
    logic [11:0]                    walk_pick_end;
    logic                           walk_take;
    logic                           range_next_valid;
    logic                           range_next_candidate;
    logic [1:0]                     range_next_set;
    logic                           range_next_home;
    logic [11:0]                    range_next_start;
    logic [11:0]                    range_next_end;
    logic                           range_next_move;
    logic                           range_active_valid;
    logic                           range_active_candidate;
    logic [1:0]                     range_active_set;
    logic                           range_active_home;
    logic [11:0]                    range_active_position;
    logic [11:0]                    range_active_end;
    logic [11:0]                    range_active_offset;
    logic [1:0]                     range_active_lane;
    logic [8:0]                     range_active_address;
    logic                           range_active_last;
    logic [1:0]                     start_lane;
    logic                           request_valid;
    logic                           request_candidate;
    logic [1:0]                     request_set;
    logic [3:0]                     request_slot;
    logic [GROUP_SIZE-1:0]          request_mask;
    logic [1:0]                     request_lane;
    logic [8:0]                     request_address;
    logic                           request_local;
    logic                           request_issue;
    logic                           request_stall;
    logic                           advance;

    // Fetch tags and request issue
    logic [FETCH_TAGS-1:0]          fetch_busy;
    logic [FETCH_TAGS-1:0]          fetch_candidate;
    logic [FETCH_TAGS-1:0]          fetch_arrived;
    logic [FETCH_TAGS-1:0]          fetch_testing;
    logic [FETCH_TAGS-1:0]          fetch_loaded;
    logic [1:0]                     fetch_set [FETCH_TAGS];
    logic [3:0]                     fetch_slot [FETCH_TAGS];
    logic [GROUP_SIZE-1:0]          fetch_mask [FETCH_TAGS];
    logic [127:0]                   candidate_data [FETCH_TAGS];
    logic [3:0]                     fetch_free_tag;
    logic [FETCH_TAGS-1:0]          fetch_busy_next;
    logic                           fetch_full;
    logic                           request_needs_tag;
    logic                           request_tag_ready;
    logic                           tag_allocate;

    // Responses into bodies and candidate buffer
    logic                           remote_candidate;
    logic                           remote_body;
    logic [1:0]                     remote_set;
    logic [3:0]                     remote_slot;
    logic                           local_candidate;
    logic                           local_body;
    logic [1:0]                     local_set;
    logic [3:0]                     local_index;

    // Candidate test
    logic [FETCH_TAGS-1:0]          test_ready;
    logic [3:0]                     test_pick;
    logic                           test_take;
    logic                           test_move;
    logic                           test_valid;
    logic [127:0]                   test_box;
    logic [1:0]                     test_set;
    logic [SETS-1:0]                test_select;
    logic [127:0]                   test_body [GROUP_SIZE];
    logic [GROUP_SIZE-1:0]          test_mask;
    logic [3:0]                     test_tag;
    logic                           part_valid;
    logic                           part_move;
    logic                           part_accept;
    logic [17:0]                    part_compare [GROUP_SIZE];
    logic [GROUP_SIZE-1:0]          part_shared;
    logic [15:0]                    part_id;
    logic [10:0]                    part_index;
    logic [1:0]                     part_set;
    logic [3:0]                     part_tag;
    logic [GROUP_SIZE-1:0]          part_hits;
    logic                           hit_valid;
    logic [GROUP_SIZE-1:0]          hit_vector;
    logic [GROUP_SIZE-1:0]          hit_lowest;
    logic [GROUP_SIZE-1:0]          hit_remaining;
    logic                           hit_empty;
    logic                           hit_last;
    logic [15:0]                    hit_id;
    logic [10:0]                    hit_index;
    logic [1:0]                     hit_set;
    logic [3:0]                     hit_tag;
    logic                           hit_done;
    logic                           hit_accept;
    logic [26:0]                    pair_body;

    // ------------------------------------------------------------------------
    // Command capture
    // ------------------------------------------------------------------------

    assign restart = reset || command_query || command_clear;

    always_ff @(posedge clk) begin
        if (reset || command_clear) begin
            started <= 1'b0;
        end else if (command_query) begin
            started <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (command_query) begin
            query_lane    <= own_lane;
            query_base    <= lane_base;
            query_count   <= entry_count;
            lane_bound[1] <= {2'd0, lane_entries};
            lane_bound[2] <= {1'b0, lane_entries, 1'b0};
            lane_bound[3] <= {2'd0, lane_entries} + {1'b0, lane_entries, 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Scan of buffer B for cell starts
    // ------------------------------------------------------------------------

    // One read in flight, so the read data register holds a blocked entry.
    // A full queue blocks the scan without looking at this cycle's pop,
    // which keeps set completion out of the buffer B enable path.
    assign scan_key        = scan_read_data[22:11];
    assign scan_new_cell   = !have_previous || (scan_key != previous_key);
    assign scan_blocked    = scan_data_ready && scan_new_cell && cell_valid[cell_tail];
    assign scan_consume    = scan_data_ready && !scan_blocked;
    assign scan_read_valid = started
                          && (scan_address != query_count)
                          && ((!scan_read_sent && !scan_data_ready) || scan_consume);
    assign scan_read_addr  = scan_address[8:0];
    assign scan_done       = (scan_address == query_count) && !scan_read_sent && !scan_data_ready;
    assign cell_push       = scan_consume && scan_new_cell;

    always_ff @(posedge clk) begin
        if (restart) begin
            scan_address    <= '0;
            scan_read_sent  <= 1'b0;
            scan_data_ready <= 1'b0;
            have_previous   <= 1'b0;
        end else begin
            scan_read_sent  <= scan_read_valid;
            scan_data_ready <= scan_read_sent || scan_blocked;
            if (scan_read_valid) begin
                scan_address <= scan_address + 10'd1;
            end
            if (scan_consume) begin
                have_previous <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scan_read_valid) begin
            scan_entry_address <= scan_address[8:0];
        end
        if (cell_push) begin
            previous_key <= scan_key;
        end
    end

    // ------------------------------------------------------------------------
    // Cell queue
    // ------------------------------------------------------------------------

    // A waiting cell looks up its home word and then its other words, so a
    // set starts its loads in the cycle after it is taken and finds most of
    // its ranges there. A cell met at local address 0 is home only if it
    // starts at the base, else it is dropped.
    assign cell_head_ready = cell_valid[cell_head] && cell_settled[cell_head];
    assign cell_pop        = allocate_pending || (cell_head_ready && cell_skip[cell_head] && !allocate_pending);
    assign cell_allocate   = allocate_pending;

    always_ff @(posedge clk) begin
        if (restart) begin
            cell_valid <= '0;
            cell_head  <= 1'b0;
            cell_tail  <= 1'b0;
        end else begin
            if (cell_pop) begin
                cell_valid[cell_head] <= 1'b0;
                cell_head             <= !cell_head;
            end
            if (cell_push) begin
                cell_valid[cell_tail] <= 1'b1;
                cell_tail             <= !cell_tail;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < CELLS; e++) begin
            if (cell_push && (cell_tail == 1'(e))) begin
                cell_key[e]      <= scan_key;
                cell_at_zero[e]  <= (scan_entry_address == 9'd0);
                cell_selected[e] <= ~lookups_needed(scan_key);
                cell_returned[e] <= ~lookups_needed(scan_key);
                cell_nonempty[e] <= '0;
            end else begin
                if (lookup_take && lookup_pick_cell && (lookup_pick_set == 2'(e))) begin
                    cell_selected[e][lookup_pick_index] <= 1'b1;
                end
                if (response_valid && response_cell && (response_set == 2'(e))) begin
                    cell_returned[e][response_index] <= 1'b1;
                    cell_nonempty[e][response_index] <= response_nonempty;
                    if (response_index == 4'd0) begin
                        cell_skip[e]       <= cell_at_zero[e] && (response_home_start != {1'b0, query_base});
                        cell_home_start[e] <= response_home_start;
                        cell_home_end[e]   <= response_home_end;
                        cell_row_end[e]    <= response_end;
                    end else begin
                        cell_range_start[e][response_index] <= response_start;
                        cell_range_end[e][response_index]   <= response_end;
                    end
                end
            end
        end
    end

    // First group bounds, registered the cycle after the home word
    always_ff @(posedge clk) begin
        for (int e = 0; e < CELLS; e++) begin
            if (cell_push && (cell_tail == 1'(e))) begin
                cell_settled[e] <= 1'b0;
            end else begin
                cell_settled[e] <= cell_returned[e][0];
            end
            if ((cell_home_end[e] - cell_home_start[e]) > 12'(GROUP_SIZE)) begin
                cell_first_stop[e] <= cell_home_start[e] + 12'(GROUP_SIZE);
                cell_first_mask[e] <= '1;
            end else begin
                cell_first_stop[e] <= cell_home_end[e];
                cell_first_mask[e] <= thermometer(cell_home_end[e] - cell_home_start[e]);
            end
            cell_first_walked[e] <= ((cell_home_start[e] + 12'd1) >= cell_row_end[e]);
        end
    end

    // ------------------------------------------------------------------------
    // Query register sets
    // ------------------------------------------------------------------------

    assign cell_needed = lookups_needed(cell_key[cell_head]);

    // A set is planned for the head cell in one cycle and loaded from it in
    // the next, which keeps the wide set load off the completion logic. A
    // set whose last group completes can be planned in that cycle.
    always_comb begin
        allocate_onehot = '0;
        for (int s = SETS - 1; s >= 0; s--) begin
            if (!set_valid[s] || set_release[s]) begin
                allocate_onehot = SETS'(1) << s;
            end
        end
    end

    assign allocate_plan = started
                        && cell_head_ready
                        && !cell_skip[cell_head]
                        && !allocate_pending
                        && (allocate_onehot != '0);
    assign allocate      = allocate_pending ? (SETS'(1) << allocate_target) : '0;
    assign allocate_set  = allocate_target;

    always_ff @(posedge clk) begin
        if (restart) begin
            allocate_pending <= 1'b0;
        end else begin
            allocate_pending <= allocate_plan;
        end
    end

    always_ff @(posedge clk) begin
        if (allocate_plan) begin
            allocate_target <= set_number(allocate_onehot);
        end
    end

    // Lookup state of the head cell, with this cycle's issue and response
    always_comb begin
        head_response = response_valid && response_cell && (response_set == 2'(cell_head));
        head_selected = cell_selected[cell_head];
        head_returned = cell_returned[cell_head];
        head_nonempty = cell_nonempty[cell_head];
        for (int i = 0; i < LOOKUPS; i++) begin
            head_range_start[i] = cell_range_start[cell_head][i];
            head_range_end[i]   = cell_range_end[cell_head][i];
        end
        if (lookup_take && lookup_pick_cell && (lookup_pick_set == 2'(cell_head))) begin
            head_selected[lookup_pick_index] = 1'b1;
        end
        if (head_response) begin
            head_returned[response_index]    = 1'b1;
            head_nonempty[response_index]    = response_nonempty;
            head_range_start[response_index] = response_start;
            head_range_end[response_index]   = response_end;
        end
    end

    // ------------------------------------------------------------------------
    // Lookup selection and issue
    // ------------------------------------------------------------------------

    // Home words of queued cells go first, since set allocation waits for
    // them, then sets from the oldest, then the other words of queued cells.
    // A cell met at local address 0 waits for its home word before others.
    always_comb begin
        for (int e = 0; e < CELLS; e++) begin
            cell_home_pending[e]  = cell_valid[e] && !cell_selected[e][0];
            cell_range_pending[e] = cell_valid[e]
                                 && (cell_selected[e][LOOKUPS-1:1] != '1)
                                 && (!cell_at_zero[e] || (cell_returned[e][0] && !cell_skip[e]));
        end
        for (int s = 0; s < SETS; s++) begin
            set_needed[s]  = lookups_needed(set_key[s]);
            set_pending[s] = set_valid[s] && (lookup_selected[s] != '1);
        end
    end

    assign set_pick          = oldest(set_pending, older);
    assign lookup_pick_home  = (cell_home_pending != '0);
    assign lookup_pick_cell  = lookup_pick_home || ((set_pending == '0) && (cell_range_pending != '0));
    assign lookup_pick_valid = lookup_pick_cell || (set_pending != '0);
    assign lookup_take       = lookup_pick_valid && (!lookup_select_valid || lookup_issue);

    // Next lookup of every set and cell, found side by side and then picked
    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            set_lookup_index[s] = '0;
            for (int i = LOOKUPS - 1; i >= 1; i--) begin
                if (!lookup_selected[s][i]) begin
                    set_lookup_index[s] = 4'(i);
                end
            end
            set_lookup_target[s] = lookup_target(set_key[s], set_lookup_index[s]);
        end
        for (int e = 0; e < CELLS; e++) begin
            cell_lookup_index[e] = '0;
            if (cell_selected[e][0]) begin
                for (int i = LOOKUPS - 1; i >= 1; i--) begin
                    if (!cell_selected[e][i]) begin
                        cell_lookup_index[e] = 4'(i);
                    end
                end
            end
            cell_lookup_target[e] = lookup_target(cell_key[e], cell_lookup_index[e]);
        end
    end

    always_comb begin
        if (lookup_pick_home) begin
            lookup_pick_entry = !cell_home_pending[cell_head];
        end else begin
            lookup_pick_entry = !cell_range_pending[cell_head];
        end
        lookup_pick_entry = lookup_pick_entry ^ cell_head;
        if (lookup_pick_cell) begin
            lookup_pick_set    = 2'(lookup_pick_entry);
            lookup_pick_index  = cell_lookup_index[lookup_pick_entry];
            lookup_pick_target = cell_lookup_target[lookup_pick_entry];
        end else begin
            lookup_pick_set    = set_number(set_pick);
            lookup_pick_index  = set_lookup_index[lookup_pick_set];
            lookup_pick_target = set_lookup_target[lookup_pick_set];
        end
    end

    // A tag whose response is in the input register may go out again now
    always_comb begin
        lookup_free = ~lookup_busy;
        if (lookup_resp_valid) begin
            lookup_free[lookup_resp_tag] = 1'b1;
        end
        lookup_free_tag = '0;
        for (int t = LOOKUP_TAGS - 1; t >= 0; t--) begin
            if (lookup_free[t]) begin
                lookup_free_tag = 3'(t);
            end
        end
    end

    assign lookup_issue = lookup_select_valid && (lookup_free != '0);

    always_ff @(posedge clk) begin
        if (restart) begin
            lookup_select_valid <= 1'b0;
            lookup_busy         <= '0;
            lookup_req_valid    <= 1'b0;
        end else begin
            if (lookup_take) begin
                lookup_select_valid <= 1'b1;
            end else if (lookup_issue) begin
                lookup_select_valid <= 1'b0;
            end
            lookup_req_valid <= lookup_issue;
            if (lookup_resp_valid) begin
                lookup_busy[lookup_resp_tag] <= 1'b0;
            end
            if (lookup_issue) begin
                lookup_busy[lookup_free_tag] <= 1'b1;
            end
        end
    end

    // Lookups of a cell that is taken by a set now answer to the set, in
    // the select register, in the tag table and in the response register
    assign lookup_repoint   = cell_allocate && lookup_select_cell && (lookup_select_set == 2'(cell_head));
    assign pick_repoint     = cell_allocate && lookup_pick_cell && (lookup_pick_set == 2'(cell_head));
    assign response_repoint = cell_allocate
                           && lookup_tag_cell[lookup_resp_tag]
                           && (lookup_tag_set[lookup_resp_tag] == 2'(cell_head));

    always_ff @(posedge clk) begin
        if (lookup_take) begin
            lookup_select_cell   <= lookup_pick_cell && !pick_repoint;
            lookup_select_set    <= pick_repoint ? allocate_set : lookup_pick_set;
            lookup_select_index  <= lookup_pick_index;
            lookup_select_target <= lookup_pick_target;
        end else if (lookup_repoint) begin
            lookup_select_cell <= 1'b0;
            lookup_select_set  <= allocate_set;
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < LOOKUP_TAGS; t++) begin
            if (cell_allocate && lookup_tag_cell[t] && (lookup_tag_set[t] == 2'(cell_head))) begin
                lookup_tag_cell[t] <= 1'b0;
                lookup_tag_set[t]  <= allocate_set;
            end
        end
        if (lookup_issue) begin
            lookup_req_word                   <= lookup_select_target[9:0];
            lookup_req_tag                    <= lookup_free_tag;
            lookup_tag_index[lookup_free_tag] <= lookup_select_index;
            lookup_tag_mask[lookup_free_tag]  <= lookup_select_target[13:10];
            if (lookup_repoint) begin
                lookup_tag_cell[lookup_free_tag] <= 1'b0;
                lookup_tag_set[lookup_free_tag]  <= allocate_set;
            end else begin
                lookup_tag_cell[lookup_free_tag] <= lookup_select_cell;
                lookup_tag_set[lookup_free_tag]  <= lookup_select_set;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookup responses
    // ------------------------------------------------------------------------

    assign reduced_range = word_range(lookup_resp_data, lookup_tag_mask[lookup_resp_tag]);
    assign reduced_home  = home_range(lookup_resp_data, lookup_tag_mask[lookup_resp_tag]);

    always_ff @(posedge clk) begin
        if (restart) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= lookup_resp_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_resp_valid) begin
            response_cell       <= lookup_tag_cell[lookup_resp_tag] && !response_repoint;
            response_set        <= response_repoint ? allocate_set : lookup_tag_set[lookup_resp_tag];
            response_index      <= lookup_tag_index[lookup_resp_tag];
            response_nonempty   <= reduced_range[24];
            response_start      <= reduced_range[23:12];
            response_end        <= reduced_range[11:0];
            response_home_start <= reduced_home[23:12];
            response_home_end   <= reduced_home[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Group sequencing
    // ------------------------------------------------------------------------

    // A finished group is acted on from a register in the next cycle. The
    // condition cannot change meanwhile, since the set has no work left.
    // The bounds registered below are static while a group runs.
    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            bodies_ready[s]   = (body_loaded[s] == body_mask[s]);
            group_complete[s] = set_valid[s]
                             && load_walked[s]
                             && bodies_ready[s]
                             && (range_walked[s] == '1)
                             && !in_pipeline[s]
                             && (candidate_count[s] == 4'd0);
            set_release[s]    = group_done[s] && !more_groups[s];
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            group_done    <= '0;
            bodies_loaded <= '0;
        end else begin
            group_done    <= group_complete & ~group_done;
            bodies_loaded <= bodies_ready & ~group_begin;
        end
    end

    always_ff @(posedge clk) begin
        lane_end <= {1'b0, query_base} + {2'd0, query_count};
        for (int s = 0; s < SETS; s++) begin
            more_groups[s] <= (group_stop[s] != home_end[s]);
            home_next[s]   <= group_first[s] + 12'd1;
            loads_local[s] <= (group_stop[s] <= lane_end);
        end
    end

    // Next group bounds, registered while the current group runs
    always_ff @(posedge clk) begin
        for (int s = 0; s < SETS; s++) begin
            if ((home_end[s] - group_stop[s]) > 12'(GROUP_SIZE)) begin
                next_stop[s] <= group_stop[s] + 12'(GROUP_SIZE);
                next_mask[s] <= '1;
            end else begin
                next_stop[s] <= home_end[s];
                next_mask[s] <= thermometer(home_end[s] - group_stop[s]);
            end
            next_walked[s] <= ((group_stop[s] + 12'd1) >= row_end[s]);
        end
    end

    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            group_begin[s] = allocate[s] || (group_done[s] && more_groups[s]);
            begin_first[s] = allocate[s] ? cell_home_start[cell_head] : group_stop[s];
            begin_stop[s]  = allocate[s] ? cell_first_stop[cell_head] : next_stop[s];
            begin_mask[s]  = allocate[s] ? cell_first_mask[cell_head] : next_mask[s];
            for (int i = 1; i < LOOKUPS; i++) begin
                if (allocate[s]) begin
                    begin_walked[s][i] = !cell_needed[i] || (head_returned[i] && !head_nonempty[i]);
                end else begin
                    begin_walked[s][i] = !set_needed[s][i]
                                      || (lookup_returned[s][i] && !range_nonempty[s][i]);
                end
            end
            begin_walked[s][0] = allocate[s] ? cell_first_walked[cell_head] : next_walked[s];
        end
    end

    // ------------------------------------------------------------------------
    // Range walk
    // ------------------------------------------------------------------------

    // Group loads of any set go ahead of candidates, and candidates of a
    // set start only once its group is loaded, or once its loads are walked
    // if all of them are local and so need no tag. Candidate data then never
    // holds every tag while a group ahead of it still waits for its bodies.
    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            load_eligible[s] = set_valid[s] && !load_walked[s];
            for (int i = 0; i < LOOKUPS; i++) begin
                range_eligible[s][i] = set_valid[s]
                                    && (bodies_loaded[s] || (load_walked[s] && loads_local[s]))
                                    && lookup_returned[s][i]
                                    && !range_walked[s][i];
            end
            range_pending[s]  = (range_eligible[s] != '0);
            set_walk_index[s] = '0;
            for (int i = LOOKUPS - 1; i >= 0; i--) begin
                if (range_eligible[s][i]) begin
                    set_walk_index[s] = 4'(i);
                end
            end
            if (set_walk_index[s] == 4'd0) begin
                set_walk_start[s] = home_next[s];
                set_walk_end[s]   = row_end[s];
            end else begin
                set_walk_start[s] = range_start[s][set_walk_index[s]];
                set_walk_end[s]   = range_end[s][set_walk_index[s]];
            end
        end
    end

    assign load_pick       = oldest(load_eligible, older);
    assign range_pick      = oldest(range_pending, older);
    assign walk_pick_valid = (load_eligible != '0) || (range_pending != '0);
    assign walk_take       = walk_pick_valid && (!range_next_valid || range_next_move);

    always_comb begin
        walk_pick_candidate = (load_eligible == '0);
        walk_pick_set       = walk_pick_candidate ? set_number(range_pick) : set_number(load_pick);
        walk_pick_index     = set_walk_index[walk_pick_set];
        if (!walk_pick_candidate) begin
            walk_pick_start = group_first[walk_pick_set];
            walk_pick_end   = group_stop[walk_pick_set];
        end else begin
            walk_pick_start = set_walk_start[walk_pick_set];
            walk_pick_end   = set_walk_end[walk_pick_set];
        end
    end

    assign range_active_last = range_active_valid && ((range_active_position + 12'd1) == range_active_end);
    assign advance           = !request_stall;
    assign range_next_move   = advance && range_next_valid && (!range_active_valid || range_active_last);

    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            in_pipeline[s] = (range_next_valid && (range_next_set == 2'(s)))
                          || (range_active_valid && (range_active_set == 2'(s)))
                          || (request_valid && (request_set == 2'(s)));
        end
    end

    // Lane and local address of a range start, then counted along the range
    always_comb begin
        if (range_next_start >= lane_bound[3]) begin
            start_lane = 2'd3;
            start_base = lane_bound[3];
        end else if (range_next_start >= lane_bound[2]) begin
            start_lane = 2'd2;
            start_base = lane_bound[2];
        end else if (range_next_start >= lane_bound[1]) begin
            start_lane = 2'd1;
            start_base = lane_bound[1];
        end else begin
            start_lane = 2'd0;
            start_base = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            range_next_valid   <= 1'b0;
            range_active_valid <= 1'b0;
            request_valid      <= 1'b0;
        end else begin
            if (walk_take) begin
                range_next_valid <= 1'b1;
            end else if (range_next_move) begin
                range_next_valid <= 1'b0;
            end
            if (advance) begin
                if (range_next_move) begin
                    range_active_valid <= 1'b1;
                end else if (range_active_last) begin
                    range_active_valid <= 1'b0;
                end
                request_valid <= range_active_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (walk_take) begin
            range_next_candidate <= walk_pick_candidate;
            range_next_set       <= walk_pick_set;
            range_next_home      <= walk_pick_candidate && (walk_pick_index == 4'd0);
            range_next_start     <= walk_pick_start;
            range_next_end       <= walk_pick_end;
        end
        if (advance) begin
            if (range_next_move) begin
                range_active_candidate <= range_next_candidate;
                range_active_set       <= range_next_set;
                range_active_home      <= range_next_home;
                range_active_position  <= range_next_start;
                range_active_end       <= range_next_end;
                range_active_offset    <= range_next_start - group_first[range_next_set];
                range_active_lane      <= start_lane;
                range_active_address   <= 9'(range_next_start - start_base);
            end else if (range_active_valid) begin
                range_active_position <= range_active_position + 12'd1;
                range_active_offset   <= range_active_offset + 12'd1;
                if ({3'd0, range_active_address} + 12'd1 == lane_bound[1]) begin
                    range_active_lane    <= range_active_lane + 2'd1;
                    range_active_address <= '0;
                end else begin
                    range_active_address <= range_active_address + 9'd1;
                end
            end
            if (range_active_valid) begin
                request_candidate <= range_active_candidate;
                request_set       <= range_active_set;
                request_slot      <= range_active_offset[3:0];
                request_lane      <= range_active_lane;
                request_address   <= range_active_address;
                request_local     <= (range_active_lane == query_lane);
                if (range_active_home) begin
                    request_mask <= thermometer(range_active_offset) & body_mask[range_active_set];
                end else begin
                    request_mask <= body_mask[range_active_set];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fetch tags and request issue
    // ------------------------------------------------------------------------

    // Every candidate holds a tag, local or remote, until its last pair is
    // in the pair FIFO, so every response has its storage reserved.
    always_comb begin
        fetch_free_tag = '0;
        for (int t = FETCH_TAGS - 1; t >= 0; t--) begin
            if (!fetch_busy[t]) begin
                fetch_free_tag = 4'(t);
            end
        end
    end

    assign request_needs_tag   = request_candidate || !request_local;
    assign request_tag_ready   = !request_needs_tag || !fetch_full;
    assign request_issue       = request_valid && request_tag_ready && (!request_local || local_read_grant);
    assign request_stall       = request_valid && !request_issue;
    assign tag_allocate        = request_issue && request_needs_tag;

    assign local_read_valid = request_valid && request_local && request_tag_ready;
    assign local_read_addr  = request_address;
    assign local_read_id    = {request_candidate, request_set, request_candidate ? fetch_free_tag : request_slot};

    always_ff @(posedge clk) begin
        if (restart) begin
            fetch_req_valid <= 1'b0;
        end else begin
            fetch_req_valid <= request_issue && !request_local;
        end
    end

    always_ff @(posedge clk) begin
        if (request_issue && !request_local) begin
            fetch_req_lane <= request_lane;
            fetch_req_addr <= request_address;
            fetch_req_tag  <= fetch_free_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Responses into bodies and candidate buffer
    // ------------------------------------------------------------------------

    assign remote_candidate = fetch_resp_valid && fetch_candidate[fetch_resp_tag];
    assign remote_body      = fetch_resp_valid && !fetch_candidate[fetch_resp_tag];
    assign remote_set       = fetch_set[fetch_resp_tag];
    assign remote_slot      = fetch_slot[fetch_resp_tag];
    assign local_candidate  = local_resp_valid && local_resp_id[6];
    assign local_body       = local_resp_valid && !local_resp_id[6];
    assign local_set        = local_resp_id[5:4];
    assign local_index      = local_resp_id[3:0];

    always_ff @(posedge clk) begin
        for (int t = 0; t < FETCH_TAGS; t++) begin
            if (remote_candidate && (fetch_resp_tag == 4'(t))) begin
                candidate_data[t] <= fetch_resp_data;
            end else if (local_candidate && (local_index == 4'(t))) begin
                candidate_data[t] <= local_resp_data;
            end
        end
        for (int s = 0; s < SETS; s++) begin
            for (int j = 0; j < GROUP_SIZE; j++) begin
                if (remote_body && (remote_set == 2'(s)) && (remote_slot == 4'(j))) begin
                    body[s][j] <= fetch_resp_data;
                end else if (local_body && (local_set == 2'(s)) && (local_index == 4'(j))) begin
                    body[s][j] <= local_resp_data;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidate test
    // ------------------------------------------------------------------------

    // Candidates wait in the buffer until their group is loaded. Each tag
    // keeps a copy of its set's loaded flag one cycle late, which is in time
    // because a candidate is never ready within two cycles of taking its tag.
    always_ff @(posedge clk) begin
        for (int t = 0; t < FETCH_TAGS; t++) begin
            fetch_loaded[t] <= bodies_loaded[fetch_set[t]];
        end
    end

    assign test_ready = fetch_arrived & ~fetch_testing & fetch_loaded;

    always_comb begin
        test_pick = '0;
        for (int t = FETCH_TAGS - 1; t >= 0; t--) begin
            if (test_ready[t]) begin
                test_pick = 4'(t);
            end
        end
    end

    assign part_move   = part_valid && hit_accept;
    assign part_accept = !part_valid || part_move;
    assign test_move   = test_valid && part_accept;
    assign test_take   = (test_ready != '0) && (!test_valid || test_move);

    // Comparators, one for each group body, split over two cycles at the
    // byte boundary
    always_comb begin
        for (int j = 0; j < GROUP_SIZE; j++) begin
            test_body[j] = '0;
            for (int s = 0; s < SETS; s++) begin
                if (test_select[s]) begin
                    test_body[j] = test_body[j] | body[s][j];
                end
            end
        end
    end

    always_comb begin
        for (int j = 0; j < GROUP_SIZE; j++) begin
            part_hits[j] = part_shared[j] && overlap(part_compare[j]);
        end
    end

    // Pair serializer, lowest body first
    // Flags for an empty vector and for one bit left are kept in registers,
    // which keeps the pair FIFO handshake short ahead of the test stages.
    assign hit_lowest      = hit_vector & (~hit_vector + 1'b1);
    assign pair_push_valid = hit_valid && !hit_empty && pair_room;
    assign hit_remaining   = pair_push_valid ? (hit_vector & ~hit_lowest) : hit_vector;
    assign hit_done        = hit_valid && (hit_empty || (hit_last && pair_room));
    assign hit_accept      = !hit_valid || hit_done;

    always_comb begin
        pair_body = '0;
        for (int j = 0; j < GROUP_SIZE; j++) begin
            if (hit_lowest[j]) begin
                pair_body = pair_body | {body[hit_set][j][127:117], body[hit_set][j][111:96]};
            end
        end
    end

    assign pair_push_data = {hit_index, pair_body[26:16], hit_id, pair_body[15:0]};

    always_ff @(posedge clk) begin
        if (restart) begin
            test_valid <= 1'b0;
            part_valid <= 1'b0;
            hit_valid  <= 1'b0;
        end else begin
            if (test_take) begin
                test_valid <= 1'b1;
            end else if (test_move) begin
                test_valid <= 1'b0;
            end
            if (part_accept) begin
                part_valid <= test_valid;
            end
            if (hit_accept) begin
                hit_valid <= part_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (test_take) begin
            test_box  <= candidate_data[test_pick];
            test_set  <= fetch_set[test_pick];
            test_mask <= fetch_mask[test_pick];
            test_tag  <= test_pick;
            test_select <= SETS'(1) << fetch_set[test_pick];
        end
        if (part_accept) begin
            for (int j = 0; j < GROUP_SIZE; j++) begin
                part_compare[j] <= compare_boxes(test_body[j], test_box);
                part_shared[j]  <= test_mask[j]
                                && ((test_body[j][115:112] & test_box[115:112]) != 4'd0)
                                && !(test_body[j][116] && test_box[116]);
            end
            part_id    <= test_box[111:96];
            part_index <= test_box[127:117];
            part_set   <= test_set;
            part_tag   <= test_tag;
        end
        if (hit_accept) begin
            hit_vector <= part_hits;
            hit_empty  <= (part_hits == '0);
            hit_last   <= ((part_hits & (part_hits - 1'b1)) == '0);
            hit_id     <= part_id;
            hit_index  <= part_index;
            hit_set    <= part_set;
            hit_tag    <= part_tag;
        end else begin
            hit_vector <= hit_remaining;
            hit_empty  <= (hit_remaining == '0);
            hit_last   <= ((hit_remaining & (hit_remaining - 1'b1)) == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Fetch tag table
    // ------------------------------------------------------------------------

    // The full flag is registered from the next busy vector, so a request
    // sees tag room without a ten-input reduction in its issue path
    always_comb begin
        fetch_busy_next = fetch_busy;
        if (remote_body) begin
            fetch_busy_next[fetch_resp_tag] = 1'b0;
        end
        if (hit_done) begin
            fetch_busy_next[hit_tag] = 1'b0;
        end
        if (tag_allocate) begin
            fetch_busy_next[fetch_free_tag] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            fetch_busy    <= '0;
            fetch_full    <= 1'b0;
            fetch_arrived <= '0;
            fetch_testing <= '0;
        end else begin
            fetch_busy <= fetch_busy_next;
            fetch_full <= (fetch_busy_next == '1);
            if (remote_candidate) begin
                fetch_arrived[fetch_resp_tag] <= 1'b1;
            end
            if (local_candidate) begin
                fetch_arrived[local_index] <= 1'b1;
            end
            if (test_take) begin
                fetch_testing[test_pick] <= 1'b1;
            end
            if (hit_done) begin
                fetch_arrived[hit_tag] <= 1'b0;
                fetch_testing[hit_tag] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tag_allocate) begin
            fetch_candidate[fetch_free_tag] <= request_candidate;
            fetch_set[fetch_free_tag]       <= request_set;
            fetch_slot[fetch_free_tag]      <= request_slot;
            fetch_mask[fetch_free_tag]      <= request_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Set state
    // ------------------------------------------------------------------------

    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            candidate_issue[s]   = tag_allocate && request_candidate && (request_set == 2'(s));
            candidate_release[s] = hit_done && (hit_set == 2'(s));
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            set_valid <= '0;
        end else begin
            set_valid <= (set_valid & ~set_release) | allocate;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SETS; s++) begin
            if (allocate[s]) begin
                set_key[s]         <= cell_key[cell_head];
                home_end[s]        <= cell_home_end[cell_head];
                row_end[s]         <= cell_row_end[cell_head];
                lookup_selected[s] <= head_selected;
                lookup_returned[s] <= head_returned;
                range_nonempty[s]  <= head_nonempty;
                for (int i = 1; i < LOOKUPS; i++) begin
                    range_start[s][i] <= head_range_start[i];
                    range_end[s][i]   <= head_range_end[i];
                end
                candidate_count[s] <= '0;
                for (int j = 0; j < SETS; j++) begin
                    older[j*SETS+s] <= (j != s);
                    older[s*SETS+j] <= 1'b0;
                end
            end else begin
                if (lookup_take && !lookup_pick_cell && (lookup_pick_set == 2'(s))) begin
                    lookup_selected[s][lookup_pick_index] <= 1'b1;
                end
                if (response_valid && !response_cell && (response_set == 2'(s))) begin
                    lookup_returned[s][response_index] <= 1'b1;
                    range_start[s][response_index]     <= response_start;
                    range_end[s][response_index]       <= response_end;
                    range_nonempty[s][response_index]  <= response_nonempty;
                end
                candidate_count[s] <= candidate_count[s] + 4'(candidate_issue[s]) - 4'(candidate_release[s]);
            end
            if (group_begin[s]) begin
                group_first[s]  <= begin_first[s];
                group_stop[s]   <= begin_stop[s];
                body_mask[s]    <= begin_mask[s];
                body_loaded[s]  <= '0;
                load_walked[s]  <= 1'b0;
                range_walked[s] <= begin_walked[s];
            end else begin
                if (response_valid && !response_cell && (response_set == 2'(s)) && !response_nonempty) begin
                    range_walked[s][response_index] <= 1'b1;
                end
                if (walk_take && (walk_pick_set == 2'(s))) begin
                    if (walk_pick_candidate) begin
                        range_walked[s][walk_pick_index] <= 1'b1;
                    end else begin
                        load_walked[s] <= 1'b1;
                    end
                end
                for (int j = 0; j < GROUP_SIZE; j++) begin
                    if (remote_body && (remote_set == 2'(s)) && (remote_slot == 4'(j))) begin
                        body_loaded[s][j] <= 1'b1;
                    end
                    if (local_body && (local_set == 2'(s)) && (local_index == 4'(j))) begin
                        body_loaded[s][j] <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (restart) begin
            finished <= 1'b0;
        end else begin
            finished <= started && scan_done && (cell_valid == '0) && (set_valid == '0);
        end
    end

endmodule
