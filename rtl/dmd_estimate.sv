// Block-end estimator of the live demodulator: level, chip rate, span, frequency and phase, then the close.
module dmd_estimate
  import dmd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  // Block that has just ended
  input  logic                      job_valid,
  input  logic [2:0]                job_channel,
  input  logic                      job_mode,
  input  logic [4:0]                job_block,
  input  logic [4:0]                job_bytes,
  input  logic                      job_crc_good,
  input  logic                      job_record,       // the block's record is open
  input  logic [9:0]                job_record_addr,
  input  logic [31:0]               job_start_index,  // leading edge of the first data chip
  input  logic [POS_FRAC-1:0]       job_start_frac,
  input  logic [27:0]               job_length,       // edge to edge, 16 fraction bits
  input  logic [CHIPS_W-1:0]        job_chips,
  input  logic [MAG_SUM_W-1:0]      job_mag_sum,
  input  logic [MAG_COUNT_W-1:0]    job_mag_count,
  input  logic signed [LEVEL_W-1:0] job_plus,         // telegram loop's interior levels
  input  logic signed [LEVEL_W-1:0] job_minus,
  input  logic signed [7:0]         job_first_i,
  input  logic signed [7:0]         job_first_q,
  output logic [7:0]                closing,          // per channel, a block close is not yet out

  // Close of the record
  output logic                      close_valid,
  input  logic                      close_taken,
  output logic [2:0]                close_channel,
  output logic [31:0]               close_header,
  output logic                      close_hold,

  // SIC request
  output logic                      sic_req_valid,
  output logic [2:0]                sic_req_channel,
  output logic                      sic_req_mode,
  output logic [4:0]                sic_req_block,
  output logic [4:0]                sic_req_bytes,
  output logic [9:0]                sic_req_record,
  output logic [31:0]               sic_req_start,
  output logic [11:0]               sic_req_start_frac,
  output logic [31:0]               sic_req_end,
  output logic [15:0]               sic_req_rate,
  output logic [15:0]               sic_req_freq,
  output logic [15:0]               sic_req_phase,
  output logic [7:0]                sic_req_amp
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    SPAN,
    CLOSE,
    REQUEST
  } step_e;

  // WAITING JOBS
  // Every channel's block can end within a few slots of the others, and a job takes about 40
  // cycles, so up to seven jobs wait while one is worked on. Six wait here and one in the queue
  // register. A channel's next block ends at least 80 samples later, long after its job is out.
  localparam int WAIT_DEPTH = 6;

  typedef struct packed {
    logic [2:0]                channel;
    logic                      mode;
    logic [4:0]                block;
    logic [4:0]                bytes;
    logic                      crc_good;
    logic                      record;
    logic [9:0]                record_addr;
    logic [31:0]               start_index;
    logic [POS_FRAC-1:0]       start_frac;
    logic [27:0]               length;
    logic [CHIPS_W-1:0]        chips;
    logic [MAG_SUM_W-1:0]      mag_sum;
    logic [MAG_COUNT_W-1:0]    mag_count;
    logic signed [LEVEL_W-1:0] plus;
    logic signed [LEVEL_W-1:0] minus;
    logic signed [7:0]         first_i;
    logic signed [7:0]         first_q;
  } job_t;

  job_t       job_in;
  job_t       wait_job [WAIT_DEPTH];
  logic [2:0] wait_head;
  logic [2:0] wait_tail;
  logic [2:0] wait_count;
  logic       wait_pop;

  assign job_in.channel = job_channel;
  assign job_in.mode = job_mode;
  assign job_in.block = job_block;
  assign job_in.bytes = job_bytes;
  assign job_in.crc_good = job_crc_good;
  assign job_in.record = job_record;
  assign job_in.record_addr = job_record_addr;
  assign job_in.start_index = job_start_index;
  assign job_in.start_frac = job_start_frac;
  assign job_in.length = job_length;
  assign job_in.chips = job_chips;
  assign job_in.mag_sum = job_mag_sum;
  assign job_in.mag_count = job_mag_count;
  assign job_in.plus = job_plus;
  assign job_in.minus = job_minus;
  assign job_in.first_i = job_first_i;
  assign job_in.first_q = job_first_q;

  function automatic logic [2:0] wait_step(input logic [2:0] position);
    wait_step = (position == 3'(WAIT_DEPTH - 1)) ? 3'd0 : position + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
    end else if (clear) begin
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
    end else begin
      if (job_valid) begin
        wait_tail <= wait_step(wait_tail);
      end
      if (wait_pop) begin
        wait_head <= wait_step(wait_head);
      end
      wait_count <= wait_count + 3'(job_valid) - 3'(wait_pop);
    end
  end

  for (genvar k = 0; k < WAIT_DEPTH; k++) begin : g_wait
    always_ff @(posedge clk) begin
      if (job_valid && wait_tail == 3'(k)) begin
        wait_job[k] <= job_in;
      end
    end
  end

  // QUEUED JOB
  logic                      queued;
  logic [2:0]                q_channel;
  logic                      q_mode;
  logic [4:0]                q_block;
  logic [4:0]                q_bytes;
  logic                      q_crc_good;
  logic                      q_record;
  logic [9:0]                q_record_addr;
  logic [31:0]               q_start_index;
  logic [POS_FRAC-1:0]       q_start_frac;
  logic [27:0]               q_length;
  logic [CHIPS_W-1:0]        q_chips;
  logic [MAG_SUM_W-1:0]      q_mag_sum;
  logic [MAG_COUNT_W-1:0]    q_mag_count;
  logic signed [LEVEL_W-1:0] q_plus;
  logic signed [LEVEL_W-1:0] q_minus;
  logic signed [7:0]         q_first_i;
  logic signed [7:0]         q_first_q;

  step_e                     step;
  logic                      take;
  job_t                      head_job;

  assign take = queued && (step == IDLE);
  assign wait_pop = !queued && (wait_count != 3'd0);
  assign head_job = wait_job[wait_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else if (clear) begin
      queued <= 1'b0;
    end else if (wait_pop) begin
      queued <= 1'b1;
    end else if (take) begin
      queued <= 1'b0;
    end
  end

  // The queue register loads on every cycle while it is empty, so its enable is a flop rather than
  // the pop. That flop is a copy of !queued of its own, to keep its load off the take path.
  logic queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_empty <= 1'b1;
    end else if (clear) begin
      queue_empty <= 1'b1;
    end else if (wait_pop) begin
      queue_empty <= 1'b0;
    end else if (take) begin
      queue_empty <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_empty) begin
      q_channel <= head_job.channel;
      q_mode <= head_job.mode;
      q_block <= head_job.block;
      q_bytes <= head_job.bytes;
      q_crc_good <= head_job.crc_good;
      q_record <= head_job.record;
      q_record_addr <= head_job.record_addr;
      q_start_index <= head_job.start_index;
      q_start_frac <= head_job.start_frac;
      q_length <= head_job.length;
      q_chips <= head_job.chips;
      q_mag_sum <= head_job.mag_sum;
      q_mag_count <= head_job.mag_count;
      q_plus <= head_job.plus;
      q_minus <= head_job.minus;
      q_first_i <= head_job.first_i;
      q_first_q <= head_job.first_q;
    end
  end

  // WORKING COPY
  logic [2:0]                w_channel;
  logic                      w_mode;
  logic [4:0]                w_block;
  logic [4:0]                w_bytes;
  logic                      w_crc_good;
  logic                      w_record;
  logic [9:0]                w_record_addr;
  logic [31:0]               w_start_index;
  logic [POS_FRAC-1:0]       w_start_frac;
  logic [27:0]               w_length;
  logic [MAG_SUM_W-1:0]      w_mag_sum;
  logic [MAG_COUNT_W-1:0]    w_mag_count;
  logic signed [LEVEL_W+1:0] w_level;
  logic signed [LEVEL_W+1:0] w_offset;
  logic [15:0]               w_phase;
  logic [15:0]               w_rate;
  logic [15:0]               w_freq;
  logic [7:0]                w_amp;
  logic                      phase_done;
  logic                      freq_done;
  logic                      rate_done;
  logic                      level_done;

  // ARITHMETIC UNITS
  logic        cordic_start;
  logic signed [LEVEL_W+1:0] cordic_x;
  logic signed [LEVEL_W+1:0] cordic_y;
  logic        cordic_busy;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic        divide_start;
  logic [23:0] divide_numerator;
  logic [11:0] divide_denominator;
  logic        divide_busy;
  logic        divide_done;
  logic [15:0] divide_quotient;

  dmd_cordic #(
    .IN_W (LEVEL_W + 2)
  ) u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (cordic_x),
    .y_in  (cordic_y),
    .busy  (cordic_busy),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  dmd_divide #(
    .NUM_W (24),
    .DEN_W (12),
    .QUO_W (16)
  ) u_divide (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .busy        (divide_busy),
    .done        (divide_done),
    .quotient    (divide_quotient)
  );

  // The phase of the block's first sample, then the frequency from the interior levels
  assign cordic_start = take || (cordic_done && !phase_done);
  assign cordic_x = take ? ((LEVEL_W + 2)'(q_first_i) <<< 8) : w_level;
  assign cordic_y = take ? ((LEVEL_W + 2)'(q_first_q) <<< 8) : w_offset;

  // The chip period over the block's edges at 13 fraction bits, then the mean magnitude
  assign divide_start = take || (divide_done && !rate_done);
  assign divide_numerator = take ? q_length[26:3] : {4'h0, w_mag_sum};
  assign divide_denominator = take ? {3'b000, q_chips} : w_mag_count;

  // LEVEL AND OFFSET AT THE TAKE
  // (plus - minus) / 2 and (plus + minus) / 2 are formed in 4-bit pieces for a carry in of 0 and
  // of 1, and the carry from below selects one. The piece sums and carries are kept as nets,
  // because ABC otherwise folds the selects back into one carry chain.
  localparam int SUM_W = LEVEL_W + 2;
  localparam int SUM_PIECE = 4;
  localparam int SUM_PIECES = (SUM_W + SUM_PIECE - 1) / SUM_PIECE;

  logic [SUM_W-1:0]        plus_wide;
  logic [SUM_W-1:0]        minus_wide;
  logic [SUM_W-1:0]        minus_inverted;
  logic signed [SUM_W-1:0] level_sum;         // plus - minus
  logic signed [SUM_W-1:0] offset_sum;        // plus + minus
  (* keep *) logic [SUM_PIECES-1:0] level_carry;
  (* keep *) logic [SUM_PIECES-1:0] offset_carry;

  assign plus_wide = SUM_W'(q_plus);
  assign minus_wide = SUM_W'(q_minus);
  assign minus_inverted = ~minus_wide;
  assign level_carry[0] = 1'b1;
  assign offset_carry[0] = 1'b0;

  for (genvar k = 0; k < SUM_PIECES; k++) begin : g_sum
    localparam int LOW = k * SUM_PIECE;
    localparam int WIDTH = (SUM_W - LOW < SUM_PIECE) ? (SUM_W - LOW) : SUM_PIECE;
    localparam int PIECE_SUM_W = (k < SUM_PIECES - 1) ? WIDTH + 1 : WIDTH;   // the top piece has no carry out

    (* keep *) logic [PIECE_SUM_W-1:0] level_zero;
    (* keep *) logic [PIECE_SUM_W-1:0] level_one;
    (* keep *) logic [PIECE_SUM_W-1:0] offset_zero;
    (* keep *) logic [PIECE_SUM_W-1:0] offset_one;

    assign level_zero = PIECE_SUM_W'(plus_wide[LOW +: WIDTH]) + PIECE_SUM_W'(minus_inverted[LOW +: WIDTH]);
    assign level_one = PIECE_SUM_W'(plus_wide[LOW +: WIDTH]) + PIECE_SUM_W'(minus_inverted[LOW +: WIDTH]) + 1'b1;
    assign offset_zero = PIECE_SUM_W'(plus_wide[LOW +: WIDTH]) + PIECE_SUM_W'(minus_wide[LOW +: WIDTH]);
    assign offset_one = PIECE_SUM_W'(plus_wide[LOW +: WIDTH]) + PIECE_SUM_W'(minus_wide[LOW +: WIDTH]) + 1'b1;

    assign level_sum[LOW +: WIDTH] = level_carry[k] ? level_one[WIDTH-1:0] : level_zero[WIDTH-1:0];
    assign offset_sum[LOW +: WIDTH] = offset_carry[k] ? offset_one[WIDTH-1:0] : offset_zero[WIDTH-1:0];

    if (k < SUM_PIECES - 1) begin : g_carry
      assign level_carry[k + 1] = (level_carry[k] & level_one[WIDTH]) | (!level_carry[k] & level_zero[WIDTH]);
      assign offset_carry[k + 1] = (offset_carry[k] & offset_one[WIDTH]) | (!offset_carry[k] & offset_zero[WIDTH]);
    end
  end

  // MODE-C OFFSET SCALE
  // tan(40.5 degrees) is 0.854, taken as 1 - 1/8 - 1/64 - 1/256. The scaled part and then the
  // difference are formed in 6-bit pieces, one piece a cycle, each taking the carry that the piece
  // below registered. The last piece is written six cycles after the take, long before the
  // frequency pass of the CORDIC starts 15 cycles after it.
  localparam int SCALE_PIECE = 6;
  localparam int SCALE_PIECES = SUM_W / SCALE_PIECE;

  logic [2*SCALE_PIECES-1:0]                scale_step;
  logic [SUM_W-1:0]                         offset_part;
  logic [SUM_W-1:0]                         eighth;
  logic [SUM_W-1:0]                         sixty_fourth;
  logic [SUM_W-1:0]                         two_fifty_sixth;
  logic [SCALE_PIECES-1:0][SCALE_PIECE-1:0] scaled_piece;
  logic [SCALE_PIECES-2:0][1:0]             part_carry;
  logic [SCALE_PIECES-2:0]                  scaled_borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_step <= '0;
    end else if (clear) begin
      scale_step <= '0;
    end else begin
      scale_step <= {scale_step[2*SCALE_PIECES-2:0], take};
    end
  end

  assign eighth = SUM_W'(w_offset >>> 3);
  assign sixty_fourth = SUM_W'(w_offset >>> 6);
  assign two_fifty_sixth = SUM_W'(w_offset >>> 8);

  for (genvar k = 0; k < SCALE_PIECES; k++) begin : g_scale
    localparam int LOW = k * SCALE_PIECE;
    localparam int PART_W = (k < SCALE_PIECES - 1) ? SCALE_PIECE + 2 : SCALE_PIECE;   // the top piece has no carry out
    localparam int DIFFERENCE_W = (k < SCALE_PIECES - 1) ? SCALE_PIECE + 1 : SCALE_PIECE;

    logic [1:0]              part_carry_in;
    logic                    borrow_in;
    logic [PART_W-1:0]       part_sum;
    logic [DIFFERENCE_W-1:0] difference;

    if (k == 0) begin : g_first
      assign part_carry_in = 2'b00;
      assign borrow_in = 1'b0;
    end else begin : g_next
      assign part_carry_in = part_carry[k - 1];
      assign borrow_in = scaled_borrow[k - 1];
    end

    assign part_sum = PART_W'(eighth[LOW +: SCALE_PIECE]) + PART_W'(sixty_fourth[LOW +: SCALE_PIECE])
                    + PART_W'(two_fifty_sixth[LOW +: SCALE_PIECE]) + PART_W'(part_carry_in);
    assign difference = DIFFERENCE_W'(w_offset[LOW +: SCALE_PIECE]) - DIFFERENCE_W'(offset_part[LOW +: SCALE_PIECE])
                      - DIFFERENCE_W'(borrow_in);
    assign scaled_piece[k] = difference[SCALE_PIECE-1:0];

    always_ff @(posedge clk) begin
      if (scale_step[k]) begin
        offset_part[LOW +: SCALE_PIECE] <= part_sum[SCALE_PIECE-1:0];
      end
    end

    if (k < SCALE_PIECES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        if (scale_step[k]) begin
          part_carry[k] <= part_sum[PART_W-1:SCALE_PIECE];
        end
        if (scale_step[SCALE_PIECES + k]) begin
          scaled_borrow[k] <= difference[DIFFERENCE_W-1];
        end
      end
    end
  end

  // STEPS
  logic [16:0] level_rounded;
  logic        all_done;

  assign level_rounded = (17'(divide_quotient) + 17'd2) >> 2;
  assign all_done = phase_done && freq_done && rate_done && level_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
    end else if (clear) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (take) begin
            step <= RUN;
          end
        end
        RUN: begin
          if (all_done) begin
            step <= SPAN;
          end
        end
        SPAN: begin
          step <= step_e'(w_record ? CLOSE : IDLE);
        end
        CLOSE: begin
          if (close_taken) begin
            step <= step_e'(w_crc_good ? REQUEST : IDLE);
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      w_channel <= q_channel;
      w_mode <= q_mode;
      w_block <= q_block;
      w_bytes <= q_bytes;
      w_crc_good <= q_crc_good;
      w_record <= q_record;
      w_record_addr <= q_record_addr;
      w_start_index <= q_start_index;
      w_start_frac <= q_start_frac;
      w_length <= q_length;
      w_mag_sum <= q_mag_sum;
      w_mag_count <= q_mag_count;
      w_level <= level_sum >>> 1;
      w_offset <= offset_sum >>> 1;
      phase_done <= 1'b0;
      freq_done <= 1'b0;
      rate_done <= 1'b0;
      level_done <= 1'b0;
    end else begin
      for (int k = 0; k < SCALE_PIECES; k++) begin
        if (scale_step[SCALE_PIECES + k] && w_mode) begin
          w_offset[k * SCALE_PIECE +: SCALE_PIECE] <= scaled_piece[k];
        end
      end
      if (cordic_done && !phase_done) begin
        w_phase <= cordic_angle;
        phase_done <= 1'b1;
      end
      if (cordic_done && phase_done) begin
        w_freq <= (w_level > 0) ? cordic_angle : 16'd0;
        freq_done <= 1'b1;
      end
      if (divide_done && !rate_done) begin
        w_rate <= 16'((17'(divide_quotient) + 17'd1) >> 1);
        rate_done <= 1'b1;
      end
      if (divide_done && rate_done) begin
        w_amp <= (level_rounded > 17'd255) ? 8'd255 : level_rounded[7:0];
        level_done <= 1'b1;
      end
    end
  end

  // SPAN AND OUTPUTS
  // The edges are formed in 8-bit pieces on every cycle of RUN from the working copy, which holds
  // still there. Each piece takes the carry that the piece below registered in the cycle before, so
  // the edges settle six cycles after their inputs. The rate is in 18 cycles after the take at the
  // latest and the header length two cycles later, while RUN lasts at least 31 cycles.
  localparam int PIECE_W = 8;
  localparam int PIECES = 6;

  logic [25:0] header_length;
  logic [25:0] w_header_length;
  logic [47:0] span_start;           // start index and fraction
  logic [47:0] span_header;
  logic [47:0] end_length;
  logic [PIECES-1:0] r_span_borrow;
  logic [PIECES-1:0] r_end_carry;
  logic [47:0] r_span_edge;
  logic [47:0] r_end_edge;
  logic [12:0] span_frac;
  logic [12:0] r_span_frac;
  logic [9:0]  triple_low;
  logic [8:0]  triple_high;
  logic [8:0]  r_triple_low;
  logic        r_triple_carry;

  // Block 0 spans the preamble and sync ahead of its first data chip, 64 chips in mode C and 48 in
  // mode T. Three times the rate is added in two halves, the carry between them registered.
  assign triple_low = 10'(w_rate[8:0]) + {1'b0, w_rate[7:0], 1'b0};
  assign triple_high = 9'(w_rate[15:9]) + 9'(w_rate[15:8]) + 9'(r_triple_carry);
  assign header_length = (w_block != 5'd0) ? '0
                       : w_mode ? (26'(w_rate) << 10)
                       : {triple_high, r_triple_low, 8'h00};

  always_ff @(posedge clk) begin
    r_triple_low <= triple_low[8:0];
    r_triple_carry <= triple_low[9];
    w_header_length <= header_length;
  end

  assign span_start = {w_start_index, w_start_frac};
  assign span_header = 48'(w_header_length);
  assign end_length = 48'(w_length);
  assign span_frac = 13'((17'(r_span_edge[15:0]) + 17'd8) >> 4);

  for (genvar k = 0; k < PIECES; k++) begin : g_piece
    localparam int LOW = k * PIECE_W;

    logic [PIECE_W:0] span_piece;
    logic [PIECE_W:0] end_piece;
    logic             borrow_in;
    logic             carry_in;

    if (k == 0) begin : g_first
      assign borrow_in = 1'b0;
      assign carry_in = 1'b0;
    end else begin : g_next
      assign borrow_in = r_span_borrow[k - 1];
      assign carry_in = r_end_carry[k - 1];
    end

    assign span_piece = {1'b0, span_start[LOW +: PIECE_W]} - {1'b0, span_header[LOW +: PIECE_W]}
                      - (PIECE_W + 1)'(borrow_in);
    assign end_piece = {1'b0, span_start[LOW +: PIECE_W]} + {1'b0, end_length[LOW +: PIECE_W]}
                     + (PIECE_W + 1)'(carry_in);

    always_ff @(posedge clk) begin
      if (step == RUN) begin
        r_span_edge[LOW +: PIECE_W] <= span_piece[PIECE_W-1:0];
        r_span_borrow[k] <= span_piece[PIECE_W];
        r_end_edge[LOW +: PIECE_W] <= end_piece[PIECE_W-1:0];
        r_end_carry[k] <= end_piece[PIECE_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == RUN) begin
      r_span_frac <= span_frac;
    end
  end

  // The sample indices of the span are rounded in 8-bit quarters on every cycle, each taking the
  // carry that the quarter below registered in the cycle before. The edges settle 26 cycles after
  // the take at the latest and the request comes 34 cycles after it at the earliest, so the four
  // cycles that the rounding needs fit.
  logic [2:0]  r_start_carry;
  logic [2:0]  r_end_borrow;
  logic [31:0] r_start_index;
  logic [31:0] r_end_index;
  logic        end_fraction_zero;

  assign end_fraction_zero = (r_end_edge[15:0] == 16'd0);

  for (genvar q = 0; q < 4; q++) begin : g_round
    localparam int LOW = 16 + 8 * q;
    localparam int QUARTER_W = (q < 3) ? 9 : 8;   // the top quarter has no carry out

    logic                 carry_in;
    logic                 borrow_in;
    logic [QUARTER_W-1:0] start_quarter;
    logic [QUARTER_W-1:0] end_quarter;

    if (q == 0) begin : g_first
      assign carry_in = r_span_frac[12];
      assign borrow_in = end_fraction_zero;
    end else begin : g_next
      assign carry_in = r_start_carry[q - 1];
      assign borrow_in = r_end_borrow[q - 1];
    end

    assign start_quarter = QUARTER_W'(r_span_edge[LOW +: 8]) + QUARTER_W'(carry_in);
    assign end_quarter = QUARTER_W'(r_end_edge[LOW +: 8]) - QUARTER_W'(borrow_in);

    always_ff @(posedge clk) begin
      r_start_index[8 * q +: 8] <= start_quarter[7:0];
      r_end_index[8 * q +: 8] <= end_quarter[7:0];
    end

    if (q < 3) begin : g_carry
      always_ff @(posedge clk) begin
        r_start_carry[q] <= start_quarter[QUARTER_W-1];
        r_end_borrow[q] <= end_quarter[QUARTER_W-1];
      end
    end
  end

  // The request is read from the working copy, which holds still from the take to the next one
  assign sic_req_channel = w_channel;
  assign sic_req_mode = w_mode;
  assign sic_req_block = w_block;
  assign sic_req_bytes = w_bytes;
  assign sic_req_record = w_record_addr;
  assign sic_req_start = r_start_index;
  assign sic_req_start_frac = r_span_frac[11:0];
  assign sic_req_end = r_end_index;
  assign sic_req_rate = w_rate;
  assign sic_req_freq = w_freq;
  assign sic_req_phase = w_phase;
  assign sic_req_amp = w_amp;

  // Header fields of the record; fb fills bits 31:28
  assign close_valid = (step == CLOSE);
  assign close_channel = w_channel;
  assign close_hold = w_crc_good;
  assign close_header = {4'h0, 1'b0, 2'b00, w_channel, w_mode, w_crc_good, 1'b0, w_block[3:0], w_bytes, 2'b00, sic_req_amp};

  // The request pulse is a flop of its own, set exactly in the cycles of REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sic_req_valid <= 1'b0;
    end else begin
      sic_req_valid <= !clear && (step == CLOSE) && close_taken && w_crc_good;
    end
  end

  // A channel is closing from its job's arrival to its close
  logic close_end;

  assign close_end = (step == SPAN && !w_record) || (step == CLOSE && close_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
    end else if (clear) begin
      closing <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (job_valid && job_channel == 3'(c)) begin
          closing[c] <= 1'b1;
        end else if (close_end && w_channel == 3'(c)) begin
          closing[c] <= 1'b0;
        end
      end
    end
  end

endmodule
