// ----------------------------------------------------------------------------
// capbuf_tb.sv  Self-checking top-level testbench of capbuf
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module capbuf_tb;
  import capbuf_tb_pkg::*;
  import capbuf_gmii_driver_pkg::*;
  import capbuf_apb_driver_pkg::*;
  import capbuf_stream_monitor_pkg::*;
  import capbuf_model_pkg::*;
  import capbuf_scoreboard_pkg::*;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  real  fast_period = 8.695;
  real  slow_period = 40.0;
  real  pclk_period = 20.0;
  real  rx_period [PORTS] = '{8.0, 8.0, 8.0, 8.0};
  real  rx_duty   [PORTS] = '{0.5, 0.5, 0.5, 0.5};
  bit   rx_running[PORTS] = '{1, 1, 1, 1};
  real  rx_resume [PORTS] = '{0.0, 0.0, 0.0, 0.0};

  logic ref_fast_clk = 1'b0;
  logic ref_slow_clk = 1'b0;
  logic apb_pclk     = 1'b0;
  logic rx_clk [PORTS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic core_clk_sel = 1'b0;
  logic core_rst_n   = 1'b1;
  wire         m_axis_aclk;
  wire  [19:0] scan_out;

  // The fast reference may be stopped low while the slow one drives the core.
  // Its phases are rounded to whole picoseconds so that they add up to the
  // period (4.347 ns and 4.348 ns for 8.695 ns).
  bit   fast_running = 1;

  initial begin
    real low_phase;
    #0.7;
    low_phase = $floor(fast_period * 500.0) / 1000.0;
    forever begin
      #(ref_fast_clk ? fast_period - low_phase : low_phase);
      if (fast_running || ref_fast_clk)
        ref_fast_clk = ~ref_fast_clk;
    end
  end

  // The slow reference and the APB clock start in phase with the receive
  // clocks to share their edges, which saves simulation time.
  initial begin
    #1.1;
    forever #(slow_period / 2.0) ref_slow_clk = ~ref_slow_clk;
  end

  initial begin
    #1.1;
    forever #(pclk_period / 2.0) apb_pclk = ~apb_pclk;
  end

  // A stopped receive clock halts low. The receive clocks share one phase,
  // so their edges cost the simulator a single evaluation. A stopped clock
  // with a resume time set rises at exactly that time and runs on from
  // there, off the shared phase.
  for (genvar n = 0; n < PORTS; n++) begin : g_rx_clock
    initial begin
      #1.1;
      forever begin
        #(rx_clk[n] ? rx_period[n] * rx_duty[n] : rx_period[n] * (1.0 - rx_duty[n]));
        if (rx_running[n] || rx_clk[n]) begin
          rx_clk[n] = ~rx_clk[n];
        end else if (rx_resume[n] > $realtime) begin
          #(rx_resume[n] - $realtime);
          rx_resume[n]  = 0.0;
          rx_running[n] = 1;
          rx_clk[n]     = 1'b1;
        end
      end
    end
  end

  // In test mode every root takes scan_clk, which the bench then drives from
  // the APB clock, and the receive lines follow it
  bit  scan_phase    = 0;
  bit  scan_clock_on = 0;
  wire scan_clock    = scan_clock_on & apb_pclk;

  // Late receive lines: random values from 0.1 ns to 3.5 ns after each
  // rising edge, inside the 3.6 ns input budget
  bit       late_lines = 0;
  bit       unsettled [PORTS];
  bit [9:0] line_noise[PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : g_late_lines
    always @(posedge rx_clk[n]) begin
      if (late_lines) begin
        #0.1;
        line_noise[n] = 10'($urandom);
        unsettled[n]  = 1;
        #3.4;
        unsettled[n]  = 0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Interfaces and design
  // ----------------------------------------------------------------------------
  capbuf_gmii_if gmii0 (.clk(scan_phase ? scan_clock : rx_clk[0]));
  capbuf_gmii_if gmii1 (.clk(scan_phase ? scan_clock : rx_clk[1]));
  capbuf_gmii_if gmii2 (.clk(scan_phase ? scan_clock : rx_clk[2]));
  capbuf_gmii_if gmii3 (.clk(scan_phase ? scan_clock : rx_clk[3]));
  capbuf_apb_if       apb       (.pclk(apb_pclk));
  capbuf_apb_reply_if apb_reply (.pclk(apb_pclk));
  capbuf_axis_if      axis      (.aclk(m_axis_aclk));
  capbuf_ready_if     ready     (.aclk(m_axis_aclk));

  capbuf dut (
    .gmii0_rx_clk   (rx_clk[0]),
    .gmii0_rx_rst_n (gmii0.rst_n),
    .gmii0_rxd      (unsettled[0] ? line_noise[0][7:0] : gmii0.rxd),
    .gmii0_rx_dv    (unsettled[0] ? line_noise[0][8] : gmii0.rx_dv),
    .gmii0_rx_er    (unsettled[0] ? line_noise[0][9] : gmii0.rx_er),
    .gmii1_rx_clk   (rx_clk[1]),
    .gmii1_rx_rst_n (gmii1.rst_n),
    .gmii1_rxd      (unsettled[1] ? line_noise[1][7:0] : gmii1.rxd),
    .gmii1_rx_dv    (unsettled[1] ? line_noise[1][8] : gmii1.rx_dv),
    .gmii1_rx_er    (unsettled[1] ? line_noise[1][9] : gmii1.rx_er),
    .gmii2_rx_clk   (rx_clk[2]),
    .gmii2_rx_rst_n (gmii2.rst_n),
    .gmii2_rxd      (unsettled[2] ? line_noise[2][7:0] : gmii2.rxd),
    .gmii2_rx_dv    (unsettled[2] ? line_noise[2][8] : gmii2.rx_dv),
    .gmii2_rx_er    (unsettled[2] ? line_noise[2][9] : gmii2.rx_er),
    .gmii3_rx_clk   (rx_clk[3]),
    .gmii3_rx_rst_n (gmii3.rst_n),
    .gmii3_rxd      (unsettled[3] ? line_noise[3][7:0] : gmii3.rxd),
    .gmii3_rx_dv    (unsettled[3] ? line_noise[3][8] : gmii3.rx_dv),
    .gmii3_rx_er    (unsettled[3] ? line_noise[3][9] : gmii3.rx_er),
    .m_axis_aclk    (m_axis_aclk),
    .m_axis_tdata   (axis.tdata),
    .m_axis_tvalid  (axis.tvalid),
    .m_axis_tlast   (axis.tlast),
    .m_axis_tready  (ready.tready),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb.presetn),
    .apb_paddr      (apb.paddr),
    .apb_psel       (apb.psel),
    .apb_penable    (apb.penable),
    .apb_pwrite     (apb.pwrite),
    .apb_pwdata     (apb.pwdata),
    .apb_prdata     (apb_reply.prdata),
    .apb_pready     (apb_reply.pready),
    .apb_pslverr    (apb_reply.pslverr),
    .irq            (apb_reply.irq),
    .ref_fast_clk   (ref_fast_clk),
    .ref_slow_clk   (ref_slow_clk),
    .core_clk_sel   (core_clk_sel),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clock),
    .scan_en        (1'b0),
    .test_mode      (scan_phase),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  bit stream_checks = 0;
  bit apb_checks    = 0;

  property stream_holds;
    @(posedge m_axis_aclk) disable iff (!core_rst_n || !stream_checks)
      axis.tvalid && !ready.tready |=> axis.tvalid && $stable(axis.tdata) && $stable(axis.tlast);
  endproperty

  property apb_known;
    @(posedge apb_pclk) disable iff (!apb.presetn || !apb_checks)
      !$isunknown({apb_reply.pready, apb_reply.irq});
  endproperty

  assert property (stream_holds)
    else capbuf_log::error("stream word changed while m_axis_tready was 0");

  assert property (apb_known)
    else capbuf_log::error("apb_pready or irq unknown after reset");

  // ----------------------------------------------------------------------------
  // Bench objects
  // ----------------------------------------------------------------------------
  capbuf_timebase        timebase;
  capbuf_gmii_driver     gmii_driver[PORTS];
  capbuf_apb_driver      apb_driver;
  capbuf_stream_monitor  monitor;
  capbuf_model           model;
  capbuf_core_clock      core_clock;
  capbuf_mbist_model     mbist_model;
  capbuf_scoreboard      scoreboard;
  virtual capbuf_gmii_if gmii_vif[PORTS];

  capbuf_frame           session[$];
  capbuf_frame           uncounted[$];
  int                    next_seq[PORTS] = '{0, 0, 0, 0};
  int                    stale_allowed[PORTS] = '{0, 0, 0, 0};
  int                    tag = 0;
  string                 test_name = "traffic";
  string                 schedule[$];
  string                 current_test = "";
  string                 previous_test = "";
  bit                    test_ended = 0;
  string                 plan_list[$];
  bit                    test_begun = 0;
  int                    seed = 1;

  // Progress of PERF_WORDS during a capture
  bit                    polling = 0;
  longint                poll_cycles[$];
  int                    poll_words[$];

  // Core period in ns, for converting times into core cycles
  function automatic real core_period();
    if (scan_phase) return pclk_period;
    return core_clk_sel ? slow_period : fast_period;
  endfunction

  // ----------------------------------------------------------------------------
  // Core clock on m_axis_aclk
  // ----------------------------------------------------------------------------
  // Phases are judged from the first core reset outside test mode on. Edges
  // are judged against the selected period once the model has settled a
  // whole period before them.
  bit      clock_checks    = 0;
  realtime last_rise       = 0;
  realtime last_fall       = 0;
  real     shortest_seen   = 1.0e9;
  int      period_edges[2] = '{0, 0};

  always @(core_clk_sel)
    if (core_clock != null)
      core_clock.select(core_clk_sel, $realtime);

  bit core_reset_seen = 0;

  always @(core_rst_n) begin
    if (core_clock != null)
      core_clock.reset(!core_rst_n, $realtime);
    if (core_rst_n === 1'b0)
      core_reset_seen = 1;
    else if (core_rst_n === 1'b1 && core_reset_seen && !scan_phase)
      clock_checks = 1;
  end

  always @(posedge scan_phase)
    clock_checks = 0;

  function automatic void core_edge(bit rising);
    realtime now;
    real     phase;
    real     cycle;
    real     period;
    now   = $realtime;
    phase = now - (rising ? last_fall : last_rise);
    cycle = now - (rising ? last_rise : last_fall);
    if (rising) last_rise = now;
    else        last_fall = now;
    if (!clock_checks || scan_phase) return;

    // 1 ps of rounding in the reference phases
    period = core_clock.period();
    if (phase < shortest_seen) shortest_seen = phase;
    if (phase < core_clock.shortest_phase() - 0.001)
      capbuf_log::error($sformatf("short phase on m_axis_aclk: %s for %0.3f ns ending at %0.3f ns, shortest reference phase %0.4f ns",
                                  phase_name(!rising), phase, now, core_clock.shortest_phase()));
    else if (core_clock.settled(now - period)) begin
      period_edges[core_clock.slow]++;
      if (cycle < period - 0.001 || cycle > period + 0.001 ||
          phase < period / 2.0 - 0.001 || phase > period / 2.0 + 0.001)
        capbuf_log::error($sformatf("m_axis_aclk %s phase of %0.3f ns and cycle of %0.3f ns ending at %0.3f ns, on the %s reference of %0.3f ns",
                                    phase_name(!rising), phase, cycle, now,
                                    core_clock.slow ? "slow" : "fast", period));
    end
  endfunction

  function automatic string phase_name(bit high);
    if (high) return "high";
    return "low";
  endfunction

  always @(posedge m_axis_aclk)
    core_edge(1);

  always @(negedge m_axis_aclk)
    core_edge(0);

  // A settled core clock that stops shows no edge to judge. The APB clock
  // paces the look, because a time step of its own would cost a whole
  // evaluation of the design.
  always @(posedge apb_pclk) begin
    if (clock_checks && !scan_phase && core_clock.settled($realtime) &&
        $realtime - (last_rise > last_fall ? last_rise : last_fall) > core_clock.period() / 2.0 + 0.01)
      capbuf_log::error($sformatf("m_axis_aclk stopped at %0.3f ns, settled on the %s reference since %0.3f ns",
                                  last_rise > last_fall ? last_rise : last_fall,
                                  core_clock.slow ? "slow" : "fast", core_clock.quiet_from + SETTLE_NS));
  end

  // ----------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------
  realtime last_switch = -1.0e9;
  int      longest_wait = 0;

  // An access waits at most 16 core cycles and 4 APB cycles, one more for
  // the sampling edge; the core clock may pause around a switch.
  task automatic check_wait(int address);
    int limit;
    if (apb_driver.abandoned || $realtime - last_switch < 3000) return;
    limit = int'($ceil(16.0 * core_period() / pclk_period)) + 4 + 1;
    if (apb_driver.wait_cycles > longest_wait)
      longest_wait = apb_driver.wait_cycles;
    if (apb_driver.wait_cycles > limit)
      capbuf_log::error($sformatf("access to 0x%03h waited %0d APB cycles, limit %0d",
                                  address, apb_driver.wait_cycles, limit));
  endtask

  task automatic switch_core_clock(bit slow);
    core_clk_sel = slow;
    last_switch  = $realtime;
  endtask

  task automatic reg_write(int address, bit [31:0] value, bit expect_error = 0);
    apb_driver.write(address, value);
    check_wait(address);
    if (apb_driver.abandoned)
      capbuf_log::error($sformatf("write 0x%03h abandoned", address));
    else if (apb_driver.error !== expect_error)
      capbuf_log::error($sformatf("write 0x%03h = 0x%08h: pslverr %0b, expected %0b",
                                  address, value, apb_driver.error, expect_error));
    if (!apb_driver.abandoned && !apb_driver.error)
      model.write(address, value);
  endtask

  task automatic reg_read(int address, output bit [31:0] value, input bit expect_error = 0);
    apb_driver.read(address, value);
    check_wait(address);
    if (apb_driver.abandoned)
      capbuf_log::error($sformatf("read 0x%03h abandoned", address));
    else if (apb_driver.error !== expect_error)
      capbuf_log::error($sformatf("read 0x%03h: pslverr %0b, expected %0b",
                                  address, apb_driver.error, expect_error));
  endtask

  task automatic reg_expect(int address, bit [31:0] expected, string label,
                            bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      capbuf_log::error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                                  label, address, value, expected, mask));
  endtask

  task automatic read_state(output int state);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    state = int'(value[2:0]);
  endtask

  task automatic wait_state(int state, real timeout_ns, string label);
    int     current;
    realtime finish;
    finish = $realtime + timeout_ns;
    read_state(current);
    while (current != state && $realtime < finish) begin
      #300;
      read_state(current);
    end
    if (current != state)
      capbuf_log::error($sformatf("%s: state %0d, expected %0d", label, current, state));
  endtask

  task automatic load_time(bit [47:0] count);
    reg_write(REG_TIME_LO, count[31:0]);
    reg_write(REG_TIME_HI, {16'd0, count[47:32]});
    calibrate();
  endtask

  task automatic calibrate();
    bit [31:0] value;
    apb_driver.read(REG_TIME_LO, value);
    if (apb_driver.error || apb_driver.abandoned)
      capbuf_log::error("TIME_LO read failed during calibration");
    timebase.calibrate(value, apb_driver.first_cycle, apb_driver.last_cycle);
  endtask

  // ----------------------------------------------------------------------------
  // Port configuration
  // ----------------------------------------------------------------------------
  task automatic wait_port_stopped(int port);
    bit [31:0] value;
    repeat (200) begin
      reg_read(port_reg(port, REG_PORT_STATUS), value);
      if (!value[1]) return;
      #500;
    end
    capbuf_log::error($sformatf("port %0d stays ACTIVE after disable", port));
  endtask

  task automatic set_port(int port, bit enable, int action = ACTION_KEEP, int slice = 0);
    reg_write(port_reg(port, REG_PORT_CTRL), {16'd0, 8'(slice), 5'd0, 2'(action), enable});
  endtask

  task automatic set_rule(int port, int rule, bit enable, int action, int slice, int offset,
                          bit [31:0] value, bit [31:0] mask);
    reg_write(rule_reg(port, rule, REG_RULE_CTRL),
              {5'd0, 11'(offset), 8'(slice), 5'd0, 2'(action), enable});
    reg_write(rule_reg(port, rule, REG_RULE_VALUE), value);
    reg_write(rule_reg(port, rule, REG_RULE_MASK), mask);
  endtask

  task automatic clear_rules(int port);
    for (int r = 0; r < RULES; r++)
      if (model.rule_ctrl[port][r] != 0)
        reg_write(rule_reg(port, r, REG_RULE_CTRL), 0);
  endtask

  task automatic clear_counters();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < COUNTERS; c++)
        reg_write(counter_reg(p, c), $urandom);
    uncounted.delete();
  endtask

  task automatic check_counters(string label);
    bit [31:0] value;
    foreach (uncounted[i])
      model.tally(uncounted[i]);
    uncounted.delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        reg_read(counter_reg(p, c), value);
        if (longint'(value) < model.count_min[p][c] || longint'(value) > model.count_max[p][c])
          capbuf_log::error($sformatf("%s: port %0d %s is %0d, expected %0d to %0d", label, p,
                                      counter_name(c), value, model.count_min[p][c],
                                      model.count_max[p][c]));
      end
      reg_read(REG_STALE + 4 * p, value);
      if (value > stale_allowed[p])
        capbuf_log::error($sformatf("%s: STALE[%0d] is %0d", label, p, value));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------------
  function automatic capbuf_frame new_frame(int port, int length);
    capbuf_frame frame;
    frame = new(port, next_seq[port]);
    next_seq[port]++;
    frame.build(length, tag);
    return frame;
  endfunction

  function automatic void launch(capbuf_frame frame);
    model.predict(frame);
    session.push_back(frame);
    uncounted.push_back(frame);
    gmii_driver[frame.port].pending.push_back(frame);
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Polls wait on receive edges, which the simulator evaluates anyway
  task automatic tick();
    @(negedge rx_clk[0]);
  endtask

  task automatic wait_started(capbuf_frame frame);
    while (frame.start_time == 0)
      tick();
  endtask

  task automatic wait_sent(capbuf_frame frame);
    while (!frame.sent)
      tick();
  endtask

  task automatic wait_idle();
    bit busy;
    do begin
      busy = 0;
      foreach (gmii_driver[p])
        if (!gmii_driver[p].idle()) busy = 1;
      if (busy) tick();
    end while (busy);
  endtask

  // Patterns for the rules at offset 12
  localparam bit [31:0] PATTERN_KEEP  = 32'h1234_0008;
  localparam bit [31:0] PATTERN_DROP  = 32'h0000_DD86;
  localparam bit [31:0] PATTERN_SLICE = 32'hBEEF_0000;
  localparam bit [31:0] PATTERN_MARK  = 32'h7E57_A11E;

  function automatic capbuf_frame random_frame(int port, bit errors);
    capbuf_frame frame;
    int          pick;
    int          length;
    pick = $urandom_range(0, 99);
    if (errors && pick < 3)       length = $urandom_range(0, 7);
    else if (errors && pick < 6)  length = $urandom_range(2048, 2300);
    else if (pick < 70)           length = $urandom_range(60, 200);
    else if (pick < 90)           length = $urandom_range(8, 59);
    else                          length = $urandom_range(201, 1518);
    frame = new_frame(port, length);
    case ($urandom_range(0, 4))
      0: frame.put_word(12, PATTERN_KEEP);
      1: frame.put_word(12, PATTERN_DROP);
      2: frame.put_word(12, PATTERN_SLICE);
      default: ;
    endcase
    frame.seal(!(errors && $urandom_range(0, 99) < 10));
    if (errors && $urandom_range(0, 99) < 6 && length > 0)
      frame.error_index = $urandom_range(0, length - 1);
    frame.gap_bytes = $urandom_range(0, 3) == 0 ? $urandom_range(13, 60) : 12;
    return frame;
  endfunction

  // Back-to-back frames on one port until the time or word budget runs out
  task automatic random_traffic(int port, real duration_ns, int word_budget, bit errors);
    realtime     finish;
    int          words;
    capbuf_frame frame;
    finish = $realtime + duration_ns;
    words  = 0;
    while ($realtime < finish && words < word_budget) begin
      frame = random_frame(port, errors);
      launch(frame);
      if (frame.has_record) words += frame.words + 1;
      while (gmii_driver[port].pending.size() > 0)
        tick();
    end
  endtask

  // Spaced frames give a known release order: byte 0 of each frame comes
  // well over the stamp tolerance after the one before.
  task automatic launch_spaced(capbuf_frame frame, real spacing_ns);
    while (!gmii_driver[frame.port].idle())
      tick();
    launch(frame);
    wait_started(frame);
    #(spacing_ns);
  endtask

  function automatic void sort_by_stamp(ref capbuf_frame list[$]);
    for (int i = 1; i < list.size(); i++) begin
      capbuf_frame item;
      int          j;
      item = list[i];
      j    = i - 1;
      while (j >= 0 && (list[j].start_cycle > item.start_cycle ||
                        (list[j].start_cycle == item.start_cycle && list[j].port > item.port))) begin
        list[j + 1] = list[j];
        j--;
      end
      list[j + 1] = item;
    end
  endfunction

  function automatic void released_records(output capbuf_frame list[$]);
    list.delete();
    foreach (session[i])
      if (session[i].has_record && !session[i].expect_lost)
        list.push_back(session[i]);
    sort_by_stamp(list);
  endfunction

  // ----------------------------------------------------------------------------
  // Resets and bring-up
  // ----------------------------------------------------------------------------
  task automatic set_rx_resets(bit value);
    foreach (gmii_vif[p])
      gmii_vif[p].rst_n = value;
  endtask

  task automatic after_core_reset();
    model.reset_core();
    uncounted.delete();
    monitor.readout_allowed = 0;
  endtask

  // Every reset is held for the minimum of 1 us
  task automatic bring_up(bit slow_core, real rx_ns, bit alternate);
    core_clk_sel = slow_core;
    foreach (rx_period[p]) begin
      rx_period[p]  = rx_ns;
      rx_running[p] = 1;
      gmii_driver[p].alternate = alternate;
    end
    stream_checks   = 0;
    apb_checks      = 0;
    monitor.checking = 0;
    core_rst_n  = 1'b0;
    apb.presetn = 1'b0;
    set_rx_resets(0);
    #1000;
    core_rst_n = 1'b1;
    #($urandom_range(0, 30));
    apb.presetn = 1'b1;
    #($urandom_range(0, 30));
    set_rx_resets(1);
    after_core_reset();
    #1000;
    stream_checks    = 1;
    apb_checks       = 1;
    monitor.checking = 1;
    monitor.forget_hold();
    calibrate();
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
  endtask

  task automatic open_ports(int action = ACTION_KEEP, int slice = 0);
    for (int p = 0; p < PORTS; p++)
      set_port(p, 1, action, slice);
  endtask

  // ----------------------------------------------------------------------------
  // Capture control
  // ----------------------------------------------------------------------------
  task automatic arm();
    reg_write(REG_CTRL, CMD_ARM);
    session.delete();
    tag++;
  endtask

  // Wait until PERF_WORDS settles: records behind a long head leave at one
  // word per cycle once it is released.
  task automatic drain();
    bit [31:0] previous;
    bit [31:0] current;
    wait_idle();
    #1500;
    reg_read(REG_PERF_WORDS, previous);
    repeat (100) begin
      #1000;
      reg_read(REG_PERF_WORDS, current);
      if (current == previous) break;
      previous = current;
    end
  endtask

  task automatic stop_capture();
    reg_write(REG_CTRL, CMD_STOP);
    wait_state(STATE_FROZEN, 20000, "after STOP");
  endtask

  task automatic readout(output int freeze_addr, output int start_addr);
    bit [31:0] value;
    int        expected_words;
    realtime   finish;
    reg_read(REG_FREEZE_ADDR, value);
    freeze_addr = int'(value[11:0]);
    reg_read(REG_START_ADDR, value);
    start_addr  = int'(value[11:0]);
    expected_words = (freeze_addr - start_addr) & (MEMORY_WORDS - 1);
    monitor.clear();
    monitor.readout_allowed = 1;
    reg_write(REG_CTRL, CMD_START);
    finish = $realtime + 2000 + expected_words * core_period() * (monitor.stall_percent > 0 ? 4 : 2);
    while (monitor.words.size() < expected_words && $realtime < finish)
      #200;
    wait_state(STATE_DONE, 4000, "after readout");
    #100;
    monitor.readout_allowed = 0;
    if (monitor.words.size() != expected_words)
      capbuf_log::error($sformatf("readout gave %0d words, expected F - S = %0d",
                                  monitor.words.size(), expected_words));
  endtask

  // Records checked per port, order from the stamps
  task automatic check_traffic(string label, bit overwritten = 0);
    int freeze_addr;
    int start_addr;
    readout(freeze_addr, start_addr);
    if (!overwritten && start_addr != 0)
      capbuf_log::error($sformatf("%s: START_ADDR %0d without a wrap", label, start_addr));
    scoreboard.parse(monitor.words, monitor.lasts);
    scoreboard.check_matched(session, overwritten, label);
    capbuf_log::info($sformatf("%s: %0d records, %0d words read", label,
                               scoreboard.records.size(), scoreboard.words_read));
  endtask

  // Records checked one by one against the window model
  task automatic check_window(capbuf_capture expected, string label);
    bit [31:0] value;
    int        freeze_addr;
    int        start_addr;
    reg_read(REG_STATUS, value);
    if (int'(value[2:0]) != STATE_FROZEN)
      capbuf_log::error($sformatf("%s: state %0d before readout", label, value[2:0]));
    if (value[8] != expected.post_short)
      capbuf_log::error($sformatf("%s: POST_SHORT %0b, expected %0b", label, value[8],
                                  expected.post_short));
    if (expected.triggered)
      reg_expect(REG_TRIG_ADDR, expected.trig_addr, {label, " TRIG_ADDR"}, 32'hFFF);
    reg_expect(REG_POST_KEPT, expected.post_kept, {label, " POST_KEPT"}, 32'hFFFF);
    readout(freeze_addr, start_addr);
    if (freeze_addr != expected.freeze_addr)
      capbuf_log::error($sformatf("%s: FREEZE_ADDR %0d, expected %0d", label, freeze_addr,
                                  expected.freeze_addr));
    if (start_addr != expected.start_addr)
      capbuf_log::error($sformatf("%s: START_ADDR %0d, expected %0d", label, start_addr,
                                  expected.start_addr));
    scoreboard.parse(monitor.words, monitor.lasts);
    scoreboard.check_ordered(expected.records, label);
    capbuf_log::info($sformatf("%s: T %0d, F %0d, S %0d, %0d records, post %0d%s", label,
                               expected.trig_addr, freeze_addr, start_addr,
                               scoreboard.records.size(), expected.post_kept,
                               expected.post_short ? ", short" : ""));
  endtask

  task automatic poll_progress();
    bit [31:0] value;
    poll_cycles.delete();
    poll_words.delete();
    while (polling) begin
      apb_driver.read(REG_PERF_WORDS, value);
      poll_cycles.push_back(apb_driver.last_cycle);
      poll_words.push_back(int'(value));
      #200;
    end
  endtask

  // A record must start within the limit after its frame ended, not
  // counting the cycles spent writing other records meanwhile
  task automatic check_release_times(string label, real limit_ns);
    int     total;
    int     poll;
    int     ended;
    longint limit_cycles;
    longint waited;
    limit_cycles = longint'(limit_ns / core_period()) + 80;
    total = 0;
    poll  = 0;
    foreach (scoreboard.records[i]) begin
      capbuf_frame frame;
      frame = scoreboard.records[i].frame;
      while (poll < poll_words.size() && poll_words[poll] < total + 1)
        poll++;
      if (frame != null) begin
        ended = 0;
        for (int k = 0; k < poll_words.size() && poll_cycles[k] <= frame.end_cycle; k++)
          ended = poll_words[k];
        if (poll >= poll_words.size())
          capbuf_log::error($sformatf("%s: %s not written while polled", label, frame.name()));
        else begin
          waited = poll_cycles[poll] - frame.end_cycle - (longint'(total) - longint'(ended));
          if (waited > limit_cycles)
            capbuf_log::error($sformatf("%s: %s started %0d cycles after its end, besides other writes",
                                        label, frame.name(), waited));
        end
      end
      total += scoreboard.records[i].data.size() + 1;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------
  // About twice each test's own length, so a hung design fails quickly
  real watchdog_ns = 300.0e3;

  task automatic watchdog();
    #(watchdog_ns);
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Gigabit traffic with rules and errors
  // ----------------------------------------------------------------------------
  task automatic traffic_rules(int port);
    int default_action;
    set_port(port, 0);
    wait_port_stopped(port);
    clear_rules(port);
    set_rule(port, 0, 1, $urandom_range(0, 1) != 0 ? ACTION_KEEP : ACTION_KEEP_ALT, 0, 12,
             PATTERN_KEEP, 32'hFFFF_FFFF);
    set_rule(port, 1, 1, ACTION_DROP, 0, 12, PATTERN_DROP, 32'h0000_FFFF);
    set_rule(port, 2, 1, ACTION_SLICE, $urandom_range(0, 4), 12, PATTERN_SLICE, 32'hFFFF_0000);
    set_rule(port, 3, 0, ACTION_DROP, 0, 12, 0, 0);
    set_rule(port, 6, 1, ACTION_SLICE, 3, 30, $urandom, 32'h0000_0003);
    set_rule(port, 9, 1, ACTION_KEEP, 0, 2000, 0, 0);
    set_rule(port, RULES - 1, 1, $urandom_range(0, 3), $urandom_range(1, 6), 20, 0, 32'h0000_0001);
    default_action = $urandom_range(0, 3);
    set_port(port, 1, default_action, $urandom_range(0, 8));
  endtask

  task automatic check_perf_words(string label);
    bit [31:0] value;
    reg_read(REG_PERF_WORDS, value);
    if (value != scoreboard.words_read)
      capbuf_log::error($sformatf("%s: PERF_WORDS %0d, %0d words read", label, value,
                                  scoreboard.words_read));
  endtask

  // ----------------------------------------------------------------------------
  // Random rules, each met and missed by one masked bit
  // ----------------------------------------------------------------------------
  localparam int SWEEP_OFFSET = 14;

  // Rule r looks at its own four bytes, so rules hit independently. The
  // default action is never drop, so a hit always shows in the record.
  task automatic sweep_rules(int port);
    set_port(port, 0);
    wait_port_stopped(port);
    for (int r = 0; r < RULES; r++) begin
      bit [31:0] mask;
      mask = $urandom;
      if (mask == 0) mask = 32'h0001_0000;
      set_rule(port, r, 1, $urandom_range(0, 3), $urandom_range(0, 3), SWEEP_OFFSET + 4 * r,
               $urandom, mask);
    end
    set_port(port, 1, $urandom_range(0, 1) != 0 ? ACTION_KEEP : ACTION_SLICE, $urandom_range(4, 9));
  endtask

  function automatic capbuf_frame sweep_frame(int port, bit [31:0] field, int rule);
    capbuf_frame frame;
    frame = new_frame(port, 64);
    frame.put_word(SWEEP_OFFSET + 4 * rule, field);
    frame.seal(1);
    return frame;
  endfunction

  // Two hits (unmasked bits all inverted, then random), a miss in one
  // masked bit anywhere, and a miss in each masked bit of 16 to 23
  task automatic sweep_traffic(int port);
    int order[$];
    for (int r = 0; r < RULES; r++)
      order.push_back(r);
    order.shuffle();
    foreach (order[i]) begin
      int          rule;
      bit [31:0]   value;
      bit [31:0]   mask;
      bit [31:0]   hit;
      int          bit_index;
      capbuf_frame frames[$];
      rule  = order[i];
      value = model.rule_value[port][rule];
      mask  = model.rule_mask[port][rule];
      hit   = (value & mask) | (~value & ~mask);
      frames.push_back(sweep_frame(port, hit, rule));
      frames.push_back(sweep_frame(port, (value & mask) | ($urandom & ~mask), rule));
      do bit_index = $urandom_range(0, 31); while (!mask[bit_index]);
      frames.push_back(sweep_frame(port, hit ^ (32'd1 << bit_index), rule));
      for (int b = 16; b < 24; b++)
        if (mask[b])
          frames.push_back(sweep_frame(port, hit ^ (32'd1 << b), rule));
      foreach (frames[f]) begin
        launch(frames[f]);
        while (gmii_driver[port].pending.size() > 0)
          tick();
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Rules that only bytes of an earlier frame could meet
  // ----------------------------------------------------------------------------
  // Rules 0 to 2 need bytes past the 2,047th and rule 3 the byte after a
  // 100-byte frame, so none may hit. Rules 5 to 8 hold the bytes of the
  // 7-byte frame at offsets 0 to 3, which the 5-byte frame after it lacks.
  task automatic leftover_rules(int port, capbuf_frame seven);
    set_port(port, 0);
    wait_port_stopped(port);
    clear_rules(port);
    for (int r = 0; r < 3; r++)
      set_rule(port, r, 1, ACTION_KEEP, 0, 2045 + r, $urandom, 0);
    set_rule(port, 3, 1, ACTION_KEEP, 0, 97, $urandom, 0);
    set_rule(port, 4, 1, ACTION_KEEP_ALT, 0, 96, $urandom, 0);
    for (int r = 0; r < 4; r++)
      set_rule(port, 5 + r, 1, ACTION_KEEP, 0, r,
               {seven.bytes[r + 3], seven.bytes[r + 2], seven.bytes[r + 1], seven.bytes[r]},
               32'hFFFF_FFFF);
    set_port(port, 1);
  endtask

  task automatic leftover_traffic();
    int          lengths[8] = '{100, 60, 101, 7, 5, 100, 2, 64};
    capbuf_frame frames[PORTS][$];
    for (int p = 0; p < PORTS; p++) begin
      foreach (lengths[i])
        frames[p].push_back(new_frame(p, lengths[i]));
      leftover_rules(p, frames[p][3]);
    end
    clear_counters();
    arm();
    for (int p = 0; p < PORTS; p++)
      foreach (frames[p][i])
        launch(frames[p][i]);
    drain();
    stop_capture();
    check_traffic("leftover bytes");
    check_counters("leftover bytes");
  endtask

  // Receive clocks at 40% duty, the lower GMII limit, whose falling edge
  // comes 3.2 ns after the rising one while the lines are still unsettled
  task automatic late_traffic();
    wait_idle();
    foreach (rx_duty[p])
      rx_duty[p] = 0.4;
    late_lines = 1;
    #100;
    clear_counters();
    arm();
    for (int p = 0; p < PORTS; p++)
      repeat (3)
        launch(new_frame(p, $urandom_range(64, 300)));
    drain();
    late_lines = 0;
    foreach (rx_duty[p])
      rx_duty[p] = 0.5;
    stop_capture();
    check_traffic("late receive lines");
    check_counters("late receive lines");
  endtask

  task automatic test_traffic();
    bring_up(0, 8.0, 0);

    // Stamps carry high bits. The second load moves the count on by less
    // than 2^31, so that no new entry looks older than the last record.
    for (int round = 0; round < 2; round++) begin
      string label;
      label = $sformatf("traffic round %0d", round);
      for (int p = 0; p < PORTS; p++)
        traffic_rules(p);
      load_time(round == 0 ? 48'h0000_0600_0000 : 48'h0000_4600_0000);
      clear_counters();
      arm();
      fork
        random_traffic(0, 20000, 850, 1);
        random_traffic(1, 20000, 850, 1);
        random_traffic(2, 20000, 850, 1);
        random_traffic(3, 20000, 850, 1);
      join
      drain();
      stop_capture();
      check_traffic(label);
      check_perf_words(label);
      check_counters(label);
    end

    for (int p = 0; p < PORTS; p++)
      sweep_rules(p);
    clear_counters();
    arm();
    fork
      sweep_traffic(0);
      sweep_traffic(1);
      sweep_traffic(2);
      sweep_traffic(3);
    join
    drain();
    stop_capture();
    check_traffic("rule sweep");
    check_counters("rule sweep");

    leftover_traffic();
    late_traffic();
  endtask

  // ----------------------------------------------------------------------------
  // Sustained workload and merge throughput
  // ----------------------------------------------------------------------------
  task automatic line_rate_traffic(int port, real duration_ns, int word_budget);
    realtime     finish;
    int          words;
    capbuf_frame frame;
    finish = $realtime + duration_ns;
    words  = 0;
    while ($realtime < finish && words < word_budget) begin
      frame = new_frame(port, $urandom_range(0, 3) == 0 ? $urandom_range(200, 600)
                                                       : $urandom_range(64, 160));
      launch(frame);
      words += frame.words + 1;
      while (gmii_driver[port].pending.size() > 0)
        tick();
    end
  endtask

  task automatic minimum_frames_while(int port, capbuf_frame other);
    while (!other.sent) begin
      launch(new_frame(port, 64));
      while (gmii_driver[port].pending.size() > 0)
        tick();
    end
  endtask

  task automatic test_workload();
    bit [31:0]   words;
    bit [31:0]   busy;
    capbuf_frame head;
    bring_up(0, 8.0, 0);

    // Stamps wrap at 2^32 in the middle of the traffic
    load_time(48'h0000_FFFF_F500);
    open_ports();
    clear_counters();
    arm();
    fork
      line_rate_traffic(0, 40000, 950);
      line_rate_traffic(1, 40000, 950);
      line_rate_traffic(2, 40000, 950);
      line_rate_traffic(3, 40000, 950);
    join
    drain();
    reg_read(REG_PERF_WORDS, words);
    reg_read(REG_PERF_BUSY, busy);
    if (busy == 0)
      capbuf_log::error("workload: PERF_BUSY is 0");
    else begin
      $display("FIGURE merge_words_per_cycle %0.4f", real'(words) / real'(busy));
      if (words < busy)
        capbuf_log::error($sformatf("workload: %0d words in %0d busy cycles", words, busy));
    end
    stop_capture();
    check_traffic("workload");
    check_perf_words("workload");
    check_counters("workload");

    // Two-word records queue behind a long head on port 0
    open_ports(ACTION_SLICE, 1);
    clear_counters();
    arm();
    head = new_frame(0, 1600);
    launch(head);
    wait_started(head);
    #200;
    fork
      minimum_frames_while(1, head);
      minimum_frames_while(2, head);
      minimum_frames_while(3, head);
    join
    drain();
    reg_read(REG_PERF_WORDS, words);
    reg_read(REG_PERF_BUSY, busy);
    capbuf_log::info($sformatf("backlog: %0d words in %0d busy cycles", words, busy));
    if (words != busy || words == 0)
      capbuf_log::error($sformatf("backlog of two-word records: PERF_WORDS %0d, PERF_BUSY %0d",
                                  words, busy));
    stop_capture();
    check_traffic("backlog");
    check_perf_words("backlog");
    check_counters("backlog");
  endtask

  // ----------------------------------------------------------------------------
  // Fast Ethernet and core clock switches
  // ----------------------------------------------------------------------------
  task automatic fast_rules();
    for (int p = 0; p < PORTS; p++) begin
      set_port(p, 0);
      wait_port_stopped(p);
      set_rule(p, 0, 1, ACTION_SLICE, 4, 12, PATTERN_SLICE, 32'hFFFF_0000);
      set_rule(p, 1, 1, ACTION_DROP, 0, 1500, PATTERN_MARK, 32'hFFFF_FFFF);
      set_rule(p, 2, 1, ACTION_KEEP_ALT, 0, 12, PATTERN_KEEP, 32'hFFFF_FFFF);
      set_rule(p, 3, 1, ACTION_SLICE, 2, 1500, PATTERN_SLICE, 32'hFFFF_0000);
      set_port(p, 1);
    end
  endtask

  task automatic fast_frames(int port);
    int sizes[3] = '{64, 1518, 512};
    #(port * 3000);
    foreach (sizes[i]) begin
      capbuf_frame frame;
      frame = new_frame(port, sizes[i]);
      case ($urandom_range(0, 2))
        0: frame.put_word(12, PATTERN_SLICE);
        1: frame.put_word(12, PATTERN_KEEP);
        default: ;
      endcase
      if (sizes[i] == 1518)
        frame.put_word(1500, port[0] ? PATTERN_SLICE : PATTERN_MARK);
      frame.seal(1);
      launch(frame);
      while (gmii_driver[port].pending.size() > 0)
        #100;
    end
  endtask

  task automatic short_frames(int port, real duration_ns);
    realtime finish;
    finish = $realtime + duration_ns;
    while ($realtime < finish) begin
      launch(new_frame(port, $urandom_range(0, 1) != 0 ? 64 : $urandom_range(65, 200)));
      while (gmii_driver[port].pending.size() > 0)
        #100;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Release margin across a stamp boundary
  // ----------------------------------------------------------------------------
  // A record of no bytes is stamped near a multiple of 2^23, and the time
  // count is then reloaded again and again with a value close to that
  // multiple, so that the record's age stays within the margin while the
  // other ports are live and empty. No word may be written until the reloads
  // stop. Each attempt on a port starts the frame one core cycle later. An
  // attempt is judged only when its stamp and the cycles of its loads bound
  // the age to the margin throughout. The port may have seen the SFD of an
  // early frame before the first load, and such a frame can keep a stamp
  // from before the load.
  task automatic margin_hold(string label, bit [PORTS-1:0] ports, int attempts, int first_offset,
                             int reload_offset);
    capbuf_frame frames[$];
    longint      highest[$];
    longint      reloads[$];
    bit [31:0]   words_ahead[$];
    bit [31:0]   words_held[$];
    int          judged[PORTS];
    clear_counters();
    arm();
    for (int port = 0; port < PORTS; port++) begin
      judged[port] = 0;
      if (!ports[port]) continue;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        int          index;
        bit [31:0]   limit;
        bit [31:0]   first;
        bit [31:0]   reload;
        bit [31:0]   words;
        capbuf_frame frame;
        longint      load_first;
        realtime     load_end;
        longint      previous_first;
        longint      gap;
        index  = frames.size();
        limit  = 32'(index + 1) << 23;
        first  = limit + 32'(first_offset);
        reload = limit + 32'(reload_offset);
        wait_idle();
        reg_read(REG_PERF_WORDS, words);
        words_ahead.push_back(words);
        reg_write(REG_TIME_LO, first);
        frame = new_frame(port, 0);
        launch(frame);
        #(20 + 40 * attempt);
        reg_write(REG_TIME_HI, 0);
        load_first = apb_driver.first_cycle;
        load_end   = $realtime;
        reg_write(REG_TIME_LO, reload);

        // Highest count reached, from the first cycle of each load to the last
        // cycle of the next one
        previous_first = -1;
        gap = 0;
        repeat (6) begin
          reg_write(REG_TIME_HI, 0);
          if (previous_first < 0)
            highest.push_back(longint'(first) + apb_driver.last_cycle - load_first);
          else if (apb_driver.last_cycle - previous_first > gap)
            gap = apb_driver.last_cycle - previous_first;
          previous_first = apb_driver.first_cycle;
        end
        apb_driver.read(REG_PERF_WORDS, words);
        if (apb_driver.last_cycle - previous_first > gap)
          gap = apb_driver.last_cycle - previous_first;
        words_held.push_back(words);
        if (longint'(reload) + gap > highest[index])
          highest[index] = longint'(reload) + gap;
        reloads.push_back(longint'(reload));

        // The stamp lies between the first load and the last one. The port
        // sees the count up to 6 core cycles late.
        wait_sent(frame);
        frame.stamp_known         = 1;
        frame.stamp_low           = first;
        frame.stamp_width         = 16;
        frame.in_progress_at_load = frame.sfd_time < load_end + 6 * core_period();
        frames.push_back(frame);
        #2000;
      end
    end
    calibrate();
    drain();
    stop_capture();
    check_traffic(label);
    check_counters(label);

    foreach (frames[i]) begin
      longint stamp;
      int     port;
      stamp = longint'(frames[i].observed_stamp);
      port  = frames[i].port;
      capbuf_log::info($sformatf("%s attempt %0d on port %0d: stamp 0x%08h%s, count up to 0x%08h, words %0d then %0d",
                                 label, i, port, frames[i].observed_stamp,
                                 frames[i].in_progress_at_load ? " (SFD near the load)" : "",
                                 highest[i], words_ahead[i], words_held[i]));
      if (frames[i].observed && stamp <= reloads[i] && highest[i] - stamp <= MARGIN) begin
        judged[port]++;
        if (words_held[i] != words_ahead[i])
          capbuf_log::error($sformatf("%s: %s written while its age was at most %0d",
                                      label, frames[i].name(), highest[i] - stamp));
      end
    end
    for (int port = 0; port < PORTS; port++)
      if (ports[port] && judged[port] == 0)
        capbuf_log::error($sformatf("%s: no attempt on port %0d held the age within the margin",
                                    label, port));
  endtask

  // Each port holds a young record while the count passes a multiple of
  // 2^23. The reloads stay one count below the multiple, so that the age is
  // computed across a borrow out of the low 23 bits.
  task automatic test_margin_ports();
    bring_up(1, 40.0, 1);
    fast_running = 0;
    open_ports();
    for (int port = 0; port < PORTS; port++)
      wait_live(port, 1, 5000, "margin on every port");
    margin_hold("margin on every port", '1, 2, -10, -1);
  endtask

  task automatic test_fast();
    int freeze_addr;
    int start_addr;
    bring_up(1, 40.0, 1);

    // The fast reference is stopped while it is not selected, to save run
    // time, and runs again well before the first switch
    fast_running = 0;
    fast_rules();
    clear_counters();
    arm();
    fork
      fast_frames(0);
      fast_frames(1);
      fast_frames(2);
      fast_frames(3);
    join
    drain();
    stop_capture();
    check_traffic("fast Ethernet");
    check_counters("fast Ethernet");
    margin_hold("release margin", 4'b0010, 8, -8, 2);

    // Switch to the fast reference and back while frames arrive
    fast_running = 1;
    #2000;
    clear_counters();
    arm();
    fork
      short_frames(0, 40000);
      short_frames(1, 40000);
      short_frames(2, 40000);
      short_frames(3, 40000);
      begin
        #10000;
        switch_core_clock(0);
        #15000;
        switch_core_clock(1);
      end
    join
    drain();
    stop_capture();

    // and while the records are read out
    monitor.stall_percent = 10;
    fork
      check_traffic("clock switches");
      begin
        realtime limit;
        limit = $realtime + 20000;
        while (monitor.words.size() < 40 && $realtime < limit)
          #100;
        switch_core_clock(0);
        while (monitor.words.size() < 120 && $realtime < limit)
          #100;
        switch_core_clock(1);
      end
    join
    check_counters("clock switches");
  endtask

  // ----------------------------------------------------------------------------
  // Release of heads against drops, staggered and long frames
  // ----------------------------------------------------------------------------
  localparam real RELEASE_LIMIT_NS = 16500.0;

  task automatic begin_polled_capture();
    clear_counters();
    arm();
    polling = 1;
    fork
      poll_progress();
    join_none
  endtask

  task automatic end_polled_capture(string label);
    drain();
    polling = 0;
    #500;
    stop_capture();
    check_traffic(label);
    check_release_times(label, RELEASE_LIMIT_NS);
    check_counters(label);
  endtask

  task automatic staggered_frames(int port);
    #(port * 4100);
    repeat (2) begin
      launch(new_frame(port, 1522));
      while (gmii_driver[port].pending.size() > 0)
        tick();
    end
  endtask

  // Two discard markers are removed in a row while an older frame of port 1
  // is still arriving. Port 2's newer record must wait for that frame.
  task automatic pops_before_progress(int spacing_ns);
    capbuf_frame dropped[2];
    capbuf_frame progress;
    capbuf_frame newer;
    for (int p = 0; p < 2; p++) begin
      set_port(p, 0);
      wait_port_stopped(p);
      set_rule(p, 0, 1, ACTION_DROP, 0, 12, PATTERN_DROP, 32'hFFFF_FFFF);
      set_port(p, 1);
    end
    clear_counters();
    arm();
    dropped[0] = marked_frame(0, 1000, PATTERN_DROP);
    launch(dropped[0]);
    wait_started(dropped[0]);
    #(spacing_ns);
    dropped[1] = marked_frame(1, 64, PATTERN_DROP);
    progress   = new_frame(1, 1000);
    launch(dropped[1]);
    launch(progress);
    wait_started(progress);
    #(spacing_ns);
    newer = new_frame(2, 64);
    launch(newer);
    drain();
    stop_capture();
    check_traffic("pops ahead of a frame in progress");
    check_counters("pops ahead of a frame in progress");
    for (int p = 0; p < 2; p++) begin
      set_port(p, 0);
      wait_port_stopped(p);
      set_rule(p, 0, 0, ACTION_KEEP, 0, 0, 0, 0);
      set_port(p, 1);
    end
  endtask

  task automatic test_release();
    capbuf_frame last;
    capbuf_frame jumbo;
    bring_up(0, 8.0, 0);

    // Port 1 drops every frame while port 0 carries traffic
    set_port(0, 1);
    set_port(2, 1);
    set_port(3, 1);
    set_rule(1, 0, 1, ACTION_DROP, 0, 0, 0, 0);
    set_port(1, 1);
    begin_polled_capture();
    last = new_frame(0, 1518);
    fork
      begin
        repeat (4) begin
          launch(random_frame(0, 0));
          while (gmii_driver[0].pending.size() > 0)
            tick();
        end
        launch(last);
      end
      begin
        #500;
        minimum_frames_while(1, last);
      end
    join
    end_polled_capture("drop-all rule on port 1");

    // Staggered 1,522-byte frames on ports 0 to 2
    set_port(1, 0);
    wait_port_stopped(1);
    set_rule(1, 0, 0, ACTION_KEEP, 0, 0, 0, 0);
    set_port(1, 1);
    begin_polled_capture();
    fork
      staggered_frames(0);
      staggered_frames(1);
      staggered_frames(2);
    join
    end_polled_capture("staggered frames");

    // A jumbo frame on port 0 against minimum frames on port 1. Its 72 us
    // burst also stands for rx_dv held high, which would last 1 ms and not
    // fit the run time; only the first 2,047 bytes of either matter.
    begin_polled_capture();
    jumbo = new_frame(0, 9018);
    fork
      begin
        #300;
        launch(jumbo);
        wait_sent(jumbo);
      end
      begin
        #100;
        minimum_frames_while(1, jumbo);
      end
    join
    end_polled_capture("long bursts");

    pops_before_progress(300);
    pops_before_progress(150);
  endtask

  // A record removed as stale while the record ahead of it on the same port
  // is still being read. The port 0 record holds the merge until the time
  // count has been set back behind the port 2 record, so the next frame of
  // port 2 is older than the last released stamp.
  task automatic test_stale_words();
    capbuf_frame holder;
    capbuf_frame streamed;
    capbuf_frame stale;
    bit [31:0]   stale_before;
    bit [31:0]   stale_after;
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();
    reg_read(REG_STALE + 8, stale_before);
    stale_allowed[2] = int'(stale_before) + 1;

    holder = new_frame(0, 2000);
    launch(holder);
    wait_started(holder);
    #100;
    streamed = new_frame(2, 2000);
    streamed.gap_bytes = 80;
    launch(streamed);
    stale = new_frame(2, 24);
    launch(stale);
    stale.has_record = 0;
    wait_sent(streamed);
    load_time({16'd0, streamed.stamp_low - 32'd300});
    if (stale.start_time != 0)
      capbuf_log::error("stale record: the time count was loaded after its byte 0");
    wait_sent(stale);

    // Newer than the port 2 record again
    #5000;
    launch(new_frame(2, 64));
    launch(new_frame(2, 150));
    drain();
    stop_capture();
    check_traffic("stale record behind a record in progress");
    check_counters("stale record behind a record in progress");
    reg_read(REG_STALE + 8, stale_after);
    if (stale_after != stale_before + 1)
      capbuf_log::error($sformatf("stale record: STALE[2] rose by %0d, expected 1",
                                  stale_after - stale_before));
  endtask

  // ----------------------------------------------------------------------------
  // Queue depth and buffer room
  // ----------------------------------------------------------------------------
  // Three slow bursts on ports 0 to 2 hold the older heads while port 3
  // receives exactly 512 data words, so its buffer is full and a further
  // frame is dropped. The bursts carry a byte in every second cycle.
  task automatic buffer_fill(string label);
    capbuf_frame blockers[3];
    capbuf_frame frame;
    capbuf_frame extra;
    int          sizes[3] = '{2040, 2040, 16};
    clear_counters();
    arm();
    for (int p = 0; p < 3; p++) begin
      gmii_driver[p].alternate = 1;
      blockers[p] = new_frame(p, MAX_FRAME - 1);
      launch(blockers[p]);
    end
    wait_started(blockers[2]);
    #200;
    foreach (sizes[i]) begin
      frame = new_frame(3, sizes[i]);
      frame.preamble  = 1;
      frame.gap_bytes = 2;
      launch(frame);
    end
    extra = new_frame(3, 64);
    extra.preamble   = 1;
    extra.gap_bytes  = 2;
    launch(extra);
    extra.optional   = 1;
    extra.maybe_full = 1;
    wait_idle();
    for (int p = 0; p < 3; p++)
      gmii_driver[p].alternate = 0;
    drain();
    launch(new_frame(3, 64));
    drain();
    stop_capture();
    check_traffic(label);
    check_counters(label);
    if (extra.observed)
      capbuf_log::error($sformatf("%s: a frame past 512 words was stored", label));
  endtask

  // A frame sliced to one word whose first word finds the buffer full is
  // dropped, even when room comes back before it ends. The slow blocker on
  // port 0 lasts about 40 us and ends during that frame.
  task automatic slice_past_full();
    capbuf_frame blocker;
    capbuf_frame frame;
    capbuf_frame late;
    int          sizes[3] = '{2040, 2040, 16};
    set_port(3, 0);
    wait_port_stopped(3);
    clear_rules(3);
    set_rule(3, 0, 1, ACTION_SLICE, 1, 12, PATTERN_MARK, 32'hFFFF_FFFF);
    set_port(3, 1);
    rx_period[0] = 40.0;
    gmii_driver[0].alternate = 1;
    #2000;
    clear_counters();
    arm();
    blocker = new_frame(0, 500);
    launch(blocker);
    wait_started(blocker);
    #200;
    foreach (sizes[i]) begin
      frame = new_frame(3, sizes[i]);
      frame.preamble  = 1;
      frame.gap_bytes = 2;
      launch(frame);
    end
    late = marked_frame(3, 2000, PATTERN_MARK);
    late.preamble = 1;
    launch(late);
    late.optional   = 1;
    late.maybe_full = 1;
    wait_idle();
    if (blocker.end_cycle < late.start_cycle + 100 || blocker.end_cycle + 400 > late.end_cycle)
      capbuf_log::error("slice past a full buffer: the blocker did not end during the sliced frame");
    rx_period[0] = 8.0;
    gmii_driver[0].alternate = 0;
    drain();
    stop_capture();
    check_traffic("slice past a full buffer");
    check_counters("slice past a full buffer");
    if (late.observed)
      capbuf_log::error("slice past a full buffer: the sliced frame was stored");
  endtask

  task automatic test_depth();
    bring_up(0, 8.0, 0);
    open_ports();
    for (int round = 0; round < 2; round++) begin
      capbuf_frame long_frames[3];
      string       label;
      label = $sformatf("queue depth round %0d", round);
      clear_counters();
      arm();
      for (int p = 0; p < 3; p++) begin
        long_frames[p] = new_frame(p, 2100);
        launch(long_frames[p]);
      end
      #(round * 40);
      repeat (40) begin
        launch(new_frame(3, 64));
        while (gmii_driver[3].pending.size() > 0)
          tick();
      end
      drain();
      stop_capture();
      check_traffic(label);
      check_counters(label);
    end

    // Frames of 8 bytes with no preamble and a two-cycle gap come faster
    // than any queue can hold behind a blocked head, so some are dropped.
    begin
      capbuf_frame blocker;
      bit [31:0]   value;
      clear_counters();
      arm();
      blocker = new_frame(0, 2100);
      launch(blocker);
      wait_started(blocker);
      while (!blocker.sent) begin
        capbuf_frame frame;
        frame = new_frame(3, 8);
        frame.preamble  = 0;
        frame.gap_bytes = 2;
        launch(frame);
        frame.optional   = 1;
        frame.maybe_full = 1;
        while (gmii_driver[3].pending.size() > 0)
          tick();
      end
      drain();
      stop_capture();
      check_traffic("queue overflow");
      check_counters("queue overflow");
      reg_read(counter_reg(3, CNT_DROP_FULL), value);
      if (value == 0)
        capbuf_log::error("queue overflow: DROP_FULL stays 0");
      capbuf_log::info($sformatf("queue overflow: %0d frames dropped", value));
    end

    // The fill runs twice, 256 words apart in the buffer, so that one of
    // the two meets the free pointer in its upper half
    buffer_fill("full buffer");
    launch(new_frame(3, 1984));
    drain();
    buffer_fill("full buffer, moved on");
    slice_past_full();
  endtask

  // ----------------------------------------------------------------------------
  // Port 0 backlog
  // ----------------------------------------------------------------------------
  // A fast Ethernet frame on port 1 holds the merge for about 33 us while
  // port 0 queues 39 minimum frames behind its older stamp. They are then
  // granted back to back, and every entry but the first reaches the head
  // through the next register. A queue slot is the count of port 0 frames
  // since its receive reset, modulo 40.
  localparam int BACKLOG_FRAMES  = 39;
  localparam int BACKLOG_BLOCKER = 400;

  int port0_frames = 0;
  bit backlog_slots[QUEUE_ENTRIES];

  task automatic backlog_round(string label, int singles);
    capbuf_frame blocker;
    capbuf_frame queued[$];
    bit [31:0]   words_before;
    bit [31:0]   busy_before;
    bit [31:0]   words;
    bit [31:0]   busy;
    clear_counters();
    arm();

    // Single records first, which move the backlog on by as many slots
    repeat (singles) begin
      launch(new_frame(0, 64));
      port0_frames++;
    end
    drain();
    reg_read(REG_PERF_WORDS, words_before);
    reg_read(REG_PERF_BUSY, busy_before);

    blocker = new_frame(1, BACKLOG_BLOCKER);
    launch(blocker);
    wait_started(blocker);
    #200;
    repeat (BACKLOG_FRAMES) begin
      capbuf_frame frame;
      frame = new_frame(0, 64);
      launch(frame);
      queued.push_back(frame);
      while (gmii_driver[0].pending.size() > 0)
        tick();
    end
    drain();
    reg_read(REG_PERF_WORDS, words);
    reg_read(REG_PERF_BUSY, busy);
    words -= words_before;
    busy  -= busy_before;
    capbuf_log::info($sformatf("%s: %0d words in %0d busy cycles", label, words, busy));
    if (words != busy || words == 0)
      capbuf_log::error($sformatf("%s: PERF_WORDS rose by %0d, PERF_BUSY by %0d", label, words, busy));
    stop_capture();
    check_traffic(label);
    check_perf_words(label);
    check_counters(label);

    // An entry that ended 20 core cycles before the blocker, more than either
    // crossing takes, was still queued behind the entry ahead of it and was
    // loaded into the next register complete
    foreach (queued[i]) begin
      if (queued[i].end_cycle + 20 > blocker.end_cycle)
        capbuf_log::error($sformatf("%s: %s ended after the blocker", label, queued[i].name()));
      else if (i > 0)
        backlog_slots[(port0_frames + i) % QUEUE_ENTRIES] = 1;
    end
    port0_frames += BACKLOG_FRAMES;
  endtask

  task automatic test_backlog();
    bring_up(0, 8.0, 0);
    open_ports();
    rx_period[1] = 40.0;
    gmii_driver[1].alternate = 1;
    #2000;

    // The first round covers slots 1 to 38. Three single records start the
    // second at slot 2, which the first covered, so that it reaches 39 and 0.
    backlog_round("port 0 backlog round 0", 0);
    backlog_round("port 0 backlog round 1", 3);
    foreach (backlog_slots[slot])
      if (!backlog_slots[slot])
        capbuf_log::error($sformatf("port 0 backlog: slot %0d never followed a queued entry", slot));
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  task automatic wait_live(int port, bit level, real timeout_ns, string label);
    bit [31:0] value;
    realtime   finish;
    finish = $realtime + timeout_ns;
    reg_read(port_reg(port, REG_PORT_STATUS), value);
    while (value[0] !== level && $realtime < finish) begin
      #200;
      reg_read(port_reg(port, REG_PORT_STATUS), value);
    end
    if (value[0] !== level)
      capbuf_log::error($sformatf("%s: port %0d live stays %0b", label, port, value[0]));
  endtask

  // The frame's SFD is driven eight receive cycles after launch; the reset
  // is released 1 ns after that edge, so the first rising edge after the
  // release samples the SFD and the reset has lasted at least 1 us.
  task automatic launch_at_release(capbuf_frame frame, realtime reset_start);
    wait_until(reset_start + 960);
    launch(frame);
    frame.seen       = 0;
    frame.has_record = 0;
    while (frame.sfd_time == 0)
      #1;
    #1;
  endtask

  task automatic receive_reset(int offset);
    capbuf_frame blocker;
    capbuf_frame last;
    capbuf_frame late;
    realtime     reset_start;
    blocker = new_frame(0, 1000);
    launch(blocker);
    wait_started(blocker);
    #300;
    for (int i = 0; i < 7; i++) begin
      last = new_frame(1, 64);
      launch(last);
      last.expect_lost = 1;
    end
    wait_started(last);
    wait_until(last.start_time + 64 * rx_period[1] + offset * rx_period[1]);

    fork
      reg_write(REG_IRQ_ENABLE, offset & 7);
    join_none
    #($urandom_range(0, 40));
    reset_start = $realtime;
    gmii1.rst_n = 1'b0;
    late = new_frame(1, 64);
    late.bytes[30] = 8'hD5;
    late.seal(1);
    launch_at_release(late, reset_start);
    gmii1.rst_n = 1'b1;

    wait_live(1, 1, 10000, "after receive reset");
    launch(new_frame(1, $urandom_range(64, 300)));
    launch(new_frame(1, $urandom_range(64, 300)));
    wait_idle();
    #1500;
    reg_expect(REG_IRQ_ENABLE, offset & 7, "IRQ_ENABLE written during receive reset");
    reg_expect(port_reg(1, REG_PORT_CTRL), model.port_ctrl[1], "PORT_CTRL after receive reset");
  endtask

  // A receive reset that arrives while the port's record is being written
  // lets that record finish; only the frames queued behind it are lost.
  task automatic receive_reset_streaming();
    capbuf_frame streaming;
    capbuf_frame queued;
    streaming = new_frame(1, 2000);
    launch(streaming);
    queued = new_frame(1, 64);
    launch(queued);
    queued.expect_lost = 1;
    wait_sent(streaming);
    #1000;
    gmii1.rst_n = 1'b0;
    #1000;
    gmii1.rst_n = 1'b1;
    wait_idle();
    wait_live(1, 1, 10000, "after receive reset");
    launch(new_frame(1, 100));
    wait_idle();
    #1500;
  endtask

  // A quiet receive reset on one port, then frames that must be captured
  task automatic receive_reset_quiet(int port);
    wait_idle();
    #1500;
    gmii_vif[port].rst_n = 1'b0;
    #1000;
    gmii_vif[port].rst_n = 1'b1;
    wait_live(port, 1, 10000, $sformatf("after receive reset of port %0d", port));
    repeat (2)
      launch(new_frame(port, $urandom_range(64, 300)));
  endtask

  // A receive reset 50 ps before and 50 ps after a buffer write of port 1,
  // while the record of the frame before streams out. The low buffer's model
  // reports its write cycles, and the next one is aimed at eight receive
  // cycles after a reported one, since a word takes eight bytes.
  task automatic test_reset_during_write();
    real offsets[2] = '{-0.05, 0.05};
    int  buffer;
    int  hits;
    bring_up(0, 8.0, 0);
    open_ports();
    arm();
    buffer = capbuf_memory_test_pkg::BANKS + 2;
    if (!capbuf_memory_test_pkg::present[buffer])
      capbuf_log::error("no model reports the writes of the low buffer of port 1");

    hits = 0;
    foreach (offsets[i]) begin
      capbuf_frame granted;
      capbuf_frame cut;
      realtime     seen_end;
      realtime     deadline;
      realtime     reset_start;
      granted = new_frame(1, 800);
      launch(granted);
      cut = new_frame(1, 100);
      launch(cut);
      cut.expect_lost = 1;
      while (cut.sfd_time == 0)
        @(negedge rx_clk[1]);
      wait_until(cut.sfd_time + 100);

      seen_end = capbuf_memory_test_pkg::write_cycle_end[buffer];
      deadline = $realtime + 20 * rx_period[1];
      while (capbuf_memory_test_pkg::write_cycle_end[buffer] == seen_end && $realtime < deadline)
        @(negedge rx_clk[1]);
      if (capbuf_memory_test_pkg::write_cycle_end[buffer] == seen_end)
        capbuf_log::error("no buffer write of port 1 seen in its frame");

      wait_until(capbuf_memory_test_pkg::write_cycle_end[buffer] + 8 * rx_period[1] + offsets[i]);
      reset_start = $realtime;
      gmii1.rst_n = 1'b0;
      #1;
      if (capbuf_memory_test_pkg::write_cycle_end[buffer] > reset_start - 0.1 &&
          capbuf_memory_test_pkg::write_cycle_end[buffer] < reset_start + 0.1)
        hits++;
      #1000;
      gmii1.rst_n = 1'b1;
      wait_live(1, 1, 10000, "after a receive reset at a buffer write");
    end

    drain();
    stop_capture();
    check_traffic("receive reset at a buffer write");
    capbuf_log::info($sformatf("%0d of %0d receive resets fell within 0.1 ns of a buffer write edge",
                               hits, $size(offsets)));
    if (hits == 0)
      capbuf_log::error("no receive reset fell at a buffer write");
  endtask

  // Release with an access already set up, so that the first rising edge
  // after the release samples its setup phase.
  task automatic release_apb_with_access(output bit [31:0] value, output bit error);
    @(posedge apb_pclk);
    #(pclk_period / 2.0 - 2);
    fork
      apb_driver.read(REG_ID, value);
    join_none
    #3;
    apb.presetn = 1'b1;
    #1;
    while (apb_driver.busy)
      #5;
    value = apb_driver.data;
    error = apb_driver.error;
  endtask

  task automatic apb_reset_traffic();
    capbuf_frame blocker;
    capbuf_frame last;
    bit [31:0]   value;
    bit          error;
    reg_write(REG_POST_COUNT, 256);
    reg_write(REG_IRQ_ENABLE, 1);
    clear_counters();
    arm();
    reg_write(REG_CTRL, CMD_FORCE);
    launch(new_frame(3, 64));
    #2000;
    if (apb_reply.irq !== 1'b1)
      capbuf_log::error("irq is not 1 after the forced trigger");
    blocker = new_frame(0, 1000);
    launch(blocker);
    wait_started(blocker);
    #300;
    repeat (7) begin
      last = new_frame(1, 64);
      launch(last);
    end
    launch(new_frame(2, 400));
    wait_started(last);

    fork
      apb_driver.write(REG_IRQ_ENABLE, 5);
    join_none
    #($urandom_range(5, 60));
    apb.presetn = 1'b0;
    #100;
    if (apb_reply.irq !== 1'b0)
      capbuf_log::error("irq is not 0 during APB reset");
    #880;
    release_apb_with_access(value, error);
    if (error || value != ID_VALUE)
      capbuf_log::error($sformatf("first access after APB reset: pslverr %0b, ID 0x%08h", error, value));
    reg_read(REG_IRQ_ENABLE, value);
    if (value != 1 && value != 5)
      capbuf_log::error($sformatf("IRQ_ENABLE %0d after APB reset, expected 1 or 5", value));
    model.write(REG_IRQ_ENABLE, value);
    reg_expect(REG_POST_COUNT, 256, "POST_COUNT kept over APB reset");
    drain();
    stop_capture();
    check_traffic("APB reset");
    check_counters("APB reset");
    reg_write(REG_IRQ_STATUS, 7);
    reg_write(REG_IRQ_ENABLE, 0);
  endtask

  // A TIME_HI write in flight when APB reset hits is done once or never,
  // never again after the release.
  task automatic apb_reset_probe(int offset);
    bit [31:0] value;
    bit        error;
    longint    write_cycle;
    longint    release_cycle;
    longint    load_early;
    longint    load_late;
    reg_write(REG_TIME_LO, 32'h4000_0000);
    reg_write(REG_TIME_HI, 0);
    reg_write(REG_TIME_LO, 0);
    fork
      apb_driver.write(REG_TIME_HI, 0);
    join_none
    @(negedge apb_pclk);
    #1;
    write_cycle = apb_driver.first_cycle;
    repeat (offset)
      @(negedge apb_pclk);
    #($urandom_range(1, 9));
    apb.presetn = 1'b0;
    #990;
    release_cycle = axis.cycles;
    release_apb_with_access(value, error);
    if (error || value != ID_VALUE)
      capbuf_log::error($sformatf("first access after APB reset %0d: pslverr %0b, ID 0x%08h",
                                  offset, error, value));
    apb_driver.read(REG_TIME_LO, value);
    if (value < 32'h2000_0000) begin
      load_early = apb_driver.first_cycle - longint'(value);
      load_late  = apb_driver.last_cycle - longint'(value);
      if (load_late < write_cycle || load_early > release_cycle)
        capbuf_log::error($sformatf("APB reset at offset %0d: time loaded near cycle %0d, write at %0d, release at %0d",
                                    offset, load_early, write_cycle, release_cycle));
    end
  endtask

  // Reset values, and nothing left to read out
  task automatic expect_reset_values(string label);
    reg_expect(REG_STATUS, 0, {"STATUS after ", label}, 32'h0000_F137);
    reg_expect(REG_IRQ_ENABLE, 0, {"IRQ_ENABLE after ", label});
    reg_expect(REG_PERF_WORDS, 0, {"PERF_WORDS after ", label});
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_reg(p, REG_PORT_CTRL), 0, {"PORT_CTRL after ", label});
      reg_expect(REG_STALE + 4 * p, 0, {"STALE after ", label});
    end
    reg_write(REG_CTRL, CMD_START, 1);
  endtask

  task automatic core_reset(int offset);
    capbuf_frame blocker;
    capbuf_frame last;
    capbuf_frame late;
    realtime     reset_start;
    bit [31:0]   value;
    open_ports();
    calibrate();
    arm();
    blocker = new_frame(0, 700);
    launch(blocker);
    wait_started(blocker);
    #300;
    for (int i = 0; i < 7; i++) begin
      last = new_frame(1, 64);
      launch(last);
    end
    launch(new_frame(2, 300));
    launch(new_frame(3, 200));
    wait_started(last);
    wait_until(last.start_time + 64 * rx_period[1] + offset * fast_period);

    // A write in flight may be performed or rejected, but never repeated
    fork
      apb_driver.write(REG_IRQ_ENABLE, 7);
    join_none
    #(offset * 7 + 3);
    reset_start = $realtime;
    core_rst_n = 1'b0;
    #300;
    apb_driver.read(REG_ID, value);
    if (apb_driver.error !== 1'b1 || value !== 0)
      capbuf_log::error($sformatf("access during core reset: pslverr %0b, data 0x%08h",
                                  apb_driver.error, value));
    late = new_frame(2, 64);
    launch_at_release(late, reset_start);
    core_rst_n = 1'b1;
    apb_driver.read(REG_ID, value);
    if (apb_driver.error ? value != 0 : value != ID_VALUE)
      capbuf_log::error($sformatf("first access after core reset: pslverr %0b, data 0x%08h",
                                  apb_driver.error, value));
    after_core_reset();
    session.delete();
    monitor.forget_hold();
    #1000;

    expect_reset_values("core reset");
    wait_idle();
    calibrate();

    // A clean capture afterwards
    open_ports();
    arm();
    for (int p = 0; p < PORTS; p++)
      launch(new_frame(p, $urandom_range(40, 200)));
    drain();
    stop_capture();
    check_traffic($sformatf("after core reset %0d", offset));
    check_counters($sformatf("after core reset %0d", offset));
  endtask

  // Core reset among records of one word, which the merge grants every
  // second cycle once the blocker on port 0 is released. The first capture
  // after the reset must be complete.
  task automatic core_reset_in_burst(int attempt);
    capbuf_frame blocker;
    open_ports();
    calibrate();
    arm();
    blocker = new_frame(0, 1000);
    launch(blocker);
    wait_started(blocker);
    #300;
    for (int i = 0; i < 25; i++)
      for (int p = 1; p < PORTS; p++)
        launch(new_frame(p, 0));
    wait_sent(blocker);
    #(1600 + 9 * attempt);
    @(posedge m_axis_aclk);
    #1;
    core_rst_n = 1'b0;
    #1000;
    core_rst_n = 1'b1;
    after_core_reset();
    session.delete();
    monitor.forget_hold();
    wait_idle();
    #1000;
    calibrate();

    open_ports();
    arm();
    for (int p = 0; p < PORTS; p++)
      launch(new_frame(p, $urandom_range(40, 200)));
    drain();
    stop_capture();
    check_traffic($sformatf("after core reset in a burst %0d", attempt));
    check_counters($sformatf("after core reset in a burst %0d", attempt));
  endtask

  task automatic all_resets_together();
    open_ports();
    arm();
    for (int p = 0; p < PORTS; p++) begin
      launch(new_frame(p, 700));
      launch(new_frame(p, 64));
    end
    #3000;
    bring_up(0, 8.0, 0);
    session.delete();
    reg_expect(REG_STATUS, 0, "STATUS after every reset", 32'h0000_F137);
    check_counters("every reset");
    wait_idle();
    open_ports();
    clear_counters();
    arm();
    for (int p = 0; p < PORTS; p++)
      launch(new_frame(p, $urandom_range(40, 400)));
    drain();
    stop_capture();
    check_traffic("after every reset");
    check_counters("after every reset");
  endtask

  task automatic test_resets();
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();
    for (int offset = -3; offset < 2; offset++)
      receive_reset(offset);
    receive_reset_streaming();
    for (int p = 0; p < PORTS; p++)
      receive_reset_quiet(p);
    drain();
    stop_capture();
    check_traffic("receive reset");
    check_counters("receive reset");

    apb_reset_traffic();
    for (int offset = 0; offset < 6; offset++)
      apb_reset_probe(offset);
    calibrate();

    for (int offset = 0; offset < 3; offset++)
      core_reset(offset);
    for (int attempt = 0; attempt < 4; attempt++)
      core_reset_in_burst(attempt);
    all_resets_together();
  endtask

  // A receive reset after the SFD, before byte 0 of a frame and before the
  // end of a frame of no bytes. Each frame is seen and counted in LOST. A
  // reset of port 3 while its frame cut by a clock loss waits to complete
  // leaves the next frame of the port counted in KEPT.
  task automatic test_reset_sfd();
    int          lengths[2] = '{64, 0};
    capbuf_frame frame;
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();
    foreach (lengths[i]) begin
      frame = new_frame(1, lengths[i]);
      frame.preamble = 2;
      launch(frame);
      frame.expect_lost = 1;
      frame.lost_only   = 1;
      while (frame.sfd_time == 0)
        #1;
      wait_until(frame.sfd_time + 1.5 * rx_period[1] + 2);
      gmii1.rst_n = 1'b0;
      #1000;
      gmii1.rst_n = 1'b1;
      wait_live(1, 1, 10000, "after a receive reset behind the SFD");
    end
    launch(new_frame(1, 100));

    frame = new_frame(3, 400);
    launch(frame);
    frame.expect_lost = 1;
    frame.lost_only   = 1;
    wait_started(frame);
    #500;
    rx_running[3] = 0;
    #(60 * core_period());
    gmii3.rst_n = 1'b0;
    #500;
    rx_running[3] = 1;
    #500;
    gmii3.rst_n = 1'b1;
    wait_live(3, 1, 10000, "after a receive reset behind a clock loss");
    launch(new_frame(3, 100));
    drain();
    stop_capture();
    check_traffic("receive reset behind the SFD");
    check_counters("receive reset behind the SFD");
  endtask

  // Capture with test_mode at 1, where the reset pins act directly and
  // scan_clk runs at 20 MHz as the only clock. The resets are released
  // while scan_clk is stopped, so that no flop sees an edge in between.
  task automatic scan_capture();
    scan_phase       = 1;
    pclk_period      = 50.0;
    stream_checks    = 0;
    apb_checks       = 0;
    monitor.checking = 0;
    core_rst_n  = 1'b0;
    apb.presetn = 1'b0;
    set_rx_resets(0);
    #1000;
    @(negedge apb_pclk);
    core_rst_n  = 1'b1;
    apb.presetn = 1'b1;
    set_rx_resets(1);
    after_core_reset();
    @(negedge apb_pclk);
    #1;
    scan_clock_on = 1;
    #1000;
    stream_checks    = 1;
    apb_checks       = 1;
    monitor.checking = 1;
    monitor.forget_hold();
    calibrate();
    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    reg_expect(REG_STATUS, 0, "STATUS in test mode", 32'h0000_F137);

    open_ports();
    arm();
    for (int p = 0; p < PORTS; p++) begin
      launch(new_frame(p, $urandom_range(40, 120)));
      launch(new_frame(p, $urandom_range(40, 120)));
    end
    drain();
    stop_capture();
    check_traffic("test mode");
    check_counters("test mode");

    // Functional clocks again, behind a reset
    @(negedge apb_pclk);
    #1;
    scan_clock_on = 0;
    core_rst_n  = 1'b0;
    apb.presetn = 1'b0;
    set_rx_resets(0);
    #100;
    scan_phase  = 0;
    pclk_period = 20.0;
  endtask

  // Run with the simulator's random start state: nothing is judged before
  // the first reset, which holds every reset together for the minimum time.
  // The first reset is taken in test mode.
  task automatic test_start();
    scan_capture();
    bring_up(0, 8.0, 0);
    reg_expect(REG_STATUS, 0, "STATUS after the first reset", 32'h0000_F137);
    check_counters("first reset");
    open_ports();
    arm();
    for (int p = 0; p < PORTS; p++) begin
      launch(new_frame(p, $urandom_range(40, 300)));
      launch(new_frame(p, $urandom_range(40, 300)));
    end
    drain();
    stop_capture();
    check_traffic("from a random start");
    check_counters("from a random start");
  endtask

  // ----------------------------------------------------------------------------
  // Port enable, disable and receive clock loss
  // ----------------------------------------------------------------------------
  bit background_on = 0;

  task automatic background_traffic(int port);
    capbuf_frame frame;
    while (background_on) begin
      frame = new_frame(port, $urandom_range(64, 128));
      frame.gap_bytes = $urandom_range(100, 300);
      launch(frame);
      while (!gmii_driver[port].idle())
        tick();
    end
  endtask

  task automatic test_enable();
    realtime     begin_time;
    real         write_ns;
    capbuf_frame boundary;
    capbuf_frame hidden;
    capbuf_frame straddle;
    capbuf_frame long_frame;
    capbuf_frame cut;
    bit [31:0]   value;
    bit [31:0]   words_before;
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();
    begin_time = $realtime;
    reg_write(port_reg(2, REG_PORT_CTRL), model.port_ctrl[2]);
    write_ns = $realtime - begin_time;

    background_on = 1;
    fork
      background_traffic(0);
      background_traffic(1);
      background_traffic(3);
    join_none

    // Disable in each cycle from 8 before to 8 after a frame end
    for (int offset = -8; offset <= 8; offset++) begin
      boundary = new_frame(2, 100);
      launch(boundary);
      boundary.optional = 1;
      wait_started(boundary);
      wait_until(boundary.start_time + 100 * rx_period[2] + offset * rx_period[2] - 0.6 * write_ns);
      set_port(2, 0);
      wait_live(2, 0, 5000, "after disable");
      reg_read(REG_STATUS, value);
      if (value[14])
        capbuf_log::error("STATUS shows port 2 live after disable");
      hidden = new_frame(2, 64);
      launch(hidden);
      wait_sent(hidden);
      #300;
      set_port(2, 1);
      wait_live(2, 1, 5000, "after enable");
      #500;
    end

    // Enable in mid-burst: capture starts with the next burst, although the
    // rest of this one holds an SFD value
    set_port(2, 0);
    wait_live(2, 0, 5000, "after disable");
    straddle = new_frame(2, 400);
    straddle.bytes[300] = 8'hD5;
    straddle.seal(1);
    launch(straddle);
    wait_started(straddle);
    #800;
    set_port(2, 1);
    wait_sent(straddle);
    wait_live(2, 1, 5000, "after enable");
    #500;

    // Disable in mid-frame; rules stay locked until the frame ends
    long_frame = new_frame(2, 1000);
    launch(long_frame);
    long_frame.expect_lost = 1;
    wait_started(long_frame);
    #2000;
    // The receive side may stop at once, ending the frame as a discard
    // marker, so a rule write is rejected exactly while ACTIVE still reads 1.
    set_port(2, 0);
    reg_read(port_reg(2, REG_PORT_STATUS), value);
    if (value[1]) begin
      reg_write(rule_reg(2, 5, REG_RULE_VALUE), 32'h1234_5678, 1);
      reg_expect(rule_reg(2, 5, REG_RULE_VALUE), 0, "rule written while ACTIVE");
    end
    wait_sent(long_frame);
    wait_port_stopped(2);
    reg_write(rule_reg(2, 5, REG_RULE_VALUE), 32'h1234_5678);
    reg_expect(rule_reg(2, 5, REG_RULE_VALUE), 32'h1234_5678, "rule written after the port stopped");
    set_port(2, 1);
    wait_live(2, 1, 5000, "after enable");
    #500;

    // Receive clock stops in mid-frame for 20 us
    cut = new_frame(2, 1500);
    launch(cut);
    cut.expect_lost = 1;
    stale_allowed[2] = 1;
    wait_started(cut);
    #3000;
    rx_running[2] = 0;
    #2000;
    reg_read(port_reg(2, REG_PORT_STATUS), value);
    if (value[0] || !value[2])
      capbuf_log::error($sformatf("PORT_STATUS 0x%0h while port 2 has no receive clock", value));
    reg_read(REG_PERF_WORDS, words_before);
    #16000;
    reg_read(REG_PERF_WORDS, value);
    if (value == words_before)
      capbuf_log::error("other ports stalled while port 2 had no receive clock");
    rx_running[2] = 1;
    wait_sent(cut);
    #2000;
    wait_live(2, 1, 10000, "after receive clock returns");
    repeat (3)
      launch(new_frame(2, $urandom_range(64, 300)));

    // A second loss on the same port, with no reset between, must again
    // discard the frame in progress and bring the port back
    while (!gmii_driver[2].idle())
      tick();
    cut = new_frame(2, 1200);
    launch(cut);
    cut.expect_lost = 1;
    stale_allowed[2] = 2;
    wait_started(cut);
    #2000;
    rx_running[2] = 0;
    #3000;
    reg_read(port_reg(2, REG_PORT_STATUS), value);
    if (value[0] || !value[2])
      capbuf_log::error($sformatf("PORT_STATUS 0x%0h after the second receive clock loss", value));
    rx_running[2] = 1;
    wait_sent(cut);
    #2000;
    wait_live(2, 1, 10000, "after the second clock loss");
    repeat (3)
      launch(new_frame(2, $urandom_range(64, 300)));

    background_on = 0;
    drain();
    stop_capture();
    check_traffic("enable and clock loss");
    check_counters("enable and clock loss");

    // Two PORT_CTRL writes in a row while the receive clocks are stopped.
    // The second one meets the first still crossing, and must win.
    clear_counters();
    arm();
    for (int p = 0; p < PORTS; p++)
      rx_running[p] = 0;
    #500;
    for (int p = 0; p < PORTS; p++) begin
      set_port(p, 1, ACTION_DROP);
      set_port(p, 1, ACTION_SLICE, 2 + p);
    end
    for (int p = 0; p < PORTS; p++)
      rx_running[p] = 1;
    for (int p = 0; p < PORTS; p++)
      wait_live(p, 1, 10000, "after two settings");
    #1000;
    for (int p = 0; p < PORTS; p++)
      repeat (2)
        launch(new_frame(p, $urandom_range(100, 300)));
    drain();
    stop_capture();
    check_traffic("two settings in a row");
    check_counters("two settings in a row");
  endtask

  // The receive clock of port 2 stops after the edge that samples the first
  // cycle with rx_dv low behind a frame, so its burst has not ended
  task automatic stop_behind(capbuf_frame frame);
    while (!frame.sent)
      @(posedge rx_clk[2]);
    rx_running[2] = 0;
  endtask

  // A frame cut after its last byte while the other ports release newer
  // records. It leaves no record, and the records of port 2 after it carry
  // their own words.
  task automatic test_loss_record();
    capbuf_frame cut;
    capbuf_frame others[$];
    bit [31:0]   words;
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();
    stale_allowed[2] = 1;

    cut = new_frame(2, 96);
    launch(cut);
    cut.expect_lost = 1;
    cut.lost_only   = 1;
    stop_behind(cut);
    wait_live(2, 0, 2000, "after the receive clock stopped");
    for (int p = 0; p < PORTS; p++)
      if (p != 2) begin
        others.push_back(new_frame(p, 30));
        launch(others[$]);
      end
    foreach (others[i])
      wait_sent(others[i]);
    #1000;
    reg_read(REG_PERF_WORDS, words);
    if (words != 15)
      capbuf_log::error($sformatf("clock loss after a frame: %0d words written before the clock returned, expected 15",
                                  words));

    #3000;
    rx_running[2] = 1;
    wait_live(2, 1, 10000, "after the receive clock returned");
    launch(new_frame(2, 112));
    launch(new_frame(2, 64));
    launch(new_frame(2, 200));
    drain();
    stop_capture();
    check_traffic("clock loss after a frame");
    check_counters("clock loss after a frame");
  endtask

  // The entry in progress at a clock loss becomes a discard marker even when
  // its burst ends normally once the clock returns. While a complete entry
  // of the port waits at its head, the loss is declared only when that entry
  // has left, and a frame whose clock returns before then is kept. A frame
  // cut in mid-burst ends when the clock returns and holds no record back.
  task automatic test_loss_marker();
    capbuf_frame cut;
    capbuf_frame holder;
    capbuf_frame kept;
    capbuf_frame newer;
    realtime     stop_time;
    bit [31:0]   value;
    bit [31:0]   words_before;
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();

    // Clock back 60 core cycles after it stopped
    cut = new_frame(2, $urandom_range(24, 64));
    cut.preamble = 1;
    launch(cut);
    cut.expect_lost = 1;
    cut.lost_only   = 1;
    stop_behind(cut);
    stop_time = $realtime;
    #(20 * core_period());
    reg_read(port_reg(2, REG_PORT_STATUS), value);
    if (value[0] || !value[2])
      capbuf_log::error($sformatf("clock loss after the last byte: PORT_STATUS 0x%0h", value));
    wait_until(stop_time + 60 * core_period());
    rx_running[2] = 1;
    wait_live(2, 1, 5000, "after the clock loss");
    launch(new_frame(2, 100));
    drain();
    stop_capture();
    check_traffic("clock loss after the last byte");
    check_counters("clock loss after the last byte");

    // Stops behind a record that waits for an older frame of port 0
    clear_counters();
    arm();
    holder = new_frame(0, 1500);
    launch(holder);
    wait_started(holder);
    #200;
    launch(new_frame(2, 64));
    kept = new_frame(2, 40);
    kept.preamble = 1;
    launch(kept);
    stop_behind(kept);
    stop_time = $realtime;
    #(20 * core_period());
    reg_read(port_reg(2, REG_PORT_STATUS), value);
    if (!value[0] || value[2])
      capbuf_log::error($sformatf("clock stop behind a waiting record: PORT_STATUS 0x%0h", value));
    wait_until(stop_time + 60 * core_period());
    rx_running[2] = 1;
    cut = new_frame(2, 40);
    cut.preamble = 1;
    launch(cut);
    cut.expect_lost = 1;
    cut.lost_only   = 1;
    stop_behind(cut);
    if (holder.sent)
      capbuf_log::error("clock stop behind a waiting record: the port 0 frame ended too early");
    wait_sent(holder);
    #3000;
    reg_read(port_reg(2, REG_PORT_STATUS), value);
    if (value[0] || !value[2])
      capbuf_log::error($sformatf("clock loss once the waiting records left: PORT_STATUS 0x%0h", value));
    rx_running[2] = 1;
    wait_live(2, 1, 5000, "after the clock loss behind waiting records");
    launch(new_frame(2, 64));
    drain();
    stop_capture();
    check_traffic("clock loss behind waiting records");
    check_counters("clock loss behind waiting records");

    // Cut in mid-burst, with a newer record of port 0 after the clock returns
    clear_counters();
    arm();
    cut = new_frame(2, 1500);
    launch(cut);
    cut.expect_lost = 1;
    cut.lost_only   = 1;
    wait_started(cut);
    #1000;
    rx_running[2] = 0;
    #(60 * core_period());
    rx_running[2] = 1;
    #500;
    reg_read(REG_PERF_WORDS, words_before);
    newer = new_frame(0, 64);
    launch(newer);
    wait_sent(newer);
    #1000;
    reg_read(REG_PERF_WORDS, value);
    if (cut.sent)
      capbuf_log::error("clock loss in mid-burst: the cut burst ended too early");
    else if (value == words_before)
      capbuf_log::error("clock loss in mid-burst: the port 0 record waited for the cut burst");
    wait_sent(cut);
    launch(new_frame(2, 64));
    drain();
    stop_capture();
    check_traffic("clock loss in mid-burst");
    check_counters("clock loss in mid-burst");
  endtask

  // The receive clock of port 2 returns so that its first two edges fall
  // into the core cycle in which the quiet count reaches 16. Their toggles
  // cancel, so the core sees no edge until the one that completes the frame,
  // and the loss is declared while that completion crosses. The return is
  // swept over that window in steps of 1/32 of a core cycle, and at every
  // point the frame leaves as a discard marker counted in LOST alone.
  task automatic test_loss_return();
    capbuf_frame cut;
    realtime     stop_time;
    realtime     quiet_start;
    real         return_cycles;
    bit [31:0]   seen;
    bit [31:0]   kept;
    bit [31:0]   lost;
    bit [31:0]   words;
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();

    for (int step = 0; step < 3; step++) begin
      cut = new_frame(2, $urandom_range(24, 64));
      cut.preamble = 1;
      launch(cut);
      cut.expect_lost = 1;
      cut.lost_only   = 1;
      stop_behind(cut);
      stop_time = $realtime;

      // The quiet count starts from the core edge that samples the last
      // edge, or from one cycle earlier when the edge before it shares that
      // core cycle and its toggle cancels
      @(posedge m_axis_aclk);
      quiet_start = $realtime;
      if (quiet_start - stop_time < core_period() - rx_period[2])
        quiet_start -= core_period();
      return_cycles = 15.0 + (step + 0.25) / 32.0;
      rx_resume[2]  = quiet_start + return_cycles * core_period();

      wait_until(rx_resume[2] + 20 * core_period());
      wait_live(2, 1, 5000, "after a clock return in the cycle of the loss");
      reg_read(counter_reg(2, CNT_SEEN), seen);
      reg_read(counter_reg(2, CNT_KEPT), kept);
      reg_read(counter_reg(2, CNT_LOST), lost);
      reg_read(REG_PERF_WORDS, words);
      if (seen != step + 1 || kept != 0 || lost != step + 1 || words != 0)
        capbuf_log::error($sformatf("clock return %0.3f core cycles into the quiet count: SEEN %0d, KEPT %0d, LOST %0d, %0d words written, expected %0d, 0, %0d and none",
                                    return_cycles, seen, kept, lost, words, step + 1, step + 1));
    end

    // Back to the shared phase
    rx_running[2] = 0;
    @(posedge rx_clk[0]);
    rx_resume[2] = $realtime + 2 * rx_period[0];
    wait_until(rx_resume[2] + 1);

    stop_capture();
    check_traffic("clock return in the cycle of the loss");
    check_counters("clock return in the cycle of the loss");
  endtask

  // Every port is disabled in mid-frame, each a different number of bytes
  // into its frame. The frame ends as a discard marker and counts in SEEN and
  // LOST alone.
  task automatic test_disable_lost();
    capbuf_frame frames[PORTS];
    bring_up(0, 8.0, 0);
    open_ports();
    clear_counters();
    arm();
    for (int port = 0; port < PORTS; port++) begin
      frames[port] = new_frame(port, 300);
      launch(frames[port]);
      frames[port].expect_lost = 1;
      frames[port].lost_only   = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_started(frames[port]);
      wait_until(frames[port].start_time + (60 + 40 * port) * rx_period[port]);
      set_port(port, 0);
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_sent(frames[port]);
      wait_live(port, 0, 5000, "disable in mid-frame");
    end
    reg_expect(REG_PERF_WORDS, 0, "disable in mid-frame: PERF_WORDS");
    check_counters("disable in mid-frame");
  endtask

  // ----------------------------------------------------------------------------
  // Trigger, window and readout
  // ----------------------------------------------------------------------------
  task automatic trigger_rules();
    for (int p = 0; p < PORTS; p++) begin
      set_port(p, 0);
      wait_port_stopped(p);
      set_rule(p, 1, 1, ACTION_KEEP, 0, 12, PATTERN_KEEP, 32'hFFFF_FFFF);
      set_rule(p, 4, 1, ACTION_SLICE, 2, 12, PATTERN_MARK, 32'hFFFF_FFFF);
      set_rule(p, 7, 1, ACTION_KEEP_ALT, 0, 16, 0, 32'h0000_0080);
      set_port(p, 1);
    end
  endtask

  task automatic set_stage(int stage, bit [3:0] ports, bit [31:0] rules, int count);
    reg_write(REG_TRIG_PORTS + REG_STAGE_STEP * stage, {28'd0, ports});
    reg_write(REG_TRIG_RULES + REG_STAGE_STEP * stage, rules);
    reg_write(REG_TRIG_COUNT + REG_STAGE_STEP * stage, count);
  endtask

  function automatic capbuf_frame marked_frame(int port, int length, bit [31:0] pattern);
    capbuf_frame frame;
    frame = new_frame(port, length);
    frame.put_word(12, pattern);
    frame.seal(1);
    return frame;
  endfunction

  // Frames on any idle port, byte 0 at least 350 ns apart
  task automatic spaced_frame(int port, int length, bit [31:0] pattern, output int words);
    capbuf_frame frame;
    while (port < 0) begin
      port = $urandom_range(0, PORTS - 1);
      if (!gmii_driver[port].idle()) begin
        port = -1;
        tick();
      end
    end
    frame = marked_frame(port, length, pattern);
    launch_spaced(frame, 350);
    words = frame.has_record ? frame.words + 1 : 0;
  endtask

  bit [2:0] model_irq_enable = 0;

  task automatic expect_irq_status(bit [2:0] expected, string label);
    bit [31:0] value;
    reg_read(REG_IRQ_STATUS, value);
    if (value[2:0] != expected)
      capbuf_log::error($sformatf("%s: IRQ_STATUS %03b, expected %03b", label, value[2:0], expected));
    #100;
    if (apb_reply.irq !== ((value[2:0] & model_irq_enable) != 0))
      capbuf_log::error($sformatf("%s: irq %0b with IRQ_STATUS %03b and IRQ_ENABLE %03b", label,
                                  apb_reply.irq, value[2:0], model_irq_enable));
  endtask

  // expected is null right after ARM, when every count reads 0
  task automatic check_trig_seen(capbuf_capture expected, string label);
    for (int k = 0; k < STAGES; k++)
      reg_expect(REG_TRIG_SEEN + REG_STAGE_STEP * k, expected == null ? 0 : expected.trig_seen[k],
                 $sformatf("%s: TRIG_SEEN[%0d]", label, k), 32'hFFFF);
  endtask

  task automatic finish_window(int force_index, string label, output capbuf_capture expected);
    capbuf_frame list[$];
    released_records(list);
    expected = model.capture(list, force_index);
    if (expected.frozen)
      wait_state(STATE_FROZEN, 5000, label);
    else
      stop_capture();
  endtask

  task automatic test_trigger();
    capbuf_capture expected;
    int            words;
    int            total;
    int            force_index;
    bit [31:0]     value;
    bring_up(0, 8.0, 0);
    trigger_rules();
    monitor.stall_percent      = 15;
    monitor.last_stall_percent = 50;

    // Four stages with counts, port and rule masks
    set_stage(0, 4'b0010, 0, 2);
    set_stage(1, 4'b1111, 0, 0);
    set_stage(2, 4'b1000, 1 << 4, 1);
    set_stage(3, 4'b0001, 0, 0);
    reg_write(REG_PRE_DEPTH, 64);
    reg_write(REG_POST_COUNT, 6);
    reg_write(REG_IRQ_ENABLE, 7);
    model_irq_enable = 7;
    reg_write(REG_IRQ_STATUS, 7);
    arm();
    check_trig_seen(null, "after ARM");
    for (int i = 0; i < 30; i++) begin
      int        port;
      bit [31:0] pattern;
      port    = i == 10 || i == 14 ? 1 : i == 18 ? 3 : i == 22 ? 0 : -1;
      pattern = i == 18 || $urandom_range(0, 99) < 25 ? PATTERN_MARK : $urandom;
      spaced_frame(port, $urandom_range(30, 300), pattern, words);
    end
    drain();
    finish_window(-1, "trigger chain", expected);
    if (expected.triggered) begin
      reg_expect(REG_TRIG_SEEN, 2, "TRIG_SEEN[0]", 32'hFFFF);
      reg_expect(REG_TRIG_SEEN + 2 * REG_STAGE_STEP, 1, "TRIG_SEEN[2]", 32'hFFFF);
    end
    check_trig_seen(expected, "trigger chain");
    expect_irq_status({1'b0, 1'b1, expected.triggered}, "trigger chain");
    check_window(expected, "trigger chain");
    expect_irq_status({1'b1, 1'b1, expected.triggered}, "after readout");
    reg_write(REG_IRQ_STATUS, 1);
    expect_irq_status(3'b110, "after clearing trigger");
    reg_write(REG_IRQ_STATUS, 0);
    expect_irq_status(3'b110, "after writing 0");
    reg_write(REG_IRQ_STATUS, 6);
    expect_irq_status(3'b000, "after clearing all");

    // Wrap with the deepest pre-trigger window; post-trigger records run
    // out of room and the capture freezes short
    for (int k = 0; k < 3; k++)
      set_stage(k, 0, 0, 0);
    set_stage(3, 4'b0100, 1 << 1, 1);
    reg_write(REG_PRE_DEPTH, 3000);
    reg_expect(REG_PRE_DEPTH, MAX_PRE_DEPTH, "PRE_DEPTH clamp");
    reg_write(REG_POST_COUNT, 1000);
    monitor.stall_percent = 5;
    arm();
    check_trig_seen(null, "after ARM");
    total = 0;
    while (total < 4300) begin
      spaced_frame(-1, $urandom_range(900, 1518), $urandom, words);
      total += words;
    end
    spaced_frame(2, 200, PATTERN_KEEP, words);
    total = 0;
    while (total < 650) begin
      spaced_frame(-1, $urandom_range(100, 1000), $urandom, words);
      total += words;
    end
    drain();
    finish_window(-1, "wrapped window", expected);
    check_trig_seen(expected, "wrapped window");
    if (!expected.post_short || !expected.wrapped)
      capbuf_log::error("wrapped window: traffic did not wrap and fill the post-trigger room");
    check_window(expected, "wrapped window");

    // Forced trigger with no post-trigger records; registers locked
    monitor.stall_percent = 15;
    set_stage(3, 0, 0, 0);
    reg_write(REG_POST_COUNT, 0);
    reg_write(REG_PRE_DEPTH, 100);
    arm();
    repeat (5)
      spaced_frame(-1, $urandom_range(30, 300), $urandom, words);
    drain();
    reg_write(REG_TRIG_COUNT + REG_STAGE_STEP * 3, 1, 1);
    reg_write(REG_PRE_DEPTH, 7, 1);
    reg_write(REG_CTRL, CMD_ARM, 1);
    reg_write(REG_CTRL, CMD_START, 1);
    begin
      capbuf_frame list[$];
      released_records(list);
      force_index = list.size();
    end
    reg_write(REG_CTRL, CMD_FORCE);
    repeat (4)
      spaced_frame(-1, $urandom_range(30, 300), $urandom, words);
    drain();
    finish_window(force_index, "forced trigger", expected);
    check_window(expected, "forced trigger");
    reg_write(REG_IRQ_STATUS, 7);

    // STOP without a trigger; tready falls on every record end, and an ARM
    // and a register write arrive during the readout
    reg_write(REG_IRQ_ENABLE, 0);
    model_irq_enable = 0;
    arm();
    repeat (12)
      spaced_frame(-1, $urandom_range(100, 400), $urandom, words);
    drain();
    finish_window(-1, "stopped capture", expected);
    monitor.stall_percent      = 0;
    monitor.last_stall_percent = 100;
    fork
      check_window(expected, "stopped capture");
      begin
        while (monitor.words.size() < 4)
          tick();
        reg_write(REG_CTRL, CMD_ARM, 1);
        reg_write(REG_PRE_DEPTH, 200);
        read_state(words);
        if (words != STATE_READOUT)
          capbuf_log::error($sformatf("state %0d during readout", words));
      end
    join
    reg_expect(REG_PRE_DEPTH, 200, "PRE_DEPTH written during readout");
    if (monitor.last_stalls == 0)
      capbuf_log::error("tready never fell on a last word");
  endtask

  // ----------------------------------------------------------------------------
  // Readout rate
  // ----------------------------------------------------------------------------
  // With m_axis_tready at 1 every word must follow the one before in the
  // next core cycle, on either core reference. The second readout stalls
  // long enough to fill the output FIFO, and must then go on without a gap.
  localparam int RATE_WORDS = 300;
  localparam int RATE_STALL = 20;

  task automatic check_stream_rate(string label, int stall);
    int     words;
    longint span;
    words = monitor.word_cycles.size();
    if (words < RATE_WORDS) begin
      capbuf_log::error($sformatf("%s: %0d words read, the check needs %0d", label, words, RATE_WORDS));
      return;
    end
    span = monitor.word_cycles[words - 1] - monitor.word_cycles[0] + 1;
    capbuf_log::info($sformatf("%s: %0d words in %0d cycles, %0d of them stalled", label, words, span, stall));
    if (span != longint'(words + stall))
      capbuf_log::error($sformatf("%s: %0d words took %0d cycles from the first to the last, with %0d stalled",
                                  label, words, span, stall));
  endtask

  task automatic test_stream_rate();
    bring_up(0, 8.0, 0);
    open_ports();
    monitor.stall_percent      = 0;
    monitor.last_stall_percent = 0;
    for (int slow = 0; slow < 2; slow++) begin
      string label;
      int    stall;
      label = slow ? "readout rate in fe" : "readout rate in gbe";
      stall = slow ? RATE_STALL : 0;
      arm();
      fork
        line_rate_traffic(0, 20000, 200);
        line_rate_traffic(1, 20000, 200);
        line_rate_traffic(2, 20000, 200);
        line_rate_traffic(3, 20000, 200);
      join
      drain();
      stop_capture();

      // The capture is frozen, so the switch meets idle ports
      if (slow) begin
        switch_core_clock(1);
        #3000;
      end
      fork
        check_traffic(label);
        if (stall > 0) begin
          while (!monitor.readout_allowed || monitor.words.size() < RATE_WORDS)
            tick();
          monitor.stall_left = stall;
        end
      join
      check_stream_rate(label, stall);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------
  task automatic check_written(int address, bit [31:0] value, bit [31:0] expected, string label);
    reg_write(address, value);
    reg_expect(address, expected, label);
  endtask

  task automatic stale_expiry();
    bit [31:0]   low;
    bit [31:0]   high;
    bit [47:0]   now;
    capbuf_frame frame;
    open_ports();
    clear_counters();
    arm();
    launch(new_frame(0, 100));
    drain();
    stop_capture();
    check_traffic("before the time jump");

    // Move the count on by 2^31 + 2^29, so a new stamp looks older than the
    // last released one, but more than 2^30 cycles have passed
    reg_read(REG_TIME_LO, low);
    reg_read(REG_TIME_HI, high);
    now = {high[15:0], low} + 48'h0000_A000_0000;
    reg_write(REG_TIME_LO, now[31:0]);
    reg_write(REG_TIME_HI, {16'd0, now[47:32]});
    calibrate();
    arm();
    launch(new_frame(0, 100));
    launch(new_frame(1, 100));
    drain();
    stop_capture();
    check_traffic("after the time jump");
    check_counters("after the time jump");
  endtask

  task automatic test_apb();
    int        zero_registers[$];
    int        unmapped[$];
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit [47:0] count;
    longint    load_cycle;
    int        state;
    bring_up(0, 8.0, 0);

    // Reset values
    reg_expect(REG_STATUS, 0, "STATUS at reset", 32'h0000_F137);
    zero_registers = '{REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_PRE_DEPTH, REG_POST_COUNT, REG_POST_KEPT,
                       REG_PERF_WORDS, REG_PERF_BUSY, REG_MBIST_STATUS};
    for (int u = 0; u < MBIST_UNITS; u++)
      zero_registers.push_back(REG_MBIST_ADDRESS + 4 * u);
    for (int k = 0; k < STAGES; k++) begin
      zero_registers.push_back(REG_TRIG_PORTS + REG_STAGE_STEP * k);
      zero_registers.push_back(REG_TRIG_RULES + REG_STAGE_STEP * k);
      zero_registers.push_back(REG_TRIG_COUNT + REG_STAGE_STEP * k);
      zero_registers.push_back(REG_TRIG_SEEN + REG_STAGE_STEP * k);
    end
    for (int p = 0; p < PORTS; p++) begin
      zero_registers.push_back(REG_STALE + 4 * p);
      zero_registers.push_back(port_reg(p, REG_PORT_CTRL));
      zero_registers.push_back(port_reg(p, REG_PORT_STATUS));
      for (int c = 0; c < COUNTERS; c++)
        zero_registers.push_back(counter_reg(p, c));
      for (int r = 0; r < RULES; r += (p == 0 ? 1 : 5)) begin
        zero_registers.push_back(rule_reg(p, r, REG_RULE_CTRL));
        zero_registers.push_back(rule_reg(p, r, REG_RULE_VALUE));
        zero_registers.push_back(rule_reg(p, r, REG_RULE_MASK));
      end
    end
    foreach (zero_registers[i])
      reg_expect(zero_registers[i], 0, "reset value");

    // Unmapped addresses read 0 and ignore writes, without an error
    unmapped = '{'h03C, 'h090, 'h0C8, 'h0CC, 'h100, 'h400, 'h7FC, port_reg(0, 'h008),
                 port_reg(1, 'h00C), port_reg(2, 'h028), port_reg(3, 'h07C),
                 rule_reg(0, RULES, REG_RULE_CTRL), rule_reg(1, RULES, REG_RULE_MASK),
                 port_reg(3, 'h1FC)};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address");
    end

    // Writable bits
    check_written(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE");
    check_written(REG_PRE_DEPTH, 32'hFFFF_FFFF, MAX_PRE_DEPTH, "PRE_DEPTH all ones");
    check_written(REG_PRE_DEPTH, 32'h0000_0123, 32'h123, "PRE_DEPTH");
    check_written(REG_PRE_DEPTH, MAX_PRE_DEPTH + 1, MAX_PRE_DEPTH, "PRE_DEPTH above 2,560");
    check_written(REG_PRE_DEPTH, MAX_PRE_DEPTH, MAX_PRE_DEPTH, "PRE_DEPTH at 2,560");
    check_written(REG_POST_COUNT, 32'hFFFF_FFFF, 32'hFFFF, "POST_COUNT");
    for (int k = 0; k < STAGES; k++) begin
      check_written(REG_TRIG_PORTS + REG_STAGE_STEP * k, 32'hFFFF_FFFF, 32'hF, "TRIG_PORTS");
      check_written(REG_TRIG_RULES + REG_STAGE_STEP * k, 32'hFFFF_FFFF, (1 << RULES) - 1, "TRIG_RULES");
      check_written(REG_TRIG_COUNT + REG_STAGE_STEP * k, 32'hFFFF_FFFF, 32'hFFFF, "TRIG_COUNT");
      value = $urandom;
      check_written(REG_TRIG_COUNT + REG_STAGE_STEP * k, value, value & 32'hFFFF, "TRIG_COUNT");
      set_stage(k, 0, 0, 0);
    end
    reg_write(REG_PRE_DEPTH, 0);
    reg_write(REG_POST_COUNT, 0);
    reg_write(REG_IRQ_ENABLE, 0);

    // Distinct values in every rule register, read back after all writes.
    // The mask goes first, so that a later write leaking into it shows.
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < RULES; r++) begin
        reg_write(rule_reg(p, r, REG_RULE_MASK), $urandom);
        reg_write(rule_reg(p, r, REG_RULE_VALUE), $urandom);
        reg_write(rule_reg(p, r, REG_RULE_CTRL), $urandom);
      end
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < RULES; r++) begin
        reg_expect(rule_reg(p, r, REG_RULE_CTRL), model.rule_ctrl[p][r], "RULE_CTRL of every rule");
        reg_expect(rule_reg(p, r, REG_RULE_VALUE), model.rule_value[p][r], "RULE_VALUE of every rule");
        reg_expect(rule_reg(p, r, REG_RULE_MASK), model.rule_mask[p][r], "RULE_MASK of every rule");
      end

    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < RULES; r += 5) begin
        check_written(rule_reg(p, r, REG_RULE_CTRL), 32'hFFFF_FFFF, 32'h07FF_FF07, "RULE_CTRL");
        value = $urandom;
        check_written(rule_reg(p, r, REG_RULE_VALUE), value, value, "RULE_VALUE");
        value = $urandom;
        check_written(rule_reg(p, r, REG_RULE_MASK), value, value, "RULE_MASK");
      end
      check_written(port_reg(p, REG_PORT_CTRL), 32'hFFFF_FFFF, 32'h0000_FF07, "PORT_CTRL");
      value = $urandom;
      reg_write(rule_reg(p, 5, REG_RULE_VALUE), value, 1);
      reg_write(rule_reg(p, 5, REG_RULE_CTRL), 0, 1);
      reg_expect(rule_reg(p, 5, REG_RULE_CTRL), 32'h07FF_FF07, "rule write while enabled");
      wait_live(p, 1, 5000, "after enable");
    end
    reg_read(REG_STATUS, value);
    if (value[15:12] != 4'hF)
      capbuf_log::error($sformatf("STATUS live bits %04b with every port enabled", value[15:12]));
    for (int p = 0; p < PORTS; p++) begin
      set_port(p, 0);
      wait_port_stopped(p);
      clear_rules(p);
    end

    // Rule writes to disabled ports held in receive reset are accepted.
    // Three settings cross between the two rounds, so that the rounds meet
    // the settings handshake in either phase.
    for (int round = 0; round < 2; round++) begin
      set_rx_resets(0);
      #1000;
      for (int p = 0; p < PORTS; p++) begin
        value = $urandom;
        check_written(rule_reg(p, 3, REG_RULE_VALUE), value, value, "rule written during receive reset");
      end
      set_rx_resets(1);
      #1000;
      if (round == 0)
        for (int p = 0; p < PORTS; p++) begin
          set_port(p, 0, ACTION_SLICE, 5);
          #500;
          set_port(p, 0, ACTION_DROP);
          #500;
          set_port(p, 0);
          #500;
        end
    end

    // The 48-bit time count carries into TIME_HI
    reg_write(REG_TIME_LO, 32'hFFFF_FF00);
    reg_write(REG_TIME_HI, 32'h0000_0012);
    load_cycle = apb_driver.last_cycle;
    #3000;
    reg_read(REG_TIME_LO, low);
    reg_read(REG_TIME_HI, high);
    count = {high[15:0], low};
    if (high[31:16] != 0 || count < 48'h0013_0000_0000 ||
        count - 48'h0012_FFFF_FF00 > 48'(apb_driver.last_cycle - load_cycle + 40))
      capbuf_log::error($sformatf("time count 0x%012h, %0d cycles after loading 0x0012FFFFFF00",
                                  count, apb_driver.last_cycle - load_cycle));
    calibrate();

    // Counters clear on any write
    set_port(0, 1);
    clear_counters();
    repeat (3)
      launch(new_frame(0, 80));
    wait_idle();
    #2000;
    reg_write(counter_reg(0, CNT_SEEN), 32'h1234);
    reg_expect(counter_reg(0, CNT_SEEN), 0, "SEEN after a write");
    reg_expect(counter_reg(0, CNT_KEPT), 3, "KEPT");
    clear_counters();

    // Commands in IDLE
    reg_write(REG_CTRL, CMD_START, 1);
    reg_write(REG_CTRL, CMD_STOP, 1);
    reg_write(REG_CTRL, CMD_FORCE, 1);
    reg_write(REG_CTRL, CMD_ARM | CMD_FORCE, 1);
    reg_expect(REG_STATUS, STATE_IDLE, "state after rejected commands", 32'h7);

    // ARMED: window registers locked, one FORCE
    reg_write(REG_POST_COUNT, 5);
    arm();
    reg_expect(REG_PERF_WORDS, 0, "PERF_WORDS after ARM");
    reg_expect(REG_PERF_BUSY, 0, "PERF_BUSY after ARM");
    reg_write(REG_PRE_DEPTH, 9, 1);
    reg_write(REG_POST_COUNT, 9, 1);
    reg_write(REG_TRIG_PORTS + 2 * REG_STAGE_STEP, 1, 1);
    reg_write(REG_TRIG_RULES + REG_STAGE_STEP, 1, 1);
    reg_write(REG_TRIG_COUNT + 3 * REG_STAGE_STEP, 1, 1);
    reg_write(REG_CTRL, CMD_ARM, 1);
    reg_write(REG_CTRL, CMD_START, 1);
    reg_write(REG_CTRL, CMD_STOP | CMD_FORCE, 1);
    reg_write(REG_CTRL, CMD_FORCE);
    reg_expect(REG_POST_COUNT, 5, "POST_COUNT after a rejected write");

    // TRIGGERED by the forced record; W1C and irq
    launch(new_frame(0, 80));
    wait_idle();
    wait_state(STATE_TRIGGERED, 3000, "after FORCE");
    reg_write(REG_PRE_DEPTH, 9, 1);
    reg_write(REG_TRIG_COUNT, 1, 1);
    reg_write(REG_CTRL, CMD_FORCE, 1);
    reg_write(REG_CTRL, CMD_ARM, 1);
    reg_expect(REG_IRQ_STATUS, 1, "IRQ_STATUS after the trigger");
    if (apb_reply.irq !== 1'b0)
      capbuf_log::error("irq set with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 1);
    model_irq_enable = 1;
    expect_irq_status(3'b001, "trigger enabled");
    stop_capture();
    expect_irq_status(3'b011, "after STOP");
    reg_write(REG_IRQ_STATUS, 2);
    expect_irq_status(3'b001, "after clearing freeze");
    reg_write(REG_IRQ_STATUS, 1);
    expect_irq_status(3'b000, "after clearing trigger");

    // FROZEN
    reg_write(REG_CTRL, CMD_STOP, 1);
    reg_write(REG_CTRL, CMD_FORCE, 1);
    reg_write(REG_CTRL, CMD_START | CMD_ARM, 1);
    reg_write(REG_PRE_DEPTH, 100);
    reg_write(REG_IRQ_ENABLE, 4);
    model_irq_enable = 4;
    check_traffic("forced record");
    expect_irq_status(3'b100, "readout done");
    reg_write(REG_IRQ_STATUS, 4);
    expect_irq_status(3'b000, "after clearing done");
    reg_write(REG_IRQ_ENABLE, 0);
    model_irq_enable = 0;

    // DONE
    reg_write(REG_CTRL, CMD_START, 1);
    reg_write(REG_CTRL, CMD_STOP, 1);
    read_state(state);
    if (state != STATE_DONE)
      capbuf_log::error($sformatf("state %0d after readout", state));

    stale_expiry();
  endtask

  // ----------------------------------------------------------------------------
  // Core clock select at any time
  // ----------------------------------------------------------------------------
  bit      light_on       = 0;
  int      select_changes = 0;
  int      select_returns = 0;
  int      select_resets  = 0;
  realtime select_last    = -1.0e9;

  // Frames take about a sixth of each gigabit port, 0.7 Gb/s in all, which
  // the slow core carries with room to spare
  task automatic light_traffic(int port);
    capbuf_frame frame;
    realtime     resume;
    while (light_on) begin
      frame = new_frame(port, $urandom_range(0, 4) == 0 ? $urandom_range(129, 600)
                                                      : $urandom_range(40, 128));
      launch(frame);
      wait_sent(frame);
      resume = $realtime + 5.0 * (frame.bytes.size() + 20) * rx_period[port] *
                           (0.5 + $urandom_range(0, 1000) / 1000.0);
      while (light_on && $realtime < resume)
        tick();
    end
  endtask

  task automatic change_select();
    if ($realtime - select_last >= 10.0 && $realtime - select_last <= 150.0)
      select_returns++;
    select_changes++;
    select_last = $realtime;
    switch_core_clock(!core_clk_sel);
  endtask

  // Minimum core reset with a select change exactly at its start and end,
  // and up to two more while it lasts. Traffic stops, and what the core held
  // is gone.
  task automatic select_core_reset();
    realtime reset_start;
    light_on    = 0;
    reset_start = $realtime;
    core_rst_n  = 1'b0;
    change_select();
    repeat ($urandom_range(0, 2)) begin
      #($urandom_range(1000, 400000) / 1000.0);
      change_select();
    end
    wait_until(reset_start + 1000);
    core_rst_n = 1'b1;
    change_select();
    after_core_reset();
    session.delete();
    monitor.forget_hold();
    select_resets++;
  endtask

  // Gaps of 1 ns to 600 ns, a third of them 10 ns to 150 ns, so that the
  // select often returns while a hand-over is still under way
  task automatic select_sequence(int count, int reset_index);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(0, 2) == 0)
        #(10.0 + $urandom_range(0, 140000) / 1000.0);
      else
        #(1.0 + $urandom_range(0, 599000) / 1000.0);
      if (i == reset_index)
        select_core_reset();
      else
        change_select();
    end
  endtask

  task automatic select_round(string label, int count, bit with_reset);
    open_ports();
    clear_counters();
    calibrate();
    arm();
    light_on = 1;
    fork
      light_traffic(0);
      light_traffic(1);
      light_traffic(2);
      light_traffic(3);
      begin
        select_sequence(count, with_reset ? $urandom_range(count / 4, 3 * count / 4) : -1);
        light_on = 0;
      end
    join
    if (with_reset) begin
      wait_idle();
      #1000;
      expect_reset_values(label);
    end else begin
      drain();
      stop_capture();
      check_traffic(label);
      check_counters(label);
    end
  endtask

  task automatic test_select();
    bring_up(0, 8.0, 0);
    for (int round = 0; round < 6; round++)
      select_round($sformatf("select round %0d", round), 50, round == 1 || round == 3);

    capbuf_log::info($sformatf("select: %0d changes, %0d back within 150 ns, %0d core resets",
                               select_changes, select_returns, select_resets));
    capbuf_log::info($sformatf("select: %0d edges at the fast period, %0d at the slow, shortest phase %0.3f ns",
                               period_edges[0], period_edges[1], shortest_seen));
    if (select_changes < 200 || select_returns < 50 || select_resets < 2)
      capbuf_log::error("select: too few changes, returns or core resets");
    if (period_edges[0] == 0 || period_edges[1] == 0)
      capbuf_log::error("select: the core clock never settled on both references");
  endtask

  // ----------------------------------------------------------------------------
  // Memory self-test
  // ----------------------------------------------------------------------------
  // The SRAM models check the switching rule and the self-test accesses of
  // every macro, apply the faults, and report through capbuf_memory_test_pkg.
  // The rest is judged at the ports.
  localparam int MBIST_CYCLES  = 12332;
  localparam int MBIST_SELECTS = MBIST_BANKS + 2 * 2 * PORTS;

  longint    start_first;
  longint    start_last;
  realtime   start_time;
  int        selects_before;
  int        mbist_cycles;
  bit [31:0] status_values[$];
  longint    status_first[$];
  longint    status_last[$];
  realtime   status_end[$];

  function automatic capbuf_memory_fault make_fault(capbuf_memory_test_pkg::fault_kind_e kind, int memory,
                                                    int address, int bit_index, int partner = -1);
    make_fault = new(kind, memory, address, bit_index, partner);
  endfunction

  function automatic string memory_name(int memory);
    if (memory < MBIST_BANKS) return $sformatf("bank %0d", memory);
    return $sformatf("port %0d buffer %s", (memory - MBIST_BANKS) / 2, memory[0] ? "high" : "low");
  endfunction

  // The models leave out select changes while this is set
  bit memory_reset_seen = 0;

  always @(core_rst_n) begin
    if (core_rst_n !== 1'b1) begin
      memory_reset_seen = 1;
      capbuf_memory_test_pkg::core_reset = 1;
      capbuf_memory_test_pkg::core_resets++;
    end else if (memory_reset_seen) begin
      capbuf_memory_test_pkg::core_reset = 0;
    end
  end

  // One fault at most in each memory; none when the list is empty. The
  // models place them at their next clock edge.
  task automatic place_faults(capbuf_memory_fault faults[$]);
    foreach (capbuf_memory_test_pkg::faults[m]) begin
      capbuf_memory_test_pkg::faults[m].kind    = capbuf_memory_test_pkg::NO_FAULT;
      capbuf_memory_test_pkg::faults[m].address = -1;
      capbuf_memory_test_pkg::faults[m].partner = -1;
      capbuf_memory_test_pkg::place[m]          = 0;
    end
    foreach (faults[f]) begin
      capbuf_memory_test_pkg::faults[faults[f].memory] = faults[f].fault;
      capbuf_memory_test_pkg::place[faults[f].memory]  = 1;
    end
    #200;
    foreach (capbuf_memory_test_pkg::place[m])
      if (capbuf_memory_test_pkg::place[m])
        capbuf_log::error($sformatf("fault of memory %0d not placed", m));
  endtask

  // ----------------------------------------------------------------------------
  // Start and status
  // ----------------------------------------------------------------------------
  // The models judge the accesses from the START write on
  function automatic void mbist_prepare();
    capbuf_memory_test_pkg::clear_report();
    capbuf_memory_test_pkg::sequence_check = 1;
    selects_before = capbuf_memory_test_pkg::select_changes;
    status_values.delete();
    status_first.delete();
    status_last.delete();
    status_end.delete();
  endfunction

  function automatic void mbist_started();
    start_first = apb_driver.first_cycle;
    start_last  = apb_driver.last_cycle;
    start_time  = apb_driver.first_time;
  endfunction

  task automatic mbist_start();
    mbist_prepare();
    reg_write(REG_MBIST_CTRL, 1);
    mbist_started();
  endtask

  // Core cycles since the START write completed
  task automatic mbist_wait_cycles(int cycles);
    while (axis.cycles - start_last < cycles)
      #(core_period() * real'(cycles - (axis.cycles - start_last)));
  endtask

  // A refused start changes nothing: the self-test status, the selects and
  // the capture state stay as they were
  task automatic mbist_refused(string label, bit check_state = 1);
    bit [31:0] mbist_before;
    bit [31:0] state_before;
    reg_read(REG_MBIST_STATUS, mbist_before);
    reg_read(REG_STATUS, state_before);
    reg_write(REG_MBIST_CTRL, 1, 1);
    #300;
    reg_expect(REG_MBIST_STATUS, mbist_before, {label, ": MBIST_STATUS after a refused start"});
    if (check_state)
      reg_expect(REG_STATUS, state_before, {label, ": state after a refused start"}, 32'h7);
    if (capbuf_memory_test_pkg::any_select())
      capbuf_log::error($sformatf("%s: a refused start raised a select", label));
    capbuf_log::info($sformatf("%s: start refused", label));
  endtask

  // MBIST_STATUS at once, every 300 core cycles, then back to back from 120
  // cycles before the end that the specification gives, until BUSY reads 0.
  // Each read is kept with the core cycles that bound the edge performing it.
  task automatic mbist_wait(real timeout_ns, string label);
    bit [31:0] value;
    realtime   finish;
    longint    remaining;
    finish = $realtime + timeout_ns;
    do begin
      remaining = longint'(MBIST_CYCLES - 120) - (axis.cycles - start_last);
      if (remaining > 0 && status_values.size() > 0)
        #(core_period() * real'(remaining < 300 ? remaining : 300));
      reg_read(REG_MBIST_STATUS, value);
      status_values.push_back(value);
      status_first.push_back(apb_driver.first_cycle);
      status_last.push_back(apb_driver.last_cycle);
      status_end.push_back(apb_driver.last_time);
    end while (value[0] && $realtime < finish);
    if (value[0])
      capbuf_log::error($sformatf("%s: BUSY still 1 after %0.0f us", label, timeout_ns / 1000.0));
    #(10.0 * core_period());
    capbuf_memory_test_pkg::sequence_check = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Sequence and test time
  // ----------------------------------------------------------------------------
  // Every memory took the whole sequence, and every select rose and fell
  // once, all together, before the first access and after the last. BUSY
  // reads 1 until the last select has fallen, and DONE then.
  //
  // Test time: the edge performing an access lies within the core cycles of
  // its APB handshake, from the setup phase to the cycle in which pready is
  // seen, about 12 core cycles in gbe. The START edge and the edge at which
  // BUSY falls, between the last read of BUSY 1 and the first of 0, bound
  // the specification's count of 12,332 cycles to a window of about 40. The
  // figure counts from the end of the START write's handshake to the end of
  // the first read of BUSY 0.
  task automatic check_mbist_run(string label);
    int first_idle;
    int lower;
    int upper;
    for (int m = 0; m < MBIST_MEMORIES; m++)
      if (!capbuf_memory_test_pkg::present[m])
        capbuf_log::error($sformatf("%s: no SRAM model found memory %0d", label, m));
      else if (capbuf_memory_test_pkg::accesses[m] != MBIST_ACCESSES)
        capbuf_log::error($sformatf("%s: memory %0d took %0d self-test accesses, expected %0d", label, m,
                                    capbuf_memory_test_pkg::accesses[m], MBIST_ACCESSES));
    if (capbuf_memory_test_pkg::select_changes - selects_before != 2 * MBIST_SELECTS ||
        capbuf_memory_test_pkg::first_rise != capbuf_memory_test_pkg::last_rise ||
        capbuf_memory_test_pkg::first_fall != capbuf_memory_test_pkg::last_fall ||
        capbuf_memory_test_pkg::first_rise <= start_time ||
        capbuf_memory_test_pkg::last_rise >= capbuf_memory_test_pkg::first_access ||
        capbuf_memory_test_pkg::first_fall <= capbuf_memory_test_pkg::last_access)
      capbuf_log::error($sformatf("%s: %0d select changes, up from %0.1f to %0.1f ns and down from %0.1f to %0.1f ns, accesses from %0.1f to %0.1f ns, START from %0.1f ns",
                                  label, capbuf_memory_test_pkg::select_changes - selects_before,
                                  capbuf_memory_test_pkg::first_rise, capbuf_memory_test_pkg::last_rise,
                                  capbuf_memory_test_pkg::first_fall, capbuf_memory_test_pkg::last_fall,
                                  capbuf_memory_test_pkg::first_access, capbuf_memory_test_pkg::last_access,
                                  start_time));
    if (capbuf_memory_test_pkg::any_select())
      capbuf_log::error($sformatf("%s: a select still high after the test", label));

    // On a steady core clock the selects fall four cycles after the last
    // access at the macros, as the specification's end of test gives
    if (last_switch < start_time &&
        (capbuf_memory_test_pkg::last_fall - capbuf_memory_test_pkg::last_access < 3.99 * core_period() ||
         capbuf_memory_test_pkg::last_fall - capbuf_memory_test_pkg::last_access > 4.01 * core_period()))
      capbuf_log::error($sformatf("%s: the selects fell %0.3f ns after the last access", label,
                                  capbuf_memory_test_pkg::last_fall - capbuf_memory_test_pkg::last_access));

    first_idle = -1;
    foreach (status_values[i]) begin
      if (status_values[i][1:0] != MBIST_BUSY && status_values[i][1:0] != MBIST_DONE)
        capbuf_log::error($sformatf("%s: MBIST_STATUS 0x%08h during the test", label, status_values[i]));
      if (status_end[i] <= capbuf_memory_test_pkg::last_fall && status_values[i][1:0] != MBIST_BUSY)
        capbuf_log::error($sformatf("%s: MBIST_STATUS 0x%08h read at cycles %0d to %0d, before the last select fell",
                                    label, status_values[i], status_first[i] - start_last,
                                    status_last[i] - start_last));
      if (first_idle < 0 && !status_values[i][0])
        first_idle = i;
    end

    mbist_cycles = -1;
    if (first_idle < 1) begin
      capbuf_log::error($sformatf("%s: BUSY not read as 1 and then 0", label));
    end else begin
      lower        = int'(status_first[first_idle - 1] - start_last);
      upper        = int'(status_last[first_idle] - start_first);
      mbist_cycles = int'(status_last[first_idle] - start_last);
      capbuf_log::info($sformatf("%s: %0d core cycles from the START write to the first read of BUSY 0, test time %0d to %0d cycles",
                                 label, mbist_cycles, lower, upper));
      if (MBIST_CYCLES < lower || MBIST_CYCLES > upper)
        capbuf_log::error($sformatf("%s: a test time of %0d cycles lies outside the handshakes' bounds",
                                    label, MBIST_CYCLES));
    end
  endtask

  task automatic check_mbist_results(string label);
    reg_expect(REG_MBIST_STATUS, mbist_model.status, {label, ": MBIST_STATUS"});
    for (int u = 0; u < MBIST_UNITS; u++)
      reg_expect(REG_MBIST_ADDRESS + 4 * u, mbist_model.address_register[u],
                 $sformatf("%s: MBIST_ADDRESS[%0d]", label, u));
  endtask

  // One self-test from an idle design: the faults placed, the model's
  // outcome, then the run against it
  task automatic mbist_round(string label, capbuf_memory_fault faults[$], real timeout_ns = 300.0e3);
    place_faults(faults);
    mbist_model.run(faults);
    foreach (faults[f])
      capbuf_log::info($sformatf("%s: %s (%s), first failing read at address %0d", label,
                                 faults[f].name(), memory_name(faults[f].memory),
                                 mbist_model.first_address[faults[f].memory]));
    mbist_start();
    mbist_wait(timeout_ns, label);
    check_mbist_run(label);
    check_mbist_results(label);
    foreach (faults[f])
      if (capbuf_memory_test_pkg::fault_writes[faults[f].memory] == 0)
        capbuf_log::error($sformatf("%s: no write met the fault of memory %0d", label, faults[f].memory));
    capbuf_log::info($sformatf("%s: MBIST_STATUS 0x%08h", label, mbist_model.status));
  endtask

  // A test just started runs on every memory: each select is up, each
  // memory has taken the same accesses by the end of element 2, and no read
  // has failed
  task automatic mbist_running(string label);
    mbist_wait_cycles(1600);
    for (int m = 0; m < MBIST_MEMORIES; m++)
      if (!capbuf_memory_test_pkg::select_a[m] || (m >= MBIST_BANKS && !capbuf_memory_test_pkg::select_b[m]) ||
          capbuf_memory_test_pkg::accesses[m] != capbuf_memory_test_pkg::accesses[0] ||
          capbuf_memory_test_pkg::accesses[m] < 1536)
        capbuf_log::error($sformatf("%s: memory %0d has selects %b%b and %0d accesses", label, m,
                                    capbuf_memory_test_pkg::select_a[m], capbuf_memory_test_pkg::select_b[m],
                                    capbuf_memory_test_pkg::accesses[m]));
    reg_expect(REG_MBIST_STATUS, MBIST_BUSY, {label, ": MBIST_STATUS"});
  endtask

  // A core reset of the minimum length in mid-test stops it. Every select
  // falls at once, and the status and results are cleared.
  task automatic mbist_stop(string label);
    capbuf_memory_fault none[$];
    @(posedge m_axis_aclk);
    #($urandom_range(1, 7));
    capbuf_memory_test_pkg::sequence_check = 0;
    core_rst_n = 1'b0;
    #1;
    if (capbuf_memory_test_pkg::any_select())
      capbuf_log::error($sformatf("%s: a select still high in core reset", label));
    #999;
    core_rst_n = 1'b1;
    after_core_reset();
    session.delete();
    monitor.forget_hold();
    place_faults(none);
    #1000;
    if (capbuf_memory_test_pkg::any_select())
      capbuf_log::error($sformatf("%s: a select high after the core reset", label));
    reg_expect(REG_MBIST_STATUS, 0, {label, ": MBIST_STATUS after the core reset"});
    for (int u = 0; u < MBIST_UNITS; u++)
      reg_expect(REG_MBIST_ADDRESS + 4 * u, 0, $sformatf("%s: MBIST_ADDRESS[%0d] after the core reset", label, u));
  endtask

  // Disabled ports that are no longer live
  task automatic close_ports();
    for (int p = 0; p < PORTS; p++)
      if (model.enabled(p))
        set_port(p, 0, int'(model.port_ctrl[p][2:1]), int'(model.port_ctrl[p][15:8]));
    for (int p = 0; p < PORTS; p++)
      wait_live(p, 0, 10000, "before the self-test");
    wait_idle();
    #2000;
  endtask

  // Frames on every port, then a readout checked against the model
  task automatic capture_round(string label);
    open_ports();
    clear_counters();
    arm();
    for (int p = 0; p < PORTS; p++) begin
      launch(new_frame(p, $urandom_range(40, 400)));
      launch(new_frame(p, $urandom_range(40, 400)));
    end
    drain();
    stop_capture();
    check_traffic(label);
    check_counters(label);
  endtask

  // ----------------------------------------------------------------------------
  // Clean self-test
  // ----------------------------------------------------------------------------
  task automatic test_mbist(bit slow_core);
    capbuf_memory_fault none[$];
    string              label;
    label = slow_core ? "self-test on ref_slow" : "self-test on ref_fast";
    if (slow_core) begin
      bring_up(1, 40.0, 1);
      fast_running = 0;
    end else begin
      bring_up(0, 8.0, 0);
    end
    reg_expect(REG_MBIST_STATUS, 0, "MBIST_STATUS at reset");
    for (int u = 0; u < MBIST_UNITS; u++)
      reg_expect(REG_MBIST_ADDRESS + 4 * u, 0, $sformatf("MBIST_ADDRESS[%0d] at reset", u));
    reg_write(REG_MBIST_CTRL, 0);
    reg_expect(REG_MBIST_STATUS, 0, "MBIST_STATUS after writing START = 0");

    mbist_round(label, none, slow_core ? 800.0e3 : 300.0e3);
    if (mbist_model.status != MBIST_DONE)
      capbuf_log::error("model: a fault-free run fails");
    if (!slow_core && mbist_cycles >= 0)
      $display("FIGURE mbist_cycles %0d", mbist_cycles);

    // The memories serve captures again, and the result holds
    capture_round({label, ", capture afterwards"});
    check_mbist_results({label, ", after the capture"});
  endtask

  // ----------------------------------------------------------------------------
  // Faults in the SRAM models
  // ----------------------------------------------------------------------------
  // Each kind goes into one bank and one buffer, and each port holds one
  // fault whose address it must report, unless the case is the order of its
  // two buffers. FAILED must hold exactly the faulty memories, and each unit
  // the model's first failing address.
  task automatic fault_round(string label, capbuf_memory_fault faults[$]);
    bit [15:0] expected;
    expected = '0;
    foreach (faults[f])
      expected[faults[f].memory] = 1;
    mbist_round(label, faults);
    if (mbist_model.status[31:16] != expected)
      capbuf_log::error($sformatf("model: FAILED 0x%04h, the faults are in 0x%04h", mbist_model.status[31:16],
                                  expected));
  endtask

  // Stuck-at 0 and 1, a cell that fails to rise or to fall, and two
  // addresses whose writes land in both
  task automatic test_mbist_faults_stuck();
    capbuf_memory_fault faults[$];
    bring_up(0, 8.0, 0);
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_0, 2, 137, 41));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_0, 11, 300, 7));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_1, 5, 402, 12));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_1, 14, 77, 30));
    faults.push_back(make_fault(capbuf_memory_test_pkg::NO_RISE, 6, 260, 5));
    faults.push_back(make_fault(capbuf_memory_test_pkg::NO_FALL, 9, 481, 18));
    faults.push_back(make_fault(capbuf_memory_test_pkg::ALIAS, 1, 58, 0, 313));
    faults.push_back(make_fault(capbuf_memory_test_pkg::ALIAS, 12, 455, 0, 200));
    fault_round("stuck-at, transition and alias faults", faults);
  endtask

  // A rising cell that sets its neighbour word and a cell written although
  // its mask bit blocks it. Both buffers of port 0 fail, the high one first,
  // which the port must name; both of port 2 fail in the same read, where
  // it names the low one; and banks fail at the last address and at 0.
  // Straight after the round before, the test goes on without a reset, so
  // that the results of its memories that are clean now must clear at the
  // start.
  task automatic test_mbist_faults_mask();
    capbuf_memory_fault faults[$];
    if (previous_test == "mbist_faults_stuck")
      reg_expect(REG_MBIST_STATUS, mbist_model.status, "results of the round before, held");
    else
      bring_up(0, 8.0, 0);
    faults.push_back(make_fault(capbuf_memory_test_pkg::COUPLING, 7, 95, 60));
    faults.push_back(make_fault(capbuf_memory_test_pkg::COUPLING, 10, 366, 3));
    faults.push_back(make_fault(capbuf_memory_test_pkg::MASK_LEAK, 3, 222, 8));
    faults.push_back(make_fault(capbuf_memory_test_pkg::MASK_LEAK, 15, 411, 20));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_1, 8, 450, 2));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_0, 9, 120, 1));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_0, 12, 250, 4));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_0, 13, 250, 6));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_1, 0, 511, 63));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_0, 4, 0, 0));
    fault_round("coupling, mask and buffer order faults", faults);
    if (mbist_model.address_register[8][12] != 1 || mbist_model.address_register[10][12] != 0)
      capbuf_log::error("model: the buffer cases do not name buffers 1 and 0");
  endtask

  // ----------------------------------------------------------------------------
  // Refused starts
  // ----------------------------------------------------------------------------
  // In each capture state but IDLE and DONE, with every port closed, and in
  // DONE while words of the readout are still on their way. The records and
  // the capture state survive, and a start in DONE returns the window,
  // trigger and read engine to reset while the configuration stays.
  task automatic test_mbist_refuse_frozen();
    int        freeze_addr;
    int        start_addr;
    int        expected_words;
    int        state;
    bit [31:0] value;
    realtime   finish;
    bring_up(0, 8.0, 0);
    set_stage(0, 4'b0010, 0, 1000);
    reg_write(REG_POST_COUNT, 100);
    reg_write(REG_PRE_DEPTH, 300);

    arm();
    mbist_refused("ARMED");
    open_ports();
    for (int i = 0; i < 2; i++)
      launch_spaced(new_frame(1, $urandom_range(100, 300)), 350);
    drain();
    reg_write(REG_CTRL, CMD_FORCE);
    for (int p = 0; p < PORTS; p++)
      launch(new_frame(p, $urandom_range(300, 600)));
    drain();
    wait_state(STATE_TRIGGERED, 5000, "after FORCE");
    close_ports();
    mbist_refused("TRIGGERED");
    stop_capture();
    mbist_refused("FROZEN");

    // Readout with a start in READOUT, then the stream held near its end
    reg_read(REG_FREEZE_ADDR, value);
    freeze_addr = int'(value[11:0]);
    reg_read(REG_START_ADDR, value);
    start_addr  = int'(value[11:0]);
    expected_words = (freeze_addr - start_addr) & (MEMORY_WORDS - 1);
    monitor.clear();
    monitor.readout_allowed = 1;
    reg_write(REG_CTRL, CMD_START);
    mbist_refused("READOUT", 0);
    while (monitor.words.size() < expected_words - 3)
      tick();
    monitor.stall_percent = 100;
    #3000;
    read_state(state);
    mbist_refused(state == STATE_DONE ? "DONE with words not transferred" : "READOUT, stream held");
    monitor.stall_percent = 0;
    finish = $realtime + 5000;
    while (monitor.words.size() < expected_words && $realtime < finish)
      tick();
    wait_state(STATE_DONE, 4000, "after readout");
    #100;
    monitor.readout_allowed = 0;
    scoreboard.parse(monitor.words, monitor.lasts);
    scoreboard.check_matched(session, 0, "records across refused starts");
    capbuf_log::info($sformatf("records across refused starts: %0d records, %0d words read",
                               scoreboard.records.size(), scoreboard.words_read));
    if (monitor.words.size() != expected_words)
      capbuf_log::error($sformatf("readout gave %0d words, expected %0d", monitor.words.size(), expected_words));

    // Accepted in DONE: capture state back to reset, configuration kept
    mbist_start();
    reg_expect(REG_STATUS, 0, "STATUS in the self-test", 32'h0000_0137);
    reg_expect(REG_POST_KEPT, 0, "POST_KEPT in the self-test");
    reg_expect(REG_TRIG_ADDR, 0, "TRIG_ADDR in the self-test");
    reg_expect(REG_FREEZE_ADDR, 0, "FREEZE_ADDR in the self-test");
    reg_expect(REG_START_ADDR, 0, "START_ADDR in the self-test");
    for (int k = 0; k < STAGES; k++)
      reg_expect(REG_TRIG_SEEN + REG_STAGE_STEP * k, 0, $sformatf("TRIG_SEEN[%0d] in the self-test", k));
    reg_expect(REG_TRIG_COUNT, 1000, "TRIG_COUNT[0] kept");
    reg_expect(REG_POST_COUNT, 100, "POST_COUNT kept");
    reg_expect(REG_PRE_DEPTH, 300, "PRE_DEPTH kept");
    mbist_running("start in DONE");
    mbist_stop("start in DONE");
  endtask

  // A 256-word record of port 1, granted while the capture is IDLE and the
  // port disabled and no longer live. Starts are written back to back from
  // then on and refused until the record has left, which takes one word per
  // core cycle. The first refused start therefore met the stream when it
  // came less than 256 cycles before the accepted one, and a second refused
  // start shows that it came before the stream's end.
  task automatic test_mbist_refuse_granted();
    capbuf_frame frame;
    longint      refused_first[$];
    longint      accepted_last;
    bring_up(0, 8.0, 0);
    set_port(1, 1);
    wait_live(1, 1, 5000, "port 1 enabled");
    frame = new_frame(1, 2040);
    launch(frame);
    wait_sent(frame);
    set_port(1, 0);
    wait_live(1, 0, 2000, "port 1 disabled");
    if (frame.words + 1 != 256)
      capbuf_log::error($sformatf("the record has %0d words, not 256", frame.words + 1));

    mbist_prepare();
    accepted_last = -1;
    repeat (60) begin
      apb_driver.write(REG_MBIST_CTRL, 1);
      check_wait(REG_MBIST_CTRL);
      if (apb_driver.abandoned)
        capbuf_log::error("START write abandoned");
      if (!apb_driver.error) begin
        accepted_last = apb_driver.last_cycle;
        break;
      end
      refused_first.push_back(apb_driver.first_cycle);
      if (capbuf_memory_test_pkg::any_select())
        capbuf_log::error("a refused start raised a select");
    end
    capbuf_log::info($sformatf("%0d starts refused from cycle %0d, one accepted up to %0d",
                               refused_first.size(), refused_first.size() > 0 ? refused_first[0] : -1,
                               accepted_last));
    if (accepted_last < 0 || refused_first.size() < 2 || refused_first[0] <= accepted_last - 256)
      capbuf_log::error("the starts did not meet the record in its stream");
    session.delete();
    uncounted.delete();
    if (accepted_last >= 0) begin
      mbist_started();
      mbist_running("start after the streamed record");
      mbist_stop("start after the streamed record");
    end
  endtask

  // A port enabled and live, a port enabled without a receive clock, and a
  // port with only an entry at its head
  task automatic test_mbist_refuse_port();
    capbuf_frame frame;
    bit [31:0]   value;
    bring_up(0, 8.0, 0);

    set_port(0, 1);
    wait_live(0, 1, 5000, "port 0 enabled");
    #100;
    mbist_refused("port 0 enabled and live");
    set_port(0, 0);
    wait_live(0, 0, 5000, "port 0 disabled");

    rx_running[2] = 0;
    #500;
    set_port(2, 1);
    #2000;
    reg_read(port_reg(2, REG_PORT_STATUS), value);
    if (value[0] || !value[2])
      capbuf_log::error($sformatf("PORT_STATUS 0x%0h of port 2 without a receive clock", value));
    mbist_refused("port 2 enabled, receive clock stopped");
    set_port(2, 0);
    rx_running[2] = 1;
    wait_live(2, 0, 5000, "port 2 disabled");

    // Port 1 disabled after its receive clock stopped in mid-frame: neither
    // enabled nor live, with the incomplete entry still at its head
    set_port(1, 1);
    wait_live(1, 1, 5000, "port 1 enabled");
    frame = new_frame(1, 1500);
    launch(frame);
    frame.expect_lost = 1;
    wait_started(frame);
    #2000;
    rx_running[1] = 0;
    #1000;
    set_port(1, 0);
    reg_read(port_reg(1, REG_PORT_STATUS), value);
    if (value[0] || !value[2])
      capbuf_log::error($sformatf("PORT_STATUS 0x%0h of port 1 stopped in mid-frame", value));
    mbist_refused("port 1 with an entry at its head");
    rx_running[1] = 1;
    wait_sent(frame);
    wait_live(1, 0, 5000, "port 1 after its frame");
    if (capbuf_memory_test_pkg::any_select())
      capbuf_log::error("a select high after the refused starts");

    close_ports();
    mbist_start();
    mbist_running("start after the refused starts");
    mbist_stop("start after the refused starts");
  endtask

  // Starts during the test, one right behind the accepted one and one a few
  // dozen cycles before BUSY falls
  task automatic test_mbist_refuse_running();
    capbuf_memory_fault none[$];
    bring_up(0, 8.0, 0);
    place_faults(none);
    mbist_model.run(none);
    mbist_start();
    reg_write(REG_MBIST_CTRL, 1, 1);
    mbist_wait_cycles(3000);
    reg_write(REG_MBIST_CTRL, 1, 1);
    reg_expect(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS after a start during the test");
    mbist_wait_cycles(MBIST_CYCLES - 60);
    reg_write(REG_MBIST_CTRL, 1, 1);
    mbist_wait(300.0e3, "starts during the test");
    check_mbist_run("starts during the test");
    check_mbist_results("starts during the test");
  endtask

  // ----------------------------------------------------------------------------
  // Requests in mid-test
  // ----------------------------------------------------------------------------
  // Writes to CTRL, MBIST_CTRL, PORT_CTRL and the rules are refused and leave
  // no trace; other writes and reads go on; an APB reset, receive resets and
  // a spell on the slow reference leave the test running.
  task automatic test_mbist_midtest();
    capbuf_memory_fault none[$];
    bring_up(0, 8.0, 0);
    reg_write(port_reg(2, REG_PORT_CTRL), {16'd0, 8'd3, 5'd0, 2'(ACTION_SLICE), 1'b0});
    set_rule(1, 4, 0, ACTION_DROP, 0, 20, 32'h1234_5678, 32'hFFFF_0000);
    reg_write(REG_PRE_DEPTH, 100);
    place_faults(none);
    mbist_model.run(none);
    mbist_start();
    mbist_wait_cycles(2000);

    reg_write(REG_CTRL, CMD_START, 1);
    reg_write(REG_CTRL, CMD_ARM, 1);
    reg_write(REG_CTRL, CMD_STOP, 1);
    reg_write(REG_CTRL, CMD_FORCE, 1);
    reg_write(REG_MBIST_CTRL, 1, 1);
    for (int p = 0; p < PORTS; p++)
      reg_write(port_reg(p, REG_PORT_CTRL), 32'h0000_0401, 1);
    reg_write(port_reg(2, REG_PORT_CTRL), 0, 1);
    reg_write(rule_reg(1, 4, REG_RULE_CTRL), 32'h0010_0001, 1);
    reg_write(rule_reg(1, 4, REG_RULE_VALUE), 32'hFFFF_FFFF, 1);
    reg_write(rule_reg(1, 4, REG_RULE_MASK), 0, 1);
    reg_write(rule_reg(3, 0, REG_RULE_VALUE), 32'h0000_00FF, 1);

    check_written(REG_PRE_DEPTH, 200, 200, "PRE_DEPTH written during the test");
    check_written(REG_IRQ_ENABLE, 5, 5, "IRQ_ENABLE written during the test");
    reg_write(REG_IRQ_ENABLE, 0);
    check_written(REG_TRIG_COUNT + REG_STAGE_STEP, 7, 7, "TRIG_COUNT written during the test");
    check_written(counter_reg(0, CNT_SEEN), 9, 0, "SEEN cleared during the test");
    reg_expect(REG_ID, ID_VALUE, "ID during the test");
    reg_expect(REG_STATUS, STATE_IDLE, "state during the test", 32'h7);
    reg_expect(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS during the test", 32'h3);
    reg_expect(port_reg(2, REG_PORT_STATUS), 0, "PORT_STATUS during the test", 32'h3);

    // APB reset
    apb.presetn = 1'b0;
    #1000;
    apb.presetn = 1'b1;
    #200;
    reg_expect(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS after an APB reset", 32'h3);

    // Receive resets
    set_rx_resets(0);
    #1000;
    set_rx_resets(1);
    #500;

    // The slow reference for a while
    switch_core_clock(1);
    #8000;
    switch_core_clock(0);
    reg_expect(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS after the clock switches", 32'h3);

    mbist_wait(300.0e3, "requests during the test");
    check_mbist_run("requests during the test");
    check_mbist_results("requests during the test");
    for (int p = 0; p < PORTS; p++)
      reg_expect(port_reg(p, REG_PORT_CTRL), model.port_ctrl[p], "PORT_CTRL after refused writes");
    reg_expect(rule_reg(1, 4, REG_RULE_CTRL), model.rule_ctrl[1][4], "RULE_CTRL after a refused write");
    reg_expect(rule_reg(1, 4, REG_RULE_VALUE), model.rule_value[1][4], "RULE_VALUE after a refused write");
    reg_expect(rule_reg(1, 4, REG_RULE_MASK), model.rule_mask[1][4], "RULE_MASK after a refused write");
    reg_expect(rule_reg(3, 0, REG_RULE_VALUE), 0, "RULE_VALUE of port 3 after a refused write");
    reg_expect(REG_STATUS, STATE_IDLE, "state after refused commands", 32'h7);
    capture_round("capture after the test");
  endtask

  // A core reset of the minimum length in mid-test, with failures already
  // flagged; everything is cleared, and a capture then runs as usual
  task automatic test_mbist_reset();
    capbuf_memory_fault faults[$];
    bit [31:0]          value;
    bring_up(0, 8.0, 0);
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_1, 0, 3, 10));
    faults.push_back(make_fault(capbuf_memory_test_pkg::STUCK_0, 15, 6, 9));
    place_faults(faults);
    mbist_model.run(faults);
    mbist_start();
    mbist_wait_cycles(5000);
    reg_read(REG_MBIST_STATUS, value);
    if (value[2:0] != (MBIST_BUSY | MBIST_FAIL) || value[31:16] != mbist_model.status[31:16])
      capbuf_log::error($sformatf("MBIST_STATUS 0x%08h before the reset", value));
    mbist_stop("core reset in the self-test");
    expect_reset_values("core reset in the self-test");
    calibrate();
    capture_round("capture after a core reset in the self-test");
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------
  // Each test runs in an initial block of its own and takes its turn in the
  // run's list. Verilator inlines every task into the process that calls
  // it, and one process that called all tests became a single C++ function
  // that took over ten minutes to compile. The test call stays inside an
  // if, because a fork at the top of such a block breaks Verilator's split
  // of the C++ function.

  // A run executes the tests below in turn, any other name the test alone
  function automatic void plan(string run);
    case (run)
      "workload": schedule = '{"workload"};
      "fast":     schedule = '{"fast", "mbist_fe", "margin_ports"};
      "release":  schedule = '{"release", "stale_words"};
      "depth":    schedule = '{"depth", "backlog"};
      "resets":   schedule = '{"resets", "mbist_reset", "reset_during_write", "reset_sfd"};
      "enable":   schedule = '{"enable", "loss_record", "loss_marker", "loss_return"};
      "trigger":  schedule = '{"trigger", "stream_rate"};
      "apb":      schedule = '{"apb", "mbist_refuse_frozen", "mbist_refuse_granted", "mbist_refuse_port",
                               "mbist_refuse_running", "mbist_midtest"};
      "select":   schedule = '{"select", "disable_lost"};
      "mbist":    schedule = '{"mbist", "mbist_faults_stuck", "mbist_faults_mask"};
      default:    schedule = '{run};
    endcase
    plan_list = schedule;
  endfunction

  // A test that is in the run waits for its turn, looking on the APB clock,
  // which runs in every test. A change that another test's process makes is
  // not seen reliably by Verilator as an event, once the sign-off probes
  // are bound in.
  task automatic take_turn(string name);
    bit planned;
    wait (test_begun);
    planned = 0;
    foreach (plan_list[i])
      if (plan_list[i] == name) planned = 1;
    if (!planned)
      wait (1'b0);
    while (current_test != name)
      @(posedge apb_pclk);
  endtask

  // Watchdog share of each test, about twice its own length
  function automatic real test_budget(string name);
    case (name)
      "traffic":              return 600.0e3;
      "workload":             return 300.0e3;
      "fast":                 return 800.0e3;
      "release":              return 600.0e3;
      "depth":                return 700.0e3;
      "backlog":              return 300.0e3;
      "resets":               return 600.0e3;
      "start":                return 250.0e3;
      "enable":               return 400.0e3;
      "trigger":              return 500.0e3;
      "stream_rate":          return 200.0e3;
      "apb":                  return 300.0e3;
      "select":               return 400.0e3;
      "mbist":                return 300.0e3;
      "mbist_fe":             return 1.2e6;
      "mbist_faults_stuck":   return 250.0e3;
      "mbist_faults_mask":    return 250.0e3;
      "mbist_refuse_frozen":  return 200.0e3;
      "mbist_refuse_granted": return 150.0e3;
      "mbist_refuse_port":    return 150.0e3;
      "mbist_refuse_running": return 250.0e3;
      "mbist_midtest":        return 300.0e3;
      "mbist_reset":          return 200.0e3;
      "reset_during_write":   return 60.0e3;
      "stale_words":          return 100.0e3;
      "loss_record":          return 100.0e3;
      "loss_marker":          return 120.0e3;
      "reset_sfd":            return 60.0e3;
      "loss_return":          return 40.0e3;
      "margin_ports":         return 250.0e3;
      "disable_lost":         return 40.0e3;
      default: return -1.0;
    endcase
  endfunction

  // Bench settings that a test may leave changed go back to their defaults
  task automatic next_test();
    previous_test = current_test;
    monitor.stall_percent = 0;
    fast_running          = 1;
    late_lines            = 0;
    foreach (rx_duty[p]) begin
      rx_duty[p]    = 0.5;
      rx_running[p] = 1;
    end
    if (schedule.size() == 0) begin
      test_ended = 1;
    end else begin
      current_test = schedule.pop_front();
      capbuf_log::info($sformatf("test %s", current_test));
    end
  endtask

  initial begin
    take_turn("traffic");
    if (current_test == "traffic") begin
      test_traffic();
      next_test();
    end
  end

  initial begin
    take_turn("workload");
    if (current_test == "workload") begin
      test_workload();
      next_test();
    end
  end

  initial begin
    take_turn("fast");
    if (current_test == "fast") begin
      test_fast();
      next_test();
    end
  end

  initial begin
    take_turn("release");
    if (current_test == "release") begin
      test_release();
      next_test();
    end
  end

  initial begin
    take_turn("depth");
    if (current_test == "depth") begin
      test_depth();
      next_test();
    end
  end

  initial begin
    take_turn("backlog");
    if (current_test == "backlog") begin
      test_backlog();
      next_test();
    end
  end

  initial begin
    take_turn("resets");
    if (current_test == "resets") begin
      test_resets();
      next_test();
    end
  end

  initial begin
    take_turn("start");
    if (current_test == "start") begin
      test_start();
      next_test();
    end
  end

  initial begin
    take_turn("enable");
    if (current_test == "enable") begin
      test_enable();
      next_test();
    end
  end

  initial begin
    take_turn("trigger");
    if (current_test == "trigger") begin
      test_trigger();
      next_test();
    end
  end

  initial begin
    take_turn("stream_rate");
    if (current_test == "stream_rate") begin
      test_stream_rate();
      next_test();
    end
  end

  initial begin
    take_turn("apb");
    if (current_test == "apb") begin
      test_apb();
      next_test();
    end
  end

  initial begin
    take_turn("select");
    if (current_test == "select") begin
      test_select();
      next_test();
    end
  end

  initial begin
    take_turn("mbist");
    if (current_test == "mbist") begin
      test_mbist(0);
      next_test();
    end
  end

  initial begin
    take_turn("mbist_fe");
    if (current_test == "mbist_fe") begin
      test_mbist(1);
      next_test();
    end
  end

  initial begin
    take_turn("mbist_faults_stuck");
    if (current_test == "mbist_faults_stuck") begin
      test_mbist_faults_stuck();
      next_test();
    end
  end

  initial begin
    take_turn("mbist_faults_mask");
    if (current_test == "mbist_faults_mask") begin
      test_mbist_faults_mask();
      next_test();
    end
  end

  initial begin
    take_turn("mbist_refuse_frozen");
    if (current_test == "mbist_refuse_frozen") begin
      test_mbist_refuse_frozen();
      next_test();
    end
  end

  initial begin
    take_turn("mbist_refuse_granted");
    if (current_test == "mbist_refuse_granted") begin
      test_mbist_refuse_granted();
      next_test();
    end
  end

  initial begin
    take_turn("mbist_refuse_port");
    if (current_test == "mbist_refuse_port") begin
      test_mbist_refuse_port();
      next_test();
    end
  end

  initial begin
    take_turn("mbist_refuse_running");
    if (current_test == "mbist_refuse_running") begin
      test_mbist_refuse_running();
      next_test();
    end
  end

  initial begin
    take_turn("mbist_midtest");
    if (current_test == "mbist_midtest") begin
      test_mbist_midtest();
      next_test();
    end
  end

  initial begin
    take_turn("mbist_reset");
    if (current_test == "mbist_reset") begin
      test_mbist_reset();
      next_test();
    end
  end

  initial begin
    take_turn("reset_during_write");
    if (current_test == "reset_during_write") begin
      test_reset_during_write();
      next_test();
    end
  end

  initial begin
    take_turn("stale_words");
    if (current_test == "stale_words") begin
      test_stale_words();
      next_test();
    end
  end

  initial begin
    take_turn("loss_record");
    if (current_test == "loss_record") begin
      test_loss_record();
      next_test();
    end
  end

  initial begin
    take_turn("loss_marker");
    if (current_test == "loss_marker") begin
      test_loss_marker();
      next_test();
    end
  end

  initial begin
    take_turn("loss_return");
    if (current_test == "loss_return") begin
      test_loss_return();
      next_test();
    end
  end

  initial begin
    take_turn("reset_sfd");
    if (current_test == "reset_sfd") begin
      test_reset_sfd();
      next_test();
    end
  end

  initial begin
    take_turn("margin_ports");
    if (current_test == "margin_ports") begin
      test_margin_ports();
      next_test();
    end
  end

  initial begin
    take_turn("disable_lost");
    if (current_test == "disable_lost") begin
      test_disable_lost();
      next_test();
    end
  end

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  // Resets start high and fall at 300 ns. The reset synchronizers have then
  // released, so their outputs fall too, and registers with an asynchronous
  // reset act on that edge even where their clock is gated off.
  initial begin
    core_rst_n  = 1'b1;
    apb.presetn = 1'b1;
    gmii0.rst_n = 1'b1;
    gmii1.rst_n = 1'b1;
    gmii2.rst_n = 1'b1;
    gmii3.rst_n = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", fast_period));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    // The start run powers up in test mode with scan_clk stopped, so the
    // first reset meets the simulator's start state unchanged
    plan(test_name);
    scan_phase = schedule.size() > 0 && schedule[0] == "start";

    gmii_vif[0] = gmii0;
    gmii_vif[1] = gmii1;
    gmii_vif[2] = gmii2;
    gmii_vif[3] = gmii3;
    timebase   = new();
    model      = new();
    core_clock = new(fast_period, slow_period);
    mbist_model = new();
    scoreboard = new();
    apb_driver = new(apb, apb_reply, axis);
    monitor    = new(axis, ready);
    apb_driver.idle_lines();
    ready.tready = 1'b0;
    foreach (gmii_driver[p]) begin
      gmii_driver[p] = new(p, gmii_vif[p], axis, timebase);
      gmii_driver[p].idle_lines();
    end

    #300;
    core_rst_n  = 1'b0;
    apb.presetn = 1'b0;
    gmii0.rst_n = 1'b0;
    gmii1.rst_n = 1'b0;
    gmii2.rst_n = 1'b0;
    gmii3.rst_n = 1'b0;

    watchdog_ns = 0.0;
    foreach (schedule[i]) begin
      if (test_budget(schedule[i]) < 0.0) begin
        capbuf_log::error($sformatf("unknown test %s", schedule[i]));
        schedule.delete();
        break;
      end
      watchdog_ns += test_budget(schedule[i]);
    end

    fork
      gmii_driver[0].run();
      gmii_driver[1].run();
      gmii_driver[2].run();
      gmii_driver[3].run();
      monitor.run();
      watchdog();
    join_none

    capbuf_log::info($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, fast_period));
    next_test();
    test_begun = 1;
    wait (test_ended);

    #1000;
    capbuf_log::info($sformatf("longest register access wait %0d APB cycles", longest_wait));
    if (capbuf_log::errors + capbuf_memory_test_pkg::errors != 0)
      $display("BENCH FAIL %0d errors", capbuf_log::errors + capbuf_memory_test_pkg::errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
