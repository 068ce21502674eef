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

    wire [4*WIDTH-1:0] earlier;
    wire [4*WIDTH-1:0] later;

    cpr_hadamard_commutator #(
        .DELAY (DELAY),
        .WIDTH (WIDTH)
    ) u_commutator (
        .clk         (clk),
        .test_mode   (test_mode),
        .tick        (tick),
        .straight    (straight),
        .top_in      (top_in),
        .bottom_in   (bottom_in),
        .earlier_out (earlier),
        .later_out   (later)
    );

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
