// ----------------------------------------------------------------------------
// capbuf_trigger.sv  Four chained trigger stages
// ----------------------------------------------------------------------------

module capbuf_trigger #(
    parameter int RULES = 12
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  arm,
    input  logic                  clear,
    input  logic                  force_trigger,
    input  logic                  evaluate,
    input  logic [1:0]            record_port,
    input  logic [RULES-1:0]      record_hits,
    input  logic [3:0][3:0]       trig_ports,
    input  logic [3:0][RULES-1:0] trig_rules,
    input  logic [3:0][15:0]      trig_count,
    output logic                  trigger_hit,
    output logic [1:0]            stage,
    output logic [3:0][15:0]      trig_seen
);

    // ------------------------------------------------------------------------
    // Stage order
    // ------------------------------------------------------------------------

    logic [3:0] counted;
    logic [1:0] first_stage;
    logic [1:0] next_stage;

    // Stage 3 always waits for one record at least
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            counted[k] = trig_count[k] != '0;
        end
        counted[3] = 1'b1;
    end

    always_comb begin
        first_stage = 2'd3;
        for (int k = 2; k >= 0; k--) begin
            if (counted[k]) begin
                first_stage = 2'(k);
            end
        end
    end

    always_comb begin
        next_stage = 2'd3;
        for (int k = 2; k >= 1; k--) begin
            if (counted[k] && (2'(k) > stage)) begin
                next_stage = 2'(k);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Match of the current stage
    // ------------------------------------------------------------------------

    logic [3:0]  stage_match;
    logic [15:0] needed;
    logic [15:0] seen_next;
    logic        match;
    logic        passed;
    logic        force_pending;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            stage_match[k] = trig_ports[k][record_port]
                && ((trig_rules[k] == '0) || ((trig_rules[k] & record_hits) != '0));
        end
    end

    assign match     = stage_match[stage];
    assign needed    = ((stage == 2'd3) && (trig_count[3] == '0)) ? 16'd1 : trig_count[stage];
    assign seen_next = trig_seen[stage] + 16'd1;
    assign passed    = match && (seen_next >= needed);

    assign trigger_hit = force_pending || (passed && (stage == 2'd3));

    // ------------------------------------------------------------------------
    // Stage and force state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage         <= 2'd0;
            force_pending <= 1'b0;
        end else if (clear) begin
            stage         <= 2'd0;
            force_pending <= 1'b0;
        end else if (arm) begin
            stage         <= first_stage;
            force_pending <= 1'b0;
        end else begin
            if (force_trigger) begin
                force_pending <= 1'b1;
            end else if (evaluate) begin
                force_pending <= 1'b0;
            end
            if (evaluate && passed && (stage != 2'd3)) begin
                stage <= next_stage;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Seen counters
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : g_seen
        logic        seen_clock;
        logic        seen_enable;
        logic [15:0] seen;

        assign seen_enable = arm || clear || (evaluate && match && (stage == 2'(k)));

        capbuf_clock_gate u_seen_gate (
            .clk     (clk),
            .enable  (seen_enable),
            .scan_en (scan_en),
            .gclk    (seen_clock)
        );

        always_ff @(posedge seen_clock or negedge rst_n) begin
            if (!rst_n) begin
                seen <= '0;
            end else if (arm || clear) begin
                seen <= '0;
            end else begin
                seen <= seen_next;
            end
        end

        assign trig_seen[k] = seen;
    end

endmodule
