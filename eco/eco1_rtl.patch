diff -ru a/rtl/pair.sv b/rtl/pair.sv
--- a/rtl/pair.sv
+++ b/rtl/pair.sv
@@ -11,6 +11,7 @@
 
     input  logic                          peak_valid,
     input  logic [2:0]                    peak_count,
+    input  logic                          peak_overflow,
     input  logic [3:0][POINTS_LOG2+4:0]   peak_position,
     input  logic [3:0][27:0]              peak_power,
     input  logic [20:0]                   peak_info,
@@ -47,11 +48,13 @@
     logic [3:0]                      held_flags;
     logic [3:0][POSITION_BITS-1:0]   held_position;
     logic [3:0][7:0]                 held_power;
+    logic                            held_overflow;
 
     logic                            have_forward;
     logic                            pairing_allowed;
     logic [2:0]                      forward_count;
     logic [3:0]                      forward_flags;
+    logic                            forward_overflow;
 
     logic [1:0]                      forward_index;
     logic [POSITION_BITS-1:0]        forward_position;
@@ -120,6 +123,7 @@
     always_ff @(posedge held_clk) begin
         held_sweep <= peak_info[20:5];
         held_flags <= peak_info[3:0];
+        held_overflow <= peak_overflow;
         held_position <= peak_position;
         for (int index = 0; index < 4; index++) begin
             held_power[index] <= peak_power[index][27:20];
@@ -132,6 +136,7 @@
     assign pairing_allowed = have_forward & ~held_flags[3] & ~reverse_flags[3];
     assign forward_count = have_forward ? held_count : 3'd0;
     assign forward_flags = have_forward ? held_flags : 4'b1000;
+    assign forward_overflow = have_forward & held_overflow;
 
     // Measure the forward peak against every reverse peak
     assign forward_position = held_position[forward_index];
@@ -270,7 +275,7 @@
     assign emit_doppler = 16'(emit_forward) - 16'(emit_reverse);
 
     assign target_word = {2'b01, 4'b0000, target_number, reverse_sweep, emit_range, emit_doppler, held_power[next_index]};
-    assign status_word = {2'b10, 1'b0, 3'b000, target_count, forward_count, peak_count, 3'b000, forward_flags, reverse_flags, 6'b000000, reverse_sweep, 16'h0000};
+    assign status_word = {2'b10, 1'b0, 3'b000, target_count, forward_count, peak_count, 1'b0, forward_overflow, peak_overflow, forward_flags, reverse_flags, 6'b000000, reverse_sweep, 16'h0000};
 
     clock_gate u_word_gate (
         .clk         (clk),
diff -ru a/rtl/peak.sv b/rtl/peak.sv
--- a/rtl/peak.sv
+++ b/rtl/peak.sv
@@ -18,6 +18,7 @@
 
     output logic                          peak_valid,
     output logic [2:0]                    peak_count,
+    output logic                          peak_overflow,
     output logic [3:0][POINTS_LOG2+4:0]   peak_position,
     output logic [3:0][27:0]              peak_power,
     output logic [20:0]                   peak_info
@@ -206,7 +207,8 @@
         .candidate_power (power_centre),
         .entry_bin       (entry_bin),
         .entry_power     (peak_power),
-        .count           (peak_count)
+        .count           (peak_count),
+        .overflow        (peak_overflow)
     );
 
     // Divide for the sub-bin offset
diff -ru a/rtl/peak_list.sv b/rtl/peak_list.sv
--- a/rtl/peak_list.sv
+++ b/rtl/peak_list.sv
@@ -12,7 +12,8 @@
     input  logic [27:0]              candidate_power,
     output logic [3:0][BIN_BITS-1:0] entry_bin,
     output logic [3:0][27:0]         entry_power,
-    output logic [2:0]               count
+    output logic [2:0]               count,
+    output logic                     overflow
 );
 
     logic [3:0]                occupied;
@@ -52,8 +53,9 @@
         end
     end
 
-    // Count entries
-    assign count_enable = clear | (insert & room);
+    // Count entries and note a peak beyond the fourth
+    // The gate also runs for an insert into a full list, which leaves the count at 4 and sets the overflow flag.
+    assign count_enable = clear | insert;
 
     clock_gate u_count_gate (
         .clk         (clk),
@@ -72,6 +74,16 @@
         end
     end
 
+    always_ff @(posedge count_clk or negedge reset_n) begin
+        if (!reset_n) begin
+            overflow <= 1'b0;
+        end else if (clear) begin
+            overflow <= 1'b0;
+        end else if (count == 3'd4) begin
+            overflow <= 1'b1;
+        end
+    end
+
     // Load the reordered entries
     assign entry_enable = insert & room & ~clear;
 
diff -ru a/rtl/vireo_rpu.sv b/rtl/vireo_rpu.sv
--- a/rtl/vireo_rpu.sv
+++ b/rtl/vireo_rpu.sv
@@ -111,6 +111,7 @@
     // Peak to pair
     logic                   peak_valid;
     logic [2:0]             peak_count;
+    logic                   peak_overflow;
     logic [3:0][POINTS_LOG2+4:0] peak_position;
     logic [3:0][27:0]       peak_power;
     logic [20:0]            peak_info;
@@ -319,6 +320,7 @@
         .spectrum_read_data    (spectrum_read_data),
         .peak_valid            (peak_valid),
         .peak_count            (peak_count),
+        .peak_overflow         (peak_overflow),
         .peak_position         (peak_position),
         .peak_power            (peak_power),
         .peak_info             (peak_info)
@@ -335,6 +337,7 @@
         .pair_window      (pair_window),
         .peak_valid       (peak_valid),
         .peak_count       (peak_count),
+        .peak_overflow    (peak_overflow),
         .peak_position    (peak_position),
         .peak_power       (peak_power),
         .peak_info        (peak_info),
