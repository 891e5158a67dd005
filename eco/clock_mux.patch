diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/lib/capbuf_sram_1p.sv",
     "rtl/lib/capbuf_sram_2p.sv",
     "rtl/lib/capbuf_sync.sv",
+    "rtl/lib/capbuf_sync_falling.sv",
     "rtl/port/capbuf_port.sv",
     "rtl/port/capbuf_port_crc.sv",
     "rtl/port/capbuf_port_frame.sv",
@@ -81,7 +82,8 @@
       "+test=start +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
       "+test=enable +seed=1",
       "+test=trigger +seed=1",
-      "+test=apb +seed=1"
+      "+test=apb +seed=1",
+      "+test=select +seed=1"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/rtl/lib/capbuf_sync_falling.sv b/rtl/lib/capbuf_sync_falling.sv
--- a/rtl/lib/capbuf_sync_falling.sv
+++ b/rtl/lib/capbuf_sync_falling.sv
@@ -0,0 +1,24 @@
+// ----------------------------------------------------------------------------
+// capbuf_sync_falling.sv  Two-stage synchronizer on the falling edge
+// ----------------------------------------------------------------------------
+
+module capbuf_sync_falling (
+    input  logic clk,
+    input  logic rst_n,
+    input  logic d,
+    output logic q
+);
+
+    logic meta;
+
+    always_ff @(negedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            meta <= 1'b0;
+            q    <= 1'b0;
+        end else begin
+            meta <= d;
+            q    <= meta;
+        end
+    end
+
+endmodule
diff -ruN a/rtl/top/capbuf_clock_mux.sv b/rtl/top/capbuf_clock_mux.sv
--- a/rtl/top/capbuf_clock_mux.sv
+++ b/rtl/top/capbuf_clock_mux.sv
@@ -35,8 +35,9 @@
         .clk_out   (slow_clk)
     );
 
-    // The enables reset low. The core clock starts only after the selected
-    // reference has seen the core reset end.
+    // Each side holds its enable input low while its synchronized reset is
+    // asserted, so the side that owns after a reset cannot raise its enable
+    // before the other side's enable has fallen.
     capbuf_reset_sync u_fast_reset_sync (
         .clk       (fast_clk),
         .rst_in_n  (core_rst_n),
@@ -52,41 +53,89 @@
     );
 
     // ------------------------------------------------------------------------
-    // Cross-coupled enables
+    // Ownership token
     // ------------------------------------------------------------------------
 
-    // Both stages run on the falling edge. Each enable then changes only
-    // while its own clock is low at the gate, and each side waits for the
-    // other enable to fall before it raises its own. The reset clears only
-    // the first stage, so a core reset that falls in a high phase lets that
-    // phase finish and stops the clock at the next falling edge.
-    logic fast_meta;
+    // Every flop of the handover runs on the falling edge of its reference,
+    // so each enable changes only while its clock is low at the gate. The
+    // fast side owns the core clock while the two tokens are equal, and the
+    // slow side while they differ. Only the owner acts on the select. An
+    // owner that is not wanted clears its enable and toggles its token on
+    // the next falling edge, once the enable has been seen low, so the token
+    // moves only after the old enable has fallen. A new owner that is not
+    // wanted either passes the token straight back.
+    logic fast_select;
+    logic fast_other_token;
+    logic fast_token;
+    logic fast_owner;
     logic fast_enable;
-    logic slow_meta;
+    logic slow_select;
+    logic slow_other_token;
+    logic slow_token;
+    logic slow_owner;
     logic slow_enable;
 
+    // Fast side
+    // The select synchronizers have no reset and carry the select through a
+    // core reset. Cleared by it, they would let the fast side, which owns
+    // after a reset, raise its enable for two edges with ref_slow selected.
+    capbuf_sync_falling u_fast_select_sync (
+        .clk   (fast_clk),
+        .rst_n (1'b1),
+        .d     (core_clk_sel),
+        .q     (fast_select)
+    );
+
+    capbuf_sync_falling u_fast_token_sync (
+        .clk   (fast_clk),
+        .rst_n (fast_reset_n),
+        .d     (slow_token),
+        .q     (fast_other_token)
+    );
+
+    assign fast_owner = fast_token == fast_other_token;
+
     always_ff @(negedge fast_clk or negedge fast_reset_n) begin
         if (!fast_reset_n) begin
-            fast_meta <= 1'b0;
-        end else begin
-            fast_meta <= !core_clk_sel && !slow_enable;
+            fast_token <= 1'b0;
+        end else if (fast_owner && fast_select && !fast_enable) begin
+            fast_token <= !fast_token;
         end
     end
 
+    // The enable flop has no reset, so a high phase in progress finishes and
+    // the core clock stops at the next falling edge
     always_ff @(negedge fast_clk) begin
-        fast_enable <= fast_meta;
+        fast_enable <= fast_reset_n && fast_owner && !fast_select;
     end
 
+    // Slow side
+    capbuf_sync_falling u_slow_select_sync (
+        .clk   (slow_clk),
+        .rst_n (1'b1),
+        .d     (core_clk_sel),
+        .q     (slow_select)
+    );
+
+    capbuf_sync_falling u_slow_token_sync (
+        .clk   (slow_clk),
+        .rst_n (slow_reset_n),
+        .d     (fast_token),
+        .q     (slow_other_token)
+    );
+
+    assign slow_owner = slow_token != slow_other_token;
+
     always_ff @(negedge slow_clk or negedge slow_reset_n) begin
         if (!slow_reset_n) begin
-            slow_meta <= 1'b0;
-        end else begin
-            slow_meta <= core_clk_sel && !fast_enable;
+            slow_token <= 1'b0;
+        end else if (slow_owner && !slow_select && !slow_enable) begin
+            slow_token <= !slow_token;
         end
     end
 
     always_ff @(negedge slow_clk) begin
-        slow_enable <= slow_meta;
+        slow_enable <= slow_reset_n && slow_owner && slow_select;
     end
 
     // ------------------------------------------------------------------------
diff -ruN a/tb/capbuf_model.sv b/tb/capbuf_model.sv
--- a/tb/capbuf_model.sv
+++ b/tb/capbuf_model.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// capbuf_model.sv  Reference model of records, counters and window
+// capbuf_model.sv  Reference model of records, counters, window and clock
 // ----------------------------------------------------------------------------
 `timescale 1ns / 1ps
 
@@ -24,6 +24,57 @@
     int          words_written;
   endclass
 
+  // ----------------------------------------------------------------------------
+  // Core clock select
+  // ----------------------------------------------------------------------------
+  // Six slow cycles. A token passed back on a stale select is the slowest
+  // hand-over, with the first slow core edge about 220 ns after the change.
+  localparam real SETTLE_NS = 240.0;
+
+  class capbuf_core_clock;
+    real     fast_period;
+    real     slow_period;
+    bit      slow;
+    bit      in_reset;
+    realtime quiet_from;
+
+    // Nothing is settled before the first core reset has ended
+    function new(real fast_period, real slow_period);
+      this.fast_period = fast_period;
+      this.slow_period = slow_period;
+      slow             = 0;
+      in_reset         = 1;
+      quiet_from       = 0;
+    endfunction
+
+    function void select(bit slow, realtime now);
+      this.slow  = slow;
+      quiet_from = now;
+    endfunction
+
+    function void reset(bit asserted, realtime now);
+      in_reset = asserted;
+      if (!asserted)
+        quiet_from = now;
+    endfunction
+
+    // The select may change at any time. The core clock runs on the last
+    // selected reference from SETTLE_NS after the last change or the end of
+    // a core reset, whichever is later.
+    function bit settled(realtime moment);
+      return !in_reset && moment >= quiet_from + SETTLE_NS;
+    endfunction
+
+    function real period();
+      return slow ? slow_period : fast_period;
+    endfunction
+
+    // Shortest high or low phase at any time, hand-overs included
+    function real shortest_phase();
+      return (fast_period < slow_period ? fast_period : slow_period) / 2.0;
+    endfunction
+  endclass
+
   class capbuf_model;
 
     // ----------------------------------------------------------------------------
diff -ruN a/tb/capbuf_tb.sv b/tb/capbuf_tb.sv
--- a/tb/capbuf_tb.sv
+++ b/tb/capbuf_tb.sv
@@ -185,6 +185,7 @@
   capbuf_apb_driver      apb_driver;
   capbuf_stream_monitor  monitor;
   capbuf_model           model;
+  capbuf_core_clock      core_clock;
   capbuf_scoreboard      scoreboard;
   virtual capbuf_gmii_if gmii_vif[PORTS];
 
@@ -208,6 +209,86 @@
   endfunction
 
   // ----------------------------------------------------------------------------
+  // Core clock on m_axis_aclk
+  // ----------------------------------------------------------------------------
+  // Phases are judged from the first core reset outside test mode on. Edges
+  // are judged against the selected period once the model has settled a
+  // whole period before them.
+  bit      clock_checks    = 0;
+  realtime last_rise       = 0;
+  realtime last_fall       = 0;
+  real     shortest_seen   = 1.0e9;
+  int      period_edges[2] = '{0, 0};
+
+  always @(core_clk_sel)
+    if (core_clock != null)
+      core_clock.select(core_clk_sel, $realtime);
+
+  bit core_reset_seen = 0;
+
+  always @(core_rst_n) begin
+    if (core_clock != null)
+      core_clock.reset(!core_rst_n, $realtime);
+    if (core_rst_n === 1'b0)
+      core_reset_seen = 1;
+    else if (core_rst_n === 1'b1 && core_reset_seen && !scan_phase)
+      clock_checks = 1;
+  end
+
+  always @(posedge scan_phase)
+    clock_checks = 0;
+
+  function automatic void core_edge(bit rising);
+    realtime now;
+    real     phase;
+    real     cycle;
+    real     period;
+    now   = $realtime;
+    phase = now - (rising ? last_fall : last_rise);
+    cycle = now - (rising ? last_rise : last_fall);
+    if (rising) last_rise = now;
+    else        last_fall = now;
+    if (!clock_checks || scan_phase) return;
+
+    // 1 ps of rounding in the reference phases
+    period = core_clock.period();
+    if (phase < shortest_seen) shortest_seen = phase;
+    if (phase < core_clock.shortest_phase() - 0.001)
+      capbuf_log::error($sformatf("short phase on m_axis_aclk: %s for %0.3f ns ending at %0.3f ns, shortest reference phase %0.4f ns",
+                                  phase_name(!rising), phase, now, core_clock.shortest_phase()));
+    else if (core_clock.settled(now - period)) begin
+      period_edges[core_clock.slow]++;
+      if (cycle < period - 0.001 || cycle > period + 0.001 ||
+          phase < period / 2.0 - 0.001 || phase > period / 2.0 + 0.001)
+        capbuf_log::error($sformatf("m_axis_aclk %s phase of %0.3f ns and cycle of %0.3f ns ending at %0.3f ns, on the %s reference of %0.3f ns",
+                                    phase_name(!rising), phase, cycle, now,
+                                    core_clock.slow ? "slow" : "fast", period));
+    end
+  endfunction
+
+  function automatic string phase_name(bit high);
+    if (high) return "high";
+    return "low";
+  endfunction
+
+  always @(posedge m_axis_aclk)
+    core_edge(1);
+
+  always @(negedge m_axis_aclk)
+    core_edge(0);
+
+  // A settled core clock that stops shows no edge to judge. The APB clock
+  // paces the look, because a time step of its own would cost a whole
+  // evaluation of the design.
+  always @(posedge apb_pclk) begin
+    if (clock_checks && !scan_phase && core_clock.settled($realtime) &&
+        $realtime - (last_rise > last_fall ? last_rise : last_fall) > core_clock.period() / 2.0 + 0.01)
+      capbuf_log::error($sformatf("m_axis_aclk stopped at %0.3f ns, settled on the %s reference since %0.3f ns",
+                                  last_rise > last_fall ? last_rise : last_fall,
+                                  core_clock.slow ? "slow" : "fast", core_clock.quiet_from + SETTLE_NS));
+  end
+
+  // ----------------------------------------------------------------------------
   // Register access
   // ----------------------------------------------------------------------------
   realtime last_switch = -1.0e9;
@@ -1737,6 +1818,18 @@
     end
   endtask
 
+  // Reset values, and nothing left to read out
+  task automatic expect_reset_values(string label);
+    reg_expect(REG_STATUS, 0, {"STATUS after ", label}, 32'h0000_F137);
+    reg_expect(REG_IRQ_ENABLE, 0, {"IRQ_ENABLE after ", label});
+    reg_expect(REG_PERF_WORDS, 0, {"PERF_WORDS after ", label});
+    for (int p = 0; p < PORTS; p++) begin
+      reg_expect(port_reg(p, REG_PORT_CTRL), 0, {"PORT_CTRL after ", label});
+      reg_expect(REG_STALE + 4 * p, 0, {"STALE after ", label});
+    end
+    reg_write(REG_CTRL, CMD_START, 1);
+  endtask
+
   task automatic core_reset(int offset);
     capbuf_frame blocker;
     capbuf_frame last;
@@ -1783,15 +1876,7 @@
     monitor.forget_hold();
     #1000;
 
-    // Reset values, and nothing left to read out
-    reg_expect(REG_STATUS, 0, "STATUS after core reset", 32'h0000_F137);
-    reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after core reset");
-    reg_expect(REG_PERF_WORDS, 0, "PERF_WORDS after core reset");
-    for (int p = 0; p < PORTS; p++) begin
-      reg_expect(port_reg(p, REG_PORT_CTRL), 0, "PORT_CTRL after core reset");
-      reg_expect(REG_STALE + 4 * p, 0, "STALE after core reset");
-    end
-    reg_write(REG_CTRL, CMD_START, 1);
+    expect_reset_values("core reset");
     wait_idle();
     calibrate();
 
@@ -2607,6 +2692,120 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // Core clock select at any time
+  // ----------------------------------------------------------------------------
+  bit      light_on       = 0;
+  int      select_changes = 0;
+  int      select_returns = 0;
+  int      select_resets  = 0;
+  realtime select_last    = -1.0e9;
+
+  // Frames take about a sixth of each gigabit port, 0.7 Gb/s in all, which
+  // the slow core carries with room to spare
+  task automatic light_traffic(int port);
+    capbuf_frame frame;
+    realtime     resume;
+    while (light_on) begin
+      frame = new_frame(port, $urandom_range(0, 4) == 0 ? $urandom_range(129, 600)
+                                                      : $urandom_range(40, 128));
+      launch(frame);
+      wait_sent(frame);
+      resume = $realtime + 5.0 * (frame.bytes.size() + 20) * rx_period[port] *
+                           (0.5 + $urandom_range(0, 1000) / 1000.0);
+      while (light_on && $realtime < resume)
+        tick();
+    end
+  endtask
+
+  task automatic change_select();
+    if ($realtime - select_last >= 10.0 && $realtime - select_last <= 150.0)
+      select_returns++;
+    select_changes++;
+    select_last = $realtime;
+    switch_core_clock(!core_clk_sel);
+  endtask
+
+  // Minimum core reset with a select change exactly at its start and end,
+  // and up to two more while it lasts. Traffic stops, and what the core held
+  // is gone.
+  task automatic select_core_reset();
+    realtime reset_start;
+    light_on    = 0;
+    reset_start = $realtime;
+    core_rst_n  = 1'b0;
+    change_select();
+    repeat ($urandom_range(0, 2)) begin
+      #($urandom_range(1000, 400000) / 1000.0);
+      change_select();
+    end
+    wait_until(reset_start + 1000);
+    core_rst_n = 1'b1;
+    change_select();
+    after_core_reset();
+    session.delete();
+    monitor.forget_hold();
+    select_resets++;
+  endtask
+
+  // Gaps of 1 ns to 600 ns, a third of them 10 ns to 150 ns, so that the
+  // select often returns while a hand-over is still under way
+  task automatic select_sequence(int count, int reset_index);
+    for (int i = 0; i < count; i++) begin
+      if ($urandom_range(0, 2) == 0)
+        #(10.0 + $urandom_range(0, 140000) / 1000.0);
+      else
+        #(1.0 + $urandom_range(0, 599000) / 1000.0);
+      if (i == reset_index)
+        select_core_reset();
+      else
+        change_select();
+    end
+  endtask
+
+  task automatic select_round(string label, int count, bit with_reset);
+    open_ports();
+    clear_counters();
+    calibrate();
+    arm();
+    light_on = 1;
+    fork
+      light_traffic(0);
+      light_traffic(1);
+      light_traffic(2);
+      light_traffic(3);
+      begin
+        select_sequence(count, with_reset ? $urandom_range(count / 4, 3 * count / 4) : -1);
+        light_on = 0;
+      end
+    join
+    if (with_reset) begin
+      wait_idle();
+      #1000;
+      expect_reset_values(label);
+    end else begin
+      drain();
+      stop_capture();
+      check_traffic(label);
+      check_counters(label);
+    end
+  endtask
+
+  task automatic test_select();
+    bring_up(0, 8.0, 0);
+    for (int round = 0; round < 6; round++)
+      select_round($sformatf("select round %0d", round), 50, round == 1 || round == 3);
+
+    capbuf_log::info($sformatf("select: %0d changes, %0d back within 150 ns, %0d core resets",
+                               select_changes, select_returns, select_resets));
+    capbuf_log::info($sformatf("select: %0d edges at the fast period, %0d at the slow, shortest phase %0.3f ns",
+                               period_edges[0], period_edges[1], shortest_seen));
+    if (select_changes < 200 || select_returns < 50 || select_resets < 2)
+      capbuf_log::error("select: too few changes, returns or core resets");
+    if (period_edges[0] == 0 || period_edges[1] == 0)
+      capbuf_log::error("select: the core clock never settled on both references");
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Tests
   // ----------------------------------------------------------------------------
   // Each test runs in an initial block of its own. Verilator inlines every
@@ -2703,6 +2902,14 @@
     end
   end
 
+  initial begin
+    wait (test_begun);
+    if (test_name == "select") begin
+      test_select();
+      test_ended = 1;
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Run
   // ----------------------------------------------------------------------------
@@ -2732,6 +2939,7 @@
     gmii_vif[3] = gmii3;
     timebase   = new();
     model      = new();
+    core_clock = new(fast_period, slow_period);
     scoreboard = new();
     apb_driver = new(apb, apb_reply, axis);
     monitor    = new(axis, ready);
@@ -2762,6 +2970,7 @@
       "trigger":  watchdog_ns = 500.0e3;
       "apb":      watchdog_ns = 300.0e3;
       "backlog":  watchdog_ns = 300.0e3;
+      "select":   watchdog_ns = 400.0e3;
       default: begin
         capbuf_log::error($sformatf("unknown test %s", test_name));
         test_ended = 1;
