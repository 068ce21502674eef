// ==============================================================
// cpr_carrier.v  Carrier front with ring buffer and frame tracker
// ==============================================================

module cpr_carrier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,

    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,

    input  wire [15:0] cfg_threshold,
    input  wire [15:0] cfg_track_threshold,
    input  wire [15:0] cfg_pilot_threshold,
    input  wire [2:0]  cfg_lock_misses,

    input  wire        hdr_rd_req,
    input  wire [8:0]  hdr_rd_addr,
    output wire        hdr_rd_grant,
    input  wire        rot_rd_req,
    input  wire [8:0]  rot_rd_addr,
    output wire        rot_rd_grant,
    output wire [63:0] cap_data,

    output wire [11:0] wp,
    output wire [11:0] written,
    output wire [11:0] occupancy,
    input  wire        rel_load,
    input  wire [11:0] rel_index,

    output wire        hdr_pending,
    output wire [11:0] hdr_start,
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

    output wire        flush_req,
    output wire        pending,
    output wire        overrun,
    output wire        lock_lost,
    output wire        locked,
    output wire        pls_valid,
    output wire [6:0]  pls_code
);

    wire        accept;
    wire        primed;
    wire        block_end;
    wire        write_req;
    wire [8:0]  write_address;
    wire [63:0] write_data;

    wire        metric_valid;
    wire        read_issued;
    wire        tracker_pending;
    wire        metric_primed;
    wire [4:0]  metric;

    // ==========================================================
    // Packer and ring buffer
    // ==========================================================

    cpr_packer u_packer (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .clear         (clear),
        .sym_valid     (sym_valid),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .accept        (accept),
        .block_end     (block_end),
        .wp            (wp),
        .written       (written),
        .write_req     (write_req),
        .write_address (write_address),
        .write_data    (write_data)
    );

    cpr_buffer_port u_buffer_port (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .write_req     (write_req),
        .write_address (write_address),
        .write_data    (write_data),
        .hdr_rd_req    (hdr_rd_req),
        .hdr_rd_addr   (hdr_rd_addr),
        .hdr_rd_grant  (hdr_rd_grant),
        .rot_rd_req    (rot_rd_req),
        .rot_rd_addr   (rot_rd_addr),
        .rot_rd_grant  (rot_rd_grant),
        .cap_data      (cap_data),
        .read_issued   (read_issued)
    );

    // ==========================================================
    // SOF correlator
    // ==========================================================

    cpr_sof_correlator u_correlator (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .clear         (clear),
        .sym_valid     (sym_valid),
        .sign_i        (sym_i[7]),
        .sign_q        (sym_q[7]),
        .sym_primed    (primed),
        .metric_valid  (metric_valid),
        .metric_primed (metric_primed),
        .metric        (metric)
    );

    // ==========================================================
    // Frame tracker
    // ==========================================================

    cpr_frame_tracker u_tracker (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .clear               (clear),
        .sym_valid           (sym_valid),
        .sym_i               (sym_i),
        .sym_q               (sym_q),
        .wp                  (wp),
        .accept              (accept),
        .pulse_pending       (tracker_pending),
        .primed              (primed),
        .block_end           (block_end),
        .metric_valid        (metric_valid),
        .metric_primed       (metric_primed),
        .metric              (metric),
        .cfg_threshold       (cfg_threshold),
        .cfg_track_threshold (cfg_track_threshold),
        .cfg_pilot_threshold (cfg_pilot_threshold),
        .cfg_lock_misses     (cfg_lock_misses),
        .rel_load            (rel_load),
        .rel_index           (rel_index),
        .occupancy           (occupancy),
        .hdr_pending         (hdr_pending),
        .hdr_start           (hdr_start),
        .dec_done            (dec_done),
        .dec_code            (dec_code),
        .dec_ok              (dec_ok),
        .dec_sum_re          (dec_sum_re),
        .dec_sum_im          (dec_sum_im),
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
        .ref_next_start      (ref_next_start),
        .flush_req           (flush_req),
        .overrun             (overrun),
        .lock_lost           (lock_lost),
        .locked              (locked),
        .pls_valid           (pls_valid),
        .pls_code            (pls_code)
    );

    // Edges that the carrier's gate must pass besides the symbols
    assign pending = metric_valid | write_req | read_issued | tracker_pending;

endmodule
