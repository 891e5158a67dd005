// ----------------------------------------------------------------------------
// capbuf_record.sv  Record stream join and hit vector alignment
// ----------------------------------------------------------------------------

module capbuf_record #(
    parameter int RULES = 12
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [3:0]            rec_valid,
    input  logic [3:0][63:0]      rec_data,
    input  logic [3:0]            rec_last,
    input  logic                  grant_valid,
    input  logic [RULES-1:0]      grant_hits,
    output logic                  word_valid,
    output logic                  word_first,
    output logic                  word_last,
    output logic [63:0]           word_data,
    output logic [RULES-1:0]      word_hits,
    output logic                  busy
);

    // ------------------------------------------------------------------------
    // Join the four streams
    // ------------------------------------------------------------------------

    logic        any_valid;
    logic        any_last;
    logic [63:0] any_data;
    logic        expect_first;

    // An OR of the valid words is the select, because streams never overlap
    always_comb begin
        any_data = '0;
        for (int n = 0; n < 4; n++) begin
            any_data = any_data | (rec_data[n] & {64{rec_valid[n]}});
        end
    end

    assign any_valid = rec_valid != '0;
    assign any_last  = (rec_valid & rec_last) != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid   <= 1'b0;
            word_first   <= 1'b0;
            word_last    <= 1'b0;
            word_data    <= '0;
            expect_first <= 1'b1;
        end else begin
            word_valid <= any_valid;
            word_first <= any_valid && expect_first;
            word_last  <= any_last;
            word_data  <= any_data;
            if (any_valid) begin
                expect_first <= any_last;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Hit vector delay
    // ------------------------------------------------------------------------

    // The descriptor reaches word_data four cycles after the grant register,
    // three in the partition and one in the join register
    localparam int DELAY = 4;

    logic [DELAY-2:0][RULES-1:0] hits_line;
    logic [DELAY-2:0]            grant_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hits_line  <= '0;
            grant_line <= '0;
            word_hits  <= '0;
        end else begin
            hits_line[0]  <= grant_valid ? grant_hits : '0;
            grant_line[0] <= grant_valid;
            for (int stage = 1; stage < DELAY - 1; stage++) begin
                hits_line[stage]  <= hits_line[stage-1];
                grant_line[stage] <= grant_line[stage-1];
            end
            word_hits <= hits_line[DELAY-2];
        end
    end

    // A granted record is in flight from its grant to its last word here
    assign busy = grant_valid || (grant_line != '0) || any_valid || word_valid;

endmodule
