// ----------------------------------------------------------------------------
// capbuf_output_fifo.sv  Readout FIFO and stream output registers
// ----------------------------------------------------------------------------

module capbuf_output_fifo #(
    parameter int DEPTH = 9
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        read_valid,
    input  logic [63:0] read_data,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic        word_popped,
    output logic        stream_idle,
    output logic        empty
);

    // ------------------------------------------------------------------------
    // Record boundaries
    // ------------------------------------------------------------------------

    logic       expect_descriptor;
    logic [8:0] words_left;
    logic       word_last;

    assign word_last = expect_descriptor ? (read_data[53:45] == '0) : (words_left == 9'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_descriptor <= 1'b1;
            words_left        <= '0;
        end else if (restart) begin
            expect_descriptor <= 1'b1;
            words_left        <= '0;
        end else if (read_valid) begin
            expect_descriptor <= word_last;
            words_left        <= expect_descriptor ? read_data[53:45] : words_left - 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    localparam int INDEX = $clog2(DEPTH);

    // Each pointer is an index and a lap bit, so that a full FIFO is told
    // from an empty one at any depth
    logic [DEPTH-1:0][64:0] entry;
    logic [INDEX-1:0]       write_index;
    logic [INDEX-1:0]       read_index;
    logic                   write_lap;
    logic                   read_lap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            write_lap   <= 1'b0;
        end else if (read_valid) begin
            if (write_index == INDEX'(DEPTH - 1)) begin
                write_index <= '0;
                write_lap   <= !write_lap;
            end else begin
                write_index <= write_index + 1'b1;
            end
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clock;
        logic [64:0] entry_register;

        capbuf_clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (read_valid && (write_index == INDEX'(i))),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                entry_register <= '0;
            end else begin
                entry_register <= {word_last, read_data};
            end
        end

        assign entry[i] = entry_register;
    end

    // ------------------------------------------------------------------------
    // Read side and output registers
    // ------------------------------------------------------------------------

    // m_axis_tready arrives late in the cycle. It reaches only the load below
    // and the read pointer, and the output registers use a plain enable.
    logic        fifo_empty;
    logic        load;
    logic        take;
    logic [64:0] head_word;

    // AND-OR select, defined for every index value, so that a scan load of
    // an index past the last entry reads 0 in the RTL as in the netlist
    always_comb begin
        head_word = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head_word = head_word | (read_index == INDEX'(i) ? entry[i] : '0);
        end
    end

    assign fifo_empty = (write_index == read_index) && (write_lap == read_lap);
    assign load       = !m_axis_tvalid || m_axis_tready;
    assign take       = load && !fifo_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index    <= '0;
            read_lap      <= 1'b0;
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= '0;
            m_axis_tlast  <= 1'b0;
            word_popped   <= 1'b0;
        end else begin
            word_popped <= take;
            if (load) begin
                m_axis_tvalid <= !fifo_empty;
            end
            if (take) begin
                if (read_index == INDEX'(DEPTH - 1)) begin
                    read_index <= '0;
                    read_lap   <= !read_lap;
                end else begin
                    read_index <= read_index + 1'b1;
                end
                m_axis_tdata <= head_word[63:0];
                m_axis_tlast <= head_word[64];
            end
        end
    end

    assign stream_idle = !m_axis_tvalid;
    assign empty       = fifo_empty && !m_axis_tvalid;

endmodule
