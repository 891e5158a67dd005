// ----------------------------------------------------------------------------
// reset_port_tb.sv  Known partition outputs after each reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_port_tb;

    localparam realtime RESET_LENGTH = 1000.0;
    localparam realtime SETTLE       = 2000.0;
    localparam int      OUTPUTS      = 12;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic core_clk    = 1'b0;
    logic gmii_rx_clk = 1'b0;

    always #4.3475 core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #4.0 gmii_rx_clk = ~gmii_rx_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        core_rst_n    = 1'b1;
    logic        gmii_rx_rst_n = 1'b1;
    logic        cfg_valid     = 1'b0;
    logic [6:0]  cfg_addr      = '0;
    wire         cfg_done;
    wire  [31:0] cfg_rdata;
    wire         cfg_error;
    wire         head_valid;
    wire         head_done;
    wire         head_discard;
    wire  [63:0] head_desc;
    wire  [11:0] head_hits;
    wire         rec_valid;
    wire  [63:0] rec_data;
    wire         rec_last;
    wire         live;
    wire         enabled;
    wire  [1:0]  mbist_fail;
    wire  [8:0]  mbist_fail_address;
    wire         mbist_fail_buffer;
    wire  [3:0]  scan_out;

    capbuf_port dut (
        .gmii_rx_clk        (gmii_rx_clk),
        .gmii_rx_rst_n      (gmii_rx_rst_n),
        .gmii_rxd           (8'd0),
        .gmii_rx_dv         (1'b0),
        .gmii_rx_er         (1'b0),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .port_index         (2'd1),
        .time_gray          (32'd0),
        .cfg_valid          (cfg_valid),
        .cfg_write          (1'b0),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (32'd0),
        .cfg_done           (cfg_done),
        .cfg_rdata          (cfg_rdata),
        .cfg_error          (cfg_error),
        .head_valid         (head_valid),
        .head_done          (head_done),
        .head_discard       (head_discard),
        .head_desc          (head_desc),
        .head_hits          (head_hits),
        .rec_grant          (1'b0),
        .rec_pop            (1'b0),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data),
        .rec_last           (rec_last),
        .live               (live),
        .enabled            (enabled),
        .mbist_run          (1'b0),
        .mbist_access       (1'b0),
        .mbist_write        (1'b0),
        .mbist_masked       (1'b0),
        .mbist_address      (9'd0),
        .mbist_pattern      (2'd0),
        .mbist_fail         (mbist_fail),
        .mbist_fail_address (mbist_fail_address),
        .mbist_fail_buffer  (mbist_fail_buffer),
        .scan_clk           (1'b0),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (4'd0),
        .scan_out           (scan_out)
    );

    // ------------------------------------------------------------------------
    // Watched outputs
    // ------------------------------------------------------------------------

    string names[OUTPUTS] = '{"head_valid", "head_done", "head_discard", "rec_valid",
                              "rec_last", "live", "cfg_done", "cfg_error", "enabled",
                              "mbist_fail[0]", "mbist_fail[1]", "mbist_fail_buffer"};

    wire [OUTPUTS-1:0] outputs = {mbist_fail_buffer, mbist_fail, enabled, cfg_error, cfg_done, live,
                                  rec_last, rec_valid, head_discard, head_done, head_valid};

    // Sampled every nanosecond from the end of the first reset on
    bit    checking = 0;
    string step     = "start";
    int    unknown_samples;
    bit    reported[OUTPUTS];

    initial begin
        unknown_samples = 0;
        forever begin
            #1;
            if (checking)
                for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
                    if ($isunknown(outputs[bit_index])) begin
                        unknown_samples++;
                        if (!reported[bit_index])
                            $error("%s unknown at %0.1f ns, %s", names[bit_index], $realtime, step);
                        reported[bit_index] = 1;
                    end
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // cfg_valid taken at edge c must give cfg_done in cycle c+2, which the
    // third falling edge from here lies in.
    task automatic read_status(output logic [31:0] data, output logic error);
        @(negedge core_clk);
        cfg_addr  = 7'd1;
        cfg_valid = 1'b1;
        @(negedge core_clk);
        cfg_valid = 1'b0;
        repeat (2)
            @(negedge core_clk);
        if (cfg_done !== 1'b1)
            $error("cfg_done is %b two cycles after cfg_valid, %s", cfg_done, step);
        data  = cfg_rdata;
        error = cfg_error;
    endtask

    task automatic pulse(input string name, input bit core, input bit receive);
        logic [31:0] data;
        logic        error;
        step = name;
        #3.1;
        if (core)    core_rst_n    = 1'b0;
        if (receive) gmii_rx_rst_n = 1'b0;
        #(RESET_LENGTH);
        checking      = 1;
        core_rst_n    = 1'b1;
        gmii_rx_rst_n = 1'b1;
        #(SETTLE);

        read_status(data, error);
        if ($isunknown(data) || error !== 1'b0)
            $error("PORT_STATUS read 0x%08h with cfg_error %b after %s", data, error, name);
        $display("RESULT reset %-8s applied for %0.0f ns, PORT_STATUS 0x%08h, cfg_error %b",
                 name, RESET_LENGTH, data, error);
    endtask

    initial begin
        #500;
        pulse("all",     1, 1);
        pulse("core",    1, 0);
        pulse("receive", 0, 1);
        pulse("all",     1, 1);

        $display("RESULT %0d unknown samples over %0d partition outputs", unknown_samples, OUTPUTS);
        $display("RESULT end of run");
        $finish;
    end

endmodule
