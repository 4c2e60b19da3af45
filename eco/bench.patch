--- a/tb/ssbs_tb.sv
+++ b/tb/ssbs_tb.sv
@@ -42,9 +42,13 @@
   localparam logic [31:0] STATUS_COEF_BUSY = 32'h800;
   localparam logic [31:0] STATUS_START_BUSY = 32'h1000;
   localparam logic [31:0] STATUS_STICKY = 32'h1F00;
+  localparam logic [31:0] STATUS_ERRORS = 32'h0700;   // events that set IRQ_STATUS.ERROR
   localparam logic [31:0] STATUS_FIELDS = 32'h1F07;
   localparam logic [31:0] CONFIG_FIELDS = 32'hFF3F;
   localparam logic [31:0] RB_ADDR_FIELDS = 32'hF7FF;
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_ERROR = 32'h2;
+  localparam logic [31:0] IRQ_FIELDS = 32'h3;
   localparam logic [31:0] ALL = 32'hFFFF_FFFF;
 
   // DESIGN
@@ -788,6 +792,15 @@
   endtask
 
   // IRQ
+  bit error_expected = 0;                    // IRQ_STATUS.ERROR as the case runs leave it
+
+  always @(negedge rst_n)
+    error_expected = 0;
+
+  function automatic logic [31:0] irq_status_expected(input bit done);
+    return {30'h0, error_expected, done};
+  endfunction
+
   task automatic expect_irq(input bit expected, input string what);
     @(negedge clk);
     if (irq !== expected)
@@ -836,8 +849,8 @@
     reg_expect(REG_CTRL, ALL, 0, "CTRL");
     reg_expect(REG_CONFIG, CONFIG_FIELDS, config_value, "CONFIG after reset");
     reg_expect(REG_STATUS, STATUS_FIELDS, 0, "STATUS after reset");
-    reg_expect(REG_IRQ_STATUS, 1, 0, "IRQ_STATUS after reset");
-    reg_expect(REG_IRQ_ENABLE, 1, irq_enable, "IRQ_ENABLE after reset");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after reset");
+    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, irq_enable, "IRQ_ENABLE after reset");
     reg_expect(REG_SEG_COUNT, ALL, 0, "SEG_COUNT after reset");
     reg_expect(REG_LAG_COUNT, ALL, 0, "LAG_COUNT after reset");
     for (int index = 0; index < 8; index++)
@@ -869,8 +882,8 @@
   task automatic configure();
     reg_write(REG_CONFIG, case_config[0]);
     reg_expect(REG_CONFIG, CONFIG_FIELDS, case_config[0], "CONFIG");
-    reg_write(REG_IRQ_ENABLE, 1);
-    reg_expect(REG_IRQ_ENABLE, 1, 1, "IRQ_ENABLE");
+    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
+    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_DONE, "IRQ_ENABLE");
   endtask
 
   task automatic check_metric(input int index);
@@ -900,8 +913,8 @@
   task automatic start_case_run(input bit clear_done);
     reg_write(REG_STATUS, STATUS_STICKY);
     if (clear_done) begin
-      reg_write(REG_IRQ_STATUS, 1);
-      reg_expect(REG_IRQ_STATUS, 1, 0, "IRQ_STATUS.DONE after a write 1 to clear");
+      reg_write(REG_IRQ_STATUS, IRQ_DONE);
+      reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(0), "IRQ_STATUS after a write 1 to clear DONE");
       expect_irq(0, "with DONE cleared");
     end
     reg_expect(REG_STATUS, STATUS_STICKY | STATUS_RUNNING, 0, "STATUS before START");
@@ -927,11 +940,13 @@
     reg_expect(REG_SEG_COUNT, ALL, case_config[3], "SEG_COUNT");
     reg_expect(REG_LAG_COUNT, ALL, case_config[4], "LAG_COUNT");
     sticky = (case_config[2] | extra_sticky) & STATUS_STICKY;
+    if ((sticky & STATUS_ERRORS) != 0)
+      error_expected = 1;
     if (done)
       reg_expect(REG_STATUS, STATUS_FIELDS, sticky | STATUS_PRIMED, "STATUS at the end of the run");
     else
       reg_expect(REG_STATUS, STATUS_STICKY | STATUS_RUNNING, sticky | STATUS_RUNNING, "STATUS without DONE");
-    reg_expect(REG_IRQ_STATUS, 1, 32'(done), "IRQ_STATUS.DONE at the end of the run");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(done), "IRQ_STATUS at the end of the run");
     expect_irq(done, "at the end of the run");
     for (int index = 0; index < metric_count; index++)
       check_metric(index);
@@ -976,13 +991,13 @@
       reg_expect(addresses[index], ALL, 0, "unmapped address");
     end
     reg_expect(REG_CONFIG, CONFIG_FIELDS, config_value, "CONFIG after writes to unmapped addresses");
-    reg_expect(REG_IRQ_ENABLE, 1, enable_value, "IRQ_ENABLE after writes to unmapped addresses");
+    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, enable_value, "IRQ_ENABLE after writes to unmapped addresses");
     reg_expect(REG_RB_ADDR, RB_ADDR_FIELDS, rb_value, "RB_ADDR after writes to unmapped addresses");
   endtask
 
   // Clock cycles from the clk edge after a request's capture edge to the register write, measured on irq
-  // with DONE set and the capture edge held at a fixed phase of clk.
-  task automatic measure_write_delay(output longint write_delay);
+  // with the flags of `enable` set and the capture edge held at a fixed phase of clk.
+  task automatic measure_write_delay(input logic [31:0] enable, output longint write_delay);
     longint delay [3];
     foreach (delay[attempt]) begin
       longint capture;
@@ -997,7 +1012,7 @@
       if (fall < 0)
         fail("irq did not fall when IRQ_ENABLE was cleared");
       delay[attempt] = fall - 2 - capture;
-      reg_write(REG_IRQ_ENABLE, 1);
+      reg_write(REG_IRQ_ENABLE, enable);
       expect_irq(1, "after IRQ_ENABLE was set again");
     end
     if (delay[0] != delay[1] || delay[1] != delay[2])
@@ -1104,12 +1119,12 @@
 
     // Idle
     reg_write(REG_CTRL, CTRL_ABORT);
-    reg_expect(REG_IRQ_STATUS, 1, 1, "DONE after ABORT while idle");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(1), "IRQ_STATUS after ABORT while idle");
     reg_write(REG_CTRL, CTRL_START | CTRL_ABORT);
     reg_expect(REG_STATUS, STATUS_RUNNING, 0, "RUNNING after START with ABORT while idle");
     expect_irq(1, "after ABORT while idle");
     check_results("after ABORT while idle");
-    measure_write_delay(write_delay);
+    measure_write_delay(IRQ_DONE, write_delay);
 
     // ABORT with slots in flight in the first window
     check_case_timing(1);
@@ -1123,7 +1138,7 @@
       if (irq !== 1'b0)
         fail("irq rose after ABORT");
     end
-    reg_expect(REG_IRQ_STATUS, 1, 0, "DONE after ABORT");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(0), "IRQ_STATUS after ABORT");
     check_results("after ABORT");
 
     // START with ABORT after the last slot is issued and before it retires, then START at once
@@ -1145,7 +1160,8 @@
     reg_read(REG_STATUS, status);
     if (!status[0])
       fail("RUNNING is 0 after START that follows an abort");
-    reg_expect(REG_IRQ_STATUS, 1, 0, "DONE after ABORT between the last slot and the end of the run");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(0),
+               "IRQ_STATUS after ABORT between the last slot and the end of the run");
     check_results("after ABORT between the last slot and the end of the run");
     launch_player();
     finish_case_run(0, seen);
@@ -1375,7 +1391,7 @@
     reg_expect(REG_CONFIG, CONFIG_FIELDS, case_config[0], "CONFIG after the run");
     latency_base = seen - 1 - port_cycle(last_lag_line) - model_wait;
 
-    measure_write_delay(write_delay);
+    measure_write_delay(IRQ_DONE, write_delay);
     readback_delay = write_delay;
 
     // Write 1 to clear DONE aimed at the cycle in which the run's end sets it again
@@ -1391,7 +1407,7 @@
       capture = set_edge - write_delay;
       wait (clk_edges >= capture - 40);
       fork
-        reg_write_aligned(capture - 1, 0.35, REG_IRQ_STATUS, 1);
+        reg_write_aligned(capture - 1, 0.35, REG_IRQ_STATUS, IRQ_DONE);
         watch_irq(set_edge + 40, fall, rise);
       join
       offset = fall < 0 ? 0 : fall - 2 - set_edge;
@@ -1483,16 +1499,16 @@
     check_metric(readback_index);
 
     // Read in flight, middle of the access
-    reg_write(REG_IRQ_ENABLE, 1);
+    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
     shift_cfg_phase(0.37);
     compute_reset_during_access(0, REG_IRQ_ENABLE, 0, 0.5 * span, 0.7, value);
-    if (value[0] !== 1'b0)
+    if ((value & IRQ_FIELDS) !== 0)
       fail("a read of IRQ_ENABLE in flight at rst_n did not return the reset value");
 
     // Write in flight, late in the access
     shift_cfg_phase(1.13);
-    compute_reset_during_access(1, REG_IRQ_ENABLE, 1, span - 0.4, 0.1, value);
-    reg_expect(REG_IRQ_ENABLE, 1, 1, "IRQ_ENABLE written in flight at rst_n");
+    compute_reset_during_access(1, REG_IRQ_ENABLE, IRQ_FIELDS, span - 0.4, 0.1, value);
+    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_FIELDS, "IRQ_ENABLE written in flight at rst_n");
 
     // Read of CONFIG in flight, with the pass-through idle through the reset
     shift_cfg_phase(2.71);
@@ -1591,7 +1607,7 @@
     fork
       begin
         @(negedge cfg_clk);
-        cfg_issue(1, REG_IRQ_STATUS, 1);
+        cfg_issue(1, REG_IRQ_STATUS, IRQ_DONE);
         cfg_complete(ignored);
       end
       begin
@@ -1631,7 +1647,8 @@
     if (rise < 0)
       fail("no DONE event while cfg_rst_n was asserted");
     check_latency(rise);
-    reg_expect(REG_IRQ_STATUS, 1, 1, "DONE after cfg_rst_n with a write 1 to clear in flight");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(1),
+               "IRQ_STATUS after cfg_rst_n with a write 1 to clear in flight");
     expect_irq(1, "after cfg_rst_n with a write 1 to clear in flight");
     wait (!player_busy);
     check_run_end(0, 1);
@@ -1695,7 +1712,7 @@
     reg_write(REG_CONFIG, case_config[0]);
 
     // The compute domain kept its state
-    reg_expect(REG_IRQ_STATUS, 1, 1, "DONE after configuration resets");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(1), "IRQ_STATUS after configuration resets");
     reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_PRIMED | (case_config[2] & STATUS_STICKY),
                "STATUS after configuration resets");
     expect_irq(1, "after configuration resets");
@@ -1751,7 +1768,7 @@
     else if (twice)
       defer_error($sformatf("START held through a %0.3f ns rst_n pulse at %0.3f ns was performed twice (START_BUSY)",
                             low, offset));
-    reg_expect(REG_IRQ_STATUS, 1, 0, "IRQ_STATUS.DONE after a short rst_n");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a short rst_n");
     expect_irq(0, "after a short rst_n");
 
     reg_write(REG_CTRL, CTRL_ABORT);
@@ -1829,6 +1846,390 @@
       fail("the rank_zero case does not end its results with hypothesis 5 at metric 0");
   endtask
 
+  // ERROR INTERRUPT
+  // The interface does not give the cycle in which an overrun or a strobe sets its STATUS bit, so the bench
+  // measures each event's lag from its port cycle on irq and then holds the STATUS bit to the same cycle with
+  // a write 1 to clear on either side of it.
+  longint overrun_lag = -1;                  // port cycle of the dropped sample to the cycle that sets OVERRUN
+  longint strobe_lag = -1;                   // port cycle of an early strobe to the cycle that sets EARLY_STROBE
+  longint window_lag = -1;                   // the same for WINDOW_STROBE
+  bit     irq_hold = 0;                      // irq must stay at irq_level while this is set
+  bit     irq_level = 0;
+  string  irq_hold_what;
+
+  always @(negedge clk)
+    if (irq_hold && irq !== irq_level)
+      fail($sformatf("%s: irq is %b, expected %b throughout", irq_hold_what, irq, irq_level));
+
+  task automatic hold_irq(input bit level, input string what);
+    irq_level = level;
+    irq_hold_what = what;
+    irq_hold = 1;
+  endtask
+
+  // An overrun drops the sample of port cycle `dropped`, which follows one in the cycle before it. A strobe goes
+  // in port cycle `strobe`. A negative cycle leaves that event out.
+  task automatic drive_event(input longint dropped, input longint strobe);
+    longint first;
+    longint last;
+    first = dropped >= 0 ? dropped - 1 : strobe;
+    if (strobe >= 0 && strobe < first)
+      first = strobe;
+    last = dropped > strobe ? dropped : strobe;
+    if (first <= clk_edges + 1)
+      fail("bench: an event was scheduled too late");
+    do
+      @(negedge clk);
+    while (clk_edges + 1 < first);
+    for (longint cycle = first; cycle <= last; cycle++) begin
+      smp_valid = dropped >= 0 && (cycle == dropped - 1 || cycle == dropped);
+      smp_data = $urandom;
+      ssb_strobe = cycle == strobe;
+      @(negedge clk);
+    end
+    smp_valid = 0;
+    ssb_strobe = 0;
+  endtask
+
+  // irq after an event in port cycle `port`, with ERROR clear before it
+  task automatic expect_error_irq(input longint port, input longint lag, input bit enabled, input string what);
+    longint cycle;
+    bit     expected;
+    forever begin
+      cycle = clk_edges + 1;
+      expected = enabled && cycle >= port + lag + 2;
+      if (irq !== expected)
+        fail($sformatf("%s in port cycle %0d: irq is %b in cycle %0d, expected %b", what, port, irq, cycle, expected));
+      if (cycle >= port + lag + 12)
+        break;
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic measure_error_lag(input longint dropped, input longint strobe, output longint lag);
+    longint port;
+    longint rise;
+    string  what;
+    what = dropped >= 0 ? "overrun" : "strobe";
+    expect_irq(0, "before an event with ERROR clear and enabled");
+    port = dropped >= 0 ? dropped : strobe;
+    drive_event(dropped, strobe);
+    rise = -1;
+    while (clk_edges + 1 < port + 40) begin
+      if (rise < 0 && irq === 1'b1)
+        rise = clk_edges + 1;
+      else if (rise >= 0 && irq !== 1'b1)
+        fail("irq fell with ERROR set and enabled");
+      @(negedge clk);
+    end
+    if (rise < 0)
+      fail($sformatf("irq did not rise after the %s with ERROR enabled", what));
+    lag = rise - 2 - port;
+    $display("%s in port cycle %0d sets ERROR in cycle %0d (lag %0d)", what, port, port + lag, lag);
+  endtask
+
+  // A write whose capture edge is held so that it takes effect `offset` cycles after an event's port cycle. The
+  // overrun and the strobe are placed by their offsets from that port cycle, and a negative offset leaves one out.
+  task automatic write_at_event(input longint dropped, input longint strobe, input longint offset,
+                                input logic [11:0] address, input logic [31:0] data, input longint write_delay,
+                                output longint port, output longint fall, output longint rise);
+    repeat (8) @(negedge cfg_clk);
+    port = clk_edges + 40;
+    fork
+      reg_write_aligned(port + offset - write_delay - 1, 0.35, address, data);
+      drive_event(dropped < 0 ? -1 : port + dropped, strobe < 0 ? -1 : port + strobe);
+      watch_irq(port + offset + 40, fall, rise);
+    join
+  endtask
+
+  // STATUS bit `status_bit` is set by the event `lag` cycles after its port cycle: a write 1 to clear in that cycle
+  // leaves it set, one a cycle later clears it. ERROR and the STATUS bit are set before.
+  task automatic check_status_cycle(input longint dropped, input longint strobe, input longint lag,
+                                    input logic [31:0] status_bit, input longint write_delay, input string what);
+    longint      port;
+    longint      fall;
+    longint      rise;
+    logic [31:0] status;
+    for (int late = 0; late < 2; late++) begin
+      write_at_event(dropped, strobe, lag + late, REG_STATUS, status_bit, write_delay, port, fall, rise);
+      if (fall >= 0)
+        fail($sformatf("irq fell after a write 1 to clear %s", what));
+      reg_read(REG_STATUS, status);
+      if ((status & status_bit) !== (late ? 0 : status_bit))
+        fail($sformatf("%s reads %b after a write 1 to clear at lag %0d, where ERROR's lag is %0d",
+                       what, (status & status_bit) != 0, lag + late, lag));
+    end
+  endtask
+
+  // Write 1 to clear ERROR in the cycle of an overrun. ERROR is set and enabled and DONE is clear, so irq follows
+  // ERROR one cycle later and shows a write that lands early or late.
+  task automatic clear_error_at_overrun(input longint write_delay);
+    longint port;
+    longint fall;
+    longint rise;
+    expect_irq(1, "before a write 1 to clear ERROR aimed at an overrun");
+    write_at_event(0, -1, overrun_lag, REG_IRQ_STATUS, IRQ_ERROR, write_delay, port, fall, rise);
+    if (fall >= 0 && rise >= 0)
+      fail($sformatf("bench: the write 1 to clear ERROR landed %0d cycles before the overrun", rise - fall));
+    if (fall >= 0 && fall - 2 == port + overrun_lag)
+      fail("a write 1 to clear ERROR in the cycle of an overrun cleared it");
+    if (fall >= 0)
+      fail($sformatf("bench: the write 1 to clear ERROR landed %0d cycles after the overrun",
+                     fall - 2 - port - overrun_lag));
+    $display("write 1 to clear ERROR met an overrun in the same cycle, and ERROR stayed set");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "ERROR after a write 1 to clear in the cycle of an overrun");
+  endtask
+
+  // A write aligned to a clk phase, and the cycle in which irq first shows it
+  task automatic write_irq_timed(input logic [11:0] address, input logic [31:0] data, input longint write_delay,
+                                 input bit level, input string what);
+    longint capture;
+    longint changed;
+    if (irq !== !level)
+      fail($sformatf("bench: irq is %b before %s", irq, what));
+    repeat (8) @(negedge cfg_clk);
+    capture = clk_edges + 24;
+    changed = -1;
+    fork
+      reg_write_aligned(capture - 1, 0.35, address, data);
+      while (clk_edges + 1 < capture + 60) begin
+        @(negedge clk);
+        if (changed < 0 && irq === level)
+          changed = clk_edges + 1;
+      end
+    join
+    if (changed < 0)
+      fail($sformatf("%s: irq did not change", what));
+    if (changed != capture + write_delay + 2)
+      fail($sformatf("%s: irq changed %0d cycles after the capture edge, and after %0d cycles for DONE",
+                     what, changed - capture, write_delay + 2));
+  endtask
+
+  task automatic test_error_irq();
+    longint      seen;
+    longint      write_delay;
+    longint      error_delay;
+    longint      dropped;
+    logic [31:0] enables [4] = '{IRQ_ERROR, IRQ_FIELDS, IRQ_DONE, 0};
+    power_up();
+    check_reset_values(0, 0);
+    foreach (enables[index]) begin
+      reg_write(REG_IRQ_ENABLE, enables[index]);
+      reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, enables[index], "IRQ_ENABLE written");
+    end
+
+    // DONE and its write delay, the reference for ERROR
+    load_case(directed_case("short"));
+    prepare_case();
+    full_case_run(0, 0, seen);
+    measure_write_delay(IRQ_DONE, write_delay);
+
+    // Overrun with only ERROR enabled
+    reg_write(REG_IRQ_ENABLE, IRQ_ERROR);
+    expect_irq(0, "with DONE set and only IRQ_ENABLE.ERROR");
+    measure_error_lag(clk_edges + 6, -1, overrun_lag);
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_FIELDS, "IRQ_STATUS after an overrun");
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_PRIMED | STATUS_OVERRUN, "STATUS after an overrun");
+    measure_write_delay(IRQ_ERROR, error_delay);
+    if (error_delay != write_delay)
+      fail($sformatf("irq follows IRQ_ENABLE.ERROR %0d cycles after the capture edge, and IRQ_ENABLE.DONE after %0d",
+                     error_delay + 2, write_delay + 2));
+
+    // Each flag keeps its own clear
+    reg_write(REG_IRQ_STATUS, IRQ_DONE);
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after a write 1 to clear DONE");
+    reg_write(REG_STATUS, STATUS_STICKY);
+    reg_expect(REG_STATUS, STATUS_STICKY, 0, "STATUS after a write 1 to clear OVERRUN");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after a write 1 to clear OVERRUN");
+    expect_irq(1, "with ERROR set and enabled");
+    write_irq_timed(REG_IRQ_STATUS, IRQ_ERROR, write_delay, 0, "write 1 to clear ERROR");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR");
+
+    // Overrun with ERROR masked, then its enable
+    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
+    dropped = clk_edges + 6;
+    drive_event(dropped, -1);
+    expect_error_irq(dropped, overrun_lag, 0, "overrun with ERROR masked");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after an overrun with ERROR masked");
+    write_irq_timed(REG_IRQ_ENABLE, IRQ_FIELDS, write_delay, 1, "IRQ_ENABLE.ERROR set with ERROR set");
+    write_irq_timed(REG_IRQ_ENABLE, IRQ_DONE, write_delay, 0, "IRQ_ENABLE.ERROR cleared with ERROR set");
+    reg_write(REG_IRQ_STATUS, IRQ_FIELDS);
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear both flags");
+    reg_expect(REG_STATUS, STATUS_STICKY, STATUS_OVERRUN, "STATUS after a write 1 to clear ERROR");
+
+    // Overrun with OVERRUN already set, and the cycle that sets both
+    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
+    expect_irq(0, "with both flags clear");
+    dropped = clk_edges + 6;
+    drive_event(dropped, -1);
+    expect_error_irq(dropped, overrun_lag, 1, "overrun with STATUS.OVERRUN already set");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after an overrun with OVERRUN already set");
+    check_status_cycle(0, -1, overrun_lag, STATUS_OVERRUN, write_delay, "OVERRUN");
+
+    clear_error_at_overrun(write_delay);
+    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR");
+    expect_irq(0, "with ERROR cleared");
+  endtask
+
+  task automatic test_error_strobes();
+    longint strobe;
+    longint dropped;
+    longint write_delay;
+    power_up();
+    check_reset_values(0, 0);
+    reg_write(REG_CONFIG, 32'h0000_0001);
+    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
+    reg_write(REG_CTRL, CTRL_START);
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING, "STATUS after START");
+
+    // Early strobes, the second with EARLY_STROBE already set
+    measure_error_lag(-1, clk_edges + 6, strobe_lag);
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_EARLY_STROBE, "STATUS after an early strobe");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after an early strobe");
+    measure_write_delay(IRQ_FIELDS, write_delay);
+    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
+    expect_irq(0, "after a write 1 to clear ERROR");
+    strobe = clk_edges + 6;
+    drive_event(-1, strobe);
+    expect_error_irq(strobe, strobe_lag, 1, "early strobe with EARLY_STROBE already set");
+    check_status_cycle(-1, 0, strobe_lag, STATUS_EARLY_STROBE, write_delay, "EARLY_STROBE");
+
+    // Early strobe and overrun in one cycle
+    reg_write(REG_STATUS, STATUS_STICKY);
+    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
+    measure_error_lag(clk_edges + 6, -1, overrun_lag);
+    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
+    dropped = clk_edges + 6;
+    drive_event(dropped, dropped + overrun_lag - strobe_lag);
+    expect_error_irq(dropped, overrun_lag, 1, "early strobe and overrun in one cycle");
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_EARLY_STROBE | STATUS_OVERRUN,
+               "STATUS after an early strobe and an overrun in one cycle");
+    reg_write(REG_STATUS, STATUS_STICKY);
+    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR");
+
+    // Busy events
+    hold_irq(0, "START_BUSY and COEF_BUSY");
+    reg_write(REG_CTRL, CTRL_START);
+    reg_write(REG_COEF + 12'd5, 32'h1234_5678);
+    reg_expect(REG_COEF + 12'd9, ALL, 0, "COEF read during a run");
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_START_BUSY | STATUS_COEF_BUSY,
+               "STATUS after START and coefficient accesses during a run");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after START_BUSY and COEF_BUSY");
+
+    // Priming and the strobe that opens the first window
+    drive_samples(128, 3);
+    drive_event(-1, clk_edges + 6);
+    repeat (8) @(negedge clk);
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW | STATUS_START_BUSY
+               | STATUS_COEF_BUSY, "STATUS with the first window open");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a strobe that opened a window");
+    irq_hold = 0;
+    reg_write(REG_STATUS, STATUS_STICKY);
+
+    // Window strobes, then one with an overrun whose first sample is lag 0
+    measure_error_lag(-1, clk_edges + 6, window_lag);
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW | STATUS_WINDOW_STROBE,
+               "STATUS after a window strobe");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after a window strobe");
+    check_status_cycle(-1, 0, window_lag, STATUS_WINDOW_STROBE, write_delay, "WINDOW_STROBE");
+    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
+    expect_irq(0, "after a write 1 to clear ERROR");
+    dropped = clk_edges + 6;
+    drive_event(dropped, dropped + overrun_lag - window_lag);
+    expect_error_irq(dropped, overrun_lag, 1, "window strobe and overrun in one cycle");
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW | STATUS_WINDOW_STROBE
+               | STATUS_OVERRUN, "STATUS after a window strobe and an overrun in one cycle");
+    reg_write(REG_STATUS, STATUS_STICKY);
+    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
+
+    // Strobes that set nothing: in the run's last window and with no run
+    hold_irq(0, "strobes that set no STATUS bit");
+    drive_samples(31, 100);
+    repeat (80) @(negedge clk);
+    drive_event(-1, clk_edges + 6);
+    repeat (8) @(negedge clk);
+    drive_event(-1, clk_edges + 6);
+    repeat (8) @(negedge clk);
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW,
+               "STATUS after a strobe in the last window");
+    reg_write(REG_CTRL, CTRL_ABORT);
+    drive_event(-1, clk_edges + 6);
+    repeat (8) @(negedge clk);
+    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_PRIMED, "STATUS after a strobe with no run");
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after strobes that set no STATUS bit");
+    irq_hold = 0;
+  endtask
+
+  task automatic test_error_resets();
+    longint      dropped;
+    logic [31:0] value;
+    power_up();
+    check_reset_values(0, 0);
+    load_case(directed_case("short"));
+    prepare_case();
+    check_case_timing(0);
+    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
+    measure_error_lag(clk_edges + 6, -1, overrun_lag);
+
+    // cfg_rst_n alone in mid-traffic, then a read in the first cycle after it
+    start_case_run(0);
+    wait (player_line >= model_first_window_line + 4);
+    hold_irq(1, "cfg_rst_n with ERROR set and enabled");
+    cfg_reset_idle(4, 0.6);
+    reg_access_now(0, REG_IRQ_STATUS, 0, value);
+    if ((value & IRQ_FIELDS) !== IRQ_ERROR)
+      fail($sformatf("IRQ_STATUS read in the first cycle after cfg_rst_n is 0x%08h", value));
+    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_FIELDS, "IRQ_ENABLE after cfg_rst_n");
+    irq_hold = 0;
+
+    // rst_n alone in mid-traffic, with a read of IRQ_STATUS in flight
+    compute_reset_during_access(0, REG_IRQ_STATUS, 0, 0.5, 0.3, value);
+    if ((value & IRQ_FIELDS) !== 0)
+      fail("a read of IRQ_STATUS in flight at rst_n did not return the reset value");
+    check_reset_values(0, 0);
+
+    // Enable written in the first cycle after rst_n
+    @(negedge cfg_clk);
+    #1.1;
+    compute_reset(0.6, 0);
+    reg_access_now(1, REG_IRQ_ENABLE, IRQ_ERROR, value);
+    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_ERROR, "IRQ_ENABLE written in the first cycle after rst_n");
+    dropped = clk_edges + 6;
+    drive_event(dropped, -1);
+    expect_error_irq(dropped, overrun_lag, 1, "overrun after rst_n");
+
+    // Write 1 to clear ERROR in flight at cfg_rst_n
+    cfg_reset_during_access(1, REG_IRQ_STATUS, IRQ_ERROR, 0.5, 4, value);
+    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR in flight at cfg_rst_n");
+    expect_irq(0, "after a write 1 to clear ERROR in flight at cfg_rst_n");
+
+    // Overrun while cfg_rst_n is asserted
+    @(negedge cfg_clk);
+    #0.9;
+    cfg_rst_n = 0;
+    dropped = clk_edges + 6;
+    drive_event(dropped, -1);
+    expect_error_irq(dropped, overrun_lag, 1, "overrun while cfg_rst_n is asserted");
+    @(negedge cfg_clk);
+    #2.3;
+    cfg_rst_n = 1;
+    reg_access_now(0, REG_IRQ_STATUS, 0, value);
+    if ((value & IRQ_FIELDS) !== IRQ_ERROR)
+      fail($sformatf("IRQ_STATUS read in the first cycle after cfg_rst_n is 0x%08h", value));
+
+    // Read of ERROR in the first cycle after rst_n
+    @(negedge cfg_clk);
+    #0.4;
+    compute_reset(0.2, 0);
+    reg_access_now(0, REG_IRQ_STATUS, 0, value);
+    if ((value & IRQ_FIELDS) !== 0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after rst_n is 0x%08h", value));
+    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, 0, "IRQ_ENABLE after rst_n");
+    expect_irq(0, "after rst_n");
+  endtask
+
   // MAIN
   // A run may name several tests, separated by commas, to stay within the twelve runs that sign-off allows.
   task automatic run_test(input string test);
@@ -1852,6 +2253,12 @@
       test_strobe_sample();
     else if (test == "rank_ties")
       test_rank_ties();
+    else if (test == "error_irq")
+      test_error_irq();
+    else if (test == "error_strobes")
+      test_error_strobes();
+    else if (test == "error_resets")
+      test_error_resets();
     else
       test_case(test);
   endtask
--- a/design.json
+++ b/design.json
@@ -60,11 +60,11 @@
       "+test=workload",
       "+test=dr1_quant,dr2_round",
       "+test=dr4_peak",
-      "+test=overrun",
-      "+test=strobes,strobe_sample",
+      "+test=overrun,error_irq",
+      "+test=strobes,strobe_sample,error_strobes",
       "+test=abort",
       "+test=rst_compute",
-      "+test=rst_cfg",
+      "+test=rst_cfg,error_resets",
       "+test=collide",
       "+test=pss",
       "+test=saturate,rank_ties",
