// -----------------------------------------------------------------------------
// lp_survivor_95_step.v  Formal steps of the survivor 95 proof
// -----------------------------------------------------------------------------
// Every formal step is half a clk period, and the first edge comes in reset.
// The formal reader of the other files has no global clock, so this module is
// read on its own.
module lp_survivor_95_step (
    input  wire clk,
    input  wire rst_n,
    output wire started
);

    reg started_q = 1'b0;

    always @($global_clock) begin
        started_q <= 1'b1;
        if (started_q)
            assume (clk == !$past(clk));
        else
            assume (!clk && !rst_n);
    end

    assign started = started_q;

endmodule
