// ----------------------------------------------------------------------------
// capbuf_port_match.sv  Rule matcher and deciding rule select
// ----------------------------------------------------------------------------

module capbuf_port_match #(
    parameter int RULES = 12
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        frame_start,
    input  logic                        byte_valid,
    input  logic [7:0]                  byte_data,
    input  logic [10:0]                 byte_index,
    input  logic [RULES-1:0]            rule_enable,
    input  logic [RULES-1:0][1:0]       rule_action,
    input  logic [RULES-1:0][7:0]       rule_slice,
    input  logic [RULES-1:0][10:0]      rule_offset,
    input  logic [RULES-1:0][31:0]      rule_value,
    input  logic [RULES-1:0][31:0]      rule_mask,
    output logic [RULES-1:0]            hits,
    output logic                        decided_hit,
    output logic [1:0]                  decided_action,
    output logic [7:0]                  decided_slice
);

    // ------------------------------------------------------------------------
    // Window of the last four bytes
    // ------------------------------------------------------------------------

    logic [31:0] window;
    logic [10:0] window_offset;
    logic        window_fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window        <= '0;
            window_offset <= '0;
            window_fresh  <= 1'b0;
        end else begin
            if (byte_valid) begin
                window        <= {byte_data, window[31:8]};
                window_offset <= byte_index - 11'd3;
            end
            window_fresh <= byte_valid && byte_index >= 11'd3;
        end
    end

    // ------------------------------------------------------------------------
    // Compare and accumulate
    // ------------------------------------------------------------------------

    // The rule registers belong to the core clock. They are read here only
    // while the port is enabled, when writes to them are refused.
    logic [RULES-1:0] match;

    always_comb begin
        for (int rule = 0; rule < RULES; rule++) begin
            match[rule] = window_fresh
                        && rule_enable[rule]
                        && window_offset == rule_offset[rule]
                        && ((window ^ rule_value[rule]) & rule_mask[rule]) == 32'h0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hits <= '0;
        end else if (frame_start) begin
            hits <= '0;
        end else begin
            hits <= hits | match;
        end
    end

    // ------------------------------------------------------------------------
    // Lowest hit decides
    // ------------------------------------------------------------------------

    logic [RULES-1:0] lowest;
    logic [1:0]       lowest_action;
    logic [7:0]       lowest_slice;

    assign lowest = hits & (~hits + 1'b1);

    always_comb begin
        lowest_action = '0;
        lowest_slice  = '0;
        for (int rule = 0; rule < RULES; rule++) begin
            lowest_action = lowest_action | (lowest[rule] ? rule_action[rule] : 2'd0);
            lowest_slice  = lowest_slice  | (lowest[rule] ? rule_slice[rule] : 8'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided_hit    <= 1'b0;
            decided_action <= '0;
            decided_slice  <= '0;
        end else begin
            decided_hit    <= |hits;
            decided_action <= lowest_action;
            decided_slice  <= lowest_slice;
        end
    end

endmodule
