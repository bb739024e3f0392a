// -----------------------------------------------------------------------------
// s2tlb_model_top.v  Top around the block's timing model
// -----------------------------------------------------------------------------
module s2tlb_model_top (
    // west: lookup request and verdict
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [71:0] req_data,
    output wire        vrd_valid,
    input  wire        vrd_ready,
    output wire [55:0] vrd_data,

    // east: walker miss and fill
    output wire        mis_valid,
    output wire [51:0] mis_data,
    input  wire        mis_credit,
    output wire        mis_link_up,
    input  wire        fil_valid,
    input  wire [63:0] fil_data,

    // north: invalidation commands
    input  wire        inv_valid,
    output wire        inv_ready,
    input  wire [95:0] inv_data,
    output wire        inv_done,

    // south: register ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [5:0]  ring_node,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,

    // south: scan
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    s2tlb u_block (
        .clk            (clk),
        .rst_n          (rst_n),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (vrd_ready),
        .vrd_data       (vrd_data),
        .mis_valid      (mis_valid),
        .mis_data       (mis_data),
        .mis_credit     (mis_credit),
        .mis_link_up    (mis_link_up),
        .fil_valid      (fil_valid),
        .fil_data       (fil_data),
        .inv_valid      (inv_valid),
        .inv_ready      (inv_ready),
        .inv_data       (inv_data),
        .inv_done       (inv_done),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_node      (ring_node),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
