// ==============================================================
// cpr_hadamard_commutator.v  Delay, switch and delay of one stage
// ==============================================================

module cpr_hadamard_commutator #(
    parameter DELAY = 8,
    parameter WIDTH = 11
) (
    input  wire               clk,
    input  wire               test_mode,
    input  wire               tick,
    input  wire               straight,
    input  wire [4*WIDTH-1:0] top_in,
    input  wire [4*WIDTH-1:0] bottom_in,
    output wire [4*WIDTH-1:0] earlier_out,
    output wire [4*WIDTH-1:0] later_out
);

    localparam WORD = 4 * WIDTH;
    localparam LINE = DELAY * WORD;

    wire             line_clk;
    reg  [LINE-1:0]  top_line;
    reg  [LINE-1:0]  bottom_line;

    wire [WORD-1:0]  upper     = top_line[LINE-1 -: WORD];
    wire [WORD-1:0]  lower_out = straight ? bottom_in : upper;

    assign later_out   = straight ? upper : bottom_in;
    assign earlier_out = bottom_line[LINE-1 -: WORD];

    cpr_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (tick),
        .test_mode (test_mode),
        .gated_clk (line_clk)
    );

    generate
        if (DELAY == 1) begin : gen_single
            always @(posedge line_clk) begin
                top_line    <= top_in;
                bottom_line <= lower_out;
            end
        end else begin : gen_shift
            always @(posedge line_clk) begin
                top_line    <= {top_line[LINE-WORD-1:0], top_in};
                bottom_line <= {bottom_line[LINE-WORD-1:0], lower_out};
            end
        end
    endgenerate

endmodule
