// ----------------------------------------------------------------------------
// capture_scan.sv  Load, capture and unload of every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module capture_scan #(
    parameter int    CHAINS = 4,
    parameter string LEVEL  = "capbuf_port"
) (
    output logic              scan_clk,
    output logic              scan_en,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam realtime PERIOD   = 50.0;
    localparam int      CELLS    = `CAPTURE_CELLS;
    localparam int      CYCLES   = `CAPTURE_CYCLES;
    localparam int      PATTERNS = `CAPTURE_PATTERNS;
    localparam int      REPORTED = 8;

    // ------------------------------------------------------------------------
    // Maps and expected values
    // ------------------------------------------------------------------------

    string             folder;
    string             pattern_name [PATTERNS];
    string             cell_name    [CELLS];
    logic [CHAINS-1:0] load         [PATTERNS * CYCLES];
    logic [31:0]       unload       [CYCLES * CHAINS];
    logic              expected     [PATTERNS * CELLS];

    function automatic int count_lines(string file);
        int    handle = $fopen(file, "r");
        string line;
        int    lines = 0;
        if (handle == 0)
            return -1;
        while ($fgets(line, handle))
            lines++;
        $fclose(handle);
        return lines;
    endfunction

    function automatic bit check_lines(string file, int lines);
        int found = count_lines(file);
        if (found < 0)
            $error("%s: no file %s", LEVEL, file);
        else if (found != lines)
            $error("%s: %s holds %0d lines, %0d expected", LEVEL, file, found, lines);
        return found == lines;
    endfunction

    task automatic read_names(string file, output string names [], input int count);
        int    handle = $fopen(file, "r");
        string line;
        names = new[count];
        for (int index = 0; index < count; index++) begin
            void'($fgets(line, handle));
            names[index] = line.substr(0, line.len() - 2);
        end
        $fclose(handle);
    endtask

    // ------------------------------------------------------------------------
    // Unload comparison
    // ------------------------------------------------------------------------

    int compared;
    int masked;
    int mismatches;

    task automatic compare(int pattern, int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic logic [31:0] entry = unload[cycle * CHAINS + chain];
            automatic int          position;
            automatic logic        want;
            automatic logic        got;
            if (entry == 32'hffff_ffff)
                continue;
            position = entry >> 1;
            want = expected[pattern * CELLS + position];
            got  = scan_out[chain] ^ entry[0];
            if (want === 1'bx) begin
                masked++;
            end else begin
                compared++;
                if (got !== want) begin
                    if (mismatches < REPORTED)
                        $error("%s pattern %s: %s captured %b, expected %b",
                               LEVEL, pattern_name[pattern], cell_name[position], got, want);
                    mismatches++;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // Each shift cycle sets scan_in and samples scan_out while the clock is
    // low, then gives one pulse. The unload of each pattern shifts in the
    // next one.
    string names [];

    initial begin
        scan_clk = 1'b0;
        scan_en  = 1'b1;
        scan_in  = '0;

        if (!$value$plusargs("capture_dir=%s", folder)) begin
            $error("%s: no +capture_dir given", LEVEL);
            $finish;
        end
        if (!check_lines({folder, "/patterns.txt"}, PATTERNS) || !check_lines({folder, "/cells.txt"}, CELLS)
                || !check_lines({folder, "/load.mem"}, PATTERNS * CYCLES)
                || !check_lines({folder, "/unload.mem"}, CYCLES * CHAINS)
                || !check_lines({folder, "/expected.mem"}, PATTERNS * CELLS)) begin
            $finish;
        end
        read_names({folder, "/patterns.txt"}, names, PATTERNS);
        foreach (pattern_name[index])
            pattern_name[index] = names[index];
        read_names({folder, "/cells.txt"}, names, CELLS);
        foreach (cell_name[index])
            cell_name[index] = names[index];
        $readmemb({folder, "/load.mem"}, load);
        $readmemh({folder, "/unload.mem"}, unload);
        $readmemb({folder, "/expected.mem"}, expected);

        for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
            compared   = 0;
            masked     = 0;
            mismatches = 0;

            // Load this pattern, unload the one before
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                scan_in = (pattern < PATTERNS) ? load[pattern * CYCLES + cycle] : '0;
                #(PERIOD * 0.2);
                if (pattern > 0)
                    compare(pattern - 1, cycle);
                #(PERIOD * 0.2);
                scan_clk = 1'b1;
                #(PERIOD / 2);
                scan_clk = 1'b0;
                #(PERIOD * 0.1);
            end

            if (pattern > 0) begin
                $display("RESULT %s pattern %s: %0d compared, %0d masked, %0d mismatches",
                         LEVEL, pattern_name[pattern - 1], compared, masked, mismatches);
                if (mismatches > 0)
                    $error("%s pattern %s: %0d mismatches in %0d compared bits",
                           LEVEL, pattern_name[pattern - 1], mismatches, compared);
                if (compared + masked != CELLS)
                    $error("%s pattern %s: %0d of %0d scan cells unloaded",
                           LEVEL, pattern_name[pattern - 1], compared + masked, CELLS);
            end

            // Capture
            if (pattern < PATTERNS) begin
                scan_en = 1'b0;
                #(PERIOD * 0.4);
                scan_clk = 1'b1;
                #(PERIOD / 2);
                scan_clk = 1'b0;
                #(PERIOD * 0.1);
                scan_en = 1'b1;
            end
        end

        $display("RESULT end of run");
        $finish;
    end

endmodule
