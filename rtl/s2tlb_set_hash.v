// -----------------------------------------------------------------------------
// s2tlb_set_hash.v  Set index hash of stream and page
// -----------------------------------------------------------------------------
module s2tlb_set_hash (
    input  wire [10:0] sid,
    input  wire [29:0] ipa_page,
    output wire [7:0]  set_index
);

    assign set_index = ipa_page[7:0]
                     ^ ipa_page[15:8]
                     ^ ipa_page[23:16]
                     ^ {2'b00, ipa_page[29:24]}
                     ^ sid[7:0]
                     ^ {5'b00000, sid[10:8]};

endmodule
