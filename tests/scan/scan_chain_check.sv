// ----------------------------------------------------------------------------
// scan_chain_check.sv  Pattern flush through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_chain_check #(
    parameter int    CHAINS = 4,
    parameter string LEVEL  = "capbuf_port"
) (
    output logic              scan_clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam realtime PERIOD = 50.0;
    localparam int      HEAD   = 8;
    localparam int      BODY   = 64;

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // A marker of 11101 leads 0011 repeated, so an early or late arrival by
    // any number of cycles below the pattern length shows as a mismatch.
    localparam int PATTERN_BITS = HEAD + BODY;

    function automatic logic pattern_bit(int index);
        logic [HEAD-1:0] head = 8'b1110_1000;
        if (index < HEAD)
            return head[HEAD-1-index];
        return ((index - HEAD) % 4) >= 2;
    endfunction

    // ------------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------------

    int length [CHAINS];
    int longest;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
                $error("%s: no length given for scan chain %0d", LEVEL, chain);
                $finish;
            end
            if (length[chain] < 1) begin
                $error("%s: scan chain %0d has length %0d", LEVEL, chain, length[chain]);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // The clock rises at the start of each cycle. scan_out is sampled 5 ns
    // later and scan_in changes after the falling edge, because chains that
    // start on a falling-edge flop would otherwise take it half a cycle early.
    int mismatches [CHAINS];
    int first_error[CHAINS];

    initial begin
        scan_clk = 1'b0;
        scan_in  = '0;
        #1;

        foreach (mismatches[chain]) begin
            mismatches[chain]  = 0;
            first_error[chain] = -1;
        end

        // Flush with zeros, then the pattern followed by zeros
        for (int cycle = -longest; cycle < longest + PATTERN_BITS; cycle++) begin
            scan_clk = 1'b1;
            #5;
            if (cycle >= 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    automatic int position = cycle - length[chain];
                    automatic logic expected;
                    expected = (position >= 0 && position < PATTERN_BITS) ? pattern_bit(position) : 1'b0;
                    if (cycle < length[chain] + PATTERN_BITS && scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0)
                            first_error[chain] = cycle;
                        mismatches[chain]++;
                    end
                end
            end
            #(PERIOD / 2 - 5);
            scan_clk = 1'b0;
            #5;
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = (cycle >= 0 && cycle < PATTERN_BITS) ? pattern_bit(cycle) : 1'b0;
            #(PERIOD / 2 - 5);
        end

        // ----------------------------------------------------------------
        // Results
        // ----------------------------------------------------------------

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0)
                $display("RESULT %s chain %2d length %5d pass", LEVEL, chain, length[chain]);
            else
                $error("%s chain %0d length %0d: %0d wrong bits, the first in cycle %0d after the flush",
                       LEVEL, chain, length[chain], mismatches[chain], first_error[chain]);
        end
        $display("RESULT end of run");
        $finish;
    end

endmodule
