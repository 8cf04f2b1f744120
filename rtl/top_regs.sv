// ============================================================================
// top_regs.sv : register file in the core clock domain
// ============================================================================

module top_regs (
    input  logic        clk,
    input  logic        rst_n,

    // accesses from the register port
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [9:0]  access_word,
    input  logic [31:0] access_wdata,
    output logic [31:0] read_data,

    // frame status and events
    input  logic [2:0]  phase,
    input  logic        in_flight,
    input  logic        frame_done,
    input  logic [11:0] frame_bodies,
    input  logic [23:0] frame_pairs,
    input  logic [31:0] frame_cycles,
    input  logic        dropped_body,
    input  logic        oversize_body,
    output logic [3:0]  cell_shift
);

    localparam logic [9:0]  WORD_ID       = 10'h000;
    localparam logic [9:0]  WORD_CONTROL  = 10'h001;
    localparam logic [9:0]  WORD_STATUS   = 10'h002;
    localparam logic [9:0]  WORD_FRAMES   = 10'h003;
    localparam logic [9:0]  WORD_BODIES   = 10'h004;
    localparam logic [9:0]  WORD_PAIRS    = 10'h005;
    localparam logic [9:0]  WORD_DROPPED  = 10'h006;
    localparam logic [9:0]  WORD_OVERSIZE = 10'h007;
    localparam logic [9:0]  WORD_CYCLES   = 10'h008;
    localparam logic [9:0]  WORD_SCRATCH  = 10'h009;

    localparam logic [31:0] BLOCK_ID      = 32'h42504531;

    logic [31:0]       frames;
    logic [11:0]       bodies;
    logic [23:0]       pairs;
    logic [31:0]       dropped;
    logic [31:0]       oversize;
    logic [31:0]       cycles;
    logic [31:0]       scratch;
    logic              frame_finished;
    logic              body_dropped;
    logic              body_oversize;
    logic [2:0]        count_event;
    logic [2:0][31:0]  count_value;

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cell_shift <= 4'd12;
            scratch    <= 32'd0;
        end else if (access_valid && access_write) begin
            if (access_word == WORD_CONTROL) begin
                cell_shift <= access_wdata[3:0];
            end
            if (access_word == WORD_SCRATCH) begin
                scratch <= access_wdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame results and counters
    // ------------------------------------------------------------------------

    // Events are registered before they count, so pair_ready and the ingest
    // logic stay off the counter carry chains. The frame results hold until
    // the next frame opens.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_finished <= 1'b0;
            body_dropped   <= 1'b0;
            body_oversize  <= 1'b0;
        end else begin
            frame_finished <= frame_done;
            body_dropped   <= dropped_body;
            body_oversize  <= oversize_body;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bodies <= 12'd0;
            pairs  <= 24'd0;
            cycles <= 32'd0;
        end else if (frame_finished) begin
            bodies <= frame_bodies;
            pairs  <= frame_pairs;
            cycles <= frame_cycles;
        end
    end

    // The event counters step in two halves. The upper half takes its carry
    // from a register that marks the lower half all ones, so no carry runs
    // through 32 bits in the cycle of a count.
    assign count_event = {frame_finished, body_oversize, body_dropped};

    for (genvar counter = 0; counter < 3; counter++) begin : event_count
        logic        count;
        logic [31:0] value;
        logic        low_full;

        assign count = count_event[counter];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                value    <= 32'd0;
                low_full <= 1'b0;
            end else begin
                value[15:0]  <= value[15:0] + 16'(count);
                value[31:16] <= value[31:16] + 16'(count && low_full);
                low_full     <= count ? (value[15:0] == 16'hFFFE) : low_full;
            end
        end

        assign count_value[counter] = value;
    end

    assign dropped  = count_value[0];
    assign oversize = count_value[1];
    assign frames   = count_value[2];

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    always_comb begin
        case (access_word)
            WORD_ID:       read_data = BLOCK_ID;
            WORD_CONTROL:  read_data = {28'd0, cell_shift};
            WORD_STATUS:   read_data = {28'd0, in_flight, phase};
            WORD_FRAMES:   read_data = frames;
            WORD_BODIES:   read_data = {20'd0, bodies};
            WORD_PAIRS:    read_data = {8'd0, pairs};
            WORD_DROPPED:  read_data = dropped;
            WORD_OVERSIZE: read_data = oversize;
            WORD_CYCLES:   read_data = cycles;
            WORD_SCRATCH:  read_data = scratch;
            default:       read_data = 32'd0;
        endcase
    end

endmodule
