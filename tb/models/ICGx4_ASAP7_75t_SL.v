// ============================================================================
// ICGx4_ASAP7_75t_SL.v : simulation model of the kit's x4 SLVT clock gate
// ============================================================================

// The clock tree stage sizes every ICGx1 up to this cell.
// Used only by the project's own simulations. The latch is open while the
// clock is low, as the cell's Liberty (latch_posedge_precontrol) describes.
module ICGx4_ASAP7_75t_SL (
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
