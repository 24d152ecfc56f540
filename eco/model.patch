Release 1.3: OVERFLOW and the clear on any access of LINE_ERRORS, and the new ID, in the reference model.

--- a/model/sts_model.py
+++ b/model/sts_model.py
@@ -14,6 +14,8 @@
 CREDIT_PERIOD = 1024
 TIME_MASK = 0xFFFFFFFF
 LINE_ERRORS_MAX = 0xFFFF
+LINE_ERRORS_OVERFLOW = 1 << 16
+ID_VALUE = 0x53545302
 
 
 def reflect(index, size):
@@ -265,6 +267,7 @@
     started: bool = False
     credit: int = 0
     line_errors: int = 0
+    line_overflow: bool = False
 
 
 class Scheduler:
@@ -286,8 +289,24 @@
         return all(len(state.queue) < self.queue_depth for state in self.state)
 
     def count_error(self, state, count=1):
+        # an error that finds the count at its maximum sets the overflow flag
+        if state.line_errors + count > LINE_ERRORS_MAX:
+            state.line_overflow = True
         state.line_errors = min(state.line_errors + count, LINE_ERRORS_MAX)
 
+    def access_line_errors(self, head, line_error=False):
+        """Value of LINE_ERRORS that a read or write returns, clearing count and flag.
+
+        A line error in the cycle of the access (line_error) starts the new count.
+        """
+        state = self.state[head]
+        value = state.line_errors | (LINE_ERRORS_OVERFLOW if state.line_overflow else 0)
+        state.line_errors = 0
+        state.line_overflow = False
+        if line_error:
+            self.count_error(state)
+        return value
+
     def line_done(self, time, head, frame, line):
         """Takes one line-done descriptor; returns False while it must wait."""
         if not self.ready():
