// ----------------------------------------------------------------------------
// capbuf_apb_driver.sv  APB3 requester with access timing
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package capbuf_apb_driver_pkg;
  import capbuf_tb_pkg::*;

  class capbuf_apb_driver;
    virtual capbuf_apb_if       apb;
    virtual capbuf_apb_reply_if reply;
    virtual capbuf_axis_if      axis;

    // Last access
    bit        error;
    bit        abandoned;
    bit [31:0] data;
    longint    first_cycle;
    longint    last_cycle;
    realtime   first_time;
    realtime   last_time;
    int        wait_cycles;
    int        timeout_cycles = 400;

    bit        busy;

    function new(virtual capbuf_apb_if apb, virtual capbuf_apb_reply_if reply,
                 virtual capbuf_axis_if axis);
      this.apb   = apb;
      this.reply = reply;
      this.axis  = axis;
    endfunction

    function void idle_lines();
      apb.psel    = 1'b0;
      apb.penable = 1'b0;
      apb.pwrite  = 1'b0;
      apb.paddr   = '0;
      apb.pwdata  = '0;
    endfunction

    // --------------------------------------------------------------------------
    // One access
    // --------------------------------------------------------------------------
    // Lines change on the falling edge and pready is looked at 1 ns later,
    // which is the value that the next rising edge samples.
    task automatic access(bit write, int address, bit [31:0] value);
      while (busy)
        @(negedge apb.pclk);
      busy      = 1;
      error     = 0;
      abandoned = 0;
      data      = '0;

      @(negedge apb.pclk);
      first_cycle = axis.cycles;
      first_time  = $realtime;
      apb.paddr   = 12'(address);
      apb.pwrite  = write;
      apb.pwdata  = write ? value : 32'($urandom);
      apb.psel    = 1'b1;
      apb.penable = 1'b0;

      @(negedge apb.pclk);
      apb.penable = 1'b1;
      wait_cycles = 0;
      forever begin
        #1;
        if (apb.presetn !== 1'b1) begin
          abandoned = 1;
          break;
        end
        if (reply.pready === 1'b1) begin
          data  = reply.prdata;
          error = reply.pslverr;
          if ($isunknown(reply.prdata) && !write)
            capbuf_log::error($sformatf("APB read of 0x%03h returned unknown bits", address));
          if ($isunknown(reply.pslverr))
            capbuf_log::error($sformatf("APB access to 0x%03h gave an unknown pslverr", address));
          break;
        end
        if (++wait_cycles > timeout_cycles) begin
          capbuf_log::error($sformatf("APB access to 0x%03h never completed", address));
          abandoned = 1;
          break;
        end
        @(negedge apb.pclk);
      end
      last_cycle = axis.cycles;
      last_time  = $realtime;

      @(negedge apb.pclk);
      idle_lines();
      busy = 0;
    endtask

    task automatic read(int address, output bit [31:0] value);
      access(0, address, '0);
      value = data;
    endtask

    task automatic write(int address, bit [31:0] value);
      access(1, address, value);
    endtask
  endclass

endpackage
