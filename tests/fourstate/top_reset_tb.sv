// ============================================================================
// top_reset_tb.sv : unknown start, minimum resets, bpe_top control outputs
// ============================================================================

`timescale 1ps/1fs

module top_reset_tb;

    localparam realtime CORE_HALF_PERIOD  = 444.445;
    localparam realtime REG_HALF_PERIOD   = 2500.0;
    localparam int      CORE_RESET_CYCLES = 16;
    localparam int      REG_RESET_CYCLES  = 8;
    localparam int      IDLE_CYCLES       = 64;
    localparam int      ACCESS_LIMIT      = 200;
    localparam int      FRAME_LIMIT       = 20000;
    localparam int      REPORT_LIMIT      = 20;
    localparam int      FRAME_PAIRS       = 2;
    localparam realtime INPUT_DELAY       = 100.0;

    logic          clk_core   = 1'b0;
    logic          clk_reg    = 1'b0;
    logic          rst_core_n = 1'b0;
    logic          rst_reg_n  = 1'b0;
    logic          body_valid = 1'b0;
    logic          body_ready;
    logic [127:0]  body_data  = '0;
    logic          body_last  = 1'b0;
    logic          pair_valid;
    logic          pair_ready = 1'b0;
    logic [63:0]   pair_data;
    logic          reg_req    = 1'b0;
    logic          reg_ack;
    logic          reg_write  = 1'b0;
    logic [11:0]   reg_addr   = '0;
    logic [31:0]   reg_wdata  = '0;
    logic [31:0]   reg_rdata;
    logic [108:0]  scan_out;

    // The core clock starts late, so that its reset of minimum length ends
    // just after the register reset and no core flop is clocked before it.
    localparam realtime CORE_START = 2.0 * REG_HALF_PERIOD * REG_RESET_CYCLES
                                   - 2.0 * CORE_HALF_PERIOD * (CORE_RESET_CYCLES - 1)
                                   - CORE_HALF_PERIOD;

    initial begin
        #(CORE_START);
        forever #(CORE_HALF_PERIOD) clk_core = !clk_core;
    end

    always #(REG_HALF_PERIOD) clk_reg = !clk_reg;

    bpe_top dut (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .body_valid (body_valid),
        .body_ready (body_ready),
        .body_data  (body_data),
        .body_last  (body_last),
        .pair_valid (pair_valid),
        .pair_ready (pair_ready),
        .pair_data  (pair_data),
        .reg_req    (reg_req),
        .reg_ack    (reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (109'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Unknown checks
    // ------------------------------------------------------------------------

    int          core_edges       = -1;
    int          reg_edges        = -1;
    int          core_reset_edges = 0;
    int          reg_reset_edges  = 0;
    realtime     core_release;
    realtime     reg_release;
    int          samples          = 0;
    int          unknowns         = 0;
    int          failures         = 0;
    int          pairs            = 0;
    logic        frame_open       = 1'b0;
    logic        summary_seen     = 1'b0;
    logic [63:0] summary;

    task automatic unknown(input string signal, input logic [63:0] value, input string clock);
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
            $display("FAIL %s unknown (%h) at %t, %s", signal, value, $realtime, clock);
        end
    endtask

    // Edges are counted from the one that first samples the reset low. The
    // outputs must be low from the second such edge.
    always @(posedge clk_core) begin
        if (rst_core_n === 1'b0) begin
            core_reset_edges++;
        end
        if (core_edges >= 0) begin
            core_edges++;
        end else if (rst_core_n === 1'b0) begin
            core_edges = 0;
        end
    end

    always @(posedge clk_reg) begin
        if (rst_reg_n === 1'b0) begin
            reg_reset_edges++;
        end
        if (reg_edges >= 0) begin
            reg_edges++;
        end else if (rst_reg_n === 1'b0) begin
            reg_edges = 0;
        end
    end

    always @(negedge clk_core) begin
        if (core_edges >= 2) begin
            samples++;
            if ($isunknown(body_ready)) begin
                unknown("body_ready", body_ready, $sformatf("clk_core edge %0d after reset", core_edges));
            end
            if ($isunknown(pair_valid)) begin
                unknown("pair_valid", pair_valid, $sformatf("clk_core edge %0d after reset", core_edges));
            end else if (pair_valid && $isunknown(pair_data)) begin
                unknown("pair_data", pair_data, $sformatf("clk_core edge %0d after reset", core_edges));
            end
        end
    end

    always @(negedge clk_reg) begin
        if (reg_edges >= 2) begin
            samples++;
            if ($isunknown(reg_ack)) begin
                unknown("reg_ack", reg_ack, $sformatf("clk_reg edge %0d after reset", reg_edges));
            end else if (reg_ack && $isunknown(reg_rdata)) begin
                unknown("reg_rdata", reg_rdata, $sformatf("clk_reg edge %0d after reset", reg_edges));
            end
        end
    end

    always @(posedge clk_core) begin
        if (frame_open && pair_valid === 1'b1 && pair_ready) begin
            if (pair_data[63] === 1'b1) begin
                summary_seen = 1'b1;
                summary      = pair_data;
            end else begin
                pairs++;
                $display("top_reset_tb: pair %0d and %0d", pair_data[15:0], pair_data[31:16]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function automatic logic [127:0] body(input int id, input int low, input int high);
        logic [127:0] word;
        word          = '0;
        word[15:0]    = 16'(low);
        word[31:16]   = 16'(low);
        word[47:32]   = 16'(low);
        word[63:48]   = 16'(high);
        word[79:64]   = 16'(high);
        word[95:80]   = 16'(high);
        word[111:96]  = 16'(id);
        word[115:112] = 4'b0001;
        return word;
    endfunction

    // Inputs change a little after the rising edge, as from a register, so
    // that the clock gate models latch them cleanly at the falling edge.
    task automatic send(input logic [127:0] word, input logic last);
        @(posedge clk_core);
        #(INPUT_DELAY);
        body_valid = 1'b1;
        body_data  = word;
        body_last  = last;
        @(posedge clk_core);
        while (body_ready !== 1'b1) begin
            @(posedge clk_core);
        end
        #(INPUT_DELAY);
        body_valid = 1'b0;
        body_last  = 1'b0;
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // Both resets from power-up, the register reset ending first
        fork
            begin
                repeat (REG_RESET_CYCLES) @(posedge clk_reg);
                #(INPUT_DELAY);
                rst_reg_n   = 1'b1;
                reg_release = $realtime;
            end
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk_core);
                #(INPUT_DELAY);
                rst_core_n   = 1'b1;
                core_release = $realtime;
            end
        join
        if (core_reset_edges != CORE_RESET_CYCLES || reg_reset_edges != REG_RESET_CYCLES
                || reg_release > core_release) begin
            $display("FAIL reset sequence: %0d clk_core and %0d clk_reg edges in reset", core_reset_edges,
                     reg_reset_edges);
            failures++;
        end
        $display("top_reset_tb: rst_reg_n low for %0d clk_reg edges, released at %t", reg_reset_edges,
                 reg_release);
        $display("top_reset_tb: rst_core_n low for %0d clk_core edges, released at %t", core_reset_edges,
                 core_release);

        repeat (IDLE_CYCLES) @(posedge clk_core);

        // One register read
        @(posedge clk_reg);
        #(INPUT_DELAY);
        reg_req  = 1'b1;
        reg_addr = 12'h000;
        for (int cycle = 0; cycle < ACCESS_LIMIT && reg_ack !== 1'b1; cycle++) begin
            @(posedge clk_reg);
        end
        if (reg_ack !== 1'b1) begin
            $display("FAIL register read not acknowledged in %0d clk_reg cycles", ACCESS_LIMIT);
            failures++;
        end
        #(INPUT_DELAY);
        reg_req = 1'b0;
        for (int cycle = 0; cycle < ACCESS_LIMIT && reg_ack !== 1'b0; cycle++) begin
            @(posedge clk_reg);
        end

        // A frame of four bodies in two overlapping pairs. The pair sink is
        // held not ready until now, so that a pair_valid without reset stays
        // unknown instead of being cleared by a ready sink.
        @(posedge clk_core);
        #(INPUT_DELAY);
        pair_ready = 1'b1;
        frame_open = 1'b1;
        send(body(1, 100, 200), 1'b0);
        send(body(2, 150, 250), 1'b0);
        send(body(3, 5000, 5100), 1'b0);
        send(body(4, 5050, 5150), 1'b1);
        for (int cycle = 0; cycle < FRAME_LIMIT && !summary_seen; cycle++) begin
            @(posedge clk_core);
        end
        if (!summary_seen) begin
            $display("FAIL no summary beat within %0d clk_core cycles", FRAME_LIMIT);
            failures++;
        end else begin
            $display("top_reset_tb: frame ended with %0d pairs, summary %h", pairs, summary);
        end
        if (pairs != FRAME_PAIRS || summary[23:0] != 24'(FRAME_PAIRS)) begin
            $display("FAIL the frame gave %0d pairs, not %0d", pairs, FRAME_PAIRS);
            failures++;
        end

        repeat (IDLE_CYCLES) @(posedge clk_core);

        $display("fourstate: bpe_top, %0d samples, %0d unknown, %0d other failures", samples, unknowns,
                 failures);
        if (unknowns == 0 && failures == 0) begin
            $display("fourstate: bpe_top PASS");
        end else begin
            $display("fourstate: bpe_top FAIL");
        end
        $finish;
    end

endmodule
