Bench run sync_chip: one sync chip inverted
===========================================

The search loop compares its last 20 chips with 0x5543D and accepts one chip wrong, so a telegram whose sync has one chip decided wrong must still be read in full. The bench run ``+test=sync_chip`` sends 40 clean single telegrams, one with each of the 20 compared chips inverted in mode T (chips 1 to 20, counted back from the first data chip) and in mode C (chips 17 to 36, ahead of 0x54CD). Each phase starts after its own rst_n pulse, with the live demodulator and the interrupt on and SIC off. The telegrams are L 10 to 13 (two blocks each), peak 900 to 1,000, within 3 kHz of the carrier and within 1% of the chip rate (0.3% in mode C), with 20 RMS of noise per component, and they are spread over the eight channels, two or three on each. Three of them are fixed:

- mode T, chip 11 inverted, channel 6, L 13, peak 917, -780 Hz, +0.6%, first chip at sample 248.8
- mode T, chip 2 inverted, channel 0, L 10, peak 938, -1,580 Hz, -0.93%, at sample 82.1
- mode C, chip 27 inverted, channel 5, L 13, peak 937, +2,570 Hz, nominal rate, at sample 120.8

The record checker must match every record, and every block must be read live exactly once with its bytes and a good CRC. A third phase, sync_chip_rate, holds four weaker telegrams for the rate replacement (see below). The run is the fifth of ``make bench-faults``, since sign-off's bench holds twelve runs.

With chip 11 inverted (chip 27 in mode C), chips 12 to 7 (28 to 23) are six 0s, and with chip 2 inverted, chips 6 to 1 are six 1s, the last of them the chip at which the compare matches. A search loop move on the sixth alike chip therefore lands inside the sync or on its last chip.

Runs
----

Both benches are built from commit 0a21ed4 with ``scripts/bench_build.sh OUT 4`` and run as ``OUT/obj/bench +verilator+seed+1 +test=sync_chip``.

- sync_pre: the RTL of 052f697, where the phase retry acts on the sixth alike chip and the rate replacement may act on the chip at which the compare matches.
- sync_post: the RTL of a8b545a, where the retry acts on the seventh alike chip and the rate replacement never on the matching chip.
- sync_faults: ``make bench-faults`` on 0a21ed4.

sync_pre fails on exactly the three fixed telegrams::

  CHECK FAIL 2599001.0 ns: sync_chip_t ch 0     live telegram 0: record ch 0 src 0 lane 0 mode 0 block 0 bytes 10 crc 0 aborted 0 level 58 first 278 has wrong data bytes
  CHECK FAIL 2599001.0 ns: sync_chip_t ch 0     live telegram 0: no record for ch 0 src 0 block 1
  CHECK FAIL 2599001.0 ns: sync_chip_t ch 6     live telegram 0: no record for ch 6 src 0 block 0
  CHECK FAIL 2599001.0 ns: sync_chip_t: block 0 of 2 not read once with a good CRC, ch 6 T L 13 at 249.8 f -780 rate 0.006 phase 4.39 with chip 11 inverted
  FIGURE sync_chip_t telegrams_whole 18 of 20
  CHECK FAIL 4794541.0 ns: sync_chip_c: block 0 of 2 not read once with a good CRC, ch 5 C L 13 at 121.8 f 2570 rate 0.000 phase 4.26 with chip 27 inverted
  FIGURE sync_chip_c telegrams_whole 19 of 20
  BENCH FAIL 13 failed checks in sync_chip

sync_post reads all 40 telegrams in full::

  SUMMARY sync_chip: 4465 checks, 40 records read, 40 matched, 0 aborted, 0 residual repeats (model 0), 0 failures, 4798351.0 ns
  BENCH PASS

=============================  ============  ============
                               sync_pre      sync_post
=============================  ============  ============
mode T telegrams read in full  18 of 20      20 of 20
mode C telegrams read in full  19 of 20      20 of 20
failed checks                  13            0
simulated time                 4.80 ms       4.80 ms
wall time                      4.46 s        4.40 s
=============================  ============  ============

On the same build rate_offset takes 1.94 s of wall time for 2.05 ms simulated. In sync_faults all five runs pass, with sync_chip at 6.5 s and rate_offset at 2.9 s on a busier machine. The twelve sign-off runs on the sync_post build give the verdicts of the pending list: ten pass, random_collision fails its three checks and residual its one.

On 052f697 a telegram with chip 11, 2 or 27 inverted is not always lost, because the outcome depends on its timing and phase. A scratch copy of the bench (kept out of the repository) inverted the same chip in all 20 telegrams of a phase: chip 11 or 2 in the mode-T phase and chip 27 in the mode-C phase. 052f697 read 4, 12 and 10 of the 20 in full (run sync_all_pre) and a8b545a read 20 of 20 each time (sync_all_post). The mode-C start of 120.8 was taken from a scan of starts in that copy, because the telegram is lost there on 052f697. At 163.4 it is read in full.

Collision sweep
---------------

The sweep's 50 seeds on a8b545a (``scripts/collision_sweep.sh 50 12 3 2500 1001``, run sweep_r16, runs/collision_sweep_r16.txt) recover 405 of 600 cases, one fewer than the RTL before (406, runs sweep_r14 and sweep_r15). The 20 seeds with a lost case that the model also loses were run again on the RTL of 052f697 with the bench of sync_pre (run sweep_pre16), and four cases differ:

===========  ===============  ========================================  ========================================
case         class            052f697                                   a8b545a
===========  ===============  ========================================  ========================================
1012/8       rate_limit       recovered, the model reads 2/2 0/2        weaker +12% telegram lost, as the model
1034/9       sync_block0      weaker read 0/2, the model 2/2            recovered
1038/8       rate_limit       neither telegram read                     weaker read 2/2, the model 0/2
1046/9       sync_block0      recovered, the model reads 2/2 0/2        weaker telegram lost, as the model
===========  ===============  ========================================  ========================================

The recovered counts move only in rate_limit, from 57 to 56, and sync_block0's cases with a failed model check fall from 14 to 13. The same seeds on the scratch RTL without the rate replacement's gate (run sweep_gate16) give a8b545a's outcomes in all four, so the retry on the seventh chip moves them. We did not trace 1012/8 or 1046/9.

Rate replacement on the matching chip
-------------------------------------

The rate replacement is also kept off the chip at which the compare matches (a8b545a), but the first two phases never reach that case. The search loop takes an estimate on an edge into the same chip value as the edge two chips before. Compared chips 4 to 1 are 1101, so no estimate falls on the matching chip unless chip 4 is decided 0 (chip 20 in mode C). Then chips 5 to 1 are 10101, and in about a third of the telegrams the loop's mark lies on the edge into chip 3 and an estimate is taken on chip 1. At peak 900 to 1,000 that estimate lies within 2% of the search period, which has already converged by then, so the replacement never acts. A build of a8b545a with ``&& !r_candidate`` deleted from ``rate_use`` (the ungated RTL) therefore passed the run.

With more noise the estimate on the matching chip can lie 1/16 or more from a converged period and agree with the estimate before it, both wrong in the same direction. The ungated RTL then starts the telegram loop from that period and loses the telegram. A scratch copy of the RTL printed the search loop at every matching chip. On channel 5 of the new phase (+12%) the period was 3.571 samples, the estimate on the matching chip 3.863 and the one before it 3.787.

We searched for such telegrams with a scratch copy of the bench, kept out of the repository, running a8b545a and the ungated RTL side by side:

=========================================================  ==========  ===========  ========================
telegrams, compared chip 4 inverted                        sent        gate acted   lost only when ungated
=========================================================  ==========  ===========  ========================
mode T at +12% or -12%, peak 900 to 1,000                  96          0            0
mode T at +12% or -12%, peak 110 to 300                    1,472       13           13
mode C within 0.3% of the chip rate, peak 120 to 200       240         2            2
mode C within 0.6% of the chip rate, peak 120 to 200       480         5            5
=========================================================  ==========  ===========  ========================

The first row includes telegrams sent 2 to 40 samples after one at the opposite chip-rate limit and telegrams up to 8 kHz from the carrier. In each of the 20 cases where the gate acted, the ungated RTL lost the telegram and a8b545a read it in full. No telegram was read only by the ungated RTL.

The phase sync_chip_rate sends four of them, each the first on its channel after rst_n, with noise seed 77:

- mode C, channel 4, L 13, peak 140, -2,256 Hz, +0.3%, at sample 204.078
- mode T, channel 5, L 11, peak 173, +1,834 Hz, +12%, at sample 49.928
- mode C, channel 6, L 10, peak 163, -2,333 Hz, +0.3%, at sample 30.262
- mode T, channel 7, L 13, peak 137, +918 Hz, -12%, at sample 178.461

Whether an estimate lies that far depends on the noise and on the chip's sample index at the start of the phase, which was 1 or 2 on each channel, as the sample port stood at the reset. Seven telegrams were taken from the scan, and three of them did not act the same way in the run. Two were read by both RTLs because their estimates stayed within 1/16, and a8b545a lost the third because it missed the sync. We dropped those three. The phase now fixes that index (see below).

Both benches are built from b49ccea with ``scripts/bench_build.sh OUT 4 [RTL]`` and run as ``OUT/obj/bench +verilator+seed+1 +test=sync_chip``.

- rate_pre: the ungated RTL.
- rate_post: the RTL of a8b545a.
- rate_faults: ``make bench-faults`` on b49ccea.

rate_pre loses all four telegrams::

  CHECK FAIL 5840081.0 ns: sync_chip_rate ch 5 as sent: record ch 5 src 0 lane 0 mode 0 block 0 bytes 10 crc 0 aborted 0 level 11 first 224 has wrong data bytes
  CHECK FAIL 5840081.0 ns: sync_chip_rate ch 4     live telegram 0: no record for ch 4 src 0 block 0
  CHECK FAIL 5840081.0 ns: sync_chip_rate: block 0 of 2 not read once with a good CRC, ch 7 T L 13 at 180.5 f 918 rate -0.120 phase 1.42 peak 137
  FIGURE sync_chip_rate telegrams_whole 0 of 4
  BENCH FAIL 19 failed checks in sync_chip

rate_post reads them all::

  FIGURE sync_chip_rate telegrams_whole 4 of 4
  SUMMARY sync_chip: 5478 checks, 8 records read, 8 matched, 0 aborted, 0 residual repeats (model 0), 0 failures, 5843891.0 ns
  BENCH PASS

=============================  ============  ============
                               rate_pre      rate_post
=============================  ============  ============
sync_chip_t read in full       20 of 20      20 of 20
sync_chip_c read in full       20 of 20      20 of 20
sync_chip_rate read in full    0 of 4        4 of 4
failed checks                  19            0
simulated time                 5.84 ms       5.84 ms
=============================  ============  ============

The phase adds 1.04 ms of simulated time. At a load of about 7 on the machine the run took 7.6 s, and the bench of 0a21ed4 took 6.3 s beside it (4.4 s when it was recorded above). In rate_faults all five runs pass.

Fixed first sample index
------------------------

At b49ccea the phase held only at its place in the run. Its noise is drawn from its own seed, but the chip's sample index at its first sample was whatever the port had sent since the reset. A scratch copy of that bench (run index_scan, kept out of the repository) ran the phase alone and sent 0 to 7 zeros after its reset, so channels 4 to 7 started at the same index, 1 to 8. The outcome follows the index modulo 4, and indices 1 and 5, 2 and 6, 3 and 7, and 4 and 8 gave the same records:

=============================  ============  ============
first sample index             a8b545a       ungated RTL
=============================  ============  ============
1 or 5                         4 of 4        0 of 4
2 or 6                         4 of 4        0 of 4
3 or 7                         4 of 4        2 of 4 (ch 4 and 5 read)
4 or 8                         3 of 4        1 of 4 (ch 5 read)
=============================  ============  ============

At an index of 0 modulo 4 the phase therefore failed on a8b545a too, and at 3 the ungated RTL lost only two telegrams. We did not trace the cause. The search loop runs at its nominal period of four samples over the zeros, which fits a dependence on the index modulo 4.

Fix: after its reset and the control write, the phase queues zeros on every channel up to sample index 9 (``SYNC_RATE_FIRST_INDEX``, 1 modulo 4, as in the runs that chose the telegrams). Each channel's samples since the reset are then the same whatever ran before, and a channel that has already passed index 9 fails the run. The port's own zeros had reached index 1 or 2 at that point, so the margin is 7 samples, about 4.5 us at the port's full rate.

Runs, built with ``scripts/bench_build.sh OUT 4 [RTL]`` and run as ``OUT/obj/bench +verilator+seed+1 +test=sync_chip``:

- fixed_pre: the bench of b1685fb on the ungated RTL.
- fixed_post: ``make bench-faults`` on b1685fb, with the RTL of a8b545a.
- order_pre and fixed_order: a temporary edit of the bench of b49ccea and of b1685fb, not committed. Plusargs ran the rate phase alone (``+rate_only``) or ahead of the other two (``+rate_first``). In fixed_order ``+rate_wait=N`` also waited 640 to 3,840 ns before the zeros in the phase alone, so the port had reached index 2 to 8 on its own, and 7,000 ns, which reached 12 or 13.
- time_pre and time_post: the benches of 287413f and b1685fb on the RTL of a8b545a, run five times each in turn.

fixed_pre loses all four telegrams and fixed_post reads them::

  FIGURE sync_chip_rate telegrams_whole 0 of 4
  SUMMARY sync_chip: 5495 checks, 4 records read, 2 matched, 0 aborted, 0 residual repeats (model 0), 19 failures, 5847891.0 ns
  BENCH FAIL 19 failed checks in sync_chip

  FIGURE sync_chip_rate telegrams_whole 4 of 4
  SUMMARY sync_chip: 5483 checks, 8 records read, 8 matched, 0 aborted, 0 residual repeats (model 0), 0 failures, 5847891.0 ns
  BENCH PASS

In fixed_order every case up to index 8 read and lost the same telegrams as fixed_post and fixed_pre. The wait of 7,000 ns failed on both RTLs, with one line per channel::

  CHECK FAIL 8731.0 ns: bench timing: sync_chip_rate starts at sample index 12 on ch 0, after 9

======================================  =============  =============  =============  =============
sync_chip_rate read in full             ungated RTL    a8b545a        ungated RTL    a8b545a
                                        b49ccea bench  b49ccea bench  b1685fb bench  b1685fb bench
======================================  =============  =============  =============  =============
after the other two phases              0 of 4         4 of 4         0 of 4         4 of 4
alone                                   0 of 4         4 of 4         0 of 4         4 of 4
ahead of the other two                  0 of 4         4 of 4         0 of 4         4 of 4
port at index 1 to 8 before the phase   0 to 2 of 4    3 or 4 of 4    0 of 4         4 of 4
port past index 9                       not run        not run        fails          fails
======================================  =============  =============  =============  =============

==============================  ==============  ==============
whole run, a8b545a              time_pre        time_post
==============================  ==============  ==============
simulated time                  5.844 ms        5.848 ms
core_clk cycles                 701,295         701,775
wall time, five runs            5.3 to 6.7 s    5.5 to 7.5 s
==============================  ==============  ==============

The zeros add 4.0 us of simulated time, and the wall times overlap at a machine load of 2 to 4. The first two phases give the same records as before. In fixed_post all five fault runs pass, with block_ends at 1.5 s, pass_stall at 1.5 s, rate_offset at 1.8 s, last_block at 7.9 s and sync_chip at 5.3 s.

Not checked
-----------

- Coverage, mutants and the netlist bench were not run with the new run.
- The reference model's live receiver misses five of the 40 telegrams (the second on their channel with chips 8, 12 and 16 in mode T and chips 28 and 31 in mode C) and finds them only with its residual demodulator. The bench then takes the blocks as sent, and the run's own check still requires them from the chip. We did not trace why the model misses them.
- The sync_chip_rate telegrams were checked at first indices 1 to 8 and at 9 only. Another value of ``SYNC_RATE_FIRST_INDEX`` needs them checked again, since at 0 modulo 4 a8b545a loses the one on channel 7.
- The phase alone and ahead of the others were run only with an edit that is not in the repository.
- In the scan, a8b545a itself read in full only 487 of 560 mode-T telegrams at peak 120 to 200 and 209 of 240 mode-C telegrams at that peak. The specification gives no sensitivity, so this was not judged, and we did not trace the losses.
- Coverage, mutants, the netlist bench and the twelve sign-off runs were not run with the new phase or with the fixed first index. The RTL did not change.
