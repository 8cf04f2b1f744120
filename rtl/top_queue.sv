// ============================================================================
// top_queue.sv : request queue with a registered head
// ============================================================================

module top_queue #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic             busy
);

    // The head register takes a push straight from the port when the queue
    // is empty, so a request is eligible in the cycle after it arrives. The
    // storage behind it holds the rest and pop loads only the head.
    localparam int STORE_DEPTH = DEPTH - 1;

    logic [STORE_DEPTH-1:0][WIDTH-1:0] store;
    logic [3:0]                        store_count;
    logic [3:0]                        read_pointer;
    logic [3:0]                        write_pointer;
    logic                              head_free;
    logic                              store_pop;
    logic                              store_push;
    logic [3:0]                        read_pointer_next;
    logic [3:0]                        write_pointer_next;

    assign head_free  = pop || !head_valid;
    assign store_pop  = head_free && (store_count != 4'd0);
    assign store_push = push && !(head_free && (store_count == 4'd0));
    assign busy       = head_valid;

    assign read_pointer_next  = (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
    assign write_pointer_next = (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;

    // head register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= store_pop || push;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            if (store_pop) begin
                head_data <= store[read_pointer];
            end else begin
                head_data <= push_data;
            end
        end
    end

    // storage pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_count   <= 4'd0;
            read_pointer  <= 4'd0;
            write_pointer <= 4'd0;
        end else begin
            if (store_pop) begin
                read_pointer <= read_pointer_next;
            end
            if (store_push) begin
                write_pointer <= write_pointer_next;
            end
            if (store_push && !store_pop) begin
                store_count <= store_count + 4'd1;
            end else if (store_pop && !store_push) begin
                store_count <= store_count - 4'd1;
            end
        end
    end

    // Storage, one clock gate per entry. A push is written at the write
    // pointer even when it goes straight to the head, which leaves the slot
    // free, so the gate enables do not wait for the arbitration.
    for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : storage
        logic             entry_clk;
        logic [WIDTH-1:0] data;

        bpe_clock_gate u_gate (
            .clk         (clk),
            .enable      ((push && (write_pointer == 4'(entry))) || !rst_n),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= push_data;
        end

        assign store[entry] = data;
    end

endmodule
