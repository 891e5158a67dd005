// ----------------------------------------------------------------------------
// reset_tb.sv  Known control outputs after each reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_tb;

    localparam realtime     RESET_LENGTH = 1000.0;
    localparam realtime     SETTLE       = 2000.0;
    localparam logic [31:0] ID_VALUE     = 32'h4342_0100;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic       ref_fast_clk = 1'b0;
    logic       ref_slow_clk = 1'b0;
    logic       apb_pclk     = 1'b0;
    logic [3:0] rx_clk       = '0;

    always #4.3475 ref_fast_clk = ~ref_fast_clk;
    always #20.0   ref_slow_clk = ~ref_slow_clk;
    always #10.0   apb_pclk     = ~apb_pclk;

    // Receive clocks at 125 MHz, each with its own phase
    for (genvar port = 0; port < 4; port++) begin : g_rx_clock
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
    // Watched outputs
    // ------------------------------------------------------------------------

    localparam int TOP_OUTPUTS  = 6;
    localparam int PORT_OUTPUTS = 8;

    string top_names [TOP_OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "apb_pready",
                                       "apb_pslverr", "irq", "m_axis_aclk"};
    string port_names[PORT_OUTPUTS] = '{"head_valid", "head_done", "head_discard", "rec_valid",
                                        "rec_last", "live", "cfg_done", "cfg_error"};

    wire [TOP_OUTPUTS-1:0]  top_outputs = {m_axis_aclk, irq, apb_pslverr, apb_pready,
                                           m_axis_tlast, m_axis_tvalid};
    wire [PORT_OUTPUTS-1:0] port_outputs [4];

    assign port_outputs[0] = {dut.u_port0.cfg_error, dut.u_port0.cfg_done, dut.u_port0.live,
                              dut.u_port0.rec_last, dut.u_port0.rec_valid, dut.u_port0.head_discard,
                              dut.u_port0.head_done, dut.u_port0.head_valid};
    assign port_outputs[1] = {dut.u_port1.cfg_error, dut.u_port1.cfg_done, dut.u_port1.live,
                              dut.u_port1.rec_last, dut.u_port1.rec_valid, dut.u_port1.head_discard,
                              dut.u_port1.head_done, dut.u_port1.head_valid};
    assign port_outputs[2] = {dut.u_port2.cfg_error, dut.u_port2.cfg_done, dut.u_port2.live,
                              dut.u_port2.rec_last, dut.u_port2.rec_valid, dut.u_port2.head_discard,
                              dut.u_port2.head_done, dut.u_port2.head_valid};
    assign port_outputs[3] = {dut.u_port3.cfg_error, dut.u_port3.cfg_done, dut.u_port3.live,
                              dut.u_port3.rec_last, dut.u_port3.rec_valid, dut.u_port3.head_discard,
                              dut.u_port3.head_done, dut.u_port3.head_valid};

    // Sampled every nanosecond from the end of the first reset on, through
    // every later reset. Each output is reported once, when first unknown.
    bit    checking = 0;
    string step     = "start";
    int    unknown_samples;
    bit    top_reported [TOP_OUTPUTS];
    bit    port_reported[4][PORT_OUTPUTS];

    initial begin
        unknown_samples = 0;
        forever begin
            #1;
            if (checking) begin
                for (int bit_index = 0; bit_index < TOP_OUTPUTS; bit_index++)
                    if ($isunknown(top_outputs[bit_index])) begin
                        unknown_samples++;
                        if (!top_reported[bit_index])
                            $error("%s unknown at %0.1f ns, %s", top_names[bit_index], $realtime, step);
                        top_reported[bit_index] = 1;
                    end
                for (int port = 0; port < 4; port++)
                    for (int bit_index = 0; bit_index < PORT_OUTPUTS; bit_index++)
                        if ($isunknown(port_outputs[port][bit_index])) begin
                            unknown_samples++;
                            if (!port_reported[port][bit_index])
                                $error("u_port%0d.%s unknown at %0.1f ns, %s", port,
                                       port_names[bit_index], $realtime, step);
                            port_reported[port][bit_index] = 1;
                        end
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB read
    // ------------------------------------------------------------------------

    // Lines change on the falling edge, and pready is looked at there too,
    // since it only changes after a rising edge.
    task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                            output logic error);
        int cycles = 0;
        @(negedge apb_pclk);
        apb_paddr   = address;
        apb_pwrite  = 1'b0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1) begin
            @(negedge apb_pclk);
            cycles++;
            if (cycles > 100) begin
                $error("APB read of 0x%03h not answered in 100 cycles, %s", address, step);
                break;
            end
        end
        data  = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic pulse(input string name, input bit core, input bit apb, input logic [3:0] rx);
        logic [31:0] data;
        logic        error;
        step = name;
        #3.1;
        if (core) core_rst_n  = 1'b0;
        if (apb)  apb_presetn = 1'b0;
        rx_rst_n = rx_rst_n & ~rx;
        #(RESET_LENGTH);
        checking = 1;
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
        rx_rst_n    = '1;
        #(SETTLE);

        // The APB path must answer again with the ID
        apb_read(12'h000, data, error);
        if (data !== ID_VALUE || error !== 1'b0)
            $error("ID read 0x%08h with pslverr %b after %s", data, error, name);
        $display("RESULT reset %-10s applied for %0.0f ns, ID 0x%08h, pslverr %b",
                 name, RESET_LENGTH, data, error);
    endtask

    initial begin
        // Clocks run from an unknown state before the first reset
        #500;
        pulse("all",   1, 1, 4'hf);
        pulse("core",  1, 0, 4'h0);
        pulse("apb",   0, 1, 4'h0);
        pulse("rx0",   0, 0, 4'h1);
        pulse("rx1",   0, 0, 4'h2);
        pulse("rx2",   0, 0, 4'h4);
        pulse("rx3",   0, 0, 4'h8);
        pulse("all",   1, 1, 4'hf);

        $display("RESULT %0d unknown samples over %0d control outputs", unknown_samples,
                 TOP_OUTPUTS + 4 * PORT_OUTPUTS);
        $display("RESULT end of run");
        $finish;
    end

endmodule
