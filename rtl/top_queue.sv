// ============================================================================
// top_queue.sv : request queue with registered request lines
// ============================================================================

module top_queue #(
    parameter int WIDTH = 16,
    parameter int LINES = 1,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             push,
    input  logic [LINES-1:0] push_request,
    input  logic [WIDTH-1:0] push_data,
    input  logic             grant,
    output logic [LINES-1:0] request,
    output logic [WIDTH-1:0] request_data,
    output logic             granted_valid,
    output logic [LINES-1:0] granted_request,
    output logic [WIDTH-1:0] granted_data,
    output logic             busy
);

    // The grant loads only registers, so it never pops the queue in its own
    // cycle. A granted entry stays one more cycle in head 0, where it is read
    // as the granted request and popped, while head 1 is offered in its
    // place. The arbiters therefore see the same requests in every cycle as
    // with a pop in the grant cycle.
    localparam int ENTRY       = LINES + WIDTH;
    localparam int STORE_DEPTH = DEPTH - 2;

    logic [STORE_DEPTH-1:0][ENTRY-1:0] store;
    logic [3:0]                        store_count;
    logic [3:0]                        read_pointer;
    logic [3:0]                        write_pointer;
    logic [ENTRY-1:0]                  push_entry;
    logic                              granted;
    logic                              head0_valid;
    logic [ENTRY-1:0]                  head0_entry;
    logic                              head1_valid;
    logic [ENTRY-1:0]                  head1_entry;
    logic                              head0_valid_next;
    logic [ENTRY-1:0]                  head0_entry_next;
    logic                              head1_valid_next;
    logic [ENTRY-1:0]                  head1_entry_next;
    logic [LINES-1:0]                  head0_request_next;
    logic [LINES-1:0]                  head1_request_next;
    logic                              pop;
    logic                              store_empty;
    logic                              store_pop;
    logic                              store_push;
    logic [3:0]                        read_pointer_next;
    logic [3:0]                        write_pointer_next;

    assign push_entry = {push_request, push_data};

    // ------------------------------------------------------------------------
    // Head state
    // ------------------------------------------------------------------------

    assign pop         = granted;
    assign store_empty = (store_count == 4'd0);
    assign store_pop   = pop && !store_empty;
    assign store_push  = push && (pop ? !store_empty : head1_valid);

    always_comb begin
        head0_valid_next = head0_valid;
        head0_entry_next = head0_entry;
        if (pop || !head0_valid) begin
            head0_valid_next = push || (pop && head1_valid);
            head0_entry_next = (pop && head1_valid) ? head1_entry : push_entry;
        end
    end

    always_comb begin
        head1_valid_next = head1_valid;
        head1_entry_next = head1_entry;
        if (pop) begin
            head1_valid_next = !store_empty || (head1_valid && push);
            head1_entry_next = store_pop ? store[read_pointer] : push_entry;
        end else if (!head1_valid) begin
            head1_valid_next = head0_valid && push;
            head1_entry_next = push_entry;
        end
    end

    // request lines from the next head state, chosen by the grant
    assign head0_request_next = head0_valid_next ? head0_entry_next[ENTRY-1 -: LINES] : '0;
    assign head1_request_next = head1_valid_next ? head1_entry_next[ENTRY-1 -: LINES] : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted     <= 1'b0;
            request     <= '0;
            head0_valid <= 1'b0;
            head1_valid <= 1'b0;
        end else begin
            granted     <= grant;
            request     <= grant ? head1_request_next : head0_request_next;
            head0_valid <= head0_valid_next;
            head1_valid <= head1_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        head0_entry <= head0_entry_next;
        head1_entry <= head1_entry_next;
    end

    assign request_data    = granted ? head1_entry[WIDTH-1:0] : head0_entry[WIDTH-1:0];
    assign granted_valid   = granted;
    assign granted_request = head0_entry[ENTRY-1 -: LINES];
    assign granted_data    = head0_entry[WIDTH-1:0];
    assign busy            = head0_valid;

    // ------------------------------------------------------------------------
    // Storage pointers
    // ------------------------------------------------------------------------

    assign read_pointer_next  = (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
    assign write_pointer_next = (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;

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
    // pointer even when it goes to a head register, which leaves the slot
    // free, so the gate enables do not wait for the head state.
    for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : storage
        logic             entry_clk;
        logic [ENTRY-1:0] data;

        bpe_clock_gate u_gate (
            .clk         (clk),
            .enable      ((push && (write_pointer == 4'(entry))) || !rst_n),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= push_entry;
        end

        assign store[entry] = data;
    end

endmodule
