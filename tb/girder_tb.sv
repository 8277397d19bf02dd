`timescale 1ns/1ps

module girder_tb;

  import girder_tb_pkg::*;
  import record_checker_pkg::*;
  import wmbus_model_pkg::*;

  localparam int LANES = girder_pkg::N_SIC;
  localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);

  localparam real SMP_PERIOD_NS = 40.0;
  localparam real RESET_NS = 200.0;   // minimum rst_n low, and the wait before the first access after it

  // REGISTER MAP
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_VERSION = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_STICKY_CLEAR = 7'h03;
  localparam logic [6:0] REG_CTRL = 7'h04;
  localparam logic [6:0] REG_CHANNEL_ENABLE = 7'h05;
  localparam logic [6:0] REG_SCALE0 = 7'h08;
  localparam logic [6:0] REG_BIST_CTRL = 7'h10;
  localparam logic [6:0] REG_BIST_FAIL_LO = 7'h11;
  localparam logic [6:0] REG_BIST_FAIL_HI = 7'h12;
  localparam logic [6:0] REG_OVERFLOW_COUNT = 7'h14;
  localparam logic [6:0] REG_DROP_COUNT = 7'h15;
  localparam logic [6:0] REG_ERROR_COUNT = 7'h16;
  localparam logic [6:0] REG_RECORD_WORDS = 7'h18;
  localparam logic [6:0] REG_PASS_MAX_LO = 7'h1A;
  localparam logic [6:0] REG_PASS_MAX_HI = 7'h1B;
  localparam logic [6:0] REG_LANE_STATUS = 7'h1C;
  localparam logic [6:0] REG_FB_DATA = 7'h20;

  localparam logic [7:0] CTRL_RUN = 8'h07;   // interrupt, SIC and live demodulator enabled

  // STATUS BITS
  localparam int STS_READY = 0;
  localparam int STS_NOT_EMPTY = 1;
  localparam int STS_OVERFLOW = 2;
  localparam int STS_LANE_BUSY = 3;
  localparam int STS_BIST_DONE = 4;
  localparam int STS_BIST_FAIL = 5;
  localparam int STS_PORT_ERROR = 6;
  localparam int STS_DROP = 7;

  // CLOCKS AND PADS
  real period_ns;
  logic core_clk;
  logic smp_clk;
  logic rst_n;
  logic tst_mode;
  logic tst_se;
  logic tst_bist;
  logic [5:0] tst_si;
  wire [5:0] tst_so;
  wire smp_vld;
  wire smp_iq;
  wire [2:0] smp_ch;
  wire [11:0] smp_d;
  wire spi_sck;
  wire spi_csn;
  wire spi_mosi;
  wire spi_miso;
  wire irq;
  wire [7:0] sts;
  logic miso_pull;
  bit clocks_stopped = 1'b0;   // core_clk and smp_clk held low

  // A weak drive on spi_miso shows whether the pad drives it: a released pad follows the pull.
  assign (weak0, weak1) spi_miso = miso_pull;

  girder dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .tst_mode (tst_mode),
    .tst_se   (tst_se),
    .tst_bist (tst_bist),
    .tst_si   (tst_si),
    .tst_so   (tst_so),
    .smp_clk  (smp_clk),
    .smp_vld  (smp_vld),
    .smp_iq   (smp_iq),
    .smp_ch   (smp_ch),
    .smp_d    (smp_d),
    .spi_sck  (spi_sck),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .sts      (sts)
  );

  spi_host u_spi (
    .sck  (spi_sck),
    .csn  (spi_csn),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  smp_driver u_smp (
    .clk (smp_clk),
    .vld (smp_vld),
    .iq  (smp_iq),
    .ch  (smp_ch),
    .d   (smp_d)
  );

  record_checker records = new();
  scenario air = new();

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clocks_stopped || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    smp_clk = 1'b0;
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      if (!clocks_stopped || smp_clk)
        smp_clk = ~smp_clk;
    end
  end

  initial begin
    rst_n = 1'b1;
    tst_mode = 1'b0;
    tst_se = 1'b0;
    tst_bist = 1'b0;
    tst_si = 6'd0;
    miso_pull = 1'b0;
  end

  // RESULTS
  string test;
  bit verbose;
  int failures;
  int checks;

  function automatic void fail(input string text);
    failures++;
    $display("CHECK FAIL %0t: %s", $realtime, text);
  endfunction

  function automatic void step(input string text);
    $display("STEP %0t: %s", $realtime, text);
  endfunction

  function automatic void check(input bit ok, input string text);
    checks++;
    if (!ok)
      fail(text);
  endfunction

  function automatic void check_eq(input string what, input longint got, input longint want);
    checks++;
    if (got != want)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  task automatic finish_run();
    int total;
    check(u_spi.miso_errors == 0, u_spi.miso_errors == 0 ? "" : $sformatf("%0d bytes: %s", u_spi.miso_errors, u_spi.miso_first));
    check_macro_models();
    total = failures + records.errors.size();
    $display("SUMMARY %s: %0d checks, %0d records read, %0d matched, %0d aborted, %0d residual repeats (model %0d), %0d failures, %0t",
             test, checks, records.records.size(), records.matched, records.aborted, records.duplicates + records.residual_bad,
             records.model_repeats, total, $realtime);
    if (total == 0 && checks > 0)
      $display("BENCH PASS");
    else if (checks == 0)
      $display("BENCH FAIL no check ran");
    else
      $display("BENCH FAIL %0d failed checks in %s", total, test);
    $finish;
  endtask

  // MACRO MODELS
  // The bench's model of both SRAM macros holds the stuck cells, copies a window on request and
  // checks every window write-back at the pins. An rst_n fall cancels the accesses in flight.
  always @(negedge rst_n)
    sram_test_pkg::resets_seen++;

  task automatic check_macro_models();
    check(sram_test_pkg::models_found == 10'h3FF,
          $sformatf("the bench's macro model runs in macros %b only", sram_test_pkg::models_found));
    check(sram_test_pkg::writeback_errors == 0,
          $sformatf("%0d window write-back errors, the first: %s", sram_test_pkg::writeback_errors, sram_test_pkg::first_error));
    $display("window write-backs: %0d in %0d written passes, at most %0d cycles after the read, %0d with a sample write between",
             sram_test_pkg::writebacks, sram_test_pkg::passes_written, sram_test_pkg::latency_max,
             sram_test_pkg::latency_max_contended);
    if (test inside {"mode_t", "mode_c", "collision", "storm", "residual", "review", "sync_position", "handover_passed",
                   "record_level", "collision_rate_mix", "collision_last_block", "collision_sync_block1",
                   "collision_start_edge", "collision_stronger_onset"})
      check(sram_test_pkg::writebacks > 0 && sram_test_pkg::passes_written > 0, "no window write-back checked");
  endtask

  // SCAN INPUTS
  // Every run is functional, so scan enable and test mode stay 0 while the scan inputs take a new
  // random value at each falling core_clk. A flop that captured a scan input outside shift would
  // change the results of the runs.
  always @(negedge core_clk)
    tst_si = 6'($urandom);

  always @(posedge core_clk)
    scan_off: assert (tst_se === 1'b0 && tst_mode === 1'b0)
      else fail($sformatf("tst_se %b and tst_mode %b in a functional run", tst_se, tst_mode));

  // WATCHDOG
  realtime watchdog_ns = 20.0e6;
  event tick;   // every microsecond, for waits on a pin that need a time limit

  initial
    forever begin
      #(1000.0);
      -> tick;
    end

  initial begin
    do
      #(10000.0);
    while ($realtime < watchdog_ns);
    fail($sformatf("watchdog: %s still running at %0t", test, $realtime));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SPI ACCESS
  task automatic read_reg(input logic [6:0] address, output logic [7:0] data);
    u_spi.read_reg(address, data);
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [7:0] data);
    u_spi.write_reg(address, data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [7:0] want, input string what);
    logic [7:0] got;
    u_spi.read_reg(address, got);
    check_eq(what, got, want);
  endtask

  // MISO RELEASE
  // While spi_csn is high the pad must be released, so spi_miso follows the bench's weak drive both ways.
  int miso_probes;
  bit probing;

  task automatic probe_miso();
    logic seen_low;
    logic seen_high;
    if (probing)
      return;
    probing = 1'b1;
    miso_pull = 1'b0;
    #1;
    seen_low = spi_miso;
    miso_pull = 1'b1;
    #1;
    seen_high = spi_miso;
    miso_pull = 1'b0;
    probing = 1'b0;
    if (spi_csn) begin
      miso_probes++;
      check(seen_low === 1'b0 && seen_high === 1'b1,
            $sformatf("spi_miso driven while spi_csn is high (%b with pull 0, %b with pull 1)", seen_low, seen_high));
    end
  endtask

  always @(posedge spi_csn)
    probe_miso();

  // With chip select low the pad drives, and the command byte reads 0, so a pull to 1 just
  // before the first rising edge must not move spi_miso.
  int miso_drive_probes;

  always @(negedge spi_csn) begin
    logic seen;
    #(20.0);
    if (!probing && !spi_csn) begin
      probing = 1'b1;
      miso_pull = 1'b1;
      #1;
      seen = spi_miso;
      miso_pull = 1'b0;
      probing = 1'b0;
      miso_drive_probes++;
      check(seen === 1'b0, $sformatf("spi_miso reads %b 20 ns after spi_csn fell, with the bench pulling it to 1", seen));
    end
  end

  initial begin
    miso_probes = 0;
    miso_drive_probes = 0;
    probing = 1'b0;
    forever begin
      #997;
      if (spi_csn)
        probe_miso();
    end
  end

  // RESETS
  // The sample counters restart when the core leaves reset, so the bench keeps each
  // channel's driver index at that moment and subtracts it from every expected timestamp.
  longint chip_base[8];

  function automatic void mark_counter_restart();
    for (int c = 0; c < 8; c++)
      chip_base[c] = longint'(u_smp.sent[c]);
    records.restart_order();
  endfunction

  task automatic pulse_reset(input real low_ns);
    u_smp.quiet(low_ns - 100.0, low_ns + 200.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    mark_counter_restart();
  endtask

  // The simulator applies an asynchronous reset only on its edge, so rst_n starts high and falls
  // 1 ns in. Otherwise flops whose clock is stopped in reset keep their power-up values.
  // The SPI frame logic is cleared while spi_csn is high, which it is from time 0, so the host
  // starts with an empty frame whose rising chip select clears it. The pulse ends before the
  // spi_miso drive probe, because the frame flops still hold their power-up values while it is low.
  localparam real EMPTY_FRAME_NS = 10.0;

  task automatic power_on();
    #1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    mark_counter_restart();
    #(RESET_NS);
    u_spi.empty_frame(EMPTY_FRAME_NS);
  endtask

  // FRAME BUFFER DRAIN
  // The host reads RECORD_WORDS and then pops the record's bytes from FB_DATA in one frame.
  bit draining;
  bit drain_busy;   // the drain process is inside drain_one
  int drain_frames;

  task automatic drain_one(output bit got);
    logic [7:0] words;
    byte_q bytes;
    record_t record;
    got = 1'b0;
    read_reg(REG_RECORD_WORDS, words);
    if (words == 0)
      return;
    if (words < 2 || words > 6) begin
      fail($sformatf("RECORD_WORDS reads %0d", words));
      return;
    end
    u_spi.read_regs(REG_FB_DATA, 4 * words, bytes);
    drain_frames++;
    record.at = $realtime;
    record.words = words;
    for (int w = 0; w < 6; w++)
      record.word[w] = 32'd0;
    for (int w = 0; w < words; w++)
      record.word[w] = {bytes[4 * w + 3], bytes[4 * w + 2], bytes[4 * w + 1], bytes[4 * w]};
    records.take(record);
    got = 1'b1;
  endtask

  // Reads FB_DATA one byte a frame without RECORD_WORDS. Reads return 0 and pop nothing until
  // a record is readable, and the next read must give its header's first byte (the level,
  // which is not 0 for the telegrams used here).
  task automatic blind_read_one(input realtime until_ns, output bit got);
    logic [7:0] first;
    byte_q bytes;
    record_t record;
    int words;
    got = 1'b0;
    do
      read_reg(REG_FB_DATA, first);
    while (first == 8'h00 && $realtime < until_ns);
    if (first == 8'h00)
      return;
    u_spi.read_regs(REG_FB_DATA, 3, bytes);
    bytes.push_front(first);
    words = int'(bytes[3][6:4]);
    check(words >= 2 && words <= 6, $sformatf("FB_DATA read blind gave a header 0x%02h%02h%02h%02h", bytes[3], bytes[2],
                                             bytes[1], bytes[0]));
    if (words < 2 || words > 6)
      return;
    begin
      byte_q rest;
      u_spi.read_regs(REG_FB_DATA, 4 * words - 4, rest);
      foreach (rest[k])
        bytes.push_back(rest[k]);
    end
    record.at = $realtime;
    record.words = words;
    for (int w = 0; w < 6; w++)
      record.word[w] = 32'd0;
    for (int w = 0; w < words; w++)
      record.word[w] = {bytes[4 * w + 3], bytes[4 * w + 2], bytes[4 * w + 1], bytes[4 * w]};
    records.take(record);
    got = 1'b1;
  endtask

  // Waits until the drain process has read every committed record.
  task automatic wait_drained();
    while (irq === 1'b1 || drain_busy)
      @(irq or drain_busy);
  endtask

  task automatic drain_all();
    bit got;
    do
      drain_one(got);
    while (got);
  endtask

  initial begin
    draining = 1'b0;
    drain_busy = 1'b0;
    drain_frames = 0;
    forever begin
      bit got;
      if (!(draining && irq === 1'b1))
        @(irq or draining);
      else begin
        drain_busy = 1'b1;
        drain_one(got);
        drain_busy = 1'b0;
        if (!got)
          #200;
      end
    end
  end

  // Stops the drain process once it has finished its record, so the caller's own reads never
  // fall between its RECORD_WORDS and FB_DATA frames.
  task automatic stop_draining();
    draining = 1'b0;
    while (drain_busy)
      @(drain_busy);
  endtask

  // SLOW CORE CLOCK
  // Where a run waits only for SPI, core_clk can run at 40 MHz, the slowest clock at which the
  // interface answers reads. The port then runs at half the nominal rate, because at that clock the
  // live demodulator takes at most one sample every 200 ns.
  localparam real SLOW_PERIOD_NS = 25.0;
  localparam real SLOW_SLOT_NS = 5000.0;

  real fast_period_ns;
  real fast_slot_ns;
  realtime slow_start;
  realtime slow_ns = 0.0;   // time spent at the slow clock, for the cycle count

  task automatic slow_core(input bit slow);
    if (slow) begin
      fast_period_ns = period_ns;
      fast_slot_ns = u_smp.slot_ns;
      u_smp.pace(SLOW_SLOT_NS);
      while (u_smp.pace_pending)
        #(100.0);
      #(2.0 * fast_slot_ns);
      period_ns = SLOW_PERIOD_NS;
      slow_start = $realtime;
    end else begin
      period_ns = fast_period_ns;
      slow_ns += $realtime - slow_start;
      #(2.0 * SLOW_PERIOD_NS);
      u_smp.pace(fast_slot_ns);
      while (u_smp.pace_pending)
        #(100.0);
    end
  endtask

  // TELEGRAMS
  // A phase renders every channel's telegrams from the driver's next index, queues the samples
  // and asks the reference model's receiver which blocks the chip must report.
  localparam real NOISE_RMS = 20.0;   // 12-bit steps
  localparam real FREQ_LIMIT_HZ = 8000.0;
  localparam real RATE_LIMIT_T = 0.12;
  localparam real RATE_LIMIT_C = 0.003;

  // Samples go faster than the nominal rate wherever the time between them does not matter. With
  // SIC off the port runs at its full 12.5 M pairs per second, 16 beats back to back, and with SIC
  // on at 11.4 M. Collisions that the lane must resolve go at 2.5 times the nominal rate.
  localparam real FULL_SLOT_NS = 640.0;
  localparam real FAST_SLOT_NS = 700.0;
  localparam real SIC_SLOT_NS = 1000.0;
  localparam int LANE_LEAD = 100;   // samples at the lane pace ahead of a lane's next request

  // A run at the SIC pace sends the samples at the fast pace while no lane holds a channel, up to
  // LANE_LEAD samples before the lane's next request at a chip sample index. The fast stretch is an
  // even number of rounds, so it is a multiple of 600 ns shorter than at the SIC pace and every later
  // sample keeps its phase to both clocks.
  task automatic fast_before_lane(input int channel, input longint index);
    int unsigned first;
    int unsigned last;
    while (u_smp.pace_pending)
      #(100.0);
    first = u_smp.sent[0] + 2;
    last = 32'(index - LANE_LEAD + chip_base[channel]);
    if (last < first + 2)
      return;
    last -= (last - first) % 2;
    u_smp.pace(FAST_SLOT_NS, first);
    while (u_smp.pace_pending)
      #(100.0);
    u_smp.pace(SIC_SLOT_NS, last);
  endtask

  int noise_step = 97;   // seed step between channels, 0 gives every channel the same noise
  int scale_shift[8];
  longint phase_base[8];   // chip sample index of the first sample of the last phase

  // Renders length samples on every channel and adds the model's blocks to the expected list.
  function automatic void play(input string name, input int length, input int unsigned seed, input bit predict = 1'b1);
    for (int c = 0; c < 8; c++) begin
      int si[];
      int sq[];
      int yi[];
      int yq[];
      shortint qi[$];
      shortint qq[$];
      longint base;
      base = longint'(u_smp.next_index(c)) - chip_base[c];
      phase_base[c] = base;
      render_channel(air.on_air[c], NOISE_RMS, seed + noise_step * c, length, si, sq);
      foreach (si[n]) begin
        qi.push_back(shortint'(si[n]));
        qq.push_back(shortint'(sq[n]));
      end
      u_smp.append(c, qi, qq);
      if (!predict || air.on_air[c].size() == 0) begin
        air.on_air[c] = {};
        continue;
      end
      scale_channel(si, sq, scale_shift[c], yi, yq);
      records.predict(name, c, base, air.on_air[c], yi, yq);
      air.on_air[c] = {};
    end
    records.groups++;
  endfunction

  // Waits until every channel has sent its queued samples, then for settle_us more.
  task automatic wait_played(input real settle_us);
    for (int c = 0; c < 8; c++)
      while (u_smp.stream_i[c].size() != 0)
        #(1000.0);
    #(settle_us * 1000.0);
  endtask

  // Time at which the driver will send a sample of the last phase, given from that phase's first sample
  function automatic realtime time_of(input int channel, input longint offset);
    longint index;
    index = phase_base[channel] + offset + chip_base[channel];
    return u_smp.slot_start + real'(index - longint'(u_smp.sent[channel])) * u_smp.slot_ns;
  endfunction

  task automatic wait_until(input realtime when);
    if (when < $realtime)
      fail($sformatf("bench timing: %0.1f ns is already past", when));
    else
      #(when - $realtime);
  endtask

  task automatic start_chip(input logic [7:0] control = CTRL_RUN);
    write_reg(REG_CTRL, control);
    for (int c = 0; c < 8; c++)
      scale_shift[c] = 4;
    draining = 1'b1;
  endtask

  // MAIN
  initial begin
    failures = 0;
    checks = 0;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("test=%s", test))
      test = "spi";
    verbose = $test$plusargs("verbose");
    records.verbose = verbose;
    if (test inside {"random_collision", "collision_last_block"}) begin
      int unsigned seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      $display("SEED %0d", seed);
    end
    $display("RUN %s, core_clk period %0.3f ns", test, period_ns);
    case (test)
      "spi":         test_spi();
      "mode_t":      test_mode(MODE_T);
      "mode_c":      test_mode(MODE_C);
      "collision":   test_collision();
      "storm":       test_storm();
      "fb_wrap":     test_fb_wrap();
      "sample_port": test_sample_port();
      "bist":        test_bist();
      "resets":      test_resets();
      "review":      test_review();
      "residual":    test_residual();
      "sync_position": test_sync_position();
      "random_collision": test_random_collision();
      "block_ends":  test_block_ends();
      "pass_stall":  test_pass_stall();
      "last_block":  test_last_block();
      "rate_offset": test_rate_offset();
      "sync_chip":   test_sync_chip();
      "handover_passed": test_handover_passed();
      "record_level": test_record_level();
      "collision_rate_mix": test_collision_rate_mix();
      "collision_last_block": test_collision_last_block();
      "collision_sync_block1": test_collision_sync_block1();
      "collision_start_edge": test_collision_start_edge();
      "collision_stronger_onset": test_collision_stronger_onset();
      default:       fail($sformatf("no test named %s", test));
    endcase
    $display("FIGURE cycles %0d", longint'(($realtime - slow_ns) / period_ns + slow_ns / SLOW_PERIOD_NS));
    finish_run();
  end

  // TEST: MODES
  // Eight channels at once: nominal, both chip-rate limits, both frequency-offset limits,
  // their combinations, and a block whose CRC fails on air.
  task automatic test_mode(input mode_e mode);
    real rate;
    wmbus_tx tx;
    watchdog_ns = 5.0e6;
    rate = (mode == MODE_T) ? RATE_LIMIT_T : RATE_LIMIT_C;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);
    if (mode == MODE_T)
      gate_noise();
    records.bad_blocks_required = 1'b1;
    void'(air.place(0, mode, 26, 1, 1024.0, 20.25, 0.0, 0.0, 0.3));
    void'(air.place(1, mode, 20, 2, 900.0, 31.5, 0.0, rate, 1.1));
    void'(air.place(2, mode, 20, 3, 1200.0, 12.75, 0.0, -rate, 2.0));
    void'(air.place(3, mode, 14, 4, 800.0, 27.0, FREQ_LIMIT_HZ, 0.0, 2.9));
    void'(air.place(4, mode, 14, 5, 1400.0, 18.6, -FREQ_LIMIT_HZ, 0.0, 4.4));
    void'(air.place(5, mode, 14, 6, 1000.0, 40.1, FREQ_LIMIT_HZ, rate, 5.0));
    void'(air.place(6, mode, 14, 7, 1100.0, 22.4, -FREQ_LIMIT_HZ, -rate, 0.9));
    tx = air.place(7, mode, 20, 8, 700.0, 35.9, 2500.0, 0.0, 3.3);
    air.corrupt(tx, 1, 3);
    play(mode == MODE_T ? "mode_t" : "mode_c", air.length() + 200, 11);
    check_eq("transmitted blocks that the model misses", records.model_missed, 1);
    wait_played(20.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    check(records.records.size() > 0, "no record read");
    check_status_clean("after the telegrams");
  endtask

  // NOISE BELOW THE LEVEL GATE
  // Channels 1 and 5 carry 600 samples of noise at 26 rms on 12 bits, a magnitude of about 2 after
  // scaling, inside the 20 to 55 of the model's channels test (chapter Reference model, Model runs).
  // Each then takes a mode-T telegram at +12% and 8 kHz, the rate of its telegram in the main phase.
  // The model's loop_step takes no edge at a level of 4 or less (a magnitude of 2.4 to 2.5), so its
  // search loop keeps its state through the noise, and the chip must read each telegram as it does.
  localparam real GATE_NOISE_RMS = 26.0;
  localparam real GATE_LEAD = 600.0;

  wmbus_tx gate_tx[$];
  int gate_channel[$];

  task automatic gate_telegram(input int channel, input int seed, input real start, input real rate, input real phase,
                               input int unsigned noise_seed);
    wmbus_tx tx;
    tx_q_t telegrams;
    int si[];
    int sq[];
    int yi[];
    int yq[];
    shortint qi[$];
    shortint qq[$];
    longint base;
    tx = air.make(MODE_T, 14, seed, 1024.0, start, FREQ_LIMIT_HZ, rate, phase);
    telegrams.push_back(tx);
    base = longint'(u_smp.next_index(channel)) - chip_base[channel];
    render_channel(telegrams, GATE_NOISE_RMS, noise_seed, int'(tx.end_time()) + 200, si, sq);
    foreach (si[n]) begin
      qi.push_back(shortint'(si[n]));
      qq.push_back(shortint'(sq[n]));
    end
    u_smp.append(channel, qi, qq);
    scale_channel(si, sq, scale_shift[channel], yi, yq);
    records.predict("gate", channel, base, telegrams, yi, yq);
    gate_tx.push_back(tx);
    gate_channel.push_back(channel);
  endtask

  task automatic gate_noise();
    records.model_missed = 0;
    gate_telegram(1, 93, GATE_LEAD + 1.0, RATE_LIMIT_T, 1.5, 235);
    gate_telegram(5, 94, GATE_LEAD + 1.5, RATE_LIMIT_T, 1.7, 332);
    records.groups++;
    check_eq("blocks after the gate noise that the model misses", records.model_missed, 0);
    wait_played(20.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    foreach (gate_tx[k])
      for (int b = 0; b < gate_tx[k].block_total(); b++)
        check(records.count_block(gate_channel[k], gate_tx[k], b, 0) == 1,
              $sformatf("block %0d on channel %0d after the gate noise not read live once", b, gate_channel[k]));
    records.clear();
    draining = 1'b1;
  endtask

  // sticky flags that no run without faults may raise
  task automatic check_status_clean(input string when);
    logic [7:0] value;
    read_reg(REG_STATUS, value);
    check(!value[STS_OVERFLOW], $sformatf("frame-buffer overflow %s", when));
    check(!value[STS_PORT_ERROR], $sformatf("sample-port error %s", when));
    check(value[STS_READY], $sformatf("not ready %s", when));
    expect_reg(REG_ERROR_COUNT, 8'd0, $sformatf("ERROR_COUNT %s", when));
    expect_reg(REG_OVERFLOW_COUNT, 8'd0, $sformatf("OVERFLOW_COUNT %s", when));
  endtask

  // Word positions (sample index bits 1:0) of the last samples of a telegram's blocks
  function automatic int_q_t block_end_positions(input int channel, input wmbus_tx tx);
    int_q_t positions;
    longint base;
    longint last;
    base = longint'(u_smp.next_index(channel)) - chip_base[channel];
    for (int b = 0; b < tx.block_total(); b++) begin
      if (b + 1 < tx.block_total())
        last = tx.block_first_sample(b + 1) - 1;
      else
        last = longint'($ceil(tx.start + (tx.chips.size() - POSTAMBLE_CHIPS) * tx.chip_period())) - 1;
      positions.push_back(int'((base + last) & 3));
    end
    return positions;
  endfunction

  // TEST: COLLISION
  // Channel 0 has the stronger telegram first and a weaker one that outlasts it by two blocks.
  // On channel 1 the weaker telegram comes first, 9 dB down, and is preempted. Each weaker
  // telegram is 2.5 kHz off its stronger one, with noise 20 steps rms on 12 bits. The stronger ones are
  // mode T at chip-rate errors that put their block ends on all four word positions. With a
  // single lane the two collisions follow each other, since each holds the lane until its
  // weaker telegram has ended.
  // Channel 0's weaker telegram is mode T and found by the residual search, so the residual
  // demodulator decodes a mode word itself. It is 15 dB down, the weakest that the specification
  // resolves, where the regenerated waveform must be accurate to the table's last bits.
  localparam real COLLISION_DB = 9.0;
  localparam real COLLISION_A_DB = 15.0;
  localparam real COLLISION_DF_HZ = 2500.0;
  localparam longint COLLISION_B_INDEX = 3200;

  // Case 10 of seed 9 in the random_collision draw, chip-rate class: a mode-T telegram 11.5 dB down,
  // 12% slow and 7.6 kHz off, starting 714 samples into a stronger one at the nominal rate. The
  // residual search must follow its preamble with the rate term (chapter Units and interfaces, Lanes),
  // which no fixed collision needs at the chip-rate limit. random_case holds it to the model's records
  // as every drawn case, with the first sample within one sample of the model's (chapter Reference
  // model, Testbench interface).
  localparam int unsigned SEARCH_CASE_SEED = 9;
  localparam int SEARCH_CASE_NUMBER = 10;
  localparam int SEARCH_CASE_CLASS = 2;

  task automatic test_collision();
    wmbus_tx stronger0;
    wmbus_tx weaker0;
    wmbus_tx stronger1;
    wmbus_tx weaker1;
    real weaker_amp;
    int_q_t positions;
    bit [3:0] seen;
    bit busy_seen;
    watchdog_ns = 10.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);
    weaker_amp = 1024.0 / (10.0 ** (COLLISION_DB / 20.0));
    records.model_missed = 0;

    stronger0 = air.place(0, MODE_T, 10, 21, 1024.0, 30.3, 1500.0, 0.031, 0.4);
    weaker0 = air.place(0, MODE_T, 26, 22, 1024.0 / (10.0 ** (COLLISION_A_DB / 20.0)), 30.3 + 600.0,
                        1500.0 + COLLISION_DF_HZ, 0.001, 2.2);
    check(weaker0.block_first_sample(weaker0.block_total() - 2) > int'(stronger0.end_time()),
          "collision scenario: the weaker telegram on channel 0 does not outlast the stronger by two blocks");
    busy_seen = 1'b0;
    seen = 4'd0;
    positions = block_end_positions(0, stronger0);
    foreach (positions[k])
      seen[positions[k]] = 1'b1;
    if (LANES < 2) begin
      play("collision A", air.length() + 100, 31);
      fast_before_lane(0, phase_base[0] + stronger0.block_first_sample(1));
      watch_lanes(0, busy_seen);
      wait_played(0.0);
      wait_lanes_free(3000.0, "after the first collision, before the second starts");
      fast_before_lane(1, COLLISION_B_INDEX + LANE_LEAD);

      // The second collision starts at a fixed sample index, so its place in the window does not
      // depend on when the lane was freed.
      check(u_smp.next_index(1) - chip_base[1] <= COLLISION_B_INDEX,
            $sformatf("bench timing: channel 1 is at sample %0d, past the second collision's start",
                      u_smp.next_index(1) - chip_base[1]));
      while (u_smp.next_index(1) - chip_base[1] < COLLISION_B_INDEX)
        #(100.0);
    end

    // The stronger telegram on channel 1 is moved by whole samples until the block ends of
    // both stronger telegrams cover the four word positions.
    weaker1 = air.place(1, MODE_C, 10, 23, weaker_amp, 20.6, -1000.0 - COLLISION_DF_HZ, -0.001, 1.7);
    for (int shift = 0; shift < 4; shift++) begin
      bit [3:0] more;
      stronger1 = air.make(MODE_T, 10, 24, 1024.0, 20.6 + 300.0 + shift, -1000.0, -0.047, 5.1);
      more = seen;
      positions = block_end_positions(1, stronger1);
      foreach (positions[k])
        more[positions[k]] = 1'b1;
      if (more == 4'hF || shift == 3) begin
        seen = more;
        break;
      end
    end
    air.add(1, stronger1);
    check(weaker1.start < stronger1.start && weaker1.block_first_sample(1) > int'(stronger1.start) + 192,
          "collision scenario: the weaker telegram on channel 1 does not come first");
    $display("stronger block ends on word positions %b", seen);
    check(seen == 4'hF, $sformatf("collision scenario: stronger blocks end on word positions %b only", seen));
    play(LANES < 2 ? "collision B" : "collision", air.length() + 100, 32);
    check_eq("transmitted blocks that the model misses", records.model_missed, 0);
    begin
      bit seen_now;
      watch_lanes(1, seen_now);
      busy_seen |= seen_now;
    end
    check(busy_seen, "sts any-lane-busy never seen during the collisions");
    wait_played(0.0);
    wait_lanes_free(LANES < 2 ? 3400.0 : 4500.0, "after the collisions");
    stop_draining();
    drain_all();

    // A preempted telegram's open record is closed as aborted, and there is one preemption.
    records.check_all(1'b1);
    check(records.aborted == 1, $sformatf("%0d aborted records, one preemption", records.aborted));
    check(records.count_aborted(1, 0) == 1, "no aborted live record on channel 1, where the weaker telegram is preempted");
    check(records.records.size() > 0, "no record read");
    check_status_clean("after the collisions");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after collisions that never outnumber the lanes");
    check(sts[STS_DROP] === 1'b0, "sts SIC request dropped after collisions that never outnumber the lanes");
    expect_reg(REG_LANE_STATUS, 8'd0, "LANE_STATUS once the weaker telegrams have ended");

    // Drawn rate-limit case
    step("a weaker telegram at -12% found by the residual search, case 10 of seed 9");
    records.clear();
    draining = 1'b1;
    random_case(SEARCH_CASE_SEED, SEARCH_CASE_NUMBER, SEARCH_CASE_CLASS, SHIFT_DRAWN, 1'b1);
  endtask

  // TEST: RESIDUAL
  // A mode-T weaker telegram 13.5 dB down and 3% fast on channel 2, found by the residual search
  // under a stronger mode-C telegram 3 kHz away. Its level after cancellation falls in another
  // part of the timing detector's reciprocal table than the 9 and 15 dB telegrams of the
  // collision run.
  localparam real RESIDUAL_DB = 13.5;
  localparam real RESIDUAL_RATE = 0.03;

  task automatic test_residual();
    wmbus_tx weaker;
    watchdog_ns = 5.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);
    records.model_missed = 0;
    void'(air.place(2, MODE_C, 40, 61, 1024.0, 30.3, -500.0, -0.002, 0.4));
    weaker = air.place(2, MODE_T, 26, 62, 1024.0 / (10.0 ** (RESIDUAL_DB / 20.0)), 730.3, 2500.0, RESIDUAL_RATE, 2.2);
    play("residual", air.length() + 100, 33);
    check_eq("transmitted blocks that the model misses", records.model_missed, 0);
    wait_played(0.0);
    wait_lanes_free(3500.0, "after the weaker telegram");
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    for (int b = 0; b < weaker.block_total(); b++)
      check(records.count_block(2, weaker, b, 1) == 1, $sformatf("weaker block %0d not recovered from the residual exactly once", b));
    check_status_clean("after the collision");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after one collision");

    step("two telegrams alone without noise, cancelled in their windows");
    quiet_cancellation();
  endtask

  // QUIET CANCELLATION
  // Two telegrams without noise, each alone on its channel: mode T at +5% chip rate and 4 kHz above
  // the carrier on channel 5, and mode C at the nominal rate 8 kHz below it on channel 6. Once the
  // lane has subtracted a telegram's last span, the window holds the residual, which the reference
  // model bounds at 1.3 rms per component in every block for a peak of 64 after scaling (chapter
  // Reference model, Regeneration). Each window is read from its own macro model, since the host
  // cannot read it. +quiet_mode (0 T, 1 C), +quiet_rate and +quiet_freq move the first telegram.
  localparam int QUIET_CHANNEL = 5;
  localparam int QUIET_SECOND_CHANNEL = 6;
  localparam real QUIET_RMS_LIMIT = 1.3;

  // The lane keeps channel 5 for about 400 samples after the first telegram ends, while it searches
  // the words behind it. With one lane the second telegram's block 1 therefore starts at least
  // QUIET_GAP samples after that end, and a request that still finds the lane busy is dropped and
  // fails the DROP_COUNT check.
  localparam int QUIET_GAP = 500;

  // one telegram alone on its channel, from the driver's next index
  function automatic void quiet_telegram(input int channel, input longint base, input wmbus_tx tx, output int yi[],
                                         output int yq[]);
    tx_q_t telegrams;
    int si[];
    int sq[];
    shortint qi[$];
    shortint qq[$];
    telegrams.push_back(tx);
    render_channel(telegrams, 0.0, 75, int'(tx.end_time()) + 40, si, sq);
    foreach (si[n]) begin
      qi.push_back(shortint'(si[n]));
      qq.push_back(shortint'(sq[n]));
    end
    u_smp.append(channel, qi, qq);
    scale_channel(si, sq, scale_shift[channel], yi, yq);
    records.predict("quiet", channel, base, telegrams, yi, yq);
  endfunction

  // residual per block in the window macro
  task automatic quiet_residual(input int channel, input wmbus_tx tx, input longint base, input int yi[], input int yq[]);
    sram_test_pkg::snapshot_done = 1'b0;
    sram_test_pkg::snapshot_macro = channel;
    for (int k = 0; k < 100 && !sram_test_pkg::snapshot_done; k++)
      #(period_ns);
    check(sram_test_pkg::snapshot_done, $sformatf("window macro %0d was not copied", channel));
    check(u_smp.next_index(channel) - chip_base[channel] - (base + longint'(tx.start)) < 2000,
          $sformatf("bench timing: the quiet telegram on channel %0d has left its window", channel));
    for (int b = 0; b < tx.block_total(); b++) begin
      int first;
      int last;
      real energy;
      real telegram_energy;
      real rms;
      first = (b == 0) ? int'($ceil(tx.start)) : tx.block_first_sample(b);
      last = (b + 1 < tx.block_total()) ? tx.block_first_sample(b + 1) - 1 : int'($floor(tx.end_time()));
      energy = 0.0;
      telegram_energy = 0.0;
      for (int n = first; n <= last; n++) begin
        logic [63:0] word;
        longint index;
        int position;
        index = base + longint'(n);
        word = sram_test_pkg::snapshot[int'((index >> 2) & 511)];
        position = int'(index & 3);
        energy += real'($signed(word[16 * position + 8 +: 8])) ** 2 + real'($signed(word[16 * position +: 8])) ** 2;
        telegram_energy += real'(yi[n] * yi[n] + yq[n] * yq[n]);
      end
      rms = $sqrt(energy / real'(2 * (last - first + 1)));
      $display("quiet cancellation: ch %0d mode %s, block %0d, samples %0d to %0d, residual %0.3f rms per component, the telegram %0.1f rms",
               channel, tx.mode == MODE_T ? "T" : "C", b, first, last, rms, $sqrt(telegram_energy / real'(2 * (last - first + 1))));
      check(rms <= QUIET_RMS_LIMIT,
            $sformatf("quiet cancellation leaves %0.3f rms per component on channel %0d in block %0d, over %0.1f", rms, channel, b,
                      QUIET_RMS_LIMIT));
    end
  endtask

  task automatic quiet_cancellation();
    wmbus_tx first_tx;
    wmbus_tx second_tx;
    int first_i[];
    int first_q[];
    int second_i[];
    int second_q[];
    longint first_base;
    longint second_base;
    real freq_hz;
    real rate_error;
    int mode;
    records.clear();
    draining = 1'b1;

    // telegrams and their blocks
    if (!$value$plusargs("quiet_freq=%f", freq_hz))
      freq_hz = 4000.0;
    if (!$value$plusargs("quiet_rate=%f", rate_error))
      rate_error = 0.05;
    if (!$value$plusargs("quiet_mode=%d", mode))
      mode = 0;
    first_tx = air.make(mode_e'(mode), 14, 71, 1024.0, 20.3, freq_hz, rate_error, 1.9);
    second_tx = air.make(MODE_C, 14, 71, 1024.0, 20.3, -FREQ_LIMIT_HZ, 0.0, 1.9);
    first_base = longint'(u_smp.next_index(QUIET_CHANNEL)) - chip_base[QUIET_CHANNEL];
    second_base = longint'(u_smp.next_index(QUIET_SECOND_CHANNEL)) - chip_base[QUIET_SECOND_CHANNEL];

    // The second telegram starts at the first one's sample position within a word, because the
    // residual depends on where a telegram falls in its words. The two channels' indices can differ
    // by one sample in mid-round.
    second_tx.start += real'(first_base - second_base)
                       + 4.0 * $ceil((first_tx.end_time() + real'(QUIET_GAP) - real'(second_tx.block_first_sample(1))) / 4.0);

    quiet_telegram(QUIET_CHANNEL, first_base, first_tx, first_i, first_q);
    quiet_telegram(QUIET_SECOND_CHANNEL, second_base, second_tx, second_i, second_q);
    records.groups++;
    fast_before_lane(QUIET_CHANNEL, first_base + first_tx.block_first_sample(1));
    wait_played(50.0);

    // records
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    for (int b = 0; b < first_tx.block_total(); b++)
      check(records.count_block(QUIET_CHANNEL, first_tx, b, 0) == 1, $sformatf("first quiet telegram block %0d not read once", b));
    for (int b = 0; b < second_tx.block_total(); b++)
      check(records.count_block(QUIET_SECOND_CHANNEL, second_tx, b, 0) == 1,
            $sformatf("second quiet telegram block %0d not read once", b));
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after the quiet telegrams");

    // windows
    quiet_residual(QUIET_CHANNEL, first_tx, first_base, first_i, first_q);
    quiet_residual(QUIET_SECOND_CHANNEL, second_tx, second_base, second_i, second_q);
  endtask

  // sts any-lane-busy seen while a channel's samples play
  task automatic watch_lanes(input int channel, output bit seen);
    seen = 1'b0;
    while (u_smp.stream_i[channel].size() > 0) begin
      #(50000.0);
      seen |= (sts[STS_LANE_BUSY] === 1'b1);
    end
  endtask

  // TEST: STORM
  // The first channels, one for each lane, carry the same collision, so their first passes start
  // within a few cycles. With one lane the window is that lane's first pass. The stronger
  // telegrams end their first block after the windows have filled, so each first pass covers
  // 511 words, and their second block keeps those channels live through the pass. The other
  // channels carry live telegrams through the window, and their SIC requests find no free lane.
  localparam int STORM_LEAD_SAMPLES = 1950;   // the collision's first block ends at 2100

  task automatic test_storm();
    wmbus_tx live_tx[8];
    longint stronger_start;
    realtime block_end_ns;
    realtime window_start;
    realtime window_end;
    int in_pass_polls;
    int busy_polls;
    int reserved_polls;
    logic [7:0] value;
    logic [7:0] high;
    int pass_max;
    watchdog_ns = 8.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);
    noise_step = 0;

    step("collision channels first");
    stronger_start = 2100 - 640;
    for (int c = 0; c < LANES; c++) begin
      live_tx[c] = air.place(c, MODE_C, 25, 41, 1024.0, real'(stronger_start) + 0.3, 2000.0, 0.0, 0.6);
      void'(air.place(c, MODE_C, 9, 42, 1024.0 / (10.0 ** (COLLISION_DB / 20.0)), real'(stronger_start) + 100.3,
                  2000.0 + COLLISION_DF_HZ, 0.0, 2.5));
    end
    for (int c = LANES; c < 8; c++)
      live_tx[c] = air.place(c, MODE_T, 9, 40 + c, 700.0 + 100.0 * c, 1352.0 + 9.7 * c, -3000.0 + 900.0 * c,
                             0.02 * (c - 5), 0.5 * c);
    records.model_missed = 0;

    // The samples ahead of the first SIC request only fill the windows and start the live
    // telegrams. From shortly before it the samples come at the nominal rate, which the power
    // figures assume.
    u_smp.pace(u_smp.SLOT_NS, u_smp.next_index(0) + STORM_LEAD_SAMPLES);
    play("storm", int'(live_tx[0].end_time()) + 30, 51);
    while (u_smp.pace_pending)
      #(1000.0);

    // The run ends before the residual demodulator reaches the weaker telegrams' last chips.
    records.residual_optional();
    block_end_ns = time_of(0, live_tx[0].block_first_sample(1));

    // LANE_STATUS polls
    // The register is read somewhere inside the turnaround byte, so the window is taken from the end
    // of the turnaround byte of the first poll that shows every lane in a pass to the end of the command
    // byte of the last one. A window found by polling therefore lies inside the true one.
    step("LANE_STATUS polls");
    wait_until(block_end_ns - 20000.0);
    draining = 1'b0;
    #(15000.0);
    in_pass_polls = 0;
    busy_polls = 0;
    reserved_polls = 0;
    window_start = 0.0;
    window_end = 0.0;
    while ($realtime < block_end_ns + 60000.0) begin
      read_reg(REG_LANE_STATUS, value);
      if ((value & ~(LANE_MASK | (LANE_MASK << 4))) != 0)
        reserved_polls++;
      if ((value & LANE_MASK) == LANE_MASK)
        busy_polls++;
      if (((value >> 4) & LANE_MASK) == LANE_MASK) begin
        if (in_pass_polls == 0)
          window_start = u_spi.turnaround_end;
        window_end = u_spi.command_end;
        in_pass_polls++;
      end
    end
    draining = 1'b1;
    check(in_pass_polls >= 2, $sformatf("every lane in a pass in only %0d polls", in_pass_polls));
    check(busy_polls > 0, "LANE_STATUS never showed every lane holding a channel");
    check(reserved_polls == 0, $sformatf("LANE_STATUS showed bits of lanes beyond %0d in %0d polls", LANES, reserved_polls));
    $display("FIGURE storm_start_ns %0d", longint'(window_start));
    $display("FIGURE storm_end_ns %0d", longint'(window_end));
    $display("storm window %0.0f ns (%0d cycles), %0d polls in it", window_end - window_start,
             longint'((window_end - window_start) / period_ns), in_pass_polls);
    check(window_end - window_start >= 1000.0 * period_ns,
          $sformatf("storm window of %0.0f ns is shorter than 1,000 cycles", window_end - window_start));
    for (int c = 0; c < 8; c++)
      check(time_of(c, longint'(live_tx[c].start)) < window_start && time_of(c, longint'(live_tx[c].end_time())) > window_end,
            $sformatf("channel %0d has no live telegram through the storm window", c));

    // The whole-window passes all lie in the window, so the figure is taken before the pace changes.
    read_reg(REG_PASS_MAX_LO, value);
    read_reg(REG_PASS_MAX_HI, high);
    pass_max = {high[3:0], value};
    $display("FIGURE sic_window_cycles %0d", pass_max);
    check(high[7:4] == 4'd0, $sformatf("PASS_MAX_HI reads 0x%02h", high));
    check(pass_max >= 2 * 511, $sformatf("longest whole-window pass of %0d cycles is shorter than 511 words", pass_max));
    check(pass_max <= 1040, $sformatf("longest whole-window pass of %0d cycles is over the limit of 1,040", pass_max));
    u_smp.pace(FAST_SLOT_NS);
    wait_played(50.0);

    // one request for each live channel, all while every lane holds a collision channel
    expect_reg(REG_DROP_COUNT, 8'(8 - LANES), "DROP_COUNT with every lane held");
    check(sts[STS_DROP] === 1'b1, "sts SIC request dropped low after dropped requests");
    write_reg(REG_STICKY_CLEAR, 8'h80);
    check(sts[STS_DROP] === 1'b0, "sts SIC request dropped not cleared by STICKY_CLEAR");
    expect_reg(REG_DROP_COUNT, 8'(8 - LANES), "DROP_COUNT after STICKY_CLEAR");
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    check(records.records.size() > 0, "no record read");
  endtask

  // TEST: FRAME-BUFFER WRAP
  // Back-to-back mode-C telegrams of two blocks (10 and 1 data bytes) on every channel give
  // records of five and three words. SIC is off, so every record comes from the live demodulator
  // and a dropped record is exactly one missing block. The ring is filled until it overflows and
  // then drained, so every SRAM word holds a committed header or payload of the last lap when the
  // writer passes the wrap point with the host draining promptly.
  localparam int RING_WORDS = 1024;
  localparam int ROUND_SAMPLES = 790;   // one telegram of 752 samples per channel
  localparam int ROUND_WORDS = 64;   // eight records of five and three words
  localparam int OVERFLOW_ROUNDS = 17;   // one round more than the ring holds
  localparam int WRAP_ROUNDS = 2;

  function automatic void place_round(input int round, input int unsigned seed);
    for (int c = 0; c < 8; c++)
      void'(air.place(c, MODE_C, 10, seed + 8 * round + c, 600.0 + 90.0 * c, 6.0 + ROUND_SAMPLES * round + 1.37 * c,
                  -2000.0 + 500.0 * c, 0.0, 0.3 * c));
  endfunction

  task automatic test_fb_wrap();
    int missing;
    int total;
    logic [7:0] value;
    logic [7:0] overflow_count;
    watchdog_ns = 25.0e6;
    power_on();
    start_chip(8'h05);
    draining = 1'b0;
    records.live_only = 1'b1;
    u_smp.start();
    u_smp.pace(FULL_SLOT_NS);

    step("overflow with no draining");
    for (int r = 0; r < OVERFLOW_ROUNDS; r++)
      place_round(r, 5000);
    play("overflow", OVERFLOW_ROUNDS * ROUND_SAMPLES, 71);
    wait_played(20.0);
    read_reg(REG_STATUS, value);
    check(value[STS_OVERFLOW] && sts[STS_OVERFLOW] === 1'b1, "overflow flag not set with the ring full");
    check(irq === 1'b1, "irq low with records waiting");
    write_reg(REG_CTRL, 8'h04);
    check(irq === 1'b0, "irq high with CTRL.0 clear");
    check(sts[STS_NOT_EMPTY] === 1'b1, "frame buffer empty with the ring full");
    write_reg(REG_CTRL, 8'h05);
    check(irq === 1'b1, "irq low after CTRL.0 is set again");
    read_reg(REG_OVERFLOW_COUNT, overflow_count);

    // The drain of the full ring is bound by SPI, so it runs at the slow clock.
    slow_core(1'b1);
    drain_all();
    slow_core(1'b0);
    total = records.words_read();
    check(total <= RING_WORDS && total > RING_WORDS - 6,
          $sformatf("%0d words read back from a full ring of %0d", total, RING_WORDS));
    records.missing_allowed = 1'b1;
    records.check_all(1'b0);
    records.missing_allowed = 1'b0;
    missing = records.missing_required();
    $display("overflow: %0d words read, %0d blocks that the model decodes missing, OVERFLOW_COUNT %0d", total, missing,
             overflow_count);

    // Every block that the model decodes and that was not read must have found no room. Blocks
    // that the model misses may have been dropped too, so the count can be higher, but never
    // above the blocks sent less those read.
    check(overflow_count > 0, "OVERFLOW_COUNT zero with the ring full");
    check(overflow_count >= missing, $sformatf("OVERFLOW_COUNT %0d with %0d blocks missing", overflow_count, missing));
    check(overflow_count <= OVERFLOW_ROUNDS * 16 - records.matched,
          $sformatf("OVERFLOW_COUNT %0d above the %0d blocks sent less the %0d read", overflow_count, OVERFLOW_ROUNDS * 16,
                    records.matched));
    read_reg(REG_STATUS, value);
    check(value[STS_OVERFLOW], "overflow flag not sticky after draining");
    write_reg(REG_STICKY_CLEAR, 8'h04);
    read_reg(REG_STATUS, value);
    check(!value[STS_OVERFLOW] && sts[STS_OVERFLOW] === 1'b0, "overflow flag not cleared by STICKY_CLEAR");
    expect_reg(REG_RECORD_WORDS, 8'd0, "RECORD_WORDS once drained");
    check(irq === 1'b0, "irq high with the ring drained");

    step("past the wrap point with the host draining");
    records.clear();
    draining = 1'b1;
    for (int r = 0; r < WRAP_ROUNDS; r++)
      place_round(r, 1000);
    play("wrap", WRAP_ROUNDS * ROUND_SAMPLES, 61);
    wait_played(20.0);
    stop_draining();
    drain_all();
    $display("wrap: %0d words in %0d records after %0d words of the full ring", records.words_read(), records.records.size(),
             total);
    check(total + records.words_read() >= RING_WORDS + ROUND_WORDS,
          $sformatf("only %0d words written past the %0d of the full ring", records.words_read(), total));
    records.check_all(1'b0);
    check(records.records.size() > 0, "no record read");
    read_reg(REG_STATUS, value);
    check(!value[STS_OVERFLOW] && !value[STS_PORT_ERROR] && value[STS_READY], $sformatf("STATUS 0x%02h after the wrap", value));
    expect_reg(REG_ERROR_COUNT, 8'd0, "ERROR_COUNT after the wrap");
    expect_reg(REG_OVERFLOW_COUNT, overflow_count, "OVERFLOW_COUNT after the wrap, with the host draining");

    step("drain right after reset");
    records.clear();
    pulse_reset(RESET_NS);
    #(RESET_NS);
    check_drain_empty("right after reset");
    expect_reg(REG_OVERFLOW_COUNT, 8'd0, "OVERFLOW_COUNT after reset");
    start_chip(8'h05);
    place_round(0, 7000);
    play("after reset", ROUND_SAMPLES + 100, 81);
    wait_played(0.0);
    wait_drained();

    step("drain right after BIST");
    write_reg(REG_CTRL, 8'h85);
    wait_bist_done(1.0e6);
    mark_counter_restart();
    check_drain_empty("right after BIST");
    place_round(0, 7100);
    play("after BIST", ROUND_SAMPLES + 100, 82);
    wait_played(0.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    check(records.records.size() > 0, "no record read");
  endtask

  task automatic check_drain_empty(input string when);
    byte_q data;
    check(irq === 1'b0, $sformatf("irq high %s", when));
    check(sts[STS_NOT_EMPTY] === 1'b0, $sformatf("frame buffer not empty %s", when));
    expect_reg(REG_RECORD_WORDS, 8'd0, $sformatf("RECORD_WORDS %s", when));
    u_spi.read_regs(REG_FB_DATA, 8, data);
    foreach (data[k])
      check_eq($sformatf("FB_DATA byte %0d %s", k, when), data[k], 8'd0);
    expect_reg(REG_RECORD_WORDS, 8'd0, $sformatf("RECORD_WORDS after empty pops %s", when));
  endtask

  // Waits for sts BIST done, then returns at once, which is the first cycle the host can see. The
  // time is counted from started where it is given, else from the call.
  task automatic wait_bist_done(input real limit_ns, input realtime started = -1.0);
    realtime start;
    start = (started < 0.0) ? $realtime : started;
    while (sts[STS_BIST_DONE] !== 1'b0 && $realtime - start < 2000.0)
      #(10.0);
    while (sts[STS_BIST_DONE] !== 1'b1 && $realtime - start < limit_ns)
      @(sts[STS_BIST_DONE] or tick);
    check(sts[STS_BIST_DONE] === 1'b1, $sformatf("BIST not done after %0.0f ns", $realtime - start));
    $display("BIST done after %0.0f ns", $realtime - start);
  endtask

  // TEST: SAMPLE PORT
  task automatic test_sample_port();
    logic [7:0] value;
    watchdog_ns = 5.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);
    for (int c = 0; c < 4; c++)
      void'(air.place(c, MODE_C, 9, 90 + c, 900.0 + 100.0 * c, 30.0 + 7.3 * c, -1500.0 * c, 0.0, 1.0 * c));
    play("before", air.length() + 40, 91);
    #(200000.0);
    read_reg(REG_STATUS, value);
    check(!value[STS_PORT_ERROR], "sample-port error before any malformed beat");

    step("Q without I on a channel with a telegram on air, then on an idle one");
    u_smp.add_raw(1'b1, 1'b1, 0, 12'h7FF);
    wait_raw();
    check(sts[STS_PORT_ERROR] === 1'b1, "sts sample-port error not set by a Q beat without its I");
    expect_reg(REG_ERROR_COUNT, 8'd1, "ERROR_COUNT after a Q beat without its I");
    u_smp.add_raw(1'b1, 1'b1, 5, 12'h123);
    wait_raw();

    step("repeated I, and a channel change between the beats");
    u_smp.add_raw(1'b1, 1'b0, 5, 12'h001);
    u_smp.add_raw(1'b1, 1'b0, 5, 12'h002);
    u_smp.add_raw(1'b1, 1'b1, 5, 12'h003);
    wait_raw();
    u_smp.add_raw(1'b1, 1'b0, 5, 12'h004);
    u_smp.add_raw(1'b1, 1'b1, 6, 12'h005);
    wait_raw();
    u_smp.add_raw(1'b1, 1'b0, 6, 12'h006);
    u_smp.add_raw(1'b0, 1'b0, 6, 12'h000);
    u_smp.add_raw(1'b1, 1'b1, 5, 12'h007);
    wait_raw();
    expect_reg(REG_ERROR_COUNT, 8'd5, "ERROR_COUNT after five malformed sequences");
    read_reg(REG_STATUS, value);
    check(value[STS_PORT_ERROR], "STATUS sample-port error not set");
    write_reg(REG_STICKY_CLEAR, 8'h40);
    read_reg(REG_STATUS, value);
    check(!value[STS_PORT_ERROR] && sts[STS_PORT_ERROR] === 1'b0, "sample-port error not cleared by STICKY_CLEAR");
    expect_reg(REG_ERROR_COUNT, 8'd5, "ERROR_COUNT after STICKY_CLEAR");

    step("the count saturates");
    for (int burst = 0; burst < 9; burst++) begin
      for (int k = 0; k < 30; k++)
        u_smp.add_raw(1'b1, 1'b1, 7, k);
      wait_raw();
    end
    expect_reg(REG_ERROR_COUNT, 8'd255, "ERROR_COUNT after 275 dropped pairs");
    check(sts[STS_PORT_ERROR] === 1'b1, "sample-port error not set again");
    write_reg(REG_STICKY_CLEAR, 8'h40);

    step("later traffic on every channel, channel 7 with SCALE 0 and clipped samples");
    wait_played(0.0);
    write_reg(REG_SCALE0 + 7'd7, 8'd0);
    scale_shift[7] = 0;
    for (int c = 0; c < 8; c++)
      void'(air.place(c, MODE_C, 9, 100 + c, 700.0 + 100.0 * c, 20.0 + 5.1 * c, 1000.0 - 300.0 * c, 0.0, 0.5 * c));
    play("after", air.length() + 40, 92);
    wait_played(20.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    check(records.records.size() > 0, "no record read");
    read_reg(REG_STATUS, value);
    check(!value[STS_PORT_ERROR], "sample-port error raised by well-formed traffic");
    expect_reg(REG_ERROR_COUNT, 8'd255, "ERROR_COUNT at the end");

    step("channel 5 stops inside a block, whose record the timeout then aborts");
    stall_timeout(5);
  endtask

  // STALLED BLOCK
  // The channel stops 20 samples after the fifth data byte of block 0 ends, so the record's last
  // write lies between that byte's decision and the stop. The abort must come 229,376 to 262,144
  // cycles after that write, and irq shows it since no other record is waiting.
  localparam int TIMEOUT_MIN_CYCLES = 229376;
  localparam int TIMEOUT_MAX_CYCLES = 262144;
  localparam int STALL_SAMPLES = 20;

  task automatic stall_timeout(input int channel);
    wmbus_tx tx;
    int cut;
    realtime stop_ns;
    realtime early_ns;
    realtime late_ns;
    bit got;
    records.clear();
    tx = air.place(channel, MODE_C, 26, 95, 900.0, 20.3, 800.0, 0.0, 0.7);
    cut = tx.block_first_sample(0) + int'($ceil(5 * 8 * tx.chip_period())) + STALL_SAMPLES;
    u_smp.stop_at[channel] = u_smp.next_index(channel) + cut;
    play("stall", cut, 93, 1'b0);
    while (u_smp.stopped_ns[channel] == 0.0)
      #(1000.0);
    draining = 1'b0;
    stop_ns = u_smp.stopped_ns[channel];
    check(irq === 1'b0, "irq high before the stalled record can time out");
    early_ns = stop_ns - (STALL_SAMPLES + 4) * u_smp.slot_ns + TIMEOUT_MIN_CYCLES * period_ns;
    late_ns = stop_ns + (TIMEOUT_MAX_CYCLES + 200) * period_ns;
    while (irq !== 1'b1 && $realtime < late_ns)
      #(500.0);
    check(irq === 1'b1, $sformatf("no record %0.0f cycles after channel %0d stopped inside a block", ($realtime - stop_ns) / period_ns,
                                  channel));
    check($realtime >= early_ns, $sformatf("stalled block's record committed %0.0f cycles after its channel stopped",
                                           ($realtime - stop_ns) / period_ns));
    if (irq === 1'b1)
      $display("stalled block's record committed %0.0f cycles after channel %0d stopped", ($realtime - stop_ns) / period_ns,
               channel);
    drain_one(got);
    check(got, "no record read after the timeout");
    check(records.records.size() == 1 && records.count_aborted(channel, 0) == 1,
          $sformatf("the stalled block gave %0d records, %0d of them aborted on channel %0d", records.records.size(),
                    records.count_aborted(channel, 0), channel));
    expect_reg(REG_RECORD_WORDS, 8'd0, "RECORD_WORDS after the aborted record");
  endtask

  task automatic wait_raw();
    while (u_smp.raw.size() > 0)
      #(100.0);
    #(2000.0);
  endtask

  // TEST: BIST
  task automatic test_bist();
    logic [7:0] value;
    byte_q data;
    realtime started;
    watchdog_ns = 6.0e6;
    power_on();
    start_chip();

    step("started by tst_bist, the mbist mode");
    tst_bist = 1'b1;
    started = $realtime;
    #(2000.0);
    check(sts[STS_READY] === 1'b0, "sts ready high during BIST");
    read_reg(REG_STATUS, value);
    check(!value[STS_READY] && !value[STS_BIST_DONE], $sformatf("STATUS 0x%02h during BIST", value));
    expect_reg(REG_ID, 8'h47, "ID read during BIST");
    expect_reg(REG_RECORD_WORDS, 8'd0, "RECORD_WORDS during BIST");
    wait_bist_done(1.0e6, started);
    check(sts[STS_BIST_FAIL] === 1'b0, "sts BIST fail after a BIST of good macros");
    check(sts[STS_READY] === 1'b1, "sts ready low after BIST");
    u_spi.read_regs(REG_ID, 2, data);
    check_eq("ID in the first frame after BIST", data[0], 8'h47);
    check_eq("VERSION in the first frame after BIST", data[1], 8'h01);
    expect_reg(REG_BIST_FAIL_LO, 8'h00, "BIST_FAIL_LO after a passing BIST");
    expect_reg(REG_BIST_FAIL_HI, 8'h00, "BIST_FAIL_HI after a passing BIST");
    expect_reg(REG_CTRL, CTRL_RUN, "CTRL after BIST");
    tst_bist = 1'b0;
    #(1000.0);
    check(sts[STS_BIST_DONE] === 1'b1, "BIST done cleared by tst_bist falling");

    step("self-check on one window and on one frame-buffer macro");
    bist_self_check(3, 8'h08, 8'h00);
    bist_self_check(9, 8'h00, 8'h02);

    step("a stuck cell in window macro 5 and in frame-buffer macro 9");
    bist_stuck_cells();

    step("BIST over SPI in the middle of traffic, a passing run that must clear the fail bits");
    write_reg(REG_BIST_CTRL, 8'h00);
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);
    bist_in_traffic();

    step("a second bist_start while BIST runs is ignored");
    begin
      realtime start;
      start = $realtime;
      write_reg(REG_CTRL, CTRL_RUN | 8'h80);
      #(bist_alone_ns / 2.0);
      write_reg(REG_CTRL, CTRL_RUN | 8'h80);
      wait_bist_done(1.0e6);
      check($realtime - start < bist_alone_ns + 5000.0,
            $sformatf("BIST with a second start took %0.0f ns, alone %0.0f ns", $realtime - start, bist_alone_ns));
      expect_reg(REG_CTRL, CTRL_RUN, "CTRL after a second start during BIST");
    end
  endtask

  // STUCK CELLS
  // The macro model holds one cell of window macro 5 at 0 and one of frame-buffer macro 9 at 1
  // after every write. BIST must report exactly those two macros, and the run that follows, with
  // the cells free again, must pass.
  task automatic bist_stuck_cells();
    write_reg(REG_BIST_CTRL, 8'h00);
    sram_test_pkg::stick(5, 301, 37, 1'b0);
    sram_test_pkg::stick(9, 94, 6, 1'b1);
    write_reg(REG_CTRL, CTRL_RUN | 8'h80);
    wait_bist_done(1.0e6);
    sram_test_pkg::release_all();
    check(sts[STS_BIST_FAIL] === 1'b1, "sts BIST fail low with a stuck cell in two macros");
    expect_reg(REG_BIST_FAIL_LO, 8'h20, "BIST_FAIL_LO with a cell of window macro 5 stuck at 0");
    expect_reg(REG_BIST_FAIL_HI, 8'h02, "BIST_FAIL_HI with a cell of frame-buffer macro 9 stuck at 1");
  endtask

  // time from a start over SPI to BIST done, for a run that nothing interrupts
  realtime bist_alone_ns;

  task automatic bist_self_check(input int macro, input logic [7:0] want_low, input logic [7:0] want_high);
    realtime start;
    write_reg(REG_BIST_CTRL, 8'h10 | 8'(macro));
    expect_reg(REG_BIST_CTRL, 8'h10 | 8'(macro), "BIST_CTRL");
    start = $realtime;
    write_reg(REG_CTRL, CTRL_RUN | 8'h80);
    wait_bist_done(1.0e6);
    bist_alone_ns = $realtime - start;
    check(sts[STS_BIST_FAIL] === 1'b1, $sformatf("sts BIST fail low after the self-check on macro %0d", macro));
    expect_reg(REG_BIST_FAIL_LO, want_low, $sformatf("BIST_FAIL_LO after the self-check on macro %0d", macro));
    expect_reg(REG_BIST_FAIL_HI, want_high, $sformatf("BIST_FAIL_HI after the self-check on macro %0d", macro));
  endtask

  // Telegrams on four channels, one of them a collision, with BIST started while their second
  // blocks are on air. Records read before the start must be correct. After BIST the frame
  // buffer is empty, and only the blocks of telegrams sent after BIST may be read.
  task automatic bist_in_traffic();
    int read_before;
    logic [7:0] value_during;
    void'(air.place(0, MODE_C, 10, 120, 1024.0, 20.3, 1500.0, 0.0, 0.4));
    void'(air.place(0, MODE_C, 10, 121, 1024.0 / (10.0 ** (COLLISION_DB / 20.0)), 120.3, 1500.0 + COLLISION_DF_HZ,
                    0.0, 2.1));
    for (int c = 1; c < 4; c++)
      void'(air.place(c, MODE_C, 10, 121 + c, 800.0 + 100.0 * c, 25.0 + 3.3 * c, 700.0 * c, 0.0, 1.2 * c));
    play("before BIST", air.length() + 40, 101);
    records.all_optional();
    wait_until(time_of(1, 760));
    write_reg(REG_CTRL, CTRL_RUN | 8'h80);
    u_smp.clear_streams();
    draining = 1'b0;
    expect_reg(REG_RECORD_WORDS, 8'd0, "RECORD_WORDS during BIST in traffic");
    read_reg(REG_LANE_STATUS, value_during);
    check_eq("LANE_STATUS during BIST", value_during, 8'h00);
    wait_bist_done(1.0e6);
    mark_counter_restart();
    check_drain_empty("right after BIST in traffic");
    read_before = records.records.size();
    records.check_all(1'b0);
    check(read_before > 0, "no record read before BIST");
    check(sts[STS_BIST_FAIL] === 1'b0, "sts BIST fail after a passing run that follows a failing one");
    expect_reg(REG_BIST_FAIL_LO, 8'h00, "BIST_FAIL_LO after a passing run that follows a failing one");
    expect_reg(REG_BIST_FAIL_HI, 8'h00, "BIST_FAIL_HI after a passing run that follows a failing one");
    expect_reg(REG_CTRL, CTRL_RUN, "CTRL after a start over SPI, bist_start reads 0");

    step("new traffic only");
    records.clear();
    draining = 1'b1;
    traffic_round("after BIST", 130, 4);
  endtask

  // TEST: RESETS
  // Each reset alone in mid-traffic at its shortest length, then together, with an access in
  // the first cycle that the specification allows after each. Before rst_n and BIST, one record
  // is committed and left unread, so a drain right after them shows that the ring was emptied.
  task automatic test_resets();
    byte_q data;
    byte_q rx;
    watchdog_ns = 6.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);

    step("rst_n alone");
    traffic_for_reset("before rst_n", 140);
    pulse_reset(RESET_NS);
    u_smp.clear_streams();
    #(RESET_NS);
    u_spi_first_read("after rst_n in traffic");
    check_drain_empty("right after rst_n in traffic");
    expect_reg(REG_CTRL, 8'h00, "CTRL after rst_n in traffic");
    records.check_all(1'b0);
    records.clear();
    start_chip();

    step("spi_csn alone, in the middle of the next telegrams: a write cut after three bits, then a frame at once");
    for (int c = 0; c < 4; c++)
      void'(air.place(c, MODE_C, 9, 150 + c, 900.0 + 100.0 * c, 10.0 + 3.1 * c, -700.0 * c, 0.0, 0.6 * c));
    play("after rst_n", air.length() + 40, 150);
    wait_until(time_of(0, 300));
    u_spi.frame('{8'(REG_CHANNEL_ENABLE), 8'h00}, 3, rx);
    u_spi.read_regs(REG_ID, 1, data);
    check_eq("ID in the first frame after a cut frame", data[0], 8'h47);
    expect_reg(REG_CHANNEL_ENABLE, 8'hFF, "CHANNEL_ENABLE after a write cut in its command");
    wait_played(20.0);
    finish_round("after rst_n, with a cut frame");

    step("BIST hold alone");
    traffic_for_reset("before BIST", 180);
    write_reg(REG_CTRL, CTRL_RUN | 8'h80);
    u_smp.clear_streams();
    wait_bist_done(1.0e6);
    mark_counter_restart();
    check_drain_empty("in the first frame after BIST");
    expect_reg(REG_CTRL, CTRL_RUN, "CTRL after BIST");
    records.check_all(1'b0);
    records.clear();

    step("rst_n during BIST ends it");
    write_reg(REG_CTRL, CTRL_RUN | 8'h80);
    #(20000.0);
    check(sts[STS_READY] === 1'b0, "sts ready high during BIST");
    pulse_reset(RESET_NS);
    #(RESET_NS);
    check(sts[STS_READY] === 1'b1 && sts[STS_BIST_DONE] === 1'b0, $sformatf("sts 0x%02h after rst_n during BIST", sts));
    u_spi_first_read("after rst_n during BIST");
    check_drain_empty("after rst_n during BIST");

    step("rst_n in each core cycle of an SPI write's crossing");
    for (int k = 0; k < 12; k++) begin
      fork
        u_spi.write_regs(REG_SCALE0 + 7'(k % 8), '{8'd1});
        begin
          #(25.0 + 15 * 50.0 + k * period_ns);
          pulse_reset(RESET_NS);
        end
      join
      #(RESET_NS);
      write_reg(REG_CHANNEL_ENABLE, 8'(k + 1));
      expect_reg(REG_CHANNEL_ENABLE, 8'(k + 1), $sformatf("CHANNEL_ENABLE after rst_n %0d cycles into a write crossing", k));
      expect_reg(REG_SCALE0 + 7'(k % 8), 8'd4, $sformatf("SCALE%0d after rst_n during its write", k % 8));
    end

    step("rst_n with core_clk and smp_clk stopped");
    write_reg(REG_CHANNEL_ENABLE, 8'h24);
    clocks_stopped = 1'b1;
    #(100.0);
    pulse_reset(RESET_NS);
    clocks_stopped = 1'b0;
    #(RESET_NS);
    u_spi_first_read("after rst_n with the clocks stopped");
    expect_reg(REG_CHANNEL_ENABLE, 8'hFF, "CHANNEL_ENABLE after rst_n with the clocks stopped");
    check(sts[STS_READY] === 1'b1, "sts ready low after rst_n with the clocks stopped");

    step("rst_n held with samples flowing: no pair and no SPI write is taken");
    rst_n = 1'b0;
    #(5000.0);
    u_spi.write_regs(REG_CHANNEL_ENABLE, '{8'h11});
    u_smp.quiet(40000.0 - 100.0, 40000.0 + 200.0);
    #(40000.0);
    rst_n = 1'b1;
    mark_counter_restart();
    #(RESET_NS);
    expect_reg(REG_CHANNEL_ENABLE, 8'hFF, "CHANNEL_ENABLE after a write while rst_n was low");
    start_chip();
    traffic_round("after the resets", 200, 4);
    check_status_clean("at the end");
  endtask

  task automatic u_spi_first_read(input string when);
    byte_q data;
    u_spi.read_regs(REG_ID, 2, data);
    check_eq($sformatf("ID in the first frame %s", when), data[0], 8'h47);
    check_eq($sformatf("VERSION in the first frame %s", when), data[1], 8'h01);
  endtask

  // Channel 0 commits a record that the host leaves unread, and channels 1 to 3 are in the
  // middle of their telegrams when the task returns.
  task automatic traffic_for_reset(input string name, input int unsigned seed);
    void'(air.place(0, MODE_C, 9, seed, 1000.0, 12.0, 500.0, 0.0, 0.3));
    for (int c = 1; c < 4; c++)
      void'(air.place(c, MODE_C, 9, seed + c, 900.0 + 100.0 * c, 220.0 + 3.1 * c, -700.0 * c, 0.0, 0.6 * c));
    play(name, air.length() + 40, seed);
    records.all_optional();
    draining = 1'b0;
    wait_until(time_of(0, 720));
    check(irq === 1'b1, $sformatf("no record committed %s", name));
  endtask

  // one telegram on each of the first channels, all blocks checked
  task automatic traffic_round(input string name, input int unsigned seed, input int channels);
    for (int c = 0; c < channels; c++)
      void'(air.place(c, MODE_C, 9, seed + c, 900.0 + 100.0 * c, 10.0 + 3.1 * c, -700.0 * c, 0.0, 0.6 * c));
    play(name, air.length() + 40, seed);
    wait_played(20.0);
    finish_round(name);
  endtask

  task automatic finish_round(input string name);
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    check(records.records.size() > 0, $sformatf("%s: no record read", name));
    records.clear();
    draining = 1'b1;
  endtask

  // rst_n falls inside the second data byte of a burst to SCALE0 and rises after the first
  // clocked_bits bits of the third, between two rising edges. The bits after the release read
  // as a write of bist_start to CTRL and of 0x5A to CHANNEL_ENABLE, so a frame logic that
  // restarts at the release, or one that keeps counting through the reset, changes a register
  // or starts BIST.
  task automatic reset_in_burst(input int clocked_bits);
    logic [71:0] stream;
    byte_q burst;
    byte_q data;
    logic [7:0] status;
    realtime release_ns;
    int position;
    stream = 72'd0;
    stream[71 -: 24] = {8'(REG_SCALE0), 8'd1, 8'd2};
    position = 24;
    for (int b = 0; b < clocked_bits; b++)
      stream[71 - position - b] = 1'b1;
    position += clocked_bits;
    stream[71 - position -: 24] = {8'(REG_CTRL), 8'h80, 8'h5A};
    burst = {};
    for (int k = 0; k < 9; k++)
      burst.push_back(stream[71 - 8 * k -: 8]);
    release_ns = 25.0 + 50.0 * (23 + clocked_bits) + 15.0;
    fork
      u_spi.write_regs(burst[0][6:0], burst[1:$]);
      begin
        #(release_ns - 250.0);
        pulse_reset(250.0);
      end
    join
    #(2000.0);
    check(sts[STS_READY] === 1'b1 && sts[STS_BIST_DONE] === 1'b0,
          $sformatf("sts 0x%02h after rst_n rose %0d bits into a data byte: BIST started", sts, clocked_bits));
    u_spi.read_regs(REG_ID, 2, data);
    check_eq($sformatf("ID in the first frame after rst_n rose %0d bits into a data byte", clocked_bits), data[0], 8'h47);
    check_eq($sformatf("VERSION in the first frame after rst_n rose %0d bits into a data byte", clocked_bits), data[1], 8'h01);
    u_spi.read_regs(REG_SCALE0, 8, data);
    foreach (data[c])
      check_eq($sformatf("SCALE%0d after rst_n rose %0d bits into a data byte of its write", c, clocked_bits), data[c], 8'd4);
    expect_reg(REG_CTRL, 8'h00, $sformatf("CTRL after rst_n rose %0d bits into a data byte", clocked_bits));
    expect_reg(REG_CHANNEL_ENABLE, 8'hFF, $sformatf("CHANNEL_ENABLE after rst_n rose %0d bits into a data byte", clocked_bits));
    read_reg(REG_STATUS, status);
    check(status[STS_READY] && !status[STS_BIST_DONE],
          $sformatf("STATUS 0x%02h after rst_n rose %0d bits into a data byte", status, clocked_bits));
    write_reg(REG_SCALE0 + 7'd5, 8'd2);
    expect_reg(REG_SCALE0 + 7'd5, 8'd2, $sformatf("SCALE5 written after rst_n rose %0d bits into a data byte", clocked_bits));
  endtask

  // TEST: REVIEW
  // Stale window, preemption inside a block, a lane released and taken again, and a weaker
  // telegram held under a strong one of several blocks. One lane serves one collision at a
  // time, so the cases follow each other.
  // Each case starts at a fixed sample index after rst_n, because the residual path recovers
  // these telegrams only at the positions used here. The stale telegram goes at the full port
  // rate, since SIC is off then, and the stretches in which no lane is in use at the fast pace.
  localparam longint REVIEW_PREEMPT_INDEX = 1;
  localparam longint REVIEW_LONG_INDEX = 2894;

  // chip sample index of the next pair that the driver sends on a channel
  function automatic longint sent_index(input int channel);
    return longint'(u_smp.sent[channel]) - chip_base[channel];
  endfunction

  // While no lane holds a channel, only the order of the samples matters. The port then runs at the
  // fast pace up to a sample index and at the lane pace from there. Both are a multiple of 200 ns
  // shorter than the nominal round, the time after which core_clk and smp_clk return to the same
  // phase, so every later sample keeps its phase to both clocks.
  // The lane pace is 1,300 ns, not the SIC pace of the other runs. At 1,000 ns the lane misses three
  // coverage points of res_dmd and sic_nco that it reaches at the nominal pace and that no other run
  // reaches, and at 1,500 ns one of them.
  localparam real REVIEW_LANE_SLOT_NS = 1300.0;

  task automatic fast_until(input int channel, input longint index);
    u_smp.pace(FAST_SLOT_NS);
    while (u_smp.pace_pending)
      #(100.0);
    u_smp.pace(REVIEW_LANE_SLOT_NS, 32'(index + chip_base[channel]));
  endtask

  task automatic wait_index(input int channel, input longint index, input string when);
    check(u_smp.next_index(channel) - chip_base[channel] <= index,
          $sformatf("bench timing: channel %0d is at sample %0d, past the start of %s", channel,
                    u_smp.next_index(channel) - chip_base[channel], when));
    while (u_smp.next_index(channel) - chip_base[channel] < index)
      #(100.0);
  endtask

  task automatic test_review();
    wmbus_tx stale;
    wmbus_tx weak_t;
    wmbus_tx preempting;
    wmbus_tx first_r;
    wmbus_tx strong_b;
    wmbus_tx weak_w;
    bit released;
    logic [7:0] value;
    watchdog_ns = 30.0e6;
    power_on();
    start_chip(8'h05);
    u_smp.start();

    // STALE WINDOW
    // With SIC off the telegram stays in channel 3's window. After rst_n its words lie past the
    // write pointer when the first pass of the next case starts, so they are inside that pass's
    // window and hold a sync that the residual search must never see.
    step("a telegram on channel 3 with SIC off, read, then rst_n");
    stale = air.place(3, MODE_C, 26, 301, 900.0, 600.3, 1200.0, 0.0, 0.8);

    // The nominal rate returns once the telegram has played, so the writer does not come round
    // to its words again before rst_n.
    u_smp.pace(FULL_SLOT_NS);
    u_smp.pace(u_smp.SLOT_NS, u_smp.next_index(0) + int'(stale.end_time()) + 40);
    play("review stale", int'(stale.end_time()) + 40, 301);
    draining = 1'b0;
    wait_until(time_of(3, stale.block_first_sample(1)) - 20000.0);
    step("FB_DATA read blind while the records commit");
    for (int b = 0; b < stale.block_total(); b++) begin
      bit got;
      blind_read_one(time_of(3, longint'(stale.end_time())) + 200000.0, got);
      check(got, $sformatf("FB_DATA read blind gave no record %0d", b));
    end
    wait_played(100.0);
    drain_all();
    records.check_all(1'b0);
    for (int b = 0; b < stale.block_total(); b++)
      check(records.count_block(3, stale, b, 0) == 1, $sformatf("stale telegram block %0d not read once before rst_n", b));
    records.clear();
    pulse_reset(RESET_NS);
    #(RESET_NS);
    start_chip();
    wait_index(3, REVIEW_PREEMPT_INDEX, "case 2");

    // CASE 2
    // The weaker telegram's block 1 is 60 chips in when the stronger one starts. The handover
    // restarts that block at its first sample on the cleaned window.
    step("case 2: a weak mode-T telegram preempted 60 chips into a 216-chip block");
    weak_t = air.place(3, MODE_T, 41, 311, 1024.0 / (10.0 ** (COLLISION_DB / 20.0)), 20.6, 1000.0, 0.0, 1.3);
    preempting = air.place(3, MODE_C, 26, 312, 1024.0, real'(weak_t.block_first_sample(1)) + 60.0 * weak_t.chip_period(),
                           1000.0, 0.0, 4.0);
    play("review preempt", int'(weak_t.end_time()) + 100, 313);
    fast_until(3, phase_base[3] + weak_t.block_first_sample(1) - LANE_LEAD);
    wait_played(0.0);

    // The lane lets go of channel 3 about 250 samples after the last one, and cases 1 and 3 start
    // nine samples later. The nominal pace holds that release to the same sample as before. At
    // 1,000 ns a round it came 12 samples later, past the start of cases 1 and 3.
    u_smp.pace(u_smp.SLOT_NS);
    wait_lanes_free(3300.0, "case 2");
    stop_draining();
    drain_all();
    records.check_all(1'b1);
    check(records.count_aborted(3, 0) == 1 && records.aborted == 1,
          $sformatf("case 2: %0d aborted records, one live record open at the preemption", records.aborted));
    check(records.model_block("review preempt", 3, 0, 1) == 2, "case 2: the model does not recover the preempted block");
    check(records.count_block(3, weak_t, 1, 1) == 1, "case 2: the preempted block 1 is not recovered from the residual");

    // The model knows nothing of the window before rst_n, so this goes beyond its prediction.
    for (int b = 0; b < stale.block_total(); b++)
      check(records.count_block(3, stale, b, -1) == 0,
            $sformatf("stale window: block %0d of a telegram from before rst_n reported after it", b));
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after case 2");
    records.clear();
    draining = 1'b1;
    u_smp.pace(FAST_SLOT_NS);

    // CASES 1 AND 3
    // R is weak and alone on channel 0, so it is decoded live and cancelled. The stronger B
    // starts 50 chips after R ends, and W starts 700 samples after B. W's sync falls in B's
    // block 1, so once block 1 has passed the lane holds W while B's block 2 is still on air.
    // Regeneration-off passes must then stop at B's block 2, or they feed W's blocks to the
    // residual demodulator before B is subtracted there. The model subtracts every block before
    // its residual demodulator runs, so it predicts W's blocks but not this ordering.
    wait_index(0, REVIEW_LONG_INDEX, "cases 1 and 3");
    step("cases 1 and 3: R alone, then B over W 50 chips after R ends");
    first_r = air.place(0, MODE_C, 10, 321, 1024.0 / (10.0 ** (COLLISION_DB / 20.0)), 20.3, -1500.0, 0.0, 0.2);
    strong_b = air.place(0, MODE_T, 41, 322, 1024.0, first_r.end_time() + 50.0 * 4.0, -1500.0, 0.01, 1.0);
    weak_w = air.place(0, MODE_C, 41, 323, 1024.0 / (10.0 ** (COLLISION_DB / 20.0)), strong_b.start + 700.0,
                       -1500.0 + COLLISION_DF_HZ, 0.0, 2.2);
    play("review long", int'(strong_b.end_time()) + 100, 323);
    fast_until(0, phase_base[0] + first_r.block_first_sample(1) - LANE_LEAD);

    // No release time is fixed for a lane whose search finds nothing, so this checks only that
    // the case is reached: B's first request must find the lane free. The port runs fast from the
    // release to shortly before that request.
    while (sent_index(0) < phase_base[0] + longint'(first_r.end_time()))
      #(1000.0);
    released = 1'b0;
    while (!released && sent_index(0) < phase_base[0] + strong_b.block_first_sample(1) - LANE_LEAD) begin
      read_reg(REG_LANE_STATUS, value);
      if ((value & LANE_MASK) == 8'd0)
        released = 1'b1;
      else
        #(20000.0);
    end
    check(released, "case 3: the lane still held channel 0 when B's first block ended");
    if (released)
      fast_until(0, phase_base[0] + strong_b.block_first_sample(1) - LANE_LEAD);

    wait_played(0.0);
    wait_lanes_free(3300.0, "cases 1 and 3");
    stop_draining();
    drain_all();
    records.check_all(1'b0);

    // R is cancelled and the model decodes it once, but the model has no lane release, so
    // a second report of R from B's first pass goes beyond its prediction.
    for (int b = 0; b < first_r.block_total(); b++)
      check(records.count_block(0, first_r, b, -1) == 1, $sformatf("case 3: R block %0d not reported exactly once", b));
    for (int b = 0; b < weak_w.block_total(); b++) begin
      check(records.model_block("review long", 0, 2, b) == 2, $sformatf("cases 1 and 3: the model does not recover W block %0d", b));
      if (weak_w.block_first_sample(b + 1) > strong_b.block_first_sample(2)
          && weak_w.block_first_sample(b) < int'(strong_b.end_time()))
        check(records.count_block(0, weak_w, b, 1) == 1,
              $sformatf("case 1: W block %0d, under B's block 2, not recovered from the residual exactly once", b));
      else
        check(records.count_block(0, weak_w, b, 1) == 1,
              $sformatf("case 3: W block %0d not recovered from the residual exactly once", b));
    end
    check_status_clean("after the review cases");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after the review cases");
  endtask

  task automatic wait_lanes_free(input real limit_us, input string when);
    logic [7:0] value;
    realtime start;
    start = $realtime;
    do begin
      read_reg(REG_LANE_STATUS, value);
      if ((value & LANE_MASK) != 8'd0)
        #(20000.0);
    end while ((value & LANE_MASK) != 8'd0 && $realtime - start < limit_us * 1000.0);
    check((value & LANE_MASK) == 8'd0, $sformatf("%s: LANE_STATUS 0x%02h after %0.0f us", when, value, limit_us));
  endtask

  // TEST: SYNC POSITION
  // A weaker mode-T telegram 2.5 kHz off a stronger mode-T one, the stronger first, with its sync
  // where the residual search must find it: inside the stronger telegram's block 0 (9 dB down,
  // starting 380 samples after the stronger one), and across the stronger telegram's end (12 dB
  // down, the sync's last sample 4 samples after the stronger telegram's last). The two
  // collisions follow each other, on channels 0 and 2. Every block of both weaker telegrams must
  // be read exactly once. +geometry (0 or 1) runs one of them alone, and +offset and +wdb move it.
  // +probe with +geometry=0 adds a PROBE line for scripts/position_probe.sh (outside CI).
  localparam int SYNC_BLOCK0_OFFSET = 380;
  localparam real SYNC_BLOCK0_DB = 9.0;
  localparam int SYNC_END_OFFSET = 4;
  localparam real SYNC_END_DB = 12.0;

  task automatic sync_collision(input int geometry, input int offset, input real weaker_db);
    wmbus_tx stronger;
    wmbus_tx weaker;
    int channel;
    longint last;
    real weaker_start;
    int length;
    bit probe;
    records.model_missed = 0;
    if (geometry == 0) begin
      channel = 0;
      stronger = air.place(channel, MODE_T, 10, 21, 1024.0, 30.3, 1500.0, 0.031, 0.4);
      weaker = air.place(channel, MODE_T, 26, 22, 1024.0 / (10.0 ** (weaker_db / 20.0)), 30.3 + real'(offset),
                         1500.0 + COLLISION_DF_HZ, 0.001, 2.2);
    end else begin
      channel = 2;
      stronger = air.place(channel, MODE_T, 10, 401, 1024.0, 40.3, 1500.0, 0.0, 0.4);
      last = longint'($ceil(stronger.end_time())) - 1;
      weaker_start = real'(last + offset) - 48.0 * 4.0 / 1.001 + 0.45;
      weaker = air.place(channel, MODE_T, 9, 402, 1024.0 / (10.0 ** (weaker_db / 20.0)), weaker_start,
                         1500.0 + COLLISION_DF_HZ, 0.001, 2.2);
    end
    step($sformatf("sync position %0d: weaker sync ends at %0.1f, stronger telegram %0.1f to %0.1f", geometry,
                   weaker.start + 48.0 * weaker.chip_period(), stronger.start, stronger.end_time()));
    length = air.length() + 100;
    play("sync position", length, geometry == 0 ? 31 : 34);
    probe = $test$plusargs("probe") && geometry == 0;
    if (probe)
      fork
        probe_snapshot(channel, stronger);
      join_none
    check_eq("transmitted blocks that the model misses", records.model_missed, 0);
    wait_played(0.0);
    wait_lanes_free(3500.0, "after the weaker telegram");
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    for (int b = 0; b < weaker.block_total(); b++)
      check(records.count_block(channel, weaker, b, -1) == 1,
            $sformatf("sync position %0d: weaker block %0d not read exactly once", geometry, b));
    if (probe)
      probe_report(channel, offset, weaker_db, stronger, weaker, length, 31 + noise_step * channel);
    records.clear();
    draining = 1'b1;
  endtask

  // POSITION PROBE
  // The window is copied from the macro model once the lane has written the stronger telegram's
  // last block back, PROBE_LAG samples after its end, while the window still holds its first
  // sample. The cancellation error is the cleaned window less the weaker telegram and the noise
  // alone, rendered again from the same seed and scaled without rounding. The model's lane runs
  // on the same 8-bit samples. RMS figures are per component in 8-bit steps.
  localparam int PROBE_LAG = 200;
  localparam int PROBE_SEGMENTS[4] = '{798, 830, 862, 894};   // 32-sample segments under the stronger block 1
  bit probe_copied;

  task automatic probe_snapshot(input int channel, input wmbus_tx stronger);
    longint copy_at;
    probe_copied = 1'b0;
    copy_at = phase_base[channel] + longint'(stronger.end_time()) + PROBE_LAG;
    while (sent_index(channel) < copy_at)
      #(1000.0);
    sram_test_pkg::snapshot_done = 1'b0;
    sram_test_pkg::snapshot_macro = channel;
    for (int k = 0; k < 100 && !sram_test_pkg::snapshot_done; k++)
      #(period_ns);
    check(sram_test_pkg::snapshot_done, $sformatf("probe: window macro %0d was not copied", channel));
    check(sent_index(channel) - (phase_base[channel] + longint'(stronger.start)) < 2000,
          "probe: the stronger telegram has left its window");
    probe_copied = sram_test_pkg::snapshot_done;
  endtask

  function automatic string probe_marks(input int channel, input wmbus_tx tx, input int number);
    string marks;
    for (int b = 0; b < tx.block_total(); b++) begin
      string chip;
      int model;
      chip = (records.count_block(channel, tx, b, 0) > 0) ? "L" : ((records.count_block(channel, tx, b, 1) > 0) ? "R" : "-");
      model = records.model_block("sync position", channel, number, b);
      marks = {marks, " ", chip, "/", model == 1 ? "L" : (model == 2 ? "R" : "-")};
    end
    return marks;
  endfunction

  function automatic real probe_rms(input real sum, input int count);
    return (count > 0) ? $sqrt(sum / real'(2 * count)) : 0.0;
  endfunction

  task automatic probe_report(input int channel, input int offset, input real weaker_db, input wmbus_tx stronger,
                              input wmbus_tx weaker, input int length, input int unsigned seed);
    tx_q_t telegrams;
    tx_q_t alone;
    int si[];
    int sq[];
    int yi[];
    int yq[];
    int wi[];
    int wq[];
    wmbus_receiver receiver;
    string line;
    int first[3];
    int ci[];
    int cq[];
    wmbus_demod replay;
    int_q_t found;
    for (int k = 0; k < 2000 && !probe_copied; k++)
      #(1000.0);
    check(probe_copied, "probe: no window copy");

    // SAMPLES AND MODEL
    telegrams.push_back(stronger);
    telegrams.push_back(weaker);
    render_channel(telegrams, NOISE_RMS, seed, length, si, sq);
    scale_channel(si, sq, scale_shift[channel], yi, yq);
    alone.push_back(weaker);
    render_channel(alone, NOISE_RMS, seed, length, wi, wq);
    receiver = new();
    receiver.run(yi, yq);

    // CANCELLATION ERROR PER STRONGER BLOCK
    first[0] = int'($ceil(stronger.start));
    first[1] = stronger.block_first_sample(1);
    first[2] = int'($floor(stronger.end_time())) + 1;
    line = $sformatf("PROBE offset %0d wdb %0.1f blocks%s |%s error", offset, weaker_db, probe_marks(channel, stronger, 0),
                     probe_marks(channel, weaker, 1));
    for (int b = 0; b < 2; b++) begin
      real chip_sum;
      real model_sum;
      int count;
      chip_sum = 0.0;
      model_sum = 0.0;
      count = 0;
      for (int n = first[b]; n < first[b + 1]; n++) begin
        logic [63:0] word;
        longint index;
        int position;
        real ideal_i;
        real ideal_q;
        index = phase_base[channel] + longint'(n);
        word = sram_test_pkg::snapshot[int'((index >> 2) & 511)];
        position = int'(index & 3);
        ideal_i = real'(wi[n]) / real'(1 << scale_shift[channel]);
        ideal_q = real'(wq[n]) / real'(1 << scale_shift[channel]);
        chip_sum += (real'($signed(word[16 * position + 8 +: 8])) - ideal_i) ** 2
                  + (real'($signed(word[16 * position +: 8])) - ideal_q) ** 2;
        model_sum += (real'(receiver.ri[n]) - ideal_i) ** 2 + (real'(receiver.rq[n]) - ideal_q) ** 2;
        count++;
      end
      line = {line, $sformatf(" %0.2f/%0.2f", probe_rms(chip_sum, count), probe_rms(model_sum, count))};
    end

    // CLEANED WINDOW UNDER THE STRONGER BLOCK 1
    line = {line, " residual"};
    foreach (PROBE_SEGMENTS[s]) begin
      real chip_sum;
      real model_sum;
      chip_sum = 0.0;
      model_sum = 0.0;
      for (int n = PROBE_SEGMENTS[s]; n < PROBE_SEGMENTS[s] + 32; n++) begin
        logic [63:0] word;
        longint index;
        int position;
        index = phase_base[channel] + longint'(n);
        word = sram_test_pkg::snapshot[int'((index >> 2) & 511)];
        position = int'(index & 3);
        chip_sum += real'($signed(word[16 * position + 8 +: 8])) ** 2 + real'($signed(word[16 * position +: 8])) ** 2;
        model_sum += real'(receiver.ri[n]) ** 2 + real'(receiver.rq[n]) ** 2;
      end
      line = {line, $sformatf(" %0.2f/%0.2f", probe_rms(chip_sum, 32), probe_rms(model_sum, 32))};
    end

    // SEGMENT TRACE
    // +probe_trace prints the stronger span in 32-sample segments: the cancellation error of the
    // chip and of the model, and the phase and magnitude of each regenerated wave (the window less
    // the cleaned sample) against the stronger telegram rendered alone without noise.
    if ($test$plusargs("probe_trace")) begin
      tx_q_t stronger_alone;
      int ti[];
      int tq[];
      stronger_alone.push_back(stronger);
      render_channel(stronger_alone, 0.0, seed, length, ti, tq);
      for (int segment = first[0]; segment < first[2]; segment += 32) begin
        real chip_sum;
        real model_sum;
        real correlation[4];              // chip I and Q, model I and Q, against the telegram
        real truth_energy;
        real chip_energy;
        real model_energy;
        int count;
        chip_sum = 0.0;
        model_sum = 0.0;
        foreach (correlation[k])
          correlation[k] = 0.0;
        truth_energy = 0.0;
        chip_energy = 0.0;
        model_energy = 0.0;
        count = 0;
        for (int n = segment; n < segment + 32 && n < first[2]; n++) begin
          logic [63:0] word;
          longint index;
          int position;
          real truth_i;
          real truth_q;
          real chip_i;
          real chip_q;
          real model_i;
          real model_q;
          index = phase_base[channel] + longint'(n);
          word = sram_test_pkg::snapshot[int'((index >> 2) & 511)];
          position = int'(index & 3);
          truth_i = real'(ti[n]) / real'(1 << scale_shift[channel]);
          truth_q = real'(tq[n]) / real'(1 << scale_shift[channel]);
          chip_i = real'(yi[n] - $signed(word[16 * position + 8 +: 8]));
          chip_q = real'(yq[n] - $signed(word[16 * position +: 8]));
          model_i = real'(yi[n] - receiver.ri[n]);
          model_q = real'(yq[n] - receiver.rq[n]);
          chip_sum += (chip_i - truth_i) ** 2 + (chip_q - truth_q) ** 2;
          model_sum += (model_i - truth_i) ** 2 + (model_q - truth_q) ** 2;
          correlation[0] += chip_i * truth_i + chip_q * truth_q;
          correlation[1] += chip_q * truth_i - chip_i * truth_q;
          correlation[2] += model_i * truth_i + model_q * truth_q;
          correlation[3] += model_q * truth_i - model_i * truth_q;
          truth_energy += truth_i * truth_i + truth_q * truth_q;
          chip_energy += chip_i * chip_i + chip_q * chip_q;
          model_energy += model_i * model_i + model_q * model_q;
          count++;
        end
        $display("PROBE_SEGMENT %0d wave error %0.2f/%0.2f phase %0.1f/%0.1f degrees amplitude %0.3f/%0.3f", segment,
                 probe_rms(chip_sum, count), probe_rms(model_sum, count), $atan2(correlation[1], correlation[0]) * 180.0 / PI,
                 $atan2(correlation[3], correlation[2]) * 180.0 / PI, $sqrt(chip_energy / truth_energy), $sqrt(model_energy / truth_energy));
      end
    end

    // REPLAY
    // The model's residual demodulator runs from the model's own start on the chip's cleaned
    // window, which tells a loss in the lane from one in res_dmd. The window is taken over the
    // stronger span and the uncleaned samples elsewhere. No telegram is handed over in this geometry.
    ci = yi;
    cq = yq;
    for (int n = first[0]; n < first[2] + PROBE_LAG / 2 && n < length; n++) begin
      logic [63:0] word;
      longint index;
      int position;
      index = phase_base[channel] + longint'(n);
      word = sram_test_pkg::snapshot[int'((index >> 2) & 511)];
      position = int'(index & 3);
      ci[n] = int'($signed(word[16 * position + 8 +: 8]));
      cq[n] = int'($signed(word[16 * position +: 8]));
    end
    replay = new(1);
    replay.run(ci, cq, receiver.residual_first, ci.size() - 1);
    found = recovered_blocks(weaker, replay.blocks);
    line = {line, " replay"};
    foreach (found[b])
      line = {line, found[b] == 2 ? " R" : " -"};
    $display("%s", line);
  endtask

  task automatic test_sync_position();
    int geometry;
    int offset;
    real weaker_db;
    watchdog_ns = 8.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);
    if ($value$plusargs("geometry=%d", geometry)) begin
      if (!$value$plusargs("offset=%d", offset))
        offset = (geometry == 0) ? SYNC_BLOCK0_OFFSET : SYNC_END_OFFSET;
      if (!$value$plusargs("wdb=%f", weaker_db))
        weaker_db = (geometry == 0) ? SYNC_BLOCK0_DB : SYNC_END_DB;
      sync_collision(geometry, offset, weaker_db);
    end else begin
      sync_collision(0, SYNC_BLOCK0_OFFSET, SYNC_BLOCK0_DB);
      sync_collision(1, SYNC_END_OFFSET, SYNC_END_DB);
    end
    check_status_clean("after the collisions");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after collisions that never outnumber the lanes");
  endtask

  // TEST: RANDOM COLLISION
  // Collisions drawn from +seed, one case per channel in turn, each started once the lane is free, so
  // no window still holds a telegram of an earlier case. The case classes take turns. The first two
  // keep to the conditions of the specification's collision figure, with the second telegram starting
  // 300 to 1,400 samples into the first and, with the stronger first, its sync ending inside the
  // first. In the chip-rate class both telegrams are mode T, one of them at +12% or -12%. The two sync
  // classes end the weaker sync inside the stronger telegram's block 0, or between the start of its
  // last block and 40 samples after its end. The review class repeats case 2 or cases 1 and 3 of the
  // review run, moved by 1 to 3 samples from the word positions used there. Every block that the
  // reference model recovers must be read, as in the other runs, and a case counts as recovered when
  // every block of every telegram is read with a good CRC.
  // The telegram lengths are drawn short (L = 10 to 26 for the stronger and 9 to 20 for the weaker, or
  // 9 to 20 and 20 to 30 with the weaker first), because the figure's lengths take sign-off's run
  // from 2.1 M to 3.6 M cycles. With +figure_lengths every class but the review class takes the run lengths of the collision
  // figure instead, L = 70 for the stronger and 40 for the weaker, or 60 when it comes first, and only
  // then are the class counts held to the specification's figure. The collision sweep gives it.
  // +cases, +first and +class (a class number) choose the cases, +shift fixes the review shift and
  // +pace_ns the sample pace.
  localparam int RANDOM_CASES = 6;
  localparam int RANDOM_CLASSES = 6;
  localparam real RANDOM_DF_HZ = 10000.0;
  localparam real RANDOM_RATE_LOW = -0.02;
  localparam real RANDOM_RATE_HIGH = 0.03;
  localparam real SYNC_CHIPS = 48.0;   // preamble and search sync, in both modes
  localparam real SYNC_LATE_SAMPLES = 40.0;
  localparam real REVIEW_CASE2_START = 21.6;   // sample index of the weaker telegram in review case 2
  localparam real REVIEW_LONG_START = 2914.3;   // and of R in cases 1 and 3
  localparam int SHIFT_DRAWN = 99;   // no +shift given
  localparam int STRONGER_L = 70;   // run lengths of the specification's collision figure
  localparam int WEAKER_L = 40;
  localparam int WEAKER_FIRST_L = 60;

  // class names as printed, the last one for weaker-first cases 2 to 4 kHz apart
  string random_groups[RANDOM_CLASSES + 1] = '{"stronger_first", "weaker_first", "rate_limit", "sync_block0",
                                                 "sync_last_block", "review_shift", "weaker_first_band"};
  int random_total[string];
  int random_recovered[string];
  longint unsigned draw_state;

  // The draws use their own xorshift generator, so a case depends only on the seed and its number.
  function automatic longint unsigned draw_next();
    draw_state ^= draw_state >> 12;
    draw_state ^= draw_state << 25;
    draw_state ^= draw_state >> 27;
    return draw_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic void draw_start(input int unsigned seed, input int number);
    draw_state = (longint'(seed) << 24) ^ longint'(number) ^ 64'h9E3779B97F4A7C15;
    repeat (4)
      void'(draw_next());
  endfunction

  function automatic real draw_real(input real low, input real high);
    return low + (high - low) * real'(draw_next() >> 11) / 9007199254740992.0;
  endfunction

  function automatic int draw_int(input int low, input int high);
    return low + int'((draw_next() >> 32) % longint'(high - low + 1));
  endfunction

  function automatic real draw_rate(input mode_e mode);
    return (mode == MODE_T) ? draw_real(RANDOM_RATE_LOW, RANDOM_RATE_HIGH) : draw_real(-RATE_LIMIT_C, RATE_LIMIT_C);
  endfunction

  // the specification's figure in runs of 12, or -1 where it gives none
  function automatic int random_figure(input string group);
    case (group)
      "weaker_first_band": return 4;
      "rate_limit": return -1;
      default: return 11;
    endcase
  endfunction

  function automatic string describe_tx(input string role, input wmbus_tx tx, input longint base);
    return $sformatf("%s %s L %0d at %0.1f f %0.0f rate %0.3f phase %0.2f", role, tx.mode == MODE_T ? "T" : "C",
                     int'(tx.telegram[0]), real'(base) + tx.start, tx.freq_hz, tx.rate_error, tx.phase);
  endfunction

  // records of block b of a telegram as sent, with a good CRC, from either demodulator
  function automatic int count_good(input int channel, input wmbus_tx tx, input int block);
    byte_q_t data;
    int count;
    data = block_bytes(tx.telegram, block);
    count = 0;
    foreach (records.records[r]) begin
      logic [31:0] header;
      bit same;
      header = records.records[r].word[0];
      if (header[19] || !header[20] || int'(header[24:22]) != channel || header[21] != tx.mode
          || int'(header[18:15]) != block % 16 || int'(header[14:10]) != data.size())
        continue;
      same = 1'b1;
      foreach (data[k])
        if (records.records[r].word[2 + k / 4][8 * (k % 4) +: 8] !== data[k])
          same = 1'b0;
      if (same)
        count++;
    end
    return count;
  endfunction

  task automatic random_case(input int unsigned seed, input int number, input int kind, input int shift_given,
                             input bit fast_lead = 1'b0, input bit figure_lengths = 1'b0);
    wmbus_tx stronger;
    wmbus_tx weaker;
    wmbus_tx extra;
    wmbus_tx telegrams[$];
    string name;
    string group;
    string order;
    string line;
    string read_text;
    string model_text;
    string result;
    string verdict;
    int channel;
    longint base;
    bit weaker_first;
    mode_e stronger_mode;
    mode_e weaker_mode;
    real db;
    real weaker_amp;
    real stronger_freq;
    real weaker_freq;
    real stronger_rate;
    real weaker_rate;
    real stronger_phase;
    real weaker_phase;
    real lead;
    real sync_end;
    int stronger_l;
    int weaker_l;
    int unsigned body_seed;
    int unsigned noise_seed;
    int shift;
    int errors_before;
    int aborted_limit;
    bit recovered;

    // DRAWS
    // Every case takes the same draws in the same order, whatever its class.
    draw_start(seed, number);
    channel = number % 8;
    base = longint'(u_smp.next_index(channel)) - chip_base[channel];
    name = $sformatf("case %0d", number);
    group = random_groups[kind];
    db = $floor(draw_real(9.0, 15.0) * 10.0 + 0.5) / 10.0;
    weaker_amp = 1024.0 / (10.0 ** (db / 20.0));
    stronger_freq = draw_real(-FREQ_LIMIT_HZ, FREQ_LIMIT_HZ);
    weaker_freq = stronger_freq + draw_real((-FREQ_LIMIT_HZ - stronger_freq < -RANDOM_DF_HZ) ? -RANDOM_DF_HZ : -FREQ_LIMIT_HZ - stronger_freq,
                                            (FREQ_LIMIT_HZ - stronger_freq > RANDOM_DF_HZ) ? RANDOM_DF_HZ : FREQ_LIMIT_HZ - stronger_freq);
    stronger_phase = draw_real(0.0, 2.0 * PI);
    weaker_phase = draw_real(0.0, 2.0 * PI);
    stronger_mode = mode_e'(draw_int(0, 1));
    weaker_mode = mode_e'(draw_int(0, 1));
    weaker_first = (draw_int(0, 1) == 1);
    body_seed = 32'(draw_int(1, 1 << 20));
    noise_seed = 32'(draw_int(1, 1 << 20));
    lead = 30.0 + draw_real(0.0, 1.0);
    shift = draw_int(1, 3) * (draw_int(0, 1) == 1 ? 1 : -1);
    if (shift_given != SHIFT_DRAWN)
      shift = shift_given;
    if (kind == 2) begin
      stronger_mode = MODE_T;
      weaker_mode = MODE_T;
    end
    stronger_rate = draw_rate(stronger_mode);
    weaker_rate = draw_rate(weaker_mode);
    if (kind == 2) begin
      real limit;
      limit = (draw_int(0, 1) == 1) ? RATE_LIMIT_T : -RATE_LIMIT_T;
      if (draw_int(0, 1) == 1) begin
        stronger_rate = limit;
        weaker_rate = draw_real(-RATE_LIMIT_T, RATE_LIMIT_T);
      end else begin
        weaker_rate = limit;
        stronger_rate = draw_real(-RATE_LIMIT_T, RATE_LIMIT_T);
      end
    end
    if (kind == 0 || kind == 3 || kind == 4)
      weaker_first = 1'b0;
    if (kind == 1)
      weaker_first = 1'b1;
    stronger_l = weaker_first ? draw_int(9, 20) : draw_int(10, 26);
    weaker_l = weaker_first ? draw_int(20, 30) : draw_int(9, 20);
    if (figure_lengths) begin
      stronger_l = STRONGER_L;
      weaker_l = weaker_first ? WEAKER_FIRST_L : WEAKER_L;
    end

    // PLACEMENT
    if (kind == 5) begin
      real weak_amp;
      weak_amp = 1024.0 / (10.0 ** (COLLISION_DB / 20.0));
      db = COLLISION_DB;
      if (draw_int(0, 1) == 0) begin
        order = "weaker_first";
        lead = REVIEW_CASE2_START + shift - real'(base) + 4.0 * $ceil((real'(base) - REVIEW_CASE2_START + 20.0) / 4.0);
        weaker = air.make(MODE_T, 41, 311, weak_amp, lead, 1000.0, 0.0, 1.3);
        stronger = air.make(MODE_C, 26, 312, 1024.0, real'(weaker.block_first_sample(1)) + 60.0 * weaker.chip_period(), 1000.0,
                            0.0, 4.0);
        noise_seed = 313;
        telegrams = '{weaker, stronger};
        line = $sformatf("review case 2 shift %0d", shift);
      end else begin
        order = "stronger_first";
        lead = REVIEW_LONG_START + shift - real'(base) + 4.0 * $ceil((real'(base) - REVIEW_LONG_START + 20.0) / 4.0);
        extra = air.make(MODE_C, 10, 321, weak_amp, lead, -1500.0, 0.0, 0.2);
        stronger = air.make(MODE_T, 41, 322, 1024.0, extra.end_time() + 50.0 * 4.0, -1500.0, 0.01, 1.0);
        weaker = air.make(MODE_C, 41, 323, weak_amp, stronger.start + 700.0, -1500.0 + COLLISION_DF_HZ, 0.0, 2.2);
        noise_seed = 323;
        telegrams = '{extra, stronger, weaker};
        line = $sformatf("review cases 1 and 3 shift %0d, %s", shift, describe_tx("R", extra, base));
      end
    end else if (weaker_first) begin
      order = "weaker_first";
      weaker = air.make(weaker_mode, weaker_l, body_seed, weaker_amp, lead, weaker_freq, weaker_rate, weaker_phase);
      stronger = air.make(stronger_mode, stronger_l, body_seed + 1, 1024.0,
                          lead + draw_real(300.0, (weaker.end_time() - lead - 300.0 > 1400.0) ? 1400.0 : weaker.end_time() - lead - 300.0),
                          stronger_freq, stronger_rate, stronger_phase);
      telegrams = '{weaker, stronger};
    end else begin
      order = "stronger_first";
      stronger = air.make(stronger_mode, stronger_l, body_seed, 1024.0, lead, stronger_freq, stronger_rate, stronger_phase);
      weaker = air.make(weaker_mode, weaker_l, body_seed + 1, weaker_amp, 0.0, weaker_freq, weaker_rate, weaker_phase);
      if (kind == 3) begin
        sync_end = draw_real(real'(stronger.block_first_sample(0)), real'(stronger.block_first_sample(1)));
        if (sync_end - SYNC_CHIPS * weaker.chip_period() < lead + 1.0)
          sync_end = lead + 1.0 + SYNC_CHIPS * weaker.chip_period();
        weaker.start = sync_end - SYNC_CHIPS * weaker.chip_period();
      end else if (kind == 4) begin
        sync_end = draw_real(real'(stronger.block_first_sample(stronger.block_total() - 1)), stronger.end_time() + SYNC_LATE_SAMPLES);
        weaker.start = sync_end - SYNC_CHIPS * weaker.chip_period();
      end else begin
        real latest;
        latest = stronger.end_time() - lead - SYNC_CHIPS * weaker.chip_period();
        weaker.start = lead + draw_real(300.0, (latest > 1400.0) ? 1400.0 : latest);
      end
      telegrams = '{stronger, weaker};
    end
    if (kind == 1 && (weaker_freq - stronger_freq) * (weaker_freq - stronger_freq) >= 2000.0 * 2000.0
        && (weaker_freq - stronger_freq) * (weaker_freq - stronger_freq) <= 4000.0 * 4000.0)
      group = "weaker_first_band";
    if (kind != 5)
      line = $sformatf("sync at %0.1f", real'(base) + weaker.start + SYNC_CHIPS * weaker.chip_period());
    foreach (telegrams[k])
      air.add(channel, telegrams[k]);

    // RUN
    errors_before = failures + records.errors.size();
    play(name, air.length() + 100, noise_seed);

    // With fast_lead the samples ahead of the lane's first request go at the fast pace. That request
    // comes at the end of the first telegram's block 0 or at the sync of a later one.
    if (fast_lead) begin
      longint first_request;
      first_request = telegrams[0].block_first_sample(1);
      for (int k = 1; k < telegrams.size(); k++)
        if (telegrams[k].block_first_sample(0) < first_request)
          first_request = telegrams[k].block_first_sample(0);
      fast_before_lane(channel, base + first_request);
    end
    wait_played(0.0);
    wait_lanes_free(3500.0, name);
    stop_draining();
    drain_all();
    records.check_all(1'b1);

    // A preemption aborts the weaker telegram's open record. Where the stronger preamble has already
    // failed that block, the stronger sync finds no live telegram and nothing is aborted.
    aborted_limit = (order == "weaker_first") ? 1 : 0;
    check(records.aborted <= aborted_limit, $sformatf("%s: %0d aborted records, at most %0d expected", name, records.aborted,
                                                      aborted_limit));

    // RESULT
    recovered = 1'b1;
    read_text = "";
    model_text = "";
    foreach (telegrams[k]) begin
      int read;
      int predicted;
      read = 0;
      predicted = 0;
      for (int b = 0; b < telegrams[k].block_total(); b++) begin
        if (count_good(channel, telegrams[k], b) > 0)
          read++;
        if (records.model_block(name, channel, k, b) > 0)
          predicted++;
      end
      if (read < telegrams[k].block_total())
        recovered = 1'b0;
      read_text = {read_text, $sformatf(" %0d/%0d", read, telegrams[k].block_total())};
      model_text = {model_text, $sformatf(" %0d/%0d", predicted, telegrams[k].block_total())};
    end
    if (kind == 5 && telegrams.size() == 3)
      for (int b = 0; b < extra.block_total(); b++)
        check(records.count_block(channel, extra, b, -1) == 1, $sformatf("%s: R block %0d not reported exactly once", name, b));
    random_total[group]++;
    result = "partial";
    if (recovered) begin
      random_recovered[group]++;
      result = "recovered";
    end
    verdict = (failures + records.errors.size() == errors_before) ? "pass" : "fail";
    $display("CASE %0d %s %s %0.1f dB df %0.0f Hz ch %0d, %s, %s, %s, read%s, model%s, result %s %s", number, group, order, db,
             weaker.freq_hz - stronger.freq_hz, channel, describe_tx("stronger", stronger, base),
             describe_tx("weaker", weaker, base), line, read_text, model_text, result, verdict);
    records.clear();
    draining = 1'b1;
  endtask

  task automatic test_random_collision();
    int unsigned seed;
    int cases;
    int first;
    int kind;
    int shift;
    real pace;
    bit figure_lengths;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    figure_lengths = $test$plusargs("figure_lengths");
    if (!$value$plusargs("cases=%d", cases))
      cases = RANDOM_CASES;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("class=%d", kind))
      kind = -1;
    if (!$value$plusargs("shift=%d", shift))
      shift = SHIFT_DRAWN;
    if (!$value$plusargs("pace_ns=%f", pace))
      pace = SIC_SLOT_NS;
    watchdog_ns = 9.0e6 + 8.0e3 * pace * cases;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(pace);

    // The fixed positions of the sync_position run come first, ahead of any drawn case
    if (!$test$plusargs("drawn_only")) begin
      sync_collision(0, SYNC_BLOCK0_OFFSET, SYNC_BLOCK0_DB);
      sync_collision(1, SYNC_END_OFFSET, SYNC_END_DB);
    end

    for (int n = first; n < first + cases; n++)
      random_case(seed, n, (kind >= 0) ? kind % RANDOM_CLASSES : n % RANDOM_CLASSES, shift, 1'b0, figure_lengths);

    // FIGURES
    foreach (random_groups[g])
      if (random_total.exists(random_groups[g])) begin
        string group;
        int figure;
        group = random_groups[g];
        figure = figure_lengths ? random_figure(group) : -1;
        $display("CLASS %s %0d of %0d recovered, specification %s", group, random_recovered[group], random_total[group],
                 figure < 0 ? "none" : $sformatf("%0d of 12", figure));
        $display("FIGURE recovered_%s %0.3f", group, real'(random_recovered[group]) / real'(random_total[group]));
      end
    check_status_clean("after the cases");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after cases that each wait for the lane");
  endtask

  // TEST: BLOCK ENDS
  // Every channel carries a one-block mode-C telegram from the same sample index, to within a
  // quarter sample, so the eight block ends reach the live estimator in consecutive slots of one
  // round. No rule of the records allows an aborted record here. With SIC on, every block's CRC
  // pass also raises a request, which a free lane takes and sic_alloc otherwise drops and counts.
  localparam real ENDS_START = 60.3;

  function automatic void place_block_ends(input int unsigned seed, output wmbus_tx tx[8]);
    for (int c = 0; c < 8; c++)
      tx[c] = air.place(c, MODE_C, 9, seed + c, 560.0 + 64.0 * c, ENDS_START + 0.03 * c, -2800.0 + 800.0 * c, 0.0,
                        0.7 * c);
  endfunction

  task automatic check_block_ends(input string when, input wmbus_tx tx[8]);
    for (int c = 0; c < 8; c++)
      check(records.count_block(c, tx[c], 0, 0) == 1,
            $sformatf("block ends in one round, %s: channel %0d's block not read once as a good live record", when, c));
  endtask

  task automatic test_block_ends();
    wmbus_tx tx[8];
    watchdog_ns = 4.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);

    // SIC comes first, so the lane's whole-window search finds only these telegrams.
    step("eight block ends in one round with SIC on");
    place_block_ends(81, tx);
    play("ends sic", air.length() + 200, 81);
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the block ends with SIC on");
    stop_draining();
    drain_all();
    records.residual_optional();
    records.check_all(1'b0);
    check_block_ends("SIC on", tx);
    expect_reg(REG_DROP_COUNT, 8'(8 - LANES),
               "block ends in one round, SIC on: DROP_COUNT, one request for each block that found no free lane");

    step("eight block ends in one round with SIC off");
    records.clear();
    records.live_only = 1'b1;
    write_reg(REG_CTRL, 8'h05);
    draining = 1'b1;
    u_smp.pace(FULL_SLOT_NS);
    place_block_ends(91, tx);
    play("ends live", air.length() + 200, 91);
    wait_played(20.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    check_block_ends("SIC off", tx);
    check_status_clean("after the block ends");
  endtask

  // TEST: PASS STALL
  // A whole-window pass on channel 0 while its sample writer writes the same window. Each sample
  // write takes one of the lane's slots, and the pass must still keep within the limit.
  // From shortly before the block ends the port runs at 1,215 ns a round, so channel 0's words are
  // written 583 cycles apart and the first write that meets the pass falls on its fourth read
  // word, while the stream is still filling. Writes later in a pass cost one cycle each.
  localparam int STALL_BLOCK_END = 2150;   // samples, the windows are full from 2,048
  localparam int STALL_LEAD = 200;   // samples at the stall pace ahead of the block end
  localparam real STALL_SLOT_NS = 1215.0;

  task automatic test_pass_stall();
    wmbus_tx tx;
    logic [7:0] value;
    logic [7:0] high;
    int pass_max;
    watchdog_ns = 4.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);

    step("a one-block telegram that ends on full windows");
    tx = air.make(MODE_C, 9, 501, 1000.0, 0.0, 1500.0, 0.0, 1.1);
    tx = air.place(0, MODE_C, 9, 501, 1000.0, real'(STALL_BLOCK_END - tx.block_first_sample(1)) + 0.4, 1500.0, 0.0, 1.1);
    play("pass stall", air.length() + 100, 501);
    u_smp.pace(STALL_SLOT_NS, 32'(phase_base[0] + STALL_BLOCK_END - STALL_LEAD + chip_base[0]));
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the telegram");
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    check(records.count_block(0, tx, 0, 0) == 1, "pass stall: the telegram's block not read live once");

    read_reg(REG_PASS_MAX_LO, value);
    read_reg(REG_PASS_MAX_HI, high);
    pass_max = {high[3:0], value};
    $display("FIGURE sic_window_cycles_stalled %0d", pass_max);
    check(pass_max >= 2 * 511, $sformatf("pass stall: no whole-window pass, PASS_MAX reads %0d", pass_max));
    check(pass_max <= 1040,
          $sformatf("pass stall: whole-window pass of %0d cycles with sample writes in it, over the limit of 1,040",
                    pass_max));
    check_status_clean("after the stalled pass");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after the stalled pass");
  endtask

  // TEST: LAST BLOCK
  // A mode-C telegram of L = 255 has 17 blocks, and its block 16 holds 6 bytes, 64 chips with
  // the CRC. A weaker one-block telegram 12 dB down at the same offset starts 20 samples into that
  // block, so its preamble and sync lie under it and its data follow the stronger one's end. Only
  // block 16's regeneration uncovers the weaker sync. +last_length moves the stronger telegram to
  // another length, and the weaker then goes under its last block.
  localparam real LAST_WEAKER_DB = 12.0;

  task automatic test_last_block();
    wmbus_tx stronger;
    wmbus_tx weaker;
    int length;
    int last;
    watchdog_ns = 14.0e6;
    if (!$value$plusargs("last_length=%d", length))
      length = 255;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);

    step($sformatf("a weaker telegram under the last block of a telegram of L = %0d", length));
    stronger = air.place(0, MODE_C, length, 601, 1024.0, 40.3, 1500.0, 0.0, 0.9);
    last = stronger.block_total() - 1;
    weaker = air.place(0, MODE_C, 9, 602, 1024.0 / (10.0 ** (LAST_WEAKER_DB / 20.0)),
                       real'(stronger.block_first_sample(last)) + 20.6, 1500.0, 0.0, 2.3);
    check(length != 255 || last == 16, $sformatf("last block scenario: L = 255 gives %0d blocks", last + 1));
    check(length != 255 || weaker.block_first_sample(0) > int'(stronger.end_time()),
          "last block scenario: the weaker telegram's data do not follow the stronger one's end");
    play("last block", int'(weaker.end_time()) + 100, 603);
    fast_before_lane(0, phase_base[0] + stronger.block_first_sample(last));
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the weaker telegram");
    stop_draining();
    drain_all();
    records.check_all(1'b0);

    for (int b = 0; b <= last; b++)
      check(records.count_block(0, stronger, b, 0) == 1, $sformatf("last block: block %0d of %0d not read live once", b,
                                                                   last + 1));
    check(records.model_block("last block", 0, 1, 0) == 2, "last block: the model does not recover the weaker telegram");
    check(records.count_block(0, weaker, 0, 1) == 1,
          $sformatf("last block: the weaker telegram under block %0d not recovered from the residual", last));
    check_status_clean("after the last block");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after the last block");
  endtask

  // TEST: RATE AND OFFSET LIMITS
  // Clean single telegrams that the live demodulator must decode at the limits of chip rate and
  // carrier offset, each the first on its channel after rst_n. Those on channels 0, 1 and 5 of the
  // mode-T phase and on channels 1 and 7 of the mode-C phase were drawn at random on the same
  // channels with the same noise seed, and the others are the same telegrams at the opposite
  // chip-rate error or offset sign.
  localparam int unsigned LIMITS_NOISE_SEED = 77;

  typedef struct {
    int channel;
    int l_field;
    int seed;
    real amplitude;
    real start;
    real freq_hz;
    real rate;
    real phase;
  } limit_tx_t;

  task automatic limits_phase(input string name, input mode_e mode, input limit_tx_t list[]);
    wmbus_tx tx[];
    stop_draining();
    records.clear();
    pulse_reset(RESET_NS);
    #(RESET_NS);
    start_chip(8'h05);
    records.live_only = 1'b1;
    tx = new[list.size()];
    foreach (list[k])
      tx[k] = air.place(list[k].channel, mode, list[k].l_field, list[k].seed, list[k].amplitude, list[k].start,
                        list[k].freq_hz, list[k].rate, list[k].phase);
    play(name, air.length() + 200, LIMITS_NOISE_SEED);
    wait_played(20.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);
    foreach (list[k])
      for (int b = 0; b < tx[k].block_total(); b++)
        check(records.count_block(list[k].channel, tx[k], b, 0) == 1,
              $sformatf("%s: block %0d of the telegram on channel %0d at %0.0f%% and %0.0f Hz not read live once", name, b,
                        list[k].channel, 100.0 * list[k].rate, list[k].freq_hz));
  endtask

  task automatic test_rate_offset();
    limit_tx_t rate_list[];
    limit_tx_t offset_list[];
    watchdog_ns = 4.0e6;
    rate_list = '{
      '{1, 12, 1757, 908.0, 24.699, -843.0, -0.12, 1.901},
      '{0, 11, 932, 846.0, 118.156, -1247.0, 0.12, 4.526},
      '{5, 17, 961, 647.0, 62.203, -2048.0, 0.12, 3.232},
      '{2, 12, 1757, 908.0, 24.699, -843.0, 0.12, 1.901},
      '{3, 11, 932, 846.0, 118.156, -1247.0, -0.12, 4.526},
      '{4, 17, 961, 647.0, 62.203, -2048.0, -0.12, 3.232}
    };
    offset_list = '{
      '{1, 17, 3701, 521.0, 25.021, -9442.0, 0.0, 0.647},
      '{7, 15, 3787, 648.0, 317.085, -9613.0, 0.0, 2.665},
      '{0, 17, 3701, 521.0, 25.021, 9442.0, 0.0, 0.647},
      '{6, 15, 3787, 648.0, 317.085, 9613.0, 0.0, 2.665}
    };
    power_on();
    u_smp.start();
    u_smp.pace(FULL_SLOT_NS);

    step("mode-T telegrams at 12% fast and slow");
    limits_phase("chip-rate limit", MODE_T, rate_list);
    step("mode-C telegrams 9.4 to 9.6 kHz below and above the carrier");
    limits_phase("offset limit", MODE_C, offset_list);
    check_status_clean("after the limit telegrams");
  endtask

  // TEST: SYNC CHIP
  // Clean single telegrams with one chip of the sync inverted, once at each of the 20 chips that the
  // search loop compares with 0x5543D, in both modes and with SIC off. The compare accepts one chip
  // wrong, so every block must be read live with a good CRC. Chips are counted back from the first
  // data chip, so the compared chips are 1 to 20 in mode T and 17 to 36 in mode C. A wrong chip beside
  // the run of four 0s or four 1s gives six alike chips in a row (chip 11 or 2 in mode T).
  // The listed telegrams come first on their channels, and each is lost or read with a bad CRC where
  // the search loop's phase retry acts on the sixth alike chip. The others are drawn from
  // SYNC_CHIP_SEED, and each goes to the channel that is free first.
  localparam int SYNC_COMPARE_CHIPS = 20;
  localparam int unsigned SYNC_CHIP_SEED = 41;
  localparam int unsigned SYNC_CHIP_NOISE_SEED = 57;
  localparam real SYNC_CHIP_FREQ_HZ = 3000.0;
  localparam real SYNC_CHIP_RATE_T = 0.01;

  typedef struct {
    int chip;   // counted back from the first data chip
    int channel;
    int l_field;
    real amplitude;
    real start;
    real freq_hz;
    real rate;
  } sync_chip_tx_t;

  task automatic sync_chip_phase(input string name, input mode_e mode, input sync_chip_tx_t listed[]);
    wmbus_tx tx[SYNC_COMPARE_CHIPS + 1];   // by compared chip, 1 to 20
    int channel[SYNC_COMPARE_CHIPS + 1];
    real free_at[8];
    int ahead;
    int whole;
    stop_draining();
    records.clear();
    pulse_reset(RESET_NS);
    #(RESET_NS);
    start_chip(8'h05);
    records.live_only = 1'b1;
    ahead = (mode == MODE_C) ? 16 : 0;
    draw_start(SYNC_CHIP_SEED, int'(mode));
    for (int c = 0; c < 8; c++)
      free_at[c] = draw_real(20.0, 300.0);

    // LISTED TELEGRAMS
    foreach (listed[k]) begin
      int position;
      position = listed[k].chip - ahead;
      channel[position] = listed[k].channel;
      tx[position] = air.place(listed[k].channel, mode, listed[k].l_field, draw_int(1, 9999), listed[k].amplitude,
                               listed[k].start, listed[k].freq_hz, listed[k].rate, draw_real(0.0, 2.0 * PI));
      free_at[listed[k].channel] = tx[position].end_time() + draw_real(200.0, 400.0);
    end

    // DRAWN TELEGRAMS
    for (int position = 1; position <= SYNC_COMPARE_CHIPS; position++) begin
      int c;
      real rate;
      if (tx[position] != null)
        continue;
      c = 0;
      for (int other = 1; other < 8; other++)
        if (free_at[other] < free_at[c])
          c = other;
      rate = (mode == MODE_T) ? draw_real(-SYNC_CHIP_RATE_T, SYNC_CHIP_RATE_T) : draw_real(-RATE_LIMIT_C, RATE_LIMIT_C);
      channel[position] = c;
      tx[position] = air.place(c, mode, draw_int(10, 13), draw_int(1, 9999), draw_real(900.0, 1000.0), free_at[c],
                               draw_real(-SYNC_CHIP_FREQ_HZ, SYNC_CHIP_FREQ_HZ), rate, draw_real(0.0, 2.0 * PI));
      free_at[c] = tx[position].end_time() + draw_real(200.0, 400.0);
    end

    for (int position = 1; position <= SYNC_COMPARE_CHIPS; position++)
      air.invert_chip(tx[position], position + ahead);
    play(name, air.length() + 200, SYNC_CHIP_NOISE_SEED);
    check_eq($sformatf("%s: blocks that the model misses", name), records.model_missed, 0);
    wait_played(20.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);

    // EVERY BLOCK GOOD
    whole = 0;
    for (int position = 1; position <= SYNC_COMPARE_CHIPS; position++) begin
      bit full;
      full = 1'b1;
      for (int b = 0; b < tx[position].block_total(); b++)
        if (count_good(channel[position], tx[position], b) != 1) begin
          full = 1'b0;
          fail($sformatf("%s: block %0d of %0d not read once with a good CRC, %s with chip %0d inverted", name, b,
                         tx[position].block_total(), describe_tx($sformatf("ch %0d", channel[position]), tx[position],
                                                                 phase_base[channel[position]]), position + ahead));
        end
      whole += full;
    end
    $display("FIGURE %s telegrams_whole %0d of %0d", name, whole, SYNC_COMPARE_CHIPS);
  endtask

  // Telegrams near 150 peak with compared chip 4 inverted (chip 20 in mode C), so that the last four
  // compared chips alternate and the search loop takes a rate estimate on the chip at which the compare
  // matches. With this much noise that estimate can lie 1/16 or more from the period and agree with the
  // one before it. Each listed telegram is lost where the rate replacement then acts on the matching
  // chip, because the new telegram loop starts from the wrong period. Each is the first on its channel
  // after rst_n. Whether the estimate lies that far depends on the noise and on the chip's sample index
  // at the start of the phase. The phase therefore sends zeros after the reset up to one index on every
  // channel, so its samples are the same whatever ran before it, and it fails where a channel has
  // already passed that index.
  localparam int SYNC_RATE_CHIP = 4;   // counted back from the end of the compared chips
  localparam int unsigned SYNC_RATE_NOISE_SEED = 77;
  localparam longint SYNC_RATE_FIRST_INDEX = 9;   // chip sample index of the phase's first sample

  typedef struct {
    mode_e mode;
    int channel;
    int l_field;
    int seed;
    real amplitude;
    real start;
    real freq_hz;
    real rate;
    real phase;
  } sync_rate_tx_t;

  task automatic sync_rate_phase(input string name, input sync_rate_tx_t list[]);
    wmbus_tx tx[];
    int whole;
    stop_draining();
    records.clear();
    pulse_reset(RESET_NS);
    #(RESET_NS);
    start_chip(8'h05);
    records.live_only = 1'b1;

    // FIXED FIRST INDEX
    for (int c = 0; c < 8; c++) begin
      longint index;
      shortint zeros[$];
      index = longint'(u_smp.next_index(c)) - chip_base[c];
      if (index > SYNC_RATE_FIRST_INDEX)
        fail($sformatf("bench timing: %s starts at sample index %0d on ch %0d, after %0d", name, index, c,
                       SYNC_RATE_FIRST_INDEX));
      for (longint n = index; n < SYNC_RATE_FIRST_INDEX; n++)
        zeros.push_back(0);
      u_smp.append(c, zeros, zeros);
    end

    tx = new[list.size()];
    foreach (list[k]) begin
      tx[k] = air.place(list[k].channel, list[k].mode, list[k].l_field, list[k].seed, list[k].amplitude, list[k].start,
                        list[k].freq_hz, list[k].rate, list[k].phase);
      air.invert_chip(tx[k], SYNC_RATE_CHIP + ((list[k].mode == MODE_C) ? 16 : 0));
    end
    play(name, air.length() + 200, SYNC_RATE_NOISE_SEED);
    wait_played(20.0);
    stop_draining();
    drain_all();
    records.check_all(1'b0);

    // EVERY BLOCK GOOD
    whole = 0;
    foreach (list[k]) begin
      bit full;
      full = 1'b1;
      for (int b = 0; b < tx[k].block_total(); b++)
        if (count_good(list[k].channel, tx[k], b) != 1) begin
          full = 1'b0;
          fail($sformatf("%s: block %0d of %0d not read once with a good CRC, %s peak %0.0f", name, b, tx[k].block_total(),
                         describe_tx($sformatf("ch %0d", list[k].channel), tx[k], phase_base[list[k].channel]),
                         tx[k].amplitude));
        end
      whole += full;
    end
    $display("FIGURE %s telegrams_whole %0d of %0d", name, whole, list.size());
  endtask

  task automatic test_sync_chip();
    sync_chip_tx_t listed_t[];
    sync_chip_tx_t listed_c[];
    sync_rate_tx_t listed_rate[];
    watchdog_ns = 8.0e6;
    listed_t = '{
      '{11, 6, 13, 917.0, 248.8, -780.0, 0.006},
      '{2, 0, 10, 938.0, 82.1, -1580.0, -0.0093}
    };
    listed_c = '{
      '{27, 5, 13, 937.0, 120.8, 2570.0, 0.0}
    };
    listed_rate = '{
      '{MODE_C, 4, 13, 706, 140.0, 204.078, -2256.0, 0.003, 2.288},
      '{MODE_T, 5, 11, 1382, 173.0, 49.928, 1834.0, 0.12, 3.479},
      '{MODE_C, 6, 10, 1022, 163.0, 30.262, -2333.0, 0.003, 2.848},
      '{MODE_T, 7, 13, 6271, 137.0, 178.461, 918.0, -0.12, 1.423}
    };
    power_on();
    u_smp.start();
    u_smp.pace(FULL_SLOT_NS);

    step("mode-T telegrams with one of sync chips 1 to 20 inverted");
    sync_chip_phase("sync_chip_t", MODE_T, listed_t);
    step("mode-C telegrams with one of sync chips 17 to 36 inverted");
    sync_chip_phase("sync_chip_c", MODE_C, listed_c);
    step("telegrams near 150 peak with compared chip 4 inverted, mode T at the chip-rate limits and mode C");
    sync_rate_phase("sync_chip_rate", listed_rate);
    check_status_clean("after the telegrams with a sync chip inverted");
  endtask

  // TEST: HANDOVER OF A PASSED BLOCK
  // Case 1 of collision sweep seed 1014 on channel 1, typed in. The weaker mode-C telegram comes first,
  // and its block 0 passes live and is cancelled before the stronger mode-T telegram's sync. Its block 1
  // begins 4 samples before the stronger telegram does, after the start that live_dmd takes at
  // preemption (64 chips before the stronger sync ends). The handover must therefore carry block 1,
  // since block 0 is no longer in the window.
  localparam int HANDOVER_CHANNEL = 1;
  localparam real HANDOVER_WEAKER_DB = 10.3;
  localparam int unsigned HANDOVER_NOISE_SEED = 470017;
  localparam int HANDOVER_LEAD = 100;   // samples at the lane pace ahead of weaker block 1

  task automatic test_handover_passed();
    wmbus_tx weaker;
    wmbus_tx stronger;
    wmbus_tx telegrams[2];
    string roles[2] = '{"weaker", "stronger"};
    real estimated_start;
    watchdog_ns = 4.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(FAST_SLOT_NS);

    step("a weaker mode-C telegram whose block 0 passes, preempted by a stronger mode-T one near its block 1");
    weaker = air.place(HANDOVER_CHANNEL, MODE_C, 21, 650542, 1024.0 / (10.0 ** (HANDOVER_WEAKER_DB / 20.0)), 30.3525,
                       -931.097, 0.000886, 5.8041);
    stronger = air.place(HANDOVER_CHANNEL, MODE_T, 19, 650543, 1024.0, 674.0198, 4707.726, 0.00707, 3.9899);
    telegrams = '{weaker, stronger};
    estimated_start = stronger.start + (SYNC_CHIPS - 64.0) * stronger.chip_period();
    check(weaker.block_first_sample(1) > int'(estimated_start) && weaker.block_first_sample(1) < int'(stronger.start),
          "handover scenario: weaker block 1 does not begin between the stronger telegram's estimated and true start");
    play("handover passed", air.length() + 100, HANDOVER_NOISE_SEED, 1'b0);
    u_smp.pace(SIC_SLOT_NS, 32'(phase_base[HANDOVER_CHANNEL] + weaker.block_first_sample(1) - HANDOVER_LEAD
                           + chip_base[HANDOVER_CHANNEL]));
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the stronger telegram");
    stop_draining();
    drain_all();

    // EVERY BLOCK GOOD
    foreach (telegrams[k])
      for (int b = 0; b < telegrams[k].block_total(); b++)
        check(count_good(HANDOVER_CHANNEL, telegrams[k], b) > 0,
              $sformatf("handover_passed: %s telegram's block %0d of %0d not read with a good CRC, %s", roles[k], b,
                        telegrams[k].block_total(), describe_tx(roles[k], telegrams[k], phase_base[HANDOVER_CHANNEL])));
    check(records.count_aborted(HANDOVER_CHANNEL, 0) <= 1,
          $sformatf("handover_passed: %0d aborted live records, at most 1 expected",
                    records.count_aborted(HANDOVER_CHANNEL, 0)));
    check_status_clean("after the handover");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after the handover");
  endtask

  // TEST: RECORD LEVEL
  // A record's level is the block's mean magnitude in 8-bit steps (chapter Reference model, Estimates per
  // block), so it follows the amplitude of the telegram that the block belongs to, live or residual.
  // Channel 3 carries a clean mode-T telegram alone, and channel 0 collision A of the collision run,
  // whose weaker telegram 15 dB down is found by the residual search and read from the residual.
  // Every telegram is mode T, whose 45-degree steps keep a block's phases on a grid. The clean
  // telegram's blocks pass while the single lane holds channel 0, so their requests are dropped.
  localparam int LEVEL_CLEAN_CHANNEL = 3;
  localparam int LEVEL_COLLISION_CHANNEL = 0;
  localparam real LEVEL_ANGLE_MEAN = 0.99;     // mean of max + min/4 over the angle, per unit amplitude
  localparam real LEVEL_ANGLE_SPREAD = 0.05;   // a 45-degree grid's mean is 0.942 to 1.020 per unit amplitude
  localparam real LEVEL_NORM_MAX = 1.031;      // max + min/4 of a unit vector, at most
  localparam real LEVEL_ROUNDING_RMS = 0.29;   // per component, from the 8-bit scaling
  localparam real LEVEL_CANCEL_RMS = 1.3;      // per component after cancellation, for a peak of 64

  function automatic real level_expected(input wmbus_tx tx, input int shift);
    return LEVEL_ANGLE_MEAN * tx.amplitude / real'(1 << shift);
  endfunction

  // The block mean moves by at most the mean weighted norm of whatever is added to the telegram, since
  // max + min/4 is a norm. Noise, rounding and a cancellation residual enter by their rms, and another
  // telegram under a live block, whose phase turns against this one, by twice its second-order mean.
  function automatic real level_tolerance(input real expected, input real other, input bit residual, input int shift);
    real component;
    component = NOISE_RMS / real'(1 << shift);
    component = $sqrt(component * component + LEVEL_ROUNDING_RMS * LEVEL_ROUNDING_RMS
                      + (residual ? LEVEL_CANCEL_RMS * LEVEL_CANCEL_RMS : 0.0));
    return 0.5 + LEVEL_ANGLE_SPREAD * expected + LEVEL_NORM_MAX * $sqrt(2.0) * component
           + (residual ? 0.0 : other * other / (2.0 * expected));
  endfunction

  function automatic bit carries_block(input record_t record, input int channel, input wmbus_tx tx, input int block);
    logic [31:0] header;
    byte_q_t data;
    header = record.word[0];
    data = block_bytes(tx.telegram, block);
    if (header[19] || int'(header[24:22]) != channel || header[21] != tx.mode || int'(header[18:15]) != block % 16
        || int'(header[14:10]) != data.size())
      return 1'b0;
    foreach (data[k])
      if (record.word[2 + k / 4][8 * (k % 4) +: 8] !== data[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // Checks the level of every record that carries a block of one of the channel's telegrams.
  task automatic check_levels(input int channel, input wmbus_tx telegrams[$], input string roles[$]);
    foreach (records.records[r]) begin
      record_t record;
      int found;
      int block;
      int level;
      real other;
      real expected;
      real tolerance;
      record = records.records[r];
      if (record.word[0][19] || int'(record.word[0][24:22]) != channel)
        continue;
      found = -1;
      foreach (telegrams[k])
        for (int b = 0; b < telegrams[k].block_total() && found < 0; b++)
          if (carries_block(record, channel, telegrams[k], b)) begin
            found = k;
            block = b;
          end
      // A residual search may frame noise, which fails its CRC, and check_all counts it.
      if (found < 0 && record.word[0][27] && !record.word[0][20])
        continue;
      checks++;
      if (found < 0) begin
        fail($sformatf("record_level: %s carries no block of the channel's telegrams", records.describe(record)));
        continue;
      end

      // the other telegram on the channel, scaled
      other = 0.0;
      foreach (telegrams[k])
        if (k != found)
          other = telegrams[k].amplitude / real'(1 << scale_shift[channel]);
      expected = level_expected(telegrams[found], scale_shift[channel]);
      tolerance = level_tolerance(expected, other, record.word[0][27], scale_shift[channel]);
      level = int'(record.word[0][7:0]);
      $display("LEVEL ch %0d %s %s block %0d: read %0d, expected %0.1f +- %0.1f", channel,
               record.word[0][27] ? "residual" : "live", roles[found], block, level, expected, tolerance);
      if (real'(level) < expected - tolerance || real'(level) > expected + tolerance)
        fail($sformatf("record_level: %s, %s block %0d, level %0d, expected %0.1f +- %0.1f", records.describe(record),
                       roles[found], block, level, expected, tolerance));
    end
  endtask

  task automatic test_record_level();
    wmbus_tx clean;
    wmbus_tx stronger;
    wmbus_tx weaker;
    watchdog_ns = 4.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);
    records.model_missed = 0;

    step("a clean telegram alone on channel 3, and a weaker telegram 15 dB down read from the residual on channel 0");
    clean = air.place(LEVEL_CLEAN_CHANNEL, MODE_T, 14, 71, 800.0, 300.6, -3000.0, -0.02, 1.3);
    stronger = air.place(LEVEL_COLLISION_CHANNEL, MODE_T, 10, 21, 1024.0, 30.3, 1500.0, 0.031, 0.4);
    weaker = air.place(LEVEL_COLLISION_CHANNEL, MODE_T, 26, 22, 1024.0 / (10.0 ** (COLLISION_A_DB / 20.0)), 630.3,
                       1500.0 + COLLISION_DF_HZ, 0.001, 2.2);
    play("record level", air.length() + 100, 31);
    check_eq("transmitted blocks that the model misses", records.model_missed, 0);
    fast_before_lane(LEVEL_COLLISION_CHANNEL, phase_base[LEVEL_COLLISION_CHANNEL] + stronger.block_first_sample(1));
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the weaker telegram");
    stop_draining();
    drain_all();
    records.check_all(1'b0);

    // EVERY BLOCK READ ONCE
    for (int b = 0; b < clean.block_total(); b++)
      check(records.count_block(LEVEL_CLEAN_CHANNEL, clean, b, 0) == 1,
            $sformatf("record_level: clean block %0d not read live once", b));
    for (int b = 0; b < stronger.block_total(); b++)
      check(records.count_block(LEVEL_COLLISION_CHANNEL, stronger, b, 0) == 1,
            $sformatf("record_level: stronger block %0d not read live once", b));
    for (int b = 0; b < weaker.block_total(); b++)
      check(records.count_block(LEVEL_COLLISION_CHANNEL, weaker, b, 1) == 1,
            $sformatf("record_level: weaker block %0d not read from the residual once", b));

    // LEVELS
    check_levels(LEVEL_CLEAN_CHANNEL, '{clean}, '{"clean"});
    check_levels(LEVEL_COLLISION_CHANNEL, '{stronger, weaker}, '{"stronger", "weaker"});
    check_status_clean("after the telegrams");
    expect_reg(REG_DROP_COUNT, 8'(LANES < 2 ? clean.block_total() : 0), "DROP_COUNT after the clean telegram's requests");
  endtask

  // TEST: COLLISION CASES
  // Collisions inside the specification's collision figure (chapter Reference model, Collision
  // performance), where every block of both telegrams must be read with a good CRC. All
  // run with SIC on and the host draining. The reference model's answer is printed beside the chip's,
  // but the records are not held to it.

  // blocks of a telegram read at least once with a good CRC
  function automatic int blocks_good(input int channel, input wmbus_tx tx);
    int read;
    read = 0;
    for (int b = 0; b < tx.block_total(); b++)
      if (count_good(channel, tx, b) > 0)
        read++;
    return read;
  endfunction

  // blocks of the phase's telegram that the reference model recovers
  function automatic int blocks_model(input string name, input int channel, input int number, input wmbus_tx tx);
    int read;
    read = 0;
    for (int b = 0; b < tx.block_total(); b++)
      if (records.model_block(name, channel, number, b) > 0)
        read++;
    return read;
  endfunction

  // headers and timestamps of a channel's residual records
  function automatic string residual_headers(input int channel);
    string text;
    text = "";
    foreach (records.records[r])
      if (records.records[r].word[0][27] && int'(records.records[r].word[0][24:22]) == channel)
        text = {text, $sformatf(" 0x%08h at %0d", records.records[r].word[0], records.records[r].word[1])};
    return (text == "") ? " none" : text;
  endfunction

  // Case 1: a mode-T telegram 15 dB down and 3% fast starts 451 samples after a stronger one 2% slow at
  // the same offset, on channel 1 with every window full. The weaker telegram's sync falls inside the
  // stronger block 0, so the residual search must find it there.
  localparam int RATE_MIX_CHANNEL = 1;
  localparam real RATE_MIX_DB = 15.0;
  localparam int unsigned RATE_MIX_NOISE_SEED = 811;

  task automatic test_collision_rate_mix();
    wmbus_tx stronger;
    wmbus_tx weaker;
    wmbus_tx telegrams[2];
    string roles[2] = '{"stronger", "weaker"};
    watchdog_ns = 8.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);

    step("a mode-T telegram 15 dB down at +3% under a stronger one at -2%, the same offset, after the windows have filled");
    stronger = air.place(RATE_MIX_CHANNEL, MODE_T, 70, 812, 1024.0, 2230.8, 1500.0, -0.02, 2.3);
    weaker = air.place(RATE_MIX_CHANNEL, MODE_T, 40, 813, 1024.0 / (10.0 ** (RATE_MIX_DB / 20.0)), 2681.9, 1500.0, 0.03,
                       1.1);
    telegrams = '{stronger, weaker};
    check(stronger.block_total() == 5 && weaker.block_total() == 3,
          $sformatf("rate mix scenario: %0d and %0d blocks, 5 and 3 expected", stronger.block_total(), weaker.block_total()));
    check(stronger.start > 2048.0 && weaker.start + SYNC_CHIPS * weaker.chip_period() < real'(stronger.block_first_sample(1)),
          "rate mix scenario: the stronger telegram starts before the windows are full, or the weaker sync ends after its block 0");
    play("rate mix", air.length() + 100, RATE_MIX_NOISE_SEED);
    fast_before_lane(RATE_MIX_CHANNEL, phase_base[RATE_MIX_CHANNEL] + stronger.block_first_sample(1));
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the weaker telegram");
    stop_draining();
    drain_all();

    // EVERY BLOCK GOOD
    foreach (telegrams[k]) begin
      $display("collision_rate_mix: %s, %0d of %0d blocks read with a good CRC, the model %0d",
               describe_tx(roles[k], telegrams[k], phase_base[RATE_MIX_CHANNEL]), blocks_good(RATE_MIX_CHANNEL, telegrams[k]),
               telegrams[k].block_total(), blocks_model("rate mix", RATE_MIX_CHANNEL, k, telegrams[k]));
      for (int b = 0; b < telegrams[k].block_total(); b++)
        check(count_good(RATE_MIX_CHANNEL, telegrams[k], b) > 0,
              $sformatf("collision_rate_mix: %s telegram's block %0d of %0d not read with a good CRC", roles[k], b,
                        telegrams[k].block_total()));
    end
    $display("collision_rate_mix: residual records%s", residual_headers(RATE_MIX_CHANNEL));
    check(records.count_aborted(RATE_MIX_CHANNEL, 0) == 0,
          $sformatf("collision_rate_mix: %0d aborted live records with no preemption", records.count_aborted(RATE_MIX_CHANNEL, 0)));
    check_status_clean("after the collision");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after one collision");
  endtask

  // Case 2: a one-block mode-C telegram 12 dB down starts 8 samples before the last block of a mode-C
  // telegram of L = 255, so its preamble and sync lie under that block and its first data chip comes
  // 8 samples before the stronger data end. Both are at +1.5 kHz and the nominal chip rate. Each draw
  // plays the case on its own channel with drawn carrier phases and noise seed, with the stronger
  // telegram on the same word positions as at sample 40. One lane holds a draw's channel from the
  // stronger block 0 to the end of the weaker telegram, so the draws follow each other, and a channel
  // is never drawn twice in a row, since its window would still hold the last draw's weaker sync.
  // +seed chooses the draws, and +pace_ns sends every sample at that pace.
  localparam int LAST_DRAWS = 12;
  localparam int LAST_DRAWS_NEEDED = 11;
  localparam real LAST_STRONGER_START = 40.0;
  localparam real LAST_WEAKER_START = 9312.0;

  task automatic test_collision_last_block();
    int unsigned seed;
    real pace;
    bit paced;
    int channel;
    int previous;
    int weaker_read;
    int stronger_whole;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    paced = $value$plusargs("pace_ns=%f", pace);
    if (!paced)
      pace = SIC_SLOT_NS;
    watchdog_ns = 2.0e6 + (4.0e6 + 11000.0 * pace) * LAST_DRAWS;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(pace);
    previous = -1;
    weaker_read = 0;
    stronger_whole = 0;

    for (int draw = 0; draw < LAST_DRAWS; draw++) begin
      wmbus_tx stronger;
      wmbus_tx weaker;
      longint base;
      real stronger_phase;
      real weaker_phase;
      real lead;
      int unsigned noise_seed;
      string name;
      int last;
      int stronger_read;
      bit weaker_good;

      // DRAWS
      draw_start(seed, draw);
      channel = (previous < 0) ? draw_int(0, 7) : draw_int(0, 6);
      if (previous >= 0 && channel >= previous)
        channel++;
      stronger_phase = draw_real(0.0, 2.0 * PI);
      weaker_phase = draw_real(0.0, 2.0 * PI);
      noise_seed = 32'(draw_int(1, 1 << 20));
      previous = channel;

      // PLACEMENT
      base = longint'(u_smp.next_index(channel)) - chip_base[channel];
      lead = LAST_STRONGER_START + real'((4 - base % 4) % 4);
      stronger = air.place(channel, MODE_C, 255, 701, 1024.0, lead, 1500.0, 0.0, stronger_phase);
      weaker = air.place(channel, MODE_C, 9, 702, 1024.0 / (10.0 ** (LAST_WEAKER_DB / 20.0)),
                         lead + LAST_WEAKER_START - LAST_STRONGER_START, 1500.0, 0.0, weaker_phase);
      last = stronger.block_total() - 1;
      if (draw == 0) begin
        check(last == 16 && weaker.block_total() == 1,
              $sformatf("last block case: %0d and %0d blocks, 17 and 1 expected", last + 1, weaker.block_total()));
        check(stronger.block_first_sample(last) - int'(weaker.start) == 8 && int'(stronger.end_time()) - 16
              - weaker.block_first_sample(0) == 8,
              "last block case: the weaker telegram does not start 8 samples before the last block and end its sync 8 samples before the data end");
      end

      // RUN
      name = $sformatf("last block draw %0d", draw);
      play(name, air.length() + 100, noise_seed);
      if (!paced)
        fast_before_lane(channel, phase_base[channel] + stronger.block_first_sample(last));
      wait_played(0.0);
      wait_lanes_free(3000.0, $sformatf("draw %0d, after the weaker telegram", draw));
      stop_draining();
      drain_all();

      // RESULT
      stronger_read = blocks_good(channel, stronger);
      weaker_good = (count_good(channel, weaker, 0) > 0);
      weaker_read += weaker_good;
      stronger_whole += (stronger_read == last + 1);
      $display("DRAW %0d ch %0d phases %0.2f %0.2f noise %0d, stronger at %0d: stronger %0d/%0d, weaker %0d/1, model %0d/%0d %0d/1, residual records%s",
               draw, channel, stronger_phase, weaker_phase, noise_seed, base + longint'(lead), stronger_read, last + 1,
               weaker_good, blocks_model(name, channel, 0, stronger), last + 1, blocks_model(name, channel, 1, weaker),
               residual_headers(channel));
      check(stronger_read == last + 1, $sformatf("collision_last_block: draw %0d reads %0d of the %0d stronger blocks with a good CRC",
                                                 draw, stronger_read, last + 1));
      check(records.count_aborted(channel, 0) == 0,
            $sformatf("collision_last_block: draw %0d, %0d aborted live records with no preemption", draw,
                      records.count_aborted(channel, 0)));
      records.clear();
      draining = 1'b1;
    end

    $display("TOTAL collision_last_block: weaker read with a good CRC in %0d of %0d draws, stronger in full in %0d of %0d",
             weaker_read, LAST_DRAWS, stronger_whole, LAST_DRAWS);
    check(weaker_read >= LAST_DRAWS_NEEDED, $sformatf("collision_last_block: weaker telegram read in %0d of %0d draws, at least %0d needed",
                                                       weaker_read, LAST_DRAWS, LAST_DRAWS_NEEDED));
    check_status_clean("after the draws");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after draws that each wait for the lane");
  endtask

  // Case 3: the telegrams of case 1 at other starts, the weaker one 874 samples into the stronger,
  // on channel 1 with every window full. The weaker preamble and sync lie under the stronger block 1,
  // which the lane has cleaned by the time the residual search reads it, so the search meets the
  // weaker telegram alone at its own level.
  localparam int BLOCK1_CHANNEL = 1;
  localparam real BLOCK1_STRONGER_START = 2221.0;
  localparam real BLOCK1_WEAKER_START = 3095.4;
  localparam real BLOCK1_STRONGER_PHASE = 3.2;
  localparam real BLOCK1_WEAKER_PHASE = 2.5;
  localparam int unsigned BLOCK1_NOISE_SEED = 931;

  task automatic test_collision_sync_block1();
    wmbus_tx stronger;
    wmbus_tx weaker;
    wmbus_tx telegrams[2];
    string roles[2] = '{"stronger", "weaker"};
    real sync_end;
    watchdog_ns = 8.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);

    step("a mode-T telegram 15 dB down at +3% whose sync lies under block 1 of a stronger one at -2%, the same offset");
    stronger = air.place(BLOCK1_CHANNEL, MODE_T, 70, 812, 1024.0, BLOCK1_STRONGER_START, 1500.0, -0.02,
                         BLOCK1_STRONGER_PHASE);
    weaker = air.place(BLOCK1_CHANNEL, MODE_T, 40, 813, 1024.0 / (10.0 ** (RATE_MIX_DB / 20.0)), BLOCK1_WEAKER_START,
                       1500.0, 0.03, BLOCK1_WEAKER_PHASE);
    telegrams = '{stronger, weaker};
    sync_end = weaker.start + SYNC_CHIPS * weaker.chip_period();
    check(stronger.block_total() == 5 && weaker.block_total() == 3,
          $sformatf("sync block 1 scenario: %0d and %0d blocks, 5 and 3 expected", stronger.block_total(),
                    weaker.block_total()));
    check(stronger.start > 2048.0 && weaker.start > real'(stronger.block_first_sample(1))
          && sync_end < real'(stronger.block_first_sample(2)),
          "sync block 1 scenario: the stronger telegram starts before the windows are full, or the weaker preamble and sync leave its block 1");
    play("sync block 1", air.length() + 100, BLOCK1_NOISE_SEED);
    fast_before_lane(BLOCK1_CHANNEL, phase_base[BLOCK1_CHANNEL] + stronger.block_first_sample(1));
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the weaker telegram");
    stop_draining();
    drain_all();

    // EVERY BLOCK GOOD
    foreach (telegrams[k]) begin
      $display("collision_sync_block1: %s, %0d of %0d blocks read with a good CRC, the model %0d",
               describe_tx(roles[k], telegrams[k], phase_base[BLOCK1_CHANNEL]), blocks_good(BLOCK1_CHANNEL, telegrams[k]),
               telegrams[k].block_total(), blocks_model("sync block 1", BLOCK1_CHANNEL, k, telegrams[k]));
      for (int b = 0; b < telegrams[k].block_total(); b++)
        check(count_good(BLOCK1_CHANNEL, telegrams[k], b) > 0,
              $sformatf("collision_sync_block1: %s telegram's block %0d of %0d not read with a good CRC", roles[k], b,
                        telegrams[k].block_total()));
    end
    $display("collision_sync_block1: residual records%s", residual_headers(BLOCK1_CHANNEL));
    check(records.count_aborted(BLOCK1_CHANNEL, 0) == 0,
          $sformatf("collision_sync_block1: %0d aborted live records with no preemption",
                    records.count_aborted(BLOCK1_CHANNEL, 0)));
    check_status_clean("after the collision");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after one collision");
  endtask

  // Case 4: the weaker-first collision of the collision run's channel 1, with a mode-C telegram 12 dB
  // down that a mode-T one preempts from about 300 samples later, whose leading edge lies on a whole sample.
  // That edge is then within the span estimate's error of a sample instant, and only the edge guard
  // keeps the stronger telegram's first sample out of the weaker data under it. The edge lies on
  // index 3 mod 4, the second sample of a pair. A draw (seed and number, with random_collision's
  // generator) sets the channel, both carrier phases and the noise, and every draw must give both
  // telegrams in full. +seed, +first and +draws choose the draws, which follow each other on one
  // run, so only the first starts from power-on. +position puts the edge on another word position
  // and +wdb sets the weaker level.
  localparam int unsigned START_SEED = 15;
  localparam int START_NUMBER = 3;
  localparam int START_POSITION = 3;
  localparam real START_WEAKER_DB = 12.0;
  localparam real START_WEAKER_LEAD = 20.6;
  localparam real START_STRONGER_LEAD = 320.0;

  task automatic test_collision_start_edge();
    int unsigned seed;
    int first;
    int draws;
    int position;
    real db;
    int channel;
    int previous;
    int weaker_whole;
    if (!$value$plusargs("seed=%d", seed))
      seed = START_SEED;
    if (!$value$plusargs("first=%d", first))
      first = START_NUMBER;
    if (!$value$plusargs("draws=%d", draws))
      draws = 1;
    if (!$value$plusargs("position=%d", position))
      position = START_POSITION;
    if (!$value$plusargs("wdb=%f", db))
      db = START_WEAKER_DB;
    watchdog_ns = 2.0e6 + 2.5e6 * draws;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);
    previous = -1;
    weaker_whole = 0;

    for (int number = first; number < first + draws; number++) begin
      wmbus_tx stronger;
      wmbus_tx weaker;
      longint base;
      real stronger_phase;
      real weaker_phase;
      real start;
      int unsigned noise_seed;
      string name;
      int weaker_read;
      int stronger_read;

      // DRAWS
      draw_start(seed, number);
      channel = (previous < 0) ? draw_int(0, 7) : draw_int(0, 6);
      if (previous >= 0 && channel >= previous)
        channel++;
      stronger_phase = draw_real(0.0, 2.0 * PI);
      weaker_phase = draw_real(0.0, 2.0 * PI);
      noise_seed = 32'(draw_int(1, 1 << 20));
      previous = channel;

      // PLACEMENT
      base = longint'(u_smp.next_index(channel)) - chip_base[channel];
      start = START_STRONGER_LEAD + real'((4 - base % 4) % 4) + real'(position);
      weaker = air.place(channel, MODE_C, 10, 23, 1024.0 / (10.0 ** (db / 20.0)), START_WEAKER_LEAD,
                         -1000.0 - COLLISION_DF_HZ, -0.001, weaker_phase);
      stronger = air.place(channel, MODE_T, 10, 24, 1024.0, start, -1000.0, -0.047, stronger_phase);
      if (number == first)
        check(weaker.block_first_sample(1) > int'(stronger.start) + 192,
              "start edge case: the stronger telegram does not start inside the weaker block 0");

      // RUN
      name = $sformatf("start edge draw %0d of seed %0d", number, seed);
      play(name, air.length() + 100, noise_seed);
      fast_before_lane(channel, phase_base[channel] + stronger.block_first_sample(0));
      wait_played(0.0);
      wait_lanes_free(3000.0, $sformatf("%s, after the weaker telegram", name));
      stop_draining();
      drain_all();

      // RESULT
      weaker_read = blocks_good(channel, weaker);
      stronger_read = blocks_good(channel, stronger);
      weaker_whole += (weaker_read == weaker.block_total());
      $display("DRAW %0d seed %0d ch %0d phases %0.2f %0.2f noise %0d, stronger at %0d (%0d mod 4): stronger %0d/%0d, weaker %0d/%0d, model %0d/%0d %0d/%0d, residual records%s",
               number, seed, channel, stronger_phase, weaker_phase, noise_seed, base + longint'(start),
               (base + longint'(start)) % 4, stronger_read, stronger.block_total(), weaker_read, weaker.block_total(),
               blocks_model(name, channel, 1, stronger), stronger.block_total(), blocks_model(name, channel, 0, weaker),
               weaker.block_total(), residual_headers(channel));
      check(stronger_read == stronger.block_total(),
            $sformatf("collision_start_edge: %s reads %0d of the %0d stronger blocks with a good CRC", name, stronger_read,
                      stronger.block_total()));
      check(weaker_read == weaker.block_total(),
            $sformatf("collision_start_edge: %s reads %0d of the %0d weaker blocks with a good CRC", name, weaker_read,
                      weaker.block_total()));
      records.clear();
      draining = 1'b1;
    end

    $display("TOTAL collision_start_edge: weaker read in full in %0d of %0d draws", weaker_whole, draws);
    check_status_clean("after the draws");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after draws that each wait for the lane");
  endtask

  // Case 5: a mode-T telegram of L = 60 at +3% comes first, and a stronger one of L = 70 at -2% and the
  // same offset starts 630 samples later, 15 dB up, over the weaker block 0's last data chips. On
  // channel 1 with every window full. The lane's first span then begins where the weaker block 0
  // ends, so its cleaning of the stronger telegram's first chips decides that block. The carrier
  // phases and noise seed are one of 24 draws of this placement, one in which the reference model
  // reads both telegrams in full and the RTL of 8fc3f14 reads no weaker block. +stronger_phase,
  // +weaker_phase and +noise_seed replace them.
  localparam int ONSET_CHANNEL = 1;
  localparam real ONSET_WEAKER_START = 2148.0;
  localparam real ONSET_STRONGER_START = 2777.9;
  localparam real ONSET_WEAKER_PHASE = 1.17;
  localparam real ONSET_STRONGER_PHASE = 5.15;
  localparam int unsigned ONSET_NOISE_SEED = 690610;
  localparam real ONSET_DATA_CHIPS = 120.0;   // weaker block 0 ahead of its CRC
  localparam real ONSET_OVERLAP_CHIPS = 8.0;

  task automatic test_collision_stronger_onset();
    wmbus_tx stronger;
    wmbus_tx weaker;
    wmbus_tx telegrams[2];
    string roles[2] = '{"weaker", "stronger"};
    real stronger_phase;
    real weaker_phase;
    int unsigned noise_seed;
    real data_end;
    if (!$value$plusargs("stronger_phase=%f", stronger_phase))
      stronger_phase = ONSET_STRONGER_PHASE;
    if (!$value$plusargs("weaker_phase=%f", weaker_phase))
      weaker_phase = ONSET_WEAKER_PHASE;
    if (!$value$plusargs("noise_seed=%d", noise_seed))
      noise_seed = ONSET_NOISE_SEED;
    watchdog_ns = 8.0e6;
    power_on();
    start_chip();
    u_smp.start();
    u_smp.pace(SIC_SLOT_NS);

    step("a mode-T telegram at +3% preempted 15 dB up by one at -2% and the same offset over the end of its block 0 data");
    weaker = air.place(ONSET_CHANNEL, MODE_T, WEAKER_FIRST_L, 814, 1024.0 / (10.0 ** (RATE_MIX_DB / 20.0)),
                       ONSET_WEAKER_START, 1500.0, 0.03, weaker_phase);
    stronger = air.place(ONSET_CHANNEL, MODE_T, STRONGER_L, 812, 1024.0, ONSET_STRONGER_START, 1500.0, -0.02,
                         stronger_phase);
    telegrams = '{weaker, stronger};
    data_end = weaker.start + (SYNC_CHIPS + ONSET_DATA_CHIPS) * weaker.chip_period();
    check(weaker.block_total() == 5 && stronger.block_total() == 5,
          $sformatf("stronger onset scenario: %0d and %0d blocks, 5 and 5 expected", weaker.block_total(),
                    stronger.block_total()));
    check(weaker.start > 2048.0 && stronger.start < data_end
          && stronger.start > data_end - ONSET_OVERLAP_CHIPS * weaker.chip_period(),
          "stronger onset scenario: the weaker telegram starts before the windows are full, or the stronger one does not start over the weaker block 0's last data chips");

    // The weaker block 0 can still pass its CRC, and its request would come before the stronger one's.
    play("stronger onset", air.length() + 100, noise_seed);
    fast_before_lane(ONSET_CHANNEL, phase_base[ONSET_CHANNEL] + weaker.block_first_sample(1));
    wait_played(0.0);
    wait_lanes_free(3000.0, "after the weaker telegram");
    stop_draining();
    drain_all();

    // EVERY BLOCK GOOD
    foreach (telegrams[k]) begin
      $display("collision_stronger_onset: %s, %0d of %0d blocks read with a good CRC, the model %0d",
               describe_tx(roles[k], telegrams[k], phase_base[ONSET_CHANNEL]), blocks_good(ONSET_CHANNEL, telegrams[k]),
               telegrams[k].block_total(), blocks_model("stronger onset", ONSET_CHANNEL, k, telegrams[k]));
      for (int b = 0; b < telegrams[k].block_total(); b++)
        check(count_good(ONSET_CHANNEL, telegrams[k], b) > 0,
              $sformatf("collision_stronger_onset: %s telegram's block %0d of %0d not read with a good CRC", roles[k], b,
                        telegrams[k].block_total()));
    end
    $display("collision_stronger_onset: residual records%s", residual_headers(ONSET_CHANNEL));
    check_status_clean("after the collision");
    expect_reg(REG_DROP_COUNT, 8'd0, "DROP_COUNT after one collision");
  endtask

  // TEST: SPI
  task automatic test_spi();
    byte_q data;
    byte_q rx;
    logic [7:0] value;
    watchdog_ns = 200.0e3;
    power_on();

    step("first frame after power-up and its empty frame");
    u_spi.read_regs(REG_ID, 2, data);
    check_eq("ID in the first frame after power-up", data[0], 8'h47);
    check_eq("VERSION in the first frame after power-up", data[1], 8'h01);

    step("reset values");
    u_spi.read_regs(7'h00, 128, data);
    foreach (data[a]) begin
      logic [7:0] want;
      want = 8'h00;
      if (a == REG_ID)
        want = 8'h47;
      else if (a == REG_VERSION)
        want = 8'h01;
      else if (a == REG_STATUS)
        want = 8'h01;
      else if (a == REG_CHANNEL_ENABLE)
        want = 8'hFF;
      else if (a >= REG_SCALE0 && a < REG_SCALE0 + 8)
        want = 8'd4;
      check_eq($sformatf("address 0x%02h after reset, in one burst over the whole map", a), data[a], want);
    end
    expect_reg(REG_CTRL, 8'h00, "CTRL after reset");
    expect_reg(REG_CHANNEL_ENABLE, 8'hFF, "CHANNEL_ENABLE after reset");
    u_spi.read_regs(REG_SCALE0, 8, data);
    foreach (data[c])
      check_eq($sformatf("SCALE%0d after reset", c), data[c], 8'd4);
    expect_reg(REG_RECORD_WORDS, 8'h00, "RECORD_WORDS after reset");
    expect_reg(REG_FB_DATA, 8'h00, "FB_DATA with nothing committed");
    expect_reg(REG_PASS_MAX_LO, 8'h00, "PASS_MAX_LO after reset");
    expect_reg(REG_LANE_STATUS, 8'h00, "LANE_STATUS after reset");
    read_reg(REG_STATUS, value);
    check_eq("STATUS against the sts pins", value, sts);
    check(sts[STS_READY] === 1'b1, "sts ready low after reset");
    check(irq === 1'b0, "irq high after reset");

    step("back-to-back frames at the shortest chip-select gap, writes then reads");
    for (int c = 0; c < 8; c++)
      write_reg(REG_SCALE0 + 7'(c), 8'(c % 5));
    for (int c = 0; c < 8; c++)
      expect_reg(REG_SCALE0 + 7'(c), 8'(c % 5), $sformatf("SCALE%0d after back-to-back writes", c));
    for (int i = 0; i < 4; i++) begin
      write_reg(REG_CHANNEL_ENABLE, 8'h5A ^ 8'(i * 37));
      expect_reg(REG_CHANNEL_ENABLE, 8'h5A ^ 8'(i * 37), "CHANNEL_ENABLE read in the frame after its write");
    end
    u_spi.write_regs(REG_SCALE0, '{8'd1, 8'd2, 8'd3, 8'd4, 8'd0, 8'd1, 8'd2, 8'd3});
    u_spi.read_regs(REG_SCALE0, 8, data);
    foreach (data[c])
      check_eq($sformatf("SCALE%0d after a burst write", c), data[c], (c < 4) ? c + 1 : c - 4);

    step("frames cut in the command byte, in a data byte and in the turnaround byte");
    write_reg(REG_CHANNEL_ENABLE, 8'hC3);
    u_spi.frame('{8'(REG_CHANNEL_ENABLE), 8'h00}, 12, rx);
    expect_reg(REG_CHANNEL_ENABLE, 8'hC3, "CHANNEL_ENABLE after a write cut after 4 data bits");
    u_spi.frame('{8'(REG_CHANNEL_ENABLE), 8'h00}, 15, rx);
    expect_reg(REG_CHANNEL_ENABLE, 8'hC3, "CHANNEL_ENABLE after a write cut after 7 data bits");
    u_spi.frame('{8'(REG_CHANNEL_ENABLE), 8'h00}, 5, rx);
    expect_reg(REG_CHANNEL_ENABLE, 8'hC3, "CHANNEL_ENABLE after a frame cut in its command byte");
    u_spi.frame('{8'h80, 8'h00, 8'h00}, 11, rx);
    expect_reg(REG_ID, 8'h47, "ID after a read cut in its turnaround byte");
    u_spi.frame('{8'(REG_CHANNEL_ENABLE), 8'h3C, 8'h99}, 20, rx);
    expect_reg(REG_CHANNEL_ENABLE, 8'h3C, "CHANNEL_ENABLE after a write whose second byte was cut");
    expect_reg(REG_CHANNEL_ENABLE + 7'd1, 8'h00, "address 0x06 after a cut second byte");

    step("SCK with chip select high is ignored");
    u_spi.idle_clocks(13, 8'h85);
    expect_reg(REG_ID, 8'h47, "ID after SCK pulses with spi_csn high");
    expect_reg(REG_CHANNEL_ENABLE, 8'h3C, "CHANNEL_ENABLE after SCK pulses with spi_csn high");

    step("read-only and unused addresses");
    write_reg(REG_ID, 8'h00);
    expect_reg(REG_ID, 8'h47, "ID after a write to it");
    write_reg(7'h7F, 8'hA5);
    expect_reg(7'h7F, 8'h00, "unused address 0x7F");
    write_reg(REG_CTRL, CTRL_RUN);
    expect_reg(REG_CTRL, CTRL_RUN, "CTRL after a write");

    step("rst_n in the middle of a write burst: the rest of that frame is ignored");
    reset_in_burst(3);
    reset_in_burst(4);

    step("rst_n while spi_csn is high, then a write in the first frame");
    pulse_reset(RESET_NS);
    #(RESET_NS);
    write_reg(REG_CHANNEL_ENABLE, 8'h81);
    expect_reg(REG_CHANNEL_ENABLE, 8'h81, "CHANNEL_ENABLE written in the first frame after reset");

    check(miso_probes > 20, $sformatf("only %0d spi_miso release probes", miso_probes));
    check(miso_drive_probes > 20, $sformatf("only %0d spi_miso drive probes", miso_drive_probes));
    check(u_spi.miso_checked > 50, $sformatf("only %0d command and turnaround bytes checked for spi_miso at 0",
                                             u_spi.miso_checked));
  endtask

endmodule
