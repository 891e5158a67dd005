// ----------------------------------------------------------------------------
// capbuf_port_stream.sv  Record streamer from the frame buffer
// ----------------------------------------------------------------------------

module capbuf_port_stream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cross_rst_n,
    input  logic        scan_en,
    input  logic        grant,
    input  logic        pop,
    input  logic [63:0] head_desc,
    input  logic [63:0] sram_data,
    output logic        sram_read,
    output logic [8:0]  sram_address,
    output logic [9:0]  free_gray,
    output logic        busy,
    output logic        rec_valid,
    output logic [63:0] rec_data,
    output logic        rec_last,
    output logic [63:0] pin_data
);

    // ------------------------------------------------------------------------
    // Buffer read
    // ------------------------------------------------------------------------

    logic [8:0] words;
    logic [8:0] remaining;
    logic [8:0] read_pointer;
    logic [9:0] next_start;
    logic       next_start_clk;
    logic       access_valid;
    logic       access_last;

    assign words        = head_desc[53:45];
    assign sram_address = read_pointer;

    // Records lie back to back in the buffer, because the receive side
    // rewinds over every word it does not keep. The head entry's words start
    // at next_start. A grant reads them and a pop passes over them, since a
    // stale record still holds its words. Between records the read pointer
    // takes next_start, which the spacing of picks leaves time for.
    capbuf_clock_gate u_next_start_gate (
        .clk     (clk),
        .enable  (grant || pop),
        .scan_en (scan_en),
        .gclk    (next_start_clk)
    );

    always_ff @(posedge next_start_clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            next_start <= '0;
        end else begin
            next_start <= next_start + {1'b0, words};
        end
    end

    always_ff @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            read_pointer <= '0;
        end else if (sram_read) begin
            read_pointer <= read_pointer + 9'd1;
        end else begin
            read_pointer <= next_start[8:0];
        end
    end

    // ------------------------------------------------------------------------
    // Free pointer
    // ------------------------------------------------------------------------

    // The free pointer walks to next_start one word per cycle, so that its
    // Gray code changes in one bit per step also where a pop passes over
    // words. Behind a grant it keeps pace with the reads.
    logic [9:0] free_pointer;
    logic [9:0] free_pointer_next;
    logic       free_clk;

    always_comb begin
        free_pointer[9] = free_gray[9];
        for (int position = 8; position >= 0; position--) begin
            free_pointer[position] = free_pointer[position+1] ^ free_gray[position];
        end
    end

    assign free_pointer_next = free_pointer + 10'd1;

    capbuf_clock_gate u_free_gate (
        .clk     (clk),
        .enable  (free_pointer != next_start),
        .scan_en (scan_en),
        .gclk    (free_clk)
    );

    always_ff @(posedge free_clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            free_gray <= '0;
        end else begin
            free_gray <= free_pointer_next ^ (free_pointer_next >> 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining    <= '0;
            sram_read    <= 1'b0;
            access_valid <= 1'b0;
            access_last  <= 1'b0;
        end else begin
            if (grant) begin
                remaining <= words;
                sram_read <= words != 9'd0;
            end else if (sram_read) begin
                remaining <= remaining - 9'd1;
                sram_read <= remaining != 9'd1;
            end
            access_valid <= sram_read;
            access_last  <= sram_read && remaining == 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data at the macro pins
    // ------------------------------------------------------------------------

    logic        pin_valid;
    logic        pin_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_data  <= '0;
            pin_valid <= 1'b0;
            pin_last  <= 1'b0;
        end else begin
            pin_data  <= sram_data;
            pin_valid <= access_valid;
            pin_last  <= access_last;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor
    // ------------------------------------------------------------------------

    logic [63:0] desc;
    logic        desc_empty;
    logic        desc_wait;
    logic        desc_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc       <= '0;
            desc_empty <= 1'b0;
            desc_wait  <= 1'b0;
            desc_ready <= 1'b0;
        end else begin
            if (grant) begin
                desc       <= head_desc;
                desc_empty <= words == 9'd0;
            end
            desc_wait  <= grant;
            desc_ready <= desc_wait;
        end
    end

    // ------------------------------------------------------------------------
    // Record output
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            rec_data  <= '0;
            rec_last  <= 1'b0;
        end else begin
            rec_valid <= desc_ready || pin_valid;
            rec_data  <= desc_ready ? desc : pin_data;
            rec_last  <= desc_ready ? desc_empty : pin_last;
        end
    end

    assign busy = grant || sram_read || access_valid || pin_valid || desc_wait || desc_ready || rec_valid;

endmodule
