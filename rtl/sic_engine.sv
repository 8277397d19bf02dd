// Waveform regeneration, subtraction and the decision-directed phase and amplitude loop.
module sic_engine (
  input  logic        clk,
  input  logic        rst_n,

  // pass setup
  input  logic        setup,
  input  logic [1:0]  setup_kind,           // 0 fresh, 1 keep the loop, 2 continue
  input  logic        regen,
  input  logic        acquire,              // read-only acquisition pass
  input  logic        acquire_frequency,    // the acquisition read measures the frequency
  input  logic        acquire_finish,       // pulse after its last word
  input  logic        pass_end,             // pulse after a window or block pass's last word
  input  logic        mode,
  input  logic        header,
  input  logic        final_span,           // the span ends the telegram
  input  logic [15:0] pass_first,           // sample indices, low bits
  input  logic [15:0] span_start,
  input  logic [11:0] span_frac,
  input  logic [15:0] rate,
  input  logic [15:0] freq,
  input  logic [15:0] phase,
  input  logic [7:0]  amp,
  input  logic [11:0] total_chips,
  output logic        ready,
  output logic        start_valid,          // pulse, the phase read's span start correction
  output logic signed [12:0] start_delta,   // 1/4096 sample

  input  logic        chip_head,
  output logic        chip_take,

  // generation, one word in two cycles
  input  logic        word_start,

  // landing word and its cleaned value
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  output logic [63:0] clean_word
);

  // Loop gains as shifts of the error sums, one update a word. Over a word the carrier comes to half
  // the model's gain, the amplitude and edge to about 0.64 of it and the trim to the model's. With a
  // quarter of this edge gain and eight times this trim gain the loops followed the weaker telegram
  // and lost its blocks under a strong telegram's later block. The next value tried for each of edge,
  // trim and carrier (5, 8, 12) still loses one such block, so the margin is small.
  localparam int CARRIER_SHIFT = 11;
  localparam int TRIM_SHIFT = 7;            // trim has four fraction bits
  localparam int AMP_SHIFT = 5;             // right shift of the in-phase sum in 8.4 steps
  localparam int EDGE_SHIFT = 6;            // left shift, edge position in 1/4096 sample

  localparam int FIFO_DEPTH = 4;

  // HALF-WORD SEQUENCE
  logic second_half;
  logic half_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= word_start;
    end
  end

  assign half_valid = word_start || second_half;

  // Half parity travels with the pipeline
  logic [6:0] half_pipe;
  always_ff @(posedge clk) begin
    half_pipe <= {half_pipe[5:0], second_half};
  end

  // NCO
  logic               nco_ready;
  logic               acquire_busy;
  logic               index_valid;
  logic [7:0]         index_a;
  logic [7:0]         index_b;
  logic               span_a;
  logic               span_b;
  logic               guard_a;
  logic               guard_b;
  logic               correct;
  logic signed [19:0] carrier_delta;
  logic signed [23:0] trim_delta;
  logic signed [16:0] edge_delta;
  logic               index_chip;

  assign ready = nco_ready && !acquire_busy && !acquire_finish;

  sic_nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .setup         (setup),
    .setup_kind    (setup_kind),
    .regen         (regen),
    .mode          (mode),
    .header        (header),
    .final_span    (final_span),
    .pass_first    (pass_first),
    .span_start    (span_start),
    .span_frac     (span_frac),
    .rate          (rate),
    .freq          (freq),
    .phase         (phase),
    .total_chips   (total_chips),
    .pass_end      (pass_end),
    .ready         (nco_ready),
    .chip_head     (chip_head),
    .chip_take     (chip_take),
    .half_valid    (half_valid),
    .index_valid   (index_valid),
    .index_a       (index_a),
    .index_b       (index_b),
    .span_a        (span_a),
    .span_b        (span_b),
    .guard_a       (guard_a),
    .guard_b       (guard_b),
    .index_chip    (index_chip),
    .correct       (correct),
    .carrier_delta (carrier_delta),
    .trim_delta    (trim_delta),
    .edge_delta    (edge_delta)
  );

  // S5 TABLE
  logic [6:0] cos_a;
  logic [6:0] sin_a;
  logic [6:0] cos_b;
  logic [6:0] sin_b;
  logic [3:0] table_negative;               // sine a, cosine a, sine b, cosine b

  sic_table u_table_a (
    .index            (index_a),
    .cosine_magnitude (cos_a),
    .cosine_negative  (table_negative[1]),
    .sine_magnitude   (sin_a),
    .sine_negative    (table_negative[0])
  );

  sic_table u_table_b (
    .index            (index_b),
    .cosine_magnitude (cos_b),
    .cosine_negative  (table_negative[3]),
    .sine_magnitude   (sin_b),
    .sine_negative    (table_negative[2])
  );

  logic       s5_valid;
  logic [6:0] s5_cos_a;
  logic [6:0] s5_sin_a;
  logic [6:0] s5_cos_b;
  logic [6:0] s5_sin_b;
  logic [3:0] s5_negative;
  logic       s5_span_a;
  logic       s5_span_b;
  logic [1:0] s5_guard;
  logic       s5_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_cos_a <= cos_a;
    s5_sin_a <= sin_a;
    s5_cos_b <= cos_b;
    s5_sin_b <= sin_b;
    s5_negative <= table_negative;
    s5_span_a <= span_a;
    s5_span_b <= span_b;
    s5_guard <= {guard_b, guard_a};
    s5_chip <= index_chip;
  end

  // AMPLITUDE, 8.4
  logic [11:0] amplitude;
  logic [11:0] amplitude_next;
  logic [7:0]  amp_factor_next;             // 7.1, for the multipliers
  logic [7:0]  factor_i_a;                  // one copy of the factor per multiplier
  logic [7:0]  factor_q_a;
  logic [7:0]  factor_i_b;
  logic [7:0]  factor_q_b;

  // S6 MULTIPLY
  // Each product is left as two carry-save rows, which the rounding stage adds, so that no long
  // carry chain stands in either stage. The seven shifted copies of the factor and a rounding
  // row are compressed three to two. For a negative value both rows are then inverted, and the
  // rounding row of -130 makes their sum 128 less the product. A sample outside the span is
  // given a zero magnitude, which rounds to zero.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [31:0] product(input logic [7:0] factor, input logic [6:0] magnitude,
                                          input logic negative);
    logic [15:0] row [8];
    logic [15:0] first [6];
    logic [15:0] second [4];
    logic [15:0] third [3];
    logic [15:0] last [2];
    for (int i = 0; i < 7; i++) begin
      row[i] = magnitude[i] ? (16'(factor) << i) : 16'd0;
    end
    row[7] = negative ? -16'd130 : 16'd128;
    {first[1], first[0]} = compress(row[0], row[1], row[2]);
    {first[3], first[2]} = compress(row[3], row[4], row[5]);
    first[4] = row[6];
    first[5] = row[7];
    {second[1], second[0]} = compress(first[0], first[1], first[2]);
    {second[3], second[2]} = compress(first[3], first[4], first[5]);
    {third[1], third[0]} = compress(second[0], second[1], second[2]);
    third[2] = second[3];
    {last[1], last[0]} = compress(third[0], third[1], third[2]);
    product = {last[1], last[0]} ^ {32{negative}};
  endfunction

  logic        s6_valid;
  logic [31:0] s6_i_a;                      // carry row, sum row
  logic [31:0] s6_q_a;
  logic [31:0] s6_i_b;
  logic [31:0] s6_q_b;
  logic        s6_span_a;
  logic        s6_span_b;
  logic [1:0]  s6_guard;
  logic        s6_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_i_a <= product(factor_i_a, s5_cos_a & {7{s5_span_a}}, s5_negative[1] && s5_span_a);
    s6_q_a <= product(factor_q_a, s5_sin_a & {7{s5_span_a}}, s5_negative[0] && s5_span_a);
    s6_i_b <= product(factor_i_b, s5_cos_b & {7{s5_span_b}}, s5_negative[3] && s5_span_b);
    s6_q_b <= product(factor_q_b, s5_sin_b & {7{s5_span_b}}, s5_negative[2] && s5_span_b);
    s6_span_a <= s5_span_a;
    s6_span_b <= s5_span_b;
    s6_guard <= s5_guard;
    s6_chip <= s5_chip;
  end

  // S7 ROUND
  // The rounded value is bits 15:8 of the two rows' sum. The sum is formed in nibbles, each for
  // both carries in, so that no carry chain is longer than four bits. The product is at most
  // 255 x 127, so the rounded value always fits in eight bits and needs no limit, and the rows
  // need only sixteen bits.
  function automatic logic [7:0] scale(input logic [31:0] rows);
    logic [15:0] a;
    logic [15:0] b;
    logic        carry_low;
    logic        carry_byte;
    logic [4:0]  middle_plain;
    logic [4:0]  middle_carry;
    logic [3:0]  top_plain;
    logic [3:0]  top_carry;
    logic [7:0]  upper_plain;
    logic [7:0]  upper_carry;
    a = rows[15:0];
    b = rows[31:16];
    // x + y carries out exactly when x > ~y, and with a carry in when x >= ~y
    carry_low = (a[3:0] > ~b[3:0]);
    carry_byte = carry_low ? (a[7:4] >= ~b[7:4]) : (a[7:4] > ~b[7:4]);
    middle_plain = {1'b0, a[11:8]} + {1'b0, b[11:8]};
    middle_carry = {1'b0, a[11:8]} + {1'b0, b[11:8]} + 5'd1;
    top_plain = a[15:12] + b[15:12];
    top_carry = a[15:12] + b[15:12] + 4'd1;
    upper_plain = {middle_plain[4] ? top_carry : top_plain, middle_plain[3:0]};
    upper_carry = {middle_carry[4] ? top_carry : top_plain, middle_carry[3:0]};
    scale = carry_byte ? upper_carry : upper_plain;
  endfunction

  logic        s7_valid;
  logic [31:0] s7_half;
  logic [1:0]  s7_span;
  logic [1:0]  s7_guard;
  logic        s7_chip;
  logic        s7_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_half <= {scale(s6_i_b), scale(s6_q_b), scale(s6_i_a), scale(s6_q_a)};
    s7_span <= {s6_span_b, s6_span_a};
    s7_guard <= s6_guard;
    s7_chip <= s6_chip;

    s7_second <= half_pipe[6];
  end

  // WORD ASSEMBLY
  logic [31:0] low_half;
  logic [1:0]  low_span;
  logic [1:0]  low_guard;
  logic        low_chip;

  always_ff @(posedge clk) begin
    if (s7_valid && !s7_second) begin
      low_half <= s7_half;
      low_span <= s7_span;
      low_guard <= s7_guard;
      low_chip <= s7_chip;
    end
  end

  // WAVE FIFO
  logic [63:0] fifo_wave [FIFO_DEPTH];
  logic [3:0]  fifo_span [FIFO_DEPTH];
  logic [3:0]  fifo_guard [FIFO_DEPTH];
  logic [1:0]  fifo_chips [FIFO_DEPTH];   // chips of samples 0 and 2

  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic        wave_available;

  assign fifo_push = s7_valid && s7_second;
  assign fifo_pop = rsp_valid && (fifo_count != 3'd0);
  assign wave_available = (fifo_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else if (setup) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_wave[fifo_write] <= {s7_half, low_half};
      fifo_span[fifo_write] <= {s7_span, low_span};
      fifo_guard[fifo_write] <= {s7_guard, low_guard};
      fifo_chips[fifo_write] <= {s7_chip, low_chip};
    end
  end

  // SUBTRACT
  // The FIFO's head is kept in flops, formed as it will be in the next cycle, so that the
  // subtraction and the acquisition start from flops. Only the entry behind the head needs a read
  // select, and that one-hot select has a copy for each 16-bit slice of the wave, kept apart in
  // synthesis. The subtracted copy of the head takes the acquisition flag a cycle late, which is
  // harmless because the flag changes only between passes, with no word landing.
  logic [63:0] head_wave;
  logic [63:0] subtract_wave;
  logic [3:0]  head_span;
  logic [3:0]  head_guard;
  logic [1:0]  head_chips;
  logic [3:0]  after_select [4];            // one-hot fifo_read + 1, a copy per slice
  logic [3:0]  after_select_next;
  logic [63:0] head_stay;
  logic [63:0] head_pop;
  logic [63:0] head_next;

  assign head_span = wave_available ? fifo_span[fifo_read] : '0;
  assign head_chips = fifo_chips[fifo_read];
  assign head_guard = (wave_available && !acquire) ? fifo_guard[fifo_read] : '0;

  always_comb begin
    after_select_next = after_select[0];
    if (setup) begin
      after_select_next = 4'b0010;
    end else if (fifo_pop) begin
      after_select_next = {after_select[0][2:0], after_select[0][3]};
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_after_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        after_select[slice] <= 4'b0010;
      end else begin
        after_select[slice] <= after_select_next;
      end
    end
  end

  always_comb begin
    if (fifo_push && (fifo_write == fifo_read)) begin
      head_stay = {s7_half, low_half};
    end else if (fifo_count == 3'd0) begin
      head_stay = '0;
    end else begin
      head_stay = head_wave;
    end

    head_pop = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        if (after_select[slice][entry]) begin
          head_pop[16*slice +: 16] = fifo_wave[entry][16*slice +: 16];
        end
      end
    end
    if (fifo_push && (fifo_write == (fifo_read + 2'd1))) begin
      head_pop = {s7_half, low_half};
    end
    if ((fifo_count + {2'd0, fifo_push} - 3'd1) == 3'd0) begin
      head_pop = '0;
    end

    if (setup) begin
      head_next = '0;
    end else if (fifo_pop) begin
      head_next = head_pop;
    end else begin
      head_next = head_stay;
    end
  end

  always_ff @(posedge clk) begin
    head_wave <= head_next;
    subtract_wave <= acquire ? '0 : head_next;
  end

  // Each sample is subtracted in two nibbles, the upper one for both borrows, so that no borrow
  // chain is longer than four bits. The window word comes straight from the crossbar, so this
  // path must stay short. The guard comes from flops and only forces the result to zero.
  function automatic logic [7:0] clean_sample(input logic [7:0] window, input logic [7:0] wave,
                                              input logic guard);
    logic [4:0] low;
    logic [3:0] high_carry;
    logic [3:0] high_borrow;
    logic [7:0] difference;
    logic       overflow;
    low = {1'b0, window[3:0]} + {1'b0, ~wave[3:0]} + 5'd1;
    high_carry = window[7:4] + ~wave[7:4] + 4'd1;
    high_borrow = window[7:4] + ~wave[7:4];
    difference = {low[4] ? high_carry : high_borrow, low[3:0]};
    overflow = (window[7] != wave[7]) && (difference[7] != window[7]);
    if (guard) begin
      clean_sample = 8'd0;
    end else if (!overflow) begin
      clean_sample = difference;
    end else if (window[7]) begin
      clean_sample = 8'h80;
    end else begin
      clean_sample = 8'h7F;
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      clean_word[8*k +: 8] = clean_sample(rsp_data[8*k +: 8], subtract_wave[8*k +: 8], head_guard[k / 2]);
    end
  end

  // LOOP ERRORS
  // Samples 0 and 2 of a word give the errors from the residual against the signs of the
  // regenerated sample, which needs no multiplier. For a phase error p the quadrature sum is
  // near p A (|cos| + |sin|), and for an amplitude error e the in-phase sum near e (|cos| + |sin|).
  // A late regenerated edge leaves a phase error of the current chip's sign, so the quadrature
  // terms signed by the chip drive the edge position.
  function automatic logic signed [9:0] signed_term(input logic [7:0] value, input logic negative);
    signed_term = negative ? -10'(signed'(value)) : 10'(signed'(value));
  endfunction

  logic signed [10:0] quadrature_sum;
  logic signed [10:0] in_phase_sum;
  logic signed [10:0] timing_sum;
  logic               track_enable;

  // The samples and signs that the errors use are registered first, since the cleaned word
  // itself comes out of the subtraction late in its cycle. This adds one cycle to the loop delay.
  logic        track_valid;
  logic [31:0] track_clean;             // samples 0 and 2
  logic [3:0]  track_signs;             // regenerated I and Q signs of samples 0 and 2
  logic [1:0]  track_span;
  logic [1:0]  track_chips;

  assign track_enable = regen && !acquire && fifo_pop && (head_span[0] || head_span[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= track_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (track_enable) begin
      track_clean <= {clean_word[47:32], clean_word[15:0]};
      track_signs <= {head_wave[47], head_wave[39], head_wave[15], head_wave[7]};
      track_span <= {head_span[2], head_span[0]};
      track_chips <= head_chips;
    end
  end

  always_comb begin
    quadrature_sum = '0;
    in_phase_sum = '0;
    timing_sum = '0;
    for (int k = 0; k < 2; k++) begin
      logic signed [10:0] quadrature_term;
      quadrature_term = 11'(signed_term(track_clean[16*k +: 8], track_signs[2*k + 1]))
                        - 11'(signed_term(track_clean[16*k + 8 +: 8], track_signs[2*k]));
      if (track_span[k]) begin
        quadrature_sum = quadrature_sum + quadrature_term;
        timing_sum = track_chips[k] ? timing_sum + quadrature_term : timing_sum - quadrature_term;
        in_phase_sum = in_phase_sum + 11'(signed_term(track_clean[16*k + 8 +: 8], track_signs[2*k + 1]))
                       + 11'(signed_term(track_clean[16*k +: 8], track_signs[2*k]));
      end
    end
  end

  // ACQUISITION
  // The acquisition reads regenerate at unit amplitude, so the wave is the table itself, and
  // correlate it with the unchanged window at one word in eight cycles. The first read gives the
  // frequency trim, the second the carrier phase, the amplitude and a correction of the span start.
  logic               acquire_valid;
  logic               acquire_trim_only;
  logic signed [19:0] acquire_carrier;
  logic signed [23:0] acquire_trim;
  logic [11:0]        acquire_amplitude;

  sic_acquire u_acquire (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (setup),
    .frequency    (acquire_frequency),
    .mode         (mode),
    .word_valid   (acquire && fifo_pop),
    .window_word  (rsp_data),
    .table_word   (head_wave),
    .word_span    (head_span),
    .word_chips   (head_chips),
    .finish       (acquire_finish),
    .busy         (acquire_busy),
    .result_valid (acquire_valid),
    .result_frequency (acquire_trim_only),
    .carrier      (acquire_carrier),
    .trim         (acquire_trim),
    .amplitude    (acquire_amplitude),
    .start_delta  (start_delta)
  );

  assign start_valid = acquire_valid && !acquire_trim_only;

  logic               t0_valid;
  logic signed [10:0] t0_quadrature;
  logic signed [10:0] t0_in_phase;
  logic signed [10:0] t0_timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= track_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid) begin
      t0_quadrature <= quadrature_sum;
      t0_in_phase <= in_phase_sum;
      t0_timing <= timing_sum;
    end
  end

  // LOOP UPDATE
  // Each update is its error sum shifted left by the gain and right by the position of the
  // amplitude's leading bit, which stands in for a division by the amplitude.
  logic [2:0]         norm;
  logic [3:0]         carrier_shift;
  logic [3:0]         trim_shift;

  always_comb begin
    norm = 3'd0;
    for (int b = 1; b < 8; b++) begin
      if (amplitude[4 + b]) begin
        norm = 3'(b);
      end
    end
    carrier_shift = 4'(CARRIER_SHIFT) - {1'b0, norm};
    trim_shift = 4'(TRIM_SHIFT) - {1'b0, norm};
  end

  logic               t1_valid;
  logic signed [19:0] t1_carrier;
  logic signed [23:0] t1_trim;
  logic signed [13:0] t1_amp;
  logic signed [16:0] t1_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= t0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t0_valid) begin
      t1_carrier <= 20'(t0_quadrature) <<< carrier_shift;
      t1_trim <= 24'(t0_quadrature) <<< trim_shift;
      t1_amp <= (14'(t0_in_phase) <<< 3) >>> AMP_SHIFT;
      t1_edge <= (17'(t0_timing) <<< EDGE_SHIFT) >>> norm;
    end
  end

  assign correct = (t1_valid && !acquire) || acquire_valid;
  assign carrier_delta = acquire_valid ? (acquire_trim_only ? '0 : acquire_carrier) : t1_carrier;
  assign trim_delta = acquire_valid ? (acquire_trim_only ? acquire_trim : '0) : t1_trim;
  assign edge_delta = acquire_valid ? '0 : t1_edge;

  logic signed [13:0] amp_next;
  assign amp_next = signed'({2'b00, amplitude}) + t1_amp;

  logic [11:0] amplitude_tracked;           // the next amplitude unless an acquisition sets it

  always_comb begin
    amplitude_tracked = amplitude;
    if (setup && setup_kind == 2'd0) begin
      amplitude_tracked = {amp, 4'd0};
    end else if (t1_valid && regen && !acquire) begin
      if (amp_next < 0) begin
        amplitude_tracked = '0;
      end else if (amp_next > 14'sd4095) begin
        amplitude_tracked = 12'hFFF;
      end else begin
        amplitude_tracked = amp_next[11:0];
      end
    end
    amplitude_next = amplitude_tracked;
    if (acquire_valid && !acquire_trim_only && !(setup && setup_kind == 2'd0)) begin
      amplitude_next = acquire_amplitude;
    end
  end

  // The multiplier factor is registered from the next amplitude, so the multipliers start from
  // flops. It follows the acquisition flag and an acquired amplitude one cycle late, which is
  // harmless because both change only between passes, with no sample in the pipeline. Each
  // multiplier has its own kept copy, which keeps the factor's fanout at eight.
  assign amp_factor_next = acquire ? 8'd254 : (amplitude_tracked[11] ? 8'hFF : amplitude_tracked[10:3]);

  always_ff @(posedge clk) begin
    amplitude <= amplitude_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    factor_i_a <= amp_factor_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    factor_q_a <= amp_factor_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    factor_i_b <= amp_factor_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    factor_q_b <= amp_factor_next;
  end
endmodule
