// Records the bench's expected blocks and the records that the host reads, for scoring a model run.
module score_trace;

  int     file;
  int     expected_seen;
  int     records_seen;
  string  first_name;

  initial begin
    string path;
    file = 0;
    expected_seen = 0;
    records_seen = 0;
    first_name = "";
    if ($value$plusargs("score_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "score_trace: cannot write %s", path);
      end
      $fdisplay(file, "score_trace 1");
      $fdisplay(file, "fields N time");
      $fdisplay(file, "fields E name channel mode source block bytes crc_good data first_lo first_hi level_lo level_hi group optional");
      $fdisplay(file, "fields H time words word0 word1 word2 word3 word4 word5");
    end
  end

  function automatic string spaced_out(string text);
    string result;
    result = text;
    for (int k = 0; k < result.len(); k++) begin
      if (result[k] == " ") begin
        result[k] = "_";
      end
    end
    return result;
  endfunction

  // POLL
  // The bench clears the checker and predicts the next case in one time step, so a new list is
  // told apart from the old one by its first block's name as well as by its length.
  always @(posedge girder_tb.core_clk) begin
    if (file != 0) begin
      int expected_now;
      int records_now;
      expected_now = girder_tb.records.expected.size();
      records_now = girder_tb.records.records.size();

      if (expected_now < expected_seen || (expected_now > 0 && girder_tb.records.expected[0].name != first_name)) begin
        $fdisplay(file, "N %0t", $realtime);
        expected_seen = 0;
        first_name = expected_now > 0 ? girder_tb.records.expected[0].name : "";
      end
      for (int k = expected_seen; k < expected_now; k++) begin
        girder_tb_pkg::expected_t block;
        logic [127:0] data;
        block = girder_tb.records.expected[k];
        for (int j = 0; j < 16; j++) begin
          data[8 * j +: 8] = block.data[j];
        end
        $fdisplay(file, "E %s %0d %0d %0d %0d %0d %0d %032h %0d %0d %0d %0d %0d %0d", spaced_out(block.name), block.channel,
                  block.mode, block.source, block.block, block.bytes, block.crc_good, data, block.first_lo, block.first_hi,
                  block.level_lo, block.level_hi, block.group, block.optional);
      end
      expected_seen = expected_now;

      if (records_now < records_seen) begin
        records_seen = 0;
      end
      for (int k = records_seen; k < records_now; k++) begin
        girder_tb_pkg::record_t record;
        record = girder_tb.records.records[k];
        $fdisplay(file, "H %0t %0d %08h %08h %08h %08h %08h %08h", record.at, record.words, record.word[0], record.word[1],
                  record.word[2], record.word[3], record.word[4], record.word[5]);
      end
      records_seen = records_now;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "# end %0t", $realtime);
      $fclose(file);
    end
  end

endmodule

bind girder_tb score_trace u_score_trace ();
