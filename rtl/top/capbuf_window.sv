// ----------------------------------------------------------------------------
// capbuf_window.sv  Capture state, write window and freeze
// ----------------------------------------------------------------------------

module capbuf_window (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        arm,
    input  logic        clear,
    input  logic        start,
    input  logic        stop,
    input  logic        readout_done,
    input  logic        word_valid,
    input  logic        word_first,
    input  logic        word_last,
    input  logic [63:0] word_data,
    input  logic        trigger_hit,
    input  logic [11:0] pre_depth,
    input  logic [15:0] post_count,
    output logic [2:0]  state,
    output logic        capturing,
    output logic        evaluate,
    output logic        write_enable,
    output logic [11:0] write_address,
    output logic [63:0] write_data,
    output logic [11:0] trigger_address,
    output logic [11:0] freeze_address,
    output logic [11:0] start_address,
    output logic [15:0] post_kept,
    output logic        post_short,
    output logic        trigger_event,
    output logic        freeze_event,
    output logic        done_event,
    output logic        readout_start
);

    localparam logic [2:0] IDLE      = 3'd0;
    localparam logic [2:0] ARMED     = 3'd1;
    localparam logic [2:0] TRIGGERED = 3'd2;
    localparam logic [2:0] FROZEN    = 3'd3;
    localparam logic [2:0] READOUT   = 3'd4;
    localparam logic [2:0] DONE      = 3'd5;

    // ------------------------------------------------------------------------
    // Record decision
    // ------------------------------------------------------------------------

    logic        writing;
    logic        stop_pending;
    logic        stop_request;
    logic        freeze_after;
    logic [11:0] write_pointer;
    logic [11:0] record_length;
    logic [11:0] post_limit;
    logic [11:0] trigger_distance;
    logic [11:0] fit_distance;
    logic        fits;
    logic        start_word;
    logic        accept;
    logic        freeze_now;
    logic        word_write;
    logic        record_end;
    logic        freeze_after_start;
    logic        end_freeze;
    logic        freeze;
    logic        became_triggered;
    logic [15:0] post_kept_next;
    logic        restart;

    // An arm and a self-test start both begin from an empty window
    assign restart      = arm || clear;
    assign capturing    = (state == ARMED) || (state == TRIGGERED);
    assign stop_request = stop_pending || stop;
    assign start_word   = word_valid && word_first;

    // A post-trigger record must leave the pre-trigger depth plus 1,024 words
    // untouched ahead of the trigger record. The distance from the trigger
    // record to the write pointer is kept in a register of its own, so that
    // the check adds only the record length in the cycle of the decision.
    assign record_length = {3'd0, word_data[53:45]} + 12'd1;
    assign post_limit    = 12'd3072 - pre_depth;
    assign fit_distance  = trigger_distance + record_length;
    assign fits          = fit_distance <= post_limit;

    assign accept     = capturing && !writing && start_word && !stop_request
                        && ((state == ARMED) || fits);
    assign freeze_now = capturing && !writing
                        && (stop_request || (start_word && (state == TRIGGERED) && !fits));
    assign word_write = accept || (writing && word_valid);
    assign record_end = word_write && word_last;

    assign evaluate         = accept && (state == ARMED);
    assign became_triggered = evaluate && trigger_hit;
    assign post_kept_next   = post_kept + 16'd1;

    always_comb begin
        if (state == ARMED) begin
            freeze_after_start = trigger_hit && (post_count == '0);
        end else begin
            freeze_after_start = post_kept_next == post_count;
        end
    end

    assign end_freeze = record_end && (stop_request || (accept ? freeze_after_start : freeze_after));
    assign freeze     = freeze_now || end_freeze;

    // ------------------------------------------------------------------------
    // Capture state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE, FROZEN, DONE: begin
                    if (clear) begin
                        state <= IDLE;
                    end else if (arm) begin
                        state <= ARMED;
                    end else if (start && (state == FROZEN)) begin
                        state <= READOUT;
                    end
                end
                ARMED, TRIGGERED: begin
                    if (freeze) begin
                        state <= FROZEN;
                    end else if (became_triggered) begin
                        state <= TRIGGERED;
                    end
                end
                READOUT: begin
                    if (readout_done) begin
                        state <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing       <= 1'b0;
            stop_pending  <= 1'b0;
            freeze_after  <= 1'b0;
            trigger_event <= 1'b0;
            freeze_event  <= 1'b0;
            done_event    <= 1'b0;
            readout_start <= 1'b0;
        end else begin
            trigger_event <= capturing && became_triggered;
            freeze_event  <= capturing && freeze;
            done_event    <= (state == READOUT) && readout_done;
            readout_start <= start && (state == FROZEN);
            if (restart) begin
                writing      <= 1'b0;
                stop_pending <= 1'b0;
                freeze_after <= 1'b0;
            end else begin
                if (record_end) begin
                    writing <= 1'b0;
                end else if (accept) begin
                    writing <= 1'b1;
                end
                if (freeze) begin
                    stop_pending <= 1'b0;
                end else if (stop && capturing) begin
                    stop_pending <= 1'b1;
                end
                if (accept) begin
                    freeze_after <= freeze_after_start;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window addresses
    // ------------------------------------------------------------------------

    logic wrapped;
    logic window_clock;
    logic window_enable;

    assign window_enable = restart || word_write || freeze || became_triggered;

    capbuf_clock_gate u_window_gate (
        .clk     (clk),
        .enable  (window_enable),
        .scan_en (scan_en),
        .gclk    (window_clock)
    );

    always_ff @(posedge window_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer    <= '0;
            wrapped          <= 1'b0;
            trigger_address  <= '0;
            trigger_distance <= '0;
            freeze_address   <= '0;
            post_kept        <= '0;
            post_short       <= 1'b0;
        end else if (restart) begin
            write_pointer    <= '0;
            wrapped          <= 1'b0;
            trigger_address  <= '0;
            trigger_distance <= '0;
            freeze_address   <= '0;
            post_kept        <= '0;
            post_short       <= 1'b0;
        end else begin
            if (word_write) begin
                write_pointer <= write_pointer + 12'd1;
            end
            if (word_write && (write_pointer == 12'hfff)) begin
                wrapped <= 1'b1;
            end
            // A trigger record is always written, so the pointer has moved
            // one word past it by the next cycle
            if (became_triggered) begin
                trigger_address  <= write_pointer;
                trigger_distance <= 12'd1;
            end else if (word_write) begin
                trigger_distance <= trigger_distance + 12'd1;
            end
            if (freeze_now) begin
                freeze_address <= write_pointer;
            end else if (end_freeze) begin
                freeze_address <= write_pointer + 12'd1;
            end
            if (accept && (state == TRIGGERED)) begin
                post_kept <= post_kept_next;
            end
            if (freeze_now && !stop_request) begin
                post_short <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank checkpoints
    // ------------------------------------------------------------------------

    logic [7:0][11:0] checkpoint;
    logic [7:0]       checkpoint_valid;
    logic [2:0]       write_bank;
    logic             bank_entry;

    assign write_bank = write_pointer[11:9];
    assign bank_entry = word_write && (write_pointer[8:0] == '0);

    // A write at address 512b starts a new pass over bank b. The first record
    // that starts in the pass is kept as the readout start for that bank.
    for (genvar b = 0; b < 8; b++) begin : g_checkpoint
        logic        checkpoint_clock;
        logic        record_here;
        logic        checkpoint_enable;
        logic [11:0] bank_start;
        logic        bank_start_valid;

        assign record_here       = accept && (write_bank == 3'(b));
        assign checkpoint_enable = restart || (bank_entry && (write_bank == 3'(b)))
                                   || (record_here && !checkpoint_valid[b]);

        capbuf_clock_gate u_checkpoint_gate (
            .clk     (clk),
            .enable  (checkpoint_enable),
            .scan_en (scan_en),
            .gclk    (checkpoint_clock)
        );

        always_ff @(posedge checkpoint_clock or negedge rst_n) begin
            if (!rst_n) begin
                bank_start       <= '0;
                bank_start_valid <= 1'b0;
            end else if (restart) begin
                bank_start       <= '0;
                bank_start_valid <= 1'b0;
            end else if (record_here) begin
                bank_start       <= write_pointer;
                bank_start_valid <= 1'b1;
            end else begin
                bank_start_valid <= 1'b0;
            end
        end

        assign checkpoint[b]       = bank_start;
        assign checkpoint_valid[b] = bank_start_valid;
    end

    // ------------------------------------------------------------------------
    // Readout start
    // ------------------------------------------------------------------------

    logic [2:0]  start_bank;
    logic [11:0] start_candidate;
    logic        start_clock;

    assign start_bank = freeze_address[11:9] + 3'd1;

    // With no record start in that bank the readout is left empty
    always_comb begin
        if (!wrapped) begin
            start_candidate = '0;
        end else if (checkpoint_valid[start_bank]) begin
            start_candidate = checkpoint[start_bank];
        end else begin
            start_candidate = freeze_address;
        end
    end

    capbuf_clock_gate u_start_gate (
        .clk     (clk),
        .enable  (restart || (state == FROZEN)),
        .scan_en (scan_en),
        .gclk    (start_clock)
    );

    always_ff @(posedge start_clock or negedge rst_n) begin
        if (!rst_n) begin
            start_address <= '0;
        end else if (restart) begin
            start_address <= '0;
        end else begin
            start_address <= start_candidate;
        end
    end

    // ------------------------------------------------------------------------
    // Band write register
    // ------------------------------------------------------------------------

    logic band_clock;

    capbuf_clock_gate u_band_gate (
        .clk     (clk),
        .enable  (word_write),
        .scan_en (scan_en),
        .gclk    (band_clock)
    );

    always_ff @(posedge band_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= '0;
            write_data    <= '0;
        end else begin
            write_address <= write_pointer;
            write_data    <= word_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= word_write;
        end
    end

endmodule
