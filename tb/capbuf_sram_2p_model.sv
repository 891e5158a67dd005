// ----------------------------------------------------------------------------
// capbuf_sram_2p_model.sv  512x32 two-port SRAM with BIST inputs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);
  import capbuf_memory_test_pkg::*;

  // ----------------------------------------------------------------------------
  // Input sets
  // ----------------------------------------------------------------------------
  // Each port's select picks every input of that port, the clock included
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  logic [31:0] array [0:WORDS-1];
  logic [31:0] a_read_data;
  logic [31:0] b_read_data;
  int          number = -1;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  initial begin
    number = memory_number($sformatf("%m"));
    if (number >= 0)
      present[number] = 1;
    build_march();
  end

  function automatic void violation(string message);
    errors++;
    $error("%m: %s", message);
  endfunction

  // ----------------------------------------------------------------------------
  // Access
  // ----------------------------------------------------------------------------
  // Both ports reach the same array. A write takes the masked bits of the
  // data word; a read, or a write with the read enable also set, registers
  // the word in that port's output at the edge. A fault acts on the low 32
  // bits of its words.
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      logic [31:0] word;
      int          target;
      word   = (array[a_address] & ~a_mask) | (a_data & a_mask);
      target = number >= 0 ? victim(faults[number], int'(a_address)) : -1;
      if (target == int'(a_address))
        word = 32'(victim_word(faults[number], 64'(a_data), 64'(a_mask), 64'(array[a_address]),
                               64'(array[a_address])));
      array[a_address] <= word;
      if (target >= 0 && target != int'(a_address))
        array[target] <= 32'(victim_word(faults[number], 64'(a_data), 64'(a_mask), 64'(array[a_address]),
                                         64'(array[target])));
      if (target >= 0)
        fault_writes[number]++;
      if (a_read)
        a_read_data <= word;
    end else if (a_enable && a_read) begin
      a_read_data <= array[a_address];
    end
  end

  always @(posedge b_clock) begin
    if (number >= 0 && place[number]) begin
      array[faults[number].address] <= 32'(placed_word(faults[number]));
      if (faults[number].partner >= 0)
        array[faults[number].partner] <= '0;
      place[number] = 0;
    end
    if (b_enable && b_write) begin
      logic [31:0] word;
      int          target;
      word   = (array[b_address] & ~b_mask) | (b_data & b_mask);
      target = number >= 0 ? victim(faults[number], int'(b_address)) : -1;
      if (target == int'(b_address))
        word = 32'(victim_word(faults[number], 64'(b_data), 64'(b_mask), 64'(array[b_address]),
                               64'(array[b_address])));
      array[b_address] <= word;
      if (target >= 0 && target != int'(b_address))
        array[target] <= 32'(victim_word(faults[number], 64'(b_data), 64'(b_mask), 64'(array[b_address]),
                                         64'(array[target])));
      if (target >= 0)
        fault_writes[number]++;
      if (b_read)
        b_read_data <= word;
    end else if (b_enable && b_read) begin
      b_read_data <= array[b_address];
    end
  end

  // ----------------------------------------------------------------------------
  // Setup and hold of the functional A inputs
  // ----------------------------------------------------------------------------
  // A register changes in the time step of its clock edge, which passes. A
  // change of A_MEN or A_WEN inside a window of an A_CLK edge is reported,
  // and so is a change of the address, data or mask around an edge with
  // A_MEN at 1. The windows stay below the largest figures of the fast-corner
  // Liberty file (setup 0.50 ns on A_MEN, 0.11 ns on A_ADDR and 0.02 ns on
  // A_DIN, hold 0.46 ns or more), so only a change that no corner tolerates
  // is judged. Times are whole picoseconds, to compare them exactly. A
  // write cycle is one whose opening edge left A_MEN and A_WEN at 1, and the
  // edge that closes it is reported to the testbench.
  localparam longint SETUP_PS      = 100;
  localparam longint DATA_SETUP_PS = 20;
  localparam longint HOLD_PS       = 100;

  longint a_edge_ps         = -1;
  bit     a_edge_access     = 0;
  bit     a_write_cycle     = 0;
  longint enable_change_ps  = -1;
  longint address_change_ps = -1;
  longint data_change_ps    = -1;

  // The time is copied first, because Verilator rounds $realtime to whole
  // nanoseconds where it stands in a product
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit in_window(longint early_ps, longint late_ps, longint window_ps);
    return early_ps >= 0 && late_ps > early_ps && late_ps - early_ps < window_ps;
  endfunction

  function automatic bit write_registered();
    return A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1;
  endfunction

  function automatic void a_edge();
    longint edge_ps;
    edge_ps = now_ps();
    if (A_BIST_EN === 1'b0) begin
      if (in_window(enable_change_ps, edge_ps, SETUP_PS))
        violation($sformatf("A_MEN or A_WEN changed %0d ps before an A_CLK edge",
                            edge_ps - enable_change_ps));
      if (A_MEN === 1'b1 && in_window(address_change_ps, edge_ps, SETUP_PS))
        violation($sformatf("A_ADDR changed %0d ps before an A_CLK edge with A_MEN at 1",
                            edge_ps - address_change_ps));
      if (A_MEN === 1'b1 && in_window(data_change_ps, edge_ps, DATA_SETUP_PS))
        violation($sformatf("A_DIN or A_BM changed %0d ps before an A_CLK edge with A_MEN at 1",
                            edge_ps - data_change_ps));
    end
    if (number >= 0 && a_write_cycle)
      write_cycle_end[number] = $realtime;
    a_edge_ps     = edge_ps;
    a_edge_access = A_MEN === 1'b1;
    a_write_cycle = write_registered();
  endfunction

  function automatic void a_change(int group);
    longint change_ps;
    change_ps = now_ps();
    if (A_BIST_EN === 1'b0 && in_window(a_edge_ps, change_ps, HOLD_PS) && (group == 0 || a_edge_access))
      violation($sformatf("%s changed %0d ps after an A_CLK edge%s",
                          group == 0 ? "A_MEN or A_WEN" : group == 1 ? "A_ADDR" : "A_DIN or A_BM",
                          change_ps - a_edge_ps, group == 0 ? "" : " with A_MEN at 1"));
    if (group == 0 && change_ps == a_edge_ps)
      a_write_cycle = write_registered();
    case (group)
      0:       enable_change_ps  = change_ps;
      1:       address_change_ps = change_ps;
      default: data_change_ps    = change_ps;
    endcase
  endfunction

  always @(posedge A_CLK)    a_edge();
  always @(A_MEN or A_WEN)   a_change(0);
  always @(A_ADDR)           a_change(1);
  always @(A_DIN or A_BM)    a_change(2);

  // ----------------------------------------------------------------------------
  // Switching rule of A_BIST_EN and B_BIST_EN
  // ----------------------------------------------------------------------------
  // A select may change only where neither input set of its port asks for an
  // access at the last two edges of each clock of that port before the
  // change and at the first two after it. A gated BIST clock that stands
  // still has no edge to judge. A change in core reset, or in the cycle
  // after it, is left out: the reset clears the selects at once and may cut
  // an access short. Edges before a core reset count for no change after it.
  wire      a_busy = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
  wire      b_busy = B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0;
  bit [1:0] history [4];
  int       after [4];
  int       resets_at_edge [4];
  bit       reset_at_edge [2];

  function automatic string port_name(int port);
    if (port == 0) return "A";
    return "B";
  endfunction

  function automatic string clock_name(int index);
    case (index)
      0:       return "A_CLK";
      1:       return "A_BIST_CLK";
      2:       return "B_CLK";
      default: return "B_BIST_CLK";
    endcase
  endfunction

  function automatic void clock_edge(int index);
    bit busy;
    busy = index < 2 ? a_busy : b_busy;
    if (resets_at_edge[index] != core_resets) begin
      history[index] = '0;
      after[index]   = 0;
    end
    if (after[index] > 0) begin
      if (busy)
        violation($sformatf("%s_BIST_EN changed with an access at a %s edge after it",
                            port_name(index / 2), clock_name(index)));
      after[index]--;
    end
    history[index]           = {history[index][0], busy};
    resets_at_edge[index]    = core_resets;
    reset_at_edge[index / 2] = core_reset;
  endfunction

  function automatic void select_change(int port, logic select);
    if (core_reset || reset_at_edge[port] || $isunknown(select)) return;
    for (int k = 2 * port; k < 2 * port + 2; k++)
      if (resets_at_edge[k] != core_resets) begin
        history[k]        = '0;
        resets_at_edge[k] = core_resets;
      end
    if (history[2 * port] != 0 || history[2 * port + 1] != 0)
      violation($sformatf("%s_BIST_EN %s with an access at the last two edges before it (%s %b, %s %b)",
                          port_name(port), select ? "rose" : "fell",
                          clock_name(2 * port), history[2 * port],
                          clock_name(2 * port + 1), history[2 * port + 1]));
    after[2 * port]     = 2;
    after[2 * port + 1] = 2;
    select_changes++;
    select_seen(select);
  endfunction

  always @(posedge A_CLK)      clock_edge(0);
  always @(posedge A_BIST_CLK) clock_edge(1);
  always @(posedge B_CLK)      clock_edge(2);
  always @(posedge B_BIST_CLK) clock_edge(3);

  always @(A_BIST_EN) begin
    if (number >= 0)
      select_a[number] = A_BIST_EN === 1'b1;
    select_change(0, A_BIST_EN);
  end

  always @(B_BIST_EN) begin
    if (number >= 0)
      select_b[number] = B_BIST_EN === 1'b1;
    select_change(1, B_BIST_EN);
  end

  // ----------------------------------------------------------------------------
  // Self-test accesses against the March sequence
  // ----------------------------------------------------------------------------
  // Writes come through port A and reads through port B. The A set's BIST
  // clock is gated, so the cycles of the sequence are counted on
  // B_BIST_CLK, which carries the same core clock.
  int idle;

  always @(posedge B_BIST_CLK) begin
    if (!sequence_check || number < 0) begin
      idle = 0;
    end else if (A_BIST_MEN === 1'b1 || B_BIST_MEN === 1'b1) begin
      march_step_t expected;
      int          count;
      bit          write;
      count = accesses[number];
      write = A_BIST_MEN === 1'b1;
      if (A_BIST_MEN === 1'b1 && B_BIST_MEN === 1'b1)
        violation("self-test read and write in one cycle");
      if (write ? A_BIST_EN !== 1'b1 || A_BIST_WEN !== 1'b1 || A_BIST_REN !== 1'b0
                : B_BIST_EN !== 1'b1 || B_BIST_REN !== 1'b1 || B_BIST_WEN !== 1'b0)
        violation($sformatf("self-test access on %s with select and enables %b%b%b", port_name(write ? 0 : 1),
                            write ? A_BIST_EN : B_BIST_EN, write ? A_BIST_WEN : B_BIST_WEN,
                            write ? A_BIST_REN : B_BIST_REN));
      if (count >= march.size()) begin
        violation($sformatf("self-test access %0d past the sequence", count));
      end else begin
        expected = march[count];
        if (count > 0 && idle != (expected.element != march[count - 1].element ? 2 : 0))
          violation($sformatf("self-test access %0d (element %0d) after %0d idle cycles", count,
                              expected.element + 1, idle));
        if (write != expected.write ||
            (write ? A_BIST_ADDR !== expected.address ||
                     A_BIST_DIN !== 32'(pattern_word(expected.code, expected.address)) ||
                     A_BIST_BM !== 32'(mask_word(expected.masked, expected.code, expected.address))
                   : B_BIST_ADDR !== expected.address))
          violation($sformatf("self-test access %0d on %s: address %0d, data 0x%0h, mask 0x%0h, expected %s",
                              count, port_name(write ? 0 : 1), write ? A_BIST_ADDR : B_BIST_ADDR,
                              A_BIST_DIN, A_BIST_BM, step_text(expected)));
      end
      accesses[number]++;
      access_seen();
      idle = 0;
    end else begin
      idle++;
    end
  end

endmodule
