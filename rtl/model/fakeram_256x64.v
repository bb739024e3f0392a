// -----------------------------------------------------------------------------
// fakeram_256x64.v  Overwriting simulation model of the SRAM macro
// -----------------------------------------------------------------------------
// The kit's model ORs each write into the old word. This one overwrites, as the
// macro does. Reads return the old word, and an idle cycle or an unknown
// address or write enable leaves X, as in the kit's model.
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    integer index;

    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (index = 0; index < 256; index = index + 1) begin
                    mem[index] <= 64'bx;
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 64'bx;
        end
    end

endmodule
