// ==============================================================
// cpr_output_queue.v  Output symbol queue and port register
// ==============================================================

module cpr_output_queue #(
    parameter WIDTH = 32,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire [3:0]       level,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // ==========================================================
    // Entries
    // ==========================================================

    // Pointers are one-hot. An entry is written on every push, also
    // when the symbol goes straight to the port register, so that the
    // gate enable never depends on out_ready (a late input).
    reg  [DEPTH-1:0]       write_pointer;
    reg  [DEPTH-1:0]       read_pointer;
    reg  [3:0]             count;
    wire [WIDTH*DEPTH-1:0] entries;
    reg  [WIDTH-1:0]       head_data;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            cpr_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & write_pointer[e]),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[WIDTH*e +: WIDTH] = data;
        end
    endgenerate

    integer k;

    always @(*) begin
        head_data = {WIDTH{1'b0}};
        for (k = 0; k < DEPTH; k = k + 1)
            head_data = head_data | ({WIDTH{read_pointer[k]}} & entries[WIDTH*k +: WIDTH]);
    end

    // ==========================================================
    // Pointers and port register
    // ==========================================================

    wire port_load;
    wire from_queue;
    wire bypass;
    wire store;
    wire stored;

    assign stored     = (count != 4'd0);
    assign port_load  = ~out_valid | out_ready;
    assign from_queue = port_load & stored;
    assign bypass     = port_load & ~stored & push;
    assign store      = push & ~bypass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer  <= {{(DEPTH-1){1'b0}}, 1'b1};
            count         <= 4'd0;
            out_valid     <= 1'b0;
            out_data      <= {WIDTH{1'b0}};
        end else begin
            if (store)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (from_queue)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

            if (store & ~from_queue)
                count <= count + 4'd1;
            else if (from_queue & ~store)
                count <= count - 4'd1;

            if (port_load) begin
                out_valid <= stored | push;
                if (stored)
                    out_data <= head_data;
                else if (push)
                    out_data <= push_data;
            end
        end
    end

    assign level = count + {3'd0, out_valid};

endmodule
