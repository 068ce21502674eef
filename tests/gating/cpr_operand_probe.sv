// ==============================================================
// cpr_operand_probe.sv  Hold watch on one operand register
// ==============================================================

// Bound into a shared unit once for each entry of the operand register
// list. It samples on the falling edge of the free core clock, so a
// change seen there was loaded by the rising edge that closed the cycle
// before, whose valid flag was sampled half a cycle earlier.
module cpr_operand_probe #(
    parameter string UNIT     = "",
    parameter string REGISTER = ""
) (
    input wire         rst_n,
    input wire         valid,
    input wire [511:0] value
);

    localparam int REPORT_LIMIT = 3;

    string        run;
    logic [511:0] held;
    bit           held_valid;
    bit           armed;
    int           watched;
    int           quiet;
    int           changed;

    function automatic void summary();
        $display("operand hold %s: %s %s watched %0d cycles, %0d without a valid symbol, %0d changed",
                 run, UNIT, REGISTER, watched, quiet, changed);
    endfunction

    initial begin
        run     = "";
        armed   = 0;
        watched = 0;
        quiet   = 0;
        changed = 0;
    end

    always @(negedge cpr_tb.clk_core) begin
        // new run
        if (cpr_tb.test_name != run) begin
            if (run != "") summary();
            run     = cpr_tb.test_name;
            armed   = 0;
            watched = 0;
            quiet   = 0;
            changed = 0;
        end

        // cycle just closed
        if (!rst_n || run == "") begin
            armed = 0;
        end else begin
            if (armed) begin
                watched++;
                if (!held_valid) begin
                    quiet++;
                    if (value != held) begin
                        if (changed < REPORT_LIMIT) begin
                            $display("operand hold %s: %s %s changed in cycle %0d without a valid symbol in cycle %0d, %0h to %0h",
                                     run, UNIT, REGISTER, cpr_tb.core_cycle, cpr_tb.core_cycle - 1, held, value);
                        end
                        changed++;
                    end
                end
            end
            armed = 1;
        end
        held       = value;
        held_valid = valid;
    end

    final begin
        if (run != "") summary();
    end

endmodule
