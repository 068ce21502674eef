// ==============================================================
// cpr_release_index.v  Release index, occupancy and ring full flag
// ==============================================================

module cpr_release_index (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    input  wire [11:0] wp,
    input  wire        accept,
    input  wire        searching,
    input  wire        trail,
    input  wire        first_taken,
    input  wire [10:0] first_index,
    input  wire        rel_load,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] rel_index,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [11:0] release_count,
    output wire [11:0] occupancy,
    output wire        ring_full
);

    // ==========================================================
    // Release index
    // ==========================================================

    // In search the index stays 26 behind wp, so at a hit it already
    // holds the header start and stops there. It is loaded from wp
    // rather than stepped, because a rejected candidate returns to
    // search with the index still at its header start.
    wire [11:0] trail_count = wp - 12'd26 + {11'd0, accept};

    // The first header's record and the derotator give only a ring
    // index and only move it forward, so bit 11 toggles when the ring
    // index wraps. The record's next start is the header start plus 90.
    wire [10:0] load_index = first_taken ? first_index : rel_index[10:0];
    wire        wrapped    = (load_index < release_count[10:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_count <= 12'd0;
        end else if (clear) begin
            release_count <= 12'd0;
        end else if (trail) begin
            release_count <= trail_count;
        end else if (first_taken | (rel_load & ~searching)) begin
            release_count <= {release_count[11] ^ wrapped, load_index};
        end
    end

    // ==========================================================
    // Occupancy
    // ==========================================================

    // A missed header hands the derotator a next start 90 symbols on,
    // which can run ahead of wp for a while. Occupancy reads 0 then.
    wire [11:0] ring_used  = wp - {release_count[11:2], 2'b00};
    wire        ring_ahead = ring_used[11] & (|ring_used[10:0]);

    assign occupancy = ring_ahead ? 12'd0 : ring_used;

    // Same as ring_used == 2048, without the subtractor on the accept
    // path. The lane bits of wp need no compare, because wp stops at
    // the first symbol of the full word.
    assign ring_full = (wp[10:2] == release_count[10:2]) & (wp[11] ^ release_count[11]);

endmodule
