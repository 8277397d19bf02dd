// Runs the reference receiver on one drawn collision case and writes its passes, wave and decisions.
module reference_trace_tb;
  import wmbus_model_pkg::*;

  localparam real NOISE_RMS = 20.0;
  localparam int SCALE_SHIFT = 4;

  initial begin
    string case_path;
    string out_path;
    string replay_path;
    string line;
    string kind;
    int    case_file;
    int    out_file;
    int    base;
    int    noise_seed;
    int    length;
    tx_q_t telegrams;
    int    si[];
    int    sq[];
    int    yi[];
    int    yq[];
    wmbus_receiver plain;
    wmbus_receiver traced;
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("out=%s", out_path))
      $fatal(1, "REFERENCE TRACE FAIL usage: +case=FILE +out=FILE");
    case_file = $fopen(case_path, "r");
    out_file = $fopen(out_path, "w");
    if (case_file == 0 || out_file == 0)
      $fatal(1, "REFERENCE TRACE FAIL cannot open %s or %s", case_path, out_path);

    // CASE
    base = 0;
    noise_seed = 0;
    length = 0;
    while ($fgets(line, case_file) != 0) begin
      int    mode;
      int    l_field;
      int    body_seed;
      real   amplitude;
      real   start;
      real   freq_hz;
      real   rate_error;
      real   phase;
      if ($sscanf(line, "%s", kind) != 1)
        continue;
      if (kind == "CHANNEL") begin
        if ($sscanf(line, "CHANNEL %d %d %d", base, noise_seed, length) != 3)
          $fatal(1, "REFERENCE TRACE FAIL bad line: %s", line);
      end else if (kind == "TX") begin
        if ($sscanf(line, "TX %d %d %d %f %f %f %f %f", mode, l_field, body_seed, amplitude, start, freq_hz, rate_error,
                    phase) != 8)
          $fatal(1, "REFERENCE TRACE FAIL bad line: %s", line);
        telegrams.push_back(make_tx(mode_e'(mode), l_field, body_seed, amplitude, start, freq_hz, rate_error, phase));
      end
    end
    if (telegrams.size() == 0 || length == 0)
      $fatal(1, "REFERENCE TRACE FAIL no CHANNEL or TX line in %s", case_path);

    // SAMPLES
    render_channel(telegrams, NOISE_RMS, noise_seed, length, si, sq);
    scale_channel(si, sq, SCALE_SHIFT, yi, yq);
    foreach (yi[n])
      $fdisplay(out_file, "X %0d %0d %0d", base + n, yi[n], yq[n]);

    // RECEIVER
    // The traced run must find what the plain run finds, or the trace has changed the model
    plain = new();
    plain.run(yi, yq);
    traced = new();
    traced.trace_file = out_file;
    traced.trace_base = base;
    traced.run(yi, yq);
    foreach (telegrams[k]) begin
      int_q_t found;
      int_q_t again;
      string marks;
      found = recovered_blocks(telegrams[k], traced.results);
      again = recovered_blocks(telegrams[k], plain.results);
      marks = "";
      foreach (found[b]) begin
        marks = {marks, found[b] == 0 ? " -" : (found[b] == 1 ? " L" : " R")};
        if (found[b] != again[b])
          $fatal(1, "REFERENCE TRACE FAIL telegram %0d block %0d differs from the plain run", k, b);
      end
      $fdisplay(out_file, "MODEL telegram %0d mode %s amp %0.0f start %0d:%s", k, telegrams[k].mode == MODE_T ? "T" : "C",
                telegrams[k].amplitude, base + longint'(telegrams[k].start), marks);
      $display("MODEL telegram %0d:%s", k, marks);
    end

    // REPLAY
    // +replay=FILE gives cleaned samples of another model, one 'n i q' line each. The reference's own
    // residual demodulator then runs on the reference's cleaned window with those samples put in,
    // from its own start and handover, and writes its decisions as source 2.
    if ($value$plusargs("replay=%s", replay_path)) begin
      int         replay_file;
      int         ci[];
      int         cq[];
      int         index;
      int         value_i;
      int         value_q;
      int         replaced;
      wmbus_demod replay;
      replay_file = $fopen(replay_path, "r");
      if (replay_file == 0)
        $fatal(1, "REFERENCE TRACE FAIL cannot open %s", replay_path);
      ci = traced.ri;
      cq = traced.rq;

      // +replay_fill=received puts the received samples where the other model fed nothing, since
      // the reference's own cleaning there would credit the other model with it
      if ($test$plusargs("replay_fill=received")) begin
        ci = yi;
        cq = yq;
      end
      replaced = 0;
      while ($fscanf(replay_file, "%d %d %d", index, value_i, value_q) == 3) begin
        if (index - base >= 0 && index - base < ci.size()) begin
          ci[index - base] = value_i;
          cq[index - base] = value_q;
          replaced++;
        end
      end
      replay = new(2);
      replay.trace_file = out_file;
      replay.trace_base = base;
      foreach (traced.live.handovers[k])
        if (traced.live.handovers[k].index + 1 == traced.residual_first && traced.residual.telegrams >= 1000) begin
          replay.load(traced.live.handovers[k]);
          replay.telegrams = 1000 + traced.live.handovers[k].channel_telegram;
          break;
        end
      replay.run(ci, cq, traced.residual_first, ci.size() - 1);
      foreach (telegrams[k]) begin
        int_q_t found;
        string marks;
        found = recovered_blocks(telegrams[k], replay.blocks);
        marks = "";
        foreach (found[b])
          marks = {marks, found[b] == 0 ? " -" : " R"};
        $fdisplay(out_file, "REPLAY telegram %0d samples %0d:%s", k, replaced, marks);
        $display("REPLAY telegram %0d samples %0d:%s", k, replaced, marks);
      end
    end
    $fclose(out_file);
    $display("REFERENCE TRACE DONE");
    $finish;
  end
endmodule
