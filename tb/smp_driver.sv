`timescale 1ns/1ps

module smp_driver #(
  parameter real LAUNCH_NS = 18.0,   // the latest change after rising smp_clk that the port allows
  parameter real SLOT_NS = 2500.0   // one sample pair per channel at 400 kS/s
) (
  input  wire         clk,
  output logic        vld,
  output logic        iq,
  output logic [2:0]  ch,
  output logic [11:0] d
);

  typedef struct packed {
    logic        vld;
    logic        iq;
    logic [2:0]  ch;
    logic [11:0] d;
  } beat_t;

  // STREAMS
  // Each channel plays its own queue of 12-bit samples, one pair per slot, and sends zeros
  // once its queue is empty, so every channel's sample counter keeps running.
  shortint stream_i[8][$];
  shortint stream_q[8][$];
  int unsigned sent[8];   // pairs sent on each channel since time zero
  int unsigned beats;
  bit running;
  realtime slot_start;
  int slot_channel;
  bit q_pending;
  logic [2:0] q_channel;
  logic [11:0] q_data;

  // PACE
  // The chip sees only the order of the samples, so a test may send them faster than the nominal
  // rate where nothing depends on the time between them. A new pace takes effect at the first slot
  // that starts once channel 0 has sent pace_from pairs.
  real slot_ns;
  real pace_ns;
  int unsigned pace_from;
  bit pace_pending;

  // Raw beats go out as one burst between two slots, or at once while the scheduler is stopped,
  // so no scheduled pair lands inside a malformed sequence. A burst that runs past the next slot's
  // start delays that slot.
  beat_t raw[$];
  bit raw_busy;

  // A channel stops once it has sent stop_at pairs: its slots pass with no beat and its queue is
  // kept. stopped_ns is the time of its last Q beat.
  int unsigned stop_at[8];
  realtime stopped_ns[8];

  // No beat is sent between quiet_from and quiet_to, and no pair is started that would end
  // inside. The bench keeps the 160 ns after a release of rst_n free of beats this way, so every
  // pair is either wholly before the release or wholly taken after it.
  realtime quiet_from;
  realtime quiet_to;

  initial begin
    vld = 1'b0;
    iq = 1'b0;
    ch = 3'd0;
    d = 12'd0;
    running = 1'b0;
    beats = 0;
    q_pending = 1'b0;
    raw_busy = 1'b0;
    quiet_from = 0.0;
    quiet_to = 0.0;
    slot_ns = SLOT_NS;
    pace_pending = 1'b0;
    foreach (sent[c]) begin
      sent[c] = 0;
      stop_at[c] = '1;
      stopped_ns[c] = 0.0;
    end
  end

  function automatic void append(input int channel, input shortint samples_i[$], input shortint samples_q[$]);
    foreach (samples_i[n]) begin
      stream_i[channel].push_back(samples_i[n]);
      stream_q[channel].push_back(samples_q[n]);
    end
  endfunction

  function automatic void add_raw(input logic valid, input logic is_q, input int channel, input int data);
    beat_t beat;
    beat.vld = valid;
    beat.iq = is_q;
    beat.ch = 3'(channel);
    beat.d = 12'(data);
    raw.push_back(beat);
  endfunction

  function automatic void clear_streams();
    for (int c = 0; c < 8; c++) begin
      stream_i[c] = {};
      stream_q[c] = {};
    end
  endfunction

  function automatic void start();
    slot_start = $realtime;
    slot_channel = 0;
    q_pending = 1'b0;
    running = 1'b1;
  endfunction

  function automatic void quiet(input real from_ns, input real to_ns);
    quiet_from = $realtime + from_ns;
    quiet_to = $realtime + to_ns;
  endfunction

  function automatic bit is_quiet(input int beats_ahead);
    return $realtime + beats_ahead * 40.0 >= quiet_from && $realtime < quiet_to;
  endfunction

  function automatic void pace(input real ns, input int unsigned from_pair = 0);
    pace_ns = ns;
    pace_from = from_pair;
    pace_pending = 1'b1;
    if (!running || from_pair <= sent[0] && slot_channel == 0) begin
      slot_start += ns - slot_ns;
      slot_ns = ns;
      pace_pending = 1'b0;
    end
  endfunction

  // driver index of the next sample that append() would add
  function automatic int unsigned next_index(input int channel);
    return sent[channel] + stream_i[channel].size();
  endfunction

  function automatic void next_slot();
    slot_channel++;
    if (slot_channel == 8) begin
      slot_channel = 0;
      if (pace_pending && sent[0] >= pace_from) begin
        slot_ns = pace_ns;
        pace_pending = 1'b0;
      end
      slot_start += slot_ns;
    end
  endfunction

  // BEATS
  // A cycle that can only keep the pins idle is not scheduled, which saves the simulator a time
  // step in most cycles at the nominal rate.
  always @(posedge clk) begin
    if (q_pending || raw.size() > 0 || vld !== 1'b0 || iq !== 1'b0 || (running && $realtime + LAUNCH_NS >= slot_start)) begin
      #(LAUNCH_NS);
      if (q_pending) begin
        vld = 1'b1;
        iq = 1'b1;
        ch = q_channel;
        d = q_data;
        q_pending = 1'b0;
        beats++;
      end else if (is_quiet(raw_busy ? 0 : raw.size() + 1)) begin
        vld = 1'b0;
        iq = 1'b0;
      end else if (raw.size() > 0 && (raw_busy || !running || slot_channel == 0)) begin
        beat_t beat;
        beat = raw.pop_front();
        raw_busy = (raw.size() > 0);
        vld = beat.vld;
        iq = beat.iq;
        ch = beat.ch;
        d = beat.d;
        if (beat.vld)
          beats++;
      end else if (running && $realtime >= slot_start && sent[slot_channel] >= stop_at[slot_channel]) begin
        vld = 1'b0;
        iq = 1'b0;
        next_slot();
      end else if (running && $realtime >= slot_start) begin
        shortint sample_i;
        shortint sample_q;
        sample_i = 0;
        sample_q = 0;
        if (stream_i[slot_channel].size() > 0) begin
          sample_i = stream_i[slot_channel].pop_front();
          sample_q = stream_q[slot_channel].pop_front();
        end
        vld = 1'b1;
        iq = 1'b0;
        ch = slot_channel[2:0];
        d = sample_i[11:0];
        q_pending = 1'b1;
        q_channel = slot_channel[2:0];
        q_data = sample_q[11:0];
        sent[slot_channel]++;
        if (sent[slot_channel] == stop_at[slot_channel])
          stopped_ns[slot_channel] = $realtime + 40.0;
        beats++;
        next_slot();
      end else begin
        vld = 1'b0;
        iq = 1'b0;
      end
    end
  end

endmodule
