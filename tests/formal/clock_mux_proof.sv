// ----------------------------------------------------------------------------
// clock_mux_proof.sv  Properties of the core clock mux
// ----------------------------------------------------------------------------

module clock_mux_proof #(
    parameter FIXED_PERIODS      = 0,
    parameter EXCLUSIVE_ONLY     = 0,
    parameter RESET_SLOW_EDGES   = 1,
    parameter RESET_FAST_EDGES   = 0,
    parameter FAST_PERIOD        = 4,
    parameter SLOW_PERIOD        = 18,
    parameter TO_SLOW_EDGES      = 5,
    parameter TO_FAST_SLOW_EDGES = 4,
    parameter START_SLOW_EDGES   = 5,
    parameter TO_FAST_FAST_EDGES = 3,
    parameter FIRST_FAST_RISES   = 3,
    parameter FIRST_SLOW_RISES   = 5
) (
    input logic ref_fast_clk,
    input logic ref_slow_clk,
    input logic core_clk_sel,
    input logic core_rst_n,
    input logic scan_clk
);

    logic core_clk;
    logic fast_enable;
    logic slow_enable;

    clock_mux_probe u_probe (
        .ref_fast_clk (ref_fast_clk),
        .ref_slow_clk (ref_slow_clk),
        .core_clk_sel (core_clk_sel),
        .core_rst_n   (core_rst_n),
        .scan_clk     (scan_clk),
        .test_mode    (1'b0),
        .core_clk     (core_clk),
        .fast_enable  (fast_enable),
        .slow_enable  (slow_enable)
    );

    // ------------------------------------------------------------------------
    // Previous step
    // ------------------------------------------------------------------------

    logic past_valid = 1'b0;
    logic past_fast_clk;
    logic past_slow_clk;
    logic past_select;
    logic past_rst_n;
    logic past_fast_enable;
    logic past_slow_enable;

    always @($global_clock) begin
        past_valid       <= 1'b1;
        past_fast_clk    <= ref_fast_clk;
        past_slow_clk    <= ref_slow_clk;
        past_select      <= core_clk_sel;
        past_rst_n       <= core_rst_n;
        past_fast_enable <= fast_enable;
        past_slow_enable <= slow_enable;
    end

    wire fast_fall = past_valid && past_fast_clk && !ref_fast_clk;
    wire slow_fall = past_valid && past_slow_clk && !ref_slow_clk;

    // ------------------------------------------------------------------------
    // Core reset length
    // ------------------------------------------------------------------------

    // An edge counts towards the reset length when the reset is low on both
    // sides of it. The enables have no reset, so the power-up reset must also
    // see a falling edge of each reference before they are defined.
    logic [1:0] reset_fast_edges = 2'd0;
    logic [1:0] reset_slow_edges = 2'd0;
    logic       released         = 1'b0;

    wire held_low = past_valid && !past_rst_n && !core_rst_n;

    always @($global_clock) begin
        if (core_rst_n) begin
            reset_fast_edges <= 2'd0;
            reset_slow_edges <= 2'd0;
            released         <= 1'b1;
        end else begin
            if (held_low && fast_fall && reset_fast_edges != 2'd3)
                reset_fast_edges <= reset_fast_edges + 2'd1;
            if (held_low && slow_fall && reset_slow_edges != 2'd3)
                reset_slow_edges <= reset_slow_edges + 2'd1;
        end
    end

    initial assume (!core_rst_n);

    always @* begin
        if (past_valid && !past_rst_n && core_rst_n) begin
            assume (reset_slow_edges >= RESET_SLOW_EDGES);
            assume (reset_fast_edges >= RESET_FAST_EDGES);
            if (!released)
                assume (reset_slow_edges >= 1 && reset_fast_edges >= 1);
        end
    end

    // ------------------------------------------------------------------------
    // Exclusive enables and enable timing
    // ------------------------------------------------------------------------

    wire running = released || core_rst_n;

    always @* if (!FIXED_PERIODS) begin
        if (running)
            exclusive: assert (!(fast_enable && slow_enable));

        if (past_valid && !EXCLUSIVE_ONLY) begin
            if (fast_enable != past_fast_enable)
                fast_edge: assert (past_fast_clk && !ref_fast_clk);
            if (slow_enable != past_slow_enable)
                slow_edge: assert (past_slow_clk && !ref_slow_clk);
        end
    end

    // ------------------------------------------------------------------------
    // Switch time at the reference periods
    // ------------------------------------------------------------------------

    generate if (FIXED_PERIODS) begin : fixed

        // Both references run at fixed periods with equal phases, from a free
        // starting phase each
        localparam FAST_BITS = $clog2(FAST_PERIOD);
        localparam SLOW_BITS = $clog2(SLOW_PERIOD);

        logic [FAST_BITS-1:0] fast_phase;
        logic [SLOW_BITS-1:0] slow_phase;

        always @($global_clock) begin
            fast_phase <= (fast_phase == FAST_PERIOD - 1) ? 0 : fast_phase + 1;
            slow_phase <= (slow_phase == SLOW_PERIOD - 1) ? 0 : slow_phase + 1;
        end

        always @* begin
            assume (fast_phase < FAST_PERIOD);
            assume (slow_phase < SLOW_PERIOD);
            assume (ref_fast_clk == (fast_phase < FAST_PERIOD / 2));
            assume (ref_slow_clk == (slow_phase < SLOW_PERIOD / 2));
        end

        // Falling edges since the later of the last select change and the
        // reset release. An edge in the step of the change samples the old
        // select and is not counted. fast_edges counts the fast edges after
        // the latest slow edge. A window opens on a switch when the select
        // changes after ref_slow has had three falling edges out of reset,
        // and on a release when the reset rises.
        logic [2:0] slow_count    = 3'd0;
        logic [2:0] fast_count    = 3'd0;
        logic [1:0] release_edges = 2'd0;
        logic       on_switch     = 1'b0;
        logic       on_release    = 1'b0;

        wire changed = past_valid && core_clk_sel != past_select;
        wire restart = !core_rst_n || changed;

        wire [2:0] slow_edges = restart ? 3'd0 :
                                slow_count + {2'd0, slow_fall && slow_count != 3'd7};
        wire [2:0] fast_edges = (restart || slow_fall) ? 3'd0 :
                                fast_count + {2'd0, fast_fall && fast_count != 3'd7};

        always @($global_clock) begin
            slow_count <= slow_edges;
            fast_count <= fast_edges;
            if (!core_rst_n)
                release_edges <= 2'd0;
            else if (slow_fall && release_edges != 2'd3)
                release_edges <= release_edges + 2'd1;
            if (restart) begin
                on_switch  <= core_rst_n && release_edges == 2'd3;
                on_release <= !core_rst_n;
            end
        end

        // Rising edges after the release step, for the first core edge
        // after a reset. A rise in the release step is left out, because the
        // reset synchronizer may miss it. The select has settled when it was
        // unchanged over two fast falling edges before the release, and the
        // reset saw a fast falling edge.
        logic [2:0] fast_rises = 3'd0;
        logic [2:0] slow_rises = 3'd0;
        logic [1:0] held_falls = 2'd0;
        logic       settled    = 1'b0;

        wire release_step = past_valid && !past_rst_n && core_rst_n;
        wire fast_rise    = past_valid && !past_fast_clk && ref_fast_clk;
        wire slow_rise    = past_valid && !past_slow_clk && ref_slow_clk;

        wire [2:0] fast_rises_now = (restart || release_step) ? 3'd0 :
                                    fast_rises + {2'd0, fast_rise && fast_rises != 3'd7};
        wire [2:0] slow_rises_now = (restart || release_step) ? 3'd0 :
                                    slow_rises + {2'd0, slow_rise && slow_rises != 3'd7};

        always @($global_clock) begin
            fast_rises <= fast_rises_now;
            slow_rises <= slow_rises_now;
            if (changed)
                held_falls <= 2'd0;
            else if (fast_fall && held_falls != 2'd3)
                held_falls <= held_falls + 2'd1;
            if (!core_rst_n)
                settled <= !changed && held_falls >= 2'd2 && reset_fast_edges >= 2'd1;
        end

        wire first_window = !restart && on_release && settled;

        // To the fast reference, counted as slow edges and then fast edges
        // after the last of them
        wire to_fast_done = !core_clk_sel &&
                            (slow_edges > TO_FAST_SLOW_EDGES ||
                             (slow_edges == TO_FAST_SLOW_EDGES && fast_edges >= TO_FAST_FAST_EDGES));
        wire start_fast_done = !core_clk_sel &&
                               (slow_edges > START_SLOW_EDGES ||
                                (slow_edges == START_SLOW_EDGES && fast_edges >= TO_FAST_FAST_EDGES));

        always @* begin
            if (core_clk_sel && slow_edges >= TO_SLOW_EDGES)
                to_slow: assert (slow_enable && !fast_enable);
            if (on_switch && to_fast_done)
                to_fast: assert (fast_enable && !slow_enable);
            if (start_fast_done)
                start_fast: assert (fast_enable && !slow_enable);

            if (first_window && !core_clk_sel && fast_rise)
                first_fast: assert (fast_enable == (fast_rises_now >= FIRST_FAST_RISES));
            if (first_window && core_clk_sel && slow_rise)
                first_slow: assert (slow_enable == (slow_rises_now >= FIRST_SLOW_RISES));
            if (first_window)
                first_other: assert (core_clk_sel ? !fast_enable : !slow_enable);

            // One edge fewer is not enough
            to_slow_stale: cover (core_clk_sel && on_switch &&
                                  slow_edges == TO_SLOW_EDGES - 1 && !slow_enable);
            to_slow_reset: cover (core_clk_sel && on_release &&
                                  slow_edges == TO_SLOW_EDGES - 1 && !slow_enable);
            to_fast_slow: cover (!core_clk_sel && on_switch &&
                                 slow_edges == TO_FAST_SLOW_EDGES - 1 &&
                                 fast_edges >= TO_FAST_FAST_EDGES && !fast_enable);
            to_fast_fast: cover (!core_clk_sel && on_switch &&
                                 slow_edges == TO_FAST_SLOW_EDGES &&
                                 fast_edges == TO_FAST_FAST_EDGES - 1 && !fast_enable);
            start_fast_slow: cover (!core_clk_sel && on_release &&
                                    slow_edges == START_SLOW_EDGES - 1 &&
                                    fast_edges >= TO_FAST_FAST_EDGES && !fast_enable);
            start_fast_fast: cover (!core_clk_sel && on_release &&
                                    slow_edges == START_SLOW_EDGES &&
                                    fast_edges == TO_FAST_FAST_EDGES - 1 && !fast_enable);
        end

    end endgenerate

endmodule
