// ==============================================================
// cpr_sof_correlator.v  Hard-limited transposed-form SOF correlator
// ==============================================================

module cpr_sof_correlator (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       clear,

    input  wire       sym_valid,
    input  wire       sign_i,
    input  wire       sign_q,
    input  wire       sym_primed,

    output reg        metric_valid,
    output reg        metric_primed,
    output wire [4:0] metric
);

    localparam [25:0] SOF_BITS = 26'h18D2E82;

    // Every term of C is +1, -1, +j or -j, so it moves both
    // Re C + Im C and Re C - Im C by exactly one step. Each of these
    // is kept as the count of its +1 terms, and tap n needs only
    // enough bits to count to n + 1.
    function integer tap_width;
        input integer n;
        begin
            if (n >= 15) begin
                tap_width = 5;
            end else if (n >= 7) begin
                tap_width = 4;
            end else if (n >= 3) begin
                tap_width = 3;
            end else if (n >= 1) begin
                tap_width = 2;
            end else begin
                tap_width = 1;
            end
        end
    endfunction

    function integer tap_offset;
        input integer n;
        integer m;
        begin
            tap_offset = 0;
            for (m = 0; m < n; m = m + 1) begin
                tap_offset = tap_offset + tap_width(m);
            end
        end
    endfunction

    localparam PART_BITS = tap_offset(25);

    // ==========================================================
    // Taps
    // ==========================================================

    // Even n: Re + Im = c sQ and Re - Im = c sI.
    // Odd n:  Re + Im = -c sI and Re - Im = c sQ.
    reg  [PART_BITS-1:0] part_sum;
    reg  [PART_BITS-1:0] part_diff;
    wire [PART_BITS-1:0] next_sum;
    wire [PART_BITS-1:0] next_diff;
    wire [4:0]           count_sum;
    wire [4:0]           count_diff;

    genvar n;
    generate
        for (n = 0; n < 26; n = n + 1) begin : tap
            localparam WIDTH = tap_width(n);
            localparam FLIP  = SOF_BITS[25-n];

            wire step_sum  = ((n % 2) == 0) ? (~sign_q ^ FLIP) : (sign_i ^ FLIP);
            wire step_diff = ((n % 2) == 0) ? (~sign_i ^ FLIP) : (~sign_q ^ FLIP);
            wire [WIDTH-1:0] base_sum;
            wire [WIDTH-1:0] base_diff;

            if (n == 0) begin : head
                assign base_sum  = 1'b0;
                assign base_diff = 1'b0;
            end else if (tap_width(n - 1) == WIDTH) begin : chain
                assign base_sum  = part_sum[tap_offset(n - 1) +: WIDTH];
                assign base_diff = part_diff[tap_offset(n - 1) +: WIDTH];
            end else begin : grow
                assign base_sum  = {1'b0, part_sum[tap_offset(n - 1) +: WIDTH - 1]};
                assign base_diff = {1'b0, part_diff[tap_offset(n - 1) +: WIDTH - 1]};
            end

            if (n < 25) begin : store
                assign next_sum[tap_offset(n) +: WIDTH]  = base_sum + {{(WIDTH-1){1'b0}}, step_sum};
                assign next_diff[tap_offset(n) +: WIDTH] = base_diff + {{(WIDTH-1){1'b0}}, step_diff};
            end else begin : last
                assign count_sum  = base_sum + {4'd0, step_sum};
                assign count_diff = base_diff + {4'd0, step_diff};
            end
        end
    endgenerate

    // ==========================================================
    // Metric
    // ==========================================================

    // With k the count of +1 terms out of 26, the part is 2 k - 26.
    // |Re C| + |Im C| is the larger of the two magnitudes, so the
    // metric is 2 max(|k_sum - 13|, |k_diff - 13|).
    wire [4:0] offset_sum  = count_sum - 5'd13;
    wire [4:0] offset_diff = count_diff - 5'd13;
    wire [3:0] half_sum    = offset_sum[4] ? (4'd13 - count_sum[3:0]) : offset_sum[3:0];
    wire [3:0] half_diff   = offset_diff[4] ? (4'd13 - count_diff[3:0]) : offset_diff[3:0];
    wire [3:0] half_metric = (half_sum > half_diff) ? half_sum : half_diff;

    // ==========================================================
    // Registers
    // ==========================================================

    // The taps are not cleared. Search only tests metrics from the
    // 26th symbol after a clear, whose window holds no older symbol.
    wire tap_clk;

    cpr_clock_gate u_tap_gate (
        .clk       (clk),
        .enable    (sym_valid),
        .test_mode (test_mode),
        .gated_clk (tap_clk)
    );

    reg [3:0] metric_half;

    always @(posedge tap_clk) begin
        part_sum    <= next_sum;
        part_diff   <= next_diff;
        metric_half <= half_metric;
    end

    assign metric = {metric_half, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid  <= 1'b0;
            metric_primed <= 1'b0;
        end else if (clear) begin
            metric_valid  <= 1'b0;
            metric_primed <= 1'b0;
        end else begin
            metric_valid <= sym_valid;
            if (sym_valid) begin
                metric_primed <= sym_primed;
            end
        end
    end

endmodule
