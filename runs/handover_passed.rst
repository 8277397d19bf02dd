Bench run handover_passed: a preempted telegram whose earlier block has passed
===============================================================================

At preemption ``live_dmd`` hands the preempted telegram's context to the channel's lane. The context is that of the current block, but where that block began after the preempting telegram came on air (taken as 64 chips before its sync ends), the block before it is handed over instead. That earlier block is now handed over only if it failed its CRC (chapter Units and interfaces, section Live demodulator and SIC requests). A block that passed has been cancelled from the window, and the residual demodulator would read noise there.

Main's RTL (4212af1 up to b7641ec) handed over the earlier block even when it had passed. The weaker telegram then lost every block from the current one on. The collision sweep shows this in seven weaker-first cases: seed 1008 case 1, 1010 case 1, 1014 case 1, 1016 case 7, 1032 case 1, 1040 case 7 and 1047 case 7. Seed 1014 case 1 in run sweep_r16 (runs/collision_sweep_r16.txt)::

  seed 1014 CASE 1 weaker_first weaker_first 10.3 dB df -5639 Hz ch 1, stronger T L 19 at 2839.0 f 4708 rate 0.007 phase 3.99, weaker C L 21 at 2195.4 f -931 rate 0.001 phase 5.80, sync at 2387.2, read 1/2 2/2, model 2/2 2/2, result partial fail

The case
--------

The bench run ``+test=handover_passed`` plays that case alone on channel 1 with SIC on. Its parameters are typed into the test, as the sweep draws them for seed 1014 case 1, and the noise seed is the case's own (470017). The phase starts at sample index 0 rather than 2,165.

================  ==========================  ==========================
                  weaker                      stronger
================  ==========================  ==========================
mode, L           C, 21 (2 blocks)            T, 19 (2 blocks)
peak              312.8 (10.3 dB down)        1,024
first chip        sample 30.35                sample 674.02
offset            -931 Hz                     +4,708 Hz
chip-rate error   +0.09%                      +0.71%
================  ==========================  ==========================

The weaker block 0 passes live and its pass cancels it. The weaker block 1 begins at sample 670, 4 samples ahead of the stronger telegram and about 60 samples after the stronger start that ``live_dmd`` estimates (610.5). The stronger sync ends near sample 865, where the preemption hands the weaker telegram over. The run checks these positions before it plays the samples.

The samples go at 700 ns each up to 100 samples before the weaker block 1 and at 1,000 ns from there on. The run then waits for the lane to go idle, drains the frame buffer and checks from the records alone that every block of both telegrams is read with a good CRC, from either demodulator. It also allows at most one aborted live record on the channel (the preempted one) and checks the status register and the error, overflow and drop counts. The reference model is not run.

Runs
----

Both benches are built from the bench of ad9838a with ``scripts/bench_build.sh OUT 2 [RTL]``, side by side at two jobs each, and run as ``OUT/obj/bench +verilator+seed+1 +test=handover_passed``:

- hand_pre: with RTL the rtl folder of ``git archive b7641ec rtl`` (main's RTL)
- hand_post: the RTL of ad9838a, which is that of 862010e

hand_pre loses the weaker telegram's block 1::

  CHECK FAIL 2253651.0 ns: handover_passed: weaker telegram's block 1 of 2 not read with a good CRC, weaker C L 21 at 30.4 f -931 rate 0.001 phase 5.80
  SUMMARY handover_passed: 2270 checks, 4 records read, 0 matched, 0 aborted, 0 residual repeats (model 0), 1 failures, 2258731.0 ns
  BENCH FAIL 1 failed checks in handover_passed

hand_post reads every block::

  SUMMARY handover_passed: 2263 checks, 5 records read, 0 matched, 0 aborted, 0 residual repeats (model 0), 0 failures, 2258731.0 ns
  BENCH PASS

The matched and aborted counts in the summary line stay at 0, because the run does not compare the records with the model.

=================================  ============  ============
                                   hand_pre      hand_post
=================================  ============  ============
weaker blocks read, good CRC       1 of 2        2 of 2
stronger blocks read, good CRC     2 of 2        2 of 2
records read                       4             5
window write-backs (passes)        607 (3)       511 (3)
failed checks                      1             0
simulated time                     2.26 ms       2.26 ms
core_clk cycles                    271,059       271,059
wall time                          2.69 s        2.56 s
=================================  ============  ============

A scratch version of the test, not committed, queued zeros ahead of the phase so that it started at sample index 9, 10, 11, 12 or 13, and in one more run at index 9 it sent the samples from the lane lead on at 2,500 ns each, the sweep's pace. In all six runs main's RTL lost the weaker block 1 and the fixed RTL read every block.

The run is the sixth of ``make bench-faults``. On ad9838a (run hand_faults) all six runs pass, with block_ends at 2.3 s, pass_stall at 3.4 s, rate_offset at 2.4 s, last_block at 15.4 s, sync_chip at 7.2 s and handover_passed at 3.3 s of wall time, at a load average near 8.

Collision sweep
---------------

The sweep on the fixed RTL (run sweep_fix) recovers 51 of 80 weaker-first cases and 13 of 20 in the 2 to 4 kHz band, against 47 and 10 in main's record (run sweep_r16), and it loses no case. The sweep ran again on main after the merge (run sweep_s18, runs/collision_sweep_s18.txt, written at 976bcd0 on the RTL and bench of c6918a4) and gave every CASE line of sweep_fix, 412 of the 600 cases against 405.

Not checked
-----------

- The other six sweep cases were not typed in as bench runs.
- Coverage, mutants, the netlist bench and the twelve sign-off runs were not run for this change. The RTL did not change.
- The records of both runs were counted but not listed, so the residual record that carries the weaker block 1 in hand_post was not looked at on its own.
