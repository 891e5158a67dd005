// ----------------------------------------------------------------------------
// capbuf_read_engine.sv  Readout address and credit control
// ----------------------------------------------------------------------------

module capbuf_read_engine #(
    parameter int CREDITS = 9
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        clear,
    input  logic [11:0] start_address,
    input  logic [11:0] freeze_address,
    input  logic        word_popped,
    input  logic        stream_idle,
    output logic        read_enable,
    output logic [11:0] read_address,
    output logic        done,
    output logic        idle
);

    logic        active;
    logic [11:0] next_address;
    logic [11:0] remaining;
    logic [3:0]  credits;
    logic        issue;
    logic        finished;
    logic        address_clock;

    // Every credit is an output FIFO entry, taken at the read and given back
    // one cycle after the entry leaves the FIFO. A credit is away for nine
    // cycles, so fewer than nine credits leave gaps in the stream.
    assign issue    = active && (remaining != '0) && (credits != '0);
    assign finished = active && (remaining == '0) && (credits == 4'(CREDITS)) && stream_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active  <= 1'b0;
            credits <= 4'(CREDITS);
            done    <= 1'b0;
        end else if (clear) begin
            active  <= 1'b0;
            credits <= 4'(CREDITS);
            done    <= 1'b0;
        end else begin
            done <= finished;
            if (start) begin
                active <= 1'b1;
            end else if (finished) begin
                active <= 1'b0;
            end
            if (issue && !word_popped) begin
                credits <= credits - 4'd1;
            end else if (word_popped && !issue) begin
                credits <= credits + 4'd1;
            end
        end
    end

    capbuf_clock_gate u_address_gate (
        .clk     (clk),
        .enable  (start || clear || issue),
        .scan_en (scan_en),
        .gclk    (address_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
        if (!rst_n) begin
            next_address <= '0;
            remaining    <= '0;
        end else if (clear) begin
            next_address <= '0;
            remaining    <= '0;
        end else if (start) begin
            next_address <= start_address;
            remaining    <= freeze_address - start_address;
        end else begin
            next_address <= next_address + 12'd1;
            remaining    <= remaining - 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read request register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable  <= 1'b0;
            read_address <= '0;
        end else if (clear) begin
            read_enable  <= 1'b0;
            read_address <= '0;
        end else begin
            read_enable  <= issue;
            read_address <= next_address;
        end
    end

    assign idle = !active;

endmodule
