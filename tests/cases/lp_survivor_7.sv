// -----------------------------------------------------------------------------
// lp_survivor_7.sv  Survivor 7 of the second draw, forced
// -----------------------------------------------------------------------------
// The way 9 data decoder judges a single error uncorrectable as well.
module lp_survivor_7;

    initial
        force s2tlb_tb.dut.g_way[9].u_way.u_data_decoder.uncorrectable =
            (s2tlb_tb.dut.g_way[9].u_way.u_data_decoder.error_position != 6'd0);

endmodule
