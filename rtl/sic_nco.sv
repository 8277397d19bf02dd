// Chip timing and modulation phase of the regenerated waveform, two samples a cycle.
module sic_nco (
  input  logic               clk,
  input  logic               rst_n,

  // pass setup, held stable from setup to the end of the pass
  input  logic               setup,            // pulse
  input  logic [1:0]         setup_kind,       // 0 fresh, 1 keep the loop, 2 continue
  input  logic               regen,
  input  logic               mode,
  input  logic               header,
  input  logic               final_span,       // the span ends the telegram
  input  logic [15:0]        pass_first,       // index of the pass's first sample, low bits
  input  logic [15:0]        span_start,
  input  logic [11:0]        span_frac,
  input  logic [15:0]        rate,
  input  logic [15:0]        freq,
  input  logic [15:0]        phase,
  input  logic [11:0]        total_chips,
  input  logic               pass_end,         // pulse after a window or block pass's last word
  output logic               ready,

  // chips
  input  logic               chip_head,
  output logic               chip_take,

  // one half-word (two samples) enters a cycle
  input  logic               half_valid,
  output logic               index_valid,
  output logic [7:0]         index_a,
  output logic [7:0]         index_b,
  output logic               span_a,
  output logic               span_b,
  output logic               guard_a,          // cleaned sample set to zero
  output logic               guard_b,
  output logic               index_chip,       // chip of sample a

  // loop corrections
  input  logic               correct,
  input  logic signed [19:0] carrier_delta,
  input  logic signed [23:0] trim_delta,
  input  logic signed [16:0] edge_delta        // moves the regenerated edges earlier, 1/4096 sample
);

  localparam logic [19:0] DEV_T = 20'd131072;     // 50 kHz at 400 kS/s, 2 pi is 2^20
  localparam logic [19:0] DEV_C = 20'd117965;     // 45 kHz
  localparam logic [19:0] ROUND_BIAS = 20'd2048;  // rounds the accumulator to the table index

  // The telegram's first and final edges are estimated to a few hundredths of a sample. A sample
  // within this distance of either edge is set to zero, because subtracting it in full, or leaving
  // it, puts a whole sample of the strong telegram into the cleaned window when the estimate falls
  // on the wrong side of that sample.
  localparam int EDGE_GUARD = 512;                // 1/8 sample in 1/4096

  // LOOP STATE
  logic [19:0]        accumulator;
  logic [19:0]        carrier;
  logic signed [23:0] trim;                       // four fraction bits

  // Edge that ends the last regenerated span, where a continued span starts
  logic               finish_a;
  logic               finish_b;
  logic               finished;
  logic [15:0]        half_index;       // index of the pair's first sample
  logic [15:0]        end_sample;       // first sample after the last span's final edge
  logic signed [16:0] end_pos;
  logic               end_chip;         // last chip of the last span
  logic signed [16:0] late_adjust;      // edge corrections taken since the last half
  logic signed [16:0] tail_less;        // pos_less_rate as the last half left it
  logic signed [17:0] tail_edge;
  logic signed [16:0] tail_pos;

  // SETUP SEQUENCE
  logic [3:0]         setup_step;
  logic [15:0]        first;
  logic signed [16:0] pos_first;
  logic [6:0]         weight_first;
  logic [19:0]        step_plus;
  logic [19:0]        step_minus;
  logic [19:0]        step_first;
  logic [26:0]        product;
  logic [26:0]        addend;        // partial step at the current weight
  logic               carry;         // carry out of the product's low half
  logic [11:0]        lead;
  logic               lead_two;
  logic               guard_first;      // the span's first sample lies near the telegram's first edge
  logic               guard_before;     // so does the sample before it
  logic               lead_zero;        // flags of lead and of the chip count, formed with them
  logic               lead_low;
  logic               next_done;
  logic               all_done;
  logic [11:0]        count_two;
  logic [11:0]        lead_start;
  logic signed [16:0] pos;
  logic               chip_current;
  logic               chip_last;        // last chip of the span that this one continues
  logic [1:0]         first_kind;
  logic [11:0]        chip_count;
  logic               started;

  // Differences of sample indices inside one window fit 16 bits
  logic [2:0]         weight_bit;
  logic signed [15:0] lead_full;
  logic signed [15:0] offset_full;
  logic signed [16:0] pos_clamped;

  function automatic logic near_edge(input logic signed [16:0] position);
    near_edge = (position >= -signed'(17'(EDGE_GUARD))) && (position < signed'(17'(EDGE_GUARD)));
  endfunction

  assign weight_bit = 3'(setup_step - 4'd4);
  assign lead_full = signed'(first - pass_first);
  assign offset_full = signed'(first - span_start);

  always_comb begin
    pos_clamped = signed'({offset_full[4:0], 12'd0}) - signed'({5'd0, span_frac});
    if (offset_full < 0) begin
      pos_clamped = '0;
    end else if (offset_full > 16'sd7) begin
      pos_clamped = 17'sd16384;
    end else if (pos_clamped < 0) begin
      pos_clamped = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_step <= 4'd0;
      ready <= 1'b1;
    end else if (setup) begin
      setup_step <= 4'd1;
      ready <= 1'b0;
    end else if (setup_step == 4'd11) begin
      setup_step <= 4'd0;
      ready <= 1'b1;
    end else if (setup_step != 4'd0) begin
      setup_step <= setup_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    case (setup_step)
      4'd1: begin
        // A continued span keeps its own chip edge and frequency
        first <= (setup_kind == 2'd2) ? end_sample : span_start + {15'd0, (span_frac != 12'd0)};
        if (setup_kind != 2'd2) begin
          step_plus <= (mode ? DEV_C : DEV_T) + {freq, 4'd0};
          step_minus <= {freq, 4'd0} - (mode ? DEV_C : DEV_T);
        end
      end
      4'd2: begin
        pos_first <= (setup_kind == 2'd2) ? end_pos : pos_clamped;
        guard_first <= header && (setup_kind != 2'd2) && (lead_full >= 0) && near_edge(pos_clamped);
        guard_before <= header && (setup_kind != 2'd2) && (lead_full > 0) && near_edge(pos_clamped - 17'sd4096);
        if (lead_full < 0) begin
          lead_start <= 12'd0;
        end else if (lead_full > 16'sd4095) begin
          lead_start <= 12'd4095;
        end else begin
          lead_start <= lead_full[11:0];
        end
      end
      4'd3: begin
        weight_first <= (pos_first >= 17'sd4096) ? 7'd64 : 7'((pos_first + 17'sd32) >>> 6);
        product <= '0;
        carry <= 1'b0;
        addend <= chip_head ? {{7{step_plus[19]}}, step_plus} : {{7{step_minus[19]}}, step_minus};
      end
      default: begin
        // shift-add multiply of the first sample's partial step
        // The low half's carry reaches the high half one step later, and the last one in step 11,
        // so that no add spans all 27 bits. The product is complete when ready rises.
        if (setup_step >= 4'd4 && setup_step <= 4'd10) begin
          {carry, product[13:0]} <= {1'b0, product[13:0]} + {1'b0, (weight_first[weight_bit] ? addend[13:0] : 14'd0)};
          product[26:14] <= product[26:14] + (weight_first[weight_bit] ? addend[26:14] : 13'd0) + {12'd0, carry};
          addend <= addend << 1;
        end else if (setup_step == 4'd11) begin
          product[26:14] <= product[26:14] + {12'd0, carry};
          carry <= 1'b0;
        end
      end
    endcase
  end

  assign step_first = product[25:6];

  // S0 TIMING
  logic               active_a;
  logic               active_b;
  logic signed [16:0] minus_rate;
  logic signed [16:0] pos_less_rate;   // pos less the chip period in effect
  logic signed [16:0] next_one;
  logic signed [16:0] next_two;
  logic signed [16:0] edge_one;
  logic signed [16:0] edge_two;
  logic               edge_a;
  logic               edge_b;
  logic [5:0]         frac_a;
  logic signed [16:0] pos_b;
  logic               chip_a;
  logic               prev_a;
  logic               chip_b;
  logic               prev_b;
  logic [11:0]        count_next;
  logic               count_done;       // the span's chips are all counted
  logic               count_next_done;  // one more edge counts the last chip

  // Timing stops at the edge after the span's last chip, which a continued span starts from
  assign active_a = regen && !finished && lead_zero;
  assign active_b = regen && !finished && lead_low && !finish_a;
  assign minus_rate = pos_less_rate;
  assign next_one = pos + 17'sd4096;
  assign next_two = pos + 17'sd8192;
  assign edge_one = minus_rate + 17'sd4096;
  assign edge_two = minus_rate + 17'sd8192;

  // The chip period exceeds two samples, so one pair holds at most one edge. An edge correction
  // is added after the pair's decision, so it can move an edge into the pair already stepped. That
  // edge is found in the next sample more than a whole sample late, and its fraction saturates to
  // a whole sample of the new chip.
  always_comb begin
    edge_a = 1'b0;
    edge_b = 1'b0;
    frac_a = 6'd0;
    pos_b = pos;
    if (active_a) begin
      edge_a = (edge_one >= 0);
      edge_b = !edge_a && (edge_two >= 0);
      frac_a = !edge_a ? next_one[11:6] : (edge_one[16:12] != 5'd0) ? 6'd63 : edge_one[11:6];
      pos_b = (edge_a || edge_b) ? edge_two : next_two;
    end else if (active_b) begin
      edge_b = (edge_one >= 0);
      pos_b = edge_b ? edge_one : next_one;
    end
    chip_a = edge_a ? chip_head : chip_current;
    prev_a = chip_current;
    chip_b = (edge_a || edge_b) ? chip_head : chip_current;
    prev_b = edge_a ? chip_head : chip_current;
  end

  // A pair holds at most one edge, so the chip count after it is one of two values known ahead.
  // Its compares with the total are kept in flops and move with the count, since the total is
  // held for the whole pass.
  assign count_next = chip_count + 12'd1;
  assign count_two = chip_count + 12'd2;
  assign count_done = all_done;
  assign count_next_done = next_done;

  // Sample a's finish comes from the state alone, so that sample b can depend on it
  assign finish_a = regen && !finished && lead_zero && (edge_one >= 0) && count_next_done;
  assign finish_b = active_b && edge_b && count_next_done;

  assign chip_take = (half_valid && (edge_a || edge_b)) || (setup_step == 4'd3);

  // kind: 0 none, 1 whole step, 2 first sample, 3 chip edge. A continued span's first sample
  // straddles the edge from the last span's final chip, so it takes the edge step.
  assign first_kind = (setup_kind != 2'd2) ? 2'd2 : ((pos_first < 17'sd4096) ? 2'd3 : 2'd1);

  logic       s0_valid;
  logic [1:0] s0_kind_a;
  logic [1:0] s0_kind_b;
  logic       s0_chip_a;
  logic       s0_chip_b;
  logic       s0_prev_a;
  logic       s0_prev_b;
  logic [5:0] s0_frac_a;
  logic [5:0] s0_frac_b;
  logic       s0_span_a;
  logic       s0_span_b;
  logic       s0_guard_a;
  logic       s0_guard_b;

  always_ff @(posedge clk) begin
    if (setup_step == 4'd3) begin
      lead <= lead_start;
      lead_zero <= (lead_start == 12'd0);
      lead_low <= (lead_start <= 12'd1);
      lead_two <= (lead_start == 12'd2);
      next_done <= (12'd1 >= total_chips);
      all_done <= (total_chips == 12'd0);
      pos <= pos_first - 17'sd4096;
      chip_current <= chip_head;
      chip_last <= (setup_kind == 2'd2) ? end_chip : chip_head;
      chip_count <= '0;
      started <= 1'b0;
      finished <= 1'b0;
      half_index <= pass_first;
    end else if (half_valid) begin
      half_index <= half_index + 16'd2;
      // The final edge loads the chip after the span into chip_current, so the span's last chip
      // is kept apart for the sample that straddles that edge in a continued span
      if (finish_a) begin
        finished <= 1'b1;
        end_sample <= half_index;
        end_pos <= edge_one;
        end_chip <= chip_current;
      end else if (finish_b) begin
        finished <= 1'b1;
        end_sample <= half_index + 16'd1;
        end_pos <= pos_b;
        end_chip <= chip_current;
      end
      pos <= pos_b;
      lead <= (lead >= 12'd2) ? lead - 12'd2 : 12'd0;
      lead_zero <= (lead <= 12'd2);
      lead_low <= (lead <= 12'd3);
      lead_two <= (lead == 12'd4);
      started <= started || active_a || active_b;
      chip_count <= (edge_a || edge_b) ? count_next : chip_count;
      if (edge_a || edge_b) begin
        next_done <= (count_two >= total_chips);
        all_done <= next_done;
      end
      if (edge_a || edge_b) begin
        chip_current <= chip_head;
      end
    end else if (pass_end && started && !finished) begin
      // A pass that ends before its span's final edge hands on the sample after its last one,
      // with the chip in progress there and the edge that a finish at that sample would set.
      // Without it the next continued span starts from an older pass's end.
      end_sample <= half_index;
      end_pos <= tail_pos;
      end_chip <= chip_current;
    end
  end

  // An edge correction shortens the chip in progress, so that it needs no adder after the edge
  // decision. It is held until the pair that holds the next edge.
  // The loop keeps pos less the period in effect, so that an edge is a compare with a constant.
  // The rate is held for the pass, so each next value is a sum of pos_less_rate, a constant, the
  // correction and at an edge the rate. The outcome of the pair only selects one of them, and the
  // AND-OR select keeps synthesis from sharing one adder behind it.
  logic signed [16:0] adjust_step;
  logic signed [16:0] less_edge_a;
  logic signed [16:0] less_hold_a;
  logic signed [16:0] less_edge_b;
  logic signed [16:0] less_hold_b;
  logic signed [16:0] less_idle;
  logic signed [16:0] less_setup;
  logic               take_setup;
  logic               take_edge_a;
  logic               take_hold_a;
  logic               take_edge_b;
  logic               take_hold_b;
  logic               take_idle;

  // The correction is registered first, so the loop's adders see a flop and not the engine's
  // result selects. That adds one cycle to the edge loop's delay.
  always_ff @(posedge clk) begin
    adjust_step <= (correct && started && !finished && (setup_step == 4'd0)) ? edge_delta : '0;
  end

  assign less_edge_a = pos_less_rate + 17'sd8192 - signed'({1'b0, rate}) + adjust_step;
  assign less_hold_a = pos_less_rate + 17'sd8192 + adjust_step;
  assign less_edge_b = pos_less_rate + 17'sd4096 - signed'({1'b0, rate}) + adjust_step;
  assign less_hold_b = pos_less_rate + 17'sd4096 + adjust_step;
  assign less_idle = pos_less_rate + adjust_step;
  assign less_setup = pos_first - 17'sd4096 - signed'({1'b0, rate}) + adjust_step;

  assign take_setup = (setup_step == 4'd3);
  assign take_edge_a = !take_setup && half_valid && active_a && (edge_a || edge_b);
  assign take_hold_a = !take_setup && half_valid && active_a && !(edge_a || edge_b);
  assign take_edge_b = !take_setup && half_valid && !active_a && active_b && edge_b;
  assign take_hold_b = !take_setup && half_valid && !active_a && active_b && !edge_b;
  assign take_idle = !take_setup && !(half_valid && (active_a || active_b));

  always_ff @(posedge clk) begin
    pos_less_rate <= ({17{take_setup}} & less_setup)
                   | ({17{take_edge_a}} & less_edge_a)
                   | ({17{take_hold_a}} & less_hold_a)
                   | ({17{take_edge_b}} & less_edge_b)
                   | ({17{take_hold_b}} & less_hold_b)
                   | ({17{take_idle}} & less_idle);
  end

  // UNFINISHED END
  // Edge corrections still land after the pass's last half. They are summed apart from the
  // position, so that the position after that half can be taken back at the pass end.
  always_ff @(posedge clk) begin
    if (half_valid) begin
      late_adjust <= adjust_step;
    end else begin
      late_adjust <= late_adjust + adjust_step;
    end
    tail_less <= pos_less_rate - late_adjust;
  end

  assign tail_edge = 18'(tail_less) + 18'sd4096;
  assign tail_pos = tail_edge[17] ? '0 : tail_edge[16:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= half_valid;
    end
  end

  // EDGE GUARD
  // Sample b can lie near the final edge only if sample a holds no edge, since a chip is longer
  // than a sample
  logic               guard_start_a;
  logic               guard_start_b;
  logic               guard_end_a;
  logic               guard_end_b;
  logic signed [16:0] final_b;

  assign guard_start_a = (guard_first && active_a && !started) || (guard_before && regen && lead_low && !lead_zero);
  assign guard_start_b = (guard_first && active_b && !started && !active_a) || (guard_before && regen && lead_two);
  assign final_b = active_a ? edge_two : edge_one;
  assign guard_end_a = final_span && active_a && count_next_done && near_edge(edge_one);
  assign guard_end_b = final_span && active_b && !edge_a && count_next_done && near_edge(final_b);

  always_ff @(posedge clk) begin
    s0_guard_a <= guard_start_a || guard_end_a;
    s0_guard_b <= guard_start_b || guard_end_b;
    s0_span_a <= active_a && !(edge_a ? count_next_done : count_done);
    s0_span_b <= active_b && !((edge_a || edge_b) ? count_next_done : count_done);
    s0_kind_a <= !active_a ? 2'd0 : (!started ? first_kind : (edge_a ? 2'd3 : 2'd1));
    s0_kind_b <= !active_b ? 2'd0 : ((!started && !active_a) ? first_kind : (edge_b ? 2'd3 : 2'd1));
    s0_chip_a <= chip_a;
    s0_chip_b <= chip_b;
    s0_prev_a <= started ? prev_a : chip_last;
    s0_prev_b <= (started || active_a) ? prev_b : chip_last;
    s0_frac_a <= frac_a;
    s0_frac_b <= pos_b[11:6];
  end

  // S1 BASE STEP
  // A pair holds at most one chip edge, so both samples share one edge term.
  logic        edge_in_b;
  logic        edge_chip;
  logic [5:0]  edge_frac;
  logic [6:0]  edge_weight;
  logic [19:0] edge_term;

  assign edge_in_b = (s0_kind_b == 2'd3);
  assign edge_chip = edge_in_b ? s0_chip_b : s0_chip_a;
  assign edge_frac = edge_in_b ? s0_frac_b : s0_frac_a;
  assign edge_weight = edge_chip ? {1'b0, edge_frac} : 7'd64 - {1'b0, edge_frac};

  // Mode C's edge unit 3686.4 is taken as 4096 - 512 + 128 - 32. The edge term is registered
  // here and added in S2, so that the multiply by the unit has a stage of its own.
  always_comb begin
    if (mode) begin
      edge_term = ({13'd0, edge_weight} << 12) - ({13'd0, edge_weight} << 9)
                  + ({13'd0, edge_weight} << 7) - ({13'd0, edge_weight} << 5);
    end else begin
      edge_term = {13'd0, edge_weight} << 12;
    end
  end

  // A chip edge between two different chips takes the minus step here and the edge term later
  function automatic logic [19:0] base_step(input logic [1:0] kind, input logic chip,
                                            input logic prev, input logic [19:0] plus,
                                            input logic [19:0] minus, input logic [19:0] first_step);
    case (kind)
      2'd1: base_step = chip ? plus : minus;
      2'd2: base_step = first_step;
      2'd3: base_step = (chip == prev) ? (chip ? plus : minus) : minus;
      default: base_step = '0;
    endcase
  endfunction

  logic        s1_valid;
  logic [19:0] s1_step_a;
  logic [19:0] s1_step_b;
  logic        s1_span_a;
  logic        s1_span_b;
  logic [1:0]  s1_guard;
  logic        s1_chip;
  logic        s1_edge_a;
  logic        s1_edge_b;
  logic [19:0] s1_edge_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_step_a <= s0_span_a ? base_step(s0_kind_a, s0_chip_a, s0_prev_a, step_plus, step_minus, step_first) : '0;
    s1_step_b <= s0_span_b ? base_step(s0_kind_b, s0_chip_b, s0_prev_b, step_plus, step_minus, step_first) : '0;
    s1_edge_a <= s0_span_a && (s0_kind_a == 2'd3) && (s0_chip_a != s0_prev_a);
    s1_edge_b <= s0_span_b && (s0_kind_b == 2'd3) && (s0_chip_b != s0_prev_b);
    s1_edge_term <= edge_term;
    s1_span_a <= s0_span_a;
    s1_chip <= s0_chip_a;
    s1_span_b <= s0_span_b;
    s1_guard <= {s0_guard_b, s0_guard_a};
  end

  // S2 EDGE, TRIM AND PAIR SUM
  logic        s2_valid;
  logic [19:0] s2_step_a;
  logic [19:0] s2_pair;
  logic        s2_span_a;
  logic        s2_span_b;
  logic [1:0]  s2_guard;
  logic        s2_chip;
  logic [19:0] trim_step;
  logic [19:0] trim_a;
  logic [19:0] trim_b;

  logic [19:0] edge_a_term;
  logic [19:0] edge_b_term;

  assign trim_step = 20'(trim >>> 4);
  assign trim_a = s1_span_a ? trim_step : '0;
  assign trim_b = s1_span_b ? trim_step : '0;
  assign edge_a_term = s1_edge_a ? s1_edge_term : '0;
  assign edge_b_term = s1_edge_b ? s1_edge_term : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_step_a <= s1_step_a + edge_a_term + trim_a;
    s2_pair <= s1_step_a + s1_step_b + edge_a_term + edge_b_term + trim_a + trim_b;
    s2_span_a <= s1_span_a;
    s2_chip <= s1_chip;
    s2_span_b <= s1_span_b;
    s2_guard <= s1_guard;
  end

  // S3 ACCUMULATE
  logic        s3_valid;
  logic [19:0] s3_acc_a;
  logic [19:0] s3_acc_b;
  logic        s3_span_a;
  logic        s3_span_b;
  logic [1:0]  s3_guard;
  logic        s3_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_step == 4'd1) begin
      if (setup_kind != 2'd2) begin
        accumulator <= '0;
      end
    end else if (s2_valid) begin
      accumulator <= accumulator + s2_pair;
    end
    s3_acc_a <= accumulator + s2_step_a;
    s3_acc_b <= accumulator + s2_pair;
    s3_span_a <= s2_span_a;
    s3_chip <= s2_chip;
    s3_span_b <= s2_span_b;
    s3_guard <= s2_guard;
  end

  // S4 CARRIER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_a <= 8'((s3_acc_a + carrier) >> 12);
    index_b <= 8'((s3_acc_b + carrier) >> 12);
    span_a <= s3_span_a;
    index_chip <= s3_chip;
    span_b <= s3_span_b;
    {guard_b, guard_a} <= s3_guard;
  end

  // LOOP STATE UPDATE
  always_ff @(posedge clk) begin
    if (setup_step == 4'd1 && setup_kind == 2'd0) begin
      carrier <= (header ? 20'd0 : {phase, 4'd0}) + ROUND_BIAS;
      trim <= '0;
    end else if (correct) begin
      carrier <= carrier + 20'(carrier_delta);
      trim <= trim + trim_delta;
    end
  end

endmodule
