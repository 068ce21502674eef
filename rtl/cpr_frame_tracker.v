// ==============================================================
// cpr_frame_tracker.v  Frame timing, SOF decisions and lock state
// ==============================================================

module cpr_frame_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,

    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,
    input  wire [11:0] wp,
    output wire        accept,
    output wire        pulse_pending,
    output wire        primed,
    output wire        block_end,

    input  wire        metric_valid,
    input  wire        metric_primed,
    input  wire [4:0]  metric,

    input  wire [15:0] cfg_threshold,
    input  wire [15:0] cfg_track_threshold,
    input  wire [15:0] cfg_pilot_threshold,
    input  wire [2:0]  cfg_lock_misses,

    input  wire        rel_load,
    input  wire [11:0] rel_index,
    output wire [11:0] occupancy,

    output reg         hdr_pending,
    output reg  [11:0] hdr_start,

    input  wire        dec_done,
    input  wire [6:0]  dec_code,
    input  wire        dec_ok,
    input  wire [15:0] dec_sum_re,
    input  wire [15:0] dec_sum_im,

    output wire        ref_valid,
    input  wire        ref_ready,
    output wire [1:0]  ref_kind,
    output wire [15:0] ref_sum_re,
    output wire [15:0] ref_sum_im,
    output wire [10:0] ref_dist,
    output wire [10:0] ref_seg_start,
    output wire [10:0] ref_seg_len,
    output wire        ref_seg_first,
    output wire [6:0]  ref_seg_pls,
    output wire [10:0] ref_next_start,

    output reg         flush_req,
    output reg         overrun,
    output reg         lock_lost,
    output wire        locked,
    output wire        pls_valid,
    output reg  [6:0]  pls_code
);

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] FIRST  = 2'd1;
    localparam [1:0] TRACK  = 2'd2;
    localparam [1:0] FLUSH  = 2'd3;

    localparam [1:0] KIND_FIRST = 2'd3;

    reg  [1:0]  state;
    reg         confirmed;
    reg  [2:0]  miss_count;
    reg         history_full;

    reg  [11:0] next_start;
    reg         next_is_header;
    reg         frame_load;
    reg         segment_load;
    reg  [4:0]  pilot_count;
    reg         in_block;
    reg  [5:0]  block_index;
    reg         pilot_wait;
    reg         pilot_check;
    reg  [10:0] seg_start;
    reg         header_end_armed;
    reg  [2:0]  slip;
    reg  [10:0] close_start;

    reg  [4:0]  held_metric;
    reg  [2:0]  held_slip;
    reg         window_done;

    wire [11:0] release_count;
    wire        pilot_strong;

    // ==========================================================
    // Frame structure
    // ==========================================================

    wire [4:0]  frame_pilots;
    wire [10:0] last_length;

    cpr_frame_table u_frame_table (
        .modcod       (pls_code[6:2]),
        .short_frame  (pls_code[1]),
        .frame_pilots (frame_pilots),
        .last_length  (last_length)
    );

    // ==========================================================
    // Symbol acceptance
    // ==========================================================

    wire ring_full;

    wire running   = (state != FLUSH);
    wire searching = (state == SEARCH);
    wire framing   = (state == FIRST) | (state == TRACK);
    wire tracking  = (state == TRACK);

    assign accept = sym_valid & running & ~ring_full;
    wire overrun_event = sym_valid & running & ring_full;

    assign primed = history_full | (wp == 12'd25);

    // ==========================================================
    // Symbol positions
    // ==========================================================

    // A block is a pilot block, or the stretch from the expected
    // header start that holds the SOF window. Every compare below is
    // made on as few bits of wp as cover the distance to its target.
    wire [6:0] header_end = hdr_start[6:0] + 7'd89;

    wire block_begin = framing & ~frame_load & ~in_block & (wp[10:0] == next_start[10:0]);
    wire pilot_begin = block_begin & ~next_is_header;
    wire in_pilot    = in_block & ~next_is_header;
    wire pilot_last  = in_pilot & (block_index == 6'd35);
    wire header_last = header_end_armed & (wp[6:0] == header_end);
    wire pilot_done  = accept & framing & pilot_last;

    assign block_end = pilot_last | header_last;

    // The first pilot block of an unconfirmed frame waits two cycles,
    // one for its finished sum and one for the registered threshold
    // test, which then decides between record and flush.
    wire pilot_needs_check = ~confirmed & (pilot_count == 5'd0);
    wire pilot_now         = pilot_done & ~pilot_needs_check;
    wire pilot_pass        = pilot_check & pilot_strong;
    wire pilot_fail        = pilot_check & ~pilot_strong;
    wire pilot_record      = pilot_now | pilot_pass;

    // ==========================================================
    // SOF window and decisions
    // ==========================================================

    // The block index counts wp from the expected start, and the
    // metric in this cycle belongs to symbol wp - 1, so offsets -2 to
    // +2 are seen at index 24 to 28.
    wire        window_open  = tracking & ~hdr_pending & next_is_header & in_block;
    wire        in_window    = metric_valid & window_open &
                               (block_index >= 6'd24) & (block_index <= 6'd28);
    wire        window_first = (block_index[2:0] == 3'd0);
    wire        window_last  = (block_index[2:0] == 3'd4);
    wire [2:0]  window_slip  = block_index[2:0] - 3'd2;

    wire take = in_window & (window_first | (metric > held_metric));

    wire search_hit = searching & metric_valid & metric_primed & ({11'd0, metric} >= cfg_threshold);

    wire decide   = window_done & tracking;
    wire held_met = ({11'd0, held_metric} >= cfg_track_threshold);
    wire sof_hit  = decide & held_met;
    wire sof_miss = decide & ~held_met;

    // A search candidate that the decoder rejects goes back to search
    // without a flush. The correlator never stops, so the metric of the
    // symbol accepted with dec_done is valid and is the first tested.
    wire decode_result = dec_done & hdr_pending & running;
    wire decode_good   = decode_result & dec_ok;
    wire first_good    = decode_good & (state == FIRST);
    wire first_reject  = decode_result & ~dec_ok & (state == FIRST);
    wire header_bad    = decode_result & ~dec_ok & tracking;

    wire [2:0] miss_limit   = (cfg_lock_misses == 3'd0) ? 3'd1 : cfg_lock_misses;
    wire [3:0] misses_after = {1'b0, miss_count} + 4'd1;
    wire       miss_event   = sof_miss | header_bad;
    wire       lock_end     = miss_event & confirmed & (misses_after >= {1'b0, miss_limit});
    wire       miss_kept    = miss_event & confirmed & ~lock_end;
    wire       flush_event  = overrun_event | lock_end | (miss_event & ~confirmed) | pilot_fail;

    // A hit moves the expected start by the held slip. A header that
    // fails to decode takes that slip back.
    wire        header_move = search_hit | decide | header_bad;
    wire [11:0] move_base   = header_bad ? hdr_start : next_start;
    wire [2:0]  move_slip   = header_bad ? (3'd0 - slip) : (sof_hit ? held_slip : 3'd0);
    wire [11:0] moved_start = move_base + {{9{move_slip[2]}}, move_slip};

    // The next block start is formed in the cycle after the header or
    // pilot block that sets it, from one shared adder. A pilot block's
    // last symbol is the only one accepted by then, so wp is the start
    // of the following segment.
    wire [11:0] next_base = frame_load ? hdr_start : wp;
    wire [11:0] next_gap  = frame_load     ? 12'd1530             :
                            next_is_header ? {1'b0, last_length} :
                                             12'd1440;

    // ==========================================================
    // Held SOF candidate
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_metric <= 5'd0;
            held_slip   <= 3'd0;
        end else if (take) begin
            held_metric <= metric;
            held_slip   <= window_slip;
        end
    end

    // ==========================================================
    // Tracker state
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= SEARCH;
            confirmed    <= 1'b0;
            miss_count   <= 3'd0;
            pls_code     <= 7'd0;
            hdr_pending  <= 1'b0;
            window_done  <= 1'b0;
            pilot_wait   <= 1'b0;
            pilot_check  <= 1'b0;
            flush_req    <= 1'b0;
            overrun      <= 1'b0;
            lock_lost    <= 1'b0;
            history_full <= 1'b0;
        end else if (clear) begin
            state        <= SEARCH;
            confirmed    <= 1'b0;
            miss_count   <= 3'd0;
            pls_code     <= 7'd0;
            hdr_pending  <= 1'b0;
            window_done  <= 1'b0;
            pilot_wait   <= 1'b0;
            pilot_check  <= 1'b0;
            flush_req    <= 1'b0;
            overrun      <= 1'b0;
            lock_lost    <= 1'b0;
            history_full <= 1'b0;
        end else begin
            window_done <= in_window & window_last;
            pilot_wait  <= pilot_done & pilot_needs_check;
            pilot_check <= pilot_wait;
            flush_req   <= flush_event;
            overrun     <= overrun_event;
            lock_lost   <= lock_end;

            if (accept & (wp == 12'd25)) begin
                history_full <= 1'b1;
            end

            if (flush_event) begin
                state <= FLUSH;
            end else if (search_hit) begin
                state <= FIRST;
            end else if (first_good) begin
                state <= TRACK;
            end else if (first_reject) begin
                state <= SEARCH;
            end

            if (flush_event) begin
                hdr_pending <= 1'b0;
            end else if (search_hit | sof_hit) begin
                hdr_pending <= 1'b1;
            end else if (decode_result) begin
                hdr_pending <= 1'b0;
            end

            if (decode_good) begin
                pls_code   <= dec_code;
                confirmed  <= tracking;
                miss_count <= 3'd0;
            end else if (miss_kept) begin
                miss_count <= misses_after[2:0];
            end
        end
    end

    assign pulse_pending = window_done | pilot_wait | pilot_check | frame_load | segment_load |
                           flush_req | overrun | lock_lost;

    assign locked    = confirmed & tracking;
    assign pls_valid = tracking;

    // ==========================================================
    // Frame position
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_start       <= 12'd0;
            next_is_header   <= 1'b0;
            frame_load       <= 1'b0;
            segment_load     <= 1'b0;
            pilot_count      <= 5'd0;
            in_block         <= 1'b0;
            block_index      <= 6'd0;
            seg_start        <= 11'd0;
            header_end_armed <= 1'b0;
            hdr_start        <= 12'd0;
            slip             <= 3'd0;
            close_start      <= 11'd0;
        end else if (clear) begin
            next_start       <= 12'd0;
            next_is_header   <= 1'b0;
            frame_load       <= 1'b0;
            segment_load     <= 1'b0;
            pilot_count      <= 5'd0;
            in_block         <= 1'b0;
            block_index      <= 6'd0;
            seg_start        <= 11'd0;
            header_end_armed <= 1'b0;
            hdr_start        <= 12'd0;
            slip             <= 3'd0;
            close_start      <= 11'd0;
        end else begin
            frame_load   <= header_move;
            segment_load <= pilot_done;

            // blocks and header end, counted at the input
            if (accept & framing) begin
                if (block_begin) begin
                    in_block    <= 1'b1;
                    block_index <= 6'd1;
                end else if (in_block) begin
                    block_index <= block_index + 6'd1;
                end

                if (pilot_last) begin
                    in_block    <= 1'b0;
                    pilot_count <= pilot_count + 5'd1;
                    seg_start   <= wp[10:0] + 11'd1;
                    if ((pilot_count + 5'd1) == frame_pilots) begin
                        next_is_header <= 1'b1;
                    end
                end

                if (header_last) begin
                    header_end_armed <= 1'b0;
                end
            end

            // new header position, first pilot block follows it
            if (header_move) begin
                hdr_start        <= searching ? release_count : moved_start;
                next_is_header   <= 1'b0;
                pilot_count      <= 5'd0;
                in_block         <= 1'b0;
                header_end_armed <= ~header_bad;
            end

            if (frame_load | segment_load) begin
                next_start <= next_base + next_gap;
            end

            if (decide) begin
                close_start <= seg_start;
                slip        <= held_met ? held_slip : 3'd0;
            end

            if (header_bad) begin
                slip <= 3'd0;
            end
        end
    end

    // ==========================================================
    // Release index
    // ==========================================================

    wire first_taken = ref_valid & ref_ready & (ref_kind == KIND_FIRST);
    wire trail       = (searching & history_full & ~search_hit) | first_reject;

    cpr_release_index u_release (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .wp            (wp),
        .accept        (accept),
        .searching     (searching),
        .trail         (trail),
        .first_taken   (first_taken),
        .first_index   (ref_next_start),
        .rel_load      (rel_load),
        .rel_index     (rel_index),
        .release_count (release_count),
        .occupancy     (occupancy),
        .ring_full     (ring_full)
    );

    // ==========================================================
    // Reference record
    // ==========================================================

    cpr_ref_record u_record (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .clear               (clear),
        .flush               (flush_event),
        .sym_valid           (sym_valid),
        .sym_i               (sym_i),
        .sym_q               (sym_q),
        .in_pilot            (in_pilot),
        .pilot_begin         (pilot_begin),
        .pilot_record        (pilot_record),
        .decide              (decide),
        .decode_result       (decode_result),
        .decode_good         (decode_good),
        .miss_kept           (miss_kept),
        .tracking            (tracking),
        .pls_code            (pls_code),
        .dec_code            (dec_code),
        .dec_sum_re          (dec_sum_re),
        .dec_sum_im          (dec_sum_im),
        .cfg_pilot_threshold (cfg_pilot_threshold),
        .pilot_strong        (pilot_strong),
        .pilot_count         (pilot_count),
        .seg_start           (seg_start),
        .close_start         (close_start),
        .header_start        (hdr_start[10:0]),
        .ref_valid           (ref_valid),
        .ref_ready           (ref_ready),
        .ref_kind            (ref_kind),
        .ref_sum_re          (ref_sum_re),
        .ref_sum_im          (ref_sum_im),
        .ref_dist            (ref_dist),
        .ref_seg_start       (ref_seg_start),
        .ref_seg_len         (ref_seg_len),
        .ref_seg_first       (ref_seg_first),
        .ref_seg_pls         (ref_seg_pls),
        .ref_next_start      (ref_next_start)
    );

endmodule
