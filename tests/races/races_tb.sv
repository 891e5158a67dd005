// ----------------------------------------------------------------------------
// races_tb.sv  Reset clears meeting a clock edge at the APB crossing
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module races_tb;

    localparam realtime CORE_PERIOD  = 8.695;
    localparam realtime PCLK_PERIOD  = 20.0;
    localparam realtime RESET_LENGTH = 1000.0;
    localparam realtime SETTLE       = 2000.0;
    localparam realtime PROBE        = 0.01;

    // A reset falls LEAD before the edge under test, and a skewed net sees it
    // SKEW after its source, so that the edge falls between the two clears.
    // The half period of ref_fast_clk rounds to the picosecond, which moves
    // the core edge by up to 1 ps.
    localparam realtime LEAD = 0.2;
    localparam realtime SKEW = 0.5;

    // The reset pins' bound, taken as the delay from the pins to the core's
    // link synchronizer
    localparam realtime LINK_DELAY = 8.0;

    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_CTRL       = 12'h004;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
    localparam logic [11:0] REG_PRE_DEPTH  = 12'h014;
    localparam logic [11:0] REG_TIME_LO    = 12'h020;
    localparam logic [11:0] REG_TIME_HI    = 12'h024;
    localparam logic [11:0] REG_MBIST_CTRL = 12'h0c0;
    localparam logic [11:0] RULE_CTRL      = 12'ha00;
    localparam logic [11:0] RULE_VALUE     = 12'haa4;
    localparam logic [11:0] WAIT_CTRL      = 12'hc00;

    localparam logic [31:0] TIME_LOW    = 32'h8000_0000;
    localparam logic [31:0] TIME_HIGH   = 32'h0000_00ab;
    localparam logic [31:0] TIME_LOW_0  = 32'h4000_0000;
    localparam logic [31:0] TIME_HIGH_0 = 32'h0000_0012;
    localparam logic [31:0] RULE_OLD    = 32'h1111_1111;
    localparam logic [31:0] RULE_NEW    = 32'ha5c3_5a3d;
    localparam logic [31:0] DEPTH       = 32'h0000_0123;
    localparam logic [31:0] CTRL_FIRST  = 32'h0000_1502;
    localparam logic [31:0] CTRL_NEXT   = 32'h0000_2a04;

    // Commands
    localparam logic [31:0] ARM   = 32'd1;
    localparam logic [31:0] START = 32'd2;
    localparam logic [31:0] STOP  = 32'd4;

    localparam logic [1:0] ISSUE = 2'd1;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic       ref_fast_clk = 1'b0;
    logic       ref_slow_clk = 1'b0;
    logic       apb_pclk     = 1'b0;
    logic [3:0] rx_clk       = '0;

    // No core edge ever meets a pclk edge at these phases
    always #4.3475 ref_fast_clk = ~ref_fast_clk;
    always #20.0   ref_slow_clk = ~ref_slow_clk;
    always #10.0   apb_pclk     = ~apb_pclk;

    for (genvar port = 0; port < 4; port++) begin : g_rx_clock
        initial begin
            #(1.3 + 1.7 * port);
            forever #4.0 rx_clk[port] = ~rx_clk[port];
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        core_rst_n  = 1'b0;
    logic        apb_presetn = 1'b0;
    logic [3:0]  rx_rst_n    = '0;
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
    wire  [19:0] scan_out;

    capbuf dut (
        .gmii0_rx_clk   (rx_clk[0]),
        .gmii0_rx_rst_n (rx_rst_n[0]),
        .gmii0_rxd      (8'd0),
        .gmii0_rx_dv    (1'b0),
        .gmii0_rx_er    (1'b0),
        .gmii1_rx_clk   (rx_clk[1]),
        .gmii1_rx_rst_n (rx_rst_n[1]),
        .gmii1_rxd      (8'd0),
        .gmii1_rx_dv    (1'b0),
        .gmii1_rx_er    (1'b0),
        .gmii2_rx_clk   (rx_clk[2]),
        .gmii2_rx_rst_n (rx_rst_n[2]),
        .gmii2_rxd      (8'd0),
        .gmii2_rx_dv    (1'b0),
        .gmii2_rx_er    (1'b0),
        .gmii3_rx_clk   (rx_clk[3]),
        .gmii3_rx_rst_n (rx_rst_n[3]),
        .gmii3_rxd      (8'd0),
        .gmii3_rx_dv    (1'b0),
        .gmii3_rx_er    (1'b0),
        .m_axis_aclk    (m_axis_aclk),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (1'b1),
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
        .core_clk_sel   (1'b0),
        .core_rst_n     (core_rst_n),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Skewed copies
    // ------------------------------------------------------------------------

    // Transport delays, so that every change arrives SKEW late
    logic        late_write;
    logic [11:2] late_address;
    logic [31:0] late_wdata;
    logic        late_core_link;
    logic        late_apb_link;
    logic        late_alive;
    logic        late_valid;
    logic        late_cfg_write;
    logic [6:0]  late_cfg_addr;
    logic [31:0] late_cfg_wdata;

    always @(dut.request_write)     late_write     <= #SKEW dut.request_write;
    always @(dut.request_address)   late_address   <= #SKEW dut.request_address;
    always @(dut.request_wdata)     late_wdata     <= #SKEW dut.request_wdata;
    always @(dut.link_core_ready)   late_core_link <= #SKEW dut.link_core_ready;
    always @(dut.link_apb_reset_n)  late_apb_link  <= #SKEW dut.link_apb_reset_n;
    always @(dut.core_alive)        late_alive     <= #SKEW dut.core_alive;
    always @(dut.cfg_valid[1])      late_valid     <= #SKEW dut.cfg_valid[1];
    always @(dut.cfg_write)         late_cfg_write <= #SKEW dut.cfg_write;
    always @(dut.cfg_addr)          late_cfg_addr  <= #SKEW dut.cfg_addr;
    always @(dut.cfg_wdata)         late_cfg_wdata <= #SKEW dut.cfg_wdata;

    // Qualifiers of single registers, taken from the decode ahead of them
    logic       time_high_now;
    logic       late_time_high;
    logic [2:0] irq_clear_now;
    logic [2:0] late_irq_clear;
    logic [1:0] command_now;
    logic [1:0] late_command;

    assign time_high_now = dut.u_registers.write && (dut.u_registers.word == REG_TIME_HI[7:2]);
    assign irq_clear_now = dut.u_registers.write_irq_status ? dut.u_registers.request_wdata[2:0] : 3'd0;
    assign command_now   = {dut.u_registers.write_mbist_ctrl && dut.u_registers.request_wdata[0],
                            dut.u_registers.write_ctrl && dut.u_registers.command[0]};

    always @(time_high_now) late_time_high <= #SKEW time_high_now;
    always @(irq_clear_now) late_irq_clear <= #SKEW irq_clear_now;
    always @(command_now)   late_command   <= #SKEW command_now;

    // Copies of the ARM and self-test start registers whose inputs arrive
    // SKEW late, as a second register of the same write would see them
    logic [1:0] command_copy;

    always @(posedge dut.core_clk or negedge dut.core_reset_n) begin
        if (!dut.core_reset_n)
            command_copy <= '0;
        else
            command_copy <= late_command;
    end

    // Link signal as the core's synchronizer sees it
    logic late_link_pin;

    always @(apb_presetn or core_rst_n) late_link_pin <= #LINK_DELAY apb_presetn & core_rst_n;

    // Port 1's request_valid as the bench takes it, from cfg_valid SKEW late
    logic port_valid_copy;

    always @(posedge dut.core_clk or negedge dut.u_port1.core_rst_n_synced) begin
        if (!dut.u_port1.core_rst_n_synced)
            port_valid_copy <= 1'b0;
        else
            port_valid_copy <= late_valid;
    end

    // issued as the bench takes it, from the APB side's link_ready SKEW late
    logic late_link_ready;
    logic issued_copy;

    always @(dut.u_apb.link_ready) late_link_ready <= #SKEW dut.u_apb.link_ready;

    always @(posedge dut.pclk or negedge dut.apb_reset_n) begin
        if (!dut.apb_reset_n)
            issued_copy <= 1'b0;
        else if (!dut.u_apb.alive)
            issued_copy <= 1'b0;
        else if ((dut.u_apb.phase == ISSUE) && late_link_ready)
            issued_copy <= !issued_copy;
    end

    // Each copy must equal its source when the force takes it over
    task automatic check_copies();
        check(late_write === dut.request_write && late_address === dut.request_address
              && late_wdata === dut.request_wdata && late_core_link === dut.link_core_ready
              && late_apb_link === dut.link_apb_reset_n && late_alive === dut.core_alive
              && late_valid === dut.cfg_valid[1] && late_cfg_write === dut.cfg_write
              && late_cfg_addr === dut.cfg_addr && late_cfg_wdata === dut.cfg_wdata
              && late_time_high === time_high_now && late_irq_clear === irq_clear_now
              && late_command === command_now && port_valid_copy === dut.u_port1.u_regs.request_valid
              && late_link_ready === dut.u_apb.link_ready && issued_copy === dut.u_apb.issued
              && late_link_pin === dut.link_pin_n,
              "a skewed copy differs from its source");
    endtask

    // The register block's decode sees the access and the request through its
    // logic, and the data reach the D pins of the loaded registers directly
    task automatic skew_decode();
        check_copies();
        force dut.u_registers.request_write   = late_write;
        force dut.u_registers.request_address = late_address;
        force dut.u_registers.link_ready      = late_core_link;
    endtask

    task automatic skew_access();
        check_copies();
        force dut.u_registers.request_write   = late_write;
        force dut.u_registers.request_address = late_address;
        force dut.u_registers.request_wdata   = late_wdata;
    endtask

    // Groups of port 1's bus that the reset tree clears after the others
    task automatic skew_port(input bit valid, input bit write, input bit address, input bit data);
        check_copies();
        if (valid)   force dut.u_port1.cfg_valid = late_valid;
        if (write)   force dut.u_port1.cfg_write = late_cfg_write;
        if (address) force dut.u_port1.cfg_addr  = late_cfg_addr;
        if (data)    force dut.u_port1.cfg_wdata = late_cfg_wdata;
    endtask

    // One of two registers of a write sees its qualifier late: the count's
    // load flop against the value's clock gate, bit 2 of IRQ_STATUS against
    // bits 1 and 0, and port 1's request_valid against the request
    // registers' clock gate. The port's bus inputs and the gate's enable are
    // one net in the simulator, so request_valid itself is forced to the
    // bench's copy.
    task automatic skew_time_load();
        check_copies();
        force dut.u_registers.write_time_high         = late_time_high;
        force dut.u_registers.u_time_high_gate.enable = time_high_now;
    endtask

    task automatic skew_irq_clear();
        check_copies();
        force dut.u_registers.irq_clear = {late_irq_clear[2], irq_clear_now[1:0]};
    endtask

    task automatic skew_request_valid();
        check_copies();
        force dut.u_port1.u_regs.request_valid = port_valid_copy;
    endtask

    task automatic skew_link_pin();
        check_copies();
        force dut.u_link_core_ready_sync.d = late_link_pin;
    endtask

    task automatic skew_alive();
        check_copies();
        force dut.u_apb.core_alive = late_alive;
    endtask

    task automatic skew_apb_link();
        check_copies();
        force dut.u_apb.link_rst_n = late_apb_link;
    endtask

    task automatic unskew();
        release dut.u_registers.request_write;
        release dut.u_registers.request_address;
        release dut.u_registers.request_wdata;
        release dut.u_registers.link_ready;
        release dut.u_registers.write_time_high;
        release dut.u_registers.u_time_high_gate.enable;
        release dut.u_registers.irq_clear;
        release dut.u_port1.u_regs.request_valid;
        release dut.u_link_core_ready_sync.d;
        release dut.u_port1.cfg_valid;
        release dut.u_port1.cfg_write;
        release dut.u_port1.cfg_addr;
        release dut.u_port1.cfg_wdata;
        release dut.u_apb.core_alive;
        release dut.u_apb.link_rst_n;
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    string   name;
    int      cases    = 0;
    int      failures = 0;
    bit      case_failed;
    realtime reset_time;
    logic    request_at_reset;

    function automatic void check(input bit ok, input string what);
        if (!ok) begin
            $error("%s: %s", name, what);
            case_failed = 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // APB access
    // ------------------------------------------------------------------------

    // Lines change on the falling edge, and pready is looked at there too.
    // The access is abandoned when apb_presetn falls.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                          output logic [31:0] data, output logic error, output bit abandoned);
        int cycles = 0;
        data      = 'x;
        error     = 1'bx;
        abandoned = 0;
        @(negedge apb_pclk);
        apb_paddr   = address;
        apb_pwrite  = write;
        apb_pwdata  = write ? value : 32'd0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        forever begin
            if (apb_presetn !== 1'b1) begin
                abandoned = 1;
                break;
            end
            if (apb_pready === 1'b1) begin
                data  = apb_prdata;
                error = apb_pslverr;
                break;
            end
            if (++cycles > 100) begin
                check(0, $sformatf("access to 0x%03h not answered in 100 cycles", address));
                abandoned = 1;
                break;
            end
            @(negedge apb_pclk);
        end
        if (!abandoned)
            @(negedge apb_pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        access(1, address, value, data, error, abandoned);
        check(!abandoned && error === 1'b0, $sformatf("set-up write of 0x%03h: pslverr %b", address, error));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic error;
        bit   abandoned;
        access(0, address, '0, data, error, abandoned);
        check(!abandoned && error === 1'b0, $sformatf("read of 0x%03h: pslverr %b", address, error));
    endtask

    // ------------------------------------------------------------------------
    // Reset placement
    // ------------------------------------------------------------------------

    // Each case starts from every reset applied together
    task automatic begin_case(input string case_name);
        name        = case_name;
        case_failed = 0;
        cases++;
        core_rst_n  = 1'b0;
        apb_presetn = 1'b0;
        rx_rst_n    = '0;
        #(RESET_LENGTH);
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
        rx_rst_n    = '1;
        #(SETTLE);
    endtask

    task automatic end_case();
        unskew();
        if (case_failed)
            failures++;
        $display("RESULT %-26s %s", name, case_failed ? "FAIL" : "pass");
    endtask

    // apb_presetn falls LEAD before the core edge that performs the pending
    // access (port_bus 0) or that loads port 1's request registers (port_bus 1)
    task automatic apb_reset_at_core_edge(input bit port_bus);
        int edges = 0;
        forever begin
            @(posedge m_axis_aclk);
            #(PROBE);
            if (port_bus ? dut.cfg_valid[1] === 1'b1 : dut.u_registers.request_sync !== dut.acknowledge)
                break;
            if (++edges > 400) begin
                check(0, "the access never reached the core");
                return;
            end
        end
        #(CORE_PERIOD - PROBE - LEAD);
        reset_time  = $realtime;
        apb_presetn = 1'b0;
        @(posedge m_axis_aclk);
        check($realtime - reset_time < LEAD + 0.01, "no core edge right after the reset");
    endtask

    // core_rst_n falls LEAD before the pclk edge after the first one at which
    // the access waits (answered 0), or after the one at which its acknowledge
    // has come back (answered 1)
    task automatic core_reset_at_pclk_edge(input bit answered);
        int edges = 0;
        forever begin
            @(posedge apb_pclk);
            #(PROBE);
            if (dut.u_apb.request !== dut.u_apb.acknowledge_sync)
                break;
            if (++edges > 100) begin
                check(0, "the request never left the APB side");
                return;
            end
        end
        while (answered) begin
            @(posedge apb_pclk);
            #(PROBE);
            if (dut.u_apb.request === dut.u_apb.acknowledge_sync)
                break;
            if (++edges > 100) begin
                check(0, "the acknowledge never came back");
                return;
            end
        end
        #(PCLK_PERIOD - PROBE - LEAD);
        check(apb_pready === 1'b0, "the access ended before the reset");
        request_at_reset = dut.u_apb.request;
        reset_time       = $realtime;
        core_rst_n = 1'b0;
        @(posedge apb_pclk);
        check($realtime - reset_time < LEAD + 0.01, "no pclk edge right after the reset");
    endtask

    // ------------------------------------------------------------------------
    // Cases at an APB reset
    // ------------------------------------------------------------------------

    // A TIME_HI write whose request the core performs at the edge under test.
    // The count either holds the written value or runs on from its reset.
    task automatic time_write(input string case_name, input bit decode_late);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        logic [31:0] low;
        logic [31:0] high;
        begin_case(case_name);
        write_register(REG_TIME_LO, TIME_LOW);
        if (decode_late)
            skew_decode();
        else
            skew_access();
        fork
            access(1, REG_TIME_HI, TIME_HIGH, data, error, abandoned);
            begin
                apb_reset_at_core_edge(0);
                #(PROBE);
                if (decode_late)
                    check(dut.link_pin_n === 1'b0 && dut.u_registers.link_ready === 1'b1,
                          "the register block's link signal is not late");
                else
                    check(dut.link_pin_n === 1'b0 && dut.u_registers.request_wdata === TIME_HIGH,
                          "the link reset is not ahead of the access");
            end
        join
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        #(SETTLE);
        unskew();
        read_register(REG_TIME_LO, low);
        read_register(REG_TIME_HI, high);
        $display("RESULT %-26s TIME_HI 0x%08h, TIME_LO 0x%08h", case_name, high, low);
        check((high === TIME_HIGH && low >= TIME_LOW) || (high === 32'd0 && low < TIME_LOW),
              $sformatf("time count 0x%04h_%08h is neither the written value nor its own", high[15:0], low));
        end_case();
    endtask

    // A rule write that reaches port 1 at the edge under test. The rule holds
    // either value and PORT_CTRL stays 0.
    task automatic rule_write(input string case_name, input bit valid_late, input bit write_late,
                              input bit address_late, input bit data_late);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        logic [31:0] rule;
        logic [31:0] control;
        begin_case(case_name);
        write_register(RULE_VALUE, RULE_OLD);
        skew_port(valid_late, write_late, address_late, data_late);
        fork
            access(1, RULE_VALUE, RULE_NEW, data, error, abandoned);
            begin
                apb_reset_at_core_edge(1);
                #(PROBE);
                if (valid_late)
                    check(dut.cfg_valid[1] === 1'b0 && dut.u_port1.cfg_valid === 1'b1,
                          "port 1's cfg_valid is not late");
                else
                    check(dut.u_port1.cfg_valid === 1'b0 && dut.u_port1.cfg_wdata === RULE_NEW,
                          "port 1's cfg_valid is not ahead of its data");
            end
        join
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        #(SETTLE);
        unskew();
        read_register(RULE_VALUE, rule);
        read_register(RULE_CTRL, control);
        $display("RESULT %-26s RULE_VALUE 0x%08h, PORT_CTRL 0x%08h", case_name, rule, control);
        check(rule === RULE_OLD || rule === RULE_NEW, $sformatf("rule value 0x%08h is neither value", rule));
        check(control === 32'd0, $sformatf("PORT_CTRL 0x%08h changed by a rule write", control));
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Cases of one write's registers at an APB reset
    // ------------------------------------------------------------------------

    // A TIME_HI write after an earlier one. The count is loaded with the
    // written value or not at all, never with the earlier value.
    task automatic time_load_split(input string case_name);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        logic [31:0] low;
        logic [31:0] high;
        begin_case(case_name);
        write_register(REG_TIME_LO, TIME_LOW_0);
        write_register(REG_TIME_HI, TIME_HIGH_0);
        write_register(REG_TIME_LO, TIME_LOW);
        skew_time_load();
        fork
            access(1, REG_TIME_HI, TIME_HIGH, data, error, abandoned);
            begin
                apb_reset_at_core_edge(0);
                #(PROBE);
                check(dut.u_registers.u_time_high_gate.enable === 1'b0
                      && dut.u_registers.write_time_high === 1'b1, "the count's load is not late");
                $display("RESULT %-26s load %b, value 0x%012h", case_name, dut.time_load, dut.time_load_value);
                check(dut.time_load !== 1'b1 || dut.time_load_value === {TIME_HIGH[15:0], TIME_LOW},
                      $sformatf("count loaded with 0x%012h", dut.time_load_value));
            end
        join
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        #(SETTLE);
        unskew();
        read_register(REG_TIME_LO, low);
        read_register(REG_TIME_HI, high);
        $display("RESULT %-26s TIME_HI 0x%08h, TIME_LO 0x%08h", case_name, high, low);
        check(high === TIME_HIGH || high === TIME_HIGH_0, $sformatf("TIME_HI 0x%08h", high));
        end_case();
    endtask

    // An IRQ_STATUS write of 1 to the freeze and readout-done bits clears
    // both or neither
    task automatic irq_clear_split(input string case_name);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        logic [31:0] status;
        begin_case(case_name);
        write_register(REG_CTRL, ARM);
        write_register(REG_CTRL, STOP);
        write_register(REG_CTRL, START);
        #(SETTLE);
        read_register(REG_IRQ_STATUS, status);
        check(status === 32'h6, $sformatf("IRQ_STATUS 0x%08h before the case", status));
        skew_irq_clear();
        fork
            access(1, REG_IRQ_STATUS, 32'h6, data, error, abandoned);
            begin
                apb_reset_at_core_edge(0);
                #(PROBE);
                check(irq_clear_now === 3'd0 && dut.u_registers.irq_clear === 3'b100,
                      "bit 2 of the clear is not late");
            end
        join
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        #(SETTLE);
        unskew();
        read_register(REG_IRQ_STATUS, status);
        $display("RESULT %-26s IRQ_STATUS 0x%08h", case_name, status);
        check(status === 32'h6 || status === 32'h0, $sformatf("IRQ_STATUS 0x%08h after a write of 0x6", status));
        end_case();
    endtask

    // An ARM or MBIST_CTRL.START write. Its register and the bench's copy
    // take the write together or not at all.
    task automatic command_split(input string case_name, input bit mbist);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        logic [1:0]  taken;
        begin_case(case_name);
        fork
            access(1, mbist ? REG_MBIST_CTRL : REG_CTRL, mbist ? 32'd1 : ARM, data, error, abandoned);
            begin
                apb_reset_at_core_edge(0);
                #(PROBE);
                check(command_now[mbist] === 1'b0 && late_command[mbist] === 1'b1,
                      "the copy's input is not late");
                taken = {dut.mbist_start, dut.cmd_arm};
                $display("RESULT %-26s register %b, copy %b", case_name, taken[mbist], command_copy[mbist]);
                check(taken[mbist] === command_copy[mbist], "the register and its copy differ");
            end
        join
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        #(SETTLE);
        end_case();
    endtask

    // A rule write that reaches port 1 at the edge under test. The port
    // performs it with its data or not at all, and never repeats the access
    // before it.
    task automatic request_split(input string case_name);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        logic [31:0] rule;
        begin_case(case_name);
        write_register(RULE_VALUE, RULE_OLD);
        skew_request_valid();
        fork
            access(1, RULE_VALUE, RULE_NEW, data, error, abandoned);
            begin
                apb_reset_at_core_edge(1);
                #(PROBE);
                check(dut.cfg_valid[1] === 1'b0 && late_valid === 1'b1, "port 1's request_valid is not late");
                $display("RESULT %-26s request_valid %b, data 0x%08h", case_name,
                         dut.u_port1.u_regs.request_valid, dut.u_port1.u_regs.request_data);
                check(dut.u_port1.u_regs.request_valid !== 1'b1 || dut.u_port1.u_regs.request_data === RULE_NEW,
                      "port 1 performs an access with the data of the one before");
            end
        join
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        #(SETTLE);
        unskew();
        read_register(RULE_VALUE, rule);
        check(rule === RULE_OLD || rule === RULE_NEW, $sformatf("rule value 0x%08h is neither value", rule));
        end_case();
    endtask

    // Loads of the time count
    int time_loads;

    always @(posedge dut.core_clk) begin
        if (dut.time_load === 1'b1)
            time_loads++;
    end

    // An APB reset after an answered TIME_HI write, with the request toggle
    // at 1 and the link signal reaching the core LINK_DELAY after the pin.
    // The core sees the link reset no later than the cleared toggle, so it
    // never loads the count a second time.
    task automatic held_write(input string case_name);
        logic [31:0] data;
        int          loads;
        begin_case(case_name);
        read_register(REG_ID, data);
        write_register(REG_TIME_LO, TIME_LOW);
        write_register(REG_TIME_HI, TIME_HIGH);
        check(dut.u_apb.request === 1'b1, "the request toggle is not at 1");
        skew_link_pin();
        loads = time_loads;
        @(posedge dut.core_clk);
        #(CORE_PERIOD - LEAD);
        apb_presetn = 1'b0;
        @(posedge dut.core_clk);
        #(PROBE);
        check(dut.u_apb.request === 1'b0 && dut.u_link_core_ready_sync.d === 1'b1,
              "the link signal is not late at the core");
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        #(SETTLE);
        unskew();
        $display("RESULT %-26s count loads after the write %0d", case_name, time_loads - loads);
        check(time_loads == loads, "the write was performed again");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Cases at a core reset
    // ------------------------------------------------------------------------

    // Skews one side, runs the access and drops core_rst_n at the edge under
    // test, and ends the reset once the access is answered
    task automatic core_reset_access(input bit alive_late, input bit answered, input bit write,
                                     input logic [11:0] address, input logic [31:0] value,
                                     output logic [31:0] data, output logic error);
        bit abandoned;
        if (alive_late)
            skew_alive();
        else
            skew_apb_link();
        fork
            access(write, address, value, data, error, abandoned);
            begin
                core_reset_at_pclk_edge(answered);
                #(PROBE);
                if (alive_late)
                    check(dut.core_alive === 1'b0 && dut.u_apb.core_alive === 1'b1,
                          "core_alive is not late at the APB side");
                else
                    check(dut.u_apb.core_alive === 1'b0 && dut.link_apb_reset_n === 1'b0
                          && dut.u_apb.link_rst_n === 1'b1, "the APB side's link reset is not late");
            end
        join
        $display("RESULT %-26s pslverr %b, prdata 0x%08h", name, error, data);
        check(!abandoned, "the access was not answered");
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        #(SETTLE);
    endtask

    // An access answered just before the core reset ends with that answer,
    // or with an error and read data 0
    task automatic answered_access(input string case_name, input bit alive_late, input bit refused);
        logic [31:0] data;
        logic        error;
        begin_case(case_name);
        write_register(REG_PRE_DEPTH, DEPTH);
        if (refused) begin
            write_register(REG_CTRL, 32'd1);
            core_reset_access(alive_late, 1, 1, REG_PRE_DEPTH, 32'h0000_0456, data, error);
            check(error === 1'b1 && data === 32'd0,
                  $sformatf("refused write answered with pslverr %b and 0x%08h", error, data));
        end else begin
            core_reset_access(alive_late, 1, 0, REG_PRE_DEPTH, '0, data, error);
            check((error === 1'b1 && data === 32'd0) || (error === 1'b0 && data === DEPTH),
                  $sformatf("read answered with pslverr %b and 0x%08h", error, data));
        end
        end_case();
    endtask

    // A PORT_CTRL write of port 2 that still waits for its acknowledge, with
    // the request toggle at 1 or at 0. The accesses before it answer OKAY, so
    // that a response left from them cannot pass for the error.
    task automatic waiting_write(input string case_name, input bit alive_late, input bit request_high);
        logic [31:0] data;
        logic        error;
        begin_case(case_name);
        write_register(WAIT_CTRL, CTRL_FIRST);
        if (request_high) begin
            read_register(WAIT_CTRL, data);
            check(data === CTRL_FIRST, $sformatf("PORT_CTRL read 0x%08h before the case", data));
        end
        core_reset_access(alive_late, 0, 1, WAIT_CTRL, CTRL_NEXT, data, error);
        check(request_at_reset === request_high, "the request toggle has the wrong value");
        check(error === 1'b1 && data === 32'd0,
              $sformatf("write in core reset answered with pslverr %b and 0x%08h", error, data));
        end_case();
    endtask

    // A read that the APB side issues at the pclk edge under test, with the
    // core reset LEAD before that edge. The access sequence and the bench's
    // copy of issued take the link reset at the same edge, and the access
    // ends with an error.
    task automatic issue_at_core_reset(input string case_name);
        logic [31:0] data;
        logic        error;
        bit          abandoned;
        int          edges;
        begin_case(case_name);
        check_copies();
        fork
            access(0, REG_PRE_DEPTH, '0, data, error, abandoned);
            begin
                edges = 0;
                forever begin
                    @(posedge dut.pclk);
                    #(PROBE);
                    if (dut.u_apb.phase === ISSUE)
                        break;
                    if (++edges > 100) begin
                        check(0, "the access never left IDLE");
                        break;
                    end
                end
                #(PCLK_PERIOD - PROBE - LEAD);
                check(dut.u_apb.link_ready === 1'b1 && dut.u_apb.alive === 1'b1, "the access cannot issue");
                reset_time = $realtime;
                core_rst_n = 1'b0;
                @(posedge dut.pclk);
                check($realtime - reset_time < LEAD + 0.01, "no pclk edge right after the reset");
                #(PROBE);
                check(dut.u_apb.link_ready === 1'b0 && late_link_ready === 1'b1,
                      "issued's copy does not see the link reset late");
                $display("RESULT %-26s phase %0d, issued %b, copy %b", case_name, dut.u_apb.phase,
                         dut.u_apb.issued, issued_copy);
                check(dut.u_apb.issued === issued_copy, "issued and its copy differ");
            end
        join
        $display("RESULT %-26s pslverr %b, prdata 0x%08h", case_name, error, data);
        check(!abandoned && error === 1'b1 && data === 32'd0,
              $sformatf("read in core reset answered with pslverr %b and 0x%08h", error, data));
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        #(SETTLE);
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        #(RESET_LENGTH);

        // APB reset at the core edge that performs a write
        time_write("time_hi_data_first", 1);
        time_write("time_hi_link_first", 0);
        rule_write("rule_data_first",    1, 1, 1, 0);
        rule_write("rule_address_first", 1, 1, 0, 1);
        rule_write("rule_valid_first",   0, 1, 1, 1);

        // APB reset between the sampling points of two registers of a write
        time_load_split("time_hi_load_late");
        irq_clear_split("irq_status_bit_late");
        command_split("arm_copy_late",         0);
        command_split("mbist_start_copy_late", 1);
        request_split("rule_request_late");

        // APB reset after an answered write, with the link signal late
        held_write("held_write_link_late");

        // Core reset at the pclk edge that completes an answered access
        answered_access("read_response_first",    1, 0);
        answered_access("read_alive_first",       0, 0);
        answered_access("refused_response_first", 1, 1);

        // Core reset while a PORT_CTRL write waits, with either toggle value
        waiting_write("wait_link_first_request_1", 1, 1);
        waiting_write("wait_link_first_request_0", 1, 0);
        waiting_write("wait_alive_first",          0, 1);

        // Core reset at the pclk edge that issues an access
        issue_at_core_reset("issue_copy_late");

        $display("RESULT %0d cases, %0d failed", cases, failures);
        $display("RESULT end of run");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "races_tb did not finish within 5 ms");
    end

endmodule
