// ----------------------------------------------------------------------------
// capbuf_port_crc.sv  Byte-wise CRC-32 and residue check
// ----------------------------------------------------------------------------

module capbuf_port_crc (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       frame_start,
    input  logic       byte_valid,
    input  logic [7:0] byte_data,
    output logic       crc_good
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
    localparam logic [31:0] RESIDUE    = 32'hDEBB_20E3;

    logic [31:0] remainder;
    logic [31:0] remainder_next;
    logic        feedback;

    // Reflected, one input bit per step
    always_comb begin
        remainder_next = remainder;
        feedback       = 1'b0;
        for (int position = 0; position < 8; position++) begin
            feedback       = remainder_next[0] ^ byte_data[position];
            remainder_next = {1'b0, remainder_next[31:1]} ^ (feedback ? POLYNOMIAL : 32'h0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '1;
            crc_good  <= 1'b0;
        end else begin
            if (frame_start) begin
                remainder <= '1;
            end else if (byte_valid) begin
                remainder <= remainder_next;
            end
            crc_good <= remainder == RESIDUE;
        end
    end

endmodule
