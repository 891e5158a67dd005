// ----------------------------------------------------------------------------
// capbuf_memory.sv  Capture banks with registered read mux
// ----------------------------------------------------------------------------

module capbuf_memory (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            write_enable,
    input  logic [11:0]     write_address,
    input  logic [63:0]     write_data,
    input  logic            read_enable,
    input  logic [11:0]     read_address,
    output logic            read_valid,
    output logic [63:0]     read_data,
    input  logic            mbist_run,
    input  logic            mbist_access,
    input  logic            mbist_write,
    input  logic            mbist_masked,
    input  logic [8:0]      mbist_address,
    input  logic [1:0]      mbist_pattern,
    output logic [7:0]      mbist_fail,
    output logic [7:0][8:0] mbist_fail_address
);

    // ------------------------------------------------------------------------
    // Bank-side access register
    // ------------------------------------------------------------------------

    // Writes happen only while capturing and reads only during readout. The
    // two requests never meet here.
    logic [7:0]  bank_enable;
    logic        bank_write;
    logic [8:0]  bank_address;
    logic [63:0] bank_wdata;
    logic [2:0]  access_bank;
    logic        access_clock;
    logic        wdata_clock;

    assign access_bank = write_enable ? write_address[11:9] : read_address[11:9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write  <= 1'b0;
        end else begin
            bank_enable <= (write_enable || read_enable) ? (8'd1 << access_bank) : '0;
            bank_write  <= write_enable;
        end
    end

    capbuf_clock_gate u_access_gate (
        .clk     (clk),
        .enable  (write_enable || read_enable),
        .scan_en (scan_en),
        .gclk    (access_clock)
    );

    always_ff @(posedge access_clock or negedge rst_n) begin
        if (!rst_n) begin
            bank_address <= '0;
        end else begin
            bank_address <= write_enable ? write_address[8:0] : read_address[8:0];
        end
    end

    capbuf_clock_gate u_wdata_gate (
        .clk     (clk),
        .enable  (write_enable),
        .scan_en (scan_en),
        .gclk    (wdata_clock)
    );

    always_ff @(posedge wdata_clock or negedge rst_n) begin
        if (!rst_n) begin
            bank_wdata <= '0;
        end else begin
            bank_wdata <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Banks and pin registers
    // ------------------------------------------------------------------------

    logic [7:0]       bank_read;
    logic [7:0][63:0] pin_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read <= '0;
        end else begin
            bank_read <= bank_write ? '0 : bank_enable;
        end
    end

    // Read data is taken straight into a register at the macro pins because
    // the macro leaves about 1.5 ns of the cycle at the slow corner
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [63:0] rdata;
        logic [63:0] pin_register;
        logic        pin_clock;
        logic        test_select;
        logic        test_access;
        logic        test_write;
        logic        test_read;
        logic [8:0]  test_address;
        logic [63:0] test_data;
        logic [63:0] test_mask;
        logic        test_read_pending;

        capbuf_sram_1p u_bank (
            .clk          (clk),
            .enable       (bank_enable[b]),
            .write        (bank_write),
            .addr         (bank_address),
            .wdata        (bank_wdata),
            .rdata        (rdata),
            .bist_select  (test_select),
            .bist_access  (test_access),
            .bist_write   (test_write),
            .bist_read    (test_read),
            .bist_address (test_address),
            .bist_data    (test_data),
            .bist_mask    (test_mask)
        );

        capbuf_mbist_bank u_test (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .mbist_run     (mbist_run),
            .mbist_access  (mbist_access),
            .mbist_write   (mbist_write),
            .mbist_masked  (mbist_masked),
            .mbist_address (mbist_address),
            .mbist_pattern (mbist_pattern),
            .bank_access   (bank_enable[b]),
            .pin_data      (pin_register),
            .bist_enable   (test_select),
            .bist_access   (test_access),
            .bist_write    (test_write),
            .bist_read     (test_read),
            .bist_address  (test_address),
            .bist_data     (test_data),
            .bist_mask     (test_mask),
            .read_pending  (test_read_pending),
            .fail          (mbist_fail[b]),
            .fail_address  (mbist_fail_address[b])
        );

        // Self-test reads take the same pin register
        capbuf_clock_gate u_pin_gate (
            .clk     (clk),
            .enable  (bank_read[b] || test_read_pending),
            .scan_en (scan_en),
            .gclk    (pin_clock)
        );

        always_ff @(posedge pin_clock or negedge rst_n) begin
            if (!rst_n) begin
                pin_register <= '0;
            end else begin
                pin_register <= rdata;
            end
        end

        assign pin_data[b] = pin_register;
    end

    // ------------------------------------------------------------------------
    // Read mux, two stages
    // ------------------------------------------------------------------------

    logic             pin_valid;
    logic [2:0]       pin_bank;
    logic             half_valid;
    logic             half_upper;
    logic [1:0][63:0] half_data;
    logic             half_clock;
    logic             final_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_bank  <= '0;
        end else begin
            pin_valid <= bank_read != '0;
            pin_bank  <= {|bank_read[7:4], |bank_read[3:2] | |bank_read[7:6],
                          bank_read[1] | bank_read[3] | bank_read[5] | bank_read[7]};
        end
    end

    capbuf_clock_gate u_half_gate (
        .clk     (clk),
        .enable  (pin_valid),
        .scan_en (scan_en),
        .gclk    (half_clock)
    );

    always_ff @(posedge half_clock or negedge rst_n) begin
        if (!rst_n) begin
            half_data  <= '0;
            half_upper <= 1'b0;
        end else begin
            half_data[0] <= pin_data[{1'b0, pin_bank[1:0]}];
            half_data[1] <= pin_data[{1'b1, pin_bank[1:0]}];
            half_upper   <= pin_bank[2];
        end
    end

    capbuf_clock_gate u_final_gate (
        .clk     (clk),
        .enable  (half_valid),
        .scan_en (scan_en),
        .gclk    (final_clock)
    );

    always_ff @(posedge final_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= half_data[half_upper];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            half_valid <= pin_valid;
            read_valid <= half_valid;
        end
    end

endmodule
