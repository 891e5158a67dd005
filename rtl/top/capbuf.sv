// ----------------------------------------------------------------------------
// capbuf.sv  Capture buffer top level
// ----------------------------------------------------------------------------

module capbuf (
    input  logic        gmii0_rx_clk,
    input  logic        gmii0_rx_rst_n,
    input  logic [7:0]  gmii0_rxd,
    input  logic        gmii0_rx_dv,
    input  logic        gmii0_rx_er,
    input  logic        gmii1_rx_clk,
    input  logic        gmii1_rx_rst_n,
    input  logic [7:0]  gmii1_rxd,
    input  logic        gmii1_rx_dv,
    input  logic        gmii1_rx_er,
    input  logic        gmii2_rx_clk,
    input  logic        gmii2_rx_rst_n,
    input  logic [7:0]  gmii2_rxd,
    input  logic        gmii2_rx_dv,
    input  logic        gmii2_rx_er,
    input  logic        gmii3_rx_clk,
    input  logic        gmii3_rx_rst_n,
    input  logic [7:0]  gmii3_rxd,
    input  logic        gmii3_rx_dv,
    input  logic        gmii3_rx_er,
    output logic        m_axis_aclk,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,
    input  logic        ref_fast_clk,
    input  logic        ref_slow_clk,
    input  logic        core_clk_sel,
    input  logic        core_rst_n,
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    localparam int RULES        = 12;
    localparam int READ_CREDITS = 9;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic core_clk;
    logic pclk;

    capbuf_clock_mux u_clock_mux (
        .ref_fast_clk (ref_fast_clk),
        .ref_slow_clk (ref_slow_clk),
        .core_clk_sel (core_clk_sel),
        .core_rst_n   (core_rst_n),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .core_clk     (core_clk)
    );

    capbuf_clock_test_mux u_pclk_test_mux (
        .clk       (apb_pclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (pclk)
    );

    // Forwarded from the core tree through a cell so that it stays a clock path
    sg13g2_buf_8 u_stream_clock_buffer (
        .A (core_clk),
        .X (m_axis_aclk)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic apb_reset_n;
    logic link_pin_n;
    logic link_core_ready;
    logic link_apb_reset_n;
    logic core_alive;

    // Both halves of the APB handshake stay in reset while either reset is
    // asserted
    assign link_pin_n = apb_presetn & core_rst_n;

    capbuf_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    capbuf_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (apb_presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_reset_n)
    );

    // The core half takes the link reset as data, so that its registers clear
    // only at core edges and all registers of one write see one qualifier.
    // The request toggle, which the APB half clears at once, crosses in three
    // stages against these two, so the core sees the link reset first while
    // the pin reaches this synchronizer within one core period, less setup,
    // of the toggle's clear. The 8.0 ns bound on the reset pins keeps that.
    capbuf_sync u_link_core_ready_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (link_pin_n),
        .q     (link_core_ready)
    );

    capbuf_reset_sync u_link_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (link_pin_n),
        .test_mode (test_mode),
        .rst_out_n (link_apb_reset_n)
    );

    capbuf_reset_sync u_core_alive_sync (
        .clk       (pclk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_alive)
    );

    // ------------------------------------------------------------------------
    // Time count
    // ------------------------------------------------------------------------

    logic [47:0] time_count;
    logic [31:0] time_gray;
    logic        time_load;
    logic [47:0] time_load_value;

    capbuf_time u_time (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .load       (time_load),
        .load_value (time_load_value),
        .time_count (time_count),
        .time_gray  (time_gray)
    );

    // ------------------------------------------------------------------------
    // Port partitions
    // ------------------------------------------------------------------------

    logic [3:0]            cfg_valid;
    logic                  cfg_write;
    logic [6:0]            cfg_addr;
    logic [31:0]           cfg_wdata;
    logic [3:0]            cfg_done;
    logic [3:0][31:0]      cfg_rdata;
    logic [3:0]            cfg_error;
    logic [3:0]            head_valid;
    logic [3:0]            head_done;
    logic [3:0]            head_discard;
    logic [3:0][63:0]      head_desc;
    logic [3:0][RULES-1:0] head_hits;
    logic [3:0]            rec_grant;
    logic [3:0]            rec_pop;
    logic [3:0]            rec_valid;
    logic [3:0][63:0]      rec_data;
    logic [3:0]            rec_last;
    logic [3:0]            live;
    logic [3:0]            enabled;
    logic [3:0][1:0]       port_fail;
    logic [3:0][8:0]       port_fail_address;
    logic [3:0]            port_fail_buffer;
    logic                  mbist_run;
    logic                  mbist_access;
    logic                  mbist_write;
    logic                  mbist_masked;
    logic [8:0]            mbist_address;
    logic [1:0]            mbist_pattern;

    capbuf_port u_port0 (
        .gmii_rx_clk        (gmii0_rx_clk),
        .gmii_rx_rst_n      (gmii0_rx_rst_n),
        .gmii_rxd           (gmii0_rxd),
        .gmii_rx_dv         (gmii0_rx_dv),
        .gmii_rx_er         (gmii0_rx_er),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .port_index         (2'd0),
        .time_gray          (time_gray),
        .cfg_valid          (cfg_valid[0]),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_done           (cfg_done[0]),
        .cfg_rdata          (cfg_rdata[0]),
        .cfg_error          (cfg_error[0]),
        .head_valid         (head_valid[0]),
        .head_done          (head_done[0]),
        .head_discard       (head_discard[0]),
        .head_desc          (head_desc[0]),
        .head_hits          (head_hits[0]),
        .rec_grant          (rec_grant[0]),
        .rec_pop            (rec_pop[0]),
        .rec_valid          (rec_valid[0]),
        .rec_data           (rec_data[0]),
        .rec_last           (rec_last[0]),
        .live               (live[0]),
        .enabled            (enabled[0]),
        .mbist_run          (mbist_run),
        .mbist_access       (mbist_access),
        .mbist_write        (mbist_write),
        .mbist_masked       (mbist_masked),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_fail         (port_fail[0]),
        .mbist_fail_address (port_fail_address[0]),
        .mbist_fail_buffer  (port_fail_buffer[0]),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[3:0]),
        .scan_out           (scan_out[3:0])
    );

    capbuf_port u_port1 (
        .gmii_rx_clk        (gmii1_rx_clk),
        .gmii_rx_rst_n      (gmii1_rx_rst_n),
        .gmii_rxd           (gmii1_rxd),
        .gmii_rx_dv         (gmii1_rx_dv),
        .gmii_rx_er         (gmii1_rx_er),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .port_index         (2'd1),
        .time_gray          (time_gray),
        .cfg_valid          (cfg_valid[1]),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_done           (cfg_done[1]),
        .cfg_rdata          (cfg_rdata[1]),
        .cfg_error          (cfg_error[1]),
        .head_valid         (head_valid[1]),
        .head_done          (head_done[1]),
        .head_discard       (head_discard[1]),
        .head_desc          (head_desc[1]),
        .head_hits          (head_hits[1]),
        .rec_grant          (rec_grant[1]),
        .rec_pop            (rec_pop[1]),
        .rec_valid          (rec_valid[1]),
        .rec_data           (rec_data[1]),
        .rec_last           (rec_last[1]),
        .live               (live[1]),
        .enabled            (enabled[1]),
        .mbist_run          (mbist_run),
        .mbist_access       (mbist_access),
        .mbist_write        (mbist_write),
        .mbist_masked       (mbist_masked),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_fail         (port_fail[1]),
        .mbist_fail_address (port_fail_address[1]),
        .mbist_fail_buffer  (port_fail_buffer[1]),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[7:4]),
        .scan_out           (scan_out[7:4])
    );

    capbuf_port u_port2 (
        .gmii_rx_clk        (gmii2_rx_clk),
        .gmii_rx_rst_n      (gmii2_rx_rst_n),
        .gmii_rxd           (gmii2_rxd),
        .gmii_rx_dv         (gmii2_rx_dv),
        .gmii_rx_er         (gmii2_rx_er),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .port_index         (2'd2),
        .time_gray          (time_gray),
        .cfg_valid          (cfg_valid[2]),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_done           (cfg_done[2]),
        .cfg_rdata          (cfg_rdata[2]),
        .cfg_error          (cfg_error[2]),
        .head_valid         (head_valid[2]),
        .head_done          (head_done[2]),
        .head_discard       (head_discard[2]),
        .head_desc          (head_desc[2]),
        .head_hits          (head_hits[2]),
        .rec_grant          (rec_grant[2]),
        .rec_pop            (rec_pop[2]),
        .rec_valid          (rec_valid[2]),
        .rec_data           (rec_data[2]),
        .rec_last           (rec_last[2]),
        .live               (live[2]),
        .enabled            (enabled[2]),
        .mbist_run          (mbist_run),
        .mbist_access       (mbist_access),
        .mbist_write        (mbist_write),
        .mbist_masked       (mbist_masked),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_fail         (port_fail[2]),
        .mbist_fail_address (port_fail_address[2]),
        .mbist_fail_buffer  (port_fail_buffer[2]),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8])
    );

    capbuf_port u_port3 (
        .gmii_rx_clk        (gmii3_rx_clk),
        .gmii_rx_rst_n      (gmii3_rx_rst_n),
        .gmii_rxd           (gmii3_rxd),
        .gmii_rx_dv         (gmii3_rx_dv),
        .gmii_rx_er         (gmii3_rx_er),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .port_index         (2'd3),
        .time_gray          (time_gray),
        .cfg_valid          (cfg_valid[3]),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_done           (cfg_done[3]),
        .cfg_rdata          (cfg_rdata[3]),
        .cfg_error          (cfg_error[3]),
        .head_valid         (head_valid[3]),
        .head_done          (head_done[3]),
        .head_discard       (head_discard[3]),
        .head_desc          (head_desc[3]),
        .head_hits          (head_hits[3]),
        .rec_grant          (rec_grant[3]),
        .rec_pop            (rec_pop[3]),
        .rec_valid          (rec_valid[3]),
        .rec_data           (rec_data[3]),
        .rec_last           (rec_last[3]),
        .live               (live[3]),
        .enabled            (enabled[3]),
        .mbist_run          (mbist_run),
        .mbist_access       (mbist_access),
        .mbist_write        (mbist_write),
        .mbist_masked       (mbist_masked),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_fail         (port_fail[3]),
        .mbist_fail_address (port_fail_address[3]),
        .mbist_fail_buffer  (port_fail_buffer[3]),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12])
    );

    // Chains 16 to 19 are stitched after placement
    assign scan_out[19:16] = '0;

    logic unused_scan;

    assign unused_scan = ^scan_in[19:16];

    // ------------------------------------------------------------------------
    // Merge and record path
    // ------------------------------------------------------------------------

    logic             grant_valid;
    logic [RULES-1:0] grant_hits;
    logic [3:0]       stale_event;
    logic             merge_busy;
    logic             word_valid;
    logic             word_first;
    logic             word_last;
    logic [63:0]      word_data;
    logic [RULES-1:0] word_hits;
    logic             record_busy;

    capbuf_merge #(
        .RULES (RULES)
    ) u_merge (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .head_valid   (head_valid),
        .head_done    (head_done),
        .head_discard (head_discard),
        .head_desc    (head_desc),
        .head_hits    (head_hits),
        .live         (live),
        .time_count   (time_count),
        .rec_grant    (rec_grant),
        .rec_pop      (rec_pop),
        .grant_valid  (grant_valid),
        .grant_hits   (grant_hits),
        .stale_event  (stale_event),
        .busy         (merge_busy)
    );

    capbuf_record #(
        .RULES (RULES)
    ) u_record (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_last    (rec_last),
        .grant_valid (grant_valid),
        .grant_hits  (grant_hits),
        .word_valid  (word_valid),
        .word_first  (word_first),
        .word_last   (word_last),
        .word_data   (word_data),
        .word_hits   (word_hits),
        .busy        (record_busy)
    );

    // ------------------------------------------------------------------------
    // Trigger and window
    // ------------------------------------------------------------------------

    logic                  cmd_arm;
    logic                  cmd_start;
    logic                  cmd_stop;
    logic                  cmd_force;
    logic [11:0]           pre_depth;
    logic [15:0]           post_count;
    logic [3:0][3:0]       trig_ports;
    logic [3:0][RULES-1:0] trig_rules;
    logic [3:0][15:0]      trig_count;
    logic [3:0][15:0]      trig_seen;
    logic [1:0]            trigger_stage;
    logic                  trigger_hit;
    logic                  evaluate;
    logic [2:0]            state;
    logic                  capturing;
    logic                  write_enable;
    logic [11:0]           write_address;
    logic [63:0]           write_data;
    logic [11:0]           trigger_address;
    logic [11:0]           freeze_address;
    logic [11:0]           start_address;
    logic [15:0]           post_kept;
    logic                  post_short;
    logic                  trigger_event;
    logic                  freeze_event;
    logic                  done_event;
    logic                  readout_start;
    logic                  readout_done;
    logic                  mbist_start;

    capbuf_trigger #(
        .RULES (RULES)
    ) u_trigger (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .arm           (cmd_arm),
        .clear         (mbist_start),
        .force_trigger (cmd_force),
        .evaluate      (evaluate),
        .record_port   (word_data[33:32]),
        .record_hits   (word_hits),
        .trig_ports    (trig_ports),
        .trig_rules    (trig_rules),
        .trig_count    (trig_count),
        .trigger_hit   (trigger_hit),
        .stage         (trigger_stage),
        .trig_seen     (trig_seen)
    );

    capbuf_window u_window (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .arm             (cmd_arm),
        .clear           (mbist_start),
        .start           (cmd_start),
        .stop            (cmd_stop),
        .readout_done    (readout_done),
        .word_valid      (word_valid),
        .word_first      (word_first),
        .word_last       (word_last),
        .word_data       (word_data),
        .trigger_hit     (trigger_hit),
        .pre_depth       (pre_depth),
        .post_count      (post_count),
        .state           (state),
        .capturing       (capturing),
        .evaluate        (evaluate),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .trigger_address (trigger_address),
        .freeze_address  (freeze_address),
        .start_address   (start_address),
        .post_kept       (post_kept),
        .post_short      (post_short),
        .trigger_event   (trigger_event),
        .freeze_event    (freeze_event),
        .done_event      (done_event),
        .readout_start   (readout_start)
    );

    // ------------------------------------------------------------------------
    // Capture memory and readout
    // ------------------------------------------------------------------------

    logic            read_enable;
    logic [11:0]     read_address;
    logic            read_valid;
    logic [63:0]     read_data;
    logic            word_popped;
    logic            stream_idle;
    logic            engine_idle;
    logic            output_empty;
    logic [7:0]      bank_fail;
    logic [7:0][8:0] bank_fail_address;

    capbuf_memory u_memory (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         (write_data),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .mbist_run          (mbist_run),
        .mbist_access       (mbist_access),
        .mbist_write        (mbist_write),
        .mbist_masked       (mbist_masked),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_fail         (bank_fail),
        .mbist_fail_address (bank_fail_address)
    );

    capbuf_read_engine #(
        .CREDITS (READ_CREDITS)
    ) u_read_engine (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .start          (readout_start),
        .clear          (mbist_start),
        .start_address  (start_address),
        .freeze_address (freeze_address),
        .word_popped    (word_popped),
        .stream_idle    (stream_idle),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .done           (readout_done),
        .idle           (engine_idle)
    );

    capbuf_output_fifo #(
        .DEPTH (READ_CREDITS)
    ) u_output_fifo (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .restart       (readout_start),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .word_popped   (word_popped),
        .stream_idle   (stream_idle),
        .empty         (output_empty)
    );

    // ------------------------------------------------------------------------
    // Performance counters
    // ------------------------------------------------------------------------

    logic [31:0] perf_words;
    logic [31:0] perf_busy;

    capbuf_perf u_perf (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .clear        (cmd_arm),
        .capturing    (capturing),
        .busy         (merge_busy),
        .word_written (write_enable),
        .perf_words   (perf_words),
        .perf_busy    (perf_busy)
    );

    // ------------------------------------------------------------------------
    // Memory self-test
    // ------------------------------------------------------------------------

    logic        mbist_busy;
    logic        mbist_done;
    logic [15:0] mbist_failed;
    logic [2:0]  mbist_bank_select;
    logic [8:0]  mbist_bank_address;

    capbuf_mbist u_mbist (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .start             (mbist_start),
        .busy              (mbist_busy),
        .done              (mbist_done),
        .mbist_run         (mbist_run),
        .mbist_access      (mbist_access),
        .mbist_write       (mbist_write),
        .mbist_masked      (mbist_masked),
        .mbist_address     (mbist_address),
        .mbist_pattern     (mbist_pattern),
        .bank_fail_address (bank_fail_address),
        .bank_select       (mbist_bank_select),
        .bank_address      (mbist_bank_address)
    );

    // Memories 0 to 7 are the banks, then both buffers of each port
    assign mbist_failed = {port_fail, bank_fail};

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        request;
    logic        request_write;
    logic [11:2] request_address;
    logic [31:0] request_wdata;
    logic        acknowledge;
    logic [31:0] response_rdata;
    logic        response_error;
    logic        irq_level;

    capbuf_apb u_apb (
        .pclk            (pclk),
        .rst_n           (apb_reset_n),
        .link_rst_n      (link_apb_reset_n),
        .core_alive      (core_alive),
        .scan_en         (scan_en),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .irq_core        (irq_level),
        .irq             (irq)
    );

    capbuf_registers #(
        .RULES (RULES)
    ) u_registers (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .link_ready         (link_core_ready),
        .scan_en            (scan_en),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .acknowledge        (acknowledge),
        .response_rdata     (response_rdata),
        .response_error     (response_error),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_done           (cfg_done),
        .cfg_rdata          (cfg_rdata),
        .cfg_error          (cfg_error),
        .state              (state),
        .trigger_stage      (trigger_stage),
        .post_short         (post_short),
        .live               (live),
        .enabled            (enabled),
        .head_valid         (head_valid),
        .engine_idle        (engine_idle),
        .output_empty       (output_empty),
        .record_busy        (record_busy),
        .post_kept          (post_kept),
        .trigger_address    (trigger_address),
        .freeze_address     (freeze_address),
        .start_address      (start_address),
        .trig_seen          (trig_seen),
        .perf_words         (perf_words),
        .perf_busy          (perf_busy),
        .stale_event        (stale_event),
        .trigger_event      (trigger_event),
        .freeze_event       (freeze_event),
        .done_event         (done_event),
        .time_count         (time_count),
        .cmd_arm            (cmd_arm),
        .cmd_start          (cmd_start),
        .cmd_stop           (cmd_stop),
        .cmd_force          (cmd_force),
        .pre_depth          (pre_depth),
        .post_count         (post_count),
        .trig_ports         (trig_ports),
        .trig_rules         (trig_rules),
        .trig_count         (trig_count),
        .time_load          (time_load),
        .time_load_value    (time_load_value),
        .irq_level          (irq_level),
        .mbist_start        (mbist_start),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_failed       (mbist_failed),
        .mbist_bank_select  (mbist_bank_select),
        .mbist_bank_address (mbist_bank_address),
        .mbist_port_address (port_fail_address),
        .mbist_port_buffer  (port_fail_buffer)
    );

endmodule
