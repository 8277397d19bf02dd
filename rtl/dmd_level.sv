// Interior level update: the mean of a chip's interior samples folded into its polarity's average, in two stages.
module dmd_level
  import dmd_pkg::*;
#(
  parameter bit STEP_STAGE = 1'b0,          // register the step on the next advance, levels one call later
  parameter bit MEAN_STAGE = 1'b0,          // form the mean over two advances, levels one call later again
  parameter bit ROUND_STEP = 1'b0           // round the average's step half up instead of down
)
(
  input  logic                      clk,
  input  logic                      advance,
  input  logic                      valid,
  input  logic                      value,
  input  logic signed [ACC_W-1:0]   sum,
  input  logic [2:0]                count,
  input  logic signed [LEVEL_W-1:0] plus_in,     // levels of the loop one stage later (two with STEP_STAGE)
  input  logic signed [LEVEL_W-1:0] minus_in,
  output logic signed [LEVEL_W-1:0] plus_out,
  output logic signed [LEVEL_W-1:0] minus_out
);

  localparam int WIDE_W = ACC_W + LEVEL_FRAC + 2;
  localparam int LOW_W = 10;                 // low part of the mean with MEAN_STAGE
  localparam int HIGH_W = WIDE_W - LOW_W;

  logic signed [WIDE_W-1:0]  scaled;     // sum with the level's fraction bits and two guard bits
  logic signed [WIDE_W-1:0]  mean;
  logic signed [LEVEL_W-1:0] mean_level;
  logic signed [LEVEL_W-1:0] target;
  logic signed [LEVEL_W:0]   difference;
  logic signed [LEVEL_W:0]   step;
  logic [LEVEL_W-1:0]        round;       // carry into the level's adder

  assign scaled = WIDE_W'(sum) <<< (LEVEL_FRAC + 2);

  // The four terms of the mean for each interior count, zero where a count has fewer
  function automatic logic [3:0][WIDE_W-1:0] mean_terms(input logic signed [WIDE_W-1:0] operand,
                                                        input logic [2:0] samples);
    mean_terms = '0;
    case (samples)
      3'd1: begin
        mean_terms[0] = operand;
      end
      3'd2: begin
        mean_terms[0] = operand >>> 1;
      end
      3'd3: begin
        mean_terms[0] = operand >>> 2;
        mean_terms[1] = operand >>> 4;
        mean_terms[2] = operand >>> 6;
        mean_terms[3] = operand >>> 8;
      end
      3'd4: begin
        mean_terms[0] = operand >>> 2;
      end
      3'd5: begin
        mean_terms[0] = operand >>> 3;
        mean_terms[1] = operand >>> 4;
        mean_terms[2] = operand >>> 7;
        mean_terms[3] = operand >>> 8;
      end
      3'd6: begin
        mean_terms[0] = operand >>> 3;
        mean_terms[1] = operand >>> 5;
        mean_terms[2] = operand >>> 7;
        mean_terms[3] = operand >>> 9;
      end
      default: begin
        mean_terms[0] = operand >>> 3;
      end
    endcase
  endfunction

  // Sum of the terms' low bits, with its two carry bits
  function automatic logic [LOW_W+1:0] mean_low(input logic [3:0][WIDE_W-1:0] terms);
    mean_low = (LOW_W + 2)'(terms[0][LOW_W-1:0]) + (LOW_W + 2)'(terms[1][LOW_W-1:0])
             + (LOW_W + 2)'(terms[2][LOW_W-1:0]) + (LOW_W + 2)'(terms[3][LOW_W-1:0]);
  endfunction

  function automatic logic signed [LEVEL_W-1:0] saturate(input logic signed [WIDE_W-1:0] operand);
    logic signed [WIDE_W-1:0] unguarded;
    unguarded = operand >>> 2;
    if (unguarded > (2 ** (LEVEL_W - 1)) - 1) begin
      saturate = LEVEL_W'((2 ** (LEVEL_W - 1)) - 1);
    end else if (unguarded < -(2 ** (LEVEL_W - 1))) begin
      saturate = LEVEL_W'(-(2 ** (LEVEL_W - 1)));
    end else begin
      saturate = unguarded[LEVEL_W-1:0];
    end
  endfunction

  // MEAN, division by the interior count as shifts and adds
  always_comb begin
    case (count)
      3'd1:    mean = scaled;
      3'd2:    mean = scaled >>> 1;
      3'd3:    mean = (scaled >>> 2) + (scaled >>> 4) + (scaled >>> 6) + (scaled >>> 8);
      3'd4:    mean = scaled >>> 2;
      3'd5:    mean = (scaled >>> 3) + (scaled >>> 4) + (scaled >>> 7) + (scaled >>> 8);
      3'd6:    mean = (scaled >>> 3) + (scaled >>> 5) + (scaled >>> 7) + (scaled >>> 9);
      default: mean = scaled >>> 3;
    endcase
  end

  assign mean_level = saturate(mean);

  logic                      r_valid;
  logic                      r_value;
  logic signed [LEVEL_W-1:0] r_mean;

  if (MEAN_STAGE) begin : g_mean_stage
    // The mean's terms are added in two parts. The first advance sums the low bits and reduces the
    // high bits to a sum and a carry word, the second adds those with the low part's carry, so
    // neither stage holds a full-width adder after a wide one.
    logic [3:0][WIDE_W-1:0]    terms;
    logic [3:0][HIGH_W-1:0]    high;
    logic [HIGH_W-1:0]         half_sum;
    logic [HIGH_W-1:0]         half_carry;
    logic [HIGH_W-1:0]         high_sum;
    logic [HIGH_W-1:0]         high_carry;
    logic                      q_valid;
    logic                      q_value;
    logic [LOW_W+1:0]          q_low;
    logic [HIGH_W-1:0]         q_sum;
    logic [HIGH_W-1:0]         q_carry;
    logic [HIGH_W-1:0]         q_high;
    logic signed [WIDE_W-1:0]  q_mean;

    assign terms = mean_terms(scaled, count);

    for (genvar k = 0; k < 4; k++) begin : g_term
      assign high[k] = terms[k][WIDE_W-1:LOW_W];
    end

    assign half_sum = high[0] ^ high[1] ^ high[2];
    assign half_carry = HIGH_W'({(high[0] & high[1]) | (high[0] & high[2]) | (high[1] & high[2]), 1'b0});
    assign high_sum = half_sum ^ half_carry ^ high[3];
    assign high_carry = HIGH_W'({(half_sum & half_carry) | (half_sum & high[3]) | (half_carry & high[3]), 1'b0});

    always_ff @(posedge clk) begin
      if (advance) begin
        q_valid <= valid;
        q_value <= value;
        q_low <= mean_low(terms);
        q_sum <= high_sum;
        q_carry <= high_carry;
      end
    end

    assign q_high = q_sum + q_carry + HIGH_W'(q_low[LOW_W+1:LOW_W]);
    assign q_mean = {q_high, q_low[LOW_W-1:0]};

    always_ff @(posedge clk) begin
      if (advance) begin
        r_valid <= q_valid;
        r_value <= q_value;
        r_mean <= saturate(q_mean);
      end
    end
  end else begin : g_mean_direct
    always_ff @(posedge clk) begin
      if (advance) begin
        r_valid <= valid;
        r_value <= value;
        r_mean <= mean_level;
      end
    end
  end

  // AVERAGE
  assign target = r_value ? plus_in : minus_in;
  assign difference = (LEVEL_W + 1)'(r_mean) - (LEVEL_W + 1)'(target);
  assign step = difference >>> LEVEL_SHIFT;

  // A floored step leaves both levels up to a whole step low, which moves the slicing offset by
  // that much towards the minus level. The rounding bit goes in as the adder's carry.
  assign round = LEVEL_W'(ROUND_STEP && difference[LEVEL_SHIFT-1]);

  if (STEP_STAGE) begin : g_step_stage
    // The updated level alone is valid here, the other output passes plus_in or minus_in of the call
    logic                      s_valid;
    logic                      s_value;
    logic signed [LEVEL_W-1:0] s_target;
    logic signed [LEVEL_W-1:0] s_step;
    logic [LEVEL_W-1:0]        s_round;
    logic signed [LEVEL_W-1:0] s_level;

    always_ff @(posedge clk) begin
      if (advance) begin
        s_valid <= r_valid;
        s_value <= r_value;
        s_target <= target;
        s_step <= step[LEVEL_W-1:0];
        s_round <= round;
      end
    end

    assign s_level = s_target + s_step + s_round;

    always_comb begin
      plus_out = plus_in;
      minus_out = minus_in;
      if (s_valid && s_value) begin
        plus_out = s_level;
      end
      if (s_valid && !s_value) begin
        minus_out = s_level;
      end
    end
  end else begin : g_step_direct
    always_comb begin
      plus_out = plus_in;
      minus_out = minus_in;
      if (r_valid && r_value) begin
        plus_out = plus_in + step[LEVEL_W-1:0] + round;
      end
      if (r_valid && !r_value) begin
        minus_out = minus_in + step[LEVEL_W-1:0] + round;
      end
    end
  end

endmodule
