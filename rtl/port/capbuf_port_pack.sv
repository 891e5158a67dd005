// ----------------------------------------------------------------------------
// capbuf_port_pack.sv  Word packer and frame buffer write side
// ----------------------------------------------------------------------------

module capbuf_port_pack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cross_rst_n,
    input  logic        frame_start,
    input  logic        byte_valid,
    input  logic [7:0]  byte_data,
    input  logic [2:0]  byte_lane,
    input  logic        byte_closes,
    input  logic        flush_partial,
    input  logic        finish,
    input  logic [8:0]  keep_words,
    input  logic [9:0]  free_gray,
    output logic [8:0]  written_words,
    output logic        sram_write,
    output logic [8:0]  sram_address,
    output logic [63:0] sram_data
);

    // ------------------------------------------------------------------------
    // Free pointer from the core clock
    // ------------------------------------------------------------------------

    logic [9:0] free_gray_synced;
    logic [9:0] free_binary;
    logic [9:0] free_pointer;

    capbuf_sync #(
        .WIDTH (10)
    ) u_free_sync (
        .clk   (clk),
        .rst_n (cross_rst_n),
        .d     (free_gray),
        .q     (free_gray_synced)
    );

    capbuf_port_gray_to_binary #(
        .WIDTH (10)
    ) u_free_convert (
        .gray   (free_gray_synced),
        .binary (free_binary)
    );

    always_ff @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            free_pointer <= '0;
        end else begin
            free_pointer <= free_binary;
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    logic [55:0] word;
    logic [63:0] word_extended;
    logic [63:0] merged;

    assign word_extended = {8'h00, word};

    // Lanes above the newest byte are zero, so a last word needs no masking
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            if (3'(lane) == byte_lane) begin
                merged[8*lane +: 8] = byte_data;
            end else if (3'(lane) < byte_lane) begin
                merged[8*lane +: 8] = word_extended[8*lane +: 8];
            end else begin
                merged[8*lane +: 8] = 8'h00;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else if (byte_valid) begin
            word <= merged[55:0];
        end
    end

    // ------------------------------------------------------------------------
    // Buffer write and rewind
    // ------------------------------------------------------------------------

    logic [9:0]  write_pointer;
    logic [9:0]  start_pointer;
    logic [9:0]  rewind_pointer;
    logic        room;
    logic        overflow;
    logic        need_write;
    logic [63:0] write_data;

    assign room           = write_pointer[9] == free_pointer[9] || write_pointer[8:0] != free_pointer[8:0];
    assign rewind_pointer = start_pointer + {1'b0, keep_words};
    assign need_write     = (byte_valid && (byte_lane == 3'd7 || byte_closes)) || flush_partial;
    assign write_data     = flush_partial ? word_extended : merged;

    always_ff @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            write_pointer <= '0;
        end else if (finish) begin
            write_pointer <= rewind_pointer;
        end else if (need_write && room && !overflow) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pointer <= '0;
            written_words <= '0;
            overflow      <= 1'b0;
        end else begin
            // A new frame may start in the cycle of the previous rewind
            if (frame_start) begin
                start_pointer <= finish ? rewind_pointer : write_pointer;
                written_words <= '0;
                overflow      <= 1'b0;
            end else if (need_write && room && !overflow) begin
                written_words <= written_words + 9'd1;
            end else if (need_write) begin
                overflow <= 1'b1;
            end
        end
    end

    // The macros sample these at every receive edge, so they take no reset.
    // An asynchronous clear could change them inside the setup or hold
    // window and write a word of another frame. The enable falls at the
    // first edge in reset, where the framer holds need_write low. Address
    // and data load without an enable, which a receive reset could disturb,
    // and only the write enable decides whether they are used.
    always_ff @(posedge clk) begin
        sram_write   <= need_write && room && !overflow;
        sram_address <= write_pointer[8:0];
        sram_data    <= write_data;
    end

endmodule
