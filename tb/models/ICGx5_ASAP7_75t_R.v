// ============================================================================
// ICGx5_ASAP7_75t_R.v : clock gate model for the project's own simulations
// ============================================================================

// The enable latch is modeled as a falling-edge register, which is exact
// when the enable changes only after rising edges.
module ICGx5_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    always @(negedge CLK)
        enable_latched <= ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
