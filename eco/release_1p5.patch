diff -ruN a/rtl/rsd_regs.sv b/rtl/rsd_regs.sv
--- a/rtl/rsd_regs.sv
+++ b/rtl/rsd_regs.sv
@@ -48,7 +48,7 @@
   localparam logic [6:0] ADDR_SOLVE_LAST = 7'h11;
   localparam logic [6:0] ADDR_SOLVE_PEAK = 7'h12;
 
-  localparam logic [31:0] CHIP_ID = 32'h5253_4431;
+  localparam logic [31:0] CHIP_ID = 32'h5253_4432;
 
   // EVENTS
   logic       group_corrected;
@@ -82,7 +82,12 @@
       if (reg_wr && reg_wr_addr == ADDR_INT_ENABLE) begin
         int_enable <= reg_wr_data[4:0];
       end
-      int_status <= (int_status & ~int_clear) | int_events;
+      // Events of a pipeline that soft reset aborts are dropped.
+      if (control[1]) begin
+        int_status <= '0;
+      end else begin
+        int_status <= (int_status & ~int_clear) | int_events;
+      end
     end
   end
 
diff -ruN a/tb/rsd_tb.sv b/tb/rsd_tb.sv
--- a/tb/rsd_tb.sv
+++ b/tb/rsd_tb.sv
@@ -1289,6 +1289,171 @@
     u_host.check(REG_INT_STATUS, 32'h0, "rx_sog with ENABLE low around the end of soft reset");
   endtask
 
+  // TEST: INT_STATUS THROUGH A SOFT RESET
+  // The write request reaches the core through a toggle and a two-stage
+  // synchronizer, so the write lands within four core_clk edges of the 40th
+  // SPI edge and irq is low two edges later. The watch starts after eight
+  // periods to leave one period for the clock phase and one of margin.
+  localparam int IRQ_LOW_CYCLES = 8;
+
+  // A framing error is sampled 2,020 ns after the sweep's rx_clk edge, and
+  // the 40th edge of the write of SOFT_RESET 1,975 ns plus the step after
+  // it, so the error moves from 45 ns after that edge to 120 ns before it.
+  // Steps of 5 ns are shorter than a core_clk period, so one of them puts
+  // the error in the core in the first cycle after the write lands.
+  localparam int SWEEP_LEAD = 192;              // rx cycles before the short group
+  localparam int SWEEP_STEPS = 34;
+  localparam real SWEEP_STEP = 5.0;
+
+  bit irq_low_watch = 1'b0;
+  string irq_low_context = "";
+
+  always @(negedge core_clk)
+    if (irq_low_watch && irq !== 1'b0) begin
+      fail($sformatf("%s: irq %b, expected low throughout", irq_low_context, irq));
+      irq_low_watch = 1'b0;
+    end
+
+  task automatic write_soft_reset(input string context_text);
+    fork
+      u_host.write(REG_CONTROL, 32'h3);
+      begin
+        #(25.0 + 39 * 50.0);
+        u_monitor.soft_reset(u_monitor.rx_edge + 12);
+        #(IRQ_LOW_CYCLES * period_ns);
+        irq_low_context = context_text;
+        irq_low_watch = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic test_soft_reset_status();
+    int first[$];
+    int stream[$];
+    int later[$];
+    int first_sog;
+    logic [31:0] expected;
+
+    u_host.check(REG_ID, ID_VALUE, "before soft reset");
+    u_host.write(REG_INT_ENABLE, 32'h1F);
+
+    // every enabled event but UNDERRUN
+    first = '{group_index(3)};
+    rx_idle(4);
+    send_group(group_index(2), 1'b1, 100);
+    rx_idle(4);
+    send_stream(first);
+    rx_idle(2);
+    wait_quiet();
+    expected = result_interrupts(first) | INT_GROUP_SENT | INT_FRAMING;
+    u_host.check(REG_INT_STATUS, expected, "before soft reset");
+    check_irq(1'b1, "before soft reset");
+
+    // soft reset with a group arriving, one solving and one leaving
+    for (int i = 4; i < 8; i++) stream.push_back(group_index(i));
+    rx_idle(4);
+    fork
+      send_stream(stream);
+      begin
+        wait_next_sog(first_sog);
+        wait_edge(first_sog + 3 * GROUP_TRANSFERS + 440 - 198);
+        #1.0;
+        write_soft_reset("soft reset held over groups in flight");
+      end
+    join
+    u_host.check(REG_INT_STATUS, 32'h0, "first frame after the write of SOFT_RESET");
+
+    // traffic while held, which would set FRAMING if it were taken
+    fork
+      begin
+        rx_idle(10);
+        send_group(group_index(8), 1'b0);
+        rx_idle(3);
+        send_group(group_index(9), 1'b0, 6);
+        rx_idle(3);
+      end
+      begin
+        u_host.check(REG_CONTROL, 32'h3, "soft reset held");
+        u_host.check(REG_INT_ENABLE, 32'h1F, "soft reset held");
+        u_host.check(REG_INT_STATUS, 32'h0, "soft reset held, with traffic");
+        u_host.check(REG_ID, ID_VALUE, "soft reset held");
+      end
+    join
+    u_host.check(REG_INT_STATUS, 32'h0, "soft reset held, after traffic");
+
+    // nothing of the aborted groups shows once it ends
+    irq_low_context = "after soft reset over groups in flight";
+    u_host.write(REG_CONTROL, 32'h1);
+    u_host.check(REG_INT_STATUS, 32'h0, "first frame after soft reset");
+    rx_idle(200);
+    u_host.check(REG_INT_STATUS, 32'h0, "2 us after soft reset");
+    u_host.check(REG_STATUS, 32'h0, "after soft reset", 32'h3);
+    check_irq(1'b0, "after soft reset");
+    irq_low_watch = 1'b0;
+
+    // events set their bits again as usual
+    received_groups.delete();
+    u_monitor.clear_results();
+    framing_expected = 0;
+    later = '{group_index(5)};
+    send_stream(later);
+    send_group(group_index(6), 1'b1, 300);
+    rx_idle(4);
+    wait_quiet();
+    expected = result_interrupts(later) | INT_GROUP_SENT | INT_FRAMING;
+    u_host.check(REG_INT_STATUS, expected, "groups after soft reset");
+    check_irq(1'b1, "groups after soft reset");
+
+    // a clear while held has nothing to clear
+    write_soft_reset("soft reset held with the pipeline idle");
+    u_host.check(REG_INT_STATUS, 32'h0, "soft reset held with the pipeline idle");
+    u_host.write(REG_INT_STATUS, 32'hFFFF_FFFF);
+    u_host.check(REG_INT_STATUS, 32'h0, "write of ones while soft reset held");
+    u_host.write(REG_INT_STATUS, expected);
+    u_host.check(REG_INT_STATUS, 32'h0, "write of the set bits while soft reset held");
+    irq_low_context = "after the second soft reset";
+    u_host.write(REG_CONTROL, 32'h1);
+    u_host.check(REG_INT_STATUS, 32'h0, "after the second soft reset");
+    check_irq(1'b0, "after the second soft reset");
+    irq_low_watch = 1'b0;
+
+    // framing errors next to the write of SOFT_RESET leave nothing behind
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      real offset;
+      string context_text;
+      offset = 45.0 - step * SWEEP_STEP;
+      context_text = $sformatf("framing error sampled %0.1f ns %s the 40th edge of the write of SOFT_RESET",
+                               offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after");
+      @(posedge rx_clk);
+      fork
+        begin
+          #(step * SWEEP_STEP);
+          write_soft_reset(context_text);
+        end
+        begin
+          rx_idle(SWEEP_LEAD);
+          send_group(group_index(step), 1'b0, 8);
+          rx_idle(4);
+        end
+      join
+      u_host.write(REG_CONTROL, 32'h1);
+      u_host.check(REG_INT_STATUS, 32'h0, context_text);
+      irq_low_watch = 1'b0;
+    end
+
+    // a framing error after soft reset, then a normal clear
+    rx_idle(4);
+    send_group(group_index(0), 1'b1, 50);
+    rx_idle(4);
+    wait_quiet();
+    u_host.check(REG_INT_STATUS, INT_FRAMING, "framing error after soft reset");
+    check_irq(1'b1, "framing error after soft reset");
+    u_host.write(REG_INT_STATUS, INT_FRAMING);
+    u_host.check(REG_INT_STATUS, 32'h0, "FRAMING cleared");
+    check_irq(1'b0, "FRAMING cleared");
+    u_monitor.print_latency();
+  endtask
+
   // TEST: RECEIVE PORT RIGHT AFTER RST_N
   // ENABLE is set before each rst_n. An rx_sog sampled at the third rising
   // edge of rx_clk after rst_n rises must be ignored with its transfers, and
@@ -1361,7 +1526,7 @@
       percent = 125;
     case (test)
       "workload", "framing", "reset_hard", "reset_soft", "reset_spi", "reset_release", "spi",
-      "test_mode", "soft_reset_disabled": set_name = "workload";
+      "test_mode", "soft_reset_disabled", "soft_reset_status": set_name = "workload";
       "bursts": set_name = "bursts";
       "fallback": set_name = "fallback";
       "underrun": set_name = "clean";
@@ -1412,7 +1577,14 @@
       "spi": test_spi();
       "underrun": test_underrun(percent);
       "test_mode": test_test_mode();
-      "soft_reset_disabled": test_soft_reset_disabled();
+      // The bench has twelve runs at most, so the INT_STATUS test follows
+      // the other soft reset test in its run, with ENABLE set again.
+      "soft_reset_disabled": begin
+        test_soft_reset_disabled();
+        u_host.write(REG_CONTROL, 32'h1);
+        test_soft_reset_status();
+      end
+      "soft_reset_status": test_soft_reset_status();
       "reset_release": test_reset_release();
       default: ;
     endcase
diff -ruN a/tb/rsd_tb_pkg.sv b/tb/rsd_tb_pkg.sv
--- a/tb/rsd_tb_pkg.sv
+++ b/tb/rsd_tb_pkg.sv
@@ -36,7 +36,7 @@
   localparam logic [6:0] REG_SOLVE_LAST = 7'h11;
   localparam logic [6:0] REG_SOLVE_PEAK = 7'h12;
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_4431;
+  localparam logic [31:0] ID_VALUE = 32'h5253_4432;
 
   localparam logic [31:0] INT_GROUP_SENT = 32'h01;
   localparam logic [31:0] INT_UNCORRECTABLE = 32'h02;
diff -ruN a/tests/unit/chip/tb_rsd_chip_smoke.sv b/tests/unit/chip/tb_rsd_chip_smoke.sv
--- a/tests/unit/chip/tb_rsd_chip_smoke.sv
+++ b/tests/unit/chip/tb_rsd_chip_smoke.sv
@@ -255,7 +255,7 @@
       begin
         #(3 * CORE_PERIOD + 0.1ns);
         check(irq === 1'b0, "irq low after reset");
-        expect_register(7'h00, 32'h5253_4431, "ID");
+        expect_register(7'h00, 32'h5253_4432, "ID");
         spi_write(7'h04, 32'h1);
       end
     join
diff -ruN a/tests/unit/spi/tb_rsd_spi.sv b/tests/unit/spi/tb_rsd_spi.sv
--- a/tests/unit/spi/tb_rsd_spi.sv
+++ b/tests/unit/spi/tb_rsd_spi.sv
@@ -320,7 +320,7 @@
   } register_t;
 
   register_t registers[17] = '{
-    '{7'h00, 32'h5253_4431, 32'h0, "ID"},
+    '{7'h00, 32'h5253_4432, 32'h0, "ID"},
     '{7'h01, 32'h1, 32'h3, "CONTROL"},
     '{7'h02, 32'h0, 32'h0, "STATUS"},
     '{7'h03, 32'h0, 32'h0, "INT_STATUS"},
@@ -588,7 +588,7 @@
       check(miso_bits[63:48] == '0, "spi_miso low in a cut read");
     end
     expect_read(7'h04, 32'h0, "INT_ENABLE untouched by cut writes");
-    expect_read(7'h00, 32'h5253_4431, "ID read after cut frames");
+    expect_read(7'h00, 32'h5253_4432, "ID read after cut frames");
     end_test();
 
     // Bits beyond the frame are ignored
@@ -656,7 +656,7 @@
       #(50ns + phase * 0.9ns);
       rst_n = 1'b1;
       #(3 * CORE_PERIOD + 0.1ns);
-      expect_read(7'h00, 32'h5253_4431, $sformatf("read in the first frame, phase %0d", phase));
+      expect_read(7'h00, 32'h5253_4432, $sformatf("read in the first frame, phase %0d", phase));
     end
     cs_lead = 30ns;
     end_test();
