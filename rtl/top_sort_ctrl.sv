// ============================================================================
// top_sort_ctrl.sv : count merge, offsets and sort pass sequencing
// ============================================================================

module top_sort_ctrl (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              start,

    // lane counts and pass completion
    input  logic [3:0]        count_valid,
    input  logic [3:0][9:0]   count_value,
    input  logic [3:0]        lane_done,
    input  logic              scatter_idle,

    // commands and offsets
    output logic              counts_command,
    output logic              scatter_command,
    output logic [1:0]        pass,
    output logic              offset_valid,
    output logic [3:0][10:0]  offset,
    output logic              done
);

    typedef enum logic [2:0] {
        SORT_IDLE,
        SORT_COUNTS,
        SORT_COLLECT,
        SORT_OFFSETS,
        SORT_SCATTER,
        SORT_WAIT
    } sort_state_t;

    sort_state_t           state;
    logic [3:0][15:0][9:0] counts;
    logic [3:0][4:0]       beats;
    logic [4:0]            digit;
    logic                  emitting;
    logic                  prefix_valid;
    logic [3:0][11:0]      prefix;
    logic [11:0]           digit_base;
    logic [3:0]            lane_finished;
    logic                  counts_complete;

    assign counts_complete = (beats[0] == 5'd16) && (beats[1] == 5'd16) && (beats[2] == 5'd16) && (beats[3] == 5'd16);

    // ------------------------------------------------------------------------
    // Pass sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state           <= SORT_IDLE;
            pass            <= 2'd0;
            counts_command  <= 1'b0;
            scatter_command <= 1'b0;
            done            <= 1'b0;
            lane_finished   <= 4'b0000;
        end else begin
            counts_command  <= 1'b0;
            scatter_command <= 1'b0;
            done            <= 1'b0;
            case (state)
                SORT_IDLE: begin
                    if (start) begin
                        pass  <= 2'd0;
                        state <= SORT_COUNTS;
                    end
                end
                SORT_COUNTS: begin
                    counts_command <= 1'b1;
                    state          <= SORT_COLLECT;
                end
                SORT_COLLECT: begin
                    if (counts_complete) begin
                        state <= SORT_OFFSETS;
                    end
                end
                SORT_OFFSETS: begin
                    if (!emitting && !prefix_valid && !offset_valid && (digit == 5'd16)) begin
                        state <= SORT_SCATTER;
                    end
                end
                SORT_SCATTER: begin
                    scatter_command <= 1'b1;
                    lane_finished   <= 4'b0000;
                    state           <= SORT_WAIT;
                end
                SORT_WAIT: begin
                    lane_finished <= lane_finished | lane_done;
                    // every lane has sent its last request and the crossbar
                    // has delivered every granted write
                    if ((lane_finished == 4'b1111) && scatter_idle) begin
                        if (pass == 2'd2) begin
                            done  <= 1'b1;
                            state <= SORT_IDLE;
                        end else begin
                            pass  <= pass + 2'd1;
                            state <= SORT_COUNTS;
                        end
                    end
                end
                default: begin
                    state <= SORT_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Count collection, 16 beats from each lane
    // ------------------------------------------------------------------------

    // Counts shift in at the top and move down one digit per offset cycle,
    // so digit d sits in counts[lane][0] in the cycle that emits it.
    for (genvar lane = 0; lane < 4; lane++) begin : lane_counts
        logic                count_clk;
        logic [15:0][9:0]    shift;

        bpe_clock_gate u_gate (
            .clk         (clk),
            .enable      (((state == SORT_COLLECT) && count_valid[lane]) || emitting || !rst_n),
            .test_enable (test_enable),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            shift <= {count_value[lane], shift[15:1]};
        end

        assign counts[lane] = shift;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats <= '0;
        end else if (state == SORT_COUNTS) begin
            beats <= '0;
        end else if (state == SORT_COLLECT) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (count_valid[lane]) begin
                    beats[lane] <= beats[lane] + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Offsets, one digit a cycle for all lanes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            emitting     <= 1'b0;
            digit        <= 5'd0;
            prefix_valid <= 1'b0;
            offset_valid <= 1'b0;
        end else begin
            if ((state == SORT_COLLECT) && counts_complete) begin
                emitting <= 1'b1;
                digit    <= 5'd0;
            end else if (emitting) begin
                digit <= digit + 5'd1;
                if (digit == 5'd15) begin
                    emitting <= 1'b0;
                end
            end
            prefix_valid <= emitting;
            offset_valid <= prefix_valid;
        end
    end

    // lane prefix sums of the current digit, and its total in prefix[3]
    always_ff @(posedge clk) begin
        prefix[0] <= 12'(counts[0][0]);
        prefix[1] <= 12'(counts[0][0]) + 12'(counts[1][0]);
        prefix[2] <= 12'(counts[0][0]) + 12'(counts[1][0]) + 12'(counts[2][0]);
        prefix[3] <= 12'(counts[0][0]) + 12'(counts[1][0]) + 12'(counts[2][0]) + 12'(counts[3][0]);
    end

    always_ff @(posedge clk) begin
        if (state == SORT_COLLECT) begin
            digit_base <= 12'd0;
        end else if (prefix_valid) begin
            digit_base <= digit_base + prefix[3];
        end
    end

    always_ff @(posedge clk) begin
        offset[0] <= digit_base[10:0];
        offset[1] <= 11'(digit_base + prefix[0]);
        offset[2] <= 11'(digit_base + prefix[1]);
        offset[3] <= 11'(digit_base + prefix[2]);
    end

endmodule
