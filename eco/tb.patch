Release 1.3: the bench's LINE_ERRORS cases and the new ID.

--- a/tb/sts_tb_pkg.sv
+++ b/tb/sts_tb_pkg.sv
@@ -12,7 +12,9 @@
   localparam int ROW_BYTES_OUT = 512;
   localparam int HEADS = 4;
   localparam logic [7:0] NODE = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h5354_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5354_5302;
+  localparam logic [31:0] LINE_COUNT_MAX = 32'h0000_FFFF;
+  localparam logic [31:0] LINE_OVERFLOW = 32'h0001_0000;
 
   // register map
   localparam logic [15:0] REG_ID = 16'h000;
@@ -41,6 +43,14 @@
     return 16'h010 + 16'(16 * head) + 16'(offset);
   endfunction
 
+  // LINE_ERRORS after a number of line errors since its last access
+  function automatic logic [31:0] line_errors_value(int count);
+    if (count > int'(LINE_COUNT_MAX)) begin
+      return LINE_OVERFLOW | LINE_COUNT_MAX;
+    end
+    return 32'(count);
+  endfunction
+
   // writable bits of head registers
   function automatic logic [31:0] head_register_mask(int offset);
     case (offset)
--- a/tb/sts_tb_tasks.svh
+++ b/tb/sts_tb_tasks.svh
@@ -211,6 +211,13 @@
     end
   endtask
 
+  // lines past every frame, counted and ignored, one a qtr_clk cycle
+  task automatic send_line_errors(int head, int count);
+    for (int i = 0; i < count; i++) begin
+      line_queue.push_back(line_descriptor(head, 0, 16'hFFFF));
+    end
+  endtask
+
   task automatic queue_pause(int qtr_cycles);
     line_queue.push_back(line_pause(qtr_cycles));
   endtask
@@ -282,7 +289,8 @@
     check_coverage();
     for (int head = 0; head < HEADS; head++) begin
       if (head_enabled[head] && line_errors_exact[head]) begin
-        reg_expect(head_register(head, LINE_ERRORS), line_errors[head], 32'h0000_FFFF);
+        reg_expect(head_register(head, LINE_ERRORS), line_errors_value(line_errors[head]));
+        line_errors[head] = 0;
       end
     end
     reg_read(REG_STATUS, status);
--- a/tb/sts_tb_tests.svh
+++ b/tb/sts_tb_tests.svh
@@ -203,6 +203,93 @@
     end_checks();
   endtask
 
+  // Reads of LINE_ERRORS while a line error arrives in every qtr_clk cycle, so that the accesses
+  // fall in event cycles. Together the reads must return every error once.
+  task automatic poll_line_errors(int head, int count);
+    logic [31:0] data;
+    longint previous;
+    longint first;
+    longint started[$];
+    longint ended[$];
+    int total = 0;
+    int reads_in_stream = 0;
+    previous = last_accept_qtr[head];
+    send_line_errors(head, count);
+    wait (last_accept_qtr[head] != previous);
+    first = last_accept_qtr[head];
+    while (line_queue.size() > 0) begin
+      started.push_back(qtr_count);
+      reg_read(head_register(head, LINE_ERRORS), data);
+      ended.push_back(qtr_count);
+      if (data[31:16] != 0) begin
+        fail($sformatf("LINE_ERRORS of head %0d reads %h below saturation", head, data));
+      end
+      total += int'(data[15:0]);
+    end
+    wait_lines_sent();
+    reg_read(head_register(head, LINE_ERRORS), data);
+    total += int'(data[15:0]);
+    line_errors[head] = 0;
+
+    if (last_accept_qtr[head] - first != longint'(count - 1)) begin
+      fail($sformatf("%0d line errors took %0d qtr_clk cycles, not one a cycle", count,
+                     last_accept_qtr[head] - first + 1));
+    end
+    foreach (started[i]) begin
+      if (started[i] >= first + 8 && ended[i] + 8 <= last_accept_qtr[head]) begin
+        reads_in_stream++;
+      end
+    end
+    if (reads_in_stream < 16) begin
+      fail($sformatf("only %0d reads of LINE_ERRORS fell inside the stream of line errors", reads_in_stream));
+    end
+    if (total != count) begin
+      fail($sformatf("%0d reads of LINE_ERRORS in line-error cycles returned %0d of %0d errors",
+                     started.size() + 1, total, count));
+    end
+  endtask
+
+  // 65,535 line errors and one more set OVERFLOW. Further errors arrive one a cycle through the
+  // read, so the error in the access cycle finds the count at 0xFFFF. The read returns count and
+  // flag, and that error starts the new count with the flag clear.
+  task automatic overflow_in_event_cycle(int head, int count);
+    logic [31:0] data;
+    longint previous;
+    longint first;
+    longint started;
+    longint ended;
+    int low;
+    int high;
+    send_line_errors(head, 65535);
+    wait_lines_sent();
+    previous = last_accept_qtr[head];
+    send_line_errors(head, count);
+    wait (last_accept_qtr[head] != previous);
+    first = last_accept_qtr[head];
+    repeat (16) @(posedge qtr_clk_out);
+    started = qtr_count;
+    reg_read(head_register(head, LINE_ERRORS), data);
+    ended = qtr_count;
+    if (data != (LINE_OVERFLOW | LINE_COUNT_MAX)) begin
+      fail($sformatf("LINE_ERRORS of head %0d reads %h after 65,536 line errors", head, data));
+    end
+    wait_lines_sent();
+    if (last_accept_qtr[head] - first != longint'(count - 1) || ended + 8 > last_accept_qtr[head]) begin
+      fail("line errors did not arrive in every qtr_clk cycle around the read");
+    end
+
+    // the errors from the access cycle on, with the pipeline ahead of the count taking up to 8 cycles
+    low = count - int'(ended - first) - 1;
+    high = count - int'(started - first) + 9;
+    reg_read(head_register(head, LINE_ERRORS), data);
+    if (data[31:16] != 0 || int'(data[15:0]) < low || int'(data[15:0]) > high) begin
+      fail($sformatf("LINE_ERRORS of head %0d reads %h after the read at 0xFFFF, expected %0d to %0d",
+                     head, data, low, high));
+    end
+    reg_expect(head_register(head, LINE_ERRORS), 0);
+    line_errors[head] = 0;
+  endtask
+
   // line-done errors and a full stripe queue
   task automatic test_lines();
     logic [31:0] queue;
@@ -248,6 +335,10 @@
     line_errors[1] = 0;
     reg_expect(head_register(1, LINE_ERRORS), 0);
 
+    // LINE_ERRORS accesses in line-error cycles, below and at 0xFFFF
+    poll_line_errors(1, 1000);
+    overflow_in_event_cycle(1, 200);
+
     // stripe queue full behind a stalled feed
     feed_stall = 1;
     desc_wait_limit = 1_000_000;
@@ -400,8 +491,17 @@
     commit_plans();
     wait_lines_sent();
     reg_expect(head_register(1, LINE_ERRORS), 300);
+    reg_expect(head_register(1, LINE_ERRORS), 0);
+    send_line_errors(1, 7);
+    wait_lines_sent();
     reg_write(head_register(1, LINE_ERRORS), 32'hFFFF_FFFF);
     reg_expect(head_register(1, LINE_ERRORS), 0);
+
+    // a count of 65,535 reads without OVERFLOW
+    send_line_errors(1, 65535);
+    wait_lines_sent();
+    reg_expect(head_register(1, LINE_ERRORS), LINE_COUNT_MAX);
+    reg_expect(head_register(1, LINE_ERRORS), 0);
     line_errors[1] = 0;
     reg_expect(head_register(1, QUEUE), {3'b0, 13'd6, 16'h0000}, 32'h1FFF_000F);
     set_heads(4'h0);
@@ -453,6 +553,11 @@
     ready_through_reset = 1;
     read_error_tiles = '{0, 2};
     power_up();
+
+    // head 3 holds OVERFLOW into the reset
+    send_line_errors(3, 65536);
+    wait_lines_sent();
+
     for (int head = 0; head < HEADS; head++) begin
       configure_head(head, 512, 224);
     end
@@ -475,6 +580,7 @@
     line_queue.push_back(line_descriptor(0, 0, 0));
     reg_expect(REG_ID, ID_VALUE);
     reg_expect(REG_CTRL, 0);
+    reg_expect(head_register(3, LINE_ERRORS), 0);
     wait_lines_sent();
 
     for (int head = 0; head < HEADS; head++) begin
@@ -495,8 +601,10 @@
   // resets during register accesses
   task automatic test_reset_ring();
     logic [31:0] data;
+    logic [31:0] remaining;
     bit error;
     bit cut;
+    int lost;
     moderate_traffic();
     power_up();
     configure_head(0, 512, 112);
@@ -530,6 +638,34 @@
     end
     wait_tiles_done();
 
+    // A read of LINE_ERRORS whose response a ring reset cuts has cleared the count, unless the reset
+    // stopped it before the access. At least one delay must cut a read after its access.
+    lost = 0;
+    for (int delay = 0; delay < 6; delay++) begin
+      send_line_errors(2, 5);
+      wait_lines_sent();
+      fork
+        ring_access(0, head_register(2, LINE_ERRORS), '0, data, error, cut);
+        begin
+          wait (ring_state == RING_TAKEN);
+          repeat (delay) @(posedge ring_clk);
+          ring_reset(8);
+        end
+      join
+      reg_read(head_register(2, LINE_ERRORS), remaining);
+      if (!cut && (error || data != 5 || remaining != 0)) begin
+        fail($sformatf("LINE_ERRORS read around a ring reset returned %h error %b, then %h", data, error,
+                       remaining));
+      end else if (cut && remaining == 0) begin
+        lost++;
+      end else if (cut && remaining != 5) begin
+        fail($sformatf("LINE_ERRORS reads %h after a read cut by a ring reset, expected 0 or 5", remaining));
+      end
+    end
+    if (lost == 0) begin
+      fail("no ring reset cut a read of LINE_ERRORS after its access");
+    end
+
     // rst_n with a request in the mailbox
     fork
       begin
