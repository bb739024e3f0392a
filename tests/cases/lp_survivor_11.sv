// -----------------------------------------------------------------------------
// lp_survivor_11.sv  Survivor 11 of the second draw, forced in the lockstep top
// -----------------------------------------------------------------------------
// The E2 search term of the sweep's drain is held at 1 in the power layer's
// copy, so a fill write of set 254 or 255 at E2 counts as a lookup that read
// a set before its clear.
module lp_survivor_11;

    initial
        force s2tlb_tb.dut.u_lp.u_sweep.e2_search = 1'b1;

endmodule
