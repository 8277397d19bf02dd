// Reference model of the Girder-SIC signal chain, for the testbench and the model driver.
package wmbus_model_pkg;

  // CONSTANTS
  localparam real PI = 3.14159265358979323846;
  localparam real SAMPLE_RATE = 400000.0;     // samples per second on every channel
  localparam real SAMPLES_PER_CHIP = 4.0;
  localparam real DEVIATION_T_HZ = 50000.0;
  localparam real DEVIATION_C_HZ = 45000.0;
  localparam int PREAMBLE_PAIRS_T = 19;       // shortest preamble of EN 13757-4
  localparam int PREAMBLE_PAIRS_C = 16;
  localparam int SYNC_T = 'b0000111101;
  localparam int SYNC_C_FIRST = 'h543D;
  localparam int SYNC_C_FORMAT_A = 'h54CD;
  localparam int POSTAMBLE_CHIPS = 4;

  // Receiver settings, see the model chapter
  localparam int SEARCH_PATTERN = 'h5543D;    // preamble tail and sync, the same in modes T and C
  localparam int SEARCH_CHIPS = 20;
  localparam int SEARCH_ERRORS = 1;           // chip errors allowed in a sync match
  localparam int MODE_ERRORS = 1;             // chip errors allowed in 0x54CD
  localparam int SQUELCH = 6;                 // minimum magnitude for a sync, 8-bit steps
  localparam real PREEMPT_RATIO = 2.0;        // amplitude ratio for preemption
  localparam int SIC_PRE_CHIPS_T = 38;        // preamble chips regenerated in front of the sync
  localparam int SIC_PRE_CHIPS_C = 32;
  localparam int ACQUIRE_SAMPLES = 256;       // samples read twice ahead of a pass that does not continue
  localparam int ACQUIRE_GROUP = 8;           // samples per group of the frequency estimate
  localparam int LOOP_DELAY = 4;              // samples from a lane error to its update
  localparam int STRIDE_SHIFT = 1;            // the lane's loops take the error of one sample in 2^STRIDE_SHIFT
  localparam int ERROR_STRIDE = 1 << STRIDE_SHIFT;
  localparam int WINDOW_WORDS = 512;

  // Fixed-point formats
  localparam int FRAC_BITS = 12;              // chip boundary fraction and chip period
  localparam int FREQ_UNIT = 65536;           // 2 pi per sample in the request's frequency word
  localparam int PHASE_UNIT = 65536;          // 2 pi in the request's phase word
  localparam int ACC_BITS = 20;               // lane phase accumulator, 2 pi is 2^20
  localparam int TABLE_BITS = 8;              // 256 points per turn, stored as a quarter wave
  localparam int TABLE_SHIFT = 7;             // table magnitude 2^TABLE_SHIFT - 1, 8-bit signed
  localparam int TABLE_AMP = (1 << TABLE_SHIFT) - 1;
  localparam int AMP_FRAC = 2;                // lane amplitude register 8.2
  localparam int STEP_FRAC = 6;               // boundary fraction used for the phase step
  localparam int TED_FRAC = 8;                // timing error in 1/256 sample

  // Loop gains as right shifts
  localparam int SEARCH_KP_SHIFT = 2;
  localparam int SEARCH_KI_SHIFT = 5;
  localparam int DATA_KP_SHIFT = 3;
  localparam int DATA_KI_SHIFT = 7;
  localparam int LEVEL_SHIFT = 4;
  localparam int MAG_SHIFT = 3;
  localparam int TRACK_PHASE_SHIFT = 5;       // per error taken, one error every 2^STRIDE_SHIFT samples
  localparam int TRACK_FREQ_SHIFT = 14;
  localparam int TRACK_AMP_SHIFT = 5;
  localparam int TRACK_TIMING_SHIFT = 5;

  typedef enum bit {MODE_T = 1'b0, MODE_C = 1'b1} mode_e;
  typedef byte unsigned byte_q_t[$];
  typedef bit chip_q_t[$];
  typedef int int_q_t[$];

  // ARITHMETIC HELPERS
  function automatic int round_real(real x);
    return (x >= 0.0) ? int'($floor(x + 0.5)) : -int'($floor(-x + 0.5));
  endfunction

  function automatic real quantize(real x, int frac_bits);
    real unit;
    unit = 2.0 ** frac_bits;
    return $floor(x * unit + 0.5) / unit;
  endfunction

  function automatic int saturate(int x, int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (x > top) return top;
    if (x < -top - 1) return -top - 1;
    return x;
  endfunction

  function automatic real wrap_pi(real x);
    return x - 2.0 * PI * $floor((x + PI) / (2.0 * PI));
  endfunction

  function automatic int msb_index(int x);
    int k;
    k = 0;
    while ((x >> (k + 1)) > 0) k++;
    return k;
  endfunction

  function automatic real deviation_rad(mode_e mode);
    return 2.0 * PI * ((mode == MODE_T) ? DEVIATION_T_HZ : DEVIATION_C_HZ) / SAMPLE_RATE;
  endfunction

  // CRC AND FRAMING
  function automatic bit [15:0] crc16(byte_q_t data);
    bit [15:0] crc;
    crc = 16'h0000;
    foreach (data[k]) begin
      crc = crc ^ {data[k], 8'h00};
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? ((crc << 1) ^ 16'h3D65) : (crc << 1);
    end
    return ~crc;
  endfunction

  function automatic int block_count(int l_field);
    if (l_field <= 9) return 1;
    return 1 + (l_field - 9 + 15) / 16;
  endfunction

  function automatic int block_data_bytes(int l_field, int block);
    int rest;
    if (block == 0) return 10;
    rest = l_field - 9 - 16 * (block - 1);
    return (rest > 16) ? 16 : rest;
  endfunction

  // Telegram bytes of frame format A from the bytes that L counts (C, M, A, CI and data)
  function automatic byte_q_t build_telegram(mode_e mode, byte_q_t body);
    byte_q_t out;
    byte_q_t block;
    int l_field;
    int pos;
    bit [15:0] crc;
    l_field = body.size();
    if (l_field < 9 || l_field > 255)
      $fatal(1, "build_telegram: L-field %0d outside 9 to 255", l_field);
    pos = 0;
    for (int b = 0; b < block_count(l_field); b++) begin
      block.delete();
      if (b == 0) block.push_back(byte'(l_field));
      while (block.size() < block_data_bytes(l_field, b)) begin
        block.push_back(body[pos]);
        pos++;
      end
      crc = crc16(block);
      foreach (block[k]) out.push_back(block[k]);
      out.push_back(crc[15:8]);
      out.push_back(crc[7:0]);
    end
    return out;
  endfunction

  // Data bytes of one block as a frame-buffer record holds them (CRC removed)
  function automatic byte_q_t block_bytes(byte_q_t telegram, int block);
    byte_q_t out;
    int pos;
    pos = 0;
    for (int b = 0; b < block; b++) pos += block_data_bytes(int'(telegram[0]), b) + 2;
    for (int k = 0; k < block_data_bytes(int'(telegram[0]), block); k++) out.push_back(telegram[pos + k]);
    return out;
  endfunction

  // A body of the given L-field with C 0x44, a fixed M and A, and seeded data
  function automatic byte_q_t make_body(int l_field, int unsigned seed);
    byte_q_t body;
    int unsigned state;
    state = seed * 32'h9E3779B1 + 32'h7F4A7C15;
    body.push_back(8'h44);
    body.push_back(8'h2D);
    body.push_back(8'h2C);
    for (int k = 0; k < 6; k++) body.push_back(byte'(16 + k + int'(seed)));
    while (body.size() < l_field) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      body.push_back(state[7:0]);
    end
    return body;
  endfunction

  // CODING
  function automatic bit [5:0] code_3of6(bit [3:0] nibble);
    case (nibble)
      4'h0: return 6'b010110;
      4'h1: return 6'b001101;
      4'h2: return 6'b001110;
      4'h3: return 6'b001011;
      4'h4: return 6'b011100;
      4'h5: return 6'b011001;
      4'h6: return 6'b011010;
      4'h7: return 6'b010011;
      4'h8: return 6'b101100;
      4'h9: return 6'b100101;
      4'hA: return 6'b100110;
      4'hB: return 6'b100011;
      4'hC: return 6'b110100;
      4'hD: return 6'b110001;
      4'hE: return 6'b110010;
      default: return 6'b101001;
    endcase
  endfunction

  // Nibble of a 3-of-6 code word, or -1 for a word that is not in the table
  function automatic int decode_3of6(bit [5:0] word);
    for (int k = 0; k < 16; k++)
      if (code_3of6(4'(k)) == word) return k;
    return -1;
  endfunction

  function automatic void push_bits(ref chip_q_t chips, input int value, input int width);
    for (int b = width - 1; b >= 0; b--) chips.push_back(value[b]);
  endfunction

  function automatic chip_q_t encode_bytes(mode_e mode, byte_q_t data);
    chip_q_t chips;
    foreach (data[k]) begin
      if (mode == MODE_T) begin
        push_bits(chips, int'(code_3of6(data[k][7:4])), 6);
        push_bits(chips, int'(code_3of6(data[k][3:0])), 6);
      end else begin
        push_bits(chips, int'(data[k]), 8);
      end
    end
    return chips;
  endfunction

  function automatic chip_q_t header_chips(mode_e mode, int preamble_pairs);
    chip_q_t chips;
    for (int k = 0; k < preamble_pairs; k++) begin
      chips.push_back(1'b0);
      chips.push_back(1'b1);
    end
    if (mode == MODE_T) begin
      push_bits(chips, SYNC_T, 10);
    end else begin
      push_bits(chips, SYNC_C_FIRST, 16);
      push_bits(chips, SYNC_C_FORMAT_A, 16);
    end
    return chips;
  endfunction

  // Chips on air: preamble, sync, coded telegram, postamble; 0 pairs gives the shortest preamble
  function automatic chip_q_t encode_chips(mode_e mode, byte_q_t telegram, int preamble_pairs = 0);
    chip_q_t chips;
    chip_q_t data;
    if (preamble_pairs == 0) preamble_pairs = (mode == MODE_T) ? PREAMBLE_PAIRS_T : PREAMBLE_PAIRS_C;
    chips = header_chips(mode, preamble_pairs);
    data = encode_bytes(mode, telegram);
    foreach (data[k]) chips.push_back(data[k]);
    for (int k = 0; k < POSTAMBLE_CHIPS / 2; k++) begin
      chips.push_back(1'b0);
      chips.push_back(1'b1);
    end
    return chips;
  endfunction

  function automatic int header_chip_count(mode_e mode, int preamble_pairs);
    return 2 * preamble_pairs + ((mode == MODE_T) ? 10 : 32);
  endfunction

  // 12-BIT TO 8-BIT SCALING
  function automatic int scale_sample(int x, int shift);
    int y;
    if (shift > 4) shift = 4;
    y = (shift > 0) ? ((x + (1 << (shift - 1))) >>> shift) : x;
    return saturate(y, 8);
  endfunction

  // TRANSMITTER
  class wmbus_tx;
    mode_e mode;
    byte_q_t body;
    byte_q_t telegram;
    chip_q_t chips;
    int preamble_pairs;
    real amplitude;      // peak, 12-bit sample steps
    real freq_hz;        // carrier offset
    real rate_error;     // relative chip-rate error, 0.12 is 12% fast
    real start;          // first chip's leading edge, in samples
    real phase;          // carrier phase at the start, radians

    function new(mode_e tx_mode, byte_q_t tx_body, real tx_amplitude = 1024.0, real tx_start = 0.0,
                 real tx_freq_hz = 0.0, real tx_rate_error = 0.0, real tx_phase = 0.0, int tx_preamble_pairs = 0);
      mode = tx_mode;
      body = tx_body;
      amplitude = tx_amplitude;
      start = tx_start;
      freq_hz = tx_freq_hz;
      rate_error = tx_rate_error;
      phase = tx_phase;
      preamble_pairs = tx_preamble_pairs;
      if (preamble_pairs == 0) preamble_pairs = (mode == MODE_T) ? PREAMBLE_PAIRS_T : PREAMBLE_PAIRS_C;
      telegram = build_telegram(mode, body);
      chips = encode_chips(mode, telegram, preamble_pairs);
    endfunction

    function real chip_period();
      return SAMPLES_PER_CHIP / (1.0 + rate_error);
    endfunction

    function real end_time();
      return start + chips.size() * chip_period();
    endfunction

    function int block_total();
      return block_count(int'(telegram[0]));
    endfunction

    // Sample index of the first sample at or after the block's leading edge
    function int block_first_sample(int block);
      int chip;
      chip = header_chip_count(mode, preamble_pairs);
      for (int b = 0; b < block; b++)
        chip += (block_data_bytes(int'(telegram[0]), b) + 2) * ((mode == MODE_T) ? 12 : 8);
      return int'($ceil(start + chip * chip_period()));
    endfunction

    // Adds the telegram's complex envelope to the sample arrays
    function void add_to(ref real si[], ref real sq[]);
      real period;
      real omega_dev;
      real omega_off;
      real integral;     // deviation integral up to the current chip's leading edge, in samples
      real t;
      real phi;
      int chip;
      int first;
      int last;
      period = chip_period();
      omega_dev = deviation_rad(mode);
      omega_off = 2.0 * PI * freq_hz / SAMPLE_RATE;
      first = int'($ceil(start));
      last = int'($floor(end_time()));
      if (first < 0) first = 0;
      if (last > si.size() - 1) last = si.size() - 1;
      integral = 0.0;
      chip = 0;
      for (int n = first; n <= last; n++) begin
        t = n - start;
        while (chip < chips.size() - 1 && t >= (chip + 1) * period) begin
          integral += (chips[chip] ? period : -period);
          chip++;
        end
        phi = phase + omega_off * t + omega_dev * (integral + (chips[chip] ? 1.0 : -1.0) * (t - chip * period));
        si[n] += amplitude * $cos(phi);
        sq[n] += amplitude * $sin(phi);
      end
    endfunction
  endclass

  typedef wmbus_tx tx_q_t[$];

  // Telegram with a body from make_body; Verilator needs the body in a variable before it reaches new
  function automatic wmbus_tx make_tx(mode_e mode, int l_field, int unsigned seed, real amplitude = 1024.0,
                                      real start = 0.0, real freq_hz = 0.0, real rate_error = 0.0,
                                      real phase = 0.0, int preamble_pairs = 0);
    wmbus_tx tx;
    byte_q_t body;
    body = make_body(l_field, seed);
    tx = new(mode, body, amplitude, start, freq_hz, rate_error, phase, preamble_pairs);
    return tx;
  endfunction

  // NOISE
  // The generator saves and restores the caller's random state, so a channel is reproducible by its seed alone.
  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom) + 1.0) / 4294967297.0;
    u2 = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  // One channel's 12-bit I and Q samples 0 to length-1: the sum of the telegrams plus noise
  function automatic void render_channel(tx_q_t telegrams, real noise_rms, int unsigned seed, int length,
                                         output int si[], output int sq[]);
    real fi[];
    real fq[];
    process self;
    string saved;
    fi = new[length];
    fq = new[length];
    foreach (fi[n]) begin
      fi[n] = 0.0;
      fq[n] = 0.0;
    end
    foreach (telegrams[k]) telegrams[k].add_to(fi, fq);
    self = process::self();
    saved = self.get_randstate();
    void'($urandom(seed));
    si = new[length];
    sq = new[length];
    foreach (fi[n]) begin
      if (noise_rms > 0.0) begin
        fi[n] += noise_rms * gaussian();
        fq[n] += noise_rms * gaussian();
      end
      si[n] = saturate(round_real(fi[n]), 12);
      sq[n] = saturate(round_real(fq[n]), 12);
    end
    self.set_randstate(saved);
  endfunction

  function automatic void scale_channel(int si[], int sq[], int shift, output int yi[], output int yq[]);
    yi = new[si.size()];
    yq = new[sq.size()];
    foreach (si[n]) begin
      yi[n] = scale_sample(si[n], shift);
      yq[n] = scale_sample(sq[n], shift);
    end
  endfunction

  // RECEIVER
  // Timing loop state, one for the search and one for the telegram.
  typedef struct {
    real next;       // next chip boundary, in samples
    real period;     // chip period, in samples
    real acc;        // discriminator sum of the current chip
    int  count;
    real inner_sum;  // samples wholly inside the current chip
    int  inner_count;
    real history[8]; // last discriminator values, 0 the newest
    real lead_edge;  // leading edge of the current chip
    bit  lead_valid;
    int  last;       // previous decision, +1 or -1, 0 before the first
    real plus;       // interior level of +1 chips
    real minus;      // interior level of -1 chips
  } loop_t;

  typedef struct {
    bit  valid;
    int  value;      // +1 or -1
    real metric;
    real start;      // leading edge
    real stop;       // trailing edge
    real inner_mean;
    int  inner_count;
    bit  measured;   // the leading edge was a transition and was measured
    real measured_edge;
  } chip_t;

  typedef struct {
    int  source;     // 0 live, 1 residual
    int  telegram;   // the demodulator's own count
    mode_e mode;
    int  block;
    int  blocks;
    int  bytes;
    byte unsigned data[16];
    bit  crc_good;
    int  first_sample;
    int  level;
    // estimates for the lane
    int  span_start;
    int  span_frac;
    int  span_end;
    int  span_chips;
    int  rate;
    int  freq;
    int  phase;
    int  amp;
    byte unsigned raw[18];
  } block_t;

  typedef struct {
    int  ip;
    int  qp;
    bit  have_prev;
    real mag;
    loop_t search;
    int  history;
    // telegram
    int  state;      // 0 idle, 1 mode decision, 2 data
    int  telegram;
    mode_e mode;
    real amp_sync;
    int  mode_bits;
    int  mode_count;
    loop_t data;
    int  symbol;
    int  symbol_count;
    int  high_nibble;
    bit  nibble_pending;
    int  byte_bits;
    int  byte_count;
    bit  block_error;
    byte unsigned raw[18];
    int  raw_count;
    int  block;
    int  blocks;
    int  l_field;
    real block_edge;
    int  block_chips;
    int  fit_count;  // measured edges of the block, for the timing fit
    real fit_k;
    real fit_kk;
    real fit_e;
    real fit_ke;
    real plus_sum;
    int  plus_count;
    real minus_sum;
    int  minus_count;
    real mag_sum;
    int  mag_count;
    int  first_sample;
    real first_i;
    real first_q;
    bit  first_pending;
  } dmd_state_t;

  typedef struct {
    dmd_state_t state;
    int index;       // last sample that the state has seen
    int channel_telegram;
  } handover_t;

  function automatic void loop_reset(ref loop_t loop);
    loop.next = SAMPLES_PER_CHIP;
    loop.period = SAMPLES_PER_CHIP;
    loop.acc = 0.0;
    loop.count = 0;
    loop.inner_sum = 0.0;
    loop.inner_count = 0;
    foreach (loop.history[k]) loop.history[k] = 0.0;
    loop.lead_edge = 0.0;
    loop.lead_valid = 1'b0;
    loop.last = 0;
    loop.plus = 0.0;
    loop.minus = 0.0;
  endfunction

  // Advances a timing loop by one discriminator sample d at index n (interval n-1 to n).
  // The level is the expected discriminator magnitude of a whole sample, from the magnitude estimate.
  function automatic chip_t loop_step(ref loop_t loop, input real d, input int n, input real level,
                                      input real omega, input int kp_shift, input int ki_shift);
    chip_t chip;
    real frac;
    real offset;
    real mean;
    real tau;
    real sum;
    real boundary;
    real excess;
    real part;
    real measured;
    int centre;
    int across;
    chip.valid = 1'b0;
    for (int k = 7; k > 0; k--) loop.history[k] = loop.history[k - 1];
    loop.history[0] = d;
    if (loop.next > n) begin
      loop.acc += d;
      loop.count++;
      loop.inner_sum += d;
      loop.inner_count++;
      return chip;
    end

    // Boundary inside this sample interval
    boundary = loop.next;
    frac = quantize(n - boundary, STEP_FRAC);
    if (frac < 0.5) begin
      loop.acc += d;
      loop.count++;
    end

    // Chip decision
    offset = (loop.plus + loop.minus) / 2.0;
    chip.valid = 1'b1;
    chip.metric = loop.acc - loop.count * offset;
    chip.value = (chip.metric >= 0.0) ? 1 : -1;
    chip.start = loop.lead_edge;
    chip.stop = boundary;
    chip.inner_count = loop.inner_count;
    chip.inner_mean = (loop.inner_count > 0) ? loop.inner_sum / loop.inner_count : 0.0;
    if (loop.inner_count > 0) begin
      mean = chip.inner_mean;
      if (chip.value > 0) loop.plus += (mean - loop.plus) / (2.0 ** LEVEL_SHIFT);
      else loop.minus += (mean - loop.minus) / (2.0 ** LEVEL_SHIFT);
    end

    // Timing error of the decided chip's leading edge from the four samples around it.
    // Whole samples count one level each, and the sample across the edge follows the arcsine of its part.
    tau = 0.0;
    chip.measured = 1'b0;
    chip.measured_edge = 0.0;
    if (loop.lead_valid && loop.last != 0 && chip.value != loop.last && level > 4.0) begin
      centre = int'($floor(loop.lead_edge + 0.5));
      sum = 0.0;
      for (int j = centre - 1; j <= centre + 2; j++)
        if (n - j >= 0 && n - j <= 7) sum += loop.history[n - j] - offset;
      excess = quantize(chip.value * sum / level, 6) - 2 * centre - 1;
      across = int'($floor((1.0 - excess) / 2.0));
      part = excess + 2 * across;
      if (part > 1.0) part = 1.0;
      if (part < -1.0) part = -1.0;
      measured = across - ($asin(part * $sin(omega)) / omega + 1.0) / 2.0;
      tau = loop.lead_edge - measured;
      if (tau > 2.0) tau = 2.0;
      if (tau < -2.0) tau = -2.0;
      tau = quantize(tau, TED_FRAC);
      chip.measured = 1'b1;
      chip.measured_edge = loop.lead_edge - tau;
    end

    // Next chip
    loop.last = chip.value;
    loop.acc = (frac >= 0.5) ? d : 0.0;
    loop.count = (frac >= 0.5) ? 1 : 0;
    loop.inner_sum = 0.0;
    loop.inner_count = 0;
    loop.lead_edge = boundary - tau / (2.0 ** kp_shift);
    loop.lead_valid = 1'b1;
    loop.period = loop.period - tau / (2.0 ** ki_shift);
    if (loop.period > SAMPLES_PER_CHIP * 1.16) loop.period = SAMPLES_PER_CHIP * 1.16;
    if (loop.period < SAMPLES_PER_CHIP / 1.16) loop.period = SAMPLES_PER_CHIP / 1.16;
    loop.period = quantize(loop.period, 16);
    loop.next = quantize(loop.lead_edge + loop.period, 16);
    return chip;
  endfunction

  function automatic int count_ones(int x);
    int c;
    c = 0;
    for (int b = 0; b < 32; b++) c += x[b];
    return c;
  endfunction

  // Live or residual demodulator of one channel
  class wmbus_demod;
    int source;
    dmd_state_t st;
    dmd_state_t snapshot;
    int snapshot_index;
    block_t blocks[$];
    handover_t handovers[$];
    int telegrams;
    int syncs;
    int preemptions;
    bit verbose;
    int trace_file;   // chip decisions and block estimates, written when not zero
    int trace_base;   // added to every sample index in the trace

    function new(int source = 0);
      this.source = source;
      telegrams = 0;
      syncs = 0;
      preemptions = 0;
      verbose = 1'b0;
      trace_file = 0;
      trace_base = 0;
      reset();
    endfunction

    function void reset();
      st.ip = 0;
      st.qp = 0;
      st.have_prev = 1'b0;
      st.mag = 0.0;
      loop_reset(st.search);
      loop_reset(st.data);
      st.history = 0;
      st.state = 0;
      st.telegram = -1;
    endfunction

    // Continues from a handed-over context. The levels restart from the telegram's own sync level,
    // because a stronger preamble may already have reached the snapshot.
    function void load(handover_t h);
      real level;
      st = h.state;
      st.mag = st.amp_sync;
      level = st.amp_sync * st.amp_sync * $sin(deviation_rad(st.mode));
      st.data.plus = level;
      st.data.minus = -level;
      st.search.plus = level;
      st.search.minus = -level;
    endfunction

    function void start_telegram(int n);
      st.state = 1;
      st.telegram = telegrams;
      telegrams++;
      st.amp_sync = st.mag;
      st.mode_bits = 0;
      st.mode_count = 0;
      st.data = st.search;
      st.symbol = 0;
      st.symbol_count = 0;
      st.nibble_pending = 1'b0;
      st.byte_bits = 0;
      st.byte_count = 0;
      st.raw_count = 0;
      st.block = 0;
      st.blocks = 1;
      st.l_field = 0;
      st.block_error = 1'b0;
      st.block_chips = 0;
      begin_block(n);
      snapshot = st;
      snapshot_index = n;
    endfunction

    function void begin_block(int n);
      st.plus_sum = 0.0;
      st.plus_count = 0;
      st.minus_sum = 0.0;
      st.minus_count = 0;
      st.mag_sum = 0.0;
      st.mag_count = 0;
      st.block_edge = st.data.lead_edge;
      st.block_chips = 0;
      st.fit_count = 0;
      st.fit_k = 0.0;
      st.fit_kk = 0.0;
      st.fit_e = 0.0;
      st.fit_ke = 0.0;
      st.first_pending = 1'b1;
      st.raw_count = 0;
      st.block_error = 1'b0;
    endfunction

    function void take_byte(int value, int n);
      st.raw[st.raw_count] = byte'(value);
      st.raw_count++;
      if (st.block == 0 && st.raw_count == 1) begin
        st.l_field = value;
        st.blocks = block_count(value);
        if (value < 9) st.block_error = 1'b1;
      end
      if (st.raw_count == block_data_bytes(st.l_field, st.block) + 2) end_block(n);
    endfunction

    function void end_block(int n);
      block_t b;
      byte_q_t data;
      bit [15:0] crc;
      int count;
      real period;
      real span_start;
      real fit_start;
      real determinant;
      real level;
      real offset;
      real omega;
      real omega_off;
      real phase;
      int header;
      count = st.raw_count - 2;
      for (int k = 0; k < count; k++) data.push_back(st.raw[k]);
      crc = crc16(data);
      b.source = source;
      b.telegram = st.telegram;
      b.mode = st.mode;
      b.block = st.block;
      b.blocks = st.blocks;
      b.bytes = count;
      for (int k = 0; k < 16; k++) b.data[k] = 8'h00;
      for (int k = 0; k < b.bytes; k++) b.data[k] = st.raw[k];
      for (int k = 0; k < 18; k++) b.raw[k] = st.raw[k];
      b.crc_good = !st.block_error && (crc == {st.raw[count], st.raw[count + 1]});
      b.first_sample = st.first_sample;
      b.level = (st.mag_count > 0) ? round_real(st.mag_sum / st.mag_count) : 0;

      // Least-squares line through the block's measured edges, else its two loop edges
      period = (st.data.lead_edge - st.block_edge) / st.block_chips;
      fit_start = st.block_edge;
      determinant = st.fit_count * st.fit_kk - st.fit_k * st.fit_k;
      if (st.fit_count >= 8 && determinant > 0.0) begin
        period = (st.fit_count * st.fit_ke - st.fit_k * st.fit_e) / determinant;
        fit_start = st.block_edge + (st.fit_e - period * st.fit_k) / st.fit_count;
      end
      header = 0;
      if (st.block == 0)
        header = (st.mode == MODE_T) ? SIC_PRE_CHIPS_T + 10 : SIC_PRE_CHIPS_C + 32;
      span_start = fit_start - header * period;
      b.span_start = int'($floor(span_start));
      b.span_frac = round_real((span_start - b.span_start) * (2.0 ** FRAC_BITS));
      if (b.span_frac == (1 << FRAC_BITS)) begin
        b.span_start++;
        b.span_frac = 0;
      end
      b.span_end = int'($ceil(st.data.lead_edge)) - 1;
      b.span_chips = st.block_chips + header;
      b.rate = round_real(period * (2.0 ** FRAC_BITS));

      // Frequency offset from the interior levels of both polarities
      omega = deviation_rad(st.mode);
      omega_off = 0.0;
      if (st.plus_count > 0 && st.minus_count > 0) begin
        level = (st.plus_sum / st.plus_count - st.minus_sum / st.minus_count) / 2.0;
        offset = (st.plus_sum / st.plus_count + st.minus_sum / st.minus_count) / 2.0;
        if (level > 0.0) omega_off = $atan($tan(omega) * offset / level);
      end
      b.freq = round_real(omega_off / (2.0 * PI) * FREQ_UNIT);

      // Carrier phase at the first edge from the first sample after it
      phase = $atan2(st.first_q, st.first_i);
      b.phase = round_real(wrap_pi(phase) / (2.0 * PI) * PHASE_UNIT) & (PHASE_UNIT - 1);
      b.amp = b.level;
      blocks.push_back(b);
      if (trace_file != 0)
        $fdisplay(trace_file, "B %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", source, trace_base + n, b.telegram,
                  b.block, b.blocks, b.crc_good, trace_base + b.span_start, b.span_frac, trace_base + b.span_end, b.span_chips,
                  b.rate, b.freq, b.amp, st.fit_count);
      if (verbose)
        $display("  dmd%0d n=%0d telegram %0d block %0d/%0d crc %0d bytes %0d level %0d freq %0d rate %0d",
                 source, n, b.telegram, b.block, b.blocks, b.crc_good, b.bytes, b.level, b.freq, b.rate);

      // Block 0 with a bad CRC leaves the L-field untrusted, so the telegram ends there
      if ((st.block == 0 && !b.crc_good) || st.block + 1 >= st.blocks) begin
        st.state = 0;
        return;
      end
      st.block++;
      begin_block(n);
      snapshot = st;
      snapshot_index = n;
    endfunction

    function void take_chip(chip_t c, int n);
      int bit_value;
      int nibble;
      bit_value = (c.value > 0) ? 1 : 0;
      if (c.inner_count > 0) begin
        if (c.value > 0) begin
          st.plus_sum += c.inner_mean;
          st.plus_count++;
        end else begin
          st.minus_sum += c.inner_mean;
          st.minus_count++;
        end
      end
      if (c.measured) begin
        st.fit_count++;
        st.fit_k += st.block_chips;
        st.fit_kk += st.block_chips * st.block_chips;
        st.fit_e += c.measured_edge - st.block_edge;
        st.fit_ke += st.block_chips * (c.measured_edge - st.block_edge);
      end
      st.block_chips++;
      if (st.mode == MODE_C) begin
        st.byte_bits = (st.byte_bits << 1) | bit_value;
        st.byte_count++;
        if (st.byte_count == 8) begin
          st.byte_count = 0;
          take_byte(st.byte_bits & 255, n);
          st.byte_bits = 0;
        end
      end else begin
        st.symbol = (st.symbol << 1) | bit_value;
        st.symbol_count++;
        if (st.symbol_count == 6) begin
          nibble = decode_3of6(6'(st.symbol));
          if (nibble < 0) begin
            st.block_error = 1'b1;
            nibble = 0;
          end
          st.symbol = 0;
          st.symbol_count = 0;
          if (st.nibble_pending) begin
            st.nibble_pending = 1'b0;
            take_byte((st.high_nibble << 4) | nibble, n);
          end else begin
            st.high_nibble = nibble;
            st.nibble_pending = 1'b1;
          end
        end
      end
    endfunction

    // One 8-bit sample
    function void step(int si, int sq, int n);
      real d;
      real mag;
      int ai;
      int aq;
      chip_t c;
      int mismatch;
      bit candidate;
      handover_t h;
      if (!st.have_prev) begin
        st.ip = si;
        st.qp = sq;
        st.have_prev = 1'b1;
        return;
      end

      // Discriminator and magnitude.
      // I[n]Q[n-1] - Q[n]I[n-1] is negative for a rising phase, so its negation is used and a 1 chip is positive.
      d = real'(sq * st.ip - si * st.qp);
      st.ip = si;
      st.qp = sq;
      ai = (si < 0) ? -si : si;
      aq = (sq < 0) ? -sq : sq;
      mag = (ai > aq) ? ai + 0.25 * aq : aq + 0.25 * ai;
      st.mag += (mag - st.mag) / (2.0 ** MAG_SHIFT);

      // Search loop and sync
      candidate = 1'b0;
      c = loop_step(st.search, d, n, st.mag * st.mag * $sin(deviation_rad(MODE_T)), deviation_rad(MODE_T),
                    SEARCH_KP_SHIFT, SEARCH_KI_SHIFT);
      if (c.valid) begin
        st.history = ((st.history << 1) | int'(c.value > 0)) & ((1 << SEARCH_CHIPS) - 1);
        mismatch = count_ones(st.history ^ SEARCH_PATTERN);
        candidate = (mismatch <= SEARCH_ERRORS) && (st.mag >= SQUELCH);
      end
      if (candidate) begin
        if (st.state == 0) begin
          syncs++;
          start_telegram(n);
          if (trace_file != 0) $fdisplay(trace_file, "S %0d %0d sync %0d %0.2f", source, trace_base + n, st.telegram, st.mag);
          if (verbose) $display("  dmd%0d n=%0d sync, level %0.1f", source, n, st.mag);
          return;
        end
        if (st.mag >= PREEMPT_RATIO * st.amp_sync) begin
          syncs++;
          preemptions++;
          h.state = snapshot;
          h.index = snapshot_index;
          h.channel_telegram = st.telegram;
          handovers.push_back(h);
          if (trace_file != 0)
            $fdisplay(trace_file, "S %0d %0d preempt %0d %0.2f %0d", source, trace_base + n, st.telegram, st.mag, trace_base + h.index);
          if (verbose) $display("  dmd%0d n=%0d preempt telegram %0d (%0.1f over %0.1f)", source, n, st.telegram, st.mag, st.amp_sync);
          start_telegram(n);
          return;
        end
      end
      if (st.state == 0) return;

      // Telegram loop
      st.mag_sum += mag;
      st.mag_count++;
      c = loop_step(st.data, d, n, st.mag * st.mag * $sin(deviation_rad(st.mode)), deviation_rad(st.mode),
                    DATA_KP_SHIFT, DATA_KI_SHIFT);
      if (st.first_pending && n >= st.block_edge) begin
        st.first_pending = 1'b0;
        st.first_sample = n;
        st.first_i = si;
        st.first_q = sq;
      end
      if (!c.valid) return;
      if (trace_file != 0)
        $fdisplay(trace_file, "C %0d %0d %0d %0.1f %0.4f %0d %0d %0d %0d", source, trace_base + n, c.value, c.metric,
                  trace_base + c.stop, st.state, st.telegram, st.block, st.block_chips);
      if (st.state == 1) begin
        st.mode_bits = ((st.mode_bits << 1) | int'(c.value > 0)) & 65535;
        st.mode_count++;
        if (st.mode_count < 16) return;
        if (count_ones(st.mode_bits ^ SYNC_C_FORMAT_A) <= MODE_ERRORS) begin
          st.mode = MODE_C;
          st.state = 2;
          begin_block(n);
          snapshot = st;
          snapshot_index = n;
          return;
        end
        // Mode T: the 16 chips were data, decode them now
        st.mode = MODE_T;
        st.state = 2;
        for (int k = 15; k >= 0; k--) begin
          chip_t past;
          past.valid = 1'b1;
          past.value = st.mode_bits[k] ? 1 : -1;
          past.inner_count = 0;
          past.measured = 1'b0;
          take_chip(past, n);
        end
        return;
      end
      take_chip(c, n);
    endfunction

    function void run(ref int si[], ref int sq[], input int first, input int last);
      for (int n = first; n <= last; n++) step(si[n], sq[n], n);
    endfunction
  endclass

  // SIC LANE
  typedef struct {
    bit  valid;
    int  telegram;
    int  next_sample;   // first sample after the last regenerated span
    int  next_block;
    real carrier;       // loop carrier phase, radians
    real trim;          // loop frequency trim, radians per sample
    real amp;           // amplitude, 8.4
    int  accumulator;   // modulation phase at the span's end, 2 pi is 2^ACC_BITS
    bit  last_chip;     // the span's last chip, for the part of the next span's first sample ahead of its edge
    real next_edge;     // the lane's own estimate of the edge after the span's last chip
    int  freq;          // frequency word of the telegram's first pass, kept while the trim tracks
  } lane_state_t;

  function automatic int table_sin(int index);
    return round_real(TABLE_AMP * $sin(2.0 * PI * (index & ((1 << TABLE_BITS) - 1)) / (2.0 ** TABLE_BITS)));
  endfunction

  function automatic int table_cos(int index);
    return table_sin(index + (1 << (TABLE_BITS - 2)));
  endfunction

  class wmbus_lane;
    lane_state_t ls;
    real error_rms;    // residual of the last pass against its own regeneration
    bit verbose;
    int trace_file;    // passes and regenerated samples, written when not zero
    int trace_base;

    function new();
      ls.valid = 1'b0;
      verbose = 1'b0;
      trace_file = 0;
      trace_base = 0;
    endfunction

    // Chips of a block's span: header for block 0, then the block's bytes with CRC
    function chip_q_t span_chips(block_t b);
      chip_q_t chips;
      chip_q_t data;
      byte_q_t raw;
      int count;
      if (b.block == 0) begin
        chips = header_chips(b.mode, ((b.mode == MODE_T) ? SIC_PRE_CHIPS_T : SIC_PRE_CHIPS_C) / 2);
        count = 12;
      end else begin
        count = b.bytes + 2;
      end
      for (int k = 0; k < count; k++) raw.push_back(b.raw[k]);
      data = encode_bytes(b.mode, raw);
      foreach (data[k]) chips.push_back(data[k]);
      if (b.block == b.blocks - 1)
        for (int k = 0; k < POSTAMBLE_CHIPS; k++) chips.push_back(k[0]);
      return chips;
    endfunction

    // Regenerates one passed block and subtracts it from the 8-bit window in place
    function void pass(block_t b, ref int wi[], ref int wq[]);
      chip_q_t chips;
      real start;
      real period;
      int deviation;
      int freq;
      int first;
      int last;
      bit continued;
      real carrier;
      real trim;
      real amp;
      int accumulator;
      int start_accumulator;
      real err_phase[$];
      real err_amp[$];
      bit err_chip[$];
      int err_index[$];
      int e_index;
      bit e_chip;
      real skew;          // timing correction from the lane's own loop, in samples
      real energy;
      real early_i;
      real early_q;
      real late_i;
      real late_q;
      real group_i;
      real group_q;
      real last_i;
      real last_q;
      int count;
      int passes;

      chips = span_chips(b);
      start = b.span_start + b.span_frac / (2.0 ** FRAC_BITS);
      period = b.rate / (2.0 ** FRAC_BITS);
      deviation = round_real(((b.mode == MODE_T) ? DEVIATION_T_HZ : DEVIATION_C_HZ) / SAMPLE_RATE * (2.0 ** ACC_BITS));
      freq = b.freq << (ACC_BITS - 16);
      first = int'($ceil(start));

      continued = ls.valid && ls.telegram == b.telegram && ls.next_block == b.block;
      if (continued) begin
        carrier = ls.carrier;
        trim = ls.trim;
        amp = ls.amp;
        start_accumulator = ls.accumulator;
        first = ls.next_sample;
        start = quantize(ls.next_edge, FRAC_BITS);
        freq = ls.freq;
      end else begin
        carrier = 0.0;
        trim = 0.0;
        amp = b.amp;
        start_accumulator = 0;
      end
      last = int'($ceil(start + chips.size() * period)) - 1;
      if (last > wi.size() - 1) last = wi.size() - 1;
      if (trace_file != 0)
        $fdisplay(trace_file, "P %0d %0d %0d %0d %0d %0.4f %0.6f %0d %0.1f", b.telegram, b.block, continued, trace_base + first,
                  trace_base + last, trace_base + start, period, chips.size(), amp);

      // A pass that does not continue the lane's last span reads its start twice without writing,
      // first for the frequency trim and then for carrier phase and amplitude
      passes = continued ? 1 : 3;
      for (int p = 0; p < passes; p++) begin
        bit acquire;
        int stop;
        acquire = (p < 2) && !continued;
        stop = acquire ? first + ACQUIRE_SAMPLES - 1 : last;
        if (stop > last) stop = last;
        accumulator = start_accumulator;
        err_phase.delete();
        err_amp.delete();
        err_chip.delete();
        err_index.delete();
        e_index = -1;
        skew = 0.0;
        energy = 0.0;
        count = 0;
        early_i = 0.0;
        early_q = 0.0;
        late_i = 0.0;
        late_q = 0.0;
        group_i = 0.0;
        group_q = 0.0;
        last_i = 0.0;
        last_q = 0.0;
        if (acquire && p == 1) carrier = 0.0;
        for (int n = first; n <= stop; n++) begin
          real t0;
          real t1;
          int c0;
          int c1;
          bit chip0;
          bit chip1;
          real x;
          int step;
          int index;
          int cs;
          int sn;
          int amp_q;
          int ri;
          int rq;
          int pi_;
          int pq;
          real e_phase;
          real e_amp;
          int norm;

          // Phase step over the interval n-1 to n, split at a chip edge
          t0 = (n - 1) - (start + skew);
          t1 = n - (start + skew);
          if (n == first && !continued) t0 = 0.0;
          c0 = int'($floor(t0 / period));
          c1 = int'($floor(t1 / period));
          if (c0 > chips.size() - 1) c0 = chips.size() - 1;
          if (c1 > chips.size() - 1) c1 = chips.size() - 1;
          chip0 = (c0 < 0) ? (continued ? ls.last_chip : chips[0]) : chips[c0];
          chip1 = (c1 < 0) ? chip0 : chips[c1];
          if (c0 == c1 || chip0 == chip1) begin
            step = round_real((t1 - t0) * ((chip1 ? deviation : -deviation) + freq));
          end else begin
            x = quantize((t1 - ((c1 < 0) ? 0 : c1) * period) / (t1 - t0), STEP_FRAC);
            step = round_real((t1 - t0) * (((chip0 ? 1.0 : -1.0) * (1.0 - x) + (chip1 ? 1.0 : -1.0) * x) * deviation + freq));
          end
          accumulator = (accumulator + step) & ((1 << ACC_BITS) - 1);

          // Table lookup and regenerated sample
          index = round_real((accumulator + carrier / (2.0 * PI) * (2.0 ** ACC_BITS)) / (2.0 ** (ACC_BITS - TABLE_BITS)));
          cs = table_cos(index);
          sn = table_sin(index);
          amp_q = round_real(amp * (2.0 ** AMP_FRAC));
          ri = (amp_q * cs + (1 << (AMP_FRAC + TABLE_SHIFT - 1))) >>> (AMP_FRAC + TABLE_SHIFT);
          rq = (amp_q * sn + (1 << (AMP_FRAC + TABLE_SHIFT - 1))) >>> (AMP_FRAC + TABLE_SHIFT);

          // Loop errors from the window sample against the table's unit vector
          pi_ = wi[n] * cs + wq[n] * sn;
          pq = wq[n] * cs - wi[n] * sn;
          norm = msb_index((b.amp > 0) ? b.amp : 1);
          e_phase = real'(pq) / TABLE_AMP / (2.0 ** norm);
          e_amp = real'(pi_) / TABLE_AMP - amp;
          err_phase.push_back(e_phase);
          err_amp.push_back(e_amp);
          err_chip.push_back(chip1);
          err_index.push_back(n);

          if (!acquire && trace_file != 0)
            $fdisplay(trace_file, "W %0d %0d %0d %0.4f %0.5f %0.2f %0.8f", trace_base + n, ri, rq, skew, carrier, amp, trim);
          if (!acquire) begin
            energy += real'((wi[n] - ri) * (wi[n] - ri) + (wq[n] - rq) * (wq[n] - rq));
            count++;
            wi[n] = saturate(wi[n] - ri, 8);
            wq[n] = saturate(wq[n] - rq, 8);
          end

          // The first read sums the error vector over groups of 8 samples and accumulates the product of
          // each group with the conjugate of the one before, the second sums it with that frequency applied.
          // Tracking updates take effect LOOP_DELAY samples after their error.
          if (acquire && p == 0) begin
            group_i += pi_;
            group_q += pq;
            if ((n - first) % ACQUIRE_GROUP == ACQUIRE_GROUP - 1) begin
              if (n - first >= ACQUIRE_GROUP) begin
                early_i += group_i * last_i + group_q * last_q;
                early_q += group_q * last_i - group_i * last_q;
              end
              last_i = group_i;
              last_q = group_q;
              group_i = 0.0;
              group_q = 0.0;
            end
          end else if (acquire) begin
            carrier += trim;
            late_i += pi_;
            late_q += pq;
          end else begin
            carrier += trim;
            if (err_phase.size() > LOOP_DELAY) begin
              e_phase = err_phase.pop_front();
              e_amp = err_amp.pop_front();
              e_chip = err_chip.pop_front();
              e_index = err_index.pop_front();
            end
            if (e_index >= 0 && e_index % ERROR_STRIDE == 0) begin
              e_index = -1;

              // A late regenerated edge leaves a phase error of the current chip's sign
              skew += (e_chip ? -e_phase : e_phase) / (2.0 ** TRACK_TIMING_SHIFT);
              skew = quantize(skew, FRAC_BITS);
              carrier += e_phase / (2.0 ** TRACK_PHASE_SHIFT);
              trim += e_phase / (2.0 ** TRACK_FREQ_SHIFT);
              amp += e_amp / (2.0 ** TRACK_AMP_SHIFT);
              carrier = quantize(wrap_pi(carrier) / (2.0 * PI), ACC_BITS) * 2.0 * PI;
              trim = quantize(trim / (2.0 * PI), ACC_BITS + 4) * 2.0 * PI;
              amp = quantize(amp, AMP_FRAC);
            end
          end
        end

        // Frequency trim from the group products, then carrier phase and amplitude (a vectoring CORDIC in the lane)
        if (acquire && p == 0) begin
          trim = quantize($atan2(early_q, early_i) / ACQUIRE_GROUP / (2.0 * PI), ACC_BITS + 4) * 2.0 * PI;
          carrier = 0.0;
        end else if (acquire) begin
          carrier = quantize($atan2(late_q, late_i) / (2.0 * PI), ACC_BITS) * 2.0 * PI;
          amp = quantize($sqrt(late_i * late_i + late_q * late_q) / (stop - first + 1) / TABLE_AMP, AMP_FRAC);
        end
        if (!acquire) error_rms = (count > 0) ? $sqrt(energy / count / 2.0) : 0.0;
      end

      ls.valid = 1'b1;
      ls.telegram = b.telegram;
      ls.next_block = b.block + 1;
      ls.next_sample = last + 1;
      ls.carrier = carrier;
      ls.trim = trim;
      ls.amp = amp;
      ls.accumulator = accumulator;
      ls.last_chip = chips[chips.size() - 1];
      ls.next_edge = start + skew + chips.size() * period;
      ls.freq = freq;
      if (verbose)
        $display("  lane block %0d samples %0d..%0d amp %0.2f trim %0.1f Hz residual rms %0.2f",
                 b.block, first, last, amp, trim / (2.0 * PI) * SAMPLE_RATE, error_rms);
    endfunction
  endclass

  // CHANNEL RECEIVER
  // Live demodulation, SIC of every passed block and residual demodulation of one channel
  class wmbus_receiver;
    wmbus_demod live;
    wmbus_demod residual;
    wmbus_lane lane;
    block_t results[$];
    int residual_first;
    int ri[];
    int rq[];
    bit verbose;
    int trace_file;
    int trace_base;

    function new(bit verbose = 1'b0);
      this.verbose = verbose;
      trace_file = 0;
      trace_base = 0;
    endfunction

    function void run(int si[], int sq[]);
      int window_start;
      bit have_pass;
      handover_t h;
      bit have_handover;
      live = new(0);
      residual = new(1);
      lane = new();
      live.verbose = verbose;
      residual.verbose = verbose;
      lane.verbose = verbose;
      live.trace_file = trace_file;
      residual.trace_file = trace_file;
      lane.trace_file = trace_file;
      live.trace_base = trace_base;
      residual.trace_base = trace_base;
      lane.trace_base = trace_base;
      results.delete();
      live.run(si, sq, 0, si.size() - 1);
      foreach (live.blocks[k]) results.push_back(live.blocks[k]);

      ri = si;
      rq = sq;
      have_pass = 1'b0;
      window_start = 0;
      foreach (live.blocks[k]) begin
        if (!live.blocks[k].crc_good) continue;
        if (!have_pass) begin
          window_start = ((live.blocks[k].span_end >> 2) + 1 - (WINDOW_WORDS - 1)) * 4;
          if (window_start < 0) window_start = 0;
          have_pass = 1'b1;
        end
        lane.pass(live.blocks[k], ri, rq);
      end
      if (!have_pass) return;

      // The residual demodulator resumes a preempted telegram, else searches from the window start
      have_handover = 1'b0;
      foreach (live.handovers[k]) begin
        if (!have_handover && live.handovers[k].index >= window_start) begin
          h = live.handovers[k];
          have_handover = 1'b1;
        end
      end
      if (have_handover) begin
        residual.load(h);
        residual.telegrams = 1000 + h.channel_telegram;
        residual_first = h.index + 1;
      end else begin
        residual_first = window_start;
      end
      if (trace_file != 0)
        $fdisplay(trace_file, "R %0d %0d %0d", trace_base + window_start, have_handover, trace_base + residual_first);
      residual.run(ri, rq, residual_first, ri.size() - 1);
      foreach (residual.blocks[k]) results.push_back(residual.blocks[k]);
    endfunction
  endclass

  // PREDICTION CHECK
  // Which of a transmitted telegram's blocks a receiver's results hold, 0 none, 1 live, 2 residual
  function automatic int_q_t recovered_blocks(wmbus_tx tx, block_t results[$]);
    int_q_t found;
    byte_q_t expected;
    bit same;
    for (int b = 0; b < tx.block_total(); b++) begin
      found.push_back(0);
      expected = block_bytes(tx.telegram, b);
      foreach (results[k]) begin
        if (!results[k].crc_good || results[k].block != b || results[k].mode != tx.mode) continue;
        same = (results[k].bytes == expected.size());
        for (int j = 0; j < expected.size() && same; j++)
          if (results[k].data[j] != expected[j]) same = 1'b0;
        if (same && found[b] == 0) found[b] = results[k].source + 1;
      end
    end
    return found;
  endfunction

endpackage
