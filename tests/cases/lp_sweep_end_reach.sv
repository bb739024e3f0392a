// -----------------------------------------------------------------------------
// lp_sweep_end_reach.sv  Reach of the sweep_end_fills run in the lockstep top
// -----------------------------------------------------------------------------
// Counts the clk edges at which the last sweep pass of the power layer's copy
// is at E3 with a fill write of set 254 or 255 at E2, the slot order in which
// survivor 11 of the second draw makes inv_done late. Values are taken just
// before each edge, as the lockstep top takes them.
module lp_sweep_end_reach;

    localparam STATE_LAST = 2'd2;
    localparam KIND_WRITE = 3'd5;

    int reached = 0;

    always @(posedge s2tlb_tb.dut.clk)
        if (s2tlb_tb.dut.u_lp.u_sweep.state === STATE_LAST
            && s2tlb_tb.dut.u_lp.u_sweep.last_pass === 1'b1
            && s2tlb_tb.dut.u_lp.u_sweep.e2_kind === KIND_WRITE
            && s2tlb_tb.dut.u_lp.u_sweep.e2_set >= 8'd254)
            reached++;

    final
        $display("SWEEP_END %0d edges with a fill write of set 254 or 255 behind the last sweep pass", reached);

endmodule
