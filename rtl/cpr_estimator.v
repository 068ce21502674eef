// ==============================================================
// cpr_estimator.v  Reference estimator with per-carrier state
// ==============================================================

module cpr_estimator #(
    parameter CARRIERS = 6
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire [CARRIERS-1:0]    drain,
    input  wire [CARRIERS-1:0]    clear,
    input  wire [4*CARRIERS-1:0]  cfg_kp,
    input  wire [5*CARRIERS-1:0]  cfg_kf,
    input  wire [12*CARRIERS-1:0] occupancy,

    input  wire [CARRIERS-1:0]    ref_valid,
    output wire [CARRIERS-1:0]    ref_ready,
    input  wire [2*CARRIERS-1:0]  ref_kind,
    input  wire [16*CARRIERS-1:0] ref_sum_re,
    input  wire [16*CARRIERS-1:0] ref_sum_im,
    input  wire [11*CARRIERS-1:0] ref_dist,
    input  wire [11*CARRIERS-1:0] ref_seg_start,
    input  wire [11*CARRIERS-1:0] ref_seg_len,
    input  wire [CARRIERS-1:0]    ref_seg_first,
    input  wire [7*CARRIERS-1:0]  ref_seg_pls,
    input  wire [11*CARRIERS-1:0] ref_next_start,

    output wire [CARRIERS-1:0]    desc_valid,
    output wire [11*CARRIERS-1:0] desc_start,
    output wire [11*CARRIERS-1:0] desc_len,
    output wire [32*CARRIERS-1:0] desc_phase,
    output wire [32*CARRIERS-1:0] desc_step,
    output wire [CARRIERS-1:0]    desc_first,
    output wire [7*CARRIERS-1:0]  desc_pls,
    output wire [11*CARRIERS-1:0] desc_next,
    input  wire [CARRIERS-1:0]    desc_pop,
    output wire [CARRIERS-1:0]    est_busy,
    output wire                   work
);

    genvar g;

    wire [CARRIERS-1:0] kill = drain | clear;
    wire [CARRIERS-1:0] queue_full;
    wire                engine_active;
    wire                engine_last;

    // --------------------------------------------------------------
    // Record choice
    // --------------------------------------------------------------

    // A record waits for the engine only while its queue has room for
    // the descriptor, so a taken record never stalls the engine.
    wire [7:0]  waiting = {{(8-CARRIERS){1'b0}}, ref_valid & ~kill & ~queue_full};
    wire [95:0] keys    = {{(96-12*CARRIERS){1'b0}}, occupancy};

    // Largest occupancy wins, the lower carrier on a tie
    wire [3:0]  pair_valid;
    wire [47:0] pair_key;
    wire [11:0] pair_index;

    generate
        for (g = 0; g < 4; g = g + 1) begin : pair
            localparam [1:0] NUMBER = g;
            wire upper = waiting[2*g+1] & (~waiting[2*g] | (keys[24*g+12 +: 12] > keys[24*g +: 12]));
            assign pair_valid[g]        = waiting[2*g] | waiting[2*g+1];
            assign pair_key[12*g +: 12] = upper ? keys[24*g+12 +: 12] : keys[24*g +: 12];
            assign pair_index[3*g +: 3] = {NUMBER, upper};
        end
    endgenerate

    wire [1:0]  quad_valid;
    wire [23:0] quad_key;
    wire [5:0]  quad_index;

    generate
        for (g = 0; g < 2; g = g + 1) begin : quad
            wire upper = pair_valid[2*g+1] & (~pair_valid[2*g] | (pair_key[24*g+12 +: 12] > pair_key[24*g +: 12]));
            assign quad_valid[g]        = pair_valid[2*g] | pair_valid[2*g+1];
            assign quad_key[12*g +: 12] = upper ? pair_key[24*g+12 +: 12] : pair_key[24*g +: 12];
            assign quad_index[3*g +: 3] = upper ? pair_index[6*g+3 +: 3] : pair_index[6*g +: 3];
        end
    endgenerate

    wire       choose_upper = quad_valid[1] & (~quad_valid[0] | (quad_key[23:12] > quad_key[11:0]));
    wire       any_waiting  = quad_valid[0] | quad_valid[1];
    wire [2:0] choice       = choose_upper ? quad_index[5:3] : quad_index[2:0];

    // The choice is registered and taken in the next cycle if its record
    // still waits, so that the occupancy compare ends at a flop and the
    // CORDIC can load at the take. The carrier register is held while
    // the engine works on it.
    reg        candidate;
    reg  [2:0] carrier;
    wire       take = candidate & waiting[carrier] & ~engine_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= 1'b0;
            carrier   <= 3'd0;
        end else if (take) begin
            candidate <= 1'b0;
        end else if (~engine_active | engine_last) begin
            candidate <= any_waiting;
            carrier   <= choice;
        end
    end

    generate
        for (g = 0; g < CARRIERS; g = g + 1) begin : grant
            assign ref_ready[g] = take & (carrier == g);
            assign est_busy[g]  = engine_active & (carrier == g);
        end
    endgenerate

    // --------------------------------------------------------------
    // Record and state of the carrier in the engine
    // --------------------------------------------------------------

    wire [32*CARRIERS-1:0] theta_all;
    wire [32*CARRIERS-1:0] frequency_all;
    wire [CARRIERS-1:0]    state_valid;
    wire [CARRIERS-1:0]    first_pilot;
    wire [CARRIERS-1:0]    after_header;

    wire [7:0]  kill_padded   = {{(8-CARRIERS){1'b0}}, kill};
    wire [7:0]  loaded_padded = {{(8-CARRIERS){1'b0}}, state_valid};
    wire [7:0]  pilot_padded  = {{(8-CARRIERS){1'b0}}, first_pilot};
    wire [7:0]  header_padded = {{(8-CARRIERS){1'b0}}, after_header};

    wire [1:0]  kind      = ref_kind[2*carrier +: 2];
    wire [15:0] sum_re    = ref_sum_re[16*carrier +: 16];
    wire [15:0] sum_im    = ref_sum_im[16*carrier +: 16];
    wire [10:0] distance  = ref_dist[11*carrier +: 11];
    wire [3:0]  kp        = cfg_kp[4*carrier +: 4];
    wire [4:0]  kf        = cfg_kf[5*carrier +: 5];
    wire        abort     = kill_padded[carrier];

    // A cleared carrier reads zero state, and a first header starts
    // from zero whatever the state holds.
    wire        use_state = loaded_padded[carrier] & (kind != 2'd3);
    wire [31:0] theta     = theta_all[32*carrier +: 32];
    wire [31:0] frequency = frequency_all[32*carrier +: 32];

    // --------------------------------------------------------------
    // CORDIC and recursion
    // --------------------------------------------------------------

    wire        cordic_run;
    wire [3:0]  cordic_iteration;
    wire [15:0] angle;
    wire        push;
    wire        theta_write;
    wire        frequency_write;
    wire [31:0] result;
    wire [31:0] state_value;
    wire [31:0] step;

    cpr_cordic u_cordic (
        .clk       (clk),
        .test_mode (test_mode),
        .load      (take & (kind != 2'd2)),
        .run       (cordic_run),
        .iteration (cordic_iteration),
        .sum_re    (sum_re),
        .sum_im    (sum_im),
        .angle     (angle)
    );

    cpr_recursion u_recursion (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .start            (take),
        .abort            (abort),
        .kind             (kind),
        .use_state        (use_state),
        .first_pilot      (pilot_padded[carrier]),
        .after_header     (header_padded[carrier]),
        .theta            (theta),
        .frequency        (frequency),
        .distance         (distance),
        .kp               (kp),
        .kf               (kf),
        .angle            (angle),
        .active           (engine_active),
        .last             (engine_last),
        .cordic_run       (cordic_run),
        .cordic_iteration (cordic_iteration),
        .push             (push),
        .theta_write      (theta_write),
        .frequency_write  (frequency_write),
        .result           (result),
        .partial          (state_value),
        .step             (step)
    );

    // --------------------------------------------------------------
    // Per-carrier state and queues
    // --------------------------------------------------------------

    generate
        for (g = 0; g < CARRIERS; g = g + 1) begin : lane

            wire selected = (carrier == g);

            reg  [31:0] theta_state;
            reg  [31:0] frequency_state;
            reg         loaded;
            reg         pilot_next;
            reg         header_last;
            wire        theta_clk;
            wire        frequency_clk;

            cpr_clock_gate u_theta_gate (
                .clk       (clk),
                .enable    (theta_write & selected),
                .test_mode (test_mode),
                .gated_clk (theta_clk)
            );

            cpr_clock_gate u_frequency_gate (
                .clk       (clk),
                .enable    (frequency_write & selected),
                .test_mode (test_mode),
                .gated_clk (frequency_clk)
            );

            always @(posedge theta_clk) begin
                theta_state <= state_value;
            end

            always @(posedge frequency_clk) begin
                frequency_state <= state_value;
            end

            // The state counts as written once f is, the last write
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    loaded      <= 1'b0;
                    pilot_next  <= 1'b0;
                    header_last <= 1'b0;
                end else if (clear[g]) begin
                    loaded      <= 1'b0;
                    pilot_next  <= 1'b0;
                    header_last <= 1'b0;
                end else if (frequency_write && selected) begin
                    loaded      <= 1'b1;
                    pilot_next  <= (kind == 2'd3);
                    header_last <= (kind != 2'd0);
                end
            end

            assign theta_all[32*g +: 32]     = theta_state;
            assign frequency_all[32*g +: 32] = frequency_state;
            assign state_valid[g]            = loaded;
            assign first_pilot[g]            = pilot_next;
            assign after_header[g]           = header_last;

            // The closed segment's own fields are read straight from the
            // carrier's record, which holds them for 300 symbols at least.
            cpr_descriptor_queue u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .test_mode  (test_mode),
                .flush      (kill[g]),
                .push       (push & selected),
                .push_start (ref_seg_start[11*g +: 11]),
                .push_len   (ref_seg_len[11*g +: 11]),
                .push_phase (result),
                .push_step  (step),
                .push_first (ref_seg_first[g]),
                .push_pls   (ref_seg_pls[7*g +: 7]),
                .push_next  (ref_next_start[11*g +: 11]),
                .pop        (desc_pop[g]),
                .head_valid (desc_valid[g]),
                .head_start (desc_start[11*g +: 11]),
                .head_len   (desc_len[11*g +: 11]),
                .head_phase (desc_phase[32*g +: 32]),
                .head_step  (desc_step[32*g +: 32]),
                .head_first (desc_first[g]),
                .head_pls   (desc_pls[7*g +: 7]),
                .head_next  (desc_next[11*g +: 11]),
                .full       (queue_full[g])
            );

        end
    endgenerate

    assign work = candidate | engine_active | (|(ref_valid & ~queue_full)) | (|desc_pop);

endmodule
