// Per-cycle trace of one residual demodulator for the fixed-point model's replay.
module res_trace
  import dmd_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      datapath_hold,
  input logic [2:0]                channel,
  input logic                      word_valid,
  input logic [31:0]               pair_ahead,
  input logic [31:0]               word_index,
  input logic                      pass_start,
  input logic                      search,
  input logic                      ctx_load,
  input logic [CTX_W-1:0]          ctx,
  input logic                      clear,
  input logic                      fbw_ready,
  input logic                      fbw_resp,
  input logic                      fbw_resp_ok,
  input logic [15:0]               fb_open,

  input logic                      b_chip,
  input logic [31:0]               b_index,
  input logic                      b_sample,
  input logic                      b_value,
  input loop_t                     loop,
  input logic [MAG_W-1:0]          mag,
  input logic                      tau_ready,
  input logic signed [TAU_W-1:0]   tau_held,
  input logic signed [POS_W-1:0]   rate_pos,
  input logic signed [POS_W-1:0]   fix_pos,
  input logic signed [POS_W-1:0]   fix_period,
  input logic signed [LEAD_W-1:0]  fix_lead,
  input logic                      preload,
  input logic signed [POS_W-1:0]   loaded_pos,
  input logic signed [LEVEL_W-1:0] loaded_level,
  input logic [31:0]               start_index,
  input logic [31:0]               start_stamp,
  input logic [31:0]               resume_index,
  input logic                      active,
  input logic                      done,
  input logic                      fbw_valid,
  input logic [1:0]                fbw_op,
  input logic [3:0]                fbw_writer,
  input logic [2:0]                fbw_words,
  input logic [2:0]                fbw_offset,
  input logic [3:0]                fbw_mask,
  input logic [31:0]               fbw_data,
  input logic                      fbw_hold
);

  int          file;
  longint      cycle;
  string       inputs;
  string       last_inputs;
  logic [31:0] last_resume;
  logic        last_active;
  logic        started;
  logic        fix_was_ready;
  logic signed [TAU_W-1:0] fix_tau;
  logic signed [POS_W-1:0] fix_rate;

  initial begin
    string path;
    file = 0;
    cycle = 0;
    started = 1'b0;
    fix_was_ready = 1'b0;
    if ($value$plusargs("res_trace=%s", path)) begin
      path = $sformatf("%s.lane%0d", path, LANE);
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "res_trace: cannot write %s", path);
      end
      $fdisplay(file, "res_trace 1 lane %0d ctx_w %0d", LANE, CTX_W);
      $fdisplay(file, "fields in cycle rst_n hold channel word_valid pair_ahead word_index pass_start search ctx_load ctx clear fbw_ready fbw_resp fbw_resp_ok fb_open");
      $fdisplay(file, "fields chip cycle index sample value pos period plus minus mag");
      $fdisplay(file, "fields fix cycle tau rate fix_pos fix_period fix_lead");
      $fdisplay(file, "fields load cycle loaded_pos loaded_level start_index start_stamp");
      $fdisplay(file, "fields state cycle resume active");
      $fdisplay(file, "fields fbw cycle op writer words offset mask data hold");
      $fdisplay(file, "fields done cycle");
      $fdisplay(file, "fields end cycle");
    end
  end

  // Values are taken at the edge that ends each cycle, as the flops of res_dmd take them
  always @(posedge clk) begin
    if (file != 0) begin
      inputs = $sformatf("%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         rst_n, datapath_hold, channel, word_valid, pair_ahead, word_index, pass_start,
                         search, ctx_load, ctx, clear, fbw_ready, fbw_resp, fbw_resp_ok, fb_open);
      if (!started || inputs != last_inputs) begin
        $fdisplay(file, "in %0d %s", cycle, inputs);
      end
      last_inputs = inputs;

      if (b_chip) begin
        $fdisplay(file, "chip %0d %h %h %h %h %h %h %h %h", cycle, b_index, b_sample, b_value,
                  loop.pos, loop.period, loop.plus, loop.minus, mag);
      end
      // The correction registers are written at the edge that ends a tau_ready cycle, so they are
      // recorded one cycle later with the error and rate term that formed them
      if (fix_was_ready) begin
        $fdisplay(file, "fix %0d %h %h %h %h %h", cycle - 1, fix_tau, fix_rate, fix_pos, fix_period, fix_lead);
      end
      fix_was_ready = tau_ready;
      fix_tau = tau_held;
      fix_rate = rate_pos;
      if (preload) begin
        $fdisplay(file, "load %0d %h %h %h %h", cycle, loaded_pos, loaded_level, start_index, start_stamp);
      end
      if (!started || resume_index != last_resume || active != last_active) begin
        $fdisplay(file, "state %0d %h %h", cycle, resume_index, active);
      end
      last_resume = resume_index;
      last_active = active;
      if (fbw_valid && fbw_ready) begin
        $fdisplay(file, "fbw %0d %h %h %h %h %h %h %h", cycle, fbw_op, fbw_writer, fbw_words, fbw_offset,
                  fbw_mask, fbw_data, fbw_hold);
      end
      if (done) begin
        $fdisplay(file, "done %0d", cycle);
      end
      started = 1'b1;
      cycle++;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end
  end

endmodule

bind res_dmd res_trace #(
  .LANE (LANE)
) u_res_trace (
  .clk           (clk),
  .rst_n         (rst_n),
  .datapath_hold (datapath_hold),
  .channel       (channel),
  .word_valid    (word_valid),
  .pair_ahead    (pair_ahead),
  .word_index    (word_index),
  .pass_start    (pass_start),
  .search        (search),
  .ctx_load      (ctx_load),
  .ctx           (ctx),
  .clear         (clear),
  .fbw_ready     (fbw_ready),
  .fbw_resp      (fbw_resp),
  .fbw_resp_ok   (fbw_resp_ok),
  .fb_open       (fb_open),
  .b_chip        (b_chip),
  .b_index       (b_index),
  .b_sample      (b_sample),
  .b_value       (b_value),
  .loop          (loop),
  .mag           (mag),
  .tau_ready     (tau_ready),
  .tau_held      (tau_held),
  .rate_pos      (rate_pos),
  .fix_pos       (fix_pos),
  .fix_period    (fix_period),
  .fix_lead      (fix_lead),
  .preload       (preload),
  .loaded_pos    (loaded_pos),
  .loaded_level  (loaded_level),
  .start_index   (start_index),
  .start_stamp   (start_stamp),
  .resume_index  (resume_index),
  .active        (active),
  .done          (done),
  .fbw_valid     (fbw_valid),
  .fbw_op        (fbw_op),
  .fbw_writer    (fbw_writer),
  .fbw_words     (fbw_words),
  .fbw_offset    (fbw_offset),
  .fbw_mask      (fbw_mask),
  .fbw_data      (fbw_data),
  .fbw_hold      (fbw_hold)
);
