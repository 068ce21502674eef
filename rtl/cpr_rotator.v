// ==============================================================
// cpr_rotator.v  Complex rotation, round half up, saturate
// ==============================================================

module cpr_rotator (
    input  wire              clk,
    input  wire              test_mode,
    input  wire              symbol_load,
    input  wire signed [7:0] symbol_i,
    input  wire signed [7:0] symbol_q,
    input  wire              sine_negative,
    input  wire              cosine_negative,
    input  wire              product_load,
    input  wire [10:0]       sine,
    input  wire [10:0]       cosine,
    output reg  [9:0]        rotated_i,
    output reg  [9:0]        rotated_q
);

    // ==========================================================
    // Signed operands
    // ==========================================================

    // The table sign goes onto the symbol, which needs a ninth bit
    // for -(-128).
    wire symbol_clk;

    cpr_clock_gate u_symbol_gate (
        .clk       (clk),
        .enable    (symbol_load),
        .test_mode (test_mode),
        .gated_clk (symbol_clk)
    );

    reg signed [8:0] i_for_cosine;
    reg signed [8:0] q_for_cosine;
    reg signed [8:0] i_for_sine;
    reg signed [8:0] q_for_sine;

    always @(posedge symbol_clk) begin
        i_for_cosine <= cosine_negative ? -{symbol_i[7], symbol_i} : {symbol_i[7], symbol_i};
        q_for_cosine <= cosine_negative ? -{symbol_q[7], symbol_q} : {symbol_q[7], symbol_q};
        i_for_sine   <= sine_negative ? -{symbol_i[7], symbol_i} : {symbol_i[7], symbol_i};
        q_for_sine   <= sine_negative ? -{symbol_q[7], symbol_q} : {symbol_q[7], symbol_q};
    end

    // ==========================================================
    // Products
    // ==========================================================

    wire signed [11:0] sine_value;
    wire signed [11:0] cosine_value;

    assign sine_value   = {1'b0, sine};
    assign cosine_value = {1'b0, cosine};

    // every product is within 128 x 2047, so 19 bits hold it
    wire signed [18:0] product_i_cosine;
    wire signed [18:0] product_q_sine;
    wire signed [18:0] product_q_cosine;
    wire signed [18:0] product_i_sine;

    assign product_i_cosine = i_for_cosine * cosine_value;
    assign product_q_sine   = q_for_sine * sine_value;
    assign product_q_cosine = q_for_cosine * cosine_value;
    assign product_i_sine   = i_for_sine * sine_value;

    wire product_clk;

    cpr_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (product_load),
        .test_mode (test_mode),
        .gated_clk (product_clk)
    );

    reg signed [18:0] i_cosine;
    reg signed [18:0] q_sine;
    reg signed [18:0] q_cosine;
    reg signed [18:0] i_sine;

    always @(posedge product_clk) begin
        i_cosine <= product_i_cosine;
        q_sine   <= product_q_sine;
        q_cosine <= product_q_cosine;
        i_sine   <= product_i_sine;
    end

    // ==========================================================
    // Sum, round and saturate
    // ==========================================================

    wire signed [19:0] sum_i;
    wire signed [19:0] sum_q;
    wire signed [10:0] shifted_i;
    wire signed [10:0] shifted_q;

    assign sum_i     = i_cosine + q_sine + 20'sd256;
    assign sum_q     = q_cosine - i_sine + 20'sd256;
    assign shifted_i = sum_i[19:9];
    assign shifted_q = sum_q[19:9];

    // bits below the output LSB only round
    wire [17:0] unused_fraction;

    assign unused_fraction = {sum_i[8:0], sum_q[8:0]};

    always @(*) begin
        if (shifted_i > 11'sd511)
            rotated_i = 10'h1ff;
        else if (shifted_i < -11'sd512)
            rotated_i = 10'h200;
        else
            rotated_i = shifted_i[9:0];

        if (shifted_q > 11'sd511)
            rotated_q = 10'h1ff;
        else if (shifted_q < -11'sd512)
            rotated_q = 10'h200;
        else
            rotated_q = shifted_q[9:0];
    end

endmodule
