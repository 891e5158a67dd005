// ----------------------------------------------------------------------------
// capbuf_sram_2p.sv  512x32 two-port SRAM, write A, read B
// ----------------------------------------------------------------------------

module capbuf_sram_2p (
    input  logic        wr_clk,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_clk,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        bist_write_clk,
    input  logic        bist_write_select,
    input  logic        bist_write_access,
    input  logic [8:0]  bist_write_address,
    input  logic [31:0] bist_write_data,
    input  logic [31:0] bist_write_mask,
    input  logic        bist_read_select,
    input  logic        bist_read_access,
    input  logic [8:0]  bist_read_address
);

    logic [31:0] unused_a_dout;

    // The BIST sets write through A and read through B like the functional
    // ones. The read set shares the read clock net. Unused inputs are tied
    // off and the delay pins held at 1 as the datasheet asks.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (wr_clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (bist_write_clk),
        .A_BIST_EN   (bist_write_select),
        .A_BIST_MEN  (bist_write_access),
        .A_BIST_WEN  (bist_write_access),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_write_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   (bist_write_mask),
        .B_CLK       (rd_clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (rd_clk),
        .B_BIST_EN   (bist_read_select),
        .B_BIST_MEN  (bist_read_access),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read_access),
        .B_BIST_ADDR (bist_read_address),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
