// ============================================================================
// fakeram7_64x256.v : behavioural model of the fakeram7_64x256 macro
// ============================================================================

// Pins as in the kit's LEF. A write replaces the whole word. Read data
// follows the clock edge at which chip enable is high, and is unknown after
// an edge without it, as the kit's own model has it.
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:63];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
