diff -ruN a/rtl/s2tlb.v d/rtl/s2tlb.v
--- a/rtl/s2tlb.v
+++ d/rtl/s2tlb.v
@@ -104,6 +104,8 @@
 
     // macros
     wire [7:0]       macro_address;
+    wire             macro_clock_read;
+    wire [WAYS-1:0]  macro_clock_write;
     wire [WAYS-1:0]  tag_enable;
     wire [WAYS-1:0]  tag_write;
     wire [WAYS-1:0]  data_enable;
@@ -111,6 +113,7 @@
 
     // pass pipeline
     wire [2:0]       e1_kind;
+    wire             e1_read;
     wire             e1_write;
     wire [7:0]       e1_set;
     wire [WAYS-1:0]  e1_way;
@@ -293,6 +296,7 @@
     ) u_arbiter (
         .clk               (clk),
         .rst_n             (core_rst_n),
+        .scan_en           (scan_en),
         .lookup_valid      (lookup_valid),
         .lookup_slot       (lookup_slot),
         .lookup_set        (lookup_set),
@@ -319,12 +323,15 @@
         .sweep_set         (sweep_set),
         .sweep_last        (sweep_last),
         .grant_sweep       (grant_sweep),
+        .macro_clock_read  (macro_clock_read),
+        .macro_clock_write (macro_clock_write),
         .macro_address     (macro_address),
         .tag_enable        (tag_enable),
         .tag_write         (tag_write),
         .data_enable       (data_enable),
         .data_write        (data_write),
         .e1_kind           (e1_kind),
+        .e1_read           (e1_read),
         .e1_write          (e1_write),
         .e1_set            (e1_set),
         .e1_way            (e1_way),
@@ -378,6 +385,8 @@
         for (way = 0; way < WAYS; way = way + 1) begin : g_way
             s2tlb_way u_way (
                 .clk                   (clk),
+                .clock_read            (macro_clock_read),
+                .clock_write           (macro_clock_write[way]),
                 .address               (macro_address),
                 .tag_enable            (tag_enable[way]),
                 .tag_write             (tag_write[way]),
@@ -385,6 +394,7 @@
                 .data_write            (data_write[way]),
                 .tag_write_word        (tag_write_word),
                 .data_write_word       (data_write_word),
+                .read_e1               (e1_read),
                 .read_e2               (e2_read),
                 .sweep_e2              (e2_sweep),
                 .key_e2                (e2_key),
diff -ruN a/rtl/s2tlb_clock_gate_strong.v d/rtl/s2tlb_clock_gate_strong.v
--- a/rtl/s2tlb_clock_gate_strong.v
+++ d/rtl/s2tlb_clock_gate_strong.v
@@ -0,0 +1,18 @@
+// -----------------------------------------------------------------------------
+// s2tlb_clock_gate_strong.v  Clock gate wrapper with four-drive cell
+// -----------------------------------------------------------------------------
+module s2tlb_clock_gate_strong (
+    input  wire clk,
+    input  wire enable,
+    input  wire scan_en,
+    output wire gated_clk
+);
+
+    ICGx4_ASAP7_75t_R u_icg (
+        .CLK  (clk),
+        .ENA  (enable),
+        .SE   (scan_en),
+        .GCLK (gated_clk)
+    );
+
+endmodule
diff -ruN a/rtl/s2tlb_slot_arbiter.v d/rtl/s2tlb_slot_arbiter.v
--- a/rtl/s2tlb_slot_arbiter.v
+++ d/rtl/s2tlb_slot_arbiter.v
@@ -6,6 +6,7 @@
 ) (
     input  wire            clk,
     input  wire            rst_n,
+    input  wire            scan_en,
 
     // lookup, reserved by req_ready
     input  wire            lookup_valid,
@@ -42,6 +43,8 @@
     output wire            grant_sweep,
 
     // macros
+    output wire            macro_clock_read,
+    output wire [WAYS-1:0] macro_clock_write,
     output wire [7:0]      macro_address,
     output wire [WAYS-1:0] tag_enable,
     output wire [WAYS-1:0] tag_write,
@@ -50,6 +53,7 @@
 
     // passes at E1
     output reg  [2:0]      e1_kind,
+    output wire            e1_read,
     output wire            e1_write,
     output reg  [7:0]      e1_set,
     output reg  [WAYS-1:0] e1_way,
@@ -155,6 +159,12 @@
     assign tag_write   = write_ways;
     assign data_write  = write_ways;
 
+    // Macro clock enables, a superset of the chip enables that leaves out
+    // the lookup and replay grants, so that they are ready ahead of the
+    // macros' clock gates. A retry waits only behind a replay here.
+    assign macro_clock_read  = lookup_valid | sweep_request | (retry_any & ~replay_any);
+    assign macro_clock_write = {WAYS{write_request}} & write_victim;
+
     // -------------------------------------------------------------------------
     // Pass pipeline
     // -------------------------------------------------------------------------
@@ -218,11 +228,28 @@
     always @(posedge clk) begin
         e2_set     <= e1_set;
         e2_slot    <= e1_slot;
-        e2_request <= e1_request;
         e2_tracker <= e1_tracker;
         e2_last    <= e1_last;
     end
 
+    // The request words load only behind a pass. An idle pass uses neither.
+    wire e2_request_enable = (e1_kind != KIND_IDLE);
+    wire e3_request_enable = (e2_kind != KIND_IDLE);
+    wire e2_request_clk;
+    wire e3_request_clk;
+
+    s2tlb_clock_gate u_e2_request_gate (
+        .clk       (clk),
+        .enable    (e2_request_enable),
+        .scan_en   (scan_en),
+        .gated_clk (e2_request_clk)
+    );
+
+    always @(posedge e2_request_clk) begin
+        e2_request <= e1_request;
+    end
+
+    assign e1_read      = (e1_kind == KIND_LOOKUP) || (e1_kind == KIND_RETRY) || (e1_kind == KIND_SWEEP);
     assign e1_write     = (e1_kind == KIND_WRITE);
     assign e2_read      = (e2_kind == KIND_LOOKUP) || (e2_kind == KIND_RETRY) || (e2_kind == KIND_SWEEP);
     assign e2_sweep     = (e2_kind == KIND_SWEEP);
@@ -233,8 +260,30 @@
     always @(posedge clk) begin
         e3_set     <= e2_set;
         e3_slot    <= e2_slot;
-        e3_request <= e2_request;
         e3_last    <= e2_last;
     end
 
+    s2tlb_clock_gate u_e3_request_gate (
+        .clk       (clk),
+        .enable    (e3_request_enable),
+        .scan_en   (scan_en),
+        .gated_clk (e3_request_clk)
+    );
+
+    always @(posedge e3_request_clk) begin
+        e3_request <= e2_request;
+    end
+
+    // -------------------------------------------------------------------------
+    // Checks
+    // -------------------------------------------------------------------------
+
+    // A pass that is not idle uses the request word loaded at its own edge,
+    // so the word's gate was enabled at the edge before.
+    assert property (@(posedge clk) ((e2_kind != KIND_IDLE) === 1'b1) |-> $past(e2_request_enable === 1'b1))
+        else $error("s2tlb_slot_arbiter: a pass at E2 uses a request word that was not loaded with it");
+
+    assert property (@(posedge clk) ((e3_kind != KIND_IDLE) === 1'b1) |-> $past(e3_request_enable === 1'b1))
+        else $error("s2tlb_slot_arbiter: a pass at E3 uses a request word that was not loaded with it");
+
 endmodule
diff -ruN a/rtl/s2tlb_sram.v d/rtl/s2tlb_sram.v
--- a/rtl/s2tlb_sram.v
+++ d/rtl/s2tlb_sram.v
@@ -1,8 +1,10 @@
 // -----------------------------------------------------------------------------
-// s2tlb_sram.v  256x64 SRAM macro wrapper
+// s2tlb_sram.v  256x64 SRAM macro wrapper with its clock gate
 // -----------------------------------------------------------------------------
 module s2tlb_sram (
     input  wire        clk,
+    input  wire        clock_enable,
+    input  wire        scan_en,
     input  wire        chip_enable,
     input  wire        write_enable,
     input  wire [7:0]  address,
@@ -10,8 +12,20 @@
     output wire [63:0] read_data
 );
 
+    // The macro's clock pin takes 25 fF, which makes the one-drive gate slow,
+    // so the macro has a gate of the four-drive variant. clock_enable is a
+    // superset of chip_enable that is ready earlier.
+    wire macro_clk;
+
+    s2tlb_clock_gate_strong u_macro_gate (
+        .clk       (clk),
+        .enable    (clock_enable),
+        .scan_en   (scan_en),
+        .gated_clk (macro_clk)
+    );
+
     fakeram_256x64 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (chip_enable),
         .we_in   (write_enable),
         .addr_in (address),
@@ -19,4 +33,15 @@
         .rd_out  (read_data)
     );
 
+    // -------------------------------------------------------------------------
+    // Checks
+    // -------------------------------------------------------------------------
+
+    // The gate passes an edge of clk when its enable or scan_en is high
+    // before that edge, so each edge with chip enable reaches the macro.
+    // Both are sampled at the rising edge, and never the gated clock, which
+    // falls in the same time step as clk.
+    assert property (@(posedge clk) (chip_enable === 1'b1) |-> ((clock_enable === 1'b1) || (scan_en === 1'b1)))
+        else $error("s2tlb_sram: chip enable high at an edge that the clock gate held");
+
 endmodule
diff -ruN a/rtl/s2tlb_sweep.v d/rtl/s2tlb_sweep.v
--- a/rtl/s2tlb_sweep.v
+++ d/rtl/s2tlb_sweep.v
@@ -64,11 +64,15 @@
     reg  [80:0] command;
     wire        command_clk;
 
-    // The command register loads only while inv_ready is high, so it holds
-    // the accepted command for the whole sweep.
+    wire accept = inv_valid & ready_q;
+
+    // The command register loads only at acceptance, so it holds the
+    // accepted command for the whole sweep.
+    wire command_enable = accept;
+
     s2tlb_clock_gate u_command_gate (
         .clk       (clk),
-        .enable    (ready_q),
+        .enable    (command_enable),
         .scan_en   (scan_en),
         .gated_clk (command_clk)
     );
@@ -77,8 +81,6 @@
         command <= inv_data;
     end
 
-    wire accept = inv_valid & ready_q;
-
     reg  [1:0] state;
 
     always @(posedge clk) begin
@@ -91,6 +93,11 @@
         end
     end
 
+    // The ways load their copies of the command at the edge after
+    // acceptance, from the word that the gate let in at acceptance.
+    assert property (@(posedge clk) (accept_q === 1'b1) |-> $past(command_enable === 1'b1))
+        else $error("s2tlb_sweep: an accepted command was not loaded");
+
     assign inv_ready        = ready_q;
     assign command_accepted = accept_q;
     assign command_op       = command[1:0];
diff -ruN a/rtl/s2tlb_way.v d/rtl/s2tlb_way.v
--- a/rtl/s2tlb_way.v
+++ d/rtl/s2tlb_way.v
@@ -5,6 +5,8 @@
     input  wire        clk,
 
     // macros
+    input  wire        clock_read,
+    input  wire        clock_write,
     input  wire [7:0]  address,
     input  wire        tag_enable,
     input  wire        tag_write,
@@ -13,7 +15,8 @@
     input  wire [63:0] tag_write_word,
     input  wire [63:0] data_write_word,
 
-    // pass at E2
+    // pass at E1 and E2
+    input  wire        read_e1,
     input  wire        read_e2,
     input  wire        sweep_e2,
     input  wire [48:0] key_e2,
@@ -49,8 +52,13 @@
     wire [63:0] tag_word;
     wire [63:0] data_word;
 
+    // Both macros take every read, and a fill writes both of the victim way.
+    wire        macro_clock_enable = clock_read | clock_write;
+
     s2tlb_sram u_tag (
         .clk          (clk),
+        .clock_enable (macro_clock_enable),
+        .scan_en      (scan_en),
         .chip_enable  (tag_enable),
         .write_enable (tag_write),
         .address      (address),
@@ -60,6 +68,8 @@
 
     s2tlb_sram u_data (
         .clk          (clk),
+        .clock_enable (macro_clock_enable),
+        .scan_en      (scan_en),
         .chip_enable  (data_enable),
         .write_enable (data_write),
         .address      (address),
@@ -105,9 +115,25 @@
     reg [6:0]  syndrome_tag_e2;
     reg [6:0]  syndrome_data_e2;
 
+    // The stored key and data load only behind a read. Every use of them is
+    // qualified by read_e2, through the search, the hit or the sweep clear.
+    wire        word_enable = read_e1;
+    wire        word_clk;
+
+    s2tlb_clock_gate u_word_gate (
+        .clk       (clk),
+        .enable    (word_enable),
+        .scan_en   (scan_en),
+        .gated_clk (word_clk)
+    );
+
+    always @(posedge word_clk) begin
+        stored_key_e2      <= tag_payload[48:0];
+        stored_security_e2 <= tag_payload[50:49];
+        data_e2            <= data_payload[42:0];
+    end
+
     always @(posedge clk) begin
-        stored_key_e2         <= tag_payload[48:0];
-        data_e2               <= data_payload[42:0];
         corrected_tag_e2      <= tag_corrected;
         corrected_data_e2     <= data_corrected;
         uncorrectable_tag_e2  <= tag_uncorrectable;
@@ -116,10 +142,6 @@
         syndrome_data_e2      <= data_syndrome;
     end
 
-    always @(posedge clk) begin
-        stored_security_e2 <= tag_payload[50:49];
-    end
-
     // -------------------------------------------------------------------------
     // Compare stage
     // -------------------------------------------------------------------------
@@ -160,10 +182,24 @@
         uncorrectable_data_e3 <= valid_e2 & uncorrectable_data_e2;
         syndrome_tag_e3       <= syndrome_tag_e2;
         syndrome_data_e3      <= syndrome_data_e2;
-        combined_e3           <= {data_e2[42:41],
-                                  attr & {8{clean}},
-                                  s1_perm & s2_perm & {3{clean}},
-                                  s2_page & {30{clean}}};
+    end
+
+    // The combined word is seen only through hit_e3, which needs a search.
+    wire        combined_enable = search;
+    wire        combined_clk;
+
+    s2tlb_clock_gate u_combined_gate (
+        .clk       (clk),
+        .enable    (combined_enable),
+        .scan_en   (scan_en),
+        .gated_clk (combined_clk)
+    );
+
+    always @(posedge combined_clk) begin
+        combined_e3 <= {data_e2[42:41],
+                        attr & {8{clean}},
+                        s1_perm & s2_perm & {3{clean}},
+                        s2_page & {30{clean}}};
     end
 
     // The hit gates the word after the flops, so that the key compare stays
@@ -245,4 +281,25 @@
         clear_e3 <= read_e2 & valid_e2 & (uncorrectable | (sweep_e2 & command_match));
     end
 
+    // -------------------------------------------------------------------------
+    // Checks
+    // -------------------------------------------------------------------------
+
+    // A gated macro or register holds its last value where 1.2 loaded an
+    // unknown or unused one, so every use must follow its own loads. A gate
+    // passes an edge when its enable is high before it, so each check
+    // compares a use at one rising edge with the enables sampled at the
+    // edges before. The gated clocks themselves fall in the same time step
+    // as clk and are never sampled.
+
+    // word used at E2: both macros enabled at E1, E2 registers loaded at E2
+    assert property (@(posedge clk) (read_e2 === 1'b1) |->
+                     $past(word_enable === 1'b1) &&
+                     $past((tag_enable === 1'b1) && (data_enable === 1'b1), 2))
+        else $error("s2tlb_way: a pass at E2 uses a word that its macros and registers did not load");
+
+    // combined word loaded with its hit
+    assert property (@(posedge clk) (hit_e3 === 1'b1) |-> $past(combined_enable === 1'b1))
+        else $error("s2tlb_way: a hit drives a combined word that was not loaded with it");
+
 endmodule
