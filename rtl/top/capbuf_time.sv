// ----------------------------------------------------------------------------
// capbuf_time.sv  Time count and Gray-coded time bus
// ----------------------------------------------------------------------------

module capbuf_time (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [47:0] load_value,
    output logic [47:0] time_count,
    output logic [31:0] time_gray
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_count <= '0;
        end else if (load) begin
            time_count <= load_value;
        end else begin
            time_count <= time_count + 48'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_gray <= '0;
        end else begin
            time_gray <= time_count[31:0] ^ {1'b0, time_count[31:1]};
        end
    end

endmodule
