// ----------------------------------------------------------------------------
// capbuf_sram_1p.sv  512x64 single-port SRAM bank
// ----------------------------------------------------------------------------

module capbuf_sram_1p (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,
    input  logic        bist_select,
    input  logic        bist_access,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_data,
    input  logic [63:0] bist_mask
);

    // The BIST set runs on the functional clock net. Delay pin at 1 as the
    // datasheet asks.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

endmodule
