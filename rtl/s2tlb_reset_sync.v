// -----------------------------------------------------------------------------
// s2tlb_reset_sync.v  Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------
// Assertion is asynchronous and release takes two clock edges. These are the
// only flops with an asynchronous clear, so they stay off the scan chains and
// scan_mode hands the raw pin to the logic instead.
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

    assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
