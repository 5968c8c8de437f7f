# ============================================================================
# 05_lags_64.patch
# The 64-lag derivative: release 2.0's sources with LAGS = 64
# ============================================================================

--- a/rtl/velour_pkg.sv
+++ b/rtl/velour_pkg.sv
@@ -6,7 +6,7 @@
 package velour_pkg;
 
   // Sizing
-  localparam int LAGS              = 48;
+  localparam int LAGS              = 64;
   localparam int CHANNELS          = 8;
   localparam int BATCH             = 32;
   localparam int BATCH_SLOTS       = 6;
