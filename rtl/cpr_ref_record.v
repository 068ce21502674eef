// ==============================================================
// cpr_ref_record.v  Reference sums and the record on offer
// ==============================================================

module cpr_ref_record (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,
    input  wire        flush,

    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,
    input  wire        in_pilot,
    input  wire        pilot_begin,
    input  wire        pilot_record,
    input  wire        decide,
    input  wire        decode_result,
    input  wire        decode_good,
    input  wire        miss_kept,
    input  wire        tracking,
    input  wire [6:0]  pls_code,
    input  wire [6:0]  dec_code,
    input  wire [15:0] dec_sum_re,
    input  wire [15:0] dec_sum_im,
    input  wire [15:0] cfg_pilot_threshold,
    output reg         pilot_strong,
    input  wire [4:0]  pilot_count,
    input  wire [10:0] seg_start,
    input  wire [10:0] close_start,
    input  wire [10:0] header_start,

    output reg         ref_valid,
    input  wire        ref_ready,
    output reg  [1:0]  ref_kind,
    output wire [15:0] ref_sum_re,
    output wire [15:0] ref_sum_im,
    output wire [10:0] ref_dist,
    output wire [10:0] ref_seg_start,
    output wire [10:0] ref_seg_len,
    output wire        ref_seg_first,
    output reg  [6:0]  ref_seg_pls,
    output wire [10:0] ref_next_start
);

    localparam [1:0] KIND_PILOT  = 2'd0;
    localparam [1:0] KIND_HEADER = 2'd1;
    localparam [1:0] KIND_MISSED = 2'd2;
    localparam [1:0] KIND_FIRST  = 2'd3;

    // ==========================================================
    // Reference sum
    // ==========================================================

    // One register pair accumulates the pilot block, then holds Pi,
    // H or zero as the sum of the record on offer.
    wire [8:0]  i_wide = {sym_i[7], sym_i};
    wire [8:0]  q_wide = {sym_q[7], sym_q};
    wire [8:0]  term_re = i_wide + q_wide;
    wire [8:0]  term_im = q_wide - i_wide;
    wire [15:0] pilot_term_re = {{7{term_re[8]}}, term_re};
    wire [15:0] pilot_term_im = {{7{term_im[8]}}, term_im};

    reg  [15:0] sum_re;
    reg  [15:0] sum_im;
    wire        sum_clk;
    wire        sum_event = decide | decode_result;

    cpr_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    ((sym_valid & (in_pilot | pilot_begin)) | sum_event),
        .test_mode (test_mode),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk) begin
        if (decode_good) begin
            sum_re <= dec_sum_re;
            sum_im <= dec_sum_im;
        end else if (sum_event) begin
            sum_re <= 16'd0;
            sum_im <= 16'd0;
        end else begin
            sum_re <= (in_pilot ? sum_re : 16'd0) + pilot_term_re;
            sum_im <= (in_pilot ? sum_im : 16'd0) + pilot_term_im;
        end
    end

    assign ref_sum_re = sum_re;
    assign ref_sum_im = sum_im;

    // ==========================================================
    // Pilot metric
    // ==========================================================

    // A pilot sum stays within 36 x 256, so 15 bits hold each part and
    // the metric. The magnitudes are formed as ones' complements with
    // the two sign bits added back in the same sum.
    wire        sign_re      = sum_re[14];
    wire        sign_im      = sum_im[14];
    wire [14:0] ones_re      = {1'b0, sum_re[13:0] ^ {14{sign_re}}};
    wire [14:0] ones_im      = {1'b0, sum_im[13:0] ^ {14{sign_im}}};
    wire [14:0] pilot_metric = ones_re + ones_im + {14'd0, sign_re} + {14'd0, sign_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_strong <= 1'b0;
        end else begin
            pilot_strong <= ({1'b0, pilot_metric} >= cfg_pilot_threshold);
        end
    end

    // ==========================================================
    // Reference record
    // ==========================================================

    // Record fields other than the kind, code and sum are taken from
    // the frame position registers, which hold until the carrier's
    // next block, far later than the estimator takes the record.
    wire record_load = pilot_record | decode_good | miss_kept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid   <= 1'b0;
            ref_kind    <= KIND_PILOT;
            ref_seg_pls <= 7'd0;
        end else if (clear | flush) begin
            ref_valid   <= 1'b0;
            ref_kind    <= KIND_PILOT;
            ref_seg_pls <= 7'd0;
        end else if (record_load) begin
            ref_valid <= 1'b1;
            if (pilot_record) begin
                ref_kind    <= KIND_PILOT;
                ref_seg_pls <= pls_code;
            end else if (miss_kept) begin
                ref_kind    <= KIND_MISSED;
                ref_seg_pls <= pls_code;
            end else if (tracking) begin
                ref_kind    <= KIND_HEADER;
                ref_seg_pls <= pls_code;
            end else begin
                ref_kind    <= KIND_FIRST;
                ref_seg_pls <= dec_code;
            end
        end else if (ref_ready) begin
            ref_valid <= 1'b0;
        end
    end

    wire        record_pilot = (ref_kind == KIND_PILOT);
    wire        record_first = (ref_kind == KIND_FIRST);
    wire        first_pilot = (pilot_count == 5'd1);
    wire [10:0] header_length = header_start - close_start;
    wire [10:0] header_next = header_start + 11'd90;

    assign ref_dist = record_pilot ? (first_pilot ? 11'd1503 : 11'd1476) :
                      record_first ? 11'd0 :
                                     header_length + 11'd63;
    assign ref_seg_start = record_pilot ? (seg_start - 11'd1476) :
                           record_first ? 11'd0 :
                                          close_start;
    assign ref_seg_len = record_pilot ? 11'd1440 :
                         record_first ? 11'd0 :
                                        header_length;
    assign ref_seg_first = record_pilot & first_pilot;
    assign ref_next_start = record_pilot ? seg_start : header_next;

endmodule
