// Frequency trim, then carrier phase, amplitude and span start, from two read-only acquisition reads.
module sic_acquire (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,            // pulse, clears the sums
  input  logic               frequency,        // taken at start, the read measures the frequency
  input  logic               mode,             // taken at start, 1 mode C
  input  logic               word_valid,       // at most one word in eight cycles
  input  logic [63:0]        window_word,      // the unchanged window word
  input  logic [63:0]        table_word,       // the table at unit amplitude, same layout
  input  logic [3:0]         word_span,        // samples inside the span
  input  logic [1:0]         word_chips,       // chips of samples 0 and 2
  input  logic               finish,           // pulse, the read is complete
  output logic               busy,
  output logic               result_valid,     // pulse
  output logic               result_frequency, // the result is a trim, else carrier and amplitude
  output logic signed [19:0] carrier,          // phase to add, 2 pi is 2^20
  output logic signed [23:0] trim,             // phase step per sample, four fraction bits
  output logic [11:0]        amplitude,        // 8.4
  output logic signed [12:0] start_delta       // span start correction, 1/4096 sample
);

  localparam int ITERATIONS = 12;
  localparam int GROUP_SAMPLES = 8;
  localparam int START_LIMIT = 2047;              // half a sample
  // A correction under 1/16 sample is left out. The weaker telegram under the read moves the
  // estimate by a few hundredths of a sample, and a start that the live demodulator already has
  // within that distance was seen to lose a residual block from such a move alone.
  localparam int START_FLOOR = 256;

  // atan(2^-i) with 2 pi as 2^16
  function automatic logic [15:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      default: arctangent = 16'd5;
    endcase
  endfunction

  function automatic logic signed [7:0] saturate8(input logic signed [15:0] value);
    if (value > 16'sd127) begin
      saturate8 = 8'sd127;
    end else if (value < -16'sd127) begin
      saturate8 = -8'sd127;
    end else begin
      saturate8 = value[7:0];
    end
  endfunction

  // CORRELATION
  // x * conj(table) over one word takes eight cycles on two multipliers: for each sample the
  // in-phase products first, then the quadrature ones.
  logic [63:0]        held_window;
  logic [63:0]        held_table;
  logic [3:0]         held_span;
  logic [1:0]         held_chips;
  logic [3:0]         phase;                   // 8 while idle
  logic [1:0]         sample;
  logic               quadrature;
  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [7:0]  u_i;
  logic signed [7:0]  u_q;
  logic signed [7:0]  factor_one;
  logic signed [7:0]  factor_two;
  logic signed [15:0] product_one;
  logic signed [15:0] product_two;
  logic signed [15:0] held_one;
  logic signed [15:0] held_two;
  logic               held_quadrature;
  logic               product_valid;
  logic signed [16:0] term;
  logic               term_valid;
  logic               term_quadrature;
  logic               factor_timing;           // samples 0 and 2 also go into the timing sums
  logic               factor_chip;
  logic               held_timing;
  logic               held_chip;
  logic               term_timing;
  logic               term_chip;

  assign sample = phase[2:1];
  assign quadrature = phase[0];
  assign x_i = held_window[16*sample + 8 +: 8];
  assign x_q = held_window[16*sample +: 8];
  assign u_i = held_table[16*sample + 8 +: 8];
  assign u_q = held_table[16*sample +: 8];

  // in-phase: xI uI + xQ uQ; quadrature: xQ uI - xI uQ
  assign factor_one = quadrature ? x_q : x_i;
  assign factor_two = quadrature ? x_i : x_q;
  // The selected factors are registered, so each multiplier has a stage of its own
  logic              factor_valid;
  logic              factor_quadrature;
  logic signed [7:0] factor_one_q;
  logic signed [7:0] factor_two_q;
  logic signed [7:0] unit_i_q;
  logic signed [7:0] unit_q_q;

  always_ff @(posedge clk) begin
    factor_one_q <= factor_one;
    factor_two_q <= factor_two;
    unit_i_q <= u_i;
    unit_q_q <= u_q;
    factor_quadrature <= quadrature;
    factor_timing <= !sample[0];
    factor_chip <= held_chips[sample[1]];
  end

  assign product_one = factor_one_q * unit_i_q;
  assign product_two = factor_two_q * unit_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd8;
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      factor_valid <= !phase[3] && held_span[sample];
      product_valid <= factor_valid;
      term_valid <= product_valid;
      if (word_valid) begin
        phase <= 4'd0;
      end else if (!phase[3]) begin
        phase <= phase + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      held_window <= window_word;
      held_table <= table_word;
      held_span <= word_span;
      held_chips <= word_chips;
    end
    held_one <= product_one;
    held_two <= product_two;
    held_quadrature <= factor_quadrature;
    held_timing <= factor_timing;
    held_chip <= factor_chip;
    term <= held_quadrature ? (17'(held_one) - 17'(held_two)) : (17'(held_one) + 17'(held_two));
    term_quadrature <= held_quadrature;
    term_timing <= held_timing;
    term_chip <= held_chip;
  end

  // SUMS
  // The phase read sums every sample, scaled by 2^-7, so that 256 samples at full amplitude
  // stay within 16 bits. The frequency read sums groups of eight samples, scaled by 2^-5 and
  // cut to 8 bits, and accumulates each group times the conjugate of the one before.
  logic signed [15:0] total_i;
  logic signed [15:0] total_q;
  logic signed [15:0] group_i;
  logic signed [15:0] group_q;
  logic [2:0]         group_count;
  logic               group_done;
  logic               have_previous;
  logic signed [7:0]  current_i;
  logic signed [7:0]  current_q;
  logic signed [7:0]  previous_i;
  logic signed [7:0]  previous_q;
  logic [2:0]         product_step;            // 4 while idle
  logic signed [21:0] rotation_i;
  logic signed [21:0] rotation_q;
  logic signed [15:0] step_product;
  logic signed [15:0] group_next_q;
  logic               measure_frequency;
  logic               measure_mode;
  logic signed [15:0] timing_i;                // samples 0 and 2 signed by their chip
  logic signed [15:0] timing_q;
  logic signed [15:0] timing_term;

  assign timing_term = term_chip ? 16'(term >>> 7) : -(16'(term >>> 7));
  assign group_next_q = group_q + 16'(term >>> 5);
  assign group_done = term_valid && term_quadrature && (group_count == 3'(GROUP_SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (start) begin
      measure_frequency <= frequency;
      measure_mode <= mode;
      timing_i <= '0;
      timing_q <= '0;
      total_i <= '0;
      total_q <= '0;
      group_i <= '0;
      group_q <= '0;
      group_count <= '0;
      have_previous <= 1'b0;
    end else if (term_valid) begin
      if (term_timing && term_quadrature) begin
        timing_q <= timing_q + timing_term;
      end else if (term_timing) begin
        timing_i <= timing_i + timing_term;
      end
      if (term_quadrature) begin
        total_q <= total_q + 16'(term >>> 7);
        group_count <= group_count + 3'd1;
        if (group_done) begin
          current_i <= saturate8(group_i >>> 4);
          current_q <= saturate8(group_next_q >>> 4);
          group_i <= '0;
          group_q <= '0;
        end else begin
          group_q <= group_next_q;
        end
      end else begin
        total_i <= total_i + 16'(term >>> 7);
        group_i <= group_i + 16'(term >>> 5);
      end
    end
    if (product_step == 3'd3) begin
      previous_i <= current_i;
      previous_q <= current_q;
      have_previous <= 1'b1;
    end
  end

  // current * conj(previous): the real part from i*i + q*q, the imaginary one from q*i - i*q.
  // The operands are selected first, so that one multiplier serves all four steps.
  logic signed [7:0] step_current;
  logic signed [7:0] step_previous;

  assign step_current = (product_step[1:0] == 2'd1 || product_step[1:0] == 2'd2) ? current_q : current_i;
  assign step_previous = product_step[0] ? previous_q : previous_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_step <= 3'd4;
    end else if (group_done) begin
      product_step <= 3'd0;
    end else if (product_step != 3'd4) begin
      product_step <= product_step + 3'd1;
    end
  end

  // The operands and the product are each registered, so the multiplier has a stage of its own
  logic               operand_valid;
  logic [1:0]         operand_step;
  logic signed [7:0]  operand_current;
  logic signed [7:0]  operand_previous;
  logic               rotation_valid;
  logic [1:0]         rotation_step;
  logic signed [15:0] rotation_product;

  assign step_product = operand_current * operand_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      rotation_valid <= 1'b0;
    end else begin
      operand_valid <= (product_step != 3'd4) && have_previous;
      rotation_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_step <= product_step[1:0];
    operand_current <= step_current;
    operand_previous <= step_previous;
    rotation_step <= operand_step;
    rotation_product <= step_product;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rotation_i <= '0;
      rotation_q <= '0;
    end else if (rotation_valid) begin
      case (rotation_step)
        2'd0, 2'd1: rotation_i <= rotation_i + 22'(rotation_product);
        2'd2: rotation_q <= rotation_q + 22'(rotation_product);
        default: rotation_q <= rotation_q - 22'(rotation_product);
      endcase
    end
  end

  // VECTORING CORDIC, one iteration a cycle
  // The timing sums turn with the vector, so that they end in the carrier's own frame.
  logic [3:0]         step;
  logic signed [16:0] x;
  logic signed [16:0] y;
  logic [15:0]        angle;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;
  logic               load;
  logic               last_step;
  logic               finish_pending;         // waits for the last word's products
  logic               dividing;               // the phase read's start correction follows the CORDIC
  logic [3:0]         divide_step;
  logic signed [16:0] source_i;
  logic signed [16:0] source_q;
  logic signed [16:0] timing_source_i;
  logic signed [16:0] timing_source_q;

  assign last_step = (step == 4'(ITERATIONS - 1));
  // The sources are registered every cycle. The sums stop at least a cycle before the load.
  always_ff @(posedge clk) begin
    source_i <= measure_frequency ? 17'(rotation_i >>> 5) : 17'(total_i);
    source_q <= measure_frequency ? 17'(rotation_q >>> 5) : 17'(total_q);
    timing_source_i <= 17'(timing_i);
    timing_source_q <= 17'(timing_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      load <= 1'b0;
      result_valid <= 1'b0;
      finish_pending <= 1'b0;
      dividing <= 1'b0;
      divide_step <= '0;
    end else begin
      result_valid <= 1'b0;
      load <= 1'b0;
      if (finish) begin
        busy <= 1'b1;
        finish_pending <= 1'b1;
      end else if (finish_pending && phase[3] && !factor_valid && !product_valid && !term_valid
                   && product_step == 3'd4 && !operand_valid && !rotation_valid) begin
        finish_pending <= 1'b0;
        load <= 1'b1;
      end else if (busy && !finish_pending && !load && !dividing && last_step) begin
        if (measure_frequency) begin
          busy <= 1'b0;
          result_valid <= 1'b1;
        end else begin
          dividing <= 1'b1;
          divide_step <= '0;
        end
      end else if (dividing && divide_step == 4'd14) begin
        dividing <= 1'b0;
        busy <= 1'b0;
        result_valid <= 1'b1;
      end else if (dividing) begin
        divide_step <= divide_step + 4'd1;
      end
    end
  end

  // The first rotation by a half turn brings the vector into the right half-plane
  always_ff @(posedge clk) begin
    if (load) begin
      step <= 4'd0;
      x <= (source_i < 0) ? -source_i : source_i;
      y <= (source_i < 0) ? -source_q : source_q;
      angle <= (source_i < 0) ? 16'd32768 : 16'd0;
      turned_i <= (source_i < 0) ? -timing_source_i : timing_source_i;
      turned_q <= (source_i < 0) ? -timing_source_q : timing_source_q;
    end else if (busy && !finish_pending && !dividing) begin
      step <= last_step ? step : step + 4'd1;
      if (y >= 0) begin
        x <= x + (y >>> step);
        y <= y - (x >>> step);
        angle <= angle + arctangent(step);
        turned_i <= turned_i + (turned_q >>> step);
        turned_q <= turned_q - (turned_i >>> step);
      end else begin
        x <= x - (y >>> step);
        y <= y + (x >>> step);
        angle <= angle - arctangent(step);
        turned_i <= turned_i - (turned_q >>> step);
        turned_q <= turned_q + (turned_i >>> step);
      end
    end
  end

  // START CORRECTION
  // A wave d samples early leaves the turned timing sum at -j dev d N / 2 against a magnitude of N,
  // so the start moves by 2 |turned_q| / (x dev). The quotient comes one bit a cycle, and 2 / dev
  // (2.547 in mode T, 2.828 in mode C) is a sum of shifts.
  logic signed [16:0] turned_magnitude;
  logic [17:0]        remainder;
  logic [17:0]        remainder_shifted;
  logic [17:0]        remainder_less;
  logic [11:0]        quotient;
  logic               beyond;                 // the quotient would reach 1
  logic               turned_negative;
  logic               no_signal;
  logic [13:0]        start_magnitude;
  logic [13:0]        start_scaled;
  logic [11:0]        quotient_used;

  assign turned_magnitude = (turned_q < 0) ? -turned_q : turned_q;
  assign remainder_shifted = remainder << 1;
  assign remainder_less = remainder_shifted - {1'b0, x};
  assign quotient_used = beyond ? 12'hFFF : quotient;

  always_comb begin
    if (measure_mode) begin
      start_scaled = (14'(quotient_used) << 1) + 14'(quotient_used >> 1) + 14'(quotient_used >> 2)
                     + 14'(quotient_used >> 4) + 14'(quotient_used >> 6);
    end else begin
      start_scaled = (14'(quotient_used) << 1) + 14'(quotient_used >> 1) + 14'(quotient_used >> 5)
                     + 14'(quotient_used >> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (dividing) begin
      if (divide_step == 4'd0) begin
        remainder <= 18'(turned_magnitude);
        quotient <= '0;
        beyond <= (turned_magnitude >= x);
        turned_negative <= (turned_q < 0);
        no_signal <= (x == 17'sd0);
      end else if (divide_step <= 4'd12) begin
        remainder <= remainder_less[17] ? remainder_shifted : remainder_less;
        quotient <= {quotient[10:0], !remainder_less[17]};
      end else if (divide_step == 4'd13) begin
        start_magnitude <= (start_scaled > 14'(START_LIMIT)) ? 14'(START_LIMIT) : start_scaled;
      end else begin
        start_delta <= (no_signal || start_magnitude < 14'(START_FLOOR)) ? '0
                       : turned_negative ? 13'(start_magnitude) : -(13'(start_magnitude));
      end
    end
  end

  // RESULTS
  // The group angle spans eight samples, so the trim in its four-fraction-bit unit is the angle
  // times 2^20 / 2^16 * 16 / 8. The phase read's sum is 254 times the amplitude, 418 times after
  // the CORDIC gain, and the magnitude times 39 / 1024 gives the 8.4 amplitude. The CORDIC holds
  // its last values while the result is taken.
  logic [21:0] amplitude_scaled;

  assign result_frequency = measure_frequency;
  assign trim = 24'(signed'(angle)) <<< 5;
  assign carrier = signed'({angle, 4'd0});
  assign amplitude_scaled = 22'((({5'd0, x} << 5) + ({5'd0, x} << 3) - {5'd0, x}) >> 10);
  assign amplitude = (amplitude_scaled > 22'd4095) ? 12'hFFF : amplitude_scaled[11:0];

endmodule
