// ==============================================================
// cpr_carrier_control.v  Carrier enable, drain, clear and gating
// ==============================================================

module cpr_carrier_control #(
    parameter CARRIERS = 6
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [CARRIERS-1:0] enable,
    input  wire [CARRIERS-1:0] flush_req,
    input  wire [CARRIERS-1:0] dec_busy,
    input  wire [CARRIERS-1:0] est_busy,
    input  wire [CARRIERS-1:0] rot_busy,
    input  wire [CARRIERS-1:0] arrive,
    input  wire [CARRIERS-1:0] carrier_pending,
    input  wire [CARRIERS-1:0] ref_valid,
    input  wire [CARRIERS-1:0] hdr_pending,
    input  wire [CARRIERS-1:0] hdr_rd_req,
    input  wire [CARRIERS-1:0] rot_rd_req,
    input  wire [CARRIERS-1:0] dec_strobe,
    input  wire [CARRIERS-1:0] desc_valid,
    input  wire                decoder_work,
    input  wire                estimator_work,
    input  wire                derotator_busy,
    output wire [CARRIERS-1:0] active,
    output wire [CARRIERS-1:0] drain,
    output wire [CARRIERS-1:0] clear,
    output wire [CARRIERS-1:0] carrier_clock_enable,
    output wire                shared_clock_enable
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] ACTIVE = 2'd1;
    localparam [1:0] DRAIN  = 2'd2;
    localparam [1:0] CLEAR  = 2'd3;

    // A drain lasts at least four cycles so that the input stage and the
    // carrier front have passed on their last symbol before the busy flags
    // are trusted.
    localparam [1:0] DRAIN_LAST = 2'd3;

    wire [CARRIERS-1:0] busy;

    assign busy = dec_busy | est_busy | rot_busy;

    // Per-carrier state
    genvar c;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_carrier
            reg [1:0] state;
            reg [1:0] state_next;
            reg [1:0] drain_count;

            always @(*) begin
                state_next = state;
                case (state)
                    IDLE: begin
                        if (enable[c])
                            state_next = ACTIVE;
                    end
                    ACTIVE: begin
                        if (!enable[c] || flush_req[c])
                            state_next = DRAIN;
                    end
                    DRAIN: begin
                        if (drain_count == DRAIN_LAST && !busy[c])
                            state_next = CLEAR;
                    end
                    default: begin
                        if (enable[c])
                            state_next = ACTIVE;
                        else
                            state_next = IDLE;
                    end
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state       <= IDLE;
                    drain_count <= 2'd0;
                end else begin
                    state <= state_next;
                    if (state != DRAIN)
                        drain_count <= 2'd0;
                    else if (drain_count != DRAIN_LAST)
                        drain_count <= drain_count + 2'd1;
                end
            end

            // drain stays high through the clear cycle, so that no shared
            // unit picks up the carrier's state while it is being cleared
            assign active[c] = (state == ACTIVE);
            assign drain[c]  = state[1];
            assign clear[c]  = (state == CLEAR);

            // The carrier's clock runs only in cycles in which one of its
            // registers must change. Every term is a register output, so
            // the enable is settled early in the cycle. The release index
            // load of the derotator is left out, because it comes with
            // read_issued, which is part of carrier_pending.
            assign carrier_clock_enable[c] = arrive[c] | carrier_pending[c] | ref_valid[c] |
                                             hdr_rd_req[c] | rot_rd_req[c] | dec_strobe[c] | drain[c];
        end
    endgenerate

    // Shared gate
    // Open while the decoder, the estimator or the derotator has work, and
    // while any carrier drains, so that each unit drops the carrier's
    // entries as it would with a free clock.
    assign shared_clock_enable = decoder_work | (|hdr_pending) | estimator_work |
                                 derotator_busy | (|desc_valid) | (|drain);

endmodule
