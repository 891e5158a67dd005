// ----------------------------------------------------------------------------
// mode_switch_tb.sv  Core clock switches under traffic and readout
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module mode_switch_tb;

    localparam int      PORTS            = 4;
    localparam int      FRAMES           = 8;
    localparam int      SWITCHES         = 20;
    localparam int      READOUT_SWITCHES = 6;
    localparam realtime PHASE_LIMIT      = 4.35;
    localparam realtime RESET_LENGTH     = 1000.0;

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
    // Phases count from the first edge after the reset.
    wire core_root = dut.\u_clock_mux.u_core_test_mux.u_cell .X;

    bit      measuring = 0;
    realtime root_high = 1.0e9;
    realtime root_low  = 1.0e9;
    realtime aclk_high = 1.0e9;
    realtime aclk_low  = 1.0e9;
    realtime root_last_phase = 0.0;
    realtime root_longest    = 0.0;
    realtime longest_pause   = 0.0;
    int      root_edges;
    int      short_phases;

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
                level     = core_root;
                last_edge = $realtime;
                root_edges++;
            end
        end
    end

    initial begin
        realtime last_edge;
        logic    level;
        int      edges = 0;
        wait (measuring);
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
    // APB
    // ------------------------------------------------------------------------

    // Lines change on the falling edge, where pready is also looked at,
    // because it only changes after a rising edge.
    task automatic apb_access(input logic write, input logic [11:0] address,
                              input logic [31:0] value, output logic [31:0] data);
        int cycles = 0;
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
        if (apb_pslverr !== 1'b0)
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

    task automatic wait_state(input logic [2:0] state, input string what);
        logic [31:0] status;
        for (int poll = 0; poll < 2000; poll++) begin
            apb_read(STATUS, status);
            if (status[2:0] == state)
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

    int frame_length[PORTS][FRAMES];
    bit frame_seen  [PORTS][FRAMES];
    int traffic_running = 0;
    bit reading_out     = 0;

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
        for (int frame_number = 0; frame_number < FRAMES; frame_number++) begin
            #($urandom_range(300, 2500));
            send_frame(port, frame_number);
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

    // The core clock must stop for at most 4 cycles of each reference, and
    // run from the new one 600 ns after the switch.
    task automatic switch_clocks(int count, realtime interval);
        realtime pause_limit = 4.0 * fast_period + 4.0 * slow_period + 0.01;
        realtime expected;
        repeat (count) begin
            #(interval + $urandom_range(0, 400));
            core_clk_sel = ~core_clk_sel;
            root_longest = 0.0;
            if (core_clk_sel)
                switches_to_slow++;
            else
                switches_to_fast++;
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

    int records;
    int record_errors;

    task automatic record_error(string message);
        record_errors++;
        if (record_errors <= 20)
            $error("%s", message);
    endtask

    task automatic check_records();
        int          index = 0;
        logic [31:0] last_stamp;
        int          last_port = -1;
        int          last_frame_number[PORTS] = '{-1, -1, -1, -1};

        records       = 0;
        record_errors = 0;
        while (index < stream_words.size()) begin
            logic [63:0]  descriptor = stream_words[index];
            logic [31:0]  stamp      = descriptor[31:0];
            int           port       = descriptor[33:32];
            int           length     = descriptor[44:34];
            int           words      = descriptor[53:45];
            int           frame_number;
            frame_bytes_t expected;

            if ($isunknown(descriptor)) begin
                record_error($sformatf("descriptor at word %0d is unknown: %h", index, descriptor));
                return;
            end
            if (index + words >= stream_words.size()) begin
                record_error($sformatf("record at word %0d ends past the stream", index));
                return;
            end
            frame_number = stream_words[index + 1][15:8];
            records++;

            // Serial stamp order, equal stamps in port order
            if (last_port >= 0) begin
                logic [31:0] step = stamp - last_stamp;
                if (step[31] || (step == 0 && port <= last_port))
                    record_error($sformatf("record %0d (port %0d, stamp 0x%08h) follows port %0d, stamp 0x%08h",
                                           records, port, stamp, last_port, last_stamp));
            end
            last_stamp = stamp;
            last_port  = port;

            // The frame behind the record
            if (frame_number >= FRAMES || stream_words[index + 1][7:0] != 8'(port)) begin
                record_error($sformatf("record %0d of port %0d names no frame sent: %h", records, port,
                                       stream_words[index + 1]));
                index += words + 1;
                continue;
            end
            if (frame_seen[port][frame_number])
                record_error($sformatf("frame %0d of port %0d appears twice", frame_number, port));
            frame_seen[port][frame_number] = 1;
            if (frame_number <= last_frame_number[port])
                record_error($sformatf("frame %0d of port %0d after frame %0d", frame_number, port,
                                       last_frame_number[port]));
            last_frame_number[port] = frame_number;

            expected = frame_content(port, frame_number, frame_length[port][frame_number]);
            if (length != expected.size() || words != (expected.size() + 7) / 8
                    || descriptor[63:54] != '0)
                record_error($sformatf("frame %0d of port %0d: descriptor %h, %0d bytes sent",
                                       frame_number, port, descriptor, expected.size()));
            for (int word = 0; word <= words; word++) begin
                if (stream_lasts[index + word] !== (word == words))
                    record_error($sformatf("frame %0d of port %0d: m_axis_tlast %b on word %0d of %0d",
                                           frame_number, port, stream_lasts[index + word], word, words));
            end
            for (int offset = 0; offset < 8 * words; offset++) begin
                byte unsigned actual = stream_words[index + 1 + offset / 8][8 * (offset % 8) +: 8];
                byte unsigned wanted = offset < expected.size() ? expected[offset] : 8'h00;
                if (actual !== wanted) begin
                    record_error($sformatf("frame %0d of port %0d: byte %0d is %h, sent %h",
                                           frame_number, port, offset, actual, wanted));
                    break;
                end
            end
            index += words + 1;
        end

        for (int port = 0; port < PORTS; port++)
            for (int frame_number = 0; frame_number < FRAMES; frame_number++)
                if (!frame_seen[port][frame_number])
                    record_error($sformatf("frame %0d of port %0d is lost", frame_number, port));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        logic [31:0] freeze_address;
        logic [31:0] start_address;
        int          expected_words;

        for (int port = 0; port < PORTS; port++)
            for (int frame_number = 0; frame_number < FRAMES; frame_number++)
                frame_length[port][frame_number] = $urandom_range(64, 400);

        // Every reset at its minimum length with the clocks running
        #50;
        core_rst_n  = 1'b0;
        apb_presetn = 1'b0;
        rx_rst_n    = '0;
        #(RESET_LENGTH);
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
        rx_rst_n    = '1;
        measuring   = 1;
        #500;

        // Every port enabled with the default action keep, then armed
        for (int port = 0; port < PORTS; port++)
            apb_write(port_register(port, PORT_CTRL), 32'h1);
        for (int poll = 0; poll < 100; poll++) begin
            apb_read(STATUS, value);
            if (value[15:12] == 4'hf)
                break;
            #100;
        end
        if (value[15:12] != 4'hf)
            $error("ports not live: STATUS 0x%08h", value);
        apb_write(CTRL, 32'h1);
        wait_state(ARMED, "ARMED");

        // Traffic on all ports while the core clock switches
        fork
            switch_clocks(SWITCHES - READOUT_SWITCHES, 1500.0);
            port_traffic(0);
            port_traffic(1);
            port_traffic(2);
            port_traffic(3);
        join
        #3000;

        // Readout at half rate, so that it outlasts the remaining switches
        apb_write(CTRL, 32'h4);
        wait_state(FROZEN, "FROZEN");
        apb_read(FREEZE_ADDR, freeze_address);
        apb_read(START_ADDR, start_address);
        expected_words = (freeze_address[11:0] - start_address[11:0]) & 12'hfff;
        reading_out = 1;
        apb_write(CTRL, 32'h2);
        fork
            switch_clocks(READOUT_SWITCHES, 1000.0);
            wait_state(DONE, "DONE");
        join
        #500;
        reading_out = 0;
        #1000;

        // ------------------------------------------------------------
        // Results
        // ------------------------------------------------------------

        check_records();
        if (stream_words.size() != expected_words)
            record_error($sformatf("%0d words streamed, F - S gives %0d", stream_words.size(),
                                   expected_words));
        for (int port = 0; port < PORTS; port++) begin
            logic [31:0] seen, kept, drop_rule, drop_full, lost, stale;
            apb_read(port_register(port, SEEN), seen);
            apb_read(port_register(port, KEPT), kept);
            apb_read(port_register(port, DROP_RULE), drop_rule);
            apb_read(port_register(port, DROP_FULL), drop_full);
            apb_read(port_register(port, LOST), lost);
            apb_read(STALE + 12'(4 * port), stale);
            $display("RESULT port %0d SEEN %0d KEPT %0d DROP_RULE %0d DROP_FULL %0d LOST %0d STALE %0d",
                     port, seen, kept, drop_rule, drop_full, lost, stale);
            if (seen != FRAMES || kept != FRAMES || drop_rule != 0 || drop_full != 0 || lost != 0
                    || stale != 0)
                record_error($sformatf("port %0d counters differ from %0d frames kept", port, FRAMES));
        end

        if (switches_to_slow != SWITCHES / 2 || switches_to_fast != SWITCHES / 2
                || switches_in_readout != READOUT_SWITCHES)
            $error("%0d switches to ref_slow and %0d to ref_fast, %0d during readout",
                   switches_to_slow, switches_to_fast, switches_in_readout);
        $display("RESULT %0d switches to ref_slow, %0d to ref_fast, %0d during traffic, %0d during readout",
                 switches_to_slow, switches_to_fast, switches_in_traffic, switches_in_readout);
        $display("RESULT %0d records of %0d frames in %0d words, S %0d, F %0d, %0d record errors",
                 records, PORTS * FRAMES, stream_words.size(), start_address[11:0],
                 freeze_address[11:0], record_errors);
        $display("RESULT %0d core root edges, %0d phases under %0.2f ns at the root and m_axis_aclk",
                 root_edges, short_phases, PHASE_LIMIT);
        $display("FIGURE core_root_min_high_ns %0.3f", root_high);
        $display("FIGURE core_root_min_low_ns %0.3f", root_low);
        $display("FIGURE m_axis_aclk_min_high_ns %0.3f", aclk_high);
        $display("FIGURE m_axis_aclk_min_low_ns %0.3f", aclk_low);
        $display("FIGURE core_root_longest_pause_ns %0.3f", longest_pause);
        if (root_edges < 1000)
            $error("only %0d edges at the core root", root_edges);
        $display("RESULT end of run");
        $finish;
    end

endmodule
