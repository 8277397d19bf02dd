// Fixed-point model of the SIC lane's pass control, re-encoding and engine, word by word.
package sic_lane_model_pkg;

  // LOOP LATENCY
  // Half-words from the first half of the word whose error it is to the first half that its
  // correction reaches, as release 1.1 computes them with one word every two cycles and 11 cycles
  // from generation to landing. A pass with a stalled read runs a cycle later from the stall on.
  localparam int LATENCY_CARRIER = 11;
  localparam int LATENCY_TRIM = 13;
  localparam int LATENCY_AMPLITUDE = 9;
  localparam int LATENCY_EDGE = 16;
  localparam int EDGE_STATE_LEAD = 3;            // the edge correction's enable is read this many halves earlier

  // RTL'S SCHEDULE
  // Cycles from a word's landing to its correction, and from the correction to the first cycle
  // in which each stage sees it, counted at the stage's own half-word entry
  localparam int SETUP_CYCLES = 14;             // pass chosen to the first cycle of its stream
  localparam int CORRECTION_CYCLES = 3;
  localparam int TRIM_STAGE = 1;
  localparam int CARRIER_STAGE = 3;
  localparam int AMPLITUDE_STAGE = 5;
  localparam int EDGE_STAGE = -2;

  // PASS CONTROL
  localparam int WINDOW_WORDS = 511;
  localparam int HEADER_WORDS = 64;
  localparam int POSTAMBLE_SAMPLES = 19;
  localparam int REGEN_OFF_MIN_WORDS = 32;
  localparam int ACQUIRE_WORDS = 65;
  localparam int EXCLUDE_SAMPLES = 96;
  localparam int ACQUIRE_PHASES = 8;               // cycles per acquisition word, one product term each

  // ENGINE
  localparam int CARRIER_SHIFT = 11;
  localparam int TRIM_SHIFT = 7;
  localparam int AMP_SHIFT = 5;
  localparam int EDGE_SHIFT = 6;
  localparam int EDGE_GUARD = 512;             // samples this near a telegram's first or final edge are set to zero
  localparam int START_LIMIT = 2047;           // largest start correction of the phase read, 1/4096 sample
  localparam int START_FLOOR = 256;            // smaller corrections are left out
  localparam bit [19:0] DEV_T = 20'd131072;
  localparam bit [19:0] DEV_C = 20'd117965;
  localparam bit [19:0] ROUND_BIAS = 20'd2048;

  typedef enum int {
    PASS_WINDOW = 0,
    PASS_BLOCK = 1,
    PASS_FOLLOW = 2,
    PASS_ACQUIRE = 3
  } pass_t;

  localparam int NEVER = 32'h7FFF_FFFF;

  // PASS RECORDS
  typedef struct {
    bit        follow;
    bit [31:0] count;
    bit [9:0]  filled;
    bit        open_now;
    bit [15:0] resume_word;
    bit        res_active;
    bit [15:0] follow_limit;
    bit [15:0] live_limit;
  } plan_input_t;

  typedef struct {
    bit        run;                  // the pass goes on to its setup
    bit        rq_done;
    pass_t     pass_type;
    bit [15:0] plan_start;
    bit [15:0] plan_last;
    bit [31:0] pass_start_index;
    bit [9:0]  pass_words;
    bit        write;
    bit        feed;
    bit [1:0]  setup_kind;
    bit        regen;
    bit        acquire;
  } choice_t;

  typedef struct {
    bit        open_now;
    bit [15:0] live_limit;
    bit [15:0] resume_word;
    bit        res_active;
    bit [1:0]  reported_valid;
    bit [23:0] reported_index;
    bit [31:0] count;
  } feed_input_t;

  typedef struct {
    bit [31:0]        index;
    bit [63:0]        wave;
    bit [3:0]         span;
    bit [63:0]        clean;
    bit               excluded;
    bit               word_valid;
    bit               corrected;
    bit signed [10:0] quadrature;
    bit signed [10:0] in_phase;
    bit signed [10:0] timing;
    bit signed [19:0] carrier_delta;
    bit signed [23:0] trim_delta;
    bit signed [13:0] amp_delta;
    bit signed [16:0] edge_delta;
    bit [19:0]        carrier;
    bit signed [23:0] trim;
    bit [11:0]        amplitude;
    bit signed [16:0] adjust;
    int               effect_carrier;   // half-word of the pass that the correction reaches
    int               effect_trim;
    int               effect_amplitude;
    int               effect_edge;
  } word_result_t;

  typedef struct {
    bit               valid;
    bit               trim_only;
    bit signed [19:0] carrier_delta;
    bit signed [23:0] trim_delta;
    bit [11:0]        amplitude_set;
    bit [19:0]        carrier;
    bit signed [23:0] trim;
    bit [11:0]        amplitude;
    bit signed [12:0] start_delta;      // span start correction of the phase read, 1/4096 sample
  } acquire_result_t;

  typedef struct {
    bit               finished;
    bit [15:0]        end_sample;
    bit signed [16:0] end_pos;
    bit               end_chip;
    bit [19:0]        accumulator;
  } finish_result_t;

  // ARITHMETIC SHARED WITH THE RTL
  function automatic bit earlier(bit [15:0] a, bit [15:0] b);
    bit signed [15:0] difference;
    difference = signed'(a - b);
    return difference < 0;
  endfunction

  function automatic bit [6:0] quarter(int step);
    bit [6:0] table_values [65] = '{0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 51, 54, 57,
                                    60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98, 100,
                                    102, 104, 106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120, 121, 122,
                                    122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127, 127};
    return (step <= 64) ? table_values[step] : 7'd0;
  endfunction

  // Cosine and sine magnitudes and signs, packed as {cos_neg, cos, sin_neg, sin}
  function automatic bit [15:0] sine_table(bit [7:0] index);
    bit [1:0] quadrant;
    bit [5:0] offset;
    bit [5:0] sine_step;
    bit [5:0] cosine_step;
    bit [6:0] sine_magnitude;
    bit [6:0] cosine_magnitude;
    quadrant = index[7:6];
    offset = index[5:0];
    sine_step = offset ^ {6{quadrant[0]}};
    cosine_step = offset ^ {6{!quadrant[0]}};
    sine_magnitude = quadrant[0] ? quarter(int'(sine_step) + 1) : quarter(int'(sine_step));
    cosine_magnitude = quadrant[0] ? quarter(int'(cosine_step)) : quarter(int'(cosine_step) + 1);
    return {(quadrant == 2'd1 || quadrant == 2'd2), cosine_magnitude, quadrant[1], sine_magnitude};
  endfunction

  // Rounded product as the multiplier rows and the rounding stage give it
  function automatic bit [7:0] scaled_product(bit [7:0] factor, bit [6:0] magnitude, bit negative);
    bit [15:0] sum;
    sum = 16'(factor) * 16'(magnitude) + (negative ? -16'd130 : 16'd128);
    if (negative) begin
      sum = ~sum - 16'd1;
    end
    return sum[15:8];
  endfunction

  function automatic bit [7:0] clean_sample(bit [7:0] window, bit [7:0] wave, bit guard = 1'b0);
    bit [7:0] difference;
    bit       overflow;
    if (guard) begin
      return 8'd0;
    end
    difference = window - wave;
    overflow = (window[7] != wave[7]) && (difference[7] != window[7]);
    if (!overflow) begin
      return difference;
    end
    return window[7] ? 8'h80 : 8'h7F;
  endfunction

  function automatic bit signed [9:0] signed_term(bit [7:0] value, bit negative);
    return negative ? -10'(signed'(value)) : 10'(signed'(value));
  endfunction

  function automatic bit [4:0] block_count(bit [7:0] l_field);
    int remaining;
    remaining = int'(l_field) - 9;
    if (remaining <= 0) begin
      return 5'd1;
    end
    return 5'(1 + (remaining + 15) / 16);
  endfunction

  // CHIP ENCODER
  class chip_encoder;
    localparam int PRE_CHIPS_T = 38;
    localparam int PRE_CHIPS_C = 32;
    localparam int HEADER_T = PRE_CHIPS_T + 10;
    localparam int HEADER_C = PRE_CHIPS_C + 32;
    localparam bit [HEADER_T-1:0] HEADER_CHIPS_T = {{(PRE_CHIPS_T/2){2'b01}}, 10'b0000111101};
    localparam bit [HEADER_C-1:0] HEADER_CHIPS_C = {{(PRE_CHIPS_C/2){2'b01}}, 16'h543D, 16'h54CD};

    bit         mode;
    bit         header;
    bit [4:0]   bytes;
    bit [127:0] payload;
    bit [15:0]  crc;
    bit         in_header;
    bit [6:0]   header_index;
    bit [4:0]   byte_index;
    bit [3:0]   bit_index;

    function bit [5:0] code_3of6(bit [3:0] nibble);
      bit [5:0] codes [16] = '{6'b010110, 6'b001101, 6'b001110, 6'b001011, 6'b011100, 6'b011001, 6'b011010,
                               6'b010011, 6'b101100, 6'b100101, 6'b100110, 6'b100011, 6'b110100, 6'b110001,
                               6'b110010, 6'b101001};
      return codes[nibble];
    endfunction

    function void prepare(bit mode_in, bit header_in, bit [4:0] bytes_in, bit [127:0] payload_in);
      mode = mode_in;
      header = header_in;
      bytes = bytes_in;
      payload = payload_in;
      crc = 16'h0000;
      for (int k = 0; k < 8 * int'(bytes); k++) begin
        bit data_bit;
        data_bit = payload[8 * (k / 8) + 7 - (k % 8)];
        crc = (crc[15] ^ data_bit) ? ((crc << 1) ^ 16'h3D65) : (crc << 1);
      end
      restart();
    endfunction

    function void restart();
      in_header = header;
      header_index = 0;
      byte_index = 0;
      bit_index = 0;
    endfunction

    // Chip at the current position, then one step on
    function bit next();
      bit [15:0] crc_out;
      bit [7:0]  current_byte;
      bit [5:0]  symbol;
      bit        chip;
      crc_out = ~crc;
      if (byte_index < bytes) begin
        current_byte = payload[8 * int'(byte_index[3:0]) +: 8];
      end else if (byte_index == bytes) begin
        current_byte = crc_out[15:8];
      end else begin
        current_byte = crc_out[7:0];
      end
      symbol = code_3of6((bit_index < 4'd6) ? current_byte[7:4] : current_byte[3:0]);
      if (in_header) begin
        chip = mode ? HEADER_CHIPS_C[6'(HEADER_C - 1) - header_index[5:0]]
                    : HEADER_CHIPS_T[6'(HEADER_T - 1) - header_index[5:0]];
      end else if (byte_index > bytes + 5'd1) begin
        chip = bit_index[0];
      end else if (mode) begin
        chip = current_byte[3'd7 - bit_index[2:0]];
      end else begin
        chip = symbol[(bit_index < 4'd6) ? 3'(4'd5 - bit_index) : 3'(4'd11 - bit_index)];
      end

      if (in_header) begin
        if (header_index == (mode ? 7'(HEADER_C - 1) : 7'(HEADER_T - 1))) begin
          in_header = 1'b0;
        end
        header_index++;
      end else if (bit_index == (mode ? 4'd7 : 4'd11)) begin
        bit_index = 0;
        byte_index++;
      end else begin
        bit_index++;
      end
      return chip;
    endfunction
  endclass

  // CORRELATION OF THE ACQUISITION READS
  class acquisition;
    bit                measure_frequency;
    bit signed [15:0]  total_i;
    bit signed [15:0]  total_q;
    bit signed [15:0]  group_i;
    bit signed [15:0]  group_q;
    bit [2:0]          group_count;
    bit                have_previous;
    bit signed [7:0]   current_i;
    bit signed [7:0]   current_q;
    bit signed [7:0]   previous_i;
    bit signed [7:0]   previous_q;
    bit signed [21:0]  rotation_i;
    bit signed [21:0]  rotation_q;
    bit                mode;
    bit signed [15:0]  timing_i;        // samples 0 and 2 signed by their chip
    bit signed [15:0]  timing_q;

    function bit signed [7:0] saturate8(bit signed [15:0] value);
      if (value > 16'sd127) begin
        return 8'sd127;
      end
      if (value < -16'sd127) begin
        return -8'sd127;
      end
      return value[7:0];
    endfunction

    function void start(bit frequency, bit mode_in);
      measure_frequency = frequency;
      mode = mode_in;
      timing_i = 0;
      timing_q = 0;
      total_i = 0;
      total_q = 0;
      group_i = 0;
      group_q = 0;
      group_count = 0;
      have_previous = 0;
      rotation_i = 0;
      rotation_q = 0;
    endfunction

    function void add_term(bit signed [16:0] term, bit quadrature, bit timing, bit chip);
      bit signed [15:0] group_next_q;
      bit signed [15:0] timing_term;
      group_next_q = group_q + 16'(term >>> 5);
      timing_term = chip ? 16'(term >>> 7) : -(16'(term >>> 7));
      if (timing && quadrature) begin
        timing_q = timing_q + timing_term;
      end else if (timing) begin
        timing_i = timing_i + timing_term;
      end
      if (quadrature) begin
        total_q = total_q + 16'(term >>> 7);
        if (group_count == 3'd7) begin
          current_i = saturate8(group_i >>> 4);
          current_q = saturate8(group_next_q >>> 4);
          group_i = 0;
          group_q = 0;
          group_step();
        end else begin
          group_q = group_next_q;
        end
        group_count++;
      end else begin
        total_i = total_i + 16'(term >>> 7);
        group_i = group_i + 16'(term >>> 5);
      end
    endfunction

    function void group_step();
      bit signed [15:0] product;
      if (have_previous) begin
        product = current_i * previous_i;
        rotation_i = rotation_i + 22'(product);
        product = current_q * previous_q;
        rotation_i = rotation_i + 22'(product);
        product = current_q * previous_i;
        rotation_q = rotation_q + 22'(product);
        product = current_i * previous_q;
        rotation_q = rotation_q - 22'(product);
      end
      previous_i = current_i;
      previous_q = current_q;
      have_previous = 1'b1;
    endfunction

    // A word takes eight cycles, one term each. A read that lands early restarts the sequence,
    // so the word before it keeps only its first phases.
    function void add_word(bit [63:0] window, bit [63:0] table_word, bit [3:0] span, bit [1:0] chips, int phases);
      for (int s = 0; s < 4; s++) begin
        bit signed [7:0]  x_i;
        bit signed [7:0]  x_q;
        bit signed [7:0]  u_i;
        bit signed [7:0]  u_q;
        bit signed [15:0] one;
        bit signed [15:0] two;
        if (span[s]) begin
          x_i = window[16 * s + 8 +: 8];
          x_q = window[16 * s +: 8];
          u_i = table_word[16 * s + 8 +: 8];
          u_q = table_word[16 * s +: 8];
          one = x_i * u_i;
          two = x_q * u_q;
          if (2 * s < phases) begin
            add_term(17'(one) + 17'(two), 1'b0, s % 2 == 0, chips[s / 2]);
          end
          one = x_q * u_i;
          two = x_i * u_q;
          if (2 * s + 1 < phases) begin
            add_term(17'(one) - 17'(two), 1'b1, s % 2 == 0, chips[s / 2]);
          end
        end
      end
    endfunction

    // Vectoring CORDIC and the scaled results
    function acquire_result_t finish();
      bit [15:0] arctangent [12] = '{16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
                                     16'd81, 16'd41, 16'd20, 16'd10, 16'd5};
      acquire_result_t result;
      bit signed [16:0] source_i;
      bit signed [16:0] source_q;
      bit signed [16:0] x;
      bit signed [16:0] y;
      bit signed [16:0] x_old;
      bit [15:0]        angle;
      bit [21:0]        amplitude_scaled;
      bit signed [16:0] turned_i;
      bit signed [16:0] turned_q;
      bit signed [16:0] turned_old;
      bit signed [16:0] turned_magnitude;
      bit [17:0]        remainder;
      bit [11:0]        quotient;
      bit [13:0]        start_magnitude;
      source_i = measure_frequency ? 17'(rotation_i >>> 5) : 17'(total_i);
      source_q = measure_frequency ? 17'(rotation_q >>> 5) : 17'(total_q);
      x = (source_i < 0) ? -source_i : source_i;
      y = (source_i < 0) ? -source_q : source_q;
      angle = (source_i < 0) ? 16'd32768 : 16'd0;
      turned_i = (source_i < 0) ? -(17'(timing_i)) : 17'(timing_i);
      turned_q = (source_i < 0) ? -(17'(timing_q)) : 17'(timing_q);
      for (int step = 0; step < 12; step++) begin
        x_old = x;
        turned_old = turned_i;
        if (y >= 0) begin
          x = x + (y >>> step);
          y = y - (x_old >>> step);
          angle = angle + arctangent[step];
          turned_i = turned_i + (turned_q >>> step);
          turned_q = turned_q - (turned_old >>> step);
        end else begin
          x = x - (y >>> step);
          y = y + (x_old >>> step);
          angle = angle - arctangent[step];
          turned_i = turned_i - (turned_q >>> step);
          turned_q = turned_q + (turned_old >>> step);
        end
      end

      // START CORRECTION
      // A wave d samples early leaves the turned timing sum at -j dev d N / 2 against a magnitude
      // of N, so the start moves by 2 |turned_q| / (x dev)
      turned_magnitude = (turned_q < 0) ? -turned_q : turned_q;
      remainder = 18'(turned_magnitude);
      quotient = 0;
      for (int bit_index = 11; bit_index >= 0; bit_index--) begin
        remainder = remainder << 1;
        if (remainder >= {1'b0, x}) begin
          remainder = remainder - {1'b0, x};
          quotient[bit_index] = 1'b1;
        end
      end
      if (turned_magnitude >= x) begin
        quotient = 12'hFFF;
      end
      if (mode) begin
        start_magnitude = (14'(quotient) << 1) + 14'(quotient >> 1) + 14'(quotient >> 2) + 14'(quotient >> 4)
                          + 14'(quotient >> 6);
      end else begin
        start_magnitude = (14'(quotient) << 1) + 14'(quotient >> 1) + 14'(quotient >> 5) + 14'(quotient >> 6);
      end
      if (start_magnitude > 14'(START_LIMIT)) begin
        start_magnitude = 14'(START_LIMIT);
      end
      result.start_delta = (measure_frequency || x == 0 || start_magnitude < 14'(START_FLOOR)) ? 13'sd0
                           : (turned_q < 0) ? 13'(start_magnitude) : -(13'(start_magnitude));
      amplitude_scaled = 22'((({5'd0, x} << 5) + ({5'd0, x} << 3) - {5'd0, x}) >> 10);
      result.valid = 1'b1;
      result.trim_only = measure_frequency;
      result.trim_delta = 24'(signed'(angle)) <<< 5;
      result.carrier_delta = signed'({angle, 4'd0});
      result.amplitude_set = (amplitude_scaled > 22'd4095) ? 12'hFFF : amplitude_scaled[11:0];
      return result;
    endfunction
  endclass

  // STREAM TIMING
  // Generation, reads, write-backs and landings of one pass cycle by cycle, from the first cycle
  // of the pass and the sample writes into the lane's window. A sample write takes the port for
  // a cycle, the lane access waits in the port's skid register, and the lane leaves one slot
  // free for each stall it is told of.
  class stream_timing;
    localparam int CREDITS = 6;
    localparam int READ_DELAY = 3;
    localparam int REQUEST_CYCLES = 3;          // lane issue to the port's input register
    localparam int RETURN_CYCLES = 4;           // port access to the landing at the lane
    localparam int STALL_CYCLES = 2;            // displaced access to the lane's stall input
    localparam int FREE_SLOT_CYCLES = STALL_CYCLES + 1 + REQUEST_CYCLES;   // stall to the lane's free slot

    longint gen_cycle[$];
    longint land_cycle[$];
    longint drop_cycle[$];
    bit [8:0] drop_address[$];
    longint read_access[$];                 // port cycle of each word's read
    longint write_access[$];                // port cycle of each word's write-back, -1 if dropped
    int     lost_requests;

    // A request is its word number times four plus its kind, 1 for a read and 2 for a write-back
    function void run(longint first, int words, bit acquire, bit write, bit [8:0] first_address,
                      longint sample_writes[$], bit [8:0] sample_addresses[$]);
      int     sample_at[longint];           // index of the sample write
      int     request_at[longint];
      bit [1:0] tag_of[int];                // generation seen by each word's read
      bit [1:0] generation;
      bit [8:0] last_write_address;
      bit     land_at[longint];
      bit     stall_at[longint];
      int     skid;
      bit     delaying;
      longint free_slot_from;
      int     gen_count;
      int     read_count;
      int     land_count;
      int     tokens;
      bit [READ_DELAY-1:0] start_pipe;
      int     gen_wait;
      bit     gen_more;
      bit     credit_ok;
      bit     hole_pending;

      gen_cycle.delete();
      land_cycle.delete();
      drop_cycle.delete();
      drop_address.delete();
      read_access.delete();
      write_access.delete();
      lost_requests = 0;
      // The port's generation counts from the pass start, so only its changes matter. The last
      // word written before the start is still the one that a write-back must not overwrite.
      generation = 0;
      last_write_address = 0;
      foreach (sample_writes[k]) begin
        if (sample_writes[k] < first - 1) begin
          last_write_address = sample_addresses[k];
        end else begin
          sample_at[sample_writes[k]] = k;
        end
      end
      skid = 0;
      delaying = 1'b0;
      free_slot_from = first;
      gen_count = 0;
      read_count = 0;
      land_count = 0;
      tokens = 0;
      start_pipe = 0;
      gen_wait = 0;
      gen_more = (words != 0);
      credit_ok = 1'b1;
      hole_pending = 1'b0;

      // The last write-back leaves at the last landing, so the port runs on until it is granted
      for (longint t = first; (land_count < words || skid != 0 || request_at.exists(t) || request_at.exists(t + 1)
                               || request_at.exists(t + 2)) && t < first + 64 * (words + 16); t++) begin
        bit     sample_write;
        int     incoming;
        int     grant;
        bit     landing;
        bit     issue_write;
        bit     skip_read;
        bit     issue_read;
        bit     word_start;
        int     gen_ahead;

        // port
        sample_write = sample_at.exists(t - 1);
        incoming = request_at.exists(t) ? request_at[t] : 0;
        grant = (skid != 0 || delaying) ? skid : incoming;
        if (!sample_write && grant % 4 == 1) begin
          land_at[t + RETURN_CYCLES] = 1'b1;
          tag_of[grant / 4] = generation;
          read_access.push_back(t);
        end
        // A write-back whose read saw an older generation, to the word written last, is dropped
        if (!sample_write && grant % 4 == 2) begin
          if (tag_of[grant / 4] != generation && last_write_address == first_address + 9'(grant / 4)) begin
            drop_cycle.push_back(t);
            drop_address.push_back(last_write_address);
            write_access.push_back(-1);
          end else begin
            write_access.push_back(t);
          end
        end
        if (sample_write && (incoming != 0 || skid != 0)) begin
          stall_at[t + STALL_CYCLES] = 1'b1;
        end
        // After a stall the lane stream runs a cycle late through the skid until the lane's free slot
        if (sample_write) begin
          if (skid != 0 && incoming != 0) begin
            lost_requests++;
          end
          if (skid != 0 || incoming != 0) begin
            delaying = 1'b1;
            free_slot_from = t + FREE_SLOT_CYCLES;
          end
          skid = (skid != 0) ? skid : incoming;
          generation++;
          last_write_address = sample_addresses[sample_at[t - 1]];
        end else if (delaying) begin
          if (incoming == 0 && t >= free_slot_from) begin
            delaying = 1'b0;
          end
          skid = incoming;
        end else begin
          skid = 0;
        end

        // lane
        landing = land_at.exists(t);
        issue_write = landing && write;
        skip_read = hole_pending && !issue_write && (tokens != 0) && (read_count != words);
        issue_read = !issue_write && !skip_read && (tokens != 0) && (read_count != words);
        word_start = (gen_wait == 0) && gen_more && credit_ok;
        if (word_start) begin
          gen_cycle.push_back(t);
        end
        if (landing) begin
          land_cycle.push_back(t);
        end
        if (issue_write) begin
          request_at[t + REQUEST_CYCLES] = 4 * land_count + 2;
        end
        if (issue_read) begin
          request_at[t + REQUEST_CYCLES] = 4 * read_count + 1;
        end

        gen_ahead = gen_count - land_count;
        if (word_start && !landing) begin
          credit_ok = (gen_ahead + 1 < CREDITS);
        end else if (!word_start && landing) begin
          credit_ok = (gen_ahead - 1 < CREDITS);
        end else begin
          credit_ok = (gen_ahead < CREDITS);
        end
        gen_more = word_start ? (gen_count + 1 != words) : (gen_count != words);
        if (word_start) begin
          gen_wait = acquire ? 7 : 1;
        end else if (gen_wait != 0) begin
          gen_wait--;
        end
        tokens = tokens + int'(start_pipe[READ_DELAY-1]) - int'(issue_read);
        start_pipe = {start_pipe[READ_DELAY-2:0], word_start};
        gen_count += int'(word_start);
        read_count += int'(issue_read);
        land_count += int'(landing);
        if (stall_at.exists(t)) begin
          hole_pending = 1'b1;
        end else if (skip_read || (!issue_write && !issue_read)) begin
          hole_pending = 1'b0;
        end
      end
    endfunction
  endclass

  // LANE
  class lane_model;
    // loop latencies in half-words, and the RTL's cycles when a schedule is given
    int latency_carrier = LATENCY_CARRIER;
    int latency_trim = LATENCY_TRIM;
    int latency_amplitude = LATENCY_AMPLITUDE;
    int latency_edge = LATENCY_EDGE;

    // loop structure and gains of a redesign, release 1.1's by default
    int carrier_shift_base = CARRIER_SHIFT;
    int trim_shift_base = TRIM_SHIFT;
    int amp_shift = AMP_SHIFT;
    int edge_shift = EDGE_SHIFT;
    int edge_turn = 0;                   // 1 carrier at its own stage, 2 accumulator with the edge move
    int turn_sign = 1;                   // -1 turns the take-back around, for a check of its sign
    bit carrier_predictor = 1'b0;        // carrier error less the corrections not yet seen
    bit amplitude_predictor = 1'b0;
    bit error_product = 1'b0;            // errors from the table's unit vector, not its signs
    bit amp_boost = 1'b0;                // amplitude and edge steps times 1.5
    bit norm_request = 1'b0;             // gains normalised by the request's amplitude
    bit timing_split = 1'b0;             // timing error only from words whose two error samples differ in chip
    bit edge_boost = 1'b0;
    bit edge_open = 1'b0;                // no edge moves, so the request's span alone sets the timing
    bit edge_hold = 1'b0;                // set by the bench per word, holds that word's edge step
    int edge_hold_shift = -1;            // or divides it by 2^N where N is not negative
    bit signed [19:0] turn_total;        // edge turns that the carrier has taken in this pass
    bit        turn_chip[int];           // chip that signed each carrier-stage turn, by correction
    int        turn_halves[int];
    int        turns;
    int        turns_against;            // signed by another chip than the one whose end moves
    int        turns_against_two;        // the same for the chip two halves before the move
    bit        chip_half[$];             // chip in progress as each half enters
    int        turn_lead;                // halves by which the turns came before their moves
    int        corrections_made;

    // The redesign's options come from plusargs, so that any bench that builds the model takes them
    function new();
      void'($value$plusargs("carrier_shift=%d", carrier_shift_base));
      void'($value$plusargs("trim_shift=%d", trim_shift_base));
      void'($value$plusargs("amp_shift=%d", amp_shift));
      void'($value$plusargs("edge_shift=%d", edge_shift));
      void'($value$plusargs("edge_turn=%d", edge_turn));
      void'($value$plusargs("turn_sign=%d", turn_sign));
      carrier_predictor = $test$plusargs("carrier_predictor");
      amplitude_predictor = $test$plusargs("amplitude_predictor");
      error_product = $test$plusargs("error_product");
      amp_boost = $test$plusargs("amp_boost");
      edge_boost = $test$plusargs("edge_boost");
      edge_open = $test$plusargs("edge_open");
      norm_request = $test$plusargs("norm_request");
      timing_split = $test$plusargs("timing_split");

      // The lane hands on an unfinished pass's end, and +unfinished_end=0 replays a lane that did not
      begin
        int setting;
        if ($value$plusargs("unfinished_end=%d", setting)) begin
          unfinished_end = (setting != 0);
        end
      end

      // +edge_guard=0 replays a lane that cancels a telegram's first and last sample in full or not at all
      void'($value$plusargs("edge_guard=%d", edge_guard));

      // +start_read=0 replays a lane whose phase read leaves the request's start as it came
      begin
        int setting;
        if ($value$plusargs("start_read=%d", setting)) begin
          start_read = (setting != 0);
        end
      end
    endfunction
    bit traced_schedule;
    longint gen_cycle[$];
    longint land_cycle[$];

    // exact-input bound
    bit block_restart = $test$plusargs("block_restart");      // a continued block takes its first edge from its own request
    bit carrier_hold = $test$plusargs("carrier_hold");        // no carrier corrections after the acquisition
    bit trim_hold = $test$plusargs("trim_hold");
    bit amplitude_hold = $test$plusargs("amplitude_hold");
    bit unfinished_end = 1'b1;                                // a block pass cut short hands on its last sample
    int edge_guard = EDGE_GUARD;                              // in 1/4096 sample
    bit start_read = 1'b1;                                    // the phase read corrects the span start

    // request
    bit         rq_valid;
    bit         rq_mode;
    bit [4:0]   rq_block;
    bit [4:0]   rq_bytes;
    bit [15:0]  rq_start;
    bit [11:0]  rq_frac;
    bit [15:0]  rq_end;
    bit [15:0]  rq_rate;
    bit [15:0]  rq_freq;
    bit [15:0]  rq_phase;
    bit [7:0]   rq_amp;
    bit [127:0] payload;
    bit [11:0]  total_chips;
    bit         last_span;
    bit         l_field_valid;
    bit [7:0]   l_field;
    chip_encoder encoder = new();

    // pass control
    bit         searched;
    bit [1:0]   acquired;
    bit         loop_valid;
    bit [4:0]   loop_block;
    bit         loop_last;
    bit [15:0]  loop_end;
    bit         plan_follow;
    bit [15:0]  plan_start;
    bit [15:0]  plan_last;
    choice_t    pass;

    // engine registers
    bit [19:0]        carrier;
    bit signed [23:0] trim;
    bit [11:0]        amplitude;
    bit [19:0]        accumulator;
    bit [19:0]        step_plus;
    bit [19:0]        step_minus;
    bit [19:0]        step_first;
    bit [15:0]        first;
    bit signed [16:0] pos_first;
    bit [15:0]        end_sample;
    bit signed [16:0] end_pos;
    bit               end_chip;
    bit               acquire_frequency;
    acquisition       correlator = new();

    // timing state of the pass
    bit signed [16:0] pos;
    bit signed [16:0] pos_less_rate;
    bit [11:0]        lead;
    bit               guard_first;
    bit               guard_before;
    bit               chip_head;
    bit               chip_current;
    bit               chip_last;
    bit [11:0]        chip_count;
    bit               started;
    bit               finished;
    bit [15:0]        half_index;
    bit [1:0]         first_kind;

    // values that the pass's stages see, and the corrections not yet reaching them
    bit [19:0]        carrier_seen;
    bit signed [23:0] trim_seen;
    bit [7:0]         factor_seen;
    typedef struct {
      int               effect;
      int               state_half;
      bit [19:0]        carrier;
      bit signed [23:0] trim;
      bit [7:0]         factor;
      bit [11:0]        amplitude;
      bit signed [16:0] edge_step;
      int               id;
    } pending_t;
    pending_t carrier_queue[$];
    bit [19:0] carrier_word[$];          // carrier seen by each word's first half
    bit [11:0] amplitude_word[$];        // amplitude register behind each word's factor
    bit [31:0] table_word[$];            // table entries of samples 0 and 2
    bit [11:0] amplitude_seen;
    pending_t trim_queue[$];
    pending_t factor_queue[$];
    pending_t edge_queue[$];
    bit       tracking_half[$];          // started and not finished after each half
    int       edge_state_half[int];
    int       halves;
    int       words_made;
    bit signed [16:0] position_word[$];     // timing state as each word's generation starts
    bit [11:0] chip_count_word[$];
    bit [63:0] wave_word[$];
    bit [3:0]  span_word[$];
    bit [3:0]  guard_word[$];
    bit [1:0]  chips_word[$];

    // REQUEST, READBACK AND CLEARS
    function void request(bit mode, bit [4:0] block, bit [4:0] bytes, bit [15:0] start, bit [11:0] frac,
                          bit [15:0] span_end, bit [15:0] rate, bit [15:0] freq, bit [15:0] phase, bit [7:0] amp);
      rq_valid = 1'b1;
      rq_mode = mode;
      rq_block = block;
      rq_bytes = bytes;
      rq_start = start;
      rq_frac = frac;
      rq_end = span_end;
      rq_rate = rate;
      rq_freq = freq;
      rq_phase = phase;
      rq_amp = amp;
    endfunction

    function bit last_block();
      if (rq_block == 5'd0) begin
        return payload[7:0] <= 8'd9;
      end
      if (l_field_valid) begin
        return rq_block + 5'd1 >= block_count(l_field);
      end
      return rq_bytes < 5'd16;
    endfunction

    function void readback(bit [127:0] bytes_read);
      bit last;
      payload = bytes_read;
      last = last_block();
      last_span = last;
      total_chips = ((rq_block == 5'd0) ? (rq_mode ? 12'd64 : 12'd48) : 12'd0)
                    + ((12'(rq_bytes) + 12'd2) * (rq_mode ? 12'd8 : 12'd12)) + (last ? 12'd4 : 12'd0);
      if (rq_block == 5'd0) begin
        l_field_valid = 1'b1;
        l_field = payload[7:0];
      end
      encoder.prepare(rq_mode, rq_block == 5'd0, rq_bytes, payload);
    endfunction

    function void clear();
      rq_valid = 1'b0;
      searched = 1'b0;
      acquired = 0;
      loop_valid = 1'b0;
      l_field_valid = 1'b0;
    endfunction

    function void abandon();
      loop_valid = 1'b0;
    endfunction

    // PASS PLAN
    function bit continued();
      return loop_valid && (rq_block != 5'd0) && (rq_block == loop_block + 5'd1);
    endfunction

    function bit [15:0] span_fed();
      return {rq_end[15:2] - 14'd1, 2'b00};
    endfunction

    function void plan(plan_input_t in);
      bit [15:0] newest;
      bit [15:0] oldest;
      bit [15:0] span_first;
      bit [15:0] span_tail;
      bit [15:0] span_last;
      bit [15:0] follow_last;
      bit        live_first;
      bit        loop_first;
      newest = {in.count[15:2], 2'b00} - 16'd4;
      oldest = newest - 16'(4 * (WINDOW_WORDS - 1));
      span_first = {rq_start[15:2], 2'b00};
      span_tail = rq_end + (last_span ? 16'(POSTAMBLE_SAMPLES) : 16'd0);
      span_last = {span_tail[15:2], 2'b00};
      live_first = in.open_now && earlier(in.live_limit, in.follow_limit);
      loop_first = loop_valid && !loop_last
                   && (live_first ? earlier(loop_end, in.live_limit) : earlier(loop_end, in.follow_limit));
      follow_last = in.follow_limit;
      if (live_first) begin
        follow_last = in.live_limit;
      end
      if (loop_first) begin
        follow_last = loop_end;
      end

      plan_follow = in.follow;
      if (in.follow) begin
        pass.pass_type = PASS_FOLLOW;
        pass.regen = 1'b0;
        pass.acquire = 1'b0;
        plan_start = earlier(in.resume_word, oldest) ? oldest : in.resume_word;
        plan_last = follow_last;
      end else if (acquired != 2'd2 && !continued()) begin
        pass.pass_type = PASS_ACQUIRE;
        pass.regen = 1'b1;
        pass.acquire = 1'b1;
        plan_start = earlier(span_first, oldest) ? oldest : span_first;
        plan_last = span_first + 16'(4 * (ACQUIRE_WORDS - 1));
      end else if (!searched) begin
        pass.pass_type = PASS_WINDOW;
        pass.regen = 1'b1;
        pass.acquire = 1'b0;
        plan_start = (in.filled >= 10'(WINDOW_WORDS)) ? oldest : newest - {4'd0, in.filled, 2'b00} + 16'd4;
        plan_last = newest;
      end else begin
        pass.pass_type = PASS_BLOCK;
        pass.regen = 1'b1;
        pass.acquire = 1'b0;
        if (in.res_active && earlier(in.resume_word, span_first)) begin
          plan_start = earlier(in.resume_word, oldest) ? oldest : in.resume_word;
        end else begin
          plan_start = earlier(span_first, oldest) ? oldest : span_first;
        end
        plan_last = span_last;
      end
    endfunction

    function choice_t choose(bit [31:0] count);
      pass.plan_start = plan_start;
      pass.plan_last = plan_last;
      pass.rq_done = 1'b0;
      if (earlier(plan_last, plan_start) || (pass.pass_type == PASS_FOLLOW
          && earlier(plan_last - plan_start, 16'(4 * (REGEN_OFF_MIN_WORDS - 1))))) begin
        pass.run = 1'b0;
        if (pass.pass_type != PASS_FOLLOW) begin
          pass.rq_done = 1'b1;
          rq_valid = 1'b0;
        end
        return pass;
      end
      pass.run = 1'b1;
      pass.pass_start_index = {(plan_start > count[15:0]) ? count[31:16] - 16'd1 : count[31:16], plan_start};
      pass.pass_words = ((plan_last - plan_start) > 16'(4 * (WINDOW_WORDS - 1)))
                        ? 10'(WINDOW_WORDS) : 10'((plan_last - plan_start) >> 2) + 10'd1;
      pass.write = (pass.pass_type == PASS_WINDOW) || (pass.pass_type == PASS_BLOCK);
      pass.feed = (pass.pass_type != PASS_ACQUIRE);
      if (pass.pass_type == PASS_FOLLOW) begin
        pass.setup_kind = 2'd2;
      end else if (pass.pass_type == PASS_ACQUIRE) begin
        pass.setup_kind = (acquired == 2'd0) ? 2'd0 : 2'd1;
      end else if (continued()) begin
        pass.setup_kind = 2'd2;
      end else begin
        pass.setup_kind = 2'd1;
      end
      setup();
      return pass;
    endfunction

    // ENGINE SETUP
    function void setup();
      bit [1:0]         kind;
      bit signed [15:0] lead_full;
      bit signed [15:0] offset_full;
      bit signed [16:0] pos_clamped;
      bit [6:0]         weight_first;
      bit [26:0]        addend;
      bit [26:0]        product;
      kind = pass.setup_kind;
      acquire_frequency = (acquired == 2'd0);
      if (pass.acquire) begin
        correlator.start(acquire_frequency, rq_mode);
      end

      first = (kind == 2'd2) ? end_sample : rq_start + {15'd0, (rq_frac != 12'd0)};
      if (kind != 2'd2) begin
        step_plus = (rq_mode ? DEV_C : DEV_T) + {rq_freq, 4'd0};
        step_minus = {rq_freq, 4'd0} - (rq_mode ? DEV_C : DEV_T);
        accumulator = 0;
      end
      if (kind == 2'd0) begin
        carrier = ((rq_block == 5'd0) ? 20'd0 : {rq_phase, 4'd0}) + ROUND_BIAS;
        trim = 0;
        amplitude = {rq_amp, 4'd0};
      end

      lead_full = signed'(first - pass.pass_start_index[15:0]);
      offset_full = signed'(first - rq_start);
      pos_clamped = signed'({offset_full[4:0], 12'd0}) - signed'({5'd0, rq_frac});
      if (offset_full < 0) begin
        pos_clamped = 0;
      end else if (offset_full > 16'sd7) begin
        pos_clamped = 17'sd16384;
      end else if (pos_clamped < 0) begin
        pos_clamped = 0;
      end
      pos_first = (kind == 2'd2) ? end_pos : pos_clamped;
      guard_first = (rq_block == 5'd0) && (kind != 2'd2) && (lead_full >= 0) && near_edge(pos_clamped);
      guard_before = (rq_block == 5'd0) && (kind != 2'd2) && (lead_full > 0) && near_edge(pos_clamped - 17'sd4096);

      // A continued block keeps the previous pass's end sample and phase, so that no sample is
      // regenerated or skipped, and takes its first edge from its own request. The edge is clamped
      // to the four samples before that end sample.
      if (block_restart && kind == 2'd2 && pass.pass_type == PASS_BLOCK) begin
        bit signed [15:0] restart_samples;
        int               restart_pos;
        restart_samples = signed'(end_sample - rq_start);
        restart_pos = int'(restart_samples) * 4096 - int'(rq_frac);
        pos_first = (restart_pos < 0) ? 17'sd0 : (restart_pos > 16384) ? 17'sd16384 : 17'(restart_pos);
      end
      if (lead_full < 0) begin
        lead = 0;
      end else if (lead_full > 16'sd4095) begin
        lead = 12'd4095;
      end else begin
        lead = lead_full[11:0];
      end

      encoder.restart();
      chip_head = encoder.next();
      weight_first = (pos_first >= 17'sd4096) ? 7'd64 : 7'((pos_first + 17'sd32) >>> 6);
      addend = chip_head ? {{7{step_plus[19]}}, step_plus} : {{7{step_minus[19]}}, step_minus};
      product = 27'(weight_first) * addend;
      step_first = product[25:6];

      pos = pos_first - 17'sd4096;
      pos_less_rate = pos_first - 17'sd4096 - signed'({1'b0, rq_rate});
      chip_current = chip_head;
      chip_last = (kind == 2'd2) ? end_chip : chip_head;
      chip_head = encoder.next();
      chip_count = 0;
      started = 1'b0;
      finished = 1'b0;
      half_index = pass.pass_start_index[15:0];
      first_kind = (kind != 2'd2) ? 2'd2 : ((pos_first < 17'sd4096) ? 2'd3 : 2'd1);

      carrier_seen = carrier;
      trim_seen = trim;
      factor_seen = factor_of(amplitude);
      amplitude_seen = amplitude;
      turn_total = 0;
      carrier_word.delete();
      amplitude_word.delete();
      table_word.delete();
      chip_half.delete();
      carrier_queue.delete();
      trim_queue.delete();
      factor_queue.delete();
      edge_queue.delete();
      tracking_half.delete();
      edge_state_half.delete();
      halves = 0;
      words_made = 0;
      position_word.delete();
      chip_count_word.delete();
      wave_word.delete();
      span_word.delete();
      guard_word.delete();
      chips_word.delete();
    endfunction

    function bit near_edge(bit signed [16:0] position);
      return (int'(position) >= -edge_guard) && (int'(position) < edge_guard);
    endfunction

    function bit [7:0] factor_of(bit [11:0] value);
      if (pass.acquire) begin
        return 8'd254;
      end
      return value[11] ? 8'hFF : value[10:3];
    endfunction

    // HALF-WORD GENERATION
    function bit [19:0] base_step(bit [1:0] kind, bit chip, bit prev);
      case (kind)
        2'd1: return chip ? step_plus : step_minus;
        2'd2: return step_first;
        2'd3: return (chip == prev) ? (chip ? step_plus : step_minus) : step_minus;
        default: return 0;
      endcase
    endfunction

    // An edge move of d/4096 sample shifts the end of the chip in progress, and with it the phase
    // of everything after, by the deviation times d signed by that chip. Taking that turn back
    // leaves the move as a pure shift in time.
    function bit signed [19:0] turn_of(bit signed [16:0] edge_step);
      bit signed [19:0] phase;
      if (rq_mode) begin
        phase = (20'(edge_step) <<< 5) - (20'(edge_step) <<< 2) + 20'(edge_step) - (20'(edge_step) >>> 2);
      end else begin
        phase = 20'(edge_step) <<< 5;
      end
      return (chip_current ? phase : -phase) * 20'(turn_sign);
    endfunction

    function void reach(int half);
      while (carrier_queue.size() != 0 && carrier_queue[0].effect <= half) begin
        pending_t pending;
        pending = carrier_queue.pop_front();
        if (edge_turn == 1 && started && !finished) begin
          turn_total = turn_total + turn_of(pending.edge_step);
          if (pending.edge_step != 0) begin
            turn_chip[pending.id] = chip_current;
            turn_halves[pending.id] = half;
          end
        end
        carrier_seen = pending.carrier + 20'(turn_total);
      end
      while (trim_queue.size() != 0 && trim_queue[0].effect <= half) begin
        trim_seen = trim_queue.pop_front().trim;
      end
      while (factor_queue.size() != 0 && factor_queue[0].effect <= half) begin
        pending_t pending;
        pending = factor_queue.pop_front();
        factor_seen = pending.factor;
        amplitude_seen = pending.amplitude;
      end
      while (edge_queue.size() != 0 && edge_queue[0].effect <= half) begin
        pending_t pending;
        pending = edge_queue.pop_front();
        if (pending.state_half >= 0 && pending.state_half < tracking_half.size() && tracking_half[pending.state_half]) begin
          pos_less_rate = pos_less_rate + pending.edge_step;
          if (turn_chip.exists(pending.id)) begin
            turns++;
            turns_against += (turn_chip[pending.id] != chip_current);
            turns_against_two += (half >= 2 && half - 2 < chip_half.size() && chip_half[half - 2] != chip_current);
            turn_lead += half - turn_halves[pending.id];
            turn_chip.delete(pending.id);
          end
          if (edge_turn == 2) begin
            accumulator = accumulator + 20'(turn_of(pending.edge_step));
          end
        end
      end
    endfunction

    // One half-word: samples a and b as {I_b, Q_b, I_a, Q_a}, with their span bits and sample a's chip
    function void make_half(output bit [31:0] samples, output bit [1:0] span, output bit [1:0] guard, output bit chip_out,
                            output bit [15:0] table_out);
      bit               lead_zero;
      bit               lead_low;
      bit               next_done;
      bit               all_done;
      bit               active_a;
      bit               active_b;
      bit signed [16:0] edge_one;
      bit signed [16:0] edge_two;
      bit signed [16:0] next_one;
      bit signed [16:0] next_two;
      bit               edge_a;
      bit               edge_b;
      bit [5:0]         frac_a;
      bit signed [16:0] pos_b;
      bit               chip_a;
      bit               prev_a;
      bit               chip_b;
      bit               prev_b;
      bit               finish_a;
      bit               finish_b;
      bit               span_a;
      bit               span_b;
      bit [1:0]         kind_a;
      bit [1:0]         kind_b;
      bit               s0_prev_a;
      bit               s0_prev_b;
      bit [5:0]         s0_frac_b;
      bit               edge_in_b;
      bit               edge_chip;
      bit [5:0]         edge_frac;
      bit [6:0]         edge_weight;
      bit [19:0]        edge_term;
      bit [19:0]        step_a;
      bit [19:0]        step_b;
      bit [19:0]        edge_a_term;
      bit [19:0]        edge_b_term;
      bit [19:0]        trim_step;
      bit [19:0]        trim_a;
      bit [19:0]        trim_b;
      bit [19:0]        step_a_total;
      bit [19:0]        pair;
      bit [19:0]        acc_a;
      bit [19:0]        acc_b;
      bit [7:0]         index_a;
      bit [7:0]         index_b;
      bit [15:0]        table_a;
      bit [15:0]        table_b;
      bit [6:0]         cos_a;
      bit [6:0]         sin_a;
      bit [6:0]         cos_b;
      bit [6:0]         sin_b;
      bit               regen;

      reach(halves);
      chip_half.push_back(chip_current);
      regen = pass.regen;

      // S0 TIMING
      lead_zero = (lead == 12'd0);
      lead_low = (lead <= 12'd1);
      next_done = (chip_count + 12'd1 >= total_chips);
      all_done = (chip_count >= total_chips);
      active_a = regen && !finished && lead_zero;
      edge_one = pos_less_rate + 17'sd4096;
      edge_two = pos_less_rate + 17'sd8192;
      next_one = pos + 17'sd4096;
      next_two = pos + 17'sd8192;
      finish_a = active_a && (edge_one >= 0) && next_done;
      active_b = regen && !finished && lead_low && !finish_a;
      edge_a = 1'b0;
      edge_b = 1'b0;
      frac_a = 0;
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
      finish_b = active_b && edge_b && next_done;

      span_a = active_a && !(edge_a ? next_done : all_done);
      span_b = active_b && !((edge_a || edge_b) ? next_done : all_done);
      kind_a = !active_a ? 2'd0 : (!started ? first_kind : (edge_a ? 2'd3 : 2'd1));
      kind_b = !active_b ? 2'd0 : ((!started && !active_a) ? first_kind : (edge_b ? 2'd3 : 2'd1));
      s0_prev_a = started ? prev_a : chip_last;
      s0_prev_b = (started || active_a) ? prev_b : chip_last;
      s0_frac_b = pos_b[11:6];

      // A sample near the telegram's first or final edge is set to zero. Sample b can be near the
      // final edge only if sample a holds no edge.
      guard[0] = (guard_first && active_a && !started) || (guard_before && regen && lead == 12'd1)
                 || (last_span && active_a && next_done && near_edge(edge_one));
      guard[1] = (guard_first && active_b && !started && !active_a) || (guard_before && regen && lead == 12'd2)
                 || (last_span && active_b && !edge_a && next_done && near_edge(active_a ? edge_two : edge_one));

      // timing state after the pair
      if (finish_a) begin
        finished = 1'b1;
        end_sample = half_index;
        end_pos = edge_one;
        end_chip = chip_current;
      end else if (finish_b) begin
        finished = 1'b1;
        end_sample = half_index + 16'd1;
        end_pos = pos_b;
        end_chip = chip_current;
      end
      half_index = half_index + 16'd2;
      if (active_a && (edge_a || edge_b)) begin
        pos_less_rate = pos_less_rate + 17'sd8192 - signed'({1'b0, rq_rate});
      end else if (active_a) begin
        pos_less_rate = pos_less_rate + 17'sd8192;
      end else if (active_b && edge_b) begin
        pos_less_rate = pos_less_rate + 17'sd4096 - signed'({1'b0, rq_rate});
      end else if (active_b) begin
        pos_less_rate = pos_less_rate + 17'sd4096;
      end
      pos = pos_b;
      lead = (lead >= 12'd2) ? lead - 12'd2 : 12'd0;
      started = started || active_a || active_b;
      if (edge_a || edge_b) begin
        chip_count = chip_count + 12'd1;
        chip_current = chip_head;
        chip_head = encoder.next();
      end
      tracking_half.push_back(started && !finished);

      // S1 BASE STEP AND EDGE TERM
      edge_in_b = (kind_b == 2'd3);
      edge_chip = edge_in_b ? chip_b : chip_a;
      edge_frac = edge_in_b ? s0_frac_b : frac_a;
      edge_weight = edge_chip ? {1'b0, edge_frac} : 7'd64 - {1'b0, edge_frac};
      if (rq_mode) begin
        edge_term = ({13'd0, edge_weight} << 12) - ({13'd0, edge_weight} << 9)
                    + ({13'd0, edge_weight} << 7) - ({13'd0, edge_weight} << 5);
      end else begin
        edge_term = {13'd0, edge_weight} << 12;
      end
      step_a = span_a ? base_step(kind_a, chip_a, s0_prev_a) : 0;
      step_b = span_b ? base_step(kind_b, chip_b, s0_prev_b) : 0;
      edge_a_term = (span_a && kind_a == 2'd3 && chip_a != s0_prev_a) ? edge_term : 0;
      edge_b_term = (span_b && kind_b == 2'd3 && chip_b != s0_prev_b) ? edge_term : 0;

      // S2 TRIM, S3 ACCUMULATE, S4 CARRIER
      trim_step = 20'(trim_seen >>> 4);
      trim_a = span_a ? trim_step : 0;
      trim_b = span_b ? trim_step : 0;
      step_a_total = step_a + edge_a_term + trim_a;
      pair = step_a + step_b + edge_a_term + edge_b_term + trim_a + trim_b;
      acc_a = accumulator + step_a_total;
      acc_b = accumulator + pair;
      accumulator = accumulator + pair;
      index_a = 8'((acc_a + carrier_seen) >> 12);
      index_b = 8'((acc_b + carrier_seen) >> 12);

      // S5 TABLE, S6 AND S7 SCALED PRODUCTS
      table_a = sine_table(index_a);
      table_b = sine_table(index_b);
      cos_a = span_a ? table_a[14:8] : 7'd0;
      sin_a = span_a ? table_a[6:0] : 7'd0;
      cos_b = span_b ? table_b[14:8] : 7'd0;
      sin_b = span_b ? table_b[6:0] : 7'd0;
      samples = {scaled_product(factor_seen, cos_b, table_b[15] && span_b),
                 scaled_product(factor_seen, sin_b, table_b[7] && span_b),
                 scaled_product(factor_seen, cos_a, table_a[15] && span_a),
                 scaled_product(factor_seen, sin_a, table_a[7] && span_a)};
      span = {span_b, span_a};
      chip_out = chip_a;
      table_out = table_a;
      halves++;
    endfunction

    function void make_word();
      bit [31:0] low;
      bit [31:0] high;
      bit [1:0]  span_low;
      bit [1:0]  span_high;
      bit [1:0]  guard_low;
      bit [1:0]  guard_high;
      bit        chip_low;
      bit        chip_high;
      bit [15:0] table_low;
      bit [15:0] table_high;
      reach(halves);
      position_word.push_back(pos_less_rate);
      carrier_word.push_back(carrier_seen);
      amplitude_word.push_back(amplitude_seen);
      chip_count_word.push_back(chip_count);
      make_half(low, span_low, guard_low, chip_low, table_low);
      make_half(high, span_high, guard_high, chip_high, table_high);
      table_word.push_back({table_high, table_low});
      wave_word.push_back({high, low});
      span_word.push_back({span_high, span_low});
      guard_word.push_back({guard_high, guard_low});
      chips_word.push_back({chip_high, chip_low});
      words_made++;
    endfunction

    // SCHEDULE
    function longint half_cycle(int half);
      if (half / 2 >= gen_cycle.size()) begin
        return -1;
      end
      return gen_cycle[half / 2] + longint'(half % 2);
    endfunction

    // First half from from_half on whose stage entry is at least cycle, NEVER past the pass
    function int first_half_at(int from_half, longint cycle);
      for (int half = from_half; half < 2 * gen_cycle.size(); half++) begin
        if (half_cycle(half) >= cycle) begin
          return half;
        end
      end
      return NEVER;
    endfunction

    // Halves enter at rising cycles, so the last one up to a cycle is the one before the first after it
    function int last_half_before(int from_half, longint cycle);
      int after;
      after = first_half_at(from_half, cycle + 1);
      return (after == NEVER) ? 2 * gen_cycle.size() - 1 : after - 1;
    endfunction

    // LANDING
    function word_result_t land(int word, bit [63:0] window, feed_input_t in);
      word_result_t     result;
      bit [63:0]        wave;
      bit [31:0]        track_clean;
      bit [3:0]         track_signs;
      bit [1:0]         track_span;
      bit [1:0]         track_chips;
      bit signed [10:0] quadrature_sum;
      bit signed [10:0] in_phase_sum;
      bit signed [10:0] timing_sum;
      bit [2:0]         norm;
      bit [3:0]         carrier_shift;
      bit [3:0]         trim_shift;
      bit signed [13:0] amp_next;
      pending_t         entry;

      while (words_made <= word) begin
        make_word();
      end
      wave = wave_word[word];
      result.index = pass.pass_start_index + 32'(4 * word);
      result.wave = wave;
      result.span = span_word[word];
      for (int k = 0; k < 8; k++) begin
        result.clean[8 * k +: 8] = clean_sample(window[8 * k +: 8], pass.acquire ? 8'd0 : wave[8 * k +: 8],
                                                !pass.acquire && guard_word[word][k / 2]);
      end
      result.excluded = excluded(result.index, in);
      result.word_valid = pass.feed && !result.excluded;
      result.corrected = 1'b0;
      result.adjust = 0;

      if (pass.acquire) begin
        int phases;
        phases = ACQUIRE_PHASES;
        if (traced_schedule && word + 1 < land_cycle.size() && land_cycle[word + 1] - land_cycle[word] < ACQUIRE_PHASES) begin
          phases = int'(land_cycle[word + 1] - land_cycle[word]);
        end
        correlator.add_word(window, wave, result.span, chips_word[word], phases);
        return result;
      end
      if (!(pass.regen && (result.span[0] || result.span[2]))) begin
        return result;
      end

      // LOOP ERRORS
      track_clean = {result.clean[47:32], result.clean[15:0]};
      track_signs = {wave[47], wave[39], wave[15], wave[7]};
      track_span = {result.span[2], result.span[0]};
      track_chips = chips_word[word];
      quadrature_sum = 0;
      in_phase_sum = 0;
      timing_sum = 0;
      // PRODUCT DETECTOR
      // The residual times the table's conjugate unit vector, scaled by 5/512 to the sign
      // detector's mean gain of 4/pi
      if (error_product) begin
        for (int k = 0; k < 2; k++) begin
          bit [15:0]        entry;
          bit signed [8:0]  unit_i;
          bit signed [8:0]  unit_q;
          bit signed [7:0]  clean_i;
          bit signed [7:0]  clean_q;
          bit signed [19:0] quadrature_product;
          bit signed [19:0] in_phase_product;
          entry = table_word[word][16 * k +: 16];
          unit_i = entry[15] ? -signed'({2'b00, entry[14:8]}) : signed'({2'b00, entry[14:8]});
          unit_q = entry[7] ? -signed'({2'b00, entry[6:0]}) : signed'({2'b00, entry[6:0]});
          clean_i = signed'(track_clean[16 * k + 8 +: 8]);
          clean_q = signed'(track_clean[16 * k +: 8]);
          quadrature_product = 20'((20'(clean_q) * 20'(unit_i) - 20'(clean_i) * 20'(unit_q)) * 5) >>> 9;
          in_phase_product = 20'((20'(clean_i) * 20'(unit_i) + 20'(clean_q) * 20'(unit_q)) * 5) >>> 9;
          if (track_span[k]) begin
            quadrature_sum = quadrature_sum + 11'(quadrature_product);
            timing_sum = track_chips[k] ? timing_sum + 11'(quadrature_product) : timing_sum - 11'(quadrature_product);
            in_phase_sum = in_phase_sum + 11'(in_phase_product);
          end
        end
      end
      for (int k = 0; k < 2 && !error_product; k++) begin
        bit signed [10:0] quadrature_term;
        quadrature_term = 11'(signed_term(track_clean[16 * k +: 8], track_signs[2 * k + 1]))
                          - 11'(signed_term(track_clean[16 * k + 8 +: 8], track_signs[2 * k]));
        if (track_span[k]) begin
          quadrature_sum = quadrature_sum + quadrature_term;
          timing_sum = track_chips[k] ? timing_sum + quadrature_term : timing_sum - quadrature_term;
          in_phase_sum = in_phase_sum + 11'(signed_term(track_clean[16 * k + 8 +: 8], track_signs[2 * k + 1]))
                         + 11'(signed_term(track_clean[16 * k +: 8], track_signs[2 * k]));
        end
      end

      // A common phase error gives both error samples the same quadrature term, so a word whose two
      // samples share a chip cannot tell it from a timing error. Such words leave the edge alone.
      if (timing_split && track_chips[0] == track_chips[1]) begin
        timing_sum = 0;
      end

      // LOOP UPDATE
      norm = 0;
      for (int b = 1; b < 8; b++) begin
        if (norm_request ? rq_amp[b] : amplitude[4 + b]) begin
          norm = 3'(b);
        end
      end
      carrier_shift = 4'(carrier_shift_base) - {1'b0, norm};
      trim_shift = 4'(trim_shift_base) - {1'b0, norm};
      result.corrected = 1'b1;
      result.quadrature = quadrature_sum;
      result.in_phase = in_phase_sum;
      result.timing = timing_sum;
      result.carrier_delta = 20'(quadrature_sum) <<< carrier_shift;
      result.trim_delta = 24'(quadrature_sum) <<< trim_shift;
      result.amp_delta = (14'(in_phase_sum) <<< 3) >>> amp_shift;
      result.edge_delta = (17'(timing_sum) <<< edge_shift) >>> norm;
      if (amp_boost) begin
        result.amp_delta = result.amp_delta + (result.amp_delta >>> 1);
      end
      if (edge_boost) begin
        result.edge_delta = result.edge_delta + (result.edge_delta >>> 1);
      end
      if (edge_open || (edge_hold && edge_hold_shift < 0)) begin
        result.edge_delta = 0;
      end else if (edge_hold) begin
        result.edge_delta = result.edge_delta >>> edge_hold_shift;
      end

      // PREDICTORS
      // The corrections made since the word was generated are taken off its error, scaled by the
      // loop's own gain, so that the loop acts as if its corrections arrived at once.
      if (carrier_predictor) begin
        bit signed [19:0] in_flight;
        bit signed [27:0] scaled;
        in_flight = signed'(carrier + 20'(turn_total) - carrier_word[word]);
        scaled = 28'(in_flight) * 28'({1'b0, amplitude >> norm});
        result.carrier_delta = result.carrier_delta - 20'(scaled >>> (20 - carrier_shift_base));
      end
      if (amplitude_predictor) begin
        bit signed [13:0] in_flight_amplitude;
        in_flight_amplitude = signed'({2'b00, amplitude}) - signed'({2'b00, amplitude_word[word]});
        result.amp_delta = result.amp_delta - (in_flight_amplitude >>> amp_shift);
      end

      // LOOPS HELD
      if (carrier_hold) begin
        result.carrier_delta = 0;
      end
      if (trim_hold) begin
        result.trim_delta = 0;
      end
      if (amplitude_hold) begin
        result.amp_delta = 0;
      end

      carrier = carrier + 20'(result.carrier_delta);
      trim = trim + result.trim_delta;
      amp_next = signed'({2'b00, amplitude}) + result.amp_delta;
      if (amp_next < 0) begin
        amplitude = 0;
      end else if (amp_next > 14'sd4095) begin
        amplitude = 12'hFFF;
      end else begin
        amplitude = amp_next[11:0];
      end
      result.carrier = carrier;
      result.trim = trim;
      result.amplitude = amplitude;

      // where each correction takes effect
      if (traced_schedule) begin
        longint cycle;
        cycle = land_cycle[word] + CORRECTION_CYCLES;
        result.effect_trim = first_half_at(2 * word, cycle - TRIM_STAGE);
        result.effect_carrier = first_half_at(2 * word, cycle - CARRIER_STAGE);
        result.effect_amplitude = first_half_at(2 * word, cycle - AMPLITUDE_STAGE);
        result.effect_edge = first_half_at(2 * word, cycle - EDGE_STAGE);
        entry.state_half = last_half_before(2 * word, cycle - 1);
      end else begin
        result.effect_trim = 2 * word + latency_trim;
        result.effect_carrier = 2 * word + latency_carrier;
        result.effect_amplitude = 2 * word + latency_amplitude;
        result.effect_edge = 2 * word + latency_edge;
        entry.state_half = result.effect_edge - EDGE_STATE_LEAD;
      end
      entry.id = corrections_made++;
      entry.effect = result.effect_carrier;
      entry.carrier = carrier;
      entry.edge_step = result.edge_delta;
      carrier_queue.push_back(entry);
      entry.effect = result.effect_trim;
      entry.trim = trim;
      trim_queue.push_back(entry);
      entry.effect = result.effect_amplitude;
      entry.factor = factor_of(amplitude);
      entry.amplitude = amplitude;
      factor_queue.push_back(entry);
      entry.effect = result.effect_edge;
      entry.edge_step = result.edge_delta;
      edge_queue.push_back(entry);
      edge_state_half[word] = entry.state_half;
      return result;
    endfunction

    // The edge correction as the timing loop takes it, known once the pass's halves are made.
    // A correction after the pass's last half reads the state after that half.
    function bit signed [16:0] adjust_of(int word, bit signed [16:0] edge_delta);
      int state_half;
      if (!edge_state_half.exists(word)) begin
        return 0;
      end
      state_half = edge_state_half[word];
      if (state_half < 0 || halves == 0) begin
        return 0;
      end
      if (state_half >= halves) begin
        state_half = halves - 1;
      end
      return tracking_half[state_half] ? edge_delta : 17'sd0;
    endfunction

    function bit excluded(bit [31:0] index, feed_input_t in);
      bit [15:0] feed_limit;
      bit        out;
      if (!last_span) begin
        feed_limit = span_fed();
      end else if (in.open_now) begin
        feed_limit = in.live_limit;
      end else begin
        feed_limit = {in.count[15:2], 2'b00} - 16'd4;
      end
      out = 1'b0;
      if ((pass.pass_type == PASS_WINDOW || pass.pass_type == PASS_BLOCK) && earlier(feed_limit, index[15:0])) begin
        out = 1'b1;
      end
      if (pass.pass_type == PASS_BLOCK && in.res_active && earlier(index[15:0] + 16'd3, in.resume_word)) begin
        out = 1'b1;
      end
      if (pass.pass_type == PASS_WINDOW) begin
        for (int r = 0; r < 2; r++) begin
          if (in.reported_valid[r] && ((in.reported_index[12 * r +: 12] - index[11:0]) <= 12'(EXCLUDE_SAMPLES))) begin
            out = 1'b1;
          end
        end
      end
      return out;
    endfunction

    // PASS END
    function finish_result_t finish_pass(output acquire_result_t acquired_result);
      finish_result_t result;
      acquired_result.valid = 1'b0;
      result.finished = finished;
      result.end_sample = end_sample;
      result.end_pos = end_pos;
      result.end_chip = end_chip;
      result.accumulator = accumulator;
      carrier = carrier + 20'(turn_total);
      turn_total = 0;

      // A pass whose last word ends before its block's last edge never finishes, and the release
      // then continues the next block from an older pass's end. Hand on the sample after the
      // last one made instead, as the finish there would have set it.
      if (unfinished_end && !finished && started && (pass.pass_type == PASS_WINDOW || pass.pass_type == PASS_BLOCK)) begin
        end_sample = half_index;
        end_pos = (pos_less_rate + 17'sd4096 < 0) ? 17'sd0 : pos_less_rate + 17'sd4096;
        end_chip = chip_current;
      end
      case (pass.pass_type)
        PASS_ACQUIRE: begin
          acquired = acquired + 2'd1;
          acquired_result = correlator.finish();
          // the frequency read gives the trim alone, the phase read the carrier and amplitude
          if (acquired_result.trim_only) begin
            trim = trim + acquired_result.trim_delta;
          end else begin
            carrier = carrier + 20'(acquired_result.carrier_delta);
            amplitude = acquired_result.amplitude_set;
            if (start_read) begin
              {rq_start, rq_frac} = {rq_start, rq_frac} + 28'(acquired_result.start_delta);
            end
          end
          acquired_result.carrier = carrier;
          acquired_result.trim = trim;
          acquired_result.amplitude = amplitude;
        end
        PASS_WINDOW, PASS_BLOCK: begin
          searched = 1'b1;
          acquired = 0;
          loop_valid = 1'b1;
          loop_block = rq_block;
          loop_last = last_span;
          loop_end = span_fed();
          rq_valid = 1'b0;
        end
        default: begin
        end
      endcase
      return result;
    endfunction
  endclass

endpackage
