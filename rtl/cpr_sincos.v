// ==============================================================
// cpr_sincos.v  Sine and cosine from the octant table
// ==============================================================

module cpr_sincos (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        phase_load,
    input  wire [10:0] phase,
    input  wire        phase_carry,
    input  wire        table_load,
    output reg         sine_negative,
    output reg         cosine_negative,
    output reg  [10:0] sine,
    output reg  [10:0] cosine
);

    // ==========================================================
    // Table phase
    // ==========================================================

    // phase holds accumulator bits 31:21 and phase_carry a carry still
    // to be added at bit 21. ((a >> 16) + 32) >> 6 modulo 1024 is then
    // bits 31:22 plus one if bit 21 or the carry is set.
    wire [9:0] rounded;

    assign rounded = phase[10:1] + {9'd0, phase[0] | phase_carry};

    wire index_clk;

    cpr_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (phase_load),
        .test_mode (test_mode),
        .gated_clk (index_clk)
    );

    reg [9:0] table_phase;

    always @(posedge index_clk) begin
        table_phase <= rounded;
    end

    // ==========================================================
    // Lookup
    // ==========================================================

    // Offsets past 128 read the table at 256 - offset with sine and
    // cosine exchanged. The exchange cancels against the one of an
    // odd quadrant.
    wire [7:0] offset;
    wire [7:0] index;
    wire       exchange;

    assign offset   = table_phase[7:0];
    assign index    = offset[7] ? 8'd0 - offset : offset;
    assign exchange = offset[7] ^ table_phase[8];

    wire [21:0] value;

    cpr_octant_table u_table (
        .index (index),
        .value (value)
    );

    wire value_clk;

    cpr_clock_gate u_value_gate (
        .clk       (clk),
        .enable    (table_load),
        .test_mode (test_mode),
        .gated_clk (value_clk)
    );

    always @(posedge value_clk) begin
        sine            <= exchange ? value[10:0] : value[21:11];
        cosine          <= exchange ? value[21:11] : value[10:0];
        sine_negative   <= table_phase[9];
        cosine_negative <= table_phase[9] ^ table_phase[8];
    end

endmodule
