// -----------------------------------------------------------------------------
// reset_known_tb.sv  Known control outputs after reset, four-state
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_known_tb;

    localparam real CLK_NS       = 0.8888;
    localparam real RING_CLK_NS  = 5.0;
    localparam int  RESET_CYCLES = 30;
    localparam int  IDLE_CYCLES  = 300;
    localparam int  FILL_DELAY   = 16;
    localparam int  CREDITS      = 4;
    localparam int  MAX_ERRORS   = 10;
    localparam int  STOP_ERRORS  = 200;
    localparam [5:0] RING_NODE   = 6'd9;

    // Both resets are asserted from power-up. The pin starts low without a
    // falling edge, so the first synchronizer flop clears only at the first
    // clock edge, the second flop passes the reset on at the second, and the
    // logic takes it at the third. Control outputs are judged at every edge
    // of their clock from the third, through both releases and the second
    // reset to the end of the run.
    localparam int  KNOWN_FROM_EDGE = 3;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #(0.37);
        forever #(RING_CLK_NS / 2.0) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    // Idle data inputs are X, so that no control output may depend on a bus
    // whose valid is low.
    logic        req_valid     = 1'b0;
    logic [71:0] req_data      = 'x;
    logic        mis_credit    = 1'b0;
    logic        fil_valid     = 1'b0;
    logic [63:0] fil_data      = 'x;
    logic        inv_valid     = 1'b0;
    logic [95:0] inv_data      = 'x;
    logic        ring_in_valid = 1'b0;
    logic [47:0] ring_in_data  = 'x;

    wire         req_ready;
    wire         vrd_valid;
    wire  [55:0] vrd_data;
    wire         mis_valid;
    wire  [51:0] mis_data;
    wire         mis_link_up;
    wire         inv_ready;
    wire         inv_done;
    wire         ring_out_valid;
    wire  [47:0] ring_out_data;
    wire  [7:0]  scan_out;

    s2tlb dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (1'b1),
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
        .ring_node      (RING_NODE),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Known-value checks
    // -------------------------------------------------------------------------

    // Outputs change only at rising edges, so the value at a falling edge is
    // the one that the next rising edge sees.
    int  errors;
    int  core_edges;
    int  ring_edges;

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("RESET FAIL at %0.3f ns: %s", $realtime, message);
        end
        if (errors == STOP_ERRORS) begin
            $error("RESET FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    always @(negedge clk) begin
        core_edges++;
        if (core_edges >= KNOWN_FROM_EDGE) begin
            if ($isunknown({req_ready, vrd_valid, mis_valid, mis_link_up, inv_ready, inv_done})) begin
                fail($sformatf("core edge %0d: req_ready %b vrd_valid %b mis_valid %b mis_link_up %b inv_ready %b inv_done %b",
                               core_edges, req_ready, vrd_valid, mis_valid, mis_link_up, inv_ready, inv_done));
            end
        end
    end

    always @(negedge ring_clk) begin
        ring_edges++;
        if (ring_edges >= KNOWN_FROM_EDGE && $isunknown(ring_out_valid)) begin
            fail($sformatf("ring edge %0d: ring_out_valid %b", ring_edges, ring_out_valid));
        end
    end

    // -------------------------------------------------------------------------
    // Verdict sink
    // -------------------------------------------------------------------------

    int verdicts;
    bit tag_open [1024];

    always @(negedge clk) begin
        if (vrd_valid === 1'b1) begin
            if ($isunknown(vrd_data)) begin
                fail($sformatf("verdict with unknown bits: %h", vrd_data));
            end else if (!tag_open[vrd_data[55:46]]) begin
                fail($sformatf("verdict for tag %0d, which is not outstanding", vrd_data[55:46]));
            end else begin
                tag_open[vrd_data[55:46]] = 1'b0;
            end
            verdicts++;
        end
    end

    // -------------------------------------------------------------------------
    // Walker
    // -------------------------------------------------------------------------

    // Credits are granted once the link is up, one back for every fill, and
    // forgotten with the walks when it falls. Each miss is answered after a
    // fixed delay with a translation of its page.
    int          credits_owed;
    int          misses;
    logic        link_seen;
    int          fill_due  [$];
    logic [63:0] fill_word [$];

    always @(negedge clk) begin
        if (mis_link_up === 1'b1 && !link_seen) begin
            credits_owed += CREDITS;
        end else if (mis_link_up !== 1'b1) begin
            credits_owed = 0;
            fill_due.delete();
            fill_word.delete();
        end
        link_seen = (mis_link_up === 1'b1);

        if (mis_valid === 1'b1) begin
            if ($isunknown(mis_data)) begin
                fail($sformatf("miss with unknown bits: %h", mis_data));
            end else begin
                fill_due.push_back(core_edges + FILL_DELAY);
                fill_word.push_back({mis_data[21:14], mis_data[21:14], 8'h06, 3'b111,
                                     mis_data[51:22] ^ 30'h1555_0000, 4'd0, mis_data[2:0]});
            end
            misses++;
        end

        if (fill_due.size() > 0 && fill_due[0] <= core_edges) begin
            fil_valid = 1'b1;
            fil_data  = fill_word.pop_front();
            void'(fill_due.pop_front());
            credits_owed++;
        end else begin
            fil_valid = 1'b0;
            fil_data  = 'x;
        end

        if (link_seen && credits_owed > 0) begin
            mis_credit = 1'b1;
            credits_owed--;
        end else begin
            mis_credit = 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Client and ring master
    // -------------------------------------------------------------------------

    // A request is taken at the rising edge after a falling edge at which
    // req_valid and req_ready are both high.
    task automatic lookup(input [10:0] sid, input [7:0] vmid, input [29:0] page, input [9:0] tag);
        @(negedge clk);
        req_valid = 1'b1;
        req_data  = {2'b00, tag, 8'h06, 3'b111, page, vmid, sid};
        tag_open[tag] = 1'b1;
        while (req_ready !== 1'b1) begin
            @(negedge clk);
        end
        @(negedge clk);
        req_valid = 1'b0;
        req_data  = 'x;
    endtask

    task automatic wait_verdicts(input int count);
        for (int cycle = 0; cycle < 2000 && verdicts < count; cycle++) begin
            @(negedge clk);
        end
        if (verdicts < count) begin
            fail($sformatf("%0d verdicts after 2,000 cycles, expected %0d", verdicts, count));
        end
    endtask

    task automatic ring_read_id();
        logic answered;

        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {32'd0, 8'h00, RING_NODE, 2'd0};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 'x;

        answered = 1'b0;
        for (int cycle = 0; cycle < 40 && !answered; cycle++) begin
            if (ring_out_valid === 1'b1) begin
                answered = 1'b1;
                if (ring_out_data[1:0] !== 2'd2 || ring_out_data[7:2] !== RING_NODE ||
                    ring_out_data[47:32] !== 16'h5332) begin
                    fail($sformatf("ID read answered with %h", ring_out_data));
                end
            end
            @(negedge ring_clk);
        end
        if (!answered) begin
            fail("ID read not answered within 40 ring cycles");
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        // Both resets from power-up, each released at a falling edge
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        // Idle
        repeat (IDLE_CYCLES) @(negedge clk);
        if (mis_link_up !== 1'b1 || req_ready !== 1'b1 || inv_ready !== 1'b1) begin
            fail($sformatf("not ready after idle: mis_link_up %b req_ready %b inv_ready %b",
                           mis_link_up, req_ready, inv_ready));
        end

        // Misses on four keys, one repeated while its walk is out
        lookup(11'd3,   8'd1, 30'h0000_1000, 10'd0);
        lookup(11'd3,   8'd1, 30'h0000_1001, 10'd1);
        lookup(11'd700, 8'd2, 30'h0123_4567, 10'd2);
        lookup(11'd5,   8'd1, 30'h3fff_ffff, 10'd3);
        lookup(11'd3,   8'd1, 30'h0000_1000, 10'd4);
        wait_verdicts(5);

        // Hits on the same keys
        lookup(11'd3,   8'd1, 30'h0000_1000, 10'd5);
        lookup(11'd3,   8'd1, 30'h0000_1001, 10'd6);
        lookup(11'd700, 8'd2, 30'h0123_4567, 10'd7);
        lookup(11'd5,   8'd1, 30'h3fff_ffff, 10'd8);
        wait_verdicts(9);

        ring_read_id();
        repeat (100) @(negedge clk);

        // Both resets again, away from any edge, then a lookup that must walk
        // again because the reset cleared the valid bits
        #(CLK_NS * 0.3);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (IDLE_CYCLES / 3) @(negedge clk);

        lookup(11'd3, 8'd1, 30'h0000_1000, 10'd9);
        wait_verdicts(10);
        ring_read_id();
        repeat (100) @(negedge clk);

        if (misses != 5) begin
            fail($sformatf("%0d misses sent, expected 5", misses));
        end
        $display("core edges %0d, ring edges %0d, misses %0d, verdicts %0d, errors %0d",
                 core_edges, ring_edges, misses, verdicts, errors);
        if (errors > 0) begin
            $error("RESET FAIL: %0d errors", errors);
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

endmodule
