// ----------------------------------------------------------------------------
// capbuf_port_state.sv  Receive reset sequence, clock loss and live
// ----------------------------------------------------------------------------

module capbuf_port_state (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       cross_rst_n,
    input  logic       rx_up,
    input  logic       heartbeat,
    input  logic       active,
    input  logic       flush_ack,
    input  logic       stream_busy,
    input  logic [5:0] pending,
    input  logic       head_done,
    output logic       crossing_rst_n,
    output logic       hold,
    output logic [5:0] lost_entries,
    output logic       flush_toggle,
    output logic       active_synced,
    output logic       clock_lost,
    output logic       loss_start,
    output logic       in_reset,
    output logic       live
);

    localparam logic [1:0] HOLD  = 2'd0;
    localparam logic [1:0] RUN   = 2'd1;
    localparam logic [1:0] DRAIN = 2'd2;

    // ------------------------------------------------------------------------
    // Receive reset sequence
    // ------------------------------------------------------------------------

    // On a receive reset the head is hidden, a granted record is streamed to
    // its end, the queued entries are counted as lost, and only then are both
    // halves of every crossing reset.
    logic [1:0] state;
    logic [1:0] drain_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= HOLD;
            drain_count    <= '0;
            crossing_rst_n <= 1'b0;
            lost_entries   <= '0;
        end else begin
            lost_entries <= '0;
            case (state)
                HOLD: begin
                    if (rx_up) begin
                        state          <= RUN;
                        crossing_rst_n <= 1'b1;
                    end
                end
                RUN: begin
                    if (!rx_up) begin
                        state       <= DRAIN;
                        drain_count <= '0;
                    end
                end
                default: begin
                    if (drain_count != 2'd3) begin
                        drain_count <= drain_count + 2'd1;
                    end else if (!stream_busy) begin
                        state          <= HOLD;
                        crossing_rst_n <= 1'b0;
                        lost_entries   <= pending;
                    end
                end
            endcase
        end
    end

    assign hold = state != RUN;

    // ------------------------------------------------------------------------
    // Receive clock watch
    // ------------------------------------------------------------------------

    logic [4:0] quiet_count;
    logic       flush_pending;
    logic       ack_synced;
    logic       rx_cross_up;

    assign clock_lost = quiet_count[4];

    // The first heartbeat shows the receive half of the crossings running
    always_ff @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            rx_cross_up <= 1'b0;
        end else if (heartbeat) begin
            rx_cross_up <= 1'b1;
        end
    end

    // A loss is declared only while no complete entry waits at the head, so
    // that an entry in progress is then the head, where it is marked lost.
    // The merge does not look at live for a complete head.
    always_ff @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            quiet_count <= '0;
        end else if (heartbeat) begin
            quiet_count <= '0;
        end else if (!clock_lost && !(head_done && quiet_count[3:0] == 4'hF)) begin
            quiet_count <= quiet_count + 5'd1;
        end
    end

    capbuf_sync u_ack_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     (flush_ack),
        .q     (ack_synced)
    );

    capbuf_sync u_active_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     (active),
        .q     (active_synced)
    );

    // One flush per clock loss, acknowledged once the receive clock runs
    assign loss_start = clock_lost && !flush_pending;

    always_ff @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            flush_toggle  <= 1'b0;
            flush_pending <= 1'b0;
        end else if (loss_start) begin
            flush_toggle  <= !flush_toggle;
            flush_pending <= 1'b1;
        end else if (flush_pending && ack_synced == flush_toggle && !clock_lost) begin
            flush_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Live
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live     <= 1'b0;
            in_reset <= 1'b1;
        end else begin
            live     <= state == RUN && rx_cross_up && active_synced && !clock_lost && !flush_pending;
            in_reset <= state != RUN || !rx_cross_up;
        end
    end

endmodule
