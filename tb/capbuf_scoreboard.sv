// ----------------------------------------------------------------------------
// capbuf_scoreboard.sv  Readout records against the reference model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package capbuf_scoreboard_pkg;
  import capbuf_tb_pkg::*;

  class capbuf_record;
    bit [63:0] descriptor;
    bit [63:0]   data[$];
    int          index;
    capbuf_frame frame;

    function bit [31:0] stamp();
      return descriptor[31:0];
    endfunction

    function int port();
      return int'(descriptor[33:32]);
    endfunction
  endclass

  class capbuf_scoreboard;
    capbuf_record records[$];
    int           words_read;

    // ----------------------------------------------------------------------------
    // Split the stream into records
    // ----------------------------------------------------------------------------
    function void parse(bit [63:0] words[$], bit lasts[$]);
      int i;
      records.delete();
      words_read = words.size();
      i = 0;
      while (i < words.size()) begin
        capbuf_record record;
        int           count;
        record            = new();
        record.index      = records.size();
        record.descriptor = words[i];
        count             = int'(words[i][53:45]);
        for (int w = 0; w < count; w++) begin
          if (lasts[i + w]) begin
            capbuf_log::error($sformatf("record %0d: tlast on word %0d of %0d",
                                        record.index, w, count + 1));
            break;
          end
          if (i + w + 1 >= words.size()) begin
            capbuf_log::error($sformatf("record %0d: stream ends after %0d of %0d words",
                                        record.index, w + 1, count + 1));
            break;
          end
          record.data.push_back(words[i + w + 1]);
        end
        i = i + record.data.size();
        if (i < words.size() && !lasts[i])
          capbuf_log::error($sformatf("record %0d: no tlast on its last word", record.index));
        i++;
        records.push_back(record);
      end
    endfunction

    // ----------------------------------------------------------------------------
    // One record against one frame
    // ----------------------------------------------------------------------------
    function string difference(capbuf_frame frame, capbuf_record record);
      bit [63:0] expected;
      expected = frame.descriptor(record.stamp());
      if (record.descriptor !== expected)
        return $sformatf("descriptor 0x%016h, expected 0x%016h", record.descriptor, expected);
      if (record.data.size() != frame.data_words.size())
        return $sformatf("%0d data words, expected %0d", record.data.size(), frame.data_words.size());
      foreach (record.data[w])
        if (record.data[w] !== frame.data_words[w])
          return $sformatf("data word %0d is 0x%016h, expected 0x%016h",
                           w, record.data[w], frame.data_words[w]);
      return "";
    endfunction

    function void accept(capbuf_frame frame, capbuf_record record);
      record.frame         = frame;
      frame.observed       = 1;
      frame.observed_stamp = record.stamp();
      if (!frame.stamp_fits(record.stamp()))
        capbuf_log::error($sformatf("%s: stamp 0x%08h outside 0x%08h + %0d",
                                    frame.name(), record.stamp(), frame.stamp_low,
                                    frame.stamp_width));
    endfunction

    // ----------------------------------------------------------------------------
    // Stamp order across the readout
    // ----------------------------------------------------------------------------
    function void check_order();
      for (int i = 1; i < records.size(); i++) begin
        bit [31:0] previous;
        bit [31:0] current;
        previous = records[i - 1].stamp();
        current  = records[i].stamp();
        if (stamp_older(current, previous) ||
            (current == previous && records[i].port() <= records[i - 1].port()))
          capbuf_log::error($sformatf("record %0d (port %0d, stamp 0x%08h) follows port %0d stamp 0x%08h",
                                      i, records[i].port(), current, records[i - 1].port(), previous));
      end
    endfunction

    // ----------------------------------------------------------------------------
    // Exact sequence, as the window model predicts it
    // ----------------------------------------------------------------------------
    function void check_ordered(capbuf_frame expected[$], string label);
      int count;
      count = records.size() < expected.size() ? records.size() : expected.size();
      if (records.size() != expected.size())
        capbuf_log::error($sformatf("%s: %0d records read, expected %0d",
                                    label, records.size(), expected.size()));
      for (int i = 0; i < count; i++) begin
        string problem;
        problem = difference(expected[i], records[i]);
        if (problem != "")
          capbuf_log::error($sformatf("%s: record %0d, %s: %s", label, i, expected[i].name(), problem));
        else
          accept(expected[i], records[i]);
      end
      check_order();
    endfunction

    // ----------------------------------------------------------------------------
    // Per-port sequence, with release order taken from the stamps
    // ----------------------------------------------------------------------------
    // sent holds every frame of the capture in sending order. With
    // overwritten set, records before the first one read on a port may be
    // gone, as after a wrap.
    function void check_matched(capbuf_frame sent[$], bit overwritten, string label);
      capbuf_frame candidates[PORTS][$];
      int          next[PORTS];
      bit          started[PORTS];

      foreach (sent[i])
        if (sent[i].has_record && !sent[i].expect_lost)
          candidates[sent[i].port].push_back(sent[i]);
      foreach (next[p]) begin
        next[p]    = 0;
        started[p] = 0;
      end

      foreach (records[i]) begin
        capbuf_record record;
        int           port;
        int           found;
        record = records[i];
        port   = record.port();
        found  = -1;

        for (int j = next[port]; j < candidates[port].size() && found < 0; j++)
          if (difference(candidates[port][j], record) == "")
            found = j;

        if (found < 0) begin
          capbuf_log::error($sformatf("%s: record %0d (0x%016h) matches no expected frame of port %0d",
                                      label, i, record.descriptor, port));
          if (next[port] < candidates[port].size())
            capbuf_log::error($sformatf("%s: next expected %s differs: %s", label,
                                        candidates[port][next[port]].name(),
                                        difference(candidates[port][next[port]], record)));
          continue;
        end
        for (int j = next[port]; j < found; j++)
          if (!candidates[port][j].optional && (started[port] || !overwritten))
            capbuf_log::error($sformatf("%s: %s missing before record %0d",
                                        label, candidates[port][j].name(), i));
        accept(candidates[port][found], record);
        started[port] = 1;
        next[port]    = found + 1;
      end

      foreach (candidates[p])
        for (int j = next[p]; j < candidates[p].size(); j++)
          if (!candidates[p][j].optional)
            capbuf_log::error($sformatf("%s: %s never read out", label, candidates[p][j].name()));
      check_order();
    endfunction
  endclass

endpackage
