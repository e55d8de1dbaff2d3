--- a/rtl/nsss_regs.sv
+++ b/rtl/nsss_regs.sv
@@ -117,6 +117,7 @@
   logic             aborted;
   logic             energy_ready;
   logic             irq_enable;
+  logic             abort_irq_enable;
   logic [6:0]       occurrences;
   logic [15:0]      threshold;
   logic [5:0]       energy_shift;
@@ -337,6 +338,7 @@
 
   // Registers that hold between accesses
   logic             irq_enable_next;
+  logic             abort_irq_enable_next;
   logic             start_req_next;
   logic             done_ack_next;
   logic [3:0][31:0] candidate_next;
@@ -362,10 +364,14 @@
 
   always_comb begin
     irq_enable_next = irq_enable;
-    if (rst)
+    abort_irq_enable_next = abort_irq_enable;
+    if (rst) begin
       irq_enable_next = 1'b0;
-    else if (write_ok && write_word == ADDR_CONTROL && w_strb[0])
+      abort_irq_enable_next = 1'b0;
+    end else if (write_ok && write_word == ADDR_CONTROL && w_strb[0]) begin
       irq_enable_next = w_data[1];
+      abort_irq_enable_next = w_data[2];
+    end
   end
 
   // Run start
@@ -544,6 +550,7 @@
 
   always_ff @(posedge hold_clk) begin
     irq_enable <= irq_enable_next;
+    abort_irq_enable <= abort_irq_enable_next;
     start_req <= start_req_next;
     done_ack <= done_ack_next;
     candidate <= candidate_next;
@@ -591,11 +598,11 @@
   // Gate closed: no register behind it would take a new value
   always @(posedge clk) begin
     if (!(hold_open || rst || scan_en)) begin
-      assert ({irq_enable_next, start_req_next, done_ack_next, candidate_next, busy_next, done_next, aborted_next,
+      assert ({irq_enable_next, abort_irq_enable_next, start_req_next, done_ack_next, candidate_next, busy_next, done_next, aborted_next,
                start_seen_next, counters_live_next, dropped_copy_next, progress_copy_next, cycles_copy_next,
                interval_copy_next, rb_req_next, rb_wanted_next, energy_ready_next, energy_lo_next, energy_hi_next,
                rb_word_next}
-              === {irq_enable, start_req, done_ack, candidate, busy, done, aborted, start_seen, counters_live,
+              === {irq_enable, abort_irq_enable, start_req, done_ack, candidate, busy, done, aborted, start_seen, counters_live,
                    dropped_copy, progress_copy, cycles_copy, interval_copy, rb_req, rb_wanted, energy_ready,
                    energy_lo, energy_hi, rb_word})
         else $fatal(1, "u_regs: hold gate closed with a change of a held register");
@@ -646,7 +653,7 @@
     read_value = 32'd0;
     read_error = 1'b0;
     case (read_word)
-      ADDR_CONTROL:             read_value[1] = irq_enable;
+      ADDR_CONTROL:             read_value[2:1] = {abort_irq_enable, irq_enable};
       ADDR_STATUS:              read_value[3:0] = {energy_ready, aborted, done, busy};
       ADDR_OCCURRENCES:         read_value[6:0] = occurrences;
       ADDR_THRESHOLD:           read_value[15:0] = threshold;
@@ -726,11 +733,13 @@
       m_axis_tdata <= candidate[beat + 2'd1];
   end
 
+  // The abort term waits for the readies, so that the handler's first access
+  // after a long core reset is answered instead of stalling its bus
   always_ff @(posedge clk) begin
     if (rst_early)
       irq <= 1'b0;
     else
-      irq <= done & irq_enable;
+      irq <= (done & irq_enable) | (aborted & abort_irq_enable & ~core_hold);
   end
 
 endmodule
