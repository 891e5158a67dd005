// ----------------------------------------------------------------------------
// mode_switch_tb.sv  Core clock switches and core resets under traffic
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module mode_switch_tb;

    localparam int      PORTS            = 4;
    localparam int      ROUND_FRAMES     = 3;
    localparam int      MAX_FRAMES       = 256;
    localparam realtime PHASE_LIMIT      = 4.35;
    localparam realtime RESET_LENGTH     = 1000.0;
    localparam realtime RESET_RECOVERY   = 1000.0;
    localparam realtime SETTLE_LIMIT     = 240.0;

    // +random_select runs random select changes in place of the ten switches
    bit random_select = $test$plusargs("random_select");

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // ref_fast at 8.70 ns keeps both phases of an ideal reference at the
    // 4.35 ns limit, which 115 MHz (8.696 ns) would already miss.
    realtime fast_period = 8.70;
    realtime slow_period = 40.0;

    logic       ref_fast_clk = 1'b0;
    logic       ref_slow_clk = 1'b0;
    logic       apb_pclk     = 1'b0;
    logic [3:0] rx_clk       = '0;
    logic       core_clk_sel = 1'b0;

    initial begin
        int period_ps;
        if ($value$plusargs("ref_fast_period_ps=%d", period_ps))
            fast_period = period_ps / 1000.0;
        $display("ref_fast_clk period %0.3f ns, ref_slow_clk period %0.3f ns", fast_period, slow_period);
        #0.7;
        forever #(fast_period / 2.0) ref_fast_clk = ~ref_fast_clk;
    end

    initial begin
        #1.9;
        forever #(slow_period / 2.0) ref_slow_clk = ~ref_slow_clk;
    end

    always #10.0 apb_pclk = ~apb_pclk;

    for (genvar port = 0; port < PORTS; port++) begin : g_rx_clock
        initial begin
            #(1.3 + 1.7 * port);
            forever #4.0 rx_clk[port] = ~rx_clk[port];
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        core_rst_n  = 1'b1;
    logic        apb_presetn = 1'b1;
    logic [3:0]  rx_rst_n    = '1;
    logic [7:0]  rxd   [PORTS];
    logic        rx_dv [PORTS];
    logic [11:0] apb_paddr   = '0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [31:0] apb_pwdata  = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire         m_axis_aclk;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    wire  [19:0] scan_out;

    initial begin
        for (int port = 0; port < PORTS; port++) begin
            rxd[port]   = '0;
            rx_dv[port] = 1'b0;
        end
    end

    capbuf dut (
        .gmii0_rx_clk   (rx_clk[0]),
        .gmii0_rx_rst_n (rx_rst_n[0]),
        .gmii0_rxd      (rxd[0]),
        .gmii0_rx_dv    (rx_dv[0]),
        .gmii0_rx_er    (1'b0),
        .gmii1_rx_clk   (rx_clk[1]),
        .gmii1_rx_rst_n (rx_rst_n[1]),
        .gmii1_rxd      (rxd[1]),
        .gmii1_rx_dv    (rx_dv[1]),
        .gmii1_rx_er    (1'b0),
        .gmii2_rx_clk   (rx_clk[2]),
        .gmii2_rx_rst_n (rx_rst_n[2]),
        .gmii2_rxd      (rxd[2]),
        .gmii2_rx_dv    (rx_dv[2]),
        .gmii2_rx_er    (1'b0),
        .gmii3_rx_clk   (rx_clk[3]),
        .gmii3_rx_rst_n (rx_rst_n[3]),
        .gmii3_rxd      (rxd[3]),
        .gmii3_rx_dv    (rx_dv[3]),
        .gmii3_rx_er    (1'b0),
        .m_axis_aclk    (m_axis_aclk),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .apb_pclk       (apb_pclk),
        .apb_presetn    (apb_presetn),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .irq            (irq),
        .ref_fast_clk   (ref_fast_clk),
        .ref_slow_clk   (ref_slow_clk),
        .core_clk_sel   (core_clk_sel),
        .core_rst_n     (core_rst_n),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Phase measurement
    // ------------------------------------------------------------------------

    // The core root is the output of the test mux behind the clock mux. The
    // forwarded clock is measured as well, since it leaves the core tree.
    // Phases count from the first edge after the power-on reset and run on
    // through every later reset.
    wire core_root = dut.\u_clock_mux.u_core_test_mux.u_cell .X;

    bit      measuring = 0;
    realtime root_high = 1.0e9;
    realtime root_low  = 1.0e9;
    realtime aclk_high = 1.0e9;
    realtime aclk_low  = 1.0e9;
    realtime root_last_phase = 0.0;
    realtime root_longest    = 0.0;
    realtime root_edge_time  = 0.0;
    realtime longest_pause   = 0.0;
    int      root_edges;
    int      short_phases;
    int      cut_phases = 0;

    // Rising edges of each reference
    int      fast_rises     = 0;
    int      slow_rises     = 0;
    realtime fast_rise_time;
    realtime slow_rise_time;

    always @(posedge ref_fast_clk) begin
        fast_rises++;
        fast_rise_time = $realtime;
    end

    always @(posedge ref_slow_clk) begin
        slow_rises++;
        slow_rise_time = $realtime;
    end

    task automatic check_phase(input string name, input logic level, input realtime phase,
                               inout realtime shortest_high, inout realtime shortest_low);
        // A level is the phase that has just ended
        if (level)
            shortest_high = phase < shortest_high ? phase : shortest_high;
        else
            shortest_low = phase < shortest_low ? phase : shortest_low;
        if (phase < PHASE_LIMIT - 0.0005) begin
            short_phases++;
            if (short_phases <= 10)
                $error("%s %s phase of %0.2f ns ending at %0.3f ns, under %0.2f ns", name,
                       level ? "high" : "low", phase, $realtime, PHASE_LIMIT);
        end

        // The cells have no delay, so a high phase is a whole high phase of
        // one reference and a low phase ends on a rising edge of one
        if (level ? !(phase > fast_period / 2.0 - 0.0005 && phase < fast_period / 2.0 + 0.0005)
                    && !(phase > slow_period / 2.0 - 0.0005 && phase < slow_period / 2.0 + 0.0005)
                  : fast_rise_time != $realtime && slow_rise_time != $realtime) begin
            cut_phases++;
            if (cut_phases <= 10)
                $error("%s %s phase of %0.2f ns ending at %0.3f ns, %s", name, level ? "high" : "low",
                       phase, $realtime, level ? "not a whole high phase of either reference"
                                               : "not ended by a reference rising edge");
        end
    endtask

    initial begin
        realtime last_edge;
        logic    level;
        root_edges   = 0;
        short_phases = 0;
        wait (measuring);
        level     = core_root;
        last_edge = $realtime;
        forever begin
            @(core_root);
            if ($isunknown(core_root)) begin
                $error("core clock root unknown at %0.3f ns", $realtime);
            end else if (core_root !== level) begin
                if (root_edges > 0) begin
                    check_phase("core root", level, $realtime - last_edge, root_high, root_low);
                    root_last_phase = $realtime - last_edge;
                    if (root_last_phase > root_longest)
                        root_longest = root_last_phase;
                end
                level          = core_root;
                last_edge      = $realtime;
                root_edge_time = $realtime;
                root_edges++;
            end
        end
    end

    initial begin
        realtime last_edge;
        logic    level;
        int      edges;
        wait (measuring);
        edges     = 0;
        level     = m_axis_aclk;
        last_edge = $realtime;
        forever begin
            @(m_axis_aclk);
            if ($isunknown(m_axis_aclk)) begin
                $error("m_axis_aclk unknown at %0.3f ns", $realtime);
            end else if (m_axis_aclk !== level) begin
                if (edges++ > 0)
                    check_phase("m_axis_aclk", level, $realtime - last_edge, aclk_high, aclk_low);
                level     = m_axis_aclk;
                last_edge = $realtime;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core reset checks
    // ------------------------------------------------------------------------

    int      resets         = 0;
    int      reset_errors   = 0;
    int      starts_first   = 0;
    int      starts_later   = 0;
    int      starts_changed = 0;
    realtime start_min[2]   = '{1.0e9, 1.0e9};
    realtime start_max[2]   = '{0.0, 0.0};
    realtime last_switch    = -1.0e6;

    task automatic reset_error(string message);
        reset_errors++;
        if (reset_errors <= 20)
            $error("%s", message);
    endtask

    // While core_rst_n is low, each clock may finish the cycle that the
    // assertion found, which is one rising edge at most and the falling edge
    // within one period of the reference that was running. It then stays low.
    wire [1:0]    watched      = {m_axis_aclk, core_root};
    string        watched_name[2] = '{"core root", "m_axis_aclk"};
    int           rises_in_reset[2];
    realtime      last_edge_in_reset[2];
    realtime      assert_time;
    realtime      stop_limit;

    for (genvar clock = 0; clock < 2; clock++) begin : g_stop
        always @(watched[clock]) begin
            if (measuring && core_rst_n === 1'b0) begin
                if (watched[clock] === 1'b1)
                    rises_in_reset[clock]++;
                last_edge_in_reset[clock] = $realtime;
            end
        end
    end

    always @(negedge core_rst_n) begin
        if (measuring) begin
            assert_time = $realtime;
            stop_limit  = $realtime - last_switch < 400.0 || core_clk_sel ? slow_period : fast_period;
            for (int clock = 0; clock < 2; clock++) begin
                rises_in_reset[clock]     = 0;
                last_edge_in_reset[clock] = $realtime;
            end
        end
    end

    always @(posedge core_rst_n) begin
        if (measuring) begin
            for (int clock = 0; clock < 2; clock++) begin
                if (rises_in_reset[clock] > 1 || watched[clock] !== 1'b0
                        || last_edge_in_reset[clock] > assert_time + stop_limit + 0.001)
                    reset_error($sformatf("%s ran on in core reset %0d: %0d rising edges, last edge %0.3f ns after the assertion at %0.3f ns, level %b at the release",
                                          watched_name[clock], resets, rises_in_reset[clock],
                                          last_edge_in_reset[clock] - assert_time, assert_time,
                                          watched[clock]));
            end
        end
    end

    // Each reference releases its reset synchronizer on its second rising
    // edge. With ref_fast selected, the fast side owns after the reset and
    // raises its enable on the falling edge that follows, so the core clock
    // starts on the third rising edge of ref_fast after the release. With
    // ref_slow selected, the fast side passes the token first, and the slow
    // side takes it through its two token synchronizer flops and raises its
    // enable on the falling edge after them, which is the fifth rising edge
    // of ref_slow. A release that meets an edge may take one more. When
    // core_clk_sel changes before the start, either reference may start the
    // clock, no earlier than those edges after the release and within the
    // settling bound of the change.
    localparam int      FAST_START = 3;
    localparam int      SLOW_START = 5;
    localparam realtime SETTLE_NS  = 240.0;

    always @(posedge core_rst_n) begin
        realtime release_time;
        logic    selected;
        int      fast_base;
        int      slow_base;
        bit      started;
        bit      fast_ok;
        bit      slow_ok;
        bit      by_slow;

        if (measuring && !random_select) begin
            release_time = $realtime;
            selected     = core_clk_sel;
            fast_base    = fast_rises - (fast_rise_time == release_time ? 1 : 0);
            slow_base    = slow_rises - (slow_rise_time == release_time ? 1 : 0);
            started      = 0;
            fork
                begin
                    @(posedge core_root);
                    started = 1;
                end
                #(7.0 * slow_period);
                wait (core_rst_n === 1'b0);
            join_any
            disable fork;

            if (core_clk_sel === selected) begin
                fast_ok = fast_rise_time == $realtime && (fast_rises - fast_base) inside {FAST_START, FAST_START + 1};
                slow_ok = slow_rise_time == $realtime && (slow_rises - slow_base) inside {SLOW_START, SLOW_START + 1};
                by_slow = selected;
            end else begin
                fast_ok = fast_rise_time == $realtime && fast_rises - fast_base >= FAST_START
                          && $realtime - last_switch <= SETTLE_NS;
                slow_ok = slow_rise_time == $realtime && slow_rises - slow_base >= SLOW_START
                          && $realtime - last_switch <= SETTLE_NS;
                by_slow = slow_ok;
            end
            if (!started) begin
                reset_error($sformatf("core clock did not start after the release at %0.3f ns",
                                      release_time));
            end else if (!(by_slow ? slow_ok : fast_ok)) begin
                reset_error($sformatf("core clock started %0.3f ns after the release at %0.3f ns, on rising edge %0d of ref_fast and %0d of ref_slow, %s selected",
                                      $realtime - release_time, release_time, fast_rises - fast_base,
                                      slow_rises - slow_base, selected ? "ref_slow" : "ref_fast"));
            end else if (core_clk_sel !== selected) begin
                starts_changed++;
            end else begin
                if ((selected ? slow_rises - slow_base - SLOW_START : fast_rises - fast_base - FAST_START) == 0)
                    starts_first++;
                else
                    starts_later++;
                if ($realtime - release_time < start_min[selected])
                    start_min[selected] = $realtime - release_time;
                if ($realtime - release_time > start_max[selected])
                    start_max[selected] = $realtime - release_time;
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB
    // ------------------------------------------------------------------------

    // Lines change on the falling edge, where pready is also looked at,
    // because it only changes after a rising edge. An access that meets a
    // core reset ends with pslverr, which is expected then.
    task automatic apb_access(input logic write, input logic [11:0] address,
                              input logic [31:0] value, output logic [31:0] data);
        int cycles       = 0;
        int resets_start = resets;
        bit in_reset     = !core_rst_n;
        @(negedge apb_pclk);
        apb_paddr   = address;
        apb_pwrite  = write;
        apb_pwdata  = value;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1) begin
            @(negedge apb_pclk);
            cycles++;
            if (cycles > 200) begin
                $error("APB access to 0x%03h not answered in 200 cycles", address);
                break;
            end
        end
        data = apb_prdata;
        in_reset |= !core_rst_n || resets != resets_start;
        if (apb_pslverr !== 1'b0 && !in_reset)
            $error("APB %s of 0x%03h ended with pslverr %b", write ? "write" : "read", address,
                   apb_pslverr);
        @(negedge apb_pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        apb_access(1'b1, address, value, unused);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_access(1'b0, address, '0, data);
    endtask

    localparam logic [11:0] CTRL        = 12'h004;
    localparam logic [11:0] STATUS      = 12'h008;
    localparam logic [11:0] PERF_WORDS  = 12'h028;
    localparam logic [11:0] FREEZE_ADDR = 12'h034;
    localparam logic [11:0] START_ADDR  = 12'h038;
    localparam logic [11:0] STALE       = 12'h080;
    localparam logic [11:0] PORT_BASE   = 12'h800;
    localparam logic [11:0] PORT_CTRL   = 12'h000;
    localparam logic [11:0] SEEN        = 12'h010;
    localparam logic [11:0] KEPT        = 12'h014;
    localparam logic [11:0] DROP_RULE   = 12'h018;
    localparam logic [11:0] DROP_FULL   = 12'h01c;
    localparam logic [11:0] LOST        = 12'h024;

    localparam logic [2:0] ARMED  = 3'd1;
    localparam logic [2:0] FROZEN = 3'd3;
    localparam logic [2:0] DONE   = 3'd5;

    function automatic logic [11:0] port_register(int port, logic [11:0] offset);
        return PORT_BASE + 12'(port * 12'h200) + offset;
    endfunction

    // A capture that a core reset cuts stops waiting at once
    bit capture_cut = 0;

    task automatic wait_state(input logic [2:0] state, input string what);
        logic [31:0] status;
        for (int poll = 0; poll < 2000; poll++) begin
            apb_read(STATUS, status);
            if (capture_cut || status[2:0] == state)
                return;
            #200;
        end
        $error("STATUS.STATE stayed at %0d while waiting for %s", status[2:0], what);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    typedef byte unsigned frame_bytes_t[$];

    // Bytes 0 and 1 name the port and the frame, so each record can be
    // traced back to the frame that made it.
    function automatic frame_bytes_t frame_content(int port, int frame_number, int length);
        frame_bytes_t content;
        logic [31:0]  crc = 32'hffff_ffff;
        for (int index = 0; index < length - 4; index++) begin
            byte unsigned value;
            case (index)
                0:       value = 8'(port);
                1:       value = 8'(frame_number);
                default: value = 8'(port * 61 + frame_number * 17 + index * 7);
            endcase
            content.push_back(value);
            crc ^= value;
            repeat (8)
                crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
        end
        crc = ~crc;
        for (int index = 0; index < 4; index++)
            content.push_back(crc[8 * index +: 8]);
        return content;
    endfunction

    int frame_length[PORTS][MAX_FRAMES];
    int next_frame  [PORTS];
    int round_first [PORTS];
    int kept_total  [PORTS];
    int traffic_running = 0;
    bit reading_out     = 0;
    int round_frames    = ROUND_FRAMES;
    int gap_min_ns      = 300;
    int gap_max_ns      = 2500;
    longint  sent_bits    = 0;
    realtime traffic_time = 0.0;

    // Preamble and SFD, the frame, then an inter-frame gap of at least 12
    // cycles; inputs change on the falling edge of the receive clock.
    task automatic send_frame(int port, int frame_number);
        frame_bytes_t content = frame_content(port, frame_number, frame_length[port][frame_number]);
        for (int index = 0; index < 8; index++) begin
            @(negedge rx_clk[port]);
            rx_dv[port] = 1'b1;
            rxd[port]   = index < 7 ? 8'h55 : 8'hd5;
        end
        foreach (content[index]) begin
            @(negedge rx_clk[port]);
            rxd[port] = content[index];
        end
        @(negedge rx_clk[port]);
        rx_dv[port] = 1'b0;
        rxd[port]   = 8'h00;
        repeat (12)
            @(negedge rx_clk[port]);
    endtask

    task automatic port_traffic(int port);
        traffic_running++;
        round_first[port] = next_frame[port];
        for (int count = 0; count < round_frames && !capture_cut; count++) begin
            #($urandom_range(gap_min_ns, gap_max_ns));
            if (capture_cut)
                break;
            send_frame(port, next_frame[port]);
            sent_bits += 8 * frame_length[port][next_frame[port]];
            next_frame[port]++;
        end
        traffic_running--;
    endtask

    // ------------------------------------------------------------------------
    // Switches
    // ------------------------------------------------------------------------

    int switches_to_slow    = 0;
    int switches_to_fast    = 0;
    int switches_in_readout = 0;
    int switches_in_traffic = 0;
    int switches_at_reset   = 0;

    task automatic toggle_select();
        core_clk_sel   = ~core_clk_sel;
        last_switch    = $realtime;
        if (core_clk_sel)
            switches_to_slow++;
        else
            switches_to_fast++;
    endtask

    // The core clock must stop for at most 4 cycles of each reference, and
    // run from the new one 600 ns after the switch.
    task automatic switch_clocks(int count, realtime interval);
        realtime pause_limit = 4.0 * fast_period + 4.0 * slow_period + 0.01;
        realtime expected;
        repeat (count) begin
            #(interval + $urandom_range(0, 400));
            toggle_select();
            root_longest = 0.0;
            if (reading_out)
                switches_in_readout++;
            if (traffic_running > 0)
                switches_in_traffic++;

            #600;
            expected = core_clk_sel ? slow_period / 2.0 : fast_period / 2.0;
            if (root_last_phase < expected - 0.01 || root_last_phase > expected + 0.01)
                $error("core root phase %0.3f ns 600 ns after the switch to %s, expected %0.3f ns",
                       root_last_phase, core_clk_sel ? "ref_slow" : "ref_fast", expected);
            if (root_longest > pause_limit)
                $error("core clock paused for %0.3f ns at a switch, limit %0.3f ns", root_longest,
                       pause_limit);
            if (root_longest > longest_pause)
                longest_pause = root_longest;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset points
    // ------------------------------------------------------------------------

    localparam bit FAST = 1'b0;
    localparam bit SLOW = 1'b1;
    localparam bit LOW  = 1'b0;
    localparam bit HIGH = 1'b1;

    localparam int BETWEEN = 0;
    localparam int TRAFFIC = 1;
    localparam int READOUT = 2;

    // An assertion during a switch changes core_clk_sel and waits switch_ns
    // before it looks for its phase. A release with late_ns changes
    // core_clk_sel that long after the release, while the enables start.
    typedef struct {
        bit      mode;
        bit      switching;
        realtime switch_ns;
        bit      assert_slow;
        bit      assert_high;
        real     assert_at;
        bit      release_sel;
        bit      release_high;
        real     release_at;
        realtime late_ns;
        int      cut;
    } reset_point_t;

    reset_point_t points[$];

    initial begin
        //                 mode  switch    assert             release            late   cut
        // Fast reference, each phase
        points.push_back('{FAST, 0, 0.0,   FAST, HIGH, 0.10,  FAST, LOW,  0.50,  0.0,   BETWEEN});
        points.push_back('{FAST, 0, 0.0,   FAST, HIGH, 0.50,  FAST, HIGH, 0.25,  0.0,   TRAFFIC});
        points.push_back('{FAST, 0, 0.0,   FAST, HIGH, 0.90,  FAST, LOW,  0.90,  0.0,   BETWEEN});
        points.push_back('{FAST, 0, 0.0,   FAST, LOW,  0.10,  FAST, HIGH, 0.75,  0.0,   READOUT});
        points.push_back('{FAST, 0, 0.0,   FAST, LOW,  0.50,  FAST, LOW,  0.10,  0.0,   BETWEEN});
        points.push_back('{FAST, 0, 0.0,   FAST, LOW,  0.90,  FAST, HIGH, 0.05,  0.0,   BETWEEN});
        points.push_back('{FAST, 0, 0.0,   FAST, HIGH, 0.00,  FAST, HIGH, 0.00,  0.0,   BETWEEN});
        // Slow reference, each phase
        points.push_back('{SLOW, 0, 0.0,   SLOW, HIGH, 0.05,  SLOW, LOW,  0.50,  0.0,   BETWEEN});
        points.push_back('{SLOW, 0, 0.0,   SLOW, HIGH, 0.50,  SLOW, HIGH, 0.90,  0.0,   TRAFFIC});
        points.push_back('{SLOW, 0, 0.0,   SLOW, HIGH, 0.95,  SLOW, LOW,  0.05,  0.0,   BETWEEN});
        points.push_back('{SLOW, 0, 0.0,   SLOW, LOW,  0.05,  SLOW, HIGH, 0.50,  0.0,   READOUT});
        points.push_back('{SLOW, 0, 0.0,   SLOW, LOW,  0.50,  SLOW, LOW,  0.95,  0.0,   BETWEEN});
        points.push_back('{SLOW, 0, 0.0,   SLOW, LOW,  0.95,  SLOW, HIGH, 0.10,  0.0,   BETWEEN});
        points.push_back('{SLOW, 0, 0.0,   SLOW, LOW,  0.00,  SLOW, HIGH, 0.00,  0.0,   BETWEEN});
        // Assertion while the enables hand over
        points.push_back('{FAST, 1, 0.0,   FAST, HIGH, 0.30,  SLOW, LOW,  0.30,  0.0,   BETWEEN});
        points.push_back('{FAST, 1, 10.0,  FAST, LOW,  0.60,  SLOW, HIGH, 0.60,  0.0,   BETWEEN});
        points.push_back('{FAST, 1, 5.0,   SLOW, HIGH, 0.40,  SLOW, LOW,  0.70,  0.0,   TRAFFIC});
        points.push_back('{FAST, 1, 0.0,   SLOW, LOW,  0.20,  FAST, HIGH, 0.40,  0.0,   BETWEEN});
        points.push_back('{SLOW, 1, 0.0,   SLOW, HIGH, 0.50,  FAST, HIGH, 0.40,  0.0,   BETWEEN});
        points.push_back('{SLOW, 1, 10.0,  FAST, LOW,  0.50,  FAST, LOW,  0.20,  0.0,   READOUT});
        points.push_back('{SLOW, 1, 30.0,  FAST, HIGH, 0.60,  SLOW, HIGH, 0.80,  0.0,   BETWEEN});
        // Release while the enables start
        points.push_back('{FAST, 0, 0.0,   FAST, HIGH, 0.70,  FAST, HIGH, 0.50,  12.0,  BETWEEN});
        points.push_back('{FAST, 0, 0.0,   FAST, LOW,  0.30,  FAST, LOW,  0.60,  30.0,  BETWEEN});
        points.push_back('{SLOW, 0, 0.0,   SLOW, HIGH, 0.80,  SLOW, LOW,  0.40,  30.0,  BETWEEN});
        points.push_back('{SLOW, 0, 0.0,   SLOW, LOW,  0.30,  SLOW, HIGH, 0.20,  50.0,  BETWEEN});
    end

    task automatic enter_phase(bit slow, bit high, real fraction);
        if (slow) begin
            if (high) @(posedge ref_slow_clk);
            else      @(negedge ref_slow_clk);
        end else begin
            if (high) @(posedge ref_fast_clk);
            else      @(negedge ref_fast_clk);
        end
        #((slow ? slow_period : fast_period) / 2.0 * fraction);
    endtask

    // Coverage: [assert or release][reference][phase], core_clk_sel at each
    // assertion and release, and assertions that found the enables between
    // the two steady states
    int phase_hits[2][2][2];
    int mode_hits[2][2];
    int handover_resets = 0;

    // The enables as the mux gates see them
    wire fast_enable = dut.\u_clock_mux.u_fast_gate .B;
    wire slow_enable = dut.\u_clock_mux.u_slow_gate .B;

    task automatic core_reset(int index);
        reset_point_t point = points[index];
        bit           settled;
        string        place;

        if (core_clk_sel != point.mode)
            switch_clocks(1, 0.0);
        #($urandom_range(0, 200));

        // Assertion
        if (point.switching) begin
            toggle_select();
            switches_at_reset++;
            #(point.switch_ns);
        end
        enter_phase(point.assert_slow, point.assert_high, point.assert_at);
        settled = core_clk_sel ? slow_enable === 1'b1 && fast_enable === 1'b0
                               : fast_enable === 1'b1 && slow_enable === 1'b0;
        place = reading_out ? " in readout" : traffic_running > 0 ? " in traffic" : "";
        core_rst_n  = 1'b0;
        capture_cut = 1;
        reading_out = 0;
        resets++;
        phase_hits[0][point.assert_slow][point.assert_slow ? ref_slow_clk : ref_fast_clk]++;
        mode_hits[0][core_clk_sel]++;
        if (point.switching) begin
            if (settled)
                reset_error($sformatf("core reset %0d was meant to meet the enables handing over, found them settled",
                                      resets));
            else
                handover_resets++;
        end

        // Release
        #(RESET_LENGTH);
        if (core_clk_sel != point.release_sel) begin
            toggle_select();
            switches_at_reset++;
            #(slow_period);
        end
        enter_phase(point.release_sel, point.release_high, point.release_at);
        core_rst_n = 1'b1;
        phase_hits[1][point.release_sel][point.release_sel ? ref_slow_clk : ref_fast_clk]++;
        mode_hits[1][core_clk_sel]++;
        $display("core reset %0d: asserted%s at %0.3f ns in the %s phase of %s, core root rose %0d times after it, released at %0.3f ns in the %s phase of %s%s%s",
                 resets, place, assert_time, point.assert_high ? "high" : "low",
                 point.assert_slow ? "ref_slow" : "ref_fast", rises_in_reset[0], $realtime,
                 point.release_high ? "high" : "low", point.release_sel ? "ref_slow" : "ref_fast",
                 point.switching ? ", asserted during a switch" : "",
                 point.late_ns > 0.0 ? ", switch after the release" : "");
        if (point.late_ns > 0.0) begin
            #(point.late_ns);
            toggle_select();
            switches_at_reset++;
        end
        #(RESET_RECOVERY);
    endtask

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    // tready is set on the falling edge for the next rising edge, so a word
    // counts when tvalid and the new tready are both 1 there.
    logic [63:0] stream_words[$];
    logic        stream_lasts[$];

    initial begin
        forever begin
            @(negedge m_axis_aclk);
            m_axis_tready = reading_out ? 1'($urandom_range(0, 1)) : 1'b0;
            if (m_axis_tready && m_axis_tvalid === 1'b1) begin
                stream_words.push_back(m_axis_tdata);
                stream_lasts.push_back(m_axis_tlast);
            end else if (m_axis_tready && m_axis_tvalid !== 1'b0) begin
                $error("m_axis_tvalid unknown at %0.3f ns", $realtime);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record check
    // ------------------------------------------------------------------------

    int records       = 0;
    int record_errors = 0;

    task automatic record_error(string message);
        record_errors++;
        if (record_errors <= 20)
            $error("%s", message);
    endtask

    // Only the frames sent since the capture was armed may appear, each
    // once and in order
    task automatic check_records(int round);
        int          index = 0;
        logic [31:0] last_stamp;
        int          last_port = -1;
        int          last_frame_number[PORTS];
        bit          frame_seen[PORTS][MAX_FRAMES];

        for (int port = 0; port < PORTS; port++)
            last_frame_number[port] = round_first[port] - 1;
        while (index < stream_words.size()) begin
            logic [63:0]  descriptor = stream_words[index];
            logic [31:0]  stamp      = descriptor[31:0];
            int           port       = descriptor[33:32];
            int           length     = descriptor[44:34];
            int           words      = descriptor[53:45];
            int           frame_number;
            frame_bytes_t expected;

            if ($isunknown(descriptor)) begin
                record_error($sformatf("round %0d: descriptor at word %0d is unknown: %h", round, index,
                                       descriptor));
                return;
            end
            if (index + words >= stream_words.size()) begin
                record_error($sformatf("round %0d: record at word %0d ends past the stream", round, index));
                return;
            end
            frame_number = stream_words[index + 1][15:8];
            records++;

            // Serial stamp order, equal stamps in port order
            if (last_port >= 0) begin
                logic [31:0] step = stamp - last_stamp;
                if (step[31] || (step == 0 && port <= last_port))
                    record_error($sformatf("round %0d: record of port %0d, stamp 0x%08h, follows port %0d, stamp 0x%08h",
                                           round, port, stamp, last_port, last_stamp));
            end
            last_stamp = stamp;
            last_port  = port;

            // The frame behind the record
            if (frame_number < round_first[port] || frame_number >= next_frame[port]
                    || stream_words[index + 1][7:0] != 8'(port)) begin
                record_error($sformatf("round %0d: record of port %0d names no frame of this capture: %h",
                                       round, port, stream_words[index + 1]));
                index += words + 1;
                continue;
            end
            if (frame_seen[port][frame_number])
                record_error($sformatf("round %0d: frame %0d of port %0d appears twice", round,
                                       frame_number, port));
            frame_seen[port][frame_number] = 1;
            if (frame_number <= last_frame_number[port])
                record_error($sformatf("round %0d: frame %0d of port %0d after frame %0d", round,
                                       frame_number, port, last_frame_number[port]));
            last_frame_number[port] = frame_number;

            expected = frame_content(port, frame_number, frame_length[port][frame_number]);
            if (length != expected.size() || words != (expected.size() + 7) / 8
                    || descriptor[63:54] != '0)
                record_error($sformatf("round %0d: frame %0d of port %0d: descriptor %h, %0d bytes sent",
                                       round, frame_number, port, descriptor, expected.size()));
            for (int word = 0; word <= words; word++) begin
                if (stream_lasts[index + word] !== (word == words))
                    record_error($sformatf("round %0d: frame %0d of port %0d: m_axis_tlast %b on word %0d of %0d",
                                           round, frame_number, port, stream_lasts[index + word], word,
                                           words));
            end
            for (int offset = 0; offset < 8 * words; offset++) begin
                byte unsigned actual = stream_words[index + 1 + offset / 8][8 * (offset % 8) +: 8];
                byte unsigned wanted = offset < expected.size() ? expected[offset] : 8'h00;
                if (actual !== wanted) begin
                    record_error($sformatf("round %0d: frame %0d of port %0d: byte %0d is %h, sent %h",
                                           round, frame_number, port, offset, actual, wanted));
                    break;
                end
            end
            index += words + 1;
        end

        for (int port = 0; port < PORTS; port++)
            for (int frame_number = round_first[port]; frame_number < next_frame[port]; frame_number++)
                if (!frame_seen[port][frame_number])
                    record_error($sformatf("round %0d: frame %0d of port %0d is lost", round, frame_number,
                                           port));
    endtask

    // ------------------------------------------------------------------------
    // Captures
    // ------------------------------------------------------------------------

    int rounds_checked = 0;
    int rounds_cut     = 0;

    // Every port enabled with the default action keep, as a core reset
    // leaves them disabled
    task automatic enable_ports();
        logic [31:0] value;
        for (int port = 0; port < PORTS; port++) begin
            apb_write(port_register(port, PORT_CTRL), 32'h1);
            kept_total[port] = 0;
        end
        for (int poll = 0; poll < 100; poll++) begin
            apb_read(STATUS, value);
            if (value[15:12] == 4'hf)
                break;
            #100;
        end
        if (value[15:12] != 4'hf)
            $error("ports not live: STATUS 0x%08h", value);
    endtask

    // Arm, traffic with a switch, freeze, readout with a switch, check. A
    // capture with a reset point cuts it at that point instead, in traffic
    // or in readout, and is not checked. The random run leaves the switches
    // to its select process and cuts with a reset of its own.
    task automatic capture(int cut, int reset_index);
        int          round = rounds_checked + rounds_cut + 1;
        realtime     traffic_start;
        logic [31:0] freeze_address;
        logic [31:0] start_address;
        logic [31:0] perf_words;
        int          written_words;
        int          expected_words;

        stream_words.delete();
        stream_lasts.delete();
        capture_cut = 0;
        apb_write(CTRL, 32'h1);
        wait_state(ARMED, "ARMED");

        traffic_start = $realtime;
        fork
            if (cut == BETWEEN && !random_select)
                switch_clocks(1, 800.0);
            if (cut == TRAFFIC) begin
                if (random_select) begin
                    #($urandom_range(2000, 40000));
                    random_reset();
                end else begin
                    #($urandom_range(1000, 2500));
                    core_reset(reset_index);
                end
            end
            port_traffic(0);
            port_traffic(1);
            port_traffic(2);
            port_traffic(3);
        join
        traffic_time += $realtime - traffic_start;
        if (capture_cut) begin
            rounds_cut++;
            return;
        end

        // From ref_slow the core writes fewer bytes per second than four
        // gigabit ports deliver, so the freeze waits until every record
        // is written.
        written_words = 0;
        for (int port = 0; port < PORTS; port++)
            for (int frame_number = round_first[port]; frame_number < next_frame[port]; frame_number++)
                written_words += (frame_length[port][frame_number] + 7) / 8 + 1;
        for (int poll = 0; poll < 200; poll++) begin
            apb_read(PERF_WORDS, perf_words);
            if (perf_words == written_words)
                break;
            #500;
        end
        if (perf_words != written_words)
            record_error($sformatf("round %0d: PERF_WORDS %0d after the traffic, %0d words sent", round,
                                   perf_words, written_words));

        // Readout at half rate, so that it outlasts a switch
        apb_write(CTRL, 32'h4);
        wait_state(FROZEN, "FROZEN");
        apb_read(FREEZE_ADDR, freeze_address);
        apb_read(START_ADDR, start_address);
        expected_words = (freeze_address[11:0] - start_address[11:0]) & 12'hfff;
        reading_out = 1;
        apb_write(CTRL, 32'h2);
        fork
            if (cut == BETWEEN && !random_select)
                switch_clocks(1, 1000.0);
            if (cut == READOUT) begin
                if (random_select) begin
                    #($urandom_range(200, 4000));
                    random_reset();
                end else begin
                    #($urandom_range(200, 500));
                    core_reset(reset_index);
                end
            end
            wait_state(DONE, "DONE");
        join
        if (capture_cut) begin
            rounds_cut++;
            return;
        end
        #500;
        reading_out = 0;
        #500;

        check_records(round);
        if (stream_words.size() != expected_words)
            record_error($sformatf("round %0d: %0d words streamed, F - S gives %0d", round,
                                   stream_words.size(), expected_words));
        for (int port = 0; port < PORTS; port++) begin
            logic [31:0] seen, kept, drop_rule, drop_full, lost, stale;
            kept_total[port] += next_frame[port] - round_first[port];
            apb_read(port_register(port, SEEN), seen);
            apb_read(port_register(port, KEPT), kept);
            apb_read(port_register(port, DROP_RULE), drop_rule);
            apb_read(port_register(port, DROP_FULL), drop_full);
            apb_read(port_register(port, LOST), lost);
            apb_read(STALE + 12'(4 * port), stale);
            if (seen != kept_total[port] || kept != kept_total[port] || drop_rule != 0
                    || drop_full != 0 || lost != 0 || stale != 0)
                record_error($sformatf("round %0d: port %0d SEEN %0d KEPT %0d DROP_RULE %0d DROP_FULL %0d LOST %0d STALE %0d, %0d frames kept since the core reset",
                                       round, port, seen, kept, drop_rule, drop_full, lost, stale,
                                       kept_total[port]));
        end
        rounds_checked++;
    endtask

    // ------------------------------------------------------------------------
    // Random select
    // ------------------------------------------------------------------------

    localparam int      MIN_CHANGES = 200;
    localparam int      NO_RESET    = 3;
    localparam realtime TOLERANCE   = 0.0005;

    bit      select_changing = 0;
    int      select_changes  = 0;
    realtime interval_min    = 1.0e9;
    realtime interval_max    = 0.0;
    int      returns[2]      = '{0, 0};

    // One interval in three is drawn from 10 to 150 ns, so that the select
    // often returns while the hand-over it started is under way
    task automatic change_select();
        realtime interval;
        while (select_changing) begin
            if ($urandom_range(0, 2) == 0)
                interval = $urandom_range(10000, 150000) / 1000.0;
            else
                interval = $urandom_range(1000, 600000) / 1000.0;
            #(interval);
            if (!select_changing)
                break;
            if (select_changes > 0) begin
                interval_min = interval < interval_min ? interval : interval_min;
                interval_max = interval > interval_max ? interval : interval_max;
                if (interval >= 10.0 && interval <= 150.0)
                    returns[!core_clk_sel]++;
            end
            toggle_select();
            select_changes++;
        end
    endtask

    // Enable flop outputs
    wire fast_enable_net = dut.\u_clock_mux.fast_enable ;
    wire slow_enable_net = dut.\u_clock_mux.slow_enable ;

    logic    fast_enable_last = 1'b0;
    logic    slow_enable_last = 1'b0;
    int      enable_rises[2]  = '{0, 0};
    int      enable_overlaps  = 0;
    int      enable_unknown   = 0;
    realtime overlap_start    = 0.0;
    realtime overlap_longest  = 0.0;

    always @(fast_enable_net or slow_enable_net) begin
        if (measuring && random_select) begin
            if ($isunknown({fast_enable_net, slow_enable_net})) begin
                enable_unknown++;
                if (enable_unknown <= 10)
                    $error("u_clock_mux enables unknown at %0.3f ns: fast_enable %b, slow_enable %b",
                           $realtime, fast_enable_net, slow_enable_net);
            end else begin
                if (fast_enable_net && !fast_enable_last)
                    enable_rises[0]++;
                if (slow_enable_net && !slow_enable_last)
                    enable_rises[1]++;
                if (fast_enable_net && slow_enable_net && !(fast_enable_last && slow_enable_last)) begin
                    enable_overlaps++;
                    overlap_start = $realtime;
                    if (enable_overlaps <= 10)
                        $error("u_clock_mux.fast_enable and u_clock_mux.slow_enable high together at %0.3f ns, core_clk_sel %b since %0.3f ns",
                               $realtime, core_clk_sel, last_switch);
                end
                if (!(fast_enable_net && slow_enable_net) && fast_enable_last && slow_enable_last
                        && $realtime - overlap_start > overlap_longest)
                    overlap_longest = $realtime - overlap_start;
                fast_enable_last = fast_enable_net;
                slow_enable_last = slow_enable_net;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Settling after a change
    // ------------------------------------------------------------------------

    int      settle_windows[2] = '{0, 0};
    int      settle_edges      = 0;
    int      settle_errors     = 0;
    realtime settle_longest[2] = '{0.0, 0.0};

    task automatic settle_error(string message);
        settle_errors++;
        if (settle_errors <= 10)
            $error("%s", message);
    endtask

    // A run on the selected reference starts at a rising edge of that
    // reference and goes on while every phase is half its period. Once
    // core_clk_sel and core_rst_n have held still for SETTLE_LIMIT, the core
    // root must be in such a run until the next change or assertion. The
    // state is rechecked after each wake-up, since a change in the time
    // step of an edge can come before the wait.
    initial begin
        realtime changed;
        realtime deadline;
        realtime half;
        realtime run_start;
        realtime previous;
        realtime timer;
        bit      selected;
        bit      quiet;
        bit      done;
        int      woken;
        string   name;

        wait (measuring);
        while (random_select) begin
            if (core_rst_n !== 1'b1)
                @(posedge core_rst_n);
            changed   = $realtime;
            deadline  = changed + SETTLE_LIMIT;
            selected  = core_clk_sel;
            half      = (selected ? slow_period : fast_period) / 2.0;
            name      = selected ? "ref_slow" : "ref_fast";
            run_start = -1.0;
            previous  = root_edge_time;
            quiet     = 0;
            done      = 0;

            while (!done) begin
                if (core_clk_sel !== selected || core_rst_n !== 1'b1)
                    break;
                if (!quiet)
                    timer = deadline - $realtime;
                else if (run_start < 0.0)
                    timer = 2.0 * TOLERANCE;
                else
                    timer = previous + half + 2.0 * TOLERANCE - $realtime;
                if (timer < 2.0 * TOLERANCE)
                    timer = 2.0 * TOLERANCE;
                fork
                    begin
                        @(core_root);
                        woken = 1;
                    end
                    begin
                        @(core_clk_sel or negedge core_rst_n);
                        woken = 2;
                    end
                    begin
                        #(timer);
                        woken = 3;
                    end
                join_any
                disable fork;

                if (woken == 2)
                    break;
                if (woken == 3) begin
                    if (!quiet && $realtime >= deadline - TOLERANCE) begin
                        quiet = 1;
                        settle_windows[selected]++;
                    end else if (quiet) begin
                        settle_error($sformatf("core root not settled on %s at %0.3f ns, %0.3f ns after the last change or release at %0.3f ns: last edge at %0.3f ns, level %b",
                                               name, $realtime, $realtime - changed, changed, previous,
                                               core_root));
                        done = 1;
                    end
                    continue;
                end

                // A core root edge
                if (core_root === 1'b1) begin
                    if ((selected ? slow_rise_time : fast_rise_time) != $realtime)
                        run_start = -1.0;
                    else if (run_start < 0.0 || $realtime - previous > half + TOLERANCE
                             || $realtime - previous < half - TOLERANCE)
                        run_start = $realtime;
                end else if (core_root === 1'b0) begin
                    if ($realtime - previous > half + TOLERANCE || $realtime - previous < half - TOLERANCE)
                        run_start = -1.0;
                end else begin
                    run_start = -1.0;
                end
                if (quiet) begin
                    if (run_start < 0.0 || run_start > deadline + TOLERANCE) begin
                        settle_error($sformatf("core root not settled on %s at %0.3f ns, %0.3f ns after the last change or release at %0.3f ns: %s edge after a phase of %0.3f ns",
                                               name, $realtime, $realtime - changed, changed,
                                               core_root === 1'b1 ? "rising" : "falling", $realtime - previous));
                        done = 1;
                    end else begin
                        settle_edges++;
                        if (run_start - changed > settle_longest[selected])
                            settle_longest[selected] = run_start - changed;
                    end
                end
                previous = $realtime;
            end

            // After an error, wait for the next change or assertion
            if (done && core_clk_sel === selected && core_rst_n === 1'b1)
                @(core_clk_sel or negedge core_rst_n);
        end
    end

    // ------------------------------------------------------------------------
    // Random core resets
    // ------------------------------------------------------------------------

    int random_resets             = 0;
    int resets_asserted_at_change = 0;
    int resets_released_at_change = 0;

    // Every second reset is asserted exactly at a change of the select
    // process, and every other pair is released at one, so such a release
    // comes 1 us to 1.6 us after the assertion
    task automatic random_reset();
        bit      assert_at_change  = random_resets % 2 == 0;
        bit      release_at_change = random_resets / 2 % 2 == 0;
        string   place;
        realtime asserted;

        if (assert_at_change)
            @(core_clk_sel);
        place       = reading_out ? " in readout" : traffic_running > 0 ? " in traffic" : "";
        core_rst_n  = 1'b0;
        capture_cut = 1;
        reading_out = 0;
        resets++;
        random_resets++;
        asserted = $realtime;
        if (assert_at_change)
            resets_asserted_at_change++;

        #(RESET_LENGTH);
        if (release_at_change)
            @(core_clk_sel);
        core_rst_n = 1'b1;
        if (release_at_change)
            resets_released_at_change++;
        $display("core reset %0d: asserted%s at %0.3f ns%s, core root rose %0d times after it, released at %0.3f ns%s",
                 resets, place, asserted, assert_at_change ? " with a select change" : "",
                 rises_in_reset[0], $realtime, release_at_change ? " with a select change" : "");
        #(RESET_RECOVERY);
    endtask

    // ------------------------------------------------------------------------
    // Random sequence
    // ------------------------------------------------------------------------

    // Captures with the select process running throughout, some cut by a
    // core reset in traffic or in readout, some followed by one. The
    // frames are shorter and further apart than in the ten-switch run, so
    // that about 0.3 Gb/s reach the core, which the slow core carries
    // through the pauses of the hand-overs.
    task automatic random_sequence();
        int plan[$] = '{NO_RESET, NO_RESET, NO_RESET, NO_RESET, BETWEEN, BETWEEN, BETWEEN, BETWEEN,
                        TRAFFIC, TRAFFIC, READOUT, READOUT};

        for (int port = 0; port < PORTS; port++)
            for (int frame_number = 0; frame_number < MAX_FRAMES; frame_number++)
                frame_length[port][frame_number] = $urandom_range(64, 192);
        round_frames = 4;
        gap_min_ns   = 4000;
        gap_max_ns   = 16000;

        select_changing = 1;
        fork
            change_select();
        join_none

        plan.shuffle();
        foreach (plan[index]) begin
            if (plan[index] == TRAFFIC || plan[index] == READOUT) begin
                capture(plan[index], -1);
            end else begin
                capture(BETWEEN, -1);
                if (plan[index] == NO_RESET)
                    continue;
                #($urandom_range(0, 4000));
                random_reset();
            end
            enable_ports();
        end
        capture(BETWEEN, -1);
        select_changing = 0;

        // ------------------------------------------------------------
        // Results
        // ------------------------------------------------------------

        if (select_changes < MIN_CHANGES || returns[0] < 20 || returns[1] < 20)
            $error("%0d select changes, %0d returns to ref_fast and %0d to ref_slow, at least %0d and 20 each wanted",
                   select_changes, returns[0], returns[1], MIN_CHANGES);
        if (settle_windows[0] < 20 || settle_windows[1] < 20)
            $error("%0d settled windows on ref_fast and %0d on ref_slow, at least 20 each wanted",
                   settle_windows[0], settle_windows[1]);
        if (random_resets < 8 || resets_asserted_at_change < 2 || resets_released_at_change < 2)
            $error("%0d core resets, %0d asserted and %0d released at a select change", random_resets,
                   resets_asserted_at_change, resets_released_at_change);
        if (rounds_checked < 8)
            $error("only %0d captures checked", rounds_checked);
        if (root_edges < 1000)
            $error("only %0d edges at the core root", root_edges);

        $display("RESULT random select: %0d changes, %0d to ref_slow and %0d to ref_fast, %0.3f to %0.3f ns apart, %0d returns within 10 to 150 ns in hand-overs to ref_slow and %0d to ref_fast",
                 select_changes, switches_to_slow, switches_to_fast, interval_min, interval_max, returns[0],
                 returns[1]);
        $display("RESULT random select: %0d core root edges, %0d phases under %0.2f ns and %0d cut phases at the root and m_axis_aclk, core root min high %0.3f ns low %0.3f ns, m_axis_aclk min high %0.3f ns low %0.3f ns",
                 root_edges, short_phases, PHASE_LIMIT, cut_phases, root_high, root_low, aclk_high, aclk_low);
        $display("RESULT random select: fast_enable rose %0d times and slow_enable %0d times, high together %0d times, longest %0.3f ns, %0d unknown",
                 enable_rises[0], enable_rises[1], enable_overlaps, overlap_longest, enable_unknown);
        $display("RESULT random select: %0d captures checked, %0d cut by a core reset, %0d records, %0d record errors, %0.3f Gb/s offered on four ports",
                 rounds_checked, rounds_cut, records, record_errors, sent_bits / traffic_time);
        $display("RESULT random select: %0d windows on ref_fast and %0d on ref_slow checked from %0.0f ns after the last change or release, %0d edges, %0d settling errors, run on the selected reference from %0.3f ns at most on ref_fast and %0.3f ns on ref_slow",
                 settle_windows[0], settle_windows[1], SETTLE_LIMIT, settle_edges, settle_errors,
                 settle_longest[0], settle_longest[1]);
        $display("RESULT random select: %0d core resets of %0.0f ns or more, %0d asserted and %0d released at a select change, %0d reset errors",
                 random_resets, RESET_LENGTH, resets_asserted_at_change, resets_released_at_change,
                 reset_errors);
        $display("FIGURE random_core_root_min_high_ns %0.3f", root_high);
        $display("FIGURE random_core_root_min_low_ns %0.3f", root_low);
        $display("FIGURE random_m_axis_aclk_min_high_ns %0.3f", aclk_high);
        $display("FIGURE random_m_axis_aclk_min_low_ns %0.3f", aclk_low);
        $display("FIGURE random_settle_fast_ns %0.3f", settle_longest[0]);
        $display("FIGURE random_settle_slow_ns %0.3f", settle_longest[1]);
        $display("FIGURE random_simulated_us %0.1f", $realtime / 1000.0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        for (int port = 0; port < PORTS; port++) begin
            next_frame[port] = 0;
            for (int frame_number = 0; frame_number < MAX_FRAMES; frame_number++)
                frame_length[port][frame_number] = $urandom_range(64, 400);
        end

        // Every reset at its minimum length with the clocks running
        #50;
        core_rst_n  = 1'b0;
        apb_presetn = 1'b0;
        rx_rst_n    = '0;
        #(RESET_LENGTH);
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
        rx_rst_n    = '1;
        #1;
        measuring   = 1;
        #500;
        enable_ports();

        // Between two core resets there is always a checked capture. A reset
        // point that cuts a capture runs in a second one.
        if (random_select) begin
            random_sequence();
            $display("RESULT end of run");
            $finish;
        end

        foreach (points[index]) begin
            capture(BETWEEN, -1);
            if (points[index].cut == BETWEEN)
                core_reset(index);
            else
                capture(points[index].cut, index);
            enable_ports();
        end
        capture(BETWEEN, -1);

        // ------------------------------------------------------------
        // Results
        // ------------------------------------------------------------

        for (int edge_kind = 0; edge_kind < 2; edge_kind++)
            for (int slow = 0; slow < 2; slow++)
                for (int level = 0; level < 2; level++)
                    if (phase_hits[edge_kind][slow][level] < 2)
                        reset_error($sformatf("%0d core resets %s in the %s phase of %s, at least 2 wanted",
                                              phase_hits[edge_kind][slow][level],
                                              edge_kind ? "released" : "asserted", level ? "high" : "low",
                                              slow ? "ref_slow" : "ref_fast"));
        if (mode_hits[0][0] == 0 || mode_hits[0][1] == 0 || mode_hits[1][0] == 0 || mode_hits[1][1] == 0)
            reset_error("core resets do not cover both values of core_clk_sel at assertion and release");
        if (resets < 20 || handover_resets < 4 || starts_first + starts_later + starts_changed != resets)
            reset_error($sformatf("%0d core resets, %0d during a switch, %0d clean starts", resets,
                                  handover_resets, starts_first + starts_later + starts_changed));
        if (rounds_checked != resets + 1)
            record_error($sformatf("%0d captures checked for %0d core resets", rounds_checked, resets));
        if (switches_to_slow < 10 || switches_to_fast < 10 || switches_in_traffic < 10
                || switches_in_readout < 10)
            $error("%0d switches to ref_slow and %0d to ref_fast, %0d during traffic, %0d during readout",
                   switches_to_slow, switches_to_fast, switches_in_traffic, switches_in_readout);

        $display("RESULT %0d switches to ref_slow, %0d to ref_fast, %0d during traffic, %0d during readout, %0d at core resets",
                 switches_to_slow, switches_to_fast, switches_in_traffic, switches_in_readout,
                 switches_at_reset);
        $display("RESULT %0d core resets, %0d during a switch, starts on reference edge %0d (ref_fast) or %0d (ref_slow) after %0d, one edge later after %0d, after a change of core_clk_sel after %0d, %0d reset errors",
                 resets, handover_resets, FAST_START, SLOW_START, starts_first, starts_later, starts_changed, reset_errors);
        $display("RESULT core clock start after a release, ref_fast %0.3f to %0.3f ns, ref_slow %0.3f to %0.3f ns",
                 start_min[0], start_max[0], start_min[1], start_max[1]);
        $display("RESULT %0d captures checked, %0d cut by a core reset, %0d records, %0d record errors",
                 rounds_checked, rounds_cut, records, record_errors);
        $display("RESULT %0d core root edges, %0d phases under %0.2f ns and %0d cut phases at the root and m_axis_aclk",
                 root_edges, short_phases, PHASE_LIMIT, cut_phases);
        $display("RESULT %0d core resets, %0d switches, core root min high %0.3f ns low %0.3f ns, m_axis_aclk min high %0.3f ns low %0.3f ns",
                 resets, switches_to_slow + switches_to_fast, root_high, root_low, aclk_high, aclk_low);
        $display("FIGURE core_root_min_high_ns %0.3f", root_high);
        $display("FIGURE core_root_min_low_ns %0.3f", root_low);
        $display("FIGURE m_axis_aclk_min_high_ns %0.3f", aclk_high);
        $display("FIGURE m_axis_aclk_min_low_ns %0.3f", aclk_low);
        $display("FIGURE core_root_longest_pause_ns %0.3f", longest_pause);
        $display("FIGURE core_resets %0d", resets);
        if (root_edges < 1000)
            $error("only %0d edges at the core root", root_edges);
        $display("RESULT end of run");
        $finish;
    end

endmodule
