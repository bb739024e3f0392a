// -----------------------------------------------------------------------------
// s2tlb_secded_dec.v  SEC-DED (64,57) decoder and corrector
// -----------------------------------------------------------------------------
module s2tlb_secded_dec (
    input  wire [63:0] code_word,
    output wire [56:0] payload,
    output wire        corrected,
    output wire        uncorrectable,
    output wire [6:0]  syndrome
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

    // syndrome
    wire [5:0] error_position;
    wire       parity_error = ^code_word;

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_syndrome
            assign error_position[i] = ^(code_word & check_mask(i));
        end
    endgenerate

    // A triple error also shows odd parity and is miscorrected, as in any
    // SEC-DED code of this distance.
    wire [63:0] flip_mask   = {63'd0, parity_error} << error_position;
    wire [63:0] fixed_word  = code_word ^ flip_mask;

    // payload from data positions
    genvar k;
    generate
        for (k = 0; k < 57; k = k + 1) begin : g_data
            assign payload[k] = fixed_word[position_of(k)];
        end
    endgenerate

    assign corrected     = parity_error;
    assign uncorrectable = !parity_error && (error_position != 6'd0);
    assign syndrome      = {parity_error, error_position};

endmodule
