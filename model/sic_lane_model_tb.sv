// Replays a lane trace through the fixed-point lane model and compares it word by word.
module sic_lane_model_tb;
  import sic_lane_model_pkg::*;

  // RECORD LAYOUT
  string fields[string] = '{
    "R": "cycle mode block bytes record start frac end rate freq phase amp",
    "B": "cycle payload total_chips last_span",
    "L": "cycle",
    "C": "cycle hold clear stale",
    "A": "cycle",
    "P": "cycle follow rq_valid count filled open_now resume_word res_active follow_limit live_limit searched acquired loop_valid loop_block loop_last loop_end last_span",
    "Q": "cycle count next_state rq_done pass_type plan_start plan_last pass_start_index pass_words write feed setup_kind regen acquire channel",
    "G": "cycle word edge_position chip_count",
    "W": "cycle word index window wave span wave_count clean feed excluded open_now live_limit resume_word res_active reported_valid reported_index count",
    "E": "cycle word quadrature in_phase timing carrier_delta trim_delta amp_delta edge_delta carrier trim amplitude adjust",
    "X": "cycle trim_only carrier_delta trim_delta amplitude_set carrier trim amplitude",
    "F": "cycle pass_type finished end_sample end_pos end_chip accumulator carrier trim amplitude",
    "V": "cycle index low high",
    "T": "cycle pass_start search",
    "M": "cycle channel address data sample_count",
    "D": "cycle address"
  };

  localparam int SETTLE_CYCLES = 8;          // records of a pass arrive up to this long after its end
  localparam int SHOWN = 12;

  lane_model model;
  int        file;
  string     path;
  int        dump;          // +wave_dump: every word that the model lands
  int        line_number;
  bit        failed;
  int        read_errors;
  int        mismatches[string];
  longint    compared[string];
  int        shown;
  longint    words_compared;
  int        passes_run;
  int        passes_skipped;
  int        passes_aborted;
  int        plans;
  int        stream_words;
  int        window_writes;
  int        ctx_loads;
  int        clears;
  longint    latency_sum[string];
  int        latency_count[string];
  int        latency_min[string];
  int        latency_max[string];

  // OPEN PASS
  typedef struct {
    longint    cycle;
    int        word;
    bit [31:0] index;
    bit [63:0] window;
    bit [63:0] wave;
    bit [3:0]  span;
    int        wave_count;
    bit [63:0] clean;
    bit        feed;
    bit        excluded;
    feed_input_t in;
  } landing_t;

  typedef struct {
    longint           cycle;
    int               word;
    int               quadrature;
    int               in_phase;
    int               timing;
    int               carrier_delta;
    int               trim_delta;
    int               amp_delta;
    int               edge_delta;
    bit [19:0]        carrier;
    int               trim;
    bit [11:0]        amplitude;
    int               adjust;
  } correction_t;

  typedef struct {
    bit [31:0] index;
    bit [31:0] low;
    bit [31:0] high;
  } stream_t;

  // WINDOW IMAGE
  // The words of each channel's window as the sample writes and the lane's write-backs leave
  // them, for the predicted schedule. The recorder writes the sample writes of the lane's own
  // channel alone, so a window is unknown again once the lane has been on another channel, and
  // after a gap in its sample count or a BIST hold.
  typedef struct {
    longint    cycle;
    int        channel;
    bit [8:0]  address;
    bit [63:0] data;
    bit [31:0] count;
  } sample_write_t;

  localparam longint LATER = 64'h7FFF_FFFF_FFFF_FFFF;

  bit [63:0]     image [8][512];
  bit            known [8][512];
  bit            count_known [8];
  bit [31:0]     last_count [8];
  sample_write_t waiting_writes[$];
  int            pass_channel;
  int            recording_channel = -1;
  longint        image_compared;

  function automatic void forget_window(int channel);
    for (int k = 0; k < 512; k++) begin
      known[channel][k] = 0;
    end
    count_known[channel] = 0;
  endfunction

  function automatic void follow_channel(int channel);
    if (channel != recording_channel) begin
      forget_window(channel);
      recording_channel = channel;
    end
  endfunction

  function automatic void take_sample_write(sample_write_t w);
    follow_channel(w.channel);
    if (count_known[w.channel] && w.count != last_count[w.channel] + 32'd4) begin
      forget_window(w.channel);
    end
    image[w.channel][w.address] = w.data;
    known[w.channel][w.address] = 1;
    count_known[w.channel] = 1;
    last_count[w.channel] = w.count;
  endfunction

  // A sample write takes the port in the cycle after its record, and a read sees every write
  // that the port granted before the read's own cycle
  function automatic void replay_window(word_result_t results[$]);
    int       next_read;
    int       next_write;
    bit [8:0] first_address;
    first_address = pass_choice.pass_start_index[10:2];
    next_read = 0;
    next_write = 0;
    forever begin
      longint sample_at;
      longint read_at;
      longint write_at;
      while (next_write < timing.write_access.size() && timing.write_access[next_write] < 0) begin
        next_write++;
      end
      sample_at = (waiting_writes.size() != 0) ? waiting_writes[0].cycle + 1 : LATER;
      read_at = (next_read < timing.read_access.size() && next_read < landings.size()) ? timing.read_access[next_read] : LATER;
      write_at = (next_write < timing.write_access.size() && next_write < results.size()) ? timing.write_access[next_write] : LATER;
      if (sample_at == LATER && read_at == LATER && write_at == LATER) begin
        break;
      end
      if (sample_at <= read_at && sample_at <= write_at) begin
        take_sample_write(waiting_writes.pop_front());
      end else if (read_at <= write_at) begin
        bit [8:0] address;
        address = first_address + 9'(next_read);
        if (known[pass_channel][address]) begin
          check("window_image", image[pass_channel][address], landings[next_read].window,
                $sformatf("cycle %0d word %0d", landings[next_read].cycle, next_read));
          image_compared++;
        end
        next_read++;
      end else begin
        bit [8:0] address;
        address = first_address + 9'(next_write);
        image[pass_channel][address] = results[next_write].clean;
        known[pass_channel][address] = 1;
        next_write++;
      end
    end
  endfunction

  longint       sample_writes[$];
  bit [8:0]     sample_addresses[$];
  longint       drop_cycles[$];
  bit [8:0]     drop_addresses[$];
  int           drops;
  bit           predicted_schedule;
  stream_timing timing = new();
  bit           pass_open;
  bit           pass_ended;
  longint       pass_end_cycle;
  longint       pass_cycle;
  choice_t      pass_choice;
  longint       gens[$];
  int           gen_positions[$];
  int           gen_chip_counts[$];
  landing_t     landings[$];
  correction_t  corrections[$];
  stream_t      stream[$];
  int           marks[$];
  bit           end_seen;
  int           end_finished;
  bit [15:0]    end_sample;
  int           end_pos;
  bit           end_chip;
  bit [19:0]    end_accumulator;
  bit           acquire_pending;
  acquire_result_t acquire_expected;
  int           loops_dump = 0;               // +loops_dump=FILE, passes and landed words for the loops chain

  // CHECKS
  function automatic void check(string field, longint expected, longint seen, string where);
    compared[field] = compared.exists(field) ? compared[field] + 1 : 1;
    if (expected != seen) begin
      mismatches[field] = mismatches.exists(field) ? mismatches[field] + 1 : 1;
      if (shown < SHOWN || mismatches[field] == 1) begin
        $display("MISMATCH %s at %s: model %0h, trace %0h", field, where, expected, seen);
        shown++;
      end
    end
  endfunction

  function automatic void error(string text);
    read_errors++;
    if (read_errors <= SHOWN) begin
      $display("TRACE ERROR line %0d: %s", line_number, text);
    end
  endfunction

  function automatic int token_count(string text);
    int count;
    bit in_token;
    count = 0;
    in_token = 0;
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] == " " || text[k] == "\n" || text[k] == "\t" || text[k] == "\r") begin
        in_token = 0;
      end else if (!in_token) begin
        in_token = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int field_count(string kind);
    return token_count(fields[kind]) + 1;
  endfunction

  function automatic void note_latency(string name, int effect, int word);
    int value;
    if (effect == NEVER) begin
      return;
    end
    value = effect - 2 * word;
    if (!latency_count.exists(name)) begin
      latency_sum[name] = 0;
      latency_count[name] = 0;
      latency_min[name] = value;
      latency_max[name] = value;
    end
    latency_sum[name] += value;
    latency_count[name]++;
    if (value < latency_min[name]) latency_min[name] = value;
    if (value > latency_max[name]) latency_max[name] = value;
  endfunction

  // PASS REPLAY
  function automatic void close_pass(bit aborted);
    word_result_t    results[$];
    finish_result_t  finish;
    acquire_result_t acquire_result;
    int              valid_words;
    int              next_stream;
    string           where;
    int              expected_marks[$];

    if (!pass_open) begin
      return;
    end
    pass_open = 0;
    model.gen_cycle = gens;
    model.land_cycle.delete();
    foreach (landings[k]) begin
      model.land_cycle.push_back(landings[k].cycle);
    end

    // stream timing from the pass's first cycle and the sample writes alone
    if (predicted_schedule) begin
      longint first;
      longint writes[$];
      first = pass_cycle + SETUP_CYCLES;
      while (sample_writes.size() > 1 && sample_writes[1] < first - 1) begin
        void'(sample_writes.pop_front());
        void'(sample_addresses.pop_front());
      end
      writes = sample_writes;
      timing.run(first, pass_choice.pass_words, pass_choice.acquire, pass_choice.write,
                 pass_choice.pass_start_index[10:2], writes, sample_addresses);
      check("drops", timing.drop_cycle.size(), drop_cycles.size(), $sformatf("pass at cycle %0d", pass_cycle));
      foreach (drop_cycles[k]) begin
        if (k < timing.drop_cycle.size()) begin
          check("drop_cycle", timing.drop_cycle[k], drop_cycles[k], $sformatf("pass at cycle %0d", pass_cycle));
          check("drop_address", timing.drop_address[k], drop_addresses[k], $sformatf("pass at cycle %0d", pass_cycle));
        end
      end
      check("lost_requests", 0, timing.lost_requests, $sformatf("pass at cycle %0d", pass_cycle));
      foreach (gens[k]) begin
        check("gen_cycle", (k < timing.gen_cycle.size()) ? timing.gen_cycle[k] : -1, gens[k],
              $sformatf("pass at cycle %0d word %0d", pass_cycle, k));
      end
      foreach (landings[k]) begin
        check("land_cycle", (k < timing.land_cycle.size()) ? timing.land_cycle[k] : -1, landings[k].cycle,
              $sformatf("pass at cycle %0d word %0d", pass_cycle, k));
      end
      model.gen_cycle = timing.gen_cycle;
      model.land_cycle = timing.land_cycle;
    end

    // words
    foreach (landings[k]) begin
      word_result_t result;
      where = $sformatf("cycle %0d word %0d", landings[k].cycle, k);
      check("word_order", k, landings[k].word, where);
      result = model.land(k, landings[k].window, landings[k].in);
      results.push_back(result);
      if (dump != 0) begin
        $fdisplay(dump, "W %0d %0d %0h %0h %016h %016h %0h %016h %0d %0d %0d", pass_cycle, k, result.index, landings[k].index,
                  landings[k].window, result.wave, result.span, result.clean, pass_choice.regen, pass_choice.pass_type,
                  pass_choice.write);
      end
      check("index", result.index, landings[k].index, where);
      check("wave", result.wave, landings[k].wave, where);
      check("span", result.span, landings[k].span, where);
      check("wave_ready", 1, landings[k].wave_count != 0, where);
      check("clean", result.clean, landings[k].clean, where);
      check("excluded", result.excluded, landings[k].excluded, where);
      check("feed", pass_choice.feed, landings[k].feed, where);
      words_compared++;
      if (result.corrected) begin
        note_latency("carrier", result.effect_carrier, k);
        note_latency("trim", result.effect_trim, k);
        note_latency("amplitude", result.effect_amplitude, k);
        note_latency("edge", result.effect_edge, k);
      end
    end
    if (loops_dump != 0) begin
      $fdisplay(loops_dump, "PASS %0d %0d %0d %0d %0d %0d", pass_cycle, pass_choice.pass_type, pass_choice.regen,
                pass_choice.write, pass_choice.acquire, results.size());
      foreach (results[k]) begin
        $fdisplay(loops_dump, "WORD %0d %h %h %h %h %0d %0d", results[k].index, landings[k].window, results[k].wave,
                  results[k].span, results[k].clean, results[k].corrected, results[k].word_valid);
      end
    end

    // timing state at each word's generation, once the pass's words are all made
    foreach (gens[k]) begin
      if (k < model.position_word.size()) begin
        where = $sformatf("cycle %0d word %0d", gens[k], k);
        check("edge_position", model.position_word[k], gen_positions[k], where);
        check("chip_count", model.chip_count_word[k], gen_chip_counts[k], where);
      end
    end
    if (!aborted) begin
      check("pass_words", pass_choice.pass_words, landings.size(), $sformatf("pass at cycle %0d", pass_cycle));
      check("gen_words", pass_choice.pass_words, gens.size(), $sformatf("pass at cycle %0d", pass_cycle));
    end

    if (predicted_schedule) begin
      replay_window(results);
    end

    // loop corrections
    begin
      int model_count;
      int index;
      model_count = 0;
      foreach (results[k]) begin
        if (results[k].corrected) begin
          model_count++;
        end
      end
      check("corrections", model_count, corrections.size(), $sformatf("pass at cycle %0d", pass_cycle));
      foreach (corrections[k]) begin
        correction_t c;
        word_result_t r;
        c = corrections[k];
        where = $sformatf("cycle %0d word %0d", c.cycle, c.word);
        if (c.word >= results.size() || !results[c.word].corrected) begin
          check("correction_word", 1, 0, where);
          continue;
        end
        r = results[c.word];
        check("quadrature", r.quadrature, c.quadrature, where);
        check("in_phase", r.in_phase, c.in_phase, where);
        check("timing", r.timing, c.timing, where);
        check("carrier_delta", r.carrier_delta, c.carrier_delta, where);
        check("trim_delta", r.trim_delta, c.trim_delta, where);
        check("amp_delta", r.amp_delta, c.amp_delta, where);
        check("edge_delta", r.edge_delta, c.edge_delta, where);
        check("carrier", r.carrier, c.carrier, where);
        check("trim", r.trim, c.trim, where);
        check("amplitude", r.amplitude, c.amplitude, where);
        check("adjust", model.adjust_of(c.word, r.edge_delta), c.adjust, where);
      end
    end

    // cleaned-word stream
    next_stream = 0;
    foreach (results[k]) begin
      if (results[k].word_valid) begin
        where = $sformatf("pass at cycle %0d word %0d", pass_cycle, k);
        if (next_stream >= stream.size()) begin
          check("stream_word", 1, 0, where);
        end else begin
          check("stream_index", results[k].index, stream[next_stream].index, where);
          check("stream_low", results[k].clean[31:0], stream[next_stream].low, where);
          check("stream_high", results[k].clean[63:32], stream[next_stream].high, where);
        end
        next_stream++;
        stream_words++;
      end
    end
    check("stream_words", next_stream, stream.size(), $sformatf("pass at cycle %0d", pass_cycle));

    // pass start and search marks, as {pass_start, search}
    if (pass_choice.pass_type == PASS_WINDOW) begin
      expected_marks = '{1, 3, 0};
    end else if (pass_choice.feed) begin
      expected_marks = '{2};
    end
    if (!aborted) begin
      check("marks", expected_marks.size(), marks.size(), $sformatf("pass at cycle %0d", pass_cycle));
      foreach (expected_marks[k]) begin
        if (k < marks.size()) begin
          check("mark", expected_marks[k], marks[k], $sformatf("pass at cycle %0d", pass_cycle));
        end
      end
    end

    // pass end
    if (aborted) begin
      passes_aborted++;
      return;
    end
    finish = model.finish_pass(acquire_result);
    where = $sformatf("pass end at cycle %0d", pass_end_cycle);
    if (!end_seen) begin
      check("finish_record", 1, 0, where);
    end else begin
      check("finished", finish.finished, end_finished, where);
      check("end_sample", finish.end_sample, end_sample, where);
      check("end_pos", finish.end_pos, end_pos, where);
      check("end_chip", finish.end_chip, end_chip, where);
      check("accumulator", finish.accumulator, end_accumulator, where);
    end
    if (acquire_result.valid) begin
      acquire_pending = 1;
      acquire_expected = acquire_result;
    end
  endfunction

  function automatic void open_pass(longint cycle, choice_t choice);
    pass_open = 1;
    pass_ended = 0;
    end_seen = 0;
    pass_cycle = cycle;
    pass_choice = choice;
    gens.delete();
    drop_cycles.delete();
    drop_addresses.delete();
    gen_positions.delete();
    gen_chip_counts.delete();
    landings.delete();
    corrections.delete();
    stream.delete();
    marks.delete();
  endfunction

  // A record outside the pass closes it once the pass has ended and settled
  function automatic void before_event(longint cycle, bit in_pass_allowed);
    if (!pass_open) begin
      return;
    end
    if (pass_ended && cycle >= pass_end_cycle + SETTLE_CYCLES) begin
      close_pass(0);
    end else if (!in_pass_allowed) begin
      error("a pass record is missing before the next plan");
      close_pass(1);
    end
  endfunction

  // RECORD PARSING
  function automatic void take_line(string line);
    string  kind;
    int     got;
    longint cycle;
    int     a [20];
    bit [127:0] wide [4];

    kind = line.substr(0, 0);
    if (kind == "#") begin
      return;
    end
    if (!fields.exists(kind) || (line.len() > 1 && line[1] != " ")) begin
      error($sformatf("unknown record: %s", line));
      return;
    end
    if (token_count(line) != field_count(kind)) begin
      error($sformatf("%0d fields where %s has %0d: %s", token_count(line) - 1, kind, field_count(kind) - 1, line));
      return;
    end

    case (kind)
      "R": begin
        got = $sscanf(line, "R %d %d %d %d %h %h %h %h %h %h %h %h", cycle, a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7],
                      a[8], a[9], a[10]);
        if (got != 12) begin
          error("unparsed R");
          return;
        end
        before_event(cycle, 1);
        if (pass_open && !pass_ended && pass_choice.regen) begin
          error("a request during a regenerating pass");
        end
        model.request(a[0], a[1], a[2], a[4], a[5], a[6], a[7], a[8], a[9], a[10]);
      end

      "B": begin
        got = $sscanf(line, "B %d %h %d %d", cycle, wide[0], a[0], a[1]);
        if (got != 4) begin
          error("unparsed B");
          return;
        end
        before_event(cycle, 1);
        model.readback(wide[0]);
        check("total_chips", model.total_chips, a[0], $sformatf("readback at cycle %0d", cycle));
        check("last_span", model.last_span, a[1], $sformatf("readback at cycle %0d", cycle));
      end

      "L": begin
        got = $sscanf(line, "L %d", cycle);
        if (got != 1) begin
          error("unparsed L");
          return;
        end
        before_event(cycle, 1);
        ctx_loads++;
      end

      "C": begin
        got = $sscanf(line, "C %d %d %d %d", cycle, a[0], a[1], a[2]);
        if (got != 4) begin
          error("unparsed C");
          return;
        end
        if (a[0] || a[1]) begin
          if (pass_open && !pass_ended) begin
            close_pass(1);
          end else begin
            before_event(cycle, 1);
            close_pass(0);
          end
          model.clear();
        end
        if (a[0]) begin
          for (int w = 0; w < 8; w++) begin
            forget_window(w);
          end
        end
        clears++;
      end

      "A": begin
        got = $sscanf(line, "A %d", cycle);
        if (got != 1) begin
          error("unparsed A");
          return;
        end
        before_event(cycle, 0);
        model.abandon();
      end

      "P": begin
        plan_input_t in;
        string where;
        got = $sscanf(line, "P %d %d %d %h %d %d %h %d %h %h %d %d %d %d %d %h %d", cycle, a[0], a[1], a[2], a[3], a[4], a[5],
                      a[6], a[7], a[8], a[9], a[10], a[11], a[12], a[13], a[14], a[15]);
        if (got != 17) begin
          error("unparsed P");
          return;
        end
        before_event(cycle, 0);
        plans++;
        where = $sformatf("plan at cycle %0d", cycle);
        check("rq_valid", model.rq_valid, a[1], where);
        check("follow", !model.rq_valid, a[0], where);
        check("searched", model.searched, a[9], where);
        check("acquired", model.acquired, a[10], where);
        check("loop_valid", model.loop_valid, a[11], where);
        if (model.loop_valid) begin
          check("loop_block", model.loop_block, a[12], where);
          check("loop_last", model.loop_last, a[13], where);
          check("loop_end", model.loop_end, a[14], where);
        end
        if (model.rq_valid) begin
          check("plan_last_span", model.last_span, a[15], where);
        end
        in.follow = a[0];
        in.count = a[2];
        in.filled = a[3];
        in.open_now = a[4];
        in.resume_word = a[5];
        in.res_active = a[6];
        in.follow_limit = a[7];
        in.live_limit = a[8];
        model.plan(in);
      end

      "Q": begin
        choice_t choice;
        string where;
        got = $sscanf(line, "Q %d %h %d %d %d %h %h %h %d %d %d %d %d %d %d", cycle, a[0], a[1], a[2], a[3], a[4], a[5], a[6],
                      a[7], a[8], a[9], a[10], a[11], a[12], a[13]);
        if (got != 15) begin
          error("unparsed Q");
          return;
        end
        before_event(cycle, 0);
        choice = model.choose(a[0]);
        where = $sformatf("choice at cycle %0d", cycle);
        check("pass_run", choice.run, a[1] == 3, where);
        check("rq_done", choice.rq_done, a[2], where);
        check("pass_type", int'(choice.pass_type), a[3], where);
        check("plan_start", choice.plan_start, a[4], where);
        check("plan_last", choice.plan_last, a[5], where);
        if (choice.run) begin
          check("pass_start_index", choice.pass_start_index, a[6], where);
          check("pass_words_plan", choice.pass_words, a[7], where);
          check("write", choice.write, a[8], where);
          check("feed_plan", choice.feed, a[9], where);
          check("setup_kind", choice.setup_kind, a[10], where);
          check("regen", choice.regen, a[11], where);
          check("acquire", choice.acquire, a[12], where);
          passes_run++;
          open_pass(cycle, choice);
          pass_channel = a[13];
          follow_channel(pass_channel);
        end else begin
          passes_skipped++;
        end
      end

      "G": begin
        got = $sscanf(line, "G %d %d %d %d", cycle, a[0], a[1], a[2]);
        if (got != 4) begin
          error("unparsed G");
          return;
        end
        if (!pass_open) begin
          error("a generated word outside a pass");
          return;
        end
        check("gen_order", gens.size(), a[0], $sformatf("cycle %0d", cycle));
        gens.push_back(cycle);
        gen_positions.push_back(a[1]);
        gen_chip_counts.push_back(a[2]);
      end

      "W": begin
        landing_t w;
        got = $sscanf(line, "W %d %d %h %h %h %h %d %h %d %d %d %h %h %d %h %h %h", w.cycle, w.word, w.index, wide[0], wide[1],
                      a[0], w.wave_count, wide[2], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8], a[9]);
        if (got != 17) begin
          error("unparsed W");
          return;
        end
        if (!pass_open) begin
          error("a landing outside a pass");
          return;
        end
        w.window = wide[0][63:0];
        w.wave = wide[1][63:0];
        w.span = a[0];
        w.clean = wide[2][63:0];
        w.feed = a[1];
        w.excluded = a[2];
        w.in.open_now = a[3];
        w.in.live_limit = a[4];
        w.in.resume_word = a[5];
        w.in.res_active = a[6];
        w.in.reported_valid = a[7];
        w.in.reported_index = a[8];
        w.in.count = a[9];
        landings.push_back(w);
      end

      "E": begin
        correction_t e;
        got = $sscanf(line, "E %d %d %d %d %d %d %d %d %d %h %d %h %d", e.cycle, e.word, e.quadrature, e.in_phase, e.timing,
                      e.carrier_delta, e.trim_delta, e.amp_delta, e.edge_delta, e.carrier, e.trim, e.amplitude, e.adjust);
        if (got != 13) begin
          error("unparsed E");
          return;
        end
        if (!pass_open) begin
          error("a loop correction outside a pass");
          return;
        end
        corrections.push_back(e);
      end

      "X": begin
        got = $sscanf(line, "X %d %d %d %d %h %h %d %h", cycle, a[0], a[1], a[2], a[3], a[4], a[5], a[6]);
        if (got != 8) begin
          error("unparsed X");
          return;
        end
        before_event(cycle, 1);
        if (pass_open && !pass_ended) begin
          error("an acquisition result inside a pass");
          return;
        end
        close_pass(0);
        begin
          string where;
          where = $sformatf("acquisition at cycle %0d", cycle);
          check("acquire_result", acquire_pending, 1, where);
          if (acquire_pending) begin
            check("acquire_trim_only", acquire_expected.trim_only, a[0], where);
            check("acquire_carrier_delta", acquire_expected.carrier_delta, a[1], where);
            check("acquire_trim_delta", acquire_expected.trim_delta, a[2], where);
            check("acquire_amplitude_set", acquire_expected.amplitude_set, a[3], where);
            check("acquire_carrier", acquire_expected.carrier, a[4], where);
            check("acquire_trim", acquire_expected.trim, a[5], where);
            check("acquire_amplitude", acquire_expected.amplitude, a[6], where);
          end
        end
        acquire_pending = 0;
      end

      "F": begin
        got = $sscanf(line, "F %d %d %d %h %d %d %h %h %d %h", cycle, a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8]);
        if (got != 10) begin
          error("unparsed F");
          return;
        end
        if (!pass_open || pass_ended) begin
          error("a pass end outside a pass");
          return;
        end
        check("finish_type", int'(pass_choice.pass_type), a[0], $sformatf("pass end at cycle %0d", cycle));
        pass_ended = 1;
        pass_end_cycle = cycle;
        end_seen = 1;
        end_finished = a[1];
        end_sample = a[2];
        end_pos = a[3];
        end_chip = a[4];
        end_accumulator = a[5];
      end

      "V": begin
        stream_t v;
        got = $sscanf(line, "V %d %h %h %h", cycle, v.index, v.low, v.high);
        if (got != 4) begin
          error("unparsed V");
          return;
        end
        if (!pass_open) begin
          error("a cleaned word outside a pass");
          return;
        end
        stream.push_back(v);
      end

      "T": begin
        got = $sscanf(line, "T %d %d %d", cycle, a[0], a[1]);
        if (got != 3) begin
          error("unparsed T");
          return;
        end
        if (!pass_open) begin
          error("a pass mark outside a pass");
          return;
        end
        marks.push_back(2 * a[0] + a[1]);
      end

      "M": begin
        got = $sscanf(line, "M %d %d %h %h %h", cycle, a[0], a[1], wide[0], a[2]);
        if (got != 5) begin
          error("unparsed M");
          return;
        end
        window_writes++;
        sample_writes.push_back(cycle);
        sample_addresses.push_back(a[1]);
        begin
          sample_write_t w;
          w.cycle = cycle;
          w.channel = a[0];
          w.address = a[1];
          w.data = wide[0][63:0];
          w.count = a[2];
          if (pass_open && predicted_schedule) begin
            waiting_writes.push_back(w);
          end else begin
            take_sample_write(w);
          end
        end
      end

      "D": begin
        got = $sscanf(line, "D %d %h", cycle, a[0]);
        if (got != 2) begin
          error("unparsed D");
          return;
        end
        if (!pass_open) begin
          error("a dropped write-back outside a pass");
          return;
        end
        drop_cycles.push_back(cycle);
        drop_addresses.push_back(a[0]);
        drops++;
      end

      default: begin
        error($sformatf("unknown record: %s", line));
      end
    endcase
  endfunction

  // HEADER
  function automatic void check_header(string first, string header[string]);
    int lane;
    if ($sscanf(first, "# lane_trace 1 lane %d", lane) != 1) begin
      error($sformatf("not a lane trace of format 1: %s", first));
    end
    foreach (fields[kind]) begin
      if (!header.exists(kind)) begin
        error($sformatf("the header has no field list for %s", kind));
      end else if (header[kind] != fields[kind]) begin
        error($sformatf("the field list of %s is '%s', expected '%s'", kind, header[kind], fields[kind]));
      end
    end
  endfunction

  initial begin
    replay();
    $finish;
  end

  task automatic replay();
    string line;
    string first;
    string header[string];
    bit    in_header;
    bit    ended;
    string schedule;
    string dump_path;

    model = new();
    if (!$value$plusargs("trace=%s", path)) begin
      $display("TRACE ERROR no +trace=FILE");
      $display("LANE MODEL FAIL");
      $fatal(1, "no trace to replay");
      return;
    end
    schedule = "traced";
    void'($value$plusargs("schedule=%s", schedule));
    if (schedule == "traced") begin
      model.traced_schedule = 1;
    end else if (schedule == "predicted") begin
      model.traced_schedule = 1;
      predicted_schedule = 1;
    end else if (schedule == "nominal") begin
      model.traced_schedule = 0;
    end else begin
      $display("TRACE ERROR unknown schedule %s", schedule);
      $display("LANE MODEL FAIL");
      $fatal(1, "no trace to replay");
      return;
    end
    void'($value$plusargs("latency_carrier=%d", model.latency_carrier));
    void'($value$plusargs("latency_trim=%d", model.latency_trim));
    void'($value$plusargs("latency_amplitude=%d", model.latency_amplitude));
    void'($value$plusargs("latency_edge=%d", model.latency_edge));
    if ($value$plusargs("loops_dump=%s", dump_path)) begin
      loops_dump = $fopen(dump_path, "w");
      if (loops_dump == 0) begin
        $display("TRACE ERROR cannot write %s", dump_path);
        $display("LANE MODEL FAIL");
        $fatal(1, "no loops dump");
        return;
      end
    end
    dump = 0;
    if ($value$plusargs("wave_dump=%s", line)) begin
      dump = $fopen(line, "w");
      if (dump == 0) begin
        $display("TRACE ERROR cannot write %s", line);
        $display("LANE MODEL FAIL");
        $fatal(1, "no wave dump");
        return;
      end
      $fdisplay(dump, "# W pass_cycle word index trace_index window wave span clean regen pass_type write");
    end

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("TRACE ERROR cannot read %s", path);
      $display("LANE MODEL FAIL");
      $fatal(1, "no trace to replay");
      return;
    end

    line_number = 0;
    in_header = 1;
    ended = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line_number == 1) begin
        first = line;
        continue;
      end
      if (in_header && line.len() > 4 && line.substr(0, 1) == "# " && line[3] == " ") begin
        header[line.substr(2, 2)] = line.substr(4, line.len() - 1);
        continue;
      end
      if (in_header) begin
        in_header = 0;
        check_header(first, header);
      end
      if (line.len() >= 5 && line.substr(0, 4) == "# end") begin
        ended = 1;
        continue;
      end
      if (ended) begin
        error("a record after the end line");
      end
      take_line(line);
    end
    $fclose(file);
    if (in_header) begin
      check_header(first, header);
      error("the trace holds no records");
    end
    if (!ended) begin
      error("the trace has no end line, so the run did not finish");
    end
    close_pass(!pass_ended);
    if (acquire_pending) begin
      check("acquire_result", 1, 0, "end of trace");
    end

    if (dump != 0) begin
      $fclose(dump);
    end

    // SUMMARY
    $display("trace %s, schedule %s, latencies in half-words carrier %0d trim %0d amplitude %0d edge %0d", path, schedule,
             model.latency_carrier, model.latency_trim, model.latency_amplitude, model.latency_edge);
    $display("records: %0d lines, %0d plans, %0d passes run, %0d not run, %0d cut by a clear, %0d ctx loads, %0d clears, %0d window writes",
             line_number, plans, passes_run, passes_skipped, passes_aborted, ctx_loads, clears, window_writes);
    $display("words compared %0d, cleaned words streamed %0d, write-backs dropped by the port %0d", words_compared,
             stream_words, drops);
    if (predicted_schedule) begin
      $display("window words read against the window image %0d", image_compared);
    end
    foreach (latency_count[name]) begin
      $display("latency %s: %0d to %0d half-words, mean %0.2f, over %0d corrections", name, latency_min[name],
               latency_max[name], real'(latency_sum[name]) / latency_count[name], latency_count[name]);
    end
    failed = (read_errors != 0);
    foreach (compared[field]) begin
      int count;
      count = mismatches.exists(field) ? mismatches[field] : 0;
      $display("field %-22s compared %8d mismatches %0d", field, compared[field], count);
      if (count != 0) begin
        failed = 1;
      end
    end
    if (words_compared == 0) begin
      $display("TRACE ERROR no word was compared");
      failed = 1;
    end
    $display("trace errors %0d", read_errors);
    if (model.edge_turn == 1) begin
      $display("edge turns %0d, %0d signed by another chip than the one whose end moves, %0.2f half-words ahead of the move, %0d with the chip two halves ahead",
               model.turns, model.turns_against, model.turns > 0 ? real'(model.turn_lead) / model.turns : 0.0,
               model.turns_against_two);
    end
    if (loops_dump != 0) begin
      $fclose(loops_dump);
    end
    $display("LANE MODEL %s", failed ? "FAIL" : "PASS");
    if (failed) begin
      $fatal(1, "lane model and trace differ");
    end
  endtask

endmodule
