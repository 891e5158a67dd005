// ----------------------------------------------------------------------------
// capbuf_port_mbist.sv  Self-test end of the two frame buffers
// ----------------------------------------------------------------------------

module capbuf_port_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        mbist_run,
    input  logic        mbist_access,
    input  logic        mbist_write,
    input  logic        mbist_masked,
    input  logic [8:0]  mbist_address,
    input  logic [1:0]  mbist_pattern,
    input  logic        receive_lock,
    input  logic        buffer_read,
    input  logic [63:0] pin_data,
    output logic        write_clk_low,
    output logic        write_clk_high,
    output logic        a_bist_enable,
    output logic        b_bist_enable,
    output logic        write_access,
    output logic        read_access,
    output logic [8:0]  address,
    output logic [31:0] data,
    output logic [31:0] mask,
    output logic [1:0]  mbist_fail,
    output logic [8:0]  mbist_fail_address,
    output logic        mbist_fail_buffer
);

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    logic       run;
    logic       access;
    logic       write;
    logic       masked;
    logic [1:0] pattern;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run     <= 1'b0;
            access  <= 1'b0;
            write   <= 1'b0;
            masked  <= 1'b0;
            address <= '0;
            pattern <= '0;
        end else begin
            run     <= mbist_run;
            access  <= mbist_access;
            write   <= mbist_write;
            masked  <= mbist_masked;
            address <= mbist_address;
            pattern <= mbist_pattern;
        end
    end

    // Writes go through port A and reads through port B of both buffers
    assign write_access = access && write;
    assign read_access  = access && !write;

    // Even and odd bits of a pattern word each take one value
    logic data_even;
    logic data_odd;
    logic mask_even;
    logic mask_odd;

    assign data_even = pattern[0] ^ (pattern[1] && !address[0]);
    assign data_odd  = pattern[0] ^ (pattern[1] && address[0]);
    assign mask_even = !masked || (pattern[0] ^ address[0]);
    assign mask_odd  = !masked || !(pattern[0] ^ address[0]);
    assign data      = {16{data_odd, data_even}};
    assign mask      = {16{mask_odd, mask_even}};

    // ------------------------------------------------------------------------
    // Selects and write clocks
    // ------------------------------------------------------------------------

    // Both selects rise in the first cycle of a test and fall once
    // mbist_run has fallen, each time only after two cycles in which
    // neither port asked for an access and with no test access on its way.
    // The receive side can write the buffers for as long as the port's
    // rules are locked, so that counts as busy. Buffers that are busy when
    // the test starts stay deselected and fail their reads.
    logic idle;
    logic idle_before;
    logic test_start;

    assign idle       = !access && !buffer_read && !receive_lock;
    assign test_start = mbist_run && !run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_before   <= 1'b0;
            a_bist_enable <= 1'b0;
            b_bist_enable <= 1'b0;
        end else begin
            idle_before <= idle;
            if (idle && idle_before && !mbist_access) begin
                if (test_start) begin
                    a_bist_enable <= 1'b1;
                    b_bist_enable <= 1'b1;
                end else if (!run) begin
                    a_bist_enable <= 1'b0;
                    b_bist_enable <= 1'b0;
                end
            end
        end
    end

    capbuf_clock_gate u_write_clock_gate_low (
        .clk     (clk),
        .enable  (a_bist_enable),
        .scan_en (scan_en),
        .gclk    (write_clk_low)
    );

    capbuf_clock_gate u_write_clock_gate_high (
        .clk     (clk),
        .enable  (a_bist_enable),
        .scan_en (scan_en),
        .gclk    (write_clk_high)
    );

    // ------------------------------------------------------------------------
    // Read check
    // ------------------------------------------------------------------------

    // The code and address of a read travel with it to the pin register
    logic       access_read;
    logic [1:0] access_code;
    logic [8:0] access_address;
    logic       pin_read;
    logic [1:0] pin_code;
    logic [8:0] pin_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read    <= 1'b0;
            access_code    <= '0;
            access_address <= '0;
            pin_read       <= 1'b0;
            pin_code       <= '0;
            pin_address    <= '0;
        end else begin
            access_read    <= read_access;
            access_code    <= pattern;
            access_address <= address;
            pin_read       <= access_read;
            pin_code       <= access_code;
            pin_address    <= access_address;
        end
    end

    logic             expect_even;
    logic             expect_odd;
    logic [1:0][15:0] even_bits;
    logic [1:0][15:0] odd_bits;
    logic [1:0]       mismatch;

    assign expect_even = pin_code[0] ^ (pin_code[1] && !pin_address[0]);
    assign expect_odd  = pin_code[0] ^ (pin_code[1] && pin_address[0]);

    // Low buffer in half 0, high buffer in half 1
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            for (int pair = 0; pair < 16; pair++) begin
                even_bits[half][pair] = pin_data[32 * half + 2 * pair];
                odd_bits[half][pair]  = pin_data[32 * half + 2 * pair + 1];
            end
            mismatch[half] = pin_read && ((expect_even ? !(&even_bits[half]) : |even_bits[half])
                                          || (expect_odd ? !(&odd_bits[half]) : |odd_bits[half]));
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic first_fail;
    logic result_clock;

    assign first_fail = (mismatch != '0) && (mbist_fail == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_fail <= '0;
        end else if (test_start) begin
            mbist_fail <= '0;
        end else begin
            mbist_fail <= mbist_fail | mismatch;
        end
    end

    // The low buffer is named when both fail in the same read
    capbuf_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (test_start || first_fail),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            mbist_fail_address <= '0;
            mbist_fail_buffer  <= 1'b0;
        end else if (test_start) begin
            mbist_fail_address <= '0;
            mbist_fail_buffer  <= 1'b0;
        end else begin
            mbist_fail_address <= pin_address;
            mbist_fail_buffer  <= !mismatch[0];
        end
    end

endmodule
