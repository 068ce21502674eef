// ==============================================================
// cpr_input_stage.v  West pin register and carrier select
// ==============================================================

module cpr_input_stage #(
    parameter CARRIERS = 6
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                in_valid,
    input  wire [2:0]          in_carrier,
    input  wire [7:0]          in_i,
    input  wire [7:0]          in_q,
    input  wire [CARRIERS-1:0] enable,
    input  wire [CARRIERS-1:0] active,
    output wire [CARRIERS-1:0] sym_valid,
    output reg  [CARRIERS-1:0] arrive,
    output wire [7:0]          sym_i,
    output wire [7:0]          sym_q
);

    reg       valid_reg;
    reg [2:0] carrier_reg;
    reg [7:0] i_reg;
    reg [7:0] q_reg;
    wire      data_clk;
    wire      data_load;

    // Pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_reg <= 1'b0;
        end else begin
            valid_reg <= in_valid;
        end
    end

    // A carrier can only be active in the next cycle if it is enabled or
    // active now, so the data registers stay closed while all are off.
    assign data_load = in_valid & (|(enable | active));

    cpr_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_load),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        carrier_reg <= in_carrier;
        i_reg       <= in_i;
        q_reg       <= in_q;
    end

    // Arrival, one flop per carrier
    integer a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive <= {CARRIERS{1'b0}};
        end else begin
            for (a = 0; a < CARRIERS; a = a + 1)
                arrive[a] <= in_valid & (in_carrier == a[2:0]) & (enable[a] | active[a]);
        end
    end

    // Carrier select
    genvar c;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_select
            localparam [2:0] INDEX = c;
            assign sym_valid[c] = valid_reg & active[c] & (carrier_reg == INDEX);
        end
    endgenerate

    assign sym_i = i_reg;
    assign sym_q = q_reg;

endmodule
