diff -ruN a/tb/vireo_rpu_tb.sv b/tb/vireo_rpu_tb.sv
--- a/tb/vireo_rpu_tb.sv
+++ b/tb/vireo_rpu_tb.sv
@@ -23,7 +23,7 @@
   localparam int START_CYCLES = 4;
   localparam logic [13:0] CONTROL_ADDRESS = 14'h1000;
   localparam int READY_WAITS = 3;
-  localparam string CASE_ROOT = "tests/cases/";
+  localparam string CASE_ROOT = "build/eco2/source/tests/cases/";
 
   // DUT ports
   logic clk;
@@ -248,6 +248,8 @@
       "runbit": return "restart_early";
       "short_sweep": return "overflow_pairing";
       "reset": return "corners";
+      "bins": return "status_bank";
+      "reset_min": return "status_reset";
       default: return "";
     endcase
   endfunction
