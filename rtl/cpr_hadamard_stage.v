// ==============================================================
// cpr_hadamard_stage.v  Delay commutator and Hadamard butterfly
// ==============================================================

module cpr_hadamard_stage #(
    parameter DELAY = 8,
    parameter WIDTH = 11
) (
    input  wire               clk,
    input  wire               test_mode,
    input  wire               tick,
    input  wire               straight,
    input  wire [4*WIDTH-1:0] top_in,
    input  wire [4*WIDTH-1:0] bottom_in,
    output wire [4*WIDTH+3:0] sum_out,
    output wire [4*WIDTH+3:0] difference_out
);

    localparam WORD = 4 * WIDTH;
    localparam LINE = DELAY * WORD;

    wire             line_clk;
    reg  [LINE-1:0]  top_line;
    reg  [LINE-1:0]  bottom_line;

    wire [WORD-1:0]  upper     = top_line[LINE-1 -: WORD];
    wire [WORD-1:0]  later     = straight ? upper : bottom_in;
    wire [WORD-1:0]  lower_out = straight ? bottom_in : upper;
    wire [WORD-1:0]  earlier   = bottom_line[LINE-1 -: WORD];

    // ==========================================================
    // Delay lines
    // ==========================================================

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

    // ==========================================================
    // Butterflies
    // ==========================================================

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire [WIDTH-1:0] first  = earlier[WIDTH*lane +: WIDTH];
            wire [WIDTH-1:0] second = later[WIDTH*lane +: WIDTH];

            assign sum_out[(WIDTH+1)*lane +: WIDTH+1]        = {first[WIDTH-1], first} + {second[WIDTH-1], second};
            assign difference_out[(WIDTH+1)*lane +: WIDTH+1] = {first[WIDTH-1], first} - {second[WIDTH-1], second};
        end
    endgenerate

endmodule
