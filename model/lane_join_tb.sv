// Runs the lane model and the residual demodulator's model closed loop on the traces of one bench run.
module lane_join_tb;
  import sic_lane_model_pkg::*;
  import dmd_pkg::*;
  import res_dmd_model_pkg::*;

  parameter int FIX_LATENCY = 6;
  parameter bit LAND_NEXT = 1'b0;
  parameter bit COMPENSATE = 1'b0;
  parameter bit SEARCH_GAINS = 1'b0;
  parameter bit RATE_TERM = 1'b1;
  parameter bit EXACT_LEVEL = 1'b0;
  parameter bit ROUND_LEVEL = 1'b1;
  parameter int RATE_SHIFT = 3;
  parameter int RATE_DEAD = 0;
  parameter int GEAR_STEPS = 0;
  parameter int GEAR_SHIFT = 4;

  localparam int SETTLE_CYCLES = 8;          // records of a pass arrive up to this long after its end
  localparam int SHOWN = 12;
  localparam int SEARCH_UP_CYCLES = 2;       // pass chosen to the search level's rise
  localparam int SEARCH_DOWN_CYCLES = 3;     // last landing to its fall

  // LANE RECORD LAYOUT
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

  string res_fields[$] = '{
    "fields in cycle rst_n hold channel word_valid pair_ahead word_index pass_start search ctx_load ctx clear fbw_ready fbw_resp fbw_resp_ok fb_open",
    "fields chip cycle index sample value pos period plus minus mag",
    "fields fix cycle tau rate fix_pos fix_period fix_lead",
    "fields load cycle loaded_pos loaded_level start_index start_stamp",
    "fields state cycle resume active",
    "fields fbw cycle op writer words offset mask data hold",
    "fields done cycle",
    "fields end cycle"
  };

  lane_model                   model;
  res_dmd_model #(.FIX_LATENCY(FIX_LATENCY), .LAND_NEXT(LAND_NEXT), .COMPENSATE(COMPENSATE), .SEARCH_GAINS(SEARCH_GAINS),
                  .RATE_TERM(RATE_TERM), .EXACT_LEVEL(EXACT_LEVEL), .ROUND_LEVEL(ROUND_LEVEL),
                  .RATE_SHIFT(RATE_SHIFT), .RATE_DEAD(RATE_DEAD),
                  .GEAR_STEPS(GEAR_STEPS), .GEAR_SHIFT(GEAR_SHIFT)) res;
  stream_timing                timing = new();

  string  lane_path;
  string  res_path;
  string  gate_path;
  string  run_name;
  int     file;
  int     line_number;
  string  reading;
  int     read_errors;
  int     mismatches[string];
  longint compared[string];
  int     shown;
  longint words_compared;
  int     passes_run;
  int     passes_skipped;
  int     passes_aborted;
  int     plans;
  int     stream_words;
  int     window_writes;
  real    period_ns;

  // OPEN PASS
  typedef struct {
    longint      cycle;
    int          word;
    bit [31:0]   index;
    bit [63:0]   window;
    bit [63:0]   wave;
    bit [3:0]    span;
    int          wave_count;
    bit [63:0]   clean;
    bit          feed;
    bit          excluded;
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
    longint    cycle;
    bit [31:0] index;
    bit [31:0] low;
    bit [31:0] high;
  } stream_t;

  typedef struct {
    longint cycle;
    int     value;                           // 2 * pass_start + search
  } mark_t;

  longint          sample_writes[$];
  bit [8:0]        sample_addresses[$];
  longint          drop_cycles[$];
  bit [8:0]        drop_addresses[$];
  bit              pass_open;
  bit              pass_ended;
  longint          pass_end_cycle;
  longint          pass_cycle;
  choice_t         pass_choice;
  bit              pass_traced;              // the trace holds the pass's own records
  bit              skip_traced;              // records of a traced pass that the model did not run
  longint          skip_tail_until = -1;
  int              passes_untraced;
  int              passes_unreplayed;
  longint          gens[$];
  int              gen_positions[$];
  int              gen_chip_counts[$];
  landing_t        landings[$];
  correction_t     corrections[$];
  stream_t         stream[$];
  mark_t           marks[$];
  mark_t           model_marks[$];
  bit              end_seen;
  int              end_finished;
  bit [15:0]       end_sample;
  int              end_pos;
  bit              end_chip;
  bit [19:0]       end_accumulator;
  bit              acquire_pending;
  acquire_result_t acquire_expected;
  int              pass_dump;                 // +pass_dump file, zero when not asked for

  // WINDOW
  // The lane's window as the joined model sees it: the recorded sample writes and the model's own
  // write-backs, in the order in which the port grants them. The recorder writes the sample writes
  // of the lane's own channel alone, so a channel's window is unknown again once the lane has been
  // on another channel, and after a gap in its sample count or a BIST hold. A word that is not
  // known is read from the trace.
  typedef enum int {
    WINDOW_SAMPLE,
    WINDOW_HOLD,
    WINDOW_CHANNEL                           // the lane's channel as a Q record names it
  } window_event_t;

  typedef struct {
    longint        cycle;
    window_event_t kind;
    int            channel;
    bit [8:0]      address;
    bit [63:0]     data;
    bit [31:0]     count;
  } window_write_t;

  window_write_t window_samples[$];
  window_write_t window_backs[$];
  bit [63:0]     image [8][512];
  bit            known [8][512];
  bit            count_known [8];
  bit [31:0]     last_count [8];
  int            recording_channel;
  int            pass_channel;
  longint        window_traced;
  bit            window_from_trace;

  // RESIDUAL SIDE
  typedef struct {
    longint     cycle;
    res_input_t value;
  } input_record_t;

  input_record_t res_inputs[$];
  chip_record_t  res_chips[$];
  fix_record_t   res_fixes[$];
  load_record_t  res_loads[$];
  state_record_t res_states[$];
  fbw_record_t   res_writes[$];
  longint        res_dones[$];
  longint        res_end;
  longint        gate_core[$];
  longint        gate_gated[$];

  // Stream to the residual model by gated cycle, as the lane model forms it
  bit [31:0]  feed_low[longint];
  bit [31:0]  feed_high[longint];
  bit [31:0]  feed_index[longint];
  bit         start_at[longint];
  bit         search_at[longint];
  longint     res_cycle;
  int         res_next;
  res_input_t res_base;
  bit [31:0]  stream_pair;
  bit [31:0]  stream_index;
  bit         stream_search;
  bit         traced_valid_before;
  bit         model_valid_before;
  int         state_cursor;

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

  // The per-cycle comparisons count into plain integers, and only a mismatch goes through check()
  typedef enum int {
    SEEN_VALID,
    SEEN_START,
    SEEN_SEARCH,
    SEEN_INDEX,
    SEEN_PAIR,
    SEEN_KINDS
  } seen_t;
  string  seen_names[SEEN_KINDS] = '{"res_word_valid", "res_pass_start", "res_search", "res_word_index", "res_pair_ahead"};
  longint seen_equal[SEEN_KINDS];

  function automatic void check_at(string field, longint expected, longint seen, longint cycle);
    if (expected == seen) begin
      compared[field] = compared.exists(field) ? compared[field] + 1 : 1;
    end else begin
      check(field, expected, seen, $sformatf("gated cycle %0d", cycle));
    end
  endfunction

  function automatic void check_seen(seen_t kind, longint expected, longint seen, longint cycle);
    if (expected == seen) begin
      seen_equal[kind]++;
    end else begin
      check(seen_names[kind], expected, seen, $sformatf("gated cycle %0d", cycle));
    end
  endfunction

  function automatic void error(string text);
    read_errors++;
    if (read_errors <= SHOWN) begin
      $display("TRACE ERROR %s line %0d: %s", reading, line_number, text);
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

  function automatic void split(string text, ref string tokens[$]);
    int first;
    tokens.delete();
    first = -1;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == " " || text[k] == "\t") begin
        if (first >= 0) tokens.push_back(text.substr(first, k - 1));
        first = -1;
      end else if (first < 0) begin
        first = k;
      end
    end
  endfunction

  function automatic string strip(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r")) last--;
    return text.substr(0, last);
  endfunction

  // GATED CLOCK
  // The lane's records count core cycles and the residual demodulator's count its gated clock.
  // Every cycle of a traced pass lies in a stretch in which the gate is open.
  function automatic longint gated(longint cycle);
    int low;
    int high;
    low = 0;
    high = gate_core.size() - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (gate_core[middle] <= cycle) low = middle;
      else high = middle - 1;
    end
    return cycle - gate_core[low] + gate_gated[low];
  endfunction

  function automatic longint core_of(longint gated_cycle);
    int low;
    int high;
    low = 0;
    high = gate_gated.size() - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (gate_gated[middle] <= gated_cycle) low = middle;
      else high = middle - 1;
    end
    return gated_cycle - gate_gated[low] + gate_core[low];
  endfunction

  function automatic void forget_window(int channel);
    for (int k = 0; k < 512; k++) known[channel][k] = 0;
    count_known[channel] = 0;
  endfunction

  // Every window write that the port grants before the given cycle. A sample write takes the
  // port in the cycle after its record.
  function automatic void window_until(longint cycle);
    forever begin
      bit take_sample;
      bit take_back;
      take_sample = window_samples.size() > 0 && window_samples[0].cycle + 1 < cycle;
      take_back = window_backs.size() > 0 && window_backs[0].cycle < cycle;
      if (take_sample && (!take_back || window_samples[0].cycle + 1 <= window_backs[0].cycle)) begin
        window_write_t w;
        w = window_samples.pop_front();
        if (w.kind == WINDOW_HOLD) begin
          for (int c = 0; c < 8; c++) forget_window(c);
          continue;
        end
        // A lane that comes back to a channel before that channel's next sample write would
        // otherwise read the words it left there
        if (w.channel != recording_channel) begin
          forget_window(w.channel);
          recording_channel = w.channel;
        end
        if (w.kind == WINDOW_CHANNEL) continue;
        if (count_known[w.channel] && w.count != last_count[w.channel] + 32'd4) forget_window(w.channel);
        image[w.channel][w.address] = w.data;
        known[w.channel][w.address] = 1;
        count_known[w.channel] = 1;
        last_count[w.channel] = w.count;
      end else if (take_back) begin
        window_write_t w;
        w = window_backs.pop_front();
        image[w.channel][w.address] = w.data;
        known[w.channel][w.address] = 1;
      end else begin
        break;
      end
    end
  endfunction

  function automatic bit [63:0] window_read(longint access, bit [8:0] address, bit [63:0] traced, string where);
    window_until(access);
    if (!known[pass_channel][address]) begin
      window_traced++;
      return traced;
    end
    check("window", image[pass_channel][address], traced, where);
    return window_from_trace ? traced : image[pass_channel][address];
  endfunction

  // RESIDUAL MODEL STEPS
  // The traced inputs hold the frame buffer's answers, the handover, clears and holds. The words,
  // their index, the pass start and the search level come from the lane model instead, and where
  // the residual demodulator reads them they are compared with the trace.
  function automatic void res_step_to(longint last);
    while (res_cycle <= last && res_cycle < res_end) begin
      res_input_t in;
      res_input_t traced;
      longint     x;
      x = res_cycle;
      while (res_next < res_inputs.size() && res_inputs[res_next].cycle <= x) begin
        res_base = res_inputs[res_next].value;
        res_next++;
      end
      traced = res_base;
      in = res_base;
      in.word_valid = feed_low.exists(x);
      if (feed_low.exists(x)) begin
        stream_pair = feed_low[x];
        stream_index = feed_index[x];
        feed_low.delete(x);
        feed_index.delete(x);
      end else if (feed_high.exists(x)) begin
        stream_pair = feed_high[x];
        feed_high.delete(x);
      end
      in.pair_ahead = stream_pair;
      in.word_index = stream_index;
      in.pass_start = start_at.exists(x);
      start_at.delete(x);
      if (search_at.exists(x)) begin
        stream_search = search_at[x];
        search_at.delete(x);
      end
      in.search = stream_search;

      check_seen(SEEN_VALID, in.word_valid, traced.word_valid, x);
      check_seen(SEEN_START, in.pass_start, traced.pass_start, x);
      check_seen(SEEN_SEARCH, in.search, traced.search, x);
      if (in.word_valid || traced.word_valid) begin
        check_seen(SEEN_INDEX, in.word_index, traced.word_index, x);
      end
      if (in.word_valid || traced.word_valid || model_valid_before || traced_valid_before) begin
        check_seen(SEEN_PAIR, in.pair_ahead, traced.pair_ahead, x);
      end
      model_valid_before = in.word_valid;
      traced_valid_before = traced.word_valid;

      res.step(in);
      res_cycle++;
    end
  endfunction

  // The lane registers the resume index and reads active as it is
  function automatic void res_view(longint cycle, output bit [15:0] resume_word, output bit active);
    longint g;
    g = gated(cycle);
    res_step_to(g);
    while (state_cursor + 1 < res.states.size() && res.states[state_cursor + 1].cycle <= g - 1) state_cursor++;
    resume_word = {res.states[state_cursor].resume[15:2], 2'b00};
    while (state_cursor + 1 < res.states.size() && res.states[state_cursor + 1].cycle <= g) state_cursor++;
    active = res.states[state_cursor].active;
  endfunction

  // HANDOVER TO THE NEXT BLOCK
  // +handover_passed=next moves a traced handover that points at a block the live demodulator has
  // already passed to the start of the block after it, where the reference model hands over. That
  // block's leading edge is taken from the passed block's request, its start plus its span's chips
  // at its rate. The passed block has been cancelled by then, so decoding it again finds no telegram.
  typedef struct {
    bit        mode;
    bit [4:0]  block;
    bit [4:0]  bytes;
    bit [15:0] start;
    bit [11:0] frac;
    bit [15:0] rate;
  } passed_request_t;

  passed_request_t passed_requests[$];
  bit              handover_next;

  function automatic void passed_read(string path);
    int    in;
    string line;
    in = $fopen(path, "r");
    while (in != 0 && $fgets(line, in) != 0) begin
      passed_request_t r;
      longint          cycle;
      int              mode;
      int              block;
      int              bytes;
      int              record;
      int              span_end;
      if (line.len() < 2 || line.substr(0, 1) != "R ") continue;
      if ($sscanf(line, "R %d %d %d %d %h %h %h %h %h", cycle, mode, block, bytes, record, r.start, r.frac, span_end,
                  r.rate) != 9) continue;
      r.mode = mode[0];
      r.block = block[4:0];
      r.bytes = bytes[4:0];
      passed_requests.push_back(r);
    end
    if (in != 0) $fclose(in);
  endfunction

  function automatic bit [CTX_W-1:0] handover_moved(bit [CTX_W-1:0] raw);
    handover_t h;
    handover_t moved;
    h = handover_t'(raw);
    if (!h.recorded || h.block + 5'd1 >= h.blocks) return raw;
    for (int k = passed_requests.size() - 1; k >= 0; k--) begin
      passed_request_t r;
      bit [15:0]       behind;
      longint          chips;
      longint          leading;
      r = passed_requests[k];
      behind = h.edge_index[15:0] - r.start;
      if (r.block != h.block || behind >= 16'd512) continue;
      chips = ((r.block == 5'd0) ? (r.mode ? 64 : 48) : 0) + (longint'(r.bytes) + 2) * (r.mode ? 8 : 12);
      leading = (longint'(h.edge_index) - longint'(behind)) * 4096 + longint'(r.frac) + chips * longint'(r.rate);
      moved = h;
      moved.recorded = 1'b0;
      moved.state = TEL_DATA;
      moved.block = h.block + 5'd1;
      moved.edge_index = 32'(leading >> 12);
      moved.edge_frac = POS_FRAC'((leading & 4095) << (POS_FRAC - 12));
      moved.period = PERIOD_W'(longint'(r.rate) << (POS_FRAC - 12));
      $display("HANDOVER MOVED block %0d at %0d to block %0d at %0d", h.block, h.edge_index, moved.block, moved.edge_index);
      return CTX_W'(moved);
    end
    return raw;
  endfunction

  // EDGE HOLD
  // +edge_hold=DIR holds the edge step of every landed word that overlaps a range of DIR/NAME.txt,
  // one line "channel first last" per range in the channel's sample index. +edge_hold_power=SHIFT
  // holds it instead while the residual over the pass's last +edge_hold_window words exceeds the
  // regenerated wave shifted right by SHIFT, each summed as |I| + |Q| over the span's samples.
  // +edge_hold_shift=N divides a held word's edge step by 2^N instead of setting it to zero.
  // A word's own samples are not in its decision, because its error is formed as it lands.
  typedef struct {
    int     channel;
    longint first;
    longint last;
  } hold_range_t;

  hold_range_t hold_ranges[$];
  bit          hold_by_range;
  int          hold_shift = -1;
  int          hold_window = 4;
  int          hold_residual[$];
  int          hold_wave[$];
  bit          hold_open;
  bit [31:0]   hold_first;
  bit [31:0]   hold_last;
  int          held_words;
  int          held_spans;

  function automatic void hold_read(string folder);
    int    in;
    string line;
    string path;
    path = {folder, "/", run_name, ".txt"};
    in = $fopen(path, "r");
    if (in == 0) begin
      $display("TRACE ERROR no edge hold ranges in %s", path);
      read_errors++;
      return;
    end
    while ($fgets(line, in)) begin
      hold_range_t range;
      if (line.len() <= 1 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", range.channel, range.first, range.last) != 3) begin
        $display("TRACE ERROR %s: unreadable range %s", path, line);
        read_errors++;
        continue;
      end
      hold_ranges.push_back(range);
    end
    $fclose(in);
  endfunction

  function automatic bit hold_word(int word, bit [31:0] index);
    int residual;
    int wave;
    if (hold_by_range) begin
      foreach (hold_ranges[r]) begin
        if (hold_ranges[r].channel == pass_channel && longint'(index) + 3 >= hold_ranges[r].first
            && longint'(index) <= hold_ranges[r].last) begin
          return 1;
        end
      end
      return 0;
    end
    if (hold_shift < 0) begin
      return 0;
    end
    residual = 0;
    wave = 0;
    for (int k = word - hold_window; k < word; k++) begin
      if (k >= 0) begin
        residual += hold_residual[k];
        wave += hold_wave[k];
      end
    end
    return (wave != 0) && ((residual << hold_shift) > wave);
  endfunction

  function automatic int magnitude(bit [15:0] sample);
    int i;
    int q;
    i = int'(signed'(sample[15:8]));
    q = int'(signed'(sample[7:0]));
    return ((i < 0) ? -i : i) + ((q < 0) ? -q : q);
  endfunction

  // Held words are reported as spans of sample indices, one HOLD line per span
  function automatic void hold_note(word_result_t result, bit held);
    int residual;
    int wave;
    residual = 0;
    wave = 0;
    for (int j = 0; j < 4 && result.corrected; j++) begin
      if (result.span[j]) begin
        residual += magnitude(result.clean[16 * j +: 16]);
        wave += magnitude(result.wave[16 * j +: 16]);
      end
    end
    hold_residual.push_back(residual);
    hold_wave.push_back(wave);
    if (held && result.corrected) begin
      held_words++;
      if (!hold_open) hold_first = result.index;
      hold_open = 1;
      hold_last = result.index + 32'd3;
    end else if (hold_open && result.corrected) begin
      hold_close();
    end
  endfunction

  function automatic void hold_close();
    if (hold_open) begin
      $display("HOLD %0d %0d %0d %0d", pass_channel, hold_first, hold_last, int'(pass_choice.pass_type));
      held_spans++;
    end
    hold_open = 0;
  endfunction

  function automatic void hold_end();
    hold_close();
    hold_residual.delete();
    hold_wave.delete();
  endfunction

  // PASS REPLAY
  function automatic void close_pass(bit aborted);
    word_result_t    results[$];
    finish_result_t  finish;
    acquire_result_t acquire_result;
    int              next_stream;
    int              words;
    string           where;
    longint          first;
    longint          writes[$];

    if (!pass_open) begin
      return;
    end
    pass_open = 0;

    // stream timing from the pass's first cycle and the sample writes alone
    first = pass_cycle + SETUP_CYCLES;
    while (sample_writes.size() > 1 && sample_writes[1] < first - 1) begin
      void'(sample_writes.pop_front());
      void'(sample_addresses.pop_front());
    end
    writes = sample_writes;
    timing.run(first, pass_choice.pass_words, pass_choice.acquire, pass_choice.write,
               pass_choice.pass_start_index[10:2], writes, sample_addresses);
    if (pass_traced) check("drops", timing.drop_cycle.size(), drop_cycles.size(), $sformatf("pass at cycle %0d", pass_cycle));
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

    // words, with the residual demodulator's state as the lane sees it at each landing
    words = aborted ? landings.size() : pass_choice.pass_words;
    if (words > timing.land_cycle.size()) words = timing.land_cycle.size();
    for (int k = 0; k < words; k++) begin
      word_result_t result;
      feed_input_t  in;
      longint       land;
      bit [63:0]    window;
      land = timing.land_cycle[k];
      where = $sformatf("cycle %0d word %0d", land, k);
      if (pass_traced && k >= landings.size()) begin
        check("landing", 1, 0, where);
        break;
      end

      // A follow pass that only the model runs reads no limit, report or count of its own
      if (!pass_traced) begin
        in = '{default: '0};
        res_view(land, in.resume_word, in.res_active);
        window_until(timing.read_access[k]);
        if (!known[pass_channel][9'(pass_choice.pass_start_index[10:2] + k)]) begin
          error($sformatf("the model's own pass at cycle %0d reads word %0d, which no recorded write has reached",
                          pass_cycle, k));
          break;
        end
        window = image[pass_channel][9'(pass_choice.pass_start_index[10:2] + k)];
        model.edge_hold = hold_word(k, pass_choice.pass_start_index + 32'(4 * k));
        result = model.land(k, window, in);
        hold_note(result, model.edge_hold);
        results.push_back(result);
        if (result.word_valid) begin
          longint g;
          g = gated(land) + 1;
          feed_low[g] = result.clean[31:0];
          feed_high[g + 1] = result.clean[63:32];
          feed_index[g] = result.index;
        end
        continue;
      end
      in = landings[k].in;
      res_view(land, in.resume_word, in.res_active);
      check("resume_word", in.resume_word, landings[k].in.resume_word, where);
      check("res_active", in.res_active, landings[k].in.res_active, where);
      check("word_order", k, landings[k].word, where);
      window = window_read(timing.read_access[k], 9'(pass_choice.pass_start_index[10:2] + k), landings[k].window, where);
      model.edge_hold = hold_word(k, pass_choice.pass_start_index + 32'(4 * k));
      result = model.land(k, window, in);
      hold_note(result, model.edge_hold);
      results.push_back(result);
      if (pass_dump != 0) begin
        $fdisplay(pass_dump, "W %0d %0d %0d %h %0d %0d %h %0d %h %h %0d %h", pass_cycle, land, pass_channel, result.index[15:0],
                  result.excluded, result.word_valid, result.clean, landings[k].excluded, landings[k].clean, result.wave,
                  in.res_active, in.resume_word);
      end
      if (pass_choice.write && k < timing.write_access.size() && timing.write_access[k] >= 0) begin
        window_backs.push_back('{timing.write_access[k], WINDOW_SAMPLE, pass_channel, result.index[10:2], result.clean, 32'd0});
      end
      check("index", result.index, landings[k].index, where);
      check("wave", result.wave, landings[k].wave, where);
      check("span", result.span, landings[k].span, where);
      check("clean", result.clean, landings[k].clean, where);
      check("excluded", result.excluded, landings[k].excluded, where);
      check("feed", pass_choice.feed, landings[k].feed, where);
      words_compared++;
      if (result.word_valid) begin
        longint g;
        g = gated(land) + 1;
        feed_low[g] = result.clean[31:0];
        feed_high[g + 1] = result.clean[63:32];
        feed_index[g] = result.index;
      end
      if (pass_choice.pass_type == PASS_WINDOW && k == pass_choice.pass_words - 1) begin
        search_at[gated(land + SEARCH_DOWN_CYCLES)] = 1'b0;
        model_marks.push_back('{land + SEARCH_DOWN_CYCLES, 0});
      end
    end
    hold_end();
    model.edge_hold = 0;
    foreach (gens[k]) begin
      if (k < model.position_word.size()) begin
        where = $sformatf("cycle %0d word %0d", gens[k], k);
        check("edge_position", model.position_word[k], gen_positions[k], where);
        check("chip_count", model.chip_count_word[k], gen_chip_counts[k], where);
      end
    end
    if (!aborted && pass_traced) begin
      check("pass_words", pass_choice.pass_words, landings.size(), $sformatf("pass at cycle %0d", pass_cycle));
    end
    if (!pass_traced) begin
      passes_untraced++;
      finish = model.finish_pass(acquire_result);
      return;
    end

    // loop corrections
    begin
      int model_count;
      model_count = 0;
      foreach (results[k]) begin
        if (results[k].corrected) model_count++;
      end
      check("corrections", model_count, corrections.size(), $sformatf("pass at cycle %0d", pass_cycle));
      foreach (corrections[k]) begin
        correction_t  c;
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
          check("stream_cycle", timing.land_cycle[k] + 1, stream[next_stream].cycle, where);
          check("stream_index", results[k].index, stream[next_stream].index, where);
          check("stream_low", results[k].clean[31:0], stream[next_stream].low, where);
          check("stream_high", results[k].clean[63:32], stream[next_stream].high, where);
        end
        next_stream++;
        stream_words++;
      end
    end
    check("stream_words", next_stream, stream.size(), $sformatf("pass at cycle %0d", pass_cycle));

    // pass start and search level against the trace, cycle and value
    if (!aborted) begin
      check("marks", model_marks.size(), marks.size(), $sformatf("pass at cycle %0d", pass_cycle));
      foreach (model_marks[k]) begin
        if (k < marks.size()) begin
          check("mark", model_marks[k].value, marks[k].value, $sformatf("pass at cycle %0d", pass_cycle));
          check("mark_cycle", model_marks[k].cycle, marks[k].cycle, $sformatf("pass at cycle %0d", pass_cycle));
        end
      end
    end

    if (aborted) begin
      passes_aborted++;
      return;
    end
    if (pass_dump != 0) begin
      $fdisplay(pass_dump, "P %0d %0d %0d type %0d feed %0d first %h words %0d block %0d start %h frac %h end %h rate %h chips %0d last %0d finished %0d end_sample %h trace %0d %h",
                pass_cycle, gated(pass_cycle), pass_channel, pass_choice.pass_type, pass_choice.feed, pass_choice.pass_start_index[15:0],
                pass_choice.pass_words, model.rq_block, model.rq_start, model.rq_frac, model.rq_end, model.rq_rate,
                model.total_chips, model.last_span, model.finished, model.end_sample, end_finished, end_sample);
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
    pass_traced = 1;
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
    model_marks.delete();
    if (choice.pass_type == PASS_WINDOW) begin
      search_at[gated(cycle + SEARCH_UP_CYCLES)] = 1'b1;
      model_marks.push_back('{cycle + SEARCH_UP_CYCLES, 1});
    end
    if (choice.feed) begin
      start_at[gated(cycle + SETUP_CYCLES)] = 1'b1;
      model_marks.push_back('{cycle + SETUP_CYCLES, (choice.pass_type == PASS_WINDOW) ? 3 : 2});
    end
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

  // IDLE STATE
  // The stepping stays two cycles behind the record being read, because the recorder labels some
  // records a cycle before it writes them. Every timer here counts gated cycles.
  localparam longint FAR = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     RETRY_CYCLES = 256;     // choice of a follow pass to the next idle decision
  localparam int     NEXT_WAIT_CYCLES = 2048;
  localparam int     HANDOVER_SETTLE = 3;
  localparam int     SAMPLE_COUNT_DELAY = 0;   // the count input changes in the cycle of the write record

  bit     plan_self;
  bit     plan_decide;                       // the model also runs the follow plans it predicts
  longint plan_at;
  longint choose_at;
  longint untraced_close_at;
  longint idle_cycle;                        // next gated cycle to step
  longint idle_from;                         // the idle state holds from idle_from to busy_from
  longint busy_from;
  longint abandon_cycle;                     // loop state dropped from this cycle
  longint request_on;
  longint request_off;
  longint done_cycle;
  longint load_cycle;
  longint next_wait_end;
  longint retry_end;
  longint finish_cycle;
  bit     finish_regen;
  bit     tail_pending;
  bit     stale_now;
  bit     predict_hold;
  int     input_cursor;
  bit     open_history [3];                  // open flag of the lane's channel at g, g - 1, g - 2
  bit     wipe_now;
  bit [31:0] count_history [4];              // sample count at g, g - 1, g - 2, g - 3
  bit     count_seen [4];
  bit     open_word_known;
  int     input_channel;
  int     plans_uncounted;
  bit [15:0] open_word;
  bit [15:0] limit_follow;
  bit [15:0] limit_live;
  longint model_follow_plans[$];
  longint traced_follow_plans[$];
  longint model_abandons[$];
  longint traced_abandons[$];
  longint model_stales[$];
  longint traced_stales[$];
  typedef struct {
    longint    cycle;
    bit [31:0] count;
    bit        open_now;
    bit [15:0] follow_limit;
    bit [15:0] live_limit;
  } plan_check_t;

  plan_check_t plan_checks[$];
  longint count_writes[$];
  bit [31:0] count_values[$];

  function automatic void idle_reset();
    idle_cycle = 0;
    plan_at = -1;
    choose_at = -1;
    idle_from = 0;
    busy_from = FAR;
    abandon_cycle = -1;
    request_on = FAR;
    request_off = 0;
    done_cycle = -1;
    load_cycle = -FAR;
    next_wait_end = 0;
    retry_end = 0;
    finish_cycle = -1;
    finish_regen = 0;
    tail_pending = 0;
    stale_now = 0;
    predict_hold = 0;
    input_cursor = 0;
    foreach (open_history[k]) open_history[k] = 0;
    foreach (count_history[k]) count_history[k] = 0;
    foreach (count_seen[k]) count_seen[k] = 0;
    open_word_known = 0;
    input_channel = -1;
    plans_uncounted = 0;
  endfunction

  // A record written while the gate is shut, such as a sample write, takes effect at the next
  // gated edge
  function automatic longint gated_at(longint cycle);
    int low;
    int high;
    low = 0;
    high = gate_core.size() - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (gate_core[middle] <= cycle) low = middle;
      else high = middle - 1;
    end
    if (low + 1 < gate_core.size() && cycle - gate_core[low] + gate_gated[low] > gate_gated[low + 1]) begin
      return gate_gated[low + 1];
    end
    return cycle - gate_core[low] + gate_gated[low];
  endfunction

  function automatic bit request_valid(longint g);
    return g >= request_on && (request_off <= request_on || g < request_off);
  endfunction

  // Takes the residual trace's inputs and the sample writes in force at gated cycle g
  function automatic void idle_inputs(longint g);
    res_input_t in;
    while (input_cursor + 1 < res_inputs.size() && res_inputs[input_cursor + 1].cycle <= g) input_cursor++;
    in = res_inputs[input_cursor].value;
    open_history[2] = open_history[1];
    open_history[1] = open_history[0];
    open_history[0] = in.fb_open[{1'b0, in.channel}];
    wipe_now = in.hold || (in.clear && !stale_now);
    for (int k = 3; k > 0; k--) begin
      count_history[k] = count_history[k - 1];
      count_seen[k] = count_seen[k - 1];
    end

    // The recorder writes the sample writes of the lane's channel alone, so another channel's
    // count is known only from its first write
    if (in.channel != input_channel) count_seen[0] = 0;
    input_channel = in.channel;
    while (count_writes.size() > 0 && count_writes[0] <= g) begin
      count_history[0] = count_values.pop_front();
      count_seen[0] = 1;
      void'(count_writes.pop_front());
    end
  endfunction

  // One cycle of the idle state. The values are those during gated cycle g, and the registers
  // then take their values for the next cycle.
  function automatic void idle_step(longint g);
    bit        open_now;
    bit        open_before;
    bit        idle;
    bit        valid;
    bit        active;
    bit        loop_open;
    bit [15:0] resume_word;
    bit [31:0] count;
    bit [15:0] oldest;
    bit [15:0] word_opened;
    bit        handover;
    bit        tail_next;
    bit        stale_next;

    idle_inputs(g);
    if (abandon_cycle >= 0 && g >= abandon_cycle) begin
      model.abandon();
      abandon_cycle = -1;
      predict_hold = 0;
    end
    open_now = open_history[1];
    open_before = open_history[2];
    count = count_history[1];
    oldest = {count[15:2], 2'b00} - 16'd4 - 16'(4 * (WINDOW_WORDS - 1));
    limit_follow = {count_history[2][15:2], 2'b00} - 16'd4 - 16'(4 * HEADER_WORDS);
    limit_live = open_word - 16'(4 * (HEADER_WORDS + 1));
    handover = (g > load_cycle && g <= load_cycle + HANDOVER_SETTLE);
    valid = request_valid(g);
    idle = g >= idle_from && g < busy_from;
    loop_open = model.loop_valid && !model.loop_last;

    // traced plan inputs at this cycle
    while (plan_checks.size() > 0 && gated_at(plan_checks[0].cycle) <= g) begin
      plan_check_t c;
      string       where;
      c = plan_checks.pop_front();
      where = $sformatf("plan at cycle %0d", c.cycle);
      if (gated_at(c.cycle) == g) begin
        check("idle_open_now", open_now, c.open_now, where);
        if (count_seen[1]) check("idle_count_word", count[15:2], c.count[15:2], where);
        if (count_seen[2]) check("idle_follow_limit", limit_follow, c.follow_limit, where);
        if (open_now && open_word_known) check("idle_live_limit", limit_live, c.live_limit, where);
        if (!count_seen[2] || (open_now && !open_word_known)) plans_uncounted++;
      end
    end

    if (plan_decide && g == plan_at) idle_own_plan(open_now, limit_follow, limit_live);
    if (plan_decide && g == choose_at) idle_own_choice(g, count);

    // registers for the next cycle
    word_opened = (open_now && !open_before) ? {count[15:2], 2'b00} : open_word;
    tail_next = open_now ? 1'b0 : tail_pending;
    if (finish_regen && g == finish_cycle) begin
      res_view(core_of(g), resume_word, active);
      tail_next = model.last_span && !active;
    end
    stale_next = 0;
    if (!wipe_now && !stale_now && idle && !valid && !handover) begin
      res_view(core_of(g), resume_word, active);
      stale_next = active && earlier(resume_word, oldest);
      if (stale_next) model_stales.push_back(core_of(g) + 1);
    end

    // decision
    if (wipe_now) begin
      next_wait_end = g + 1;
      retry_end = g + 1;
      request_off = g + 1;
      idle_from = g + 1;
      busy_from = FAR;
      predict_hold = 0;
      tail_next = 0;
    end else if (idle && g != done_cycle && !handover && !valid && !predict_hold) begin
      if (loop_open && !open_now && !open_before && g >= next_wait_end) begin
        model_abandons.push_back(core_of(g));
        predict_hold = 1;
      end else if (!stale_now && g >= next_wait_end && g >= retry_end && !open_before) begin
        res_view(core_of(g), resume_word, active);
        if (active || tail_pending) begin
          model_follow_plans.push_back(core_of(g) + 1);
          predict_hold = 1;
          if (plan_decide) begin
            plan_at = g + 1;
            choose_at = g + 2;
            busy_from = g + 1;
          end
        end
      end
    end
    if (open_before && !open_now && !wipe_now) next_wait_end = g + NEXT_WAIT_CYCLES;
    if (open_now && !open_before) open_word_known = count_seen[1];
    open_word = word_opened;
    tail_pending = tail_next;
    stale_now = stale_next;
  endfunction

  // A follow plan of the model's own, with the inputs that the idle state holds
  function automatic void idle_own_plan(bit open_now, bit [15:0] follow_limit, bit [15:0] live_limit);
    plan_input_t in;
    longint      cycle;
    cycle = core_of(plan_at);
    if (!count_seen[1]) error($sformatf("the model plans at cycle %0d before the channel's count is known", cycle));
    in.follow = 1;
    in.count = count_history[1];
    in.filled = 0;
    in.open_now = open_now;
    in.follow_limit = follow_limit;
    in.live_limit = live_limit;
    res_view(cycle, in.resume_word, in.res_active);
    model.plan(in);
    plans++;
  endfunction

  function automatic void idle_own_choice(longint g, bit [31:0] count);
    choice_t choice;
    longint  cycle;
    cycle = core_of(g);
    choice = model.choose(count);
    retry_end = g + RETRY_CYCLES;
    predict_hold = 0;
    if (!choice.run) begin
      passes_skipped++;
      idle_from = g + 1;
      busy_from = FAR;
      return;
    end
    window_samples.push_back('{cycle, WINDOW_CHANNEL, input_channel, 9'd0, 64'd0, 32'd0});
    passes_run++;
    pass_channel = input_channel;
    open_pass(cycle, choice);
    pass_traced = 0;
    untraced_close_at = cycle + SETUP_CYCLES + 3 * choice.pass_words + 64 + SETTLE_CYCLES;
  endfunction

  // The model's own pass ends two cycles after its last landing
  function automatic void idle_close_own(longint cycle);
    if (!plan_decide || !pass_open || pass_traced || cycle < untraced_close_at) return;
    close_pass(0);
    idle_finish(timing.land_cycle[timing.land_cycle.size() - 1] + 2, PASS_FOLLOW);
  endfunction

  // Steps the idle state up to two cycles before a record, and never into a pass whose words the
  // residual model has not yet taken
  function automatic void idle_until(longint cycle);
    longint last;
    if (!plan_self || res_inputs.size() == 0) return;
    last = gated_at(cycle) - 2;
    while (idle_cycle <= last && !pass_open) begin
      idle_step(idle_cycle);
      idle_cycle++;
    end
  endfunction

  // Traced events that the idle state takes as inputs, or that end a prediction
  function automatic void idle_plan(longint cycle, bit follow, bit [31:0] count, bit open_now, bit [15:0] follow_limit,
                                    bit [15:0] live_limit);
    if (!plan_self) return;
    if (follow) traced_follow_plans.push_back(cycle);
    plan_checks.push_back('{cycle, count, open_now, follow_limit, live_limit});
    busy_from = gated_at(cycle);
    predict_hold = 0;
  endfunction

  function automatic void idle_request(longint cycle);
    if (!plan_self) return;
    request_on = gated_at(cycle) + 1;
  endfunction

  function automatic void idle_load(longint cycle);
    if (!plan_self) return;
    load_cycle = gated_at(cycle);
  endfunction

  function automatic void idle_sample(longint cycle, bit [31:0] count);
    if (!plan_self) return;
    count_writes.push_back(gated_at(cycle) + SAMPLE_COUNT_DELAY);
    count_values.push_back(count);
  endfunction

  function automatic void idle_choice(longint cycle, bit run, pass_t pass_type, bit done);
    if (!plan_self) return;
    predict_hold = 0;
    if (!run) begin
      idle_from = gated_at(cycle) + 1;
      busy_from = FAR;
    end
    if (pass_type == PASS_FOLLOW) retry_end = gated_at(cycle) + RETRY_CYCLES;
    if (done) begin
      done_cycle = gated_at(cycle) + 1;
      request_off = done_cycle + 1;
    end
  endfunction

  function automatic void idle_finish(longint cycle, pass_t pass_type);
    longint g;
    if (!plan_self) return;
    g = gated_at(cycle);
    idle_from = g + 1;
    busy_from = FAR;
    predict_hold = 0;
    finish_cycle = g;
    finish_regen = (pass_type == PASS_WINDOW || pass_type == PASS_BLOCK);
    if (finish_regen) begin
      next_wait_end = g + NEXT_WAIT_CYCLES;
      done_cycle = g + 1;
      request_off = done_cycle + 1;
    end else begin
      tail_pending = 0;
    end
  endfunction

  // In the lane the loop state goes in the cycle after the decision, which the stepping may not
  // yet have reached
  function automatic void idle_abandon(longint cycle);
    traced_abandons.push_back(cycle);
    abandon_cycle = gated_at(cycle) + 1;
  endfunction

  // Each predicted cycle against the traced one, in order
  function automatic void idle_compare(string field, longint predicted[$], longint traced[$]);
    check({field, "s"}, predicted.size(), traced.size(), "end");
    foreach (traced[k]) begin
      if (k < predicted.size()) check({field, "_cycle"}, predicted[k], traced[k], $sformatf("traced at cycle %0d", traced[k]));
    end
  endfunction

  // LANE RECORDS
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
    if (token_count(line) != token_count(fields[kind]) + 1) begin
      error($sformatf("%0d fields where %s has %0d: %s", token_count(line) - 1, kind, token_count(fields[kind]), line));
      return;
    end

    // Records of a traced follow pass that the model did not run, with the cleaned words that
    // follow its end record
    if (skip_traced || skip_tail_until >= 0) begin
      if ((kind == "G" || kind == "W" || kind == "E" || kind == "V" || kind == "T" || kind == "D" || kind == "F")
          && $sscanf(line, "%s %d", kind, cycle) == 2 && (skip_traced || cycle <= skip_tail_until)) begin
        if (kind == "F") begin
          skip_traced = 0;
          skip_tail_until = cycle + SETTLE_CYCLES;
        end
        return;
      end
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
        idle_request(cycle);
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
        idle_load(cycle);
      end

      "C": begin
        got = $sscanf(line, "C %d %d %d %d", cycle, a[0], a[1], a[2]);
        if (got != 4) begin
          error("unparsed C");
          return;
        end
        if (plan_self && a[2]) traced_stales.push_back(cycle);
        if (a[0] || a[1]) begin
          if (pass_open && !pass_ended) begin
            close_pass(1);
          end else begin
            before_event(cycle, 1);
            close_pass(0);
          end
          model.clear();
          if (a[0]) window_samples.push_back('{cycle, WINDOW_HOLD, 0, 9'd0, 64'd0, 32'd0});
        end
      end

      "A": begin
        got = $sscanf(line, "A %d", cycle);
        if (got != 1) begin
          error("unparsed A");
          return;
        end
        before_event(cycle, 0);
        if (plan_self) begin
          idle_abandon(cycle);
        end else begin
          model.abandon();
        end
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
        if (plan_decide && a[0]) begin
          before_event(cycle, 1);
          idle_until(cycle + 2);
          traced_follow_plans.push_back(cycle);
          plan_checks.push_back('{cycle, a[2], a[4], a[7], a[8]});
          return;
        end
        before_event(cycle, 0);
        if (plan_self && abandon_cycle >= 0 && gated_at(cycle) >= abandon_cycle) begin
          model.abandon();
          abandon_cycle = -1;
        end
        idle_plan(cycle, a[0], a[2], a[4], a[7], a[8]);
        plans++;
        where = $sformatf("plan at cycle %0d", cycle);
        check("rq_valid", model.rq_valid, a[1], where);
        check("searched", model.searched, a[9], where);
        check("acquired", model.acquired, a[10], where);
        check("loop_valid", model.loop_valid, a[11], where);
        in.follow = a[0];
        in.count = a[2];
        in.filled = a[3];
        in.open_now = a[4];
        in.follow_limit = a[7];
        in.live_limit = a[8];
        res_view(cycle, in.resume_word, in.res_active);
        check("plan_resume_word", in.resume_word, a[5], where);
        check("plan_res_active", in.res_active, a[6], where);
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
        if (plan_decide && a[3] == int'(PASS_FOLLOW)) begin
          before_event(cycle, 1);
          idle_until(cycle + 2);
          if (pass_open && !pass_traced && pass_cycle == cycle) begin
            where = $sformatf("choice at cycle %0d", cycle);
            pass_traced = 1;
            check("pass_run", 1, a[1] == 3, where);
            check("plan_start", pass_choice.plan_start, a[4], where);
            check("plan_last", pass_choice.plan_last, a[5], where);
            check("pass_start_index", pass_choice.pass_start_index, a[6], where);
            check("pass_words_plan", pass_choice.pass_words, a[7], where);
          end else if (a[1] == 3) begin
            skip_traced = 1;
            passes_unreplayed++;
          end
          return;
        end
        before_event(cycle, 0);
        window_samples.push_back('{cycle, WINDOW_CHANNEL, a[13], 9'd0, 64'd0, 32'd0});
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
          passes_run++;
          pass_channel = a[13];
          open_pass(cycle, choice);
        end else begin
          passes_skipped++;
        end
        idle_choice(cycle, choice.run, choice.pass_type, choice.rq_done);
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
          error("a correction outside a pass");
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
        pass_ended = 1;
        pass_end_cycle = cycle;
        idle_finish(cycle, pass_t'(a[0]));
        end_seen = 1;
        end_finished = a[1];
        end_sample = a[2];
        end_pos = a[3];
        end_chip = a[4];
        end_accumulator = a[5];
      end

      "V": begin
        stream_t v;
        got = $sscanf(line, "V %d %h %h %h", v.cycle, v.index, v.low, v.high);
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
        marks.push_back('{cycle, 2 * a[0] + a[1]});
      end

      "M": begin
        got = $sscanf(line, "M %d %d %h %h %h", cycle, a[0], a[1], wide[0], a[2]);
        if (got != 5) begin
          error("unparsed M");
          return;
        end
        window_writes++;
        idle_sample(cycle, a[2]);
        sample_writes.push_back(cycle);
        sample_addresses.push_back(a[1]);
        window_samples.push_back('{cycle, WINDOW_SAMPLE, a[0], 9'(a[1]), wide[0][63:0], 32'(a[2])});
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
      end

      default: begin
        error($sformatf("unknown record: %s", line));
      end
    endcase
  endfunction

  // RESIDUAL TRACE
  // A field is hexadecimal digits only, and its value must fit its width
  function automatic bit read_field(string token, int width, output logic [127:0] value);
    value = '0;
    if (token.len() == 0 || token.len() > (width + 3) / 4) return 1'b0;
    foreach (token[k]) begin
      if (!((token[k] >= "0" && token[k] <= "9") || (token[k] >= "a" && token[k] <= "f"))) return 1'b0;
    end
    void'($sscanf(token, "%h", value));
    return (value >> width) == 0;
  endfunction

  function automatic bit read_cycle(string token, output longint cycle);
    cycle = 0;
    if (token.len() == 0 || token.len() > 18) return 1'b0;
    foreach (token[k]) if (token[k] < "0" || token[k] > "9") return 1'b0;
    void'($sscanf(token, "%d", cycle));
    return 1'b1;
  endfunction

  function automatic void read_res_record(string text);
    string         tokens[$];
    int            widths[$];
    longint        cycle;
    logic [127:0]  value [16];
    input_record_t record;
    split(text, tokens);
    if (tokens.size() == 0) begin
      error("empty line");
      return;
    end
    case (tokens[0])
      "in":    widths = '{1, 1, 3, 1, 32, 32, 1, 1, 1, CTX_W, 1, 1, 1, 1, 16};
      "chip":  widths = '{32, 1, 1, POS_W, PERIOD_W, LEVEL_W, LEVEL_W, MAG_W};
      "fix":   widths = '{TAU_W, POS_W, POS_W, POS_W, LEAD_W};
      "load":  widths = '{POS_W, LEVEL_W, 32, 32};
      "state": widths = '{32, 1};
      "fbw":   widths = '{2, 4, 3, 3, 4, 32, 1};
      "done", "end": widths = {};
      default: begin
        error($sformatf("unknown record kind '%s'", tokens[0]));
        return;
      end
    endcase
    if (tokens.size() != widths.size() + 2) begin
      error($sformatf("%s record with %0d fields, not %0d", tokens[0], tokens.size() - 1, widths.size() + 1));
      return;
    end
    if (!read_cycle(tokens[1], cycle)) begin
      error($sformatf("%s record with the cycle '%s'", tokens[0], tokens[1]));
      return;
    end
    foreach (widths[k]) begin
      if (!read_field(tokens[k + 2], widths[k], value[k])) begin
        error($sformatf("%s record with '%s' as field %0d, not a %0d-bit hexadecimal value", tokens[0], tokens[k + 2],
                        k + 2, widths[k]));
        return;
      end
    end
    case (tokens[0])
      "in": begin
        if (res_inputs.size() > 0 && cycle <= res_inputs[$].cycle) error("input records out of order");
        record.cycle = cycle;
        record.value = '{rst_n: value[0][0], hold: value[1][0], channel: value[2][2:0], word_valid: value[3][0],
                         pair_ahead: value[4][31:0], word_index: value[5][31:0], pass_start: value[6][0],
                         search: value[7][0], ctx_load: value[8][0], ctx: value[9][CTX_W-1:0], clear: value[10][0],
                         fbw_ready: value[11][0], fbw_resp: value[12][0], fbw_resp_ok: value[13][0],
                         fb_open: value[14][15:0]};
        if (handover_next && record.value.ctx_load) record.value.ctx = handover_moved(record.value.ctx);
        res_inputs.push_back(record);
      end
      "chip": res_chips.push_back('{cycle, value[0][31:0], value[1][0], value[2][0], value[3][POS_W-1:0],
                                    value[4][PERIOD_W-1:0], value[5][LEVEL_W-1:0], value[6][LEVEL_W-1:0],
                                    value[7][MAG_W-1:0], '0, 1'b0, '0});
      "fix": res_fixes.push_back('{cycle, value[0][TAU_W-1:0], value[1][POS_W-1:0], value[2][POS_W-1:0],
                                   value[3][POS_W-1:0], value[4][LEAD_W-1:0]});
      "load": res_loads.push_back('{cycle, value[0][POS_W-1:0], value[1][LEVEL_W-1:0], value[2][31:0], value[3][31:0]});
      "state": res_states.push_back('{cycle, value[0][31:0], value[1][0]});
      "fbw": res_writes.push_back('{cycle, value[0][1:0], value[1][3:0], value[2][2:0], value[3][2:0], value[4][3:0],
                                    value[5][31:0], value[6][0]});
      "done": res_dones.push_back(cycle);
      default: res_end = cycle;
    endcase
  endfunction

  task automatic read_res_trace();
    string text;
    int    version;
    int    lane;
    int    ctx_width;
    reading = res_path;
    file = $fopen(res_path, "r");
    if (file == 0) begin
      $display("TRACE ERROR cannot read %s", res_path);
      read_errors++;
      return;
    end
    line_number = 1;
    if ($fgets(text, file) == 0 || $sscanf(text, "res_trace %d lane %d ctx_w %d", version, lane, ctx_width) != 3) begin
      error("no header");
      $fclose(file);
      return;
    end
    if (version != 1 || ctx_width != CTX_W) error($sformatf("version %0d, ctx_w %0d", version, ctx_width));
    foreach (res_fields[k]) begin
      line_number++;
      if ($fgets(text, file) == 0 || strip(text) != res_fields[k]) begin
        error($sformatf("field line differs from '%s'", res_fields[k]));
      end
    end
    res_end = -1;
    while ($fgets(text, file) != 0) begin
      line_number++;
      if (res_end >= 0) error("record after the end record");
      read_res_record(strip(text));
    end
    $fclose(file);
    if (res_end < 0) error("no end record");
    if (res_inputs.size() == 0 || res_inputs[0].cycle != 0) error("no input record for cycle 0");
  endtask

  task automatic read_gate_trace();
    string  text;
    longint core;
    longint gated_cycle;
    bit     ended;
    reading = gate_path;
    file = $fopen(gate_path, "r");
    if (file == 0) begin
      $display("TRACE ERROR cannot read %s", gate_path);
      read_errors++;
      return;
    end
    line_number = 0;
    ended = 0;
    while ($fgets(text, file) != 0) begin
      line_number++;
      text = strip(text);
      if (line_number == 1) begin
        if (text != "# gate_trace 1 lane 0") error($sformatf("not a gate trace of lane 0: %s", text));
      end else if (text.len() >= 5 && text.substr(0, 4) == "# end") begin
        ended = 1;
      end else if (text.len() > 0 && text[0] == "#") begin
        continue;
      end else if ($sscanf(text, "K %d %d", core, gated_cycle) == 2 && token_count(text) == 3) begin
        if (gate_core.size() > 0 && (core <= gate_core[$] || gated_cycle <= gate_gated[$])) error("records out of order");
        gate_core.push_back(core);
        gate_gated.push_back(gated_cycle);
      end else begin
        error($sformatf("unparsed: %s", text));
      end
    end
    $fclose(file);
    if (!ended) error("no end line");
    if (gate_core.size() == 0 || gate_core[0] != 0) error("no record for cycle 0");
  endtask

  // RESIDUAL RECORDS
  `define FIELD(KIND, NAME, T, M) check_at({KIND, "_", NAME}, M, T, t.cycle)

  function automatic void compare_res();
    int count;
    // A correction formed in the last traced cycle is written by the recorder one cycle later, past its end
    while (res.fixes.size() > 0 && res.fixes[$].cycle >= res_end - 1) void'(res.fixes.pop_back());
    check("chip_count", res.chips.size(), res_chips.size(), "end");
    count = (res.chips.size() < res_chips.size()) ? res.chips.size() : res_chips.size();
    for (int k = 0; k < count; k++) begin
      chip_record_t t;
      chip_record_t m;
      t = res_chips[k];
      m = res.chips[k];
      `FIELD("chip", "cycle", t.cycle, m.cycle);
      `FIELD("chip", "index", t.index, m.index);
      `FIELD("chip", "value", t.value, m.value);
      `FIELD("chip", "pos", t.pos, m.pos);
      `FIELD("chip", "period", t.period, m.period);
      `FIELD("chip", "plus", t.plus, m.plus);
      `FIELD("chip", "minus", t.minus, m.minus);
      `FIELD("chip", "mag", t.mag, m.mag);
    end
    check("fix_count", res.fixes.size(), res_fixes.size(), "end");
    count = (res.fixes.size() < res_fixes.size()) ? res.fixes.size() : res_fixes.size();
    for (int k = 0; k < count; k++) begin
      fix_record_t t;
      fix_record_t m;
      t = res_fixes[k];
      m = res.fixes[k];
      `FIELD("fix", "cycle", t.cycle, m.cycle);
      `FIELD("fix", "tau", t.tau, m.tau);
      `FIELD("fix", "rate", t.rate, m.rate);
      `FIELD("fix", "fix_pos", t.fix_pos, m.fix_pos);
      `FIELD("fix", "fix_period", t.fix_period, m.fix_period);
      `FIELD("fix", "fix_lead", t.fix_lead, m.fix_lead);
    end
    check("load_count", res.loads.size(), res_loads.size(), "end");
    count = (res.loads.size() < res_loads.size()) ? res.loads.size() : res_loads.size();
    for (int k = 0; k < count; k++) begin
      load_record_t t;
      load_record_t m;
      t = res_loads[k];
      m = res.loads[k];
      `FIELD("load", "cycle", t.cycle, m.cycle);
      `FIELD("load", "loaded_pos", t.loaded_pos, m.loaded_pos);
      `FIELD("load", "loaded_level", t.loaded_level, m.loaded_level);
      `FIELD("load", "start_index", t.start_index, m.start_index);
      `FIELD("load", "start_stamp", t.start_stamp, m.start_stamp);
    end
    check("state_count", res.states.size(), res_states.size(), "end");
    count = (res.states.size() < res_states.size()) ? res.states.size() : res_states.size();
    for (int k = 0; k < count; k++) begin
      state_record_t t;
      state_record_t m;
      t = res_states[k];
      m = res.states[k];
      `FIELD("state", "cycle", t.cycle, m.cycle);
      `FIELD("state", "resume", t.resume, m.resume);
      `FIELD("state", "active", t.active, m.active);
    end
    check("fbw_count", res.writes.size(), res_writes.size(), "end");
    count = (res.writes.size() < res_writes.size()) ? res.writes.size() : res_writes.size();
    for (int k = 0; k < count; k++) begin
      fbw_record_t t;
      fbw_record_t m;
      t = res_writes[k];
      m = res.writes[k];
      `FIELD("fbw", "cycle", t.cycle, m.cycle);
      `FIELD("fbw", "op", t.op, m.op);
      `FIELD("fbw", "writer", t.writer, m.writer);
      `FIELD("fbw", "words", t.words, m.words);
      `FIELD("fbw", "offset", t.offset, m.offset);
      `FIELD("fbw", "mask", t.mask, m.mask);
      `FIELD("fbw", "data", t.data, m.data);
      `FIELD("fbw", "hold", t.hold, m.hold);
    end
    check("done_count", res.dones.size(), res_dones.size(), "end");
    count = (res.dones.size() < res_dones.size()) ? res.dones.size() : res_dones.size();
    for (int k = 0; k < count; k++) begin
      check("done_cycle", res.dones[k], res_dones[k], "end");
    end
  endfunction

  `undef FIELD

  // Records as the frame buffer forms them from one writer's requests: an open reserves the
  // words, writes fill them by byte, a close writes the header with the length and an abort
  // writes the aborted header.
  typedef struct {
    longint      cycle;
    int          words;
    logic [31:0] word[6];
  } record_out_t;

  function automatic void form_records(fbw_record_t requests[$], int lane, ref record_out_t records[$]);
    record_out_t open;
    bit          opened;
    opened = 0;
    records.delete();
    foreach (requests[k]) begin
      fbw_record_t r;
      r = requests[k];
      case (r.op)
        FB_OPEN: begin
          open.words = r.words;
          for (int w = 0; w < 6; w++) open.word[w] = '0;
          opened = 1;
        end
        FB_WRITE: begin
          if (opened && r.offset < 6) begin
            for (int b = 0; b < 4; b++) begin
              if (r.mask[b]) open.word[r.offset][8 * b +: 8] = r.data[8 * b +: 8];
            end
          end
        end
        FB_CLOSE: begin
          if (opened) begin
            open.word[0] = {1'b1, 3'(open.words), r.data[27:0]};
            open.cycle = core_of(r.cycle);
            records.push_back(open);
          end
          opened = 0;
        end
        default: begin
          if (opened) begin
            open.word[0] = {1'b1, 3'(open.words), 1'b1, 2'(lane), 3'b000, 2'b00, 1'b1, 19'd0};
            open.cycle = core_of(r.cycle);
            records.push_back(open);
          end
          opened = 0;
        end
      endcase
    end
  endfunction

  // REPLAY
  task automatic read_lane_trace();
    string line;
    string first;
    string header[string];
    bit    in_header;
    bit    ended;
    reading = lane_path;
    file = $fopen(lane_path, "r");
    if (file == 0) begin
      $display("TRACE ERROR cannot read %s", lane_path);
      read_errors++;
      return;
    end
    line_number = 0;
    in_header = 1;
    ended = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      line = strip(line);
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
        if (first != "# lane_trace 1 lane 0") error($sformatf("not a lane trace of lane 0 in format 1: %s", first));
        foreach (fields[kind]) begin
          if (!header.exists(kind) || header[kind] != fields[kind]) begin
            error($sformatf("the header's field list of %s differs from '%s'", kind, fields[kind]));
          end
        end
      end
      if (line.len() >= 5 && line.substr(0, 4) == "# end") begin
        ended = 1;
        continue;
      end
      if (ended) begin
        error("a record after the end line");
      end
      if (plan_self) begin
        string  kind;
        longint cycle;
        if ($sscanf(line, "%s %d", kind, cycle) == 2) begin
          idle_close_own(cycle);
          idle_until(cycle);
        end
      end
      take_line(line);
    end
    $fclose(file);
    if (in_header) error("the trace holds no records");
    if (!ended) error("the trace has no end line, so the run did not finish");
    close_pass(!pass_ended);
    if (acquire_pending) begin
      check("acquire_result", 1, 0, "end of trace");
    end
  endtask

  task automatic replay();
    record_out_t model_records[$];
    record_out_t traced_records[$];
    string       records_path;
    string       loop_latency;
    string       plan_source;
    int          total;
    bit          failed;

    if (!$value$plusargs("lane_trace=%s", lane_path) || !$value$plusargs("res_trace=%s", res_path)
        || !$value$plusargs("gate_trace=%s", gate_path)) begin
      $display("TRACE ERROR +lane_trace, +res_trace and +gate_trace name the run's three traces");
      $display("LANE JOIN FAIL");
      $fatal(1, "no traces");
    end
    if (!$value$plusargs("name=%s", run_name)) run_name = lane_path;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    begin
      string hold_folder;
      if ($value$plusargs("edge_hold=%s", hold_folder)) begin
        hold_by_range = 1;
        hold_read(hold_folder);
      end
      void'($value$plusargs("edge_hold_power=%d", hold_shift));
      void'($value$plusargs("edge_hold_window=%d", hold_window));
      if (hold_by_range && hold_shift >= 0) begin
        $display("TRACE ERROR +edge_hold and +edge_hold_power are alternatives");
        read_errors++;
      end
    end
    begin
      string dump_path;
      if ($value$plusargs("pass_dump=%s", dump_path)) pass_dump = $fopen(dump_path, "w");
    end
    begin
      string handover_choice;
      if ($value$plusargs("handover_passed=%s", handover_choice)) begin
        handover_next = (handover_choice == "next");
        if (!handover_next && handover_choice != "traced") begin
          $display("TRACE ERROR +handover_passed is traced or next, not %s", handover_choice);
          read_errors++;
        end
        if (handover_next) passed_read(lane_path);
      end
    end

    // The loops reach their stages on the predicted cycles, or with +loop_latency=nominal at the
    // fixed half-word latencies that +latency_carrier and the others set. The stream to the
    // residual model keeps the predicted cycles either way.
    model = new();
    model.traced_schedule = 1;
    if ($value$plusargs("loop_latency=%s", loop_latency)) begin
      if (loop_latency == "nominal") begin
        model.traced_schedule = 0;
      end else if (loop_latency != "predicted") begin
        $display("TRACE ERROR +loop_latency is predicted or nominal, not %s", loop_latency);
        read_errors++;
      end
    end
    recording_channel = -1;
    window_traced = 0;
    window_from_trace = $test$plusargs("window_from_trace");
    void'($value$plusargs("latency_carrier=%d", model.latency_carrier));
    void'($value$plusargs("latency_trim=%d", model.latency_trim));
    void'($value$plusargs("latency_amplitude=%d", model.latency_amplitude));
    void'($value$plusargs("latency_edge=%d", model.latency_edge));
    void'($value$plusargs("edge_hold_shift=%d", model.edge_hold_shift));
    res = new(0);
    void'($value$plusargs("gear_steps=%d", res.gear_steps));
    void'($value$plusargs("gear_shift=%d", res.gear_shift));
    void'($value$plusargs("rate_agree=%d", res.rate_agree));

    // The idle state's timing comes from the trace unless +plan=predict checks the model's own
    // against it, or +plan=model also runs the model's own follow plans
    plan_self = 0;
    if ($value$plusargs("plan=%s", plan_source)) begin
      if (plan_source == "model" || plan_source == "predict") begin
        plan_self = 1;
        plan_decide = (plan_source == "model");
      end else if (plan_source != "trace") begin
        $display("TRACE ERROR +plan is trace, predict or model, not %s", plan_source);
        read_errors++;
      end
    end

    // The residual and gate traces are read whole, and the lane trace drives the replay
    read_gate_trace();
    read_res_trace();
    if (read_errors == 0) begin
      res_cycle = 0;
      res_next = 0;
      state_cursor = 0;
      idle_reset();
      read_lane_trace();
      if (plan_self) begin
        idle_until(core_of(res_end - 1));
        idle_compare("follow_plan", model_follow_plans, traced_follow_plans);
        idle_compare("abandon", model_abandons, traced_abandons);
        idle_compare("stale", model_stales, traced_stales);
        $display("join: follow plans, abandons and stale timeouts from the idle state, %0d, %0d and %0d predicted, %0d plans with a count not yet known",
                 model_follow_plans.size(), model_abandons.size(), model_stales.size(), plans_uncounted);
      end
      res_step_to(res_end - 1);
      compare_res();
      if (pass_dump != 0) begin
        foreach (res.chips[k]) begin
          $fdisplay(pass_dump, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", res.chips[k].cycle, res.chips[k].index, res.chips[k].value,
                    res.chips[k].pos, res.chips[k].period, res.chips[k].plus, res.chips[k].minus, res.chips[k].mag,
                    res.chips[k].telegram, res.chips[k].metric);
        end
        $fclose(pass_dump);
      end
    end
    for (int k = 0; k < SEEN_KINDS; k++) begin
      compared[seen_names[k]] = (compared.exists(seen_names[k]) ? compared[seen_names[k]] : 0) + seen_equal[k];
    end

    // The model's residual records, and the chip's from the same requests
    form_records(res.writes, 0, model_records);
    form_records(res_writes, 0, traced_records);
    check("records", model_records.size(), traced_records.size(), "end");
    if ($value$plusargs("records=%s", records_path)) begin
      int out;
      out = $fopen(records_path, "w");
      if (out == 0) begin
        $display("TRACE ERROR cannot write %s", records_path);
        read_errors++;
      end else begin
        $fdisplay(out, "# residual records of the joined model, time of the close in ns");
        foreach (model_records[k]) begin
          $fdisplay(out, "Z %0.1f %0d %08h %08h %08h %08h %08h %08h", (real'(model_records[k].cycle) + 0.5) * period_ns,
                    model_records[k].words, model_records[k].word[0], model_records[k].word[1], model_records[k].word[2],
                    model_records[k].word[3], model_records[k].word[4], model_records[k].word[5]);
        end
        $fdisplay(out, "# end");
        $fclose(out);
      end
    end

    // SUMMARY
    if (model.traced_schedule) begin
      $display("join %s: loop latencies from the predicted cycles, FIX_LATENCY %0d, LAND_NEXT %0d", run_name, FIX_LATENCY,
               LAND_NEXT);
    end else begin
      $display("join %s: loop latencies in half-words carrier %0d trim %0d amplitude %0d edge %0d, FIX_LATENCY %0d, LAND_NEXT %0d",
               run_name, model.latency_carrier, model.latency_trim, model.latency_amplitude, model.latency_edge, FIX_LATENCY,
               LAND_NEXT);
    end
    $display("join: %0d plans, %0d passes run, %0d not run, %0d cut by a clear, %0d window writes", plans, passes_run,
             passes_skipped, passes_aborted, window_writes);
    if (plan_decide) begin
      $display("join: %0d follow passes that only the model ran, %0d traced follow passes that it did not run",
               passes_untraced, passes_unreplayed);
    end
    if (window_from_trace) begin
      $display("join: every window word read from the trace (+window_from_trace), %0d of them as no write reached them first",
               window_traced);
    end else begin
      $display("join: %0d window words read from the trace, as no sample write or write-back reached them first", window_traced);
    end
    if (hold_by_range || hold_shift >= 0) begin
      $display("join: edge step held on %0d words in %0d spans, %0d ranges read", held_words, held_spans, hold_ranges.size());
    end
    $display("join: %0d words, %0d cleaned words streamed, %0d gated cycles, %0d chips, %0d frame-buffer writes, %0d records",
             words_compared, stream_words, res_end, res.chips.size(), res.writes.size(), model_records.size());
    failed = (read_errors != 0);
    total = 0;
    foreach (compared[field]) begin
      int count;
      count = mismatches.exists(field) ? mismatches[field] : 0;
      total += count;
      if (count != 0) begin
        $display("field %-22s compared %8d mismatches %0d", field, compared[field], count);
        failed = 1;
      end
    end
    $display("join: %0d fields, %0d values compared, %0d mismatches", compared.size(), sum_compared(), total);
    if (words_compared == 0) begin
      $display("TRACE ERROR no word was compared");
      failed = 1;
    end
    $display("trace errors %0d", read_errors);
    $display("LANE JOIN %s", failed ? "FAIL" : "PASS");
  endtask

  function automatic longint sum_compared();
    longint total;
    total = 0;
    foreach (compared[field]) total += compared[field];
    return total;
  endfunction

  initial begin
    replay();
    $finish;
  end

endmodule
