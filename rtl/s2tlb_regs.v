// -----------------------------------------------------------------------------
// s2tlb_regs.v  Register block: ring node, bridge and core registers
// -----------------------------------------------------------------------------
module s2tlb_regs #(
    parameter WAYS = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    // ring
    input  wire [5:0]  ring_node,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,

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

    // ring node to ring half
    wire        command_valid;
    wire        command_write;
    wire [7:0]  command_addr;
    wire [31:0] command_data;
    wire        command_taken;
    wire        response_valid;
    wire        response_error;
    wire [31:0] response_data;
    wire        response_taken;

    // ring half to core half
    wire        request;
    wire        held_write;
    wire [7:0]  held_addr;
    wire [31:0] held_data;
    wire        acknowledge;
    wire [1:0]  held_status;
    wire [31:0] held_read_data;

    // core half to registers
    wire        access;
    wire [31:0] read_data;
    wire        address_error;

    // ========================================================================
    // Ring clock
    // ========================================================================

    s2tlb_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .ring_node      (ring_node),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .command_valid  (command_valid),
        .command_write  (command_write),
        .command_addr   (command_addr),
        .command_data   (command_data),
        .command_taken  (command_taken),
        .response_valid (response_valid),
        .response_error (response_error),
        .response_addr  (held_addr),
        .response_data  (response_data),
        .response_taken (response_taken)
    );

    s2tlb_bridge_ring u_bridge_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .command_valid  (command_valid),
        .command_write  (command_write),
        .command_addr   (command_addr),
        .command_data   (command_data),
        .command_taken  (command_taken),
        .request        (request),
        .held_write     (held_write),
        .held_addr      (held_addr),
        .held_data      (held_data),
        .acknowledge    (acknowledge),
        .core_status    (held_status),
        .core_read_data (held_read_data),
        .response_valid (response_valid),
        .response_error (response_error),
        .response_data  (response_data),
        .response_taken (response_taken)
    );

    // ========================================================================
    // Core clock
    // ========================================================================

    s2tlb_bridge_core u_bridge_core (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .request        (request),
        .acknowledge    (acknowledge),
        .held_status    (held_status),
        .held_read_data (held_read_data),
        .access         (access),
        .read_data      (read_data),
        .address_error  (address_error)
    );

    s2tlb_core_regs #(
        .WAYS (WAYS)
    ) u_core_regs (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .access                  (access),
        .access_write            (held_write),
        .access_addr             (held_addr),
        .access_data             (held_data),
        .read_data               (read_data),
        .address_error           (address_error),
        .event_lookup            (event_lookup),
        .event_hit               (event_hit),
        .event_miss              (event_miss),
        .event_fill              (event_fill),
        .event_walk_fault        (event_walk_fault),
        .event_fault_hit         (event_fault_hit),
        .event_invalidation      (event_invalidation),
        .event_ecc_corrected     (event_ecc_corrected),
        .event_ecc_uncorrectable (event_ecc_uncorrectable),
        .error_valid             (error_valid),
        .error_kind              (error_kind),
        .error_set               (error_set),
        .error_way               (error_way),
        .error_macro             (error_macro),
        .error_syndrome          (error_syndrome),
        .error_fill_id           (error_fill_id),
        .status_sweep_active     (status_sweep_active),
        .status_link_up          (status_link_up),
        .status_trackers_busy    (status_trackers_busy),
        .status_credits          (status_credits),
        .cache_enable            (cache_enable),
        .inject_tag              (inject_tag),
        .inject_data             (inject_data),
        .inject_valid            (inject_valid),
        .inject_mask             (inject_mask),
        .inject_tag_used         (inject_tag_used),
        .inject_data_used        (inject_data_used),
        .inject_valid_used       (inject_valid_used)
    );

endmodule
