// ----------------------------------------------------------------------------
// capbuf_port_gray_to_binary.sv  Log-depth Gray to binary conversion
// ----------------------------------------------------------------------------

module capbuf_port_gray_to_binary #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] gray,
    output logic [WIDTH-1:0] binary
);

    localparam int LEVELS = $clog2(WIDTH);

    // Level k holds the XOR of up to 2^k Gray bits from each position upwards
    logic [LEVELS:0][WIDTH-1:0] partial;

    assign partial[0] = gray;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar position = 0; position < WIDTH; position++) begin : g_position
            if (position + (1 << level) < WIDTH) begin : g_xor
                assign partial[level+1][position] = partial[level][position] ^ partial[level][position+(1<<level)];
            end else begin : g_pass
                assign partial[level+1][position] = partial[level][position];
            end
        end
    end

    assign binary = partial[LEVELS];

endmodule
