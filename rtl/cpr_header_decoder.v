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
    output reg  [CARRIERS-1:0]    dec_busy
);

    // Signs of header positions -2 to 89, position -2 in bit 91: two
    // unused positions, the SOF bits and the PLS scrambling sequence
    localparam [91:0] SIGNS = {2'b00, 26'h18D2E82, 64'h719D83C953422DFA};

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_READ    = 2'd1;
    localparam [1:0] STATE_COMPUTE = 2'd2;

    localparam [4:0] STEP_MAC    = 5'd19;
    localparam [4:0] STEP_FINISH = 5'd23;

    // Carrier buses are padded to eight so that a 3-bit index never
    // selects outside them.
    localparam PAD = 8 - CARRIERS;

    localparam [CARRIERS-1:0] FIRST_CARRIER = {{(CARRIERS-1){1'b0}}, 1'b1};

    wire [7:0]   drain_all     = {{PAD{1'b0}}, drain};
    wire [95:0]  written_all   = {{(12*PAD){1'b0}}, written};
    wire [95:0]  occupancy_all = {{(12*PAD){1'b0}}, occupancy};
    wire [95:0]  start_all     = {{(12*PAD){1'b0}}, hdr_start};
    wire [511:0] cap_data_all  = {{(64*PAD){1'b0}}, cap_data};

    reg  [1:0]          state;
    reg  [2:0]          serving;
    reg  [4:0]          step;
    reg  [CARRIERS-1:0] done_flag;
    reg  [CARRIERS-1:0] complete_flag;
    reg  [10:0]         header_start;
    reg  signed [15:0]  sof_re;
    reg  signed [15:0]  sof_im;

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
    // eligible mask when it is taken.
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
            complete_flag <= header_complete;
            pick_valid    <= root_valid;
            pick_complete <= root_complete;
            pick_index    <= root_index;
        end
    end

    // Written span of the header being read. It is taken modulo 2048,
    // because hdr_start carries a ring index and the span of a pending
    // header never leaves 0 to 2047.
    wire [10:0] serving_written = written_all[12*serving +: 11];
    wire [10:0] written_span    = serving_written - header_start;
    wire        span_long       = (written_span[10:7] != 4'd0);
    wire        serving_done    = span_long | (written_span[6:0] >= 7'd90);

    // Take and preemption
    wire pick_ready = pick_valid & eligible_all[pick_index];
    wire preempt    = (state == STATE_READ) & ~serving_done & pick_complete & (pick_index != serving) & pick_ready;
    wire take       = ((state == STATE_IDLE) & pick_ready) | preempt;
    wire drop       = (state != STATE_IDLE) & drain_all[serving];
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
            load_block   <= next_block;
            block_signs  <= SIGNS[91 - 4*next_block -: 4];
            first_block  <= (next_block == 5'd0);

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
        bank_word <= cap_data_all[64*serving +: 64];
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

    // Modulation and sign removal. Each part of r' is kept as a value and
    // a negate flag, r' = (value ^ flag) + flag, and the flags enter the
    // pair sums as carries.
    wire [35:0] symbol_value_re;
    wire [35:0] symbol_value_im;
    wire [3:0]  symbol_negate_re;
    wire [3:0]  symbol_negate_im;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : gen_symbol
            wire [7:0] in_i  = block_symbols[16*t + 8 +: 8];
            wire [7:0] in_q  = block_symbols[16*t +: 8];
            wire [8:0] plus  = {in_i[7], in_i} + {in_q[7], in_q};
            wire [8:0] minus = {in_q[7], in_q} - {in_i[7], in_i};
            wire       flip  = block_signs[3-t];

            if (t % 2 == 0) begin : gen_even
                assign symbol_value_re[9*t +: 9] = plus;
                assign symbol_value_im[9*t +: 9] = minus;
                assign symbol_negate_re[t]       = flip;
                assign symbol_negate_im[t]       = flip;
            end else begin : gen_odd
                assign symbol_value_re[9*t +: 9] = minus;
                assign symbol_value_im[9*t +: 9] = plus;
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
            wire [35:0]  value     = (t == 0) ? symbol_value_re : symbol_value_im;
            wire [3:0]   negate    = (t == 0) ? symbol_negate_re : symbol_negate_im;
            wire [8:0]   r0        = value[8:0] ^ {9{negate[0]}};
            wire [8:0]   r1        = value[17:9] ^ {9{negate[1]}};
            wire [8:0]   r1_minus  = value[17:9] ^ {9{~negate[1]}};
            wire [8:0]   r2        = value[26:18] ^ {9{negate[2]}};
            wire [8:0]   r3        = value[35:27] ^ {9{negate[3]}};
            wire [8:0]   r3_minus  = value[35:27] ^ {9{~negate[3]}};
            wire [9:0]   sum_low   = {r0[8], r0} + {r1[8], r1} + {8'd0, negate[0] & negate[1], negate[0] ^ negate[1]};
            wire [9:0]   diff_low  = {r0[8], r0} + {r1_minus[8], r1_minus} + {8'd0, negate[0] & ~negate[1], negate[0] ^ ~negate[1]};
            wire [9:0]   sum_high  = {r2[8], r2} + {r3[8], r3} + {8'd0, negate[2] & negate[3], negate[2] ^ negate[3]};
            wire [9:0]   diff_high = {r2[8], r2} + {r3_minus[8], r3_minus} + {8'd0, negate[2] & ~negate[3], negate[2] ^ ~negate[3]};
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
            sof_re <= 16'sd0;
            sof_im <= 16'sd0;
        end else begin
            sof_re <= sof_re + {{5{share_re[10]}}, share_re};
            sof_im <= sof_im + {{5{share_im[10]}}, share_im};
        end
    end

    // ==========================================================
    // Hadamard transforms
    // ==========================================================

    // Rows 0 to 15 are the PLS blocks. Row m enters the transform in
    // the tick after its load, and ticks 16 to 31 run every cycle after
    // the last row. The result register holds four candidates after
    // each of ticks 16 to 31.
    reg        row_valid;
    reg  [4:0] tick_count;
    reg        scan_valid;
    reg  [3:0] scan_slot;

    wire       pls_load = load_valid & (load_block >= 5'd7) & (state == STATE_READ);
    wire       flushing = compute & (step >= 5'd1) & (step <= 5'd16);
    wire       tick     = row_valid | flushing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid  <= 1'b0;
            tick_count <= 5'd0;
            scan_valid <= 1'b0;
            scan_slot  <= 4'd0;
        end else begin
            row_valid  <= pls_load & ~cancel;
            scan_valid <= tick & tick_count[4] & ~cancel;
            scan_slot  <= tick_count[3:0];

            if (take) begin
                tick_count <= 5'd0;
            end else if (tick) begin
                tick_count <= tick_count + 5'd1;
            end
        end
    end

    wire [59:0] result_top;
    wire [59:0] result_bottom;

    cpr_hadamard u_hadamard (
        .clk           (clk),
        .test_mode     (test_mode),
        .load          (pls_load),
        .load_data     (load_data),
        .tick          (tick),
        .tick_count    (tick_count[3:0]),
        .result_top    (result_top),
        .result_bottom (result_bottom)
    );

    // ==========================================================
    // Largest metric
    // ==========================================================

    // Slot j holds candidates w = {~j[2:0], 0, ~j[3]} (top) and w + 2
    // (bottom) of U and V. |Re| + |Im| is at most 32 x 512 = 16384, so
    // 15 bits hold the metric exactly.
    wire [59:0] metric_next;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_metric
            wire [29:0] value    = (k % 2 == 0) ? result_top[30*(k/2) +: 30] : result_bottom[30*(k/2) +: 30];
            wire [14:0] value_re = value[14:0];
            wire [14:0] value_im = value[29:15];
            wire [14:0] ones_re  = value_re ^ {15{value_re[14]}};
            wire [14:0] ones_im  = value_im ^ {15{value_im[14]}};
            wire [14:0] carries  = {13'd0, value_re[14] & value_im[14], value_re[14] ^ value_im[14]};

            assign metric_next[15*k +: 15] = ones_re + ones_im + carries;
        end
    endgenerate

    // Top against bottom, for U and for V. The top candidate has the
    // lower index and keeps a tie.
    wire        u_bottom_wins = metric_next[29:15] > metric_next[14:0];
    wire        v_bottom_wins = metric_next[59:45] > metric_next[44:30];

    wire        survivor_clk;
    reg  [14:0] u_metric;
    reg  [29:0] u_value;
    reg         u_bottom;
    reg  [14:0] v_metric;
    reg  [29:0] v_value;
    reg         v_bottom;
    reg  [3:0]  survivor_slot;

    cpr_clock_gate u_survivor_gate (
        .clk       (clk),
        .enable    (scan_valid),
        .test_mode (test_mode),
        .gated_clk (survivor_clk)
    );

    always @(posedge survivor_clk) begin
        u_metric      <= u_bottom_wins ? metric_next[29:15] : metric_next[14:0];
        u_value       <= u_bottom_wins ? result_bottom[29:0] : result_top[29:0];
        u_bottom      <= u_bottom_wins;
        v_metric      <= v_bottom_wins ? metric_next[59:45] : metric_next[44:30];
        v_value       <= v_bottom_wins ? result_bottom[59:30] : result_top[59:30];
        v_bottom      <= v_bottom_wins;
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
    reg         [14:0] best_metric;
    reg         [5:0]  best_index;
    reg  signed [14:0] winner_re;
    reg  signed [14:0] winner_im;

    wire               v_wins      = v_metric > u_metric;
    wire        [14:0] slot_metric = v_wins ? v_metric : u_metric;
    wire        [5:0]  slot_index  = {v_wins, ~survivor_slot[2:0], v_wins ? v_bottom : u_bottom, ~survivor_slot[3]};
    wire               replace     = (survivor_slot == 4'd0) | (slot_metric > best_metric) | ((slot_metric == best_metric) & (slot_index < best_index));

    cpr_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (survivor_valid & replace),
        .test_mode (test_mode),
        .gated_clk (best_clk)
    );

    always @(posedge best_clk) begin
        best_metric <= slot_metric;
        best_index  <= slot_index;
        winner_re   <= v_wins ? v_value[14:0] : u_value[14:0];
        winner_im   <= v_wins ? v_value[29:15] : u_value[29:15];
    end

    // ==========================================================
    // Complement and header sum
    // ==========================================================

    // The sign of Re W Re S + Im W Im S comes from a radix-4 Booth
    // multiply accumulate over four cycles, two digits of each part of S
    // a cycle, least significant first. The four bits shifted out each
    // cycle are final, so the sign of the last sum is that of the full
    // projection.

    // Digit selects, one cycle ahead
    wire [1:0]  mac_cycle_next = step[1:0] - STEP_MAC[1:0] + 2'd1;
    reg  [4:0]  window_re;
    reg  [4:0]  window_im;

    always @(*) begin
        case (mac_cycle_next)
            2'd0:    window_re = {sof_re[3:0], 1'b0};
            2'd1:    window_re = sof_re[7:3];
            2'd2:    window_re = sof_re[11:7];
            default: window_re = sof_re[15:11];
        endcase

        case (mac_cycle_next)
            2'd0:    window_im = {sof_im[3:0], 1'b0};
            2'd1:    window_im = sof_im[7:3];
            2'd2:    window_im = sof_im[11:7];
            default: window_im = sof_im[15:11];
        endcase
    end

    wire [3:0] select_one_next;
    wire [3:0] select_two_next;
    wire [3:0] negate_next;
    reg  [3:0] select_one;
    reg  [3:0] select_two;
    reg  [3:0] negate;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : gen_booth_code
            wire [4:0] window = (d < 2) ? window_re : window_im;
            wire [2:0] triple = (d % 2 == 0) ? window[2:0] : window[4:2];

            assign select_one_next[d] = triple[0] ^ triple[1];
            assign select_two_next[d] = (triple == 3'b011) | (triple == 3'b100);
            assign negate_next[d]     = triple[2];
        end
    endgenerate

    reg mac_first;

    always @(posedge clk) begin
        select_one <= select_one_next;
        select_two <= select_two_next;
        negate     <= negate_next;
        mac_first  <= (step == STEP_MAC - 5'd1);
    end

    // Booth terms
    wire [87:0] term;

    generate
        for (d = 0; d < 4; d = d + 1) begin : gen_booth
            wire [14:0] operand  = (d < 2) ? winner_re : winner_im;
            wire [21:0] extended = {{7{operand[14]}}, operand};
            wire [21:0] chosen   = select_two[d] ? {extended[20:0], 1'b0} : (select_one[d] ? extended : 22'd0);
            wire [21:0] flipped  = chosen ^ {22{negate[d]}};

            assign term[22*d +: 22] = (d % 2 == 0) ? flipped : {flipped[19:0], 2'b00};
        end
    endgenerate

    // Carries of the negated terms
    wire [1:0]  carry_high = {1'b0, negate[1]} + {1'b0, negate[3]};
    wire [1:0]  carry_low  = {1'b0, negate[0]} + {1'b0, negate[2]};
    wire [21:0] carry_in   = {18'd0, carry_high, carry_low};

    // Accumulator
    wire               mac       = compute & (step >= STEP_MAC) & (step < STEP_FINISH);
    wire               mac_clk;
    reg  signed [21:0] accumulator;

    wire signed [21:0] accumulator_shifted = mac_first ? 22'sd0 : (accumulator >>> 4);

    cpr_clock_gate u_mac_gate (
        .clk       (clk),
        .enable    (mac),
        .test_mode (test_mode),
        .gated_clk (mac_clk)
    );

    always @(posedge mac_clk) begin
        accumulator <= accumulator_shifted + term[21:0] + term[43:22] + term[65:44] + term[87:66] + carry_in;
    end

    wire complement = accumulator[21];

    // Code {w[0], .., w[4], b6, b7}, MODCOD is w bit-reversed
    wire [4:0]  modcod   = {best_index[0], best_index[1], best_index[2], best_index[3], best_index[4]};
    wire        pilots   = best_index[5];
    wire        in_range = (modcod != 5'd0) & (modcod <= 5'd28);
    wire        no_short = (modcod == 5'd11) | (modcod == 5'd17) | (modcod == 5'd23) | (modcod == 5'd28);
    wire        passes   = ({1'b0, best_metric} >= cfg_pls_threshold);
    wire [15:0] plus_re  = sof_re + {winner_re[14], winner_re};
    wire [15:0] plus_im  = sof_im + {winner_im[14], winner_im};
    wire [15:0] minus_re = sof_re - {winner_re[14], winner_re};
    wire [15:0] minus_im = sof_im - {winner_im[14], winner_im};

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
            dec_sum_re <= complement ? minus_re : plus_re;
            dec_sum_im <= complement ? minus_im : plus_im;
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

endmodule
