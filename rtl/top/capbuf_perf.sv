// ----------------------------------------------------------------------------
// capbuf_perf.sv  Merge throughput counters
// ----------------------------------------------------------------------------

module capbuf_perf #(
    parameter int LATENCY = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        capturing,
    input  logic        busy,
    input  logic        word_written,
    output logic [31:0] perf_words,
    output logic [31:0] perf_busy
);

    // ------------------------------------------------------------------------
    // Busy delay
    // ------------------------------------------------------------------------

    // The merge's busy flag is delayed by the cycles from its register to
    // the band write register, so that a merge without bubbles counts one
    // word for every busy cycle
    logic [LATENCY-1:0] busy_line;
    logic               counting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_line <= '0;
            counting  <= 1'b0;
        end else begin
            busy_line <= {busy_line[LATENCY-2:0], busy};
            counting  <= capturing;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic count_word;
    logic count_busy;
    logic words_clock;
    logic busy_clock;

    assign count_word = word_written;
    assign count_busy = counting && busy_line[LATENCY-1];

    capbuf_clock_gate u_words_gate (
        .clk     (clk),
        .enable  (clear || count_word),
        .scan_en (scan_en),
        .gclk    (words_clock)
    );

    capbuf_clock_gate u_busy_gate (
        .clk     (clk),
        .enable  (clear || count_busy),
        .scan_en (scan_en),
        .gclk    (busy_clock)
    );

    always_ff @(posedge words_clock or negedge rst_n) begin
        if (!rst_n) begin
            perf_words <= '0;
        end else if (clear) begin
            perf_words <= '0;
        end else begin
            perf_words <= perf_words + 32'd1;
        end
    end

    always_ff @(posedge busy_clock or negedge rst_n) begin
        if (!rst_n) begin
            perf_busy <= '0;
        end else if (clear) begin
            perf_busy <= '0;
        end else begin
            perf_busy <= perf_busy + 32'd1;
        end
    end

endmodule
