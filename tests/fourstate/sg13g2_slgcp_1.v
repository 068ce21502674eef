// ==============================================================
// sg13g2_slgcp_1.v  Latch clock gate model for Icarus
// ==============================================================

// The kit's own cell model uses timing constructs that Icarus rejects.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
