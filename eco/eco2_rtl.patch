diff -ru a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -21,6 +21,7 @@
 
     input  logic        running,
     input  logic        queue_full,
+    input  logic        read_bank,
     input  logic [15:0] sweep_number,
 
     output logic        run,
@@ -170,7 +171,7 @@
             INDEX_LOOP:        register_read_data[7:0] = {ki_shift, kp_shift};
             INDEX_THRESHOLD:   register_read_data[27:0] = threshold;
             INDEX_PAIR_WINDOW: register_read_data[15:0] = pair_window;
-            INDEX_STATUS:      register_read_data[1:0] = {queue_full, running};
+            INDEX_STATUS:      register_read_data[2:0] = {read_bank, queue_full, running};
             INDEX_SWEEP:       register_read_data[15:0] = sweep_number;
             INDEX_REFERENCE_PHASE: register_read_data[11:0] = reference_phase;
             4'h8,
diff -ru a/rtl/config_unit.sv b/rtl/config_unit.sv
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -45,6 +45,7 @@
 
     input  logic                   running,
     input  logic                   queue_full,
+    input  logic                   read_bank,
     input  logic [15:0]            sweep_number,
 
     output logic                   run,
@@ -131,6 +132,7 @@
         .framing_error       (framing_error),
         .running             (running),
         .queue_full          (queue_full),
+        .read_bank           (read_bank),
         .sweep_number        (sweep_number),
         .run                 (run),
         .kp_shift            (kp_shift),
diff -ru a/rtl/power.sv b/rtl/power.sv
--- a/rtl/power.sv
+++ b/rtl/power.sv
@@ -20,6 +20,7 @@
 
     output logic                   spectrum_ready,
     output logic                   spectrum_bank,
+    output logic                   read_bank,
     output logic [20:0]            spectrum_info,
     input  logic                   spectrum_read_enable,
     input  logic [POINTS_LOG2-1:0] spectrum_read_address,
@@ -221,6 +222,9 @@
         sum_address <= square_address;
     end
 
+    // Show the bank not being written
+    assign read_bank = ~write_bank;
+
     // Hold bank and flags of the finished record
     clock_gate u_ready_gate (
         .clk         (clk),
diff -ru a/rtl/vireo_rpu.sv b/rtl/vireo_rpu.sv
--- a/rtl/vireo_rpu.sv
+++ b/rtl/vireo_rpu.sv
@@ -103,6 +103,7 @@
     // Power to peak
     logic                   spectrum_ready;
     logic                   spectrum_bank;
+    logic                   read_bank;
     logic [20:0]            spectrum_info;
     logic                   spectrum_read_enable;
     logic [POINTS_LOG2-1:0] spectrum_read_address;
@@ -169,6 +170,7 @@
         .report_loss               (report_loss),
         .running                   (running),
         .queue_full                (queue_full),
+        .read_bank                 (read_bank),
         .sweep_number              (sweep_number),
         .run                       (run),
         .kp_shift                  (kp_shift),
@@ -291,6 +293,7 @@
         .record_info           (record_info),
         .spectrum_ready        (spectrum_ready),
         .spectrum_bank         (spectrum_bank),
+        .read_bank             (read_bank),
         .spectrum_info         (spectrum_info),
         .spectrum_read_enable  (spectrum_read_enable),
         .spectrum_read_address (spectrum_read_address),
