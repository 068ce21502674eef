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
    input  wire                estimator_busy,
    input  wire                derotator_busy,
    input  wire                out_valid,
    output wire [CARRIERS-1:0] active,
    output wire [CARRIERS-1:0] drain,
    output wire [CARRIERS-1:0] clear,
    output wire [CARRIERS-1:0] carrier_clock_enable,
    output reg                 shared_clock_enable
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
    wire [CARRIERS-1:0] running;
    wire [CARRIERS-1:0] running_next;

    assign busy = dec_busy | est_busy | rot_busy;

    // Per-carrier state
    genvar c;
    generate
        for (c = 0; c < CARRIERS; c = c + 1) begin : g_carrier
            reg [1:0] state;
            reg [1:0] state_next;
            reg [1:0] drain_count;
            reg       gate_on;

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
                    gate_on     <= 1'b0;
                end else begin
                    state   <= state_next;
                    gate_on <= (state_next != IDLE);
                    if (state != DRAIN)
                        drain_count <= 2'd0;
                    else if (drain_count != DRAIN_LAST)
                        drain_count <= drain_count + 2'd1;
                end
            end

            // drain stays high through the clear cycle, so that no shared
            // unit picks up the carrier's state while it is being cleared
            assign active[c]               = (state == ACTIVE);
            assign drain[c]                = state[1];
            assign clear[c]                = (state == CLEAR);
            assign carrier_clock_enable[c] = gate_on;
            assign running[c]              = gate_on;
            assign running_next[c]         = (state_next != IDLE);
        end
    endgenerate

    // Shared gate
    // The busy flags and out_valid are sampled one cycle late, so the gate
    // also stays open for one cycle after the last carrier goes idle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shared_clock_enable <= 1'b0;
        end else begin
            shared_clock_enable <= (|running_next) | (|running) | (|busy) | estimator_busy | derotator_busy | out_valid;
        end
    end

endmodule
