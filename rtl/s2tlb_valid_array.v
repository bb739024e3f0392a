// -----------------------------------------------------------------------------
// s2tlb_valid_array.v  Valid bits and set parity in flip-flops
// -----------------------------------------------------------------------------
module s2tlb_valid_array #(
    parameter WAYS = 10
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    // read at E1, registered at E2
    input  wire [7:0]      read_set,
    output reg  [WAYS-1:0] valid_e2,
    output reg             parity_error_e2,

    // victim choice of the fill write
    input  wire [7:0]      victim_set,
    output wire [WAYS-1:0] victim_valid,

    // fill write at E1, applied at E2
    input  wire            fill_valid,
    input  wire [7:0]      fill_set,
    input  wire [WAYS-1:0] fill_way,
    input  wire            fill_flip,

    // pass clears, registered at E3 and applied at E4
    input  wire            pass_read_e2,
    input  wire [7:0]      pass_set_e2,
    input  wire [WAYS-1:0] way_clear_e3,

    // multi-hit registered at E4, cleared at E5
    input  wire            multi_clear_valid,
    input  wire [7:0]      multi_clear_set,
    input  wire [WAYS-1:0] multi_clear_mask
);

    localparam WIDTH = WAYS + 1;

    // -------------------------------------------------------------------------
    // Clears of a pass
    // -------------------------------------------------------------------------

    // A parity error clears the whole set. Otherwise each way has registered
    // its own clear (uncorrectable, or matching the sweep command).
    reg             parity_clear;
    reg  [7:0]      pass_clear_set;

    always @(posedge clk) begin
        if (!rst_n)
            parity_clear <= 1'b0;
        else
            parity_clear <= pass_read_e2 & parity_error_e2;
    end

    always @(posedge clk) begin
        pass_clear_set <= pass_set_e2;
    end

    wire            pass_clear_valid = parity_clear | (|way_clear_e3);
    wire [WAYS-1:0] pass_clear_mask  = {WAYS{parity_clear}} | way_clear_e3;

    // -------------------------------------------------------------------------
    // Storage, 16 groups of 16 sets
    // -------------------------------------------------------------------------

    wire [256*WIDTH-1:0] store_bus;

    genvar g;
    genvar i;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            wire group_clk;
            wire group_enable = !rst_n
                              || (fill_valid && (fill_set[7:4] == g))
                              || (pass_clear_valid && (pass_clear_set[7:4] == g))
                              || (multi_clear_valid && (multi_clear_set[7:4] == g));

            s2tlb_clock_gate u_gate (
                .clk       (clk),
                .enable    (group_enable),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            for (i = 0; i < 16; i = i + 1) begin : g_set
                reg  [WAYS-1:0] valid;
                reg             parity;

                wire fill_here  = fill_valid && (fill_set == 16 * g + i);
                wire pass_here  = pass_clear_valid && (pass_clear_set == 16 * g + i);
                wire multi_here = multi_clear_valid && (multi_clear_set == 16 * g + i);

                wire [WAYS-1:0] valid_next = (valid
                                              & ~({WAYS{pass_here}} & pass_clear_mask)
                                              & ~({WAYS{multi_here}} & multi_clear_mask))
                                           | ({WAYS{fill_here}} & fill_way);

                always @(posedge group_clk) begin
                    if (!rst_n) begin
                        valid  <= {WAYS{1'b0}};
                        parity <= 1'b0;
                    end else if (fill_here || pass_here || multi_here) begin
                        valid  <= valid_next;
                        parity <= (^valid_next) ^ (fill_here & fill_flip);
                    end
                end

                assign store_bus[WIDTH*(16*g+i) +: WIDTH] = {parity, valid};
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Read ports
    // -------------------------------------------------------------------------

    wire [WIDTH-1:0] read_word   = store_bus[WIDTH*read_set +: WIDTH];
    wire             read_error  = ^read_word;

    // A set with bad parity shows no valid way to the pass.
    always @(posedge clk) begin
        valid_e2        <= read_word[WAYS-1:0] & {WAYS{~read_error}};
        parity_error_e2 <= read_error;
    end

    assign victim_valid = store_bus[WIDTH*victim_set +: WAYS];

endmodule
