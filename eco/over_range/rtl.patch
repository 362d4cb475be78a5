Over-range flags and register map version 2 on the release 1.1 RTL

diff -ruN a/rtl/tical.sv b/rtl/tical.sv
--- a/rtl/tical.sv
+++ b/rtl/tical.sv
@@ -77,11 +77,14 @@
   logic         slip;
   logic         cmd_clear_slip;
   logic         cmd_standby;
+  logic         trim_over_range_set;
+  logic         out_full_scale;
 
   // Trim and skew
   logic [95:0]  trim_data;
   logic         trim_valid;
   logic         trim_swap;
+  logic         trim_full_scale;
   logic         valid_early;
   logic         swap_done;
 
@@ -291,7 +294,11 @@
     .swap_done              (swap_done),
     .swap_complete          (swap_complete),
     .valid_early            (valid_early),
-    .out_valid              (out_valid)
+    .out_valid              (out_valid),
+    .out_data               (out_data),
+    .trim_full_scale        (trim_full_scale),
+    .trim_over_range_set    (trim_over_range_set),
+    .out_full_scale         (out_full_scale)
   );
 
   // Alignment
@@ -317,6 +324,7 @@
   // Trim
   tical_trim trim (
     .clk          (gclk_r1),
+    .core_reset   (core_reset),
     .raw_in       (raw_data),
     .valid_in     (raw_valid),
     .swap_in      (raw_swap),
@@ -324,7 +332,8 @@
     .trim_pending (trim_pending),
     .trim_out     (trim_data),
     .valid_out    (trim_valid),
-    .swap_out     (trim_swap)
+    .swap_out     (trim_swap),
+    .full_scale   (trim_full_scale)
   );
 
   // Skew correction
@@ -364,6 +373,8 @@
     .running             (running),
     .locked              (locked),
     .slip                (slip),
+    .trim_over_range_set (trim_over_range_set),
+    .out_full_scale      (out_full_scale),
     .read_offset         (read_offset),
     .cmd_clear_slip      (cmd_clear_slip),
     .cmd_standby         (cmd_standby),
diff -ruN a/rtl/tical_apb.sv b/rtl/tical_apb.sv
--- a/rtl/tical_apb.sv
+++ b/rtl/tical_apb.sv
@@ -21,6 +21,8 @@
   input  logic        running,
   input  logic        locked,
   input  logic        slip,
+  input  logic        trim_over_range_set,
+  input  logic        out_full_scale,
   output logic [1:0]  read_offset,
   output logic        cmd_clear_slip,
   output logic        cmd_standby,
@@ -100,6 +102,8 @@
     .running             (running),
     .locked              (locked),
     .slip                (slip),
+    .trim_over_range_set (trim_over_range_set),
+    .out_full_scale      (out_full_scale),
     .read_offset         (read_offset),
     .cmd_clear_slip      (cmd_clear_slip),
     .cmd_standby         (cmd_standby),
diff -ruN a/rtl/tical_apb_core.sv b/rtl/tical_apb_core.sv
--- a/rtl/tical_apb_core.sv
+++ b/rtl/tical_apb_core.sv
@@ -22,6 +22,8 @@
   input  logic        running,
   input  logic        locked,
   input  logic        slip,
+  input  logic        trim_over_range_set,
+  input  logic        out_full_scale,
   output logic [1:0]  read_offset,
   output logic        cmd_clear_slip,
   output logic        cmd_standby,
@@ -91,6 +93,10 @@
   logic        command_disarm;
   logic        command_clear_slip;
   logic        command_standby;
+  logic        command_clear_over_range;
+  logic        clear_over_range;
+  logic        trim_over_range;
+  logic        out_over_range;
   logic [31:0] status_word;
 
   logic        start_coef;
@@ -144,7 +150,8 @@
   assign command_disarm = is_command && write && wdata[2];
   assign command_clear_slip = is_command && write && wdata[3];
   assign command_standby = is_command && write && wdata[4];
-  assign status_word = {19'd0, active_set, 2'd0, cap_done, cap_armed, load_busy, slip, locked, running};
+  assign command_clear_over_range = is_command && write && wdata[5];
+  assign status_word = {19'd0, active_set, out_over_range, trim_over_range, cap_done, cap_armed, load_busy, slip, locked, running};
 
   always_comb begin
     start_coef = 1'b0;
@@ -256,6 +263,20 @@
     end
   end
 
+  // Over-range flags
+  // A set in the cycle of a clear wins, so that no full-scale sample is lost.
+  assign clear_over_range = accept && command_clear_over_range;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      trim_over_range <= 1'b0;
+      out_over_range <= 1'b0;
+    end else begin
+      trim_over_range <= (trim_over_range && !clear_over_range) || trim_over_range_set;
+      out_over_range <= (out_over_range && !clear_over_range) || out_full_scale;
+    end
+  end
+
   // CONFIG
   // Only presetn resets CONFIG, so a channel reset keeps the read offset.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/tical_apb_pclk.sv b/rtl/tical_apb_pclk.sv
--- a/rtl/tical_apb_pclk.sv
+++ b/rtl/tical_apb_pclk.sv
@@ -43,7 +43,7 @@
   localparam logic [3:0] INDEX_STATUS = 4'd2;
   localparam logic [3:0] INDEX_COMMAND = 4'd3;
   localparam logic [3:0] INDEX_CAP_DATA = 4'd8;
-  localparam logic [31:0] ID_VALUE = {16'h71CA, 8'd1, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h71CA, 8'd2, 8'(TAPS)};
 
   state_t      state;
   state_t      next_state;
@@ -58,7 +58,7 @@
   logic [3:0]  index;
   logic        address_valid;
   logic        read_only;
-  logic [4:0]  command_bits;
+  logic [5:0]  command_bits;
   logic        one_command;
   logic        bad_write;
   logic        static_error;
@@ -98,8 +98,8 @@
   assign index = paddr[5:2];
   assign address_valid = (paddr[11:6] == 6'd0) && (paddr[1:0] == 2'd0) && (index <= INDEX_CAP_DATA);
   assign read_only = (index == INDEX_ID) || (index == INDEX_STATUS) || (index == INDEX_CAP_DATA);
-  assign command_bits = pwdata[4:0];
-  assign one_command = (command_bits != 5'd0) && ((command_bits & (command_bits - 5'd1)) == 5'd0);
+  assign command_bits = pwdata[5:0];
+  assign one_command = (command_bits != 6'd0) && ((command_bits & (command_bits - 6'd1)) == 6'd0);
 
   always_comb begin
     bad_write = read_only;
diff -ruN a/rtl/tical_ctrl.sv b/rtl/tical_ctrl.sv
--- a/rtl/tical_ctrl.sv
+++ b/rtl/tical_ctrl.sv
@@ -45,7 +45,13 @@
 
   // Output
   input  logic       valid_early,
-  output logic       out_valid
+  output logic       out_valid,
+
+  // Over-range
+  input  logic [95:0] out_data,
+  input  logic       trim_full_scale,
+  output logic       trim_over_range_set,
+  output logic       out_full_scale
 );
 
   // The last valid vector enters the aligned register on the edge that samples
@@ -91,6 +97,9 @@
   logic [5:0] drift_a;
   logic [5:0] drift_b;
   logic       slip_seen;
+  logic [7:0] out_lane_full_scale;
+  (* keep *)
+  logic [87:0] out_sign_mismatch;
 
   function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
     logic [5:0] binary;
@@ -299,4 +308,18 @@
       out_valid <= valid_early && (state == LOCKED || state == DRAINING);
   end
 
+  // Over-range detect
+  // As in the trim stage, each out_data bit takes one kept XOR and no more.
+  for (genvar m = 0; m < 8; m++) begin : lane_range
+    assign out_sign_mismatch[11*m +: 11] = out_data[12*m +: 11] ^ {11{out_data[12*m+11]}};
+    assign out_lane_full_scale[m] = &out_sign_mismatch[11*m +: 11];
+  end
+
+  always_ff @(posedge clk)
+    out_full_scale <= out_valid && (out_lane_full_scale != 8'd0);
+
+  // R1 holds the trim detect while closed, so it counts only while valid
+  // vectors can be in the trim stage.
+  assign trim_over_range_set = trim_full_scale && (state == LOCKED || state == DRAINING);
+
 endmodule
diff -ruN a/rtl/tical_sign_mismatch.sv b/rtl/tical_sign_mismatch.sv
--- a/rtl/tical_sign_mismatch.sv
+++ b/rtl/tical_sign_mismatch.sv
@@ -0,0 +1,9 @@
+// Bits 10:0 of a sample against its sign bit, one XOR for each bit
+module tical_sign_mismatch (
+  input  logic [11:0] sample,
+  output logic [10:0] mismatch
+);
+
+  assign mismatch = sample[10:0] ^ {11{sample[11]}};
+
+endmodule
diff -ruN a/rtl/tical_trim.sv b/rtl/tical_trim.sv
--- a/rtl/tical_trim.sv
+++ b/rtl/tical_trim.sv
@@ -5,6 +5,7 @@
 // so every sample of the flagged vector and after is trimmed with the new set.
 module tical_trim (
   input  logic         clk,
+  input  logic         core_reset,
   input  logic [95:0]  raw_in,
   input  logic         valid_in,
   input  logic         swap_in,
@@ -12,12 +13,15 @@
   input  logic [191:0] trim_pending,
   output logic [95:0]  trim_out,
   output logic         valid_out,
-  output logic         swap_out
+  output logic         swap_out,
+  output logic         full_scale
 );
 
   logic       load;
   logic [2:0] valid_stage;
   logic [2:0] swap_stage;
+  logic [7:0] lane_full_scale;
+  logic [87:0] sign_mismatch;
 
   assign load = swap_in | load_all;
 
@@ -45,4 +49,28 @@
   assign valid_out = valid_stage[2];
   assign swap_out = swap_stage[2];
 
+  // Over-range detect
+  // Each trim_out bit may take only one more gate input, because these nets
+  // carry the skew matrix. A lane is full scale when bits 10:0 all differ from
+  // its sign. The comparison is a module of its own, whose boundary synthesis
+  // keeps, so that the AND over it cannot be folded onto both polarities of
+  // each bit. The ECO buffers the sign bit.
+  for (genvar m = 0; m < 8; m++) begin : lane_range
+    tical_sign_mismatch sign (
+      .sample   (trim_out[12*m +: 12]),
+      .mismatch (sign_mismatch[11*m +: 11])
+    );
+
+    assign lane_full_scale[m] = &sign_mismatch[11*m +: 11];
+  end
+
+  // A short reset can leave valid_out frozen at 1 when this region closes, so
+  // the detect is reset with the core and cleared at a start like the flags.
+  always_ff @(posedge clk) begin
+    if (core_reset || load_all)
+      full_scale <= 1'b0;
+    else
+      full_scale <= valid_out && (lane_full_scale != 8'd0);
+  end
+
 endmodule
