// ----------------------------------------------------------------------------
// capbuf_port_head.sv  Queue head and next registers, core side
// ----------------------------------------------------------------------------

module capbuf_port_head #(
    parameter  int RULES      = 12,
    localparam int RULE_BITS  = (RULES > 1) ? $clog2(RULES) : 1,
    localparam int ENTRY_BITS = 57 + RULE_BITS + RULES
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [1:0]            port_index,
    input  logic [6:0]            alloc_code,
    input  logic [6:0]            complete_code,
    input  logic [ENTRY_BITS-1:0] head_entry,
    input  logic [ENTRY_BITS-1:0] next_entry,
    input  logic                  advance,
    input  logic                  hold,
    input  logic                  loss_start,
    output logic [5:0]            head_index,
    output logic [5:0]            next_index,
    output logic [6:0]            read_code,
    output logic [5:0]            pending,
    output logic                  head_valid,
    output logic                  head_done,
    output logic                  head_discard,
    output logic                  mark_lost,
    output logic [63:0]           head_desc,
    output logic [RULES-1:0]      head_hits
);

    localparam int         DEPTH       = 40;
    localparam logic [6:0] FIRST       = 7'd24;
    localparam logic [6:0] LAST        = 7'd103;
    localparam logic [6:0] CODE_OFFSET = 7'h14;
    localparam int         LOW_BITS    = RULE_BITS + 1;
    localparam int         LOW_FIRST   = 55;
    localparam int         HELD_BITS   = ENTRY_BITS;

    function automatic logic [6:0] encode(input logic [6:0] value);
        return (value ^ (value >> 1)) ^ CODE_OFFSET;
    endfunction

    function automatic logic [6:0] step(input logic [6:0] value);
        return (value == LAST) ? FIRST : value + 7'd1;
    endfunction

    function automatic logic [5:0] step_index(input logic [5:0] index);
        return (index == 6'(DEPTH - 1)) ? 6'd0 : index + 6'd1;
    endfunction

    // A queue entry as the head shows it. A complete entry takes byte 0's
    // stamp from the SFD's stamp and the low bits of byte 0's, which is exact
    // while byte 0 comes less than 32 core cycles after the SFD, the deciding
    // rule from the hits and the word count from length and slice. An
    // incomplete entry shows the SFD's stamp, because only its stamp bits hold
    // still until it completes.
    function automatic logic [HELD_BITS-1:0] shown(input logic [ENTRY_BITS-1:0] entry, input logic complete);
        logic [31:0]          sfd_stamp;
        logic [LOW_BITS-1:0]  elapsed;
        logic [10:0]          length;
        logic [7:0]           slice;
        logic [3:0]           flags;
        logic [8:0]           words;
        logic [RULES-1:0]     hits;
        logic [RULE_BITS-1:0] rule;
        sfd_stamp = entry[31:0];
        length    = entry[42:32];
        slice     = entry[50:43];
        flags     = entry[54:51];
        elapsed   = entry[LOW_FIRST +: LOW_BITS] - sfd_stamp[LOW_BITS-1:0];
        hits      = entry[ENTRY_BITS-2 -: RULES];

        // Words left in the buffer, none for a discard marker
        if (entry[ENTRY_BITS-1]) begin
            words = '0;
        end else if (flags[3]) begin
            words = {1'b0, slice};
        end else begin
            words = {1'b0, length[10:3]} + 9'(length[2:0] != 3'd0);
        end

        // Lowest hit decides
        rule = '0;
        for (int index = RULES - 1; index >= 0; index--) begin
            if (hits[index]) begin
                rule = RULE_BITS'(index);
            end
        end

        return {hits, rule, |hits, flags, words, length, complete ? sfd_stamp + 32'(elapsed) : sfd_stamp};
    endfunction

    // ------------------------------------------------------------------------
    // Pointers from the receive clock
    // ------------------------------------------------------------------------

    logic [6:0] alloc_synced;
    logic [6:0] complete_synced;

    capbuf_sync #(
        .WIDTH (7)
    ) u_alloc_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (alloc_code),
        .q     (alloc_synced)
    );

    capbuf_sync #(
        .WIDTH (7)
    ) u_complete_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (complete_code),
        .q     (complete_synced)
    );

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    logic [6:0] read_value;
    logic [6:0] next_value;
    logic [6:0] next_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= FIRST;
            next_value <= step(FIRST);
            read_code  <= '0;
            next_code  <= encode(step(FIRST));
            head_index <= '0;
            next_index <= 6'd1;
        end else if (advance) begin
            read_value <= next_value;
            next_value <= step(next_value);
            read_code  <= next_code;
            next_code  <= encode(step(next_value));
            head_index <= next_index;
            next_index <= step_index(next_index);
        end
    end

    // Entries still queued, counted as lost when the receive side resets
    logic [6:0] alloc_binary;
    logic [7:0] difference;

    capbuf_port_gray_to_binary #(
        .WIDTH (7)
    ) u_alloc_convert (
        .gray   (alloc_synced ^ CODE_OFFSET),
        .binary (alloc_binary)
    );

    assign difference = {1'b0, alloc_binary} - {1'b0, read_value};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            pending <= difference[7] ? 6'(difference[6:0] + 7'd80) : difference[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    // The complete pointer can arrive a cycle before the allocate pointer of
    // the same entry, so either one makes an entry present
    logic head_present;
    logic head_complete;
    logic next_present;
    logic next_complete;

    assign head_complete = complete_synced != read_code;
    assign head_present  = alloc_synced != read_code || head_complete;
    assign next_complete = head_complete && complete_synced != next_code;
    assign next_present  = (alloc_synced != read_code && alloc_synced != next_code) || next_complete;

    // ------------------------------------------------------------------------
    // Next register
    // ------------------------------------------------------------------------

    logic [ENTRY_BITS-1:0] next_held;
    logic                  next_valid;
    logic                  next_done;
    logic                  next_load;
    logic                  next_clk;

    // After an advance the next register is reloaded one cycle later, which
    // the spacing of grants and pops allows
    assign next_load = advance || !next_done;

    capbuf_clock_gate u_next_gate (
        .clk     (clk),
        .enable  (next_load),
        .scan_en (scan_en),
        .gclk    (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_held  <= '0;
            next_valid <= 1'b0;
            next_done  <= 1'b0;
        end else begin
            next_held  <= next_entry;
            next_valid <= !advance && next_present;
            next_done  <= !advance && next_complete;
        end
    end

    // ------------------------------------------------------------------------
    // Entry in progress at a clock loss
    // ------------------------------------------------------------------------

    // A loss is declared while the head is incomplete or empty. An incomplete
    // head is then the frame in progress, and it leaves as a discard marker
    // however it ends, because records of other ports may have passed it
    // while the port was not live.
    logic head_lost;

    assign mark_lost = loss_start && head_valid && !head_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_lost <= 1'b0;
        end else if (advance) begin
            head_lost <= 1'b0;
        end else if (mark_lost) begin
            head_lost <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------

    logic [HELD_BITS-1:0]  head_held;
    logic [ENTRY_BITS-1:0] head_source;
    logic                  head_load;
    logic                  head_clk;
    logic                  source_valid;
    logic                  source_done;
    logic                  source_discard;

    assign head_load      = advance || !head_done || hold;
    assign head_source    = advance ? next_held : head_entry;
    assign source_valid   = advance ? next_valid : head_present;
    assign source_done    = advance ? next_done : head_complete;
    assign source_discard = head_source[ENTRY_BITS-1] || (!advance && (head_lost || mark_lost));

    capbuf_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    // While the receive side resets, the head shows empty but keeps its
    // entry for a grant that was already on its way
    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_held    <= '0;
            head_valid   <= 1'b0;
            head_done    <= 1'b0;
            head_discard <= 1'b0;
        end else begin
            head_held    <= shown(head_source, source_done);
            head_valid   <= !hold && source_valid;
            head_done    <= !hold && source_done;
            head_discard <= !hold && source_done && source_discard;
        end
    end

    logic [1:0] port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port <= '0;
        end else begin
            port <= port_index;
        end
    end

    assign head_desc = {{(5-RULE_BITS){1'b0}}, head_held[57+RULE_BITS-1:32], port, head_held[31:0]};
    assign head_hits = head_held[HELD_BITS-1 -: RULES];

endmodule
