// ----------------------------------------------------------------------------
// capbuf_memory_test_pkg.sv  Faults and self-test checks of the SRAM models
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package capbuf_memory_test_pkg;

  // ----------------------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------------------
  // Numbered as in MBIST_STATUS.FAILED: banks 0 to 7, then 8 + 2n + k for
  // buffer k of port n
  localparam int MEMORIES = 16;
  localparam int BANKS    = 8;
  localparam int WORDS    = 512;

  // A model finds its memory from its own instance path, which names the
  // bank, or the partition and the buffer, in the RTL and in a netlist alike
  function automatic int memory_number(string path);
    int port;
    port = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[" || path.substr(i, i + 6) == "g_bank_")
        return int'(path.getc(i + 7)) - 48;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_port" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3")
        port = int'(path.getc(i + 6)) - 48;
    if (port < 0) return -1;
    for (int i = 0; i + 12 < path.len(); i++) begin
      if (path.substr(i, i + 12) == "u_buffer_high") return BANKS + 2 * port + 1;
      if (path.substr(i, i + 11) == "u_buffer_low") return BANKS + 2 * port;
    end
    return -1;
  endfunction

  // ----------------------------------------------------------------------------
  // Faults
  // ----------------------------------------------------------------------------
  typedef enum int {
    NO_FAULT,
    STUCK_0,
    STUCK_1,
    NO_RISE,
    NO_FALL,
    ALIAS,
    COUPLING,
    MASK_LEAK
  } fault_kind_e;

  // Partner: the other address of an alias pair, or the word whose bit a
  // rising coupling cell sets
  typedef struct {
    fault_kind_e kind;
    int          address;
    int          bit_index;
    int          partner;
  } memory_fault_t;

  // Set by the testbench between self-tests. A model clears the fault's
  // words at its next clock edge and drops the place flag, so that their
  // start values are known, and a stuck bit takes its value.
  memory_fault_t faults[MEMORIES];
  bit            place[MEMORIES];
  int            fault_writes[MEMORIES];

  // Word whose value a write to address changes through the fault, or -1
  function automatic int victim(memory_fault_t fault, int address);
    if (fault.kind == NO_FAULT) return -1;
    if (fault.kind == ALIAS && address == fault.partner) return fault.address;
    if (address != fault.address) return -1;
    if (fault.kind == ALIAS || fault.kind == COUPLING) return fault.partner;
    return address;
  endfunction

  // Victim word after a write of data under mask, from the written word and
  // the victim word as they were before the write
  function automatic logic [63:0] victim_word(memory_fault_t fault, logic [63:0] data, logic [63:0] mask,
                                              logic [63:0] previous, logic [63:0] victim_previous);
    logic [63:0] faulty_bit;
    logic [63:0] written;
    faulty_bit = 64'd1 << fault.bit_index;
    written = (previous & ~mask) | (data & mask);
    case (fault.kind)
      STUCK_0:  return written & ~faulty_bit;
      STUCK_1:  return written | faulty_bit;
      NO_RISE:  return (previous & faulty_bit) != 0 ? written : written & ~faulty_bit;
      NO_FALL:  return (previous & faulty_bit) != 0 ? written | faulty_bit : written;
      ALIAS:    return (victim_previous & ~mask) | (data & mask);
      COUPLING: return (previous & faulty_bit) == 0 && (written & faulty_bit) != 0 ? victim_previous | faulty_bit
                                                                      : victim_previous;
      default:  return (previous & ~(mask | faulty_bit)) | (data & (mask | faulty_bit));
    endcase
  endfunction

  function automatic logic [63:0] placed_word(memory_fault_t fault);
    if (fault.kind == STUCK_1) return 64'd1 << fault.bit_index;
    return '0;
  endfunction

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------
  // Set while the testbench holds core_rst_n low, and from power-up to the
  // end of the first core reset. The count rises at every core reset.
  bit core_reset = 1;
  int core_resets;

  // ----------------------------------------------------------------------------
  // Self-test sequence
  // ----------------------------------------------------------------------------
  // Pattern code: bit 1 checkerboard, bit 0 value. A checkerboard word of
  // value 0 is ...0101 at an even address and ...1010 at an odd one.
  function automatic logic [63:0] pattern_word(logic [1:0] code, logic [8:0] address);
    logic [63:0] word;
    word = {64{code[0]}};
    if (code[1])
      word = word ^ (address[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555);
    return word;
  endfunction

  function automatic logic [63:0] mask_word(logic masked, logic [1:0] code, logic [8:0] address);
    if (!masked) return '1;
    return code[0] ? pattern_word(2, address) : ~pattern_word(2, address);
  endfunction

  typedef struct packed {
    logic [3:0] element;
    logic       write;
    logic       masked;
    logic [8:0] address;
    logic [1:0] code;
  } march_step_t;

  march_step_t march[$];

  // Checkerboard March C- (codes 2 and 3), solid March C- (codes 0 and 1),
  // then the mask pass. Each row: down, read code or -1, write code or -1,
  // masked.
  function automatic void build_march();
    int rows[16][4] = '{
      '{0, -1,  2, 0}, '{0,  2,  3, 0}, '{0,  3,  2, 0},
      '{1,  2,  3, 0}, '{1,  3,  2, 0}, '{1,  2, -1, 0},
      '{0, -1,  0, 0}, '{0,  0,  1, 0}, '{0,  1,  0, 0},
      '{1,  0,  1, 0}, '{1,  1,  0, 0}, '{1,  0, -1, 0},
      '{0, -1,  1, 1}, '{0,  2, -1, 0}, '{0, -1,  0, 1}, '{0,  2, -1, 0}};
    if (march.size() != 0) return;
    foreach (rows[e])
      for (int step = 0; step < WORDS; step++) begin
        march_step_t access;
        access.element = 4'(e);
        access.address = 9'(rows[e][0] != 0 ? WORDS - 1 - step : step);
        if (rows[e][1] >= 0) begin
          access.write  = 0;
          access.masked = 0;
          access.code   = 2'(rows[e][1]);
          march.push_back(access);
        end
        if (rows[e][2] >= 0) begin
          access.write  = 1;
          access.masked = rows[e][3] != 0;
          access.code   = 2'(rows[e][2]);
          march.push_back(access);
        end
      end
  endfunction

  function automatic string step_text(march_step_t step);
    string text;
    if (step.write) text = "a write";
    else            text = "a read";
    if (step.masked) text = {text, " masked"};
    return $sformatf("%s of code %0d at %0d", text, step.code, step.address);
  endfunction

  // Set by the testbench for the span of one self-test, from its START write
  bit sequence_check;

  // ----------------------------------------------------------------------------
  // Reported by the models
  // ----------------------------------------------------------------------------
  int      errors;
  bit      present[MEMORIES];
  int      accesses[MEMORIES];
  bit      select_a[MEMORIES];
  bit      select_b[MEMORIES];
  int      select_changes;
  realtime first_rise;
  realtime last_rise;
  realtime first_fall;
  realtime last_fall;
  realtime first_access;
  realtime last_access;

  // A_CLK edge that closed the last cycle with a functional write registered
  realtime write_cycle_end[MEMORIES];

  function automatic void clear_report();
    foreach (accesses[m]) begin
      accesses[m]     = 0;
      fault_writes[m] = 0;
    end
    first_rise   = -1.0;
    last_rise    = -1.0;
    first_fall   = -1.0;
    last_fall    = -1.0;
    first_access = -1.0;
    last_access  = -1.0;
  endfunction

  function automatic void select_seen(bit rising);
    if (rising) begin
      if (first_rise < 0.0) first_rise = $realtime;
      last_rise = $realtime;
    end else begin
      if (first_fall < 0.0) first_fall = $realtime;
      last_fall = $realtime;
    end
  endfunction

  function automatic void access_seen();
    if (first_access < 0.0) first_access = $realtime;
    last_access = $realtime;
  endfunction

  function automatic bit any_select();
    foreach (select_a[m])
      if (select_a[m] || select_b[m]) return 1;
    return 0;
  endfunction

endpackage
