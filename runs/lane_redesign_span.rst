The preempted span: a line through every measured edge
-------------------------------------------------------

The lane regenerates each passed block over the span that the live demodulator's request carries (``sic_req_start``, ``sic_req_start_frac``, ``sic_req_rate``). Release 1.1 forms it from two edges of the telegram loop. The start is the loop's edge at the block's first data chip, the rate is the loop's edge-to-edge length over the chip count, and block 0 is extended back by 48 chips (mode T) or 64 chips (mode C) at that rate. The reference model fits a least-squares line through every measured edge of the block instead (Reference model chapter, Estimates per block). In random_collision case 5 the two-edge span of the preempting block 0 starts 0.49 sample early, and the weaker block 1 is lost. A line fit on an earlier branch recovered case 5 but lost collision B and random_collision case 3 (run record random_collision: the lost blocks of cases 4 and 5 at their cause).

We recorded the live demodulator's edges and requests in bench runs, replayed the lane model on each trace with the request's span replaced, and measured the regenerated wave against the true stronger telegram. The line fit as the reference model forms it moves the start of a preempting block by up to 0.2 sample when edges under the collision are biased, because block 0's span is extrapolated 48 or 64 chips back from the data. A fit anchored at the search loop's edge at the sync has no such lever arm. On 120 drawn cases it lowers the start error from 0.134 sample rms (two loop edges) and 0.077 (line fit) to 0.059, and the wave error over the first 32 samples of a span from 5.56 and 4.88 to 4.08, against 3.48 for the true span. In the joined model's collision sweep it removes most cases below the model (111 against 167 on the 552 cases that every form replays) and recovers random_collision cases 3 and 5, but it loses 8 stronger-first cases, 4 probe starts and a quiet-check block that the chip keeps. It is the best span of the three and falls short of the target.

How it was run
~~~~~~~~~~~~~~

- The recorder ``span_trace`` (tb/trace/span_trace.sv) is bound into ``live_dmd`` in a trace build only. At every context write of a live channel where a chip is decided, a block begins or ends, or a sync starts a telegram, it writes the channel, sample index, block, chip count, the telegram loop's edge after the chip's correction, the held timing error and its valid flag, the block start, the block length and the search loop's edge at the sync. It also writes every SIC request.
- ``scripts/span_trace.sh OUT JOBS RUN...`` builds sign-off's bench with this recorder and the lane recorder (tb/trace/lane_trace.sv) and runs each bench run with ``+verilator+seed+1``.
- ``scripts/span_fit.py`` rebuilds each block from the trace. A measured edge is the loop's lead edge of the chip less the timing error, taken only where the error unit marks it valid, as the reference model takes ``measured_edge``. It forms the request again from the two loop edges as ``dmd_estimate`` does, and the fits in fixed point. ``scripts/span_truth.py`` places the bench's telegrams again (the fixed placements of the collision, residual, quiet and sync-position runs and the seeded draws of random_collision) and checks each against the bench's own MODEL line.
- ``scripts/span_replay.py`` writes a copy of the lane trace with every request's start, fraction and rate replaced, replays it on the lane model's predicted schedule (``+wave_dump`` writes every landed word), and compares the regenerated wave of each request's first regenerating pass with the true stronger telegram rendered alone and scaled by 1/16. ``make span-replay`` runs the three steps.

The replay fails (``SPAN REPLAY FAIL``) when any request is not formed again bit for bit from the two loop edges, or when the unchanged trace does not replay with zero mismatches. It failed as it must on a copy of the collision trace whose first block length was raised by 1/16 sample::

  collision: TWO-EDGE MISMATCH cycle 68901: formed start 30.2703 rate 15894, traced 30 + 1203/4096 rate 15892
  SPAN REPLAY FAIL

Figures are per component in 8-bit steps for a stronger peak of 64. ``rms32`` is the wave error over the span's first 32 samples, where the weaker bytes under a preempting preamble are decided, and ``rms`` is over the whole span. The phase is that of the regenerated wave against the true telegram. A start error is the request's start less the true chip edge, in samples.

Traces
~~~~~~

The traces came from main with the lane model merged (branch ``s13-span``). Both sets were traced and replayed again after main took the lane model's window image (trace run span_t6, replays span_r9 on b9ee470), and every figure of this record came out the same. Trace set span_t4 holds collision, random_collision ``+seed=1``, residual and the position probe's 31 runs (``sync_position +geometry=0 +offset=N +wdb=9.0 +probe``, N from 505 to 535). Set span_t5 holds random_collision ``+drawn_only +cases=12 +pace_ns=2500`` with seeds 1001 to 1010, the first ten seeds of the collision sweep. In every run each request is formed again from its two loop edges bit for bit, and the unchanged trace replays with zero mismatches. The bench verdicts are those of main. Collision passes, residual fails its mode-T quiet check, random_collision seed 1 loses cases 4 and 5, and the probe fails at offsets 507, 520 to 523, 529 and 531.

Where a replaced span starts on the other side of a word boundary, the acquisition pass reads other words than in the trace, and the replay cannot supply them. The model's word index is compared with the trace's for every landed word, and such a request is left out. That happened for the true span of random_collision case 1 block 0 in span_t4. In span_t5 it happened for 10 of the 1,746 replayed spans, one each of the line fit and the anchored fit, three of the true span and five of the other variants.

The two-edge span as released
-----------------------------

Release 1.1's request, against the true span of the stronger telegram:

========  =============  ======  =========  =========
set       spans          count   start rms  start max
========  =============  ======  =========  =========
span_t4   block 0        46      0.091      0.492
span_t4   later blocks   47      0.144      0.321
span_t5   block 0        146     0.166      0.524
span_t5   later blocks   145     0.089      0.238
========  =============  ======  =========  =========

The worst block 0 is case 5's mode-C preempting block (-0.492). Its error comes from the loop's block start, which the mode-C format word decision sets 16 chips after the sync. That edge is -0.242 off there, and the rate over the block (+16/4096) adds 0.25 sample over the 64 extended chips. The search loop's own edge at the sync is +0.065 off in the same block.

Candidate 1: the reference model's line fit
-------------------------------------------

What it changes. Five sums over the block's measured edges (count, sum of k, of k squared, of the edge and of k times the edge) give the period and the intercept. Block 0 is extended back by 48 or 64 chips at the fitted period. The fit falls back to the two loop edges below 8 edges. We formed it in fixed point with edges in 1/256 sample, the period in 1/65536 sample per chip and both divisions rounded. Against the same fit in real arithmetic it differs by at most 0.003 sample in start and 0.5/4096 in rate.

==============================  ==========  ======  =========  =========  ==========  ========
runs                            span        count   start rms  start max  rms32 mean  rms mean
==============================  ==========  ======  =========  =========  ==========  ========
collision, seed 1 and residual  two-edge    31      0.116      0.492      3.42        3.07
collision, seed 1 and residual  line fit    31      0.085      0.212      3.19        3.32
position probe                  two-edge    62      0.123      0.321      3.50        4.37
position probe                  line fit    62      0.107      0.276      4.28        4.52
==============================  ==========  ======  =========  =========  ==========  ========

It recovers case 5's span (start -0.154 against -0.492, rms32 8.03 against 16.68, the true span 6.38) but worsens collision B (+0.184, rms32 14.42 against 8.76) and the probe's block 0 (rms32 mean 3.25 against 2.12, worst 6.95 at offset 520). On span_t5 its start error is 0.077 rms and its rms32 mean 4.88, against 0.134 and 5.56 for the two loop edges.

Cost. The registers and arithmetic of the section What the RTL needs, without ``fit_offset``, about 3,300 cells.

Why the line fit loses collision B and case 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Collision B's preempting block 0 is mode T at -4.7%. Its measured edges are unbiased over the block as a whole (mean +0.034 sample) but late by +0.137 over the first 24 decided chips, where the weaker mode-C telegram still runs under them. The line through them is tilted, and extrapolating it 48 chips back past the sync places the span start +0.184 late. After the lane's acquisition the regenerated wave over the span's first 16 samples is 16 degrees off in phase instead of 11. Over samples 3,540 to 3,555, where the weaker byte 2 is decided, the wave error rises from 9.0 and 7.9 to 13.9 and 14.9 in 8-sample segments. In 16-sample segments:

=============  ==========  ==========  ==========  ==========  ==========
segment from   3524        3540        3556        3572        3588
=============  ==========  ==========  ==========  ==========  ==========
two-edge       9.0/+10.9   8.5/+10.1   6.5/+7.2    3.6/+3.6    3.5/+1.3
line fit       14.4/+16.3  14.4/+16.4  11.0/+11.0  7.6/+6.1    6.2/+3.1
anchored fit   10.6/+13.0  8.9/+10.8   7.6/+8.6    6.0/+5.6    4.2/+1.3
true span      10.4/+13.1  8.8/+11.1   7.4/+9.1    5.4/+6.4    4.4/+4.0
=============  ==========  ==========  ==========  ==========  ==========

(RMS and phase in degrees per 16 samples, trace span_t4, replay span_r8.) The earlier record found the same 25 to 30 samples decisive and the model's demodulator failing on the chip's own cleaned samples there, which agrees. The same lever arm works the other way in the position probe, where the weaker telegram starts 505 to 535 samples into the stronger one and biases the late edges of block 0. The fit's block-0 start there lies between -0.21 and +0.11 sample, where the two-edge start, extended from the search loop's edge at the sync in mode T, lies between -0.10 and +0.06.

Case 3 is not explained by the span. Its stronger blocks 0 and 1 get starts within 0.07 sample from either form, and the wave error over samples 11,696 to 11,935, which hold the weaker sync and first bytes, stays between 1.0 and 3.9 in 16-sample segments with both. The earlier record found case 3 recovered by the model's demodulator from the chip's own cleaned samples, lost in ``res_dmd`` on a chip with a metric of +4, and dependent on the case's alignment to the window words after case 2. Our trace holds case 3's stronger telegram at 11,023.99, next to a word boundary, and main recovers it there. A span change of a few hundredths of a sample can flip such a chip. In the joined sweep the line fit loses case 3's weaker telegram as on the earlier branch, and the anchored fit keeps it (section The joined sweep).

Candidate 2: the line fit without the first 16 decided chips of block 0
-----------------------------------------------------------------------

What it changes. The fit's own edge selection drops the edges of block 0's first 16 decided chips (chips 16 to 31 in mode T, 0 to 15 in mode C), where collision B's bias lies.

It fixes collision B (start +0.027, rms32 10.07) and case 5 (+0.072, rms32 6.46) but loses elsewhere. The extrapolation grows, so random_collision case 1 block 0 moves to +0.293 (rms32 10.4 against 4.62) and the probe's block 0 to up to 0.289 (rms32 mean 4.22). Over span_t4 it worsens rms32 by more than 1 in 9 of 31 spans and 29 of 62 probe spans. On span_t5 its start error is 0.081 rms with a maximum of 0.345, and its rms32 mean 4.74. It costs candidate 1's hardware and a compare of the chip count, and it is not proposed.

Candidate 3: the anchored fit
-----------------------------

What it changes. The same five sums start with anchor edges instead of zero. For block 0 the anchor is the search loop's edge at the sync, entered 8 times at its chip (the first data chip in mode T, 16 chips ahead of it in mode C). Later blocks take the block's own start edge 4 times. The slope still comes from the data edges, but the extension back to the span start is short, because the sync edge lies 48 chips after the span start in both modes. Below 8 measured edges the request keeps the two loop edges, as in candidate 1. The search loop's sync edge and the loop's block start differ most in mode C, where the block start is set at the format word 16 chips later. In random_collision case 5 they are +0.065 and -0.242 off, which is why anchoring block 0 at the loop's block start (variant ``anchor4``) leaves case 5 at -0.241.

We first chose the weights on span_t4 alone, where 32 sync anchors gave the lowest block-0 start error. On span_t5 the sync edge itself is worse (0.072 rms against 0.020) and 32 anchors carried its errors into the span, so we set the weight from both sets. Neither set is therefore held out. Block-0 start error, rms and maximum in samples:

========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
set       no anchor    2            4            8            16           32           sync edge
========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
span_t4   0.096 0.214  0.082 0.185  0.072 0.165  0.059 0.138  0.047 0.107  0.038 0.082  0.020 0.065
span_t5   0.087 0.269  0.071 0.253  0.064 0.255  0.062 0.260  0.070 0.340  0.083 0.412  0.072 0.307
========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

For later blocks the block start entered 2 or 4 times gave a start rms of 0.090 on span_t4, against 0.104 for the plain fit and 0.144 for the two loop edges.

==============================  ===========  ======  =========  =========  ==========  ========
runs                            span         count   start rms  start max  rms32 mean  rms mean
==============================  ===========  ======  =========  =========  ==========  ========
collision, seed 1 and residual  two-edge     31      0.116      0.492      3.42        3.07
collision, seed 1 and residual  anchored     31      0.057      0.152      2.97        3.15
collision, seed 1 and residual  true span    30      0          0          2.59        2.72
position probe                  two-edge     62      0.123      0.321      3.50        4.38
position probe                  anchored     62      0.085      0.187      3.64        4.43
position probe                  true span    62      0          0          3.33        3.79
span_t5                         two-edge     291     0.134      0.524      5.56        4.42
span_t5                         line fit     290     0.077      0.269      4.88        4.33
span_t5                         anchored     290     0.059      0.260      4.08        3.91
span_t5                         true span    288     0          0          3.48        3.54
==============================  ===========  ======  =========  =========  ==========  ========

(Replays span_r8 on both sets. A count below the set's comes from spans left out for a word-boundary move or a fit that falls back.)

=================================  =====  ================  ================  ================  ================
request                            block  two-edge          line fit          anchored fit      true span
=================================  =====  ================  ================  ================  ================
collision B, preempting (T)        0      -0.09 8.76 4.14   +0.18 14.42 5.89  +0.06 9.78 4.32   0 9.61 4.21
random_collision case 5, C         0      -0.49 16.68 8.28  -0.15 8.03 6.34   -0.05 6.64 5.94   0 6.38 6.16
random_collision case 5, C         1      +0.14 6.87 5.98   +0.02 5.70 6.01   +0.04 5.13 5.74   0 5.37 5.42
random_collision case 1, T         0      +0.04 4.62 2.63   +0.20 7.73 3.08   +0.13 5.09 2.52   not measured
random_collision case 3, T         0      -0.05 2.10 1.72   -0.07 2.55 1.38   -0.05 2.04 1.58   0 1.60 1.52
random_collision case 3, T         1      +0.07 2.60 2.39   -0.00 2.03 2.38   +0.01 2.72 2.33   0 3.67 2.30
random_collision case 0, C         1      +0.10 3.52 2.81   -0.21 4.63 10.02  -0.03 3.21 4.02   0 1.43 1.15
random_collision case 2, T         0      -0.02 8.00 2.89   -0.01 2.62 1.60   -0.01 8.21 2.51   0 2.00 1.82
=================================  =====  ================  ================  ================  ================

(Start error, rms32 and rms, span_r8.) In collision B the anchored span starts +0.06 late and its first 16 samples come to 10.6 at +13.0 degrees, near the true span's 10.4 at +13.1, where the two-edge span gives 9.0 at +10.9. Whether B's weaker byte survives that needs the residual model. Case 2's rms32 of 8.0 and 8.2 is one sample. The true telegram starts at 8,834.009, so a start 0.01 or 0.02 early regenerates a full sample at 8,834 where none was sent. Case 0's block 1 holds 11 measured edges over 24 chips, and the plain fit's rate is 83/4096 off there.

Position probe, stronger block 0 over the 31 starts (span_r8):

============  ===============  ==========  ==========  ==========
span          start            rms32 mean  rms32 max   rms mean
============  ===============  ==========  ==========  ==========
two-edge      -0.100 to 0.064  2.12        3.40        2.65
line fit      -0.214 to 0.109  3.25        6.95        2.71
anchored fit  -0.138 to 0.069  2.36        4.58        2.60
true span     0                1.51        1.54        2.52
============  ===============  ==========  ==========  ==========

Block 1 of the probe barely moves (rms mean 6.11, 6.33 and 6.27, true span 5.06). The weaker sync lies under block 0. The joined sweep gives the probe's outcome.

Quiet cancellation, the residual run's quiet telegrams (wave error over each request's span, span_r8):

=========================  =====  ==========  ==========  ============  ==========
telegram                   block  two-edge    line fit    anchored fit  true span
=========================  =====  ==========  ==========  ============  ==========
mode T +5% +4 kHz, ch 5    0      1.41        1.30        1.17          1.30
mode T +5% +4 kHz, ch 5    1      0.95        0.89        1.49          0.89
mode C 0% -8 kHz, ch 6     0      0.88        0.77        0.93          0.82
mode C 0% -8 kHz, ch 6     1      0.65        0.85        0.66          0.65
=========================  =====  ==========  ==========  ============  ==========

The bench's quiet check measures the window after the lane, per block, against 1.3. Its figures on main (1.434 for mode T block 0, 0.916 and 0.703 for mode C) agree with ours within 0.015 once the window's rounding (0.29 rms per component) is added. With the anchored fit mode T block 0 would pass at about 1.20, but block 1 would fail at about 1.52. Block 1's span is the same in all four columns (start within 0.003 sample, the same rate). It continues from block 0's loop state, and the spread from 0.89 to 1.49 comes from that state, which the quiet cancellation record traces to the undamped common phase of the mode-T loops. The anchored fit therefore needs that fix beside it, and we count mode T block 1 as a loss of this candidate until then.

Per class
~~~~~~~~~

span_t5 (random_collision seeds 1001 to 1010, 120 cases, replay span_r8.t5), every regenerated span of every case, by the case's class:

=================  =====  ===========  ===========  ===========  ===========
class              spans  two-edge     line fit     anchored     true span
=================  =====  ===========  ===========  ===========  ===========
stronger_first     40     0.083 3.20   0.073 3.49   0.059 3.19   0 2.78
weaker_first       31     0.134 6.29   0.097 5.66   0.069 5.63   0 4.64
weaker_first_band  14     0.103 3.40   0.090 3.55   0.069 3.09   0 2.73
rate_limit         38     0.103 3.23   0.077 2.66   0.058 2.54   0 2.34
sync_block0        40     0.070 2.65   0.065 2.77   0.052 2.67   0 2.24
sync_last_block    39     0.051 2.08   0.049 2.04   0.048 2.18   0 1.74
review_shift       89     0.199 10.53  0.085 8.61   0.061 6.24   0 5.35
=================  =====  ===========  ===========  ===========  ===========

(Start error rms and rms32 mean. One weaker-first span of the line fit and of the anchored fit, and one rate-limit and two review-shift spans of the true span, were left out for a word-boundary move.) The review class gains most, because its preempting mode-C telegram is case 5's geometry. In sync_block0 and sync_last_block the anchored fit's rms32 is slightly above the two-edge span's (2.67 against 2.65 and 2.18 against 2.08). These are wave errors, not recoveries. The joined sweep below scores the same cases.

Cost
~~~~

The anchored fit uses the hardware of the line fit, with the sums starting at the anchor instead of at zero, so it costs the same as candidate 1 (section What the RTL needs) and one more edge register. The block's reference edge is the sync edge in block 0 and the block start after that, and a 19-bit offset per context holds the block start less the reference, which is not zero only in mode-C block 0.

The joined sweep
----------------

The joined lane and residual model of branch ``s13-join`` (commit 0d6c550, not merged) replays the 82 recorded runs of the collision sweep, random_collision ``+seed=1`` and the position probe closed loop and scores every case as the bench does. We made four copies of its record whose lane traces carry the two-edge, line-fit, anchored and true spans in every request (``scripts/span_join_record.py RECORD OUT VARIANT SPAN_FOLDERS``, checked request by request against our span traces of the same runs, seeds 1011 to 1050 traced in span_t7 on the bench of span_t6) and ran ``scripts/lane_model_sweep.sh COPY OUT 2`` from an export of that commit on each (runs span_j_traced, span_j_fit, span_j_anchored, span_j_true). The two-edge copy gives the chip's table, every case line and the probe exactly, with zero replay mismatches, so the copies carry nothing but the span change.

Two runs of the anchored and of the true-span copy (seeds 1032 and 1046) and four of the line fit's (1032, 1045, 1046 and 1050) stop with ``a pass record is missing before the next plan``. The joined model takes each pass's planning from the trace, and a changed span there moves a pass against it. The sweep script then fails (``LANE MODEL SWEEP FAIL 2 problems``), and the cases of those runs after the stop are scored without records. The table therefore leaves out those four seeds for every column, 552 of the 600 cases (recovered, and below the model in brackets):

=================  =====  ==========  ==========  ==========  ==========
class              cases  chip        line fit    anchored    true span
=================  =====  ==========  ==========  ==========  ==========
stronger_first     92     81 (9)      70 (16)     73 (15)     76 (15)
weaker_first       74     42 (29)     42 (26)     49 (23)     49 (22)
weaker_first_band  18     10 (7)      10 (7)      11 (7)      12 (6)
rate_limit         92     54 (31)     55 (30)     55 (28)     59 (29)
sync_block0        92     74 (15)     68 (21)     72 (17)     69 (20)
sync_last_block    92     81 (11)     78 (12)     81 (11)     79 (12)
review_shift       92     27 (65)     27 (10)     27 (10)     65 (10)
all                552    369 (167)   350 (122)   368 (111)   409 (114)
=================  =====  ==========  ==========  ==========  ==========

Over all 600 cases, with the stopped runs counted as the script scores them, the chip recovers 397 with 184 below the model, the line fit 381 with 131, the anchored fit 400 with 120 and the true span 441 with 125.

- The review class keeps its 27 recoveries, because the model itself misses the third block there, but its cases below the model fall from 65 to 10 with either fit.
- The anchored fit gains 7 weaker-first cases and loses 8 stronger-first and 2 sync_block0 cases against the chip. The line fit loses 11 and 6 there.
- random_collision ``+seed=1``: the anchored fit recovers case 5 as the model predicts and keeps case 3, and case 4 stays lost. The line fit also recovers case 5 but loses case 3's weaker telegram (2/2 0/2), which is the earlier branch's loss. The anchored fit loses the weaker telegram of the first fixed sync-position collision (blocks L L and nothing residual, 7 checks failed), which the chip and the line fit read.
- Position probe: the chip reads every block at 28 of 31 starts, both fits at 24. Both lose the weaker telegram whole at 505, 521, 529 and 530, and the line fit gains 520 and 531. At 505, 521 and 530 the anchored span is closer to the true one than the two-edge span (-0.010, -0.017 and +0.004 against -0.041, -0.041 and -0.030) and its early wave error smaller, so the regenerated wave does not explain these losses. We did not trace them further.

- The true span bounds what a span can do. It recovers 409 of the 552 cases, 38 more review cases than any estimate, because it also places the preempting telegram's short last block right (the anchored and the two-edge spans start it 0.15 sample late in random_collision case 5). It still leaves 114 cases below the model, and it loses stronger-first and sync_block0 cases against the chip as the fits do (76 and 69 against 81 and 74), and the probe start 528 (27 of 31, with 520 and 531 gained). In random_collision ``+seed=1`` it recovers case 5 in full and loses case 1's weaker telegram.

The anchored fit is the better of the two fits and comes within 3 cases of the true span outside the review class. Since the true span loses the same stronger-first and sync_block0 cases, those losses come from how the lane and the residual demodulator respond to a changed span, not from the estimate. No span change reaches the target alone. The review class points at the span of a short last block as the one estimate left to improve.

What the RTL needs
------------------

Per context
~~~~~~~~~~~

The products with k in the five sums need no multiplier per edge if the sums are kept in reverse form, over the distance D of each edge from the newest chip. At every decided chip D grows by one for every edge already taken, so ``sum_d += count``, ``sum_dd += 2 sum_d + count`` and ``sum_ed += sum_e``. A measured edge then enters with D of zero: ``count += 1`` and ``sum_e += e``. The anchors enter as ``count`` = 8 or 4 at the reference chip, and mode T's jump of 16 chips at its mode decision is one step of 16 while only the anchors are in.

scripts/span_fit.py forms the anchored fit in this reverse form too, from the decided chips alone, and every replay compares it with the forward form. On all 384 requests of span_t4 and span_t5 they agree within two steps of the request (2/4096 sample), and the replay fails beyond that. With one sync anchor too many in the reverse form the comparison reported 131 of the 384 requests, the first of them::

  REVERSE MISMATCH cycle 479158: forward 230926829 17191, reverse 230926251 17191

================  =====  ==============================================================================
register          bits   content
================  =====  ==============================================================================
``fit_count``     8      edges and anchors, at most 216 edges and 8 anchors
``fit_sum_d``     16     sum of D, at most 224 x 232
``fit_sum_dd``    24     sum of D squared
``fit_sum_e``     27     sum of the edges from the reference, signed, 1/256 sample, at most 216 x 276,000
``fit_sum_ed``    35     sum of edge times D, signed
``fit_pending``   20     the last measured edge and its valid flag, added at the next chip
``fit_lead``      19     the loop's lead edge from the reference, 1/256 sample
``fit_offset``    19     block start less the reference edge
================  =====  ==============================================================================

That is 168 bits per context and 1,344 flops for eight channels. The model chapter's count of about 810 bits per context allows for the fit's sums, and release 1.1's context has none of them. The widths hold a block of 216 chips (18 bytes in mode T) at 16% below the nominal rate. In span_t4 and span_t5 the anchored fit's sums, kept in forward form, reach 8, 14, 22, 25 and 33 bits.

In the slot
~~~~~~~~~~~

The telegram loop's error is registered in phase 6 (``r_d_tau``) and the context is written in phase 7. The measured edge ``fit_lead + fit_offset - r_d_tau`` is one 19-bit three-input sum in phase 7 into ``fit_pending``, and ``fit_lead`` takes the corrected edge less the block start, which phase 7 already forms for the block job (``job_length``). The reverse-form updates depend only on the context read, so they run in phases 1 to 5 of the channel's next chip sample, in 9-bit pieces with the carry registered between phases as the span pieces of ``dmd_estimate`` are. The widest is ``fit_sum_ed`` (35 bits in four pieces), which keeps every piece at about 20 gate levels. The pending edge is added there too, and the block job adds the last one.

At the block end
~~~~~~~~~~~~~~~~

``dmd_estimate`` takes the five sums with the job and forms, with E the block's chip count from the reference:

- the determinant ``count x sum_dd - sum_d^2`` (32 bits) and the numerator ``sum_d x sum_e - count x sum_ed`` (44 bits), from four products
- the period, numerator x 256 / determinant, in 1/65536 sample per chip (a 19-bit quotient at one bit a cycle)
- the edge at the newest chip, ``(sum_e x 256 + period x sum_d) / count`` (a 27-bit quotient at two bits a cycle)
- the span start, that edge less ``period x (E + 48)`` for block 0 or ``period x E`` for a later block, plus the reference edge, rounded to 1/4096 as now

With four multipliers that take 4 bits a cycle we estimate about 50 cycles from the take to the span, against about 34 today (RUN lasts at least 31). The rate's division by the chip count goes, and the restoring divider is reused for the level. The earlier line fit on ``s8-rtl`` queued the eight channels' jobs at 130 cycles a block, and ``fb_wrap`` passed only once it was brought to about 70.

Cells
~~~~~

These are estimates, not synthesized: 1,344 context flops, about 450 cells of context read multiplexing, about 550 for the slot's adders, about 380 flops of working registers in ``dmd_estimate``, and about 700 for the multipliers and the divider's wider remainder. That is about 3,400 cells, 3.5% of release 1.1's 96,000 synthesized cells. Every path stays within about 30 gate levels if the slot's adders are split as above and each multiplier step is registered.

Not run or not checked
----------------------

- The joined sweep ran only for the two-edge span, the line fit, the anchored fit and the true span, on the joined model of an unmerged branch, and 4 of its 50 sweep runs stop on a changed span. The skip and block-start variants were measured by wave error only.
- The stronger-first, sync_block0 and probe losses of every changed span were not traced to a cause.
- The wave-error replay uses the trace's window words, so a later pass reads words that the RTL cleaned with the two-edge span, and its cleaned stream does not reach the residual model. The joined sweep models the window from its own write-backs but still takes pass planning, requests and the live demodulator's state from the trace.
- The anchor weights (8 and 4) were chosen on the start errors of span_t4 and span_t5, whose seeds 1001 to 1010 are also in the joined sweep, so no figure here is held out.
- The review run and collision B's run in the joined model were not traced or scored, because the review placements are not in the truth script and the joined record holds only the sweep, seed 1 and the probe. Collision B rests on wave error alone.
- No RTL was changed, and synthesis, STA and sign-off were not run for any candidate.
