// -----------------------------------------------------------------------------
// s2tlb_way.v  One cache way: macros, decode, compare and combine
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
    input  wire [10:0] stage_one_e2,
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
    output wire [42:0] verdict_e3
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

    // Each way combines its own entry with the stage-one fields, so that the
    // select after the wire from the far column pair is only an OR of the
    // ways. A fault entry keeps its kind and zeroes the rest.
    wire        search      = read_e2 & ~sweep_e2;
    wire        clean       = (data_e2[42:41] == 2'd0);

    wire [2:0]  s1_perm     = stage_one_e2[2:0];
    wire [7:0]  s1_attr     = stage_one_e2[10:3];
    wire [29:0] s2_page     = data_e2[29:0];
    wire [2:0]  s2_perm     = data_e2[32:30];
    wire [7:0]  s2_attr     = data_e2[40:33];

    wire [2:0]  memory_type = (s1_attr[2:0] < s2_attr[2:0]) ? s1_attr[2:0] : s2_attr[2:0];
    wire [7:0]  attr        = {s1_attr[7] | s2_attr[7],
                               s1_attr[6] & s2_attr[6],
                               s1_attr[5] & s2_attr[5],
                               s1_attr[4] | s2_attr[4],
                               s1_attr[3] | s2_attr[3],
                               memory_type};

    reg  [42:0] combined_e3;

    // hit_e3 is qualified by a lookup or retry, so that no other pass drives
    // the select.
    always @(posedge clk) begin
        hit_e3                <= search & valid_e2 & ~uncorrectable & key_equal;
        corrected_tag_e3      <= valid_e2 & corrected_tag_e2;
        corrected_data_e3     <= valid_e2 & corrected_data_e2;
        uncorrectable_tag_e3  <= valid_e2 & uncorrectable_tag_e2;
        uncorrectable_data_e3 <= valid_e2 & uncorrectable_data_e2;
        syndrome_tag_e3       <= syndrome_tag_e2;
        syndrome_data_e3      <= syndrome_data_e2;
        combined_e3           <= {data_e2[42:41],
                                  attr & {8{clean}},
                                  s1_perm & s2_perm & {3{clean}},
                                  s2_page & {30{clean}}};
    end

    // The hit gates the word after the flops, so that the key compare stays
    // off the 43 data flops and only the hitting way drives the select.
    assign verdict_e3 = combined_e3 & {43{hit_e3}};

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
