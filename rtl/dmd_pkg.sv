// Demodulator widths, receiver settings and the state records shared by live_dmd and res_dmd.
package dmd_pkg;

  // SAMPLE AND DISCRIMINATOR
  localparam int SAMPLE_W = 8;
  localparam int DISC_SHIFT = 3;            // product difference to discriminator word
  localparam int DISC_W = 14;
  localparam int ACC_W = 17;                // sum of up to five discriminator words
  localparam int LEVEL_W = 16;              // interior levels, two fraction bits
  localparam int LEVEL_FRAC = 2;

  // TIMING LOOP
  localparam int POS_FRAC = 16;             // boundary position and chip period
  localparam int POS_W = 20;                // signed, samples
  localparam int PERIOD_W = 19;             // unsigned, samples
  localparam int STEP_FRAC = 6;             // straddle fraction
  localparam int TED_FRAC = 8;              // timing error, 1/256 sample
  localparam int TAU_W = 11;
  localparam int LEAD_W = 10;
  localparam logic [PERIOD_W-1:0] PERIOD_NOMINAL = 19'd262144;   // 4.0 samples
  localparam logic [PERIOD_W-1:0] PERIOD_MIN = 19'd225986;       // 4.0 / 1.16
  localparam logic [PERIOD_W-1:0] PERIOD_MAX = 19'd304087;       // 4.0 * 1.16
  localparam int SEARCH_KP_SHIFT = 2;
  localparam int SEARCH_KI_SHIFT = 5;
  localparam int SEARCH_RETRY_CHIPS = 7;    // alike search chips that move the loop half a chip
  localparam int DATA_KP_SHIFT = 3;
  localparam int DATA_KI_SHIFT = 7;
  localparam int LEVEL_SHIFT = 4;
  localparam int TED_MIN_LEVEL = 2;         // level above 4 product steps, in LEVEL_W units

  // MAGNITUDE
  localparam int MAG_W = 11;                // 8.3
  localparam int MAG_FRAC = 3;
  localparam int MAG_SHIFT = 3;
  localparam int SQUELCH = 6;
  localparam int MAG_SUM_W = 20;            // magnitudes in 8.2 over the longest block
  localparam int MAG_COUNT_W = 12;

  // SYNC AND FRAMING
  localparam int SEARCH_CHIPS = 20;
  localparam logic [19:0] SEARCH_PATTERN = 20'h5543D;
  localparam int SEARCH_ERRORS = 1;
  localparam logic [15:0] SYNC_C_FORMAT_A = 16'h54CD;
  localparam int MODE_ERRORS = 1;
  localparam int HEADER_CHIPS_T = 48;       // regenerated preamble and sync in front of block 0
  localparam int HEADER_CHIPS_C = 64;
  localparam int STRONG_LEAD_SHIFT = 6;     // a preempting telegram is taken to begin 64 chips before its sync ends
  localparam logic [15:0] CRC_POLY = 16'h3D65;

  // ESTIMATES
  localparam int EDGE_INDEX_W = 12;         // sample index bits kept with an edge
  localparam int CHIPS_W = 9;
  localparam int PHASE_W = 16;

  // Telegram states
  localparam logic [1:0] TEL_IDLE = 2'd0;
  localparam logic [1:0] TEL_MODE = 2'd1;
  localparam logic [1:0] TEL_DATA = 2'd2;

  // Frame-buffer writer operations
  localparam logic [1:0] FB_OPEN = 2'd0;
  localparam logic [1:0] FB_WRITE = 2'd1;
  localparam logic [1:0] FB_CLOSE = 2'd2;
  localparam logic [1:0] FB_ABORT = 2'd3;

  // One timing loop. Positions are relative to the start of the interval of the step's first sample.
  typedef struct packed {
    logic signed [POS_W-1:0]    pos;        // next chip edge
    logic [PERIOD_W-1:0]        period;
    logic signed [ACC_W-1:0]    acc;        // discriminator sum of the current chip
    logic [2:0]                 count;
    logic signed [DISC_W-1:0]   lead_part;  // edge sample that the chip took from its leading edge
    logic                       lead_in;
    logic signed [DISC_W-1:0]   hist1;      // the two samples before the step
    logic signed [DISC_W-1:0]   hist2;
    logic signed [ACC_W-1:0]    edge_sum;   // four samples around the leading edge
    logic [1:0]                 edge_need;  // of them still to come
    logic signed [LEAD_W-1:0]   lead_off;   // leading edge less its nearest sample, 1/256
    logic                       lead_valid;
    logic [1:0]                 last;       // previous decision: 0 none, 1 plus, 2 minus
    logic signed [LEVEL_W-1:0]  plus;
    logic signed [LEVEL_W-1:0]  minus;
  } loop_t;

  localparam int LOOP_W = $bits(loop_t);

  // Telegram framing, decoding and block statistics
  typedef struct packed {
    logic [1:0]                 state;
    logic                       mode;       // 0 T, 1 C
    logic [MAG_W-1:0]           amp_sync;
    logic [15:0]                bits;       // mode word, 3-of-6 symbols or NRZ byte
    logic [4:0]                 bit_count;
    logic                       block_error;
    logic [15:0]                crc;
    logic                       crc_high_ok;
    logic [4:0]                 byte_count; // data and CRC bytes of the block so far
    logic [4:0]                 block;
    logic [4:0]                 blocks;
    logic [7:0]                 l_field;
    logic [CHIPS_W-1:0]         block_chips;
    logic [EDGE_INDEX_W-1:0]    edge_index; // block's leading edge
    logic [POS_FRAC-1:0]        edge_frac;
    logic [MAG_SUM_W-1:0]       mag_sum;
    logic [MAG_COUNT_W-1:0]     mag_count;
    logic                       first_pending;
    logic signed [SAMPLE_W-1:0] first_i;
    logic signed [SAMPLE_W-1:0] first_q;
  } tel_t;

  localparam int TEL_W = $bits(tel_t);

  // Channel state common to both demodulators
  typedef struct packed {
    logic signed [SAMPLE_W-1:0] prev_i;
    logic signed [SAMPLE_W-1:0] prev_q;
    logic [MAG_W-1:0]           mag;
    logic [SEARCH_CHIPS-1:0]    history;
    loop_t                      search;
    loop_t                      data;
    tel_t                       tel;
  } channel_t;

  // Frame-buffer writes still to be issued for a channel
  typedef struct packed {
    logic                       record;     // an open went out for the current block
    logic                       open;
    logic                       stamp;
    logic                       data;
    logic                       cancel;
    logic [7:0]                 byte_value;
    logic [3:0]                 byte_index;
    logic [EDGE_INDEX_W-1:0]    stamp_index;
  } writes_t;

  // Start of the block before the current one, for a handover past a damaged block start
  typedef struct packed {
    logic                       valid;
    logic [4:0]                 block;
    logic                       passed;     // its CRC passed, so its record exists
    logic [EDGE_INDEX_W-1:0]    edge_index;
    logic [POS_FRAC-1:0]        edge_frac;
    logic [PERIOD_W-1:0]        period;
  } older_t;

  // Search-loop rate estimate from two measured edges into the same chip value, two chips apart
  localparam int RATE_MARK_W = 13;          // edge time in 1/256 sample, modulo 32 samples

  typedef struct packed {
    logic [1:0]                 seen;       // edges since the squelch opened, up to three
    logic                       held;       // mark holds a measured edge
    logic                       value;      // the chip that edge leads into
    logic [1:0]                 chips;      // chips decided since that edge, up to three
    logic [RATE_MARK_W-1:0]     mark;
    logic                       estimated;  // estimate holds the last estimate since the squelch opened
    logic [PERIOD_W-8:0]        estimate;   // period bits 18 to 7
  } rate_t;

  // Live context of one channel
  typedef struct packed {
    channel_t                   channel;
    writes_t                    writes;
    logic [PERIOD_W-1:0]        start_period;   // telegram loop's period at the block start
    older_t                     older;
    rate_t                      rate;
    logic [2:0]                 search_alike;   // search chips decided as the one before, in a row
  } live_ctx_t;

  localparam int LIVE_CTX_W = $bits(live_ctx_t);

  // Handover context: the preempted telegram at its last block start
  typedef struct packed {
    logic                       recorded;   // the live demodulator already holds this block's record
    logic [1:0]                 state;
    logic                       mode;
    logic [4:0]                 block;
    logic [4:0]                 blocks;
    logic [7:0]                 l_field;
    logic [MAG_W-1:0]           amp_sync;
    logic [31:0]                edge_index; // leading edge of the block's first data chip
    logic [POS_FRAC-1:0]        edge_frac;
    logic [PERIOD_W-1:0]        period;
  } handover_t;

  localparam int CTX_W = $bits(handover_t);

  // 3-of-6 code of EN 13757-4, nibble for a code word
  function automatic logic [4:0] decode_3of6(input logic [5:0] word);
    case (word)
      6'b010110: decode_3of6 = 5'h00;
      6'b001101: decode_3of6 = 5'h01;
      6'b001110: decode_3of6 = 5'h02;
      6'b001011: decode_3of6 = 5'h03;
      6'b011100: decode_3of6 = 5'h04;
      6'b011001: decode_3of6 = 5'h05;
      6'b011010: decode_3of6 = 5'h06;
      6'b010011: decode_3of6 = 5'h07;
      6'b101100: decode_3of6 = 5'h08;
      6'b100101: decode_3of6 = 5'h09;
      6'b100110: decode_3of6 = 5'h0A;
      6'b100011: decode_3of6 = 5'h0B;
      6'b110100: decode_3of6 = 5'h0C;
      6'b110001: decode_3of6 = 5'h0D;
      6'b110010: decode_3of6 = 5'h0E;
      6'b101001: decode_3of6 = 5'h0F;
      default:   decode_3of6 = 5'h10;       // not a code word
    endcase
  endfunction

  // Data bytes of a block of frame format A
  function automatic logic [4:0] block_bytes(input logic [7:0] l_field, input logic [4:0] block);
    logic [9:0] rest;
    if (block == 5'd0) begin
      block_bytes = 5'd10;
    end else begin
      rest = {2'b00, l_field} - 10'd9 - {1'b0, block - 5'd1, 4'b0000};
      block_bytes = (rest > 10'd16) ? 5'd16 : rest[4:0];
    end
  endfunction

  function automatic logic [4:0] block_count(input logic [7:0] l_field);
    logic [8:0] rest;
    if (l_field <= 8'd9) begin
      block_count = 5'd1;
    end else begin
      rest = {1'b0, l_field} - 9'd9 + 9'd15;
      block_count = 5'd1 + rest[8:4];
    end
  endfunction

  // Reciprocal of the timing-error level, 2^22 / (m^2 sin(dev)), from the upper bits of the
  // magnitude's mantissa (deviation 0 for 45, 1 for 40.5 degrees per sample)
  function automatic logic [8:0] ted_reciprocal(input logic mode, input logic [MAG_W-1:0] magnitude);
    logic [3:0] msb;
    logic [7:0] mantissa;
    msb = '0;
    for (int b = 0; b < MAG_W; b++) begin
      if (magnitude[b]) msb = 4'(b);
    end
    if (msb >= 4'd7) begin
      mantissa = 8'(magnitude >> (msb - 4'd7));
    end else begin
      mantissa = 8'(magnitude << (4'd7 - msb));
    end
    case (mantissa[6:2])
      5'd0: ted_reciprocal = mode ? 9'd382 : 9'd351;
      5'd1: ted_reciprocal = mode ? 9'd360 : 9'd330;
      5'd2: ted_reciprocal = mode ? 9'd339 : 9'd311;
      5'd3: ted_reciprocal = mode ? 9'd320 : 9'd294;
      5'd4: ted_reciprocal = mode ? 9'd303 : 9'd278;
      5'd5: ted_reciprocal = mode ? 9'd287 : 9'd264;
      5'd6: ted_reciprocal = mode ? 9'd272 : 9'd250;
      5'd7: ted_reciprocal = mode ? 9'd259 : 9'd238;
      5'd8: ted_reciprocal = mode ? 9'd246 : 9'd226;
      5'd9: ted_reciprocal = mode ? 9'd234 : 9'd215;
      5'd10: ted_reciprocal = mode ? 9'd223 : 9'd205;
      5'd11: ted_reciprocal = mode ? 9'd213 : 9'd196;
      5'd12: ted_reciprocal = mode ? 9'd204 : 9'd187;
      5'd13: ted_reciprocal = mode ? 9'd195 : 9'd179;
      5'd14: ted_reciprocal = mode ? 9'd187 : 9'd171;
      5'd15: ted_reciprocal = mode ? 9'd179 : 9'd164;
      5'd16: ted_reciprocal = mode ? 9'd172 : 9'd158;
      5'd17: ted_reciprocal = mode ? 9'd165 : 9'd151;
      5'd18: ted_reciprocal = mode ? 9'd158 : 9'd145;
      5'd19: ted_reciprocal = mode ? 9'd152 : 9'd140;
      5'd20: ted_reciprocal = mode ? 9'd146 : 9'd135;
      5'd21: ted_reciprocal = mode ? 9'd141 : 9'd130;
      5'd22: ted_reciprocal = mode ? 9'd136 : 9'd125;
      5'd23: ted_reciprocal = mode ? 9'd131 : 9'd120;
      5'd24: ted_reciprocal = mode ? 9'd126 : 9'd116;
      5'd25: ted_reciprocal = mode ? 9'd122 : 9'd112;
      5'd26: ted_reciprocal = mode ? 9'd118 : 9'd108;
      5'd27: ted_reciprocal = mode ? 9'd114 : 9'd105;
      5'd28: ted_reciprocal = mode ? 9'd110 : 9'd101;
      5'd29: ted_reciprocal = mode ? 9'd107 : 9'd98;
      5'd30: ted_reciprocal = mode ? 9'd103 : 9'd95;
      5'd31: ted_reciprocal = mode ? 9'd100 : 9'd92;
      default: ted_reciprocal = 9'd0;
    endcase
  endfunction

  // Initial loop: boundary one nominal period ahead, no history
  function automatic loop_t loop_init();
    loop_t loop;
    loop = '0;
    loop.pos = POS_W'(PERIOD_NOMINAL);
    loop.period = PERIOD_NOMINAL;
    loop_init = loop;
  endfunction

endpackage
