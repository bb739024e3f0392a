// -----------------------------------------------------------------------------
// s2tlb_lockstep.sv  Power layer run in lockstep with its base RTL
// -----------------------------------------------------------------------------
// Both designs are copies whose module names carry the prefix lp_ (power
// layer) or base_ (release 1.2 with the cache-enable fix). Values are compared
// in four states as they stand just before each rising edge.
`timescale 1ns/1ps

module s2tlb #(
    parameter WAYS = 10
) (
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

    localparam MACROS     = 2 * WAYS;
    localparam SHOW_LIMIT = 16;

    // =========================================================================
    // Designs
    // =========================================================================
    wire        lp_req_ready,      base_req_ready;
    wire        lp_vrd_valid,      base_vrd_valid;
    wire [55:0] lp_vrd_data,       base_vrd_data;
    wire        lp_mis_valid,      base_mis_valid;
    wire [51:0] lp_mis_data,       base_mis_data;
    wire        lp_mis_link_up,    base_mis_link_up;
    wire        lp_inv_ready,      base_inv_ready;
    wire        lp_inv_done,       base_inv_done;
    wire        lp_ring_out_valid, base_ring_out_valid;
    wire [47:0] lp_ring_out_data,  base_ring_out_data;
    wire [7:0]  lp_scan_out,       base_scan_out;

    lp_s2tlb #(
        .WAYS (WAYS)
    ) u_lp (
        .clk            (clk),
        .rst_n          (rst_n),
        .req_valid      (req_valid),
        .req_ready      (lp_req_ready),
        .req_data       (req_data),
        .vrd_valid      (lp_vrd_valid),
        .vrd_ready      (vrd_ready),
        .vrd_data       (lp_vrd_data),
        .mis_valid      (lp_mis_valid),
        .mis_data       (lp_mis_data),
        .mis_credit     (mis_credit),
        .mis_link_up    (lp_mis_link_up),
        .fil_valid      (fil_valid),
        .fil_data       (fil_data),
        .inv_valid      (inv_valid),
        .inv_ready      (lp_inv_ready),
        .inv_data       (inv_data),
        .inv_done       (lp_inv_done),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_node      (ring_node),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (lp_ring_out_valid),
        .ring_out_data  (lp_ring_out_data),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (lp_scan_out)
    );

    base_s2tlb #(
        .WAYS (WAYS)
    ) u_base (
        .clk            (clk),
        .rst_n          (rst_n),
        .req_valid      (req_valid),
        .req_ready      (base_req_ready),
        .req_data       (req_data),
        .vrd_valid      (base_vrd_valid),
        .vrd_ready      (vrd_ready),
        .vrd_data       (base_vrd_data),
        .mis_valid      (base_mis_valid),
        .mis_data       (base_mis_data),
        .mis_credit     (mis_credit),
        .mis_link_up    (base_mis_link_up),
        .fil_valid      (fil_valid),
        .fil_data       (fil_data),
        .inv_valid      (inv_valid),
        .inv_ready      (base_inv_ready),
        .inv_data       (inv_data),
        .inv_done       (base_inv_done),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_node      (ring_node),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (base_ring_out_valid),
        .ring_out_data  (base_ring_out_data),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (base_scan_out)
    );

    assign req_ready      = lp_req_ready;
    assign vrd_valid      = lp_vrd_valid;
    assign vrd_data       = lp_vrd_data;
    assign mis_valid      = lp_mis_valid;
    assign mis_data       = lp_mis_data;
    assign mis_link_up    = lp_mis_link_up;
    assign inv_ready      = lp_inv_ready;
    assign inv_done       = lp_inv_done;
    assign ring_out_valid = lp_ring_out_valid;
    assign ring_out_data  = lp_ring_out_data;
    assign scan_out       = lp_scan_out;

    // =========================================================================
    // Macro pins
    // =========================================================================
    // Macro 2w is the tag macro of way w and macro 2w+1 its data macro.
    wire        lp_chip_enable   [MACROS];
    wire        lp_write_enable  [MACROS];
    wire [7:0]  lp_address       [MACROS];
    wire [63:0] lp_write_data    [MACROS];
    wire        base_chip_enable  [MACROS];
    wire        base_write_enable [MACROS];
    wire [7:0]  base_address      [MACROS];
    wire [63:0] base_write_data   [MACROS];

    for (genvar way = 0; way < WAYS; way++) begin : g_way
        assign lp_chip_enable[2*way]    = u_lp.g_way[way].u_way.u_tag.u_macro.ce_in;
        assign lp_write_enable[2*way]   = u_lp.g_way[way].u_way.u_tag.u_macro.we_in;
        assign lp_address[2*way]        = u_lp.g_way[way].u_way.u_tag.u_macro.addr_in;
        assign lp_write_data[2*way]     = u_lp.g_way[way].u_way.u_tag.u_macro.wd_in;
        assign lp_chip_enable[2*way+1]  = u_lp.g_way[way].u_way.u_data.u_macro.ce_in;
        assign lp_write_enable[2*way+1] = u_lp.g_way[way].u_way.u_data.u_macro.we_in;
        assign lp_address[2*way+1]      = u_lp.g_way[way].u_way.u_data.u_macro.addr_in;
        assign lp_write_data[2*way+1]   = u_lp.g_way[way].u_way.u_data.u_macro.wd_in;

        assign base_chip_enable[2*way]    = u_base.g_way[way].u_way.u_tag.u_macro.ce_in;
        assign base_write_enable[2*way]   = u_base.g_way[way].u_way.u_tag.u_macro.we_in;
        assign base_address[2*way]        = u_base.g_way[way].u_way.u_tag.u_macro.addr_in;
        assign base_write_data[2*way]     = u_base.g_way[way].u_way.u_tag.u_macro.wd_in;
        assign base_chip_enable[2*way+1]  = u_base.g_way[way].u_way.u_data.u_macro.ce_in;
        assign base_write_enable[2*way+1] = u_base.g_way[way].u_way.u_data.u_macro.we_in;
        assign base_address[2*way+1]      = u_base.g_way[way].u_way.u_data.u_macro.addr_in;
        assign base_write_data[2*way+1]   = u_base.g_way[way].u_way.u_data.u_macro.wd_in;
    end

    // =========================================================================
    // Comparison
    // =========================================================================
    longint clk_edges;
    longint ring_edges;
    longint macro_accesses;
    int     differences;

    // low WIDTH bits of VALUE in hex, one digit a nibble, x or z where unknown
    function automatic string hex(logic [127:0] value, int width);
        string text = "";
        for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--)
            text = {text, $sformatf("%h", value[4*nibble +: 4])};
        return text;
    endfunction

    function automatic void compare(string name, int width, logic [127:0] lp_value, logic [127:0] base_value,
                                    string edge_name, longint edge_count);
        if (lp_value !== base_value) begin
            differences++;
            if (differences <= SHOW_LIMIT)
                $display("LOCKSTEP DIFF %s edge %0d at %0.3f ns: %s power layer %s, base %s", edge_name, edge_count,
                         $realtime, name, hex(lp_value, width), hex(base_value, width));
        end
    endfunction

    function automatic string macro_name(int macro);
        return $sformatf("g_way[%0d].u_way.%s.u_macro", macro / 2, (macro % 2) ? "u_data" : "u_tag");
    endfunction

    // The first edge with a difference ends the run, after all of its
    // differences are shown.
    function automatic void stop_on_difference(string edge_name, longint edge_count);
        if (differences > 0) begin
            $error("lockstep: %0d differences at %s edge %0d", differences, edge_name, edge_count);
            $finish;
        end
    endfunction

    always @(posedge clk) begin
        clk_edges++;

        compare("req_ready",      1,  lp_req_ready,      base_req_ready,      "clk", clk_edges);
        compare("vrd_valid",      1,  lp_vrd_valid,      base_vrd_valid,      "clk", clk_edges);
        compare("vrd_data",       56, lp_vrd_data,       base_vrd_data,       "clk", clk_edges);
        compare("mis_valid",      1,  lp_mis_valid,      base_mis_valid,      "clk", clk_edges);
        compare("mis_data",       52, lp_mis_data,       base_mis_data,       "clk", clk_edges);
        compare("mis_link_up",    1,  lp_mis_link_up,    base_mis_link_up,    "clk", clk_edges);
        compare("inv_ready",      1,  lp_inv_ready,      base_inv_ready,      "clk", clk_edges);
        compare("inv_done",       1,  lp_inv_done,       base_inv_done,       "clk", clk_edges);
        compare("ring_out_valid", 1,  lp_ring_out_valid, base_ring_out_valid, "clk", clk_edges);
        compare("ring_out_data",  48, lp_ring_out_data,  base_ring_out_data,  "clk", clk_edges);
        compare("scan_out",       8,  lp_scan_out,       base_scan_out,       "clk", clk_edges);

        for (int macro = 0; macro < MACROS; macro++) begin
            compare({macro_name(macro), ".ce_in"}, 1, lp_chip_enable[macro], base_chip_enable[macro],
                    "clk", clk_edges);
            compare({macro_name(macro), ".we_in"}, 1, lp_write_enable[macro], base_write_enable[macro],
                    "clk", clk_edges);
            if (lp_chip_enable[macro] !== 1'b0 || base_chip_enable[macro] !== 1'b0) begin
                macro_accesses++;
                compare({macro_name(macro), ".addr_in"}, 8, lp_address[macro], base_address[macro],
                        "clk", clk_edges);
                compare({macro_name(macro), ".wd_in"}, 64, lp_write_data[macro], base_write_data[macro],
                        "clk", clk_edges);
            end
        end

        stop_on_difference("clk", clk_edges);
    end

    always @(posedge ring_clk) begin
        ring_edges++;
        compare("ring_out_valid", 1,  lp_ring_out_valid, base_ring_out_valid, "ring_clk", ring_edges);
        compare("ring_out_data",  48, lp_ring_out_data,  base_ring_out_data,  "ring_clk", ring_edges);
        stop_on_difference("ring_clk", ring_edges);
    end

    final
        $display("LOCKSTEP %0d clk edges, %0d ring_clk edges, %0d enabled macro edges compared, %0d differences",
                 clk_edges, ring_edges, macro_accesses, differences);

endmodule
