// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Flush test of every scan chain in shift mode
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS      = 8;
    localparam int MAX_LENGTH  = 2000;
    localparam int PATTERN     = 96;
    localparam int MAX_ERRORS  = 5;
    localparam real PERIOD_NS  = 10.0;

    // -------------------------------------------------------------------------
    // Chain data from the plusargs
    // -------------------------------------------------------------------------

    int chain_length [CHAINS];
    int chain_invert [CHAINS];
    int chain_clock  [CHAINS];
    bit arguments_ok = 1'b1;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), chain_length[chain]) ||
                !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), chain_invert[chain]) ||
                !$value$plusargs($sformatf("scan_clock_%0d=%%d", chain), chain_clock[chain])) begin
                $display("SCAN FAIL chain %0d: length, inversion or clock not given", chain);
                arguments_ok = 1'b0;
            end else if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
                $display("SCAN FAIL chain %0d: length %0d out of range", chain, chain_length[chain]);
                arguments_ok = 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Clocks and mode
    // -------------------------------------------------------------------------

    // ring_clk runs a quarter period behind clk, so that a chain that took the
    // wrong clock would shift out of step with its bench.
    logic clk      = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        #(PERIOD_NS / 2.0);
        forever begin
            clk = 1'b1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
            #(PERIOD_NS / 2.0);
        end
    end

    initial begin
        #(PERIOD_NS * 0.75);
        forever begin
            ring_clk = 1'b1;
            #(PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(PERIOD_NS / 2.0);
        end
    end

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    // Functional inputs are held at 0 and the resets released. In shift mode
    // every flop on a chain takes SI, so none of them matters to the result.
    s2tlb dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .req_valid      (1'b0),
        .req_ready      (),
        .req_data       (72'd0),
        .vrd_valid      (),
        .vrd_ready      (1'b0),
        .vrd_data       (),
        .mis_valid      (),
        .mis_data       (),
        .mis_credit     (1'b0),
        .mis_link_up    (),
        .fil_valid      (1'b0),
        .fil_data       (64'd0),
        .inv_valid      (1'b0),
        .inv_ready      (),
        .inv_data       (96'd0),
        .inv_done       (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_node      (6'd0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Flush of each chain
    // -------------------------------------------------------------------------

    // Edge e of a chain's clock captures pattern bit e at scan_in. After edge
    // e the chain must show bit e - length + 1 at scan_out, inverted when the
    // chain has an odd count of inverting stages, and X before that, since
    // every flop starts unknown. Bits change and are sampled at falling edges.
    int chain_errors [CHAINS];
    bit chain_done   [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire chain_clk = chain_clock[chain] ? ring_clk : clk;

        bit pattern [MAX_LENGTH + PATTERN];
        int edge_count;
        logic expected;
        logic seen;

        initial begin
            logic [15:0] lfsr;

            chain_errors[chain] = 0;
            chain_done[chain]   = 1'b0;
            lfsr = 16'hace1 ^ (16'd977 * (chain + 1));
            for (int index = 0; index < MAX_LENGTH + PATTERN; index++) begin
                pattern[index] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
            scan_in[chain] = pattern[0];

            #(PERIOD_NS / 10.0);
            for (edge_count = 0; edge_count < chain_length[chain] - 1 + PATTERN; edge_count++) begin
                @(negedge chain_clk);
                seen = scan_out[chain];
                if (edge_count < chain_length[chain] - 1) begin
                    if (seen !== 1'bx) begin
                        report(chain, $sformatf("scan_out is %b after edge %0d, before the first bit can arrive",
                                                seen, edge_count));
                    end
                end else begin
                    expected = pattern[edge_count - chain_length[chain] + 1] ^ chain_invert[chain][0];
                    if (seen !== expected) begin
                        report(chain, $sformatf("scan_out is %b after edge %0d, expected %b (bit %0d)",
                                                seen, edge_count, expected, edge_count - chain_length[chain] + 1));
                    end
                end
                scan_in[chain] = pattern[edge_count + 1];
            end
            chain_done[chain] = 1'b1;
        end
    end

    task automatic report(input int chain, input string message);
        chain_errors[chain]++;
        if (chain_errors[chain] <= MAX_ERRORS) begin
            $display("SCAN FAIL chain %0d: %s", chain, message);
        end
    endtask

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    initial begin
        int failed;

        #(PERIOD_NS / 4.0);
        if (!arguments_ok) begin
            $error("SCAN FAIL: chain arguments missing");
            $finish;
        end
        wait (chain_done.and());

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  %4d flops  %s  %s  %0d errors", chain, chain_length[chain],
                     chain_invert[chain] ? "inverting" : "straight ", chain_clock[chain] ? "ring_clk" : "clk     ",
                     chain_errors[chain]);
            failed += chain_errors[chain] ? 1 : 0;
        end
        if (failed) begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
