// Records one SIC lane's inputs and results as text, for the fixed-point lane model.
module lane_trace #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic [2:0]   channel,

  // requests, readback, handover and clears
  input  logic         in_req_valid,
  input  logic         rq_mode,
  input  logic [4:0]   rq_block,
  input  logic [4:0]   rq_bytes,
  input  logic [9:0]   rq_record,
  input  logic [15:0]  rq_start,
  input  logic [11:0]  rq_frac,
  input  logic [15:0]  rq_end,
  input  logic [15:0]  rq_rate,
  input  logic [15:0]  rq_freq,
  input  logic [15:0]  rq_phase,
  input  logic [7:0]   rq_amp,
  input  logic         readback_done,
  input  logic [127:0] payload,
  input  logic [11:0]  total_chips,
  input  logic         last_span,
  input  logic         in_ctx_load,
  input  logic         hold,
  input  logic         in_clear,
  input  logic         stale,

  // pass control
  input  logic [3:0]   state,
  input  logic [1:0]   pass_type,
  input  logic         plan_follow,
  input  logic         rq_valid,
  input  logic [31:0]  count,
  input  logic [9:0]   filled,
  input  logic         open_now,
  input  logic [15:0]  resume_word,
  input  logic         res_active,
  input  logic [15:0]  follow_limit,
  input  logic [15:0]  live_limit,
  input  logic         searched,
  input  logic [1:0]   acquired,
  input  logic         loop_valid,
  input  logic [4:0]   loop_block,
  input  logic         loop_last,
  input  logic [15:0]  loop_end,
  input  logic         rq_done,
  input  logic [15:0]  plan_start,
  input  logic [15:0]  plan_last,
  input  logic [31:0]  pass_start_index,
  input  logic [9:0]   pass_words,
  input  logic         pass_write,
  input  logic         pass_feed,
  input  logic [1:0]   setup_kind,
  input  logic         pass_regen,
  input  logic         pass_acquire,

  // stream
  input  logic         word_start,
  input  logic [9:0]   gen_count,
  input  logic         landing,
  input  logic [9:0]   land_count,
  input  logic [31:0]  land_index,
  input  logic [63:0]  rsp_data,
  input  logic [63:0]  head_wave,
  input  logic [3:0]   head_span,
  input  logic [2:0]   fifo_count,
  input  logic [63:0]  clean_word,
  input  logic         excluded,
  input  logic [1:0]   reported_valid,
  input  logic [23:0]  reported_index,

  // loops
  input  logic         track_enable,
  input  logic         track_valid,
  input  logic         t0_valid,
  input  logic         t1_valid,
  input  logic         acquire,
  input  logic signed [10:0] t0_quadrature,
  input  logic signed [10:0] t0_in_phase,
  input  logic signed [10:0] t0_timing,
  input  logic signed [19:0] t1_carrier,
  input  logic signed [23:0] t1_trim,
  input  logic signed [13:0] t1_amp,
  input  logic signed [16:0] t1_edge,
  input  logic         acquire_valid,
  input  logic         acquire_trim_only,
  input  logic signed [19:0] acquire_carrier,
  input  logic signed [23:0] acquire_trim,
  input  logic [11:0]  acquire_amplitude,
  input  logic [19:0]  carrier,
  input  logic signed [23:0] trim,
  input  logic [11:0]  amplitude,
  input  logic signed [16:0] adjust_step,
  input  logic [19:0]  accumulator,
  input  logic         finished,
  input  logic [15:0]  end_sample,
  input  logic signed [16:0] end_pos,
  input  logic         end_chip,
  input  logic signed [16:0] pos_less_rate,
  input  logic [11:0]  chip_count,

  // residual demodulator's input
  input  logic         res_word_valid,
  input  logic [31:0]  res_word_index,
  input  logic [31:0]  res_pair_ahead,
  input  logic         res_pass_start,
  input  logic         res_search,

  // window writes of every channel, and write-backs that each port drops
  input  logic [7:0]   port_drop,
  input  logic [71:0]  port_address,
  input  logic [7:0]   ww_valid,
  input  logic [8:0]   ww_addr,
  input  logic [63:0]  ww_data,
  input  logic [255:0] sample_count
);

  localparam string FORMAT = "lane_trace 1";

  int          file;
  longint      cycle;
  string       prefix;

  initial begin
    file = 0;
    if ($value$plusargs("lane_trace=%s", prefix)) begin
      file = $fopen($sformatf("%s_lane%0d.txt", prefix, LANE), "w");
      if (file == 0) begin
        $fatal(1, "lane_trace: cannot open %s_lane%0d.txt", prefix, LANE);
      end
      $fdisplay(file, "# %s lane %0d", FORMAT, LANE);
      $fdisplay(file, "# R cycle mode block bytes record start frac end rate freq phase amp");
      $fdisplay(file, "# B cycle payload total_chips last_span");
      $fdisplay(file, "# L cycle");
      $fdisplay(file, "# C cycle hold clear stale");
      $fdisplay(file, "# A cycle");
      $fdisplay(file, "# P cycle follow rq_valid count filled open_now resume_word res_active follow_limit live_limit searched acquired loop_valid loop_block loop_last loop_end last_span");
      $fdisplay(file, "# Q cycle count next_state rq_done pass_type plan_start plan_last pass_start_index pass_words write feed setup_kind regen acquire channel");
      $fdisplay(file, "# G cycle word edge_position chip_count");
      $fdisplay(file, "# W cycle word index window wave span wave_count clean feed excluded open_now live_limit resume_word res_active reported_valid reported_index count");
      $fdisplay(file, "# E cycle word quadrature in_phase timing carrier_delta trim_delta amp_delta edge_delta carrier trim amplitude adjust");
      $fdisplay(file, "# X cycle trim_only carrier_delta trim_delta amplitude_set carrier trim amplitude");
      $fdisplay(file, "# F cycle pass_type finished end_sample end_pos end_chip accumulator carrier trim amplitude");
      $fdisplay(file, "# V cycle index low high");
      $fdisplay(file, "# T cycle pass_start search");
      $fdisplay(file, "# M cycle channel address data sample_count");
      $fdisplay(file, "# D cycle address");
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WINDOW WRITES
  always @(posedge clk) begin
    if (file != 0 && ww_valid[channel]) begin
      $fdisplay(file, "M %0d %0d %0h %016h %0h", cycle, channel, ww_addr, ww_data, sample_count[32*channel +: 32]);
    end
    if (file != 0 && port_drop[channel]) begin
      $fdisplay(file, "D %0d %0h", cycle, port_address[9*channel +: 9]);
    end
  end

  // DELAYED CAPTURES
  logic        readback_seen;
  logic        choose_seen;
  logic [31:0] choose_count;
  logic        loop_valid_before;
  logic        wipe_before;
  logic        clear_before;
  logic [9:0]  track_word;
  logic [9:0]  t0_word;
  logic [9:0]  t1_word;
  logic        e_pending;
  logic [9:0]  e_word;
  logic signed [10:0] e_quadrature;
  logic signed [10:0] e_in_phase;
  logic signed [10:0] e_timing;
  logic        x_pending;
  logic        v_pending;
  longint      v_cycle;
  logic [31:0] v_index;
  logic [31:0] v_low;
  logic        search_before;

  initial begin
    readback_seen = 1'b0;
    choose_seen = 1'b0;
    e_pending = 1'b0;
    x_pending = 1'b0;
    v_pending = 1'b0;
    loop_valid_before = 1'b0;
    wipe_before = 1'b0;
    clear_before = 1'b0;
    search_before = 1'b0;
  end

  always @(posedge gclk) begin
    if (file != 0) begin
      // REQUESTS AND CLEARS
      if (in_req_valid) begin
        $fdisplay(file, "R %0d %0d %0d %0d %0h %0h %0h %0h %0h %0h %0h %0h", cycle, rq_mode, rq_block, rq_bytes,
                  rq_record, rq_start, rq_frac, rq_end, rq_rate, rq_freq, rq_phase, rq_amp);
      end
      if (readback_seen) begin
        $fdisplay(file, "B %0d %032h %0d %0d", cycle - 1, payload, total_chips, last_span);
      end
      readback_seen <= readback_done;
      if (in_ctx_load) begin
        $fdisplay(file, "L %0d", cycle);
      end
      // A long hold is written once, and again only where a request meets it
      if ((hold || in_clear || stale) && (!clear_before || in_req_valid)) begin
        $fdisplay(file, "C %0d %0d %0d %0d", cycle, hold, in_clear, stale);
      end
      clear_before <= hold || in_clear || stale;
      if (loop_valid_before && !loop_valid && !wipe_before) begin
        $fdisplay(file, "A %0d", cycle - 1);
      end
      loop_valid_before <= loop_valid;
      wipe_before <= hold || in_clear;

      // PASS PLAN
      if (state == 4'd1) begin
        $fdisplay(file, "P %0d %0d %0d %0h %0d %0d %0h %0d %0h %0h %0d %0d %0d %0d %0d %0h %0d", cycle, plan_follow, rq_valid,
                  count, filled, open_now, resume_word, res_active, follow_limit, live_limit, searched, acquired,
                  loop_valid, loop_block, loop_last, loop_end, last_span);
      end
      if (choose_seen) begin
        $fdisplay(file, "Q %0d %0h %0d %0d %0d %0h %0h %0h %0d %0d %0d %0d %0d %0d %0d", cycle - 1, choose_count, state,
                  rq_done, pass_type, plan_start, plan_last, pass_start_index, pass_words, pass_write, pass_feed,
                  setup_kind, pass_regen, pass_acquire, channel);
      end
      choose_seen <= (state == 4'd2);
      choose_count <= count;

      // STREAM
      if (word_start) begin
        $fdisplay(file, "G %0d %0d %0d %0d", cycle, gen_count, pos_less_rate, chip_count);
      end
      if (landing) begin
        $fdisplay(file, "W %0d %0d %0h %016h %016h %0h %0d %016h %0d %0d %0d %0h %0h %0d %0h %0h %0h", cycle, land_count,
                  land_index, rsp_data, head_wave, head_span, fifo_count, clean_word, pass_feed, excluded, open_now,
                  live_limit, resume_word, res_active, reported_valid, reported_index, count);
      end

      // LOOP CORRECTIONS
      if (track_enable) begin
        track_word <= land_count;
      end
      if (track_valid) begin
        t0_word <= track_word;
      end
      if (t0_valid) begin
        t1_word <= t0_word;
      end
      if (e_pending) begin
        $fdisplay(file, "E %0d %0d %0d %0d %0d %0d %0d %0d %0d %0h %0d %0h %0d", cycle - 1, e_word, e_quadrature, e_in_phase,
                  e_timing, t1_carrier, t1_trim, t1_amp, t1_edge, carrier, trim, amplitude, adjust_step);
      end
      e_pending <= t1_valid && !acquire;
      e_word <= t1_word;
      e_quadrature <= t0_quadrature;
      e_in_phase <= t0_in_phase;
      e_timing <= t0_timing;
      if (x_pending) begin
        $fdisplay(file, "X %0d %0d %0d %0d %0h %0h %0d %0h", cycle - 1, acquire_trim_only, acquire_carrier, acquire_trim,
                  acquire_amplitude, carrier, trim, amplitude);
      end
      x_pending <= acquire_valid;

      // PASS END
      if (state == 4'd5) begin
        $fdisplay(file, "F %0d %0d %0d %0h %0d %0d %0h %0h %0d %0h", cycle, pass_type, finished, end_sample, end_pos,
                  end_chip, accumulator, carrier, trim, amplitude);
      end

      // RESIDUAL DEMODULATOR INPUT
      if (v_pending) begin
        $fdisplay(file, "V %0d %0h %08h %08h", v_cycle, v_index, v_low, res_pair_ahead);
      end
      v_pending <= res_word_valid;
      v_cycle <= cycle;
      v_index <= res_word_index;
      v_low <= res_pair_ahead;
      if (res_pass_start || (res_search != search_before)) begin
        $fdisplay(file, "T %0d %0d %0d", cycle, res_pass_start, res_search);
      end
      search_before <= res_search;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "# end %0d", cycle);
      $fclose(file);
    end
  end

endmodule

bind sic_lane lane_trace #(
  .LANE (LANE)
) u_lane_trace (
  .clk               (clk),
  .gclk              (gclk),
  .channel           (in_channel),
  .in_req_valid      (in_req_valid),
  .rq_mode           (rq_mode),
  .rq_block          (rq_block),
  .rq_bytes          (rq_bytes),
  .rq_record         (rq_record),
  .rq_start          (rq_start),
  .rq_frac           (rq_frac),
  .rq_end            (rq_end),
  .rq_rate           (rq_rate),
  .rq_freq           (rq_freq),
  .rq_phase          (rq_phase),
  .rq_amp            (rq_amp),
  .readback_done     (readback_done),
  .payload           (payload),
  .total_chips       (total_chips),
  .last_span         (last_span),
  .in_ctx_load       (in_ctx_load),
  .hold              (hold),
  .in_clear          (in_clear),
  .stale             (stale),
  .state             (state),
  .pass_type         (pass_type),
  .plan_follow       (plan_follow),
  .rq_valid          (rq_valid),
  .count             (count),
  .filled            (filled),
  .open_now          (open_now),
  .resume_word       (resume_word),
  .res_active        (res_active),
  .follow_limit      (follow_limit),
  .live_limit        (live_limit),
  .searched          (searched),
  .acquired          (acquired),
  .loop_valid        (loop_valid),
  .loop_block        (loop_block),
  .loop_last         (loop_last),
  .loop_end          (loop_end),
  .rq_done           (rq_done),
  .plan_start        (plan_start),
  .plan_last         (plan_last),
  .pass_start_index  (pass_start_index),
  .pass_words        (pass_words),
  .pass_write        (pass_write),
  .pass_feed         (pass_feed),
  .setup_kind        (setup_kind),
  .pass_regen        (pass_regen),
  .pass_acquire      (pass_acquire),
  .word_start        (word_start),
  .gen_count         (gen_count),
  .landing           (landing),
  .land_count        (land_count),
  .land_index        (land_index),
  .rsp_data          (win_rsp_data),
  .head_wave         (u_engine.head_wave),
  .head_span         (u_engine.head_span),
  .fifo_count        (u_engine.fifo_count),
  .clean_word        (clean_word),
  .excluded          (excluded),
  .reported_valid    (in_reported_valid),
  .reported_index    (in_reported_index),
  .track_enable      (u_engine.track_enable),
  .track_valid       (u_engine.track_valid),
  .t0_valid          (u_engine.t0_valid),
  .t1_valid          (u_engine.t1_valid),
  .acquire           (pass_acquire),
  .t0_quadrature     (u_engine.t0_quadrature),
  .t0_in_phase       (u_engine.t0_in_phase),
  .t0_timing         (u_engine.t0_timing),
  .t1_carrier        (u_engine.t1_carrier),
  .t1_trim           (u_engine.t1_trim),
  .t1_amp            (u_engine.t1_amp),
  .t1_edge           (u_engine.t1_edge),
  .acquire_valid     (u_engine.acquire_valid),
  .acquire_trim_only (u_engine.acquire_trim_only),
  .acquire_carrier   (u_engine.acquire_carrier),
  .acquire_trim      (u_engine.acquire_trim),
  .acquire_amplitude (u_engine.acquire_amplitude),
  .carrier           (u_engine.u_nco.carrier),
  .trim              (u_engine.u_nco.trim),
  .amplitude         (u_engine.amplitude),
  .adjust_step       (u_engine.u_nco.adjust_step),
  .accumulator       (u_engine.u_nco.accumulator),
  .finished          (u_engine.u_nco.finished),
  .end_sample        (u_engine.u_nco.end_sample),
  .end_pos           (u_engine.u_nco.end_pos),
  .end_chip          (u_engine.u_nco.end_chip),
  .pos_less_rate     (u_engine.u_nco.pos_less_rate),
  .chip_count        (u_engine.u_nco.chip_count),
  .res_word_valid    (res_word_valid),
  .res_word_index    (res_word_index),
  .res_pair_ahead    (res_pair_ahead),
  .res_pass_start    (res_pass_start),
  .res_search        (res_search),
  .port_drop         ({
    girder_core.u_win_port7.grant_valid && girder_core.u_win_port7.grant_drop && !girder_core.u_win_port7.ww_copy[4],
    girder_core.u_win_port6.grant_valid && girder_core.u_win_port6.grant_drop && !girder_core.u_win_port6.ww_copy[4],
    girder_core.u_win_port5.grant_valid && girder_core.u_win_port5.grant_drop && !girder_core.u_win_port5.ww_copy[4],
    girder_core.u_win_port4.grant_valid && girder_core.u_win_port4.grant_drop && !girder_core.u_win_port4.ww_copy[4],
    girder_core.u_win_port3.grant_valid && girder_core.u_win_port3.grant_drop && !girder_core.u_win_port3.ww_copy[4],
    girder_core.u_win_port2.grant_valid && girder_core.u_win_port2.grant_drop && !girder_core.u_win_port2.ww_copy[4],
    girder_core.u_win_port1.grant_valid && girder_core.u_win_port1.grant_drop && !girder_core.u_win_port1.ww_copy[4],
    girder_core.u_win_port0.grant_valid && girder_core.u_win_port0.grant_drop && !girder_core.u_win_port0.ww_copy[4]}),
  .port_address      ({girder_core.u_win_port7.grant_addr, girder_core.u_win_port6.grant_addr, girder_core.u_win_port5.grant_addr, girder_core.u_win_port4.grant_addr, girder_core.u_win_port3.grant_addr, girder_core.u_win_port2.grant_addr, girder_core.u_win_port1.grant_addr, girder_core.u_win_port0.grant_addr}),
  .ww_valid          (girder_core.ww_valid),
  .ww_addr           (girder_core.ww_addr),
  .ww_data           (girder_core.ww_data),
  .sample_count      (girder_core.sample_count)
);
