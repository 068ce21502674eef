// ==============================================================
// cpr_frame_table.v  Pilot count and last segment of a PLS code
// ==============================================================

module cpr_frame_table (
    input  wire [4:0]  modcod,
    input  wire        short_frame,
    output reg  [4:0]  frame_pilots,
    output reg  [10:0] last_length
);

    wire [1:0] modulation = (modcod >= 5'd24) ? 2'd3 :
                            (modcod >= 5'd18) ? 2'd2 :
                            (modcod >= 5'd12) ? 2'd1 :
                                                2'd0;

    // Codes outside the tracked set never reach here with dec_ok, and
    // fall on the QPSK rows.
    always @(*) begin
        case ({short_frame, modulation})
            3'b000:  frame_pilots = 5'd22;
            3'b001:  frame_pilots = 5'd14;
            3'b010:  frame_pilots = 5'd11;
            3'b011:  frame_pilots = 5'd8;
            3'b100:  frame_pilots = 5'd5;
            3'b101:  frame_pilots = 5'd3;
            default: frame_pilots = 5'd2;
        endcase

        case ({short_frame, modulation})
            3'b000:  last_length = 11'd720;
            3'b001:  last_length = 11'd1440;
            3'b010:  last_length = 11'd360;
            3'b011:  last_length = 11'd1440;
            3'b100:  last_length = 11'd900;
            3'b101:  last_length = 11'd1080;
            3'b110:  last_length = 11'd1170;
            default: last_length = 11'd360;
        endcase
    end

endmodule
