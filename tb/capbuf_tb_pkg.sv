// ----------------------------------------------------------------------------
// capbuf_tb_pkg.sv  Register map, frame class and shared checks
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package capbuf_tb_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int PORTS          = 4;
  localparam int RULES          = 12;
  localparam int STAGES         = 4;
  localparam int MEMORY_WORDS   = 4096;
  localparam int BANK_WORDS     = 512;
  localparam int MAX_FRAME      = 2047;
  localparam int MAX_PRE_DEPTH  = 2560;
  localparam int QUEUE_ENTRIES  = 40;

  // ----------------------------------------------------------------------------
  // Top registers
  // ----------------------------------------------------------------------------
  localparam int REG_ID          = 'h000;
  localparam int REG_CTRL        = 'h004;
  localparam int REG_STATUS      = 'h008;
  localparam int REG_IRQ_ENABLE  = 'h00C;
  localparam int REG_IRQ_STATUS  = 'h010;
  localparam int REG_PRE_DEPTH   = 'h014;
  localparam int REG_POST_COUNT  = 'h018;
  localparam int REG_POST_KEPT   = 'h01C;
  localparam int REG_TIME_LO     = 'h020;
  localparam int REG_TIME_HI     = 'h024;
  localparam int REG_PERF_WORDS  = 'h028;
  localparam int REG_PERF_BUSY   = 'h02C;
  localparam int REG_TRIG_ADDR   = 'h030;
  localparam int REG_FREEZE_ADDR = 'h034;
  localparam int REG_START_ADDR  = 'h038;
  localparam int REG_TRIG_PORTS  = 'h040;
  localparam int REG_TRIG_RULES  = 'h044;
  localparam int REG_TRIG_COUNT  = 'h048;
  localparam int REG_TRIG_SEEN   = 'h04C;
  localparam int REG_STAGE_STEP  = 'h010;
  localparam int REG_STALE       = 'h080;

  // Memory self-test, MBIST_ADDRESS[u] at 0x0D0 + 4u
  localparam int REG_MBIST_CTRL    = 'h0C0;
  localparam int REG_MBIST_STATUS  = 'h0C4;
  localparam int REG_MBIST_ADDRESS = 'h0D0;

  localparam int ID_VALUE        = 32'h4342_0100;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  localparam int PORT_BASE       = 'h800;
  localparam int PORT_STEP       = 'h200;
  localparam int REG_PORT_CTRL   = 'h000;
  localparam int REG_PORT_STATUS = 'h004;
  localparam int REG_SEEN        = 'h010;
  localparam int REG_KEPT        = 'h014;
  localparam int REG_DROP_RULE   = 'h018;
  localparam int REG_DROP_FULL   = 'h01C;
  localparam int REG_FCS_ERRORS  = 'h020;
  localparam int REG_LOST        = 'h024;
  localparam int REG_RULE_CTRL   = 'h080;
  localparam int REG_RULE_VALUE  = 'h084;
  localparam int REG_RULE_MASK   = 'h088;
  localparam int REG_RULE_STEP   = 'h010;

  // ----------------------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------------------
  localparam int STATE_IDLE      = 0;
  localparam int STATE_ARMED     = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_FROZEN    = 3;
  localparam int STATE_READOUT   = 4;
  localparam int STATE_DONE      = 5;

  localparam int CMD_ARM         = 1;
  localparam int CMD_START       = 2;
  localparam int CMD_STOP        = 4;
  localparam int CMD_FORCE       = 8;

  localparam int ACTION_KEEP     = 0;
  localparam int ACTION_DROP     = 1;
  localparam int ACTION_SLICE    = 2;
  localparam int ACTION_KEEP_ALT = 3;

  // Counter order follows the register map
  localparam int COUNTERS        = 6;
  localparam int CNT_SEEN        = 0;
  localparam int CNT_KEPT        = 1;
  localparam int CNT_DROP_RULE   = 2;
  localparam int CNT_DROP_FULL   = 3;
  localparam int CNT_FCS_ERRORS  = 4;
  localparam int CNT_LOST        = 5;

  // Memory self-test: status bits, memories 0 to 7 the banks and 8 + 2n + k
  // the buffers of port n, units 0 to 7 the banks and 8 to 11 the ports
  localparam int MBIST_BUSY      = 1;
  localparam int MBIST_DONE      = 2;
  localparam int MBIST_FAIL      = 4;
  localparam int MBIST_MEMORIES  = 16;
  localparam int MBIST_UNITS     = 12;
  localparam int MBIST_BANKS     = 8;
  localparam int MBIST_WORDS     = 512;
  localparam int MBIST_ACCESSES  = 12288;

  localparam int MARGIN          = 16;
  localparam bit [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic int port_reg(int port, int offset);
    return PORT_BASE + PORT_STEP * port + offset;
  endfunction

  function automatic int rule_reg(int port, int rule, int offset);
    return PORT_BASE + PORT_STEP * port + offset + REG_RULE_STEP * rule;
  endfunction

  function automatic int counter_reg(int port, int counter);
    return PORT_BASE + PORT_STEP * port + REG_SEEN + 4 * counter;
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      CNT_SEEN:       return "SEEN";
      CNT_KEPT:       return "KEPT";
      CNT_DROP_RULE:  return "DROP_RULE";
      CNT_DROP_FULL:  return "DROP_FULL";
      CNT_FCS_ERRORS: return "FCS_ERRORS";
      default:        return "LOST";
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Error log
  // ----------------------------------------------------------------------------
  class capbuf_log;
    static int errors = 0;
    static int max_errors = 30;

    static function void error(string message);
      errors++;
      $display("%t ERROR %s", $realtime, message);
      if (errors == max_errors) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    static function void info(string message);
      $display("%t %s", $realtime, message);
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Serial number order of stamps
  // ----------------------------------------------------------------------------
  function automatic bit stamp_older(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = b - a;
    return difference != 0 && difference < 32'h8000_0000;
  endfunction

  // ----------------------------------------------------------------------------
  // CRC-32 of IEEE 802.3, reflected, without the final inversion
  // ----------------------------------------------------------------------------
  function automatic bit [31:0] crc_update(bit [31:0] crc, byte unsigned value);
    crc = crc ^ 32'(value);
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // ----------------------------------------------------------------------------
  // Relation between the time count and the bench's core cycle count
  // ----------------------------------------------------------------------------
  class capbuf_timebase;
    bit [31:0] offset_low;
    int        width;
    bit        valid;

    // A TIME_LO read returned value after the core sampled it somewhere
    // between the two cycle counts.
    function void calibrate(bit [31:0] value, longint first_cycle, longint last_cycle);
      offset_low = value - 32'(last_cycle);
      width      = int'(last_cycle - first_cycle);
      valid      = 1;
    endfunction

    function bit [31:0] predict(longint cycle);
      return offset_low + 32'(cycle);
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Frame on one receive port, with its expected record
  // ----------------------------------------------------------------------------
  class capbuf_frame;
    int               port;
    int               seq;
    byte unsigned     bytes[$];
    int               preamble = 7;
    int               error_index = -1;
    int               gap_bytes = 12;

    // Filled by the driver
    longint           start_cycle;
    longint           end_cycle;
    realtime          sfd_time;
    realtime          start_time;
    bit               sent;
    bit [31:0]        stamp_low;
    int               stamp_width;
    bit               stamp_known;
    bit               in_progress_at_load;

    // Filled by the model
    bit               seen;
    bit               has_record;
    int               action;
    int               length;
    int               words;
    bit               fcs_error;
    bit               rx_error;
    bit               truncated;
    bit               sliced;
    bit               rule_hit;
    int               rule;
    bit [RULES-1:0]   hits;
    bit [63:0]        data_words[$];

    // Outcome: a frame may be optional where the bench cannot know whether
    // a disable reached it first, or whether its queue had room. A lost
    // frame that never completes as a record is counted in LOST only.
    bit               optional;
    bit               maybe_full;
    bit               expect_lost;
    bit               lost_only;
    bit               observed;
    bit [31:0]        observed_stamp;

    function new(int port, int seq);
      this.port = port;
      this.seq  = seq;
    endfunction

    // Tagged payload: bytes 0 to 5 hold the port and sequence number, so a
    // record sliced to one word can still be traced to its frame.
    function void build(int length, int tag);
      bytes.delete();
      for (int i = 0; i < length; i++)
        bytes.push_back(8'($urandom));
      if (length > 0) bytes[0] = 8'h02;
      if (length > 1) bytes[1] = 8'(port);
      if (length > 2) bytes[2] = 8'(seq >> 8);
      if (length > 3) bytes[3] = 8'(seq);
      if (length > 4) bytes[4] = 8'(tag);
      if (length > 5) bytes[5] = 8'h5A;
      seal(1);
    endfunction

    function void put_word(int offset, bit [31:0] value);
      for (int i = 0; i < 4; i++)
        if (offset + i < bytes.size()) bytes[offset + i] = value[8 * i +: 8];
    endfunction

    // Append a correct FCS over bytes[0:size-5], or spoil it
    function void seal(bit good);
      bit [31:0] crc;
      if (bytes.size() < 4) return;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < bytes.size() - 4; i++)
        crc = crc_update(crc, bytes[i]);
      crc = ~crc;
      if (!good) crc = crc ^ 32'h0000_0100;
      for (int i = 0; i < 4; i++)
        bytes[bytes.size() - 4 + i] = crc[8 * i +: 8];
    endfunction

    function bit [63:0] descriptor(bit [31:0] stamp);
      bit [63:0] word;
      word        = '0;
      word[31:0]  = stamp;
      word[33:32] = 2'(port);
      word[44:34] = 11'(length);
      word[53:45] = 9'(words);
      word[54]    = fcs_error;
      word[55]    = rx_error;
      word[56]    = truncated;
      word[57]    = sliced;
      word[58]    = rule_hit;
      word[63:59] = 5'(rule);
      return word;
    endfunction

    // A frame in progress while the time count was loaded can keep a stamp
    // from before the load, older than the window
    function bit stamp_fits(bit [31:0] stamp);
      bit [31:0] distance;
      distance = stamp - stamp_low;
      return stamp_known && (distance <= 32'(stamp_width) || (in_progress_at_load && distance[31]));
    endfunction

    function string name();
      return $sformatf("port %0d frame %0d (%0d bytes)", port, seq, bytes.size());
    endfunction
  endclass

endpackage
