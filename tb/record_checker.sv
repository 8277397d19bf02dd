`timescale 1ns/1ps

package record_checker_pkg;

  import wmbus_model_pkg::*;
  import girder_tb_pkg::*;

  // RECORD CHECKER
  // Records are checked for format as they arrive and matched against the expected blocks at the end.
  class record_checker;

    localparam int LANES = girder_pkg::N_SIC;
    localparam int FIRST_TOLERANCE = 8;   // samples, two chips, for blocks that the model misses
    localparam int MODEL_FIRST_TOLERANCE = 1;   // samples, the model's first sample against the chip's

    expected_t expected[$];
    record_t records[$];
    string errors[$];
    int matched;
    int aborted;
    int duplicates;
    int residual_bad;
    int group_lane[int];
    int groups;
    int model_missed;   // transmitted blocks that the model itself does not recover
    int model_repeats;   // residual blocks in which the model decodes a cancelled block again
    bit bad_blocks_required;   // live blocks that the model decodes with a bad CRC must be read too
    bit verbose;
    bit live_only;   // SIC is off, so the model's residual blocks are not expected
    bit missing_allowed;   // the ring overflows, so check_all leaves missing blocks to the caller
    longint last_first[int];   // newest timestamp per channel and source
    int_q_t model_found[string];   // the model's recovered_blocks per telegram, by name, channel and number

    function new();
      matched = 0;
      aborted = 0;
      duplicates = 0;
      residual_bad = 0;
      groups = 0;
      model_missed = 0;
      model_repeats = 0;
      bad_blocks_required = 1'b0;
      verbose = 1'b0;
      live_only = 1'b0;
      missing_allowed = 1'b0;
    endfunction

    // HEADER FIELDS
    function int field(input logic [31:0] header, input int high, input int low);
      return int'((header >> low) & ((32'd1 << (high - low + 1)) - 1));
    endfunction

    function string describe(input record_t record);
      logic [31:0] h;
      h = record.word[0];
      return $sformatf("record ch %0d src %0d lane %0d mode %0d block %0d bytes %0d crc %0d aborted %0d level %0d first %0d",
                       field(h, 24, 22), h[27], field(h, 26, 25), h[21], field(h, 18, 15), field(h, 14, 10),
                       h[20], h[19], field(h, 7, 0), record.word[1]);
    endfunction

    function void error(input string text);
      errors.push_back(text);
      $display("CHECK FAIL %0t: %s", $realtime, text);
    endfunction

    function void clear();
      expected = {};
      records = {};
      model_repeats = 0;
      model_missed = 0;
      model_found.delete();
      group_lane.delete();
      last_first.delete();
    endfunction

    // A reset or BIST restarts every sample counter, so timestamp order restarts too.
    function void restart_order();
      last_first.delete();
    endfunction

    function void add_expected(input expected_t block);
      block.hits = 0;
      expected.push_back(block);
    endfunction

    // RECORD FORMAT
    // Words are checked as they arrive. Contents are matched against the expected blocks in check_all.
    function void take(input record_t record);
      logic [31:0] h;
      int key;
      h = record.word[0];
      records.push_back(record);
      if (verbose)
        $display("READ %0t: %s", record.at, describe(record));
      if (!h[31])
        error($sformatf("header 0x%08h read without its committed bit", h));
      if (field(h, 30, 28) != record.words)
        error($sformatf("header length %0d but RECORD_WORDS gave %0d", field(h, 30, 28), record.words));
      if (field(h, 9, 8) != 0)
        error($sformatf("header 0x%08h has bits 9:8 set", h));
      if (field(h, 14, 10) > 16)
        error($sformatf("header 0x%08h gives %0d data bytes", h, field(h, 14, 10)));
      if (!h[19] && record.words != 2 + (field(h, 14, 10) + 3) / 4)
        error($sformatf("%s has %0d words for its bytes", describe(record), record.words));
      if (h[27] && field(h, 26, 25) >= LANES)
        error($sformatf("%s names lane %0d of %0d", describe(record), field(h, 26, 25), LANES));
      if (!h[27] && field(h, 26, 25) != 0)
        error($sformatf("%s is live but names a lane", describe(record)));
      if (h[19] && (h[21] || h[20] || field(h, 18, 15) != 0 || field(h, 14, 10) != 0 || field(h, 7, 0) != 0))
        error($sformatf("aborted %s has fields that are not 0", describe(record)));

      // timestamp order within one channel and source
      key = field(h, 24, 22) * 2 + h[27];
      if (!h[19]) begin
        if (last_first.exists(key) && longint'(record.word[1]) <= last_first[key])
          error($sformatf("%s is not later than the previous block's first sample %0d", describe(record), last_first[key]));
        last_first[key] = longint'(record.word[1]);
      end
    endfunction

    // PREDICTION
    // The reference model's receiver runs on the channel's 8-bit samples, and every block it
    // reports becomes an expected record. Block indices are shifted by base, the chip's sample
    // index of the first rendered sample.
    function bit repeats_live(input block_t results[$], input block_t block);
      foreach (results[k])
        if (results[k].source == 0 && results[k].block == block.block && results[k].bytes == block.bytes
            && results[k].data == block.data)
          return 1'b1;
      return 1'b0;
    endfunction

    function void predict(input string name, input int channel, input longint base, input tx_q_t telegrams,
                          input int yi[], input int yq[]);
      wmbus_receiver receiver;
      receiver = new();
      receiver.run(yi, yq);
      foreach (telegrams[k]) begin
        int_q_t found;
        string line;
        found = recovered_blocks(telegrams[k], receiver.results);
        model_found[telegram_key(name, channel, k)] = found;
        line = $sformatf("MODEL %s ch %0d telegram %0d mode %s amp %0.0f start %0d freq %0.0f rate %0.3f:", name,
                         channel, k, telegrams[k].mode == MODE_T ? "T" : "C", telegrams[k].amplitude,
                         base + longint'(telegrams[k].start), telegrams[k].freq_hz, 1.0 + telegrams[k].rate_error);
        foreach (found[b]) begin
          line = {line, found[b] == 0 ? " -" : (found[b] == 1 ? " L" : " R")};
          if (found[b] == 0)
            model_missed++;
          if (found[b] == 0 || (live_only && found[b] == 2))
            add_transmitted(name, channel, base, telegrams[k], b);
        end
        $display("%s", line);
      end
      foreach (receiver.results[k]) begin
        expected_t block;
        block_t result;
        result = receiver.results[k];
        if (live_only && result.source == 1)
          continue;
        block.name = $sformatf("%s ch %0d %s telegram %0d", name, channel, result.source ? "residual" : "live",
                               result.telegram);
        block.channel = channel;
        block.mode = result.mode;
        block.source = result.source;
        block.block = result.block;
        block.bytes = result.bytes;
        block.crc_good = result.crc_good;
        for (int j = 0; j < 16; j++)
          block.data[j] = result.data[j];
        block.first_lo = base + result.first_sample - MODEL_FIRST_TOLERANCE;
        block.first_hi = base + result.first_sample + MODEL_FIRST_TOLERANCE;
        block.level_lo = result.level - 3 - result.level / 4;
        block.level_hi = result.level + 3 + result.level / 4;
        block.group = groups * 4096 + result.source * 2048 + result.telegram;
        block.optional = !result.crc_good && !(bad_blocks_required && result.source == 0);
        if (result.source == 1 && repeats_live(receiver.results, result)) begin
          block.optional = 1'b1;
          model_repeats++;
        end
        if (verbose)
          $display("EXPECT %s src %0d block %0d bytes %0d crc %0d first %0d level %0d%s", block.name, block.source,
                   block.block, block.bytes, block.crc_good, base + result.first_sample, result.level,
                   block.optional ? " optional" : "");
        add_expected(block);
      end
    endfunction

    function string telegram_key(input string name, input int channel, input int number);
      return $sformatf("%s/%0d/%0d", name, channel, number);
    endfunction

    // The model's answer for block b of a telegram, 0 missing, 1 live, 2 residual, -1 not asked
    function int model_block(input string name, input int channel, input int number, input int block);
      string key;
      key = telegram_key(name, channel, number);
      if (!model_found.exists(key) || block >= model_found[key].size())
        return -1;
      return model_found[key][block];
    endfunction

    // Records read since the last clear that carry block b of a telegram as sent, from one
    // source (or either for -1), aborted records aside.
    function int count_block(input int channel, input wmbus_tx tx, input int block, input int source);
      byte_q_t data;
      int count;
      data = block_bytes(tx.telegram, block);
      count = 0;
      foreach (records[r]) begin
        logic [31:0] h;
        bit same;
        h = records[r].word[0];
        if (h[19] || field(h, 24, 22) != channel || h[21] != tx.mode || field(h, 18, 15) != block % 16
            || field(h, 14, 10) != data.size() || (source >= 0 && h[27] != source))
          continue;
        same = 1'b1;
        foreach (data[k])
          if (records[r].word[2 + k / 4][8 * (k % 4) +: 8] !== data[k])
            same = 1'b0;
        if (same)
          count++;
      end
      return count;
    endfunction

    function int count_aborted(input int channel, input int source);
      int count;
      count = 0;
      foreach (records[r])
        if (records[r].word[0][19] && records[r].word[0][27] == source
            && (source == 1 || field(records[r].word[0], 24, 22) == channel))
          count++;
      return count;
    endfunction

    // A block that the model misses may still be decoded by the chip, so the block as sent is
    // allowed from either demodulator.
    function void add_transmitted(input string name, input int channel, input longint base, input wmbus_tx tx,
                                  input int block_index);
      expected_t block;
      byte_q_t data;
      int pos;
      bit [15:0] crc;
      data = block_bytes(tx.telegram, block_index);
      pos = 0;
      for (int b = 0; b < block_index; b++)
        pos += block_data_bytes(tx.telegram[0], b) + 2;
      crc = crc16(data);
      block.name = $sformatf("%s ch %0d as sent", name, channel);
      block.channel = channel;
      block.mode = tx.mode;
      block.block = block_index;
      block.bytes = data.size();
      block.crc_good = (crc == {tx.telegram[pos + data.size()], tx.telegram[pos + data.size() + 1]});
      for (int j = 0; j < 16; j++)
        block.data[j] = (j < data.size()) ? data[j] : 8'h00;
      block.first_lo = base + tx.block_first_sample(block_index) - FIRST_TOLERANCE;
      block.first_hi = base + tx.block_first_sample(block_index) + FIRST_TOLERANCE;
      block.level_lo = int'(tx.amplitude / 32.0) - 3;
      block.level_hi = int'(tx.amplitude / 10.0) + 3;
      block.group = groups * 4096 + 4000 + block_index;
      block.optional = 1'b1;
      for (int source = 0; source < (live_only ? 1 : 2); source++) begin
        block.source = source;
        add_expected(block);
      end
    endfunction

    function int required();
      int count;
      count = 0;
      foreach (expected[e])
        if (!expected[e].optional)
          count++;
      return count;
    endfunction

    function void residual_optional();
      foreach (expected[e])
        if (expected[e].source)
          expected[e].optional = 1'b1;
    endfunction

    function int missing_required();
      int count;
      count = 0;
      foreach (expected[e])
        if (!expected[e].optional && expected[e].hits == 0)
          count++;
      return count;
    endfunction

    function void all_optional();
      foreach (expected[e])
        expected[e].optional = 1'b1;
    endfunction

    function int words_read();
      int total;
      total = 0;
      foreach (records[r])
        total += records[r].words;
      return total;
    endfunction

    // MATCHING
    function bit same_data(input record_t record, input expected_t block);
      for (int k = 0; k < block.bytes; k++) begin
        logic [7:0] got;
        got = record.word[2 + k / 4][8 * (k % 4) +: 8];
        if (got !== block.data[k])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // A residual decode of the cancelled telegram's own leftover repeats a live block.
    function bit live_copy(input record_t record);
      logic [31:0] h;
      h = record.word[0];
      foreach (expected[e])
        if (expected[e].source == 0 && expected[e].channel == field(h, 24, 22)
            && expected[e].block % 16 == field(h, 18, 15) && expected[e].mode == h[21]
            && field(h, 14, 10) == expected[e].bytes && same_data(record, expected[e]))
          return 1'b1;
      return 1'b0;
    endfunction

    function bit in_range(input record_t record, input expected_t block);
      return longint'(record.word[1]) >= block.first_lo && longint'(record.word[1]) <= block.first_hi;
    endfunction

    // The header holds the block index's low four bits, so block 16 of a 17-block telegram reads as 0.
    function bit fits(input record_t record, input expected_t block);
      logic [31:0] h;
      h = record.word[0];
      return field(h, 24, 22) == block.channel && h[27] == block.source && h[21] == block.mode
             && field(h, 18, 15) == block.block % 16 && !h[19] && block.hits == 0;
    endfunction

    // Every expected block that is not optional must be read exactly once, with its bytes,
    // CRC status, a plausible level and a first sample in range. Aborted records are counted
    // but not matched, and allowed only when allow_aborted is set.
    function void check_all(input bit allow_aborted);
      matched = 0;
      aborted = 0;
      duplicates = 0;
      residual_bad = 0;
      foreach (records[r]) begin
        logic [31:0] h;
        int found;
        h = records[r].word[0];
        // An aborted residual record is a search that framed noise and never closed it.
        if (h[19] && h[27]) begin
          residual_bad++;
          continue;
        end
        if (h[19]) begin
          aborted++;
          if (!allow_aborted)
            error($sformatf("unexpected aborted %s", describe(records[r])));
          continue;
        end
        // best candidate first: first sample in range and the same bytes, then either of them,
        // required blocks ahead of optional ones
        found = -1;
        for (int pass = 0; pass < 6 && found < 0; pass++)
          foreach (expected[e])
            if (found < 0 && fits(records[r], expected[e]) && expected[e].optional == pass[0]
                && ((pass / 2 == 2 && in_range(records[r], expected[e]))
                    || (pass / 2 == 1 && same_data(records[r], expected[e]))
                    || (same_data(records[r], expected[e]) && in_range(records[r], expected[e]))))
              found = e;
        // A residual record with a bad CRC where the model itself may fail is a failed decode,
        // not a wrong one.
        if (found >= 0 && h[27] && !h[20] && expected[found].optional && !same_data(records[r], expected[found])) begin
          residual_bad++;
          continue;
        end
        if (found < 0 && h[27] && live_copy(records[r])) begin
          duplicates++;
          continue;
        end

        // The residual demodulator may also frame the leftover of a cancelled telegram, which fails its CRC.
        if (found < 0 && h[27] && !h[20]) begin
          residual_bad++;
          continue;
        end
        if (found < 0) begin
          error($sformatf("%s matches no expected block", describe(records[r])));
          continue;
        end
        expected[found].hits++;
        matched++;
        check_one(records[r], expected[found]);
      end
      foreach (expected[e])
        if (expected[e].hits == 0 && !expected[e].optional && !missing_allowed)
          error($sformatf("%s: no record for ch %0d src %0d block %0d", expected[e].name, expected[e].channel,
                          expected[e].source, expected[e].block));
    endfunction

    function void check_one(input record_t record, input expected_t block);
      logic [31:0] h;
      int level;
      longint first;
      h = record.word[0];
      level = field(h, 7, 0);
      first = longint'(record.word[1]);
      if (field(h, 14, 10) != block.bytes)
        error($sformatf("%s: %s, expected %0d bytes", block.name, describe(record), block.bytes));
      else if (!same_data(record, block))
        error($sformatf("%s: %s has wrong data bytes", block.name, describe(record)));
      if (h[20] != block.crc_good)
        error($sformatf("%s: %s, expected CRC status %0d", block.name, describe(record), block.crc_good));
      if (level < block.level_lo || level > block.level_hi)
        error($sformatf("%s: %s, level outside %0d to %0d", block.name, describe(record), block.level_lo, block.level_hi));
      if (first < block.first_lo || first > block.first_hi)
        error($sformatf("%s: %s, first sample outside %0d to %0d", block.name, describe(record), block.first_lo,
                        block.first_hi));
      if (block.source) begin
        if (!group_lane.exists(block.group))
          group_lane[block.group] = field(h, 26, 25);
        else if (group_lane[block.group] != field(h, 26, 25))
          error($sformatf("%s: %s, its telegram's earlier blocks came from lane %0d", block.name, describe(record),
                          group_lane[block.group]));
      end
    endfunction

  endclass

endpackage
