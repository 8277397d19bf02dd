// Vectoring CORDIC, one iteration per cycle: the angle of (x, y) with 2 pi as 65536.
module dmd_cordic #(
  parameter int IN_W = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic signed [IN_W-1:0] x_in,
  input  logic signed [IN_W-1:0] y_in,
  output logic                   busy,
  output logic                   done,     // pulse, angle valid from here until the next start
  output logic [15:0]            angle
);

  localparam int ITERATIONS = 14;
  localparam int W = IN_W + 2;             // gain of 1.65 and a sign guard
  localparam int PIECE = 4;                // adder piece
  localparam int PIECES = (W + PIECE - 1) / PIECE;
  localparam int ANGLE_PIECES = 16 / PIECE;

  // atan(2^-k) with 2 pi as 65536
  function automatic logic [15:0] arctangent_of(input int k);
    case (k)
      0:       arctangent_of = 16'd8192;
      1:       arctangent_of = 16'd4836;
      2:       arctangent_of = 16'd2555;
      3:       arctangent_of = 16'd1297;
      4:       arctangent_of = 16'd651;
      5:       arctangent_of = 16'd326;
      6:       arctangent_of = 16'd163;
      7:       arctangent_of = 16'd81;
      8:       arctangent_of = 16'd41;
      9:       arctangent_of = 16'd20;
      10:      arctangent_of = 16'd10;
      11:      arctangent_of = 16'd5;
      12:      arctangent_of = 16'd3;
      default: arctangent_of = 16'd1;
    endcase
  endfunction

  logic signed [W-1:0]     x;
  logic signed [W-1:0]     y;
  logic [15:0]             arctangent;      // entry of the current step
  (* keep *) logic [3:0]   step_fine;       // step = 4 coarse + fine, each one-hot
  (* keep *) logic [3:0]   step_coarse;
  (* keep *) logic [3:0]   x_fine;          // copies for each shifter
  (* keep *) logic [3:0]   y_fine;
  (* keep *) logic [3:0]   x_coarse;
  (* keep *) logic [3:0]   y_coarse;
  logic signed [W-1:0]     x_fine_shifted;
  logic signed [W-1:0]     y_fine_shifted;
  logic [W-1:0]            x_shifted;
  logic [W-1:0]            y_shifted;
  logic [15:0]             next_arctangent;
  (* keep *) logic         x_negative;      // copies of y's sign, one for each sum
  (* keep *) logic         y_negative;
  (* keep *) logic         angle_negative;
  logic signed [W-1:0]     x_start;
  logic signed [W-1:0]     y_start;

  // SHIFTS AND TABLE
  // The shift by k is a shift by the fine count and then by four times the coarse count
  always_comb begin
    x_fine_shifted = '0;
    y_fine_shifted = '0;
    for (int b = 0; b < 4; b++) begin
      x_fine_shifted = x_fine_shifted | ({W{x_fine[b]}} & W'(x >>> b));
      y_fine_shifted = y_fine_shifted | ({W{y_fine[b]}} & W'(y >>> b));
    end
  end

  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    for (int a = 0; a < 4; a++) begin
      x_shifted = x_shifted | ({W{x_coarse[a]}} & W'(x_fine_shifted >>> (4 * a)));
      y_shifted = y_shifted | ({W{y_coarse[a]}} & W'(y_fine_shifted >>> (4 * a)));
    end
  end

  always_comb begin
    next_arctangent = '0;
    for (int k = 0; k < ITERATIONS; k++) begin
      next_arctangent = next_arctangent | ({16{step_coarse[k / 4] & step_fine[k % 4]}} & arctangent_of(k + 1));
    end
  end

  // ADD OR SUBTRACT
  // y >= 0 gives x + (y >>> k), y - (x >>> k) and angle + atan, y < 0 the opposite signs. Each sum
  // is formed in 4-bit pieces for a carry in of 0 and of 1, and the carry from below selects one.
  // The piece sums and carries are kept as nets, because ABC otherwise folds the selects back into
  // one carry chain.
  logic [W-1:0]  x_addend;
  logic [W-1:0]  y_addend;
  logic [15:0]   angle_addend;
  logic [W-1:0]  x_next;
  logic [W-1:0]  y_next;
  logic [15:0]   angle_next;
  (* keep *) logic [PIECES-1:0]       x_carry;
  (* keep *) logic [PIECES-1:0]       y_carry;
  (* keep *) logic [ANGLE_PIECES-1:0] angle_carry;

  assign x_addend = y_shifted ^ {W{x_negative}};
  assign y_addend = x_shifted ^ {W{!y_negative}};
  assign angle_addend = arctangent ^ {16{angle_negative}};
  assign x_carry[0] = x_negative;
  assign y_carry[0] = !y_negative;
  assign angle_carry[0] = angle_negative;

  for (genvar k = 0; k < PIECES; k++) begin : g_vector
    localparam int LOW = k * PIECE;
    localparam int WIDTH = (W - LOW < PIECE) ? (W - LOW) : PIECE;
    localparam int SUM_W = (k < PIECES - 1) ? WIDTH + 1 : WIDTH;   // the top piece has no carry out

    (* keep *) logic [SUM_W-1:0] x_zero;
    (* keep *) logic [SUM_W-1:0] x_one;
    (* keep *) logic [SUM_W-1:0] y_zero;
    (* keep *) logic [SUM_W-1:0] y_one;

    assign x_zero = SUM_W'(x[LOW +: WIDTH]) + SUM_W'(x_addend[LOW +: WIDTH]);
    assign x_one = SUM_W'(x[LOW +: WIDTH]) + SUM_W'(x_addend[LOW +: WIDTH]) + 1'b1;
    assign y_zero = SUM_W'(y[LOW +: WIDTH]) + SUM_W'(y_addend[LOW +: WIDTH]);
    assign y_one = SUM_W'(y[LOW +: WIDTH]) + SUM_W'(y_addend[LOW +: WIDTH]) + 1'b1;

    assign x_next[LOW +: WIDTH] = x_carry[k] ? x_one[WIDTH-1:0] : x_zero[WIDTH-1:0];
    assign y_next[LOW +: WIDTH] = y_carry[k] ? y_one[WIDTH-1:0] : y_zero[WIDTH-1:0];

    if (k < PIECES - 1) begin : g_carry
      assign x_carry[k + 1] = (x_carry[k] & x_one[WIDTH]) | (!x_carry[k] & x_zero[WIDTH]);
      assign y_carry[k + 1] = (y_carry[k] & y_one[WIDTH]) | (!y_carry[k] & y_zero[WIDTH]);
    end
  end

  for (genvar k = 0; k < ANGLE_PIECES; k++) begin : g_angle
    localparam int LOW = k * PIECE;
    localparam int SUM_W = (k < ANGLE_PIECES - 1) ? PIECE + 1 : PIECE;

    (* keep *) logic [SUM_W-1:0] angle_zero;
    (* keep *) logic [SUM_W-1:0] angle_one;

    assign angle_zero = SUM_W'(angle[LOW +: PIECE]) + SUM_W'(angle_addend[LOW +: PIECE]);
    assign angle_one = SUM_W'(angle[LOW +: PIECE]) + SUM_W'(angle_addend[LOW +: PIECE]) + 1'b1;

    assign angle_next[LOW +: PIECE] = angle_carry[k] ? angle_one[PIECE-1:0] : angle_zero[PIECE-1:0];

    if (k < ANGLE_PIECES - 1) begin : g_carry
      assign angle_carry[k + 1] = (angle_carry[k] & angle_one[PIECE]) | (!angle_carry[k] & angle_zero[PIECE]);
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && step_coarse[(ITERATIONS - 1) / 4] && step_fine[(ITERATIONS - 1) % 4]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The step counts are held one-hot, with the table entry of the next step formed beside them
  (* keep *)
  always_ff @(posedge clk) begin
    if (start) begin
      step_fine <= 4'b0001;
      step_coarse <= 4'b0001;
      x_fine <= 4'b0001;
      x_coarse <= 4'b0001;
      y_fine <= 4'b0001;
      y_coarse <= 4'b0001;
      arctangent <= arctangent_of(0);
    end else if (busy) begin
      step_fine <= {step_fine[2:0], step_fine[3]};
      x_fine <= {step_fine[2:0], step_fine[3]};
      y_fine <= {step_fine[2:0], step_fine[3]};
      if (step_fine[3]) begin
        step_coarse <= {step_coarse[2:0], step_coarse[3]};
        x_coarse <= {step_coarse[2:0], step_coarse[3]};
        y_coarse <= {step_coarse[2:0], step_coarse[3]};
      end
      arctangent <= next_arctangent;
    end
  end

  // Start in the right half plane, then rotate y to zero. The negation inverts the bits and adds
  // one in 4-bit pieces, so the carry into a piece is the AND of the lower pieces' all-ones flags.
  logic                         flip;
  logic [W-1:0]                 x_inverted;
  logic [W-1:0]                 y_inverted;
  (* keep *) logic [PIECES-1:0] x_start_carry;
  (* keep *) logic [PIECES-1:0] y_start_carry;

  assign flip = x_in[IN_W-1];
  assign x_inverted = W'(x_in) ^ {W{flip}};
  assign y_inverted = W'(y_in) ^ {W{flip}};
  assign x_start_carry[0] = flip;
  assign y_start_carry[0] = flip;

  for (genvar k = 0; k < PIECES; k++) begin : g_start
    localparam int LOW = k * PIECE;
    localparam int WIDTH = (W - LOW < PIECE) ? (W - LOW) : PIECE;

    (* keep *) logic [WIDTH-1:0] x_one;
    (* keep *) logic [WIDTH-1:0] y_one;

    assign x_one = x_inverted[LOW +: WIDTH] + 1'b1;
    assign y_one = y_inverted[LOW +: WIDTH] + 1'b1;
    assign x_start[LOW +: WIDTH] = x_start_carry[k] ? x_one : x_inverted[LOW +: WIDTH];
    assign y_start[LOW +: WIDTH] = y_start_carry[k] ? y_one : y_inverted[LOW +: WIDTH];

    if (k < PIECES - 1) begin : g_carry
      assign x_start_carry[k + 1] = x_start_carry[k] & (&x_inverted[LOW +: WIDTH]);
      assign y_start_carry[k + 1] = y_start_carry[k] & (&y_inverted[LOW +: WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
      angle <= flip ? 16'd32768 : 16'd0;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

  // Copies of y's sign, loaded with y, so each sum takes its selects from a flop of its own
  (* keep *)
  always_ff @(posedge clk) begin
    if (start) begin
      x_negative <= y_start[W-1];
      y_negative <= y_start[W-1];
      angle_negative <= y_start[W-1];
    end else if (busy) begin
      x_negative <= y_next[W-1];
      y_negative <= y_next[W-1];
      angle_negative <= y_next[W-1];
    end
  end

endmodule
