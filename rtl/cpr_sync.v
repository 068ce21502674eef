// ==============================================================
// cpr_sync.v  Two-stage level synchronizer with synchronous clear
// ==============================================================

module cpr_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire clear,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else if (clear) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
