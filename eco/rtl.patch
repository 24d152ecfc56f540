Release 1.3: LINE_ERRORS cleared by any access, with OVERFLOW in bit 16, and ID 0x53545302.

--- a/rtl/sts_regs.sv
+++ b/rtl/sts_regs.sv
@@ -35,7 +35,7 @@
   input  logic [HEADS-1:0]            line_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5354_5302;
 
   logic                             req_seen;
   logic                             access;
@@ -47,6 +47,7 @@
   logic                             writable;
   logic [31:0]                      read_value;
   logic [HEADS-1:0][15:0]           line_errors;
+  logic [HEADS-1:0]                 line_overflow;
   logic [1:0][39:5]                 head_in_base;
   logic [1:0][39:9]                 head_out_base;
 
@@ -135,7 +136,10 @@
           read_value[31:16] = credit_max[head];
         end
         4'hD: read_value[15:0] = credit[head];
-        4'hE: read_value[15:0] = line_errors[head];
+        4'hE: begin
+          read_value[15:0] = line_errors[head];
+          read_value[16] = line_overflow[head];
+        end
         default: begin
           read_value[3:0] = queue_count[head];
           read_value[14:8] = stripe_next[head];
@@ -171,6 +175,7 @@
   // head registers
   for (genvar h = 0; h < HEADS; h++) begin : g_head
     logic head_write;
+    logic line_clear;
 
     assign head_write = access && write && head_space && head == 2'(h);
 
@@ -212,16 +217,30 @@
       end
     end
 
-    // line error count, cleared by any write and saturating
+    // line error count and overflow flag
+    // any access clears both, and a line error in the access cycle starts the
+    // new count, so that no event is lost between two reads
+    assign line_clear = access && head_space && head == 2'(h) && offset == 4'hE;
+
     always_ff @(posedge qtr_clk) begin
       if (qtr_rst) begin
         line_errors[h] <= '0;
-      end else if (head_write && offset == 4'hE) begin
-        line_errors[h] <= '0;
+      end else if (line_clear) begin
+        line_errors[h] <= 16'(line_error[h]);
       end else if (line_error[h] && line_errors[h] != 16'hFFFF) begin
         line_errors[h] <= line_errors[h] + 16'd1;
       end
     end
+
+    always_ff @(posedge qtr_clk) begin
+      if (qtr_rst) begin
+        line_overflow[h] <= 1'b0;
+      end else if (line_clear) begin
+        line_overflow[h] <= 1'b0;
+      end else if (line_error[h] && line_errors[h] == 16'hFFFF) begin
+        line_overflow[h] <= 1'b1;
+      end
+    end
   end
 
 endmodule
