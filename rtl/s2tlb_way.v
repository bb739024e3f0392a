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
    input  wire [48:0] key_e2,
    input  wire        valid_e2,

    // invalidation command
    input  wire [1:0]  command_op,
    input  wire [7:0]  command_vmid,
    input  wire [10:0] command_sid,
    input  wire [29:0] command_first,
    input  wire [29:0] command_last,

    // to the valid array at E3
    output wire        uncorrectable_e2,
    output wire        sweep_match,

    // registered at E3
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

    assign uncorrectable_e2 = valid_e2 & uncorrectable;

    // sweep match on the corrected words
    wire [10:0] stored_sid  = stored_key_e2[10:0];
    wire [7:0]  stored_vmid = stored_key_e2[18:11];
    wire [29:0] stored_page = stored_key_e2[48:19];
    wire [29:0] stored_pa   = data_e2[29:0];

    wire page_in_range = (command_first <= stored_page) && (stored_page <= command_last);
    wire pa_in_range   = (command_first <= stored_pa) && (stored_pa <= command_last);

    reg  command_match;

    always @* begin
        case (command_op)
            2'd0:    command_match = 1'b1;
            2'd1:    command_match = (stored_vmid == command_vmid) && page_in_range;
            2'd2:    command_match = pa_in_range;
            default: command_match = (stored_sid == command_sid);
        endcase
    end

    assign sweep_match = valid_e2 & command_match;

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

endmodule
