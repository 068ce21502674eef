// ==============================================================
// cpr_output_queue.v  Output symbol queue and port register
// ==============================================================

module cpr_output_queue #(
    parameter WIDTH     = 32,
    parameter ADDR_BITS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,
    input  wire                 push,
    input  wire [WIDTH-1:0]     push_data,
    output wire [ADDR_BITS+1:0] level,
    output reg                  out_valid,
    input  wire                 out_ready,
    output reg  [WIDTH-1:0]     out_data
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg  [ADDR_BITS-1:0]   write_pointer;
    reg  [ADDR_BITS-1:0]   read_pointer;
    reg  [ADDR_BITS:0]     count;
    wire [WIDTH*DEPTH-1:0] entries;

    // ==========================================================
    // Queue entries
    // ==========================================================

    // An entry is written on every push, also when the symbol goes
    // straight to the port register, so that the gate enable never
    // depends on out_ready (a late input).
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            cpr_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == e)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[WIDTH*e +: WIDTH] = data;
        end
    endgenerate

    // ==========================================================
    // Pointers and port register
    // ==========================================================

    wire port_load;
    wire from_queue;
    wire bypass;
    wire store;

    assign port_load  = ~out_valid | out_ready;
    assign from_queue = port_load & (count != 0);
    assign bypass     = port_load & (count == 0) & push;
    assign store      = push & ~bypass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {ADDR_BITS{1'b0}};
            read_pointer  <= {ADDR_BITS{1'b0}};
            count         <= {(ADDR_BITS+1){1'b0}};
            out_valid     <= 1'b0;
            out_data      <= {WIDTH{1'b0}};
        end else begin
            if (store)
                write_pointer <= write_pointer + 1'b1;
            if (from_queue)
                read_pointer <= read_pointer + 1'b1;

            if (store & ~from_queue)
                count <= count + 1'b1;
            else if (from_queue & ~store)
                count <= count - 1'b1;

            if (port_load) begin
                out_valid <= (count != 0) | push;
                if (count != 0)
                    out_data <= entries[WIDTH*read_pointer +: WIDTH];
                else if (push)
                    out_data <= push_data;
            end
        end
    end

    assign level = {1'b0, count} + {{(ADDR_BITS+1){1'b0}}, out_valid};

endmodule
