// ----------------------------------------------------------------------------
// capbuf_tb_if.sv  Testbench interfaces for receive, APB and stream
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps


// ----------------------------------------------------------------------------
// GMII receive
// ----------------------------------------------------------------------------
interface capbuf_gmii_if (input logic clk);
  logic       rst_n;
  logic [7:0] rxd;
  logic       rx_dv;
  logic       rx_er;
endinterface

// ----------------------------------------------------------------------------
// APB3
// ----------------------------------------------------------------------------
interface capbuf_apb_if (input logic pclk);
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
endinterface

// Outputs of the design stand in interfaces of their own. A virtual
// interface write that reaches a combinational output of the same instance
// makes the simulator's event loop fail to settle.
interface capbuf_apb_reply_if (input logic pclk);
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
endinterface

// ----------------------------------------------------------------------------
// AXI4-Stream readout and core cycle count
// ----------------------------------------------------------------------------
interface capbuf_axis_if (input logic aclk);
  logic [63:0] tdata;
  logic        tvalid;
  logic        tlast;

  // Core cycles seen on the forwarded clock. The time count advances on the
  // same edges, so a fixed offset relates the two.
  longint      cycles = 0;

  always @(posedge aclk)
    cycles <= cycles + 1;
endinterface

interface capbuf_ready_if (input logic aclk);
  logic tready;
endinterface
