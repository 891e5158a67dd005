// ----------------------------------------------------------------------------
// capbuf_stream_monitor.sv  Readout stream sink and protocol check
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package capbuf_stream_monitor_pkg;
  import capbuf_tb_pkg::*;

  class capbuf_stream_monitor;
    virtual capbuf_axis_if  axis;
    virtual capbuf_ready_if ready_lines;

    // Ready pattern
    int          stall_percent;
    int          last_stall_percent;
    int          stall_left;

    // Checks are off until reset has acted, and tvalid is an error while
    // no readout was started.
    bit          checking;
    bit          readout_allowed;

    bit [63:0]   words[$];
    bit          lasts[$];
    longint      word_cycles[$];
    longint      last_stalls;

    bit          held_valid;
    bit [63:0]   held_data;
    bit          held_last;

    function new(virtual capbuf_axis_if axis, virtual capbuf_ready_if ready_lines);
      this.axis        = axis;
      this.ready_lines = ready_lines;
    endfunction

    function void clear();
      words.delete();
      lasts.delete();
      word_cycles.delete();
    endfunction

    function void forget_hold();
      held_valid = 0;
    endfunction

    // --------------------------------------------------------------------------
    // Sink
    // --------------------------------------------------------------------------
    // Outputs change after the rising edge, so the falling edge sees the
    // values that the next rising edge transfers. tready is set here too.
    task automatic run();
      bit ready;
      ready_lines.tready = 1'b0;
      forever begin
        @(negedge axis.aclk);
        if (!checking) begin
          held_valid  = 0;
          ready_lines.tready = 1'($urandom_range(0, 1));
          continue;
        end

        if ($isunknown(axis.tvalid))
          capbuf_log::error("m_axis_tvalid is unknown after reset");
        if (axis.tvalid === 1'b1 && !readout_allowed)
          capbuf_log::error("m_axis_tvalid rose with no readout started");
        if (axis.tvalid === 1'b1 && $isunknown({axis.tdata, axis.tlast}))
          capbuf_log::error("m_axis_tdata or tlast unknown while tvalid is 1");

        if (held_valid) begin
          if (axis.tvalid !== 1'b1)
            capbuf_log::error("m_axis_tvalid fell before its word was transferred");
          else if (axis.tdata !== held_data || axis.tlast !== held_last)
            capbuf_log::error("m_axis_tdata or tlast changed while tready was 0");
        end

        // Ready for this cycle
        if (stall_left > 0) begin
          stall_left--;
          ready = 0;
        end else if (axis.tvalid === 1'b1 && axis.tlast === 1'b1 && !held_valid &&
                     $urandom_range(1, 100) <= last_stall_percent) begin
          stall_left = $urandom_range(0, 4);
          last_stalls++;
          ready = 0;
        end else begin
          ready = $urandom_range(1, 100) > stall_percent;
        end
        ready_lines.tready = ready;

        if (axis.tvalid === 1'b1 && ready) begin
          words.push_back(axis.tdata);
          lasts.push_back(axis.tlast);
          word_cycles.push_back(axis.cycles);
          held_valid = 0;
        end else begin
          held_valid = axis.tvalid === 1'b1;
          held_data  = axis.tdata;
          held_last  = axis.tlast;
        end
      end
    endtask
  endclass

endpackage
