// ============================================================================
// top_reg_port.sv : register port front end and clock crossing
// ============================================================================

module top_reg_port (
    // register port, clk_reg
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    // register file, clk_core
    input  logic        clk_core,
    input  logic        core_rst_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [9:0]  access_word,
    output logic [31:0] access_wdata,
    input  logic [31:0] read_data
);

    typedef enum logic [1:0] {
        FRONT_IDLE,
        FRONT_WAIT,
        FRONT_ACK
    } front_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_HELD,
        CORE_ACKED
    } core_state_t;

    logic         front_rst_n;
    logic         crossing_rst_n;
    front_state_t front_state;
    logic         request_level;
    logic         ack_seen;
    logic         front_write;
    logic [9:0]   front_word;
    logic [31:0]  front_wdata;
    core_state_t  core_state;
    logic         request_seen;
    logic         ack_level;
    logic [31:0]  read_hold;

    // ------------------------------------------------------------------------
    // Register reset, into clk_reg and on into clk_core
    // ------------------------------------------------------------------------

    bpe_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_front_reset_sync (
        .clk      (clk_reg),
        .reset_n  (1'b1),
        .data_in  (rst_reg_n),
        .data_out (front_rst_n)
    );

    // The core half of the crossing takes the register reset and never the
    // core reset, so a core reset cannot repeat an acknowledged access.
    bpe_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_crossing_reset_sync (
        .clk      (clk_core),
        .reset_n  (1'b1),
        .data_in  (front_rst_n),
        .data_out (crossing_rst_n)
    );

    // ------------------------------------------------------------------------
    // Front end, clk_reg
    // ------------------------------------------------------------------------

    bpe_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk      (clk_reg),
        .reset_n  (front_rst_n),
        .data_in  (ack_level),
        .data_out (ack_seen)
    );

    // A new request starts only once the core side has dropped its
    // acknowledge, also after a register reset.
    always_ff @(posedge clk_reg) begin
        if (!front_rst_n) begin
            front_state   <= FRONT_IDLE;
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
            front_write   <= 1'b0;
            front_word    <= 10'd0;
            front_wdata   <= 32'd0;
        end else begin
            case (front_state)
                FRONT_IDLE: begin
                    if (reg_req && !ack_seen) begin
                        front_write   <= reg_write;
                        front_word    <= reg_addr[11:2];
                        front_wdata   <= reg_wdata;
                        request_level <= 1'b1;
                        front_state   <= FRONT_WAIT;
                    end
                end
                FRONT_WAIT: begin
                    if (ack_seen) begin
                        reg_rdata   <= read_hold;
                        reg_ack     <= 1'b1;
                        front_state <= FRONT_ACK;
                    end
                end
                FRONT_ACK: begin
                    if (!reg_req) begin
                        reg_ack       <= 1'b0;
                        request_level <= 1'b0;
                        front_state   <= FRONT_IDLE;
                    end
                end
                default: begin
                    front_state <= FRONT_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Core half, clk_core
    // ------------------------------------------------------------------------

    bpe_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (clk_core),
        .reset_n  (crossing_rst_n),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    // No access is made while the core is in reset. A held request waits
    // and completes once after the reset ends.
    assign access_valid = (core_state == CORE_HELD) && core_rst_n;

    always_ff @(posedge clk_core) begin
        if (!crossing_rst_n) begin
            core_state   <= CORE_IDLE;
            ack_level    <= 1'b0;
            access_write <= 1'b0;
            access_word  <= 10'd0;
            access_wdata <= 32'd0;
            read_hold    <= 32'd0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (request_seen) begin
                        access_write <= front_write;
                        access_word  <= front_word;
                        access_wdata <= front_wdata;
                        core_state   <= CORE_HELD;
                    end
                end
                CORE_HELD: begin
                    if (core_rst_n) begin
                        read_hold  <= read_data;
                        ack_level  <= 1'b1;
                        core_state <= CORE_ACKED;
                    end
                end
                CORE_ACKED: begin
                    if (!request_seen) begin
                        ack_level  <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

endmodule
