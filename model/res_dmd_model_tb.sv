// Replays one res_dmd trace through the fixed-point model and compares every record.
module res_dmd_model_tb;
  import dmd_pkg::*;
  import res_dmd_model_pkg::*;
  import wmbus_model_pkg::wmbus_demod;
  import wmbus_model_pkg::block_t;

  parameter int FIX_LATENCY = 6;
  parameter bit LAND_NEXT = 1'b0;
  parameter bit COMPENSATE = 1'b0;
  parameter bit SEARCH_GAINS = 1'b0;
  parameter bit RATE_TERM = 1'b1;
  parameter bit EXACT_LEVEL = 1'b0;
  parameter bit LAND_REGISTERED = 1'b0;
  parameter int RECIPROCAL_BITS = 9;
  parameter bit ROUND_LEVEL = 1'b1;
  parameter int RATE_SHIFT = 3;
  parameter int RATE_DEAD = 0;
  parameter int GEAR_STEPS = 0;
  parameter int GEAR_SHIFT = 4;
  localparam int SHOW = 5;                         // mismatches printed per field

  typedef struct {
    longint     cycle;
    res_input_t value;
  } input_record_t;

  string         path;
  string         run_name;
  int            file;
  int            lane;
  longint        end_cycle;
  int            line_number;
  int            errors;                           // unreadable trace
  int            passes;
  input_record_t inputs[$];
  chip_record_t  chips[$];
  fix_record_t   fixes[$];
  load_record_t  loads[$];
  state_record_t states[$];
  fbw_record_t   writes[$];
  longint        dones[$];
  int            mismatches[string];
  int            compared[string];
  real           read_seconds;
  real           model_seconds;

  res_dmd_model #(FIX_LATENCY, LAND_NEXT, COMPENSATE, SEARCH_GAINS, RATE_TERM, EXACT_LEVEL, LAND_REGISTERED, RECIPROCAL_BITS,
                  ROUND_LEVEL, RATE_SHIFT, RATE_DEAD, GEAR_STEPS, GEAR_SHIFT) model;

  // The header names every field of every kind, and a trace from another recorder is refused
  string expected_fields[$] = '{
    "fields in cycle rst_n hold channel word_valid pair_ahead word_index pass_start search ctx_load ctx clear fbw_ready fbw_resp fbw_resp_ok fb_open",
    "fields chip cycle index sample value pos period plus minus mag",
    "fields fix cycle tau rate fix_pos fix_period fix_lead",
    "fields load cycle loaded_pos loaded_level start_index start_stamp",
    "fields state cycle resume active",
    "fields fbw cycle op writer words offset mask data hold",
    "fields done cycle",
    "fields end cycle"
  };

  // TRACE READER
  function automatic void trace_error(string text);
    if (errors < 10) $display("res_model: %s line %0d: %s", path, line_number, text);
    errors++;
  endfunction

  function automatic string strip(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r")) last--;
    return text.substr(0, last);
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

  // Field names as the header gives them, where index 2 is the cycle
  function automatic string field_name(string kind, int index);
    string names[$];
    foreach (expected_fields[k]) begin
      split(expected_fields[k], names);
      if (names.size() > index && names[1] == kind) return names[index];
    end
    return "a field";
  endfunction

  // Every record holds exactly its own fields, each readable and within its width
  function automatic void read_record(string text);
    string       tokens[$];
    int          widths[$];
    longint      cycle;
    logic [127:0] value [16];
    input_record_t record;
    split(text, tokens);
    if (tokens.size() == 0) begin
      trace_error("empty line");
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
        trace_error($sformatf("unknown record kind '%s'", tokens[0]));
        return;
      end
    endcase
    if (tokens.size() != widths.size() + 2) begin
      trace_error($sformatf("%s record with %0d fields, not %0d", tokens[0], tokens.size() - 1, widths.size() + 1));
      return;
    end
    if (!read_cycle(tokens[1], cycle)) begin
      trace_error($sformatf("%s record with the cycle '%s'", tokens[0], tokens[1]));
      return;
    end
    foreach (widths[k]) begin
      if (!read_field(tokens[k + 2], widths[k], value[k])) begin
        trace_error($sformatf("%s record with %s '%s', not a %0d-bit hexadecimal value", tokens[0],
                              field_name(tokens[0], k + 3), tokens[k + 2], widths[k]));
        return;
      end
    end
    case (tokens[0])
      "in": begin
        if (inputs.size() > 0 && cycle <= inputs[$].cycle) trace_error("input records out of order");
        record.cycle = cycle;
        record.value = '{rst_n: value[0][0], hold: value[1][0], channel: value[2][2:0], word_valid: value[3][0],
                         pair_ahead: value[4][31:0], word_index: value[5][31:0], pass_start: value[6][0],
                         search: value[7][0], ctx_load: value[8][0], ctx: value[9][CTX_W-1:0], clear: value[10][0],
                         fbw_ready: value[11][0], fbw_resp: value[12][0], fbw_resp_ok: value[13][0],
                         fb_open: value[14][15:0]};
        inputs.push_back(record);
      end
      "chip": chips.push_back('{cycle, value[0][31:0], value[1][0], value[2][0], value[3][POS_W-1:0],
                                value[4][PERIOD_W-1:0], value[5][LEVEL_W-1:0], value[6][LEVEL_W-1:0],
                                value[7][MAG_W-1:0], '0, 1'b0, '0});
      "fix": fixes.push_back('{cycle, value[0][TAU_W-1:0], value[1][POS_W-1:0], value[2][POS_W-1:0],
                               value[3][POS_W-1:0], value[4][LEAD_W-1:0]});
      "load": loads.push_back('{cycle, value[0][POS_W-1:0], value[1][LEVEL_W-1:0], value[2][31:0], value[3][31:0]});
      "state": states.push_back('{cycle, value[0][31:0], value[1][0]});
      "fbw": writes.push_back('{cycle, value[0][1:0], value[1][3:0], value[2][2:0], value[3][2:0], value[4][3:0],
                                value[5][31:0], value[6][0]});
      "done": dones.push_back(cycle);
      default: end_cycle = cycle;
    endcase
  endfunction


  task automatic read_trace();
    string text;
    int    version;
    int    ctx_width;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("res_model: cannot read %s", path);
      errors++;
      return;
    end
    line_number = 1;
    if ($fgets(text, file) == 0 || $sscanf(text, "res_trace %d lane %d ctx_w %d", version, lane, ctx_width) != 3) begin
      trace_error("no header");
      return;
    end
    if (version != 1 || ctx_width != CTX_W) trace_error($sformatf("version %0d, ctx_w %0d", version, ctx_width));
    foreach (expected_fields[k]) begin
      line_number++;
      if ($fgets(text, file) == 0 || strip(text) != expected_fields[k]) begin
        trace_error($sformatf("field line differs from '%s'", expected_fields[k]));
      end
    end
    end_cycle = -1;
    while ($fgets(text, file) != 0) begin
      line_number++;
      if (end_cycle >= 0) trace_error("record after the end record");
      read_record(strip(text));
    end
    $fclose(file);
    if (end_cycle < 0) trace_error("no end record");
    if (inputs.size() == 0 || inputs[0].cycle != 0) trace_error("no input record for cycle 0");
  endtask

  // COMPARISON
  function automatic void count_field(string field, logic differs, longint cycle, string trace_value,
                                      string model_value);
    if (!mismatches.exists(field)) mismatches[field] = 0;
    if (differs) begin
      if (mismatches[field] < SHOW) begin
        $display("res_model: %s differs at trace cycle %0d, %s in the trace and %s in the model", field, cycle,
                 trace_value, model_value);
      end
      mismatches[field]++;
    end
  endfunction

  function automatic void count_records(string kind, int trace_count, int model_count);
    compared[kind] = (trace_count < model_count) ? trace_count : model_count;
    count_field({kind, ".count"}, trace_count != model_count, 0, $sformatf("%0d", trace_count),
                $sformatf("%0d", model_count));
  endfunction

  `define FIELD(KIND, NAME, T, M) count_field({KIND, ".", NAME}, (T) !== (M), t.cycle, $sformatf("%h", T), $sformatf("%h", M))

  function automatic void compare_all();
    // A correction formed in the last traced cycle is written by the recorder one cycle later, past its end
    while (model.fixes.size() > 0 && model.fixes[$].cycle >= end_cycle - 1) void'(model.fixes.pop_back());

    count_records("chip", chips.size(), model.chips.size());
    for (int k = 0; k < compared["chip"]; k++) begin
      chip_record_t t = chips[k];
      chip_record_t m = model.chips[k];
      `FIELD("chip", "cycle", t.cycle, m.cycle);
      `FIELD("chip", "index", t.index, m.index);
      `FIELD("chip", "sample", t.sample, m.sample);
      `FIELD("chip", "value", t.value, m.value);
      `FIELD("chip", "pos", t.pos, m.pos);
      `FIELD("chip", "period", t.period, m.period);
      `FIELD("chip", "plus", t.plus, m.plus);
      `FIELD("chip", "minus", t.minus, m.minus);
      `FIELD("chip", "mag", t.mag, m.mag);
    end

    count_records("fix", fixes.size(), model.fixes.size());
    for (int k = 0; k < compared["fix"]; k++) begin
      fix_record_t t = fixes[k];
      fix_record_t m = model.fixes[k];
      `FIELD("fix", "cycle", t.cycle, m.cycle);
      `FIELD("fix", "tau", t.tau, m.tau);
      `FIELD("fix", "rate", t.rate, m.rate);
      `FIELD("fix", "fix_pos", t.fix_pos, m.fix_pos);
      `FIELD("fix", "fix_period", t.fix_period, m.fix_period);
      `FIELD("fix", "fix_lead", t.fix_lead, m.fix_lead);
    end

    count_records("load", loads.size(), model.loads.size());
    for (int k = 0; k < compared["load"]; k++) begin
      load_record_t t = loads[k];
      load_record_t m = model.loads[k];
      `FIELD("load", "cycle", t.cycle, m.cycle);
      `FIELD("load", "loaded_pos", t.loaded_pos, m.loaded_pos);
      `FIELD("load", "loaded_level", t.loaded_level, m.loaded_level);
      `FIELD("load", "start_index", t.start_index, m.start_index);
      `FIELD("load", "start_stamp", t.start_stamp, m.start_stamp);
    end

    count_records("state", states.size(), model.states.size());
    for (int k = 0; k < compared["state"]; k++) begin
      state_record_t t = states[k];
      state_record_t m = model.states[k];
      `FIELD("state", "cycle", t.cycle, m.cycle);
      `FIELD("state", "resume", t.resume, m.resume);
      `FIELD("state", "active", t.active, m.active);
    end

    count_records("fbw", writes.size(), model.writes.size());
    for (int k = 0; k < compared["fbw"]; k++) begin
      fbw_record_t t = writes[k];
      fbw_record_t m = model.writes[k];
      `FIELD("fbw", "cycle", t.cycle, m.cycle);
      `FIELD("fbw", "op", t.op, m.op);
      `FIELD("fbw", "writer", t.writer, m.writer);
      `FIELD("fbw", "words", t.words, m.words);
      `FIELD("fbw", "offset", t.offset, m.offset);
      `FIELD("fbw", "mask", t.mask, m.mask);
      `FIELD("fbw", "data", t.data, m.data);
      `FIELD("fbw", "hold", t.hold, m.hold);
    end

    count_records("done", dones.size(), model.dones.size());
    for (int k = 0; k < compared["done"]; k++) begin
      count_field("done.cycle", dones[k] != model.dones[k], dones[k], $sformatf("%0d", dones[k]),
                  $sformatf("%0d", model.dones[k]));
    end
  endfunction

  `undef FIELD

  // WALL CLOCK
  function automatic real seconds_now();
    int    clock_file;
    real   value;
    string stamp_path;
    stamp_path = {path, ".clock"};
    void'($system({"date +%s.%N > ", stamp_path}));
    clock_file = $fopen(stamp_path, "r");
    if (clock_file == 0 || $fscanf(clock_file, "%f", value) != 1) begin
      $display("res_model: no wall clock from date");
      errors++;
      value = 0.0;
    end
    if (clock_file != 0) $fclose(clock_file);
    return value;
  endfunction

  // REFERENCE TIMING
  // With +reference_channel=N the reference model's residual demodulator runs on the cleaned samples
  // that the model took while the lane held channel N, from the whole-window search pass that found
  // the telegram to its end, and the chip boundaries of both are compared chip by chip.
  typedef struct {
    real boundary;
    int  value;
  } reference_chip_t;

  int     reference_channel;
  longint channel_first;
  longint channel_last;

  task automatic compare_reference();
    chip_record_t    telegram_chips[$];
    reference_chip_t reference_chips[$];
    longint          sync_cycle;
    longint          pass_cycle;
    longint          end_cycle_of_telegram;
    int              first;
    int              last;
    int              missing;
    int              offset;
    int              si[];
    int              sq[];
    bit              have[];
    wmbus_demod      reference;
    real             before_next;
    int              before_state;
    real             difference;
    real             block_sum;
    real             block_low;
    real             block_high;
    int              block_count;
    int              block_first;
    int              differ;
    string           block_name;

    // The telegram's chips, from its first telegram chip on the channel to its done pulse
    sync_cycle = -1;
    foreach (model.chips[k]) begin
      if (model.chips[k].cycle >= channel_first && model.chips[k].cycle <= channel_last && model.chips[k].telegram) begin
        sync_cycle = model.chips[k].cycle;
        break;
      end
    end
    if (sync_cycle < 0) begin
      $display("res_model: reference: no telegram chip while the lane held channel %0d", reference_channel);
      errors++;
      return;
    end
    end_cycle_of_telegram = channel_last;
    foreach (model.dones[k]) begin
      if (model.dones[k] > sync_cycle) begin
        end_cycle_of_telegram = model.dones[k];
        break;
      end
    end
    foreach (model.chips[k]) begin
      if (model.chips[k].cycle >= sync_cycle && model.chips[k].cycle <= end_cycle_of_telegram && model.chips[k].telegram) begin
        telegram_chips.push_back(model.chips[k]);
      end
    end

    // The search pass that found it
    pass_cycle = -1;
    foreach (inputs[k]) begin
      if (inputs[k].cycle < sync_cycle && inputs[k].value.pass_start && inputs[k].value.search) pass_cycle = inputs[k].cycle;
    end
    if (pass_cycle < channel_first) begin
      $display("res_model: reference: no whole-window search pass ahead of the telegram");
      errors++;
      return;
    end

    // Samples of that pass, the last taken of each index
    first = -1;
    last = -1;
    foreach (model.taken[k]) begin
      if (model.taken[k].cycle < pass_cycle || model.taken[k].cycle > end_cycle_of_telegram) continue;
      if (first < 0 || model.taken[k].index < first) first = model.taken[k].index;
      if (model.taken[k].index > last) last = model.taken[k].index;
    end
    si = new[last + 1];
    sq = new[last + 1];
    have = new[last + 1];
    foreach (model.taken[k]) begin
      if (model.taken[k].cycle < pass_cycle || model.taken[k].cycle > end_cycle_of_telegram) continue;
      si[model.taken[k].index] = int'($signed(model.taken[k].sample[15:8]));
      sq[model.taken[k].index] = int'($signed(model.taken[k].sample[7:0]));
      have[model.taken[k].index] = 1'b1;
    end
    missing = 0;
    for (int n = first; n <= last; n++) if (!have[n]) missing++;
    $display("res_model: reference: pass at cycle %0d, samples %0d to %0d (%0d not taken), telegram from cycle %0d to %0d, %0d chips",
             pass_cycle, first, last, missing, sync_cycle, end_cycle_of_telegram, telegram_chips.size());
    if (missing > 0) errors++;

    // The reference loops start a nominal period after sample 0, as res_dmd's restart does after the
    // sample that it primes on, so the reference runs on indices counted from that sample
    reference = new(1);
    offset = first + 1;
    for (int n = offset; n <= last; n++) begin
      before_next = reference.st.data.next;
      before_state = reference.st.state;
      reference.step(si[n], sq[n], n - offset);
      if (before_state != 0 && (reference.st.state == 0 || reference.st.data.next != before_next)) begin
        reference_chips.push_back('{before_next + offset, reference.st.data.last});
      end
    end
    $display("res_model: reference: %0d syncs, %0d telegrams, magnitude %0.1f at the end", reference.syncs,
             reference.telegrams, reference.st.mag);
    foreach (reference.blocks[k]) begin
      string crc_text;
      crc_text = "bad";
      if (reference.blocks[k].crc_good) crc_text = "good";
      $display("res_model: reference: block %0d of telegram %0d, CRC %s, %0d bytes, first sample %0d", reference.blocks[k].block,
               reference.blocks[k].telegram, crc_text, reference.blocks[k].bytes, reference.blocks[k].first_sample + offset);
    end

    // Chip by chip from the first telegram chip of each
    $display("res_model: reference: %0d telegram chips in the model, %0d in the reference", telegram_chips.size(),
             reference_chips.size());
    block_first = 0;
    block_count = 0;
    block_sum = 0.0;
    differ = 0;
    for (int k = 0; k < telegram_chips.size() && k < reference_chips.size(); k++) begin
      real boundary;
      boundary = real'(telegram_chips[k].index) - 1.0 + real'(telegram_chips[k].edge_pos) / 65536.0;
      difference = boundary - reference_chips[k].boundary;
      // The metric is printed in the reference's discriminator units, eight times the chip's step
      $display("RESREF chip %0d model %0.3f reference %0.3f difference %0.3f value %0d %0d metric %0d%s", k, boundary,
               reference_chips[k].boundary, difference, telegram_chips[k].value, reference_chips[k].value > 0,
               2 * int'(telegram_chips[k].metric), (telegram_chips[k].value != (reference_chips[k].value > 0)) ? " DIFFERS" : "");
      if (telegram_chips[k].value != (reference_chips[k].value > 0)) differ++;
    end
    $display("res_model: reference: %0d decisions differ", differ);
  endtask

  // REPLAY
  task automatic replay();
    real    start;
    int     next;
    int     total;
    res_input_t current;
    string  dump_path;

    errors = 0;
    if (!$value$plusargs("trace=%s", path)) begin
      $display("res_model: no +trace=FILE");
      $display("res_model FAIL");
      return;
    end
    if (!$value$plusargs("name=%s", run_name)) run_name = path;

    start = seconds_now();
    read_trace();
    read_seconds = seconds_now() - start;
    if (errors > 0) begin
      $display("res_model: run %s, the trace cannot be used (%0d faults)", run_name, errors);
      $display("res_model FAIL");
      return;
    end

    model = new(lane);
    if (!$value$plusargs("reference_channel=%d", reference_channel)) reference_channel = -1;
    channel_first = -1;
    channel_last = -1;
    passes = 0;
    next = 0;
    start = seconds_now();
    for (longint cycle = 0; cycle < end_cycle; cycle++) begin
      if (next < inputs.size() && inputs[next].cycle == cycle) begin
        current = inputs[next].value;
        next++;
      end
      if (current.pass_start) passes++;
      if (reference_channel >= 0) begin
        model.keep_samples = current.channel == 3'(reference_channel);
        if (model.keep_samples) begin
          if (channel_first < 0) channel_first = cycle;
          channel_last = cycle;
        end
      end
      model.step(current);
    end
    model_seconds = seconds_now() - start;
    if (reference_channel >= 0) compare_reference();

    // Block closes of the model and the trace, with channel, block index and CRC status
    foreach (model.writes[k]) begin
      if (model.writes[k].op == FB_CLOSE) begin
        $display("RESBLOCK model cycle %0d channel %0d block %0d crc %0d", model.writes[k].cycle,
                 model.writes[k].data[24:22], model.writes[k].data[18:15], model.writes[k].data[20]);
      end
    end
    foreach (writes[k]) begin
      if (writes[k].op == FB_CLOSE) begin
        $display("RESBLOCK trace cycle %0d channel %0d block %0d crc %0d", writes[k].cycle, writes[k].data[24:22],
                 writes[k].data[18:15], writes[k].data[20]);
      end
    end

    compare_all();
    // Chip decisions with the trailing edge as a sample position, and the corrections taken
    if ($value$plusargs("chip_dump=%s", dump_path)) begin
      int dump;
      dump = $fopen(dump_path, "w");
      if (dump == 0) begin
        $display("res_model: cannot write %s", dump_path);
        errors++;
      end else begin
        foreach (model.chips[k])
          $fdisplay(dump, "chip %0d %0d %0d %0.4f %0d %0d %0d %0d %0d %0.5f", model.chips[k].cycle, model.chips[k].index,
                    model.chips[k].value, real'(model.chips[k].index) - 1.0 + real'(model.chips[k].edge_pos) / 65536.0,
                    model.chips[k].telegram, model.chips[k].metric, model.chips[k].plus, model.chips[k].minus,
                    model.chips[k].mag, real'(model.chips[k].period) / 65536.0);
        foreach (model.fixes[k])
          $fdisplay(dump, "fix %0d %0d %0d %0d %0d", model.fixes[k].cycle, model.fixes[k].tau, model.fixes[k].rate,
                    model.fixes[k].fix_pos, model.fixes[k].fix_period);
        $fclose(dump);
      end
    end
    if ($value$plusargs("fbw_dump=%s", dump_path)) begin
      int dump;
      dump = $fopen(dump_path, "w");
      if (dump == 0) begin
        $display("res_model: cannot write %s", dump_path);
        errors++;
      end else begin
        foreach (model.writes[k])
          $fdisplay(dump, "fbw %0d %h %h %h %h %h %h %h", model.writes[k].cycle, model.writes[k].op, model.writes[k].writer,
                    model.writes[k].words, model.writes[k].offset, model.writes[k].mask, model.writes[k].data,
                    model.writes[k].hold);
        $fclose(dump);
      end
    end
    total = 0;
    $display("res_model: run %s, lane %0d, %0d cycles, %0d passes, FIX_LATENCY %0d", run_name, lane, end_cycle,
             passes, FIX_LATENCY);
    if (LAND_NEXT || COMPENSATE || SEARCH_GAINS || !RATE_TERM || EXACT_LEVEL || LAND_REGISTERED || RECIPROCAL_BITS != 9
        || !ROUND_LEVEL || RATE_SHIFT != 3 || RATE_DEAD != 0 || GEAR_STEPS != 0) begin
      $display("res_model: options LAND_NEXT %0d COMPENSATE %0d SEARCH_GAINS %0d RATE_TERM %0d EXACT_LEVEL %0d LAND_REGISTERED %0d RECIPROCAL_BITS %0d ROUND_LEVEL %0d RATE_SHIFT %0d RATE_DEAD %0d GEAR_STEPS %0d GEAR_SHIFT %0d",
               LAND_NEXT, COMPENSATE, SEARCH_GAINS, RATE_TERM, EXACT_LEVEL, LAND_REGISTERED, RECIPROCAL_BITS, ROUND_LEVEL, RATE_SHIFT, RATE_DEAD,
               GEAR_STEPS, GEAR_SHIFT);
    end
    $display("res_model: compared %0d chips, %0d corrections, %0d loads, %0d state changes, %0d writes, %0d done pulses",
             compared["chip"], compared["fix"], compared["load"], compared["state"], compared["fbw"], compared["done"]);
    foreach (model.events[name]) $display("res_model: path %s taken %0d times", name, model.events[name]);
    foreach (mismatches[field]) begin
      $display("res_model: mismatches %s %0d", field, mismatches[field]);
      total += mismatches[field];
    end
    $display("res_model: trace read in %0.3f s, model stepped in %0.3f s (%0.2f ms per pass)", read_seconds,
             model_seconds, passes > 0 ? 1000.0 * model_seconds / passes : 0.0);
    $display("res_model %s", (total == 0 && errors == 0) ? "PASS" : "FAIL");
  endtask

  initial begin
    replay();
    $finish;
  end

endmodule
