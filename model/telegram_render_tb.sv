// Renders each telegram of a bench log alone, without noise, at the chip's sample indices.
module telegram_render_tb;
  import wmbus_model_pkg::*;

  string fields[$];

  function automatic void split(string text);
    int from;
    fields.delete();
    from = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == "|") begin
        fields.push_back(text.substr(from, k - 1));
        from = k + 1;
      end
    end
  endfunction

  function automatic real to_real(string text);
    return text.atoreal();
  endfunction

  initial begin
    string log_path;
    string out_path;
    string line;
    int    log_file;
    int    out_file;
    int    shift;
    int    count;
    if (!$value$plusargs("log=%s", log_path) || !$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "RENDER FAIL usage: +log=BENCH_LOG +out=FILE [+shift=4]");
    end
    shift = 4;
    void'($value$plusargs("shift=%d", shift));
    log_file = $fopen(log_path, "r");
    out_file = $fopen(out_path, "w");
    if (log_file == 0 || out_file == 0) begin
      $fatal(1, "RENDER FAIL cannot open %s or %s", log_path, out_path);
    end
    count = 0;
    while ($fgets(line, log_file) != 0) begin
      wmbus_tx   tx;
      tx_q_t     alone;
      byte_q_t   body;
      int        si[];
      int        sq[];
      real       fi[];
      real       fq[];
      longint    base;
      int        length;
      mode_e     mode;
      real       amplitude;
      real       start;
      real       freq_hz;
      real       rate_error;
      real       phase;
      int        preamble_pairs;
      if (line.len() < 9 || line.substr(0, 8) != "TELEGRAM ") begin
        continue;
      end
      if (line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      split(line.substr(9, line.len() - 1));
      if (fields.size() != 12) begin
        $fatal(1, "RENDER FAIL %0d fields in: %s", fields.size(), line);
      end
      base = longint'(fields[3].atoi());
      body.delete();
      for (int j = 0; j + 1 < fields[11].len(); j += 2) begin
        body.push_back(8'(fields[11].substr(j, j + 1).atohex()));
      end
      mode = fields[4].atoi() ? MODE_C : MODE_T;
      amplitude = to_real(fields[5]);
      start = to_real(fields[6]);
      freq_hz = to_real(fields[7]);
      rate_error = to_real(fields[8]);
      phase = to_real(fields[9]);
      preamble_pairs = fields[10].atoi();
      tx = new(mode, body, amplitude, start, freq_hz, rate_error, phase, preamble_pairs);
      length = int'($floor(tx.end_time())) + 2;
      fi = new[length];
      fq = new[length];
      foreach (fi[n]) begin
        fi[n] = 0.0;
        fq[n] = 0.0;
      end
      tx.add_to(fi, fq);

      // Samples are the 12-bit values scaled to the window's 8 bits without rounding
      $fdisplay(out_file, "TELEGRAM %s|%s|%s|%0d|%0d|%0.3f|%0.3f|%0d|%0d", fields[0], fields[1], fields[2], base,
                fields[4].atoi(), tx.amplitude, tx.start, int'($ceil(tx.start)), int'($floor(tx.end_time())));
      for (int b = 0; b <= tx.block_total(); b++) begin
        string bytes;
        byte_q_t data;
        bytes = "-";
        if (b < tx.block_total()) begin
          data = block_bytes(tx.telegram, b);
          bytes = "";
          foreach (data[j])
            bytes = {bytes, $sformatf("%02x", data[j])};
        end
        $fdisplay(out_file, "BLOCK %0d %0d %s", b, b < tx.block_total() ? tx.block_first_sample(b) : int'($floor(tx.end_time())) + 1,
                  bytes);
      end
      for (int n = int'($ceil(tx.start)); n <= int'($floor(tx.end_time())); n++) begin
        $fdisplay(out_file, "S %0d %0.4f %0.4f", base + longint'(n), fi[n] / real'(1 << shift), fq[n] / real'(1 << shift));
      end
      count++;
    end
    $fclose(out_file);
    if (count == 0) begin
      $fatal(1, "RENDER FAIL no TELEGRAM line in %s", log_path);
    end
    $display("RENDER DONE %0d telegrams", count);
    $finish;
  end
endmodule
