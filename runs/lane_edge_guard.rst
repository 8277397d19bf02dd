Lane edge guard: a telegram's first and last sample
====================================================

The bench run collision_last_block plays a mode-C stronger telegram of L = 255 that starts on a whole sample at the nominal chip rate, so its final edge falls exactly on a sample, and a one-block weaker telegram 12 dB down whose data start 24 samples before that edge. On main's RTL (e275fca) the weaker telegram is read in 7 of 12 draws with ``+seed=1`` and in 7 of 12 with ``+seed=2``, where the specification's collision figure needs 11.

Cause
-----

The renderer sends every sample from the first edge up to and including the final edge, so a sample that lies exactly on an edge is sent at full level. The lane regenerates the samples from the first one at or after its estimated first edge up to the last one before its estimated final edge. Both estimates are off by a few hundredths of a sample, so where a true edge lies on a sample instant (or within that error of one) the sample there is left at full level on one side of the scatter. An estimate on the other side of a sample that was not sent would subtract a whole sample that is not there.

We traced seed 1 on main's RTL with the lane recorder (trace bench of main's RTL, folder build/trace_main, run ``+test=collision_last_block +lane_trace``). The first edge is the block-0 request's ``start + frac/4096``, and the final edge is the last block pass's ``end_sample - end_pos/4096``, both less the true edge. A sample marked "left" was not regenerated (span bit 0) and reads 50 to 81 in the cleaned window, the stronger and weaker telegrams together, where the weaker alone reads about 16:

====  ===========  ================  ===========  ================  ========
draw  first edge   first sample      final edge   final sample      weaker
====  ===========  ================  ===========  ================  ========
0     +0.018       left, 63          -0.065       left, 70          read
1     +0.033       left, 63          -0.022       left, 68          lost
2     +0.030       left, 62          -0.054       left, 50          lost
3     -0.028       cancelled, 1      -0.073       left, 64          lost
4     +0.029       left, 64          -0.030       left, 77          read
5     -0.038       cancelled, 3      +0.034       cancelled, 15     read
6     +0.002       left, 64          -0.024       left, 50          lost
7     -0.072       cancelled, 2      +0.025       cancelled, 21     read
8     +0.004       left, 62          +0.016       cancelled, 18     read
9     -0.006       cancelled, 4      -0.007       left, 81          read
10    -0.081       cancelled, 4      +0.022       cancelled, 19     read
11    -0.006       cancelled, 2      -0.075       left, 62          lost
====  ===========  ================  ===========  ================  ========

Every one of the five lost draws leaves the stronger telegram's last sample at full level inside the weaker telegram's sixth data chip, and every draw whose final edge came out late is read. The first sample is left in the six draws whose first edge came out late, which costs nothing here because the weaker telegram starts 9,272 samples later, but it lies inside the weaker telegram wherever that comes first. In none of these draws did the lane subtract a sample that was not sent.

The fix
-------

A moved edge or a rounding rule only moves the loss to telegrams that end just before a sample (run record Two collision cases traced to their cause, section What was tried in the lane model). We therefore set to zero every sample that lies within a guard distance of a telegram's estimated first or final edge. The error left there is then the weaker telegram's own sample, 16 at 12 dB, where a left or spurious sample of the stronger one is 64. Half the regenerated sample would leave 32 whichever side the edge lies, twice the weaker level at 12 dB, so we did not take it. A zero sample also drops out of the residual demodulator's discriminator products instead of adding a large wrong one.

The largest edge error in the trace above is 0.081 sample (24 edges), and the guard must exceed it. 1/16 sample would miss 5 of the 24 edges, so the guard is 1/8 sample (512 in 1/4096), which leaves a margin of 0.044. In drawn cases about one telegram edge in four then loses one sample of whatever lies under it.

The guard flags are formed in ``sic_nco`` in stage S0 beside the span bits and carried with them through ``sic_engine`` to the subtraction, where a guarded sample's result is forced to 0 (commit 8fc3f14):

- the first sample of a block-0 span that is not continued, and the sample before it, each when within the guard of the span's first edge;
- a sample within the guard of the final edge of the telegram's last block (``last_span``), on either side.

The compares are with constants, so the change adds no multiplier and no adder. It adds 37 flops (two guard bits through S0 to S4, S5 to S7 and the low half, four in each FIFO entry, and three setup flags) and an AND level at the end of the subtraction, whose window input comes from the crossbar's register. The read-to-write-back latency stays at 7 cycles and the engine still steps two samples a cycle. The lane model does the same (``+edge_guard=N``, default 512, 0 for records of older RTL).

Results
-------

Runs are on 15a9b28 (the guard with the sweep at the specification's run lengths) or on 8fc3f14 where a trace bench was built before the merge, against main's RTL at e275fca.

=====================================  ======================  ======================
figure                                 main's RTL              with the guard
=====================================  ======================  ======================
collision_last_block, ``+seed=1``      7 of 12 (cases_e275,    12 of 12 (bench_lane)
                                       bench_main)
collision_last_block, ``+seed=2``      7 of 12 (bench_main)    11 of 12 (bench_lane)
collision_rate_mix, weaker blocks      2 of 3 (bench_main)     2 of 3 (bench_final)
seven fault runs                       all pass (bench_main)   all pass (bench_final)
review run                             3 failed checks, case   the same 3 checks
                                       2 loses block 1         (bench_final)
lane-model-check                       not rerun               PASS, 0 mismatches on the traced
                                                               and predicted schedules
=====================================  ======================  ======================

bench_main is ``make bench-faults bench-collisions FAULT_BENCH=build/bench_main BENCH_JOBS=2`` on main, and bench_final the same on 15a9b28 with collision_last_block taken off ``COLLISION_MISSES``, which then exits 0::

  collision_rate_mix: BENCH FAIL 1 failed checks in collision_rate_mix (known miss)
  collision_last_block: BENCH PASS

After the merge of the bench run collision_sync_block1 (b212466), ``make bench-collisions FAULT_BENCH=build/bench_merged BENCH_JOBS=2`` (run cases_merged) exits 0 with both remaining runs listed. collision_sync_block1 reads none of the weaker telegram's 3 blocks, as on main, where the cause lies in the residual search and not in the lane::

  collision_rate_mix: BENCH FAIL 1 failed checks in collision_rate_mix (known miss)
  collision_last_block: BENCH PASS
  collision_sync_block1: BENCH FAIL 3 failed checks in collision_sync_block1 (known miss)

The review run (``+test=review``) fails on both in the same three checks, the level rounding's known loss::

  CHECK FAIL 5001580.9 ns: case 2: the preempted block 1 is not recovered from the residual
  BENCH FAIL 3 failed checks in review

With the guard, a trace of collision_last_block ``+seed=1`` (trace bench of 8fc3f14, 12 of 12 read) shows the edge sample set to 0 in every draw, at the first edge in the draws where it lies within the guard, and the lane model replays that trace on the predicted schedule with 0 mismatches (``LANE MODEL PASS``). Draw 0::

  first+0 sample 40 pass 0 span 0 window (12, -62) |63| wave (0, 0) clean (0, 0) |0|
  final+0 sample 9592 pass 1 span 0 window (68, -15) |70| wave (0, 0) clean (0, 0) |0|

In ``+seed=2`` with the guard, draw 3 writes no residual record at all, as on main, so the weaker sync is not found there. That miss was not traced.

Collision sweep, 50 seeds of 12 cases at the specification's run lengths (``make collision-sweep SWEEP_JOBS=3``, summary in runs/collision_sweep_edge_guard.txt). The baseline is main's RTL with the same bench (run sweep_spec, runs/collision_sweep_spec_lengths.txt, bench of 87fbc8c, whose only difference from 15a9b28's bench is the class figure that the bench prints), and the guard is run sweep_guard (5,044 s)::

  sweep: 50 runs of 12 cases at 2500 ns per sample in 5044 s with /work/h-lane/build/sweep_guard/obj/bench

=================  =====  ==================  ===========  =============
class              cases  sweep_spec          sweep_guard  specification
=================  =====  ==================  ===========  =============
stronger_first     100    83                  83           0.917
weaker_first       80     43                  44           0.917
weaker_first_band  20     14                  14           0.333
rate_limit         100    57                  60           none
sync_block0        100    75                  75           0.917
sync_last_block    100    94                  95           0.917
review_shift       100    40                  40           0.917
all                600    406                 411
=================  =====  ==================  ===========  =============

The guard gains five cases and loses none. Seed 1028 case 1 is a weaker-first case whose stronger telegram starts on a whole sample (5128.0)::

  GAINED seed 1028 CASE 1 weaker_first weaker_first 13.2 dB df -4240 Hz ch 1, stronger T L 70 at 5128.0 ...
  GAINED seed 1017 CASE 2 rate_limit weaker_first 14.1 dB df 3383 Hz ch 2, stronger T L 70 at 10499.1 ...
  GAINED seed 1021 CASE 10 sync_last_block stronger_first 12.8 dB df -6412 Hz ch 2, stronger T L 70 at 44557.6 ...
  GAINED seed 1046 CASE 2 rate_limit weaker_first 9.6 dB df 4483 Hz ch 2, stronger T L 70 at 10148.2 ...
  GAINED seed 1049 CASE 2 rate_limit stronger_first 9.2 dB df -26 Hz ch 2, stronger T L 70 at 9163.9 ...

The stronger-first, weaker-first, sync_block0 and review_shift classes stay below the specification's figure.

The lane model replays the collision, review, residual and random_collision ``+seed=1`` traces of the guarded RTL with 0 mismatches (run lane_model, ``make lane-model-check LANE_MODEL_JOBS=1``). The same traces replayed with ``+edge_guard=0`` fail in collision (2 mismatches), residual (2) and random_collision (20), all starting at a guarded word, so the check sees the guard::

  MISMATCH clean at cycle 621208 word 316: model ff01ff01, trace ff01

The review trace holds no guarded sample.

The joined lane and residual models pass on the guarded RTL too (run lane_join, ``scripts/lane_model_sweep.sh check build/lane_join 1``, the script of ``make lane-join-check`` at one job on 15a9b28)::

  collision: RTL BENCH PASS, joined model LANE JOIN PASS in 0.64 s
  review: RTL BENCH FAIL 3 failed checks in review, joined model LANE JOIN PASS in 0.69 s
  residual: RTL BENCH FAIL 1 failed checks in residual, joined model LANE JOIN PASS in 0.43 s
  random_collision +seed=1: RTL BENCH FAIL 3 failed checks in random_collision, joined model LANE JOIN PASS in 1.50 s
  join: 100 fields, 4366448 values compared, 0 mismatches
  LANE JOIN CHECK PASS

The bench verdicts of residual and random_collision in these traces were not compared with main's, which fails both runs as listed in the pending list.

Not run, and weaknesses
-----------------------

- Only a generic Yosys synthesis of ``sic_engine`` with ``sic_nco`` was run (``synth -flatten``, then ``abc -g simple``, not the kit's cells): 14,905 cells against 14,727 on main, 1,950 flops against 1,913, and the longest path stays at 48 levels in both. Sign-off's size check, layout and timing were not run, so the extra AND level on the subtraction's path from the crossbar register is not timed.
- The two edges of a span that is not the telegram's first or last are not guarded, and a block pass that starts afresh (setup kind 1) inside a telegram can still leave or double a sample at a block edge.
- A sample of the weaker telegram is lost wherever a guarded edge lies under it.
- Half the regenerated sample was judged from the error levels and not run.
- The traces that set the guard distance are of one bench case (24 edges). Edges estimated worse than 1/8 sample still leave a whole sample.
- The sweep baseline was not rerun here. The case-by-case comparison reads the CASE lines of sweep_spec's run logs.
