// ============================================================================
// ICGx1_ASAP7_75t_L.v : simulation model of the kit's clock gate
// ============================================================================

// Used only by the project's own simulations. The latch is open while the
// clock is low, as the cell's Liberty (latch_posedge_precontrol) describes.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
