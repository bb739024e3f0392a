// -----------------------------------------------------------------------------
// lp_survivor_8.sv  Survivor 8 of the second draw, forced
// -----------------------------------------------------------------------------
// A corrected word in way +survivor_way=N, when it is the lowest corrected
// way of the pass, is logged as a tag word. The mutant holds the term of one
// way above way 0 at 0, since the ecc run's corrected data word in way 0
// catches that way.
module lp_survivor_8;

    int way;

    initial begin
        if (!$value$plusargs("survivor_way=%d", way))
            way = 9;
        force s2tlb_tb.dut.u_select.corrected_macro =
            (s2tlb_tb.dut.u_select.corrected_way == 4'(way)) ? 1'b0
            : (~s2tlb_tb.dut.u_select.corrected_tag[s2tlb_tb.dut.u_select.corrected_way]
               & (|(s2tlb_tb.dut.u_select.corrected_tag | s2tlb_tb.dut.u_select.corrected_data)));
    end

endmodule
