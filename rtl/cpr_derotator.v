// ==============================================================
// cpr_derotator.v  Segment reader, phase interpolator, derotator
// ==============================================================

module cpr_derotator #(
    parameter CARRIERS = 6
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire [CARRIERS-1:0]    clear,
    input  wire [CARRIERS-1:0]    drain,

    input  wire [CARRIERS-1:0]    desc_valid,
    input  wire [11*CARRIERS-1:0] desc_start,
    input  wire [11*CARRIERS-1:0] desc_len,
    input  wire [32*CARRIERS-1:0] desc_phase,
    input  wire [32*CARRIERS-1:0] desc_step,
    input  wire [CARRIERS-1:0]    desc_first,
    input  wire [7*CARRIERS-1:0]  desc_pls,
    input  wire [11*CARRIERS-1:0] desc_next,
    output wire [CARRIERS-1:0]    desc_pop,

    input  wire [12*CARRIERS-1:0] occupancy,
    output reg  [CARRIERS-1:0]    rot_rd_req,
    output reg  [8:0]             rot_rd_addr,
    input  wire [CARRIERS-1:0]    rot_rd_grant,
    input  wire [64*CARRIERS-1:0] cap_data,
    output reg  [CARRIERS-1:0]    rel_load,
    output reg  [11:0]            rel_index,
    output wire [CARRIERS-1:0]    rot_busy,
    output wire                   busy,

    output wire                   out_valid,
    input  wire                   out_ready,
    output wire [2:0]             out_carrier,
    output wire [9:0]             out_i,
    output wire [9:0]             out_q,
    output wire                   out_frame_start,
    output wire                   out_slot_start,
    output wire [6:0]             out_pls_code
);

    // Three words may be in flight from request to serializer: one in
    // the serializer and two in the word queue.
    localparam WORDS       = 3;
    localparam QUEUE_BITS  = 4;
    localparam QUEUE_SPACE = (1 << QUEUE_BITS) + 1;

    // ==========================================================
    // Shared pipeline registers
    // ==========================================================

    // read request
    reg  [2:0]  request_carrier;
    reg  [1:0]  request_lane_first;
    reg  [2:0]  request_count;
    reg         request_last;
    reg         request_first_word;
    wire        request_valid;
    wire        granted;

    assign request_valid = |rot_rd_req;
    assign granted       = |(rot_rd_req & rot_rd_grant);

    // read in the macro, then in the capture register
    reg         read_valid;
    reg  [2:0]  read_carrier;
    reg  [1:0]  read_lane_first;
    reg  [2:0]  read_count;
    reg         read_first_word;
    reg         capture_valid;
    reg  [2:0]  capture_carrier;
    reg  [1:0]  capture_lane_first;
    reg  [2:0]  capture_count;
    reg         capture_first_word;

    // word queue
    reg                 queue_write_pointer;
    reg                 queue_read_pointer;
    wire [1:0]          queue_occupied;
    wire [127:0]        queue_data;
    wire [5:0]          queue_carrier;
    wire [3:0]          queue_lane_first;
    wire [5:0]          queue_count;
    wire [1:0]          queue_first_word;

    // serializer word
    reg                 head_valid;
    reg  [63:0]         head_data;
    reg  [2:0]          head_carrier;
    reg  [CARRIERS-1:0] head_select;
    reg  [1:0]          head_lane;
    reg  [2:0]          head_count;
    reg                 head_first;

    // symbol stages
    reg         phase_valid;
    reg  [10:0] phase_value;
    reg  [15:0] phase_symbol;
    reg  [2:0]  phase_carrier;
    reg         phase_frame_start;
    reg         phase_slot_start;
    reg  [6:0]  phase_pls;
    reg         index_valid;
    reg  [15:0] index_symbol;
    reg  [2:0]  index_carrier;
    reg         index_frame_start;
    reg         index_slot_start;
    reg  [6:0]  index_pls;
    reg         table_valid;
    reg  [2:0]  table_carrier;
    reg         table_frame_start;
    reg         table_slot_start;
    reg  [6:0]  table_pls;
    reg         rotate_valid;
    reg  [2:0]  rotate_carrier;
    reg         rotate_frame_start;
    reg         rotate_slot_start;
    reg  [6:0]  rotate_pls;

    // serializer phase
    reg  [15:0] work_high;
    reg  [15:0] work_low;
    reg         work_carry;
    reg  [31:0] work_step;
    reg  [6:0]  work_slot;
    reg  [6:0]  work_pls;
    reg         work_frame;
    wire        emit;
    wire [15:0] next_high;
    wire [15:0] next_low;
    wire        next_carry;
    wire [6:0]  next_slot;

    // per-carrier flags indexed by a three-bit carrier tag
    wire [7:0]  drain_tag;

    assign drain_tag = {{(8-CARRIERS){1'b0}}, drain};

    // ==========================================================
    // Carrier working state
    // ==========================================================

    wire [CARRIERS-1:0]    segment_active;
    wire [CARRIERS-1:0]    segment_pending;
    wire [CARRIERS-1:0]    candidate;
    wire [CARRIERS-1:0]    waiting;
    wire [9*CARRIERS-1:0]  word_all;
    wire [2*CARRIERS-1:0]  lane_first_all;
    wire [3*CARRIERS-1:0]  count_all;
    wire [CARRIERS-1:0]    last_all;
    wire [CARRIERS-1:0]    first_word_all;
    wire [11*CARRIERS-1:0] next_all;
    wire [32*CARRIERS-1:0] segment_phase_all;
    wire [32*CARRIERS-1:0] segment_step_all;
    wire [CARRIERS-1:0]    segment_first_all;
    wire [7*CARRIERS-1:0]  segment_pls_all;
    wire [16*CARRIERS-1:0] high_all;
    wire [16*CARRIERS-1:0] low_all;
    wire [CARRIERS-1:0]    carry_all;
    wire [32*CARRIERS-1:0] step_all;
    wire [7*CARRIERS-1:0]  slot_all;
    wire [7*CARRIERS-1:0]  pls_all;

    genvar c;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_carrier
            reg        active;
            reg        pending;
            reg        first_word;
            reg [8:0]  word;
            reg [1:0]  lane;
            reg [10:0] remaining;
            reg [10:0] next_start;
            reg [31:0] segment_phase;
            reg [31:0] segment_step;
            reg        segment_first;
            reg [6:0]  segment_pls;
            reg [15:0] high;
            reg [15:0] low;
            reg        carry;
            reg [31:0] step;
            reg [6:0]  slot;
            reg [6:0]  pls;

            wire       stop;
            wire       load;
            wire       grant;
            wire [2:0] available;
            wire       last;
            wire       emit_here;

            assign stop      = drain[c] | clear[c];
            assign load      = desc_valid[c] & ~active & ~pending & ~stop;
            assign grant     = rot_rd_req[c] & rot_rd_grant[c];
            assign available = 3'd4 - {1'b0, lane};
            assign last      = (remaining <= {8'd0, available});
            assign emit_here = emit & head_select[c];

            // Control
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active     <= 1'b0;
                    pending    <= 1'b0;
                    first_word <= 1'b0;
                end else if (stop) begin
                    active     <= 1'b0;
                    pending    <= 1'b0;
                    first_word <= 1'b0;
                end else if (load) begin
                    active     <= (desc_len[11*c +: 11] != 11'd0);
                    pending    <= (desc_len[11*c +: 11] != 11'd0);
                    first_word <= 1'b1;
                end else begin
                    if (grant & last)
                        active <= 1'b0;
                    if (grant)
                        first_word <= 1'b0;
                    if (emit_here & head_first)
                        pending <= 1'b0;
                end
            end

            // Descriptor copy
            wire descriptor_clk;

            cpr_clock_gate u_descriptor_gate (
                .clk       (clk),
                .enable    (load),
                .test_mode (test_mode),
                .gated_clk (descriptor_clk)
            );

            always @(posedge descriptor_clk) begin
                next_start    <= desc_next[11*c +: 11];
                segment_phase <= desc_phase[32*c +: 32];
                segment_step  <= desc_step[32*c +: 32];
                segment_first <= desc_first[c];
                segment_pls   <= desc_pls[7*c +: 7];
            end

            // Read position
            wire position_clk;

            cpr_clock_gate u_position_gate (
                .clk       (clk),
                .enable    (load | rot_rd_req[c]),
                .test_mode (test_mode),
                .gated_clk (position_clk)
            );

            always @(posedge position_clk) begin
                if (load) begin
                    word      <= desc_start[11*c+2 +: 9];
                    lane      <= desc_start[11*c +: 2];
                    remaining <= desc_len[11*c +: 11];
                end else if (grant) begin
                    word      <= word + 9'd1;
                    lane      <= 2'd0;
                    remaining <= remaining - {8'd0, available};
                end
            end

            // Symbol phase
            wire symbol_clk;

            cpr_clock_gate u_symbol_gate (
                .clk       (clk),
                .enable    (emit_here),
                .test_mode (test_mode),
                .gated_clk (symbol_clk)
            );

            always @(posedge symbol_clk) begin
                high  <= next_high;
                low   <= next_low;
                carry <= next_carry;
                step  <= work_step;
                slot  <= next_slot;
                pls   <= work_pls;
            end

            assign desc_pop[c]          = load;
            assign segment_active[c]    = active;
            assign segment_pending[c]   = pending;
            assign candidate[c]         = active & ~stop & ~grant;
            assign waiting[c]           = active & ~stop;
            assign last_all[c]          = last;
            assign first_word_all[c]    = first_word;
            assign segment_first_all[c] = segment_first;
            assign carry_all[c]         = carry;

            assign word_all[9*c +: 9]            = word;
            assign lane_first_all[2*c +: 2]      = lane;
            assign count_all[3*c +: 3]           = last ? remaining[2:0] : available;
            assign next_all[11*c +: 11]          = next_start;
            assign segment_phase_all[32*c +: 32] = segment_phase;
            assign segment_step_all[32*c +: 32]  = segment_step;
            assign segment_pls_all[7*c +: 7]     = segment_pls;
            assign high_all[16*c +: 16]          = high;
            assign low_all[16*c +: 16]           = low;
            assign step_all[32*c +: 32]          = step;
            assign slot_all[7*c +: 7]            = slot;
            assign pls_all[7*c +: 7]             = pls;
        end
    endgenerate

    // ==========================================================
    // Arbitration
    // ==========================================================

    // Every pair is compared at once, so the winner is one comparator
    // and an AND deep. A carrier whose read is refused in this cycle
    // goes behind the others, so that a busy macro does not block the
    // rest. The lower carrier wins a tie.
    wire [CARRIERS-1:0]          refused;
    wire [CARRIERS*CARRIERS-1:0] beats;

    assign refused = rot_rd_req & ~rot_rd_grant;

    genvar d;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_row
            for (d = 0; d < CARRIERS; d = d + 1) begin : g_column
                if (c < d) begin : g_lower
                    assign beats[CARRIERS*c + d] = ~candidate[d] | (~refused[c] & refused[d]) |
                        (~(refused[c] & ~refused[d]) & (occupancy[12*c +: 12] >= occupancy[12*d +: 12]));
                end else if (c > d) begin : g_upper
                    assign beats[CARRIERS*c + d] = ~candidate[d] | (~refused[c] & refused[d]) |
                        (~(refused[c] & ~refused[d]) & (occupancy[12*c +: 12] > occupancy[12*d +: 12]));
                end else begin : g_self
                    assign beats[CARRIERS*c + d] = candidate[c];
                end
            end
        end
    endgenerate

    wire [CARRIERS-1:0] winner;

    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_winner
            assign winner[c] = &beats[CARRIERS*c +: CARRIERS];
        end
    endgenerate

    // Room for the words and symbols in flight, summed as a tree
    wire [2:0] request_lanes;
    wire [2:0] read_lanes;
    wire [2:0] capture_lanes;
    wire [2:0] queue_lanes_0;
    wire [2:0] queue_lanes_1;
    wire [2:0] head_lanes;
    wire [2:0] stage_lanes;
    wire [3:0] lanes_a;
    wire [3:0] lanes_b;
    wire [3:0] lanes_c;
    wire [4:0] lanes_ab;
    wire [4:0] lanes_cd;
    wire [5:0] in_flight;
    wire [2:0] words_in_flight;

    assign request_lanes = request_valid ? request_count : 3'd0;
    assign read_lanes    = read_valid ? read_count : 3'd0;
    assign capture_lanes = capture_valid ? capture_count : 3'd0;
    assign queue_lanes_0 = queue_occupied[0] ? queue_count[2:0] : 3'd0;
    assign queue_lanes_1 = queue_occupied[1] ? queue_count[5:3] : 3'd0;
    assign head_lanes    = head_valid ? head_count : 3'd0;
    assign stage_lanes   = {2'd0, phase_valid} + {2'd0, index_valid} +
                           {2'd0, table_valid} + {2'd0, rotate_valid};

    assign lanes_a   = {1'b0, request_lanes} + {1'b0, read_lanes};
    assign lanes_b   = {1'b0, capture_lanes} + {1'b0, queue_lanes_0};
    assign lanes_c   = {1'b0, queue_lanes_1} + {1'b0, head_lanes};
    assign lanes_ab  = {1'b0, lanes_a} + {1'b0, lanes_b};
    assign lanes_cd  = {1'b0, lanes_c} + {2'd0, stage_lanes};
    assign in_flight = {1'b0, lanes_ab} + {1'b0, lanes_cd};

    assign words_in_flight = {2'd0, request_valid} + {2'd0, read_valid} + {2'd0, capture_valid} +
                             {2'd0, queue_occupied[0]} + {2'd0, queue_occupied[1]} + {2'd0, head_valid};

    wire [QUEUE_BITS+1:0] queue_level;
    wire                  room;
    wire                  issue;

    assign room  = ({1'b0, in_flight} + {1'b0, queue_level} + 7'd4 <= QUEUE_SPACE) &
                   (words_in_flight < WORDS);
    assign issue = room & (|winner);

    // Winner's read position
    reg [8:0] pick_word;
    reg [2:0] pick_carrier;
    reg [1:0] pick_lane_first;
    reg [2:0] pick_count;
    reg       pick_last;
    reg       pick_first_word;
    integer   k;

    always @(*) begin
        pick_word       = 9'd0;
        pick_carrier    = 3'd0;
        pick_lane_first = 2'd0;
        pick_count      = 3'd0;
        pick_last       = 1'b0;
        pick_first_word = 1'b0;
        for (k = 0; k < CARRIERS; k = k + 1) begin
            pick_word       = pick_word | ({9{winner[k]}} & word_all[9*k +: 9]);
            pick_carrier    = pick_carrier | ({3{winner[k]}} & k[2:0]);
            pick_lane_first = pick_lane_first | ({2{winner[k]}} & lane_first_all[2*k +: 2]);
            pick_count      = pick_count | ({3{winner[k]}} & count_all[3*k +: 3]);
            pick_last       = pick_last | (winner[k] & last_all[k]);
            pick_first_word = pick_first_word | (winner[k] & first_word_all[k]);
        end
    end

    // ==========================================================
    // Read request and release
    // ==========================================================

    // A refused read is asked again in the next cycle, once, so that a
    // refusal every other cycle cannot starve a carrier. If the retry
    // is refused too, the carrier goes through arbitration again.
    reg  retry;
    wire hold;

    assign hold = |(refused & ~drain & ~clear) & ~retry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_rd_req <= {CARRIERS{1'b0}};
            retry      <= 1'b0;
        end else begin
            retry <= hold;
            if (hold)
                rot_rd_req <= rot_rd_req;
            else if (issue)
                rot_rd_req <= winner;
            else
                rot_rd_req <= {CARRIERS{1'b0}};
        end
    end

    wire request_clk;

    cpr_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (|waiting),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        if (!hold) begin
            rot_rd_addr        <= pick_word;
            request_carrier    <= pick_carrier;
            request_lane_first <= pick_lane_first;
            request_count      <= pick_count;
            request_last       <= pick_last;
            request_first_word <= pick_first_word;
        end
    end

    // The release moves as soon as the read is granted, because the
    // macro has taken the address at the end of the grant cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_load  <= {CARRIERS{1'b0}};
            rel_index <= 12'd0;
        end else begin
            rel_load <= rot_rd_req & rot_rd_grant & ~drain & ~clear;
            if (request_valid) begin
                if (request_last)
                    rel_index <= {1'b0, next_all[11*request_carrier +: 11]};
                else
                    rel_index <= {1'b0, rot_rd_addr + 9'd1, 2'b00};
            end
        end
    end

    // ==========================================================
    // Read pipeline
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_valid    <= granted & ~drain_tag[request_carrier];
            capture_valid <= read_valid & ~drain_tag[read_carrier];
        end
    end

    always @(posedge clk) begin
        if (request_valid) begin
            read_carrier    <= request_carrier;
            read_lane_first <= request_lane_first;
            read_count      <= request_count;
            read_first_word <= request_first_word;
        end
        if (read_valid) begin
            capture_carrier    <= read_carrier;
            capture_lane_first <= read_lane_first;
            capture_count      <= read_count;
            capture_first_word <= read_first_word;
        end
    end

    // ==========================================================
    // Bank mux and word queue
    // ==========================================================

    wire        word_arrives;
    wire [63:0] bank_data;
    wire        head_drop;
    wire        head_done;
    wire        pop;
    wire        head_free;
    wire        from_queue;
    wire        bypass;
    wire        enqueue;

    assign word_arrives = capture_valid & ~drain_tag[capture_carrier];
    assign bank_data    = cap_data[64*capture_carrier +: 64];

    assign head_free  = ~head_valid | pop;
    assign from_queue = head_free & (|queue_occupied);
    assign bypass     = head_free & ~(|queue_occupied) & word_arrives;
    assign enqueue    = word_arrives & ~bypass;

    genvar w;
    generate
        for (w = 0; w < 2; w = w + 1) begin : g_queue
            reg        occupied;
            reg [63:0] data;
            reg [2:0]  carrier;
            reg [1:0]  lane_first;
            reg [2:0]  count;
            reg        first_word;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    occupied <= 1'b0;
                else if (enqueue & (queue_write_pointer == w))
                    occupied <= 1'b1;
                else if (from_queue & (queue_read_pointer == w))
                    occupied <= 1'b0;
            end

            // written on every arriving word, so the gate does not wait
            // for the serializer's pop
            wire entry_clk;

            cpr_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (capture_valid & (queue_write_pointer == w)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data       <= bank_data;
                carrier    <= capture_carrier;
                lane_first <= capture_lane_first;
                count      <= capture_count;
                first_word <= capture_first_word;
            end

            assign queue_occupied[w]          = occupied;
            assign queue_data[64*w +: 64]     = data;
            assign queue_carrier[3*w +: 3]    = carrier;
            assign queue_lane_first[2*w +: 2] = lane_first;
            assign queue_count[3*w +: 3]      = count;
            assign queue_first_word[w]        = first_word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_pointer <= 1'b0;
            queue_read_pointer  <= 1'b0;
        end else begin
            if (enqueue)
                queue_write_pointer <= ~queue_write_pointer;
            if (from_queue)
                queue_read_pointer <= ~queue_read_pointer;
        end
    end

    // ==========================================================
    // Serializer word
    // ==========================================================

    wire [63:0]         load_data;
    wire [2:0]          load_carrier;
    wire [1:0]          load_lane_first;
    wire [2:0]          load_count;
    wire                load_first_word;
    wire                head_load;
    reg  [CARRIERS-1:0] load_select;
    integer             j;

    // The next word is chosen from registers alone, and only the load
    // strobe waits for the serializer's pop.
    wire queue_ready;

    assign queue_ready     = |queue_occupied;
    assign head_load       = from_queue | bypass;
    assign load_data       = queue_ready ? queue_data[64*queue_read_pointer +: 64] : bank_data;
    assign load_carrier    = queue_ready ? queue_carrier[3*queue_read_pointer +: 3] : capture_carrier;
    assign load_lane_first = queue_ready ? queue_lane_first[2*queue_read_pointer +: 2] : capture_lane_first;
    assign load_count      = queue_ready ? queue_count[3*queue_read_pointer +: 3] : capture_count;
    assign load_first_word = queue_ready ? queue_first_word[queue_read_pointer] : capture_first_word;

    always @(*) begin
        for (j = 0; j < CARRIERS; j = j + 1)
            load_select[j] = (load_carrier == j[2:0]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            head_lane   <= 2'd0;
            head_count  <= 3'd0;
            head_first  <= 1'b0;
            head_select <= {CARRIERS{1'b0}};
        end else if (head_load) begin
            head_valid  <= 1'b1;
            head_lane   <= load_lane_first;
            head_count  <= load_count;
            head_first  <= load_first_word;
            head_select <= load_select;
        end else if (pop) begin
            head_valid  <= 1'b0;
            head_count  <= 3'd0;
            head_select <= {CARRIERS{1'b0}};
        end else if (emit) begin
            head_lane  <= head_lane + 2'd1;
            head_count <= head_count - 3'd1;
            head_first <= 1'b0;
        end
    end

    wire head_clk;

    cpr_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        head_data    <= load_data;
        head_carrier <= load_carrier;
    end

    // words of a draining carrier leave the serializer one a cycle, unread
    assign head_drop = |(head_select & drain);
    assign head_done = (head_count == 3'd1);
    assign emit      = head_valid & ~head_drop;
    assign pop       = head_valid & (head_drop | head_done);

    // ==========================================================
    // Phase accumulation
    // ==========================================================

    // The carrier's phase state is copied into the work registers when
    // its word reaches the serializer, so the carrier mux stays out of
    // the accumulation loop. A word that follows its own carrier takes
    // the values being written back in the same cycle.
    reg [15:0] select_high;
    reg [15:0] select_low;
    reg        select_carry;
    reg [31:0] select_step;
    reg [6:0]  select_slot;
    reg [6:0]  select_pls;
    reg [31:0] select_segment_phase;
    reg [31:0] select_segment_step;
    reg [6:0]  select_segment_pls;
    reg        select_segment_first;
    integer    i;

    always @(*) begin
        select_high          = 16'd0;
        select_low           = 16'd0;
        select_carry         = 1'b0;
        select_step          = 32'd0;
        select_slot          = 7'd0;
        select_pls           = 7'd0;
        select_segment_phase = 32'd0;
        select_segment_step  = 32'd0;
        select_segment_pls   = 7'd0;
        select_segment_first = 1'b0;
        for (i = 0; i < CARRIERS; i = i + 1) begin
            select_high          = select_high | ({16{load_select[i]}} & high_all[16*i +: 16]);
            select_low           = select_low | ({16{load_select[i]}} & low_all[16*i +: 16]);
            select_carry         = select_carry | (load_select[i] & carry_all[i]);
            select_step          = select_step | ({32{load_select[i]}} & step_all[32*i +: 32]);
            select_slot          = select_slot | ({7{load_select[i]}} & slot_all[7*i +: 7]);
            select_pls           = select_pls | ({7{load_select[i]}} & pls_all[7*i +: 7]);
            select_segment_phase = select_segment_phase | ({32{load_select[i]}} & segment_phase_all[32*i +: 32]);
            select_segment_step  = select_segment_step | ({32{load_select[i]}} & segment_step_all[32*i +: 32]);
            select_segment_pls   = select_segment_pls | ({7{load_select[i]}} & segment_pls_all[7*i +: 7]);
            select_segment_first = select_segment_first | (load_select[i] & segment_first_all[i]);
        end
    end

    // Values for a word that enters the serializer. They depend on
    // registers only, and the late load strobe picks them last.
    wire        follow;
    wire [15:0] load_high;
    wire [15:0] load_low;
    wire        load_carry;
    wire [31:0] load_step;
    wire [6:0]  load_slot;
    wire [6:0]  load_pls;
    wire        load_frame;

    assign follow = emit & (head_carrier == load_carrier);

    assign load_high  = load_first_word ? select_segment_phase[31:16] : follow ? next_high : select_high;
    assign load_low   = load_first_word ? select_segment_phase[15:0] : follow ? next_low : select_low;
    assign load_carry = load_first_word ? 1'b0 : follow ? next_carry : select_carry;
    assign load_step  = load_first_word ? select_segment_step : follow ? work_step : select_step;
    assign load_slot  = load_first_word ? 7'd0 : follow ? next_slot : select_slot;
    assign load_pls   = load_first_word ? select_segment_pls : follow ? work_pls : select_pls;
    assign load_frame = load_first_word & select_segment_first;

    wire work_clk;

    cpr_clock_gate u_work_gate (
        .clk       (clk),
        .enable    (head_load | emit),
        .test_mode (test_mode),
        .gated_clk (work_clk)
    );

    always @(posedge work_clk) begin
        if (head_load) begin
            work_high  <= load_high;
            work_low   <= load_low;
            work_carry <= load_carry;
            work_step  <= load_step;
            work_slot  <= load_slot;
            work_pls   <= load_pls;
            work_frame <= load_frame;
        end else begin
            work_high  <= next_high;
            work_low   <= next_low;
            work_carry <= next_carry;
            work_slot  <= next_slot;
            work_frame <= 1'b0;
        end
    end

    // The accumulator is kept as two halves, and the carry out of the
    // low half enters the high half one symbol later, so both adds are
    // 16 bits wide.
    wire [10:0] phase_top;

    assign {next_carry, next_low} = {1'b0, work_low} + {1'b0, work_step[15:0]};
    assign next_high              = work_high + work_step[31:16] + {15'd0, work_carry};
    assign next_slot              = (work_slot == 7'd89) ? 7'd0 : work_slot + 7'd1;

    // accumulator bits 31:21 with the pending carry included
    assign phase_top              = work_high[15:5] + {10'd0, work_carry & (&work_high[4:0])};

    // ==========================================================
    // Symbol pipeline
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid  <= 1'b0;
            index_valid  <= 1'b0;
            table_valid  <= 1'b0;
            rotate_valid <= 1'b0;
        end else begin
            phase_valid  <= emit;
            index_valid  <= phase_valid & ~drain_tag[phase_carrier];
            table_valid  <= index_valid & ~drain_tag[index_carrier];
            rotate_valid <= table_valid & ~drain_tag[table_carrier];
        end
    end

    // Phase
    wire phase_clk;

    cpr_clock_gate u_phase_gate (
        .clk       (clk),
        .enable    (emit),
        .test_mode (test_mode),
        .gated_clk (phase_clk)
    );

    always @(posedge phase_clk) begin
        phase_value       <= phase_top;
        phase_symbol      <= head_data[16*head_lane +: 16];
        phase_carrier     <= head_carrier;
        phase_frame_start <= work_frame;
        phase_slot_start  <= (work_slot == 7'd0);
        phase_pls         <= work_pls;
    end

    // Table index
    wire index_clk;

    cpr_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (phase_valid),
        .test_mode (test_mode),
        .gated_clk (index_clk)
    );

    always @(posedge index_clk) begin
        index_symbol      <= phase_symbol;
        index_carrier     <= phase_carrier;
        index_frame_start <= phase_frame_start;
        index_slot_start  <= phase_slot_start;
        index_pls         <= phase_pls;
    end

    // Sine and cosine
    wire table_clk;

    cpr_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (index_valid),
        .test_mode (test_mode),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk) begin
        table_carrier     <= index_carrier;
        table_frame_start <= index_frame_start;
        table_slot_start  <= index_slot_start;
        table_pls         <= index_pls;
    end

    wire        sine_negative;
    wire        cosine_negative;
    wire [10:0] sine;
    wire [10:0] cosine;

    cpr_sincos u_sincos (
        .clk             (clk),
        .test_mode       (test_mode),
        .phase_load      (phase_valid),
        .phase           (phase_value),
        .table_load      (index_valid),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative),
        .sine            (sine),
        .cosine          (cosine)
    );

    // Rotation
    always @(posedge clk) begin
        if (table_valid) begin
            rotate_carrier     <= table_carrier;
            rotate_frame_start <= table_frame_start;
            rotate_slot_start  <= table_slot_start;
            rotate_pls         <= table_pls;
        end
    end

    wire [9:0] rotated_i;
    wire [9:0] rotated_q;

    cpr_rotator u_rotator (
        .clk             (clk),
        .test_mode       (test_mode),
        .symbol_load     (index_valid),
        .symbol_i        (index_symbol[15:8]),
        .symbol_q        (index_symbol[7:0]),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative),
        .product_load    (table_valid),
        .sine            (sine),
        .cosine          (cosine),
        .rotated_i       (rotated_i),
        .rotated_q       (rotated_q)
    );

    // ==========================================================
    // Output queue
    // ==========================================================

    wire        push;
    wire [31:0] push_data;
    wire [31:0] out_data;

    assign push      = rotate_valid & ~drain_tag[rotate_carrier];
    assign push_data = {rotate_frame_start, rotate_slot_start, rotate_pls,
                        rotate_carrier, rotated_i, rotated_q};

    cpr_output_queue #(
        .WIDTH     (32),
        .ADDR_BITS (QUEUE_BITS)
    ) u_output_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (push),
        .push_data (push_data),
        .level     (queue_level),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    assign out_frame_start = out_data[31];
    assign out_slot_start  = out_data[30];
    assign out_pls_code    = out_data[29:23];
    assign out_carrier     = out_data[22:20];
    assign out_i           = out_data[19:10];
    assign out_q           = out_data[9:0];

    // ==========================================================
    // Busy flags
    // ==========================================================

    reg [CARRIERS-1:0] carrier_busy;
    integer            m;

    always @(*) begin
        for (m = 0; m < CARRIERS; m = m + 1) begin
            carrier_busy[m] = segment_active[m] | segment_pending[m];
            carrier_busy[m] = carrier_busy[m] | rot_rd_req[m] | rel_load[m];
            carrier_busy[m] = carrier_busy[m] | (read_valid & (read_carrier == m[2:0]));
            carrier_busy[m] = carrier_busy[m] | (capture_valid & (capture_carrier == m[2:0]));
            carrier_busy[m] = carrier_busy[m] | (queue_occupied[0] & (queue_carrier[2:0] == m[2:0]));
            carrier_busy[m] = carrier_busy[m] | (queue_occupied[1] & (queue_carrier[5:3] == m[2:0]));
            carrier_busy[m] = carrier_busy[m] | head_select[m];
            carrier_busy[m] = carrier_busy[m] | (phase_valid & (phase_carrier == m[2:0]));
            carrier_busy[m] = carrier_busy[m] | (index_valid & (index_carrier == m[2:0]));
            carrier_busy[m] = carrier_busy[m] | (table_valid & (table_carrier == m[2:0]));
            carrier_busy[m] = carrier_busy[m] | (rotate_valid & (rotate_carrier == m[2:0]));
        end
    end

    assign rot_busy = carrier_busy;
    assign busy     = (|carrier_busy) | (queue_level != 0);

endmodule
