// ==============================================================
// cpr_cordic.v  Vectoring CORDIC, one iteration a cycle
// ==============================================================

module cpr_cordic (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        load,
    input  wire        run,
    input  wire [3:0]  iteration,
    input  wire [15:0] sum_re,
    input  wire [15:0] sum_im,
    output wire [15:0] angle
);

    // --------------------------------------------------------------
    // Pre-rotation by a half turn
    // --------------------------------------------------------------

    wire        left_half = sum_re[15];
    wire [16:0] flip      = {17{left_half}};
    wire [16:0] start_re  = ({sum_re[15], sum_re} ^ flip) + {16'd0, left_half};
    wire [16:0] start_im  = ({sum_im[15], sum_im} ^ flip) + {16'd0, left_half};

    // --------------------------------------------------------------
    // Micro-rotation
    // --------------------------------------------------------------

    reg         [19:0] x;
    reg         [19:0] y;
    reg         [15:0] z;
    reg         [15:0] step_angle;
    wire signed [19:0] x_signed  = x;
    wire signed [19:0] y_signed  = y;
    wire        [19:0] x_shifted = x_signed >>> iteration;
    wire        [19:0] y_shifted = y_signed >>> iteration;
    wire               clockwise = ~y[19];

    always @(*) begin
        case (iteration)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            4'd13:   step_angle = 16'd1;
            4'd14:   step_angle = 16'd1;
            default: step_angle = 16'd0;
        endcase
    end

    // One adder each, the subtraction by inversion and carry-in
    wire [19:0] x_term = y_shifted ^ {20{~clockwise}};
    wire [19:0] y_term = x_shifted ^ {20{clockwise}};
    wire [15:0] z_term = step_angle ^ {16{~clockwise}};
    wire [19:0] next_x;
    wire [19:0] next_y;
    wire [15:0] next_z;
    wire        unused_x;
    wire        unused_y;
    wire        unused_z;

    assign {next_x, unused_x} = {x, 1'b1} + {x_term, ~clockwise};
    assign {next_y, unused_y} = {y, 1'b1} + {y_term, clockwise};
    assign {next_z, unused_z} = {z, 1'b1} + {z_term, ~clockwise};

    // --------------------------------------------------------------
    // Operand registers
    // --------------------------------------------------------------

    wire gated_clk;

    cpr_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (load | run),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (load) begin
            x <= {start_re[16], start_re, 2'b00};
            y <= {start_im[16], start_im, 2'b00};
            z <= {left_half, 15'd0};
        end else begin
            x <= next_x;
            y <= next_y;
            z <= next_z;
        end
    end

    assign angle = z;

endmodule
