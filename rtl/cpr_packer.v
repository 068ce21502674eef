// ==============================================================
// cpr_packer.v  Four-symbol word packer and write pointer
// ==============================================================

module cpr_packer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,

    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,
    input  wire        accept,
    input  wire        block_end,

    output reg  [11:0] wp,
    output reg  [11:0] written,
    output reg         write_req,
    output reg  [8:0]  write_address,
    output wire [63:0] write_data
);

    // ==========================================================
    // Lane registers
    // ==========================================================

    wire [1:0]  lane = wp[1:0];
    wire [15:0] symbol = {sym_i, sym_q};

    // Lane 0 starts a word and clears lanes 1 to 3, so a flushed
    // partial word carries zeros in the lanes still missing.
    wire        word_start = (lane == 2'd0);
    wire [15:0] upper_data = word_start ? 16'd0 : symbol;

    wire [3:0]  lane_enable;
    wire [3:0]  lane_clk;

    assign lane_enable[0] = sym_valid & word_start;
    assign lane_enable[1] = sym_valid & (word_start | (lane == 2'd1));
    assign lane_enable[2] = sym_valid & (word_start | (lane == 2'd2));
    assign lane_enable[3] = sym_valid & (word_start | (lane == 2'd3));

    reg [15:0] lane0;
    reg [15:0] lane1;
    reg [15:0] lane2;
    reg [15:0] lane3;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lane_gate
            cpr_clock_gate u_gate (
                .clk       (clk),
                .enable    (lane_enable[g]),
                .test_mode (test_mode),
                .gated_clk (lane_clk[g])
            );
        end
    endgenerate

    always @(posedge lane_clk[0]) begin
        lane0 <= symbol;
    end

    always @(posedge lane_clk[1]) begin
        lane1 <= upper_data;
    end

    always @(posedge lane_clk[2]) begin
        lane2 <= upper_data;
    end

    always @(posedge lane_clk[3]) begin
        lane3 <= upper_data;
    end

    assign write_data = {lane3, lane2, lane1, lane0};

    // ==========================================================
    // Write pointer and write request
    // ==========================================================

    // written moves with the request, one edge before the macro
    // takes the word. A read can only be granted a cycle later, and
    // the write wins that cycle anyway.
    wire word_done = accept & ((lane == 2'd3) | block_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wp            <= 12'd0;
            written       <= 12'd0;
            write_req     <= 1'b0;
            write_address <= 9'd0;
        end else if (clear) begin
            wp            <= 12'd0;
            written       <= 12'd0;
            write_req     <= 1'b0;
            write_address <= 9'd0;
        end else begin
            write_req <= word_done;

            if (accept) begin
                wp <= wp + 12'd1;
            end

            if (word_done) begin
                written       <= wp + 12'd1;
                write_address <= wp[10:2];
            end
        end
    end

endmodule
