// SIC lane with its pass control, readback, re-encoding, engine and residual demodulator.
module sic_lane #(
  parameter int LANE = 0,
  localparam int REPORTS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      datapath_hold,
  input  logic                      tst_mode,

  // allocation
  input  logic                      held,
  input  logic [2:0]                channel,
  input  logic                      clear,
  input  logic                      ctx_load,
  input  logic [dmd_pkg::CTX_W-1:0] ctx,
  input  logic                      req_valid,
  input  logic                      req_mode,
  input  logic [4:0]                req_block,
  input  logic [4:0]                req_bytes,
  input  logic [9:0]                req_record,
  input  logic [31:0]               req_start,
  input  logic [11:0]               req_start_frac,
  input  logic [31:0]               req_end,
  input  logic [15:0]               req_rate,
  input  logic [15:0]               req_freq,
  input  logic [15:0]               req_phase,
  input  logic [7:0]                req_amp,
  output logic                      req_free,
  output logic                      idle,
  output logic                      fb_release,
  output logic                      report_valid,
  output logic [31:0]               report_index,
  input  logic [REPORTS-1:0]        reported_valid,
  input  logic [REPORTS*12-1:0]     reported_index,

  // channel state
  input  logic [8*32-1:0]           sample_count,
  input  logic [8*10-1:0]           words_filled,
  input  logic [15:0]               fb_open,          // open reservations of every writer

  // window crossbar
  output logic                      win_req_valid,
  output logic                      win_req_write,
  output logic [8:0]                win_req_addr,
  output logic [63:0]               win_req_data,
  output logic [1:0]                win_req_tag,
  input  logic                      win_rsp_valid,
  input  logic [63:0]               win_rsp_data,
  input  logic [1:0]                win_rsp_tag,
  input  logic                      win_rsp_stall,

  // frame-buffer readback
  output logic                      fbr_valid,
  input  logic                      fbr_ready,
  output logic [9:0]                fbr_addr,
  input  logic                      fbr_rvalid,
  input  logic [31:0]               fbr_rdata,

  // frame-buffer writer of the residual demodulator
  output logic                      fbw_valid,
  input  logic                      fbw_ready,
  output logic [1:0]                fbw_op,
  output logic [3:0]                fbw_writer,
  output logic [2:0]                fbw_words,
  output logic [2:0]                fbw_offset,
  output logic [3:0]                fbw_mask,
  output logic [31:0]               fbw_data,
  output logic                      fbw_hold,
  input  logic                      fbw_resp,
  input  logic                      fbw_resp_ok,
  input  logic [9:0]                fbw_resp_addr,

  // status
  output logic                      lane_busy,
  output logic                      lane_in_pass,
  output logic [11:0]               pass_cycles,
  output logic                      pass_done
);

  localparam int WINDOW_WORDS = 511;
  localparam int HEADER_WORDS = 64;                 // preamble and sync of mode C, the longer one
  localparam int POSTAMBLE_SAMPLES = 19;            // four chips at the slowest chip rate
  localparam int REGEN_OFF_MIN_WORDS = 32;          // keeps the residual demodulator within 64 words
  localparam int ACQUIRE_WORDS = 65;                // 256 samples from any start position
  localparam int EXCLUDE_SAMPLES = 96;              // blanked in front of a reported first data sample
  localparam int CREDITS = 6;                       // words in generation or in flight
  localparam int READ_DELAY = 3;                    // generation start to read request
  localparam int SETTLE_CYCLES = 4;                 // writer count to the word in the macro
  localparam int GATE_HOLD_CYCLES = 7;
  localparam int RETRY_W = 8;                       // wait after a follow pass too short to run

  // BIST HOLD
  // Local copies end the chip-wide hold net at a few flops, one for the pass control and one for
  // the residual demodulator. The hold then reaches the lane one cycle later, still inside the two
  // idle cycles that BIST leaves before it enables the macros. The copies are kept apart, since
  // synthesis would merge them.
  logic hold;
  logic res_hold;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= datapath_hold;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_hold <= 1'b0;
    end else begin
      res_hold <= datapath_hold;
    end
  end

  // INPUT REGISTERS
  // Allocator and frame-buffer inputs enter flops on the free-running clock, so that no path from
  // another unit reaches the lane's logic or its clock gate. The request fields are the exception:
  // the allocator changes them with its next request, so they are taken on the request pulse,
  // which also opens the gate.
  logic                      in_held;
  logic [2:0]                in_channel;
  logic                      in_clear;
  logic                      in_ctx_load;
  logic                      res_ctx_load;     // copy for the residual demodulator, kept apart
  logic [dmd_pkg::CTX_W-1:0] in_ctx;
  logic                      in_req_valid;
  logic [15:0]               in_fb_open;
  logic [REPORTS-1:0]        in_reported_valid;
  logic [REPORTS*12-1:0]     in_reported_index;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_held <= 1'b0;
      in_clear <= 1'b0;
      in_ctx_load <= 1'b0;
      in_req_valid <= 1'b0;
    end else begin
      in_held <= held;
      in_clear <= clear;
      in_ctx_load <= ctx_load;
      in_req_valid <= req_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ctx_load <= 1'b0;
    end else begin
      res_ctx_load <= ctx_load;
    end
  end

  always_ff @(posedge clk) begin
    in_channel <= channel;
    if (ctx_load) begin
      in_ctx <= ctx;
    end
    in_fb_open <= fb_open;
    in_reported_valid <= reported_valid;
    in_reported_index <= reported_index;
  end

  // CLOCK GATE
  logic       gclk;
  logic [2:0] gate_hold;
  logic       gate_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_hold <= '0;
    end else if (in_held || hold) begin
      gate_hold <= 3'(GATE_HOLD_CYCLES);
    end else if (gate_hold != 3'd0) begin
      gate_hold <= gate_hold - 3'd1;
    end
  end

  // The clock runs during reset. A reset that is already low when simulation starts has no edge,
  // so the flops behind a stopped gate would keep their power-up values.
  assign gate_enable = !rst_n || req_valid || in_held || in_ctx_load || in_req_valid || in_clear || hold
                       || (gate_hold != 3'd0);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .tst_mode (tst_mode),
    .gclk     (gclk)
  );

  logic wipe;
  assign wipe = hold || in_clear;

  // CHANNEL STATE
  logic [31:0] count;
  logic [9:0]  filled;
  logic        open_now;
  logic        open_before;
  logic [15:2] open_word;

  always_ff @(posedge gclk) begin
    count <= sample_count[32*in_channel +: 32];
    filled <= words_filled[10*in_channel +: 10];
    open_now <= in_fb_open[{1'b0, in_channel}];
    open_before <= open_now;
    if (open_now && !open_before) begin
      open_word <= count[15:2];
    end
  end

  // REQUEST REGISTER
  logic        rq_valid;
  logic        rq_mode;
  logic [4:0]  rq_block;
  logic [4:0]  rq_bytes;
  logic [9:0]  rq_record;
  logic [15:0] rq_start;             // low bits of sample indices are enough inside a window
  logic [11:0] rq_frac;
  logic [15:0] rq_end;
  logic [15:0] rq_rate;
  logic [15:0] rq_freq;
  logic [15:0] rq_phase;
  logic [7:0]  rq_amp;
  logic        rq_done;

  // The phase read moves the span start by what it measured, so every later setup of the request
  // takes the corrected edge
  logic               start_valid;
  logic signed [12:0] start_delta;

  always_ff @(posedge gclk) begin
    if (req_valid) begin
      rq_start <= req_start[15:0];
      rq_frac <= req_start_frac;
    end else if (start_valid) begin
      {rq_start, rq_frac} <= {rq_start, rq_frac} + 28'(start_delta);
    end
  end

  always_ff @(posedge gclk) begin
    if (req_valid) begin
      rq_mode <= req_mode;
      rq_block <= req_block;
      rq_bytes <= req_bytes;
      rq_record <= req_record;
      rq_end <= req_end[15:0];
      rq_rate <= req_rate;
      rq_freq <= req_freq;
      rq_phase <= req_phase;
      rq_amp <= req_amp;
    end
  end

  logic rq_valid_next;

  always_comb begin
    rq_valid_next = rq_valid;
    if (wipe) begin
      rq_valid_next = 1'b0;
    end else if (in_req_valid) begin
      rq_valid_next = 1'b1;
    end else if (rq_done) begin
      rq_valid_next = 1'b0;
    end
  end

  // The request is taken a cycle after its pulse, so the pulse itself already clears req_free
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      req_free <= 1'b1;
    end else begin
      rq_valid <= rq_valid_next;
      req_free <= !rq_valid_next && !req_valid && !in_req_valid;
    end
  end

  assign lane_busy = in_held;

  // READBACK AND CHIPS
  logic         readback_busy;
  logic         readback_done;
  logic [127:0] payload;
  logic         encoder_ready;
  logic [11:0]  total_chips;
  logic         encoder_restart;
  logic         chip_take;
  logic         chip_head;

  sic_readback u_readback (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (wipe),
    .start      (in_req_valid),
    .record     (rq_record),
    .bytes      (rq_bytes),
    .busy       (readback_busy),
    .done       (readback_done),
    .payload    (payload),
    .fbr_valid  (fbr_valid),
    .fbr_ready  (fbr_ready),
    .fbr_addr   (fbr_addr),
    .fbr_rvalid (fbr_rvalid),
    .fbr_rdata  (fbr_rdata)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fb_release <= 1'b0;
    end else begin
      fb_release <= readback_done;
    end
  end

  // The last block of a telegram is regenerated with its postamble. Block 0 gives the L-field,
  // and without it a block of fewer than 16 bytes is taken as the last.
  logic       l_field_valid;
  logic [7:0] l_field;
  logic [4:0] block_total;
  logic       last_block;
  logic       last_span;              // registered copy for the pass plan

  assign block_total = dmd_pkg::block_count(l_field);
  assign last_block = (rq_block == 5'd0) ? (payload[7:0] <= 8'd9)
                      : (l_field_valid ? (rq_block + 5'd1 >= block_total) : (rq_bytes < 5'd16));

  always_ff @(posedge gclk) begin
    last_span <= last_block;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l_field_valid <= 1'b0;
      l_field <= '0;
    end else if (wipe) begin
      l_field_valid <= 1'b0;
    end else if (readback_done && rq_block == 5'd0) begin
      l_field_valid <= 1'b1;
      l_field <= payload[7:0];
    end
  end

  sic_encoder u_encoder (
    .clk         (gclk),
    .rst_n       (rst_n),
    .prepare     (readback_done),
    .mode        (rq_mode),
    .header      (rq_block == 5'd0),
    .last        (last_block),
    .bytes       (rq_bytes),
    .payload     (payload),
    .ready       (encoder_ready),
    .total_chips (total_chips),
    .restart     (encoder_restart),
    .take        (chip_take),
    .chip        (chip_head)
  );

  // RESIDUAL DEMODULATOR
  logic        res_word_valid;
  logic [31:0] res_word_index;
  logic [31:0] res_pair_ahead;
  logic        res_pass_start;
  logic        res_search;
  logic [31:0] resume_index;
  logic        res_active;
  logic        stale;                // the residual telegram has timed out
  logic [RETRY_W-1:0] retry_wait;

  res_dmd #(
    .LANE (LANE)
  ) u_res_dmd (
    .clk           (gclk),
    .rst_n         (rst_n),
    .datapath_hold (res_hold),
    .channel       (in_channel),
    .word_valid    (res_word_valid),
    .pair_ahead    (res_pair_ahead),
    .word_index    (res_word_index),
    .pass_start    (res_pass_start),
    .search        (res_search),
    .ctx_load      (res_ctx_load),
    .ctx           (in_ctx),
    .clear         (in_clear || stale),
    .resume_index  (resume_index),
    .active        (res_active),
    .done          (),
    .fbw_valid     (fbw_valid),
    .fbw_ready     (fbw_ready),
    .fbw_op        (fbw_op),
    .fbw_writer    (fbw_writer),
    .fbw_words     (fbw_words),
    .fbw_offset    (fbw_offset),
    .fbw_mask      (fbw_mask),
    .fbw_data      (fbw_data),
    .fbw_hold      (fbw_hold),
    .fbw_resp      (fbw_resp),
    .fbw_resp_ok   (fbw_resp_ok),
    .fbw_resp_addr (fbw_resp_addr),
    .fb_open       (in_fb_open)
  );

  // Reported telegrams: the timestamp of a block 0 whose record closes with a good CRC
  logic [31:0] stamp;

  always_ff @(posedge gclk) begin
    if (fbw_valid && fbw_ready && (fbw_op == dmd_pkg::FB_WRITE) && (fbw_offset == 3'd1)) begin
      stamp <= fbw_data;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= fbw_valid && fbw_ready && (fbw_op == dmd_pkg::FB_CLOSE)
                      && (fbw_data[18:15] == 4'd0) && fbw_data[20];
    end
  end

  assign report_index = stamp;

  // PASS CONTROL
  typedef enum logic [3:0] {
    IDLE,
    PLAN,
    CHOOSE,
    SETUP,
    RUN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    PASS_WINDOW,
    PASS_BLOCK,
    PASS_FOLLOW,
    PASS_ACQUIRE
  } pass_t;

  state_t      state;
  pass_t       pass_type;
  logic        pass_regen;           // registered decodes of pass_type for the engine
  logic        pass_acquire;
  logic [31:0] pass_start_index;     // sample 0 of the pass's first word
  logic [9:0]  pass_words;
  logic        pass_write;
  logic        pass_feed;
  logic [1:0]  setup_kind;
  logic        searched;
  logic [1:0]  acquired;             // acquisition reads done for the current request
  logic        loop_valid;           // the loop state continues the last regenerated block
  logic [4:0]  loop_block;
  logic        loop_last;            // the last regenerated block ended its telegram
  logic [15:0] loop_end;             // last word fed from the last regenerated span
  logic        tail_pending;         // a telegram has ended and the words after it are not yet searched
  logic [10:0] next_wait;
  logic [2:0]  settle;
  logic        word_written;

  // Every position that a pass compares lies within one window of the sample count, so the
  // plan works on the low 16 bits of sample indices and compares by signed difference.
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    logic signed [15:0] difference;
    difference = signed'(a - b);
    earlier = (difference < 0);
  endfunction

  logic [15:0] newest;               // sample 0 of the newest complete word
  logic [15:0] oldest;               // sample 0 of the oldest word a pass may read
  logic [15:0] span_first;
  logic [15:0] span_tail;            // last sample, postamble included
  logic [15:0] span_last;
  logic [15:0] span_fed;             // last word fed while the telegram goes on
  logic [15:0] resume_word;
  logic [15:0] follow_limit;
  logic [15:0] live_limit;
  logic [15:0] plan_start;
  logic [15:0] plan_last;
  logic [15:0] count_high_less;      // formed beside the compare that selects it
  logic        plan_follow;
  logic        continued;

  assign newest = {count[15:2], 2'b00} - 16'd4;
  assign oldest = newest - 16'(4 * (WINDOW_WORDS - 1));
  assign span_first = {rq_start[15:2], 2'b00};
  assign span_tail = rq_end[15:0] + (last_span ? 16'(POSTAMBLE_SAMPLES) : 16'd0);
  assign span_last = {span_tail[15:2], 2'b00};

  // The last word of a span that another block follows also holds the first samples of that
  // block, which are not yet cancelled. It is fed by the next block's pass instead.
  always_ff @(posedge gclk) begin
    span_fed <= {rq_end[15:2] - 14'd1, 2'b00};
  end

  assign continued = loop_valid && (rq_block != 5'd0) && (rq_block == loop_block + 5'd1);
  assign count_high_less = count[31:16] - 16'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!rq_valid || readback_busy || readback_done || !earlier(span_tail | 16'd3, count[15:0])) begin
      // The span's end is known only once the payload is back
      settle <= '0;
    end else if (settle != 3'(SETTLE_CYCLES)) begin
      settle <= settle + 3'd1;
    end
  end

  assign word_written = (settle == 3'(SETTLE_CYCLES));

  // A regeneration-off pass stops one header behind the newest word, before a live block that
  // has opened, and at the end of the last regenerated span while its telegram goes on. A
  // telegram that shows no open block and no request for the whole wait is taken as abandoned.
  logic [15:0] follow_last;
  logic        abandon;
  logic        live_first;
  logic        loop_first;

  // The three compares run side by side, and their outcomes only select
  assign live_first = open_now && earlier(live_limit, follow_limit);
  assign loop_first = loop_valid && !loop_last
                      && (live_first ? earlier(loop_end, live_limit) : earlier(loop_end, follow_limit));

  always_comb begin
    follow_last = follow_limit;
    if (live_first) begin
      follow_last = live_limit;
    end
    if (loop_first) begin
      follow_last = loop_end;
    end
  end

  assign abandon = loop_valid && !loop_last && !rq_valid && !open_now && !open_before && (next_wait == 11'd0);

  // The residual demodulator's resume point settles three cycles after a handover
  logic [2:0] handover_settle;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      handover_settle <= '0;
    end else begin
      handover_settle <= {handover_settle[1:0], in_ctx_load};
    end
  end

  // A follow pass that finds too few new words is retried after a wait, not on every cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      retry_wait <= '0;
    end else if (wipe) begin
      retry_wait <= '0;
    end else if (state == CHOOSE && pass_type == PASS_FOLLOW) begin
      retry_wait <= '1;
    end else if (retry_wait != '0) begin
      retry_wait <= retry_wait - 1'b1;
    end
  end

  // The residual telegram times out when the writer has overtaken its resume point, because its
  // next samples are gone. The residual demodulator is then cleared like a released lane.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= !wipe && !stale && (state == IDLE) && !rq_valid && res_active && (handover_settle == '0)
               && earlier(resume_word, oldest);
    end
  end

  always_ff @(posedge gclk) begin
    resume_word <= {resume_index[15:2], 2'b00};
    follow_limit <= newest - 16'(4 * HEADER_WORDS);
    live_limit <= {open_word[15:2], 2'b00} - 16'(4 * (HEADER_WORDS + 1));
  end

  // STREAM STATE
  logic [9:0]  gen_count;
  logic [9:0]  read_count;
  logic [9:0]  land_count;
  logic [2:0]  tokens;
  logic [READ_DELAY-1:0] start_pipe;
  logic [2:0]  gen_wait;
  logic        word_start;
  logic        gen_more;              // gen_count differs from pass_words
  logic        credit_ok;             // fewer than CREDITS words in generation or in flight
  logic [9:0]  gen_ahead;
  logic        hole_pending;
  logic        issue_write;
  logic        issue_read;
  logic        skip_read;
  logic        landing;
  logic [31:0] land_index;
  logic        land_low_full;         // land_index[11:2] all ones
  logic        land_mid_full;         // land_index[21:12] all ones
  logic        engine_ready;
  logic [63:0] clean_word;
  logic [11:0] cycle_count;
  logic        counting;
  logic        engine_setup;
  logic        acquire_finish;
  logic        pass_end;
  logic        excluded;

  assign landing = (state == RUN) && win_rsp_valid;
  assign issue_write = landing && pass_write;
  // Both count conditions are kept in flops, formed a cycle ahead for every outcome of the
  // cycle, so that the start reaches the engine from registers
  assign word_start = (state == RUN) && engine_ready && (gen_wait == 3'd0) && gen_more && credit_ok;
  assign gen_ahead = gen_count - land_count;
  assign skip_read = hole_pending && !issue_write && (tokens != 3'd0) && (read_count != pass_words);
  assign issue_read = (state == RUN) && !issue_write && !skip_read && (tokens != 3'd0)
                      && (read_count != pass_words);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_type <= PASS_WINDOW;
      pass_regen <= 1'b1;
      pass_acquire <= 1'b0;
      searched <= 1'b0;
      acquired <= '0;
      loop_valid <= 1'b0;
      rq_done <= 1'b0;
      engine_setup <= 1'b0;
      encoder_restart <= 1'b0;
      acquire_finish <= 1'b0;
      pass_end <= 1'b0;
      pass_words <= '0;
      pass_write <= 1'b0;
      pass_feed <= 1'b0;
      setup_kind <= '0;
      plan_follow <= 1'b0;
      plan_start <= '0;
      plan_last <= '0;
      pass_start_index <= '0;
      loop_block <= '0;
      loop_last <= 1'b0;
      loop_end <= '0;
      tail_pending <= 1'b0;
    end else if (wipe) begin
      state <= IDLE;
      searched <= 1'b0;
      acquired <= '0;
      loop_valid <= 1'b0;
      tail_pending <= 1'b0;
      rq_done <= 1'b0;
      engine_setup <= 1'b0;
      encoder_restart <= 1'b0;
      acquire_finish <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      rq_done <= 1'b0;
      engine_setup <= 1'b0;
      encoder_restart <= 1'b0;
      acquire_finish <= 1'b0;
      pass_end <= 1'b0;

      // A sync that straddles a telegram's end lies partly after its last span, so one more
      // regeneration-off pass searches the words that follow. A live block that opens meanwhile
      // has found any sync there, so the lane then leaves the search to it.
      if (open_now) begin
        tail_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (!engine_ready || rq_done || (handover_settle != '0)) begin
            state <= IDLE;
          end else if (rq_valid && encoder_ready && !readback_busy && !readback_done && word_written) begin
            plan_follow <= 1'b0;
            state <= PLAN;
          end else if (abandon) begin
            loop_valid <= 1'b0;
          end else if (!rq_valid && (res_active || tail_pending) && !stale && (next_wait == 11'd0)
                       && (retry_wait == '0) && !open_before) begin
            plan_follow <= 1'b1;
            state <= PLAN;
          end
        end

        // Pass range from the window, the request and the residual demodulator
        PLAN: begin
          state <= CHOOSE;
          if (plan_follow) begin
            pass_type <= PASS_FOLLOW;
            pass_regen <= 1'b0;
            pass_acquire <= 1'b0;
            plan_start <= earlier(resume_word, oldest) ? oldest : resume_word;
            plan_last <= follow_last;
          end else if (acquired != 2'd2 && !continued) begin
            pass_type <= PASS_ACQUIRE;
            pass_regen <= 1'b1;
            pass_acquire <= 1'b1;
            plan_start <= earlier(span_first, oldest) ? oldest : span_first;
            plan_last <= span_first + 16'(4 * (ACQUIRE_WORDS - 1));
          end else if (!searched) begin
            pass_type <= PASS_WINDOW;
            pass_regen <= 1'b1;
            pass_acquire <= 1'b0;
            plan_start <= (filled >= 10'(WINDOW_WORDS)) ? oldest : newest - {4'd0, filled, 2'b00} + 16'd4;
            plan_last <= newest;
          end else begin
            pass_type <= PASS_BLOCK;
            pass_regen <= 1'b1;
            pass_acquire <= 1'b0;
            if (res_active && earlier(resume_word, span_first)) begin
              plan_start <= earlier(resume_word, oldest) ? oldest : resume_word;
            end else begin
              plan_start <= earlier(span_first, oldest) ? oldest : span_first;
            end
            plan_last <= span_last;
          end
        end

        CHOOSE: begin
          if (earlier(plan_last, plan_start) || (pass_type == PASS_FOLLOW
              && earlier(plan_last - plan_start, 16'(4 * (REGEN_OFF_MIN_WORDS - 1))))) begin
            state <= IDLE;
            if (pass_type != PASS_FOLLOW) begin
              rq_done <= 1'b1;
            end
          end else begin
            // count less its distance to plan_start, whose low half is plan_start itself
            pass_start_index <= {(plan_start > count[15:0]) ? count_high_less : count[31:16], plan_start};
            pass_words <= ((plan_last - plan_start) > 16'(4 * (WINDOW_WORDS - 1)))
                          ? 10'(WINDOW_WORDS) : 10'((plan_last - plan_start) >> 2) + 10'd1;
            pass_write <= (pass_type == PASS_WINDOW) || (pass_type == PASS_BLOCK);
            pass_feed <= (pass_type != PASS_ACQUIRE);
            if (pass_type == PASS_FOLLOW) begin
              setup_kind <= 2'd2;
            end else if (pass_type == PASS_ACQUIRE) begin
              setup_kind <= (acquired == 2'd0) ? 2'd0 : 2'd1;
            end else if (continued) begin
              setup_kind <= 2'd2;
            end else begin
              setup_kind <= 2'd1;
            end
            engine_setup <= 1'b1;
            encoder_restart <= 1'b1;
            state <= SETUP;
          end
        end

        SETUP: begin
          if (engine_ready && !engine_setup) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (land_count == pass_words) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
          case (pass_type)
            PASS_ACQUIRE: begin
              acquired <= acquired + 2'd1;
              acquire_finish <= 1'b1;
            end
            PASS_WINDOW, PASS_BLOCK: begin
              searched <= 1'b1;
              acquired <= '0;
              loop_valid <= 1'b1;
              loop_block <= rq_block;
              loop_last <= last_span;
              loop_end <= span_fed;
              tail_pending <= last_span && !res_active;
              rq_done <= 1'b1;
              pass_end <= 1'b1;
            end
            default: begin
              tail_pending <= 1'b0;
            end
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_pass <= 1'b0;
    end else begin
      lane_in_pass <= (state == RUN);
    end
  end

  // GENERATION, READ AND WRITE-BACK STREAM
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gen_more <= 1'b0;
      credit_ok <= 1'b1;
      gen_count <= '0;
      read_count <= '0;
      land_count <= '0;
      tokens <= '0;
      start_pipe <= '0;
      gen_wait <= '0;
      hole_pending <= 1'b0;
      win_req_valid <= 1'b0;
      win_req_write <= 1'b0;
      res_word_valid <= 1'b0;
      res_pass_start <= 1'b0;
      land_index <= '0;
      land_low_full <= 1'b0;
      land_mid_full <= 1'b0;
    end else if (wipe || state != RUN) begin
      land_index <= pass_start_index;
      land_low_full <= &pass_start_index[11:2];
      land_mid_full <= &pass_start_index[21:12];
      gen_more <= (pass_words != 10'd0);
      credit_ok <= 1'b1;
      gen_count <= '0;
      read_count <= '0;
      land_count <= '0;
      tokens <= '0;
      start_pipe <= '0;
      gen_wait <= '0;
      hole_pending <= 1'b0;
      win_req_valid <= 1'b0;
      win_req_write <= 1'b0;
      res_word_valid <= 1'b0;
      res_pass_start <= (state == SETUP) && engine_ready && !engine_setup && pass_feed && !wipe;
    end else begin
      res_pass_start <= 1'b0;
      // Acquisition correlates one word in eight cycles
      if (word_start) begin
        gen_wait <= (pass_type == PASS_ACQUIRE) ? 3'd7 : 3'd1;
      end else if (gen_wait != 3'd0) begin
        gen_wait <= gen_wait - 3'd1;
      end
      if (word_start) begin
        gen_count <= gen_count + 10'd1;
      end
      gen_more <= word_start ? ((gen_count + 10'd1) != pass_words) : (gen_count != pass_words);
      if (word_start && !landing) begin
        credit_ok <= (10'(gen_ahead + 10'd1) < 10'(CREDITS));
      end else if (!word_start && landing) begin
        credit_ok <= (10'(gen_ahead - 10'd1) < 10'(CREDITS));
      end else begin
        credit_ok <= (gen_ahead < 10'(CREDITS));
      end
      start_pipe <= {start_pipe[READ_DELAY-2:0], word_start};
      tokens <= tokens + {2'd0, start_pipe[READ_DELAY-1]} - {2'd0, issue_read};
      if (issue_read) begin
        read_count <= read_count + 10'd1;
      end
      // The landing index steps by one word in three 10-bit parts. Each upper part takes its
      // carry from flags that hold the parts below it all ones, so no carry ripples through
      // more than ten bits in one cycle.
      if (landing) begin
        land_count <= land_count + 10'd1;
        land_index[11:2] <= land_index[11:2] + 10'd1;
        land_low_full <= (land_index[11:2] == 10'h3FE);
        if (land_low_full) begin
          land_index[21:12] <= land_index[21:12] + 10'd1;
          land_mid_full <= (land_index[21:12] == 10'h3FE);
        end
        if (land_low_full && land_mid_full) begin
          land_index[31:22] <= land_index[31:22] + 10'd1;
        end
      end
      if (win_rsp_stall) begin
        hole_pending <= 1'b1;
      end else if (skip_read || (!issue_write && !issue_read)) begin
        hole_pending <= 1'b0;
      end
      // The chip-wide hold stops window accesses at once, ahead of the local copy
      win_req_valid <= (issue_write || issue_read) && !datapath_hold;
      win_req_write <= issue_write;
      res_word_valid <= landing && pass_feed && !excluded;
    end
  end


  always_ff @(posedge gclk) begin
    win_req_addr <= issue_write ? land_index[10:2] : 9'(pass_start_index[10:2] + read_count[8:0]);
    win_req_tag <= win_rsp_tag;
    if (landing) begin
      win_req_data <= clean_word;
      res_word_index <= land_index;
    end
  end

  // The half that the residual demodulator steps next, so that its discriminators multiply
  // flops. Words reach it at most every other cycle, so a word's upper half follows its lower.
  always_ff @(posedge gclk) begin
    res_pair_ahead <= res_word_valid ? win_req_data[63:32] : clean_word[31:0];
  end

  // Words that the residual demodulator must not see: before its resume point on a block pass,
  // in front of telegrams already reported while the whole window is searched, and beyond the
  // regenerated span while the strong telegram goes on there, since its next block is not yet
  // cancelled. After a last block a live block that has opened since limits the words instead.
  logic [15:0] feed_limit;

  always_comb begin
    if (!last_span) begin
      feed_limit = span_fed;
    end else if (open_now) begin
      feed_limit = live_limit;
    end else begin
      feed_limit = newest;
    end
  end

  always_comb begin
    excluded = 1'b0;
    if ((pass_type == PASS_WINDOW || pass_type == PASS_BLOCK) && earlier(feed_limit, land_index[15:0])) begin
      excluded = 1'b1;
    end
    // The registered resume word can only lag, and the residual demodulator skips what it has
    if (pass_type == PASS_BLOCK && res_active && earlier(land_index[15:0] + 16'd3, resume_word)) begin
      excluded = 1'b1;
    end
    if (pass_type == PASS_WINDOW) begin
      for (int r = 0; r < REPORTS; r++) begin
        if (in_reported_valid[r] && ((in_reported_index[12*r +: 12] - land_index[11:0]) <= 12'(EXCLUDE_SAMPLES))) begin
          excluded = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    res_search <= (state == RUN || state == SETUP) && (pass_type == PASS_WINDOW);
  end

  // PASS LENGTH
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      counting <= 1'b0;
      pass_cycles <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (state != RUN || pass_type != PASS_WINDOW) begin
        counting <= 1'b0;
      end else if (issue_read && read_count == 10'd0) begin
        counting <= 1'b1;
        cycle_count <= 12'd1;
      end else if (counting) begin
        cycle_count <= (cycle_count == 12'hFFF) ? cycle_count : cycle_count + 12'd1;
        if (issue_write && land_count == pass_words - 10'd1) begin
          counting <= 1'b0;
          pass_done <= 1'b1;
          pass_cycles <= (cycle_count == 12'hFFF) ? cycle_count : cycle_count + 12'd1;
        end
      end
    end
  end

  // ENGINE
  sic_engine u_engine (
    .clk            (gclk),
    .rst_n          (rst_n),
    .setup          (engine_setup),
    .setup_kind     (setup_kind),
    .regen          (pass_regen),
    .acquire        (pass_acquire),
    .acquire_frequency (acquired == 2'd0),
    .acquire_finish (acquire_finish),
    .pass_end       (pass_end),
    .mode           (rq_mode),
    .header         (rq_block == 5'd0),
    .final_span     (last_span),
    .pass_first     (pass_start_index[15:0]),
    .span_start     (rq_start),
    .span_frac      (rq_frac),
    .rate           (rq_rate),
    .freq           (rq_freq),
    .phase          (rq_phase),
    .amp            (rq_amp),
    .total_chips    (total_chips),
    .ready          (engine_ready),
    .start_valid    (start_valid),
    .start_delta    (start_delta),
    .chip_head      (chip_head),
    .chip_take      (chip_take),
    .word_start     (word_start),
    .rsp_valid      (landing),
    .rsp_data       (win_rsp_data),
    .clean_word     (clean_word)
  );

  // RELEASE
  // The lane stays with its channel while the strong telegram has a block open that it will
  // continue, so that the next request finds the loop state. A request comes at most 900 cycles
  // after its block's record closes, and the wait after a close or a pass covers that gap.
  logic keep;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_wait <= '0;
    end else if (wipe) begin
      next_wait <= '0;
    end else if ((state == FINISH && (pass_type == PASS_WINDOW || pass_type == PASS_BLOCK))
                 || (open_before && !open_now)) begin
      next_wait <= '1;
    end else if (next_wait != 11'd0) begin
      next_wait <= next_wait - 11'd1;
    end
  end

  assign keep = (loop_valid && !loop_last && (open_now || open_before || next_wait != 11'd0)) || tail_pending;
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (state == IDLE) && !rq_valid && !readback_busy && !res_active && !fbw_valid && !keep
              && !req_valid && !in_req_valid && !in_ctx_load;
    end
  end

endmodule
