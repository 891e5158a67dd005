// ----------------------------------------------------------------------------
// capbuf_mbist.sv  Memory self-test sequencer, March C- and mask pass
// ----------------------------------------------------------------------------

module capbuf_mbist (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            start,
    output logic            busy,
    output logic            done,
    output logic            mbist_run,
    output logic            mbist_access,
    output logic            mbist_write,
    output logic            mbist_masked,
    output logic [8:0]      mbist_address,
    output logic [1:0]      mbist_pattern,
    input  logic [7:0][8:0] bank_fail_address,
    input  logic [2:0]      bank_select,
    output logic [8:0]      bank_address
);

    localparam logic [2:0] IDLE  = 3'd0;
    localparam logic [2:0] ENTER = 3'd1;
    localparam logic [2:0] MARCH = 3'd2;
    localparam logic [2:0] GAP   = 3'd3;
    localparam logic [2:0] DRAIN = 3'd4;
    localparam logic [2:0] LEAVE = 3'd5;

    localparam logic [3:0] LAST_ELEMENT = 4'd15;

    // Waits in cycles of each phase. A memory end raises its select one
    // cycle after mbist_run rises and drops it two cycles after mbist_run
    // falls, and a read reaches its fail flag four cycles after the command
    // leaves this block.
    localparam logic [3:0] ENTER_CYCLES = 4'd5;
    localparam logic [3:0] GAP_CYCLES   = 4'd2;
    localparam logic [3:0] DRAIN_CYCLES = 4'd2;
    localparam logic [3:0] LEAVE_CYCLES = 4'd4;

    // ------------------------------------------------------------------------
    // Element table
    // ------------------------------------------------------------------------

    // Pattern codes: bit 1 checkerboard, bit 0 value
    typedef struct packed {
        logic       down;
        logic       read;
        logic       write;
        logic [1:0] read_code;
        logic [1:0] write_code;
        logic       masked;
    } element_t;

    function automatic element_t element_row(input logic [3:0] index);
        element_t row;
        case (index)
            // Checkerboard March C-
            4'd0:    row = '{down: 1'b0, read: 1'b0, write: 1'b1, read_code: 2'd0, write_code: 2'd2, masked: 1'b0};
            4'd1:    row = '{down: 1'b0, read: 1'b1, write: 1'b1, read_code: 2'd2, write_code: 2'd3, masked: 1'b0};
            4'd2:    row = '{down: 1'b0, read: 1'b1, write: 1'b1, read_code: 2'd3, write_code: 2'd2, masked: 1'b0};
            4'd3:    row = '{down: 1'b1, read: 1'b1, write: 1'b1, read_code: 2'd2, write_code: 2'd3, masked: 1'b0};
            4'd4:    row = '{down: 1'b1, read: 1'b1, write: 1'b1, read_code: 2'd3, write_code: 2'd2, masked: 1'b0};
            4'd5:    row = '{down: 1'b1, read: 1'b1, write: 1'b0, read_code: 2'd2, write_code: 2'd0, masked: 1'b0};
            // Solid March C-
            4'd6:    row = '{down: 1'b0, read: 1'b0, write: 1'b1, read_code: 2'd0, write_code: 2'd0, masked: 1'b0};
            4'd7:    row = '{down: 1'b0, read: 1'b1, write: 1'b1, read_code: 2'd0, write_code: 2'd1, masked: 1'b0};
            4'd8:    row = '{down: 1'b0, read: 1'b1, write: 1'b1, read_code: 2'd1, write_code: 2'd0, masked: 1'b0};
            4'd9:    row = '{down: 1'b1, read: 1'b1, write: 1'b1, read_code: 2'd0, write_code: 2'd1, masked: 1'b0};
            4'd10:   row = '{down: 1'b1, read: 1'b1, write: 1'b1, read_code: 2'd1, write_code: 2'd0, masked: 1'b0};
            4'd11:   row = '{down: 1'b1, read: 1'b1, write: 1'b0, read_code: 2'd0, write_code: 2'd0, masked: 1'b0};
            // Mask pass
            4'd12:   row = '{down: 1'b0, read: 1'b0, write: 1'b1, read_code: 2'd0, write_code: 2'd1, masked: 1'b1};
            4'd13:   row = '{down: 1'b0, read: 1'b1, write: 1'b0, read_code: 2'd2, write_code: 2'd0, masked: 1'b0};
            4'd14:   row = '{down: 1'b0, read: 1'b0, write: 1'b1, read_code: 2'd0, write_code: 2'd0, masked: 1'b1};
            default: row = '{down: 1'b0, read: 1'b1, write: 1'b0, read_code: 2'd2, write_code: 2'd0, masked: 1'b0};
        endcase
        return row;
    endfunction

    // ------------------------------------------------------------------------
    // Phase, element and address
    // ------------------------------------------------------------------------

    logic [2:0] phase;
    logic [3:0] element;
    logic [8:0] position;
    logic       second;
    logic [3:0] count;
    element_t   current;
    logic       next_down;
    logic       write_step;
    logic       address_done;
    logic       element_done;

    assign current   = element_row(element);
    assign next_down = element_row(element + 4'd1).down;

    // In a read-write element each address is read, then written
    assign write_step   = current.write && (second || !current.read);
    assign address_done = write_step || !current.write;
    assign element_done = address_done && (position == (current.down ? 9'd0 : 9'd511));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= IDLE;
            element   <= '0;
            position  <= '0;
            second    <= 1'b0;
            count     <= '0;
            busy      <= 1'b0;
            done      <= 1'b0;
            mbist_run <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase     <= ENTER;
                        element   <= '0;
                        position  <= '0;
                        second    <= 1'b0;
                        count     <= ENTER_CYCLES - 4'd1;
                        busy      <= 1'b1;
                        done      <= 1'b0;
                        mbist_run <= 1'b1;
                    end
                end
                ENTER: begin
                    if (count != '0) begin
                        count <= count - 4'd1;
                    end else begin
                        phase <= MARCH;
                    end
                end
                MARCH: begin
                    second <= current.read && current.write && !second;
                    if (element_done) begin
                        phase <= GAP;
                        count <= GAP_CYCLES - 4'd1;
                    end else if (address_done) begin
                        position <= current.down ? position - 9'd1 : position + 9'd1;
                    end
                end
                GAP: begin
                    if (count != '0) begin
                        count <= count - 4'd1;
                    end else if (element == LAST_ELEMENT) begin
                        phase <= DRAIN;
                        count <= DRAIN_CYCLES - 4'd1;
                    end else begin
                        phase    <= MARCH;
                        element  <= element + 4'd1;
                        position <= next_down ? 9'd511 : 9'd0;
                    end
                end
                DRAIN: begin
                    if (count != '0) begin
                        count <= count - 4'd1;
                    end else begin
                        phase     <= LEAVE;
                        count     <= LEAVE_CYCLES - 4'd1;
                        mbist_run <= 1'b0;
                    end
                end
                LEAVE: begin
                    if (count != '0) begin
                        count <= count - 4'd1;
                    end else begin
                        phase <= IDLE;
                        busy  <= 1'b0;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    // A read carries the code it expects
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_access  <= 1'b0;
            mbist_write   <= 1'b0;
            mbist_masked  <= 1'b0;
            mbist_address <= '0;
            mbist_pattern <= '0;
        end else begin
            mbist_access <= phase == MARCH;
            if (phase == MARCH) begin
                mbist_write   <= write_step;
                mbist_masked  <= write_step && current.masked;
                mbist_address <= position;
                mbist_pattern <= write_step ? current.write_code : current.read_code;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank result read
    // ------------------------------------------------------------------------

    // The register block reads one bank's first failing address through
    // this register, so that only the select and one address cross bank
    // row 1 to the logic band
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_address <= '0;
        end else begin
            bank_address <= bank_fail_address[bank_select];
        end
    end

endmodule
