// ----------------------------------------------------------------------------
// capbuf_mbist_bank.sv  Self-test end of one capture bank
// ----------------------------------------------------------------------------

module capbuf_mbist_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        mbist_run,
    input  logic        mbist_access,
    input  logic        mbist_write,
    input  logic        mbist_masked,
    input  logic [8:0]  mbist_address,
    input  logic [1:0]  mbist_pattern,
    input  logic        bank_access,
    input  logic [63:0] pin_data,
    output logic        bist_enable,
    output logic        bist_access,
    output logic        bist_write,
    output logic        bist_read,
    output logic [8:0]  bist_address,
    output logic [63:0] bist_data,
    output logic [63:0] bist_mask,
    output logic        read_pending,
    output logic        fail,
    output logic [8:0]  fail_address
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
            run          <= 1'b0;
            access       <= 1'b0;
            write        <= 1'b0;
            masked       <= 1'b0;
            bist_address <= '0;
            pattern      <= '0;
        end else begin
            run          <= mbist_run;
            access       <= mbist_access;
            write        <= mbist_write;
            masked       <= mbist_masked;
            bist_address <= mbist_address;
            pattern      <= mbist_pattern;
        end
    end

    assign bist_access = access;
    assign bist_write  = access && write;
    assign bist_read   = access && !write;

    // Even and odd bits of a pattern word each take one value
    logic data_even;
    logic data_odd;
    logic mask_even;
    logic mask_odd;

    assign data_even = pattern[0] ^ (pattern[1] && !bist_address[0]);
    assign data_odd  = pattern[0] ^ (pattern[1] && bist_address[0]);
    assign mask_even = !masked || (pattern[0] ^ bist_address[0]);
    assign mask_odd  = !masked || !(pattern[0] ^ bist_address[0]);
    assign bist_data = {32{data_odd, data_even}};
    assign bist_mask = {32{mask_odd, mask_even}};

    // ------------------------------------------------------------------------
    // Select
    // ------------------------------------------------------------------------

    // The select rises in the first cycle of a test and falls once
    // mbist_run has fallen, each time only after two cycles in which
    // neither the functional nor the test inputs of the macro asked for an
    // access and with no test access on its way. A bank that is busy when
    // the test starts stays deselected and fails its reads.
    logic idle;
    logic idle_before;
    logic test_start;

    assign idle       = !access && !bank_access;
    assign test_start = mbist_run && !run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_before <= 1'b0;
            bist_enable <= 1'b0;
        end else begin
            idle_before <= idle;
            if (idle && idle_before && !mbist_access) begin
                if (test_start) begin
                    bist_enable <= 1'b1;
                end else if (!run) begin
                    bist_enable <= 1'b0;
                end
            end
        end
    end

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
            access_read    <= bist_read;
            access_code    <= pattern;
            access_address <= bist_address;
            pin_read       <= access_read;
            pin_code       <= access_code;
            pin_address    <= access_address;
        end
    end

    // Opens the pin register's clock gate
    assign read_pending = access_read;

    logic        expect_even;
    logic        expect_odd;
    logic [31:0] even_bits;
    logic [31:0] odd_bits;
    logic        even_wrong;
    logic        odd_wrong;
    logic        mismatch;

    assign expect_even = pin_code[0] ^ (pin_code[1] && !pin_address[0]);
    assign expect_odd  = pin_code[0] ^ (pin_code[1] && pin_address[0]);

    always_comb begin
        for (int pair = 0; pair < 32; pair++) begin
            even_bits[pair] = pin_data[2 * pair];
            odd_bits[pair]  = pin_data[2 * pair + 1];
        end
    end

    assign even_wrong = expect_even ? !(&even_bits) : |even_bits;
    assign odd_wrong  = expect_odd ? !(&odd_bits) : |odd_bits;
    assign mismatch   = pin_read && (even_wrong || odd_wrong);

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic first_fail;
    logic result_clock;

    assign first_fail = mismatch && !fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (test_start) begin
            fail <= 1'b0;
        end else if (mismatch) begin
            fail <= 1'b1;
        end
    end

    capbuf_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (test_start || first_fail),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            fail_address <= '0;
        end else if (test_start) begin
            fail_address <= '0;
        end else begin
            fail_address <= pin_address;
        end
    end

endmodule
