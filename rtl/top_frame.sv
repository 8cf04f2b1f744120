// ============================================================================
// top_frame.sv : frame phases, lane commands and frame cycle count
// ============================================================================

module top_frame (
    input  logic              clk,
    input  logic              rst_n,

    // unit events
    input  logic              frame_opening,
    input  logic              frame_start,
    input  logic              ingest_done,
    input  logic [11:0]       body_count,
    input  logic              clear_done,
    input  logic              counts_command,
    input  logic              scatter_command,
    input  logic [1:0]        sort_pass,
    input  logic              sort_done,
    input  logic              gather_done,
    input  logic [3:0]        lane_pair_done,
    input  logic              summary_sent,

    // phase and unit control
    output logic [2:0]        phase,
    output logic              in_flight,
    output logic              sort_start,
    output logic              gather_start,
    output logic              drain,
    output logic              sort_clock_enable,
    output logic              gather_clock_enable,
    output logic [31:0]       frame_cycles,

    // lane commands
    output logic              cmd_valid,
    output logic [2:0]        cmd,
    output logic [1:0]        pass,
    output logic [3:0][9:0]   lane_count,
    output logic [9:0]        q,
    output logic [3:0][10:0]  base
);

    localparam logic [2:0] PHASE_IDLE   = 3'd0;
    localparam logic [2:0] PHASE_INGEST = 3'd1;
    localparam logic [2:0] PHASE_SORT   = 3'd2;
    localparam logic [2:0] PHASE_GATHER = 3'd3;
    localparam logic [2:0] PHASE_QUERY  = 3'd4;
    localparam logic [2:0] PHASE_DRAIN  = 3'd5;

    localparam logic [2:0] CMD_CLEAR   = 3'd0;
    localparam logic [2:0] CMD_COUNTS  = 3'd1;
    localparam logic [2:0] CMD_SCATTER = 3'd2;
    localparam logic [2:0] CMD_GATHER  = 3'd3;
    localparam logic [2:0] CMD_QUERY   = 3'd4;

    logic             ingest_finished;
    logic [1:0]       setup_step;
    logic [3:0][9:0]  ingest_count;
    logic [3:0][9:0]  range_count;
    logic [3:0][12:0] range_left;
    logic             cycles_low_full;

    // ------------------------------------------------------------------------
    // Phase sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase           <= PHASE_IDLE;
            in_flight       <= 1'b0;
            ingest_finished <= 1'b0;
            setup_step      <= 2'd0;
            sort_start      <= 1'b0;
            gather_start    <= 1'b0;
        end else begin
            sort_start   <= 1'b0;
            gather_start <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (frame_start) begin
                        phase           <= PHASE_INGEST;
                        in_flight       <= 1'b1;
                        ingest_finished <= 1'b0;
                    end
                end
                PHASE_INGEST: begin
                    if (ingest_done) begin
                        ingest_finished <= 1'b1;
                    end
                    // the first merge waits for the cell-table clear
                    if (ingest_finished && clear_done) begin
                        phase      <= PHASE_SORT;
                        setup_step <= 2'd0;
                    end
                end
                PHASE_SORT: begin
                    if (setup_step != 2'd3) begin
                        setup_step <= setup_step + 2'd1;
                        sort_start <= (setup_step == 2'd2);
                    end else if (sort_done) begin
                        phase        <= PHASE_GATHER;
                        gather_start <= 1'b1;
                    end
                end
                PHASE_GATHER: begin
                    if (gather_done) begin
                        phase <= PHASE_QUERY;
                    end
                end
                PHASE_QUERY: begin
                    if (lane_pair_done == 4'b1111) begin
                        phase <= PHASE_DRAIN;
                    end
                end
                PHASE_DRAIN: begin
                    if (summary_sent) begin
                        phase     <= PHASE_IDLE;
                        in_flight <= 1'b0;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    assign drain = (phase == PHASE_DRAIN);

    // Every gate enable includes the reset so that gated flops see it.
    assign sort_clock_enable   = (phase == PHASE_SORT) || !rst_n;
    assign gather_clock_enable = (phase == PHASE_GATHER) || !rst_n;

    // ------------------------------------------------------------------------
    // Lane ranges from N, set up before the first merge
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q    <= 10'd0;
            base <= '0;
        end else if (phase == PHASE_SORT) begin
            case (setup_step)
                2'd0: begin
                    q <= 10'((body_count + 12'd3) >> 2);
                    for (int lane = 0; lane < 4; lane++) begin
                        ingest_count[lane] <= 10'((body_count + 12'd3 - 12'(lane)) >> 2);
                    end
                end
                2'd1: begin
                    base[0] <= 11'd0;
                    base[1] <= {1'b0, q};
                    base[2] <= {q, 1'b0};
                    base[3] <= {1'b0, q} + {q, 1'b0};
                end
                default: begin
                end
            endcase
        end
    end

    // range count min(Q, max(0, N - lane * Q))
    for (genvar lane = 0; lane < 4; lane++) begin : lane_range
        assign range_left[lane] = {1'b0, body_count} - {2'b00, base[lane]};

        always_ff @(posedge clk) begin
            if ((phase == PHASE_SORT) && (setup_step == 2'd2)) begin
                if (range_left[lane][12]) begin
                    range_count[lane] <= 10'd0;
                end else if (range_left[lane][11:0] > {2'b00, q}) begin
                    range_count[lane] <= q;
                end else begin
                    range_count[lane] <= range_left[lane][9:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane commands
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd       <= CMD_CLEAR;
            pass      <= 2'd0;
        end else begin
            cmd_valid <= 1'b0;
            if (counts_command) begin
                cmd_valid <= 1'b1;
                cmd       <= CMD_COUNTS;
                pass      <= sort_pass;
            end
            if (scatter_command) begin
                cmd_valid <= 1'b1;
                cmd       <= CMD_SCATTER;
            end
            if ((phase == PHASE_SORT) && (setup_step == 2'd3) && sort_done) begin
                cmd_valid <= 1'b1;
                cmd       <= CMD_GATHER;
            end
            if ((phase == PHASE_GATHER) && gather_done) begin
                cmd_valid <= 1'b1;
                cmd       <= CMD_QUERY;
            end
            // CLEAR leaves in the cycle after the first body transfer, ahead
            // of the frame's first entry write. It never meets another
            // command, and it is taken last so that the late body_valid
            // passes only the final select.
            if (frame_opening) begin
                cmd_valid <= 1'b1;
                cmd       <= CMD_CLEAR;
            end
        end
    end

    // counts go with SCATTER and QUERY, which never meet a frame opening
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_count <= '0;
        end else if (scatter_command) begin
            lane_count <= (pass == 2'd0) ? ingest_count : range_count;
        end else if ((phase == PHASE_GATHER) && gather_done) begin
            lane_count <= range_count;
        end
    end

    // ------------------------------------------------------------------------
    // Frame cycles, first body transfer to summary transfer
    // ------------------------------------------------------------------------

    // The count starts one cycle after the first body transfer and stops on
    // the summary transfer's edge, so from the next cycle it holds the frame
    // time with both end cycles included. The upper half takes its carry from
    // a register that marks the lower half all ones, so no carry runs through
    // 32 bits in one cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_cycles    <= 32'd0;
            cycles_low_full <= 1'b0;
        end else if (frame_start) begin
            frame_cycles    <= 32'd2;
            cycles_low_full <= 1'b0;
        end else begin
            frame_cycles[15:0]  <= frame_cycles[15:0] + 16'(in_flight);
            frame_cycles[31:16] <= frame_cycles[31:16] + 16'(in_flight && cycles_low_full);
            cycles_low_full     <= in_flight ? (frame_cycles[15:0] == 16'hFFFE) : cycles_low_full;
        end
    end

endmodule
