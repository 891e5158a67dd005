// ----------------------------------------------------------------------------
// capbuf_port_frame.sv  Frame delineation, stamping and completion
// ----------------------------------------------------------------------------

module capbuf_port_frame #(
    parameter  int RULES      = 12,
    localparam int RULE_BITS  = (RULES > 1) ? $clog2(RULES) : 1,
    localparam int ENTRY_BITS = 57 + RULE_BITS + RULES
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  cross_rst_n,

    input  logic [7:0]            rx_data,
    input  logic                  rx_valid,
    input  logic                  rx_error,
    input  logic [31:0]           time_count,

    input  logic                  enable,
    input  logic [1:0]            default_action,
    input  logic [7:0]            default_slice,
    input  logic                  flush_toggle,
    output logic                  flush_ack,

    input  logic                  queue_ready,
    output logic                  queue_alloc,
    output logic                  queue_complete,
    output logic [ENTRY_BITS-1:0] entry,

    output logic                  frame_start,
    output logic                  byte_valid,
    output logic [10:0]           byte_index,
    output logic                  byte_closes,
    output logic                  flush_partial,
    output logic                  finish,
    output logic [8:0]            keep_words,
    input  logic [8:0]            written_words,
    input  logic                  crc_good,

    input  logic [RULES-1:0]      hits,
    input  logic                  decided_hit,
    input  logic [1:0]            decided_action,
    input  logic [7:0]            decided_slice,

    output logic                  active,
    output logic [6:0]            events
);

    localparam logic [1:0]  HUNT        = 2'd0;
    localparam logic [1:0]  FRAME       = 2'd1;
    localparam logic [1:0]  SKIP        = 2'd2;
    localparam logic [7:0]  SFD         = 8'hD5;
    localparam logic [10:0] LAST_BYTE   = 11'd2046;
    localparam logic [1:0]  ACTION_DROP = 2'd1;
    localparam logic [1:0]  ACTION_CUT  = 2'd2;
    localparam int          LOW_BITS    = RULE_BITS + 1;

    // ------------------------------------------------------------------------
    // Flush request from the core clock
    // ------------------------------------------------------------------------

    logic flush_synced;
    logic flush_request;
    logic flush_done;
    logic busy;
    logic busy_delayed;
    logic busy_delayed_more;

    capbuf_sync u_flush_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     (flush_toggle),
        .q     (flush_synced)
    );

    assign flush_request = flush_synced != flush_ack;
    assign flush_done    = flush_request && !busy && !busy_delayed && !busy_delayed_more;

    always_ff @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            flush_ack <= 1'b0;
        end else if (flush_done) begin
            flush_ack <= flush_synced;
        end
    end

    // ------------------------------------------------------------------------
    // Capture permit
    // ------------------------------------------------------------------------

    // Frames are taken four receive cycles after an enable or a flush, which
    // is about when the core raises live. A frame seen earlier could carry a
    // stamp older than records already released for the other ports.
    logic [2:0] warm_count;
    logic       permit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warm_count <= '0;
        end else if (!enable || flush_request) begin
            warm_count <= '0;
        end else if (!warm_count[2]) begin
            warm_count <= warm_count + 3'd1;
        end
    end

    assign permit = enable && warm_count[2] && !flush_request;

    // ------------------------------------------------------------------------
    // Delineation
    // ------------------------------------------------------------------------

    logic [1:0]  mode;
    logic        valid_before;
    logic        quiet;
    logic        is_sfd;
    logic        abort;
    logic        end_normal;
    logic        end_now;
    logic        start_now;
    logic        full_now;
    logic        ignore_now;
    logic        first_byte;

    assign quiet       = !rx_valid && !valid_before;
    assign is_sfd      = rx_valid && rx_data == SFD;
    assign abort       = mode == FRAME && (!enable || flush_request);
    assign byte_valid  = mode == FRAME && rx_valid && !abort;
    assign byte_closes = byte_valid && byte_index == LAST_BYTE;
    assign end_normal  = mode == FRAME && !abort && quiet;
    assign end_now     = abort || byte_closes || end_normal;
    assign start_now   = mode == HUNT && is_sfd && permit && queue_ready;
    assign full_now    = mode == HUNT && is_sfd && permit && !queue_ready;
    assign ignore_now  = mode == HUNT && rx_valid && !permit;
    assign first_byte  = byte_valid && byte_index == 11'd0;
    assign frame_start = start_now;

    always_ff @(posedge clk or negedge rst_n) begin
        // Out of reset the receiver waits for the end of a burst, so that a
        // burst already under way cannot start a frame on a payload byte.
        if (!rst_n) begin
            mode         <= SKIP;
            valid_before <= 1'b1;
        end else begin
            valid_before <= rx_valid;
            case (mode)
                HUNT: begin
                    if (start_now) begin
                        mode <= FRAME;
                    end else if (full_now || ignore_now) begin
                        mode <= SKIP;
                    end
                end
                FRAME: begin
                    if (end_now) begin
                        mode <= quiet ? HUNT : SKIP;
                    end
                end
                default: begin
                    if (quiet) begin
                        mode <= HUNT;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    logic [31:0]         stamp;
    logic [LOW_BITS-1:0] stamp_low;
    logic                error_seen;
    logic                stamped;
    logic [1:0]          frame_action;
    logic [7:0]          frame_slice;

    // The time count at the SFD, and the low bits of the one at byte 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_index   <= '0;
            stamp        <= '0;
            stamp_low    <= '0;
            error_seen   <= 1'b0;
            stamped      <= 1'b0;
            frame_action <= '0;
            frame_slice  <= '0;
        end else if (start_now) begin
            byte_index   <= '0;
            stamp        <= time_count;
            error_seen   <= 1'b0;
            stamped      <= 1'b0;
            frame_action <= default_action;
            frame_slice  <= default_slice;
        end else if (byte_valid) begin
            byte_index <= byte_index + 11'd1;
            error_seen <= error_seen || rx_error;
            if (first_byte) begin
                stamped   <= 1'b1;
                stamp_low <= time_count[LOW_BITS-1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame end
    // ------------------------------------------------------------------------

    // A truncated frame waits two more cycles for the hits of its last bytes
    logic       finish_pending;
    logic [1:0] finish_wait;
    logic       finish_lost;
    logic       finish_truncated;

    assign finish        = finish_pending && finish_wait == 2'd0;
    assign flush_partial = end_normal && byte_index[2:0] != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_pending   <= 1'b0;
            finish_wait      <= '0;
            finish_lost      <= 1'b0;
            finish_truncated <= 1'b0;
        end else if (end_now) begin
            finish_pending   <= 1'b1;
            finish_wait      <= byte_closes ? 2'd2 : 2'd0;
            finish_lost      <= abort;
            finish_truncated <= byte_closes;
        end else if (finish) begin
            finish_pending <= 1'b0;
        end else if (finish_pending) begin
            finish_wait <= finish_wait - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Action and descriptor
    // ------------------------------------------------------------------------

    logic [8:0]          total_words;
    logic [1:0]          action;
    logic [7:0]          slice;
    logic [8:0]          slice_words;
    logic                sliced;
    logic [8:0]          stored_words;
    logic                rule_drop;
    logic                full_drop;
    logic                discard;
    logic                fcs_error;
    logic [LOW_BITS-1:0] entry_low;

    assign total_words  = {1'b0, byte_index[10:3]} + 9'(byte_index[2:0] != 3'd0);
    assign action       = decided_hit ? decided_action : frame_action;
    assign slice        = decided_hit ? decided_slice : frame_slice;
    assign slice_words  = (slice == 8'd0) ? 9'd1 : {1'b0, slice};
    assign sliced       = action == ACTION_CUT && slice_words < total_words;
    assign stored_words = sliced ? slice_words : total_words;
    assign rule_drop    = !finish_lost && action == ACTION_DROP;
    assign full_drop    = !finish_lost && !rule_drop && stored_words > written_words;
    assign discard      = finish_lost || rule_drop || full_drop;
    assign fcs_error    = !finish_truncated && (byte_index < 11'd4 || !crc_good);
    assign keep_words   = discard ? 9'd0 : stored_words;
    assign entry_low    = stamped ? stamp_low : time_count[LOW_BITS-1:0];

    // ------------------------------------------------------------------------
    // Queue entry
    // ------------------------------------------------------------------------

    // Every frame takes its entry at the SFD. The queue writes one entry per
    // cycle, so an SFD in the cycle that completes the previous frame
    // allocates one cycle later, from the stamp register.
    logic        alloc_late;
    logic [31:0] alloc_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_late <= 1'b0;
        end else begin
            alloc_late <= start_now && finish;
        end
    end

    assign queue_alloc    = (start_now && !finish) || alloc_late;
    assign queue_complete = finish;
    assign alloc_stamp    = alloc_late ? stamp : time_count;

    // Entry layout, lowest bit first: stamp, length, slice, fcs_error,
    // rx_error, truncated, sliced, stamp_low, hits, discard. The word count
    // follows from length, sliced, slice and discard. The completion
    // writes the SFD's stamp again and byte 0's low bits in stamp_low,
    // because the core side reads the stamp bits of an incomplete entry
    // without waiting for the complete pointer.
    always_comb begin
        if (finish) begin
            entry = {discard,
                     hits,
                     entry_low,
                     sliced,
                     finish_truncated,
                     error_seen,
                     fcs_error,
                     slice_words[7:0],
                     byte_index,
                     stamp};
        end else begin
            entry = {{(ENTRY_BITS-32){1'b0}}, alloc_stamp};
        end
    end

    // ------------------------------------------------------------------------
    // Events and activity
    // ------------------------------------------------------------------------

    assign events[0] = queue_alloc || full_now;
    assign events[1] = finish && !discard;
    assign events[2] = finish && rule_drop;
    assign events[3] = full_now;
    assign events[4] = finish && full_drop;
    assign events[5] = finish && !finish_lost && fcs_error;
    assign events[6] = finish && finish_lost;

    // Active falls three cycles after the last completion, so that the core
    // sees the completed entry before it lowers live
    assign busy = mode == FRAME || finish_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_delayed      <= 1'b0;
            busy_delayed_more <= 1'b0;
            active            <= 1'b0;
        end else begin
            busy_delayed      <= busy;
            busy_delayed_more <= busy_delayed;
            active            <= enable || busy || busy_delayed || busy_delayed_more;
        end
    end

endmodule
