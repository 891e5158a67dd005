// ----------------------------------------------------------------------------
// capbuf_apb.sv  APB3 slave and request handshake, pclk side
// ----------------------------------------------------------------------------

module capbuf_apb (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        link_rst_n,
    input  logic        core_alive,
    input  logic        scan_en,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        request,
    output logic        request_write,
    output logic [11:2] request_address,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_rdata,
    input  logic        response_error,
    input  logic        irq_core,
    output logic        irq
);

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] ISSUE   = 2'd1;
    localparam logic [1:0] WAIT    = 2'd2;
    localparam logic [1:0] RESPOND = 2'd3;

    // ------------------------------------------------------------------------
    // Acknowledge and interrupt synchronizers
    // ------------------------------------------------------------------------

    logic acknowledge_sync;

    capbuf_sync u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    capbuf_sync u_irq_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (irq_core),
        .q     (irq)
    );

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    logic [1:0] phase;
    logic       alive;
    logic       link_ready;
    logic       issued;
    logic       access_clock;
    logic       finish;
    logic       finish_error;

    // core_alive and the link reset fall at any time in a core reset. Each is
    // taken into one flop first, so that the end of an access, its error, its
    // read data and issued are decided from the same values at a pclk edge.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            alive      <= 1'b0;
            link_ready <= 1'b0;
        end else begin
            alive      <= core_alive;
            link_ready <= link_rst_n;
        end
    end

    // An access in core reset ends at once with an error. After an APB reset
    // alone the access waits until the link has left reset.
    always_comb begin
        finish       = 1'b0;
        finish_error = 1'b0;
        if (((phase == ISSUE) || (phase == WAIT)) && !alive) begin
            finish       = 1'b1;
            finish_error = 1'b1;
        end else if ((phase == WAIT) && (acknowledge_sync == issued)) begin
            finish       = 1'b1;
            finish_error = response_error;
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= IDLE;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
            case (phase)
                IDLE: begin
                    if (apb_psel) begin
                        phase <= ISSUE;
                    end
                end
                ISSUE, WAIT: begin
                    if (finish) begin
                        phase       <= RESPOND;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= finish_error;
                        apb_prdata  <= (alive && !request_write) ? response_rdata : '0;
                    end else if ((phase == ISSUE) && link_ready) begin
                        phase <= WAIT;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Address and data hold from the setup phase until the acknowledge and
    // cross without synchronizers. They have no reset, because the core reads
    // them only while its synchronized request differs from the acknowledge,
    // and an APB reset clearing them could reach a core register that the
    // access loads in that cycle.
    capbuf_clock_gate u_access_gate (
        .clk     (pclk),
        .enable  ((phase == IDLE) && apb_psel),
        .scan_en (scan_en),
        .gclk    (access_clock)
    );

    always_ff @(posedge access_clock) begin
        request_write   <= apb_pwrite;
        request_address <= apb_paddr[11:2];
        request_wdata   <= apb_pwdata;
    end

    always_ff @(posedge pclk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            request <= 1'b0;
        end else if ((phase == ISSUE) && alive && link_ready) begin
            request <= !request;
        end
    end

    // The access ends on the acknowledge of issued, a copy of the request
    // toggle. A core reset clears request through another synchronizer than
    // core_alive, in no fixed order, so it must not decide the end. issued is
    // cleared at a pclk edge that sees alive low, and the acknowledge
    // synchronizer follows the core side's cleared acknowledge through its
    // two stages, so neither can change before alive has ended the access
    // with an error.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 1'b0;
        end else if (!alive) begin
            issued <= 1'b0;
        end else if ((phase == ISSUE) && link_ready) begin
            issued <= !issued;
        end
    end

    logic unused_address;

    assign unused_address = ^apb_paddr[1:0] ^ apb_penable;

endmodule
