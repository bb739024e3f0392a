// -----------------------------------------------------------------------------
// lp_survivor_107.sv  Survivor 107 of the second draw, forced
// -----------------------------------------------------------------------------
// Set 143 takes every multi-hit clear that reaches its group.
module lp_survivor_107;

    initial
        force s2tlb_tb.dut.u_valid.g_group[8].g_set[15].multi_here = s2tlb_tb.dut.u_valid.multi_clear_valid;

endmodule
