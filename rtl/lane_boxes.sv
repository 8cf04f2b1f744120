// ============================================================================
// lane_boxes.sv : box SRAMs with served, gather and local access
// ============================================================================

module lane_boxes (
    input  logic           clk,
    input  logic           reset,

    input  logic           write_valid,
    input  logic [8:0]     write_addr,
    input  logic [127:0]   write_data,

    input  logic           serve_valid,
    input  logic [8:0]     serve_addr,
    input  logic [5:0]     serve_tag,
    output logic           serve_resp_valid,
    output logic [5:0]     serve_resp_tag,
    output logic [127:0]   serve_resp_data,

    input  logic           local_valid,
    input  logic [8:0]     local_addr,
    input  logic [6:0]     local_id,
    output logic           local_grant,
    output logic           local_resp_valid,
    output logic [6:0]     local_resp_id,
    output logic [127:0]   local_resp_data
);

    logic [1:0]     serve_hit;
    logic [1:0]     write_hit;
    logic [1:0]     local_hit;
    logic [1:0]     enable;
    logic [1:0]     write;
    logic [7:0]     address [2];
    logic [127:0]   read_data [2];

    logic           serve_pending;
    logic           serve_pending_odd;
    logic [5:0]     serve_pending_tag;
    logic           local_pending;
    logic           local_pending_odd;
    logic [6:0]     local_pending_id;

    // ------------------------------------------------------------------------
    // Access selection
    // ------------------------------------------------------------------------

    // A served read keeps its fixed latency, so it takes its SRAM first and
    // a local read of the same SRAM waits. Gather writes never meet served
    // or local reads, since they belong to another phase.
    assign local_grant = !(serve_valid && (serve_addr[0] == local_addr[0]))
                      && !(write_valid && (write_addr[0] == local_addr[0]));

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            serve_hit[k] = serve_valid && (serve_addr[0] == k[0]);
            write_hit[k] = write_valid && (write_addr[0] == k[0]);
            local_hit[k] = local_valid && local_grant && (local_addr[0] == k[0]);
            enable[k]    = serve_hit[k] || write_hit[k] || local_hit[k];
            write[k]     = write_hit[k] && !serve_hit[k];
            if (serve_hit[k]) begin
                address[k] = serve_addr[8:1];
            end else if (write_hit[k]) begin
                address[k] = write_addr[8:1];
            end else begin
                address[k] = local_addr[8:1];
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_box
        bpe_sram_256x128 u_box (
            .clk        (clk),
            .enable     (enable[k]),
            .write      (write[k]),
            .address    (address[k]),
            .write_data (write_data),
            .read_data  (read_data[k])
        );
    end

    // ------------------------------------------------------------------------
    // Read data registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            serve_pending    <= 1'b0;
            local_pending    <= 1'b0;
            serve_resp_valid <= 1'b0;
        end else begin
            serve_pending    <= serve_valid;
            local_pending    <= local_valid && local_grant;
            serve_resp_valid <= serve_pending;
        end
    end

    always_ff @(posedge clk) begin
        serve_pending_odd <= serve_addr[0];
        serve_pending_tag <= serve_tag;
        local_pending_odd <= local_addr[0];
        local_pending_id  <= local_id;
        if (serve_pending) begin
            serve_resp_tag  <= serve_pending_tag;
            serve_resp_data <= serve_pending_odd ? read_data[1] : read_data[0];
        end
    end

    // Local read data goes straight to the query's body and candidate
    // registers, which register it in the cycle after the SRAM read.
    assign local_resp_valid = local_pending;
    assign local_resp_id    = local_pending_id;
    assign local_resp_data  = local_pending_odd ? read_data[1] : read_data[0];

endmodule
