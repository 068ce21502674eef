// ==============================================================
// cpr_reg_port.v  Register port handshake, clk_reg side
// ==============================================================

module cpr_reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        core_reset_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output reg         reg_ack,
    output reg  [15:0] reg_rdata,
    output reg         request_level,
    output reg         command_write,
    output reg  [7:0]  command_address,
    output reg  [15:0] command_data,
    input  wire        acknowledge_level,
    input  wire [15:0] read_data
);

    reg  withdrawn;
    wire core_running;
    wire core_clear;
    wire acknowledge_seen;
    wire take_request;
    wire take_acknowledge;
    wire command_clk;
    wire read_clk;

    // Core reset and acknowledge crossings
    cpr_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (core_reset_n),
        .q     (core_running)
    );

    assign core_clear = ~core_running;

    cpr_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (core_clear),
        .d     (acknowledge_level),
        .q     (acknowledge_seen)
    );

    // Handshake
    // A request is taken only once the core has dropped the acknowledge of
    // the previous one, so the held command never changes under an access.
    assign take_request     = reg_req & ~request_level & ~reg_ack & ~acknowledge_seen & ~core_clear;
    assign take_acknowledge = request_level & acknowledge_seen;

    // A request that was re-taken after a core reset may be lowered by the
    // master before its acknowledge arrives. It is then withdrawn and gets no
    // reg_ack, so that a later request cannot take that acknowledge as its own.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            withdrawn     <= 1'b0;
        end else if (core_clear) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            withdrawn     <= 1'b0;
        end else begin
            if (take_request)
                request_level <= 1'b1;
            else if (take_acknowledge)
                request_level <= 1'b0;

            if (take_acknowledge)
                withdrawn <= 1'b0;
            else if (request_level && !reg_req)
                withdrawn <= 1'b1;

            if (take_acknowledge)
                reg_ack <= reg_req & ~withdrawn;
            else if (!reg_req)
                reg_ack <= 1'b0;
        end
    end

    // Held command
    cpr_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (take_request),
        .test_mode (test_mode),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        command_write   <= reg_write;
        command_address <= reg_addr;
        command_data    <= reg_wdata;
    end

    // Read data
    cpr_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (take_acknowledge),
        .test_mode (test_mode),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            reg_rdata <= 16'd0;
        else
            reg_rdata <= read_data;
    end

endmodule
