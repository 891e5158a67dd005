// ----------------------------------------------------------------------------
// capbuf_model.sv  Reference model of records, window, clock and self-test
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package capbuf_model_pkg;
  import capbuf_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Expected outcome of one capture
  // ----------------------------------------------------------------------------
  class capbuf_capture;
    capbuf_frame records[$];
    int          trig_addr;
    int          freeze_addr;
    int          start_addr;
    bit          triggered;
    bit          post_short;
    bit          frozen;
    bit          wrapped;
    int          post_kept;
    int          stage;
    int          trig_seen[STAGES];
    int          words_written;
  endclass

  // ----------------------------------------------------------------------------
  // Core clock select
  // ----------------------------------------------------------------------------
  // Six slow cycles. A token passed back on a stale select is the slowest
  // hand-over, with the first slow core edge about 220 ns after the change.
  localparam real SETTLE_NS = 240.0;

  class capbuf_core_clock;
    real     fast_period;
    real     slow_period;
    bit      slow;
    bit      in_reset;
    realtime quiet_from;

    // Nothing is settled before the first core reset has ended
    function new(real fast_period, real slow_period);
      this.fast_period = fast_period;
      this.slow_period = slow_period;
      slow             = 0;
      in_reset         = 1;
      quiet_from       = 0;
    endfunction

    function void select(bit slow, realtime now);
      this.slow  = slow;
      quiet_from = now;
    endfunction

    function void reset(bit asserted, realtime now);
      in_reset = asserted;
      if (!asserted)
        quiet_from = now;
    endfunction

    // The select may change at any time. The core clock runs on the last
    // selected reference from SETTLE_NS after the last change or the end of
    // a core reset, whichever is later.
    function bit settled(realtime moment);
      return !in_reset && moment >= quiet_from + SETTLE_NS;
    endfunction

    function real period();
      return slow ? slow_period : fast_period;
    endfunction

    // Shortest high or low phase at any time, hand-overs included
    function real shortest_phase();
      return (fast_period < slow_period ? fast_period : slow_period) / 2.0;
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Memory faults
  // ----------------------------------------------------------------------------
  // One fault of one memory, placed into that memory's SRAM model. A buffer
  // takes the low 32 bits of each word.
  class capbuf_memory_fault;
    int                                    memory;
    capbuf_memory_test_pkg::memory_fault_t fault;

    function new(capbuf_memory_test_pkg::fault_kind_e kind, int memory, int address, int bit_index,
                 int partner = -1);
      this.memory     = memory;
      fault.kind      = kind;
      fault.address   = address;
      fault.bit_index = bit_index;
      fault.partner   = kind == capbuf_memory_test_pkg::COUPLING ? address + 1 : partner;
    endfunction

    function int victim(int written);
      return capbuf_memory_test_pkg::victim(fault, written);
    endfunction

    function bit [63:0] victim_word(bit [63:0] data, bit [63:0] mask, bit [63:0] previous,
                                    bit [63:0] victim_previous);
      return capbuf_memory_test_pkg::victim_word(fault, data, mask, previous, victim_previous);
    endfunction

    function string name();
      string kinds[8] = '{"no fault", "stuck-at-0", "stuck-at-1", "no rise", "no fall", "alias",
                          "coupling", "written under mask"};
      if (fault.kind == capbuf_memory_test_pkg::ALIAS)
        return $sformatf("memory %0d %s of addresses %0d and %0d", memory, kinds[fault.kind],
                         fault.address, fault.partner);
      if (fault.kind == capbuf_memory_test_pkg::COUPLING)
        return $sformatf("memory %0d %s from address %0d bit %0d into %0d", memory, kinds[fault.kind],
                         fault.address, fault.bit_index, fault.partner);
      return $sformatf("memory %0d %s at address %0d bit %0d", memory, kinds[fault.kind], fault.address,
                       fault.bit_index);
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Memory self-test
  // ----------------------------------------------------------------------------
  // Expected status and first failing reads of one self-test run
  class capbuf_mbist_model;
    bit        failed[MBIST_MEMORIES];
    int        first_read[MBIST_MEMORIES];
    int        first_address[MBIST_MEMORIES];
    bit [31:0] address_register[MBIST_UNITS];
    bit [31:0] status;

    function new();
      capbuf_memory_test_pkg::build_march();
    endfunction

    static function bit [63:0] width_mask(int memory);
      return memory < MBIST_BANKS ? '1 : 64'h0000_0000_FFFF_FFFF;
    endfunction

    // Reads are numbered in time; all memories see the same command in the
    // same cycle, so the numbers order the reads of different memories.
    function void run(capbuf_memory_fault faults[$]);
      bit [63:0] words[MBIST_MEMORIES][MBIST_WORDS];
      int        reads;

      foreach (failed[m]) begin
        failed[m]        = 0;
        first_read[m]    = -1;
        first_address[m] = 0;
        for (int a = 0; a < MBIST_WORDS; a++)
          words[m][a] = '0;
      end
      foreach (faults[f]) begin
        words[faults[f].memory][faults[f].fault.address] = capbuf_memory_test_pkg::placed_word(faults[f].fault);
        if (faults[f].fault.partner >= 0)
          words[faults[f].memory][faults[f].fault.partner] = '0;
      end

      reads = 0;
      foreach (capbuf_memory_test_pkg::march[c]) begin
        capbuf_memory_test_pkg::march_step_t step;
        bit [63:0]                           data;
        bit [63:0]                           mask;
        int                                  address;
        step    = capbuf_memory_test_pkg::march[c];
        address = int'(step.address);
        data    = capbuf_memory_test_pkg::pattern_word(step.code, step.address);
        if (!step.write) begin
          foreach (words[m])
            if (((words[m][address] ^ data) & width_mask(m)) != 0 && !failed[m]) begin
              failed[m]        = 1;
              first_read[m]    = reads;
              first_address[m] = address;
            end
          reads++;
          continue;
        end

        mask = capbuf_memory_test_pkg::mask_word(step.masked, step.code, step.address);
        foreach (words[m]) begin
          bit [63:0] previous;
          previous = words[m][address];
          words[m][address] = (previous & ~mask) | (data & mask);
          foreach (faults[f]) begin
            int victim;
            if (faults[f].memory != m) continue;
            victim = faults[f].victim(address);
            if (victim >= 0)
              words[m][victim] = faults[f].victim_word(data, mask, previous, words[m][victim]);
          end
        end
      end
      results();
    endfunction

    // A port's two buffers share one address: the earlier failing read, the
    // low buffer when both fail in the same read
    function void results();
      status = MBIST_DONE;
      foreach (failed[m])
        if (failed[m]) begin
          status[16 + m] = 1;
          status        |= MBIST_FAIL;
        end
      for (int u = 0; u < MBIST_UNITS; u++) begin
        int low;
        int high;
        address_register[u] = 0;
        if (u < MBIST_BANKS) begin
          if (failed[u])
            address_register[u] = 32'h8000_0000 | 32'(first_address[u]);
          continue;
        end
        low  = MBIST_BANKS + 2 * (u - MBIST_BANKS);
        high = low + 1;
        if (failed[low] && (!failed[high] || first_read[low] <= first_read[high]))
          address_register[u] = 32'h8000_0000 | 32'(first_address[low]);
        else if (failed[high])
          address_register[u] = 32'h8000_1000 | 32'(first_address[high]);
      end
    endfunction
  endclass

  class capbuf_model;

    // ----------------------------------------------------------------------------
    // Register mirror
    // ----------------------------------------------------------------------------
    bit [31:0] port_ctrl[PORTS];
    bit [31:0] rule_ctrl[PORTS][RULES];
    bit [31:0] rule_value[PORTS][RULES];
    bit [31:0] rule_mask[PORTS][RULES];
    bit [31:0] trig_ports[STAGES];
    bit [31:0] trig_rules[STAGES];
    bit [31:0] trig_count[STAGES];
    int        pre_depth;
    int        post_count;

    // Counter bounds since the last clear
    longint    count_min[PORTS][COUNTERS];
    longint    count_max[PORTS][COUNTERS];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      foreach (port_ctrl[p]) begin
        port_ctrl[p] = '0;
        for (int r = 0; r < RULES; r++) begin
          rule_ctrl[p][r]  = '0;
          rule_value[p][r] = '0;
          rule_mask[p][r]  = '0;
        end
        clear_counts(p);
      end
      foreach (trig_ports[k]) begin
        trig_ports[k] = '0;
        trig_rules[k] = '0;
        trig_count[k] = '0;
      end
      pre_depth  = 0;
      post_count = 0;
    endfunction

    function void clear_counts(int port);
      for (int c = 0; c < COUNTERS; c++) begin
        count_min[port][c] = 0;
        count_max[port][c] = 0;
      end
    endfunction

    function bit enabled(int port);
      return port_ctrl[port][0];
    endfunction

    // ----------------------------------------------------------------------------
    // Register writes that the design accepted
    // ----------------------------------------------------------------------------
    function void write(int address, bit [31:0] value);
      int port;
      int offset;
      if (address >= PORT_BASE) begin
        port   = (address - PORT_BASE) / PORT_STEP;
        offset = (address - PORT_BASE) % PORT_STEP;
        if (offset == REG_PORT_CTRL)
          port_ctrl[port] = value & 32'h0000_FF07;
        else if (offset >= REG_SEEN && offset <= REG_LOST) begin
          count_min[port][(offset - REG_SEEN) / 4] = 0;
          count_max[port][(offset - REG_SEEN) / 4] = 0;
        end
        else if (offset >= REG_RULE_CTRL && offset < REG_RULE_CTRL + RULES * REG_RULE_STEP) begin
          case ((offset - REG_RULE_CTRL) % REG_RULE_STEP)
            0: rule_ctrl[port][(offset - REG_RULE_CTRL) / REG_RULE_STEP]  = value & 32'h07FF_FF07;
            4: rule_value[port][(offset - REG_RULE_CTRL) / REG_RULE_STEP] = value;
            8: rule_mask[port][(offset - REG_RULE_CTRL) / REG_RULE_STEP]  = value;
            default: ;
          endcase
        end
        return;
      end
      case (address)
        REG_PRE_DEPTH:  pre_depth  = int'(value[11:0]) > MAX_PRE_DEPTH ? MAX_PRE_DEPTH : int'(value[11:0]);
        REG_POST_COUNT: post_count = int'(value[15:0]);
        default:
          if (address >= REG_TRIG_PORTS && address < REG_TRIG_PORTS + STAGES * REG_STAGE_STEP)
            case ((address - REG_TRIG_PORTS) % REG_STAGE_STEP)
              0: trig_ports[(address - REG_TRIG_PORTS) / REG_STAGE_STEP] = value & 32'hF;
              4: trig_rules[(address - REG_TRIG_PORTS) / REG_STAGE_STEP] = value & ((1 << RULES) - 1);
              8: trig_count[(address - REG_TRIG_PORTS) / REG_STAGE_STEP] = value & 32'hFFFF;
              default: ;
            endcase
      endcase
    endfunction

    // ----------------------------------------------------------------------------
    // Frame to record
    // ----------------------------------------------------------------------------
    function void predict(capbuf_frame frame);
      int           port;
      int           full_words;
      int           slice;
      bit [31:0]    crc;
      bit [31:0]    field;
      bit [63:0]    word;

      port             = frame.port;
      frame.seen       = enabled(port);
      frame.truncated  = frame.bytes.size() >= MAX_FRAME;
      frame.length     = frame.truncated ? MAX_FRAME : frame.bytes.size();
      frame.rx_error   = frame.error_index >= 0 && frame.error_index < frame.length;

      // FCS over the whole frame, FCS included
      if (frame.truncated)
        frame.fcs_error = 0;
      else if (frame.length < 4)
        frame.fcs_error = 1;
      else begin
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < frame.length; i++)
          crc = crc_update(crc, frame.bytes[i]);
        frame.fcs_error = crc != CRC_RESIDUE;
      end

      // Rule hits over the first 2,047 bytes
      frame.hits = '0;
      for (int r = 0; r < RULES; r++) begin
        int offset;
        offset = int'(rule_ctrl[port][r][26:16]);
        if (!rule_ctrl[port][r][0] || offset + 3 >= frame.length)
          continue;
        field = {frame.bytes[offset + 3], frame.bytes[offset + 2],
                 frame.bytes[offset + 1], frame.bytes[offset]};
        if (((field ^ rule_value[port][r]) & rule_mask[port][r]) == 0)
          frame.hits[r] = 1;
      end

      // Deciding rule or default
      frame.rule_hit = frame.hits != 0;
      frame.rule     = 0;
      frame.action   = int'(port_ctrl[port][2:1]);
      slice          = int'(port_ctrl[port][15:8]);
      for (int r = RULES - 1; r >= 0; r--)
        if (frame.hits[r]) begin
          frame.rule   = r;
          frame.action = int'(rule_ctrl[port][r][2:1]);
          slice        = int'(rule_ctrl[port][r][15:8]);
        end

      full_words       = (frame.length + 7) / 8;
      frame.has_record = frame.seen && frame.action != ACTION_DROP;
      frame.words      = full_words;
      frame.sliced     = 0;
      if (frame.action == ACTION_SLICE) begin
        if (slice == 0) slice = 1;
        if (slice < full_words) begin
          frame.words  = slice;
          frame.sliced = 1;
        end
      end

      // Data words, little-endian bytes, zero fill
      frame.data_words.delete();
      for (int w = 0; w < frame.words; w++) begin
        word = '0;
        for (int b = 0; b < 8; b++)
          if (8 * w + b < frame.length)
            word[8 * b +: 8] = frame.bytes[8 * w + b];
        frame.data_words.push_back(word);
      end
    endfunction

    // ----------------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------------
    function void add_count(int port, int counter, int low, int high);
      count_min[port][counter] += longint'(low);
      count_max[port][counter] += longint'(high);
    endfunction

    // A frame lost to a reset may have completed first, so KEPT and
    // FCS_ERRORS may or may not have counted it. One cut by a clock loss,
    // or reset before it completed, is counted in LOST alone.
    function void tally(capbuf_frame frame);
      int port;
      port = frame.port;
      if (!frame.seen) return;
      add_count(port, CNT_SEEN, 1, 1);
      if (frame.expect_lost) begin
        add_count(port, CNT_LOST, 1, 1);
        if (frame.lost_only)
          return;
        if (frame.action == ACTION_DROP)
          add_count(port, CNT_DROP_RULE, 0, 1);
        else begin
          add_count(port, CNT_KEPT, 0, 1);
          add_count(port, CNT_FCS_ERRORS, 0, int'(frame.fcs_error));
        end
      end else if (frame.optional) begin
        if (frame.observed) begin
          add_count(port, CNT_KEPT, 1, 1);
          add_count(port, CNT_FCS_ERRORS, int'(frame.fcs_error), int'(frame.fcs_error));
        end else if (frame.maybe_full) begin
          add_count(port, CNT_DROP_FULL, 1, 1);
        end else begin
          add_count(port, CNT_LOST, 1, 1);
        end
      end else if (frame.action == ACTION_DROP) begin
        add_count(port, CNT_DROP_RULE, 1, 1);
        add_count(port, CNT_FCS_ERRORS, 0, int'(frame.fcs_error));
      end else begin
        add_count(port, CNT_KEPT, 1, 1);
        add_count(port, CNT_FCS_ERRORS, int'(frame.fcs_error), int'(frame.fcs_error));
      end
    endfunction

    // ----------------------------------------------------------------------------
    // Trigger and window over records in release order
    // ----------------------------------------------------------------------------
    function bit stage_match(int stage, capbuf_frame frame);
      return trig_ports[stage][frame.port] &&
             (trig_rules[stage] == 0 || (trig_rules[stage] & 32'(frame.hits)) != 0);
    endfunction

    function int stage_count(int stage);
      if (stage == STAGES - 1 && trig_count[stage] == 0) return 1;
      return int'(trig_count[stage]);
    endfunction

    function int first_open_stage(int stage);
      while (stage < STAGES - 1 && trig_count[stage] == 0)
        stage++;
      return stage;
    endfunction

    // force_index is the record that CTRL.FORCE makes the trigger, or -1.
    // Records after the freeze are discarded.
    function capbuf_capture capture(capbuf_frame released[$], int force_index);
      capbuf_capture result;
      int            state;
      int            address;
      int            depth;
      bit            checkpoint_valid[8];
      int            checkpoint[8];
      int            owner[MEMORY_WORDS];
      bit            record_start[MEMORY_WORDS];
      capbuf_frame   written[$];

      result   = new();
      state    = STATE_ARMED;
      address  = 0;
      depth    = pre_depth > MAX_PRE_DEPTH ? MAX_PRE_DEPTH : pre_depth;
      result.stage = first_open_stage(0);
      foreach (checkpoint_valid[b]) begin
        checkpoint_valid[b] = 0;
        checkpoint[b]       = 0;
      end
      foreach (owner[a]) begin
        owner[a]        = -1;
        record_start[a] = 0;
      end

      foreach (released[i]) begin
        capbuf_frame frame;
        int          size;
        bit          trigger;
        frame   = released[i];
        size    = frame.words + 1;
        trigger = 0;

        if (state == STATE_FROZEN) break;

        if (state == STATE_ARMED) begin
          if (i == force_index)
            trigger = 1;
          else if (stage_match(result.stage, frame)) begin
            result.trig_seen[result.stage]++;
            if (result.trig_seen[result.stage] >= stage_count(result.stage)) begin
              if (result.stage == STAGES - 1)
                trigger = 1;
              else
                result.stage = first_open_stage(result.stage + 1);
            end
          end
        end else begin
          if (((address + size - result.trig_addr) & (MEMORY_WORDS - 1)) >
              MEMORY_WORDS - depth - 1024) begin
            result.post_short  = 1;
            state = STATE_FROZEN;
            break;
          end
        end

        // Write the record
        if (trigger) result.trig_addr = address;
        for (int w = 0; w < size; w++) begin
          int bank;
          bank = address / BANK_WORDS;
          if (address % BANK_WORDS == 0)
            checkpoint_valid[bank] = 0;
          if (w == 0 && !checkpoint_valid[bank]) begin
            checkpoint_valid[bank] = 1;
            checkpoint[bank]       = address;
          end
          owner[address]        = written.size();
          record_start[address] = w == 0;
          address++;
          result.words_written++;
          if (address == MEMORY_WORDS) begin
            address        = 0;
            result.wrapped = 1;
          end
        end
        written.push_back(frame);

        if (trigger) begin
          result.triggered = 1;
          state = STATE_TRIGGERED;
        end else if (state == STATE_TRIGGERED) begin
          result.post_kept++;
        end
        if (state == STATE_TRIGGERED && result.post_kept >= post_count) begin
          state = STATE_FROZEN;
        end
      end

      result.frozen      = state == STATE_FROZEN;
      result.freeze_addr = address;
      if (!result.wrapped)
        result.start_addr = 0;
      else begin
        int bank;
        bank = (address / BANK_WORDS + 1) % 8;
        if (!checkpoint_valid[bank])
          capbuf_log::error($sformatf("model: no record start in bank %0d", bank));
        result.start_addr = checkpoint[bank];
      end

      // Readout from S up to F - 1
      address = result.start_addr;
      while (result.records.size() < written.size()) begin
        if (result.records.size() > 0 && address == result.freeze_addr) break;
        if (owner[address] < 0 || !record_start[address]) begin
          capbuf_log::error($sformatf("model: address %0d is not a record start", address));
          break;
        end
        result.records.push_back(written[owner[address]]);
        address = (address + written[owner[address]].words + 1) % MEMORY_WORDS;
        if (address == result.freeze_addr) break;
      end
      return result;
    endfunction
  endclass

endpackage
