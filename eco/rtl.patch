diff -ruN a/rtl/combiner.sv b/rtl/combiner.sv
--- a/rtl/combiner.sv	2026-12-23 06:55:35.848892208 +0000
+++ b/rtl/combiner.sv	2026-12-23 06:55:35.851348789 +0000
@@ -56,6 +56,9 @@
   logic [LINES-1:0][15:0] pair_sum;
   logic [LINES-1:0][15:0] pair_diff;
 
+  logic [LINES-1:0]       line_clipped;
+  logic                   overflow;
+
   // chains are stitched after placement
   assign scan_out = 16'd0;
 
@@ -105,7 +108,8 @@
     .first_start         (first_start),
     .active_coefficients (active_coefficients),
     .active_delay        (active_delay),
-    .active_reference    (active_reference)
+    .active_reference    (active_reference),
+    .overflow            (overflow)
   );
 
   for (genvar line = 0; line < LINES; line++) begin : gen_line
@@ -134,7 +138,8 @@
       .pair_strobe        (pair_strobe[line]),
       .pair_valid         (pair_valid[line]),
       .pair_sum           (pair_sum[line]),
-      .pair_diff          (pair_diff[line])
+      .pair_diff          (pair_diff[line]),
+      .clipped            (line_clipped[line])
     );
 
     motion_estimator #(
@@ -155,6 +160,15 @@
     );
   end
 
+  // sticky, cleared by the core reset alone
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      overflow <= 1'b0;
+    end else if (|line_clipped) begin
+      overflow <= 1'b1;
+    end
+  end
+
   output_merge #(
     .LINES (LINES)
   ) u_output_merge (
diff -ruN a/rtl/line_unit.sv b/rtl/line_unit.sv
--- a/rtl/line_unit.sv	2026-12-23 06:55:35.860326641 +0000
+++ b/rtl/line_unit.sv	2026-12-23 06:55:35.862847001 +0000
@@ -23,7 +23,8 @@
   output logic         pair_strobe,
   output logic         pair_valid,
   output logic [15:0]  pair_sum,
-  output logic [15:0]  pair_diff
+  output logic [15:0]  pair_diff,
+  output logic         clipped
 );
 
   logic [7:0][6:0]   group_delay;
@@ -89,12 +90,15 @@
   logic [31:0]       accumulator;
   logic [15:0]       sum_next;
   logic [15:0]       difference_next;
+  logic              sum_clipped;
+  logic              difference_clipped;
 
   logic [10:0]       write_address;
   logic              write_enable;
   logic              write_inverted;
   logic              write_last;
   logic              write_rotation_end;
+  logic              write_clipped;
   logic [31:0]       write_data;
   logic [31:0]       write_data_old;
   logic [31:0]       write_data_oldest;
@@ -394,14 +398,16 @@
     .augend   (accumulator[31:16]),
     .addend   (filtered),
     .subtract (1'b0),
-    .result   (sum_next)
+    .result   (sum_next),
+    .clipped  (sum_clipped)
   );
 
   saturating_adder u_difference_adder (
     .augend   (accumulator[15:0]),
     .addend   (filtered),
     .subtract (add_inverted),
-    .result   (difference_next)
+    .result   (difference_next),
+    .clipped  (difference_clipped)
   );
 
   // write stage
@@ -411,14 +417,18 @@
       write_inverted <= 1'b0;
       write_last <= 1'b0;
       write_rotation_end <= 1'b0;
+      write_clipped <= 1'b0;
     end else begin
       write_enable <= add_write;
       write_inverted <= add_inverted;
       write_last <= add_last;
       write_rotation_end <= add_rotation_end;
+      write_clipped <= add_write & (sum_clipped | difference_clipped);
     end
   end
 
+  assign clipped = write_clipped;
+
   always_ff @(posedge clk) begin
     write_address <= add_address;
     write_data <= {sum_next, difference_next};
diff -ruN a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv	2026-12-23 06:55:35.871584303 +0000
+++ b/rtl/register_ring.sv	2026-12-23 06:55:35.873918324 +0000
@@ -15,7 +15,8 @@
   input  logic                   first_start,
   output logic [287:0]           active_coefficients,
   output logic [LINES-1:0][55:0] active_delay,
-  output logic [LINES-1:0][2:0]  active_reference
+  output logic [LINES-1:0][2:0]  active_reference,
+  input  logic                   overflow
 );
 
   localparam int COEFFICIENT_BITS = 288;
@@ -37,6 +38,7 @@
   logic                  request;
   logic                  acknowledge_ring;
   logic                  table_loaded_ring;
+  logic                  overflow_ring;
 
   logic                  request_core;
   logic                  acknowledge;
@@ -81,7 +83,7 @@
     if (!ring_reset_n) begin
       shift_status <= 4'd0;
     end else if (ring_capture) begin
-      shift_status <= {2'b00, table_loaded_ring, update_pending};
+      shift_status <= {1'b0, overflow_ring, table_loaded_ring, update_pending};
     end else begin
       shift_status <= {shift_table[0], shift_status[3:1]};
     end
@@ -135,6 +137,13 @@
     .q     (table_loaded_ring)
   );
 
+  sync_2ff u_overflow_sync (
+    .clk   (ring_clk),
+    .rst_n (ring_reset_n),
+    .d     (overflow),
+    .q     (overflow_ring)
+  );
+
   // core domain
 
   sync_2ff u_request_sync (
diff -ruN a/rtl/saturating_adder.sv b/rtl/saturating_adder.sv
--- a/rtl/saturating_adder.sv	2026-12-23 06:55:35.882625740 +0000
+++ b/rtl/saturating_adder.sv	2026-12-23 06:55:35.885002681 +0000
@@ -2,15 +2,38 @@
   input  logic [15:0] augend,
   input  logic [15:0] addend,
   input  logic        subtract,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        clipped
 );
 
+  localparam logic [15:0] MINIMUM = 16'h8000;
+
   logic [16:0] total;
+  logic [15:0] saturated;
+  logic [15:0] operand;
+  logic [15:0] half_sum;
+  logic [15:0] minimum_carry;
+  logic        minimum;
 
   // one adder, the subtrahend inverted with a carry in
   assign total = {augend[15], augend} + ({addend[15], addend} ^ {17{subtract}}) + 17'(subtract);
 
   // clamp to -32768 and +32767
-  assign result = (total[16] == total[15]) ? total[15:0] : {total[16], {15{~total[16]}}};
+  assign saturated = (total[16] == total[15]) ? total[15:0] : {total[16], {15{~total[16]}}};
+
+  // The low 16 bits of the sum equal MINIMUM exactly when every bit of augend ^ operand ^ MINIMUM
+  // equals the carry that MINIMUM implies into that bit. The test needs no carry chain, so it
+  // runs beside the adder rather than after it.
+  assign operand = addend ^ {16{subtract}};
+  assign half_sum = augend ^ operand;
+  assign minimum_carry[0] = subtract;
+  assign minimum_carry[15:1] = (augend[14:0] & operand[14:0]) | (half_sum[14:0] & ~MINIMUM[14:0]);
+  assign minimum = (half_sum ^ MINIMUM) == minimum_carry;
+
+  assign clipped = (total[16] != total[15]) | minimum;
+
+  // Both limits of the clip end in 1, and -32768 already holds the upper bits of -32767, so only
+  // bit 0 differs from the saturated sum.
+  assign result = {saturated[15:1], saturated[0] | clipped};
 
 endmodule
