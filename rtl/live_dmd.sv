// Live demodulator, time-shared over the eight channels with one sample in flight.
module live_dmd
  import girder_pkg::*;
  import dmd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                datapath_hold,
  input  logic                tst_mode,
  input  logic                enable,            // CTRL bit 2
  input  logic [7:0]          channel_enable,

  // Samples from win_wr
  input  logic                dmd_valid,
  input  logic [2:0]          dmd_channel,
  input  logic [7:0]          dmd_i,
  input  logic [7:0]          dmd_q,
  input  logic [INDEX_W-1:0]  dmd_index,

  // SIC request
  output logic                sic_req_valid,
  output logic [2:0]          sic_req_channel,
  output logic                sic_req_mode,
  output logic [4:0]          sic_req_block,
  output logic [4:0]          sic_req_bytes,
  output logic [9:0]          sic_req_record,
  output logic [31:0]         sic_req_start,
  output logic [11:0]         sic_req_start_frac,
  output logic [31:0]         sic_req_end,
  output logic [15:0]         sic_req_rate,
  output logic [15:0]         sic_req_freq,
  output logic [15:0]         sic_req_phase,
  output logic [7:0]          sic_req_amp,

  // Handover of a preempted telegram
  output logic                handover_valid,
  output logic [2:0]          handover_channel,
  output logic [CTX_W-1:0]    handover_ctx,

  // Frame-buffer writer port, writers 0 to 7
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

  localparam int TAU_POS_SHIFT = POS_FRAC - TED_FRAC;

  logic clear;

  assign clear = datapath_hold;

  // INPUT REGISTER
  logic               in_valid;
  logic [2:0]         in_channel;
  logic [7:0]         in_i;
  logic [7:0]         in_q;
  logic [INDEX_W-1:0] in_index;
  logic               start;
  logic               busy;
  logic [7:0]         slot;               // one-hot phase of the sample under way
  logic [2:0]         s_channel;
  logic signed [7:0]  s_i;
  logic signed [7:0]  s_q;

  // Every field from win_wr enters a register of its own before any logic, because the wire across
  // the core leaves no time for the context read select behind it
  logic               sample_valid;
  logic [2:0]         sample_channel;
  logic [7:0]         sample_i;
  logic [7:0]         sample_q;
  logic [INDEX_W-1:0] sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= dmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_channel <= dmd_channel;
    sample_i <= dmd_i;
    sample_q <= dmd_q;
    sample_index <= dmd_index;
  end

  // A sample of the channel under way waits one cycle, until that channel's context is written back
  assign start = in_valid && (!busy || (slot[7] && in_channel != s_channel));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (clear) begin
      in_valid <= 1'b0;
    end else if (sample_valid) begin
      in_valid <= 1'b1;
    end else if (start) begin
      in_valid <= 1'b0;
    end
  end

  // The components' absolute values are taken here, a cycle ahead of the magnitude
  logic [7:0] in_abs_i;
  logic [7:0] in_abs_q;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      in_channel <= sample_channel;
      in_i <= sample_i;
      in_q <= sample_q;
      in_index <= sample_index;
      in_abs_i <= sample_i[7] ? 8'(-sample_i) : sample_i;
      in_abs_q <= sample_q[7] ? 8'(-sample_q) : sample_q;
    end
  end

  // PREVIOUS SAMPLE
  // The channel's previous sample is fetched with the sample, so that the discriminator products can
  // be registered as the sample starts. A sample of the same channel that starts now or is under way
  // has not yet reached its context and is taken directly.
  logic signed [7:0]  in_prev_i;
  logic signed [7:0]  in_prev_q;
  live_ctx_t          ctx_store [CHANNELS];
  live_ctx_t          prev_ctx;

  assign prev_ctx = ctx_store[sample_channel];

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (start && in_channel == sample_channel) begin
        in_prev_i <= in_i;
        in_prev_q <= in_q;
      end else if (busy && s_channel == sample_channel) begin
        in_prev_i <= s_i;
        in_prev_q <= s_q;
      end else begin
        in_prev_i <= prev_ctx.channel.prev_i;
        in_prev_q <= prev_ctx.channel.prev_q;
      end
    end
  end

  // SLOT SEQUENCE
  logic               s_kill;
  logic               s_fresh;
  logic [INDEX_W-1:0] s_index;
  logic [7:0]         ctx_valid;

  logic [7:0] slot_next;

  always_comb begin
    if (clear) begin
      slot_next = '0;
    end else if (start) begin
      slot_next = 8'h01;
    end else begin
      slot_next = {slot[6:0], 1'b0};
    end
  end

  // The slot register itself only starts samples, so it is kept apart from its copies
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot_next;
    end
  end

  assign busy = |slot;

  // PHASE COPIES
  // Every group of phase-enabled registers takes its phase from its own copy of the slot register,
  // because a single phase flag would drive several hundred enables. The copies must stay apart in
  // synthesis, so each is kept.
  localparam int PC_MAG = 0;
  localparam int PC_SEARCH_BASE = 1;
  localparam int PC_DATA_BASE = 2;
  localparam int PC_DISC = 3;
  localparam int PC_STEP = 4;            // five copies, one per field group of the loop
  localparam int PC_S_LOOP = 9;          // six copies
  localparam int PC_D_LOOP = 15;         // six copies
  localparam int PC_X = 21;              // three copies
  localparam int PC_LEVEL = 24;
  localparam int PC_SYNC = 25;
  localparam int PC_TED = 26;
  localparam int PC_DECODE = 27;
  localparam int PC_BLOCK = 28;
  localparam int PC_FRAME = 29;          // two copies
  localparam int PC_LEAD = 31;
  localparam int PC_INDEX = 32;
  localparam int PC_SPAN = 33;
  localparam int PC_DECIDE = 34;         // three copies
  localparam int PC_WRITE = 37;
  localparam int PC_HANDOVER = 38;       // four copies
  localparam int PHASE_COPIES = 42;

  // Phases used by each copy, which has a flop for exactly those phases. A phase read from a copy
  // must be set here, because an unset phase reads as zero. The table is one flat vector, copy 0 in
  // the lowest byte, because Icarus takes no array parameter.
  localparam logic [8*PHASE_COPIES-1:0] PHASE_USE = {
    8'b10000000, 8'b10000000, 8'b10000000, 8'b10000000, 8'b10000000, 8'b01000000,
    8'b01000000, 8'b01000000, 8'b00111000, 8'b01000011, 8'b00011100, 8'b00010000,
    8'b00010000, 8'b01101000, 8'b00001000, 8'b00111100, 8'b00010100, 8'b00111100,
    8'b00000110, 8'b00000110, 8'b00000110, 8'b00000100, 8'b01000100, 8'b00000100,
    8'b00000100, 8'b00000100, 8'b00000100, 8'b01000010, 8'b00100010, 8'b01000010,
    8'b00000010, 8'b00000010, 8'b01000010, 8'b00000011, 8'b00000011, 8'b00000011,
    8'b00000011, 8'b00000011, 8'b00000011, 8'b00000001, 8'b00000001, 8'b00000001
  };

  logic [7:0] phase [PHASE_COPIES];

  for (genvar k = 0; k < PHASE_COPIES; k++) begin : g_phase
    for (genvar j = 0; j < 8; j++) begin : g_bit
      if (PHASE_USE[8*k + j]) begin : g_copy
        logic copy;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            copy <= 1'b0;
          end else begin
            copy <= slot_next[j];
          end
        end

        assign phase[k][j] = copy;
      end else begin : g_none
        assign phase[k][j] = 1'b0;
      end
    end
  end

  // CONTEXT READ ENABLE
  // The sample registers and the context register load on every cycle in which no sample is under
  // way or the last phase runs, so every start loads them. Their enable is then a flop instead of the
  // start condition, and nothing reads them outside the phases of a sample.
  // The enable is kept in copies, one per group of registers.
  localparam int SL_SAMPLE = 0;
  localparam int SL_INDEX = 1;
  localparam int SL_OFFSET = 2;
  localparam int SL_MAG = 3;
  localparam int SL_FRESH = 4;
  localparam int LOAD_COPIES = 5;

  logic                   read_load_next;
  logic [LOAD_COPIES-1:0] sample_load;

  assign read_load_next = clear || (!start && (slot[5:0] == '0));

  for (genvar k = 0; k < LOAD_COPIES; k++) begin : g_sample_load
    logic load;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b1;
      end else begin
        load <= read_load_next;
      end
    end

    assign sample_load[k] = load;
  end

  always_ff @(posedge clk) begin
    if (sample_load[SL_SAMPLE]) begin
      s_channel <= in_channel;
      s_i <= in_i;
      s_q <= in_q;
      s_kill <= !enable || !channel_enable[in_channel];
      s_fresh <= !ctx_valid[in_channel];
    end
    if (sample_load[SL_INDEX]) begin
      s_index <= in_index;
    end
  end

  // CONTEXTS
  // Each channel's context sits behind its own clock gate, written once per sample in phase 7.
  // The sample's context is read into a register as the sample starts.
  live_ctx_t ctx;
  live_ctx_t ctx_next;
  channel_t  cur;
  logic [CHANNELS-1:0] ctx_write;
  logic [CHANNELS-1:0] ctx_clock;

  // The read mux takes its channel select and its load enable from registered copies, one per
  // slice of the context, because a single select would drive every context bit.
  localparam int READ_SLICE = 16;
  localparam int READ_SLICES = (LIVE_CTX_W + READ_SLICE - 1) / READ_SLICE;

  logic [LIVE_CTX_W-1:0] ctx_bits;
  logic [LIVE_CTX_W-1:0] read_bits;
  live_ctx_t             read_ctx;
  logic [2:0]            channel_next;    // in_channel as it will be next cycle

  // The select copies follow in_channel without an enable of their own
  assign channel_next = sample_valid ? sample_channel : in_channel;

  for (genvar k = 0; k < READ_SLICES; k++) begin : g_read
    localparam int LOW = k * READ_SLICE;
    localparam int WIDTH = (LOW + READ_SLICE > LIVE_CTX_W) ? LIVE_CTX_W - LOW : READ_SLICE;

    logic [2:0]          select;
    logic                load;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        select <= channel_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b1;
      end else begin
        load <= read_load_next;
      end
    end

    assign read_bits[LOW +: WIDTH] = ctx_store[select][LOW +: WIDTH];

    always_ff @(posedge clk) begin
      if (load) begin
        ctx_bits[LOW +: WIDTH] <= read_bits[LOW +: WIDTH];
      end
    end
  end

  assign ctx = ctx_bits;
  assign cur = ctx.channel;
  assign read_ctx = read_bits;

  // Each loop's level offset, (plus + minus) / 2, and whether its edge sample stays with the
  // ending chip are taken from the context as it is read
  localparam logic signed [POS_W-1:0] TAIL_HALF = POS_W'((1 << POS_FRAC) - ((63 << POS_FRAC) >> (STEP_FRAC + 1)));

  // The read mux leaves little of the cycle, so each sum is formed in 4-bit pieces. Every piece
  // above the lowest has its own generate and propagate prefixes, and the lowest piece's carry
  // selects the carry into each of them and then their sum bits. The compare is split into a high
  // and a low part. These nets are kept, because ABC otherwise folds them back into one carry chain.
  localparam int SUM_PIECE = 4;
  localparam int SUM_PIECES = LEVEL_W / SUM_PIECE;
  localparam int TAIL_LOW = 10;
  localparam logic signed [POS_W-TAIL_LOW-1:0] TAIL_HIGH_LIMIT = TAIL_HALF[POS_W-1:TAIL_LOW];
  localparam logic [TAIL_LOW-1:0] TAIL_LOW_LIMIT = TAIL_HALF[TAIL_LOW-1:0];

  loop_t [1:0]               read_loop;           // search loop, telegram loop
  logic signed [LEVEL_W-1:0] read_offset [2];
  logic                      read_tail [2];

  assign read_loop[0] = read_ctx.channel.search;
  assign read_loop[1] = read_ctx.channel.data;

  for (genvar k = 0; k < 2; k++) begin : g_offset
    logic [LEVEL_W-1:0]               half;
    logic [LEVEL_W-1:0]               both;
    logic [LEVEL_W-1:0]               sum;
    logic [SUM_PIECE:0]               low_carry;
    (* keep *) logic [SUM_PIECES-1:1] piece_carry;
    (* keep *) logic [SUM_PIECES-2:1] span_generate;    // carry out of pieces 1 to j with no carry in
    (* keep *) logic [SUM_PIECES-2:1] span_propagate;   // the lowest piece's carry passes pieces 1 to j
    (* keep *) logic                  tail_above;
    (* keep *) logic                  tail_equal;
    (* keep *) logic                  tail_low_above;

    assign half = read_loop[k].plus ^ read_loop[k].minus;
    assign both = read_loop[k].plus & read_loop[k].minus;

    // Lowest piece
    assign low_carry[0] = 1'b0;

    for (genvar i = 0; i < SUM_PIECE; i++) begin : g_low
      assign low_carry[i+1] = both[i] | (half[i] & low_carry[i]);
      assign sum[i] = half[i] ^ low_carry[i];
    end

    assign piece_carry[1] = low_carry[SUM_PIECE];

    // Upper pieces
    for (genvar j = 1; j < SUM_PIECES; j++) begin : g_piece
      localparam int BASE = j * SUM_PIECE;
      localparam int TOP = (j == SUM_PIECES - 1) ? SUM_PIECE - 1 : SUM_PIECE;

      (* keep *) logic [TOP:1] carry_generate;    // carry into bit t of the piece with no carry in
      (* keep *) logic [TOP:1] carry_propagate;   // the carry in reaches bit t

      assign carry_generate[1] = both[BASE];
      assign carry_propagate[1] = half[BASE];

      for (genvar t = 2; t <= TOP; t++) begin : g_prefix
        assign carry_generate[t] = both[BASE+t-1] | (half[BASE+t-1] & carry_generate[t-1]);
        assign carry_propagate[t] = half[BASE+t-1] & carry_propagate[t-1];
      end

      assign sum[BASE] = half[BASE] ^ piece_carry[j];

      for (genvar t = 1; t < SUM_PIECE; t++) begin : g_sum
        assign sum[BASE+t] = half[BASE+t] ^ (carry_generate[t] | (carry_propagate[t] & piece_carry[j]));
      end

      if (j < SUM_PIECES - 1) begin : g_span
        if (j == 1) begin : g_first
          assign span_generate[j] = carry_generate[SUM_PIECE];
          assign span_propagate[j] = carry_propagate[SUM_PIECE];
        end else begin : g_next
          assign span_generate[j] = carry_generate[SUM_PIECE] | (carry_propagate[SUM_PIECE] & span_generate[j-1]);
          assign span_propagate[j] = carry_propagate[SUM_PIECE] & span_propagate[j-1];
        end
        assign piece_carry[j+1] = span_generate[j] | (span_propagate[j] & piece_carry[1]);
      end
    end

    assign read_offset[k] = $signed(sum) >>> 1;

    assign tail_above = $signed(read_loop[k].pos[POS_W-1:TAIL_LOW]) > TAIL_HIGH_LIMIT;
    assign tail_equal = read_loop[k].pos[POS_W-1:TAIL_LOW] == TAIL_HIGH_LIMIT;
    assign tail_low_above = read_loop[k].pos[TAIL_LOW-1:0] > TAIL_LOW_LIMIT;
    assign read_tail[k] = tail_above | (tail_equal & tail_low_above);
  end

  logic signed [LEVEL_W-1:0] search_offset;
  logic signed [LEVEL_W-1:0] data_offset;
  logic                      r_search_tail;
  logic                      r_data_tail;

  always_ff @(posedge clk) begin
    if (sample_load[SL_OFFSET]) begin
      search_offset <= read_offset[0];
      data_offset <= read_offset[1];
      r_search_tail <= read_tail[0];
      r_data_tail <= read_tail[1];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_context
    assign ctx_write[c] = phase[PC_WRITE][7] && (s_channel == 3'(c));

    clock_gate u_gate (
      .clk      (clk),
      .enable   (ctx_write[c]),
      .tst_mode (tst_mode),
      .gclk     (ctx_clock[c])
    );

    live_ctx_t store;

    always_ff @(posedge ctx_clock[c]) begin
      store <= ctx_next;
    end

    assign ctx_store[c] = store;
  end

  // PHASE 0: magnitude and products
  // The sample's magnitude is formed before the start and loads with the sample registers
  logic [MAG_W-1:0]        magnitude;
  logic signed [MAG_W+1:0] mag_step;
  logic [MAG_W-1:0]        r_mag;
  logic [MAG_W-1:0]        s_magnitude;       // its lowest bit is always zero
  logic signed [DISC_W-1:0] disc;

  dmd_mag #(
    .ABS_IN (1'b1)
  ) u_mag (
    .sample_i  (in_abs_i),
    .sample_q  (in_abs_q),
    .magnitude (magnitude)
  );

  always_ff @(posedge clk) begin
    if (sample_load[SL_MAG]) begin
      s_magnitude <= magnitude;
    end
  end

  // The block's magnitude sum and count with this sample, for phase 7. The context and the sample
  // hold still from phase 0 to 7, so these registers load on every cycle and are settled by then.
  logic [MAG_SUM_W-1:0]   r_mag_sum_next;
  logic [MAG_COUNT_W-1:0] r_mag_count;

  always_ff @(posedge clk) begin
    r_mag_sum_next <= cur.tel.mag_sum + MAG_SUM_W'(s_magnitude[MAG_W-1:1]);
    r_mag_count <= MAG_COUNT_W'(s_index[EDGE_INDEX_W-1:0] - ctx.writes.stamp_index) + 1'b1;
  end

  assign mag_step = ($signed({2'b00, s_magnitude}) - $signed({2'b00, cur.mag})) >>> MAG_SHIFT;

  always_ff @(posedge clk) begin
    if (phase[PC_MAG][0]) begin
      r_mag <= MAG_W'($signed({2'b00, cur.mag}) + mag_step);
    end
  end

  // The products load with the sample registers and the discriminator in phase 0, where it holds
  // through both loop steps.
  dmd_disc #(
    .DISC_STAGE (1'b1)
  ) u_disc (
    .clk     (clk),
    .advance (sample_load[SL_MAG] || phase[PC_DISC][0]),
    .sample_i(in_i),
    .sample_q(in_q),
    .prev_i  (in_prev_i),
    .prev_q  (in_prev_q),
    .disc    (disc)
  );

  // CHIP DECISION
  // The metric of a loop is acc*4 - count*offset, plus disc*4 - offset when the edge sample stays
  // with the ending chip. All but the discriminator term is formed in phase 0 from the context as a
  // carry-save pair, so that phase 0 holds no carry chain and phase 1 one adder behind the
  // discriminator register. Every form agrees modulo 2^METRIC_W.
  localparam int METRIC_W = ACC_W + LEVEL_FRAC + 2;

  typedef struct packed {
    logic [METRIC_W-1:0] sum;
    logic [METRIC_W-1:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [METRIC_W-1:0] a,
                                           input logic [METRIC_W-1:0] b,
                                           input logic [METRIC_W-1:0] c);
    compress.sum = a ^ b ^ c;
    compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Each subtracted term is inverted, and the four ones that complete the negations come in as a constant
  function automatic carry_save_t metric_base(input logic signed [ACC_W-1:0] acc,
                                              input logic [2:0] count,
                                              input logic signed [LEVEL_W-1:0] offset,
                                              input logic tail);
    logic [METRIC_W-1:0] scaled;
    logic [METRIC_W-1:0] offset_one;
    logic [METRIC_W-1:0] offset_two;
    logic [METRIC_W-1:0] offset_four;
    logic [METRIC_W-1:0] offset_tail;
    carry_save_t         first;
    carry_save_t         second;
    carry_save_t         third;
    scaled = METRIC_W'(acc) <<< LEVEL_FRAC;
    offset_one = count[0] ? ~METRIC_W'(offset) : '1;
    offset_two = count[1] ? ~(METRIC_W'(offset) <<< 1) : '1;
    offset_four = count[2] ? ~(METRIC_W'(offset) <<< 2) : '1;
    offset_tail = tail ? ~METRIC_W'(offset) : '1;
    first = compress(scaled, offset_one, offset_two);
    second = compress(offset_four, offset_tail, METRIC_W'(4));
    third = compress(first.sum, first.carry, second.sum);
    metric_base = compress(third.sum, third.carry, second.carry);
  endfunction

  carry_save_t                r_search_base;
  carry_save_t                r_data_base;
  carry_save_t                search_total;
  carry_save_t                data_total;
  logic signed [METRIC_W-1:0] data_metric;
  logic                       search_value;
  logic                       r_data_value;

  always_ff @(posedge clk) begin
    if (phase[PC_SEARCH_BASE][0]) begin
      r_search_base <= metric_base(cur.search.acc, cur.search.count, search_offset, r_search_tail);
    end
    if (phase[PC_DATA_BASE][0]) begin
      r_data_base <= metric_base(cur.data.acc, cur.data.count, data_offset, r_data_tail);
    end
  end

  // The search decision feeds the step in the same phase, so its sign is formed as a carry-select
  // sum of three 7-bit pieces. The two upper pieces are added for a carry in of 0 and of 1, and the
  // carry from below selects one. The carries and the selected bits are kept as nets, because
  // ABC otherwise folds the selects back into one carry chain.
  localparam int PIECE = 7;

  logic [PIECE:0]   search_low;
  logic [PIECE:0]   search_middle;
  logic [PIECE:0]   search_middle_carry;
  logic [PIECE-1:0] search_high;
  logic [PIECE-1:0] search_high_carry;
  logic             search_sign;
  (* keep *) logic  search_low_out;
  (* keep *) logic  search_middle_out;
  (* keep *) logic  search_middle_zero;
  (* keep *) logic  search_middle_one;
  (* keep *) logic  search_high_zero;
  (* keep *) logic  search_high_one;

  assign search_total = compress(r_search_base.sum, r_search_base.carry,
                                 r_search_tail ? (METRIC_W'(disc) <<< LEVEL_FRAC) : '0);
  assign data_total = compress(r_data_base.sum, r_data_base.carry,
                               r_data_tail ? (METRIC_W'(disc) <<< LEVEL_FRAC) : '0);

  assign search_low = (PIECE + 1)'(search_total.sum[PIECE-1:0]) + (PIECE + 1)'(search_total.carry[PIECE-1:0]);
  assign search_middle = (PIECE + 1)'(search_total.sum[2*PIECE-1:PIECE])
                       + (PIECE + 1)'(search_total.carry[2*PIECE-1:PIECE]);
  assign search_middle_carry = (PIECE + 1)'(search_total.sum[2*PIECE-1:PIECE])
                             + (PIECE + 1)'(search_total.carry[2*PIECE-1:PIECE]) + 1'b1;
  assign search_high = search_total.sum[METRIC_W-1:2*PIECE] + search_total.carry[METRIC_W-1:2*PIECE];
  assign search_high_carry = search_total.sum[METRIC_W-1:2*PIECE] + search_total.carry[METRIC_W-1:2*PIECE] + 1'b1;

  assign search_low_out = search_low[PIECE];
  assign search_middle_zero = search_middle[PIECE];
  assign search_middle_one = search_middle_carry[PIECE];
  assign search_high_zero = search_high[PIECE-1];
  assign search_high_one = search_high_carry[PIECE-1];
  assign search_middle_out = (search_low_out & search_middle_one) | (!search_low_out & search_middle_zero);
  assign search_sign = (search_middle_out & search_high_one) | (!search_middle_out & search_high_zero);
  assign search_value = !search_sign;

  assign data_metric = data_total.sum + data_total.carry;

  always_ff @(posedge clk) begin
    if (phase[PC_DISC][1]) begin
      r_data_value <= !data_metric[METRIC_W-1];
    end
  end

  // PHASE 1 AND 2: one loop step, for the search loop and then the telegram loop
  loop_t                     step_in;        // the loop under way
  loop_t                     step_loop;
  logic                      step_chip_valid;
  logic                      step_chip_value;
  logic                      step_chip_sample;
  logic signed [POS_W-1:0]   step_chip_edge;
  logic                      step_level_valid;
  logic signed [ACC_W-1:0]   step_level_sum;
  logic [2:0]                step_level_count;
  logic                      step_ted_valid;
  logic signed [ACC_W-1:0]   step_ted_sum;
  logic signed [LEAD_W-1:0]  step_ted_lead;
  logic signed [LEVEL_W-1:0] step_ted_offset;

  // Both loops see the same samples, so only the search loop's copy of the sample history is kept.
  // The loop under way is registered first, so that the loop selection is not in the step's path.
  loop_t step_next;

  always_comb begin
    step_next = cur.data;
    step_next.hist1 = cur.search.hist1;
    step_next.hist2 = cur.search.hist2;
  end

  always_ff @(posedge clk) begin
    if (phase[PC_STEP][0]) begin
      step_in.pos <= cur.search.pos;
      step_in.period <= cur.search.period;
    end
    if (phase[PC_STEP][1]) begin
      step_in.pos <= step_next.pos;
      step_in.period <= step_next.period;
    end
    if (phase[PC_STEP + 1][0]) begin
      step_in.acc <= cur.search.acc;
      step_in.count <= cur.search.count;
      step_in.lead_part <= cur.search.lead_part;
    end
    if (phase[PC_STEP + 1][1]) begin
      step_in.acc <= step_next.acc;
      step_in.count <= step_next.count;
      step_in.lead_part <= step_next.lead_part;
    end
    if (phase[PC_STEP + 2][0]) begin
      step_in.lead_in <= cur.search.lead_in;
      step_in.hist1 <= cur.search.hist1;
      step_in.hist2 <= cur.search.hist2;
    end
    if (phase[PC_STEP + 2][1]) begin
      step_in.lead_in <= step_next.lead_in;
      step_in.hist1 <= step_next.hist1;
      step_in.hist2 <= step_next.hist2;
    end
    if (phase[PC_STEP + 3][0]) begin
      step_in.edge_sum <= cur.search.edge_sum;
      step_in.edge_need <= cur.search.edge_need;
      step_in.lead_off <= cur.search.lead_off;
      step_in.lead_valid <= cur.search.lead_valid;
      step_in.last <= cur.search.last;
    end
    if (phase[PC_STEP + 3][1]) begin
      step_in.edge_sum <= step_next.edge_sum;
      step_in.edge_need <= step_next.edge_need;
      step_in.lead_off <= step_next.lead_off;
      step_in.lead_valid <= step_next.lead_valid;
      step_in.last <= step_next.last;
    end
    if (phase[PC_STEP + 4][0]) begin
      step_in.plus <= cur.search.plus;
      step_in.minus <= cur.search.minus;
    end
    if (phase[PC_STEP + 4][1]) begin
      step_in.plus <= step_next.plus;
      step_in.minus <= step_next.minus;
    end
  end

  // Both loops share the search loop's sample history, so the sum of its two samples is formed
  // once in phase 0 and holds through both steps
  logic signed [ACC_W-1:0] r_history_pair;

  always_ff @(posedge clk) begin
    r_history_pair <= ACC_W'(cur.search.hist1) + ACC_W'(cur.search.hist2);
  end

  dmd_timing #(
    .VALUE_IN   (1'b1),
    .HISTORY_IN (1'b1)
  ) u_step (
    .loop_in        (step_in),
    .pair           (1'b0),
    .correct_pos    ('0),
    .correct_period ('0),
    .correct_lead   ('0),
    .disc0          (disc),
    .disc1          ('0),
    .value_in       (r_data_value),
    .history_in     (r_history_pair),
    .loop_out       (step_loop),
    .chip_valid     (step_chip_valid),
    .chip_value     (step_chip_value),
    .chip_sample    (step_chip_sample),
    .chip_edge      (step_chip_edge),
    .level_valid    (step_level_valid),
    .level_sum      (step_level_sum),
    .level_count    (step_level_count),
    .ted_valid      (step_ted_valid),
    .ted_sum        (step_ted_sum),
    .ted_lead       (step_ted_lead),
    .ted_offset     (step_ted_offset)
  );

  // The step takes the telegram loop's registered decision only. The search step's results that
  // depend on its decision are formed here for both decisions, so that the late search decision
  // drives only a select ahead of each register.
  logic                  search_ted_ready;
  (* keep *) logic       search_ted_plus;
  (* keep *) logic       search_ted_minus;
  logic                  search_ted_valid;
  logic [1:0]            search_last;

  assign search_ted_ready = step_chip_valid && step_in.lead_valid && (step_in.edge_need == 2'd0)
                          && (step_in.last != 2'd0);
  assign search_ted_plus = search_ted_ready && (step_in.last != 2'd1);
  assign search_ted_minus = search_ted_ready && (step_in.last != 2'd2);
  assign search_ted_valid = (search_value & search_ted_plus) | (!search_value & search_ted_minus);
  assign search_last = step_chip_valid ? {!search_value, search_value} : step_in.last;

  loop_t                     r_s_loop;
  logic                      r_s_chip_valid;
  logic                      r_s_chip_value;
  logic signed [POS_W-1:0]   r_s_edge;
  loop_t                     r_d_loop;
  logic                      r_d_chip_valid;
  logic                      r_d_chip_value;
  logic signed [POS_W-1:0]   r_d_edge;
  logic                      r_x_chip_value;   // the last step's results for the level and error units
  logic                      r_x_level_valid;
  logic signed [ACC_W-1:0]   r_x_level_sum;
  logic [2:0]                r_x_level_count;
  logic                      r_x_ted_valid;
  logic signed [LEAD_W-1:0]  r_x_ted_lead;
  logic signed [LEVEL_W-1:0] level_plus;
  logic signed [LEVEL_W-1:0] level_minus;
  logic                      s_level_valid;    // the loop's level update under way
  logic                      s_level_value;
  logic                      d_level_valid;
  logic                      d_level_value;
  logic signed [TAU_W-1:0]   r_s_tau;
  logic                      r_s_tau_valid;
  logic signed [TAU_W-1:0]   r_d_tau;
  logic signed [POS_W-1:0]   s_lead_fix;
  logic signed [POS_W-1:0]   s_rate_fix;
  logic signed [POS_W-1:0]   s_pos_fixed;
  logic [PERIOD_W-1:0]       s_period_fixed;
  logic signed [POS_W-1:0]   d_lead_fix;
  logic signed [POS_W-1:0]   d_rate_fix;
  logic signed [POS_W-1:0]   d_pos_fixed;
  logic [PERIOD_W-1:0]       d_period_fixed;
  logic signed [POS_W-1:0]   s_edge_fixed;
  logic                      rate_take;        // the search period is replaced by the rate estimate
  logic [PERIOD_W-1:0]       rate_period;
  logic                      r_rate_take;
  logic [PERIOD_W-1:0]       r_rate_period;
  logic signed [POS_W-1:0]   r_rate_base;      // the next edge before its rate correction, less the period

  always_ff @(posedge clk) begin
    if (phase[PC_S_LOOP][1]) begin
      r_s_loop.pos <= step_loop.pos;
      r_s_loop.period <= step_loop.period;
    end
    if (phase[PC_S_LOOP + 1][1]) begin
      r_s_loop.acc <= step_loop.acc;
      r_s_loop.count <= step_loop.count;
      r_s_loop.lead_part <= step_loop.lead_part;
    end
    if (phase[PC_S_LOOP + 2][1]) begin
      r_s_loop.lead_in <= step_loop.lead_in;
      r_s_loop.hist1 <= step_loop.hist1;
      r_s_loop.hist2 <= step_loop.hist2;
    end
    if (phase[PC_S_LOOP + 3][1]) begin
      r_s_loop.edge_sum <= step_loop.edge_sum;
      r_s_loop.edge_need <= step_loop.edge_need;
      r_s_loop.lead_off <= step_loop.lead_off;
      r_s_loop.lead_valid <= step_loop.lead_valid;
      r_s_loop.last <= search_last;
    end
    if (phase[PC_S_LOOP + 4][1]) begin
      r_s_loop.plus <= step_loop.plus;
      r_s_loop.minus <= step_loop.minus;
    end
    if (phase[PC_S_LOOP + 5][1]) begin
      r_s_chip_valid <= step_chip_valid;
      r_s_chip_value <= search_value;
      r_s_edge <= step_chip_edge;
    end
    if (phase[PC_D_LOOP][2]) begin
      r_d_loop.pos <= step_loop.pos;
      r_d_loop.period <= step_loop.period;
    end
    if (phase[PC_D_LOOP + 1][2]) begin
      r_d_loop.acc <= step_loop.acc;
      r_d_loop.count <= step_loop.count;
      r_d_loop.lead_part <= step_loop.lead_part;
    end
    if (phase[PC_D_LOOP + 2][2]) begin
      r_d_loop.lead_in <= step_loop.lead_in;
      r_d_loop.hist1 <= step_loop.hist1;
      r_d_loop.hist2 <= step_loop.hist2;
    end
    if (phase[PC_D_LOOP + 3][2]) begin
      r_d_loop.edge_sum <= step_loop.edge_sum;
      r_d_loop.edge_need <= step_loop.edge_need;
      r_d_loop.lead_off <= step_loop.lead_off;
      r_d_loop.lead_valid <= step_loop.lead_valid;
      r_d_loop.last <= step_loop.last;
    end
    if (phase[PC_D_LOOP + 4][2]) begin
      r_d_loop.plus <= step_loop.plus;
      r_d_loop.minus <= step_loop.minus;
    end
    if (phase[PC_D_LOOP + 5][2]) begin
      r_d_chip_valid <= step_chip_valid;
      r_d_chip_value <= step_chip_value;
      r_d_edge <= step_chip_edge;
    end
    if (phase[PC_X][2]) begin
      r_x_chip_value <= step_chip_value;
    end
    if (phase[PC_X][1]) begin
      r_x_chip_value <= search_value;
    end
    if (phase[PC_X][1] || phase[PC_X][2]) begin
      r_x_level_valid <= step_level_valid;
      r_x_level_sum <= step_level_sum;
      r_x_level_count <= step_level_count;
    end
    if (phase[PC_X + 1][2]) begin
      r_x_ted_valid <= step_ted_valid;
    end
    if (phase[PC_X + 1][1]) begin
      r_x_ted_valid <= search_ted_valid;
    end
    if (phase[PC_X + 1][1] || phase[PC_X + 1][2]) begin
      r_x_ted_lead <= step_ted_lead;
    end
    if (phase[PC_S_LOOP + 4][5] && s_level_valid && s_level_value) begin
      r_s_loop.plus <= level_plus;
    end
    if (phase[PC_S_LOOP + 4][5] && s_level_valid && !s_level_value) begin
      r_s_loop.minus <= level_minus;
    end
    if (phase[PC_D_LOOP + 4][6] && d_level_valid && d_level_value) begin
      r_d_loop.plus <= level_plus;
    end
    if (phase[PC_D_LOOP + 4][6] && d_level_valid && !d_level_value) begin
      r_d_loop.minus <= level_minus;
    end
    if (phase[PC_S_LOOP][6]) begin
      r_s_loop.pos <= s_pos_fixed;
      r_s_loop.period <= s_period_fixed;
    end
    if (phase[PC_S_LOOP + 3][6]) begin
      r_s_loop.lead_off <= r_s_loop.lead_off - LEAD_W'(r_s_tau >>> SEARCH_KP_SHIFT);
    end
    if (phase[PC_S_LOOP + 5][6]) begin
      r_s_edge <= s_edge_fixed;
      r_rate_take <= rate_take;
      r_rate_period <= rate_period;
      r_rate_base <= r_s_loop.pos - s_lead_fix - $signed({1'b0, r_s_loop.period});
    end
  end

  // The telegram loop's correction is applied as the context is written back
  loop_t r_d_fixed;

  always_comb begin
    r_d_fixed = r_d_loop;
    r_d_fixed.pos = d_pos_fixed;
    r_d_fixed.period = d_period_fixed;
    r_d_fixed.lead_off = r_d_loop.lead_off - LEAD_W'(r_d_tau >>> DATA_KP_SHIFT);
  end

  // PHASE 2 TO 5: levels, sync search and the timing-error stages
  logic [SEARCH_CHIPS-1:0] history;
  logic                    candidate;
  logic [SEARCH_CHIPS-1:0] r_history;
  logic                    r_candidate;

  // The level unit takes the search loop's chip in phase 2 and the telegram loop's in phase 3, and
  // returns each updated level three phases later. Only the level that was updated is written back,
  // because the other output passes the level of the loop in the unit's last stage.

  always_ff @(posedge clk) begin
    if (phase[PC_LEVEL][2]) begin
      s_level_valid <= r_x_level_valid;
      s_level_value <= r_x_chip_value;
    end
    if (phase[PC_LEVEL][3]) begin
      d_level_valid <= r_x_level_valid;
      d_level_value <= r_x_chip_value;
    end
  end

  dmd_level #(
    .STEP_STAGE (1'b1),
    .MEAN_STAGE (1'b1)
  ) u_level (
    .clk       (clk),
    .advance   (phase[PC_LEVEL][2] || phase[PC_LEVEL][3] || phase[PC_LEVEL][4] || phase[PC_LEVEL][5]),
    .valid     (r_x_level_valid),
    .value     (r_x_chip_value),
    .sum       (r_x_level_sum),
    .count     (r_x_level_count),
    .plus_in   (phase[PC_SYNC][4] ? r_s_loop.plus : r_d_loop.plus),
    .minus_in  (phase[PC_SYNC][4] ? r_s_loop.minus : r_d_loop.minus),
    .plus_out  (level_plus),
    .minus_out (level_minus)
  );

  dmd_sync u_sync (
    .history_in  (cur.history),
    .chip_valid  (r_s_chip_valid),
    .chip_value  (r_s_chip_value),
    .magnitude   (r_mag),
    .history_out (history),
    .candidate   (candidate)
  );

  always_ff @(posedge clk) begin
    if (phase[PC_SYNC][2]) begin
      r_history <= history;
      r_candidate <= candidate;
    end
  end

  // The search loop's error is formed in phases 2 to 5, the telegram loop's in 3 to 6.
  // Both signs of the error numerator and the level's reciprocal come from the context and the
  // magnitude, so they are registered in phase 1 for the search loop and in phase 2 for the
  // telegram loop, and the error unit starts its product at once.
  logic                     tau_valid;
  logic signed [TAU_W-1:0]  tau;
  logic signed [ACC_W:0]    r_ted_plus;
  logic signed [ACC_W:0]    r_ted_minus;
  logic [8:0]               r_ted_reciprocal;
  loop_t                    ted_loop;
  logic signed [LEVEL_W-1:0] ted_offset;

  assign ted_loop = phase[PC_X + 2][1] ? cur.search : cur.data;
  assign ted_offset = phase[PC_X + 2][1] ? search_offset : data_offset;

  always_ff @(posedge clk) begin
    if (phase[PC_X + 2][1] || phase[PC_X + 2][2]) begin
      r_ted_plus <= (ACC_W + 1)'(ted_loop.edge_sum) - (ACC_W + 1)'(ted_offset);
      r_ted_minus <= (ACC_W + 1)'(ted_offset) - (ACC_W + 1)'(ted_loop.edge_sum);
      r_ted_reciprocal <= ted_reciprocal(phase[PC_X + 2][2] && cur.tel.mode, r_mag);
    end
  end

  dmd_ted #(
    .OPERANDS_IN (1'b1)
  ) u_ted (
    .clk       (clk),
    .advance   (phase[PC_TED][2] || phase[PC_TED][3] || phase[PC_TED][4] || phase[PC_TED][5]),
    .mode      (phase[PC_TED][3] && cur.tel.mode),
    .valid     (r_x_ted_valid),
    .value     (r_x_chip_value),
    .late_value (4'b0000),
    .late_keep (1'b0),
    .edge_sum  ('0),
    .lead_off  (r_x_ted_lead),
    .offset    ('0),
    .magnitude (r_mag),
    .plus_in   (r_ted_plus),
    .minus_in  (r_ted_minus),
    .reciprocal_in (r_ted_reciprocal),
    .tau_valid (tau_valid),
    .tau       (tau)
  );

  // PHASE 3: chip decoding
  logic [1:0]              dec_state;
  logic                    dec_mode;
  logic [15:0]             dec_bits;
  logic [4:0]              dec_count;
  logic                    dec_mode_c;
  logic                    dec_mode_t;
  logic                    dec_byte_valid;
  logic [7:0]              dec_byte;
  logic                    dec_code_error;
  logic [1:0]              r_dec_state;
  logic                    r_dec_mode;
  logic [15:0]             r_dec_bits;
  logic [4:0]              r_dec_count;
  logic                    r_dec_mode_c;
  logic                    r_dec_mode_t;
  logic                    r_dec_byte_valid;
  logic [7:0]              r_dec_byte;
  logic                    r_dec_code_error;

  dmd_decode u_decode (
    .state_in      (cur.tel.state),
    .mode_in       (cur.tel.mode),
    .bits_in       (cur.tel.bits),
    .bit_count_in  (cur.tel.bit_count),
    .chip_valid    (r_d_chip_valid),
    .chip_value    (r_d_chip_value),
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

  // Block size and last block from the context, ahead of the framing in phase 4
  logic [4:0]  r_size;
  logic        r_last;
  logic [15:0] r_crc;

  always_ff @(posedge clk) begin
    if (phase[PC_BLOCK][3]) begin
      r_crc <= cur.tel.crc;
      r_size <= block_bytes(cur.tel.l_field, cur.tel.block);
      r_last <= (cur.tel.block + 5'd1) >= cur.tel.blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PC_BLOCK][5]) begin
      r_s_tau <= tau_valid ? tau : '0;
      r_s_tau_valid <= tau_valid;
    end
    if (phase[PC_BLOCK][6]) begin
      r_d_tau <= tau_valid ? tau : '0;
    end
    if (phase[PC_DECODE][3]) begin
      r_dec_state <= dec_state;
      r_dec_mode <= dec_mode;
      r_dec_bits <= dec_bits;
      r_dec_count <= dec_count;
      r_dec_mode_c <= dec_mode_c;
      r_dec_mode_t <= dec_mode_t;
      r_dec_byte_valid <= dec_byte_valid;
      r_dec_byte <= dec_byte;
      r_dec_code_error <= dec_code_error;
    end
  end

  // PHASE 6 AND 7: loop corrections
  assign s_lead_fix = (POS_W'(r_s_tau) <<< TAU_POS_SHIFT) >>> SEARCH_KP_SHIFT;
  assign s_rate_fix = (POS_W'(r_s_tau) <<< TAU_POS_SHIFT) >>> SEARCH_KI_SHIFT;
  assign d_lead_fix = (POS_W'(r_d_tau) <<< TAU_POS_SHIFT) >>> DATA_KP_SHIFT;
  assign d_rate_fix = (POS_W'(r_d_tau) <<< TAU_POS_SHIFT) >>> DATA_KI_SHIFT;

  function automatic logic [PERIOD_W-1:0] clamp_period(input logic [PERIOD_W-1:0] period,
                                                       input logic signed [POS_W-1:0] fix);
    logic signed [PERIOD_W+1:0] wide;
    wide = $signed({2'b00, period}) - (PERIOD_W + 2)'(fix);
    if (wide > $signed({2'b00, PERIOD_MAX})) begin
      clamp_period = PERIOD_MAX;
    end else if (wide < $signed({2'b00, PERIOD_MIN})) begin
      clamp_period = PERIOD_MIN;
    end else begin
      clamp_period = wide[PERIOD_W-1:0];
    end
  endfunction

  assign s_period_fixed = clamp_period(r_s_loop.period, s_rate_fix);
  assign d_period_fixed = clamp_period(r_d_loop.period, d_rate_fix);
  // The next edge takes the unclamped rate correction, which differs only while the period is at a limit
  assign s_pos_fixed = r_s_loop.pos - s_lead_fix - s_rate_fix;
  assign d_pos_fixed = r_d_loop.pos - d_lead_fix - d_rate_fix;
  assign s_edge_fixed = r_s_edge - s_lead_fix;

  // SEARCH RATE ESTIMATE
  // At a chip-rate limit the proportional path holds the search loop about half a chip behind the
  // preamble's edges, so the loop slips chips and its integrator does not pull the period in before
  // the sync. While no telegram is framed, the period is therefore replaced by half the time between
  // two measured edges into the same chip value, two chips apart, whenever that estimate and the one
  // before it both lie 1/16 of nominal or more from the period and within 1/16 of each other. A
  // single estimate early in the preamble can be 6% off, and the pair keeps it from moving a loop
  // that would pull in alone. The measured edge is the loop's leading edge less its
  // error, so the estimate holds while the loop is still off in phase. The first three edges after
  // the squelch opens are skipped while the magnitude settles, and an error beyond 1.5 samples or an
  // estimate outside the period's range takes nothing.
  localparam logic signed [TAU_W-1:0] RATE_CONFIDENT = TAU_W'(384);
  localparam logic [PERIOD_W-1:0] RATE_STALE = PERIOD_W'(1 << (POS_FRAC - 2));

  logic signed [POS_W:0]        edge_back;       // the decided chip's leading edge, before its error
  logic [RATE_MARK_W-1:0]       r_edge_estimate;
  logic [RATE_MARK_W-1:0]       edge_measured;
  logic signed [RATE_MARK_W-1:0] edge_spacing;
  logic signed [RATE_MARK_W+7:0] rate_wide;
  logic                         rate_confident;
  logic                         rate_in_range;

  assign edge_back = $signed({cur.search.pos[POS_W-1], cur.search.pos}) - $signed({2'b00, cur.search.period});

  // The context and the index hold still through the slot, so this register settles in phase 0
  always_ff @(posedge clk) begin
    r_edge_estimate <= {s_index[4:0], 8'd0} + RATE_MARK_W'(edge_back >>> (POS_FRAC - TED_FRAC));
  end

  assign edge_measured = r_edge_estimate - RATE_MARK_W'(r_s_tau);
  assign edge_spacing = $signed(edge_measured - ctx.rate.mark);
  assign rate_wide = (RATE_MARK_W + 8)'(edge_spacing) <<< (POS_FRAC - TED_FRAC - 1);
  assign rate_confident = r_s_tau_valid && (r_s_tau < RATE_CONFIDENT) && (r_s_tau > -RATE_CONFIDENT);
  assign rate_in_range = (rate_wide >= $signed({2'b00, PERIOD_MIN})) && (rate_wide <= $signed({2'b00, PERIOD_MAX}));
  assign rate_take = ctx.rate.held && (ctx.rate.chips == 2'd1) && r_s_chip_valid
                   && rate_confident && (r_s_chip_value == ctx.rate.value) && rate_in_range;
  assign rate_period = rate_wide[PERIOD_W-1:0];

  // The estimate is registered in phase 6 and taken as the context is written back in phase 7,
  // because the compare behind rate_take is too deep to reach the context store in the cycle after r_s_tau.
  // Its distance from the corrected period is compared in phase 7 for the same reason.
  logic signed [PERIOD_W:0] rate_change;
  logic signed [PERIOD_W:0] rate_step;
  logic                     rate_far;
  logic                     rate_agree;
  logic                     rate_use;

  assign rate_change = $signed({1'b0, r_rate_period}) - $signed({1'b0, r_s_loop.period});
  assign rate_step = $signed({1'b0, r_rate_period}) - $signed({1'b0, ctx.rate.estimate, 7'd0});
  assign rate_far = (rate_change >= $signed({1'b0, RATE_STALE})) || (rate_change <= -$signed({1'b0, RATE_STALE}));
  assign rate_agree = ctx.rate.estimated && (rate_step < $signed({1'b0, RATE_STALE})) && (rate_step > -$signed({1'b0, RATE_STALE}));
  // No replacement on the chip at which the compare matches, so a new telegram loop takes the
  // search loop as it decided the sync.
  assign rate_use = r_rate_take && rate_far && rate_agree && (cur.tel.state == TEL_IDLE) && !r_candidate;

  loop_t search_next;

  logic search_quiet;

  assign search_quiet = r_mag < MAG_W'(SQUELCH << MAG_FRAC);

  // SEARCH PHASE RETRY
  // Half a chip off a 0101 preamble every chip holds two samples of each value, and a frequency
  // offset gives every chip's sum the same sign. No edge is then seen to correct the loop, so after
  // SEARCH_RETRY_CHIPS alike chips with no telegram framed its next edge moves half a period later.
  // The sync 0x5543D with one chip wrong holds at most six alike chips in a row (a wrong chip beside
  // its run of four 0s or four 1s joins the chip beyond), so seven alike chips lie in no window that
  // the compare accepts, and the retry never acts inside a sync nor on the chip at which it matches.
  logic search_alike;
  logic search_retry;

  assign search_alike = cur.search.last == (r_s_chip_value ? 2'd1 : 2'd2);
  assign search_retry = r_s_chip_valid && search_alike && (ctx.search_alike == 3'(SEARCH_RETRY_CHIPS - 2))
                      && (cur.tel.state == TEL_IDLE) && !search_quiet;

  always_comb begin
    search_next = r_s_loop;
    if (rate_use) begin
      search_next.pos = r_rate_base + $signed({1'b0, r_rate_period});
      search_next.period = r_rate_period;
    end else if (search_retry) begin
      search_next.pos = r_s_loop.pos + $signed({2'b00, r_s_loop.period[PERIOD_W-1:1]});
      search_next.lead_valid = 1'b0;
    end
  end

  // PHASE 4: framing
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
    .block_in        (cur.tel.block),
    .blocks_in       (cur.tel.blocks),
    .l_field_in      (cur.tel.l_field),
    .byte_count_in   (cur.tel.byte_count),
    .crc_in          (r_crc),
    .crc_high_ok_in  (cur.tel.crc_high_ok),
    .block_error_in  (cur.tel.block_error),
    .size_in         (r_size),
    .last_in         (r_last),
    .byte_valid      (r_dec_byte_valid),
    .byte_value      (r_dec_byte),
    .code_error      (r_dec_code_error),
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

  logic [4:0]  r_fr_block;
  logic [4:0]  r_fr_blocks;
  logic [7:0]  r_fr_l_field;
  logic [4:0]  r_fr_byte_count;
  logic [15:0] r_fr_crc;
  logic        r_fr_crc_high_ok;
  logic        r_fr_block_error;
  logic        r_fr_data_valid;
  logic [4:0]  r_fr_block_size;
  logic        r_fr_block_end;
  logic        r_fr_crc_good;
  logic        r_fr_telegram_end;
  logic [3:0]  r_fr_byte_index;

  always_ff @(posedge clk) begin
    if (phase[PC_FRAME][4]) begin
      r_fr_block <= fr_block;
      r_fr_blocks <= fr_blocks;
      r_fr_l_field <= fr_l_field;
      r_fr_byte_count <= fr_byte_count;
      r_fr_crc_high_ok <= fr_crc_high_ok;
      r_fr_block_error <= fr_block_error;
      r_fr_data_valid <= fr_data_valid;
    end
    if (phase[PC_FRAME + 1][4]) begin
      r_fr_crc <= fr_crc;
      r_fr_block_size <= fr_block_size;
      r_fr_block_end <= fr_block_end;
      r_fr_crc_good <= fr_crc_good;
      r_fr_telegram_end <= fr_telegram_end;
      r_fr_byte_index <= cur.tel.byte_count[3:0];
    end
  end

  // PHASE 6: telegram decisions
  logic               active;
  logic               preempt;
  logic               begin_new;
  logic [EDGE_INDEX_W-1:0] edge_base;    // index of the sample before this one

  assign active = cur.tel.state != TEL_IDLE;
  assign preempt = active && ({1'b0, r_mag} >= {cur.tel.amp_sync, 1'b0});
  assign begin_new = r_candidate && (!active || preempt);

  always_ff @(posedge clk) begin
    if (phase[PC_MAG][0]) begin
      edge_base <= s_index[EDGE_INDEX_W-1:0] - 1'b1;
    end
  end

  // An edge's full index keeps its low bits. Its high bits are those of the sample, or one less
  // when the low bits are ahead of the sample's. The high bits less one are formed in phases 0 and 1,
  // the comparisons in phase 6.
  localparam int INDEX_HIGH_W = INDEX_W - EDGE_INDEX_W;
  localparam int INDEX_HALF_W = INDEX_HIGH_W / 2;

  logic [INDEX_HALF_W-1:0]              r_index_low_less;
  logic                                 r_index_low_zero;
  logic [INDEX_HIGH_W-INDEX_HALF_W-1:0] r_index_top_less;
  logic [INDEX_HIGH_W-1:0]              index_high;
  logic [INDEX_HIGH_W-1:0]              index_high_less;

  always_ff @(posedge clk) begin
    if (phase[PC_INDEX][0]) begin
      r_index_low_less <= s_index[EDGE_INDEX_W +: INDEX_HALF_W] - 1'b1;
      r_index_low_zero <= s_index[EDGE_INDEX_W +: INDEX_HALF_W] == '0;
    end
    if (phase[PC_INDEX][1]) begin
      r_index_top_less <= s_index[INDEX_W-1:EDGE_INDEX_W+INDEX_HALF_W]
                        - (INDEX_HIGH_W - INDEX_HALF_W)'(r_index_low_zero);
    end
  end

  assign index_high = s_index[INDEX_W-1:EDGE_INDEX_W];
  assign index_high_less = {r_index_top_less, r_index_low_less};

  function automatic logic [INDEX_W-1:0] full_index(input logic [INDEX_HIGH_W-1:0] high,
                                                    input logic [INDEX_HIGH_W-1:0] high_less,
                                                    input logic behind,
                                                    input logic [EDGE_INDEX_W-1:0] low);
    full_index = {behind ? high_less : high, low};
  endfunction

  logic               r_preempt;
  logic               r_begin_new;

  localparam int EDGE_W = EDGE_INDEX_W + POS_FRAC;   // low index bits and fraction of an edge
  logic               r_snap_behind;
  logic [INDEX_W-1:0] snap_index;
  localparam int LEAD_LOW_W = EDGE_W / 2;
  localparam int LEAD_HIGH_W = EDGE_W - LEAD_LOW_W;
  logic [EDGE_W-1:0]  r_lead_block;
  logic [LEAD_LOW_W:0] r_strong_low;         // low half of the strong lead, with its borrow
  logic [LEAD_HIGH_W-1:0] r_strong_high;
  logic [LEAD_LOW_W:0] r_lead_low;           // low half of the start lead, with its carry
  logic               r_lead_negative;
  logic [EDGE_W-1:0]  strong_period;
  logic [EDGE_W-1:0]  strong_edge;
  logic [LEAD_HIGH_W-1:0] lead_high;
  logic [EDGE_W-1:0]  r_d_edge_abs;
  logic [EDGE_W-1:0]  r_d_span;
  logic [EDGE_W-1:0]  d_edge_abs;
  logic [EDGE_W-1:0]  job_length;
  logic [EDGE_INDEX_W-1:0] s_edge_low;
  logic               r_older_behind;
  logic [INDEX_W-1:0] older_index;
  logic               r_stamp_behind;
  logic [INDEX_W-1:0] stamp_full;
  logic               r_use_older;

  // A block that began after the preempting telegram came on air was timed on both telegrams,
  // so the block before it is handed over instead, unless that block passed its CRC. A passed
  // block has been cancelled from the window, and the residual demodulator would read it as noise.
  // The strong telegram's start is taken from the search loop's edge and period before this
  // sample's correction.
  // The sum is formed in halves over phases 2 to 4, while the search loop's edge and period hold still.
  assign strong_period = EDGE_W'({r_s_loop.period, {STRONG_LEAD_SHIFT{1'b0}}});
  assign strong_edge = EDGE_W'(r_s_edge);
  assign lead_high = r_lead_block[EDGE_W-1:LEAD_LOW_W] + r_strong_high + LEAD_HIGH_W'(r_lead_low[LEAD_LOW_W]);

  always_ff @(posedge clk) begin
    if (phase[PC_LEAD][2]) begin
      r_lead_block <= {cur.tel.edge_index - edge_base, cur.tel.edge_frac};
      r_strong_low <= {1'b0, strong_period[LEAD_LOW_W-1:0]} - {1'b0, strong_edge[LEAD_LOW_W-1:0]};
    end
    if (phase[PC_LEAD][3]) begin
      r_strong_high <= strong_period[EDGE_W-1:LEAD_LOW_W] - strong_edge[EDGE_W-1:LEAD_LOW_W]
                     - LEAD_HIGH_W'(r_strong_low[LEAD_LOW_W]);
      r_lead_low <= {1'b0, r_lead_block[LEAD_LOW_W-1:0]} + {1'b0, r_strong_low[LEAD_LOW_W-1:0]};
    end
    if (phase[PC_LEAD][4]) begin
      r_lead_negative <= lead_high[LEAD_HIGH_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PC_INDEX][6]) begin
      r_older_behind <= ctx.older.edge_index > s_index[EDGE_INDEX_W-1:0];
      r_snap_behind <= cur.tel.edge_index > s_index[EDGE_INDEX_W-1:0];
      r_stamp_behind <= ctx.writes.stamp_index > s_index[EDGE_INDEX_W-1:0];
    end
    if (phase[PC_DECIDE][6]) begin
      r_use_older <= ctx.older.valid && !ctx.older.passed && !r_lead_negative;
      r_preempt <= preempt;
      r_begin_new <= begin_new;
    end
  end

  assign older_index = full_index(index_high, index_high_less, r_older_behind, ctx.older.edge_index);
  assign snap_index = full_index(index_high, index_high_less, r_snap_behind, cur.tel.edge_index);

  // Copies of the telegram decisions for the groups of phase 7 logic, which would otherwise load
  // one flop with several hundred gates. The copies must stay apart in synthesis.
  localparam int DC_WRITES = 0;
  localparam int DC_TEL = 1;             // five copies, one per field group of the telegram state
  localparam int DC_DATA = 6;            // five copies, one per field group of the telegram loop
  localparam int DC_MISC = 11;
  localparam int DECIDE_COPIES = 12;

  logic [DECIDE_COPIES-1:0] active_copy;
  logic [DECIDE_COPIES-1:0] begin_copy;

  for (genvar k = 0; k < DECIDE_COPIES; k++) begin : g_decide
    logic active_flag;
    logic begin_flag;

    (* keep *)
    always_ff @(posedge clk) begin
      if (phase[PC_DECIDE + 1 + k / 6][6]) begin
        active_flag <= active;
        begin_flag <= begin_new;
      end
    end

    assign active_copy[k] = active_flag;
    assign begin_copy[k] = begin_flag;
  end

  // The telegram loop's edge and the block length, both before and after the correction of phase 7
  // The block length is formed over phases 4 and 5, the fraction with its borrow and then the index
  logic [POS_FRAC:0] r_span_low;

  always_ff @(posedge clk) begin
    if (phase[PC_SPAN][3]) begin
      r_d_edge_abs <= {edge_base, {POS_FRAC{1'b0}}} + EDGE_W'(r_d_edge);
    end
    if (phase[PC_SPAN][4]) begin
      r_span_low <= {1'b0, r_d_edge_abs[POS_FRAC-1:0]} - {1'b0, cur.tel.edge_frac};
    end
    if (phase[PC_SPAN][5]) begin
      r_d_span <= {r_d_edge_abs[EDGE_W-1:POS_FRAC] - cur.tel.edge_index - EDGE_INDEX_W'(r_span_low[POS_FRAC]),
                   r_span_low[POS_FRAC-1:0]};
    end
  end

  // The lead correction is the error times 2^LEAD_SHIFT, so an edge less the correction changes only
  // in its middle bits, with the bits above moving by at most one. The bits above are registered plain,
  // plus one and less one ahead of phase 7, where the middle difference's borrow and the error's sign
  // select one. They are registers because synthesis otherwise folds the selection back into a carry chain.
  localparam int LEAD_SHIFT = TAU_POS_SHIFT - DATA_KP_SHIFT;
  localparam int LEAD_TOP = LEAD_SHIFT + TAU_W;
  localparam int LEAD_UPPER_W = EDGE_W - LEAD_TOP;

  logic [LEAD_UPPER_W-1:0] r_edge_up;
  logic [LEAD_UPPER_W-1:0] r_edge_down;
  logic [LEAD_UPPER_W-1:0] r_span_up;
  logic [LEAD_UPPER_W-1:0] r_span_down;

  always_ff @(posedge clk) begin
    r_edge_up <= r_d_edge_abs[EDGE_W-1:LEAD_TOP] + 1'b1;
    r_edge_down <= r_d_edge_abs[EDGE_W-1:LEAD_TOP] - 1'b1;
    r_span_up <= r_d_span[EDGE_W-1:LEAD_TOP] + 1'b1;
    r_span_down <= r_d_span[EDGE_W-1:LEAD_TOP] - 1'b1;
  end

  function automatic logic [EDGE_W-1:0] less_lead(input logic [EDGE_W-1:0] edge_value,
                                                  input logic [LEAD_UPPER_W-1:0] high_up,
                                                  input logic [LEAD_UPPER_W-1:0] high_down,
                                                  input logic signed [TAU_W-1:0] error);
    logic [TAU_W:0] middle;
    middle = {1'b0, edge_value[LEAD_TOP-1:LEAD_SHIFT]} - {1'b0, error};
    if (error[TAU_W-1] && !middle[TAU_W]) begin
      less_lead = {high_up, middle[TAU_W-1:0], edge_value[LEAD_SHIFT-1:0]};
    end else if (!error[TAU_W-1] && middle[TAU_W]) begin
      less_lead = {high_down, middle[TAU_W-1:0], edge_value[LEAD_SHIFT-1:0]};
    end else begin
      less_lead = {edge_value[EDGE_W-1:LEAD_TOP], middle[TAU_W-1:0], edge_value[LEAD_SHIFT-1:0]};
    end
  endfunction

  assign d_edge_abs = less_lead(r_d_edge_abs, r_edge_up, r_edge_down, r_d_tau);
  assign job_length = less_lead(r_d_span, r_span_up, r_span_down, r_d_tau);
  assign s_edge_low = edge_base + EDGE_INDEX_W'(r_s_edge >>> POS_FRAC);

  // PHASE 7: next context, writer requests, block job and handover
  tel_t      tel_next;
  loop_t     data_next;
  writes_t   writes_next;
  logic      block_begin;
  logic      block_next;     // a later block of the same telegram begins
  logic      job_push;
  logic      job_record;
  logic [9:0] record_addr [CHANNELS];
  logic [CHANNELS-1:0] record_ok;
  logic [7:0] closing;
  logic       hold_ops;

  typedef struct packed {
    tel_t tel;
    logic block_begin;
    logic block_next;
    logic job_push;
  } tel_step_t;

  function automatic tel_step_t tel_step(input logic begin_flag, input logic active_flag);
    tel_step_t next;
    next.tel = cur.tel;
    next.block_begin = 1'b0;
    next.block_next = 1'b0;
    next.job_push = 1'b0;

    if (begin_flag) begin
      next.tel.state = TEL_MODE;
      next.tel.amp_sync = r_mag;
      next.tel.bits = '0;
      next.tel.bit_count = '0;
      next.tel.block_error = 1'b0;
      next.tel.crc = '0;
      next.tel.crc_high_ok = 1'b0;
      next.tel.byte_count = '0;
      next.tel.block = '0;
      next.tel.blocks = 5'd1;
      next.tel.l_field = '0;
      next.tel.edge_index = s_edge_low;
      next.tel.edge_frac = r_s_edge[POS_FRAC-1:0];
      next.block_begin = 1'b1;
    end else if (active_flag) begin
      next.tel.mag_sum = r_mag_sum_next;
      if (cur.tel.first_pending) begin
        next.tel.first_pending = 1'b0;
        next.tel.first_i = s_i;
        next.tel.first_q = s_q;
      end
      next.tel.state = r_dec_state;
      next.tel.mode = r_dec_mode;
      next.tel.bits = r_dec_bits;
      next.tel.bit_count = r_dec_count;
      if (r_d_chip_valid && cur.tel.state == TEL_DATA) begin
        next.tel.block_chips = cur.tel.block_chips + 1'b1;
      end
      if (r_dec_mode_t) begin
        next.tel.block_chips = CHIPS_W'(16);
      end
      next.tel.block = r_fr_block;
      next.tel.blocks = r_fr_blocks;
      next.tel.l_field = r_fr_l_field;
      next.tel.byte_count = r_fr_byte_count;
      next.tel.crc = r_fr_crc;
      next.tel.crc_high_ok = r_fr_crc_high_ok;
      next.tel.block_error = r_fr_block_error;
      if (r_dec_mode_c || (r_fr_block_end && !r_fr_telegram_end)) begin
        next.tel.edge_index = d_edge_abs[EDGE_W-1:POS_FRAC];
        next.tel.edge_frac = d_edge_abs[POS_FRAC-1:0];
        next.block_begin = 1'b1;
      end
      if (r_fr_block_end) begin
        next.job_push = 1'b1;
        next.block_next = !r_fr_telegram_end;
      end
      if (r_fr_telegram_end) begin
        next.tel.state = TEL_IDLE;
      end
    end

    if (next.block_begin) begin
      next.tel.block_chips = '0;
      next.tel.mag_sum = '0;
      next.tel.first_pending = 1'b1;
    end
    tel_step = next;
  endfunction

  // Each field group of the telegram state and of the telegram loop is formed from its own copy of
  // the decisions. Every copy computes the same values.
  tel_step_t [4:0] tel_group;
  tel_step_t tel_control;

  always_comb begin
    tel_control = tel_step(begin_copy[DC_WRITES], active_copy[DC_WRITES]);
    for (int k = 0; k < 5; k++) begin
      tel_group[k] = tel_step(begin_copy[DC_TEL + k], active_copy[DC_TEL + k]);
    end
  end

  assign block_begin = tel_control.block_begin;
  assign block_next = tel_control.block_next;
  assign job_push = tel_control.job_push;

  always_comb begin
    tel_next.state = tel_group[0].tel.state;
    tel_next.mode = tel_group[0].tel.mode;
    tel_next.amp_sync = tel_group[0].tel.amp_sync;
    tel_next.bits = tel_group[0].tel.bits;
    tel_next.bit_count = tel_group[0].tel.bit_count;
    tel_next.block_error = tel_group[0].tel.block_error;
    tel_next.crc = tel_group[1].tel.crc;
    tel_next.crc_high_ok = tel_group[1].tel.crc_high_ok;
    tel_next.byte_count = tel_group[1].tel.byte_count;
    tel_next.block = tel_group[1].tel.block;
    tel_next.blocks = tel_group[1].tel.blocks;
    tel_next.l_field = tel_group[2].tel.l_field;
    tel_next.block_chips = tel_group[2].tel.block_chips;
    tel_next.edge_index = tel_group[2].tel.edge_index;
    tel_next.edge_frac = tel_group[3].tel.edge_frac;
    tel_next.first_pending = tel_group[3].tel.first_pending;
    tel_next.first_i = tel_group[3].tel.first_i;
    tel_next.first_q = tel_group[3].tel.first_q;
    tel_next.mag_sum = tel_group[4].tel.mag_sum;
    tel_next.mag_count = tel_group[4].tel.mag_count;
  end

  always_comb begin
    data_next.pos = begin_copy[DC_DATA] ? search_next.pos : r_d_fixed.pos;
    data_next.period = begin_copy[DC_DATA] ? search_next.period : r_d_fixed.period;
    data_next.acc = begin_copy[DC_DATA + 1] ? search_next.acc : r_d_fixed.acc;
    data_next.count = begin_copy[DC_DATA + 1] ? search_next.count : r_d_fixed.count;
    data_next.lead_part = begin_copy[DC_DATA + 1] ? search_next.lead_part : r_d_fixed.lead_part;
    data_next.lead_in = begin_copy[DC_DATA + 2] ? search_next.lead_in : r_d_fixed.lead_in;
    data_next.hist1 = begin_copy[DC_DATA + 2] ? search_next.hist1 : r_d_fixed.hist1;
    data_next.hist2 = begin_copy[DC_DATA + 2] ? search_next.hist2 : r_d_fixed.hist2;
    data_next.edge_sum = begin_copy[DC_DATA + 3] ? search_next.edge_sum : r_d_fixed.edge_sum;
    data_next.edge_need = begin_copy[DC_DATA + 3] ? search_next.edge_need : r_d_fixed.edge_need;
    data_next.lead_off = begin_copy[DC_DATA + 3] ? search_next.lead_off : r_d_fixed.lead_off;
    data_next.lead_valid = begin_copy[DC_DATA + 3] ? search_next.lead_valid : r_d_fixed.lead_valid;
    data_next.last = begin_copy[DC_DATA + 3] ? search_next.last : r_d_fixed.last;
    data_next.plus = begin_copy[DC_DATA + 4] ? search_next.plus : r_d_fixed.plus;
    data_next.minus = begin_copy[DC_DATA + 4] ? search_next.minus : r_d_fixed.minus;
  end

  // Writer requests: at most one leaves per sample, the rest wait in the context
  logic       op_valid;
  logic [1:0] op_code;
  logic [2:0] op_words;
  logic [2:0] op_offset;
  logic [3:0] op_mask;
  logic [31:0] op_data;
  logic       port_free;
  logic       close_valid;
  logic       close_taken;
  logic       close_loaded;
  logic [2:0] close_channel;
  logic [31:0] close_header;
  logic       close_hold;
  logic       close_now;
  logic       op_now;
  logic [2:0] words_for_block;
  logic       stamp_now;            // the timestamp is taken on this sample
  // A pending timestamp of an earlier sample is widened to the full index
  assign stamp_full = full_index(index_high, index_high_less, r_stamp_behind, ctx.writes.stamp_index);

  assign port_free = !fbw_valid || fbw_ready;
  assign close_now = close_valid && !close_loaded && port_free;
  assign hold_ops = closing[s_channel] || job_push;
  assign words_for_block = 3'd2 + 3'((block_bytes(tel_next.l_field, tel_next.block) + 5'd3) >> 2);

  always_comb begin
    writes_next = ctx.writes;
    if (begin_copy[DC_WRITES] || s_kill) begin
      writes_next.cancel = ctx.writes.cancel || ctx.writes.record;
      writes_next.record = 1'b0;
      writes_next.open = 1'b0;
      writes_next.stamp = 1'b0;
      writes_next.data = 1'b0;
    end
    if (job_push) begin
      writes_next.record = 1'b0;
    end
    if (!s_kill && block_begin && !(r_dec_mode_c && ctx.writes.record)) begin
      writes_next.open = 1'b1;
    end
    stamp_now = !s_kill && active_copy[DC_WRITES] && !begin_copy[DC_WRITES] && cur.tel.first_pending;
    if (stamp_now) begin
      writes_next.stamp = 1'b1;
      writes_next.stamp_index = s_index[EDGE_INDEX_W-1:0];
    end
    if (!s_kill && active_copy[DC_WRITES] && !begin_copy[DC_WRITES] && r_fr_data_valid) begin
      writes_next.data = 1'b1;
      writes_next.byte_value = r_dec_byte;
      writes_next.byte_index = r_fr_byte_index;
    end

    op_valid = 1'b0;
    op_code = FB_WRITE;
    op_words = words_for_block;
    op_offset = 3'd1;
    op_mask = 4'hF;
    op_data = stamp_now ? s_index : stamp_full;
    if (writes_next.cancel && !hold_ops) begin
      op_valid = 1'b1;
      op_code = FB_ABORT;
    end else if (writes_next.open && !hold_ops) begin
      op_valid = 1'b1;
      op_code = FB_OPEN;
    end else if (writes_next.stamp && writes_next.record) begin
      op_valid = 1'b1;
    end else if (writes_next.data && writes_next.record) begin
      op_valid = 1'b1;
      op_offset = 3'd2 + 3'(writes_next.byte_index[3:2]);
      op_mask = 4'b0001 << writes_next.byte_index[1:0];
      op_data = {4{writes_next.byte_value}};
    end
  end

  assign op_now = phase[PC_WRITE][7] && !s_fresh && op_valid && port_free && !close_now;

  // The search levels restart at zero when a telegram ends and while the channel is below the squelch.
  // Otherwise noise keeps one polarity's level at the old telegram's value, every chip of the next
  // preamble can decide the same way, and the loop never sees an edge to lock to.
  // A period left more than 1/16 from nominal by a telegram at a chip-rate limit returns to nominal
  // below the squelch, because the next preamble may lie at the other limit, 24% away, where the
  // loop decides too few alternating chips for the rate estimate.
  logic search_restart;
  logic search_stale;

  assign search_restart = (active_copy[DC_MISC] && r_fr_telegram_end) || search_quiet;
  assign search_stale = (search_next.period >= PERIOD_NOMINAL + RATE_STALE) || (search_next.period <= PERIOD_NOMINAL - RATE_STALE);

  live_ctx_t ctx_kept;      // the next context of a channel that has one
  live_ctx_t ctx_fresh;

  always_comb begin
    ctx_kept.channel.prev_i = s_i;
    ctx_kept.channel.prev_q = s_q;
    ctx_kept.channel.mag = r_mag;
    ctx_kept.channel.history = r_history;
    ctx_kept.channel.search = search_next;
    if (search_restart) begin
      ctx_kept.channel.search.plus = '0;
      ctx_kept.channel.search.minus = '0;
    end
    if (search_quiet && search_stale) begin
      ctx_kept.channel.search.period = PERIOD_NOMINAL;
    end
    ctx_kept.channel.data = data_next;
    ctx_kept.channel.data.hist1 = '0;
    ctx_kept.channel.data.hist2 = '0;
    ctx_kept.channel.tel = tel_next;
    ctx_kept.channel.tel.mag_count = '0;   // counted from the timestamp instead
    ctx_kept.writes = writes_next;
    ctx_kept.start_period = block_begin ? data_next.period : ctx.start_period;
    ctx_kept.older = ctx.older;
    if (block_next) begin
      ctx_kept.older.valid = 1'b1;
      ctx_kept.older.block = cur.tel.block;
      ctx_kept.older.passed = r_fr_crc_good;
      ctx_kept.older.edge_index = cur.tel.edge_index;
      ctx_kept.older.edge_frac = cur.tel.edge_frac;
      ctx_kept.older.period = ctx.start_period;
    end
    if (begin_copy[DC_MISC] || tel_next.state == TEL_IDLE) begin
      ctx_kept.older.valid = 1'b0;
    end
    if (s_kill) begin
      ctx_kept.channel.tel.state = TEL_IDLE;
    end

    ctx_kept.search_alike = '0;
    if (!r_s_chip_valid && !search_quiet) begin
      ctx_kept.search_alike = ctx.search_alike;
    end else if (r_s_chip_valid && search_alike && !search_retry && !search_quiet) begin
      ctx_kept.search_alike = ctx.search_alike + 3'd1;
    end

    ctx_kept.rate = ctx.rate;
    if (search_quiet) begin
      ctx_kept.rate.seen = '0;
      ctx_kept.rate.held = 1'b0;
      ctx_kept.rate.estimated = 1'b0;
    end else if (r_s_chip_valid) begin
      if (r_rate_take) begin
        ctx_kept.rate.estimated = 1'b1;
        ctx_kept.rate.estimate = r_rate_period[PERIOD_W-1:7];
      end
      if (rate_use) begin
        ctx_kept.rate.held = 1'b0;
      end else if (r_s_tau_valid && ctx.rate.seen != 2'd3) begin
        ctx_kept.rate.seen = ctx.rate.seen + 2'd1;
        ctx_kept.rate.held = 1'b0;
      end else if (rate_confident && (!ctx.rate.held || ctx.rate.value == r_s_chip_value)) begin
        ctx_kept.rate.held = 1'b1;
        ctx_kept.rate.value = r_s_chip_value;
        ctx_kept.rate.chips = '0;
        ctx_kept.rate.mark = edge_measured;
      end else if (r_s_tau_valid && !rate_confident) begin
        ctx_kept.rate.held = 1'b0;
      end else if (ctx.rate.chips != 2'd3) begin
        ctx_kept.rate.chips = ctx.rate.chips + 2'd1;
      end
    end
    if (op_now) begin
      case (op_code)
        FB_ABORT: ctx_kept.writes.cancel = 1'b0;
        FB_OPEN: begin
          ctx_kept.writes.open = 1'b0;
          ctx_kept.writes.record = 1'b1;
        end
        default: begin
          if (writes_next.stamp) begin
            ctx_kept.writes.stamp = 1'b0;
          end else begin
            ctx_kept.writes.data = 1'b0;
          end
        end
      endcase
    end

  end

  // A fresh context starts from the loops' reset state with this sample as the previous one
  always_comb begin
    ctx_fresh = '0;
    ctx_fresh.channel.prev_i = s_i;
    ctx_fresh.channel.prev_q = s_q;
    ctx_fresh.channel.search = loop_init();
    ctx_fresh.channel.data = loop_init();
  end

  // The choice between the two takes a copy of the fresh flag per slice of the context, because
  // a single flag would drive every context bit.
  localparam int FRESH_SLICE = 32;
  localparam int FRESH_SLICES = (LIVE_CTX_W + FRESH_SLICE - 1) / FRESH_SLICE;

  logic [LIVE_CTX_W-1:0] next_bits;

  for (genvar k = 0; k < FRESH_SLICES; k++) begin : g_fresh
    localparam int LOW = k * FRESH_SLICE;
    localparam int WIDTH = (LOW + FRESH_SLICE > LIVE_CTX_W) ? LIVE_CTX_W - LOW : FRESH_SLICE;

    logic fresh;

    (* keep *)
    always_ff @(posedge clk) begin
      if (sample_load[SL_FRESH]) begin
        fresh <= !ctx_valid[in_channel];
      end
    end

    assign next_bits[LOW +: WIDTH] = fresh ? ctx_fresh[LOW +: WIDTH] : ctx_kept[LOW +: WIDTH];
  end

  assign ctx_next = next_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid <= '0;
    end else if (clear) begin
      ctx_valid <= '0;
    end else if (phase[PC_WRITE][7]) begin
      ctx_valid[s_channel] <= !s_kill || (!s_fresh && ctx_kept.writes.cancel);
    end
  end

  // WRITER PORT
  logic          fbw_is_close;
  logic [2:0]    tag_channel [4];
  logic [1:0]    tag_head;
  logic [1:0]    tag_tail;
  logic          open_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fbw_valid <= 1'b0;
      fbw_is_close <= 1'b0;
      close_loaded <= 1'b0;
    end else if (clear) begin
      fbw_valid <= 1'b0;
      fbw_is_close <= 1'b0;
      close_loaded <= 1'b0;
    end else begin
      if (close_now) begin
        fbw_valid <= 1'b1;
        fbw_is_close <= 1'b1;
        close_loaded <= 1'b1;
      end else if (op_now) begin
        fbw_valid <= 1'b1;
        fbw_is_close <= 1'b0;
      end else if (fbw_ready) begin
        fbw_valid <= 1'b0;
        fbw_is_close <= 1'b0;
      end
      if (close_taken) begin
        close_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      fbw_op <= FB_CLOSE;
      fbw_writer <= {1'b0, close_channel};
      fbw_words <= '0;
      fbw_offset <= '0;
      fbw_mask <= '0;
      fbw_data <= close_header;
      fbw_hold <= close_hold;
    end else if (op_now) begin
      fbw_op <= op_code;
      fbw_writer <= {1'b0, s_channel};
      fbw_words <= op_words;
      fbw_offset <= op_offset;
      fbw_mask <= op_mask;
      fbw_data <= op_data;
      fbw_hold <= 1'b0;
    end
  end

  assign close_taken = fbw_valid && fbw_ready && fbw_is_close;
  assign open_taken = fbw_valid && fbw_ready && !fbw_is_close && (fbw_op == FB_OPEN);

  // Channels of opens awaiting their answer, in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      record_ok <= '0;
    end else if (clear) begin
      tag_head <= '0;
      tag_tail <= '0;
      record_ok <= '0;
    end else begin
      if (open_taken) begin
        tag_tail <= tag_tail + 1'b1;
        record_ok[fbw_writer[2:0]] <= 1'b0;
      end
      if (fbw_resp) begin
        tag_head <= tag_head + 1'b1;
        record_ok[tag_channel[tag_head]] <= fbw_resp_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_taken) begin
      tag_channel[tag_tail] <= fbw_writer[2:0];
    end
    if (fbw_resp) begin
      record_addr[tag_channel[tag_head]] <= fbw_resp_addr;
    end
  end

  // BLOCK JOB
  assign job_record = ctx.writes.record && record_ok[s_channel] && fb_open[{1'b0, s_channel}];

  dmd_estimate u_estimate (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .job_valid          (phase[PC_WRITE][7] && job_push && !s_kill && !s_fresh),
    .job_channel        (s_channel),
    .job_mode           (cur.tel.mode),
    .job_block          (cur.tel.block),
    .job_bytes          (r_fr_block_size),
    .job_crc_good       (r_fr_crc_good),
    .job_record         (job_record),
    .job_record_addr    (record_addr[s_channel]),
    .job_start_index    (snap_index),
    .job_start_frac     (cur.tel.edge_frac),
    .job_length         (job_length),
    .job_chips          (cur.tel.block_chips + 1'b1),
    .job_mag_sum        (r_mag_sum_next),
    .job_mag_count      (r_mag_count),
    .job_plus           (r_d_loop.plus),
    .job_minus          (r_d_loop.minus),
    .job_first_i        (cur.tel.first_i),
    .job_first_q        (cur.tel.first_q),
    .closing            (closing),
    .close_valid        (close_valid),
    .close_taken        (close_taken),
    .close_channel      (close_channel),
    .close_header       (close_header),
    .close_hold         (close_hold),
    .sic_req_valid      (sic_req_valid),
    .sic_req_channel    (sic_req_channel),
    .sic_req_mode       (sic_req_mode),
    .sic_req_block      (sic_req_block),
    .sic_req_bytes      (sic_req_bytes),
    .sic_req_record     (sic_req_record),
    .sic_req_start      (sic_req_start),
    .sic_req_start_frac (sic_req_start_frac),
    .sic_req_end        (sic_req_end),
    .sic_req_rate       (sic_req_rate),
    .sic_req_freq       (sic_req_freq),
    .sic_req_phase      (sic_req_phase),
    .sic_req_amp        (sic_req_amp)
  );

  // HANDOVER
  handover_t handover_next;

  // The preempted telegram's current block, whose start fields are unchanged since it began, or the one
  // before it. Block 0 of mode T restarts with its mode decision, and the lane decodes block 0's L-field again.
  always_comb begin
    handover_next.recorded = 1'b0;
    handover_next.state = (cur.tel.state == TEL_MODE || (cur.tel.block == 5'd0 && !cur.tel.mode)) ? TEL_MODE : TEL_DATA;
    handover_next.mode = cur.tel.mode;
    handover_next.block = cur.tel.block;
    handover_next.blocks = cur.tel.blocks;
    handover_next.l_field = cur.tel.l_field;
    handover_next.amp_sync = cur.tel.amp_sync;
    handover_next.edge_index = snap_index;
    handover_next.edge_frac = cur.tel.edge_frac;
    handover_next.period = ctx.start_period;
    if (r_use_older) begin
      handover_next.recorded = ctx.older.passed;
      handover_next.state = (ctx.older.block == 5'd0 && !cur.tel.mode) ? TEL_MODE : TEL_DATA;
      handover_next.block = ctx.older.block;
      handover_next.edge_index = older_index;
      handover_next.edge_frac = ctx.older.edge_frac;
      handover_next.period = ctx.older.period;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_valid <= 1'b0;
    end else begin
      handover_valid <= phase[PC_WRITE][7] && !clear && !s_kill && !s_fresh && r_begin_new && r_preempt;
    end
  end

  localparam int HANDOVER_SLICE = (CTX_W + 3) / 4;

  always_ff @(posedge clk) begin
    if (phase[PC_HANDOVER][7]) begin
      handover_channel <= s_channel;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_handover
    localparam int LOW = k * HANDOVER_SLICE;
    localparam int WIDTH = (LOW + HANDOVER_SLICE > CTX_W) ? CTX_W - LOW : HANDOVER_SLICE;

    always_ff @(posedge clk) begin
      if (phase[PC_HANDOVER + k][7]) begin
        handover_ctx[LOW +: WIDTH] <= handover_next[LOW +: WIDTH];
      end
    end
  end

endmodule
