// ==============================================================
// cpr_fourstate_tb.v  Unknown-value check of control outputs
// ==============================================================

`timescale 1ns/1ps

module cpr_fourstate_tb;

// ==============================================================
// Settings
// ==============================================================

localparam real CORE_HALF_NS = 4.255;
localparam real REG_HALF_NS  = 10.0;
localparam      SYMBOLS      = 2300;

// ==============================================================
// Design
// ==============================================================

reg         clk_core;
reg         rst_core_n;
reg         clk_reg;
reg         rst_reg_n;
reg         in_valid;
reg  [2:0]  in_carrier;
reg  [7:0]  in_i;
reg  [7:0]  in_q;
wire        out_valid;
reg         out_ready;
wire [2:0]  out_carrier;
wire [9:0]  out_i;
wire [9:0]  out_q;
wire        out_frame_start;
wire        out_slot_start;
wire [6:0]  out_pls_code;
reg         reg_req;
reg         reg_write;
reg  [7:0]  reg_addr;
reg  [15:0] reg_wdata;
wire        reg_ack;
wire [15:0] reg_rdata;
reg         test_mode;
reg         scan_enable;
reg  [7:0]  scan_in;
wire [7:0]  scan_out;

cpr_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .in_valid        (in_valid),
    .in_carrier      (in_carrier),
    .in_i            (in_i),
    .in_q            (in_q),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_carrier     (out_carrier),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_frame_start (out_frame_start),
    .out_slot_start  (out_slot_start),
    .out_pls_code    (out_pls_code),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
);

// ==============================================================
// Clocks
// ==============================================================

initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
end

initial begin
    clk_reg = 1'b0;
    #3.7;
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
end

// ==============================================================
// Checks
// ==============================================================

integer unknown;
integer outputs;
reg     checking;

// out_carrier and the data buses may be unknown while out_valid is low
always @(negedge clk_core) begin
    if (checking) begin
        if (^{out_valid, out_frame_start, out_slot_start} === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 5) begin
                $display("%0.2f ns  FAIL  out_valid %b out_frame_start %b out_slot_start %b",
                         $realtime, out_valid, out_frame_start, out_slot_start);
            end
        end
        if (out_valid === 1'b1 && out_ready) outputs = outputs + 1;
    end
end

always @(negedge clk_reg) begin
    if (checking && ^reg_ack === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("%0.2f ns  FAIL  reg_ack %b", $realtime, reg_ack);
    end
end

// ==============================================================
// Register write
// ==============================================================

task reg_write_word(input [7:0] address, input [15:0] data);
    begin
        @(posedge clk_reg);
        #2.0;
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = address;
        reg_wdata = data;
        while (reg_ack !== 1'b1) @(negedge clk_reg);
        @(posedge clk_reg);
        #2.0;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) @(negedge clk_reg);
    end
endtask

// ==============================================================
// Run
// ==============================================================

reg [31:0] stim [0:SYMBOLS];
reg [31:0] cfg  [0:15];
integer    k;

initial begin
    unknown     = 0;
    outputs     = 0;
    checking    = 1'b0;
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    in_valid    = 1'b0;
    in_carrier  = 3'd0;
    in_i        = 8'd0;
    in_q        = 8'd0;
    out_ready   = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = 8'd0;
    reg_wdata   = 16'd0;
    test_mode   = 1'b0;
    scan_enable = 1'b0;
    scan_in     = 8'd0;
    $readmemh("tests/cases/latency/stim.hex", stim, 0, SYMBOLS);
    $readmemh("tests/cases/latency/cfg.hex", cfg);
    if (^stim[SYMBOLS] === 1'bx || ^cfg[0] === 1'bx) begin
        $display("FAIL  case files not found");
        $display("FOURSTATE FAIL");
        $finish;
    end

    // judged from the first edge of each clock in reset
    @(posedge clk_reg);
    @(negedge clk_core);
    checking = 1'b1;
    #200.0;
    rst_reg_n = 1'b1;
    #13.0;
    rst_core_n = 1'b1;

    for (k = 1; k <= cfg[0]; k = k + 1) begin
        reg_write_word(cfg[k][23:16], cfg[k][15:0]);
    end

    // one carrier at full rate, with out_ready low on one cycle in eight
    for (k = 1; k <= SYMBOLS; k = k + 1) begin
        @(posedge clk_core);
        #1.0;
        in_valid   = 1'b1;
        in_carrier = stim[k][18:16];
        in_i       = stim[k][15:8];
        in_q       = stim[k][7:0];
        out_ready  = (k % 8) != 0;
    end
    @(posedge clk_core);
    #1.0;
    in_valid  = 1'b0;
    out_ready = 1'b1;
    repeat (200) @(posedge clk_core);

    $display("%0d outputs, %0d unknown control samples", outputs, unknown);
    if (unknown == 0 && outputs > 0) begin
        $display("FOURSTATE PASS");
    end else begin
        $display("FOURSTATE FAIL");
    end
    $finish;
end

endmodule
