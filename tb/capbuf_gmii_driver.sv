// ----------------------------------------------------------------------------
// capbuf_gmii_driver.sv  GMII receive stream driver
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package capbuf_gmii_driver_pkg;
  import capbuf_tb_pkg::*;

  class capbuf_gmii_driver;
    virtual capbuf_gmii_if gmii;
    virtual capbuf_axis_if axis;
    capbuf_timebase        timebase;
    int                    port;

    // Fast Ethernet leaves every second cycle without a byte
    bit                    alternate;

    capbuf_frame           pending[$];
    bit                    busy;

    function new(int port, virtual capbuf_gmii_if gmii, virtual capbuf_axis_if axis,
                 capbuf_timebase timebase);
      this.port     = port;
      this.gmii     = gmii;
      this.axis     = axis;
      this.timebase = timebase;
    endfunction

    function void idle_lines();
      gmii.rxd   = 8'h00;
      gmii.rx_dv = 1'b0;
      gmii.rx_er = 1'b0;
    endfunction

    function bit idle();
      return !busy && pending.size() == 0;
    endfunction

    // --------------------------------------------------------------------------
    // One receive cycle
    // --------------------------------------------------------------------------
    task automatic drive(byte unsigned value, bit valid, bit error);
      @(negedge gmii.clk);
      gmii.rxd   = value;
      gmii.rx_dv = valid;
      gmii.rx_er = valid & error;
      if (alternate && valid) begin
        @(negedge gmii.clk);
        gmii.rxd   = 8'($urandom);
        gmii.rx_dv = 1'b0;
        gmii.rx_er = 1'b0;
      end
    endtask

    // --------------------------------------------------------------------------
    // Preamble, SFD, frame bytes and gap
    // --------------------------------------------------------------------------
    task automatic send(capbuf_frame frame);
      for (int i = 0; i < frame.preamble; i++)
        drive(8'h55, 1, 0);
      @(negedge gmii.clk);
      frame.sfd_time = $realtime;
      gmii.rxd   = 8'hD5;
      gmii.rx_dv = 1'b1;
      gmii.rx_er = 1'b0;
      if (alternate) begin
        @(negedge gmii.clk);
        gmii.rx_dv = 1'b0;
      end

      for (int i = 0; i < frame.bytes.size(); i++) begin
        if (i == 0) begin
          @(negedge gmii.clk);
          frame.start_cycle = axis.cycles;
          frame.start_time  = $realtime;
          gmii.rxd   = frame.bytes[0];
          gmii.rx_dv = 1'b1;
          gmii.rx_er = frame.error_index == 0;
          if (alternate) begin
            @(negedge gmii.clk);
            gmii.rx_dv = 1'b0;
            gmii.rx_er = 1'b0;
          end
        end else begin
          drive(frame.bytes[i], 1, frame.error_index == i);
        end
      end

      // A frame of zero bytes still has a start at its burst end
      if (frame.bytes.size() == 0) begin
        frame.start_cycle = axis.cycles;
        frame.start_time  = $realtime;
      end

      // Stamp window: port lag of up to 6 cycles, byte 0 sampled one cycle
      // later at most, and the width of the last time calibration.
      frame.stamp_known = timebase.valid;
      frame.stamp_low   = timebase.predict(frame.start_cycle) - 32'd10;
      frame.stamp_width = timebase.width + 16;

      @(negedge gmii.clk);
      idle_lines();
      frame.end_cycle = axis.cycles;
      frame.sent      = 1;
      for (int i = 1; i < (alternate ? 2 : 1) * frame.gap_bytes; i++)
        @(negedge gmii.clk);
    endtask

    // --------------------------------------------------------------------------
    // Queue runner
    // --------------------------------------------------------------------------
    task automatic run();
      idle_lines();
      forever begin
        while (pending.size() == 0)
          @(negedge gmii.clk);
        busy = 1;
        send(pending.pop_front());
        busy = 0;
      end
    endtask
  endclass

endpackage
