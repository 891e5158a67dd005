// ----------------------------------------------------------------------------
// capbuf_registers.sv  Core register block and port register bus
// ----------------------------------------------------------------------------

module capbuf_registers #(
    parameter int RULES = 12
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  link_ready,
    input  logic                  scan_en,
    input  logic                  request,
    input  logic                  request_write,
    input  logic [11:2]           request_address,
    input  logic [31:0]           request_wdata,
    output logic                  acknowledge,
    output logic [31:0]           response_rdata,
    output logic                  response_error,
    output logic [3:0]            cfg_valid,
    output logic                  cfg_write,
    output logic [6:0]            cfg_addr,
    output logic [31:0]           cfg_wdata,
    input  logic [3:0]            cfg_done,
    input  logic [3:0][31:0]      cfg_rdata,
    input  logic [3:0]            cfg_error,
    input  logic [2:0]            state,
    input  logic [1:0]            trigger_stage,
    input  logic                  post_short,
    input  logic [3:0]            live,
    input  logic [3:0]            enabled,
    input  logic [3:0]            head_valid,
    input  logic                  engine_idle,
    input  logic                  output_empty,
    input  logic                  record_busy,
    input  logic [15:0]           post_kept,
    input  logic [11:0]           trigger_address,
    input  logic [11:0]           freeze_address,
    input  logic [11:0]           start_address,
    input  logic [3:0][15:0]      trig_seen,
    input  logic [31:0]           perf_words,
    input  logic [31:0]           perf_busy,
    input  logic [3:0]            stale_event,
    input  logic                  trigger_event,
    input  logic                  freeze_event,
    input  logic                  done_event,
    input  logic [47:0]           time_count,
    output logic                  cmd_arm,
    output logic                  cmd_start,
    output logic                  cmd_stop,
    output logic                  cmd_force,
    output logic [11:0]           pre_depth,
    output logic [15:0]           post_count,
    output logic [3:0][3:0]       trig_ports,
    output logic [3:0][RULES-1:0] trig_rules,
    output logic [3:0][15:0]      trig_count,
    output logic                  time_load,
    output logic [47:0]           time_load_value,
    output logic                  irq_level,
    output logic                  mbist_start,
    input  logic                  mbist_busy,
    input  logic                  mbist_done,
    input  logic [15:0]           mbist_failed,
    output logic [2:0]            mbist_bank_select,
    input  logic [8:0]            mbist_bank_address,
    input  logic [3:0][8:0]       mbist_port_address,
    input  logic [3:0]            mbist_port_buffer
);

    localparam logic [31:0] ID_VALUE  = 32'h4342_0100;
    localparam logic [11:0] DEPTH_MAX = 12'd2560;

    localparam logic [2:0] IDLE      = 3'd0;
    localparam logic [2:0] ARMED     = 3'd1;
    localparam logic [2:0] TRIGGERED = 3'd2;
    localparam logic [2:0] FROZEN    = 3'd3;
    localparam logic [2:0] DONE      = 3'd5;

    localparam logic [4:0] PORT_RULE_0 = 5'h08;

    // Word offsets of the top registers
    localparam logic [5:0] REG_ID           = 6'h00;
    localparam logic [5:0] REG_CTRL         = 6'h01;
    localparam logic [5:0] REG_STATUS       = 6'h02;
    localparam logic [5:0] REG_IRQ_ENABLE   = 6'h03;
    localparam logic [5:0] REG_IRQ_STATUS   = 6'h04;
    localparam logic [5:0] REG_PRE_DEPTH    = 6'h05;
    localparam logic [5:0] REG_POST_COUNT   = 6'h06;
    localparam logic [5:0] REG_POST_KEPT    = 6'h07;
    localparam logic [5:0] REG_TIME_LO      = 6'h08;
    localparam logic [5:0] REG_TIME_HI      = 6'h09;
    localparam logic [5:0] REG_PERF_WORDS   = 6'h0a;
    localparam logic [5:0] REG_PERF_BUSY    = 6'h0b;
    localparam logic [5:0] REG_TRIG_ADDR    = 6'h0c;
    localparam logic [5:0] REG_FREEZE_ADDR  = 6'h0d;
    localparam logic [5:0] REG_START_ADDR   = 6'h0e;
    localparam logic [5:0] REG_MBIST_CTRL   = 6'h30;
    localparam logic [5:0] REG_MBIST_STATUS = 6'h31;
    localparam logic [5:0] REG_MBIST_UNIT   = 6'h34;

    // ------------------------------------------------------------------------
    // Request handshake, core side
    // ------------------------------------------------------------------------

    logic [2:0] request_stages;
    logic       request_sync;
    logic       port_busy;
    logic [1:0] port_select;
    logic       pending;
    logic       port_access;
    logic       port_refused;
    logic       top_access;
    logic       port_finish;

    // Three stages, one more than link_ready has, so that a link reset is
    // seen before the APB side's cleared request toggle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_stages <= '0;
        end else if (!link_ready) begin
            request_stages <= '0;
        end else begin
            request_stages <= {request_stages[1:0], request};
        end
    end

    assign request_sync = request_stages[2];

    assign pending     = (request_sync != acknowledge) && !port_busy && link_ready;
    assign port_access = pending && request_address[11] && !port_refused;
    assign top_access  = pending && !request_address[11];
    assign port_finish = port_busy && cfg_done[port_select];

    // ------------------------------------------------------------------------
    // Writes held off by the self-test
    // ------------------------------------------------------------------------

    // A port's PORT_CTRL and rule writes are answered here with an error
    // while the test runs, and never reach the port
    logic       test_running;
    logic [6:0] port_word;
    logic [4:0] port_rule;
    logic       port_protected;

    assign test_running   = mbist_busy || mbist_start;
    assign port_word      = request_address[8:2];
    assign port_rule      = port_word[6:2] - PORT_RULE_0;
    assign port_protected = (port_word == '0)
                            || ((port_word[6:2] >= PORT_RULE_0) && (32'(port_rule) < RULES) && (port_word[1:0] != 2'd3));
    assign port_refused   = pending && request_address[11] && request_write && test_running && port_protected;

    // ------------------------------------------------------------------------
    // Top register decode
    // ------------------------------------------------------------------------

    logic       top_mapped;
    logic [5:0] word;
    logic [5:0] read_word;
    logic [1:0] read_wait;
    logic       read_pending;
    logic       locked;
    logic       write;
    logic       read;
    logic       stage_register;
    logic [1:0] stage_index;
    logic [1:0] stage_field;
    logic [3:0] command;
    logic       command_single;
    logic       command_allowed;
    logic       top_error;

    assign top_mapped     = request_address[10:8] == '0;
    assign word           = request_address[7:2];
    assign write          = top_access && top_mapped && request_write;
    assign read           = top_access && top_mapped && !request_write;
    assign locked         = (state == ARMED) || (state == TRIGGERED);
    assign stage_register = word[5:4] == 2'b01;
    assign stage_index    = word[3:2];
    assign stage_field    = word[1:0];
    assign command        = request_wdata[3:0];
    assign command_single = (command & (command - 4'd1)) == '0;

    always_comb begin
        command_allowed = 1'b1;
        if (command[0]) begin
            command_allowed = (state == IDLE) || (state == FROZEN) || (state == DONE);
        end else if (command[1]) begin
            command_allowed = state == FROZEN;
        end else if (command[2]) begin
            command_allowed = locked;
        end else if (command[3]) begin
            command_allowed = state == ARMED;
        end
    end

    // A self-test start is taken only while nothing can reach a memory
    logic start_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ready <= 1'b0;
        end else begin
            start_ready <= ((state == IDLE) || (state == DONE)) && engine_idle && output_empty
                           && (enabled == '0) && (live == '0) && (head_valid == '0) && !record_busy;
        end
    end

    always_comb begin
        top_error = 1'b0;
        if (write) begin
            if (word == REG_CTRL) begin
                top_error = !command_single || !command_allowed || test_running;
            end else if (word == REG_MBIST_CTRL) begin
                top_error = test_running || (request_wdata[0] && !start_ready);
            end else if ((word == REG_PRE_DEPTH) || (word == REG_POST_COUNT)) begin
                top_error = locked;
            end else if (stage_register && (stage_field != 2'd3)) begin
                top_error = locked;
            end
        end
    end

    logic write_ctrl;
    logic write_mbist_ctrl;
    logic write_irq_enable;
    logic write_irq_status;
    logic write_pre_depth;
    logic write_post_count;
    logic write_time_low;
    logic write_time_high;
    logic read_time_low;

    assign write_ctrl       = write && !top_error && (word == REG_CTRL);
    assign write_mbist_ctrl = write && !top_error && (word == REG_MBIST_CTRL);
    assign write_irq_enable = write && (word == REG_IRQ_ENABLE);
    assign write_irq_status = write && (word == REG_IRQ_STATUS);
    assign write_pre_depth  = write && !top_error && (word == REG_PRE_DEPTH);
    assign write_post_count = write && !top_error && (word == REG_POST_COUNT);
    assign write_time_low   = write && (word == REG_TIME_LO);
    assign write_time_high  = write && (word == REG_TIME_HI);
    assign read_time_low    = read && !read_pending && (read_word == REG_TIME_LO);

    // ------------------------------------------------------------------------
    // Commands and time load
    // ------------------------------------------------------------------------

    logic [31:0] time_low_written;
    logic [15:0] time_high_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_arm     <= 1'b0;
            cmd_start   <= 1'b0;
            cmd_stop    <= 1'b0;
            cmd_force   <= 1'b0;
            time_load   <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            cmd_arm     <= write_ctrl && command[0];
            cmd_start   <= write_ctrl && command[1];
            cmd_stop    <= write_ctrl && command[2];
            cmd_force   <= write_ctrl && command[3];
            time_load   <= write_time_high;
            mbist_start <= write_mbist_ctrl && request_wdata[0];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic       irq_enable_clock;
    logic       depth_clock;
    logic       post_clock;
    logic       time_low_clock;
    logic       time_high_clock;
    logic       time_held_clock;
    logic [2:0] irq_enable;
    logic [2:0] irq_status;

    capbuf_clock_gate u_irq_enable_gate (
        .clk     (clk),
        .enable  (write_irq_enable),
        .scan_en (scan_en),
        .gclk    (irq_enable_clock)
    );

    capbuf_clock_gate u_depth_gate (
        .clk     (clk),
        .enable  (write_pre_depth),
        .scan_en (scan_en),
        .gclk    (depth_clock)
    );

    capbuf_clock_gate u_post_gate (
        .clk     (clk),
        .enable  (write_post_count),
        .scan_en (scan_en),
        .gclk    (post_clock)
    );

    capbuf_clock_gate u_time_low_gate (
        .clk     (clk),
        .enable  (write_time_low),
        .scan_en (scan_en),
        .gclk    (time_low_clock)
    );

    capbuf_clock_gate u_time_high_gate (
        .clk     (clk),
        .enable  (write_time_high),
        .scan_en (scan_en),
        .gclk    (time_high_clock)
    );

    capbuf_clock_gate u_time_held_gate (
        .clk     (clk),
        .enable  (read_time_low),
        .scan_en (scan_en),
        .gclk    (time_held_clock)
    );

    always_ff @(posedge irq_enable_clock or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= '0;
        end else begin
            irq_enable <= request_wdata[2:0];
        end
    end

    always_ff @(posedge depth_clock or negedge rst_n) begin
        if (!rst_n) begin
            pre_depth <= '0;
        end else if (request_wdata[11:0] > DEPTH_MAX) begin
            pre_depth <= DEPTH_MAX;
        end else begin
            pre_depth <= request_wdata[11:0];
        end
    end

    always_ff @(posedge post_clock or negedge rst_n) begin
        if (!rst_n) begin
            post_count <= '0;
        end else begin
            post_count <= request_wdata[15:0];
        end
    end

    always_ff @(posedge time_low_clock or negedge rst_n) begin
        if (!rst_n) begin
            time_low_written <= '0;
        end else begin
            time_low_written <= request_wdata;
        end
    end

    always_ff @(posedge time_high_clock or negedge rst_n) begin
        if (!rst_n) begin
            time_load_value <= '0;
        end else begin
            time_load_value <= {request_wdata[15:0], time_low_written};
        end
    end

    always_ff @(posedge time_held_clock or negedge rst_n) begin
        if (!rst_n) begin
            time_high_held <= '0;
        end else begin
            time_high_held <= time_count[47:32];
        end
    end

    // Trigger stages
    for (genvar k = 0; k < 4; k++) begin : g_stage
        logic             ports_clock;
        logic             rules_clock;
        logic             count_clock;
        logic             stage_write;
        logic [3:0]       ports;
        logic [RULES-1:0] rules;
        logic [15:0]      count;

        assign stage_write = write && !top_error && stage_register && (stage_index == 2'(k));

        capbuf_clock_gate u_ports_gate (
            .clk     (clk),
            .enable  (stage_write && (stage_field == 2'd0)),
            .scan_en (scan_en),
            .gclk    (ports_clock)
        );

        capbuf_clock_gate u_rules_gate (
            .clk     (clk),
            .enable  (stage_write && (stage_field == 2'd1)),
            .scan_en (scan_en),
            .gclk    (rules_clock)
        );

        capbuf_clock_gate u_count_gate (
            .clk     (clk),
            .enable  (stage_write && (stage_field == 2'd2)),
            .scan_en (scan_en),
            .gclk    (count_clock)
        );

        always_ff @(posedge ports_clock or negedge rst_n) begin
            if (!rst_n) begin
                ports <= '0;
            end else begin
                ports <= request_wdata[3:0];
            end
        end

        always_ff @(posedge rules_clock or negedge rst_n) begin
            if (!rst_n) begin
                rules <= '0;
            end else begin
                rules <= request_wdata[RULES-1:0];
            end
        end

        always_ff @(posedge count_clock or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= request_wdata[15:0];
            end
        end

        assign trig_ports[k] = ports;
        assign trig_rules[k] = rules;
        assign trig_count[k] = count;
    end

    // ------------------------------------------------------------------------
    // Interrupts
    // ------------------------------------------------------------------------

    logic [2:0] irq_events;
    logic [2:0] irq_clear;

    assign irq_events = {done_event, freeze_event, trigger_event};
    assign irq_clear  = write_irq_status ? request_wdata[2:0] : '0;

    // A new event wins over a clear in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_level  <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_level  <= (irq_status & irq_enable) != '0;
        end
    end

    // ------------------------------------------------------------------------
    // Stale counters
    // ------------------------------------------------------------------------

    logic [3:0][15:0] stale_count;

    for (genvar n = 0; n < 4; n++) begin : g_stale
        logic        stale_clock;
        logic [15:0] stale;

        capbuf_clock_gate u_stale_gate (
            .clk     (clk),
            .enable  (stale_event[n]),
            .scan_en (scan_en),
            .gclk    (stale_clock)
        );

        always_ff @(posedge stale_clock or negedge rst_n) begin
            if (!rst_n) begin
                stale <= '0;
            end else begin
                stale <= stale + 16'd1;
            end
        end

        assign stale_count[n] = stale;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // A read takes its word address into a core register in the cycle that
    // the access is seen and answers from it a cycle later, so the held APB
    // address crosses into that register and not through the read
    // multiplexer. A bank's first failing address is selected in the bank
    // channel, two cycles away, so a read of MBIST_ADDRESS[0..7] also loads
    // the bank select and answers two cycles after the access is seen.
    logic       bank_read;
    logic       read_word_clock;
    logic       bank_select_clock;

    assign bank_read    = read && (word >= REG_MBIST_UNIT) && (word < REG_MBIST_UNIT + 6'd8);
    assign read_pending = read && (read_wait != (bank_read ? 2'd2 : 2'd1));

    capbuf_clock_gate u_read_word_gate (
        .clk     (clk),
        .enable  ((read && (read_wait == 2'd0)) || !link_ready),
        .scan_en (scan_en),
        .gclk    (read_word_clock)
    );

    always_ff @(posedge read_word_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else if (!link_ready) begin
            read_word <= '0;
        end else begin
            read_word <= word;
        end
    end

    capbuf_clock_gate u_bank_select_gate (
        .clk     (clk),
        .enable  ((bank_read && (read_wait == 2'd0)) || !link_ready),
        .scan_en (scan_en),
        .gclk    (bank_select_clock)
    );

    always_ff @(posedge bank_select_clock or negedge rst_n) begin
        if (!rst_n) begin
            mbist_bank_select <= '0;
        end else if (!link_ready) begin
            mbist_bank_select <= '0;
        end else begin
            mbist_bank_select <= 3'(word - REG_MBIST_UNIT);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= '0;
        end else if (!link_ready) begin
            read_wait <= '0;
        end else if (read_pending) begin
            read_wait <= read_wait + 2'd1;
        end else begin
            read_wait <= '0;
        end
    end

    // Self-test units 0 to 7 are the banks, 8 to 11 the ports
    logic [11:0][31:0] unit_rdata;
    logic [31:0]       unit_selected;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            unit_rdata[b] = {mbist_failed[b], 18'd0, 1'b0, 3'd0, mbist_bank_address};
        end
        for (int n = 0; n < 4; n++) begin
            unit_rdata[8 + n] = {mbist_failed[8 + 2 * n] || mbist_failed[9 + 2 * n], 18'd0,
                                 mbist_port_buffer[n], 3'd0, mbist_port_address[n]};
        end
    end

    always_comb begin
        unit_selected = '0;
        for (int u = 0; u < 12; u++) begin
            if (read_word == REG_MBIST_UNIT + 6'(u)) begin
                unit_selected = unit_rdata[u];
            end
        end
    end

    logic [31:0] top_rdata;
    logic [1:0]  read_index;
    logic [1:0]  read_field;

    assign read_index = read_word[3:2];
    assign read_field = read_word[1:0];

    always_comb begin
        top_rdata = '0;
        if (read_word[5:4] == 2'b01) begin
            case (read_field)
                2'd0: top_rdata = {28'd0, trig_ports[read_index]};
                2'd1: top_rdata = 32'(trig_rules[read_index]);
                2'd2: top_rdata = {16'd0, trig_count[read_index]};
                default: top_rdata = {16'd0, trig_seen[read_index]};
            endcase
        end else if (read_word[5:2] == 4'b1000) begin
            top_rdata = {16'd0, stale_count[read_word[1:0]]};
        end else if (read_word >= REG_MBIST_UNIT) begin
            top_rdata = unit_selected;
        end else begin
            case (read_word)
                REG_ID:           top_rdata = ID_VALUE;
                REG_STATUS:       top_rdata = {16'd0, live, 3'd0, post_short, 2'd0, trigger_stage, 1'b0, state};
                REG_IRQ_ENABLE:   top_rdata = {29'd0, irq_enable};
                REG_IRQ_STATUS:   top_rdata = {29'd0, irq_status};
                REG_PRE_DEPTH:    top_rdata = {20'd0, pre_depth};
                REG_POST_COUNT:   top_rdata = {16'd0, post_count};
                REG_POST_KEPT:    top_rdata = {16'd0, post_kept};
                REG_TIME_LO:      top_rdata = time_count[31:0];
                REG_TIME_HI:      top_rdata = {16'd0, time_high_held};
                REG_PERF_WORDS:   top_rdata = perf_words;
                REG_PERF_BUSY:    top_rdata = perf_busy;
                REG_TRIG_ADDR:    top_rdata = {20'd0, trigger_address};
                REG_FREEZE_ADDR:  top_rdata = {20'd0, freeze_address};
                REG_START_ADDR:   top_rdata = {20'd0, start_address};
                REG_MBIST_STATUS: top_rdata = {mbist_failed, 13'd0, mbist_failed != '0, mbist_done, mbist_busy};
                default:          top_rdata = '0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Port register bus
    // ------------------------------------------------------------------------

    logic cfg_clock;

    capbuf_clock_gate u_cfg_gate (
        .clk     (clk),
        .enable  (port_access),
        .scan_en (scan_en),
        .gclk    (cfg_clock)
    );

    // The bus data have no reset. A port takes them only behind cfg_valid,
    // and a link reset clearing them could reach the port's request
    // registers, which only the core reset clears.
    always_ff @(posedge cfg_clock) begin
        cfg_write <= request_write;
        cfg_addr  <= request_address[8:2];
        cfg_wdata <= request_wdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid   <= '0;
            port_busy   <= 1'b0;
            port_select <= '0;
        end else if (!link_ready) begin
            cfg_valid   <= '0;
            port_busy   <= 1'b0;
            port_select <= '0;
        end else begin
            cfg_valid <= port_access ? (4'd1 << request_address[10:9]) : '0;
            if (port_access) begin
                port_busy   <= 1'b1;
                port_select <= request_address[10:9];
            end else if (port_finish) begin
                port_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    logic finish;
    logic response_clock;

    assign finish = (top_access && !read_pending) || port_refused || port_finish;

    capbuf_clock_gate u_response_gate (
        .clk     (clk),
        .enable  (finish),
        .scan_en (scan_en),
        .gclk    (response_clock)
    );

    // The acknowledge sits outside the response gate, so that its link
    // clear never loads the response while the APB side reads it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (!link_ready) begin
            acknowledge <= 1'b0;
        end else if (finish) begin
            acknowledge <= !acknowledge;
        end
    end

    // The response has no reset. The APB side reads it only behind the
    // acknowledge, into registers that a core reset does not clear.
    always_ff @(posedge response_clock) begin
        if (port_finish) begin
            response_rdata <= cfg_rdata[port_select];
            response_error <= cfg_error[port_select];
        end else begin
            response_rdata <= read ? top_rdata : '0;
            response_error <= top_error || port_refused;
        end
    end

endmodule
