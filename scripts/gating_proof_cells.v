// ==============================================================
// gating_proof_cells.v  Ring buffer macro for the gating proofs
// ==============================================================

// Every enabled access inverts the whole state, so an access in a cycle
// with a closed gate always shows up as a change. The array contents are
// not modelled, and the output is free in the proofs because the state is.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    reg [63:0] access_state;

    always @(posedge A_CLK) begin
        if (A_MEN)
            access_state <= ~access_state;
    end

    assign A_DOUT = access_state;

endmodule
