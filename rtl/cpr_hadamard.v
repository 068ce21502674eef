// ==============================================================
// cpr_hadamard.v  Streaming Hadamard transform of the PLS rows
// ==============================================================

module cpr_hadamard (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         load,
    input  wire [87:0]  load_data,
    input  wire         tick,
    input  wire [3:0]   tick_count,
    output wire [55:0]  operand_first,
    output wire [55:0]  operand_second
);

    // Row register, path 0 in bits 43:0 and path 1 in bits 87:44, lanes
    // U real, U imaginary, V real and V imaginary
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

    // ==========================================================
    // Delay commutator stages
    // ==========================================================

    // Row m enters in tick m. A stage of delay D pairs the rows m and
    // m + D of each path. It is straight in the first D ticks of every
    // 2D and crossed in the others. The largest delay comes first, where
    // the values are narrowest.
    wire [47:0] first_sum;
    wire [47:0] first_difference;
    wire [51:0] second_sum;
    wire [51:0] second_difference;
    wire [55:0] third_sum;
    wire [55:0] third_difference;
    wire [55:0] last_earlier;
    wire [55:0] last_later;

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

    cpr_hadamard_stage #(
        .DELAY (2),
        .WIDTH (13)
    ) u_stage_3 (
        .clk            (clk),
        .test_mode      (test_mode),
        .tick           (tick),
        .straight       (~tick_count[1]),
        .top_in         (second_sum),
        .bottom_in      (second_difference),
        .sum_out        (third_sum),
        .difference_out (third_difference)
    );

    // The last butterfly is left to the metric, which works on its two
    // operands. A slot holds the candidates first + second (top) and
    // first - second (bottom).
    cpr_hadamard_commutator #(
        .DELAY (1),
        .WIDTH (14)
    ) u_commutator_4 (
        .clk         (clk),
        .test_mode   (test_mode),
        .tick        (tick),
        .straight    (~tick_count[0]),
        .top_in      (third_sum),
        .bottom_in   (third_difference),
        .earlier_out (last_earlier),
        .later_out   (last_later)
    );

    // Result register
    wire        result_clk;
    reg  [55:0] result_first;
    reg  [55:0] result_second;

    cpr_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (tick),
        .test_mode (test_mode),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_first  <= last_earlier;
        result_second <= last_later;
    end

    assign operand_first  = result_first;
    assign operand_second = result_second;

endmodule
