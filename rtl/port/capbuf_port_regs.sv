// ----------------------------------------------------------------------------
// capbuf_port_regs.sv  Port register bank, rules and counters
// ----------------------------------------------------------------------------

module capbuf_port_regs #(
    parameter  int RULES     = 12,
    localparam int RULE_BITS = (RULES > 1) ? $clog2(RULES) : 1
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   cfg_valid,
    input  logic                   cfg_write,
    input  logic [6:0]             cfg_addr,
    input  logic [31:0]            cfg_wdata,
    output logic                   cfg_done,
    output logic [31:0]            cfg_rdata,
    output logic                   cfg_error,

    input  logic                   rule_lock,
    input  logic                   live,
    input  logic                   active,
    input  logic                   clock_lost,
    input  logic                   in_reset,
    input  logic [6:0]             events,
    input  logic [5:0]             lost_entries,
    input  logic                   mark_lost,

    output logic                   port_enable,
    output logic [1:0]             default_action,
    output logic [7:0]             default_slice,
    output logic [RULES-1:0]       rule_enable,
    output logic [RULES-1:0][1:0]  rule_action,
    output logic [RULES-1:0][7:0]  rule_slice,
    output logic [RULES-1:0][10:0] rule_offset,
    output logic [RULES-1:0][31:0] rule_value,
    output logic [RULES-1:0][31:0] rule_mask
);

    // Word addresses
    localparam logic [6:0] PORT_CTRL   = 7'h00;
    localparam logic [6:0] PORT_STATUS = 7'h01;
    localparam logic [6:0] COUNTER_0   = 7'h04;
    localparam logic [4:0] RULE_0      = 5'h08;
    localparam int         COUNTERS    = 6;

    // Read selects
    localparam logic [3:0] SELECT_NONE    = 4'd0;
    localparam logic [3:0] SELECT_CTRL    = 4'd1;
    localparam logic [3:0] SELECT_STATUS  = 4'd2;
    localparam logic [3:0] SELECT_COUNTER = 4'd3;
    localparam logic [3:0] SELECT_RULE    = 4'd4;

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    logic        request_valid;
    logic        request_write;
    logic [6:0]  request_address;
    logic [31:0] request_data;
    logic        request_clk;

    capbuf_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (cfg_valid),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write   <= 1'b0;
            request_address <= '0;
            request_data    <= '0;
        end else begin
            request_write   <= cfg_write;
            request_address <= cfg_addr;
            request_data    <= cfg_wdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic [4:0]          rule_number;
    logic [1:0]          rule_field;
    logic                is_rule;
    logic                is_counter;
    logic [2:0]          counter_number;
    logic                write_request;
    logic                rule_write;
    logic                ctrl_write;
    logic [COUNTERS-1:0] counter_clear;

    assign rule_number    = request_address[6:2] - RULE_0;
    assign rule_field     = request_address[1:0];
    assign is_rule        = request_address[6:2] >= RULE_0 && 32'(rule_number) < RULES && rule_field != 2'd3;
    assign counter_number = 3'(request_address - COUNTER_0);
    assign is_counter     = request_address >= COUNTER_0 && request_address < COUNTER_0 + 7'(COUNTERS);
    assign write_request  = request_valid && request_write;
    assign rule_write     = write_request && is_rule && !rule_lock;
    assign ctrl_write     = write_request && request_address == PORT_CTRL;

    always_comb begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
            counter_clear[counter] = write_request && is_counter && counter_number == 3'(counter);
        end
    end

    // ------------------------------------------------------------------------
    // Port control
    // ------------------------------------------------------------------------

    logic ctrl_clk;

    capbuf_clock_gate u_ctrl_gate (
        .clk     (clk),
        .enable  (ctrl_write),
        .scan_en (scan_en),
        .gclk    (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable    <= 1'b0;
            default_action <= '0;
            default_slice  <= '0;
        end else begin
            port_enable    <= request_data[0];
            default_action <= request_data[2:1];
            default_slice  <= request_data[15:8];
        end
    end

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    for (genvar rule = 0; rule < RULES; rule++) begin : g_rule
        logic        ctrl_rule_clk;
        logic        value_clk;
        logic        mask_clk;
        logic        enable;
        logic [1:0]  action;
        logic [7:0]  slice;
        logic [10:0] offset;
        logic [31:0] value;
        logic [31:0] mask;

        capbuf_clock_gate u_ctrl_gate (
            .clk     (clk),
            .enable  (rule_write && rule_number == 5'(rule) && rule_field == 2'd0),
            .scan_en (scan_en),
            .gclk    (ctrl_rule_clk)
        );

        capbuf_clock_gate u_value_gate (
            .clk     (clk),
            .enable  (rule_write && rule_number == 5'(rule) && rule_field == 2'd1),
            .scan_en (scan_en),
            .gclk    (value_clk)
        );

        capbuf_clock_gate u_mask_gate (
            .clk     (clk),
            .enable  (rule_write && rule_number == 5'(rule) && rule_field == 2'd2),
            .scan_en (scan_en),
            .gclk    (mask_clk)
        );

        always_ff @(posedge ctrl_rule_clk or negedge rst_n) begin
            if (!rst_n) begin
                enable <= 1'b0;
                action <= '0;
                slice  <= '0;
                offset <= '0;
            end else begin
                enable <= request_data[0];
                action <= request_data[2:1];
                slice  <= request_data[15:8];
                offset <= request_data[26:16];
            end
        end

        always_ff @(posedge value_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= request_data;
            end
        end

        always_ff @(posedge mask_clk or negedge rst_n) begin
            if (!rst_n) begin
                mask <= '0;
            end else begin
                mask <= request_data;
            end
        end

        assign rule_enable[rule] = enable;
        assign rule_action[rule] = action;
        assign rule_slice[rule]  = slice;
        assign rule_offset[rule] = offset;
        assign rule_value[rule]  = value;
        assign rule_mask[rule]   = mask;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // The frame marked lost at a clock loss is the next to complete on the
    // receive side, which counts it as it ended. It is counted in LOST alone.
    // Its completion event crosses apart from the complete pointer that the
    // head sees, so it can arrive a cycle before the mark, with it or later.
    // Completions are therefore counted a cycle after they cross, and the
    // first one counted in or after the cycle of the mark is the marked
    // frame's. The entries ahead of an incomplete head completed and left
    // well before that cycle.
    logic kept_late;
    logic rule_drop_late;
    logic full_drop_late;
    logic fcs_error_late;
    logic aborted_late;
    logic completed_late;
    logic lost_now;
    logic lost_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_late      <= 1'b0;
            rule_drop_late <= 1'b0;
            full_drop_late <= 1'b0;
            fcs_error_late <= 1'b0;
            aborted_late   <= 1'b0;
        end else begin
            kept_late      <= events[1];
            rule_drop_late <= events[2];
            full_drop_late <= events[4];
            fcs_error_late <= events[5];
            aborted_late   <= events[6];
        end
    end

    assign completed_late = kept_late || rule_drop_late || full_drop_late || aborted_late;
    assign lost_now       = lost_next || mark_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_next <= 1'b0;
        end else begin
            lost_next <= lost_now && !completed_late && !in_reset;
        end
    end

    // Order: SEEN, KEPT, DROP_RULE, DROP_FULL, FCS_ERRORS, LOST
    logic [COUNTERS-1:0][5:0]  increment;
    logic [COUNTERS-1:0][31:0] counter_value;
    logic [31:0]               counter_read;

    assign increment[0] = {5'd0, events[0]};
    assign increment[1] = {5'd0, kept_late && !lost_now};
    assign increment[2] = {5'd0, rule_drop_late && !lost_now};
    assign increment[3] = 6'(events[3]) + 6'(full_drop_late && !lost_now);
    assign increment[4] = {5'd0, fcs_error_late && !lost_now};
    assign increment[5] = lost_entries + 6'(aborted_late) + 6'(lost_now && (kept_late || rule_drop_late || full_drop_late));

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count;

        capbuf_clock_gate u_gate (
            .clk     (clk),
            .enable  (counter_clear[counter] || increment[counter] != 6'd0),
            .scan_en (scan_en),
            .gclk    (counter_clk)
        );

        // A clear wins over an event in the same cycle
        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else if (counter_clear[counter]) begin
                count <= '0;
            end else begin
                count <= count + 32'(increment[counter]);
            end
        end

        assign counter_value[counter] = count;
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    logic                 response_valid;
    logic                 response_error;
    logic [3:0]           select;
    logic [RULE_BITS-1:0] select_rule;
    logic [1:0]           select_field;
    logic [2:0]           select_counter;
    logic [3:0]           select_next;
    logic [31:0]          read_data;

    always_comb begin
        if (request_write) begin
            select_next = SELECT_NONE;
        end else if (request_address == PORT_CTRL) begin
            select_next = SELECT_CTRL;
        end else if (request_address == PORT_STATUS) begin
            select_next = SELECT_STATUS;
        end else if (is_counter) begin
            select_next = SELECT_COUNTER;
        end else if (is_rule) begin
            select_next = SELECT_RULE;
        end else begin
            select_next = SELECT_NONE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_error <= 1'b0;
            select         <= SELECT_NONE;
            select_rule    <= '0;
            select_field   <= '0;
            select_counter <= '0;
        end else begin
            response_valid <= request_valid;
            response_error <= write_request && is_rule && rule_lock;
            select         <= request_valid ? select_next : SELECT_NONE;
            select_rule    <= RULE_BITS'(rule_number);
            select_field   <= rule_field;
            select_counter <= counter_number;
        end
    end

    always_comb begin
        counter_read = '0;
        for (int counter = 0; counter < COUNTERS; counter++) begin
            counter_read = counter_read | (select_counter == 3'(counter) ? counter_value[counter] : 32'd0);
        end
    end

    always_comb begin
        case (select)
            SELECT_CTRL:    read_data = {16'd0, default_slice, 5'd0, default_action, port_enable};
            SELECT_STATUS:  read_data = {28'd0, in_reset, clock_lost, active, live};
            SELECT_COUNTER: read_data = counter_read;
            SELECT_RULE: begin
                // Only a scan load can leave a rule number past the table
                // here, and such a number reads 0
                if (32'(select_rule) >= RULES) begin
                    read_data = '0;
                end else begin
                    case (select_field)
                        2'd0:    read_data = {5'd0, rule_offset[select_rule], rule_slice[select_rule], 5'd0, rule_action[select_rule], rule_enable[select_rule]};
                        2'd1:    read_data = rule_value[select_rule];
                        default: read_data = rule_mask[select_rule];
                    endcase
                end
            end
            default:        read_data = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_done  <= 1'b0;
            cfg_rdata <= '0;
            cfg_error <= 1'b0;
        end else begin
            cfg_done  <= response_valid;
            cfg_rdata <= read_data;
            cfg_error <= response_error;
        end
    end

endmodule
