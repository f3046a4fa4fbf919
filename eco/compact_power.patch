--- a/rtl/ikebana_rpe.sv
+++ b/rtl/ikebana_rpe.sv
@@ -502,6 +502,7 @@
   rpe_proposal_out u_proposal_out (
     .clk            (clk_core),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .proposal_valid (proposal_valid),
     .proposal       (proposal),
     .proposal_last  (proposal_last),
--- a/rtl/rpe_pixel_in.sv
+++ b/rtl/rpe_pixel_in.sv
@@ -56,7 +56,6 @@
   logic        in_sof;
   logic        in_eol;
   logic        in_push;
-  config_t     in_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -72,16 +71,18 @@
     in_data <= pix_data;
     in_sof  <= pix_sof;
     in_eol  <= pix_eol;
-    in_set  <= core_set;
   end
 
   assign in_push = in_valid && in_taken;
 
   // SKID BUFFER
-  // Each beat keeps the committed set of its transfer cycle, because a beat can wait here for many cycles while a
-  // commit reaches the core. The set of a frame's first beat is the frame's.
+  // Each beat keeps the committed set of the cycle after its transfer, because a beat can wait here for many cycles
+  // while a commit reaches the core. A capture in the transfer cycle itself meets the beat, so either set is correct
+  // there. The set of a frame's first beat is the frame's.
   logic [3:0][33:0] skid;
   config_t [3:0] skid_set;
+  logic [3:0]  skid_load;
+  logic [3:0]  skid_clk;
   logic [1:0]  skid_read;
   logic [1:0]  skid_write;
   logic [1:0]  skid_count;
@@ -97,10 +98,22 @@
   assign {head_sof, head_eol, head_data} = skid[skid_read];
   assign head_set = skid_set[skid_read];
 
-  always_ff @(posedge clk) begin
-    if (in_push) begin
-      skid[skid_write]     <= {in_sof, in_eol, in_data};
-      skid_set[skid_write] <= in_set;
+  // an entry takes a clock edge only when it is written
+  for (genvar entry = 0; entry < 4; entry++) begin : g_skid
+    assign skid_load[entry] = in_push && (skid_write == 2'(entry));
+
+    rpe_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (skid_load[entry]),
+      .scan_en   (scan_en),
+      .gated_clk (skid_clk[entry])
+    );
+
+    always_ff @(posedge skid_clk[entry]) begin
+      if (skid_load[entry]) begin
+        skid[entry]     <= {in_sof, in_eol, in_data};
+        skid_set[entry] <= core_set;
+      end
     end
   end
 
@@ -294,9 +307,23 @@
     noise_threshold:   head_set.noise_threshold
   };
 
-  always_ff @(posedge clk) begin
-    if (config_push) begin
-      config_fifo[config_write] <= config_entry;
+  logic [1:0] config_load;
+  logic [1:0] config_clk;
+
+  for (genvar entry = 0; entry < 2; entry++) begin : g_config
+    assign config_load[entry] = config_push && (config_write == 1'(entry));
+
+    rpe_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (config_load[entry]),
+      .scan_en   (scan_en),
+      .gated_clk (config_clk[entry])
+    );
+
+    always_ff @(posedge config_clk[entry]) begin
+      if (config_load[entry]) begin
+        config_fifo[entry] <= config_entry;
+      end
     end
   end
 
--- a/rtl/rpe_proposal_out.sv
+++ b/rtl/rpe_proposal_out.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // proposals from the merge
   input  logic        proposal_valid,
@@ -98,9 +99,24 @@
   assign slice_load    = (!prop_tvalid || prop_tready) && (prefetch_count != 3'd0);
   assign prefetch_pop  = slice_load;
 
-  always_ff @(posedge clk) begin
-    if (prefetch_push) begin
-      prefetch[prefetch_write] <= read_word;
+  // an entry takes a clock edge only when it is written
+  logic [PREFETCH_DEPTH-1:0] prefetch_load;
+  logic [PREFETCH_DEPTH-1:0] prefetch_clk;
+
+  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : g_prefetch
+    assign prefetch_load[entry] = prefetch_push && (prefetch_write == 2'(entry));
+
+    rpe_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (prefetch_load[entry]),
+      .scan_en   (scan_en),
+      .gated_clk (prefetch_clk[entry])
+    );
+
+    always_ff @(posedge prefetch_clk[entry]) begin
+      if (prefetch_load[entry]) begin
+        prefetch[entry] <= read_word;
+      end
     end
   end
 
