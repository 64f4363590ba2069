--- a/rtl/tile_seq/tile_read_check.v
+++ b/rtl/tile_seq/tile_read_check.v
@@ -19,10 +19,8 @@
     input  wire [127:0] bank_b_data,
     input  wire [31:0]  bank_b_tag,
 
-    /* verilator lint_off UNUSEDSIGNAL */
-    // Clears the bank refusal of stepping B, which the base revision does not have
+    // Replay restart
     input  wire         replay_clear,
-    /* verilator lint_on UNUSEDSIGNAL */
 
     output wire         deliver_valid,
     output wire [127:0] deliver_data,
@@ -48,7 +46,6 @@
 
     reg          capture_valid;
     reg  [7:0]   capture_row;
-    reg          capture_bank;
     reg  [15:0]  capture_epoch;
     reg          capture_parity;
     reg  [127:0] capture_data;
@@ -56,11 +53,6 @@
 
     reg  [127:0] read_data;
 
-    /* verilator lint_off UNUSEDSIGNAL */
-    // Indexes the bank refusal of stepping B
-    reg          read_bank;
-    /* verilator lint_on UNUSEDSIGNAL */
-
     wire [15:0]  row_crc;
     wire         crc_differs;
     wire         epoch_differs;
@@ -105,7 +97,6 @@
 
     always @(posedge clk) begin
         capture_row    <= access_row;
-        capture_bank   <= access_bank;
         capture_epoch  <= access_epoch;
         capture_parity <= access_parity;
         capture_data   <= access_bank ? bank_b_data : bank_a_data;
@@ -139,15 +130,29 @@
     end
 
     always @(posedge clk) begin
-        read_bank   <= capture_bank;
         read_parity <= capture_parity;
         read_data   <= capture_data;
     end
 
     assign read_mismatch = read_crc_fault || read_epoch_fault;
 
-    // The base revision delivers a failing word with valid high
-    assign deliver_valid = read_valid;
-    assign deliver_data  = read_data;
+    // ------------------------------------------------------------------
+    // Bank refusal
+    // ------------------------------------------------------------------
+
+    // Kept as a module of its own, with its own bank pipeline, so that
+    // synthesis maps the check above exactly as in the base revision and
+    // the ECO's unchanged CRC logic matches the resynthesized netlist.
+    tile_read_refusal u_refusal (
+        .clk           (clk),
+        .rst_n         (rst_n),
+        .replay_clear  (replay_clear),
+        .issue_bank    (issue_bank),
+        .read_valid    (read_valid),
+        .read_mismatch (read_mismatch),
+        .deliver_valid (deliver_valid)
+    );
+
+    assign deliver_data = read_data;
 
 endmodule
--- /dev/null
+++ b/rtl/tile_seq/tile_read_refusal.v
@@ -0,0 +1,64 @@
+// ----------------------------------------------------------------------
+// tile_read_refusal.v   Bank refusal of stepping B
+// ----------------------------------------------------------------------
+
+module tile_read_refusal (
+    input  wire clk,
+    input  wire rst_n,
+    input  wire replay_clear,
+
+    // Issue register
+    input  wire issue_bank,
+
+    // Read check result
+    input  wire read_valid,
+    input  wire read_mismatch,
+
+    output wire deliver_valid
+);
+
+    reg  address_bank;
+    reg  access_bank;
+    reg  capture_bank;
+    reg  read_bank;
+
+    reg  refused_a;
+    reg  refused_b;
+    wire read_refused;
+
+    // ------------------------------------------------------------------
+    // Bank pipeline
+    // ------------------------------------------------------------------
+
+    // Tracks the address, access, capture and read stages of the read check,
+    // which is left as the base revision has it so that its CRC maps exactly
+    // as there.
+    always @(posedge clk) begin
+        address_bank <= issue_bank;
+        access_bank  <= address_bank;
+        capture_bank <= access_bank;
+        read_bank    <= capture_bank;
+    end
+
+    // ------------------------------------------------------------------
+    // Refusal
+    // ------------------------------------------------------------------
+
+    // A failing read refuses the bank it was issued to, whatever role that
+    // bank has by now. Only a replay restart or a core reset reopens it.
+    always @(posedge clk) begin
+        if (!rst_n || replay_clear) begin
+            refused_a <= 1'b0;
+            refused_b <= 1'b0;
+        end else begin
+            refused_a <= refused_a || (read_mismatch && !read_bank);
+            refused_b <= refused_b || (read_mismatch &&  read_bank);
+        end
+    end
+
+    assign read_refused = read_bank ? refused_b : refused_a;
+
+    // Failing and refused words leave with valid low and their data intact
+    assign deliver_valid = read_valid && !read_mismatch && !read_refused;
+
+endmodule
