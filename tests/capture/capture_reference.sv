// ----------------------------------------------------------------------------
// capture_reference.sv  RTL next state of every scan cell
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module capture_reference #(
    parameter string LEVEL = "capbuf_port"
) (
    output logic scan_clk,
    output logic scan_en
);

    localparam realtime PERIOD   = 50.0;
    localparam int      CELLS    = `CAPTURE_CELLS;
    localparam int      PATTERNS = `CAPTURE_PATTERNS;
    localparam int      REPORTED = 8;

    string folder;
    string pattern_name [PATTERNS];
    string cell_name    [CELLS];
    logic  read_cone    [CELLS];
    logic  loaded       [PATTERNS * CELLS];
    logic  expected     [PATTERNS * CELLS];

    // deposit, read_next and force_read_data, written from the netlist
    `include "reference.svh"

    task automatic read_names(string file, output string names [], input int count);
        int    handle = $fopen(file, "r");
        string line;
        names = new[count];
        for (int index = 0; index < count; index++) begin
            if (handle == 0 || !$fgets(line, handle)) begin
                $error("%s: %s ends before line %0d", LEVEL, file, index + 1);
                $finish;
            end
            names[index] = line.substr(0, line.len() - 2);
        end
        $fclose(handle);
    endtask

    // ------------------------------------------------------------------------
    // One capture edge
    // ------------------------------------------------------------------------

    // The registers are deposited with the clock low, so that the clock gate
    // latches settle on the loaded state before the edge
    task automatic capture(input int pattern, input logic level, output logic next_value [CELLS]);
        scan_clk = 1'b0;
        force_read_data(level);
        deposit(pattern * CELLS);
        #(PERIOD * 0.4);
        scan_clk = 1'b1;
        #(PERIOD / 2);
        scan_clk = 1'b0;
        #(PERIOD * 0.1);
        read_next(next_value);
    endtask

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // Each pattern is captured three times, with the memory read data
    // unknown, all 0 and all 1. A bit whose netlist cone reaches read data
    // is masked when it is unknown in the first run or differs between the
    // other two. Any other unknown or change between the runs fails.
    string names [];
    logic  unknown_read [CELLS];
    logic  zero_read    [CELLS];
    logic  one_read     [CELLS];

    initial begin
        scan_clk = 1'b0;
        scan_en  = 1'b0;

        if (!$value$plusargs("capture_dir=%s", folder)) begin
            $error("%s: no +capture_dir given", LEVEL);
            $finish;
        end
        read_names({folder, "/patterns.txt"}, names, PATTERNS);
        foreach (pattern_name[index])
            pattern_name[index] = names[index];
        read_names({folder, "/cells.txt"}, names, CELLS);
        foreach (cell_name[index])
            cell_name[index] = names[index];
        foreach (loaded[index])
            loaded[index] = 1'bx;
        foreach (read_cone[index])
            read_cone[index] = 1'bx;
        $readmemb({folder, "/loaded.mem"}, loaded);
        $readmemb({folder, "/read_cone.mem"}, read_cone);
        if (loaded.xor() === 1'bx || read_cone.xor() === 1'bx) begin
            $error("%s: loaded.mem or read_cone.mem ends early", LEVEL);
            $finish;
        end

        // The clock leaves X at time 0, which fires the falling-edge
        // registers. Their update would land after the first deposit.
        #(PERIOD);

        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            automatic int compared = 0;
            automatic int masked   = 0;
            automatic int unknown  = 0;

            capture(pattern, 1'bx, unknown_read);
            capture(pattern, 1'b0, zero_read);
            capture(pattern, 1'b1, one_read);

            for (int position = 0; position < CELLS; position++) begin
                automatic int index = pattern * CELLS + position;
                if ($isunknown(zero_read[position]) || $isunknown(one_read[position])) begin
                    if (unknown < REPORTED)
                        $error("%s reference pattern %s: %s unknown with known read data",
                               LEVEL, pattern_name[pattern], cell_name[position]);
                    unknown++;
                    expected[index] = 1'bx;
                end else if (read_cone[position] && (zero_read[position] !== one_read[position]
                                                     || $isunknown(unknown_read[position]))) begin
                    masked++;
                    expected[index] = 1'bx;
                end else if (unknown_read[position] !== zero_read[position]
                             || zero_read[position] !== one_read[position]) begin
                    if (unknown < REPORTED)
                        $error("%s reference pattern %s: %s is %b%b%b with read data x, 0 and 1",
                               LEVEL, pattern_name[pattern], cell_name[position], unknown_read[position],
                               zero_read[position], one_read[position]);
                    unknown++;
                    expected[index] = 1'bx;
                end else begin
                    compared++;
                    expected[index] = zero_read[position];
                end
            end

            $display("RESULT %s reference pattern %s: %0d known, %0d masked by the read data",
                     LEVEL, pattern_name[pattern], compared, masked);
            if (unknown > 0)
                $error("%s reference pattern %s: %0d next values unknown or moved outside the read data cones",
                       LEVEL, pattern_name[pattern], unknown);
        end

        $writememb({folder, "/expected.mem"}, expected);
        $display("RESULT end of run");
        $finish;
    end

endmodule
