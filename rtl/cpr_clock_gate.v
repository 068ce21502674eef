// ==============================================================
// cpr_clock_gate.v  Clock gate wrapper, transparent in test
// ==============================================================

module cpr_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gated_clk)
    );

endmodule
