// ============================================================================
// lane_sort.sv : digit counts, scatter addresses and sort buffers
// ============================================================================

module lane_sort (
    input  logic           clk,
    input  logic           scatter_clk,
    input  logic           reset,
    input  logic           command_clear,
    input  logic           command_counts,
    input  logic           command_scatter,
    input  logic           command_gather,
    input  logic           command_query,
    input  logic [1:0]     pass,
    input  logic [9:0]     lane_entries,
    input  logic [9:0]     entry_count,

    input  logic           write0_valid,
    input  logic [7:0]     write0_addr,
    input  logic [22:0]    write0_entry,
    input  logic           write1_valid,
    input  logic [7:0]     write1_addr,
    input  logic [22:0]    write1_entry,
    input  logic           offset_valid,
    input  logic [10:0]    offset,
    input  logic           credit,
    input  logic           gather_valid,
    input  logic [8:0]     gather_addr,
    input  logic           scan_valid,
    input  logic [8:0]     scan_addr,
    output logic [22:0]    scan_data,

    output logic           sort_out_valid,
    output logic [1:0]     sort_out_lane,
    output logic [8:0]     sort_out_addr,
    output logic [22:0]    sort_out_entry,
    output logic           sort_out_done,
    output logic           sort_out_count_valid,
    output logic [9:0]     sort_out_count,
    output logic           sort_out_rdata_valid,
    output logic [22:0]    sort_out_rdata
);

    localparam int REQUEST_DEPTH = 6;
    localparam int START_CREDITS = 8;

    // Digit d of an entry is key bits [4d+3:4d]
    function automatic logic [3:0] entry_digit(input logic [22:0] entry, input logic [1:0] digit);
        logic [3:0] value;
        case (digit)
            2'd0:    value = entry[14:11];
            2'd1:    value = entry[18:15];
            default: value = entry[22:19];
        endcase
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Buffer control
    // ------------------------------------------------------------------------

    logic           write_to_b;
    logic [1:0]     count_digit;
    logic           count_enable;

    always_ff @(posedge clk) begin
        if (reset || command_clear) begin
            write_to_b   <= 1'b0;
            count_digit  <= 2'd0;
            count_enable <= 1'b1;
        end else if (command_scatter) begin
            write_to_b   <= (pass != 2'd1);
            count_digit  <= pass + 2'd1;
            count_enable <= (pass != 2'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Digit counts
    // ------------------------------------------------------------------------

    logic [9:0]     digit_count [16];
    logic [3:0]     write0_digit;
    logic [3:0]     write1_digit;
    logic           count_write0;
    logic           count_write1;

    assign write0_digit = entry_digit(write0_entry, count_digit);
    assign write1_digit = entry_digit(write1_entry, count_digit);
    assign count_write0 = write0_valid && count_enable;
    assign count_write1 = write1_valid && count_enable;

    always_ff @(posedge clk) begin
        for (int d = 0; d < 16; d++) begin
            if (reset || command_clear || command_scatter) begin
                digit_count[d] <= '0;
            end else begin
                digit_count[d] <= digit_count[d]
                                + 10'(count_write0 && (write0_digit == 4'(d)))
                                + 10'(count_write1 && (write1_digit == 4'(d)));
            end
        end
    end

    // Count beats
    logic           count_beat_active;
    logic [3:0]     count_beat_index;

    always_ff @(posedge clk) begin
        if (reset || command_clear) begin
            count_beat_active    <= 1'b0;
            count_beat_index     <= '0;
            sort_out_count_valid <= 1'b0;
        end else begin
            sort_out_count_valid <= count_beat_active;
            if (command_counts) begin
                count_beat_active <= 1'b1;
                count_beat_index  <= '0;
            end else if (count_beat_active) begin
                count_beat_index <= count_beat_index + 4'd1;
                if (count_beat_index == 4'd15) begin
                    count_beat_active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (count_beat_active) begin
            sort_out_count <= digit_count[count_beat_index];
        end
    end

    // ------------------------------------------------------------------------
    // Scatter sequencing and credits
    // ------------------------------------------------------------------------

    logic           scatter_active;
    logic           scatter_from_b;
    logic [1:0]     scatter_digit;
    logic [9:0]     scatter_count;
    logic [9:0]     read_index;
    logic [9:0]     sent_count;
    logic [3:0]     credit_count;
    logic [10:0]    lane_bound [1:3];
    logic           scatter_stop;

    logic           read_pending;
    logic           read_pending_odd;
    logic           entry_valid;
    logic [22:0]    entry;
    logic           position_valid;
    logic [10:0]    position;
    logic [22:0]    position_entry;
    logic           route_valid;
    logic [1:0]     route_lane;
    logic [10:0]    route_position;
    logic [10:0]    route_base;
    logic [22:0]    route_entry;

    logic [33:0]    request_fifo [REQUEST_DEPTH];
    logic [2:0]     fifo_head;
    logic [2:0]     fifo_tail;
    logic [2:0]     fifo_count;
    logic [2:0]     pipeline_count;
    logic           read_issue;
    logic           send;

    assign scatter_stop   = command_clear || command_gather || command_query;
    assign pipeline_count = 3'(read_pending) + 3'(entry_valid) + 3'(position_valid) + 3'(route_valid);
    assign read_issue     = scatter_active
                         && (read_index != scatter_count)
                         && ((fifo_count + pipeline_count) < 3'(REQUEST_DEPTH));
    assign send           = scatter_active && (fifo_count != 3'd0) && (credit_count != 4'd0);

    always_ff @(posedge scatter_clk) begin
        if (reset || scatter_stop) begin
            scatter_active <= 1'b0;
        end else if (command_scatter) begin
            scatter_active <= 1'b1;
        end else if (sent_count == scatter_count) begin
            scatter_active <= 1'b0;
        end
    end

    always_ff @(posedge scatter_clk) begin
        if (reset || scatter_stop || command_scatter) begin
            sort_out_valid <= 1'b0;
            sort_out_done  <= 1'b0;
            read_pending   <= 1'b0;
            entry_valid    <= 1'b0;
            position_valid <= 1'b0;
            route_valid    <= 1'b0;
            fifo_head      <= '0;
            fifo_tail      <= '0;
            fifo_count     <= '0;
        end else begin
            read_pending   <= read_issue;
            entry_valid    <= read_pending;
            position_valid <= entry_valid;
            route_valid    <= position_valid;
            sort_out_valid <= send;
            sort_out_done  <= scatter_active && (sent_count == scatter_count);
            if (route_valid) begin
                fifo_tail <= (fifo_tail == 3'(REQUEST_DEPTH - 1)) ? 3'd0 : fifo_tail + 3'd1;
            end
            if (send) begin
                fifo_head <= (fifo_head == 3'(REQUEST_DEPTH - 1)) ? 3'd0 : fifo_head + 3'd1;
            end
            fifo_count <= fifo_count + 3'(route_valid) - 3'(send);
        end
    end

    // Pass parameters and counters
    always_ff @(posedge scatter_clk) begin
        if (command_scatter) begin
            scatter_from_b <= (pass == 2'd1);
            scatter_digit  <= pass;
            scatter_count  <= entry_count;
            read_index     <= '0;
            sent_count     <= '0;
            credit_count   <= 4'(START_CREDITS);
            lane_bound[1]  <= {1'b0, lane_entries};
            lane_bound[2]  <= {lane_entries, 1'b0};
            lane_bound[3]  <= {1'b0, lane_entries} + {lane_entries, 1'b0};
        end else begin
            if (read_issue) begin
                read_index <= read_index + 10'd1;
            end
            if (send) begin
                sent_count <= sent_count + 10'd1;
            end
            credit_count <= credit_count + 4'(credit) - 4'(send);
        end
    end

    // ------------------------------------------------------------------------
    // Scatter address pipeline
    // ------------------------------------------------------------------------

    logic [31:0]    buffer_a_read [2];
    logic [31:0]    buffer_b_read [2];
    logic [22:0]    source_even;
    logic [22:0]    source_odd;
    logic [3:0]     digit;
    logic [3:0]     offset_index;
    logic [10:0]    pointer [16];
    logic [1:0]     lane_select;

    assign source_even = scatter_from_b ? buffer_b_read[0][22:0] : buffer_a_read[0][22:0];
    assign source_odd  = scatter_from_b ? buffer_b_read[1][22:0] : buffer_a_read[1][22:0];
    assign digit       = entry_digit(entry, scatter_digit);

    always_comb begin
        if (position >= lane_bound[3]) begin
            lane_select = 2'd3;
        end else if (position >= lane_bound[2]) begin
            lane_select = 2'd2;
        end else if (position >= lane_bound[1]) begin
            lane_select = 2'd1;
        end else begin
            lane_select = 2'd0;
        end
    end

    // Offsets and bucket pointers
    always_ff @(posedge scatter_clk) begin
        if (command_counts) begin
            offset_index <= '0;
        end else if (offset_valid) begin
            offset_index <= offset_index + 4'd1;
        end
        for (int d = 0; d < 16; d++) begin
            if (offset_valid && (offset_index == 4'(d))) begin
                pointer[d] <= offset;
            end else if (entry_valid && (digit == 4'(d))) begin
                pointer[d] <= pointer[d] + 11'd1;
            end
        end
    end

    // Stage data
    always_ff @(posedge scatter_clk) begin
        read_pending_odd <= read_index[0];
        if (read_pending) begin
            entry <= read_pending_odd ? source_odd : source_even;
        end
        if (entry_valid) begin
            position       <= pointer[digit];
            position_entry <= entry;
        end
        if (position_valid) begin
            route_lane     <= lane_select;
            route_position <= position;
            route_entry    <= position_entry;
            case (lane_select)
                2'd1:    route_base <= lane_bound[1];
                2'd2:    route_base <= lane_bound[2];
                2'd3:    route_base <= lane_bound[3];
                default: route_base <= '0;
            endcase
        end
        if (route_valid) begin
            request_fifo[fifo_tail] <= {route_lane, 9'(route_position - route_base), route_entry};
        end
    end

    // Request output register
    always_ff @(posedge scatter_clk) begin
        if (send) begin
            sort_out_lane  <= request_fifo[fifo_head][33:32];
            sort_out_addr  <= request_fifo[fifo_head][31:23];
            sort_out_entry <= request_fifo[fifo_head][22:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sort SRAMs
    // ------------------------------------------------------------------------

    logic           scatter_read_a;
    logic           scatter_read_b;
    logic           b_read_pending;
    logic           b_read_odd;
    logic           gather_pending;
    logic [1:0]     a_enable;
    logic [1:0]     a_write;
    logic [7:0]     a_address [2];
    logic [1:0]     b_enable;
    logic [1:0]     b_write;
    logic [7:0]     b_address [2];
    logic [7:0]     b_read_address;
    logic [1:0]     write_valid;
    logic [7:0]     write_addr [2];
    logic [22:0]    write_entry [2];

    assign scatter_read_a = read_issue && !scatter_from_b;
    assign scatter_read_b = read_issue && scatter_from_b;
    assign write_valid    = {write1_valid, write0_valid};
    assign write_addr[0]  = write0_addr;
    assign write_addr[1]  = write1_addr;
    assign write_entry[0] = write0_entry;
    assign write_entry[1] = write1_entry;

    always_comb begin
        if (scatter_read_b) begin
            b_read_address = read_index[8:1];
        end else if (gather_valid) begin
            b_read_address = gather_addr[8:1];
        end else begin
            b_read_address = scan_addr[8:1];
        end
    end

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            a_write[k]   = write_valid[k] && !write_to_b;
            a_enable[k]  = a_write[k] || (scatter_read_a && (read_index[0] == k[0]));
            a_address[k] = a_write[k] ? write_addr[k] : read_index[8:1];
            b_write[k]   = write_valid[k] && write_to_b;
            b_enable[k]  = b_write[k]
                        || (scatter_read_b && (read_index[0] == k[0]))
                        || (gather_valid && (gather_addr[0] == k[0]))
                        || (scan_valid && (scan_addr[0] == k[0]));
            b_address[k] = b_write[k] ? write_addr[k] : b_read_address;
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_buffer
        bpe_sram_256x32 u_buffer_a (
            .clk        (clk),
            .enable     (a_enable[k]),
            .write      (a_write[k]),
            .address    (a_address[k]),
            .write_data ({9'd0, write_entry[k]}),
            .read_data  (buffer_a_read[k])
        );

        bpe_sram_256x32 u_buffer_b (
            .clk        (clk),
            .enable     (b_enable[k]),
            .write      (b_write[k]),
            .address    (b_address[k]),
            .write_data ({9'd0, write_entry[k]}),
            .read_data  (buffer_b_read[k])
        );
    end

    // Gather and scan reads of buffer B
    always_ff @(posedge clk) begin
        if (reset) begin
            b_read_pending       <= 1'b0;
            gather_pending       <= 1'b0;
            sort_out_rdata_valid <= 1'b0;
        end else begin
            b_read_pending       <= gather_valid || scan_valid;
            gather_pending       <= gather_valid;
            sort_out_rdata_valid <= gather_pending;
        end
    end

    always_ff @(posedge clk) begin
        b_read_odd <= gather_valid ? gather_addr[0] : scan_addr[0];
        if (b_read_pending) begin
            sort_out_rdata <= b_read_odd ? buffer_b_read[1][22:0] : buffer_b_read[0][22:0];
        end
    end

    assign scan_data = sort_out_rdata;

endmodule
