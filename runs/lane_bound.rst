Lane bound: the lane and residual demodulator with exact spans
==============================================================

The lane redesign record left open whether the lane's structure can meet the specification once its timing is known exactly. We measured that bound on main's joined model. Every request carries the stronger telegram's true span, and every weakness that the earlier studies found is removed at once. The edge loop is held, the loops take S T's latencies and turn, the residual demodulator takes candidate D, and a continued block takes its first edge from its own request, also after a block pass that stopped short. That full bound recovers 481 of the 588 sweep cases that every column replays, against the chip's 398 and the reference model's 455 (run bound_unfinished). It still falls short of the specification in every class with a figure but weaker_first_band. The two that decide the structure are stronger_first at 87 of 98 (0.888 against 0.917) and weaker_first at 58 of 79 (0.734 against 0.833).

That figure is a lower one. The joined model takes the lane's clears from the chip's trace, and in 27 of the full bound's 107 losses the bound has read more of the weaker telegram than the chip when the chip's lane clears the channel, which ends the bound's telegram too. Counted as recovered they give an upper figure of 508, with stronger_first at 95 of 98 (0.969) and sync_last_block at 93 (0.949) above the specification, and weaker_first at 62 of 79 (0.785) and sync_block0 at 86 (0.878) still below it. The weaker-first class is therefore short of the specification even on the upper figure.

Almost all of the gain comes from the true span together with either the held edge loop or S T (398 to 473 and 475). D, the restart and the fix for a block pass that stops short move a few cases each. The restart adds nothing on the true span, and on the chip's own requests it loses 27 cases. Holding the carrier, trim and amplitude loops as well does not tighten the bound, so the full bound leaves them running. With all three held it drops to 207 cases, because the acquisition's phase, frequency and level are not close enough to run on alone. Holding only the amplitude loop gains 5 weaker_first cases and loses the review cases that the reference model misses too.

The three losses that we traced go wrong in the lane's wave under the weaker telegram. In two of them the amplitude and carrier loops follow the sum of both telegrams, and in the third the exact span, rounded to the request's resolution, regenerates one sample past the stronger telegram's end. None of the three goes wrong in pass planning, but 27 other losses are cut off by the chip's own clears, which the joined model replays. The dumps also showed a weakness of the release, a block pass that stops one sample short of its block's end, after which the next block is regenerated from an older pass's end. A design that meets the specification therefore needs more than an exact span. The traces point to the stronger telegram's level and phase under the weaker one, which would need an estimate that the weaker telegram does not bias, and to a span end that is right to the sample.

How it was run
--------------

The record of main's RTL (/var/cache/girder/s18/record, ``make lane-model-record``, the RTL and bench of b1685fb, whose rtl, tb and model folders are main's) holds the 50 sweep runs, random_collision ``+seed=1`` and the position probe's 31 starts. ``scripts/span_trace.sh`` traced the same 82 runs on main into /var/cache/girder/s18/spans (parts a to d, each ``SPAN TRACE PASS``). The sweeps ran on the joined model of this branch with three jobs, each in about 5 minutes, most of it the model's build. Every run folder below is in /var/cache/girder/s18/bound::

  make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s18/record \
    LANE_SWEEP_OUT=/var/cache/girder/s18/bound/sweep_chip LANE_SWEEP_JOBS=3
  python3 scripts/span_join_record.py /var/cache/girder/s18/record /var/cache/girder/s18/bound/jrec_oracle oracle \
    /var/cache/girder/s18/spans/a/runs /var/cache/girder/s18/spans/b/runs \
    /var/cache/girder/s18/spans/c/runs /var/cache/girder/s18/spans/d/runs
  make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s18/bound/jrec_oracle \
    LANE_SWEEP_OUT=/var/cache/girder/s18/bound/bound_unfinished LANE_SWEEP_JOBS=3 \
    JOIN_PARAMETERS='-GFIX_LATENCY=4 -GLAND_NEXT=1' \
    JOIN_ARGS='+edge_open +loop_latency=nominal +latency_carrier=8 +latency_trim=10 +latency_amplitude=6 +latency_edge=13 +edge_turn=2 +block_restart +unfinished_end'

The other steps drop options from the last command or add the ones named with them. The copy jrec_traced, made the same way with the variant ``traced``, carries the chip's own spans.

- sweep_chip replays the record with zero mismatches, gives the chip's table (stronger_first 90, weaker_first 47, sync_block0 82 of 100, 405 of 600), every CASE line, the probe's 28 of 31 and both seed-1 losses, and ends in ``LANE MODEL SWEEP PASS``.
- sweep_traced does the same on jrec_traced, so the copies change nothing but the spans.
- On the true-span copy, seed 1032 stops in every sweep that uses the trace's plans::

    TRACE ERROR .../jrec_oracle/sweep/runs/seed_1032_lane0.txt line 17232: a pass record is missing before the next plan
    LANE MODEL SWEEP FAIL 1 problems, see /var/cache/girder/s18/bound/bound_restart/summary.txt

  Seed 1046, which stopped in the earlier study, now replays. Every table below leaves seed 1032 out of every column, which leaves 588 cases. No probe or seed-1 run stops.

The options below are new in this branch, all off by default. sweep_chip ran at ed344cd, before ``+unfinished_end``, and sweep_chip_final at f301fc1 with every option built in. Both replay the record with zero mismatches and give the chip's table and CASE lines.

=========================================  ======================================================================================
option                                     change
=========================================  ======================================================================================
``+block_restart``                         a continued block keeps the previous pass's end sample and phase, and places its
                                           first edge from its own request, clamped to the four samples before that end sample
``+unfinished_end``                        a window or block pass that ends before its block's last edge hands on the sample
                                           after its last one, with the chip in progress there (section A block pass that
                                           stops short)
``+carrier_hold``, ``+trim_hold``,         the loop's correction is set to zero, so the pass runs on the phase, frequency or
``+amplitude_hold``                        level that the acquisition set
``JOIN_PARAMETERS=-GLAND_NEXT=1``          ``lane_join_tb`` passes the parameter to the residual model, so candidate D needs no
                                           copy of the package (with ``-GFIX_LATENCY=4``)
=========================================  ======================================================================================

The restart keeps the end sample because a continued block starts where the previous pass stopped generating. Moving its first sample to the request's would clean one sample twice, or leave one uncleaned, whenever the two edges lie on either side of a sample.

The classes were counted from each sweep's score logs and the record's CASE lines, with the stopped seed left out, by a short script outside the repository. "Below" is the sweep's own count of cases that fail the check against the reference model. The reference model's column counts the cases where it reads every block itself.

The bound step by step
----------------------

Each column adds its step to the one before. Cases recovered, with the cases below the reference model in brackets:

=================  =====  =====  =========  =========  =========  =========  =========  =========  =========  ==========
class              cases  spec.  reference  chip       true span  edge held  S T        D          restart    unfinished
                                 model                                                                        end (full)
=================  =====  =====  =========  =========  =========  =========  =========  =========  =========  ==========
stronger_first     98     0.917  92         88 (8)     84 (13)    87 (10)    87 (10)    87 (10)    87 (9)     87 (9)
weaker_first       79     0.833  66         47 (29)    53 (24)    58 (19)    60 (17)    59 (19)    58 (19)    58 (19)
weaker_first_band  19     0.333  18         10 (8)     11 (8)     12 (7)     12 (7)     12 (7)     11 (8)     12 (7)
rate_limit         98     none   60         55 (32)    58 (29)    61 (28)    63 (25)    64 (25)    65 (24)    67 (23)
sync_block0        98     0.917  89         81 (13)    74 (23)    81 (14)    82 (14)    83 (13)    84 (12)    84 (12)
sync_last_block    98     0.917  91         89 (8)     85 (11)    87 (9)     87 (9)     86 (10)    86 (10)    86 (10)
review_shift       98     0.917  39         28 (70)    65 (11)    87 (11)    87 (11)    87 (11)    87 (11)    87 (11)
all                588           455        398 (168)  430 (119)  473 (98)   478 (93)   478 (95)   478 (93)   481 (91)
=================  =====  =====  =========  =========  =========  =========  =========  =========  =========  ==========

The runs are sweep_chip, sweep_true, bound_edge, bound_st, bound_d, bound_restart and bound_unfinished. Over all 600 cases, with seed 1032 scored as the script scores it, they give 405, 439, 482, 487, 487, 487 and 491. The full bound's fractions are 0.888 in stronger_first, 0.734 in weaker_first, 0.857 in sync_block0, 0.878 in sync_last_block and 0.888 in review_shift.

==============================  ============  ============  ============  ============  ============  ============  ============
figure                          chip          true span     edge held     S T           D             restart       unfinished
                                                                                                                    end
==============================  ============  ============  ============  ============  ============  ============  ============
probe, starts with every block  28 of 31      27            28            28            28            27            27
probe starts lost               507, 520,     507, 520,     507, 520,     507, 520,     507, 520,     507, 520,     507, 520,
                                531           528, 531      531           531           531           527, 531      527, 531
random_collision ``+seed=1``    4 (2/2 1/2),  1 (0/3 2/2),  1 (0/3 2/2)   1 (0/3 2/2)   1 (0/3 2/2)   1 (0/3 2/2)   1 (0/3 2/2)
cases lost                      5 (1/3 3/3)   4 (2/2 1/2)
cases gained and lost against   none          62 / 30       91 / 16       94 / 14       94 / 14       94 / 14       97 / 14
the chip
==============================  ============  ============  ============  ============  ============  ============  ============

- The true span with the edge loop held gives 75 of the full bound's 83 cases over the chip. The review class alone takes 59 of them, because the true span places the preempting mode-C telegram's short last block right.
- S T adds 5 cases, 2 each in weaker_first and rate_limit. D, the restart and the unfinished end then move 1 to 2 cases per class each way, within the scatter that the earlier studies found between neighbouring variants.
- The restart changes little here, because with the edge held the true span already ends block 0 within a few hundredths of a sample of block 1's true start.
- Against the reference model the full bound is 5 cases short in stronger_first, 8 in weaker_first and 5 in each sync class, and ahead in rate_limit (67 against 60) and review_shift (87 against 39), where the reference model misses blocks of its own.
- Probe start 507 stays lost in every column, and the earlier record places it in ``res_dmd``. Starts 520 and 531 are lost with the exact span too. random_collision's case 1 loses its weaker telegram whole in every column with the true span, as in the earlier study.

With ``+plan=model`` the model runs the follow passes that it plans itself, and seed 1032 then replays to the end (run bound_restart_model, the restart step with ``+plan=model``, ``LANE MODEL SWEEP PASS``). Over all 600 cases it recovers 486: stronger_first 89 of 100 (0.890), weaker_first 58 of 80 (0.725), sync_block0 84, sync_last_block 88 and review_shift 89, with 96 below the reference model. On the 588 cases it recovers one sync_block0 case fewer than bound_restart.

Cases that the chip's clear cuts off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane is cleared when its residual telegram ends or fails, and the joined model takes those clears, with the requests and the acquisition and block plans, from the chip's trace. Where the chip's residual demodulator drops the weaker telegram early, the chip's lane clears the channel and goes to the next request, and the bound's residual demodulator is no longer fed, even while it is still reading the telegram. We found this in the dumps of the full bound's 50 sweep runs (folder dumpfull, ``+pass_dump`` with bound_unfinished2's model and options). In 55 of the 107 lost cases the last cleaned word fed on the case's channel lies more than 16 samples before the weaker telegram's end. In 27 of them the bound has read more of the weaker telegram's blocks than the chip, and in each of the five that we checked the feed ends 7 to 30 cycles before a traced clear (``C 4661846 0 1 0`` in 1040/6, for example). In the other 28 the lane never fed the case's channel at all (14 cases) or the bound read no more of the weaker telegram than the chip, so the cut is not shown to cost the bound a block there.

=================  =====  =============  ==========  ============  ============  ========
class              cases  specification  full bound  cut by the    upper figure  upper
                                                     chip's clear                fraction
=================  =====  =============  ==========  ============  ============  ========
stronger_first     98     0.917          87          8             95            0.969
weaker_first       79     0.833          58          4             62            0.785
weaker_first_band  19     0.333          12          2             14            0.737
rate_limit         98     none           67          4             71            0.724
sync_block0        98     0.917          84          2             86            0.878
sync_last_block    98     0.917          86          7             93            0.949
review_shift       98     0.917          87          0             87            0.888
all                588                   481         27            508
=================  =====  =============  ==========  ============  ============  ========

The upper figure counts each cut case as recovered, which the bound might not reach, since the rest of the telegram was never decided. In stronger_first the cut cases are the usual pattern of that class's losses, the weaker block 0 read and block 1 cut (for example 1001/6, where the last cleaned word fed holds samples 14184 to 14187 and the telegram ends at 14730). A bound that is not cut would need the joined model to clear the lane from its own residual demodulator's state. ``+plan=model`` does not help, because it decides only the follow passes.

The edge loop running
~~~~~~~~~~~~~~~~~~~~~

The earlier record kept the true span's stronger-first and sync_block0 cases only by holding the edge loop. With S T that is no longer needed. On the true span with the edge loop running:

=================  =====  =========  =========  =========  =========  =========
class              cases  true span  S T        D          restart    edge held
                                                                      (restart)
=================  =====  =========  =========  =========  =========  =========
stronger_first     98     84 (13)    88 (9)     89 (8)     87 (9)     87 (9)
weaker_first       79     53 (24)    56 (21)    57 (20)    58 (20)    58 (19)
weaker_first_band  19     11 (8)     11 (8)     11 (8)     10 (9)     11 (8)
rate_limit         98     58 (29)    63 (24)    66 (24)    67 (23)    65 (24)
sync_block0        98     74 (23)    85 (12)    84 (13)    86 (11)    84 (12)
sync_last_block    98     85 (11)    87 (10)    86 (11)    84 (12)    86 (10)
review_shift       98     65 (11)    85 (12)    85 (12)    87 (11)    87 (11)
all                588    430 (119)  475 (96)   478 (96)   479 (95)   478 (93)
probe              31     27         28         28         28         27
=================  =====  =========  =========  =========  =========  =========

(Runs sweep_true, bound_st_edge, bound_d_edge, bound_restart_edge and bound_restart.) S T alone lifts the true span from 430 to 475 with the loop running, and keeps the stronger-first and sync_block0 cases that the true span lost against the chip. S T takes the edge move's phase turn back and shortens the latencies, which the earlier record found to stop the edge update from undoing the carrier's pull on a common phase error in mode T. The held loop (473) and S T (475) are two ways to nearly the same gain, and together they give 478. A design that builds S T therefore does not need the gate on the edge step, at least with a span this close. That was not run with an estimated span, and we did not trace which cases the turn keeps.

The restart on the chip's own requests loses. On the record, ``+block_restart`` alone gives 378 of 600 and 20 probe starts (run chip_restart), against 405 and 28, because a continued block then takes its edge from a request whose later blocks the earlier record found 0.09 to 0.14 sample RMS off, instead of from the lane's own loop. ``+unfinished_end`` alone gives 406, one rate_limit case more, with the same probe starts (run chip_unfinished_only), and both together give 379 (run chip_unfinished). No run on the record stops.

Carrier and amplitude loops held or slowed
------------------------------------------

On top of the restart step (bound_restart, before ``+unfinished_end``) we held the carrier, trim and amplitude loops together and one at a time, and slowed them to a quarter of their gains (``+carrier_shift=9 +trim_shift=5 +amp_shift=7``, and ``+amp_shift=7`` alone):

=================  =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
class              cases  restart     all held    all slowed  amplitude   amplitude   carrier     trim held
                                                              held        slowed      held
=================  =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
stronger_first     98     87 (9)      54 (40)     70 (24)     87 (9)      86 (10)     77 (18)     85 (10)
weaker_first       79     58 (19)     26 (49)     33 (43)     63 (15)     58 (18)     44 (32)     59 (18)
weaker_first_band  19     11 (8)      3 (16)      6 (13)      11 (8)      11 (8)      5 (14)      9 (10)
rate_limit         98     65 (24)     34 (51)     32 (51)     67 (23)     66 (23)     42 (43)     61 (27)
sync_block0        98     84 (12)     39 (55)     48 (47)     85 (12)     83 (13)     60 (37)     82 (14)
sync_last_block    98     86 (10)     51 (44)     65 (29)     86 (10)     86 (10)     73 (24)     85 (11)
review_shift       98     87 (11)     0 (77)      25 (73)     28 (11)     87 (11)     72 (11)     87 (11)
all                588    478 (93)    207 (332)   279 (280)   427 (88)    477 (93)    373 (179)   468 (101)
probe              31     27          26          26          28          28          14          28
=================  =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========

(Runs bound_restart, bound_hold, bound_slow, bound_hold_amp, bound_slow_amp, bound_hold_carrier and bound_hold_trim.)

- The carrier loop cannot be held. The acquisition reads the phase over 65 words with the weaker telegram in them, and a held phase loses 105 cases and 13 probe starts. A held trim loses 10 cases.
- The amplitude loop is the one that costs cases under the weaker telegram. Held at the acquisition's level it gains 5 weaker_first, 2 rate_limit and 1 sync_block0 case and keeps stronger_first, which makes 399 of the 490 cases outside the review class against 391. The review class falls from 87 to 28, and its cases below the reference model stay at 11, so the review cases that it loses are those that the reference model misses as well. We did not trace why the held level loses them.
- Slowing the amplitude loop to a quarter gains nothing, and slowing all three is much nearer holding them than running them.

These columns are not bounds in the sense of the span. The held loops run on the acquisition's estimates, which the weaker telegram biases, and the model has no exact phase, frequency or level to hold them at.

Where the full bound loses
--------------------------

We traced three losses of the full bound that the chip and the reference model both recover. The joined model of bound_restart ran seeds 1015, 1037 and 1012 on jrec_oracle with its options and ``+pass_dump``, sweep_chip's model ran them on the record, and ``scripts/span_case_trace.py`` compared the two dumps (folder dump). The three cases are lost alike in bound_unfinished. Every residual decision over the weaker telegram was also checked against its true chips with a short script outside the repository. In all three cases every landing of the channel is alike in both runs (index, exclusion, feed, the residual demodulator's active flag and resume word), so the pass planning taken from the trace is not where they differ. Errors are RMS per component in 8-bit steps, and the gain and phase are those of the regenerated wave against the true stronger telegram.

=========  ==============  ==================  ===================================  ==========  =========
seed/case  class           stronger            weaker                               chip        bound
=========  ==============  ==================  ===================================  ==========  =========
1015/6     stronger_first  T L 15 at 12503.1   C L 12 at 13135.5, sync at 13327.1   2/2 2/2     2/2 0/2
1037/6     stronger_first  T L 16 at 13912.8   T L 13 at 14345.9, sync at 14538.8   2/2 2/2     2/2 1/2
1012/7     weaker_first    T L 14 at 15325.4   C L 26 at 14576.3, sync at 14767.9   3/3 2/2     2/3 2/2
=========  ==============  ==================  ===================================  ==========  =========

1015/6 goes wrong in the lane's wave, through the amplitude loop. Over the last 150 samples of the stronger block 1, where the weaker block 0 lies under it, the loop takes the wave's gain from 0.99 to 0.93 in both runs, and the wave error rises to 4.2. Two weaker chips then flip. The chip decides them with a margin of only -8 and -4, and the bound at +16 (chip's run left, bound right)::

  segment  clean err  wave err  phase   gain  shift  rms   |  clean err  wave err  phase   gain  shift  rms
    13600       4.31      4.22   +2.4  0.939  -0.08  3.24  |       3.29      3.05   -0.1  0.935  +0.00  3.05
    13632       4.26      4.23   -2.0  0.923  -0.06  3.83  |       4.42      4.24   -3.4  0.928  +0.00  4.24
  chip 13646: base value 0 telegram 1 metric -8 pos 73824, changed value 1 telegram 1 metric 16 pos 86842
  chip 13666: base value 0 telegram 1 metric -4 pos 60728, changed value 1 telegram 1 metric 16 pos 74738

With the amplitude loop held (bound_hold_amp) the gain stays at 0.988, the wave error over those two segments falls to 0.9 and 2.9, both chips go to -80 and -76, and the case is recovered. The phase is the same in both runs.

1037/6 goes wrong at the span's last sample. The bound loses the weaker block 1 on one chip (196, at sample 15138), decided 1 with a metric of +420. The stronger telegram ends at 15136.993. The true span of block 1 has its rate rounded to 1/4096 sample per chip, so after 112 chips it ends about 0.008 sample late, just past sample 15137. The lane therefore regenerates sample 15137 at full level where the transmitter sent nothing, and the wave error over that segment is 22.4 against 0.35 in the chip's run, where the edge loop ended the block a sample earlier (end sample 15137 against 15138). The request's resolution, not a loop, loses this case, and holding the amplitude loop does not change it.

1012/7 is a thin decision. The weaker block 2's chip 320 (sample 15858) lies under the stronger block 0 and is decided 1 at +16, where the chip decides -88. The wave there is 5.1 off with a phase error of -6.2 degrees and a gain of 0.965, about as in the chip's run (4.5, -5.2 degrees and 0.957), so the carrier and amplitude loops have pulled it off in both. The residual demodulator's timing at that chip differs by 0.15 sample between the two runs (D against the release), and that tips it. With the amplitude loop held the wave is within 0.15 of the full bound's and the chip comes out right, so the margin there is a few metric steps either way.

A block pass that stops short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dump of 1012/7 also showed a weakness of the release that no earlier record names. The stronger block 0's pass ends with the word that holds the request's end sample (16087), but the block's last edge lies at 16087.8, after that word's last sample, so the pass never finishes. The next block is a continued pass, which starts from the end sample and position that an older pass left. Block 1 is then regenerated about half a chip off and not cancelled at all, in the chip's run and the bound's alike::

  segment  clean err  wave err  phase   gain  shift  rms   |  clean err  wave err  phase   gain  shift  rms
    16096      69.60     69.55 +141.5  0.840  +0.40 67.80  |      70.60     70.46 -178.1  0.752  -0.40 69.15
    16160      48.16     48.12 +111.6  0.257  +0.40 47.66  |      46.93     46.95 +169.3  0.108  -0.40 47.25

The weaker telegram has ended by then, so this case does not depend on it. In the record 57 of the 1,473 window and block passes end unfinished (F records with the finished flag at 0). In the full bound's dumps of all 50 sweep runs (folder dumpall) 35 do, and 34 of them are followed by a continued block. ``+unfinished_end`` hands on the sample after the last one made, with the chip in progress there and the position that a finish at that sample would have set. With the restart it gains 3 cases on the true span (bound_unfinished against bound_restart). bound_unfinished ran at 32aa1b3, where the option set the position to zero, and bound_unfinished2 repeats it at 252af07 with every CASE line, seed-1 case and probe start the same, since the restart sets that position again. In the RTL the same fix would set the lane's end sample, position and chip when a pass ends before its finish.

Not run, and weaknesses
-----------------------

- Seed 1032 stops on the true-span copy in every sweep that takes its plans from the trace, so its 12 cases are in no column. Only the restart step ran with ``+plan=model``.
- The lane's clears come from the chip's trace, so the bound cannot read past the point where the chip's lane gives a telegram up. 27 of the full bound's losses end there (section Cases that the chip's clear cuts off), and the true bound lies between the measured and the upper figure. The classification by the last fed word was done by a short script outside the repository, and only five of the 27 were checked against the trace's clear records.
- The joined model still takes request plans, acquisition and block passes, the live demodulator's state and the frame buffer's answers from the chip's trace. A change that moves a pass in the RTL is only partly modelled.
- The spans are exact only in start and rate, and to the request's resolution of 1/4096 sample, which loses 1037/6. The request's frequency, phase and level are the chip's, and each block's acquisition still reads them from the window with both telegrams in it. The model cannot hold the loops at the true phase and level, so the held columns are not a bound on what exact estimates would give.
- The held and slowed loops ran on the restart step, before ``+unfinished_end``.
- Of the full bound's 107 losses only the three above were traced. Why the held amplitude loses the review cases, and the probe starts 520, 527 and 531, were not traced.
- The quiet check and the bench's collision, review and residual runs were not run, because the joined sweep does not hold them.
- No RTL was changed, and nothing was synthesized.
