// ==============================================================
// cpr_sincos.v  Sine and cosine from the quarter-wave table
// ==============================================================

module cpr_sincos (
    input  wire               clk,
    input  wire               test_mode,
    input  wire               phase_load,
    input  wire [10:0]        phase,
    input  wire               table_load,
    output wire               sine_negative,
    output wire               cosine_negative,
    output reg  [10:0]        sine,
    output reg  [10:0]        cosine
);

    // ==========================================================
    // Table index
    // ==========================================================

    // phase holds accumulator bits 31:21, and adding bit 21 to bits
    // 31:22 is the same as ((a >> 16) + 32) >> 6 modulo 1024
    wire [9:0] table_phase;
    wire [7:0] offset;
    wire [8:0] offset_cosine;

    assign table_phase   = phase[10:1] + {9'd0, phase[0]};
    assign offset        = table_phase[7:0];
    assign offset_cosine = 9'd256 - {1'b0, offset};

    wire index_clk;

    cpr_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (phase_load),
        .test_mode (test_mode),
        .gated_clk (index_clk)
    );

    reg [1:0] quadrant;
    reg [8:0] sine_index;
    reg [8:0] cosine_index;

    always @(posedge index_clk) begin
        quadrant     <= table_phase[9:8];
        sine_index   <= {1'b0, offset};
        cosine_index <= offset_cosine;
    end

    // ==========================================================
    // Lookup and quadrant
    // ==========================================================

    wire [10:0] sine_value;
    wire [10:0] cosine_value;

    cpr_sine_table u_sine_table (
        .index (sine_index),
        .value (sine_value)
    );

    cpr_sine_table u_cosine_table (
        .index (cosine_index),
        .value (cosine_value)
    );

    wire value_clk;

    cpr_clock_gate u_value_gate (
        .clk       (clk),
        .enable    (table_load),
        .test_mode (test_mode),
        .gated_clk (value_clk)
    );

    // The signs leave one cycle ahead of the magnitudes, so that the
    // rotator can apply them to the symbol while the table is read.
    assign sine_negative   = quadrant[1];
    assign cosine_negative = quadrant[1] ^ quadrant[0];

    always @(posedge value_clk) begin
        sine   <= quadrant[0] ? cosine_value : sine_value;
        cosine <= quadrant[0] ? sine_value : cosine_value;
    end

endmodule
