// ==============================================================
// cpr_hadamard.v  Streaming 16-point Hadamard transform of rows
// ==============================================================

module cpr_hadamard (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         load,
    input  wire [87:0]  load_data,
    input  wire         tick,
    input  wire [3:0]   tick_count,
    output wire [59:0]  result_top,
    output wire [59:0]  result_bottom
);

    // Row register, path 0 in bits 43:0 and path 1 in bits 87:44,
    // lanes U real, U imaginary, V real and V imaginary
    wire        row_clk;
    reg  [87:0] row;

    cpr_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        row <= load_data;
    end

    // Commutator phases. Stages 3 and 4 sit one tick behind the
    // middle register.
    wire [1:0] late_count = tick_count[1:0] - 2'd1;

    // ==========================================================
    // Stages 1 and 2, delays 8 and 4
    // ==========================================================

    wire [47:0] first_sum;
    wire [47:0] first_difference;
    wire [51:0] second_sum;
    wire [51:0] second_difference;

    cpr_hadamard_stage #(
        .DELAY (8),
        .WIDTH (11)
    ) u_stage_1 (
        .clk            (clk),
        .test_mode      (test_mode),
        .tick           (tick),
        .straight       (~tick_count[3]),
        .top_in         (row[43:0]),
        .bottom_in      (row[87:44]),
        .sum_out        (first_sum),
        .difference_out (first_difference)
    );

    cpr_hadamard_stage #(
        .DELAY (4),
        .WIDTH (12)
    ) u_stage_2 (
        .clk            (clk),
        .test_mode      (test_mode),
        .tick           (tick),
        .straight       (~tick_count[2]),
        .top_in         (first_sum),
        .bottom_in      (first_difference),
        .sum_out        (second_sum),
        .difference_out (second_difference)
    );

    // Middle register
    wire        middle_clk;
    reg  [51:0] middle_top;
    reg  [51:0] middle_bottom;

    cpr_clock_gate u_middle_gate (
        .clk       (clk),
        .enable    (tick),
        .test_mode (test_mode),
        .gated_clk (middle_clk)
    );

    always @(posedge middle_clk) begin
        middle_top    <= second_sum;
        middle_bottom <= second_difference;
    end

    // ==========================================================
    // Stages 3 and 4, delays 2 and 1
    // ==========================================================

    wire [55:0] third_sum;
    wire [55:0] third_difference;
    wire [59:0] fourth_sum;
    wire [59:0] fourth_difference;

    cpr_hadamard_stage #(
        .DELAY (2),
        .WIDTH (13)
    ) u_stage_3 (
        .clk            (clk),
        .test_mode      (test_mode),
        .tick           (tick),
        .straight       (~late_count[1]),
        .top_in         (middle_top),
        .bottom_in      (middle_bottom),
        .sum_out        (third_sum),
        .difference_out (third_difference)
    );

    cpr_hadamard_stage #(
        .DELAY (1),
        .WIDTH (14)
    ) u_stage_4 (
        .clk            (clk),
        .test_mode      (test_mode),
        .tick           (tick),
        .straight       (~late_count[0]),
        .top_in         (third_sum),
        .bottom_in      (third_difference),
        .sum_out        (fourth_sum),
        .difference_out (fourth_difference)
    );

    // Result register
    wire        result_clk;
    reg  [59:0] result_top_reg;
    reg  [59:0] result_bottom_reg;

    cpr_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (tick),
        .test_mode (test_mode),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_top_reg    <= fourth_sum;
        result_bottom_reg <= fourth_difference;
    end

    assign result_top    = result_top_reg;
    assign result_bottom = result_bottom_reg;

endmodule
