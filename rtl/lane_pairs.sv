// ============================================================================
// lane_pairs.sv : pair FIFO and credited pair port
// ============================================================================

module lane_pairs (
    input  logic           clk,
    input  logic           reset,
    input  logic           command_clear,
    input  logic           command_query,
    input  logic           pair_credit,

    input  logic           push_valid,
    input  logic [53:0]    push_data,
    output logic           room,

    input  logic           query_finished,
    output logic           pair_valid,
    output logic [53:0]    pair_data,
    output logic           pair_done
);

    localparam int DEPTH         = 4;
    localparam int START_CREDITS = 8;
    localparam int INDEX_BITS    = $clog2(DEPTH);

    logic [53:0]            fifo [DEPTH];
    logic [INDEX_BITS-1:0]  head;
    logic [INDEX_BITS-1:0]  tail;
    logic [INDEX_BITS:0]    count;
    logic [3:0]             credits;
    logic                   query_running;
    logic                   send;

    assign room = (count != (INDEX_BITS+1)'(DEPTH));
    assign send = (count != '0) && (credits != 4'd0);

    // ------------------------------------------------------------------------
    // FIFO and credits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset || command_clear) begin
            head       <= '0;
            tail       <= '0;
            count      <= '0;
            credits    <= 4'(START_CREDITS);
            pair_valid <= 1'b0;
        end else begin
            if (push_valid) begin
                tail <= tail + 1'b1;
            end
            if (send) begin
                head <= head + 1'b1;
            end
            count      <= count + (INDEX_BITS+1)'(push_valid) - (INDEX_BITS+1)'(send);
            credits    <= credits + 4'(pair_credit) - 4'(send);
            pair_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (push_valid) begin
            fifo[tail] <= push_data;
        end
        if (send) begin
            pair_data <= fifo[head];
        end
    end

    // ------------------------------------------------------------------------
    // Done flag
    // ------------------------------------------------------------------------

    // The query's finished flag is only read from the cycle after the
    // command, by which time the gated query logic has cleared it.
    always_ff @(posedge clk) begin
        if (reset || command_clear) begin
            query_running <= 1'b0;
            pair_done     <= 1'b0;
        end else if (command_query) begin
            query_running <= 1'b1;
            pair_done     <= 1'b0;
        end else if (query_running && query_finished && (count == '0) && !push_valid) begin
            pair_done <= 1'b1;
        end
    end

endmodule
