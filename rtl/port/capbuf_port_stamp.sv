// ----------------------------------------------------------------------------
// capbuf_port_stamp.sv  Time count synchronizer into the receive clock
// ----------------------------------------------------------------------------

module capbuf_port_stamp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] time_gray,
    output logic [31:0] time_count
);

    logic [31:0] gray_synced;
    logic [31:0] binary;

    capbuf_sync #(
        .WIDTH (32)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (time_gray),
        .q     (gray_synced)
    );

    capbuf_port_gray_to_binary #(
        .WIDTH (32)
    ) u_convert (
        .gray   (gray_synced),
        .binary (binary)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_count <= '0;
        end else begin
            time_count <= binary;
        end
    end

endmodule
