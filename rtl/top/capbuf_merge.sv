// ----------------------------------------------------------------------------
// capbuf_merge.sv  Four-way timestamp merge and grant
// ----------------------------------------------------------------------------

module capbuf_merge #(
    parameter int RULES  = 12,
    parameter int MARGIN = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [3:0]            head_valid,
    input  logic [3:0]            head_done,
    input  logic [3:0]            head_discard,
    input  logic [3:0][63:0]      head_desc,
    input  logic [3:0][RULES-1:0] head_hits,
    input  logic [3:0]            live,
    input  logic [47:0]           time_count,
    output logic [3:0]            rec_grant,
    output logic [3:0]            rec_pop,
    output logic                  grant_valid,
    output logic [RULES-1:0]      grant_hits,
    output logic [3:0]            stale_event,
    output logic                  busy
);

    // ------------------------------------------------------------------------
    // Head fields
    // ------------------------------------------------------------------------

    logic [3:0][31:0] stamp;
    logic [3:0][8:0]  words;
    logic [3:0]       candidate;
    logic [3:0]       empty_live;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            stamp[n] = head_desc[n][31:0];
            words[n] = head_desc[n][53:45];
        end
    end

    // An incomplete head of a port that is not live blocks nothing
    assign candidate  = head_valid & (head_done | live);
    assign empty_live = live & ~head_valid;

    // ------------------------------------------------------------------------
    // Pairwise order
    // ------------------------------------------------------------------------

    // The stamps arrive late from partitions across the die, so every
    // difference of two stamps is built with a parallel-prefix borrow
    // rather than a ripple, which alone takes most of the core cycle.
    function automatic logic [31:0] stamp_difference(input logic [31:0] minuend,
                                                     input logic [31:0] subtrahend);
        logic [31:0] propagate;
        logic [31:0] group_generate;
        logic [31:0] group_propagate;
        propagate       = minuend ^ ~subtrahend;
        group_generate  = minuend & ~subtrahend;
        group_propagate = propagate;

        // Carry into bit 0 of minuend + ~subtrahend + 1
        group_generate[0] = group_generate[0] | propagate[0];

        for (int span = 1; span < 32; span = span * 2) begin
            for (int index = 31; index >= span; index--) begin
                group_generate[index]  = group_generate[index] | (group_propagate[index] & group_generate[index - span]);
                group_propagate[index] = group_propagate[index] & group_propagate[index - span];
            end
        end

        return propagate ^ {group_generate[30:0], 1'b1};
    endfunction

    logic [3:0][3:0] beats;

    always_comb begin
        logic [31:0] difference;
        logic        right_older;
        beats = '1;
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                difference  = stamp_difference(stamp[i], stamp[j]);
                right_older = (difference != '0) && !difference[31];
                beats[i][j] = !right_older;
                beats[j][i] = right_older;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Release, age and stale flags per head
    // ------------------------------------------------------------------------

    logic [31:0] last_stamp;
    logic        last_valid;
    logic [47:0] release_time;
    logic [3:0]  aged;
    logic [3:0]  stale;
    logic [3:0]  releasable;

    always_comb begin
        logic [31:0] age;
        logic [31:0] lead;
        for (int n = 0; n < 4; n++) begin
            age        = stamp_difference(time_count[31:0], stamp[n]);
            lead       = stamp_difference(last_stamp, stamp[n]);
            aged[n]    = age > 32'(MARGIN);
            stale[n]   = last_valid && head_done[n] && (lead != '0) && !lead[31];
            releasable[n] = head_done[n] && (aged[n] || (empty_live == '0));
        end
    end

    // ------------------------------------------------------------------------
    // Winner
    // ------------------------------------------------------------------------

    logic [3:0] winner_clear;
    logic [3:0] winner_pool;
    logic [3:0] winner;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            winner_clear[n] = candidate[n] && ((beats[n] | ~candidate) == 4'hf);
        end
    end

    // A serial compare is not transitive across more than 2^31 cycles. The
    // lowest candidate then stands in, so that the merge never stalls.
    assign winner_pool = (winner_clear != '0) ? winner_clear : candidate;
    assign winner      = winner_pool & (~winner_pool + 4'd1);

    logic                   winner_done;
    logic                   winner_discard;
    logic                   winner_stale;
    logic                   winner_releasable;
    logic [8:0]             winner_words;
    logic [31:0]            winner_stamp;
    logic [RULES-1:0]       winner_hits;

    always_comb begin
        winner_words = '0;
        winner_stamp = '0;
        winner_hits  = '0;
        for (int n = 0; n < 4; n++) begin
            winner_words = winner_words | (words[n] & {9{winner[n]}});
            winner_stamp = winner_stamp | (stamp[n] & {32{winner[n]}});
            winner_hits  = winner_hits | (head_hits[n] & {RULES{winner[n]}});
        end
    end

    assign winner_done       = (winner & head_done) != '0;
    assign winner_discard    = (winner & head_discard) != '0;
    assign winner_stale      = (winner & stale) != '0;
    assign winner_releasable = (winner & releasable) != '0;

    // ------------------------------------------------------------------------
    // Grant and pop
    // ------------------------------------------------------------------------

    logic [8:0] stream_count;
    logic       pick_allowed;
    logic       record_ready;
    logic       take_stale;
    logic       take_marker;
    logic       take_record;

    // The heads still show a granted entry in the cycle after its grant.
    // Picks are therefore at least two cycles apart.
    assign pick_allowed = (rec_grant == '0) && (rec_pop == '0);
    assign record_ready = winner_done && !winner_stale && !winner_discard && winner_releasable;

    assign take_stale  = pick_allowed && winner_done && winner_stale;
    assign take_marker = pick_allowed && winner_done && !winner_stale && winner_discard && winner_releasable;
    assign take_record = pick_allowed && record_ready && (stream_count == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_grant   <= '0;
            rec_pop     <= '0;
            stale_event <= '0;
            grant_valid <= 1'b0;
            busy        <= 1'b0;
        end else begin
            rec_grant   <= take_record ? winner : '0;
            rec_pop     <= (take_stale || take_marker) ? winner : '0;
            stale_event <= take_stale ? winner : '0;
            grant_valid <= take_record;
            busy        <= record_ready || (stream_count != '0);
        end
    end

    // The next grant waits until its stream starts after this one ends. A
    // record of w words holds the stream for w cycles after its grant, and
    // at least one so that grants stay two cycles apart.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_count <= '0;
        end else if (take_record) begin
            stream_count <= (winner_words == '0) ? 9'd1 : winner_words;
        end else if (stream_count != '0) begin
            stream_count <= stream_count - 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Last released stamp
    // ------------------------------------------------------------------------

    logic        grant_clock;
    logic [47:0] elapsed;
    logic        expired;

    capbuf_clock_gate u_grant_gate (
        .clk     (clk),
        .enable  (take_record),
        .scan_en (scan_en),
        .gclk    (grant_clock)
    );

    always_ff @(posedge grant_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_stamp   <= '0;
            release_time <= '0;
            grant_hits   <= '0;
        end else begin
            last_stamp   <= winner_stamp;
            release_time <= time_count;
            grant_hits   <= winner_hits;
        end
    end

    assign elapsed = time_count - release_time;
    assign expired = elapsed >= 48'h4000_0000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
        end else if (take_record) begin
            last_valid <= 1'b1;
        end else if (expired) begin
            last_valid <= 1'b0;
        end
    end

    logic unused_desc;

    always_comb begin
        unused_desc = 1'b0;
        for (int n = 0; n < 4; n++) begin
            unused_desc = unused_desc ^ (^head_desc[n][63:54]) ^ (^head_desc[n][44:32]);
        end
    end

endmodule
