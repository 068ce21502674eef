// ==============================================================
// cpr_rotator.v  Complex rotation, round half up, saturate
// ==============================================================

module cpr_rotator (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        product_load,
    input  wire [7:0]  symbol_i,
    input  wire [7:0]  symbol_q,
    input  wire        sine_negative,
    input  wire        cosine_negative,
    input  wire [10:0] sine,
    input  wire [10:0] cosine,
    output reg  [9:0]  rotated_i,
    output reg  [9:0]  rotated_q
);

    // ==========================================================
    // Partial products
    // ==========================================================

    // One radix-4 Booth digit of the symbol times a table magnitude,
    // 20 bits wide at its digit position. The sign of the digit and
    // of the table value are both taken by inverting the selected
    // multiple; the missing +1 goes in through negate_bit(). The sign
    // bit is stored inverted, and the -2^12 this costs every product
    // is part of ROUNDING.
    function [19:0] partial;
        input [2:0]  digit;
        input [10:0] magnitude;
        input        invert;
        input [1:0]  position;
        reg          one;
        reg          two;
        reg          negative;
        reg [11:0]   multiple;
        reg [19:0]   product;
        begin
            one      = digit[1] ^ digit[0];
            two      = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
            negative = digit[2] ^ invert;
            multiple = one ? {1'b0, magnitude} : (two ? {magnitude, 1'b0} : 12'd0);
            product  = {7'd0, ~negative, multiple ^ {12{negative}}};
            partial  = product << (2 * position);
        end
    endfunction

    function negate_bit;
        input sign;
        input invert;
        begin
            negate_bit = sign ^ invert;
        end
    endfunction

    // Rounding half up (256) plus the correction for the eight
    // inverted sign bits, -2 (2^12 + 2^14 + 2^16 + 2^18) modulo 2^20.
    localparam [19:0] ROUNDING = 20'h56100;

    // The +1 of each negated digit but the last goes in the free low
    // bits of the next digit's product. The last two share a half
    // adder at bit 6.
    function [179:0] products;
        input [7:0]  first;
        input [10:0] first_magnitude;
        input        first_invert;
        input [7:0]  second;
        input [10:0] second_magnitude;
        input        second_invert;
        reg   [8:0]  a;
        reg   [8:0]  b;
        reg          a_last;
        reg          b_last;
        begin
            a      = {first, 1'b0};
            b      = {second, 1'b0};
            a_last = negate_bit(a[8], first_invert);
            b_last = negate_bit(b[8], second_invert);

            products[19:0]    = partial(a[2:0], first_magnitude, first_invert, 2'd0);
            products[39:20]   = partial(a[4:2], first_magnitude, first_invert, 2'd1) |
                                {19'd0, negate_bit(a[2], first_invert)};
            products[59:40]   = partial(a[6:4], first_magnitude, first_invert, 2'd2) |
                                {17'd0, negate_bit(a[4], first_invert), 2'd0};
            products[79:60]   = partial(a[8:6], first_magnitude, first_invert, 2'd3) |
                                {15'd0, negate_bit(a[6], first_invert), 4'd0};
            products[99:80]   = partial(b[2:0], second_magnitude, second_invert, 2'd0);
            products[119:100] = partial(b[4:2], second_magnitude, second_invert, 2'd1) |
                                {19'd0, negate_bit(b[2], second_invert)};
            products[139:120] = partial(b[6:4], second_magnitude, second_invert, 2'd2) |
                                {17'd0, negate_bit(b[4], second_invert), 2'd0};
            products[159:140] = partial(b[8:6], second_magnitude, second_invert, 2'd3) |
                                {15'd0, negate_bit(b[6], second_invert), 4'd0};
            products[179:160] = ROUNDING | {12'd0, a_last & b_last, a_last ^ b_last, 6'd0};
        end
    endfunction

    // ==========================================================
    // Carry-save sums
    // ==========================================================

    function [39:0] compress;
        input [19:0] x;
        input [19:0] y;
        input [19:0] z;
        begin
            compress[19:0]  = x ^ y ^ z;
            compress[39:20] = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), 1'b0};
        end
    endfunction

    // nine rows to two in four levels
    function [39:0] reduce;
        input [179:0] rows;
        reg   [39:0]  level_a;
        reg   [39:0]  level_b;
        reg   [39:0]  level_c;
        reg   [39:0]  level_d;
        reg   [39:0]  level_e;
        reg   [39:0]  level_f;
        begin
            level_a = compress(rows[19:0], rows[39:20], rows[59:40]);
            level_b = compress(rows[79:60], rows[99:80], rows[119:100]);
            level_c = compress(rows[139:120], rows[159:140], rows[179:160]);
            level_d = compress(level_a[19:0], level_a[39:20], level_b[19:0]);
            level_e = compress(level_b[39:20], level_c[19:0], level_c[39:20]);
            level_f = compress(level_d[19:0], level_d[39:20], level_e[19:0]);
            reduce  = compress(level_f[19:0], level_f[39:20], level_e[39:20]);
        end
    endfunction

    // out_i = I cos + Q sin, out_q = Q cos - I sin
    wire [179:0] rows_i;
    wire [179:0] rows_q;

    assign rows_i = products(symbol_i, cosine, cosine_negative, symbol_q, sine, sine_negative);
    assign rows_q = products(symbol_q, cosine, cosine_negative, symbol_i, sine, ~sine_negative);

    wire product_clk;

    cpr_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (product_load),
        .test_mode (test_mode),
        .gated_clk (product_clk)
    );

    reg [39:0] saved_i;
    reg [39:0] saved_q;

    always @(posedge product_clk) begin
        saved_i <= reduce(rows_i);
        saved_q <= reduce(rows_q);
    end

    // ==========================================================
    // Sum, round and saturate
    // ==========================================================

    // |sin| + |cos| stays below 2,896, so the sum fits 20 bits
    wire [19:0] sum_i;
    wire [19:0] sum_q;

    assign sum_i = saved_i[19:0] + saved_i[39:20];
    assign sum_q = saved_q[19:0] + saved_q[39:20];

    // bits below the output LSB only round
    wire [17:0] unused_fraction;

    assign unused_fraction = {sum_i[8:0], sum_q[8:0]};

    always @(*) begin
        case (sum_i[19:18])
            2'b01:   rotated_i = 10'h1ff;
            2'b10:   rotated_i = 10'h200;
            default: rotated_i = sum_i[18:9];
        endcase

        case (sum_q[19:18])
            2'b01:   rotated_q = 10'h1ff;
            2'b10:   rotated_q = 10'h200;
            default: rotated_q = sum_q[18:9];
        endcase
    end

endmodule
