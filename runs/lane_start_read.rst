Span start read in the acquisition
==================================

Where the weaker telegram comes first, the live demodulator places the stronger telegram's block-0 start 0.31 sample rms off, against 0.08 with the stronger telegram first. The lane regenerates the first chips with that start, and its edge loop needs about 16 chips to pull the wave in, because an edge correction reaches the timing stage 8 words after its word. Over those chips the stronger telegram is left at 10 to 13 rms per component. In the placement below that is where the weaker block 0 ends, and the residual block fails its CRC. The phase read of the acquisition now also measures the wave's lead, and the lane moves the request's start by it before the window or block pass (commit 13b6c3a). In the collision sweep on the RTL weaker_first rises from 44 to 58 of 80 and the whole sweep from 411 to 434 of 600, and the joined model gives 53 and 429 on main's record. sync_block0 loses 3 cases and gains 2 in both.

Cause
-----

We placed mode-T telegrams on channel 1 of a scratch copy of the testbench (not committed): a weaker one of L = 60 at peak 182, +3% and +1.5 kHz, starting at sample 2,148.0, and a stronger one of L = 70 at peak 1,024, -2% and +1.5 kHz, at 2,777.9. Nine draws of both carrier phases and the noise seed ran on main's RTL and on the RTL of 13b6c3a (before its comment edits) with the lane, residual, gate and score recorders. The start error is the block-0 request's start less the true one, and "after" is the lane model's corrected start on the same trace:

=====  =============  ======  ===========  ===========  =============  ==============
draw   phases         noise   start error  after        main's RTL     13b6c3a
=====  =============  ======  ===========  ===========  =============  ==============
c2     3.20, 2.50     931     +0.009       unchanged    3/5            3/5
v1     0.70, 1.90     932     -0.245       -0.047       0/5            4/5
v2     1.40, 3.80     933     -0.190       -0.049       0/5            5/5
v3     2.10, 5.70     934     -0.018       unchanged    5/5            5/5
v4     2.80, 1.32     935     +0.039       unchanged    5/5            5/5
v5     3.50, 3.22     936     -0.048       unchanged    5/5            5/5
v6     4.20, 5.12     937     -0.219       -0.038       0/5            4/5
v7     4.90, 0.74     938     -0.164       -0.032       4/5            5/5
v8     5.60, 2.64     939     +0.013       unchanged    4/5            3/5
=====  =============  ======  ===========  ===========  =============  ==============

The last two columns are the weaker blocks read with a good CRC. On main's RTL the three draws whose start is 0.19 sample early or more lose the weaker block 0, and with it the telegram, and v7 at 0.164 early loses block 2. Draw c2 loses blocks 1 and 2 to a phase error of about -10 degrees in the stronger wave over samples 2,860 to 2,940, not to the start. The reference model reads all five blocks in every draw but v8.

The regenerated wave of v1 against the stronger telegram rendered alone, per 16 samples (rms per component, and the shift of the true telegram that fits the wave best):

==========  ==================  ============  ==================
samples     main's RTL          shift         13b6c3a
==========  ==================  ============  ==================
2748-2763   1.8                               1.8
2780-2795   11.6                -0.26         4.2
2796-2811   12.7                -0.26         3.9
2812-2827   9.5                 -0.22         2.3
2828-2843   5.3                 -0.16         2.8
2844-2859   2.8                 -0.04         5.0
==========  ==================  ============  ==================

The cleaned samples before the stronger telegram hold the weaker one at a magnitude of about 11, so the start leaves the stronger telegram at about the weaker's level over its first 12 chips. After sample 2,844, 13b6c3a leaves 5 to 7 there, a carrier phase error of +4 to +6 degrees that main's RTL shows at +3 degrees, and v1 then loses block 2.

The record of main's RTL (/var/cache/girder/s23/record, 82 runs in 3,376 s) shows the same over the sweep. Matched to the true telegrams (a short script outside the repository), the stronger telegram's block-0 start is 0.080 sample rms off over the 349 requests with the stronger telegram first, and 0.306 over the 130 with the weaker first (median -0.041). In the weaker_first class 60 of the 79 such starts are off by 1/16 sample or more and the chip recovers 31 of those cases, against 13 of the 19 whose start lies closer.

The fix
-------

The phase read correlates the window with the unit wave over the span's first 64 words. ``sic_acquire`` now also sums samples 0 and 2 signed by their chip. For a wave d samples early that sum is -j dev d N/2 against the phase sum's magnitude N, turned by the carrier phase. The CORDIC turns it with the phase sum's own vector, a restoring division gives its quadrature part over the magnitude to 12 fraction bits, and 2/dev times that quotient (shifts for 2.547 in mode T and 2.828 in mode C) is the correction in 1/4096 sample. It is limited to half a sample.

A correction under 1/16 sample is left out. In the collision run's collision A the start was 0.006 sample early, the read moved it 0.009 earlier, and the residual block 0 then failed its CRC (``make lane-model-ci`` on the RTL without the floor, run lane_model_ci). Without the floor the corrected starts of the draws above lie up to 0.05 sample off the truth, so a smaller correction is not known to be an improvement.

``sic_lane`` adds the correction to its request's start and fraction, so the setup of the window or block pass and the guard at the first edge take the corrected start. A new request takes precedence in the same cycle. The lane model does the same (``+start_read=0`` replays RTL without it).

Cost:

- ``sic_acquire`` in a generic Yosys synthesis (``synth -flatten``, ``abc -g simple``, not the kit's cells) grows from 3,954 to 5,614 cells and from 510 to 681 flops, and its longest path stays at 42 levels. The added work is two 16-bit sums, two 17-bit registers turned beside the CORDIC's, one 18-bit subtract a cycle for the division and a registered sum of shifts.
- ``sic_lane`` gains a 28-bit add into its request register, from a flop.
- The phase read's result comes 15 cycles later, so the window or block pass after it starts 15 cycles later. The frequency read keeps its timing.

No lane loop path is changed.

Joined sweep
------------

Main's record was replayed through the joined model with main's model (run sweep_base) and with the changed one (sweep_cand2), and with a variant that takes the correction only when the residual demodulator holds a telegram at the acquisition's plan (sweep_cand3, patch /var/cache/girder/h_lane/cand3_gate.patch, not committed). The replays used the replay and summary steps of ``scripts/lane_model_sweep.sh`` with joined models and a scorer built once each (folders in /var/cache/girder/h_lane). sweep_base gives the chip's table and every CASE line with 0 mismatches, ``LANE MODEL SWEEP PASS``.

=================  =====  =============  =====  ===========  ===========
class              cases  specification  chip   start read   held only
=================  =====  =============  =====  ===========  ===========
stronger_first     100    0.917          83     83 (0/0)     83 (0/0)
weaker_first       80     0.917          44     53 (3/12)    51 (3/10)
weaker_first_band  20     0.333          14     14 (2/2)     14 (2/2)
rate_limit         100    none           60     66 (1/7)     62 (1/3)
sync_block0        100    0.917          75     74 (3/2)     75 (0/0)
sync_last_block    100    0.917          95     95 (0/0)     95 (0/0)
review_shift       100    0.917          40     44 (0/4)     44 (0/4)
all                600                   411    429          424
probe              31                    29     29           29
=================  =====  =============  =====  ===========  ===========

Brackets give the cases lost and gained against the chip. In random_collision ``+seed=1`` both variants read case 5 as 2/3 3/3, where the chip reads 1/3 3/3 and the reference model 2/3 3/3, and case 4 stays at 2/2 1/2.

- Lost with the start read: weaker_first 1001/7, 1015/7 and 1040/7, weaker_first_band 1010/7 and 1047/7, rate_limit 1024/2 (weaker first) and sync_block0 1031/3, 1035/9 and 1049/3.
- Gained: weaker_first 1008/7, 1010/1, 1011/1, 1014/1, 1014/7, 1023/7, 1029/1, 1032/7, 1039/7, 1040/1, 1045/1 and 1046/7, weaker_first_band 1001/1 and 1041/7, rate_limit 1010/8, 1021/2, 1030/2, 1038/8, 1039/8, 1040/8 and 1048/2, sync_block0 1027/3 and 1033/3, review_shift 1019/11, 1042/11, 1045/11 and 1048/11.

In every lost case the read moved the start toward the truth. The three sync_block0 cases are stronger-first cases at 9.2 to 9.6 dB whose start the live demodulator placed 0.24 to 0.39 sample early, and the read left 0.04 to 0.15. In 1031/3 the weaker telegram starts 82 samples after the stronger one. The corrected start cleans the stronger's first 32 samples to 4.0 rms instead of 9.8, and the residual demodulator's search then decides the weaker's first chips at 11,956 to 11,968 the other way (metric 28 where main's was -312) and reads 145 chips instead of 393. In 1024/2 the stronger's first 32 samples go from 9.6 to 3.3 rms, and the weaker chip at 11,626 that flips lies where both runs leave 7 to 8 rms at a phase error of about +8 degrees. The other lost cases were not traced.

The variant that waits for a held residual telegram keeps every stronger-first case, but it leaves out every weaker telegram that was not handed over. That includes all nine draws above, whose weaker telegram the residual demodulator finds by its own search, so it does not mend the placement that this record traces, and it was not taken.

Checks on the RTL
-----------------

- ``make lane-model-ci`` (mode_t, collision and resets) passes on the traced and predicted schedules, on the RTL with the floor (run lane_model_ci2, the RTL of 13b6c3a before its comments were edited) and on 13b6c3a (run lane_model_ci_final).
- ``make lane-join-check`` gives ``LANE JOIN PASS`` with 0 mismatches in collision, review, residual and random_collision ``+seed=1`` (runs lane_join, before the comment edits, and lane_join_final on 13b6c3a).
- In those runs collision and review pass. residual fails on the quiet check as on main (mode T block 0 at 1.434 rms). random_collision ``+seed=1`` fails on case 4 alone (2/2 1/2, as on main), and case 5 now reads 2/3 3/3 as the reference model does, where main's RTL reads 1/3 3/3 and fails it.
- ``make bench-faults bench-collisions bench-start-edge`` on 13b6c3a (run bench_final, one job) passes all seven fault runs, collision_last_block and all six start-edge draws. collision_rate_mix and collision_sync_block1 fail as listed known misses, with the 1 and 3 failed checks that the run record Lane edge guard gives for earlier RTL (main's RTL was not run here)::

    collision_rate_mix: BENCH FAIL 1 failed checks in collision_rate_mix (known miss)
    collision_last_block: BENCH PASS
    collision_sync_block1: BENCH FAIL 3 failed checks in collision_sync_block1 (known miss)


Collision sweep on the RTL
--------------------------

The RTL of 13b6c3a ran the sweep at the specification's run lengths in two parts. A record with every recorder (``scripts/lane_model_sweep.sh record``, folder record_start) was stopped after seeds 1001 to 1012 to free the machine for the variant's runs, and ``scripts/collision_sweep.sh 38 12 4 2500 1013`` ran seeds 1013 to 1050 on the bench of bench_final (folder sweep_rtl, about 50 minutes at four jobs). ``scripts/collision_sweep_summary.py`` read the 50 logs together (folder sweep_rtl_all). The cases are set against the CASE lines of main's record:

=================  =====  =============  ============  ============  ===========
class              cases  specification  main's RTL    13b6c3a       lost/gained
=================  =====  =============  ============  ============  ===========
stronger_first     100    0.917          83            83            0/0
weaker_first       80     0.917          44            58            1/15
weaker_first_band  20     0.333          14            14            2/2
rate_limit         100    none           60            66            1/7
sync_block0        100    0.917          75            74            3/2
sync_last_block    100    0.917          95            95            0/0
review_shift       100    0.917          40            44            0/4
all                600                   411           434
=================  =====  =============  ============  ============  ===========

The RTL loses the same cases as the joined model less 1001/7 and 1040/7, and gains its cases and 1018/1, 1027/1 and 1046/1 of weaker_first as well. The joined model replays main's timing, so it sees neither the 15 cycles by which the pass after a phase read starts later nor a case that starts later because an earlier case held the lane for longer. The summary's own lines::

  weaker_first             80         58     0.725          0.917                   25  below
  sync_block0             100         74     0.740          0.917                   19  below

Run rec_lane, a full record of the same RTL with every recorder (``scripts/lane_model_sweep.sh record`` at four jobs, 82 runs in 4,498 s beside a layout run), gives the same 434 of 600 and the same table, and the position probe reads every block at 29 of 31 offsets, as on main's RTL. Its record replays through the joined model of this commit with 0 mismatches (run l_g0 of the run record *Residual search: a geared rate term*).

Sign-off's bench and the other bench runs
-----------------------------------------

Every run of sign-off's bench, the seven fault runs, the four collision runs and the six start-edge draws ran on one bench build of this RTL with the testbench of main, which holds collision_stronger_onset (folder s23_int/runs, three jobs):

========================  =========================================  =========================================
run                       this RTL                                   main's RTL
========================  =========================================  =========================================
review                    BENCH PASS                                 fails review case 2's block 1
random_collision, seed 1  1 failed check, case 4                     3 failed checks, cases 4 and 5
residual                  1 failed check, quiet cancellation 1.434   the same
other nine sign-off runs  BENCH PASS                                 BENCH PASS
seven fault runs          BENCH PASS                                 BENCH PASS
collision_stronger_onset  BENCH PASS, weaker 5 of 5                  weaker 0 of 5
collision_last_block      BENCH PASS                                 BENCH PASS
collision_rate_mix        weaker 2 of 3                              2 of 3
collision_sync_block1     no residual record of the weaker telegram  the same
start-edge draws          6 of 6 pass                                6 of 6
========================  =========================================  =========================================

The start read wins back review case 2 in the review run, and case 5 of random_collision ``+seed=1``, the same case moved by one sample, whose preempting block 0 started 0.47 sample early (run record *random_collision: the lost blocks of cases 4 and 5 at their cause*, section Case 5). It also mends collision_stronger_onset, the placement of the section Cause with carrier phases of 5.15 and 1.17 rad and noise seed 690610. It leaves collision_sync_block1, a failure of the residual search.

Not run, and weaknesses
-----------------------

- The RTL was synthesised with the kit only in CI's placement, which gives 30,638 um² more cells (run record *Utilization after the span start read*). Neither timing nor layout was run. The joined model takes pass timing from the trace, so its sweep columns do not contain the 15-cycle later start of the pass after a phase read. Draw v8 reads one block fewer on 13b6c3a although its correction is below the floor, and that difference comes from the later pass.
- The corrected starts are still about a fifth of the error short in the large draws (-0.245 to -0.047 in v1). Samples within d of a chip edge carry less of the error, and no gain above the derived one was tried.
- The phase errors of the stronger wave under the weaker telegram, which lose c2 and block 2 of v1, were not traced.
- The nine weaker-first draws above ran on a scratch copy of the testbench only. The bench run collision_stronger_onset holds one other draw of the same placement.
- Coverage and mutants stop on the failing runs random_collision and residual, as on main, so they were not measured on this RTL.
