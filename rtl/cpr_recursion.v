// ==============================================================
// cpr_recursion.v  Sequential phase and frequency update
// ==============================================================

module cpr_recursion (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start,
    input  wire        abort,
    input  wire [1:0]  kind,
    input  wire        use_state,
    input  wire        first_pilot,
    input  wire        after_header,
    input  wire [31:0] theta,
    input  wire [31:0] frequency,
    input  wire [10:0] distance,
    input  wire [3:0]  kp,
    input  wire [4:0]  kf,
    input  wire [15:0] angle,

    output reg         active,
    output wire        last,
    output reg         cordic_run,
    output reg  [3:0]  cordic_iteration,
    output wire        push,
    output wire        theta_write,
    output wire        frequency_write,
    output wire [31:0] result,
    output reg  [31:0] partial,
    output reg  [31:0] step
);

    // --------------------------------------------------------------
    // Schedule
    // --------------------------------------------------------------

    // One adder of three operands does every sum. The prediction runs
    // while the CORDIC turns. Theta and f are written after the
    // descriptor, because phase0 still needs the old theta. They are
    // written from the partial register, which keeps the adder's load
    // small.
    localparam [4:0] PREDICT      = 5'd0;
    localparam [4:0] PREDICT_LAST = 5'd2;
    localparam [4:0] CORDIC_LAST  = 5'd14;
    localparam [4:0] ERROR        = 5'd15;
    localparam [4:0] ERROR_SHIFT  = 5'd16;
    localparam [4:0] PRODUCT      = 5'd17;
    localparam [4:0] PRODUCT_LAST = 5'd21;
    localparam [4:0] PHASE        = 5'd22;
    localparam [4:0] PHASE_LAST   = 5'd23;
    localparam [4:0] THETA        = 5'd24;
    localparam [4:0] ERROR_AGAIN  = 5'd25;
    localparam [4:0] AGAIN_SHIFT  = 5'd26;
    localparam [4:0] FREQUENCY    = 5'd27;
    localparam [4:0] WRITE_LAST   = 5'd28;

    reg  [4:0] count;

    assign last = active & (count == WRITE_LAST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            count  <= 5'd0;
        end else if (start) begin
            active <= 1'b1;
            count  <= 5'd0;
        end else if (abort || last) begin
            active <= 1'b0;
            count  <= 5'd0;
        end else if (active) begin
            count  <= count + 5'd1;
        end
    end

    // --------------------------------------------------------------
    // Control for the next cycle
    // --------------------------------------------------------------

    // Every select is decoded a cycle early and held in a flop, so that
    // the datapath sees no decode logic.
    wire [4:0] upcoming = start ? PREDICT : (count + 5'd1);
    wire       running  = start | (active & ~abort & ~last);
    wire       missed   = (kind == 2'd2);
    wire       first    = (kind == 2'd3);

    wire       product_next = (upcoming >= PRODUCT) & (upcoming <= PRODUCT_LAST);
    wire       error_next   = (upcoming == ERROR) | (upcoming == ERROR_AGAIN);
    wire       zero_error   = missed | ((upcoming == ERROR_AGAIN) & first);
    wire       step_last    = (upcoming == FREQUENCY) & first_pilot;
    wire [3:0] kp_used      = (first_pilot | first) ? 4'd0 : kp;

    // Radix-4 Booth windows, two digits a cycle: D for f D, recip(D)
    // for the step product, and d0 (45 or 18) for the start phase
    wire [16:0] reciprocal_lookup;
    reg  [16:0] reciprocal;

    cpr_recip_table u_recip_table (
        .distance   (distance),
        .reciprocal (reciprocal_lookup)
    );

    wire [12:0] distance_bits   = {1'b0, distance, 1'b0};
    wire [20:0] reciprocal_bits = {3'b000, reciprocal, 1'b0};
    wire [8:0]  offset_bits     = after_header ? 9'd90 : 9'd36;

    // A fixed window of 11101 gives the digit -1 and 00010 gives +1, for
    // the error and for the final sums of theta and f.
    reg  [4:0]  window;

    always @(*) begin
        case (upcoming)
            5'd0:    window = distance_bits[4:0];
            5'd1:    window = distance_bits[8:4];
            5'd2:    window = distance_bits[12:8];
            5'd15:   window = zero_error ? 5'b00000 : 5'b11101;
            5'd17:   window = reciprocal_bits[4:0];
            5'd18:   window = reciprocal_bits[8:4];
            5'd19:   window = reciprocal_bits[12:8];
            5'd20:   window = reciprocal_bits[16:12];
            5'd21:   window = reciprocal_bits[20:16];
            5'd22:   window = offset_bits[4:0];
            5'd23:   window = offset_bits[8:4];
            5'd24:   window = 5'b00010;
            5'd25:   window = zero_error ? 5'b00000 : 5'b11101;
            5'd27:   window = first ? 5'b00000 : 5'b00010;
            default: window = 5'b00000;
        endcase
    end

    reg        x_theta;
    reg        x_partial;
    reg        x_quarter;
    reg        x_angle;
    reg        x_predicted;
    reg        m_frequency;
    reg        m_frequency_16;
    reg        m_frequency_256;
    reg        m_predicted;
    reg        m_quotient;
    reg        m_step;
    reg        m_step_16;
    reg        m_error;
    reg        low_one;
    reg        low_two;
    reg        low_neg;
    reg        high_one;
    reg        high_two;
    reg        high_neg;
    reg        third_frequency;
    reg  [4:0] shift;
    reg        load_partial;
    reg        load_predicted;
    reg        load_error;
    reg        load_step;
    reg        push_slot;
    reg        theta_slot;
    reg        frequency_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_theta          <= 1'b0;
            x_partial        <= 1'b0;
            x_quarter        <= 1'b0;
            x_angle          <= 1'b0;
            x_predicted      <= 1'b0;
            m_frequency      <= 1'b0;
            m_frequency_16   <= 1'b0;
            m_frequency_256  <= 1'b0;
            m_predicted      <= 1'b0;
            m_quotient       <= 1'b0;
            m_step           <= 1'b0;
            m_step_16        <= 1'b0;
            m_error          <= 1'b0;
            low_one          <= 1'b0;
            low_two          <= 1'b0;
            low_neg          <= 1'b0;
            high_one         <= 1'b0;
            high_two         <= 1'b0;
            high_neg         <= 1'b0;
            third_frequency  <= 1'b0;
            shift            <= 5'd0;
            load_partial     <= 1'b0;
            load_predicted   <= 1'b0;
            load_error       <= 1'b0;
            load_step        <= 1'b0;
            push_slot        <= 1'b0;
            theta_slot       <= 1'b0;
            frequency_slot   <= 1'b0;
            cordic_run       <= 1'b0;
            cordic_iteration <= 4'd0;
        end else begin
            x_theta          <= running & ((upcoming == PREDICT) | (upcoming == PHASE)) & use_state;
            x_partial        <= running & ((upcoming == 5'd1) | (upcoming == PREDICT_LAST) | (upcoming == PHASE_LAST));
            x_quarter        <= running & product_next & (upcoming != PRODUCT);
            x_angle          <= running & error_next & ~zero_error;
            x_predicted      <= running & (upcoming == THETA);
            m_frequency      <= running & (upcoming == PREDICT) & use_state;
            m_frequency_16   <= running & (upcoming == 5'd1) & use_state;
            m_frequency_256  <= running & (upcoming == PREDICT_LAST) & use_state;
            m_predicted      <= running & error_next;
            m_quotient       <= running & product_next;
            m_step           <= running & ((upcoming == PHASE) | step_last);
            m_step_16        <= running & (upcoming == PHASE_LAST);
            m_error          <= running & ((upcoming == THETA) | ((upcoming == FREQUENCY) & ~first_pilot));
            low_one          <= running & (window[1] ^ window[0]);
            low_two          <= running & ((window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]));
            low_neg          <= running & window[2] & ~(window[1] & window[0]);
            high_one         <= running & (window[3] ^ window[2]);
            high_two         <= running & ((window[4] & ~window[3] & ~window[2]) | (~window[4] & window[3] & window[2]));
            high_neg         <= running & window[4] & ~(window[3] & window[2]);
            third_frequency  <= running & use_state & ((upcoming == PRODUCT_LAST) | ((upcoming == FREQUENCY) & ~first_pilot & ~first));
            shift            <= (upcoming == ERROR_SHIFT) ? {1'b0, kp_used} : kf;
            load_partial     <= running & ((upcoming <= 5'd1) | error_next | (product_next & (upcoming != PRODUCT_LAST)) | (upcoming == PHASE) | (upcoming == THETA) | (upcoming == FREQUENCY));
            load_predicted   <= running & (upcoming == PREDICT_LAST);
            load_error       <= running & ((upcoming == ERROR_SHIFT) | (upcoming == AGAIN_SHIFT));
            load_step        <= running & (upcoming == PRODUCT_LAST);
            push_slot        <= running & (upcoming == PHASE_LAST) & ~first;
            theta_slot       <= running & (upcoming == ERROR_AGAIN);
            frequency_slot   <= running & (upcoming == WRITE_LAST);
            cordic_run       <= running & (upcoming <= CORDIC_LAST) & ~missed;

            if (running)
                cordic_iteration <= upcoming[3:0];
        end
    end

    assign push            = push_slot & active & ~abort;
    assign theta_write     = theta_slot & active & ~abort;
    assign frequency_write = frequency_slot & active & ~abort;

    // The record's state and reciprocal are copied at the start, so the
    // adder never sees the carrier multiplexers or the table.
    reg  [31:0] theta_old;
    reg  [31:0] frequency_old;
    wire        copy_clk;

    cpr_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (copy_clk)
    );

    always @(posedge copy_clk) begin
        reciprocal    <= reciprocal_lookup;
        theta_old     <= theta;
        frequency_old <= frequency;
    end

    // --------------------------------------------------------------
    // Multiplicand
    // --------------------------------------------------------------

    reg  [31:0] predicted;
    reg  [31:0] error_shifted;

    // (e >>> Kp) >>> 8 is the signed factor of recip(D)
    wire [31:0] quotient = {{8{error_shifted[31]}}, error_shifted[31:8]};

    // Later digit pairs of f D and of s d0 weigh 16 and 256 times more
    wire [31:0] weighted = ({32{m_frequency}}     & frequency_old)
                         | ({32{m_frequency_16}}  & {frequency_old[27:0], 4'd0})
                         | ({32{m_frequency_256}} & {frequency_old[23:0], 8'd0})
                         | ({32{m_predicted}}     & predicted)
                         | ({32{m_quotient}}      & quotient)
                         | ({32{m_step}}          & step)
                         | ({32{m_step_16}}       & {step[27:0], 4'd0})
                         | ({32{m_error}}         & error_shifted);

    wire [31:0] low_pick    = low_two ? {weighted[30:0], 1'b0} : (low_one ? weighted : 32'd0);
    wire [29:0] high_pick   = high_two ? {weighted[28:0], 1'b0} : (high_one ? weighted[29:0] : 30'd0);
    wire [31:0] low_term    = low_pick ^ {32{low_neg}};
    wire [29:0] high_scaled = high_pick ^ {30{high_neg}};
    wire [31:0] high_term   = {high_scaled, high_neg, high_neg};

    // --------------------------------------------------------------
    // Three-operand adder
    // --------------------------------------------------------------

    // Each product step drops four bits that no later step can change,
    // so the last sum is exactly f + floor(q recip(D) / 2^16).
    wire signed [31:0] partial_signed  = partial;
    wire        [31:0] partial_quarter = partial_signed >>> 4;

    wire [31:0] first_term = ({32{x_theta}}     & theta_old)
                           | ({32{x_partial}}   & partial)
                           | ({32{x_quarter}}   & partial_quarter)
                           | ({32{x_angle}}     & {angle, 16'd0})
                           | ({32{x_predicted}} & predicted);

    wire [31:0] third_term  = third_frequency ? frequency_old : high_term;
    wire        third_carry = ~third_frequency & high_neg;

    wire [31:0] save_sum   = first_term ^ low_term ^ third_term;
    wire [30:0] save_carry = (first_term[30:0] & low_term[30:0]) | (first_term[30:0] & third_term[30:0]) | (low_term[30:0] & third_term[30:0]);
    wire [31:0] carry_word = {save_carry, low_neg};
    wire        unused_carry_in;

    // The extra low bit turns the second carry-in into a plain sum bit
    assign {result, unused_carry_in} = {save_sum, 1'b1} + {carry_word, third_carry};

    // --------------------------------------------------------------
    // Working registers
    // --------------------------------------------------------------

    // The error is shifted a cycle after the sum, from the partial
    // register, to keep the barrel shifter off the adder path.
    wire [31:0] error_value = partial_signed >>> shift;

    wire partial_clk;
    wire predicted_clk;
    wire error_clk;
    wire step_clk;

    cpr_clock_gate u_partial_gate (
        .clk       (clk),
        .enable    (load_partial),
        .test_mode (test_mode),
        .gated_clk (partial_clk)
    );

    cpr_clock_gate u_predicted_gate (
        .clk       (clk),
        .enable    (load_predicted),
        .test_mode (test_mode),
        .gated_clk (predicted_clk)
    );

    cpr_clock_gate u_error_gate (
        .clk       (clk),
        .enable    (load_error),
        .test_mode (test_mode),
        .gated_clk (error_clk)
    );

    cpr_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (load_step),
        .test_mode (test_mode),
        .gated_clk (step_clk)
    );

    always @(posedge partial_clk) begin
        partial <= result;
    end

    always @(posedge predicted_clk) begin
        predicted <= result;
    end

    always @(posedge error_clk) begin
        error_shifted <= error_value;
    end

    always @(posedge step_clk) begin
        step <= result;
    end

endmodule
