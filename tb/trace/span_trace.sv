// Per-chip trace of the live demodulator's block edges and SIC requests for the span replay.
module span_trace
  import dmd_pkg::*;
(
  input logic                     clk,
  input logic                     write,        // context write of a live channel
  input logic [2:0]               channel,
  input logic [31:0]              index,
  input logic [1:0]               state,
  input logic [4:0]               block,
  input logic [CHIPS_W-1:0]       chips,
  input logic                     chip_valid,
  input logic                     mode_t_sync,
  input logic                     block_begin,
  input logic                     sync,         // a sync starts a telegram here
  input logic                     job,
  input logic [27:0]              edge_abs,     // telegram loop's edge after this chip's correction
  input logic [EDGE_INDEX_W-1:0]  start_index,  // block start as the context holds it
  input logic [POS_FRAC-1:0]      start_frac,
  input logic [27:0]              length,
  input logic [EDGE_INDEX_W-1:0]  next_index,   // block start after this sample
  input logic [POS_FRAC-1:0]      next_frac,
  input logic                     tau_take,     // the telegram loop's error is registered
  input logic                     tau_valid,
  input logic signed [TAU_W-1:0]  tau,
  input logic                     req_valid,
  input logic [2:0]               req_channel,
  input logic                     req_mode,
  input logic [4:0]               req_block,
  input logic [31:0]              req_start,
  input logic [11:0]              req_frac,
  input logic [31:0]              req_end,
  input logic [15:0]              req_rate
);

  int     file;
  longint cycle;
  logic   held_valid;
  logic signed [TAU_W-1:0] held_tau;

  initial begin
    string path;
    file = 0;
    cycle = 0;
    held_valid = 1'b0;
    held_tau = '0;
    if ($value$plusargs("span_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "span_trace: cannot write %s", path);
      end
      $fdisplay(file, "span_trace 1 pos_frac %0d edge_index_w %0d", POS_FRAC, EDGE_INDEX_W);
      $fdisplay(file, "# K cycle channel index state block chips chip_valid mode_t_sync block_begin sync job edge start_index start_frac length next_index next_frac tau_valid tau");
      $fdisplay(file, "# R cycle channel mode block start frac end rate");
    end
  end

  always @(posedge clk) begin
    if (file != 0) begin
      // The error is held as the telegram loop's register holds it, with its valid flag beside it
      if (tau_take) begin
        held_valid = tau_valid;
        held_tau = tau_valid ? tau : '0;
      end
      if (write && (state != TEL_IDLE || block_begin) && (chip_valid || mode_t_sync || block_begin || job)) begin
        $fdisplay(file, "K %0d %0d %0h %0d %0d %0d %0d %0d %0d %0d %0d %0h %0h %0h %0h %0h %0h %0d %0d", cycle, channel,
                  index, state, block, chips, chip_valid, mode_t_sync, block_begin, sync, job, edge_abs, start_index,
                  start_frac, length, next_index, next_frac, held_valid, held_tau);
      end
      if (req_valid) begin
        $fdisplay(file, "R %0d %0d %0d %0d %0h %0h %0h %0h", cycle, req_channel, req_mode, req_block, req_start,
                  req_frac, req_end, req_rate);
      end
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

bind live_dmd span_trace u_span_trace (
  .clk         (clk),
  .write       (phase[PC_WRITE][7] && !s_kill && !s_fresh),
  .channel     (s_channel),
  .index       (32'(s_index)),
  .state       (cur.tel.state),
  .block       (cur.tel.block),
  .chips       (cur.tel.block_chips),
  .chip_valid  (r_d_chip_valid && cur.tel.state == TEL_DATA),
  .mode_t_sync (r_dec_mode_t),
  .block_begin (block_begin),
  .sync        (r_begin_new),
  .job         (job_push),
  .edge_abs    (28'(d_edge_abs)),
  .start_index (cur.tel.edge_index),
  .start_frac  (cur.tel.edge_frac),
  .length      (28'(job_length)),
  .next_index  (tel_next.edge_index),
  .next_frac   (tel_next.edge_frac),
  .tau_take    (phase[PC_BLOCK][6]),
  .tau_valid   (tau_valid),
  .tau         (tau),
  .req_valid   (sic_req_valid),
  .req_channel (sic_req_channel),
  .req_mode    (sic_req_mode),
  .req_block   (sic_req_block),
  .req_start   (sic_req_start),
  .req_frac    (sic_req_start_frac),
  .req_end     (sic_req_end),
  .req_rate    (sic_req_rate)
);
