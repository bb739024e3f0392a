// -----------------------------------------------------------------------------
// s2tlb_core_regs.v  Core register file: control, counters, error log
// -----------------------------------------------------------------------------
module s2tlb_core_regs #(
    parameter WAYS = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // access from the bridge
    input  wire        access,
    input  wire        access_write,
    input  wire [7:0]  access_addr,
    input  wire [31:0] access_data,
    output reg  [31:0] read_data,
    output reg         address_error,

    // events
    input  wire        event_lookup,
    input  wire        event_hit,
    input  wire        event_miss,
    input  wire        event_fill,
    input  wire        event_walk_fault,
    input  wire        event_fault_hit,
    input  wire        event_invalidation,
    input  wire        event_ecc_corrected,
    input  wire        event_ecc_uncorrectable,

    // error report
    input  wire        error_valid,
    input  wire [2:0]  error_kind,
    input  wire [7:0]  error_set,
    input  wire [3:0]  error_way,
    input  wire        error_macro,
    input  wire [6:0]  error_syndrome,
    input  wire [2:0]  error_fill_id,

    // status
    input  wire        status_sweep_active,
    input  wire        status_link_up,
    input  wire [7:0]  status_trackers_busy,
    input  wire [4:0]  status_credits,

    // configuration
    output wire        cache_enable,
    output wire        inject_tag,
    output wire        inject_data,
    output wire        inject_valid,
    output wire [63:0] inject_mask,
    input  wire        inject_tag_used,
    input  wire        inject_data_used,
    input  wire        inject_valid_used
);

    localparam [7:0] ADDR_ID             = 8'h00;
    localparam [7:0] ADDR_CTRL           = 8'h01;
    localparam [7:0] ADDR_STATUS         = 8'h02;
    localparam [7:0] ADDR_ERRLOG         = 8'h04;
    localparam [7:0] ADDR_INJECT         = 8'h05;
    localparam [7:0] ADDR_INJECT_MASK_LO = 8'h06;
    localparam [7:0] ADDR_INJECT_MASK_HI = 8'h07;
    localparam [7:0] ADDR_COUNTER_FIRST  = 8'h10;
    localparam       COUNTERS            = 9;

    localparam [31:0] ID_VALUE = 32'h5332_0100 | WAYS;

    wire write_strobe = access && access_write;

    // ========================================================================
    // Input registers
    // ========================================================================

    // Events and error reports come from across the block, so they are
    // registered here and counted or logged one cycle later.
    reg [COUNTERS-1:0] event_q;
    reg                error_valid_q;
    reg [25:0]         error_fields_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_q       <= {COUNTERS{1'b0}};
            error_valid_q <= 1'b0;
        end else begin
            event_q       <= {event_ecc_uncorrectable, event_ecc_corrected, event_invalidation,
                              event_fault_hit, event_walk_fault, event_fill, event_miss, event_hit,
                              event_lookup};
            error_valid_q <= error_valid;
        end
    end

    always @(posedge clk) begin
        error_fields_q <= {error_fill_id, error_syndrome, error_macro, error_way, error_set, error_kind};
    end

    // ========================================================================
    // CTRL and INJECT
    // ========================================================================

    reg [1:0] ctrl;
    reg [2:0] inject_armed;

    always @(posedge clk) begin
        if (!rst_n)
            ctrl <= 2'b11;
        else if (write_strobe && access_addr == ADDR_CTRL)
            ctrl <= access_data[1:0];
    end

    // A write in the cycle of a use wins, so a fresh arm is never lost.
    always @(posedge clk) begin
        if (!rst_n)
            inject_armed <= 3'b000;
        else if (write_strobe && access_addr == ADDR_INJECT)
            inject_armed <= access_data[2:0];
        else
            inject_armed <= inject_armed & ~{inject_valid_used, inject_data_used, inject_tag_used};
    end

    wire counter_enable = ctrl[1];

    assign cache_enable = ctrl[0];
    assign inject_tag   = inject_armed[0];
    assign inject_data  = inject_armed[1];
    assign inject_valid = inject_armed[2];

    // ========================================================================
    // Injection mask
    // ========================================================================

    wire       mask_low_write  = write_strobe && access_addr == ADDR_INJECT_MASK_LO;
    wire       mask_high_write = write_strobe && access_addr == ADDR_INJECT_MASK_HI;
    wire       mask_low_clk;
    wire       mask_high_clk;
    reg [31:0] mask_low;
    reg [31:0] mask_high;

    s2tlb_clock_gate u_mask_low_gate (
        .clk       (clk),
        .enable    (!rst_n || mask_low_write),
        .scan_en   (scan_en),
        .gated_clk (mask_low_clk)
    );

    s2tlb_clock_gate u_mask_high_gate (
        .clk       (clk),
        .enable    (!rst_n || mask_high_write),
        .scan_en   (scan_en),
        .gated_clk (mask_high_clk)
    );

    always @(posedge mask_low_clk) begin
        mask_low <= rst_n ? access_data : 32'd0;
    end

    always @(posedge mask_high_clk) begin
        mask_high <= rst_n ? access_data : 32'd0;
    end

    assign inject_mask = {mask_high, mask_low};

    // ========================================================================
    // Error log
    // ========================================================================

    // Layout from bit 0: valid, kind, overflow, set, way, macro, syndrome,
    // fill id. A write clears the log, and an error in the same cycle is
    // logged into the cleared register.
    wire        errlog_write = write_strobe && access_addr == ADDR_ERRLOG;
    wire        errlog_clk;
    reg  [27:0] errlog;
    wire [27:0] errlog_entry = {error_fields_q[25:3], 1'b0, error_fields_q[2:0], 1'b1};

    s2tlb_clock_gate u_errlog_gate (
        .clk       (clk),
        .enable    (!rst_n || errlog_write || error_valid_q),
        .scan_en   (scan_en),
        .gated_clk (errlog_clk)
    );

    always @(posedge errlog_clk) begin
        if (!rst_n)
            errlog <= 28'd0;
        else if (error_valid_q && (errlog_write || !errlog[0]))
            errlog <= errlog_entry;
        else if (errlog_write)
            errlog <= 28'd0;
        else
            errlog[4] <= 1'b1;
    end

    // ========================================================================
    // Event counters
    // ========================================================================

    // A write in the cycle of an event wins, so that event is not counted.
    wire [32*COUNTERS-1:0] counter_bus;

    genvar n;
    generate
        for (n = 0; n < COUNTERS; n = n + 1) begin : g_counter
            wire       counter_write = write_strobe && access_addr == ADDR_COUNTER_FIRST + n;
            wire       counter_clk;
            reg [31:0] count;

            s2tlb_clock_gate u_gate (
                .clk       (clk),
                .enable    (!rst_n || counter_write || (event_q[n] && counter_enable)),
                .scan_en   (scan_en),
                .gated_clk (counter_clk)
            );

            always @(posedge counter_clk) begin
                if (!rst_n)
                    count <= 32'd0;
                else if (counter_write)
                    count <= access_data;
                else
                    count <= count + 32'd1;
            end

            assign counter_bus[32*n +: 32] = count;
        end
    endgenerate

    // ========================================================================
    // Read
    // ========================================================================

    wire [31:0] status = {15'd0, status_credits, status_trackers_busy, 2'b00, status_link_up,
                          status_sweep_active};

    always @* begin
        address_error = 1'b0;
        case (access_addr)
            ADDR_ID:             read_data = ID_VALUE;
            ADDR_CTRL:           read_data = {30'd0, ctrl};
            ADDR_STATUS:         read_data = status;
            ADDR_ERRLOG:         read_data = {4'd0, errlog};
            ADDR_INJECT:         read_data = {29'd0, inject_armed};
            ADDR_INJECT_MASK_LO: read_data = mask_low;
            ADDR_INJECT_MASK_HI: read_data = mask_high;
            8'h10:               read_data = counter_bus[32*0 +: 32];
            8'h11:               read_data = counter_bus[32*1 +: 32];
            8'h12:               read_data = counter_bus[32*2 +: 32];
            8'h13:               read_data = counter_bus[32*3 +: 32];
            8'h14:               read_data = counter_bus[32*4 +: 32];
            8'h15:               read_data = counter_bus[32*5 +: 32];
            8'h16:               read_data = counter_bus[32*6 +: 32];
            8'h17:               read_data = counter_bus[32*7 +: 32];
            8'h18:               read_data = counter_bus[32*8 +: 32];
            default: begin
                read_data     = 32'd0;
                address_error = 1'b1;
            end
        endcase
    end

endmodule
