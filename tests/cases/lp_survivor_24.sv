// -----------------------------------------------------------------------------
// lp_survivor_24.sv  Survivor 24 of the second draw, forced
// -----------------------------------------------------------------------------
// A requeued request in slot 9 does not hold inv_ready low.
module lp_survivor_24;

    initial
        force s2tlb_tb.dut.u_front.requeued_any = |(s2tlb_tb.dut.u_front.slot_requeued & ~16'h0200);

endmodule
