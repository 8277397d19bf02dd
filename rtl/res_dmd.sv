// Residual demodulator of one lane: two samples per cycle from the cleaned window words.
module res_dmd
  import girder_pkg::*;
  import dmd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                datapath_hold,
  input  logic [2:0]          channel,         // channel that the lane holds

  // Cleaned words from the lane
  input  logic                word_valid,
  input  logic [31:0]         pair_ahead,      // two samples, stepped in the next cycle
  input  logic [INDEX_W-1:0]  word_index,
  input  logic                pass_start,
  input  logic                search,
  input  logic                ctx_load,
  input  logic [CTX_W-1:0]    ctx,
  input  logic                clear,
  output logic [INDEX_W-1:0]  resume_index,
  output logic                active,
  output logic                done,

  // Frame-buffer writer port, writer 8 + LANE
  output logic                fbw_valid,
  input  logic                fbw_ready,
  output logic [1:0]          fbw_op,
  output logic [3:0]          fbw_writer,
  output logic [2:0]          fbw_words,
  output logic [2:0]          fbw_offset,
  output logic [3:0]          fbw_mask,
  output logic [31:0]         fbw_data,
  output logic                fbw_hold,
  input  logic                fbw_resp,
  input  logic                fbw_resp_ok,
  input  logic [9:0]          fbw_resp_addr,
  input  logic [15:0]         fb_open
);

  localparam logic [3:0] WRITER = 4'(8 + LANE);
  localparam int TAU_POS_SHIFT = POS_FRAC - TED_FRAC;

  logic reset_all;

  assign reset_all = datapath_hold || clear;

  // WORD REGISTER AND HALVES
  logic [INDEX_W-1:0] w_index;
  logic               half_valid;
  logic               half;
  logic [INDEX_W-1:0] next_index;      // first sample not yet taken
  logic               waiting;         // a handed-over telegram starts at start_index
  logic [INDEX_W-1:0] start_index;     // first sample that the handed-over loop steps, always even
  logic [INDEX_W-1:0] start_resume;    // resume point while waiting for that start
  logic [INDEX_W-1:0] start_stamp;     // first sample of the handed-over block
  logic               fresh;           // no previous sample yet
  logic signed [7:0]  before_i;        // sample ahead of the pair that the discriminators take
  logic signed [7:0]  before_q;
  logic               telegram_held;
  handover_t          loaded_in;
  logic               level_pending;   // the cycle after a handover, its level and start are formed
  logic               preload;         // the cycle after that, the loop takes them

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half <= 1'b0;
    end else if (reset_all || ctx_load || level_pending) begin
      // A handover drops the words that arrive before its start is known
      half_valid <= 1'b0;
      half <= 1'b0;
    end else if (word_valid) begin
      half_valid <= 1'b1;
      half <= 1'b0;
    end else if (half_valid && !half) begin
      half <= 1'b1;
    end else begin
      half_valid <= 1'b0;
    end
  end

  // The pair register holds the half that is stepped next, so no half select stands ahead of
  // the products and magnitudes. The lane forms its input a cycle ahead (pair_ahead), which
  // equals the upper half in the cycle after a word and the word's lower half in its own cycle.
  // Other cycles step no pair.
  logic [31:0]        pair_word;
  logic               half_next;       // a pair is stepped in the next cycle

  assign half_next = !(reset_all || ctx_load || level_pending) && (word_valid || (half_valid && !half));

  always_ff @(posedge clk) begin
    if (word_valid) begin
      w_index <= word_index;
    end
    pair_word <= pair_ahead;
  end

  // Samples of this half
  logic signed [7:0]  a_i;
  logic signed [7:0]  a_q;
  logic signed [7:0]  b_i;
  logic signed [7:0]  b_q;
  logic [INDEX_W-1:0] pair_index;
  logic               pair_new;        // the pair follows the samples already taken
  logic               pair_skip;       // already taken, or ahead of a handed-over start
  logic               pair_gap;

  assign a_i = pair_word[15:8];
  assign a_q = pair_word[7:0];
  assign b_i = pair_word[31:24];
  assign b_q = pair_word[23:16];
  assign pair_index = {w_index[INDEX_W-1:2], half, 1'b0};

  // POSITION FLAGS
  // A word's pairs are compared with the handed-over start and the resume point when the word
  // arrives, so that the pair decision takes a few gates. Positions compare modulo 2^16, far more
  // than a window. A pair taken in the arrival cycle moves the resume point, so both outcomes are
  // compared there and that pair's decision picks one.
  logic signed [15:0] word_to_start;
  logic signed [15:0] word_to_next;
  logic signed [15:0] word_to_taken;
  logic [15:0]        taken_next;
  logic [1:0]         f_start_skip;         // per pair, more than one sample ahead of the start
  logic [1:0]         f_start_before;       // the pair begins before the start
  logic [1:0]         f_next_behind;        // the pair begins before the resume point
  logic [1:0]         f_next_gap;           // the pair begins after the resume point
  logic               first_taken;          // the word's first pair was taken
  logic               h_start_skip;
  logic               h_start_before;
  logic               h_next_behind;
  logic               h_next_gap;

  assign taken_next = pair_index[15:0] + 16'd2;
  assign word_to_start = word_index[15:0] - start_index[15:0];
  assign word_to_next = word_index[15:0] - next_index[15:0];
  assign word_to_taken = word_index[15:0] - taken_next;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      f_start_skip <= {word_to_start <= -16'sd5, word_to_start <= -16'sd3};
      f_start_before <= {word_to_start < -16'sd2, word_to_start < 16'sd0};
      if (pair_new) begin
        f_next_behind <= {word_to_taken < -16'sd2, word_to_taken < 16'sd0};
        f_next_gap <= {word_to_taken > -16'sd2, word_to_taken > 16'sd0};
      end else begin
        f_next_behind <= {word_to_next < -16'sd2, word_to_next < 16'sd0};
        f_next_gap <= {word_to_next > -16'sd2, word_to_next > 16'sd0};
      end
    end
    if (half_valid && !half) begin
      first_taken <= pair_new;
    end
  end

  assign h_start_skip = half ? f_start_skip[1] : f_start_skip[0];
  assign h_start_before = half ? f_start_before[1] : f_start_before[0];
  assign h_next_behind = half ? (f_next_behind[1] && !first_taken) : f_next_behind[0];
  assign h_next_gap = half ? (f_next_gap[1] && !first_taken) : f_next_gap[0];

  // The pair just ahead of a handed-over start primes the previous sample
  assign pair_skip = (waiting && h_start_skip) || (!fresh && h_next_behind);
  assign pair_gap = !fresh && !waiting && h_next_gap;
  assign pair_new = half_valid && !pair_skip && !ctx_load;

  // The pair that starts a handed-over telegram
  logic load_now;

  assign load_now = pair_new && waiting && !fresh && !h_start_before;

  // STAGE A: products and magnitudes
  logic               a_valid;
  logic               a_prime;         // the pair only primes the previous sample
  logic               a_gap;
  logic               a_load;          // first pair of a handed-over telegram
  logic [INDEX_W-1:0] a_index;
  logic [MAG_W-1:0]   magnitude0;
  logic [MAG_W-1:0]   magnitude1;
  logic [MAG_W-1:0]   a_mag0;
  logic [MAG_W-1:0]   a_mag1;
  logic signed [DISC_W-1:0] disc0;
  logic signed [DISC_W-1:0] disc1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      a_valid <= 1'b0;
    end else if (reset_all) begin
      fresh <= 1'b1;
      a_valid <= 1'b0;
    end else begin
      a_valid <= pair_new && !fresh && !(waiting && h_start_before);
      if (pair_new) begin
        fresh <= 1'b0;
      end
      if (ctx_load || (pass_start && search && !telegram_held)) begin
        fresh <= 1'b1;
      end
    end
  end

  // The sample ahead of the next pair, for the discriminators
  always_ff @(posedge clk) begin
    if (half_next) begin
      before_i <= pair_ahead[31:24];
      before_q <= pair_ahead[23:16];
    end
  end

  always_ff @(posedge clk) begin
    // Stage A takes every pair, and a_valid marks the ones that are stepped
    a_prime <= fresh;
    a_gap <= pair_gap;
    a_load <= waiting;
    a_index <= pair_index;
    a_mag0 <= magnitude0;
    a_mag1 <= magnitude1;
  end

  always_ff @(posedge clk) begin
    if (pair_new) begin
      next_index <= pair_index + 2;
    end
  end

  dmd_mag u_mag0 (
    .sample_i  (a_i),
    .sample_q  (a_q),
    .magnitude (magnitude0)
  );

  dmd_mag u_mag1 (
    .sample_i  (b_i),
    .sample_q  (b_q),
    .magnitude (magnitude1)
  );

  // The discriminators take the pair one cycle ahead, from the lane's pair_ahead flops, and
  // register their output. Their results then come from flops in the same cycle as stage A, and
  // the loop and the decision see no subtraction or limit.
  dmd_disc #(
    .DISC_STAGE (1'b1)
  ) u_disc0 (
    .clk      (clk),
    .advance  (1'b1),
    .sample_i (pair_ahead[15:8]),
    .sample_q (pair_ahead[7:0]),
    .prev_i   (before_i),
    .prev_q   (before_q),
    .disc     (disc0)
  );

  dmd_disc #(
    .DISC_STAGE (1'b1)
  ) u_disc1 (
    .clk      (clk),
    .advance  (1'b1),
    .sample_i (pair_ahead[31:24]),
    .sample_q (pair_ahead[23:16]),
    .prev_i   (pair_ahead[15:8]),
    .prev_q   (pair_ahead[7:0]),
    .disc     (disc1)
  );

  // CHANNEL STATE
  // One loop serves the search and, from a sync on, the telegram, so no sync preempts a residual telegram.
  logic [MAG_W-1:0]        mag;
  logic [SEARCH_CHIPS-1:0] history;
  loop_t                   loop;
  tel_t                    tel;
  logic signed [POS_W-1:0] fix_pos;
  logic signed [POS_W-1:0] fix_period;
  logic signed [LEAD_W-1:0] fix_lead;
  logic                    tel_active;

  assign telegram_held = waiting || (tel.state != TEL_IDLE);
  assign tel_active = tel.state != TEL_IDLE;

  // STAGE B: the loop over the pair
  loop_t                     step_out;
  logic                      chip_valid;
  logic                      chip_sample;
  logic signed [POS_W-1:0]   chip_edge;
  logic                      level_valid;
  logic signed [ACC_W-1:0]   level_sum;
  logic [2:0]                level_count;
  logic                      ted_ready;     // a timing error unless the decision repeats the last
  logic signed [ACC_W-1:0]   ted_sum;
  logic signed [LEAD_W-1:0]  ted_lead;
  logic signed [LEVEL_W-1:0] ted_offset;
  handover_t                 loaded;
  logic signed [LEVEL_W-1:0] loaded_level;
  logic signed [POS_W-1:0]   loaded_pos;

  dmd_timing u_step (
    .loop_in        (loop),
    .pair           (1'b1),
    .correct_pos    (fix_pos),
    .correct_period (fix_period),
    .correct_lead   (fix_lead),
    .disc0          (disc0),
    .disc1          (disc1),
    .loop_out       (step_out),
    .chip_valid     (chip_valid),
    .chip_value     (),
    .chip_sample    (chip_sample),
    .chip_edge      (chip_edge),
    .level_valid    (level_valid),
    .level_sum      (level_sum),
    .level_count    (level_count),
    .ted_valid      (),
    .ted_sum        (ted_sum),
    .ted_lead       (ted_lead),
    .ted_offset     (ted_offset)
  );

  logic                      b_step;
  logic [MAG_W-1:0]          mag_full;
  logic [MAG_W-1:0]          mag_loaded;
  logic [MAG_SHIFT-1:0]      mag_rest;
  logic [MAG_W+2*MAG_SHIFT:0] mag_pair_sum;
  logic                      p_chip;
  logic [INDEX_W-1:0]        p_index;
  logic                      p_sample;
  logic                      p_level_valid;
  logic signed [ACC_W-1:0]   p_level_sum;
  logic [2:0]                p_level_count;
  logic                      p_ted_ready;
  logic signed [ACC_W-1:0]   p_ted_sum;
  logic signed [LEAD_W-1:0]  p_ted_lead;
  logic signed [LEVEL_W-1:0] p_ted_offset;
  logic                      p_searching;
  logic [MAG_W:0]            b_mag_pair;
  logic [INDEX_W-1:0]        b_index;
  logic                      b_chip;
  logic                      b_value;
  logic                      b_sample;
  logic                      b_level_valid;
  logic signed [ACC_W-1:0]   b_level_sum;
  logic [2:0]                b_level_count;
  logic                      b_ted_ready;
  logic                      b_ted_valid;
  logic                      b_searching;
  logic [1:0]                last_code;     // previous decision: 1 plus, 2 minus
  logic                      begin_new;

  assign b_step = a_valid && !a_prime && !a_gap;
  assign ted_ready = chip_valid && loop.lead_valid && (loop.edge_need == 2'd0);
  assign mag_loaded = MAG_W'($signed({2'b00, loaded.amp_sync})
                    + (($signed({2'b00, a_mag1}) - $signed({2'b00, loaded.amp_sync})) >>> MAG_SHIFT));

  // Two filter steps m + ((x - m) >>> S) in one sum. With K = 2^S and r the low S bits of the
  // first difference, the result is ((K-1)^2 m + (K-1) x0 + K x1 - (K-1) r) >> 2S, exactly.
  assign mag_rest = MAG_SHIFT'(a_mag0 - mag);
  assign mag_pair_sum = (MAG_W+2*MAG_SHIFT+1)'(mag) * (MAG_W+2*MAG_SHIFT+1)'(((1 << MAG_SHIFT) - 1) * ((1 << MAG_SHIFT) - 1))
                      + (MAG_W+2*MAG_SHIFT+1)'(a_mag0) * (MAG_W+2*MAG_SHIFT+1)'((1 << MAG_SHIFT) - 1)
                      + ((MAG_W+2*MAG_SHIFT+1)'(a_mag1) << MAG_SHIFT)
                      - (MAG_W+2*MAG_SHIFT+1)'(mag_rest) * (MAG_W+2*MAG_SHIFT+1)'((1 << MAG_SHIFT) - 1);
  assign mag_full = MAG_W'(mag_pair_sum >> (2 * MAG_SHIFT));

  // Step results wait one stage for the decision, which takes two
  always_ff @(posedge clk) begin
    p_chip <= b_step && chip_valid && !reset_all && !ctx_load;
    if (b_step) begin
      p_index <= a_index;
      p_sample <= chip_sample;
      p_level_valid <= level_valid;
      p_level_sum <= level_sum;
      p_level_count <= level_count;
      p_ted_ready <= ted_ready;
      p_ted_sum <= ted_sum;
      p_ted_lead <= ted_lead;
      p_ted_offset <= ted_offset;
      b_mag_pair <= {2'b00, a_mag0[MAG_W-1:1]} + {2'b00, a_mag1[MAG_W-1:1]};
      p_searching <= !tel_active && !begin_new;
    end
  end

  // DECISION, two stages after the step
  // The metric of dmd_timing is the chip's sum less its count times the offset. Both are formed
  // from the loop register here and the product is taken in the next stage, so the decision
  // stays off the loop. Both forms agree modulo 2^DECIDE_W.
  localparam int DECIDE_W = ACC_W + LEVEL_FRAC + 2;
  localparam logic signed [POS_W-1:0] POS_ONE = POS_W'(1 << POS_FRAC);
  localparam logic signed [POS_W-1:0] POS_TWO = POS_W'(2 << POS_FRAC);
  localparam logic signed [POS_W-1:0] TAIL_HALF = POS_W'((1 << POS_FRAC) - ((63 << POS_FRAC) >> (STEP_FRAC + 1)));

  logic                        decide_edge1;
  logic                        decide_tail;
  logic signed [DECIDE_W-1:0]  decide_one;
  logic signed [DECIDE_W-1:0]  decide_two;
  logic signed [DECIDE_W-1:0]  decide_sum;
  logic [3:0]                  decide_count;
  logic signed [LEVEL_W-1:0]   decide_offset;
  logic signed [DECIDE_W-1:0]  metric;

  assign decide_edge1 = (loop.pos > POS_ONE) && (loop.pos <= POS_TWO);
  assign decide_tail = decide_edge1 ? (loop.pos > (TAIL_HALF + POS_ONE)) : (loop.pos > TAIL_HALF);

  // The edge sample and the first sample of the pair are both disc0 unless both are taken
  assign decide_one = DECIDE_W'(loop.acc) + DECIDE_W'(disc0);
  assign decide_two = DECIDE_W'(loop.acc) + DECIDE_W'(disc0) + DECIDE_W'(disc1);

  always_ff @(posedge clk) begin
    if (b_step) begin
      if (decide_edge1 && decide_tail) begin
        decide_sum <= decide_two;
      end else if (decide_edge1 || decide_tail) begin
        decide_sum <= decide_one;
      end else begin
        decide_sum <= DECIDE_W'(loop.acc);
      end
      decide_count <= {1'b0, loop.count} + {3'b000, decide_edge1} + {3'b000, decide_tail};
      decide_offset <= (loop.plus + loop.minus) >>> 1;
    end
  end

  assign metric = (decide_sum <<< LEVEL_FRAC) - DECIDE_W'($signed({1'b0, decide_count}) * decide_offset);

  // The error unit's sign select gets copies of its own, kept apart, so that the decision's other
  // loads stay off the path into its multiplier and each copy selects a quarter of its operand
  logic [3:0] ted_value;

  (* keep *)
  always_ff @(posedge clk) begin
    b_value <= !metric[DECIDE_W-1];
  end

  for (genvar k = 0; k < 4; k++) begin : g_ted_value
    (* keep *)
    always_ff @(posedge clk) begin
      ted_value[k] <= !metric[DECIDE_W-1];
    end
  end

  // A sync found by the chip ahead also ends the search for the chip behind it
  always_ff @(posedge clk) begin
    b_chip <= p_chip && !reset_all && !ctx_load;
    b_index <= p_index;
    b_sample <= p_sample;
    b_level_valid <= p_level_valid;
    b_level_sum <= p_level_sum;
    b_level_count <= p_level_count;
    b_ted_ready <= p_ted_ready;
    b_searching <= p_searching && !begin_new;
    if (b_chip) begin
      last_code <= b_value ? 2'd1 : 2'd2;
    end
  end

  // The first chip after a loop restart has no leading edge, so the last decision needs no reset
  assign b_ted_valid = b_ted_ready && (last_code != (b_value ? 2'd1 : 2'd2));

  // STAGE C: level, sync search, timing-error front half and decoding
  logic signed [LEVEL_W-1:0] plus_next;
  logic signed [LEVEL_W-1:0] minus_next;
  logic [SEARCH_CHIPS-1:0]   history_next;
  logic                      candidate;

  dmd_level #(
    .ROUND_STEP (1'b1)
  ) u_level (
    .clk       (clk),
    .advance   (1'b1),
    .valid     (b_chip && b_level_valid),
    .value     (b_value),
    .sum       (b_level_sum),
    .count     (b_level_count),
    .plus_in   (loop.plus),
    .minus_in  (loop.minus),
    .plus_out  (plus_next),
    .minus_out (minus_next)
  );

  dmd_sync u_sync (
    .history_in  (history),
    .chip_valid  (b_chip),
    .chip_value  (b_value),
    .magnitude   (mag),
    .history_out (history_next),
    .candidate   (candidate)
  );

  assign begin_new = candidate && b_searching && !tel_active && !waiting;

  logic                     tau_valid;
  logic signed [TAU_W-1:0]  tau;

  // The error unit takes the step's results one stage ahead of the decision, which it needs
  // only in its second stage, so the timing correction lands no later than with a one-stage
  // decision.
  // Errors below the squelch are dropped, so noise ahead of a weaker preamble leaves the chip
  // period where the last restart or telegram put it.
  dmd_ted #(
    .LATE_VALUE    (1'b1),
    .MIN_MAGNITUDE (SQUELCH << MAG_FRAC)
  ) u_ted (
    .clk        (clk),
    .advance    (1'b1),
    .mode       (tel_active ? tel.mode : 1'b0),
    .valid      (p_chip && p_ted_ready),
    .value      (b_value),
    .late_value (ted_value),
    .late_keep  (b_chip && b_ted_valid),
    .edge_sum   (p_ted_sum),
    .lead_off   (p_ted_lead),
    .offset     (p_ted_offset),
    .magnitude  (mag),
    .tau_valid  (tau_valid),
    .tau        (tau)
  );

  logic [1:0]  dec_state;
  logic        dec_mode;
  logic [15:0] dec_bits;
  logic [4:0]  dec_count;
  logic        dec_mode_c;
  logic        dec_mode_t;
  logic        dec_byte_valid;
  logic [7:0]  dec_byte;
  logic        dec_code_error;

  dmd_decode u_decode (
    .state_in      (tel.state),
    .mode_in       (tel.mode),
    .bits_in       (tel.bits),
    .bit_count_in  (tel.bit_count),
    .chip_valid    (b_chip && !b_searching),
    .chip_value    (b_value),
    .state_out     (dec_state),
    .mode_out      (dec_mode),
    .bits_out      (dec_bits),
    .bit_count_out (dec_count),
    .mode_c_found  (dec_mode_c),
    .mode_t_found  (dec_mode_t),
    .byte_valid    (dec_byte_valid),
    .byte_value    (dec_byte),
    .code_error    (dec_code_error)
  );

  logic        c_byte_valid;
  logic [7:0]  c_byte;
  logic        c_code_error;
  logic        c_block_begin;
  logic        c_copy;
  logic [INDEX_W-1:0] c_stamp;

  always_ff @(posedge clk) begin
    c_byte_valid <= dec_byte_valid && !reset_all;
    c_byte <= dec_byte;
    c_code_error <= dec_code_error;
    c_copy <= begin_new;
    c_block_begin <= begin_new || dec_mode_c;
    c_stamp <= b_index + 32'(b_sample) + 1'b1;
  end

  // STAGE D: framing, with the block's size taken from registered state because bytes are far apart
  logic [4:0]  size_now;
  logic        last_now;

  always_ff @(posedge clk) begin
    size_now <= block_bytes(tel.l_field, tel.block);
    last_now <= (tel.block + 5'd1) >= tel.blocks;
  end

  logic [4:0]  fr_block;
  logic [4:0]  fr_blocks;
  logic [7:0]  fr_l_field;
  logic [4:0]  fr_byte_count;
  logic [15:0] fr_crc;
  logic        fr_crc_high_ok;
  logic        fr_block_error;
  logic        fr_data_valid;
  logic [4:0]  fr_block_size;
  logic        fr_block_end;
  logic        fr_crc_good;
  logic        fr_telegram_end;

  dmd_frame u_frame (
    .block_in        (tel.block),
    .blocks_in       (tel.blocks),
    .l_field_in      (tel.l_field),
    .byte_count_in   (tel.byte_count),
    .crc_in          (tel.crc),
    .crc_high_ok_in  (tel.crc_high_ok),
    .block_error_in  (tel.block_error),
    .size_in         (size_now),
    .last_in         (last_now),
    .byte_valid      (c_byte_valid),
    .byte_value      (c_byte),
    .code_error      (c_code_error),
    .block_out       (fr_block),
    .blocks_out      (fr_blocks),
    .l_field_out     (fr_l_field),
    .byte_count_out  (fr_byte_count),
    .crc_out         (fr_crc),
    .crc_high_ok_out (fr_crc_high_ok),
    .block_error_out (fr_block_error),
    .data_valid      (fr_data_valid),
    .block_size      (fr_block_size),
    .block_end       (fr_block_end),
    .crc_good        (fr_crc_good),
    .telegram_end    (fr_telegram_end)
  );

  // RATE DETECTOR
  // A correction lands six pair steps after its chip's decision, about three chips, where the
  // model's loop corrects the next chip. Through that delay the search loop cannot pull in a
  // chip-rate error of 12% on a preamble, so while searching the period also takes half the change
  // of the edge error over two chips. Both the position corrections applied before each
  // measurement and the period corrections applied since are taken out, so the delay does not
  // count the same error twice. Rising and falling edges carry opposite biases from a frequency
  // offset, so only edges into the same chip value are compared.
  localparam int MARK_W = 14;                      // 1/256 sample, modulo 2^14
  localparam int RATE_SHIFT = 3;
  localparam int RATE_DELAY = 4;                   // from the step registers to the held error
  localparam logic signed [MARK_W-1:0] RATE_LIMIT = MARK_W'(192);

  logic restart;
  logic reset_loop;

  typedef struct packed {
    logic [MARK_W-1:0] applied_pos;
    logic [MARK_W-1:0] applied_period;
    logic [2:0]        chip;
  } rate_mark_t;

  logic [MARK_W-1:0]   applied_pos;                // sums of the corrections applied
  logic [MARK_W-1:0]   applied_lead;               // the part that also moves an open chip's leading edge
  logic [MARK_W-1:0]   applied_period;
  logic [MARK_W-1:0]   edge_pos;                   // applied_pos less applied_lead at the last chip edge
  logic [2:0]          chip_number;
  rate_mark_t          p_mark;
  rate_mark_t          mark_delay [RATE_DELAY];
  rate_mark_t          mark_edge;                  // the marks of the held error
  rate_mark_t          mark_rate;                  // and of the one after it
  logic [RATE_DELAY-2:0] value_delay;              // the decided chip, from two stages after its step
  logic [MARK_W-1:0]   edge_now;                   // the error plus the corrections before it
  logic [MARK_W-1:0]   edge_held;
  logic [MARK_W-1:0]   edge_last;
  logic [MARK_W-1:0]   edge_before;                // the one ahead of edge_last
  logic [2:0]          chip_last;
  logic [2:0]          chip_before;
  logic                value_last;
  logic                value_before;
  logic [1:0]          last_count;                 // errors held since the loop restarted, up to two
  logic signed [MARK_W-1:0] rate_error;
  logic signed [MARK_W-1:0] rate_limited;
  logic signed [POS_W-1:0]  rate_pos;
  logic                rate_use;

  // A chip's error already holds the corrections of its leading edge that landed while it was open,
  // but not the period's share of them, which moved only the chip's own trailing edge
  always_ff @(posedge clk) begin
    if (b_step && chip_valid) begin
      p_mark.applied_pos <= applied_lead + edge_pos;
      p_mark.applied_period <= applied_period;
      p_mark.chip <= chip_number;
      edge_pos <= applied_pos - applied_lead;
    end
    mark_delay[0] <= p_mark;
    for (int k = 1; k < RATE_DELAY; k++) begin
      mark_delay[k] <= mark_delay[k-1];
    end
    value_delay <= {value_delay[RATE_DELAY-3:0], b_value};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_pos <= '0;
      applied_lead <= '0;
      applied_period <= '0;
      chip_number <= '0;
    end else if (b_step) begin
      applied_pos <= applied_pos + MARK_W'(fix_pos >>> TAU_POS_SHIFT);
      applied_lead <= applied_lead + MARK_W'(fix_lead);
      applied_period <= applied_period + MARK_W'(fix_period >>> TAU_POS_SHIFT);
      if (chip_valid) begin
        chip_number <= chip_number + 3'd1;
      end
    end
  end

  assign mark_edge = mark_delay[RATE_DELAY-2];
  assign mark_rate = mark_delay[RATE_DELAY-1];
  assign edge_now = MARK_W'(tau) + mark_edge.applied_pos;

  // LOOP REGISTERS
  logic signed [POS_W-1:0] tau_pos;

  logic                    tau_ready;
  logic signed [TAU_W-1:0] tau_held;

  always_ff @(posedge clk) begin
    tau_ready <= tau_valid && !reset_all;
    tau_held <= tau;
    edge_held <= edge_now;
  end

  assign tau_pos = POS_W'(tau_held) <<< TAU_POS_SHIFT;

  logic signed [MARK_W-1:0] edge_change;

  assign edge_change = $signed(edge_held - edge_before);
  assign rate_error = (edge_change >>> 1) - $signed(applied_period - mark_rate.applied_period);
  assign rate_limited = (rate_error > RATE_LIMIT) ? RATE_LIMIT
                      : (rate_error < -RATE_LIMIT) ? -RATE_LIMIT
                      : rate_error;
  assign rate_use = (last_count == 2'd2) && !tel_active && !waiting
                  && (mark_rate.chip == chip_before + 3'd2)
                  && (value_delay[RATE_DELAY-2] == value_before);
  always_comb begin
    rate_pos = '0;
    if (rate_use) begin
      rate_pos = (POS_W'(rate_limited) <<< TAU_POS_SHIFT) >>> RATE_SHIFT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= '0;
    end else if (reset_loop || restart || preload) begin
      last_count <= '0;
    end else if (tau_ready && last_count != 2'd2) begin
      last_count <= last_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tau_ready) begin
      edge_last <= edge_held;
      chip_last <= mark_rate.chip;
      value_last <= value_delay[RATE_DELAY-2];
      edge_before <= edge_last;
      chip_before <= chip_last;
      value_before <= value_last;
    end
  end

  // A restart from the lane reaches the loop one cycle late to keep the lane's inputs off the
  // loop's wide enable. No pair is stepped in that cycle, because a handover clears the halves
  // and a pass delivers its first word later.
  // The hold and clear reach the loop one cycle late in the same way, since they clear a_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      reset_loop <= 1'b0;
    end else begin
      restart <= ctx_load || (pass_start && search && !telegram_held);
      reset_loop <= reset_all;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop <= loop_init();
      fix_pos <= '0;
      fix_period <= '0;
      fix_lead <= '0;
      history <= '0;
      mag <= '0;
    end else if (reset_loop) begin
      loop <= loop_init();
      fix_pos <= '0;
      fix_period <= '0;
      fix_lead <= '0;
      history <= '0;
      mag <= '0;
    end else begin
      if (b_step) begin
        loop <= step_out;
        loop.last <= 2'd0;
        fix_pos <= '0;
        fix_period <= '0;
        fix_lead <= '0;
        mag <= a_load ? mag_loaded : mag_full;
      end
      loop.plus <= plus_next;
      loop.minus <= minus_next;
      if (b_chip) begin
        history <= history_next;
      end
      // The search takes the telegram loop's gains. At two samples a cycle a correction lands
      // about three chips after its edge, and with the live demodulator's search gains the loop
      // rings and loses a weaker preamble.
      if (tau_ready) begin
        fix_pos <= (tau_pos >>> DATA_KP_SHIFT) + (tau_pos >>> DATA_KI_SHIFT) + rate_pos;
        fix_period <= (tau_pos >>> DATA_KI_SHIFT) + rate_pos;
        fix_lead <= LEAD_W'(tau_held >>> DATA_KP_SHIFT);
      end
      // A handed-over loop is loaded two cycles after the handover, one period after the block's
      // leading edge, and waits for its first pair. No pair is stepped while it waits, and the
      // corrections of earlier chips still in the pipeline are dropped at the first pair.
      if (preload) begin
        loop <= loop_init();
        loop.pos <= loaded_pos;
        loop.period <= loaded.period;
        loop.plus <= loaded_level;
        loop.minus <= -loaded_level;
      end
      if (load_now) begin
        fix_pos <= '0;
        fix_period <= '0;
        fix_lead <= '0;
      end
      if (restart) begin
        loop <= loop_init();
        history <= '0;
        mag <= '0;
      end
    end
  end

  // TELEGRAM STATE
  logic         opening;         // open requested for the current block
  logic         record;          // open issued for the current block
  logic         cancel;
  logic         stamp;
  logic [INDEX_W-1:0] stamp_value;
  logic         data_pending;
  logic [7:0]   data_byte;
  logic [3:0]   data_index;
  logic         close_pending;   // level division, then the close
  logic         close_ready;
  logic [31:0]  close_header;
  logic [24:0]  close_fields;    // header below its constant lane bits
  logic         close_hold;
  logic         record_ok;
  logic         divide_start;
  logic         divide_busy;
  logic         divide_done;
  logic [15:0]  divide_quotient;
  logic [16:0]  level_rounded;
  logic         search_seen;
  logic         block_begin;
  logic [2:0]   words_for_block;

  dmd_divide #(
    .NUM_W (24),
    .DEN_W (12),
    .QUO_W (16)
  ) u_divide (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   ({4'h0, tel.mag_sum}),
    .denominator (tel.mag_count),
    .busy        (divide_busy),
    .done        (divide_done),
    .quotient    (divide_quotient)
  );

  assign level_rounded = (17'(divide_quotient) + 17'd2) >> 2;
  assign divide_start = fr_block_end;
  assign block_begin = c_block_begin || (fr_block_end && !fr_telegram_end);
  assign words_for_block = 3'd2 + 3'((block_bytes(fr_l_field, fr_block) + 5'd3) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tel <= '0;
      waiting <= 1'b0;
      done <= 1'b0;
      search_seen <= 1'b0;
    end else if (reset_all) begin
      tel <= '0;
      waiting <= 1'b0;
      done <= 1'b0;
      search_seen <= 1'b0;
    end else begin
      done <= 1'b0;

      // Magnitude statistics of the block
      if (b_step && tel_active && !waiting) begin
        tel.mag_sum <= tel.mag_sum + MAG_SUM_W'(b_mag_pair);
        tel.mag_count <= tel.mag_count + 12'd2;
      end

      // Decoder and sync
      if (b_chip && !b_searching && tel_active) begin
        tel.state <= dec_state;
        tel.mode <= dec_mode;
        tel.bits <= dec_bits;
        tel.bit_count <= dec_count;
      end
      if (begin_new) begin
        tel.state <= TEL_MODE;
        tel.amp_sync <= mag;
        tel.bits <= '0;
        tel.bit_count <= '0;
        tel.block <= '0;
        tel.blocks <= 5'd1;
        tel.l_field <= '0;
        tel.byte_count <= '0;
        tel.crc <= '0;
        tel.crc_high_ok <= 1'b0;
        tel.block_error <= 1'b0;
      end

      // Framing
      if (c_byte_valid) begin
        tel.block <= fr_block;
        tel.blocks <= fr_blocks;
        tel.l_field <= fr_l_field;
        tel.byte_count <= fr_byte_count;
        tel.crc <= fr_crc;
        tel.crc_high_ok <= fr_crc_high_ok;
        tel.block_error <= fr_block_error;
        if (fr_telegram_end) begin
          tel.state <= TEL_IDLE;
          done <= 1'b1;
        end
      end
      if (block_begin) begin
        tel.mag_sum <= '0;
        tel.mag_count <= '0;
      end

      // A handed-over telegram resumes at its block start
      if (ctx_load) begin
        waiting <= 1'b1;
        tel <= '0;
        tel.state <= loaded_in.state;
        tel.mode <= loaded_in.mode;
        tel.amp_sync <= loaded_in.amp_sync;
        tel.block <= loaded_in.block;
        tel.blocks <= loaded_in.blocks;
        tel.l_field <= loaded_in.l_field;
      end
      if (load_now) begin
        waiting <= 1'b0;
      end

      // A whole-window search that finds nothing ends the lane's telegram
      if (pass_start && search) begin
        search_seen <= 1'b1;
      end
      if (begin_new) begin
        search_seen <= 1'b0;
      end
      if (search_seen && !search && !telegram_held) begin
        search_seen <= 1'b0;
        done <= 1'b1;
      end
      if (tel_active && a_valid && a_gap) begin
        tel.state <= TEL_IDLE;
        done <= 1'b1;
      end
    end
  end

  assign loaded_in = handover_t'(ctx);

  // The level restarts from the telegram's own sync magnitude, mag^2 sin(dev) in level units.
  // The square is taken at the load and the level and start one cycle later, before any word
  // is compared with the start.
  logic [15:0] amp_square;
  logic [15:0] level_word;
  logic [INDEX_W-1:0] first_sample;

  logic [INDEX_W-1:0] resume_sample;   // two samples before the first

  // Both are split into 16-bit halves at the load and joined by their carries a cycle later
  logic [16:0] edge_low_one;
  logic [16:0] edge_low_two;
  logic [16:0] edge_low_back;
  logic [15:0] edge_high_up;
  logic [15:0] edge_high_down;
  logic [16:0] first_low;
  logic [16:0] resume_low;

  always_ff @(posedge clk) begin
    if (ctx_load) begin
      edge_low_one <= {1'b0, loaded_in.edge_index[15:0]} + 17'd1;
      edge_low_two <= {1'b0, loaded_in.edge_index[15:0]} + 17'd2;
      edge_low_back <= {1'b0, loaded_in.edge_index[15:0]} - 17'd1;
      edge_high_up <= loaded_in.edge_index[31:16] + 16'd1;
      edge_high_down <= loaded_in.edge_index[31:16] - 16'd1;
    end
  end

  assign first_low = (loaded.edge_frac != '0) ? edge_low_two : edge_low_one;
  assign resume_low = (loaded.edge_frac != '0) ? {1'b0, loaded.edge_index[15:0]} : edge_low_back;

  assign first_sample = {first_low[16] ? edge_high_up : loaded.edge_index[31:16], first_low[15:0]};
  assign resume_sample = {resume_low[16] ? edge_high_down : loaded.edge_index[31:16], resume_low[15:0]};

  assign level_word = loaded.mode ? ((amp_square >> 2) + (amp_square >> 4) + (amp_square >> 7) + (amp_square >> 8))
                                  : ((amp_square >> 2) + (amp_square >> 4) + (amp_square >> 5) + (amp_square >> 7));

  // The first stepped sample follows the edge's sample, so the edge lies within one sample before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_pending <= 1'b0;
      preload <= 1'b0;
    end else begin
      level_pending <= ctx_load;
      preload <= level_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_load) begin
      loaded_pos <= POS_W'(loaded_in.period) - ((loaded_in.edge_frac != '0) ? (POS_W'(1 << POS_FRAC) - POS_W'(loaded_in.edge_frac)) : '0);
      loaded <= loaded_in;
      amp_square <= {8'h00, loaded_in.amp_sync[MAG_W-1:MAG_FRAC]} * {8'h00, loaded_in.amp_sync[MAG_W-1:MAG_FRAC]};
    end
    if (level_pending) begin
      loaded_level <= LEVEL_W'(level_word);
      // An odd start moves back one sample into the block's first chip, so that the loop always
      // steps whole pairs
      start_stamp <= first_sample;
      start_index <= {first_sample[INDEX_W-1:1], 1'b0};
      start_resume <= {resume_sample[INDEX_W-1:1], 1'b0};
      if (first_sample[0]) begin
        loaded_pos <= loaded_pos + POS_W'(1 << POS_FRAC);
      end
    end
  end

  // WRITER REQUESTS
  logic port_free;
  logic issue;
  logic [1:0]  op_code;
  logic [2:0]  op_offset;
  logic [3:0]  op_mask;
  logic [31:0] op_data;
  logic        op_close;
  logic        op_open;
  logic        op_stamp;
  logic        op_data_write;
  logic [2:0]  open_words;

  assign port_free = !fbw_valid || fbw_ready;

  // KEEP-ALIVE
  // A residual block can wait for a whole strong block to be cancelled, longer than the frame
  // buffer's stall timeout. Its timestamp is therefore written again after 2^17 cycles without a
  // write, which restarts that timeout.
  localparam int QUIET_W = 17;

  logic [QUIET_W-1:0] quiet_count;
  logic               quiet_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
      quiet_done <= 1'b0;
    end else begin
      quiet_done <= record && (quiet_count == '1);
      if (!record || (port_free && issue)) begin
        quiet_count <= '0;
      end else begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  always_comb begin
    op_code = FB_WRITE;
    op_offset = 3'd1;
    op_mask = 4'hF;
    op_data = stamp_value;
    op_close = 1'b0;
    op_open = 1'b0;
    op_stamp = 1'b0;
    op_data_write = 1'b0;
    issue = 1'b0;
    if (close_ready) begin
      issue = 1'b1;
      op_close = 1'b1;
      op_code = FB_CLOSE;
      op_data = close_header;
    end else if (cancel) begin
      issue = 1'b1;
      op_code = FB_ABORT;
    end else if (opening && !close_pending) begin
      issue = 1'b1;
      op_open = 1'b1;
      op_code = FB_OPEN;
    end else if (stamp && record) begin
      issue = 1'b1;
      op_stamp = 1'b1;
    end else if (data_pending && record) begin
      issue = 1'b1;
      op_data_write = 1'b1;
      op_offset = 3'd2 + 3'(data_index[3:2]);
      op_mask = 4'b0001 << data_index[1:0];
      op_data = {4{data_byte}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fbw_valid <= 1'b0;
      opening <= 1'b0;
      record <= 1'b0;
      cancel <= 1'b0;
      stamp <= 1'b0;
      data_pending <= 1'b0;
      close_pending <= 1'b0;
      close_ready <= 1'b0;
      record_ok <= 1'b0;
    end else if (datapath_hold) begin
      fbw_valid <= 1'b0;
      opening <= 1'b0;
      record <= 1'b0;
      cancel <= 1'b0;
      stamp <= 1'b0;
      data_pending <= 1'b0;
      close_pending <= 1'b0;
      close_ready <= 1'b0;
      record_ok <= 1'b0;
    end else begin
      if (port_free) begin
        fbw_valid <= issue;
        if (op_close) begin
          close_ready <= 1'b0;
          close_pending <= 1'b0;
        end
        if (op_code == FB_ABORT && issue) begin
          cancel <= 1'b0;
        end
        if (op_open) begin
          opening <= 1'b0;
          record <= 1'b1;
          record_ok <= 1'b0;
        end
        if (op_stamp) begin
          stamp <= 1'b0;
        end
        if (op_data_write) begin
          data_pending <= 1'b0;
        end
      end
      if (fbw_resp) begin
        record_ok <= fbw_resp_ok;
      end

      // New requests from the telegram
      if (c_byte_valid && fr_data_valid) begin
        data_pending <= 1'b1;
      end
      if (fr_block_end) begin
        close_pending <= record;
        record <= 1'b0;
        stamp <= 1'b0;
        data_pending <= 1'b0;
      end
      if (divide_done && close_pending) begin
        close_ready <= 1'b1;
      end
      if (quiet_done) begin
        stamp <= 1'b1;
      end
      // A block that ends in the same cycle keeps its record for the close
      if (clear || ctx_load || (begin_new && tel_active) || (tel_active && a_valid && a_gap)) begin
        cancel <= (record && !fr_block_end) || cancel;
        record <= 1'b0;
        opening <= 1'b0;
        stamp <= 1'b0;
        data_pending <= 1'b0;
      end
      if (block_begin) begin
        stamp <= 1'b1;
        if (!(c_block_begin && !c_copy && record)) begin
          opening <= 1'b1;
        end
      end

      // A handed-over block gets its record at its first sample, unless the live demodulator holds it
      if (b_step && a_load && !loaded.recorded) begin
        stamp <= 1'b1;
        opening <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_begin) begin
      stamp_value <= c_stamp;
    end
    if (b_step && a_load) begin
      stamp_value <= start_stamp;
    end
    if (c_byte_valid && fr_data_valid) begin
      data_byte <= c_byte;
      data_index <= tel.byte_count[3:0];
    end
    if (fr_block_end) begin
      close_fields <= {channel, tel.mode, fr_crc_good, 1'b0, tel.block[3:0], fr_block_size, 2'b00, 8'h00};
      close_hold <= 1'b0;
    end
    if (divide_done && close_pending) begin
      close_fields[7:0] <= (level_rounded > 17'd255) ? 8'd255 : level_rounded[7:0];
    end
    if (block_begin) begin
      open_words <= (c_block_begin ? 3'd5 : words_for_block);
    end
    if (b_step && a_load) begin
      open_words <= 3'd2 + 3'((block_bytes(loaded.l_field, loaded.block) + 5'd3) >> 2);
    end
    if (port_free) begin
      fbw_op <= op_code;
      fbw_offset <= op_offset;
      fbw_mask <= op_mask;
      fbw_data <= op_data;
      fbw_hold <= op_close ? close_hold : 1'b0;
      fbw_words <= open_words;
    end
  end

  assign close_header = {4'h0, 1'b1, 2'(LANE), close_fields};

  assign fbw_writer = WRITER;

  // STATUS
  // A record stays active from its open request to its close or abort in fb, so the lane is not
  // released while a block is still being written.
  logic record_busy;

  assign record_busy = opening || record || close_pending || close_ready || cancel || fbw_valid || fb_open[WRITER];
  assign active = telegram_held || search || record_busy;
  assign resume_index = waiting ? start_resume : next_index;

endmodule
