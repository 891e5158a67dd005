// ----------------------------------------------------------------------------
// capbuf_port_queue.sv  Forty-entry descriptor queue, receive side
// ----------------------------------------------------------------------------

module capbuf_port_queue #(
    parameter int ENTRY_BITS = 78
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  alloc,
    input  logic                  complete,
    input  logic [ENTRY_BITS-1:0] write_data,
    input  logic [6:0]            read_code,
    output logic                  ready,
    output logic [6:0]            alloc_code,
    output logic [6:0]            complete_code,
    input  logic [5:0]            head_index,
    input  logic [5:0]            next_index,
    output logic [ENTRY_BITS-1:0] head_entry,
    output logic [ENTRY_BITS-1:0] next_entry
);

    // ------------------------------------------------------------------------
    // Pointer code
    // ------------------------------------------------------------------------

    // Pointers count 24 to 103 and wrap, where the reflected Gray code of the
    // two ends differs in one bit. The code is XORed with gray(24) so that
    // every pointer and synchronizer resets to zero.
    localparam int          DEPTH       = 40;
    localparam logic [6:0]  FIRST       = 7'd24;
    localparam logic [6:0]  LAST        = 7'd103;
    localparam logic [6:0]  CODE_OFFSET = 7'h14;

    function automatic logic [6:0] encode(input logic [6:0] value);
        return (value ^ (value >> 1)) ^ CODE_OFFSET;
    endfunction

    function automatic logic [6:0] step(input logic [6:0] value);
        return (value == LAST) ? FIRST : value + 7'd1;
    endfunction

    function automatic logic [5:0] step_index(input logic [5:0] index);
        return (index == 6'(DEPTH - 1)) ? 6'd0 : index + 6'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Allocate and complete pointers
    // ------------------------------------------------------------------------

    logic [6:0] alloc_value;
    logic [5:0] alloc_index;
    logic [6:0] complete_value;
    logic [5:0] complete_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_value    <= FIRST;
            alloc_index    <= '0;
            alloc_code     <= '0;
            complete_value <= FIRST;
            complete_index <= '0;
            complete_code  <= '0;
        end else begin
            if (alloc) begin
                alloc_value <= step(alloc_value);
                alloc_index <= step_index(alloc_index);
                alloc_code  <= encode(step(alloc_value));
            end
            if (complete) begin
                complete_value <= step(complete_value);
                complete_index <= step_index(complete_index);
                complete_code  <= encode(step(complete_value));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Free entries
    // ------------------------------------------------------------------------

    logic [6:0] read_code_synced;
    logic [6:0] read_binary;
    logic [6:0] read_value;
    logic [7:0] difference;
    logic [6:0] count;

    capbuf_sync #(
        .WIDTH (7)
    ) u_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_code),
        .q     (read_code_synced)
    );

    capbuf_port_gray_to_binary #(
        .WIDTH (7)
    ) u_read_convert (
        .gray   (read_code_synced ^ CODE_OFFSET),
        .binary (read_binary)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= FIRST;
        end else begin
            read_value <= read_binary;
        end
    end

    assign difference = {1'b0, alloc_value} - {1'b0, read_value};
    assign count      = difference[7] ? difference[6:0] + 7'd80 : difference[6:0];

    assign ready = count < 7'd40;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [5:0]            write_index;
    logic [ENTRY_BITS-1:0] entries [DEPTH];

    assign write_index = complete ? complete_index : alloc_index;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic                  gated_clk;
        logic [ENTRY_BITS-1:0] stored;

        capbuf_clock_gate u_gate (
            .clk     (clk),
            .enable  ((alloc || complete) && write_index == 6'(entry)),
            .scan_en (scan_en),
            .gclk    (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= write_data;
            end
        end

        assign entries[entry] = stored;
    end

    // ------------------------------------------------------------------------
    // Read ports for the core clock
    // ------------------------------------------------------------------------

    // AND-OR select, defined for every index value
    always_comb begin
        head_entry = '0;
        next_entry = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            head_entry = head_entry | (head_index == 6'(entry) ? entries[entry] : '0);
            next_entry = next_entry | (next_index == 6'(entry) ? entries[entry] : '0);
        end
    end

endmodule
