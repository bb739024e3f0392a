// -----------------------------------------------------------------------------
// s2tlb_reset_sync.v  Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------
// Assertion is asynchronous and release takes two clock edges. These are the
// only flops with an asynchronous clear, so they stay off the scan chains.
module s2tlb_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In scan mode the pin asserts the reset at once, and release still waits
    // for the two flops. The pin is gated by scan_mode alone, so that
    // scan_mode = 0 removes every timing arc from the pin to the reset logic.
    // A multiplexer is built with a consensus term of the pin and stage2,
    // which that constant does not block.
    assign rst_n_out = stage2 & (rst_n_in | ~scan_mode);

endmodule
