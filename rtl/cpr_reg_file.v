// ==============================================================
// cpr_reg_file.v  Register file and handshake, clk_core side
// ==============================================================

module cpr_reg_file #(
    parameter CARRIERS = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,
    input  wire                  reg_reset_n,
    input  wire                  request_level,
    input  wire                  command_write,
    input  wire [7:0]            command_address,
    input  wire [15:0]           command_data,
    output reg                   acknowledge_level,
    output reg  [15:0]           read_data,
    input  wire [CARRIERS-1:0]   overrun,
    input  wire [CARRIERS-1:0]   lock_lost,
    input  wire [CARRIERS-1:0]   locked,
    input  wire [CARRIERS-1:0]   pls_valid,
    input  wire [7*CARRIERS-1:0] pls_code,
    input  wire [CARRIERS-1:0]   drain,
    output reg  [CARRIERS-1:0]   cfg_enable,
    output reg  [15:0]           cfg_threshold,
    output reg  [15:0]           cfg_track_threshold,
    output reg  [15:0]           cfg_pls_threshold,
    output reg  [15:0]           cfg_pilot_threshold,
    output reg  [2:0]            cfg_lock_misses,
    output reg  [4*CARRIERS-1:0] cfg_kp,
    output reg  [5*CARRIERS-1:0] cfg_kf
);

    localparam [31:0] CARRIER_COUNT = CARRIERS;
    localparam [2:0]  COUNT         = CARRIER_COUNT[2:0];
    localparam [15:0] ID            = 16'hC960;

    localparam [7:0] ADDR_ID          = 8'h00;
    localparam [7:0] ADDR_CONFIG      = 8'h01;
    localparam [7:0] ADDR_ENABLE      = 8'h02;
    localparam [7:0] ADDR_THRESHOLD   = 8'h03;
    localparam [7:0] ADDR_LOCK_MISSES = 8'h04;
    localparam [7:0] ADDR_OVERRUN     = 8'h05;
    localparam [7:0] ADDR_LOCK_LOST   = 8'h06;
    localparam [7:0] ADDR_STATE       = 8'h07;
    localparam [7:0] ADDR_PLS_LEVEL   = 8'h08;
    localparam [7:0] ADDR_PILOT_LEVEL = 8'h09;
    localparam [7:0] ADDR_TRACK_LEVEL = 8'h0A;
    localparam [4:0] PAGE_GAIN        = 5'b00010;
    localparam [4:0] PAGE_PLS         = 5'b00011;

    wire reg_running;
    wire reg_clear;
    wire request_seen;
    wire access;
    wire write;
    wire config_clk;
    wire read_clk;

    // Register port reset and request crossings
    cpr_sync u_reg_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (reg_reset_n),
        .q     (reg_running)
    );

    assign reg_clear = ~reg_running;

    cpr_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (reg_clear),
        .d     (request_level),
        .q     (request_seen)
    );

    // Access and acknowledge
    assign access = request_seen & ~acknowledge_level & ~reg_clear;
    assign write  = access & command_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge_level <= 1'b0;
        else if (reg_clear)
            acknowledge_level <= 1'b0;
        else if (access)
            acknowledge_level <= 1'b1;
        else if (!request_seen)
            acknowledge_level <= 1'b0;
    end

    // Configuration registers
    integer k;

    cpr_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (write),
        .test_mode (test_mode),
        .gated_clk (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable          <= {CARRIERS{1'b0}};
            cfg_threshold       <= 16'h0014;
            cfg_track_threshold <= 16'h000C;
            cfg_pls_threshold   <= 16'h1000;
            cfg_pilot_threshold <= 16'h0800;
            cfg_lock_misses     <= 3'd3;
            cfg_kp              <= {CARRIERS{4'd2}};
            cfg_kf              <= {CARRIERS{5'd16}};
        end else if (write) begin
            if (command_address == ADDR_ENABLE)
                cfg_enable <= command_data[CARRIERS-1:0];
            if (command_address == ADDR_THRESHOLD)
                cfg_threshold <= command_data;
            if (command_address == ADDR_LOCK_MISSES)
                cfg_lock_misses <= command_data[2:0];
            if (command_address == ADDR_TRACK_LEVEL)
                cfg_track_threshold <= command_data;
            if (command_address == ADDR_PLS_LEVEL)
                cfg_pls_threshold <= command_data;
            if (command_address == ADDR_PILOT_LEVEL)
                cfg_pilot_threshold <= command_data;
            for (k = 0; k < CARRIERS; k = k + 1) begin
                if (command_address[7:3] == PAGE_GAIN && command_address[2:0] == k[2:0]) begin
                    cfg_kp[4*k +: 4] <= command_data[3:0];
                    cfg_kf[5*k +: 5] <= command_data[8:4];
                end
            end
        end
    end

    // Sticky status
    // An event in the same cycle as a write of 1 to its bit wins.
    reg  [CARRIERS-1:0] overrun_seen;
    reg  [CARRIERS-1:0] lock_lost_seen;
    wire [CARRIERS-1:0] overrun_release;
    wire [CARRIERS-1:0] lock_lost_release;

    assign overrun_release   = (write && command_address == ADDR_OVERRUN)   ? command_data[CARRIERS-1:0] : {CARRIERS{1'b0}};
    assign lock_lost_release = (write && command_address == ADDR_LOCK_LOST) ? command_data[CARRIERS-1:0] : {CARRIERS{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_seen   <= {CARRIERS{1'b0}};
            lock_lost_seen <= {CARRIERS{1'b0}};
        end else begin
            overrun_seen   <= (overrun_seen & ~overrun_release) | overrun;
            lock_lost_seen <= (lock_lost_seen & ~lock_lost_release) | lock_lost;
        end
    end

    // Read multiplexer
    wire [8*9-1:0] gain_table;
    wire [8*8-1:0] pls_table;
    genvar         c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_table
            if (c < CARRIERS) begin : g_used
                assign gain_table[9*c +: 9] = {cfg_kf[5*c +: 5], cfg_kp[4*c +: 4]};
                assign pls_table[8*c +: 8]  = {pls_valid[c], pls_code[7*c +: 7]};
            end else begin : g_unused
                assign gain_table[9*c +: 9] = 9'd0;
                assign pls_table[8*c +: 8]  = 8'd0;
            end
        end
    endgenerate

    reg [15:0] read_value;

    always @(*) begin
        read_value = 16'd0;
        case (command_address)
            ADDR_ID:          read_value = ID;
            ADDR_CONFIG:      read_value[2:0] = COUNT;
            ADDR_ENABLE:      read_value[CARRIERS-1:0] = cfg_enable;
            ADDR_THRESHOLD:   read_value = cfg_threshold;
            ADDR_LOCK_MISSES: read_value[2:0] = cfg_lock_misses;
            ADDR_PLS_LEVEL:   read_value = cfg_pls_threshold;
            ADDR_PILOT_LEVEL: read_value = cfg_pilot_threshold;
            ADDR_TRACK_LEVEL: read_value = cfg_track_threshold;
            ADDR_OVERRUN:     read_value[CARRIERS-1:0] = overrun_seen;
            ADDR_LOCK_LOST:   read_value[CARRIERS-1:0] = lock_lost_seen;
            ADDR_STATE: begin
                read_value[CARRIERS-1:0]   = locked;
                read_value[CARRIERS+7:8]   = drain;
            end
            default: begin
                if (command_address[7:3] == PAGE_GAIN)
                    read_value[8:0] = gain_table[9*command_address[2:0] +: 9];
                if (command_address[7:3] == PAGE_PLS)
                    read_value[7:0] = pls_table[8*command_address[2:0] +: 8];
            end
        endcase
    end

    // Held read data
    // Writes return zero, reads the value before any write of this edge.
    cpr_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (access),
        .test_mode (test_mode),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        if (command_write)
            read_data <= 16'd0;
        else
            read_data <= read_value;
    end

endmodule
