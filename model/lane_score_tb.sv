// Scores the cases of one bench run as the bench does, with the chip's or a model's residual records.
module lane_score_tb;
  import wmbus_model_pkg::*;
  import girder_tb_pkg::*;
  import record_checker_pkg::*;

  localparam int SHOWN = 12;

  typedef struct {
    realtime     at;
    int          words;
    logic [31:0] word[6];
  } host_record_t;

  // One group of the score trace: the blocks that the bench expects for a case, and the records
  // that the host read group_end the next group
  typedef struct {
    realtime      start;
    expected_t    blocks[$];
    host_record_t records[$];
  } group_t;

  // What the run's log gives about a drawn case
  typedef struct {
    int number;
    int kind;
    bit weaker_first;
    bit stronger_mode;
    int stronger_l;
    bit weaker_mode;
    int weaker_l;
  } case_t;

  group_t          groups[$];
  host_record_t    model_records[$];
  case_t           cases[int];
  int              errors;
  int              line_number;
  string           reading;
  int unsigned     seed;
  scenario         air = new();
  longint unsigned draw_state;

  function automatic void error(string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("SCORE ERROR %s line %0d: %s", reading, line_number, text);
    end
  endfunction

  function automatic string strip(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r")) last--;
    return text.substr(0, last);
  endfunction

  function automatic int token_count(string text);
    int count;
    bit in_token;
    count = 0;
    in_token = 0;
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] == " " || text[k] == "\t") begin
        in_token = 0;
      end else if (!in_token) begin
        in_token = 1;
        count++;
      end
    end
    return count;
  endfunction

  // DRAWS
  // The bench's generator, so that the telegrams of a drawn case are built again from the seed
  function automatic longint unsigned draw_next();
    draw_state ^= draw_state >> 12;
    draw_state ^= draw_state << 25;
    draw_state ^= draw_state >> 27;
    return draw_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic void draw_start(input int unsigned draw_seed, input int number);
    draw_state = (longint'(draw_seed) << 24) ^ longint'(number) ^ 64'h9E3779B97F4A7C15;
    repeat (4)
      void'(draw_next());
  endfunction

  function automatic int draw_int(input int low, input int high);
    return low + int'((draw_next() >> 32) % longint'(high - low + 1));
  endfunction

  // The body seed is the ninth draw of a case, after its level, two frequencies, two phases,
  // two modes and its order
  function automatic tx_q_t case_telegrams(case_t c);
    int unsigned body_seed;
    tx_q_t       telegrams;
    wmbus_tx     stronger;
    wmbus_tx     weaker;
    draw_start(seed, c.number);
    repeat (8)
      void'(draw_next());
    body_seed = 32'(draw_int(1, 1 << 20));
    if (c.kind == 5) begin
      if (c.weaker_first) begin
        telegrams.push_back(air.make(MODE_T, 41, 311, 1.0, 0.0));
        telegrams.push_back(air.make(MODE_C, 26, 312, 1.0, 0.0));
      end else begin
        telegrams.push_back(air.make(MODE_C, 10, 321, 1.0, 0.0));
        telegrams.push_back(air.make(MODE_T, 41, 322, 1.0, 0.0));
        telegrams.push_back(air.make(MODE_C, 41, 323, 1.0, 0.0));
      end
    end else if (c.weaker_first) begin
      weaker = air.make(mode_e'(c.weaker_mode), c.weaker_l, body_seed, 1.0, 0.0);
      stronger = air.make(mode_e'(c.stronger_mode), c.stronger_l, body_seed + 1, 1.0, 0.0);
      telegrams = '{weaker, stronger};
    end else begin
      stronger = air.make(mode_e'(c.stronger_mode), c.stronger_l, body_seed, 1.0, 0.0);
      weaker = air.make(mode_e'(c.weaker_mode), c.weaker_l, body_seed + 1, 1.0, 0.0);
      telegrams = '{stronger, weaker};
    end
    return telegrams;
  endfunction

  // records of block b of a telegram as sent, with a good CRC, from either demodulator or from one
  function automatic int count_good(record_checker matcher, input int channel, input wmbus_tx tx, input int block,
                                    input int source = -1);
    byte_q_t data;
    int count;
    data = block_bytes(tx.telegram, block);
    count = 0;
    foreach (matcher.records[r]) begin
      logic [31:0] header;
      bit same;
      header = matcher.records[r].word[0];
      if (header[19] || !header[20] || int'(header[24:22]) != channel || header[21] != tx.mode || int'(header[18:15]) != block
          || int'(header[14:10]) != data.size() || (source >= 0 && header[27] != source))
        continue;
      same = 1'b1;
      foreach (data[k])
        if (matcher.records[r].word[2 + k / 4][8 * (k % 4) +: 8] !== data[k])
          same = 1'b0;
      if (same)
        count++;
    end
    return count;
  endfunction

  // SCORING
  // The chip's residual records of a group are replaced by the model's that close in the same
  // interval. Live records keep their order, and the residual records theirs, which is all that
  // the checker's matching and timestamp order depend on, since a record only meets blocks and
  // records of its own source there.
  function automatic record_checker fill(group_t group, bit use_model, realtime group_end, output int residual,
                                          output bit same);
    record_checker matcher;
    host_record_t  chip[$];
    host_record_t  model[$];
    matcher = new();
    foreach (group.blocks[k]) matcher.add_expected(group.blocks[k]);
    foreach (group.records[k]) begin
      if (group.records[k].word[0][27]) chip.push_back(group.records[k]);
      if (use_model && group.records[k].word[0][27]) continue;
      matcher.take(to_record(group.records[k]));
    end
    foreach (model_records[k]) begin
      if (model_records[k].at >= group.start && model_records[k].at < group_end) model.push_back(model_records[k]);
    end
    if (use_model) begin
      foreach (model[k]) matcher.take(to_record(model[k]));
    end

    // The model's residual records against the chip's, header, timestamp and the bytes they carry
    residual = use_model ? model.size() : chip.size();
    same = (chip.size() == model.size());
    foreach (chip[k]) begin
      if (k < model.size() && !same_record(chip[k], model[k])) same = 1'b0;
    end
    return matcher;
  endfunction

  function automatic bit same_record(host_record_t a, host_record_t b);
    int bytes;
    if (a.words != b.words || a.word[0] != b.word[0] || a.word[1] != b.word[1]) return 1'b0;
    bytes = a.word[0][19] ? 0 : int'(a.word[0][14:10]);
    for (int k = 0; k < bytes; k++) begin
      if (a.word[2 + k / 4][8 * (k % 4) +: 8] != b.word[2 + k / 4][8 * (k % 4) +: 8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic record_t to_record(host_record_t host);
    record_t record;
    record.at = host.at;
    record.words = host.words;
    for (int w = 0; w < 6; w++) record.word[w] = host.word[w];
    return record;
  endfunction

  function automatic void score_case(group_t group, realtime group_end, case_t c, bit use_model);
    record_checker matcher;
    tx_q_t         telegrams;
    string         read_text;
    bit            recovered;
    int            channel;
    int            aborted_limit;
    int            residual;
    bit            same;
    string         source;
    string         match_text;
    string         result;
    string         verdict;
    matcher = fill(group, use_model, group_end, residual, same);
    channel = c.number % 8;
    telegrams = case_telegrams(c);
    matcher.check_all(1'b1);
    aborted_limit = c.weaker_first ? 1 : 0;
    if (matcher.aborted > aborted_limit) matcher.errors.push_back("aborted");
    if (c.kind == 5 && telegrams.size() == 3)
      for (int b = 0; b < telegrams[0].block_total(); b++)
        if (matcher.count_block(channel, telegrams[0], b, -1) != 1) matcher.errors.push_back("R block");
    recovered = 1'b1;
    read_text = "";
    foreach (telegrams[k]) begin
      int read;
      read = 0;
      for (int b = 0; b < telegrams[k].block_total(); b++)
        if (count_good(matcher, channel, telegrams[k], b) > 0)
          read++;
      if (read < telegrams[k].block_total())
        recovered = 1'b0;
      read_text = {read_text, $sformatf(" %0d/%0d", read, telegrams[k].block_total())};
    end
    source = use_model ? "model" : "chip";
    match_text = same ? "as the chip's" : "not the chip's";
    result = recovered ? "recovered" : "partial";
    verdict = (matcher.errors.size() == 0) ? "pass" : "fail";
    $display("SCORE case %0d %s read%s, result %s %s, %0d checks failed, %0d residual records, %s", c.number, source,
             read_text, result, verdict, matcher.errors.size(), residual, match_text);

    // Each block's source, live before residual, in the order of the read
    if ($test$plusargs("block_marks")) begin
      string marks;
      marks = "";
      foreach (telegrams[k]) begin
        if (k > 0) marks = {marks, " |"};
        for (int b = 0; b < telegrams[k].block_total(); b++)
          marks = {marks, count_good(matcher, channel, telegrams[k], b, 0) > 0 ? " L"
                                : (count_good(matcher, channel, telegrams[k], b, 1) > 0 ? " R" : " -")};
      end
      $display("SCORE blocks case %0d %s:%s", c.number, source, marks);
    end
  endfunction

  // The sync_position collisions: geometry 0 on channel 0, geometry 1 on channel 2
  function automatic void score_sync(group_t group, realtime group_end, int geometry, bit use_model);
    record_checker matcher;
    wmbus_tx       stronger;
    wmbus_tx       weaker;
    string         marks;
    int            channel;
    int            residual;
    bit            same;
    string         source;
    string         match_text;
    matcher = fill(group, use_model, group_end, residual, same);
    channel = (geometry == 0) ? 0 : 2;
    stronger = air.make(MODE_T, 10, (geometry == 0) ? 21 : 401, 1.0, 0.0);
    weaker = air.make(MODE_T, (geometry == 0) ? 26 : 9, (geometry == 0) ? 22 : 402, 1.0, 0.0);
    matcher.check_all(1'b0);
    for (int b = 0; b < weaker.block_total(); b++)
      if (matcher.count_block(channel, weaker, b, -1) != 1) matcher.errors.push_back("weaker block");
    marks = "";
    for (int b = 0; b < stronger.block_total(); b++)
      marks = {marks, " ", block_mark(matcher, channel, stronger, b)};
    marks = {marks, " |"};
    for (int b = 0; b < weaker.block_total(); b++)
      marks = {marks, " ", block_mark(matcher, channel, weaker, b)};
    source = use_model ? "model" : "chip";
    match_text = same ? "as the chip's" : "not the chip's";
    $display("SCORE sync %0d %s blocks%s, %0d checks failed, %0d residual records, %s", geometry, source, marks,
             matcher.errors.size(), residual, match_text);
  endfunction

  function automatic string block_mark(record_checker matcher, int channel, wmbus_tx tx, int block);
    if (matcher.count_block(channel, tx, block, 0) > 0) return "L";
    if (matcher.count_block(channel, tx, block, 1) > 0) return "R";
    return "-";
  endfunction

  // INPUTS
  // The score trace's names have their spaces written as underscores
  function automatic string spaced(string text);
    string result;
    result = text;
    for (int k = 0; k < result.len(); k++) begin
      if (result[k] == "_") result[k] = " ";
    end
    return result;
  endfunction

  function automatic bit read_host(string line, output host_record_t record);
    real   at;
    string unit;
    int    got;
    got = $sscanf(line, "H %f %s %d %h %h %h %h %h %h", at, unit, record.words, record.word[0], record.word[1],
                  record.word[2], record.word[3], record.word[4], record.word[5]);
    record.at = at;
    return got == 9 && unit == "ns" && token_count(line) == 10 && record.words >= 2 && record.words <= 6;
  endfunction

  task automatic read_score_trace(string path);
    int    file;
    string line;
    bit    ended;
    reading = path;
    file = $fopen(path, "r");
    if (file == 0) begin
      error("cannot read the score trace");
      return;
    end
    line_number = 0;
    ended = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      line = strip(line);
      if (line_number == 1) begin
        if (line != "score_trace 1") error($sformatf("not a score trace of format 1: %s", line));
      end else if (line.len() >= 6 && line.substr(0, 5) == "fields") begin
        continue;
      end else if (line.len() >= 5 && line.substr(0, 4) == "# end") begin
        ended = 1;
      end else if (line.len() > 2 && line.substr(0, 1) == "N ") begin
        group_t group;
        real    at;
        string  unit;
        if ($sscanf(line, "N %f %s", at, unit) != 2 || unit != "ns" || token_count(line) != 3) error($sformatf("unparsed: %s", line));
        group.start = at;
        groups.push_back(group);
      end else if (line.len() > 2 && line.substr(0, 1) == "E ") begin
        expected_t    block;
        string        name;
        logic [127:0] data;
        int           a[12];
        if (groups.size() == 0) begin
          error("a block before the first group");
          continue;
        end
        if (token_count(line) != 15 || $sscanf(line, "E %s %d %d %d %d %d %d %h %d %d %d %d %d %d", name, a[0], a[1], a[2],
                                               a[3], a[4], a[5], data, block.first_lo, block.first_hi, a[6], a[7], a[8],
                                               a[9]) != 14) begin
          error($sformatf("unparsed: %s", line));
          continue;
        end
        block.name = spaced(name);
        block.channel = a[0];
        block.mode = a[1];
        block.source = a[2];
        block.block = a[3];
        block.bytes = a[4];
        block.crc_good = a[5];
        for (int j = 0; j < 16; j++) block.data[j] = data[8 * j +: 8];
        block.level_lo = a[6];
        block.level_hi = a[7];
        block.group = a[8];
        block.optional = a[9];
        groups[$].blocks.push_back(block);
      end else if (line.len() > 2 && line.substr(0, 1) == "H ") begin
        host_record_t record;
        if (!read_host(line, record)) begin
          error($sformatf("unparsed: %s", line));
          continue;
        end
        if (groups.size() == 0) begin
          error("a record before the first group");
          continue;
        end
        groups[$].records.push_back(record);
      end else begin
        error($sformatf("unparsed: %s", line));
      end
    end
    $fclose(file);
    if (!ended) error("no end line, so the run did not finish");
  endtask

  task automatic read_model_records(string path);
    int    file;
    string line;
    bit    ended;
    reading = path;
    file = $fopen(path, "r");
    if (file == 0) begin
      error("cannot read the model's records");
      return;
    end
    line_number = 0;
    ended = 0;
    while ($fgets(line, file) != 0) begin
      host_record_t record;
      string        unit;
      int           got;
      line_number++;
      line = strip(line);
      if (line == "# end") begin
        ended = 1;
      end else if (line.len() > 0 && line[0] == "#") begin
        continue;
      end else begin
        real at;
        got = $sscanf(line, "Z %f %d %h %h %h %h %h %h", at, record.words, record.word[0], record.word[1], record.word[2],
                      record.word[3], record.word[4], record.word[5]);
        record.at = at;
        if (got != 8 || token_count(line) != 9) begin
          error($sformatf("unparsed: %s", line));
          continue;
        end
        model_records.push_back(record);
      end
    end
    $fclose(file);
    if (!ended) error("no end line");
  endtask

  task automatic read_cases(string path);
    int    file;
    string line;
    reading = path;
    file = $fopen(path, "r");
    if (file == 0) begin
      error("cannot read the case list");
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      case_t c;
      int    a[7];
      line_number++;
      line = strip(line);
      if ($sscanf(line, "case %d %d %d %d %d %d %d", a[0], a[1], a[2], a[3], a[4], a[5], a[6]) != 7 || token_count(line) != 8) begin
        error($sformatf("unparsed: %s", line));
        continue;
      end
      c = '{a[0], a[1], a[2], a[3], a[4], a[5], a[6]};
      cases[c.number] = c;
    end
    $fclose(file);
  endtask

  // MAIN
  initial begin
    string score_path;
    string records_path;
    string cases_path;
    int    scored;
    if (!$value$plusargs("score=%s", score_path) || !$value$plusargs("cases=%s", cases_path)
        || !$value$plusargs("seed=%d", seed)) begin
      $display("SCORE ERROR +score, +cases and +seed name the score trace, the run's case list and its draw seed");
      $display("SCORE FAIL");
      $finish;
    end
    read_score_trace(score_path);
    read_cases(cases_path);
    if ($value$plusargs("records=%s", records_path)) read_model_records(records_path);

    scored = 0;
    foreach (groups[g]) begin
      realtime group_end;
      string   name;
      int      number;
      int      channel;
      group_end = (g + 1 < groups.size()) ? groups[g + 1].start : 1.0e18;
      // The bench's last clear leaves a group without blocks, which must hold no record either
      if (groups[g].blocks.size() == 0) begin
        if (groups[g].records.size() != 0) error($sformatf("group at %0.1f ns has records and no expected block", groups[g].start));
        continue;
      end
      name = groups[g].blocks[0].name;
      if ($sscanf(name, "case %d ch %d", number, channel) == 2) begin
        if (!cases.exists(number)) begin
          error($sformatf("case %0d is not in the case list", number));
          continue;
        end
        score_case(groups[g], group_end, cases[number], 1'b0);
        if (records_path != "") score_case(groups[g], group_end, cases[number], 1'b1);
        scored++;
      end else if ($sscanf(name, "sync position ch %d", channel) == 1) begin
        score_sync(groups[g], group_end, channel == 0 ? 0 : 1, 1'b0);
        if (records_path != "") score_sync(groups[g], group_end, channel == 0 ? 0 : 1, 1'b1);
        scored++;
      end else begin
        error($sformatf("group of unknown kind: %s", name));
      end
    end
    $display("SCORE %0d groups, %0d model records, %0d errors", scored, model_records.size(), errors);
    $display("SCORE %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
