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
    output reg  [CARRIERS-1:0]    rot_busy,
    output reg                    busy,

    output wire                   out_valid,
    input  wire                   out_ready,
    output wire [2:0]             out_carrier,
    output wire [9:0]             out_i,
    output wire [9:0]             out_q,
    output wire                   out_frame_start,
    output wire                   out_slot_start,
    output wire [6:0]             out_pls_code
);

    // Words from the read request to the serializer
    localparam WORDS = 3;

    // Output queue entries besides the port register. Four keep the port
    // fed for the five cycles from the serializer to the port when the
    // serializer restarts after a stall.
    localparam QUEUE_DEPTH = 4;

    // ==========================================================
    // Shared registers and buses
    // ==========================================================

    wire [CARRIERS-1:0] stop;
    wire [CARRIERS-1:0] granted_carrier;
    wire                granted;
    wire                request_valid;

    assign stop            = drain | clear;
    assign granted_carrier = rot_rd_req & rot_rd_grant;
    assign granted         = |granted_carrier;
    assign request_valid   = |rot_rd_req;

    // read request
    reg  [1:0]  request_lane;
    reg  [2:0]  request_count;
    reg         request_last;
    reg  [10:0] request_remaining;

    // new read position of the requesting carrier
    wire [8:0]  update_word;
    wire [1:0]  update_lane;
    wire [10:0] update_remaining;
    wire        update_fresh;

    // read and capture stages
    reg  [CARRIERS-1:0] read_select;
    reg  [CARRIERS-1:0] capture_select;
    wire                capture_valid;

    // word buffers
    reg  [WORDS-1:0]          allocate_pointer;
    reg  [WORDS-1:0]          fill_pointer;
    reg  [WORDS-1:0]          read_pointer;
    reg  [WORDS-1:0]          allocated;
    reg  [WORDS-1:0]          filled;
    wire [CARRIERS*WORDS-1:0] buffer_carrier;
    wire [2*WORDS-1:0]        buffer_lane;
    wire [3*WORDS-1:0]        buffer_count;
    wire [WORDS-1:0]          buffer_first;
    wire [64*WORDS-1:0]       buffer_data;

    // serializer
    reg                 begun;
    reg  [CARRIERS-1:0] take_descriptor;
    reg  [CARRIERS-1:0] take_carrier;
    reg  [1:0]          work_lane;
    reg  [2:0]          work_left;
    wire                emit;
    wire                segment_start;
    wire [CARRIERS-1:0] current_carrier;
    wire [2:0]          left_now;
    reg  [15:0]         high_now;
    reg  [15:0]         low_now;
    reg                 carry_now;
    reg  [31:0]         step_now;
    reg  [6:0]          slot_symbol_now;
    reg  [6:0]          pls_now;
    reg                 frame_now;
    wire [15:0]         next_high;
    wire [15:0]         next_low;
    wire                next_carry;
    wire [6:0]          next_slot_symbol;

    // symbol stages
    reg                 index_valid;
    reg  [15:0]         index_symbol;
    reg  [CARRIERS-1:0] index_carrier;
    reg                 index_frame_start;
    reg                 index_slot_start;
    reg  [6:0]          index_pls;
    reg                 table_valid;
    reg  [15:0]         table_symbol;
    reg  [CARRIERS-1:0] table_carrier;
    reg                 table_frame_start;
    reg                 table_slot_start;
    reg  [6:0]          table_pls;
    reg                 rotate_valid;
    reg  [CARRIERS-1:0] rotate_carrier;
    reg                 rotate_frame_start;
    reg                 rotate_slot_start;
    reg  [6:0]          rotate_pls;
    wire [3:0]          queue_level;

    // ==========================================================
    // Carrier state
    // ==========================================================

    // A carrier starts a segment from the head descriptor and keeps it
    // in the queue until the segment's first symbol has left the
    // serializer, which takes phase0, step, PLS code and frame flag
    // from it. Only then is the head popped.
    wire [CARRIERS-1:0]    active;
    wire [CARRIERS-1:0]    fresh_all;
    wire [9*CARRIERS-1:0]  word_all;
    wire [2*CARRIERS-1:0]  lane_all;
    wire [11*CARRIERS-1:0] remaining_all;
    wire [11*CARRIERS-1:0] next_all;
    wire [16*CARRIERS-1:0] high_all;
    wire [16*CARRIERS-1:0] low_all;
    wire [CARRIERS-1:0]    carry_all;
    wire [32*CARRIERS-1:0] step_all;
    wire [7*CARRIERS-1:0]  slot_symbol_all;
    wire [7*CARRIERS-1:0]  pls_all;

    genvar c;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_carrier
            reg        segment_active;
            reg        holding;
            reg        pop;
            reg        fresh;
            reg [8:0]  word;
            reg [1:0]  lane;
            reg [10:0] remaining;
            reg [10:0] next_start;
            reg [15:0] high;
            reg [15:0] low;
            reg        carry;
            reg [6:0]  slot_symbol;
            reg [31:0] step;
            reg [6:0]  pls;
            wire       start;
            wire       empty;
            wire       serialized;

            assign start      = desc_valid[c] & ~segment_active & ~holding & ~stop[c];
            assign empty      = (desc_len[11*c +: 11] == 11'd0);
            assign serialized = emit & current_carrier[c];

            // Control
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    segment_active <= 1'b0;
                    holding        <= 1'b0;
                    pop            <= 1'b0;
                end else begin
                    pop <= (start & empty) | (serialized & segment_start);

                    if (stop[c])
                        segment_active <= 1'b0;
                    else if (start)
                        segment_active <= ~empty;
                    else if (granted_carrier[c] & request_last)
                        segment_active <= 1'b0;

                    if (stop[c] | pop)
                        holding <= 1'b0;
                    else if (start)
                        holding <= 1'b1;
                end
            end

            // Read position of the next word. The gate opens for every
            // request, and a refused one writes the carrier's own values
            // back through the update bus.
            wire position_clk;

            cpr_clock_gate u_position_gate (
                .clk       (clk),
                .enable    (start | rot_rd_req[c]),
                .test_mode (test_mode),
                .gated_clk (position_clk)
            );

            always @(posedge position_clk) begin
                if (start) begin
                    word      <= desc_start[11*c+2 +: 9];
                    lane      <= desc_start[11*c +: 2];
                    remaining <= desc_len[11*c +: 11];
                    fresh     <= 1'b1;
                end else begin
                    word      <= update_word;
                    lane      <= update_lane;
                    remaining <= update_remaining;
                    fresh     <= update_fresh;
                end
            end

            // Start of the following segment, for the release
            wire next_clk;

            cpr_clock_gate u_next_gate (
                .clk       (clk),
                .enable    (start),
                .test_mode (test_mode),
                .gated_clk (next_clk)
            );

            always @(posedge next_clk) begin
                next_start <= desc_next[11*c +: 11];
            end

            // Phase accumulator and slot count of the next symbol
            wire symbol_clk;

            cpr_clock_gate u_symbol_gate (
                .clk       (clk),
                .enable    (serialized),
                .test_mode (test_mode),
                .gated_clk (symbol_clk)
            );

            always @(posedge symbol_clk) begin
                high        <= next_high;
                low         <= next_low;
                carry       <= next_carry;
                slot_symbol <= next_slot_symbol;
            end

            // Segment constants, taken with the first symbol
            wire segment_clk;

            cpr_clock_gate u_segment_gate (
                .clk       (clk),
                .enable    (serialized & segment_start),
                .test_mode (test_mode),
                .gated_clk (segment_clk)
            );

            always @(posedge segment_clk) begin
                step <= step_now;
                pls  <= pls_now;
            end

            // no pop while the estimator flushes the carrier's queue
            assign desc_pop[c]  = pop & ~stop[c];
            assign active[c]    = segment_active;
            assign fresh_all[c] = fresh;
            assign carry_all[c] = carry;

            assign word_all[9*c +: 9]        = word;
            assign lane_all[2*c +: 2]        = lane;
            assign remaining_all[11*c +: 11] = remaining;
            assign next_all[11*c +: 11]      = next_start;
            assign high_all[16*c +: 16]      = high;
            assign low_all[16*c +: 16]       = low;
            assign step_all[32*c +: 32]      = step;
            assign slot_symbol_all[7*c +: 7] = slot_symbol;
            assign pls_all[7*c +: 7]         = pls;
        end
    endgenerate

    // ==========================================================
    // Arbitration
    // ==========================================================

    // The carrier with a request out this cycle is left out of the
    // comparison. If its read is refused a second time it is issued
    // again only when no other carrier waits, which puts it behind the
    // others without the grant entering the comparators.
    wire [CARRIERS-1:0]          other;
    wire [CARRIERS*CARRIERS-1:0] beats;
    wire [CARRIERS-1:0]          best;
    wire                         any_other;

    assign other     = active & ~stop & ~rot_rd_req;
    assign any_other = |other;

    // Every pair is compared once. The lower carrier wins a tie.
    genvar d;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_row
            for (d = 0; d < CARRIERS; d = d + 1) begin : g_column
                if (c < d) begin : g_pair
                    wire ahead;

                    assign ahead                 = (occupancy[12*c +: 12] >= occupancy[12*d +: 12]);
                    assign beats[CARRIERS*c + d] = ~other[d] | ahead;
                    assign beats[CARRIERS*d + c] = ~other[c] | ~ahead;
                end else if (c == d) begin : g_self
                    assign beats[CARRIERS*c + c] = other[c];
                end
            end

            assign best[c] = &beats[CARRIERS*c +: CARRIERS];
        end
    endgenerate

    wire [CARRIERS-1:0] refused;
    wire [CARRIERS-1:0] again;
    wire [CARRIERS-1:0] winner;
    wire                hold;
    wire                room;
    wire                issue;
    reg                 retry;

    // A refused read is asked again once in the next cycle
    assign refused = rot_rd_req & ~rot_rd_grant;
    assign again   = refused & active & ~stop;
    assign hold    = (|(refused & ~stop)) & ~retry;
    assign winner  = any_other ? best : again;
    assign issue   = room & (any_other | (|again));

    // Read position of the best other carrier
    reg [8:0]  pick_word;
    reg [1:0]  pick_lane;
    reg [10:0] pick_remaining;
    integer    k;

    always @(*) begin
        pick_word      = 9'd0;
        pick_lane      = 2'd0;
        pick_remaining = 11'd0;
        for (k = 0; k < CARRIERS; k = k + 1) begin
            pick_word      = pick_word | ({9{best[k]}} & word_all[9*k +: 9]);
            pick_lane      = pick_lane | ({2{best[k]}} & lane_all[2*k +: 2]);
            pick_remaining = pick_remaining | ({11{best[k]}} & remaining_all[11*k +: 11]);
        end
    end

    wire [2:0] available;
    wire       pick_last;
    wire [2:0] pick_count;

    assign available  = 3'd4 - {1'b0, pick_lane};
    assign pick_last  = (pick_remaining <= {8'd0, available});
    assign pick_count = pick_last ? pick_remaining[2:0] : available;

    // ==========================================================
    // Issue rule
    // ==========================================================

    // A word is issued while fewer than three words are between the read
    // request and the end of the serializer. The serializer keeps at most
    // five symbols in the stages, the queue and the port register, and
    // two words hold at most eight, so the 17 symbol places of the queue
    // rule always have room for the new word as well.
    wire [2:0] words_in_flight;

    assign words_in_flight = {2'd0, request_valid} + {2'd0, allocated[0]} + {2'd0, allocated[1]} +
                             {2'd0, allocated[2]};

    assign room = (words_in_flight < WORDS);

    // ==========================================================
    // Read request
    // ==========================================================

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

    // A carrier issued again after a second refusal keeps the position
    // already held here.
    wire request_clk;

    cpr_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (any_other),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        if (!hold) begin
            rot_rd_addr       <= pick_word;
            request_lane      <= pick_lane;
            request_count     <= pick_count;
            request_last      <= pick_last;
            request_remaining <= pick_remaining;
        end
    end

    // Values of the requesting carrier
    reg        select_fresh;
    reg [10:0] select_next;
    integer    m;

    always @(*) begin
        select_fresh = 1'b0;
        select_next  = 11'd0;
        for (m = 0; m < CARRIERS; m = m + 1) begin
            select_fresh = select_fresh | (rot_rd_req[m] & fresh_all[m]);
            select_next  = select_next | ({11{rot_rd_req[m]}} & next_all[11*m +: 11]);
        end
    end

    assign update_word      = granted ? rot_rd_addr + 9'd1 : rot_rd_addr;
    assign update_lane      = granted ? 2'd0 : request_lane;
    assign update_remaining = granted ? request_remaining - {8'd0, request_count} : request_remaining;
    assign update_fresh     = ~granted & select_fresh;

    // ==========================================================
    // Release
    // ==========================================================

    // The release moves as soon as the read is granted, because the
    // macro has taken the address at the end of the grant cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rel_load <= {CARRIERS{1'b0}};
        else
            rel_load <= granted_carrier & ~stop;
    end

    wire release_clk;

    cpr_clock_gate u_release_gate (
        .clk       (clk),
        .enable    (request_valid),
        .test_mode (test_mode),
        .gated_clk (release_clk)
    );

    always @(posedge release_clk) begin
        if (request_last)
            rel_index <= {1'b0, select_next};
        else
            rel_index <= {1'b0, rot_rd_addr + 9'd1, 2'b00};
    end

    // ==========================================================
    // Read pipeline
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select    <= {CARRIERS{1'b0}};
            capture_select <= {CARRIERS{1'b0}};
        end else begin
            read_select    <= granted_carrier;
            capture_select <= read_select;
        end
    end

    assign capture_valid = |capture_select;

    // Bank mux
    reg [63:0] bank_data;
    integer    n;

    always @(*) begin
        bank_data = 64'd0;
        for (n = 0; n < CARRIERS; n = n + 1)
            bank_data = bank_data | ({64{capture_select[n]}} & cap_data[64*n +: 64]);
    end

    // ==========================================================
    // Word buffers
    // ==========================================================

    // A buffer is taken at the grant, when the request's values are
    // written, and filled two cycles later from the bank mux. Every
    // granted word reaches the serializer, which drops the words of a
    // draining carrier.
    genvar w;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : g_buffer
            reg [CARRIERS-1:0] carrier;
            reg [1:0]          lane;
            reg [2:0]          count;
            reg                first;
            reg [63:0]         data;

            // Written for every request, granted or not, since only a
            // grant marks the buffer taken.
            wire meta_clk;

            cpr_clock_gate u_meta_gate (
                .clk       (clk),
                .enable    (request_valid & allocate_pointer[w]),
                .test_mode (test_mode),
                .gated_clk (meta_clk)
            );

            always @(posedge meta_clk) begin
                carrier <= rot_rd_req;
                lane    <= request_lane;
                count   <= request_count;
                first   <= select_fresh;
            end

            wire data_clk;

            cpr_clock_gate u_data_gate (
                .clk       (clk),
                .enable    (capture_valid & fill_pointer[w]),
                .test_mode (test_mode),
                .gated_clk (data_clk)
            );

            always @(posedge data_clk) begin
                data <= bank_data;
            end

            assign buffer_carrier[CARRIERS*w +: CARRIERS] = carrier;
            assign buffer_lane[2*w +: 2]                  = lane;
            assign buffer_count[3*w +: 3]                 = count;
            assign buffer_first[w]                        = first;
            assign buffer_data[64*w +: 64]                = data;
        end
    endgenerate

    // ==========================================================
    // Serializer
    // ==========================================================

    reg [1:0] current_lane;
    reg [2:0] current_count;
    integer   p;

    always @(*) begin
        current_lane  = 2'd0;
        current_count = 3'd0;
        for (p = 0; p < WORDS; p = p + 1) begin
            current_lane  = current_lane | ({2{read_pointer[p]}} & buffer_lane[2*p +: 2]);
            current_count = current_count | ({3{read_pointer[p]}} & buffer_count[3*p +: 3]);
        end
    end

    // The serializer waits while the stages, the queue and the port
    // register hold as many symbols as the queue and the port can take.
    wire [3:0] symbols_moving;
    wire       word_ready;
    wire       word_drop;
    wire       space;
    wire       word_done;
    wire [1:0] lane_now;

    assign symbols_moving = {3'd0, index_valid} + {3'd0, table_valid} + {3'd0, rotate_valid} + queue_level;
    assign word_ready     = |(read_pointer & filled);
    assign word_drop      = word_ready & (|(current_carrier & drain));
    assign space          = (symbols_moving <= QUEUE_DEPTH);
    assign emit           = word_ready & ~word_drop & space;
    assign lane_now       = begun ? work_lane : current_lane;
    assign left_now       = begun ? work_left : current_count;
    assign word_done      = word_drop | (emit & (left_now == 3'd1));

    // Accumulator of the word's carrier, or the head descriptor for the
    // first symbol of a segment
    integer j;

    always @(*) begin
        high_now        = 16'd0;
        low_now         = 16'd0;
        carry_now       = 1'b0;
        step_now        = 32'd0;
        slot_symbol_now = 7'd0;
        pls_now         = 7'd0;
        frame_now       = 1'b0;
        for (j = 0; j < CARRIERS; j = j + 1) begin
            if (take_descriptor[j]) begin
                high_now  = high_now | desc_phase[32*j+16 +: 16];
                low_now   = low_now | desc_phase[32*j +: 16];
                step_now  = step_now | desc_step[32*j +: 32];
                pls_now   = pls_now | desc_pls[7*j +: 7];
                frame_now = frame_now | desc_first[j];
            end
            if (take_carrier[j]) begin
                high_now        = high_now | high_all[16*j +: 16];
                low_now         = low_now | low_all[16*j +: 16];
                carry_now       = carry_now | carry_all[j];
                step_now        = step_now | step_all[32*j +: 32];
                slot_symbol_now = slot_symbol_now | slot_symbol_all[7*j +: 7];
                pls_now         = pls_now | pls_all[7*j +: 7];
            end
        end
    end

    // The accumulator is kept as two halves, and the carry out of the
    // low half enters the high half one symbol later, so that both adds
    // are 16 bits wide.
    wire carry_at_table;

    assign {next_carry, next_low} = {1'b0, low_now} + {1'b0, step_now[15:0]};
    assign next_high              = high_now + step_now[31:16] + {15'd0, carry_now};
    assign next_slot_symbol       = (slot_symbol_now == 7'd89) ? 7'd0 : slot_symbol_now + 7'd1;

    // the pending carry reaches bit 21 only through ones in bits 20:16
    assign carry_at_table = carry_now & (&high_now[4:0]);

    // Symbol of the current lane
    reg [15:0] symbol_now;
    integer    q;
    integer    r;

    always @(*) begin
        symbol_now = 16'd0;
        for (q = 0; q < WORDS; q = q + 1) begin
            for (r = 0; r < 4; r = r + 1) begin
                if (read_pointer[q] && (lane_now == r[1:0]))
                    symbol_now = symbol_now | buffer_data[64*q+16*r +: 16];
            end
        end
    end

    // Carrier of the word at the serializer, and whether its next symbol
    // starts a segment, registered for the next cycle. These select the
    // accumulator and fan out widely, so they come straight from flops.
    // A buffer's values are written in its grant cycle and its data
    // arrives two cycles later, so a stale selection lasts only while
    // the serializer cannot emit from it.
    wire [WORDS-1:0]    next_pointer;
    wire                next_begun;
    reg  [CARRIERS-1:0] next_carrier;
    reg                 next_first;
    integer             h;

    assign next_pointer = word_done ? {read_pointer[WORDS-2:0], read_pointer[WORDS-1]} : read_pointer;
    assign next_begun   = ~word_done & (emit | begun);

    always @(*) begin
        next_carrier = {CARRIERS{1'b0}};
        next_first   = 1'b0;
        for (h = 0; h < WORDS; h = h + 1) begin
            next_carrier = next_carrier | ({CARRIERS{next_pointer[h]}} & buffer_carrier[CARRIERS*h +: CARRIERS]);
            next_first   = next_first | (next_pointer[h] & buffer_first[h]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_descriptor <= {CARRIERS{1'b0}};
            take_carrier    <= {CARRIERS{1'b0}};
        end else begin
            take_descriptor <= next_carrier & {CARRIERS{next_first & ~next_begun}};
            take_carrier    <= next_carrier & {CARRIERS{~(next_first & ~next_begun)}};
        end
    end

    assign current_carrier = take_descriptor | take_carrier;
    assign segment_start   = |take_descriptor;

    // Buffer pointers and flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_pointer <= {{(WORDS-1){1'b0}}, 1'b1};
            fill_pointer     <= {{(WORDS-1){1'b0}}, 1'b1};
            read_pointer     <= {{(WORDS-1){1'b0}}, 1'b1};
            allocated        <= {WORDS{1'b0}};
            filled           <= {WORDS{1'b0}};
            begun            <= 1'b0;
        end else begin
            if (granted)
                allocate_pointer <= {allocate_pointer[WORDS-2:0], allocate_pointer[WORDS-1]};
            if (capture_valid)
                fill_pointer <= {fill_pointer[WORDS-2:0], fill_pointer[WORDS-1]};
            if (word_done)
                read_pointer <= {read_pointer[WORDS-2:0], read_pointer[WORDS-1]};

            allocated <= (allocated & ~({WORDS{word_done}} & read_pointer)) | ({WORDS{granted}} & allocate_pointer);
            filled    <= (filled & ~({WORDS{word_done}} & read_pointer)) | ({WORDS{capture_valid}} & fill_pointer);
            begun     <= next_begun;
        end
    end

    // Symbol out
    wire emit_clk;

    cpr_clock_gate u_emit_gate (
        .clk       (clk),
        .enable    (emit),
        .test_mode (test_mode),
        .gated_clk (emit_clk)
    );

    always @(posedge emit_clk) begin
        work_lane         <= lane_now + 2'd1;
        work_left         <= left_now - 3'd1;
        index_symbol      <= symbol_now;
        index_carrier     <= current_carrier;
        index_frame_start <= frame_now;
        index_slot_start  <= (slot_symbol_now == 7'd0);
        index_pls         <= pls_now;
    end

    // ==========================================================
    // Symbol stages
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_valid  <= 1'b0;
            table_valid  <= 1'b0;
            rotate_valid <= 1'b0;
        end else begin
            index_valid  <= emit;
            table_valid  <= index_valid;
            rotate_valid <= table_valid;
        end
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
        table_symbol      <= index_symbol;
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
        .phase_load      (emit),
        .phase           (high_now[15:5]),
        .phase_carry     (carry_at_table),
        .table_load      (index_valid),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative),
        .sine            (sine),
        .cosine          (cosine)
    );

    // Rotation
    wire rotate_clk;

    cpr_clock_gate u_rotate_gate (
        .clk       (clk),
        .enable    (table_valid),
        .test_mode (test_mode),
        .gated_clk (rotate_clk)
    );

    always @(posedge rotate_clk) begin
        rotate_carrier     <= table_carrier;
        rotate_frame_start <= table_frame_start;
        rotate_slot_start  <= table_slot_start;
        rotate_pls         <= table_pls;
    end

    wire [9:0] rotated_i;
    wire [9:0] rotated_q;

    cpr_rotator u_rotator (
        .clk             (clk),
        .test_mode       (test_mode),
        .product_load    (table_valid),
        .symbol_i        (table_symbol[15:8]),
        .symbol_q        (table_symbol[7:0]),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative),
        .sine            (sine),
        .cosine          (cosine),
        .rotated_i       (rotated_i),
        .rotated_q       (rotated_q)
    );

    // ==========================================================
    // Output queue
    // ==========================================================

    // symbols of a draining carrier still in the stages are dropped here
    wire        push;
    reg  [2:0]  rotate_tag;
    integer     t;
    wire [31:0] push_data;
    wire [31:0] out_data;

    assign push = rotate_valid & ~(|(rotate_carrier & drain));

    always @(*) begin
        rotate_tag = 3'd0;
        for (t = 0; t < CARRIERS; t = t + 1)
            rotate_tag = rotate_tag | ({3{rotate_carrier[t]}} & t[2:0]);
    end

    assign push_data = {rotate_frame_start, rotate_slot_start, rotate_pls, rotate_tag, rotated_i, rotated_q};

    cpr_output_queue #(
        .WIDTH (32),
        .DEPTH (QUEUE_DEPTH)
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

    // Registered from this cycle's contents and the descriptors taken
    // in it, which covers everything present in the next cycle.
    reg [CARRIERS-1:0] carrier_busy;
    integer            u;

    always @(*) begin
        carrier_busy = active | rot_rd_req | rel_load | read_select | capture_select;
        carrier_busy = carrier_busy | ({CARRIERS{index_valid}} & index_carrier);
        carrier_busy = carrier_busy | ({CARRIERS{table_valid}} & table_carrier);
        carrier_busy = carrier_busy | ({CARRIERS{rotate_valid}} & rotate_carrier);
        for (u = 0; u < WORDS; u = u + 1)
            carrier_busy = carrier_busy | ({CARRIERS{allocated[u]}} & buffer_carrier[CARRIERS*u +: CARRIERS]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_busy <= {CARRIERS{1'b0}};
            busy     <= 1'b0;
        end else begin
            rot_busy <= carrier_busy | desc_pop;
            busy     <= (|carrier_busy) | (|desc_pop) | (queue_level != 4'd0);
        end
    end

endmodule
