// ==============================================================
// cpr_buffer_port.v  Ring buffer arbitration and read capture
// ==============================================================

module cpr_buffer_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        write_req,
    input  wire [8:0]  write_address,
    input  wire [63:0] write_data,

    input  wire        hdr_rd_req,
    input  wire [8:0]  hdr_rd_addr,
    output wire        hdr_rd_grant,

    input  wire        rot_rd_req,
    input  wire [8:0]  rot_rd_addr,
    output wire        rot_rd_grant,

    output reg  [63:0] cap_data,
    output reg         read_issued
);

    // ==========================================================
    // Arbitration
    // ==========================================================

    assign hdr_rd_grant = hdr_rd_req & ~write_req;
    assign rot_rd_grant = rot_rd_req & ~write_req & ~hdr_rd_req;

    wire       access = write_req | hdr_rd_req | rot_rd_req;
    wire [8:0] address = write_req  ? write_address :
                         hdr_rd_req ? hdr_rd_addr   :
                                      rot_rd_addr;

    // ==========================================================
    // Macro
    // ==========================================================

    wire [63:0] read_data;

    cpr_ram_512x64 u_ram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (access),
        .write      (write_req),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // ==========================================================
    // Read capture
    // ==========================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= access & ~write_req;
        end
    end

    // The macro output has about 1.1 ns of slack at slow, so the
    // capture register is gated rather than given a load mux.
    wire capture_clk;

    cpr_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_issued),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        cap_data <= read_data;
    end

endmodule
