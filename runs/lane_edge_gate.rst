Edge loop held under a second telegram
======================================

Where a weaker telegram lies under a regenerated block, the lane's edge loop follows edges of the sum of both telegrams, and a few chips of thin margin under the weaker telegram decide the case (run record Lane redesign on the fixed-point models, section Why a changed span loses stronger-first cases). We gave the joined model a per-word hold of the edge step, so that the loop runs on the clean part of a pass and is gated while a second telegram is on air. The position came first from the truth and then from a rise of the lane's own residual power. We also fitted the span without the edges that the live demodulator measured under the weaker telegram. No RTL was changed.

No buildable span gains from the gate. Gating the edge loop under the second telegram behaves almost like holding it over the whole pass. With the true span it recovers 463 of the 576 cases that every form replays, against the chip's 388 and 421 with the loop running. With the chip's span it loses 28 cases against the loop running, and with the anchored fit 16. A normal error of 0.025 sample at each end of every request already takes most of the gain away, and at 0.05 sample the gate loses. A quarter of the edge step under the second telegram gives the anchored fit 393, but a quarter of the step everywhere gives 392, so the gain comes from the lower loop gain and not from the gate. The fit without the edges under the weaker telegram is worse than the anchored fit, because the edges that remain cover too short a stretch. The position itself is easy to find at the lane. A rise of the residual power over four words marks 623 of the 639 overlaps, and the 16 others lie where no regenerating pass lands. The marked start is a median of 7 samples late.

Cases recovered of the 576, with the cases below the reference model in brackets. "Gated" holds the edge step while a second telegram is on air, and "held" holds it on every word of every pass:

===================================  =========  ====================  =====================  =========  ===========================
span                                 running    gated, true position  gated, residual power  held       quarter step, true position
===================================  =========  ====================  =====================  =========  ===========================
chip's span                          388 (166)  360 (192)             363 (190)              352 (201)  382 (172)
anchored fit                         385 (112)  369 (124)             378 (117)              362 (131)  393 (105)
anchored fit, shared edges left out  380 (117)  342 (149)             352 (138)              344 (146)  not run
true span                            421 (118)  463 (96)              450 (97)               461 (98)   455 (89)
===================================  =========  ====================  =====================  =========  ===========================

How it was run
--------------

Main at 4212af1 recorded the 82 runs of the collision sweep (seeds 1001 to 1050), random_collision ``+seed=1`` and the position probe with every recorder (``make lane-model-record``, folder /var/cache/girder/s18/record, 1,504 s at three jobs). Its summaries give the table of run r16, with stronger_first at 90 of 100, weaker_first at 47 of 80, sync_block0 at 82 of 100 and the probe at 28 of 31. An export of main replayed the record::

  make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s18/record \
    LANE_SWEEP_OUT=/var/cache/girder/s18/gate/sweep_chip LANE_SWEEP_JOBS=3

It ended in ``LANE MODEL SWEEP PASS`` with zero mismatches in all 82 runs, the chip's table and CASE lines and the probe's 28 of 31 (run sweep_chip, models built in 264 s, replay 55 s).

Span traces of the same 82 runs (``scripts/span_trace.sh``, four folders) gave copies of the record through ``scripts/span_join_record.py RECORD OUT VARIANT SPAN_FOLDERS``. They carry the chip's spans (jrec_traced), the anchored fit (jrec_anchored), the true span (jrec_oracle) and the anchored fit without the edges under a second telegram (jrec_anchored_clear, variant ``anchored_clear``). On the branch's joined model the copy with the chip's spans replays with zero mismatches (runs sweep_traced at 366da3d, sweep_traced2 at 71fb56d and sweep3_traced at f29c34d).

The gate is a set of plusargs of ``model/lane_join_tb.sv``, all off by default. The lane model gains a per-word hold flag and the divider of a held step.

============================  ===================================================================================
plusarg                       effect
============================  ===================================================================================
``+edge_hold=DIR``            holds the edge step of every landed word that overlaps a range in DIR/NAME.txt
``+edge_hold_power=SHIFT``    holds it while the residual of the pass's last words exceeds the regenerated wave
                              shifted right by SHIFT, both summed as \|I\| + \|Q\| over the span's samples
``+edge_hold_window=N``       words in those sums, 4 by default
``+edge_hold_shift=N``        divides a held step by 2^N instead of setting it to zero
============================  ===================================================================================

A range file holds one line per range with the channel and the first and last sample in the channel's sample index. ``scripts/edge_hold_ranges.py truth RECORD OUT`` writes, for every channel, each interval in which two telegrams of ``scripts/span_truth.py`` are on air together (639 ranges in the 82 runs, folder ranges_truth). The joined model prints every held stretch of a pass as a line ``HOLD channel first last pass_type``, and ``scripts/edge_hold_ranges.py compare RECORD SWEEP`` measures those lines against the true ranges.

Every variant below is ``make lane-model-sweep`` on one copy with ``JOIN_ARGS`` set, for example::

  make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s18/gate/jrec_anchored \
    LANE_SWEEP_OUT=/var/cache/girder/s18/gate/sweep_anchored_hold LANE_SWEEP_JOBS=3 \
    JOIN_ARGS=+edge_hold=/var/cache/girder/s18/gate/ranges_truth

To save the 4 to 5 minutes of a build on the loaded machine, the variants ran the replay and summary steps of ``scripts/lane_model_sweep.sh`` unchanged with the joined model and scorer of one build (jbuild at 366da3d, jbuild2 at 71fb56d and jbuild3 at f29c34d), about 60 s a variant at three jobs.

Seed 1032 stops in every sweep with a changed span, and seed 1007 in every sweep of the anchored_clear copy::

  TRACE ERROR /var/cache/girder/s18/gate/jrec_oracle/sweep/runs/seed_1032_lane0.txt line 17232: a pass record is missing before the next plan
  TRACE ERROR /var/cache/girder/s18/gate/jrec_anchored_clear/sweep/runs/seed_1007_lane0.txt line 48363: a pass record is missing before the next plan

Those sweeps end in ``LANE MODEL SWEEP FAIL``. Every table here leaves out seeds 1007 and 1032 in every column, which leaves 576 of the 600 cases. Seed 1046, which stopped in the earlier study, replays to the end on this record. The probe and random_collision ``+seed=1`` never stop. The chip's column is the record's own CASE lines on the same seeds. A case is below the reference model when the scorer fails its model checks, as in the summary's last column. In the tables below, "lost / gained" counts the cases against the chip's, and "seed 1, not in full" lists the cases of random_collision ``+seed=1`` of which a block is not read. The specification's figure is the fraction of a class that must be recovered.

The edge loop gated at the true position
----------------------------------------

Runs sweep_traced_hold, sweep_anchored_hold and sweep_oracle_hold gate the edge step on the true ranges. The runs with ``+edge_open`` hold it over every pass (sweep_traced_open, sweep_anchored_open and sweep_oracle_open), as the earlier study did.

===================  =====  =============  =========  =========  =========  =========  =========  =========  ==========  =========  ========  ========
class                cases  specification  chip       chip's span                      anchored fit                      true span
-------------------  -----  -------------  ---------  -------------------------------  --------------------------------  -----------------------------
\                                                     running    gated      held       running    gated      held        running    gated     held
===================  =====  =============  =========  =========  =========  =========  =========  =========  ==========  =========  ========  ========
stronger_first       96     0.917          86 (8)     86 (8)     81 (12)    76 (17)    78 (14)    75 (16)    75 (17)     82 (13)    86 (9)    85 (10)
weaker_first         77     0.833          45 (29)    45 (29)    41 (33)    41 (33)    49 (25)    45 (29)    45 (29)     51 (24)    56 (19)   56 (19)
weaker_first_band    19     0.333          10 (8)     10 (8)     10 (8)     10 (8)     10 (9)     11 (8)     11 (8)      11 (8)     12 (7)    12 (7)
rate_limit           96     none           53 (32)    53 (32)    48 (37)    47 (39)    58 (28)    56 (30)    53 (33)     57 (28)    58 (27)   59 (28)
sync_block0          96     0.917          79 (13)    79 (13)    69 (23)    71 (21)    78 (15)    71 (21)    70 (21)     72 (23)    80 (14)   79 (14)
sync_last_block      96     0.917          87 (8)     87 (8)     83 (11)    79 (15)    84 (10)    83 (9)     80 (12)     83 (11)    86 (9)    85 (9)
review_shift         96     0.917          28 (68)    28 (68)    28 (68)    28 (68)    28 (11)    28 (11)    28 (11)     65 (11)    85 (11)   85 (11)
all                  576                   388 (166)  388 (166)  360 (192)  352 (201)  385 (112)  369 (124)  362 (131)   421 (118)  463 (96)  461 (98)
probe                31                    28         28         26         18         24         25         24          27         27        28
lost / gained                                         0 / 0      42 / 14    49 / 13    28 / 25    44 / 25    48 / 22     29 / 62    11 / 86   16 / 89
seed 1, not in full                        4, 5       4, 5       4, 5       2, 5       4, 5       0, 2, 5    0, 2, 3, 5  1, 4       1         1
===================  =====  =============  =========  =========  =========  =========  =========  =========  ==========  =========  ========  ========

- With the true span the gate gives 463, two more than the hold over the whole pass and 42 more than the loop running. It keeps the stronger-first and sync_block0 cases (86 and 80 against the chip's 86 and 79). In random_collision every case is read in full but case 1, whose weaker telegram the true span also loses with the loop running.
- With the chip's span or the anchored fit the gate loses nearly as much as the hold over the whole pass, 28 and 16 cases against the loop running where the whole-pass hold loses 36 and 23. The clean part of a pass does not carry the loop far enough. A continued block pass starts from the state that the previous pass left, and once the hold starts the request's start and rate errors run on unchecked until the stronger telegram ends. In 309 of the 349 sweep cases that send the stronger telegram first, the weaker one is still on air at that end, and in the median case it lies under the last 47% of the stronger telegram.
- The probe loses two starts with the chip's span gated, where the whole-pass hold loses ten.

The position from the lane's residual power
-------------------------------------------

A lane can tell a second telegram from the cleaned words that it already forms. A weaker telegram 9 to 15 dB down has 18 to 35% of the stronger one's amplitude, well above what the regeneration leaves on a clean pass, as the figures below bear out. ``+edge_hold_power=3`` holds a word's edge step when the residual summed over the pass's four previous words exceeds one eighth of the wave summed over them. The word's own samples are not in the sum, because its error is formed as it lands. The first runs of the detector, at 366da3d and 71fb56d, dropped its word history when a held stretch ended inside a pass and so stopped gating for the rest of that pass. f29c34d fixed that, and every figure of the detector here comes from the runs at f29c34d (sweep3_*). The gate from ranges does not use that history, and sweep3_traced_hold at f29c34d gives the summary of sweep_traced_hold line for line.

Held stretches against the true ranges, by threshold, on the anchored copy (runs sweep3_anchored_power2, sweep3_anchored_power3 and sweep3_anchored_power4):

=========  ==========================  =============================  ============  ===================
threshold  ranges with a held stretch  start late, median (10%, 90%)  held samples  outside every range
=========  ==========================  =============================  ============  ===================
1/4        549 of 639                  +14 (+4, +142)                 325,200       9,181
1/8        623 of 639                  +7 (+2, +11)                   485,564       29,859
1/16       623 of 639                  +2 (-477, +5)                  602,508       144,580
=========  ==========================  =============================  ============  ===================

With the chip's spans at one eighth (run sweep3_traced_power3), 623 ranges have a held stretch. The start is late by a median of 7 samples (10% 71 early, 90% 11 late) and the end by a median of 2 (10% 0, 90% +13). The detector holds 455,605 of the 461,607 samples in true ranges that the gate at the true position holds, and 31,491 samples outside every range (6.5% of what it holds). The 16 ranges without a held stretch lie where no regenerating pass lands, since the run gated at the true position holds no word there either. The early starts, down to 1,013 samples ahead of the range, were not traced. With the anchored fit the start lies between 2 and 11 samples late in 80% of the ranges, within the four-word window. Both runs on seed 1004, channel 6, where the true range is samples 14,483 to 14,747::

  HOLD 6 14480 14603 0     (true position, window pass)
  HOLD 6 14604 14747 1     (true position, block pass)
  HOLD 6 14488 14603 0     (residual power)
  HOLD 6 14608 14747 1     (residual power)

At one quarter a weaker telegram near 15 dB down often stays under the threshold, and a third of the overlap that the true position holds is not held. At one sixteenth 24% of the held samples lie outside every range. Sweep with the position from the residual power (runs sweep3_traced_power3, sweep3_anchored_power2 to 4 and sweep3_oracle_power2 to 4):

===================  =====  =============  =========  ===========  =========  =========  =========  =========  ========  ========
class                cases  specification  chip       chip's span  anchored fit                     true span
-------------------  -----  -------------  ---------  -----------  -------------------------------  -----------------------------
\                                                     1/8          1/4        1/8        1/16       1/4        1/8       1/16
===================  =====  =============  =========  ===========  =========  =========  =========  =========  ========  ========
stronger_first       96     0.917          86 (8)     82 (11)      83 (10)    76 (16)    77 (15)    85 (10)    87 (8)    86 (9)
weaker_first         77     0.833          45 (29)    40 (34)      46 (26)    48 (26)    48 (26)    54 (21)    56 (19)   56 (19)
weaker_first_band    19     0.333          10 (8)     10 (8)       11 (7)     12 (7)     12 (7)     9 (10)     12 (7)    12 (7)
rate_limit           96     none           53 (32)    48 (37)      59 (28)    57 (29)    57 (30)    54 (30)    58 (27)   58 (28)
sync_block0          96     0.917          79 (13)    72 (21)      69 (23)    74 (18)    73 (20)    74 (20)    79 (14)   79 (15)
sync_last_block      96     0.917          87 (8)     83 (11)      82 (11)    82 (10)    82 (10)    85 (9)     83 (11)   85 (10)
review_shift         96     0.917          28 (68)    28 (68)      28 (11)    29 (11)    29 (11)    85 (11)    75 (11)   75 (11)
all                  576                   388 (166)  363 (190)    378 (116)  378 (117)  378 (119)  446 (111)  450 (97)  451 (99)
probe                31                    28         26           24         25         26         28         28        28
lost / gained                                         36 / 11      36 / 26    35 / 25    35 / 25    24 / 82    14 / 76   12 / 75
seed 1, not in full                        4, 5       4, 5         2, 4, 5    0, 2, 5    0, 2, 5    1, 4       1         1
===================  =====  =============  =========  ===========  =========  =========  =========  =========  ========  ========

At one eighth the detector follows the true position closely enough for the chip's span and the anchored fit (363 and 378 against 360 and 369 at the true position). With the true span it reaches 450 of the 463 that the true position gives, and the review class takes most of that loss (75 against 85). The threshold barely matters to the anchored fit, which recovers 378 at each of the three.

How exact the span must be
--------------------------

To find the span error at which the gate stops paying, a scratch script outside the repository wrote two copies of jrec_oracle in which the start and the end (start plus the chip count times the rate) of every request move by independent normal errors of 0.025 and 0.05 sample, seeded per run by the CRC-32 of the trace's file name (jrec_oracle_e25 and jrec_oracle_e50). Besides seed 1032, ten seeds stop in the first copy and twelve in the second, so this table covers the 444 cases of the 37 seeds that replay in every column (runs sweep_e25, sweep_e25_hold, sweep_e50 and sweep_e50_hold):

=====================  =========  =========  ==========  ============  ====================  ==========================
span                   running    gated      difference  probe, gated  lost / gained, gated  seed 1, not in full, gated
=====================  =========  =========  ==========  ============  ====================  ==========================
chip                   300 (127)                         28                                  4, 5
true                   323 (95)   351 (79)   +28         27            9 / 60                1
true, errors of 0.025  318 (94)   328 (82)   +10         28            15 / 43               1, 3
true, errors of 0.05   317 (91)   304 (100)  -13         28            28 / 32               1, 3, 5
anchored fit           297 (89)   288 (95)   -9          25            29 / 17               0, 2, 5
=====================  =========  =========  ==========  ============  ====================  ==========================

The gate pays only while the error at each end of a request stays well under 0.05 sample. On the requests that a second telegram shares, the anchored fit is 0.052 sample RMS off at the start and 0.048 at the end (last section).

A smaller edge step instead of a hold
-------------------------------------

``+edge_hold_shift=N`` divides the gated step by 2^N. The control ``+edge_shift=4`` quarters the edge step on every word of every pass. In the table "true" and "power" name the position and "every" the control (runs sweep_anchored_hold_s1, sweep_anchored_hold_s2, sweep3_anchored_power3_s1, sweep3_anchored_power3_s2, sweep_anchored_gain4, sweep_traced_hold_s2, sweep3_traced_power3_s2, sweep_traced_gain4 and sweep_oracle_hold_s2):

===================  =====  =============  =========  =========  ==========  =========  ==========  ==========  =========  =========  =========  =========
class                cases  specification  chip       anchored fit                                              chip's span                      true span
-------------------  -----  -------------  ---------  --------------------------------------------------------  -------------------------------  ---------
\                                                     1/2 true   1/4 true    1/2 power  1/4 power   1/4 every   1/4 true   1/4 power  1/4 every  1/4 true
===================  =====  =============  =========  =========  ==========  =========  ==========  ==========  =========  =========  =========  =========
stronger_first       96     0.917          86 (8)     81 (12)    80 (14)     80 (13)    80 (12)     81 (13)     84 (9)     81 (12)    83 (10)    86 (9)
weaker_first         77     0.833          45 (29)    49 (25)    49 (26)     47 (26)    47 (27)     49 (26)     46 (29)    44 (31)    46 (29)    58 (17)
weaker_first_band    19     0.333          10 (8)     10 (9)     12 (7)      12 (7)     10 (9)      12 (7)      10 (8)     11 (7)     10 (8)     12 (7)
rate_limit           96     none           53 (32)    59 (27)    61 (24)     61 (26)    60 (27)     61 (24)     53 (33)    52 (33)    55 (31)    63 (23)
sync_block0          96     0.917          79 (13)    79 (14)    78 (15)     77 (16)    76 (17)     78 (14)     76 (16)    78 (14)    75 (17)    81 (13)
sync_last_block      96     0.917          87 (8)     85 (9)     85 (8)      83 (10)    84 (8)      83 (9)      85 (9)     87 (8)     85 (9)     86 (9)
review_shift         96     0.917          28 (68)    28 (11)    28 (11)     28 (11)    28 (11)     28 (11)     28 (68)    28 (67)    28 (68)    69 (11)
all                  576                   388 (166)  391 (107)  393 (105)   388 (109)  385 (111)   392 (104)   382 (172)  381 (172)  382 (172)  455 (89)
probe                31                    28         24         26          25         26          25          26         24         25         28
lost / gained                                         24 / 27    23 / 28     25 / 25    30 / 27     24 / 28     20 / 14    21 / 14    20 / 14    9 / 76
seed 1, not in full                        4, 5       4, 5       0, 2, 4, 5  5          0, 2, 4, 5  0, 2, 4, 5  4, 5       4, 5       4, 5       1
===================  =====  =============  =========  =========  ==========  =========  ==========  ==========  =========  =========  =========  =========

The anchored fit with a quarter step under the second telegram gives 393 with 105 cases below the reference model, 5 more than the chip and 8 more than the fit alone. The control gives 392 with 104, so the gain comes from the smaller edge gain and not from where it acts. Both gains lie within the case-by-case changes that every candidate of the earlier study shows, and neither recovers the stronger-first cases that the fit loses (80 and 81 against the chip's 86). With an eighth of the step (run sweep_anchored_hold_s3) the anchored fit falls to 378.

The span fit without the edges under the weaker telegram
---------------------------------------------------------

The variant ``anchored_clear`` of ``scripts/span_fit.py`` leaves out every measured edge that lies in an interval where two telegrams of the channel are on air together, and keeps the anchors. Where fewer than 8 edges remain it takes the anchored fit. Against the true span, over the 1,553 requests of the 82 span traces and over the 447 requests whose fit drops edges, with the end taken at the span's last chip (RMS and largest error in samples):

=====================  ===================  =================  ======================  ====================
span                   start, all requests  end, all requests  start, fit drops edges  end, fit drops edges
=====================  ===================  =================  ======================  ====================
chip's span            0.148 (1.711)        0.094 (1.736)      0.068 (0.367)           0.079 (0.305)
anchored fit           0.079 (1.701)        0.085 (1.655)      0.052 (0.408)           0.048 (0.256)
shared edges left out  0.081 (1.701)        0.092 (1.655)      0.062 (0.467)           0.080 (1.105)
=====================  ===================  =================  ======================  ====================

The largest errors over all requests, about 1.7 sample, are alike in every form and were not traced. The edges measured under the weaker telegram are not biased enough to be worth dropping. Without them the fit rests on the edges before the weaker telegram starts and extrapolates its rate over the rest of the block, which raises its end error from 0.048 to 0.080 sample on the requests concerned.

Sweep of the fit without the shared edges (runs sweep_clear, sweep_clear_hold, sweep3_clear_power3 and sweep_clear_open):

===================  =====  =============  =========  ============  =========  ===========  ============  =========
class                cases  specification  chip       anchored fit  shared edges left out
-------------------  -----  -------------  ---------  ------------  -----------------------------------------------
\                                                     running       running    gated, true  gated, power  held
===================  =====  =============  =========  ============  =========  ===========  ============  =========
stronger_first       96     0.917          86 (8)     78 (14)       76 (16)    70 (21)      71 (20)       68 (23)
weaker_first         77     0.833          45 (29)    49 (25)       47 (27)    44 (30)      45 (28)       44 (30)
weaker_first_band    19     0.333          10 (8)     10 (9)        10 (9)     11 (8)       12 (7)        11 (8)
rate_limit           96     none           53 (32)    58 (28)       60 (26)    51 (34)      53 (31)       49 (34)
sync_block0          96     0.917          79 (13)    78 (15)       76 (17)    61 (30)      63 (28)       65 (26)
sync_last_block      96     0.917          87 (8)     84 (10)       83 (11)    77 (15)      79 (13)       79 (14)
review_shift         96     0.917          28 (68)    28 (11)       28 (11)    28 (11)      29 (11)       28 (11)
all                  576                   388 (166)  385 (112)     380 (117)  342 (149)    352 (138)     344 (146)
probe                31                    28         24            25         23           24            24
lost / gained                                         28 / 25       33 / 25    69 / 23      58 / 22       66 / 22
seed 1, not in full                        4, 5       4, 5          4, 5       0, 2, 5      2, 5          0, 2, 5
===================  =====  =============  =========  ============  =========  ===========  ============  =========

Gated or held in any form, the fit without the shared edges loses 36 to 46 cases against the chip, most of them in sync_block0 and stronger_first.

What the RTL would need
-----------------------

The gate is a hold on the 17-bit edge step, about 20 cells by estimate. The power detector would take \|I\| + \|Q\| of the cleaned and the regenerated samples that the lane already forms at each landing, keep a running sum of each over four words (a four-word delay of two 10-bit word sums and two 12-bit sums, about 100 flops) and compare them after a shift. That is about 350 cells by estimate, not synthesized. Since no buildable span gains from the gate, we propose neither for the RTL. The span estimate must first come well within 0.05 sample of the true span at both ends of each request, which neither fit does, and the work stays on the estimate.

Not run, and weaknesses
-----------------------

- The live demodulator's sync on the same channel was not tried as the position, since the residual power already finds the start within three words in 90% of the ranges.
- The detector's early starts and the 6.5% of its held samples that lie outside every range were not traced.
- The fit without the shared edges takes its intervals from the truth. A buildable form would need the position at the live demodulator when it forms the request, before the lane's pass finds it, so it was not built once the truth showed no gain.
- The detector's threshold was chosen on the same sweep that scores it, and only a window of four words and thresholds of 1/4, 1/8 and 1/16 were tried.
- The perturbed spans have independent normal errors at both ends, not the fits' own errors, and 13 of their 50 seeds were left out for stops.
- The joined model still takes pass planning from the trace, so a changed span or gate that would move a pass in the RTL is only partly modelled, and seeds 1007 and 1032 stop. The option ``+plan=model`` (run record Lane model check) was not tried here.
- No quiet-cancellation figure was formed, because the joined sweep does not run the residual run.
- The cases that each variant gains and loses were not traced.
- No RTL was changed, and nothing was synthesized.
