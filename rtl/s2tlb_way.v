// -----------------------------------------------------------------------------
// s2tlb_way.v  One cache way: macros, decode, compare and sweep match
// -----------------------------------------------------------------------------
module s2tlb_way (
    input  wire        clk,

    // macros
    input  wire [7:0]  address,
    input  wire        tag_enable,
    input  wire        tag_write,
    input  wire        data_enable,
    input  wire        data_write,
    input  wire [63:0] tag_write_word,
    input  wire [63:0] data_write_word,

    // pass at E2
    input  wire        read_e2,
    input  wire        sweep_e2,
    input  wire [48:0] key_e2,
    input  wire        valid_e2,

    // invalidation command
    input  wire        command_load,
    input  wire        scan_en,
    input  wire [1:0]  command_op,
    input  wire [7:0]  command_vmid,
    input  wire [10:0] command_sid,
    input  wire [29:0] command_first,
    input  wire [29:0] command_last,

    // registered at E3
    output reg         clear_e3,
    output reg         hit_e3,
    output reg         corrected_tag_e3,
    output reg         corrected_data_e3,
    output reg         uncorrectable_tag_e3,
    output reg         uncorrectable_data_e3,
    output reg  [6:0]  syndrome_tag_e3,
    output reg  [6:0]  syndrome_data_e3,
    output reg  [42:0] data_e3
);

    // -------------------------------------------------------------------------
    // Read stage
    // -------------------------------------------------------------------------

    wire [63:0] tag_word;
    wire [63:0] data_word;

    s2tlb_sram u_tag (
        .clk          (clk),
        .chip_enable  (tag_enable),
        .write_enable (tag_write),
        .address      (address),
        .write_data   (tag_write_word),
        .read_data    (tag_word)
    );

    s2tlb_sram u_data (
        .clk          (clk),
        .chip_enable  (data_enable),
        .write_enable (data_write),
        .address      (address),
        .write_data   (data_write_word),
        .read_data    (data_word)
    );

    // verilator lint_off UNUSEDSIGNAL
    wire [56:0] tag_payload;
    wire [56:0] data_payload;
    // verilator lint_on UNUSEDSIGNAL
    wire        tag_corrected;
    wire        data_corrected;
    wire        tag_uncorrectable;
    wire        data_uncorrectable;
    wire [6:0]  tag_syndrome;
    wire [6:0]  data_syndrome;

    s2tlb_secded_dec u_tag_decoder (
        .code_word     (tag_word),
        .payload       (tag_payload),
        .corrected     (tag_corrected),
        .uncorrectable (tag_uncorrectable),
        .syndrome      (tag_syndrome)
    );

    s2tlb_secded_dec u_data_decoder (
        .code_word     (data_word),
        .payload       (data_payload),
        .corrected     (data_corrected),
        .uncorrectable (data_uncorrectable),
        .syndrome      (data_syndrome)
    );

    // The spare security bits and the zero fields are not judged until the
    // security ECO makes the compare use them.
    reg [48:0] stored_key_e2;
    reg [42:0] data_e2;
    reg        corrected_tag_e2;
    reg        corrected_data_e2;
    reg        uncorrectable_tag_e2;
    reg        uncorrectable_data_e2;
    reg [6:0]  syndrome_tag_e2;
    reg [6:0]  syndrome_data_e2;

    always @(posedge clk) begin
        stored_key_e2         <= tag_payload[48:0];
        data_e2               <= data_payload[42:0];
        corrected_tag_e2      <= tag_corrected;
        corrected_data_e2     <= data_corrected;
        uncorrectable_tag_e2  <= tag_uncorrectable;
        uncorrectable_data_e2 <= data_uncorrectable;
        syndrome_tag_e2       <= tag_syndrome;
        syndrome_data_e2      <= data_syndrome;
    end

    // -------------------------------------------------------------------------
    // Compare stage
    // -------------------------------------------------------------------------

    wire        uncorrectable = uncorrectable_tag_e2 | uncorrectable_data_e2;
    wire        key_equal     = (stored_key_e2 == key_e2);

    always @(posedge clk) begin
        hit_e3                <= valid_e2 & ~uncorrectable & key_equal;
        corrected_tag_e3      <= valid_e2 & corrected_tag_e2;
        corrected_data_e3     <= valid_e2 & corrected_data_e2;
        uncorrectable_tag_e3  <= valid_e2 & uncorrectable_tag_e2;
        uncorrectable_data_e3 <= valid_e2 & uncorrectable_data_e2;
        syndrome_tag_e3       <= syndrome_tag_e2;
        syndrome_data_e3      <= syndrome_data_e2;
        data_e3               <= data_e2;
    end

    // -------------------------------------------------------------------------
    // Sweep match
    // -------------------------------------------------------------------------

    // Each way keeps its own copy of the command, with the op decoded, loaded
    // in the cycle after acceptance and so before the first sweep pass reaches
    // E2. The compares then take no operand from across the array.
    wire        command_clk;
    reg         by_all;
    reg         by_vmid;
    reg         by_output;
    reg         by_stream;
    reg  [7:0]  vmid;
    reg  [10:0] sid;
    reg  [29:0] first;
    reg  [29:0] last;

    s2tlb_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (command_load),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        by_all    <= (command_op == 2'd0);
        by_vmid   <= (command_op == 2'd1);
        by_output <= (command_op == 2'd2);
        by_stream <= (command_op == 2'd3);
        vmid      <= command_vmid;
        sid       <= command_sid;
        first     <= command_first;
        last      <= command_last;
    end

    // Written as a tree of depth five, because the ripple form that synthesis
    // builds from the operator is too slow for this stage.
    function automatic at_most;
        input [29:0] low;
        input [29:0] high;
        reg   [31:0] less;
        reg   [31:0] equal;
        integer      width;
        integer      node;
        begin
            less  = {2'b00, ~low & high};
            equal = {2'b11, ~(low ^ high)};
            for (width = 16; width >= 1; width = width / 2) begin
                for (node = 0; node < width; node = node + 1) begin
                    less[node]  = less[2*node+1] | (equal[2*node+1] & less[2*node]);
                    equal[node] = equal[2*node+1] & equal[2*node];
                end
            end
            at_most = less[0] | equal[0];
        end
    endfunction

    // corrected words, one pair of compares for both ranges
    wire [10:0] stored_sid  = stored_key_e2[10:0];
    wire [7:0]  stored_vmid = stored_key_e2[18:11];
    wire [29:0] range_page  = by_output ? data_e2[29:0] : stored_key_e2[48:19];
    wire        in_range    = at_most(first, range_page) && at_most(range_page, last);

    wire command_match = by_all
                       | (by_vmid & (stored_vmid == vmid) & in_range)
                       | (by_output & in_range)
                       | (by_stream & (stored_sid == sid));

    // The valid-bit clear is registered here rather than in the valid array,
    // so that the compares and the wire across the array fall in different
    // cycles. The clear still lands at E4.
    always @(posedge clk) begin
        clear_e3 <= read_e2 & valid_e2 & (uncorrectable | (sweep_e2 & command_match));
    end

endmodule
