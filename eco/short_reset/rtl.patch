Write-pointer synchronizers trusted only once they hold samples taken after a reset

diff -ruN a/rtl/tical_ctrl.sv b/rtl/tical_ctrl.sv
--- a/rtl/tical_ctrl.sv
+++ b/rtl/tical_ctrl.sv
@@ -83,6 +83,8 @@
   logic       standby_next;
   logic [5:0] write_pointer_previous_a;
   logic [5:0] write_pointer_previous_b;
+  logic [1:0] pointer_wait;
+  logic       pointers_fresh;
   logic       writer_seen_a;
   logic       writer_seen_b;
   logic       writers_running;
@@ -123,6 +125,14 @@
   // synchronized pointer has been seen to move. Near the capture window a
   // pointer can stand still for a cycle and then step by two, so the two
   // sides are tracked apart and need not move in the same cycle.
+  //
+  // The synchronizers have no reset and can still hold samples from before a
+  // reset of any width. Every sample from the third core edge after rst_n
+  // rises shows the writer since its own reset, so we compare the pointers only
+  // from the sixth edge, and a start then loads pointers of at least 2, which
+  // READ_OFFSET cannot wrap into entries written before the reset.
+  localparam int POINTER_WAIT_EDGES = 3;
+
   assign write_pointer_a = gray_to_binary(write_pointer_gray_a);
   assign write_pointer_b = gray_to_binary(write_pointer_gray_b);
 
@@ -132,11 +142,20 @@
   end
 
   always_ff @(posedge clk) begin
+    if (reset)
+      pointer_wait <= '0;
+    else if (!pointers_fresh)
+      pointer_wait <= pointer_wait + 2'd1;
+  end
+
+  assign pointers_fresh = (pointer_wait == 2'(POINTER_WAIT_EDGES));
+
+  always_ff @(posedge clk) begin
     if (reset) begin
       writer_seen_a <= 1'b0;
       writer_seen_b <= 1'b0;
     end
-    else begin
+    else if (pointers_fresh) begin
       writer_seen_a <= writer_seen_a | (write_pointer_a != write_pointer_previous_a);
       writer_seen_b <= writer_seen_b | (write_pointer_b != write_pointer_previous_b);
     end
