// ==============================================================
// confirmed_proof_miter.sv  Frame tracker against its unreset twin
// ==============================================================

// cpr_frame_tracker_mutant is made from the RTL by confirmed_proof.py,
// which also adds lemma_twins (every register pair but confirmed is
// equal) and start_equal (flops without a reset power up equal).
module cpr_confirmed_miter #(
    parameter integer DECODER_BOUND = 270
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,

    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,

    input  wire        metric_valid,
    input  wire        metric_primed,
    input  wire [4:0]  metric,

    input  wire [15:0] cfg_threshold,
    input  wire [15:0] cfg_track_threshold,
    input  wire [15:0] cfg_pilot_threshold,
    input  wire [2:0]  cfg_lock_misses,

    input  wire        rel_load,
    input  wire [11:0] rel_index,

    input  wire        dec_done,
    input  wire [6:0]  dec_code,
    input  wire        dec_ok,
    input  wire [15:0] dec_sum_re,
    input  wire [15:0] dec_sum_im,

    input  wire        ref_ready
);

    // ==========================================================
    // Copy as written
    // ==========================================================

    wire        good_accept;
    wire        good_pulse_pending;
    wire        good_primed;
    wire        good_block_end;
    wire [11:0] good_occupancy;
    wire        good_hdr_pending;
    wire [11:0] good_hdr_start;
    wire        good_ref_valid;
    wire [1:0]  good_ref_kind;
    wire [15:0] good_ref_sum_re;
    wire [15:0] good_ref_sum_im;
    wire [10:0] good_ref_dist;
    wire [10:0] good_ref_seg_start;
    wire [10:0] good_ref_seg_len;
    wire        good_ref_seg_first;
    wire [6:0]  good_ref_seg_pls;
    wire [10:0] good_ref_next_start;
    wire        good_flush_req;
    wire        good_overrun;
    wire        good_lock_lost;
    wire        good_locked;
    wire        good_pls_valid;
    wire [6:0]  good_pls_code;
    wire [11:0] good_wp;
    wire [11:0] good_written;

    cpr_packer u_good_packer (
        .*,
        .accept         (good_accept),
        .block_end      (good_block_end),
        .wp             (good_wp),
        .written        (good_written),
        .write_req      (),
        .write_address  (),
        .write_data     ()
    );

    cpr_frame_tracker u_good (
        .*,
        .wp             (good_wp),
        .accept         (good_accept),
        .pulse_pending  (good_pulse_pending),
        .primed         (good_primed),
        .block_end      (good_block_end),
        .occupancy      (good_occupancy),
        .hdr_pending    (good_hdr_pending),
        .hdr_start      (good_hdr_start),
        .ref_valid      (good_ref_valid),
        .ref_kind       (good_ref_kind),
        .ref_sum_re     (good_ref_sum_re),
        .ref_sum_im     (good_ref_sum_im),
        .ref_dist       (good_ref_dist),
        .ref_seg_start  (good_ref_seg_start),
        .ref_seg_len    (good_ref_seg_len),
        .ref_seg_first  (good_ref_seg_first),
        .ref_seg_pls    (good_ref_seg_pls),
        .ref_next_start (good_ref_next_start),
        .flush_req      (good_flush_req),
        .overrun        (good_overrun),
        .lock_lost      (good_lock_lost),
        .locked         (good_locked),
        .pls_valid      (good_pls_valid),
        .pls_code       (good_pls_code)
    );

    // ==========================================================
    // Copy without the reset of confirmed
    // ==========================================================

    wire        mutant_accept;
    wire        mutant_pulse_pending;
    wire        mutant_primed;
    wire        mutant_block_end;
    wire [11:0] mutant_occupancy;
    wire        mutant_hdr_pending;
    wire [11:0] mutant_hdr_start;
    wire        mutant_ref_valid;
    wire [1:0]  mutant_ref_kind;
    wire [15:0] mutant_ref_sum_re;
    wire [15:0] mutant_ref_sum_im;
    wire [10:0] mutant_ref_dist;
    wire [10:0] mutant_ref_seg_start;
    wire [10:0] mutant_ref_seg_len;
    wire        mutant_ref_seg_first;
    wire [6:0]  mutant_ref_seg_pls;
    wire [10:0] mutant_ref_next_start;
    wire        mutant_flush_req;
    wire        mutant_overrun;
    wire        mutant_lock_lost;
    wire        mutant_locked;
    wire        mutant_pls_valid;
    wire [6:0]  mutant_pls_code;
    wire [11:0] mutant_wp;
    wire [11:0] mutant_written;

    cpr_packer u_mutant_packer (
        .*,
        .accept         (mutant_accept),
        .block_end      (mutant_block_end),
        .wp             (mutant_wp),
        .written        (mutant_written),
        .write_req      (),
        .write_address  (),
        .write_data     ()
    );

    cpr_frame_tracker_mutant u_mutant (
        .*,
        .wp             (mutant_wp),
        .accept         (mutant_accept),
        .pulse_pending  (mutant_pulse_pending),
        .primed         (mutant_primed),
        .block_end      (mutant_block_end),
        .occupancy      (mutant_occupancy),
        .hdr_pending    (mutant_hdr_pending),
        .hdr_start      (mutant_hdr_start),
        .ref_valid      (mutant_ref_valid),
        .ref_kind       (mutant_ref_kind),
        .ref_sum_re     (mutant_ref_sum_re),
        .ref_sum_im     (mutant_ref_sum_im),
        .ref_dist       (mutant_ref_dist),
        .ref_seg_start  (mutant_ref_seg_start),
        .ref_seg_len    (mutant_ref_seg_len),
        .ref_seg_first  (mutant_ref_seg_first),
        .ref_seg_pls    (mutant_ref_seg_pls),
        .ref_next_start (mutant_ref_next_start),
        .flush_req      (mutant_flush_req),
        .overrun        (mutant_overrun),
        .lock_lost      (mutant_lock_lost),
        .locked         (mutant_locked),
        .pls_valid      (mutant_pls_valid),
        .pls_code       (mutant_pls_code)
    );

    // ==========================================================
    // Environment
    // ==========================================================

    // Both copies leave reset together. rst_n is free after the first
    // cycle, so a later reset can come at any time.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // ==========================================================
    // Decoder answer
    // ==========================================================

    // The decoder must answer a header (dec_done with hdr_pending) before
    // more than DECODER_BOUND symbols are accepted after the SOF hit.
    // Under contention the first output of the fullest carrier follows
    // its last header symbol within 206 cycles, and the decoder answer
    // is one step of that sum. The hit is seen at header symbol 25 or
    // later, so at most 64 header symbols follow it, and at most one
    // symbol is accepted a cycle, which gives 64 + 206 = 270. The first
    // pilot block ends no less than 1,512 symbols after the hit (see
    // lemma_counted), far beyond 270.
    localparam integer COUNT_BITS = $clog2(DECODER_BOUND + 2);

    reg [COUNT_BITS-1:0] pending_symbols = {COUNT_BITS{1'b0}};

    always @(posedge clk) begin
        if (!good_hdr_pending) begin
            pending_symbols <= {COUNT_BITS{1'b0}};
        end else if (good_accept && (pending_symbols <= DECODER_BOUND)) begin
            pending_symbols <= pending_symbols + 1'b1;
        end
    end

    always @(*) begin
        if (good_hdr_pending && (pending_symbols >= DECODER_BOUND)) begin
            assume (dec_done);
        end
    end

    // ==========================================================
    // Lemmas
    // ==========================================================

    // The lemmas are asserted and proven together with the outputs.
    // Only lemma_first names the bound. The induction closes only while
    // the first pilot block needs more symbols than the bound allows,
    // that is for bounds below 1,512.
    localparam [1:0]  SEARCH     = 2'd0;
    localparam [1:0]  FIRST      = 2'd1;
    localparam [1:0]  TRACK      = 2'd2;
    localparam [1:0]  KIND_FIRST = 2'd3;

    wire [1:0]  state         = u_good.state;
    wire [11:0] release_count = u_good.u_release.release_count;
    wire        first_record  = good_ref_valid & (good_ref_kind == KIND_FIRST);

    // A search candidate starts at most 52 symbols behind wp, 26 from
    // the trail and up to 26 more before history_full, after a rejection
    // close to the clear. metric_primed is free here, so a hit can come
    // before history_full.
    wire [11:0] search_gap = good_wp - release_count;

    // In FIRST the header start stays, so wp runs ahead of it by the
    // symbols counted since the hit plus at most 53.
    wire [10:0] header_distance = good_wp[10:0] - good_hdr_start[10:0];
    wire [10:0] first_gap       = header_distance - 11'(pending_symbols);
    wire [10:0] pilot_start     = good_hdr_start[10:0] + 11'd1530;

    always @(*) begin
        lemma_confirmed:   assert ((u_good.confirmed == u_mutant.confirmed) || (state != TRACK));
        lemma_history:     assert (u_good.history_full || (good_wp <= 12'd25));

        if (state == SEARCH) begin
            lemma_search:  assert (!good_hdr_pending && !first_record && (search_gap <= 12'd52) &&
                                   (u_good.history_full || (search_gap <= good_wp + 12'd26)));
        end

        if (state == FIRST) begin
            lemma_first:   assert (good_hdr_pending && !first_record &&
                                   (pending_symbols <= DECODER_BOUND) && (first_gap <= 11'd53));
        end

        // The first pilot block starts 1,530 symbols after the header.
        // Its last symbol is accepted with at least 1,565 - 53 = 1,512
        // symbols counted since the hit, so the count is 1,513 or more
        // once that block is counted.
        if ((state == FIRST) && (u_good.pilot_count != 5'd0)) begin
            lemma_counted: assert (pending_symbols >= 1513);
        end

        if ((state == FIRST) && (u_good.pilot_count == 5'd0)) begin
            lemma_pilot:   assert (!u_good.segment_load &&
                                   (u_good.frame_load || (u_good.next_start[10:0] == pilot_start)));
            if (u_good.in_block) begin
                lemma_block: assert ((header_distance > 11'd1530) &&
                                     (11'(u_good.block_index) == header_distance - 11'd1530));
            end else begin
                lemma_wait:  assert (header_distance <= 11'd1530);
            end
        end
    end

    // ==========================================================
    // Reachable cases
    // ==========================================================

    // The environment must leave these open, or the proof is vacuous.
    wire differ = (u_good.confirmed != u_mutant.confirmed);

    always @(*) begin
        cover_first:    cover (differ && (state == FIRST));
        cover_rejected: cover (differ && u_good.first_reject);
        cover_accepted: cover (differ && u_good.first_good);
    end

    // ==========================================================
    // Outputs
    // ==========================================================

    always @(*) begin
        equal_accept:         assert (good_accept          == mutant_accept);
        equal_pulse_pending:  assert (good_pulse_pending   == mutant_pulse_pending);
        equal_primed:         assert (good_primed          == mutant_primed);
        equal_block_end:      assert (good_block_end       == mutant_block_end);
        equal_occupancy:      assert (good_occupancy       == mutant_occupancy);
        equal_hdr_pending:    assert (good_hdr_pending     == mutant_hdr_pending);
        equal_hdr_start:      assert (good_hdr_start       == mutant_hdr_start);
        equal_ref_valid:      assert (good_ref_valid       == mutant_ref_valid);
        equal_ref_kind:       assert (good_ref_kind        == mutant_ref_kind);
        equal_ref_sum_re:     assert (good_ref_sum_re      == mutant_ref_sum_re);
        equal_ref_sum_im:     assert (good_ref_sum_im      == mutant_ref_sum_im);
        equal_ref_dist:       assert (good_ref_dist        == mutant_ref_dist);
        equal_ref_seg_start:  assert (good_ref_seg_start   == mutant_ref_seg_start);
        equal_ref_seg_len:    assert (good_ref_seg_len     == mutant_ref_seg_len);
        equal_ref_seg_first:  assert (good_ref_seg_first   == mutant_ref_seg_first);
        equal_ref_seg_pls:    assert (good_ref_seg_pls     == mutant_ref_seg_pls);
        equal_ref_next_start: assert (good_ref_next_start  == mutant_ref_next_start);
        equal_flush_req:      assert (good_flush_req       == mutant_flush_req);
        equal_overrun:        assert (good_overrun         == mutant_overrun);
        equal_lock_lost:      assert (good_lock_lost       == mutant_lock_lost);
        equal_locked:         assert (good_locked          == mutant_locked);
        equal_pls_valid:      assert (good_pls_valid       == mutant_pls_valid);
        equal_pls_code:       assert (good_pls_code        == mutant_pls_code);
        equal_wp:             assert (good_wp              == mutant_wp);
        equal_written:        assert (good_written         == mutant_written);
    end

endmodule
