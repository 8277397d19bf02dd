Live demodulator: a channel left deaf after a rate-limit telegram, and a quiet mode-T telegram at +12%
======================================================================================================

Two pending rows name losses of the live demodulator that the reference model does not show. In random_collision_channel_history, channel 2 reads neither telegram of a collision that comes about 16,000 samples after a collision at the chip-rate limit on the same channel. In quiet_live_mode_t_rate_limit, a noiseless mode-T telegram at +12% chip rate and +8 kHz alone on channel 5 is not decoded at all. We reproduced both on the RTL of 6c63e83 and traced the channel's context in ``live_dmd`` against the model. The first was fixed by a period write-back (commit 2c27a8c, branch ``s9-live``), which fails the present bench's mode_t run, and a rate estimate at the next preamble (commit 0281936, branch ``s12-history``, last section) recovers it without that loss. Neither is in the released RTL. The cause of the second is found and lies in the search loop's acquisition, which the model shares. A fix that recovers it is on the branch ``s9-live-restart`` (commit 3cbcf06) but is not taken, because it loses the weaker telegram of two bench collisions in the residual path.

How it was run
--------------

- Reproductions: ``+test=random_collision +drawn_only +seed=1004 +first=2 +cases=9 +pace_ns=2500`` (cases 2 to 10) and ``+test=residual +quiet_mode=0 +quiet_rate=0.12 +quiet_freq=8000``, on the bench built with the collision sweep's Verilator line.
- A scratch monitor, bound into ``live_dmd`` and kept out of the repository, prints one channel's next context after every sample (both loops' edge, period and levels, telegram state, timing errors, sync history) and every SIC request.
- A scratch driver of the model's live demodulator prints its search loop after every sample and at every measured edge, and takes the telegram's start, rate, offset, level and noise as plusargs. A copy of the model with the candidate restart was run the same way.

Channel history: the search period outlives the telegram
--------------------------------------------------------

Case 2 of seed 1004 puts a mode-T telegram at +12% over a weaker one on channel 2. The search loop follows the stronger telegram to a chip period of 3.56 samples, and there it stays. Between the cases the channel carries noise of 20 rms at the port, about 1 after scaling, and ``dmd_ted`` takes no edge below a magnitude of 2.5 (``MIN_MAGNITUDE`` 20 in 8.3), so nothing moves the period. The search levels already restart below the squelch, the period did not::

  MON 2500 i 1 q -1 disc -1 mag 1.00 S[pos 2.975 per 3.5601 pl 0 mi 0 last 2 lv 1] ... st 0
  MON 17500 i 0 q 0 disc 0 mag 0.00 S[pos 1.502 per 3.5601 pl 0 mi 0 last 1 lv 1] ... st 0
  MON 18000 i -45 q 45 disc -299 mag 63.12 S[pos 2.872 per 3.5592 pl 926 mi -743 last 1 lv 1] ... st 0
  MON 19000 i -9 q -11 disc -21 mag 15.75 S[pos 2.423 per 3.7549 pl 1116 mi -105 last 2 lv 1] ... st 0

Case 10's stronger telegram (mode C, 0.1% fast, from sample 17687) then meets a loop 11% fast. Over its preamble and sync the period only reaches 3.75, and no sync is found. Without a live telegram there is no SIC request either, so the weaker telegram is lost too. After case 9 alone, or cases 3 to 9, channel 2 has carried no rate-limit telegram and its period is 4.0.

Fix: while the magnitude is below the squelch, the context is written back with the search period at 4.0 samples (``PERIOD_NOMINAL``), next to the levels' restart that was already there. It adds no flop, only a select on the 19 period bits of the write-back. With it the search loop holds 4.0 through the noise and syncs case 10 at sample 17879::

  MON 17500 i 0 q 0 disc 0 mag 0.00 S[pos 3.270 per 4.0000 pl 0 mi 0 last 1 lv 1] ... st 0
  MONEV 17879 cand 1 new 1 preempt 0 state 0->1 amp 63.88 mag 63.88 blk 0/1 L 0 Sper 3.9924

Quiet mode-T telegram at +12%: the loop meets the preamble half a chip off
--------------------------------------------------------------------------

The channel-5 trace shows no dead zone or tie in the detector. The search loop's chip decisions fall 1.7 and 5.7 samples after the telegram's start (2754.3). The model's receiver starts its loop at sample 0 of the run, so in the bench's prediction the telegram (at 20.3) meets the loop at 3.7 and 7.7 samples instead. Moved to 22.3, the model meets the loop as the chip does, and it fails in the same way with the same periods after each edge:

==============  ========  ========  ========  ========  ========  ========
edge            1         2         3         4         5         6
==============  ========  ========  ========  ========  ========  ========
chip            4.0625    4.1250    4.1121    4.1031    4.0605    4.0281
model at 22.3   4.0625    4.1180    4.1071    4.0996    4.0585    4.0278
==============  ========  ========  ========  ========  ========  ========

The first measured edge lies about half a chip from the loop's own, where the timing error saturates at -2 samples, and the integrator takes the period the wrong way, to 4.12. At +12% the signal's edges gain 0.43 sample a chip, and the proportional path alone (a quarter of the error) holds the loop about 1.7 samples behind, close to the half chip of 1.79 samples beyond which the error changes sign. The loop slips a chip every few edges, its period stays between 3.83 and 4.04 through the 38-chip preamble, and no sync is found. The mode_t run decodes the same rate and offset because its telegram meets the loop at another phase, not because of its noise. The model's live demodulator, run on a mode-T telegram (L 14, peak 1,024) at 40 starts from 20.0 to 23.9 samples, misses both blocks at 41 of 720 starts, noise or none:

==========  ===========  ===============  ===============  ===============  ===============
rate        offset       no noise         no noise,        20 rms           20 rms,
                         (model)          loop restarted   (model)          loop restarted
==========  ===========  ===============  ===============  ===============  ===============
+12%        +8 kHz       34/40            40/40            35/40            40/40
+12%        0            37/40            40/40            36/40            40/40
+12%        -8 kHz       39/40            40/40            39/40            40/40
0           +8 kHz       40/40            40/40            40/40            40/40
0           0            40/40            40/40            40/40            40/40
0           -8 kHz       37/40            40/40            39/40            40/40
-12%        +8 kHz       37/40            40/40            35/40            40/40
-12%        0            40/40            40/40            39/40            40/40
-12%        -8 kHz       36/40            40/40            36/40            40/40
==========  ===========  ===============  ===============  ===============  ===============

The same 18 conditions gave 666 of 720 at a peak of 182 (15 dB down, 697 restarted), 341 of 360 with 55 rms of noise (358 restarted) and, for mode C, 637 of 720 (714 restarted, and 75 of 80 at the nominal rate against 80 restarted).

Restart tried, not taken
------------------------

Commit 3cbcf06 on ``s9-live-restart`` restarts the whole search loop below the squelch: period 4.0, next edge one period ahead, levels at zero and no previous chip, with the sample history kept for the telegram loop. A telegram on a quiet channel then meets the loop as it would after reset, within a sample or two of its first chip boundary. It adds no flop, only selects on the write-back of the loop's fields other than its sample history (138 bits, 51 of them already selected by the first fix). The quiet telegram's two blocks are then read live. ``signoff run signoff/girder.toml --only design,bench --out build/so_2 -j 2`` on it gave::

  FAIL  bench        15 of 17 items passed, 199 s
          fail run/test=collision: BENCH FAIL 4 failed checks in collision, after: CHECK FAIL 4899321.0 ns: collision A ch 0
          residual telegram 0: record ch 0 src 1 lane 0 mode 0 block 0 bytes 10 crc 0 aborted 0 level 11 first 823 has wrong data bytes
          fail run/test=random_collision,seed=1: BENCH FAIL 10 failed checks in random_collision, after: CHECK FAIL 2303871.0 ns:
          sync position ch 0 residual telegram 0: record ch 0 src 1 lane 0 mode 0 block 0 bytes 10 crc 0 aborted 0 level 23 first 604
          has wrong data bytes

Both runs carry the same stronger telegram (mode T, +3.1%, from 30.3, 30 samples after the chip starts), and both lose the weaker one in the residual path. The live demodulator reads the stronger telegram in full either way. Its block 0 request, which ``dmd_estimate`` forms from the block's first and last loop edges, moves by 0.03 sample:

======================  ===================  ===================  ===================  =======
block 0 start           model (line fit)     2c27a8c              3cbcf06 (restart)    truth
======================  ===================  ===================  ===================  =======
collision A             30.2991              30.2937              30.2600              30.3
sync position 0         30.1936              30.2234              30.1897              30.3
======================  ===================  ===================  ===================  =======

At sync position 0 the restarted request lies within 0.004 sample of the model's, and the model recovers the weaker telegram from its own, while the chip's lane and ``res_dmd`` do not. The loss is the one-sample sensitivity of the residual path recorded in runs/residual_cause.rst (pending row residual_position_sensitivity), so the restart waits until that path is less sensitive.

Results
-------

``signoff run signoff/girder.toml --only design,bench --out build/so_1 -j 2`` on 2c27a8c::

  PASS  design       14 of 14 items passed, 4 s
  OPEN  bench        16 of 17 items passed, 162 s
          fail run/test=random_collision,seed=1: BENCH FAIL 3 failed checks in random_collision, after: CHECK FAIL 14786774.6 ns:
          case 4 ch 4 residual telegram 0: record ch 4 src 1 lane 0 mode 1 block 1 bytes 1 crc 0 ...
          note: the runs took 119 s in all; over 40 s makes gatesim and mutants slow

The three failed checks are those that the run gives on 6c63e83 in our scratch bench: case 4's residual block 1 and case 5's residual block 1 (pending rows random_collision_seed1_case4 and _case5). The figures are unchanged (``bench_cycles`` 273,380, ``bench_sic_window_cycles`` 1029).

=====================================================  ==================  ==================  ==================
run                                                    6c63e83             2c27a8c             3cbcf06
=====================================================  ==================  ==================  ==================
seed 1004, cases 2 to 10: case 10 read                 0/2 0/2             2/2 2/2             2/2 2/2
seed 1004, cases 2 to 10: cases as the model predicts  3 to 4, 6 to 9      3 to 4, 6 to 10     3 to 4, 6, 7, 9, 10
quiet mode-T telegram, +12%, +8 kHz: blocks read live  0 of 2              0 of 2              2 of 2
bench runs in BENCH PASS                               11 of 12            11 of 12            10 of 12
=====================================================  ==================  ==================  ==================

The bench count of 6c63e83 is the release 1.0 run's (runs/release_1_0.rst), the others are so_1's and so_2's.

We ran the collision sweep's 50 seeds (1001 to 1050, 12 cases each, 2,500 ns per sample) on 6c63e83 and 2c27a8c, and its first 20 on the restart, with a scratch copy of the sweep's run loop and summary on benches built with its Verilator line. On 6c63e83 it repeats runs/collision_sweep.txt exactly (397 of 600 recovered, 184 failing a model check). Each cell gives the cases recovered in full, then in brackets those that fail a model check:

==================  =====  ===============  ===============  =====  ===============  ===============
class               cases  6c63e83          2c27a8c          cases  2c27a8c          3cbcf06
                           seeds 1001-1050  seeds 1001-1050         seeds 1001-1020  seeds 1001-1020
==================  =====  ===============  ===============  =====  ===============  ===============
stronger_first      100    89 (9)           89 (9)           40     37 (3)           37 (3)
weaker_first        80     45 (32)          44 (33)          31     18 (13)          17 (13)
weaker_first_band   20     10 (9)           10 (9)           9      6 (2)            6 (2)
rate_limit          100    56 (35)          56 (32)          40     27 (10)          26 (8)
sync_block0         100    80 (16)          83 (13)          40     35 (4)           36 (3)
sync_last_block     100    88 (12)          91 (8)           40     36 (4)           36 (4)
review_shift        100    29 (71)          29 (71)          40     11 (29)          11 (29)
all                 600    397 (184)        402 (175)        240    170 (65)         169 (62)
==================  =====  ===============  ===============  =====  ===============  ===============

On 6c63e83, case 10 on channel 2 reads neither telegram in 4 of the 50 runs (seeds 1004, 1025, 1026 and 1027), and on 2c27a8c in none. Against 6c63e83, 2c27a8c brings 16 cases up to the model and drops 7. The cases that read neither telegram on 2c27a8c are all at the chip-rate limit (8 of 100, against 9 on 6c63e83). In 1007/8, one of the new ones, the stronger telegram at +12% now meets the search loop at 4.0 samples instead of the period that case 0 left, and at a phase where it slips, which is the second fault. The restart recovers it. The restart against 2c27a8c brings ten cases up to the model and drops seven, two of them weaker-first cases whose first telegram (at 9 to 15 dB down) is no longer read live (1003/1 and 1003/2). Most of the other cases that change keep their live telegrams and gain or lose the weaker one in the residual path, so much of the movement in every column is that path's sensitivity to the stronger telegram's estimates.

With the restart the quiet telegram's cancellation leaves 1.273 rms per component in block 0 and 1.604 in block 1, against the bound of 1.3 (``build/so_2``'s bench with the quiet plusargs), so the quiet run would still fail on block 1 in the lane. That matches the lane's excess at +5% in the pending row quiet_cancellation_mode_t.

Not run: synthesis, STA, gate-level simulation, coverage, mutants and the flow. The restart was swept on 20 seeds only. The residual demodulator has a search loop of its own, which was not examined for the same stale period.

Acquisition at the error's limit, and the period write-back on the present bench
--------------------------------------------------------------------------------

The quiet telegram is lost at its first preamble edge. The error there sits at its limit of -2 samples, and the search loop takes a quarter of it into the edge and a 32nd into the period, which moves the period to 4.06 samples, away from the telegram's 3.57. We made two changes aimed at that edge. Both act only where the search loop's error is at its limit (``tau`` of +-512), since an edge measured there lies about half a chip from the loop's own and the error's sign is then a guess. The telegram loop is not changed. Each was committed on the branch ``s11-live``, measured and reverted:

- **Attempt 1, no period step at the limit** (2020bb0, with 45c4c72, reverted in 34c64b2). A limited error still moves the edge by a quarter but leaves the period alone. It adds one flop beside ``r_s_tau`` and a select in front of the period correction.
- **Attempt 2, a half-chip jump at the limit** (22c1405, reverted in 87dadfc). A limited error moves the edge by the whole error and leaves the period alone, and the edge whose window was already placed gives no error. Half a chip either way lands near an edge, so the loop should meet the preamble within a sample after its first measured edge, as the restart of 3cbcf06 did.

The first build of attempt 1 read no record in any run that carries telegrams (6 of 17 items passed), because the select's unsized zero made the expression unsigned and the period correction's shift logical. 45c4c72 takes the shift from a signed wire, and only the second build is counted below.

We also measured s9-live's period write-back (2c27a8c) on the present bench, which has gained the noise below the level gate in mode_t and the rate-limit case at the end of collision since so_1 was run. Its ``live_dmd.sv`` was copied over main's, with nothing else of that branch.

How these were run
~~~~~~~~~~~~~~~~~~

- Each variant's ``rtl/live_dmd.sv`` was placed in a copy of the branch under /var/cache/girder/s11/live, and ``signoff run signoff/girder.toml -D bond_pad=/var/cache/girder/s11/live/bond_pad --only bench --out /var/cache/girder/s11/live/so_NAME -j 3`` was run there (84 to 90 s each, the runs 64 to 67 s in all). The bond pad's files were made by ``flow/bond_pad.py``.
- The quiet case (``+test=residual +quiet_mode=0 +quiet_rate=0.12 +quiet_freq=8000``) and the mode_t run were run on that bench's own binary.
- Seeds 1001 to 1010 of ``make collision-sweep`` (12 cases each at 2,500 ns per sample, three at a time, about 230 s each) were run on the same binary, and their logs were read by the sweep script's own summary. That binary has the bench's SRAM model, not the kit's model that ``make collision-sweep`` builds with.

Results
~~~~~~~

The bench lines of the four runs, cut after the first failed check of each run::

  so_main   OPEN  bench  16 of 17 items passed, 90 s
              fail run/test=random_collision,seed=1: BENCH FAIL 3 failed checks in random_collision
  so_a1     FAIL  bench  15 of 17 items passed, 84 s
              fail run/test=collision: BENCH FAIL 1 failed checks in collision, after: CHECK FAIL 7096181.0 ns: case 10 ch 2
              residual telegram 0: record ch 2 src 1 lane 0 mode 0 block 0 bytes 10 crc 1 aborted 0 level 17 first 5869, first
              sample outside 5870 to 5872
              fail run/test=random_collision,seed=1: BENCH FAIL 6 failed checks in random_collision
  so_a2     FAIL  bench  15 of 17 items passed, 88 s
              fail run/test=collision: BENCH FAIL 4 failed checks in collision, after: CHECK FAIL 4899321.0 ns: collision A ch 0
              residual telegram 0: record ch 0 src 1 lane 0 mode 0 block 0 bytes 10 crc 0 aborted 0 level 11 first 824 has wrong
              data bytes
              fail run/test=random_collision,seed=1: BENCH FAIL 10 failed checks in random_collision
  so_s9live FAIL  bench  15 of 17 items passed, 84 s
              fail run/test=mode_t: BENCH FAIL 2 failed checks in mode_t, after: CHECK FAIL 2712871.0 ns: mode_t ch 5
              live telegram 0: no record for ch 5 src 0 block 0
              fail run/test=random_collision,seed=1: BENCH FAIL 3 failed checks in random_collision

=====================================================  ==============  ==============  ==============  ==============
figure                                                 main            attempt 1       attempt 2       2c27a8c
                                                       (so_main)       (so_a1)         (so_a2)         (so_s9live)
=====================================================  ==============  ==============  ==============  ==============
quiet mode-T telegram, +12%, +8 kHz: blocks read live  0 of 2          2 of 2          2 of 2          0 of 2
quiet cancellation, block 0 and 1 (rms)                45.26, 45.27    1.518, 1.380    2.008, 2.069    45.26, 45.27
mode_t run                                             pass            pass            pass            ch 5 lost
collision run                                          pass            case 10 early   A lost          pass
random_collision seed 1, cases lost                    4, 5            3, 4, 5         sync 0, 4, 5    4, 5
bench runs in BENCH PASS                               11 of 12        10 of 12        10 of 12        10 of 12
sweep part, 120 cases recovered                        88              79              83              86
sweep part, below the model                            30              37              34              32
=====================================================  ==============  ==============  ==============  ==============

Where no block is read live, nothing is cancelled, and the window keeps the telegram's own 45.3 rms.

Per class of the sweep part, the cases recovered in full, with those that fail a model check in brackets:

==================  =====  ===========  ===========  ===========  ===========
class               cases  main         attempt 1    attempt 2    2c27a8c
==================  =====  ===========  ===========  ===========  ===========
stronger_first      20     18 (2)       17 (3)       18 (2)       18 (2)
weaker_first        14     10 (5)       7 (7)        9 (5)        10 (5)
weaker_first_band   6      4 (1)        4 (1)        4 (1)        4 (1)
rate_limit          20     15 (4)       14 (5)       13 (6)       13 (6)
sync_block0         20     17 (2)       16 (3)       16 (3)       17 (2)
sync_last_block     20     17 (3)       14 (5)       16 (4)       17 (3)
review_shift        20     7 (13)       7 (13)       7 (13)       7 (13)
==================  =====  ===========  ===========  ===========  ===========

Attempt 1 changes only the period step at the limit and reads the quiet telegram live, so that step alone is enough to lose it. Neither attempt can be taken, because each loses bench runs and sweep cases:

- Attempt 2 fails collision A and random_collision's sync position 0 with the same checks as the restart (first sample 824 against the restart's 823 in collision A, 604 at sync position 0). Both runs carry the stronger mode-T telegram that starts 30 samples after its chip. Like the restart, the jump changes where the loop meets that preamble, and we take the loss to be the residual path's sensitivity to the block 0 request, as traced for the restart above, though the request was not printed this time. In the sweep part it reads neither block of the weaker, earlier telegram in two weaker-first cases (1001/2 and 1003/2), as the restart lost 1003/1 and 1003/2.
- Attempt 1 reads collision's case 10 (seed 9's rate-limit case) one sample early and loses random_collision's case 3. In the sweep part it reads no block of either telegram in 1001/0 and 1002/10, where the stronger telegram comes first, and none of the weaker, earlier telegram in 1007/7. Without the period step at the limit some preambles that main acquires are not synced, which was not traced further.

Neither quiet cancellation meets 1.3 rms. That is the lane's excess in mode T (pending row quiet_cancellation_mode_t), and the restart's 1.273 and 1.604 are in the same range.

The period write-back is not ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the present bench 2c27a8c fails mode_t, a run that passes on main, so it cannot be merged as it stands. The run now begins with the gate noise, in which channel 5 carries a mode-T telegram at +12% and +8 kHz, then noise below the squelch, then the main phase's telegram at the same rate and offset, and neither block of that second telegram is read. We did not trace the channel. Our reading is that on main the search period keeps the gate telegram's rate through the noise and meets the second telegram at its own rate, while with the write-back it meets it at 4.0 samples, which is the quiet telegram's case. The write-back would then need the acquisition fault fixed first. In the sweep part it recovers 1004/10, the case that it was made for, loses 1007/8 live as in the earlier sweep, and loses the weaker telegram of 1008/8 and 1010/10 in the residual path (86 of 120 against 88).

Before it could go into the released RTL, the frozen design would have to be built again or patched as an ECO. The change is a select on the 19 period bits of the context write-back and adds no flop, but nothing of the flow has been run on it. Synthesis, scan insertion, placement to the final GDS and the hand-off views, the command's whole run (equiv, rtl, gatesim on both netlists, mutants, coverage, timing at every corner and mode) and the lockstep simulation would have to be redone from ``make signoff``, which took over three hours of flow for release 1.0, or an ECO with its patch in eco/ and its own sign-off configuration would have to be written.

With attempt 1 in place, 2c27a8c passes mode_t on the present bench (so_scan_a1s9, the whole bench on a copy with both changes), and the bench then fails as attempt 1 alone does (collision case 10 one sample early, random_collision case 3). That supports the reading above, though the combination is not a candidate.

Rate-limit telegrams after the gate noise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants record notes that after noise at 26 and 30 rms the RTL missed 7 of 45 rate-limit telegrams that the model reads. That scan was not kept, so we made one of our own on a scratch copy of the bench, kept out of the repository, in which plusargs set the gate noise's level, its lead and an offset to the telegram and noise seeds, and the run ends after the gate phase. It ran at 26 and 30 rms, leads of 600, 900, 1,200 and 1,500 samples and three seed offsets (0, 7, 13), each run with a mode-T telegram at +12% and +8 kHz on channels 1 and 5, so 48 telegrams, on main's RTL and on attempt 1's:

==========================================  ============  ============
telegrams (of 48)                           main          attempt 1
==========================================  ============  ============
read by the model                           44            44
of those, not read by the chip              13            3
read by the chip where the model fails      1 of 4        4 of 4
==========================================  ============  ============

Of main's 13 misses (5 at 26 rms, 8 at 30 rms) attempt 1 reads 11, and it loses one that main reads (30 rms, lead 1,500, seed offset 0, channel 5). We traced one miss (26 rms, lead 1,200, seed offset 7, channel 5, telegram from sample 1,201.5) with a scratch monitor that prints the channel's stored search period at every change. On main the first change after the telegram starts is the limited error's step from 4.0 to 4.0625 samples, and the period then saws between 3.95 and 4.09 over the preamble (4.0625, 4.0935, 4.0566, 4.0342, 3.9899, 4.0302, 4.0334, 4.0371, 4.0098, 3.9889, 3.9454) and first falls below 3.7 about 200 samples after that edge, past the sync. With attempt 1 the period holds 4.0 at that edge, steps once to 4.031 and then falls steadily, to 3.5748 after 16 changes. A step of exactly 2/32 sample comes only from a limited error, so this is the quiet telegram's loss, with the noise moving the phase at which the preamble meets the loop.

Not run
~~~~~~~

- Synthesis, STA, gate-level simulation, coverage, mutants and the flow, for both attempts and for 2c27a8c. The attempts' effect on timing is not known. Each puts a compare and a select in front of the search loop's period correction.
- The model's live demodulator with either attempt, and the 40-start scan of single telegrams.
- The sweep beyond seeds 1001 to 1010, and the sweep's own Verilator build with the kit's SRAM models.
- The cause of attempt 1's losses was not traced, and the scan above ran on main and attempt 1 only. It is a scan of our own, not the one behind the mutants record's 7 of 45.

Channel history: a rate estimate at the next preamble
-----------------------------------------------------

The period write-back of 2c27a8c removes the stale period but hands every telegram after quiet a loop at 4.0 samples, and a telegram at +12% then meets the acquisition fault of the row quiet_live_mode_t_rate_limit at some phases (mode_t on the present bench). On main the stale period is harmful only when the next telegram's rate differs from it by more than the loop pulls in, and helpful when it is the same rate, as in mode_t. We therefore keep the period through the quiet and let the next preamble measure its own rate once. The change is commit 0281936 on the branch ``s12-history``.

- A channel is armed when it falls below the squelch with its search period more than 1/16 of nominal (0.25 sample) from 4.0. After reset, and after any telegram within about 6% of the nominal rate, it is not armed, so those acquisitions run exactly as on main. Collision A's stronger telegram (+3.1%, from reset) is one of them.
- Once the squelch opens, the first three search edges are skipped while the smoothed magnitude settles, since the error is scaled by it. Each later edge whose error is within 1.5 samples is measured as the loop's own leading edge less its error. At the next such edge into the same chip value, two chips later, half the time between the two replaces the period, and the next edge is moved by the same amount. The channel is then disarmed.
- The loop's leading edge advances by its period less a quarter of each error, so the measured edge does not depend on where the loop stands, and the estimate holds while the loop is still half a chip off. Edges into the same value are compared because a carrier offset biases rising and falling edges in opposite directions, as in the residual search's rate term.
- A chip slipped between the two edges gives one or three chips in the interval, 1.8 or 5.4 samples at +12%, outside the period's range of 3.45 to 4.64, so it is rejected. The next same-value edge is tried instead.

What we expect:

- In seed 1004's case 10, channel 2 falls quiet at 3.56 samples and is armed. The estimate lands about six chips into case 10's 32-chip preamble at about 4.0, and the loop then has the preamble to settle as it would from reset, so both telegrams should be read as in the runs of case 10 alone.
- In mode_t, channel 5 falls quiet after the gate telegram at about 3.57 and is armed. The main phase's telegram has the same rate, so the estimate leaves the period where main has it, within the estimate's noise, and the telegram does not meet a loop at 4.0 as it does with 2c27a8c.
- The quiet mode-T telegram comes from reset, so it is not armed and stays lost. This attempt does not touch the acquisition fault itself.

The change adds 20 bits to each channel's live context (160 flops), a register for the loop's edge time, a 13-bit difference, a range compare and a select in front of the search period and edge in phase 6.

How it was run
~~~~~~~~~~~~~~

- ``signoff run signoff/girder.toml -D bond_pad=/var/cache/girder/s12/history/bond_pad --only bench --out /var/cache/girder/s12/history/so_NAME -j 2`` on main (so_main) and on 0281936 (so_a3), in the branch's worktree, each about 96 s with the runs 60 s in all. The bond pad's files were made by ``flow/bond_pad.py``.
- On each bench binary: seed 1004's cases 2 to 10 (``+test=random_collision +drawn_only +seed=1004 +first=2 +cases=9 +pace_ns=2500``), the quiet case (``+test=residual +quiet_mode=0 +quiet_rate=0.12 +quiet_freq=8000``), ``+test=mode_t``, and seeds 1001 to 1010 of the collision sweep (12 cases, 2,500 ns per sample, two at a time, 305 and 313 s), read by the sweep script's own summary. We also ran seeds 1025 to 1027, the other three runs in which case 10 reads neither telegram.
- A scratch copy of the bench, kept out of the repository and built with the bench check's Verilator line, prints one channel's stored search period and rate fields at every change, and a line at every estimate taken on any channel.

Results
~~~~~~~

Both bench checks give the same line, and every run's log is the same text on both binaries::

  so_main  OPEN  bench  16 of 17 items passed, 95 s
             fail run/test=random_collision,seed=1: BENCH FAIL 3 failed checks in random_collision, after: CHECK FAIL
             14786774.6 ns: case 4 ch 4 residual telegram 0: record ch 4 src 1 lane 0 mode 1 block 1 bytes 1 crc 0 ...
  so_a3    OPEN  bench  16 of 17 items passed, 96 s
             fail run/test=random_collision,seed=1: BENCH FAIL 3 failed checks in random_collision, after: CHECK FAIL
             14786774.6 ns: case 4 ch 4 residual telegram 0: record ch 4 src 1 lane 0 mode 1 block 1 bytes 1 crc 0 ...

=====================================================  ==================  ==================
run                                                    main (so_main)      0281936 (so_a3)
=====================================================  ==================  ==================
seed 1004, cases 2 to 10: case 10 read                 0/2 0/2             2/2 2/2
seed 1004, cases 2 to 10: cases as the model predicts  3, 4, 6 to 9        3, 4, 6 to 10
case 10 of seeds 1025, 1026 and 1027                   read 0/2 0/2 each   recovered in each
quiet mode-T telegram, +12%, +8 kHz: blocks read live  0 of 2              0 of 2
mode_t run                                             pass                pass
bench runs in BENCH PASS                               11 of 12            11 of 12
sweep part, 120 cases recovered                        88                  89
sweep part, below the model                            30                  29
=====================================================  ==================  ==================

In the sweep part exactly one case changes, 1004/10, from read 0/2 0/2 to recovered, so sync_last_block goes from 17 (3) to 18 (2) and every other class is as on main. In seeds 1025 to 1027 only case 10 changes. Nothing that main passes was lost.

The trace shows the estimate at work. In seed 1004's cases 2 to 10, channel 2 is armed after case 2 and meets case 10's preamble at 3.50 samples. The estimate is taken 31 samples after the telegram starts and moves the period to 3.9805 (the telegram's own 3.996), and the loop settles from there. In mode_t the gate telegram's tail leaves channel 5 at 3.636 samples, and the first edges of the main phase's telegram step the period the wrong way to 3.7787, as in the acquisition fault. The estimate, at the sixth edge after the squelch opens, puts it at 3.5762, against the telegram's 3.5714. Main reads this telegram too (mode_t passes), which we did not trace.

In the sweep part the estimate was taken seven times, each time on channel 2 in case 10 after case 2's rate-limit collision, 19 to 38 samples after the stronger telegram's start:

==========  ==================  ===============  ===============
seed        period before       estimate         telegram
==========  ==================  ===============  ===============
1002        4.1881              3.9531           3.891
1003        4.5031              3.9766           4.008
1004        3.4926              3.9824           3.996
1005        4.3990              4.0371           3.988
1006        3.6678              3.9180           3.988
1008        4.3356              4.1973           4.053
1009        3.6477              3.8066           3.949
==========  ==================  ===============  ===============

The estimates lie within 3.6% of the telegram's period, close enough for the loop to pull in the rest. Only 1004/10 changes its result, because in the other six main also reads the stronger telegram live. In 1001, 1007 and 1010 channel 2 took no estimate. Case 2's stronger telegram in 1001 is at -3.7%, which would leave the period inside the margin, but none of the three was traced.

What it breaks and what it leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In these runs nothing. The quiet telegram is still lost, as expected, because it comes from reset and is not armed. The mode_t trace suggests that the same estimate, armed after reset as well, would also take the quiet telegram out of its wrong-way walk, but that would change every acquisition from reset, collision A's among them, and it was not tried.

Not run:

- Synthesis, STA, gate-level simulation, coverage, mutants and the flow. The estimate puts a 13-bit difference, a range compare and a select behind ``r_s_tau`` in front of the search period and edge in phase 6, next to the existing clamp, and its timing at 120 MHz is not known. The 160 context flops were not counted in a synthesis.
- The sweep beyond seeds 1001 to 1010 (and 1025 to 1027), the sweep's own Verilator build with the kit's SRAM models, the model's live demodulator with the estimate, and the 40-start scan of single telegrams.
- Noise weaker or stronger than the sweep's, and weaker telegrams as the first after the quiet. The margin of 1/16, the three skipped edges and the 1.5-sample bound were chosen from the traces above and not varied.
- The residual demodulator's own search loop, which was not examined for a stale period.

The attempt was reverted in e73fcc8, and the branch's RTL is main's again.
