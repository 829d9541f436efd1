diff -ruN a/model/dgr_model_pkg.sv b/model/dgr_model_pkg.sv
--- a/model/dgr_model_pkg.sv	2026-12-23 12:43:41.192505248 +0000
+++ b/model/dgr_model_pkg.sv	2026-12-23 12:44:02.342081243 +0000
@@ -1,12 +1,17 @@
 // Degridder reference model
 package dgr_model_pkg;
 
+  // ID register value of this revision
+  parameter logic [31:0] IDENTIFIER = 32'h4447_5202;
+
+  // A channel is clipped when a tap weight of its phase pair saturates, which sets ERROR[1].
   typedef struct {
     logic [15:0] tag;
     logic [63:0] value;
     int          channel;
     int          phase_u;
     int          phase_v;
+    bit          clipped;
   } expected_t;
 
   typedef expected_t expected_queue_t[$];
@@ -174,6 +179,17 @@
       return {acc_im[31:0], acc_re[31:0]};
     endfunction
 
+    // Find a saturated weight of a phase pair
+    // The rounding is repeated here rather than taken from weight(), so that the
+    // coverage counts stay those of the results.
+    function bit clips(int phase_u, int phase_v);
+      for (int k = 0; k < 8; k++)
+        for (int j = 0; j < 8; j++)
+          if (rne(tap(phase_u, j) * tap(phase_v, k), 15) > 32767)
+            return 1;
+      return 0;
+    endfunction
+
     // Expected results of one request word
     function expected_queue_t expand(logic [127:0] request, output bit range_error);
       expected_queue_t results;
@@ -197,6 +213,7 @@
         item.channel = channel;
         item.phase_u = phase(u);
         item.phase_v = phase(v);
+        item.clipped = clips(item.phase_u, item.phase_v);
         results.push_back(item);
       end
       return results;
diff -ruN a/rtl/dgr.sv b/rtl/dgr.sv
--- a/rtl/dgr.sv	2026-12-23 12:43:41.191935820 +0000
+++ b/rtl/dgr.sv	2026-12-23 12:43:51.364902728 +0000
@@ -249,13 +249,14 @@
   );
 
   // status crossing
-  logic [3:0] status_sync;
+  logic       weight_clipped;
+  logic [4:0] status_sync;
 
   dgr_sync #(
-    .WIDTH (4)
+    .WIDTH (5)
   ) u_status_sync (
     .clk (cfg_clk),
-    .d   ({range_error, status_tile_loaded, status_loading, status_idle}),
+    .d   ({weight_clipped, range_error, status_tile_loaded, status_loading, status_idle}),
     .q   (status_sync)
   );
 
@@ -276,6 +277,7 @@
     .status_loading          (status_sync[1]),
     .status_tile_loaded      (status_sync[2]),
     .status_error            (status_sync[3]),
+    .status_clipped          (status_sync[4]),
     .kernel_request          (kernel_request),
     .kernel_write            (kernel_write),
     .kernel_address          (kernel_address),
@@ -318,7 +320,8 @@
     .res_valid           (res_valid),
     .res_ready           (res_ready),
     .res_data            (res_data),
-    .results_pending     (results_pending)
+    .results_pending     (results_pending),
+    .weight_clipped      (weight_clipped)
   );
 
   assign scan_out = '0;
diff -ruN a/rtl/dgr_engine.sv b/rtl/dgr_engine.sv
--- a/rtl/dgr_engine.sv	2026-12-23 12:43:41.192087935 +0000
+++ b/rtl/dgr_engine.sv	2026-12-23 12:43:51.364650845 +0000
@@ -32,7 +32,8 @@
   output logic                    res_valid,
   input  logic                    res_ready,
   output logic [79:0]             res_data,
-  output logic                    results_pending
+  output logic                    results_pending,
+  output logic                    weight_clipped
 );
 
   localparam int BANKS = 8;
@@ -163,7 +164,8 @@
     .tap_valid  (tap_active),
     .tap_column (tap_count[2:0]),
     .tap_row    (tap_count[5:3]),
-    .weight     (weight)
+    .weight     (weight),
+    .clipped    (weight_clipped)
   );
 
   // Cube banks
diff -ruN a/rtl/dgr_register_unit.sv b/rtl/dgr_register_unit.sv
--- a/rtl/dgr_register_unit.sv	2026-12-23 12:43:41.192247414 +0000
+++ b/rtl/dgr_register_unit.sv	2026-12-23 12:43:51.365061906 +0000
@@ -16,6 +16,7 @@
   input  logic        status_loading,
   input  logic        status_tile_loaded,
   input  logic        status_error,
+  input  logic        status_clipped,
   output logic        kernel_request,
   output logic        kernel_write,
   output logic [7:0]  kernel_address,
@@ -24,7 +25,7 @@
   input  logic [63:0] kernel_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4447_5201;
+  localparam logic [31:0] IDENTIFIER = 32'h4447_5202;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -178,7 +179,7 @@
       case (address)
         8'h00: read_value = IDENTIFIER;
         8'h01: read_value = {20'd0, 4'(LANES), 4'd0, core_reset_cfg, status_tile_loaded, status_loading, status_idle};
-        8'h02: read_value = {31'd0, status_error};
+        8'h02: read_value = {30'd0, status_clipped, status_error};
         8'h03: read_value = {24'd0, kaddr_q};
         8'h05: read_value = high_stage_q;
         default: read_value = '0;
diff -ruN a/rtl/dgr_weight_unit.sv b/rtl/dgr_weight_unit.sv
--- a/rtl/dgr_weight_unit.sv	2026-12-23 12:43:41.192426460 +0000
+++ b/rtl/dgr_weight_unit.sv	2026-12-23 12:43:47.031015913 +0000
@@ -9,7 +9,8 @@
   input  logic                   tap_valid,
   input  logic [2:0]             tap_column,
   input  logic [2:0]             tap_row,
-  output logic [LANES-1:0][15:0] weight
+  output logic [LANES-1:0][15:0] weight,
+  output logic                   clipped
 );
 
   // Stage flags
@@ -108,6 +109,24 @@
     end
   end
 
+  // Flag a saturated weight until core reset
+  // Both flops take the ungated clock, because the spare flops that carry them in metal hang
+  // on the ungated branch of the tree.
+  logic clip_q;
+  logic clipped_q;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      clip_q <= 1'b0;
+      clipped_q <= 1'b0;
+    end else begin
+      clip_q <= round_valid & ~rounded[16] & rounded[15];
+      clipped_q <= clipped_q | clip_q;
+    end
+  end
+
+  assign clipped = clipped_q;
+
   // Weight copies, one for each lane
   for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
     logic        copy_clk;
