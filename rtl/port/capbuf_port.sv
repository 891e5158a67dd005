// ----------------------------------------------------------------------------
// capbuf_port.sv  Port partition, receive path to record stream
// ----------------------------------------------------------------------------

module capbuf_port #(
    parameter int RULES = 12
) (
    input  logic             gmii_rx_clk,
    input  logic             gmii_rx_rst_n,
    input  logic [7:0]       gmii_rxd,
    input  logic             gmii_rx_dv,
    input  logic             gmii_rx_er,

    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic [1:0]       port_index,
    input  logic [31:0]      time_gray,

    input  logic             cfg_valid,
    input  logic             cfg_write,
    input  logic [6:0]       cfg_addr,
    input  logic [31:0]      cfg_wdata,
    output logic             cfg_done,
    output logic [31:0]      cfg_rdata,
    output logic             cfg_error,

    output logic             head_valid,
    output logic             head_done,
    output logic             head_discard,
    output logic [63:0]      head_desc,
    output logic [RULES-1:0] head_hits,
    input  logic             rec_grant,
    input  logic             rec_pop,
    output logic             rec_valid,
    output logic [63:0]      rec_data,
    output logic             rec_last,
    output logic             live,
    output logic             enabled,

    input  logic             mbist_run,
    input  logic             mbist_access,
    input  logic             mbist_write,
    input  logic             mbist_masked,
    input  logic [8:0]       mbist_address,
    input  logic [1:0]       mbist_pattern,
    output logic [1:0]       mbist_fail,
    output logic [8:0]       mbist_fail_address,
    output logic             mbist_fail_buffer,

    input  logic             scan_clk,
    input  logic             scan_en,
    input  logic             test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]       scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]       scan_out
);

    localparam int RULE_BITS  = (RULES > 1) ? $clog2(RULES) : 1;
    localparam int ENTRY_BITS = 57 + RULE_BITS + RULES;

    // Chains are stitched after placement
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Clock root and GMII inputs
    // ------------------------------------------------------------------------

    logic       rx_clk;
    logic       rx_pipe_rst_n;
    logic [7:0] rx_data;
    logic       rx_valid;
    logic       rx_error;

    capbuf_port_gmii_input u_gmii (
        .gmii_rx_clk (gmii_rx_clk),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .rst_n       (rx_pipe_rst_n),
        .gmii_rxd    (gmii_rxd),
        .gmii_rx_dv  (gmii_rx_dv),
        .gmii_rx_er  (gmii_rx_er),
        .rx_clk      (rx_clk),
        .rx_data     (rx_data),
        .rx_valid    (rx_valid),
        .rx_error    (rx_error)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n_synced;
    logic crossing_rst_n;
    logic core_cross_rst_n;
    logic rx_pin_rst_n;
    logic rx_cross_rst_n;
    logic rx_up;

    capbuf_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n_synced)
    );

    // The crossing reset comes from a core register, so scan takes the pin
    assign core_cross_rst_n = test_mode ? core_rst_n : crossing_rst_n;

    capbuf_reset_sync u_rx_reset (
        .clk       (rx_clk),
        .rst_in_n  (gmii_rx_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rx_pin_rst_n)
    );

    capbuf_reset_sync u_rx_cross_reset (
        .clk       (rx_clk),
        .rst_in_n  (core_cross_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rx_cross_rst_n)
    );

    assign rx_pipe_rst_n = rx_pin_rst_n && rx_cross_rst_n;

    capbuf_sync u_rx_up_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n_synced),
        .d     (rx_pin_rst_n),
        .q     (rx_up)
    );

    // ------------------------------------------------------------------------
    // Port settings into the receive clock
    // ------------------------------------------------------------------------

    logic        port_enable;
    logic [1:0]  default_action;
    logic [7:0]  default_slice;
    logic        setting_enable;
    logic        setting_pending;
    logic [10:0] rx_setting;

    capbuf_port_setting_cross #(
        .WIDTH (11)
    ) u_setting (
        .core_clk   (core_clk),
        .core_rst_n (core_cross_rst_n),
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_cross_rst_n),
        .scan_en    (scan_en),
        .setting    ({default_slice, default_action, port_enable}),
        .hold_enable (setting_enable),
        .pending    (setting_pending),
        .rx_setting (rx_setting)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------

    logic [31:0]            time_count;
    logic                   flush_toggle;
    logic                   flush_ack;
    logic                   queue_ready;
    logic                   queue_alloc;
    logic                   queue_complete;
    logic [ENTRY_BITS-1:0]  entry;
    logic                   frame_start;
    logic                   byte_valid;
    logic [10:0]            byte_index;
    logic                   byte_closes;
    logic                   flush_partial;
    logic                   finish;
    logic [8:0]             keep_words;
    logic [8:0]             written_words;
    logic                   crc_good;
    logic [RULES-1:0]       hits;
    logic                   decided_hit;
    logic [1:0]             decided_action;
    logic [7:0]             decided_slice;
    logic                   rx_active;
    logic [6:0]             rx_events;

    logic [RULES-1:0]       rule_enable;
    logic [RULES-1:0][1:0]  rule_action;
    logic [RULES-1:0][7:0]  rule_slice;
    logic [RULES-1:0][10:0] rule_offset;
    logic [RULES-1:0][31:0] rule_value;
    logic [RULES-1:0][31:0] rule_mask;

    capbuf_port_stamp u_stamp (
        .clk        (rx_clk),
        .rst_n      (rx_pipe_rst_n),
        .time_gray  (time_gray),
        .time_count (time_count)
    );

    capbuf_port_frame #(
        .RULES (RULES)
    ) u_frame (
        .clk            (rx_clk),
        .rst_n          (rx_pipe_rst_n),
        .cross_rst_n    (rx_cross_rst_n),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_error       (rx_error),
        .time_count     (time_count),
        .enable         (rx_setting[0]),
        .default_action (rx_setting[2:1]),
        .default_slice  (rx_setting[10:3]),
        .flush_toggle   (flush_toggle),
        .flush_ack      (flush_ack),
        .queue_ready    (queue_ready),
        .queue_alloc    (queue_alloc),
        .queue_complete (queue_complete),
        .entry          (entry),
        .frame_start    (frame_start),
        .byte_valid     (byte_valid),
        .byte_index     (byte_index),
        .byte_closes    (byte_closes),
        .flush_partial  (flush_partial),
        .finish         (finish),
        .keep_words     (keep_words),
        .written_words  (written_words),
        .crc_good       (crc_good),
        .hits           (hits),
        .decided_hit    (decided_hit),
        .decided_action (decided_action),
        .decided_slice  (decided_slice),
        .active         (rx_active),
        .events         (rx_events)
    );

    capbuf_port_crc u_crc (
        .clk         (rx_clk),
        .rst_n       (rx_pipe_rst_n),
        .frame_start (frame_start),
        .byte_valid  (byte_valid),
        .byte_data   (rx_data),
        .crc_good    (crc_good)
    );

    capbuf_port_match #(
        .RULES (RULES)
    ) u_match (
        .clk            (rx_clk),
        .rst_n          (rx_pipe_rst_n),
        .frame_start    (frame_start),
        .byte_valid     (byte_valid),
        .byte_data      (rx_data),
        .byte_index     (byte_index),
        .rule_enable    (rule_enable),
        .rule_action    (rule_action),
        .rule_slice     (rule_slice),
        .rule_offset    (rule_offset),
        .rule_value     (rule_value),
        .rule_mask      (rule_mask),
        .hits           (hits),
        .decided_hit    (decided_hit),
        .decided_action (decided_action),
        .decided_slice  (decided_slice)
    );

    // ------------------------------------------------------------------------
    // Frame buffer
    // ------------------------------------------------------------------------

    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [63:0] buffer_write_data;
    logic        buffer_read;
    logic [8:0]  buffer_read_address;
    logic [63:0] buffer_read_data;
    logic [9:0]  free_gray;
    logic        test_write_clk_low;
    logic        test_write_clk_high;
    logic        test_write_select;
    logic        test_write_access;
    logic        test_read_select;
    logic        test_read_access;
    logic [8:0]  test_address;
    logic [31:0] test_data;
    logic [31:0] test_mask;

    capbuf_port_pack u_pack (
        .clk           (rx_clk),
        .rst_n         (rx_pipe_rst_n),
        .cross_rst_n   (rx_cross_rst_n),
        .frame_start   (frame_start),
        .byte_valid    (byte_valid),
        .byte_data     (rx_data),
        .byte_lane     (byte_index[2:0]),
        .byte_closes   (byte_closes),
        .flush_partial (flush_partial),
        .finish        (finish),
        .keep_words    (keep_words),
        .free_gray     (free_gray),
        .written_words (written_words),
        .sram_write    (buffer_write),
        .sram_address  (buffer_write_address),
        .sram_data     (buffer_write_data)
    );

    // Low half of each word in one macro, high half in the other
    capbuf_sram_2p u_buffer_low (
        .wr_clk             (rx_clk),
        .wr_en              (buffer_write),
        .wr_addr            (buffer_write_address),
        .wr_data            (buffer_write_data[31:0]),
        .rd_clk             (core_clk),
        .rd_en              (buffer_read),
        .rd_addr            (buffer_read_address),
        .rd_data            (buffer_read_data[31:0]),
        .bist_write_clk     (test_write_clk_low),
        .bist_write_select  (test_write_select),
        .bist_write_access  (test_write_access),
        .bist_write_address (test_address),
        .bist_write_data    (test_data),
        .bist_write_mask    (test_mask),
        .bist_read_select   (test_read_select),
        .bist_read_access   (test_read_access),
        .bist_read_address  (test_address)
    );

    capbuf_sram_2p u_buffer_high (
        .wr_clk             (rx_clk),
        .wr_en              (buffer_write),
        .wr_addr            (buffer_write_address),
        .wr_data            (buffer_write_data[63:32]),
        .rd_clk             (core_clk),
        .rd_en              (buffer_read),
        .rd_addr            (buffer_read_address),
        .rd_data            (buffer_read_data[63:32]),
        .bist_write_clk     (test_write_clk_high),
        .bist_write_select  (test_write_select),
        .bist_write_access  (test_write_access),
        .bist_write_address (test_address),
        .bist_write_data    (test_data),
        .bist_write_mask    (test_mask),
        .bist_read_select   (test_read_select),
        .bist_read_access   (test_read_access),
        .bist_read_address  (test_address)
    );

    // ------------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------------

    logic [6:0]            read_code;
    logic [6:0]            alloc_code;
    logic [6:0]            complete_code;
    logic [5:0]            head_index;
    logic [5:0]            next_index;
    logic [ENTRY_BITS-1:0] head_entry;
    logic [ENTRY_BITS-1:0] next_entry;
    logic [5:0]            pending;
    logic                  hold;
    logic                  loss_start;
    logic                  mark_lost;

    capbuf_port_queue #(
        .ENTRY_BITS (ENTRY_BITS)
    ) u_queue (
        .clk           (rx_clk),
        .rst_n         (rx_cross_rst_n),
        .scan_en       (scan_en),
        .alloc         (queue_alloc),
        .complete      (queue_complete),
        .write_data    (entry),
        .read_code     (read_code),
        .ready         (queue_ready),
        .alloc_code    (alloc_code),
        .complete_code (complete_code),
        .head_index    (head_index),
        .next_index    (next_index),
        .head_entry    (head_entry),
        .next_entry    (next_entry)
    );

    // Grants and pops are trusted to follow the head as shown two cycles
    // earlier, which may already be hidden by a receive reset
    capbuf_port_head #(
        .RULES (RULES)
    ) u_head (
        .clk           (core_clk),
        .rst_n         (core_cross_rst_n),
        .scan_en       (scan_en),
        .port_index    (port_index),
        .alloc_code    (alloc_code),
        .complete_code (complete_code),
        .head_entry    (head_entry),
        .next_entry    (next_entry),
        .advance       (rec_grant || rec_pop),
        .hold          (hold),
        .loss_start    (loss_start),
        .head_index    (head_index),
        .next_index    (next_index),
        .read_code     (read_code),
        .pending       (pending),
        .head_valid    (head_valid),
        .head_done     (head_done),
        .head_discard  (head_discard),
        .mark_lost     (mark_lost),
        .head_desc     (head_desc),
        .head_hits     (head_hits)
    );

    // ------------------------------------------------------------------------
    // Record stream
    // ------------------------------------------------------------------------

    logic        stream_busy;
    logic [63:0] pin_data;

    capbuf_port_stream u_stream (
        .clk          (core_clk),
        .rst_n        (core_rst_n_synced),
        .cross_rst_n  (core_cross_rst_n),
        .scan_en      (scan_en),
        .grant        (rec_grant),
        .pop          (rec_pop),
        .head_desc    (head_desc),
        .sram_data    (buffer_read_data),
        .sram_read    (buffer_read),
        .sram_address (buffer_read_address),
        .free_gray    (free_gray),
        .busy         (stream_busy),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .pin_data     (pin_data)
    );

    // ------------------------------------------------------------------------
    // Events, state and registers
    // ------------------------------------------------------------------------

    logic [7:0] core_pulses;
    logic [5:0] lost_entries;
    logic       active_synced;
    logic       clock_lost;
    logic       in_reset;
    logic       rule_lock;

    // The last toggle runs on every receive cycle and shows the clock alive
    capbuf_port_toggle_cross #(
        .COUNT (8)
    ) u_events (
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_cross_rst_n),
        .events     ({1'b1, rx_events}),
        .core_clk   (core_clk),
        .core_rst_n (core_cross_rst_n),
        .pulses     (core_pulses)
    );

    capbuf_port_state u_state (
        .clk            (core_clk),
        .rst_n          (core_rst_n_synced),
        .cross_rst_n    (core_cross_rst_n),
        .rx_up          (rx_up),
        .heartbeat      (core_pulses[7]),
        .active         (rx_active),
        .flush_ack      (flush_ack),
        .stream_busy    (stream_busy),
        .pending        (pending),
        .head_done      (head_done),
        .crossing_rst_n (crossing_rst_n),
        .hold           (hold),
        .lost_entries   (lost_entries),
        .flush_toggle   (flush_toggle),
        .active_synced  (active_synced),
        .clock_lost     (clock_lost),
        .loss_start     (loss_start),
        .in_reset       (in_reset),
        .live           (live)
    );

    // Rules stay locked until the receive side has seen the disable and
    // stopped, because it reads them without synchronization
    assign rule_lock = port_enable || setting_enable || setting_pending || active_synced;

    capbuf_port_regs #(
        .RULES (RULES)
    ) u_regs (
        .clk            (core_clk),
        .rst_n          (core_rst_n_synced),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_done       (cfg_done),
        .cfg_rdata      (cfg_rdata),
        .cfg_error      (cfg_error),
        .rule_lock      (rule_lock),
        .live           (live),
        .active         (active_synced),
        .clock_lost     (clock_lost),
        .in_reset       (in_reset),
        .events         (core_pulses[6:0]),
        .lost_entries   (lost_entries),
        .mark_lost      (mark_lost),
        .port_enable    (port_enable),
        .default_action (default_action),
        .default_slice  (default_slice),
        .rule_enable    (rule_enable),
        .rule_action    (rule_action),
        .rule_slice     (rule_slice),
        .rule_offset    (rule_offset),
        .rule_value     (rule_value),
        .rule_mask      (rule_mask)
    );

    // A self-test start must wait for the receive side to stop, as the
    // rules do, so the top sees the rule lock and not the enable alone
    always_ff @(posedge core_clk or negedge core_rst_n_synced) begin
        if (!core_rst_n_synced) begin
            enabled <= 1'b0;
        end else begin
            enabled <= rule_lock;
        end
    end

    // ------------------------------------------------------------------------
    // Memory self-test
    // ------------------------------------------------------------------------

    capbuf_port_mbist u_mbist (
        .clk                (core_clk),
        .rst_n              (core_rst_n_synced),
        .scan_en            (scan_en),
        .mbist_run          (mbist_run),
        .mbist_access       (mbist_access),
        .mbist_write        (mbist_write),
        .mbist_masked       (mbist_masked),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .receive_lock       (rule_lock),
        .buffer_read        (buffer_read),
        .pin_data           (pin_data),
        .write_clk_low      (test_write_clk_low),
        .write_clk_high     (test_write_clk_high),
        .a_bist_enable      (test_write_select),
        .b_bist_enable      (test_read_select),
        .write_access       (test_write_access),
        .read_access        (test_read_access),
        .address            (test_address),
        .data               (test_data),
        .mask               (test_mask),
        .mbist_fail         (mbist_fail),
        .mbist_fail_address (mbist_fail_address),
        .mbist_fail_buffer  (mbist_fail_buffer)
    );

endmodule
