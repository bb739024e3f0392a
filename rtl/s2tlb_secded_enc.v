// -----------------------------------------------------------------------------
// s2tlb_secded_enc.v  SEC-DED (64,57) encoder
// -----------------------------------------------------------------------------
module s2tlb_secded_enc (
    input  wire [56:0] payload,
    output wire [63:0] code_word
);

    // Hamming position of payload bit k, skipping powers of two
    function integer position_of;
        input integer index;
        integer position;
        integer count;
        begin
            position = 0;
            count    = -1;
            while (count < index) begin
                position = position + 1;
                if ((position & (position - 1)) != 0)
                    count = count + 1;
            end
            position_of = position;
        end
    endfunction

    // positions 1..63 covered by check bit i
    function [63:0] check_mask;
        input integer check;
        integer position;
        begin
            check_mask = 64'd0;
            for (position = 1; position < 64; position = position + 1)
                check_mask[position] = ((position >> check) % 2) == 1;
        end
    endfunction

    wire [63:0] data_word;
    wire [5:0]  check_bits;

    // payload into data positions
    genvar k;
    generate
        for (k = 0; k < 57; k = k + 1) begin : g_data
            assign data_word[position_of(k)] = payload[k];
            assign code_word[position_of(k)] = payload[k];
        end
    endgenerate

    // check bits at positions 1, 2, 4, 8, 16 and 32
    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_check
            assign data_word[1 << i]  = 1'b0;
            assign check_bits[i]      = ^(data_word & check_mask(i));
            assign code_word[1 << i]  = check_bits[i];
        end
    endgenerate

    // overall parity
    assign data_word[0] = 1'b0;
    assign code_word[0] = ^{payload, check_bits};

endmodule
