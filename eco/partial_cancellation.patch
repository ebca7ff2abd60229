--- a/rtl/partition/pic_config.sv
+++ b/rtl/partition/pic_config.sv
@@ -4,6 +4,7 @@
     input  logic        reset,
 
     input  logic [2:0]  cfg_position_q,
+    input  logic [2:0]  cfg_factor_q,
     input  logic [2:0]  cfg_kind_q,
     input  logic        cfg_valid_q,
 
@@ -11,7 +12,8 @@
 
     output logic [3:0]  table_write,
     output logic        run_pending,
-    output logic [2:0]  run_position
+    output logic [2:0]  run_position,
+    output logic [2:0]  run_factor
 );
 
     localparam logic [2:0] KIND_RUN = 3'd4;
@@ -40,9 +42,18 @@
         end
     end
 
+    // The factor field f gives n = 8 - min(f, 4). It is kept as the residual
+    // unit's selects: bit 2 for 8x over 4x, bits 1:0 for 0, x, 2x or -x.
+    logic [2:0] factor_select;
+
+    assign factor_select[2] = !cfg_factor_q[2] && !cfg_factor_q[1];
+    assign factor_select[1] = !cfg_factor_q[2] && (cfg_factor_q[1] ^ cfg_factor_q[0]);
+    assign factor_select[0] = !cfg_factor_q[2] && cfg_factor_q[0];
+
     always_ff @(posedge clk) begin
         if (run_request) begin
             run_position <= cfg_position_q;
+            run_factor <= factor_select;
         end
     end
 
--- a/rtl/partition/pic_partition.sv
+++ b/rtl/partition/pic_partition.sv
@@ -149,18 +149,21 @@
     logic [3:0] table_write;
     logic       run_pending;
     logic [2:0] run_position;
+    logic [2:0] run_factor;
     logic       run_taken;
 
     pic_config u_config (
         .clk            (clk),
         .reset          (reset_tables),
         .cfg_position_q (cfg_data_q[2:0]),
+        .cfg_factor_q   (cfg_data_q[7:5]),
         .cfg_kind_q     (cfg_kind_q),
         .cfg_valid_q    (cfg_valid_q),
         .run_taken      (run_taken),
         .table_write    (table_write),
         .run_pending    (run_pending),
-        .run_position   (run_position)
+        .run_position   (run_position),
+        .run_factor     (run_factor)
     );
 
     // Tables
@@ -289,6 +292,7 @@
     logic       sum_first;
     logic       slot_end;
     logic [3:0] slot_tag;
+    logic       factor_load;
     logic       return_load;
     logic       despread_first;
     logic [3:0] despread_tag;
@@ -329,6 +333,7 @@
         .sum_first      (sum_first),
         .slot_end       (slot_end),
         .slot_tag       (slot_tag),
+        .factor_load    (factor_load),
         .return_load    (return_load),
         .despread_first (despread_first),
         .despread_tag   (despread_tag),
@@ -440,6 +445,8 @@
         .sum_imag       (sum_imag),
         .slot_end       (slot_end),
         .slot_tag       (slot_tag),
+        .factor_load    (factor_load),
+        .run_factor     (run_factor),
         .return_load    (return_load),
         .despread_first (despread_first),
         .despread_tag   (despread_tag),
--- a/rtl/partition/pic_residual.sv
+++ b/rtl/partition/pic_residual.sv
@@ -1,11 +1,12 @@
 // Residual unit, placed beside the chip buffers.
 // Once per slot we take the sample y(k) from the chip-buffer read registers
-// and r(k) from the lanes, and form e(k) = sat16(y - (r >>> 7)). The scaled
-// sum has a register stage with no logic in front, kept free for a later
-// partial-cancellation factor. The subtraction is registered in three
-// carry-select pieces and resolved in the saturation stage, so that no stage
-// of the loop holds a carry chain longer than six bits. Each lane registers
-// the residual for the eight cycles of its despreading slot.
+// and r(k) from the lanes, and form e(k) = sat16(y - ((n (r >>> 7)) >>> 3))
+// with the partial-cancellation factor n/8 (n = 4 to 8) of the slot's
+// iteration. The scaling stage adds two shifted copies of r >>> 7. The
+// subtraction is registered in three carry-select pieces and resolved in the
+// saturation stage, so that no later stage of the loop holds a carry chain
+// longer than six bits. Each lane registers the residual for the eight
+// cycles of its despreading slot.
 module pic_residual (
     input  logic              clk,
     input  logic              reset,
@@ -21,6 +22,8 @@
     input  logic [21:0]       sum_imag,
     input  logic              slot_end,
     input  logic [3:0]        slot_tag,
+    input  logic              factor_load,
+    input  logic [2:0]        run_factor,
 
     input  logic              return_load,
     input  logic              despread_first,
@@ -109,12 +112,48 @@
         end
     end
 
-    // Spare stage for rs = r >>> 7
-    logic [1:0][14:0] scaled;
+    // Factor of the iteration, taken from the pending RUN as slot 0 of block 0
+    // ends. The next RUN reaches the partition only after the last block's
+    // soft symbols, so the slots of an iteration in flight keep their factor.
+    // Bit 2 selects 8x over 4x, and bits 1:0 add 0, x, 2x or -x.
+    logic [2:0] factor;
 
     always_ff @(posedge residual_clk) begin
-        scaled[0] <= 15'(signed'(sum_real_q) >>> 7);
-        scaled[1] <= 15'(signed'(sum_imag_q) >>> 7);
+        if (factor_load) begin
+            factor <= run_factor;
+        end
+    end
+
+    // Scaling stage, rs = (n x) >>> 3 with x = r >>> 7
+    logic [1:0][14:0] sum_high;
+    logic [1:0][14:0] scaled;
+
+    assign sum_high[0] = sum_real_q[21:7];
+    assign sum_high[1] = sum_imag_q[21:7];
+
+    for (genvar p = 0; p < 2; p++) begin : g_scale
+        logic [17:0] wide;
+        logic [17:0] multiple;
+        logic [17:0] addend;
+        logic [17:0] product;
+
+        assign wide = 18'(signed'(sum_high[p]));
+        assign multiple = factor[2] ? wide << 3 : wide << 2;
+
+        always_comb begin
+            case (factor[1:0])
+                2'd1: addend = wide;
+                2'd2: addend = wide << 1;
+                2'd3: addend = ~wide;
+                default: addend = '0;
+            endcase
+        end
+
+        assign product = multiple + addend + 18'(factor[1] & factor[0]);
+
+        always_ff @(posedge residual_clk) begin
+            scaled[p] <= product[17:3];
+        end
     end
 
     // Residual e = sat16(y - rs), part 0 real and part 1 imaginary
--- a/rtl/partition/pic_sequencer.sv
+++ b/rtl/partition/pic_sequencer.sv
@@ -42,6 +42,7 @@
     output logic       sum_first,
     output logic       slot_end,
     output logic [3:0] slot_tag,
+    output logic       factor_load,
 
     output logic       return_load,
     output logic       despread_first,
@@ -175,6 +176,10 @@
 
     assign despread_start = regen_valid && regen_count == DESPREAD_START;
 
+    // Slot 0 of a block ends in the cycle in which its despreading starts, so
+    // the residual unit takes a new factor then, in block 0 of a run.
+    assign factor_load = despread_start && regen_block == 6'd0;
+
     always_ff @(posedge clk) begin
         if (reset) begin
             despread_valid <= 1'b0;
