// ============================================================================
// top_cell_table.sv : cell-table banks, clear and lookup arbitration
// ============================================================================

module top_cell_table (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    // clear at frame start
    input  logic              clear_start,
    output logic              clear_done,

    // word writes from the gather
    input  logic              write_valid,
    input  logic [9:0]        write_word,
    input  logic [127:0]      write_data,

    // lookup queue heads, one request line per bank
    input  logic [3:0][3:0]   lookup_request,
    input  logic [3:0][7:0]   lookup_address,
    input  logic [3:0][2:0]   lookup_tag,
    output logic [3:0]        lookup_grant,

    // bank output registers
    output logic [3:0]        response_valid,
    output logic [3:0][1:0]   response_lane,
    output logic [3:0][2:0]   response_tag,
    output logic [3:0][127:0] response_data
);

    logic              clearing;
    logic [7:0]        clear_address;
    logic [3:0][3:0]   bank_grant;
    logic [3:0]        bank_enable;
    logic [3:0]        bank_write;
    logic [3:0][7:0]   bank_address;
    logic [3:0]        bank_read;
    logic [3:0][1:0]   bank_lane;
    logic [3:0][2:0]   bank_tag;
    logic [127:0]      bank_write_data;
    logic [3:0]        read_pending;
    logic [3:0][1:0]   read_lane;
    logic [3:0][2:0]   read_tag;
    logic [3:0][127:0] read_data;
    logic              write_data_clk;

    // ------------------------------------------------------------------------
    // Clear, one word of every bank a cycle
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing      <= 1'b0;
            clear_address <= 8'd0;
            clear_done    <= 1'b0;
        end else if (clear_start) begin
            clearing      <= 1'b1;
            clear_address <= 8'd0;
            clear_done    <= 1'b0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clearing   <= 1'b0;
                clear_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookup arbitration, one grant per bank
    // ------------------------------------------------------------------------

    // Lookups come only in the query phase, after the gather's last write,
    // so only the clear is kept out of the arbitration.
    for (genvar bank = 0; bank < 4; bank++) begin : lookup_arbitration
        logic [3:0] request;

        for (genvar lane = 0; lane < 4; lane++) begin : lane_request
            assign request[lane] = lookup_request[lane][bank] && !clearing;
        end

        top_rr_arbiter u_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (request),
            .grant   (bank_grant[bank])
        );
    end

    always_comb begin
        lookup_grant = 4'b0000;
        for (int bank = 0; bank < 4; bank++) begin
            lookup_grant = lookup_grant | bank_grant[bank];
        end
    end

    // ------------------------------------------------------------------------
    // Bank address registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= 4'b0000;
            bank_write  <= 4'b0000;
            bank_read   <= 4'b0000;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                bank_enable[bank] <= clearing || (write_valid && (write_word[9:8] == 2'(bank))) || (bank_grant[bank] != 4'b0000);
                bank_write[bank]  <= clearing || (write_valid && (write_word[9:8] == 2'(bank)));
                bank_read[bank]   <= (bank_grant[bank] != 4'b0000);
            end
        end
    end

    // the address is used only with the bank enable
    for (genvar bank = 0; bank < 4; bank++) begin : bank_port
        logic [3:0] grant;
        logic [7:0] address;
        logic [1:0] lane_taken;
        logic [2:0] tag_taken;

        assign grant = bank_grant[bank];

        always_ff @(posedge clk) begin
            lane_taken <= 2'd0;
            tag_taken  <= 3'd0;
            if (clearing) begin
                address <= clear_address;
            end else begin
                address <= write_word[7:0];
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (grant[lane]) begin
                    address    <= lookup_address[lane];
                    lane_taken <= 2'(lane);
                    tag_taken  <= lookup_tag[lane];
                end
            end
        end

        assign bank_address[bank] = address;
        assign bank_lane[bank]    = lane_taken;
        assign bank_tag[bank]     = tag_taken;
    end

    bpe_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (clearing || write_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        if (clearing) begin
            bank_write_data <= 128'd0;
        end else begin
            bank_write_data <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Banks, selected by key[11:10]
    // ------------------------------------------------------------------------

    bpe_sram_256x128 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data),
        .read_data  (read_data[0])
    );

    bpe_sram_256x128 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data),
        .read_data  (read_data[1])
    );

    bpe_sram_256x128 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data),
        .read_data  (read_data[2])
    );

    bpe_sram_256x128 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data),
        .read_data  (read_data[3])
    );

    // ------------------------------------------------------------------------
    // Bank output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending   <= 4'b0000;
            response_valid <= 4'b0000;
        end else begin
            read_pending   <= bank_read;
            response_valid <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        read_lane <= bank_lane;
        read_tag  <= bank_tag;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : bank_output
        logic         output_clk;
        logic [1:0]   lane;
        logic [2:0]   tag;
        logic [127:0] data;

        bpe_clock_gate u_gate (
            .clk         (clk),
            .enable      (read_pending[bank] || !rst_n),
            .test_enable (test_enable),
            .gated_clk   (output_clk)
        );

        always_ff @(posedge output_clk) begin
            lane <= read_lane[bank];
            tag  <= read_tag[bank];
            data <= read_data[bank];
        end

        assign response_lane[bank] = lane;
        assign response_tag[bank]  = tag;
        assign response_data[bank] = data;
    end

endmodule
