// ============================================================================
// top_box_store.sv : box store in arrival order, three 39-bit slices
// ============================================================================

module top_box_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // ingest writes
    input  logic         write_valid,
    input  logic [10:0]  write_address,
    input  logic [116:0] write_data,

    // gather reads
    input  logic         read_valid,
    input  logic [10:0]  read_address,
    output logic [116:0] read_data
);

    logic         macro_enable;
    logic [10:0]  macro_address;
    logic [116:0] macro_data;
    logic         read_pending;
    logic         read_clk;

    // The macros take the ingest body register and the gather entry
    // register through one multiplexer. Writes and reads never share a
    // phase.
    assign macro_enable  = write_valid || read_valid;
    assign macro_address = write_valid ? write_address : read_address;

    // ------------------------------------------------------------------------
    // Macros sharing one address
    // ------------------------------------------------------------------------

    bpe_sram_2048x39 u_store0 (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (write_valid),
        .address    (macro_address),
        .write_data (write_data[38:0]),
        .read_data  (macro_data[38:0])
    );

    bpe_sram_2048x39 u_store1 (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (write_valid),
        .address    (macro_address),
        .write_data (write_data[77:39]),
        .read_data  (macro_data[77:39])
    );

    bpe_sram_2048x39 u_store2 (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (write_valid),
        .address    (macro_address),
        .write_data (write_data[116:78]),
        .read_data  (macro_data[116:78])
    );

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_valid && !write_valid;
        end
    end

    bpe_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
