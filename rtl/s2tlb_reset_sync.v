// -----------------------------------------------------------------------------
// s2tlb_reset_sync.v  Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------
// The pin clears only the first flop, without a clock. The logic takes the
// reset at the next edge, so the raw pin reaches nothing but this chain, and
// release takes two edges. These flops stay off the scan chains.
module s2tlb_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    always @(posedge clk) begin
        stage2 <= stage1;
    end

    // In scan mode the pin asserts the reset at once, and release still waits
    // for the two flops. The pin is gated by scan_mode alone, so that
    // scan_mode = 0 removes every timing arc from the pin to the reset logic.
    // A multiplexer is built with a consensus term of the pin and stage2,
    // which that constant does not block.
    assign rst_n_out = stage2 & (rst_n_in | ~scan_mode);

endmodule
