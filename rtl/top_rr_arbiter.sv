// ============================================================================
// top_rr_arbiter.sv : four-way round-robin arbiter
// ============================================================================

module top_rr_arbiter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] request,
    output logic [3:0] grant
);

    logic [1:0] last_grant;
    logic [1:0] candidate;
    logic [1:0] grant_index;

    // first requester after the last grant
    always_comb begin
        grant       = 4'b0000;
        grant_index = last_grant;
        for (int step = 1; step <= 4; step++) begin
            candidate = last_grant + 2'(step);
            if (request[candidate] && (grant == 4'b0000)) begin
                grant[candidate] = 1'b1;
                grant_index      = candidate;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_grant <= 2'd3;
        end else if (request != 4'b0000) begin
            last_grant <= grant_index;
        end
    end

endmodule
