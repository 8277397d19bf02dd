package res_dmd_model_pkg;

  import girder_pkg::INDEX_W;
  import dmd_pkg::*;

  // BOUNDARY AND RECORDS
  typedef struct {
    logic               rst_n;
    logic               hold;
    logic [2:0]         channel;
    logic               word_valid;
    logic [31:0]        pair_ahead;
    logic [INDEX_W-1:0] word_index;
    logic               pass_start;
    logic               search;
    logic               ctx_load;
    logic [CTX_W-1:0]   ctx;
    logic               clear;
    logic               fbw_ready;
    logic               fbw_resp;
    logic               fbw_resp_ok;
    logic [15:0]        fb_open;
  } res_input_t;

  typedef struct {
    longint                    cycle;
    logic [INDEX_W-1:0]        index;
    logic                      sample;
    logic                      value;
    logic signed [POS_W-1:0]   pos;
    logic [PERIOD_W-1:0]       period;
    logic signed [LEVEL_W-1:0] plus;
    logic signed [LEVEL_W-1:0] minus;
    logic [MAG_W-1:0]          mag;
    logic signed [POS_W-1:0]   edge_pos;         // trailing edge after sample index - 1, not compared
    logic                      telegram;         // decided by the telegram, not compared
    logic signed [ACC_W+LEVEL_FRAC+1:0] metric;  // decision metric in 1/4 step, not compared
  } chip_record_t;

  // Cleaned samples of every pair taken, kept for comparisons
  typedef struct {
    longint                    cycle;
    int                        index;
    logic [15:0]               sample;           // {I, Q}
  } taken_sample_t;

  typedef struct {
    longint                    cycle;
    logic signed [TAU_W-1:0]   tau;
    logic signed [POS_W-1:0]   rate;
    logic signed [POS_W-1:0]   fix_pos;
    logic signed [POS_W-1:0]   fix_period;
    logic signed [LEAD_W-1:0]  fix_lead;
  } fix_record_t;

  typedef struct {
    longint                    cycle;
    logic signed [POS_W-1:0]   loaded_pos;
    logic signed [LEVEL_W-1:0] loaded_level;
    logic [INDEX_W-1:0]        start_index;
    logic [INDEX_W-1:0]        start_stamp;
  } load_record_t;

  typedef struct {
    longint                    cycle;
    logic [INDEX_W-1:0]        resume;
    logic                      active;
  } state_record_t;

  typedef struct {
    longint                    cycle;
    logic [1:0]                op;
    logic [3:0]                writer;
    logic [2:0]                words;
    logic [2:0]                offset;
    logic [3:0]                mask;
    logic [31:0]               data;
    logic                      hold;
  } fbw_record_t;

  // SHARED UNITS
  function automatic logic [MAG_W-1:0] magnitude_of(input logic signed [SAMPLE_W-1:0] sample_i,
                                                    input logic signed [SAMPLE_W-1:0] sample_q);
    logic [SAMPLE_W-1:0] abs_i;
    logic [SAMPLE_W-1:0] abs_q;
    logic [SAMPLE_W-1:0] larger;
    logic [SAMPLE_W-1:0] smaller;
    abs_i = sample_i[SAMPLE_W-1] ? SAMPLE_W'(-sample_i) : sample_i;
    abs_q = sample_q[SAMPLE_W-1] ? SAMPLE_W'(-sample_q) : sample_q;
    larger = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    return {larger, 3'b000} + {2'b00, smaller, 1'b0};
  endfunction

  // Discriminator from its two registered products
  function automatic logic signed [DISC_W-1:0] disc_of(input logic signed [15:0] product_a,
                                                       input logic signed [15:0] product_b);
    logic signed [16:0] difference;
    logic signed [16-DISC_SHIFT:0] scaled;
    difference = {product_a[15], product_a} - {product_b[15], product_b};
    scaled = difference[16:DISC_SHIFT];
    if (scaled > (2 ** (DISC_W - 1)) - 1) begin
      return DISC_W'((2 ** (DISC_W - 1)) - 1);
    end else if (scaled < -(2 ** (DISC_W - 1))) begin
      return DISC_W'(-(2 ** (DISC_W - 1)));
    end
    return scaled[DISC_W-1:0];
  endfunction

  function automatic logic [15:0] crc_step(input logic [15:0] crc_in, input logic [7:0] data);
    logic [15:0] crc;
    crc = crc_in ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) begin
      crc = crc[15] ? ((crc << 1) ^ CRC_POLY) : (crc << 1);
    end
    return crc;
  endfunction

  // TIMING STEP OVER ONE PAIR
  typedef struct {
    loop_t                     loop_out;
    logic                      chip_valid;
    logic                      chip_sample;
    logic                      level_valid;
    logic signed [ACC_W-1:0]   level_sum;
    logic [2:0]                level_count;
    logic signed [ACC_W-1:0]   ted_sum;
    logic signed [LEAD_W-1:0]  ted_lead;
    logic signed [LEVEL_W-1:0] ted_offset;
  } step_t;

  function automatic step_t timing_pair(input loop_t loop_in,
                                        input logic signed [POS_W-1:0] correct_pos,
                                        input logic signed [POS_W-1:0] correct_period,
                                        input logic signed [LEAD_W-1:0] correct_lead,
                                        input logic signed [DISC_W-1:0] disc0,
                                        input logic signed [DISC_W-1:0] disc1);
    localparam logic signed [POS_W-1:0] ONE = POS_W'(1 << POS_FRAC);
    localparam logic signed [POS_W-1:0] TWO = POS_W'(2 << POS_FRAC);
    localparam logic signed [POS_W-1:0] HALF = POS_W'(1 << (POS_FRAC - 1));
    localparam logic signed [POS_W-1:0] TAIL_HALF = POS_W'((1 << POS_FRAC) - ((63 << POS_FRAC) >> (STEP_FRAC + 1)));
    step_t                      result;
    logic signed [POS_W-1:0]    pos;
    logic                       edge0;
    logic                       edge1;
    logic                       tail;
    logic signed [DISC_W-1:0]   disc_edge;
    logic signed [LEVEL_W-1:0]  offset;
    logic                       chip_valid;
    logic signed [ACC_W-1:0]    lead_taken;
    logic signed [ACC_W-1:0]    acc_lead;
    logic signed [ACC_W-1:0]    acc_one_lead;
    logic signed [ACC_W-1:0]    pair_sum;
    logic signed [ACC_W-1:0]    acc_two;
    logic signed [POS_W-1:0]    pos_plain;
    logic signed [POS_W-1:0]    pos_chip;
    logic [1:0]                 centre;
    logic signed [POS_W-1:0]    centre_offset;
    logic signed [ACC_W-1:0]    window_sum;
    logic [2:0]                 window_last;
    logic signed [PERIOD_W:0]   period_wide;
    logic [PERIOD_W-1:0]        period_next;
    loop_t                      loop_out;

    // Edge position
    pos = loop_in.pos;
    edge0 = pos <= ONE;
    edge1 = !edge0 && (pos <= TWO);
    tail = edge1 ? (pos > (TAIL_HALF + ONE)) : (pos > TAIL_HALF);
    disc_edge = edge1 ? disc1 : disc0;
    offset = (loop_in.plus + loop_in.minus) >>> 1;
    chip_valid = edge0 || edge1;

    // Sums ahead of the edge decision
    lead_taken = loop_in.lead_in ? ACC_W'(loop_in.lead_part) : '0;
    acc_lead = loop_in.acc - lead_taken;
    acc_one_lead = loop_in.acc + ACC_W'(disc0) - lead_taken;
    pair_sum = ACC_W'(disc0) + ACC_W'(disc1);
    acc_two = loop_in.acc + ACC_W'(disc0) + ACC_W'(disc1);
    pos_plain = pos - TWO - correct_pos;
    pos_chip = pos + POS_W'(loop_in.period) - TWO - correct_pos;

    result.chip_valid = chip_valid;
    result.chip_sample = edge1;
    result.level_sum = edge1 ? acc_one_lead : acc_lead;
    result.level_count = loop_in.count + {2'b00, edge1} - {2'b00, loop_in.lead_in};
    result.level_valid = chip_valid && (result.level_count != 3'd0);
    result.ted_sum = loop_in.edge_sum;
    result.ted_lead = loop_in.lead_off;
    result.ted_offset = offset;

    // Window around the new edge
    if (pos < HALF) begin
      centre = 2'd0;
    end else if (pos < ONE + HALF) begin
      centre = 2'd1;
    end else begin
      centre = 2'd2;
    end
    centre_offset = pos - (POS_W'(centre) <<< POS_FRAC);
    window_last = {1'b0, centre} + 3'd2;
    case (centre)
      2'd0:    window_sum = ACC_W'(loop_in.hist2) + ACC_W'(loop_in.hist1) + pair_sum;
      2'd1:    window_sum = ACC_W'(loop_in.hist1) + pair_sum;
      default: window_sum = pair_sum;
    endcase

    // Period, corrected after the step
    period_wide = $signed({1'b0, loop_in.period}) - (PERIOD_W + 1)'(correct_period);
    if (period_wide > $signed({1'b0, PERIOD_MAX})) begin
      period_next = PERIOD_MAX;
    end else if (period_wide < $signed({1'b0, PERIOD_MIN})) begin
      period_next = PERIOD_MIN;
    end else begin
      period_next = period_wide[PERIOD_W-1:0];
    end

    // Next state
    loop_out = loop_in;
    loop_out.period = period_next;
    loop_out.lead_off = loop_in.lead_off - correct_lead;
    loop_out.hist1 = disc1;
    loop_out.hist2 = disc0;
    if (loop_in.edge_need != 2'd0) begin
      loop_out.edge_sum = loop_in.edge_sum + ACC_W'(disc0) + ((loop_in.edge_need == 2'd2) ? ACC_W'(disc1) : '0);
      loop_out.edge_need = 2'd0;
    end
    if (chip_valid) begin
      loop_out.pos = pos_chip;
      if (edge1) begin
        loop_out.acc = tail ? '0 : ACC_W'(disc1);
      end else begin
        loop_out.acc = tail ? ACC_W'(disc1) : pair_sum;
      end
      loop_out.count = {2'b00, !tail} + {2'b00, edge0};
      loop_out.lead_part = disc_edge;
      loop_out.lead_in = !tail;
      loop_out.edge_sum = window_sum;
      loop_out.edge_need = 2'(window_last - 3'd2);
      loop_out.lead_off = LEAD_W'(centre_offset >>> (POS_FRAC - TED_FRAC)) - correct_lead;
      loop_out.lead_valid = 1'b1;
    end else begin
      loop_out.pos = pos_plain;
      loop_out.acc = acc_two;
      loop_out.count = loop_in.count + 3'd2;
    end
    result.loop_out = loop_out;
    return result;
  endfunction

  // LEVEL MEAN
  function automatic logic signed [LEVEL_W-1:0] level_mean(input logic signed [ACC_W-1:0] sum, input logic [2:0] count);
    localparam int WIDE_W = ACC_W + LEVEL_FRAC + 2;
    logic signed [WIDE_W-1:0] scaled;
    logic signed [WIDE_W-1:0] mean;
    logic signed [WIDE_W-1:0] unguarded;
    scaled = WIDE_W'(sum) <<< (LEVEL_FRAC + 2);
    case (count)
      3'd1:    mean = scaled;
      3'd2:    mean = scaled >>> 1;
      3'd3:    mean = (scaled >>> 2) + (scaled >>> 4) + (scaled >>> 6) + (scaled >>> 8);
      3'd4:    mean = scaled >>> 2;
      3'd5:    mean = (scaled >>> 3) + (scaled >>> 4) + (scaled >>> 7) + (scaled >>> 8);
      3'd6:    mean = (scaled >>> 3) + (scaled >>> 5) + (scaled >>> 7) + (scaled >>> 9);
      default: mean = scaled >>> 3;
    endcase
    unguarded = mean >>> 2;
    if (unguarded > (2 ** (LEVEL_W - 1)) - 1) begin
      return LEVEL_W'((2 ** (LEVEL_W - 1)) - 1);
    end else if (unguarded < -(2 ** (LEVEL_W - 1))) begin
      return LEVEL_W'(-(2 ** (LEVEL_W - 1)));
    end
    return unguarded[LEVEL_W-1:0];
  endfunction

  // TIMING ERROR
  // The arcsine correction of the sample across the edge, as dmd_ted's table
  function automatic logic signed [3:0] arcsine_bend(input logic narrow, input logic [6:0] ratio_low);
    logic [6:0]        low;
    logic signed [7:0] part_signed;
    logic [6:0]        part;
    logic [2:0]        size;
    low = ratio_low - 7'd1;
    part_signed = $signed({1'b0, low}) - 8'sd63;
    part = part_signed[7] ? 7'(-part_signed) : part_signed[6:0];
    size = '0;
    if (narrow) begin
      if (part >= 7'd4 && part <= 7'd9) size = 3'd1;
      if (part >= 7'd10 && part <= 7'd16) size = 3'd2;
      if (part >= 7'd17 && part <= 7'd24) size = 3'd3;
      if (part >= 7'd25 && part <= 7'd50) size = 3'd4;
      if (part >= 7'd51 && part <= 7'd56) size = 3'd3;
      if (part >= 7'd57 && part <= 7'd59) size = 3'd2;
      if (part >= 7'd60 && part <= 7'd62) size = 3'd1;
    end else begin
      if (part >= 7'd3 && part <= 7'd7) size = 3'd1;
      if (part >= 7'd8 && part <= 7'd12) size = 3'd2;
      if (part >= 7'd13 && part <= 7'd18) size = 3'd3;
      if (part >= 7'd19 && part <= 7'd25) size = 3'd4;
      if (part >= 7'd26 && part <= 7'd50) size = 3'd5;
      if (part >= 7'd51 && part <= 7'd55) size = 3'd4;
      if (part >= 7'd56 && part <= 7'd58) size = 3'd3;
      if (part >= 7'd59 && part <= 7'd60) size = 3'd2;
      if (part >= 7'd61 && part <= 7'd63) size = 3'd1;
    end
    return part_signed[7] ? -$signed({1'b0, size}) : $signed({1'b0, size});
  endfunction

  // Error from the registered numerators, reciprocal, shift and lead, for the decided chip
  function automatic logic signed [TAU_W-1:0] ted_error(input logic value, input logic mode,
                                                        input logic signed [ACC_W:0] numerator_plus,
                                                        input logic signed [ACC_W:0] numerator_minus,
                                                        input logic [8:0] reciprocal, input logic [4:0] shift,
                                                        input logic signed [LEAD_W-1:0] lead,
                                                        input int fine_reciprocal = -1);
    localparam int PRODUCT_W = ACC_W + 1 + 9;
    localparam int S_W = 11;
    logic signed [PRODUCT_W-1:0] product;
    logic signed [PRODUCT_W-1:0] coarse;
    logic signed [S_W-1:0]       rounded;
    logic signed [S_W-1:0]       ratio;
    logic [7:0]                  rounded_low;
    logic signed [3:0]           bend;
    logic signed [12:0]          error;
    product = (value ? numerator_plus : numerator_minus) * $signed({1'b0, reciprocal});
    coarse = product >>> shift;
    if (fine_reciprocal >= 0) begin
      coarse = PRODUCT_W'((longint'(value ? numerator_plus : numerator_minus) * longint'(fine_reciprocal)) >>> (shift + 6));
    end
    rounded = S_W'(((S_W + 1)'(coarse) + (S_W + 1)'(1)) >>> 1);
    if (coarse >= PRODUCT_W'(641)) begin
      ratio = S_W'(320);
    end else if (coarse <= -PRODUCT_W'(642)) begin
      ratio = -S_W'(320);
    end else begin
      ratio = rounded;
    end
    rounded_low = 8'(coarse[7:0] + 9'd1) >> 1;
    bend = ((coarse >= PRODUCT_W'(641)) || (coarse <= -PRODUCT_W'(642))) ? 4'sd0
         : arcsine_bend(mode, rounded_low[6:0]);
    error = 13'(lead) + (13'(ratio) <<< 1) - 13'(bend);
    if (error > 13'sd512) begin
      return TAU_W'(512);
    end else if (error < -13'sd512) begin
      return -TAU_W'(512);
    end
    return error[TAU_W-1:0];
  endfunction

  // RESIDUAL DEMODULATOR
  // FIX_LATENCY counts pair steps from the step that ends a chip to the step that takes its
  // timing correction. The release's pipeline gives 6. Values down to 4 shorten the error unit's
  // output stages, and the rate detector's marks follow the same delay.
  // The other parameters are timing-recovery and level options for the redesign. Their defaults are
  // the RTL's, and only the defaults are compared with it.
  class res_dmd_model #(
    int FIX_LATENCY = 6,
    bit LAND_NEXT = 1'b0,      // error formed in the decision's cycle and taken by that cycle's step
    bit COMPENSATE = 1'b0,     // each error less the corrections still in flight at its chip
    bit SEARCH_GAINS = 1'b0,   // the search takes shifts 2 and 5 instead of the telegram's 3 and 7
    bit RATE_TERM = 1'b1,
    bit EXACT_LEVEL = 1'b0,    // error scaled by the exact reciprocal of the level, not the table
    bit LAND_REGISTERED = 1'b0, // with LAND_NEXT, the error goes through the fix registers to the next step
    int RECIPROCAL_BITS = 9,   // significant bits kept of the table's reciprocal, fewer for a smaller product
    bit ROUND_LEVEL = 1'b1,    // level step rounded half up, 0 floors it
    int RATE_SHIFT = 3,        // rate term's gain as a right shift
    int RATE_DEAD = 0,         // rate errors within this many 1/256 sample are not taken, 0 takes all
    int GEAR_STEPS = 0,        // search rate steps at RATE_SHIFT before GEAR_SHIFT, 0 keeps RATE_SHIFT
    int GEAR_SHIFT = 4
  );

    localparam int TAU_POS_SHIFT = POS_FRAC - TED_FRAC;
    localparam int DECIDE_W = ACC_W + LEVEL_FRAC + 2;
    localparam logic signed [POS_W-1:0] POS_ONE = POS_W'(1 << POS_FRAC);
    localparam logic signed [POS_W-1:0] POS_TWO = POS_W'(2 << POS_FRAC);
    localparam logic signed [POS_W-1:0] TAIL_HALF = POS_W'((1 << POS_FRAC) - ((63 << POS_FRAC) >> (STEP_FRAC + 1)));
    localparam int MARK_W = 14;
    localparam int MARK_DEPTH = FIX_LATENCY - 2;
    localparam int VALUE_DEPTH = FIX_LATENCY - 3;
    localparam int TAU_DEPTH = FIX_LATENCY - 4;
    localparam logic signed [MARK_W-1:0] RATE_LIMIT = MARK_W'(192);
    localparam int QUIET_W = 17;

    typedef struct {
      logic [MARK_W-1:0] applied_pos;
      logic [MARK_W-1:0] applied_period;
      logic [2:0]        chip;
      logic [MARK_W-1:0] taken_pos;     // position corrections taken before the chip's edge
    } rate_mark_t;

    typedef struct {
      logic                    valid;
      logic signed [TAU_W-1:0] tau;
    } tau_entry_t;

    // Every flop of res_dmd and its units
    typedef struct {
      // word register and halves
      logic                      half_valid;
      logic                      half;
      logic [INDEX_W-1:0]        w_index;
      logic [31:0]               pair_word;
      logic [INDEX_W-1:0]        next_index;
      logic                      waiting;
      logic [INDEX_W-1:0]        start_index;
      logic [INDEX_W-1:0]        start_resume;
      logic [INDEX_W-1:0]        start_stamp;
      logic                      fresh;
      logic signed [7:0]         before_i;
      logic signed [7:0]         before_q;
      logic [1:0]                f_start_skip;
      logic [1:0]                f_start_before;
      logic [1:0]                f_next_behind;
      logic [1:0]                f_next_gap;
      logic                      first_taken;

      // stage A and the discriminators
      logic                      a_valid;
      logic                      a_prime;
      logic                      a_gap;
      logic                      a_load;
      logic [INDEX_W-1:0]        a_index;
      logic [MAG_W-1:0]          a_mag0;
      logic [MAG_W-1:0]          a_mag1;
      logic signed [15:0]        product0_a;
      logic signed [15:0]        product0_b;
      logic signed [15:0]        product1_a;
      logic signed [15:0]        product1_b;
      logic signed [DISC_W-1:0]  disc0;
      logic signed [DISC_W-1:0]  disc1;

      // loop
      loop_t                     loop;
      logic signed [POS_W-1:0]   fix_pos;
      logic signed [POS_W-1:0]   fix_period;
      logic signed [LEAD_W-1:0]  fix_lead;
      logic [SEARCH_CHIPS-1:0]   history;
      logic [MAG_W-1:0]          mag;

      // step results and decision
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
      logic signed [POS_W-1:0]   p_edge;
      logic signed [POS_W-1:0]   b_edge;
      logic [MAG_W:0]            b_mag_pair;
      logic signed [DECIDE_W-1:0] decide_sum;
      logic [3:0]                decide_count;
      logic signed [LEVEL_W-1:0] decide_offset;
      logic                      b_value;
      logic signed [DECIDE_W-1:0] b_metric;
      logic                      b_chip;
      logic [INDEX_W-1:0]        b_index;
      logic                      b_sample;
      logic                      b_level_valid;
      logic signed [ACC_W-1:0]   b_level_sum;
      logic [2:0]                b_level_count;
      logic                      b_ted_ready;
      logic                      b_searching;
      logic [1:0]                last_code;

      // level unit
      logic                      r_valid;
      logic                      r_value;
      logic signed [LEVEL_W-1:0] r_mean;

      // error unit, stage A and the output line
      logic                      t_valid;
      logic                      t_mode;
      logic signed [ACC_W:0]     t_numerator;
      logic signed [ACC_W:0]     t_numerator_minus;
      logic [8:0]                t_reciprocal;
      logic [4:0]                t_shift;
      logic signed [LEAD_W-1:0]  t_lead;
      tau_entry_t                tau_line [TAU_DEPTH > 0 ? TAU_DEPTH : 1];

      // decoding and framing
      logic                      c_byte_valid;
      logic [7:0]                c_byte;
      logic                      c_code_error;
      logic                      c_copy;
      logic                      c_block_begin;
      logic [INDEX_W-1:0]        c_stamp;
      logic [4:0]                size_now;
      logic                      last_now;

      // rate detector
      rate_mark_t                p_mark;
      rate_mark_t                mark_delay [MARK_DEPTH];
      logic [VALUE_DEPTH-1:0]    value_delay;
      logic [MARK_W-1:0]         edge_pos;
      logic [MARK_W-1:0]         applied_pos;
      logic [MARK_W-1:0]         applied_lead;
      logic [MARK_W-1:0]         applied_period;
      logic [2:0]                chip_number;
      logic                      tau_ready;
      logic signed [TAU_W-1:0]   tau_held;
      logic [MARK_W-1:0]         edge_held;
      logic [1:0]                last_count;
      logic [3:0]                gear_count;
      logic signed [MARK_W-1:0]  rate_prev;
      logic                      rate_prev_valid;
      logic [MARK_W-1:0]         edge_last;
      logic [MARK_W-1:0]         edge_before;
      logic [2:0]                chip_last;
      logic [2:0]                chip_before;
      logic                      value_last;
      logic                      value_before;
      logic                      restart;
      logic                      reset_loop;

      // telegram
      tel_t                      tel;
      logic                      done;
      logic                      search_seen;
      logic                      divide_busy;
      logic                      divide_done;
      logic [4:0]                divide_count;
      logic [12:0]               divide_remainder;
      logic [15:0]               divide_dividend;
      logic [11:0]               divide_divisor;
      logic [15:0]               divide_quotient;

      // handover
      logic [16:0]               edge_low_one;
      logic [16:0]               edge_low_two;
      logic [16:0]               edge_low_back;
      logic [15:0]               edge_high_up;
      logic [15:0]               edge_high_down;
      logic                      level_pending;
      logic                      preload;
      logic signed [POS_W-1:0]   loaded_pos;
      handover_t                 loaded;
      logic [15:0]               amp_square;
      logic signed [LEVEL_W-1:0] loaded_level;

      // writer
      logic [1:0]                early_hold;     // decisions of the loop before a restart still in the pipeline
      logic [QUIET_W-1:0]        quiet_count;
      logic                      quiet_done;
      logic                      fbw_valid;
      logic                      opening;
      logic                      record;
      logic                      cancel;
      logic                      stamp;
      logic                      data_pending;
      logic                      close_pending;
      logic                      close_ready;
      logic                      record_ok;
      logic [INDEX_W-1:0]        stamp_value;
      logic [7:0]                data_byte;
      logic [3:0]                data_index;
      logic [24:0]               close_fields;
      logic                      close_hold;
      logic [2:0]                open_words;
      logic [1:0]                fbw_op;
      logic [2:0]                fbw_offset;
      logic [3:0]                fbw_mask;
      logic [31:0]               fbw_data;
      logic                      fbw_hold;
      logic [2:0]                fbw_words;
    } state_t;

    int            lane;
    logic [3:0]    writer;
    state_t        s;
    longint        cycle;
    logic [INDEX_W-1:0] last_resume;
    logic          last_active;

    chip_record_t  chips[$];
    fix_record_t   fixes[$];
    load_record_t  loads[$];
    state_record_t states[$];
    fbw_record_t   writes[$];
    longint        dones[$];
    bit            keep_samples;
    taken_sample_t taken[$];
    int            events[string];                 // how often each rarer path was taken
    int            gear_steps = GEAR_STEPS;           // plusargs of the joined model bench
    int            gear_shift = GEAR_SHIFT;
    int            rate_agree = 0;                    // rate step only within this of the last error

    function new(int lane_number = 0);
      if (LAND_NEXT && FIX_LATENCY != 4) begin
        $fatal(1, "res_dmd_model: LAND_NEXT takes the error unit without output stages, FIX_LATENCY 4");
      end
      if (FIX_LATENCY < 4) begin
        $fatal(1, "res_dmd_model: FIX_LATENCY %0d is below the two decision stages and two loop registers", FIX_LATENCY);
      end
      lane = lane_number;
      writer = 4'(8 + lane_number);
      s = '{default: '0};
      s.loop = loop_init();
      for (int k = 0; k < MARK_DEPTH; k++) s.mark_delay[k] = '{default: '0};
      for (int k = 0; k < (TAU_DEPTH > 0 ? TAU_DEPTH : 1); k++) s.tau_line[k] = '{default: '0};
      s.p_mark = '{default: '0};
      s.tel = '0;
      s.loaded = '0;
      cycle = 0;
      keep_samples = 0;
    endfunction

    // One clock edge: the records of the cycle that it ends, then the flops
    function void step(input res_input_t in);
      state_t n;
      logic reset_all;
      logic half_next;
      logic signed [7:0] a_i;
      logic signed [7:0] a_q;
      logic signed [7:0] b_i;
      logic signed [7:0] b_q;
      logic [INDEX_W-1:0] pair_index;
      logic signed [15:0] word_to_start;
      logic signed [15:0] word_to_next;
      logic signed [15:0] word_to_taken;
      logic [15:0] taken_next;
      logic h_start_skip;
      logic h_start_before;
      logic h_next_behind;
      logic h_next_gap;
      logic pair_skip;
      logic pair_gap;
      logic pair_new;
      logic load_now;
      logic [MAG_W-1:0] magnitude0;
      logic [MAG_W-1:0] magnitude1;
      logic telegram_held;
      logic tel_active;
      step_t st;
      logic b_step;
      logic ted_ready;
      logic [MAG_W-1:0] mag_loaded;
      logic [MAG_SHIFT-1:0] mag_rest;
      logic [MAG_W+2*MAG_SHIFT:0] mag_pair_sum;
      logic [MAG_W-1:0] mag_full;
      logic decide_edge1;
      logic decide_tail;
      logic signed [DECIDE_W-1:0] decide_one;
      logic signed [DECIDE_W-1:0] decide_two;
      logic signed [DECIDE_W-1:0] metric;
      logic b_ted_valid;
      logic signed [LEVEL_W:0] level_step;
      logic signed [LEVEL_W:0] level_difference;
      logic signed [LEVEL_W-1:0] level_round;
      logic signed [LEVEL_W-1:0] plus_next;
      logic signed [LEVEL_W-1:0] minus_next;
      logic [SEARCH_CHIPS-1:0] history_next;
      logic [4:0] sync_errors;
      logic candidate;
      logic begin_new;
      logic ted_mode;
      logic [3:0] msb;
      logic tau_valid;
      logic signed [TAU_W-1:0] tau;
      logic signed [TAU_W-1:0] tau_now;
      logic [1:0]  dec_state;
      logic        dec_mode;
      logic [15:0] dec_bits;
      logic [4:0]  dec_count;
      logic        dec_mode_c;
      logic        dec_byte_valid;
      logic [7:0]  dec_byte;
      logic        dec_code_error;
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
      rate_mark_t  mark_edge;
      rate_mark_t  mark_rate;
      logic [MARK_W-1:0] edge_now;
      logic signed [MARK_W-1:0] edge_change;
      logic signed [MARK_W-1:0] rate_error;
      logic signed [MARK_W-1:0] rate_limited;
      logic                     rate_seen;
      logic signed [MARK_W-1:0] rate_gap;
      logic signed [POS_W-1:0] rate_pos;
      logic rate_use;
      logic divide_start;
      logic divide_overflow;
      logic [12:0] divide_trial;
      logic [16:0] level_rounded;
      logic block_begin;
      logic [2:0] words_for_block;
      handover_t loaded_in;
      logic [15:0] level_word;
      logic [INDEX_W-1:0] first_sample;
      logic [INDEX_W-1:0] resume_sample;
      logic [16:0] first_low;
      logic [16:0] resume_low;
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
      logic [31:0] close_header;
      logic        record_busy;
      logic        active;
      logic [INDEX_W-1:0] resume_index;
      loop_t loop_now;
      logic searching_now;
      logic early_valid;
      logic early_taken;
      logic signed [TAU_W-1:0] early_tau;
      logic signed [POS_W-1:0] early_pos;
      logic signed [POS_W-1:0] early_period;
      logic signed [LEAD_W-1:0] early_lead;
      logic signed [PERIOD_W:0] early_period_wide;
      logic signed [MARK_W-1:0] in_flight;
      logic signed [12:0] tau_compensated;
      logic signed [TAU_W-1:0] tau_fix;
      logic signed [POS_W-1:0] tau_fix_pos;
      int kp_shift;
      int ki_shift;

      n = s;
      reset_all = in.hold || in.clear;

      // WORD REGISTER AND HALVES
      half_next = !(reset_all || in.ctx_load || s.level_pending) && (in.word_valid || (s.half_valid && !s.half));
      a_i = s.pair_word[15:8];
      a_q = s.pair_word[7:0];
      b_i = s.pair_word[31:24];
      b_q = s.pair_word[23:16];
      pair_index = {s.w_index[INDEX_W-1:2], s.half, 1'b0};

      // POSITION FLAGS
      taken_next = pair_index[15:0] + 16'd2;
      word_to_start = in.word_index[15:0] - s.start_index[15:0];
      word_to_next = in.word_index[15:0] - s.next_index[15:0];
      word_to_taken = in.word_index[15:0] - taken_next;
      h_start_skip = s.half ? s.f_start_skip[1] : s.f_start_skip[0];
      h_start_before = s.half ? s.f_start_before[1] : s.f_start_before[0];
      h_next_behind = s.half ? (s.f_next_behind[1] && !s.first_taken) : s.f_next_behind[0];
      h_next_gap = s.half ? (s.f_next_gap[1] && !s.first_taken) : s.f_next_gap[0];
      pair_skip = (s.waiting && h_start_skip) || (!s.fresh && h_next_behind);
      pair_gap = !s.fresh && !s.waiting && h_next_gap;
      pair_new = s.half_valid && !pair_skip && !in.ctx_load;
      load_now = pair_new && s.waiting && !s.fresh && !h_start_before;
      magnitude0 = magnitude_of(a_i, a_q);
      magnitude1 = magnitude_of(b_i, b_q);

      telegram_held = s.waiting || (s.tel.state != TEL_IDLE);
      tel_active = s.tel.state != TEL_IDLE;

      // EARLY LANDING
      // The decided chip's error, corrected into this cycle's step ahead of its edge compare
      searching_now = !tel_active && !s.waiting;
      kp_shift = (SEARCH_GAINS && searching_now) ? SEARCH_KP_SHIFT : DATA_KP_SHIFT;
      ki_shift = (SEARCH_GAINS && searching_now) ? SEARCH_KI_SHIFT : DATA_KI_SHIFT;
      b_step = s.a_valid && !s.a_prime && !s.a_gap;
      early_valid = 1'b0;
      early_tau = '0;
      early_pos = '0;
      early_period = '0;
      early_lead = '0;
      if (LAND_NEXT) begin
        early_valid = s.t_valid && s.b_chip && s.b_ted_ready && (s.last_code != (s.b_value ? 2'd1 : 2'd2)) && !reset_all
                    && (s.early_hold == 2'd0);
        early_tau = ted_scaled(s.b_value, s.t_mode, s.t_numerator, s.t_numerator_minus, s.t_reciprocal, s.t_shift,
                               s.t_lead, s.mag);
        if (early_valid) begin
          early_pos = ((POS_W'(early_tau) <<< TAU_POS_SHIFT) >>> kp_shift) + ((POS_W'(early_tau) <<< TAU_POS_SHIFT) >>> ki_shift);
          early_period = (POS_W'(early_tau) <<< TAU_POS_SHIFT) >>> ki_shift;
          early_lead = LEAD_W'(early_tau >>> kp_shift);
        end
      end
      early_taken = early_valid && b_step && !LAND_REGISTERED;
      loop_now = s.loop;
      if (early_taken) begin
        loop_now.pos = s.loop.pos - early_pos;
        early_period_wide = $signed({1'b0, s.loop.period}) - (PERIOD_W + 1)'(early_period);
        if (early_period_wide > $signed({1'b0, PERIOD_MAX})) begin
          loop_now.period = PERIOD_MAX;
        end else if (early_period_wide < $signed({1'b0, PERIOD_MIN})) begin
          loop_now.period = PERIOD_MIN;
        end else begin
          loop_now.period = early_period_wide[PERIOD_W-1:0];
        end
        loop_now.lead_off = s.loop.lead_off - early_lead;
      end

      // STAGE B: the loop over the pair
      st = timing_pair(loop_now, s.fix_pos, s.fix_period, s.fix_lead, s.disc0, s.disc1);
      ted_ready = st.chip_valid && loop_now.lead_valid && (loop_now.edge_need == 2'd0);
      mag_loaded = MAG_W'($signed({2'b00, s.loaded.amp_sync})
                 + (($signed({2'b00, s.a_mag1}) - $signed({2'b00, s.loaded.amp_sync})) >>> MAG_SHIFT));
      mag_rest = MAG_SHIFT'(s.a_mag0 - s.mag);
      mag_pair_sum = (MAG_W+2*MAG_SHIFT+1)'(s.mag) * (MAG_W+2*MAG_SHIFT+1)'(((1 << MAG_SHIFT) - 1) * ((1 << MAG_SHIFT) - 1))
                   + (MAG_W+2*MAG_SHIFT+1)'(s.a_mag0) * (MAG_W+2*MAG_SHIFT+1)'((1 << MAG_SHIFT) - 1)
                   + ((MAG_W+2*MAG_SHIFT+1)'(s.a_mag1) << MAG_SHIFT)
                   - (MAG_W+2*MAG_SHIFT+1)'(mag_rest) * (MAG_W+2*MAG_SHIFT+1)'((1 << MAG_SHIFT) - 1);
      mag_full = MAG_W'(mag_pair_sum >> (2 * MAG_SHIFT));

      // DECISION
      decide_edge1 = (loop_now.pos > POS_ONE) && (loop_now.pos <= POS_TWO);
      decide_tail = decide_edge1 ? (loop_now.pos > (TAIL_HALF + POS_ONE)) : (loop_now.pos > TAIL_HALF);
      decide_one = DECIDE_W'(s.loop.acc) + DECIDE_W'(s.disc0);
      decide_two = DECIDE_W'(s.loop.acc) + DECIDE_W'(s.disc0) + DECIDE_W'(s.disc1);
      metric = (s.decide_sum <<< LEVEL_FRAC) - DECIDE_W'($signed({1'b0, s.decide_count}) * s.decide_offset);
      b_ted_valid = s.b_ted_ready && (s.last_code != (s.b_value ? 2'd1 : 2'd2));

      // STAGE C: level, sync, error unit and decoding
      plus_next = s.loop.plus;
      minus_next = s.loop.minus;
      level_difference = (LEVEL_W + 1)'(s.r_mean) - (LEVEL_W + 1)'(s.r_value ? s.loop.plus : s.loop.minus);
      level_step = level_difference >>> LEVEL_SHIFT;
      level_round = ROUND_LEVEL ? LEVEL_W'(level_difference[LEVEL_SHIFT-1]) : '0;
      if (s.r_valid && s.r_value) plus_next = s.loop.plus + level_step[LEVEL_W-1:0] + level_round;
      if (s.r_valid && !s.r_value) minus_next = s.loop.minus + level_step[LEVEL_W-1:0] + level_round;

      history_next = s.b_chip ? {s.history[SEARCH_CHIPS-2:0], s.b_value} : s.history;
      sync_errors = '0;
      for (int b = 0; b < SEARCH_CHIPS; b++) sync_errors = sync_errors + 5'(history_next[b] ^ SEARCH_PATTERN[b]);
      candidate = s.b_chip && (sync_errors <= 5'(SEARCH_ERRORS)) && (s.mag >= MAG_W'(SQUELCH << MAG_FRAC));
      begin_new = candidate && s.b_searching && !tel_active && !s.waiting;

      // The error unit's stages B and C are pure registers, so the error is formed here in one
      // step and delayed by the line that stands for them
      ted_mode = tel_active ? s.tel.mode : 1'b0;
      msb = '0;
      for (int b = 0; b < MAG_W; b++) if (s.mag[b]) msb = 4'(b);
      tau_now = ted_scaled(s.b_value, s.t_mode, s.t_numerator, s.t_numerator_minus, s.t_reciprocal, s.t_shift, s.t_lead, s.mag);
      if (TAU_DEPTH == 0) begin
        tau_valid = s.t_valid && s.b_chip && b_ted_valid;
        tau = tau_valid ? tau_now : '0;
      end else begin
        tau_valid = s.tau_line[TAU_DEPTH-1].valid;
        tau = s.tau_line[TAU_DEPTH-1].tau;
      end

      decode(s.tel.state, s.tel.mode, s.tel.bits, s.tel.bit_count, s.b_chip && !s.b_searching, s.b_value,
             dec_state, dec_mode, dec_bits, dec_count, dec_mode_c, dec_byte_valid, dec_byte, dec_code_error);

      // STAGE D: framing
      frame(s.tel, s.size_now, s.last_now, s.c_byte_valid, s.c_byte, s.c_code_error,
            fr_block, fr_blocks, fr_l_field, fr_byte_count, fr_crc, fr_crc_high_ok, fr_block_error,
            fr_data_valid, fr_block_size, fr_block_end, fr_crc_good, fr_telegram_end);

      // RATE DETECTOR
      mark_edge = s.mark_delay[FIX_LATENCY-4];
      mark_rate = s.mark_delay[FIX_LATENCY-3];
      edge_now = MARK_W'(tau) + mark_edge.applied_pos;
      edge_change = $signed(s.edge_held - s.edge_before);
      rate_error = (edge_change >>> 1) - $signed(s.applied_period - mark_rate.applied_period);
      rate_limited = (rate_error > RATE_LIMIT) ? RATE_LIMIT : (rate_error < -RATE_LIMIT) ? -RATE_LIMIT : rate_error;
      rate_seen = RATE_TERM && (s.last_count == 2'd2) && !tel_active && !s.waiting
               && (mark_rate.chip == s.chip_before + 3'd2)
               && (s.value_delay[FIX_LATENCY-4] == s.value_before);
      rate_gap = rate_limited - s.rate_prev;
      rate_use = rate_seen
               && (RATE_DEAD == 0 || rate_error > MARK_W'(RATE_DEAD) || rate_error < -MARK_W'(RATE_DEAD))
               && (rate_agree == 0 || (s.rate_prev_valid && rate_gap <= MARK_W'(rate_agree) && rate_gap >= -MARK_W'(rate_agree)));
      rate_pos = '0;
      if (rate_use) rate_pos = (POS_W'(rate_limited) <<< TAU_POS_SHIFT)
                             >>> ((gear_steps != 0 && s.gear_count >= 4'(gear_steps)) ? gear_shift : RATE_SHIFT);

      // CORRECTIONS IN FLIGHT
      // Corrections taken at or after the chip's own edge step, or still waiting in the fix
      // registers, are not yet seen by its error, so they are taken off it.
      in_flight = $signed(s.applied_pos - mark_rate.taken_pos) + MARK_W'(s.fix_pos >>> TAU_POS_SHIFT);
      tau_compensated = 13'(s.tau_held) - 13'(in_flight);
      tau_fix = s.tau_held;
      if (COMPENSATE) begin
        tau_fix = (tau_compensated > 13'sd512) ? TAU_W'(512) : (tau_compensated < -13'sd512) ? -TAU_W'(512)
                : tau_compensated[TAU_W-1:0];
      end
      tau_fix_pos = POS_W'(tau_fix) <<< TAU_POS_SHIFT;
      if (COMPENSATE && s.tau_ready) events["compensated error"]++;

      // TELEGRAM AND HANDOVER
      divide_start = fr_block_end;
      divide_overflow = (16'(s.tel.mag_sum[19:16]) >= 16'(s.tel.mag_count)) || (s.tel.mag_count == '0);
      divide_trial = {s.divide_remainder[11:0], s.divide_dividend[15]} - {1'b0, s.divide_divisor};
      level_rounded = (17'(s.divide_quotient) + 17'd2) >> 2;
      block_begin = s.c_block_begin || (fr_block_end && !fr_telegram_end);
      words_for_block = 3'd2 + 3'((block_bytes(fr_l_field, fr_block) + 5'd3) >> 2);
      loaded_in = handover_t'(in.ctx);
      first_low = (s.loaded.edge_frac != '0) ? s.edge_low_two : s.edge_low_one;
      resume_low = (s.loaded.edge_frac != '0) ? {1'b0, s.loaded.edge_index[15:0]} : s.edge_low_back;
      first_sample = {first_low[16] ? s.edge_high_up : s.loaded.edge_index[31:16], first_low[15:0]};
      resume_sample = {resume_low[16] ? s.edge_high_down : s.loaded.edge_index[31:16], resume_low[15:0]};
      level_word = s.loaded.mode ? ((s.amp_square >> 2) + (s.amp_square >> 4) + (s.amp_square >> 7) + (s.amp_square >> 8))
                                 : ((s.amp_square >> 2) + (s.amp_square >> 4) + (s.amp_square >> 5) + (s.amp_square >> 7));

      // WRITER REQUESTS
      port_free = !s.fbw_valid || in.fbw_ready;
      op_code = FB_WRITE;
      op_offset = 3'd1;
      op_mask = 4'hF;
      op_data = s.stamp_value;
      op_close = 1'b0;
      op_open = 1'b0;
      op_stamp = 1'b0;
      op_data_write = 1'b0;
      issue = 1'b0;
      close_header = {4'h0, 1'b1, 2'(lane), s.close_fields};
      if (s.close_ready) begin
        issue = 1'b1;
        op_close = 1'b1;
        op_code = FB_CLOSE;
        op_data = close_header;
      end else if (s.cancel) begin
        issue = 1'b1;
        op_code = FB_ABORT;
      end else if (s.opening && !s.close_pending) begin
        issue = 1'b1;
        op_open = 1'b1;
        op_code = FB_OPEN;
      end else if (s.stamp && s.record) begin
        issue = 1'b1;
        op_stamp = 1'b1;
      end else if (s.data_pending && s.record) begin
        issue = 1'b1;
        op_data_write = 1'b1;
        op_offset = 3'd2 + 3'(s.data_index[3:2]);
        op_mask = 4'b0001 << s.data_index[1:0];
        op_data = {4{s.data_byte}};
      end

      // STATUS
      record_busy = s.opening || s.record || s.close_pending || s.close_ready || s.cancel || s.fbw_valid || in.fb_open[writer];
      active = telegram_held || in.search || record_busy;
      resume_index = s.waiting ? s.start_resume : s.next_index;

      // RECORDS OF THIS CYCLE
      if (s.b_chip) begin
        chips.push_back('{cycle, s.b_index, s.b_sample, s.b_value, s.loop.pos, s.loop.period, s.loop.plus, s.loop.minus, s.mag,
                          s.b_edge, !s.b_searching, s.b_metric});
      end
      if (s.preload) begin
        loads.push_back('{cycle, s.loaded_pos, s.loaded_level, s.start_index, s.start_stamp});
      end
      if (cycle == 0 || resume_index != last_resume || active != last_active) begin
        states.push_back('{cycle, resume_index, active});
      end
      last_resume = resume_index;
      last_active = active;
      if (s.fbw_valid && in.fbw_ready) begin
        writes.push_back('{cycle, s.fbw_op, writer, s.fbw_words, s.fbw_offset, s.fbw_mask, s.fbw_data, s.fbw_hold});
      end
      if (s.done) begin
        dones.push_back(cycle);
      end
      if (keep_samples && pair_new) begin
        taken.push_back('{cycle, int'(pair_index), s.pair_word[15:0]});
        taken.push_back('{cycle, int'(pair_index) + 1, s.pair_word[31:16]});
      end

      // EVENTS
      if (!in.rst_n) events["reset cycle"]++;
      if (in.hold) events["datapath_hold cycle"]++;
      if (in.clear) events["clear"]++;
      if (in.ctx_load) events["ctx_load"]++;
      if (load_now) events["handed-over start"]++;
      if (begin_new) events["sync"]++;
      if (rate_use && s.tau_ready) events["rate term"]++;
      if (tel_active && s.a_valid && s.a_gap) events["gap end"]++;
      if (s.search_seen && !in.search && !telegram_held) events["search end"]++;
      if (s.c_byte_valid && fr_telegram_end) events["telegram end"]++;
      if (fr_block_end && fr_crc_good) events["block CRC good"]++;
      if (fr_block_end && !fr_crc_good) events["block CRC bad"]++;
      if (divide_start && divide_overflow) events["level overflow"]++;
      if (s.quiet_done) events["keep-alive stamp"]++;
      if (s.fbw_valid && !in.fbw_ready) events["writer stall cycle"]++;
      if (s.fbw_valid && in.fbw_ready && s.fbw_op == FB_ABORT) events["abort"]++;
      if (s.fbw_valid && in.fbw_ready && s.fbw_op == FB_OPEN && s.fbw_words != 3'd5) events["open of a later block"]++;
      if (in.fbw_resp && !in.fbw_resp_ok) events["open refused"]++;

      // HALF REGISTERS
      if (!in.rst_n) begin
        n.half_valid = 1'b0;
        n.half = 1'b0;
      end else if (reset_all || in.ctx_load || s.level_pending) begin
        n.half_valid = 1'b0;
        n.half = 1'b0;
      end else if (in.word_valid) begin
        n.half_valid = 1'b1;
        n.half = 1'b0;
      end else if (s.half_valid && !s.half) begin
        n.half = 1'b1;
      end else begin
        n.half_valid = 1'b0;
      end
      if (in.word_valid) n.w_index = in.word_index;
      n.pair_word = in.pair_ahead;

      // POSITION FLAG REGISTERS
      if (in.word_valid) begin
        n.f_start_skip = {word_to_start <= -16'sd5, word_to_start <= -16'sd3};
        n.f_start_before = {word_to_start < -16'sd2, word_to_start < 16'sd0};
        if (pair_new) begin
          n.f_next_behind = {word_to_taken < -16'sd2, word_to_taken < 16'sd0};
          n.f_next_gap = {word_to_taken > -16'sd2, word_to_taken > 16'sd0};
        end else begin
          n.f_next_behind = {word_to_next < -16'sd2, word_to_next < 16'sd0};
          n.f_next_gap = {word_to_next > -16'sd2, word_to_next > 16'sd0};
        end
      end
      if (s.half_valid && !s.half) n.first_taken = pair_new;

      // STAGE A REGISTERS
      if (!in.rst_n || reset_all) begin
        n.fresh = 1'b1;
        n.a_valid = 1'b0;
      end else begin
        n.a_valid = pair_new && !s.fresh && !(s.waiting && h_start_before);
        if (pair_new) n.fresh = 1'b0;
        if (in.ctx_load || (in.pass_start && in.search && !telegram_held)) n.fresh = 1'b1;
      end
      if (half_next) begin
        n.before_i = in.pair_ahead[31:24];
        n.before_q = in.pair_ahead[23:16];
      end
      n.a_prime = s.fresh;
      n.a_gap = pair_gap;
      n.a_load = s.waiting;
      n.a_index = pair_index;
      n.a_mag0 = magnitude0;
      n.a_mag1 = magnitude1;
      if (pair_new) n.next_index = pair_index + 2;
      n.product0_a = $signed(in.pair_ahead[7:0]) * s.before_i;
      n.product0_b = $signed(in.pair_ahead[15:8]) * s.before_q;
      n.product1_a = $signed(in.pair_ahead[23:16]) * $signed(in.pair_ahead[15:8]);
      n.product1_b = $signed(in.pair_ahead[31:24]) * $signed(in.pair_ahead[7:0]);
      n.disc0 = disc_of(s.product0_a, s.product0_b);
      n.disc1 = disc_of(s.product1_a, s.product1_b);

      // STEP AND DECISION REGISTERS
      n.p_chip = b_step && st.chip_valid && !reset_all && !in.ctx_load;
      if (b_step) begin
        n.p_index = s.a_index;
        n.p_sample = st.chip_sample;
        n.p_level_valid = st.level_valid;
        n.p_level_sum = st.level_sum;
        n.p_level_count = st.level_count;
        n.p_ted_ready = ted_ready;
        n.p_ted_sum = st.ted_sum;
        n.p_ted_lead = st.ted_lead;
        n.p_ted_offset = st.ted_offset;
        n.b_mag_pair = {2'b00, s.a_mag0[MAG_W-1:1]} + {2'b00, s.a_mag1[MAG_W-1:1]};
        n.p_searching = !tel_active && !begin_new;
        n.p_edge = loop_now.pos;
        if (decide_edge1 && decide_tail) begin
          n.decide_sum = decide_two;
        end else if (decide_edge1 || decide_tail) begin
          n.decide_sum = decide_one;
        end else begin
          n.decide_sum = DECIDE_W'(s.loop.acc);
        end
        n.decide_count = {1'b0, s.loop.count} + {3'b000, decide_edge1} + {3'b000, decide_tail};
        n.decide_offset = (s.loop.plus + s.loop.minus) >>> 1;
      end
      n.b_value = !metric[DECIDE_W-1];
      n.b_metric = metric;
      n.b_chip = s.p_chip && !reset_all && !in.ctx_load;
      n.b_index = s.p_index;
      n.b_sample = s.p_sample;
      n.b_level_valid = s.p_level_valid;
      n.b_level_sum = s.p_level_sum;
      n.b_level_count = s.p_level_count;
      n.b_ted_ready = s.p_ted_ready;
      n.b_searching = s.p_searching && !begin_new;
      n.b_edge = s.p_edge;
      if (s.b_chip) n.last_code = s.b_value ? 2'd1 : 2'd2;

      // LEVEL AND ERROR UNIT REGISTERS
      n.r_valid = s.b_chip && s.b_level_valid;
      n.r_value = s.b_value;
      n.r_mean = level_mean(s.b_level_sum, s.b_level_count);
      n.t_valid = s.p_chip && s.p_ted_ready && (s.mag >= MAG_W'(SQUELCH << MAG_FRAC));
      n.t_mode = ted_mode;
      n.t_shift = {msb, 1'b0} - 5'd8;
      n.t_lead = s.p_ted_lead;
      n.t_numerator = (ACC_W + 1)'(s.p_ted_sum) - (ACC_W + 1)'(s.p_ted_offset);
      n.t_numerator_minus = (ACC_W + 1)'(s.p_ted_offset) - (ACC_W + 1)'(s.p_ted_sum);
      n.t_reciprocal = ted_reciprocal(ted_mode, s.mag);
      if (TAU_DEPTH > 0) begin
        n.tau_line[0].valid = s.t_valid && s.b_chip && b_ted_valid;
        n.tau_line[0].tau = n.tau_line[0].valid ? tau_now : '0;
        for (int k = 1; k < TAU_DEPTH; k++) n.tau_line[k] = s.tau_line[k-1];
      end

      // DECODING AND FRAMING REGISTERS
      n.c_byte_valid = dec_byte_valid && !reset_all;
      n.c_byte = dec_byte;
      n.c_code_error = dec_code_error;
      n.c_copy = begin_new;
      n.c_block_begin = begin_new || dec_mode_c;
      n.c_stamp = s.b_index + 32'(s.b_sample) + 1'b1;
      n.size_now = block_bytes(s.tel.l_field, s.tel.block);
      n.last_now = (s.tel.block + 5'd1) >= s.tel.blocks;

      // RATE DETECTOR REGISTERS
      if (b_step && st.chip_valid) begin
        n.p_mark.applied_pos = s.applied_lead + s.edge_pos;
        n.p_mark.applied_period = s.applied_period;
        n.p_mark.chip = s.chip_number;
        n.p_mark.taken_pos = s.applied_pos + (early_taken ? MARK_W'(early_pos >>> TAU_POS_SHIFT) : '0);
        n.edge_pos = s.applied_pos - s.applied_lead;
      end
      n.mark_delay[0] = s.p_mark;
      for (int k = 1; k < MARK_DEPTH; k++) n.mark_delay[k] = s.mark_delay[k-1];
      n.value_delay = {s.value_delay, s.b_value};
      if (!in.rst_n) begin
        n.applied_pos = '0;
        n.applied_lead = '0;
        n.applied_period = '0;
        n.chip_number = '0;
      end else if (b_step) begin
        n.applied_pos = s.applied_pos + MARK_W'(s.fix_pos >>> TAU_POS_SHIFT)
                      + (early_taken ? MARK_W'(early_pos >>> TAU_POS_SHIFT) : '0);
        n.applied_lead = s.applied_lead + MARK_W'(s.fix_lead) + (early_taken ? MARK_W'(early_lead) : '0);
        n.applied_period = s.applied_period + MARK_W'(s.fix_period >>> TAU_POS_SHIFT)
                         + (early_taken ? MARK_W'(early_period >>> TAU_POS_SHIFT) : '0);
        if (st.chip_valid) n.chip_number = s.chip_number + 3'd1;
      end
      n.tau_ready = tau_valid && !reset_all;
      n.tau_held = tau;
      n.edge_held = edge_now;
      if (!in.rst_n || s.reset_loop || s.restart || s.preload) begin
        n.last_count = '0;
      end else if (s.tau_ready && s.last_count != 2'd2) begin
        n.last_count = s.last_count + 2'd1;
      end

      // Study options: the gear counts search rate steps since the loop last met a squelched
      // chip, a restart or a telegram, and the agreement test holds the last rate error.
      if (!in.rst_n || s.reset_loop || s.restart || s.preload || tel_active
          || (s.p_chip && s.p_ted_ready && (s.mag < MAG_W'(SQUELCH << MAG_FRAC)))) begin
        n.gear_count = '0;
        n.rate_prev_valid = 1'b0;
      end else if (s.tau_ready) begin
        if (rate_use && s.gear_count < 4'(gear_steps)) n.gear_count = s.gear_count + 4'd1;
        if (rate_seen) begin
          n.rate_prev = rate_limited;
          n.rate_prev_valid = 1'b1;
        end
      end
      if (s.tau_ready) begin
        n.edge_last = s.edge_held;
        n.chip_last = mark_rate.chip;
        n.value_last = s.value_delay[FIX_LATENCY-4];
        n.edge_before = s.edge_last;
        n.chip_before = s.chip_last;
        n.value_before = s.value_last;
      end
      if (!in.rst_n) begin
        n.restart = 1'b0;
        n.reset_loop = 1'b0;
      end else begin
        n.restart = in.ctx_load || (in.pass_start && in.search && !telegram_held);
        n.reset_loop = reset_all;
      end

      // LOOP REGISTERS
      if (!in.rst_n || s.reset_loop) begin
        n.loop = loop_init();
        n.fix_pos = '0;
        n.fix_period = '0;
        n.fix_lead = '0;
        n.history = '0;
        n.mag = '0;
      end else begin
        if (b_step) begin
          n.loop = st.loop_out;
          n.loop.last = 2'd0;
          n.fix_pos = '0;
          n.fix_period = '0;
          n.fix_lead = '0;
          n.mag = s.a_load ? mag_loaded : mag_full;
        end
        n.loop.plus = plus_next;
        n.loop.minus = minus_next;
        if (s.b_chip) n.history = history_next;
        if (s.tau_ready && LAND_NEXT) begin
          n.fix_pos = rate_pos;
          n.fix_period = rate_pos;
          n.fix_lead = '0;
        end else if (s.tau_ready) begin
          n.fix_pos = (tau_fix_pos >>> kp_shift) + (tau_fix_pos >>> ki_shift) + rate_pos;
          n.fix_period = (tau_fix_pos >>> ki_shift) + rate_pos;
          n.fix_lead = LEAD_W'(tau_fix >>> kp_shift);
        end
        if (early_valid && !early_taken) begin
          n.fix_pos = n.fix_pos + early_pos;
          n.fix_period = n.fix_period + early_period;
          n.fix_lead = n.fix_lead + early_lead;
        end
        if (s.preload) begin
          n.loop = loop_init();
          n.loop.pos = s.loaded_pos;
          n.loop.period = s.loaded.period;
          n.loop.plus = s.loaded_level;
          n.loop.minus = -s.loaded_level;
        end
        if (load_now) begin
          n.fix_pos = '0;
          n.fix_period = '0;
          n.fix_lead = '0;
        end
        if (s.restart) begin
          n.loop = loop_init();
          n.history = '0;
          n.mag = '0;
        end

        // An early error that found no step of its own pass, or whose chip was stepped before a
        // restart or a handed-over start, would land on the fresh loop, so both are dropped.
        if (LAND_NEXT && (s.restart || s.preload)) begin
          n.fix_pos = '0;
          n.fix_period = '0;
          n.fix_lead = '0;
        end
      end
      if (!in.rst_n || s.reset_loop || s.restart || s.preload) begin
        n.early_hold = 2'd2;
      end else if (s.early_hold != 2'd0) begin
        n.early_hold = s.early_hold - 2'd1;
      end
      if (s.tau_ready) begin
        fixes.push_back('{cycle, s.tau_held, rate_pos, n.fix_pos, n.fix_period, n.fix_lead});
      end
      if (early_valid) events["early landing"]++;
      if (early_valid && !early_taken) events["early landing through the fix registers"]++;

      // TELEGRAM REGISTERS
      if (!in.rst_n || reset_all) begin
        n.tel = '0;
        n.waiting = 1'b0;
        n.done = 1'b0;
        n.search_seen = 1'b0;
      end else begin
        n.done = 1'b0;
        if (b_step && tel_active && !s.waiting) begin
          n.tel.mag_sum = s.tel.mag_sum + MAG_SUM_W'(s.b_mag_pair);
          n.tel.mag_count = s.tel.mag_count + 12'd2;
        end
        if (s.b_chip && !s.b_searching && tel_active) begin
          n.tel.state = dec_state;
          n.tel.mode = dec_mode;
          n.tel.bits = dec_bits;
          n.tel.bit_count = dec_count;
        end
        if (begin_new) begin
          n.tel.state = TEL_MODE;
          n.tel.amp_sync = s.mag;
          n.tel.bits = '0;
          n.tel.bit_count = '0;
          n.tel.block = '0;
          n.tel.blocks = 5'd1;
          n.tel.l_field = '0;
          n.tel.byte_count = '0;
          n.tel.crc = '0;
          n.tel.crc_high_ok = 1'b0;
          n.tel.block_error = 1'b0;
        end
        if (s.c_byte_valid) begin
          n.tel.block = fr_block;
          n.tel.blocks = fr_blocks;
          n.tel.l_field = fr_l_field;
          n.tel.byte_count = fr_byte_count;
          n.tel.crc = fr_crc;
          n.tel.crc_high_ok = fr_crc_high_ok;
          n.tel.block_error = fr_block_error;
          if (fr_telegram_end) begin
            n.tel.state = TEL_IDLE;
            n.done = 1'b1;
          end
        end
        if (block_begin) begin
          n.tel.mag_sum = '0;
          n.tel.mag_count = '0;
        end
        if (in.ctx_load) begin
          n.waiting = 1'b1;
          n.tel = '0;
          n.tel.state = loaded_in.state;
          n.tel.mode = loaded_in.mode;
          n.tel.amp_sync = loaded_in.amp_sync;
          n.tel.block = loaded_in.block;
          n.tel.blocks = loaded_in.blocks;
          n.tel.l_field = loaded_in.l_field;
        end
        if (load_now) n.waiting = 1'b0;
        if (in.pass_start && in.search) n.search_seen = 1'b1;
        if (begin_new) n.search_seen = 1'b0;
        if (s.search_seen && !in.search && !telegram_held) begin
          n.search_seen = 1'b0;
          n.done = 1'b1;
        end
        if (tel_active && s.a_valid && s.a_gap) begin
          n.tel.state = TEL_IDLE;
          n.done = 1'b1;
        end
      end

      // DIVIDER REGISTERS
      if (!in.rst_n) begin
        n.divide_busy = 1'b0;
        n.divide_done = 1'b0;
        n.divide_count = '0;
      end else begin
        n.divide_done = 1'b0;
        if (divide_start) begin
          n.divide_busy = !divide_overflow;
          n.divide_done = divide_overflow;
          n.divide_count = 5'd16;
        end else if (s.divide_busy) begin
          n.divide_count = s.divide_count - 1'b1;
          if (s.divide_count == 5'd1) begin
            n.divide_busy = 1'b0;
            n.divide_done = 1'b1;
          end
        end
      end
      if (divide_start) begin
        n.divide_remainder = 13'(s.tel.mag_sum[19:16]);
        n.divide_dividend = s.tel.mag_sum[15:0];
        n.divide_divisor = s.tel.mag_count;
        n.divide_quotient = divide_overflow ? '1 : '0;
      end else if (s.divide_busy) begin
        if (!divide_trial[12]) begin
          n.divide_remainder = divide_trial;
        end else begin
          n.divide_remainder = {s.divide_remainder[11:0], s.divide_dividend[15]};
        end
        n.divide_dividend = {s.divide_dividend[14:0], 1'b0};
        n.divide_quotient = {s.divide_quotient[14:0], !divide_trial[12]};
      end

      // HANDOVER REGISTERS
      if (in.ctx_load) begin
        n.edge_low_one = {1'b0, loaded_in.edge_index[15:0]} + 17'd1;
        n.edge_low_two = {1'b0, loaded_in.edge_index[15:0]} + 17'd2;
        n.edge_low_back = {1'b0, loaded_in.edge_index[15:0]} - 17'd1;
        n.edge_high_up = loaded_in.edge_index[31:16] + 16'd1;
        n.edge_high_down = loaded_in.edge_index[31:16] - 16'd1;
        n.loaded_pos = POS_W'(loaded_in.period) - ((loaded_in.edge_frac != '0) ? (POS_W'(1 << POS_FRAC) - POS_W'(loaded_in.edge_frac)) : '0);
        n.loaded = loaded_in;
        n.amp_square = {8'h00, loaded_in.amp_sync[MAG_W-1:MAG_FRAC]} * {8'h00, loaded_in.amp_sync[MAG_W-1:MAG_FRAC]};
      end
      if (!in.rst_n) begin
        n.level_pending = 1'b0;
        n.preload = 1'b0;
      end else begin
        n.level_pending = in.ctx_load;
        n.preload = s.level_pending;
      end
      if (s.level_pending) begin
        n.loaded_level = LEVEL_W'(level_word);
        n.start_stamp = first_sample;
        n.start_index = {first_sample[INDEX_W-1:1], 1'b0};
        n.start_resume = {resume_sample[INDEX_W-1:1], 1'b0};
        if (first_sample[0]) n.loaded_pos = s.loaded_pos + POS_W'(1 << POS_FRAC);
      end

      // KEEP-ALIVE REGISTERS
      if (!in.rst_n) begin
        n.quiet_count = '0;
        n.quiet_done = 1'b0;
      end else begin
        n.quiet_done = s.record && (s.quiet_count == '1);
        if (!s.record || (port_free && issue)) begin
          n.quiet_count = '0;
        end else begin
          n.quiet_count = s.quiet_count + 1'b1;
        end
      end

      // WRITER REGISTERS
      if (!in.rst_n || in.hold) begin
        n.fbw_valid = 1'b0;
        n.opening = 1'b0;
        n.record = 1'b0;
        n.cancel = 1'b0;
        n.stamp = 1'b0;
        n.data_pending = 1'b0;
        n.close_pending = 1'b0;
        n.close_ready = 1'b0;
        n.record_ok = 1'b0;
      end else begin
        if (port_free) begin
          n.fbw_valid = issue;
          if (op_close) begin
            n.close_ready = 1'b0;
            n.close_pending = 1'b0;
          end
          if (op_code == FB_ABORT && issue) n.cancel = 1'b0;
          if (op_open) begin
            n.opening = 1'b0;
            n.record = 1'b1;
            n.record_ok = 1'b0;
          end
          if (op_stamp) n.stamp = 1'b0;
          if (op_data_write) n.data_pending = 1'b0;
        end
        if (in.fbw_resp) n.record_ok = in.fbw_resp_ok;
        if (s.c_byte_valid && fr_data_valid) n.data_pending = 1'b1;
        if (fr_block_end) begin
          n.close_pending = s.record;
          n.record = 1'b0;
          n.stamp = 1'b0;
          n.data_pending = 1'b0;
        end
        if (s.divide_done && s.close_pending) n.close_ready = 1'b1;
        if (s.quiet_done) n.stamp = 1'b1;
        if (in.clear || in.ctx_load || (begin_new && tel_active) || (tel_active && s.a_valid && s.a_gap)) begin
          n.cancel = s.record || s.cancel;
          n.record = 1'b0;
          n.opening = 1'b0;
          n.stamp = 1'b0;
          n.data_pending = 1'b0;
        end
        if (block_begin) begin
          n.stamp = 1'b1;
          if (!(s.c_block_begin && !s.c_copy && s.record)) n.opening = 1'b1;
        end
        if (b_step && s.a_load && !s.loaded.recorded) begin
          n.stamp = 1'b1;
          n.opening = 1'b1;
        end
      end
      if (block_begin) n.stamp_value = s.c_stamp;
      if (b_step && s.a_load) n.stamp_value = s.start_stamp;
      if (s.c_byte_valid && fr_data_valid) begin
        n.data_byte = s.c_byte;
        n.data_index = s.tel.byte_count[3:0];
      end
      if (fr_block_end) begin
        n.close_fields = {in.channel, s.tel.mode, fr_crc_good, 1'b0, s.tel.block[3:0], fr_block_size, 2'b00, 8'h00};
        n.close_hold = 1'b0;
      end
      if (s.divide_done && s.close_pending) begin
        n.close_fields[7:0] = (level_rounded > 17'd255) ? 8'd255 : level_rounded[7:0];
      end
      if (block_begin) n.open_words = s.c_block_begin ? 3'd5 : words_for_block;
      if (b_step && s.a_load) n.open_words = 3'd2 + 3'((block_bytes(s.loaded.l_field, s.loaded.block) + 5'd3) >> 2);
      if (port_free) begin
        n.fbw_op = op_code;
        n.fbw_offset = op_offset;
        n.fbw_mask = op_mask;
        n.fbw_data = op_data;
        n.fbw_hold = op_close ? s.close_hold : 1'b0;
        n.fbw_words = s.open_words;
      end

      s = n;
      cycle++;
    endfunction

    // Reciprocal rounded to its upper RECIPROCAL_BITS significant bits
    function automatic int reciprocal_rounded(input logic [8:0] reciprocal);
      int top;
      int drop;
      top = 0;
      for (int b = 0; b < 9; b++) if (reciprocal[b]) top = b;
      drop = top + 1 - RECIPROCAL_BITS;
      if (drop <= 0) return int'(reciprocal);
      return ((int'(reciprocal) + (1 << (drop - 1))) >> drop) << drop;
    endfunction

    // The error unit's ratio, or with EXACT_LEVEL the exact reciprocal of the squared magnitude.
    // The table's constants are about 6.42e6 and 5.90e6 over the mantissa squared, from its own entries.
    function automatic logic signed [TAU_W-1:0] ted_scaled(input logic value, input logic mode,
                                                          input logic signed [ACC_W:0] numerator_plus,
                                                          input logic signed [ACC_W:0] numerator_minus,
                                                          input logic [8:0] reciprocal, input logic [4:0] shift,
                                                          input logic signed [LEAD_W-1:0] lead,
                                                          input logic [MAG_W-1:0] magnitude);
      real mantissa;
      int  msb;
      if (RECIPROCAL_BITS < 9) begin
        return ted_error(value, mode, numerator_plus, numerator_minus, reciprocal, shift, lead, 64 * reciprocal_rounded(reciprocal));
      end
      if (!EXACT_LEVEL || magnitude == '0) return ted_error(value, mode, numerator_plus, numerator_minus, reciprocal, shift, lead);
      msb = 0;
      for (int b = 0; b < MAG_W; b++) if (magnitude[b]) msb = b;
      mantissa = real'(magnitude) * (2.0 ** (7 - msb));
      return ted_error(value, mode, numerator_plus, numerator_minus, reciprocal, shift, lead,
                       int'((mode ? 6.42e6 : 5.90e6) / (mantissa * mantissa) * 64.0));
    endfunction

    // Mode decision, then 3-of-6 or NRZ bytes
    static function void decode(input logic [1:0] state_in, input logic mode_in, input logic [15:0] bits_in,
                                input logic [4:0] bit_count_in, input logic chip_valid, input logic chip_value,
                                output logic [1:0] state_out, output logic mode_out, output logic [15:0] bits_out,
                                output logic [4:0] bit_count_out, output logic mode_c_found,
                                output logic byte_valid, output logic [7:0] byte_value, output logic code_error);
      logic [15:0] shifted;
      logic [4:0]  count;
      logic [4:0]  mode_errors;
      logic [11:0] symbols;
      logic [4:0]  high;
      logic [4:0]  low;
      shifted = {bits_in[14:0], chip_value};
      count = bit_count_in + 5'd1;
      mode_errors = '0;
      for (int b = 0; b < 16; b++) mode_errors = mode_errors + 5'(shifted[b] ^ SYNC_C_FORMAT_A[b]);
      symbols = (state_in == TEL_MODE) ? shifted[15:4] : shifted[11:0];
      high = decode_3of6(symbols[11:6]);
      low = decode_3of6(symbols[5:0]);
      state_out = state_in;
      mode_out = mode_in;
      bits_out = bits_in;
      bit_count_out = bit_count_in;
      mode_c_found = 1'b0;
      byte_valid = 1'b0;
      byte_value = '0;
      code_error = 1'b0;
      if (chip_valid && state_in == TEL_MODE) begin
        bits_out = shifted;
        bit_count_out = count;
        if (count == 5'd16) begin
          state_out = TEL_DATA;
          if (mode_errors <= 5'(MODE_ERRORS)) begin
            mode_out = 1'b1;
            mode_c_found = 1'b1;
            bits_out = '0;
            bit_count_out = '0;
          end else begin
            mode_out = 1'b0;
            byte_valid = 1'b1;
            byte_value = {high[3:0], low[3:0]};
            code_error = high[4] || low[4];
            bits_out = {12'h000, shifted[3:0]};
            bit_count_out = 5'd4;
          end
        end
      end else if (chip_valid && state_in == TEL_DATA) begin
        bits_out = shifted;
        bit_count_out = count;
        if (!mode_in && count == 5'd12) begin
          byte_valid = 1'b1;
          byte_value = {high[3:0], low[3:0]};
          code_error = high[4] || low[4];
          bit_count_out = '0;
        end
        if (mode_in && count == 5'd8) begin
          byte_valid = 1'b1;
          byte_value = shifted[7:0];
          bit_count_out = '0;
        end
      end
    endfunction

    // Framing of format A from the L-field, with each block's CRC
    static function void frame(input tel_t tel, input logic [4:0] size_in, input logic last_in,
                               input logic byte_valid, input logic [7:0] byte_value, input logic code_error,
                               output logic [4:0] block_out, output logic [4:0] blocks_out,
                               output logic [7:0] l_field_out, output logic [4:0] byte_count_out,
                               output logic [15:0] crc_out, output logic crc_high_ok_out,
                               output logic block_error_out, output logic data_valid, output logic [4:0] block_size,
                               output logic block_end, output logic crc_good, output logic telegram_end);
      logic [7:0] l_field;
      logic       error;
      logic       first_byte;
      first_byte = (tel.block == 5'd0) && (tel.byte_count == 5'd0);
      l_field = first_byte ? byte_value : tel.l_field;
      block_size = size_in;
      error = tel.block_error || code_error || (first_byte && byte_value < 8'd9);
      data_valid = byte_valid && (tel.byte_count < block_size);
      block_end = byte_valid && (tel.byte_count == block_size + 5'd1);
      crc_good = !error && tel.crc_high_ok && (byte_value == ~tel.crc[7:0]);
      telegram_end = block_end && ((tel.block == 5'd0 && !crc_good) || last_in);
      block_out = tel.block;
      blocks_out = tel.blocks;
      l_field_out = tel.l_field;
      byte_count_out = tel.byte_count;
      crc_out = tel.crc;
      crc_high_ok_out = tel.crc_high_ok;
      block_error_out = tel.block_error;
      if (byte_valid) begin
        l_field_out = l_field;
        block_error_out = error;
        byte_count_out = tel.byte_count + 5'd1;
        if (first_byte) blocks_out = block_count(byte_value);
        if (data_valid) crc_out = crc_step(tel.crc, byte_value);
        if (tel.byte_count == block_size) crc_high_ok_out = byte_value == ~tel.crc[15:8];
        if (block_end) begin
          block_out = tel.block + 5'd1;
          byte_count_out = '0;
          crc_out = '0;
          crc_high_ok_out = 1'b0;
          block_error_out = 1'b0;
        end
      end
    endfunction

  endclass

endpackage
