--- a/rtl/ssbs_regs.sv
+++ b/rtl/ssbs_regs.sv
@@ -99,23 +99,31 @@
   logic       coef_busy_event;
   logic       done;
   logic       irq_enable;
+  logic       error_event;     // STATUS bits 10:8
+  logic       irq_error;
+  logic       irq_error_enable;
 
   assign sticky_events = {start_busy_event, coef_busy_event, window_strobe_event, early_strobe_event, overrun_event};
   assign sticky_clear = (write && select_status) ? acc_wdata[12:8] : 5'd0;
+  assign error_event = overrun_event | early_strobe_event | window_strobe_event;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sticky <= '0;
       done <= 1'b0;
       irq_enable <= 1'b0;
+      irq_error <= 1'b0;
+      irq_error_enable <= 1'b0;
       irq <= 1'b0;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_events;
       done <= (done & ~(write & select_irq_status & acc_wdata[0])) | run_done;
+      irq_error <= (irq_error & ~(write & select_irq_status & acc_wdata[1])) | error_event;
       if (write && select_irq_enable) begin
         irq_enable <= acc_wdata[0];
+        irq_error_enable <= acc_wdata[1];
       end
-      irq <= done & irq_enable;
+      irq <= (done & irq_enable) | (irq_error & irq_error_enable);
     end
   end
 
@@ -202,8 +210,8 @@
       12'h000: read_value = ID_VALUE;
       12'h002: read_value = {16'd0, cfg_sweeps_m1, 2'd0, cfg_ssbs_m1};
       12'h003: read_value = {19'd0, sticky, 5'd0, window_open, primed, running};
-      12'h004: read_value = {31'd0, done};
-      12'h005: read_value = {31'd0, irq_enable};
+      12'h004: read_value = {30'd0, irq_error, done};
+      12'h005: read_value = {30'd0, irq_error_enable, irq_enable};
       12'h006: read_value = seg_count;
       12'h007: read_value = lag_count;
       12'h008, 12'h009, 12'h00a, 12'h00b, 12'h00c, 12'h00d, 12'h00e, 12'h00f: read_value = results[acc_addr[2:0]];
