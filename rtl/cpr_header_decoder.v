// ==============================================================
// cpr_header_decoder.v  Shared PLS header reader and decoder
// ==============================================================

module cpr_header_decoder #(
    parameter CARRIERS = 6
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire [15:0]            cfg_pls_threshold,
    input  wire [CARRIERS-1:0]    hdr_pending,
    input  wire [12*CARRIERS-1:0] hdr_start,
    input  wire [12*CARRIERS-1:0] written,
    input  wire [12*CARRIERS-1:0] occupancy,
    input  wire [64*CARRIERS-1:0] cap_data,
    input  wire [CARRIERS-1:0]    hdr_rd_grant,
    input  wire [CARRIERS-1:0]    drain,
    output reg  [CARRIERS-1:0]    hdr_rd_req,
    output reg  [8:0]             hdr_rd_addr,
    output wire [CARRIERS-1:0]    dec_done,
    output reg  [6:0]             dec_code,
    output reg                    dec_ok,
    output reg  [15:0]            dec_sum_re,
    output reg  [15:0]            dec_sum_im,
    output reg  [CARRIERS-1:0]    dec_busy,
    output wire [CARRIERS-1:0]    dec_strobe,
    output wire                   work
);

    // Signs of header positions -2 to 89, position -2 in bit 91: two
    // unused positions, the SOF bits and the PLS scrambling sequence
    localparam [91:0] SIGNS = {2'b00, 26'h18D2E82, 64'h719D83C953422DFA};

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_READ    = 2'd1;
    localparam [1:0] STATE_COMPUTE = 2'd2;

    localparam [4:0] STEP_MAC    = 5'd18;
    localparam [4:0] STEP_FINISH = 5'd25;

    // Carrier buses are padded to eight so that a 3-bit index never
    // selects outside them.
    localparam PAD = 8 - CARRIERS;

    localparam [CARRIERS-1:0] FIRST_CARRIER = {{(CARRIERS-1){1'b0}}, 1'b1};

    wire [95:0]  occupancy_all = {{(12*PAD){1'b0}}, occupancy};
    wire [95:0]  start_all     = {{(12*PAD){1'b0}}, hdr_start};

    reg  [1:0]          state;
    reg  [2:0]          serving;
    reg  [4:0]          step;
    reg  [CARRIERS-1:0] done_flag;
    reg  [CARRIERS-1:0] complete_flag;
    reg  [10:0]         header_start;
    reg  signed [13:0]  sof_re;
    reg  signed [13:0]  sof_im;

    wire [CARRIERS-1:0] serving_onehot = FIRST_CARRIER << serving;

    // ==========================================================
    // Header arbitration
    // ==========================================================

    // Complete headers
    wire [CARRIERS-1:0] header_complete;

    genvar c;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : gen_complete
            wire [10:0] distance = written[12*c +: 11] - hdr_start[12*c +: 11];

            assign header_complete[c] = hdr_pending[c] & (distance >= 11'd90);
        end
    endgenerate

    // The carrier that has just received its result is masked for one
    // cycle, until its hdr_pending has fallen.
    wire [CARRIERS-1:0] eligible     = hdr_pending & ~drain & ~done_flag;
    wire [7:0]          eligible_all = {{PAD{1'b0}}, eligible};
    wire [7:0]          complete_all = {{PAD{1'b0}}, complete_flag};

    // Pick tree, lower carrier on a tie
    reg [7:0]   leaf_valid;
    reg [103:0] leaf_key;
    reg [3:0]   pair_valid;
    reg [51:0]  pair_key;
    reg [11:0]  pair_index;
    reg [1:0]   quad_valid;
    reg [25:0]  quad_key;
    reg [5:0]   quad_index;
    reg         root_valid;
    reg         root_complete;
    reg [2:0]   root_index;

    integer n;

    always @(*) begin
        for (n = 0; n < 8; n = n + 1) begin
            leaf_valid[n]         = eligible_all[n];
            leaf_key[13*n +: 13]  = {complete_all[n], occupancy_all[12*n +: 12]};
        end

        for (n = 0; n < 4; n = n + 1) begin
            if (leaf_valid[2*n+1] && (!leaf_valid[2*n] || (leaf_key[13*(2*n+1) +: 13] > leaf_key[13*(2*n) +: 13]))) begin
                pair_valid[n]         = 1'b1;
                pair_key[13*n +: 13]  = leaf_key[13*(2*n+1) +: 13];
                pair_index[3*n +: 3]  = {n[1:0], 1'b1};
            end else begin
                pair_valid[n]         = leaf_valid[2*n];
                pair_key[13*n +: 13]  = leaf_key[13*(2*n) +: 13];
                pair_index[3*n +: 3]  = {n[1:0], 1'b0};
            end
        end

        for (n = 0; n < 2; n = n + 1) begin
            if (pair_valid[2*n+1] && (!pair_valid[2*n] || (pair_key[13*(2*n+1) +: 13] > pair_key[13*(2*n) +: 13]))) begin
                quad_valid[n]         = 1'b1;
                quad_key[13*n +: 13]  = pair_key[13*(2*n+1) +: 13];
                quad_index[3*n +: 3]  = pair_index[3*(2*n+1) +: 3];
            end else begin
                quad_valid[n]         = pair_valid[2*n];
                quad_key[13*n +: 13]  = pair_key[13*(2*n) +: 13];
                quad_index[3*n +: 3]  = pair_index[3*(2*n) +: 3];
            end
        end

        if (quad_valid[1] && (!quad_valid[0] || (quad_key[25:13] > quad_key[12:0]))) begin
            root_valid    = 1'b1;
            root_complete = quad_key[25];
            root_index    = quad_index[5:3];
        end else begin
            root_valid    = quad_valid[0];
            root_complete = quad_key[12];
            root_index    = quad_index[2:0];
        end
    end

    // The pick is registered and checked again against the live
    // eligible mask when it is taken. A carrier's complete flag is
    // cleared in the cycle before its hdr_pending falls, because the
    // shared clock may stop right after and the flag would then be stale
    // when the next header of that carrier is picked.
    reg       pick_valid;
    reg       pick_complete;
    reg [2:0] pick_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete_flag <= {CARRIERS{1'b0}};
            pick_valid    <= 1'b0;
            pick_complete <= 1'b0;
            pick_index    <= 3'd0;
        end else begin
            complete_flag <= header_complete & ~done_flag & ~drain;
            pick_valid    <= root_valid;
            pick_complete <= root_complete;
            pick_index    <= root_index;
        end
    end

    // Serving carrier selects. dec_busy is one-hot on the serving
    // carrier while a header is held.
    reg  [10:0] serving_written;
    reg  [63:0] bank_next;
    integer     carrier;

    always @(*) begin
        serving_written = 11'd0;
        bank_next       = 64'd0;

        for (carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
            serving_written = serving_written | (written[12*carrier +: 11] & {11{dec_busy[carrier]}});
            bank_next       = bank_next | (cap_data[64*carrier +: 64] & {64{dec_busy[carrier]}});
        end
    end

    // Written span of the header being read. It is taken modulo 2048,
    // because hdr_start carries a ring index and the span of a pending
    // header never leaves 0 to 2047.
    wire [10:0] written_span    = serving_written - header_start;
    wire        span_long       = (written_span[10:7] != 4'd0);
    wire        serving_done    = span_long | (written_span[6:0] >= 7'd90);

    // Take and preemption
    wire pick_ready = pick_valid & eligible_all[pick_index];
    wire preempt    = (state == STATE_READ) & ~serving_done & pick_complete & (pick_index != serving) & pick_ready;
    wire take       = ((state == STATE_IDLE) & pick_ready) | preempt;
    wire drop       = |(drain & dec_busy);
    wire cancel     = take | drop;

    // ==========================================================
    // Sequencer
    // ==========================================================

    // Blocks of four symbols start two symbols before the header, so
    // that block 7 is the first of the PLS
    wire [1:0] start_lane  = header_start[1:0];
    wire [1:0] lane_offset = start_lane ^ 2'b10;
    wire [4:0] last_word   = (start_lane == 2'd3) ? 5'd23 : 5'd22;

    reg        load_valid;
    reg  [4:0] load_block;

    wire       last_block = load_valid & (load_block == 5'd22);
    wire       compute    = (state == STATE_COMPUTE);
    wire       finish     = compute & (step == STEP_FINISH);
    wire       start      = (state == STATE_READ) & last_block & ~cancel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= STATE_IDLE;
            serving  <= 3'd0;
            step     <= 5'd0;
            dec_busy <= {CARRIERS{1'b0}};
        end else if (take) begin
            state    <= STATE_READ;
            serving  <= pick_index;
            dec_busy <= FIRST_CARRIER << pick_index;
        end else if (drop || finish) begin
            state    <= STATE_IDLE;
            dec_busy <= {CARRIERS{1'b0}};
        end else if (start) begin
            state    <= STATE_COMPUTE;
            step     <= 5'd0;
        end else if (compute) begin
            step     <= step + 5'd1;
        end
    end

    // Header parameters
    wire take_clk;

    cpr_clock_gate u_take_gate (
        .clk       (clk),
        .enable    (take),
        .test_mode (test_mode),
        .gated_clk (take_clk)
    );

    always @(posedge take_clk) begin
        header_start <= start_all[12*pick_index +: 11];
    end

    // ==========================================================
    // Word reads
    // ==========================================================

    // Word j holds header symbols up to 4j + 3 - start_lane, so it may be
    // read once the written span reaches 4j + 4 - start_lane, or 90 for
    // the last word.
    reg  [4:0]  request_word;
    reg         read_valid_1;
    reg         read_valid_2;

    wire [4:0]  following_word  = request_word + 5'd1;

    wire [6:0]  request_need    = (request_word == last_word) ? 7'd90 : ({request_word, 2'b00} + 7'd4 - {5'd0, start_lane});
    wire [6:0]  following_need  = (following_word == last_word) ? 7'd90 : ({following_word, 2'b00} + 7'd4 - {5'd0, start_lane});

    wire        request_ready   = (request_word <= last_word) & (span_long | (written_span[6:0] >= request_need));
    wire        following_ready = (following_word <= last_word) & (span_long | (written_span[6:0] >= following_need));

    // Request, held until granted
    wire        granted         = |(hdr_rd_req & hdr_rd_grant);
    wire        requesting      = |hdr_rd_req;
    wire        request_next    = granted ? following_ready : (requesting | request_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_rd_req   <= {CARRIERS{1'b0}};
            hdr_rd_addr  <= 9'd0;
            request_word <= 5'd0;
        end else if (take) begin
            hdr_rd_req   <= {CARRIERS{1'b0}};
            hdr_rd_addr  <= start_all[12*pick_index + 2 +: 9];
            request_word <= 5'd0;
        end else if (drop || (state != STATE_READ)) begin
            hdr_rd_req   <= {CARRIERS{1'b0}};
        end else begin
            if (granted) begin
                hdr_rd_addr  <= hdr_rd_addr + 9'd1;
                request_word <= following_word;
            end
            hdr_rd_req   <= request_next ? serving_onehot : {CARRIERS{1'b0}};
        end
    end

    // Block b is complete with word b, or with word b + 1 when the header
    // starts in lane 3. Its SOF or scrambling signs (first symbol in bit
    // 3) are registered with it. Block 0 of a header that starts in lane 0 or 1
    // takes two symbols from before the first word, which are masked.
    reg  [4:0] arrived_words;
    reg        word_valid;
    reg  [3:0] block_signs;
    reg        first_block;

    wire [4:0] next_block = (start_lane == 2'd3) ? (arrived_words - 5'd1) : arrived_words;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1  <= 1'b0;
            read_valid_2  <= 1'b0;
            word_valid    <= 1'b0;
            load_valid    <= 1'b0;
            load_block    <= 5'd0;
            block_signs   <= 4'd0;
            first_block   <= 1'b0;
            arrived_words <= 5'd0;
        end else begin
            read_valid_1 <= ~cancel & granted;
            read_valid_2 <= ~cancel & read_valid_1;
            word_valid   <= ~cancel & read_valid_2;
            load_valid   <= ~cancel & read_valid_2 & ((start_lane != 2'd3) | (arrived_words != 5'd0));

            if (read_valid_2) begin
                load_block  <= next_block;
                block_signs <= SIGNS[91 - 4*next_block -: 4];
                first_block <= (next_block == 5'd0);
            end

            if (take) begin
                arrived_words <= 5'd0;
            end else if (read_valid_2) begin
                arrived_words <= arrived_words + 5'd1;
            end
        end
    end

    // Bank mux register
    wire        bank_clk;
    reg  [63:0] bank_word;

    cpr_clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (read_valid_2),
        .test_mode (test_mode),
        .gated_clk (bank_clk)
    );

    always @(posedge bank_clk) begin
        bank_word <= bank_next;
    end

    // Previous word, lanes 1 to 3
    wire        hold_clk;
    reg  [47:0] hold_word;

    cpr_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (word_valid),
        .test_mode (test_mode),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_word <= bank_word[63:16];
    end

    // ==========================================================
    // Pair values
    // ==========================================================

    // Block alignment
    reg [63:0] aligned;

    always @(*) begin
        case (lane_offset)
            2'd0:    aligned = bank_word;
            2'd1:    aligned = {bank_word[15:0], hold_word};
            2'd2:    aligned = {bank_word[31:0], hold_word[47:16]};
            default: aligned = {bank_word[47:0], hold_word[47:32]};
        endcase
    end

    // Header positions -2 and -1 of block 0 are masked
    wire [63:0] block_symbols = first_block ? {aligned[63:32], 32'd0} : aligned;

    // Modulation and sign removal. Every r(n) carries the factor 1 - j,
    // so the decode runs on r(n) / (1 - j), which is z(n) for even n and
    // -j z(n) for odd n, with the SOF or scrambling sign. S', W' and H'
    // below lack the factor, and only H is multiplied back. Each part is
    // kept as a value and a negate flag, (value ^ flag) + flag, and the
    // flags enter the pair sums as carries.
    wire [31:0] symbol_value_re;
    wire [31:0] symbol_value_im;
    wire [3:0]  symbol_negate_re;
    wire [3:0]  symbol_negate_im;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : gen_symbol
            wire [7:0] in_i = block_symbols[16*t + 8 +: 8];
            wire [7:0] in_q = block_symbols[16*t +: 8];
            wire       flip = block_signs[3-t];

            if (t % 2 == 0) begin : gen_even
                assign symbol_value_re[8*t +: 8] = in_i;
                assign symbol_value_im[8*t +: 8] = in_q;
                assign symbol_negate_re[t]       = flip;
                assign symbol_negate_im[t]       = flip;
            end else begin : gen_odd
                assign symbol_value_re[8*t +: 8] = in_q;
                assign symbol_value_im[8*t +: 8] = in_i;
                assign symbol_negate_re[t]       = flip;
                assign symbol_negate_im[t]       = ~flip;
            end
        end
    endgenerate

    // Pair sums and differences, with the Hadamard stage on pairs 2m
    // and 2m + 1. For an SOF block the first sum is its share of S.
    wire [87:0] load_data;

    generate
        for (t = 0; t < 2; t = t + 1) begin : gen_part
            wire [31:0]  value     = (t == 0) ? symbol_value_re : symbol_value_im;
            wire [3:0]   negate    = (t == 0) ? symbol_negate_re : symbol_negate_im;
            wire [7:0]   r0        = value[7:0] ^ {8{negate[0]}};
            wire [7:0]   r1        = value[15:8] ^ {8{negate[1]}};
            wire [7:0]   r1_minus  = value[15:8] ^ {8{~negate[1]}};
            wire [7:0]   r2        = value[23:16] ^ {8{negate[2]}};
            wire [7:0]   r3        = value[31:24] ^ {8{negate[3]}};
            wire [7:0]   r3_minus  = value[31:24] ^ {8{~negate[3]}};
            wire [9:0]   sum_low   = {{2{r0[7]}}, r0} + {{2{r1[7]}}, r1} + {8'd0, negate[0] & negate[1], negate[0] ^ negate[1]};
            wire [9:0]   diff_low  = {{2{r0[7]}}, r0} + {{2{r1_minus[7]}}, r1_minus} + {8'd0, negate[0] & ~negate[1], negate[0] ^ ~negate[1]};
            wire [9:0]   sum_high  = {{2{r2[7]}}, r2} + {{2{r3[7]}}, r3} + {8'd0, negate[2] & negate[3], negate[2] ^ negate[3]};
            wire [9:0]   diff_high = {{2{r2[7]}}, r2} + {{2{r3_minus[7]}}, r3_minus} + {8'd0, negate[2] & ~negate[3], negate[2] ^ ~negate[3]};
            wire [10:0]  u_even    = {sum_low[9], sum_low} + {sum_high[9], sum_high};
            wire [10:0]  u_odd     = {sum_low[9], sum_low} - {sum_high[9], sum_high};
            wire [10:0]  v_even    = {diff_low[9], diff_low} + {diff_high[9], diff_high};
            wire [10:0]  v_odd     = {diff_low[9], diff_low} - {diff_high[9], diff_high};

            assign load_data[11*t +: 11]      = u_even;
            assign load_data[11*(t+2) +: 11]  = v_even;
            assign load_data[11*(t+4) +: 11]  = u_odd;
            assign load_data[11*(t+6) +: 11]  = v_odd;
        end
    endgenerate

    // SOF sum
    wire        sof_block = load_valid & (load_block < 5'd7);
    wire        share_clk;
    wire        sof_clk;
    reg  [10:0] share_re;
    reg  [10:0] share_im;
    reg         share_valid;

    cpr_clock_gate u_share_gate (
        .clk       (clk),
        .enable    (sof_block),
        .test_mode (test_mode),
        .gated_clk (share_clk)
    );

    always @(posedge share_clk) begin
        share_re <= load_data[10:0];
        share_im <= load_data[21:11];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            share_valid <= 1'b0;
        end else begin
            share_valid <= sof_block & ~cancel;
        end
    end

    cpr_clock_gate u_sof_gate (
        .clk       (clk),
        .enable    (take | share_valid),
        .test_mode (test_mode),
        .gated_clk (sof_clk)
    );

    always @(posedge sof_clk) begin
        if (take) begin
            sof_re <= 14'sd0;
            sof_im <= 14'sd0;
        end else begin
            sof_re <= sof_re + {{3{share_re[10]}}, share_re};
            sof_im <= sof_im + {{3{share_im[10]}}, share_im};
        end
    end

    // ==========================================================
    // Hadamard transforms
    // ==========================================================

    // Rows 0 to 15 are the PLS blocks. Row m enters the transform in
    // the tick after its load, and ticks 16 to 30 run every cycle after
    // the last row. The result register holds the operands of four
    // candidates after each of ticks 15 to 30.
    reg        row_valid;
    reg  [4:0] tick_count;
    reg        scan_valid;
    reg  [3:0] scan_slot;

    wire       pls_load = load_valid & (load_block >= 5'd7) & (state == STATE_READ);
    wire       flushing = compute & (step >= 5'd1) & (step <= 5'd15);
    wire       tick     = row_valid | flushing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid  <= 1'b0;
            tick_count <= 5'd0;
            scan_valid <= 1'b0;
            scan_slot  <= 4'd0;
        end else begin
            row_valid  <= pls_load & ~cancel;
            scan_valid <= tick & (tick_count >= 5'd15) & ~cancel;
            scan_slot  <= tick_count[3:0] + 4'd1;

            if (take) begin
                tick_count <= 5'd0;
            end else if (tick) begin
                tick_count <= tick_count + 5'd1;
            end
        end
    end

    wire [55:0] operand_first;
    wire [55:0] operand_second;

    cpr_hadamard u_hadamard (
        .clk            (clk),
        .test_mode      (test_mode),
        .load           (pls_load),
        .load_data      (load_data),
        .tick           (tick),
        .tick_count     (tick_count[3:0]),
        .operand_first  (operand_first),
        .operand_second (operand_second)
    );

    // ==========================================================
    // Largest metric
    // ==========================================================

    // Slot j holds candidates w = {~j[2:0], 0, ~j[3]} (top, first +
    // second) and w + 2 (bottom, first - second) of U and V. With the
    // factor 1 - j restored, a candidate x + jy has |Re| + |Im| =
    // 2 max(|x|, |y|), so the metric is kept as max(|x|, |y|) in 14 bits.
    //
    // For one part, max(|a + b|, |a - b|) = |a| + |b|, and the top
    // candidate reaches it unless a and b have opposite signs. The better
    // candidate of a pair therefore has the metric
    // max(|a_re| + |b_re|, |a_im| + |b_im|), and the top one keeps a tie.
    wire [27:0] family_metric;
    wire [1:0]  family_top;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : gen_family
            wire [13:0] first_re   = operand_first[28*k +: 14];
            wire [13:0] first_im   = operand_first[28*k + 14 +: 14];
            wire [13:0] second_re  = operand_second[28*k +: 14];
            wire [13:0] second_im  = operand_second[28*k + 14 +: 14];

            // |a| + |b| as (a ^ sa) + (b ^ sb) + sa + sb
            wire [13:0] ones_first_re  = first_re ^ {14{first_re[13]}};
            wire [13:0] ones_first_im  = first_im ^ {14{first_im[13]}};
            wire [13:0] ones_second_re = second_re ^ {14{second_re[13]}};
            wire [13:0] ones_second_im = second_im ^ {14{second_im[13]}};
            wire [13:0] carries_re     = {12'd0, first_re[13] & second_re[13], first_re[13] ^ second_re[13]};
            wire [13:0] carries_im     = {12'd0, first_im[13] & second_im[13], first_im[13] ^ second_im[13]};

            wire [13:0] metric_re = ones_first_re + ones_second_re + carries_re;
            wire [13:0] metric_im = ones_first_im + ones_second_im + carries_im;

            wire        top_re = (first_re[13] == second_re[13]) | (first_re == 14'd0) | (second_re == 14'd0);
            wire        top_im = (first_im[13] == second_im[13]) | (first_im == 14'd0) | (second_im == 14'd0);
            wire        re_max = metric_re >= metric_im;
            wire        im_max = metric_im >= metric_re;

            assign family_metric[14*k +: 14] = re_max ? metric_re : metric_im;
            assign family_top[k]             = (re_max & top_re) | (im_max & top_im);
        end
    endgenerate

    // Survivors of U and V, with the operands of their pair
    wire        survivor_clk;
    reg  [13:0] u_metric;
    reg  [55:0] u_operands;
    reg         u_bottom;
    reg  [13:0] v_metric;
    reg  [55:0] v_operands;
    reg         v_bottom;
    reg  [3:0]  survivor_slot;

    cpr_clock_gate u_survivor_gate (
        .clk       (clk),
        .enable    (scan_valid),
        .test_mode (test_mode),
        .gated_clk (survivor_clk)
    );

    always @(posedge survivor_clk) begin
        u_metric      <= family_metric[13:0];
        u_operands    <= {operand_second[27:0], operand_first[27:0]};
        u_bottom      <= ~family_top[0];
        v_metric      <= family_metric[27:14];
        v_operands    <= {operand_second[55:28], operand_first[55:28]};
        v_bottom      <= ~family_top[1];
        survivor_slot <= scan_slot;
    end

    reg survivor_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_valid <= 1'b0;
        end else begin
            survivor_valid <= scan_valid & ~drop;
        end
    end

    // Running best. Slots do not run in candidate order, so a tie is
    // settled by the index.
    wire               best_clk;
    reg         [13:0] best_metric;
    reg         [5:0]  best_index;
    reg  signed [14:0] winner_re;
    reg  signed [14:0] winner_im;

    wire               v_wins      = v_metric > u_metric;
    wire        [13:0] slot_metric = v_wins ? v_metric : u_metric;
    wire               slot_bottom = v_wins ? v_bottom : u_bottom;
    wire        [55:0] slot_pair   = v_wins ? v_operands : u_operands;
    wire        [5:0]  slot_index  = {v_wins, ~survivor_slot[2:0], slot_bottom, ~survivor_slot[3]};
    wire               replace     = (survivor_slot == 4'd0) | (slot_metric > best_metric) | ((slot_metric == best_metric) & (slot_index < best_index));

    // Winner, first plus or minus second
    wire        [13:0] pair_first_re  = slot_pair[13:0];
    wire        [13:0] pair_first_im  = slot_pair[27:14];
    wire        [13:0] pair_second_re = slot_pair[41:28] ^ {14{slot_bottom}};
    wire        [13:0] pair_second_im = slot_pair[55:42] ^ {14{slot_bottom}};
    wire        [14:0] slot_re        = {pair_first_re[13], pair_first_re} + {pair_second_re[13], pair_second_re} + {14'd0, slot_bottom};
    wire        [14:0] slot_im        = {pair_first_im[13], pair_first_im} + {pair_second_im[13], pair_second_im} + {14'd0, slot_bottom};

    cpr_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (survivor_valid & replace),
        .test_mode (test_mode),
        .gated_clk (best_clk)
    );

    always @(posedge best_clk) begin
        best_metric <= slot_metric;
        best_index  <= slot_index;
        winner_re   <= slot_re;
        winner_im   <= slot_im;
    end

    // ==========================================================
    // Complement and header sum
    // ==========================================================

    // The sign of Re W' Re S' + Im W' Im S' comes from a radix-4 Booth
    // multiply accumulate over seven cycles, one digit of each part of
    // S' a cycle, least significant first. The two bits shifted out each
    // cycle are final, so the sign of the last sum is that of the full
    // projection.

    // Digit selects, one cycle ahead
    wire [2:0]  mac_cycle_next = step[2:0] - STEP_MAC[2:0] + 3'd1;
    wire [15:0] sof_re_padded  = {sof_re[13], sof_re, 1'b0};
    wire [15:0] sof_im_padded  = {sof_im[13], sof_im, 1'b0};
    wire [2:0]  triple_re      = sof_re_padded[2*mac_cycle_next +: 3];
    wire [2:0]  triple_im      = sof_im_padded[2*mac_cycle_next +: 3];

    wire [1:0] select_one_next;
    wire [1:0] select_two_next;
    wire [1:0] negate_next;
    reg  [1:0] select_one;
    reg  [1:0] select_two;
    reg  [1:0] negate;

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : gen_booth_code
            wire [2:0] triple = (d == 0) ? triple_re : triple_im;

            assign select_one_next[d] = triple[0] ^ triple[1];
            assign select_two_next[d] = (triple == 3'b011) | (triple == 3'b100);
            assign negate_next[d]     = triple[2];
        end
    endgenerate

    reg mac_first;

    always @(posedge clk) begin
        if (compute) begin
            select_one <= select_one_next;
            select_two <= select_two_next;
            negate     <= negate_next;
            mac_first  <= (step == STEP_MAC - 5'd1);
        end
    end

    // Booth terms
    wire [33:0] term;

    generate
        for (d = 0; d < 2; d = d + 1) begin : gen_booth
            wire [14:0] operand  = (d == 0) ? winner_re : winner_im;
            wire [16:0] extended = {{2{operand[14]}}, operand};
            wire [16:0] chosen   = select_two[d] ? {extended[15:0], 1'b0} : (select_one[d] ? extended : 17'd0);

            assign term[17*d +: 17] = chosen ^ {17{negate[d]}};
        end
    endgenerate

    // Accumulator
    wire               mac       = compute & (step >= STEP_MAC) & (step < STEP_FINISH);
    wire               mac_clk;
    reg  signed [16:0] accumulator;

    wire signed [16:0] accumulator_shifted = mac_first ? 17'sd0 : (accumulator >>> 2);
    wire        [16:0] carry_in            = {15'd0, negate[0] & negate[1], negate[0] ^ negate[1]};

    cpr_clock_gate u_mac_gate (
        .clk       (clk),
        .enable    (mac),
        .test_mode (test_mode),
        .gated_clk (mac_clk)
    );

    always @(posedge mac_clk) begin
        accumulator <= accumulator_shifted + term[16:0] + term[33:17] + carry_in;
    end

    wire complement = accumulator[16];

    // Code {w[0], .., w[4], b6, b7}, MODCOD is w bit-reversed
    wire [4:0]  modcod   = {best_index[0], best_index[1], best_index[2], best_index[3], best_index[4]};
    wire        pilots   = best_index[5];
    wire        in_range = (modcod != 5'd0) & (modcod <= 5'd28);
    wire        no_short = (modcod == 5'd11) | (modcod == 5'd17) | (modcod == 5'd23) | (modcod == 5'd28);
    wire        passes   = ({1'b0, best_metric, 1'b0} >= cfg_pls_threshold);

    // H = (1 - j) (S' + P'), with P' the winner or its negative
    wire [15:0] flip_re  = {winner_re[14], winner_re} ^ {16{complement}};
    wire [15:0] flip_im  = {winner_im[14], winner_im} ^ {16{complement}};
    wire [15:0] inner_re = {{2{sof_re[13]}}, sof_re} + flip_re + {15'd0, complement};
    wire [15:0] inner_im = {{2{sof_im[13]}}, sof_im} + flip_im + {15'd0, complement};
    wire [15:0] header_re = inner_re + inner_im;
    wire [15:0] header_im = inner_im - inner_re;

    // Result bus
    wire result_clk;

    cpr_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (finish),
        .test_mode (test_mode),
        .gated_clk (result_clk)
    );

    // The shared result bus is reset so that it is never unknown.
    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_code   <= 7'd0;
            dec_ok     <= 1'b0;
            dec_sum_re <= 16'd0;
            dec_sum_im <= 16'd0;
        end else begin
            dec_code   <= {modcod, complement, pilots};
            dec_ok     <= pilots & in_range & ~(complement & no_short) & passes;
            dec_sum_re <= header_re;
            dec_sum_im <= header_im;
        end
    end

    // ==========================================================
    // Result strobe
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_flag <= {CARRIERS{1'b0}};
        end else begin
            done_flag <= (finish & ~drop) ? serving_onehot : {CARRIERS{1'b0}};
        end
    end

    // A carrier that starts to drain in the strobe cycle gets no result.
    assign dec_done = done_flag & ~drain;

    assign dec_strobe = done_flag;
    assign work       = (|dec_busy) | (|done_flag) | pick_valid;

endmodule
