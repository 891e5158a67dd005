// ----------------------------------------------------------------------------
// capbuf_sram_1p_model.sv  512x64 single-port SRAM with BIST inputs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  import capbuf_memory_test_pkg::*;

  // ----------------------------------------------------------------------------
  // Input sets
  // ----------------------------------------------------------------------------
  // A_BIST_EN picks every input, the clock included
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  logic [63:0] array [0:WORDS-1];
  logic [63:0] read_data;
  int          number = -1;

  assign A_DOUT = read_data;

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
  // A write takes the masked bits of the data word. A read, or a write with
  // the read enable also set, registers the word in the output at the edge.
  always @(posedge clock) begin
    if (number >= 0 && place[number]) begin
      array[faults[number].address] <= placed_word(faults[number]);
      if (faults[number].partner >= 0)
        array[faults[number].partner] <= '0;
      place[number] = 0;
    end
    if (enable && write) begin
      logic [63:0] word;
      int          target;
      word   = (array[address] & ~mask) | (data & mask);
      target = number >= 0 ? victim(faults[number], int'(address)) : -1;
      if (target == int'(address))
        word = victim_word(faults[number], data, mask, array[address], array[address]);
      array[address] <= word;
      if (target >= 0 && target != int'(address))
        array[target] <= victim_word(faults[number], data, mask, array[address], array[target]);
      if (target >= 0)
        fault_writes[number]++;
      if (read)
        read_data <= word;
    end else if (enable && read) begin
      read_data <= array[address];
    end
  end

  // ----------------------------------------------------------------------------
  // Switching rule of A_BIST_EN
  // ----------------------------------------------------------------------------
  // The select may change only where neither input set asks for an access
  // at the last two edges of each clock before the change and at the first
  // two after it. A change in core reset, or in the cycle after it, is left
  // out: the reset clears the select at once and may cut an access short.
  // Edges before a core reset count for no change after it.
  wire      busy = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
  bit [1:0] history [2];
  int       after [2];
  int       resets_at_edge [2];
  bit       reset_at_edge;

  function automatic void clock_edge(int index);
    if (resets_at_edge[index] != core_resets) begin
      history[index] = '0;
      after[index]   = 0;
    end
    if (after[index] > 0) begin
      if (busy && index == 0)
        violation("A_BIST_EN changed with an access at an A_CLK edge after it");
      else if (busy)
        violation("A_BIST_EN changed with an access at an A_BIST_CLK edge after it");
      after[index]--;
    end
    history[index]        = {history[index][0], busy};
    resets_at_edge[index] = core_resets;
    reset_at_edge         = core_reset;
  endfunction

  always @(posedge A_CLK)
    clock_edge(0);

  always @(posedge A_BIST_CLK)
    clock_edge(1);

  always @(A_BIST_EN) begin
    if (number >= 0)
      select_a[number] = A_BIST_EN === 1'b1;
    if (!core_reset && !reset_at_edge && !$isunknown(A_BIST_EN)) begin
      foreach (history[k])
        if (resets_at_edge[k] != core_resets) begin
          history[k]        = '0;
          resets_at_edge[k] = core_resets;
        end
      if (history[0] != 0 || history[1] != 0)
        violation($sformatf("A_BIST_EN %s with an access at the last two edges before it (A_CLK %b, A_BIST_CLK %b)",
                            A_BIST_EN ? "rose" : "fell", history[0], history[1]));
      after = '{2, 2};
      select_changes++;
      select_seen(A_BIST_EN);
    end
  end

  // ----------------------------------------------------------------------------
  // Self-test accesses against the March sequence
  // ----------------------------------------------------------------------------
  // Writes carry the data and mask words of their code. No idle cycle inside
  // an element, two between elements.
  int idle;

  always @(posedge A_BIST_CLK) begin
    if (!sequence_check || number < 0) begin
      idle = 0;
    end else if (A_BIST_MEN === 1'b1) begin
      march_step_t expected;
      int          count;
      count = accesses[number];
      if (A_BIST_EN !== 1'b1)
        violation("self-test access with A_BIST_EN low");
      if (A_BIST_WEN === A_BIST_REN)
        violation($sformatf("self-test access with A_BIST_WEN %b and A_BIST_REN %b", A_BIST_WEN, A_BIST_REN));
      if (count >= march.size()) begin
        violation($sformatf("self-test access %0d past the sequence", count));
      end else begin
        expected = march[count];
        if (count > 0 && idle != (expected.element != march[count - 1].element ? 2 : 0))
          violation($sformatf("self-test access %0d (element %0d) after %0d idle cycles", count,
                              expected.element + 1, idle));
        if (expected.write ? A_BIST_WEN !== 1'b1 || A_BIST_ADDR !== expected.address ||
                             A_BIST_DIN !== pattern_word(expected.code, expected.address) ||
                             A_BIST_BM !== mask_word(expected.masked, expected.code, expected.address)
                           : A_BIST_WEN !== 1'b0 || A_BIST_ADDR !== expected.address)
          violation($sformatf("self-test access %0d: enables %b%b, address %0d, data 0x%0h, mask 0x%0h, expected %s",
                              count, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
                              step_text(expected)));
      end
      accesses[number]++;
      access_seen();
      idle = 0;
    end else begin
      idle++;
    end
  end

endmodule
