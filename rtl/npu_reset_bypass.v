// ============================================================================
// npu_reset_bypass.v : test-mode bypass of a reset synchronizer
// ============================================================================

// Built from kit cells and kept as built, so that with test_mode at 0 the
// AND term of direct is the only place where rst_n meets the design. A
// synthesized mux may add a consensus term that lets rst_n through.
(* dont_touch = "true" *)
module npu_reset_bypass (
    input  wire test_mode,
    input  wire direct,
    input  wire synchronized,
    output wire selected
);

    wire test_mode_n;

    INVx1_ASAP7_75t_L u_invert (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (test_mode),
        .A2 (direct),
        .B1 (test_mode_n),
        .B2 (synchronized),
        .Y  (selected)
    );

endmodule
