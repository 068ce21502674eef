// ==============================================================
// cpr_descriptor_queue.v  Two-entry segment descriptor queue
// ==============================================================

module cpr_descriptor_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        flush,
    input  wire        push,
    input  wire [10:0] push_start,
    input  wire [10:0] push_len,
    input  wire [31:0] push_phase,
    input  wire [31:0] push_step,
    input  wire        push_first,
    input  wire [6:0]  push_pls,
    input  wire [10:0] push_next,
    input  wire        pop,
    output reg         head_valid,
    output wire [10:0] head_start,
    output wire [10:0] head_len,
    output wire [31:0] head_phase,
    output wire [31:0] head_step,
    output wire        head_first,
    output wire [6:0]  head_pls,
    output wire [10:0] head_next,
    output wire        full
);

    localparam WIDTH = 105;

    reg              tail_valid;
    reg  [WIDTH-1:0] head;
    reg  [WIDTH-1:0] tail;
    wire [WIDTH-1:0] entry = {push_start, push_len, push_phase, push_step, push_first, push_pls, push_next};

    // --------------------------------------------------------------
    // Occupancy
    // --------------------------------------------------------------

    // Every entry passes through the tail, so that neither register
    // needs a multiplexer. This costs one cycle when the head is free.
    // A push comes only while the tail is empty, which the estimator
    // checks before it takes a record.
    wire take_head = pop & head_valid;
    wire move      = tail_valid & (~head_valid | take_head);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (flush) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= move | (head_valid & ~take_head);
            tail_valid <= push | (tail_valid & ~move);
        end
    end

    assign full = head_valid & tail_valid;

    // --------------------------------------------------------------
    // Entries
    // --------------------------------------------------------------

    wire head_clk;
    wire tail_clk;

    cpr_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (move),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    cpr_clock_gate u_tail_gate (
        .clk       (clk),
        .enable    (push),
        .test_mode (test_mode),
        .gated_clk (tail_clk)
    );

    always @(posedge head_clk) begin
        head <= tail;
    end

    always @(posedge tail_clk) begin
        tail <= entry;
    end

    assign head_start = head[104:94];
    assign head_len   = head[93:83];
    assign head_phase = head[82:51];
    assign head_step  = head[50:19];
    assign head_first = head[18];
    assign head_pls   = head[17:11];
    assign head_next  = head[10:0];

endmodule
