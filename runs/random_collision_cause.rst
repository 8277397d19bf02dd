random_collision: the lost blocks of cases 4 and 5 at their cause
==================================================================

The bench run ``+test=random_collision +seed=1`` lost a block in two of its six drawn cases that the reference model recovers (pending rows random_collision_seed1_case4 and _case5). We reproduced both on the RTL of 7bbbcbb, compared the lane and the residual demodulator with the model sample by sample, and changed the live demodulator's block estimator (commit f7f7e2a on the branch ``s8-rtl``). Case 5 is now recovered as the model predicts. Case 4 is not, and the change loses two blocks elsewhere in the bench, so the bench still fails.

How it was run
--------------

``signoff run signoff/girder.toml --only design,bench --out build/so_b0 -j 3`` on 7bbbcbb gave::

  OPEN  bench        16 of 17 items passed, 74 s
          fail run/test=random_collision,seed=1: BENCH FAIL 3 failed checks in random_collision, after: CHECK FAIL
          14786774.6 ns: case 4 ch 4 residual telegram 0: record ch 4 src 1 lane 0 mode 1 block 1 bytes 1 crc 0 ...

Both cases also fail when run alone after power-up (``+first=4 +cases=1 +drawn_only`` and ``+first=5``), so we traced them alone. The traces came from a scratch copy of the bench, kept out of the repository. It prints every word that the lane lands (window sample, regenerated wave, cleaned sample, amplitude, carrier and trim), every request, and every decision, timing error and byte of the residual demodulator. A copy of the model prints its lane state for every sample of a pass, its residual demodulator's decisions, each telegram rendered alone without noise, and the edges that its line fit takes. A replay runs the model's residual demodulator on the chip's own cleaned samples, with optional delays of its timing corrections.

Case 5: the preempting telegram's span starts half a sample early
-----------------------------------------------------------------

Review case 2 moved by -1 sample puts a mode-C telegram at 1029.0 over a weak mode-T telegram, which it preempts 60 chips into block 1. The residual demodulator takes block 1 up again from its start at 790 and decodes it wrongly from byte 5 on (0x0C for 0x3C), the byte that lies under the stronger preamble. The first wrong chip ends at 1037.

The lane regenerates the stronger block 0 from a span that starts 0.47 sample early. The live estimator formed the start from the telegram loop's first edge of the block and its period from the first and last loop edges, then extended it back by 64 chips. The model fits a least-squares line through the block's measured edges instead, and its model chapter records that the two-edge form loses weaker-first collisions.

===========================  ==================  ==================  ========
stronger block 0 request     start               rate (1/4096)       truth
===========================  ==================  ==================  ========
7bbbcbb, two loop edges      1028 + 2175/4096    16400               1029.0
model, line fit              1028 + 3467/4096    16392
f7f7e2a, line fit            1028 + 3427/4096    16392
===========================  ==================  ==================  ========

On 7bbbcbb the residual over samples 1020 to 1115 was 21.8, 16.9 and 18.3 RMS per component in 32-sample segments, against 16.5, 12.3 and 15.6 for the model. With the model's start and rate forced into the lane's request register, the case was recovered as the model predicts.

Fix: ``live_dmd`` adds every measured leading edge of a data chip to five sums per channel, and ``dmd_estimate`` forms the line from them with four multiplier units and two restoring divisions, about 70 cycles per block (doc/units.rst). On the traced cases every request now lies within 0.01 sample of the model's, with the same rate to one step of 1/4096. The change adds about 2,500 flops, a count of its registers. Synthesis was not run.

Case 4: one chip of the weaker CRC under the stronger's last block
------------------------------------------------------------------

A mode-C weaker telegram (L 10) 11.0 dB down lies under the last block of a mode-T stronger one. Block 1 is read from the residual with its data byte right and its first CRC byte wrong (0x34 for 0x14), one chip at samples 1378 to 1382. We checked the span, the block boundary and the tail pass first, and all three match the model:

- the last block's pass regenerates samples 811 to 1411 with the postamble, as the model's lane does, and the stronger telegram ends at 1410.7
- the words from 1416 on reach the residual demodulator in regeneration-off passes, and the CRC's second byte, decided there, is right

The wrong chip lies 30 samples before the stronger telegram ends. The model decides it with a metric of -276, against about 700 on the chips around it, so it is a marginal chip in the model as well. Over samples 1312 to 1411 the lane's regenerated wave leads the model's by 5 to 8 degrees at 6% less amplitude, and the residual is 13 to 15 RMS against 11 to 12. The residual demodulator's chip period rises to 4.03 to 4.04 samples there (the weaker telegram's is 4.008, the model's loop 4.00 to 4.02).

The replay separates the two. The model's residual demodulator run on the chip's own cleaned samples recovers both blocks, so the lane's cancellation is good enough for the model's demodulator and the loss lies in ``res_dmd``. The replay still recovers both blocks with its timing corrections one to four chips late, in the telegram loop alone or in both loops with the search on the telegram loop's gains as in ``res_dmd``. The three-chip latency of ``res_dmd`` and its search gains therefore do not explain the loss. Our first replay had delayed the search loop at the model's own search gains (2 and 5), which rings and loses the telegram at its sync as runs/residual_search.rst describes, and we first read it as the latency. A compensation tried on that reading in ``res_dmd`` (the position correction taking 4/128 of the error instead of 1/128 while a telegram is held) did not recover case 4 and was not kept. Without the search's rate term case 4 is lost all the same.

Traced step by step, ``res_dmd`` and the model's demodulator on the same cleaned samples differ in block 1 only at this chip, with periods of 4.024 and 4.022 samples. The chip's boundaries around it lie at 1377.531 and 1381.556, the model's at 1377.445 and 1381.468, and the telegram's own at 1376.96 and 1380.97, so both loops are about half a sample late there and ``res_dmd`` 0.09 sample later still. An edge sample joins the chip that ends at the boundary when less than half of it lies after the boundary. Both boundaries lie close to the middle of a sample, so the 0.09 sample shifts the chip's window by one sample: sample 1378 goes to the chip before and sample 1382 comes into this one. Their discriminators (-20 and +24 in the chip's units) move the sum from -72 to -28, and with the offset term the metric from -419 to +4. The loss is thus the loops' common timing error late in the block, on a chip where a 0.09-sample difference in loop state between ``res_dmd`` and the model decides it. We found no fault in ``res_dmd``'s arithmetic there, and case 4 is not fixed.

New losses with the line fit
----------------------------

The line fit loses two blocks that 7bbbcbb recovered:

- collision B of ``+test=collision`` (a mode-C weaker telegram preempted by a mode-T one at -4.7%): byte 2 of the weaker block 0 (0x0D for 0x2D), 25 samples into the stronger preamble. The span now starts at 3523.79 like the model's (the telegram starts at 3523.6). Both lanes start the span about 28 degrees off in carrier phase after the acquisition. The model's loop corrects from the fourth sample and is 8 then 4.6 degrees off at samples 3544 to 3559. The chip's corrections land about 28 samples after their error, and its carrier gain per sample is half the model's, so it is still 13.5 then 10.2 degrees off. The model's demodulator fails on the chip's cleaned samples here too, so this loss lies in the lane.
- case 3 of random_collision (weaker sync in block 0, 14.7 dB), only after cases 0 to 2. Alone it passes. The replay recovers it from the chip's cleaned samples, so it lies in ``res_dmd``. In context its samples sit one position further along the window words than alone. It is recovered with the search's rate term off or halved (``RATE_SHIFT`` 4), which then loses case 2 at +12% chip rate.

Lane gains tried
----------------

Each variant changed ``sic_engine`` alone on top of f7f7e2a and ran random_collision, collision and review on the scratch bench. None recovers every case, and none was kept.

====================================================  =======================  ==========  ===============
engine change                                         random_collision lost    collision   review
====================================================  =======================  ==========  ===============
none (f7f7e2a)                                        cases 3, 4               B           pass
carrier gain x2 (``CARRIER_SHIFT`` 12)                cases 3, 4               B           3 checks fail
carrier x2 and edge x2                                cases 1, 3, 4            B           6 checks fail
edge x2 (``EDGE_SHIFT`` 7)                            cases 2, 3, 4            A, B        9 checks fail
amplitude x2 (``AMP_SHIFT`` 4)                        case 4                   B           pass
amplitude x4                                          cases 3, 4               A, B        6 checks fail
amplitude x2, carrier /2                              cases 2, 4               B           3 checks fail
amplitude x2, trim /2                                 case 4                   B           pass
carrier x2 for the first 16 updates of a span         case 4                   B           pass
edge x2 for the first 16 updates                      case 3                   B           pass
carrier and edge x2 for the first 16 updates          case 3                   B           pass
====================================================  =======================  ==========  ===============

The carrier gain per sample is half the model's, and the amplitude and edge gains 0.64 of it. Raising them all the time hurts elsewhere, because a correction lands about 28 samples after its error, against 4 in the model. The start-of-span boost recovers case 4 only through a changed loop state in block 0, so it does not address that case's cause.

Results
-------

``signoff run signoff/girder.toml --only design,bench --out build/so_b2 -j 3`` on f7f7e2a::

  FAIL  bench        15 of 17 items passed, 103 s
          fail run/test=collision: BENCH FAIL 3 failed checks in collision, after: CHECK FAIL 4899321.0 ns: collision B ch 1
          residual telegram 0: record ch 1 src 1 lane 0 mode 1 block 0 bytes 10 crc 0 ... has wrong data bytes
          fail run/test=random_collision,seed=1: BENCH FAIL 4 failed checks in random_collision, after: CHECK FAIL
          12528202.3 ns: case 3 ch 3 residual telegram 0: ... has wrong data bytes
          note: the runs took 90 s in all

==========================================  ====================  ====================
bench                                       7bbbcbb (so_b0)       f7f7e2a (so_b2)
==========================================  ====================  ====================
runs in BENCH PASS                          11 of 12              10 of 12
random_collision, recovered in full         cases 0 to 3          cases 1, 2
random_collision, as the model predicts     cases 0 to 3          cases 0, 1, 2, 5
random_collision, below the model           cases 4, 5            cases 3, 4
collision                                   pass                  collision B fails
runs' time in all                           66 s                  90 s
==========================================  ====================  ====================

A later run (``--out build/so_b4``) on the estimator as committed, after the first edge's sum was written from the working copy so that Icarus elaborates it (``scripts/xcheck_reset.sh`` had failed on a name used before its declaration, and passes 23 probes now), gave the same results with the runs at 64 s in all.

In case 0 the chip of 7bbbcbb read the weaker telegram, which the model misses. Case 5's third block is missed by the model too. Every run but random_collision simulates the same number of cycles on both RTLs (random_collision 2.5% fewer), so the longer time comes from the machine's load, which stood at about 13 after so_b2 beside a release run of the chip. fb_wrap passed on f7f7e2a only after the line was made faster. With one multiplier bit a cycle and about 130 cycles per block, the jobs of the eight channels queued behind each other and 16 checks failed on aborted or missing records.

The collision sweep (``scripts/collision_sweep.sh 50 12 3 2500``, the target ``make collision-sweep`` with three jobs instead of four) on f7f7e2a against the sweep of 73eb96e, whose RTL, bench and model are those of 7bbbcbb:

====================  =====  ===================  ===================  =============  ==================
class                 cases  recovered 73eb96e    recovered f7f7e2a    specification  below the model
====================  =====  ===================  ===================  =============  ==================
stronger_first        100    89 (0.890)           81 (0.810)           0.917          9, now 13
weaker_first          80     45 (0.562)           53 (0.662)           0.833          32, now 23
weaker_first_band     20     10 (0.500)           9 (0.450)            0.333          9, now 10
rate_limit            100    56 (0.560)           61 (0.610)           none           35, now 30
sync_block0           100    80 (0.800)           81 (0.810)           0.917          16, now 15
sync_last_block       100    88 (0.880)           83 (0.830)           0.917          12, now 13
review_shift          100    29 (0.290)           29 (0.290)           0.917          71, now 11
====================  =====  ===================  ===================  =============  ==================

The sweep took 1,172 s for its runs. A case counts as recovered when every block of every telegram is read with a good CRC, and as below the model when the chip misses a block that the model recovers or reports one wrongly. Both sweeps recover 397 of 600 cases, but the cases below the model fall from 184 to 115. Review case 2 now loses only what the model loses (its third block), at every shift, which is why review_shift still counts 29. The weaker-first and rate-limit classes gain, and the stronger-first and last-block classes lose 8 and 5 cases, where the chip's lane and residual demodulator now miss blocks with the model's own estimates.

Where the remaining losses lie
------------------------------

We ran 17 of the sweep's cases below the model alone after power-up on the scratch bench of f7f7e2a, each with the replay of the model's residual demodulator on the chip's own cleaned samples:

=============================================================  =====  ===============================================
outcome                                                        cases  seed and case
=============================================================  =====  ===============================================
replay recovers the blocks that the chip missed (``res_dmd``)  7      1001/2, 1005/1, 1010/1, 1011/1, 1014/1, 1025/0, 1031/0
replay misses them as well (lane)                              5      1005/2, 1010/3, 1013/3, 1018/1, 1041/0
stronger telegram lost live at the chip-rate limit             1      1004/2
recovered in full when run alone                               3      1006/3, 1008/3, 1009/1
the model misses the same blocks alone                         1      1004/1
=============================================================  =====  ===============================================

In 1025/0, for example, the residual demodulator's search ends the weaker preamble with a chip period of 4.04 samples (the telegram's is 4.00, the model's loop 3.98 to 3.99). It then decides two of the 16 chips after the sync wrongly and reads a byte every 12 chips, so it took the telegram as mode T. Every later decision equals the model's. Over the preamble the period jumps by up to 0.08 sample from one chip to the next (3.97 to 4.055 at sample 601, 3.90 at 685), steps that only the rate term makes, since the telegram loop's gains move it by at most 0.016. The case is recovered with the rate term off or halved, and so is case 3 of random_collision, but case 2 at +12% is then lost, so neither setting was kept.

Most of what the chip still loses against the model is thus lost in ``res_dmd``, partly through its rate term, and the rest in the lane, whose corrections come about 28 samples late. Neither was fixed here.

Not run on the change: synthesis, STA, gate-level simulation, coverage, mutants and the flow. The scratch bench and its replays are not in the repository.

Second pass: the search's rate term, case 3 and collision B
-----------------------------------------------------------

We took up the three open causes on the branch ``s9-rtl`` (from aef1a6b). Variants were screened on the scratch bench with plusargs that select them at run time, one build for many settings. The screening set is random_collision seed 1, collision, review, residual, seed 1025 case 0, five runs of six rate-limit cases (seeds 1001, 1004, 1005, 1011 and 1020, ``+class=2``) and three runs of six block-0 sync cases (seeds 1002, 1006 and 1010, ``+class=3``). The count in the tables is the number of its 55 drawn cases that fail a model check.

Rate steps at the first edges of a preamble
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trace of the rate detector in 1025/0 on aef1a6b shows where the large steps come from. At the preamble's first edges the magnitude is still rising (6.0 at sample 577, 14.1 at 593), so the error unit's level is too small and its timing errors stand at or near their limit of two samples:

===========  ==========  =================  ==============
chip at      tau         rate error         period there
===========  ==========  =================  ==============
585          +2.000      +1.000             4.0000
589          +1.484      +0.727             4.0000
593          +0.648      -0.699             3.9844
597          +1.117      -0.121             3.9728
===========  ==========  =================  ==============

Errors and rates are in samples and samples per chip, and the rate is limited to 0.75 before its shift. The steps land three chips later, and the period reaches 4.0551 at 601 and 4.0615 at 605. Later on the preamble most rate errors stay within 0.2 sample per chip, with a few up to 0.42. Case 3's weaker preamble starts the same way (tau at -2.000, -2.000 and +2.000, rate steps of 0.094 sample each). A timing error at the limit carries no rate, so ``res_dmd`` now forms no rate from a pair of edges when either error stands at the limit (commit 89e4d39). This adds two flops and a compare of the held error with the limit. Before that we screened the ways of smoothing the term that the trace suggested:

=====================================================================  ==========  ===============  =========  ======
rate term                                                              1025/0      rc case 2        rc case 3  failing
=====================================================================  ==========  ===============  =========  ======
as on aef1a6b                                                          lost        recovered        lost       17
sign check: the smaller of two successive rates, none if they differ   lost        recovered        lost       18
mean of two successive rates                                           recovered   recovered        lost       15
median of three successive rates                                       recovered   recovered        lost       18
shift 3 for eight rates, then 5                                        recovered   lost             recovered  16
each chip's step bounded to 0.03 sample                                lost        recovered        lost       21
rate from edges four chips apart                                       recovered   lost             recovered  19
the same, mean of two                                                  recovered   lost             recovered  22
first three rates after the squelch opens dropped                      recovered   recovered        lost       16
the same, and the mean of two                                          lost        recovered        lost       16
the same, and the sign check                                           lost        recovered        lost       19
the same, and shift 5 below 0.19 sample per chip (mean of two)         lost        recovered        lost       19
the same, and shift 5 below 0.31 sample per chip (mean of two)         recovered   recovered        lost       20
no rate from an error at the limit (kept)                              recovered   recovered        lost       15
no rate from an error beyond 1.5 samples                               recovered   recovered        lost       18
=====================================================================  ==========  ===============  =========  ======

At +12% the early rates are the ones that pull the period in. In case 2 with the first five rates dropped, the period was still 3.91 at sample 9409, about nine chips into the weaker preamble, against 3.85 on aef1a6b (the telegram's is 3.57). The timing errors then reached -1.94 samples and no sync was found. The variants with a slower shift or longer differences were not traced at case 2.

Case 3 follows case 2's outcome
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every variant above recovers exactly one of random_collision's cases 2 and 3. The cases are not independent, because a case starts at the channel's next sample once the case before has ended. With case 2 recovered, case 3's stronger telegram starts at 10812.0, and with it lost at 10551.0, one sample apart in the window words (10812 is a multiple of four, 10551 is not). We added a wait before the first case to the scratch bench (``+lag_ns``) and ran case 3 alone at each alignment:

=============================  ==========  ==========  ==========  ==========
stronger telegram starts at    33.0        34.0        36.0        40.0
=============================  ==========  ==========  ==========  ==========
aef1a6b                        recovered   recovered   lost        lost
rate term off                  not run     not run     lost        not run
first three rates dropped      not run     not run     lost        not run
=============================  ==========  ==========  ==========  ==========

Alone after power-up it starts at 31.0 and is recovered. Case 3 is therefore lost at each start on a word boundary that we ran (36.0, 40.0 and 10812.0), with or without the rate term, and the finding of the first pass that the halved or disabled rate term recovers it came from case 2, which those settings lose. At 36.0 the model's residual demodulator recovers both blocks from the chip's cleaned samples, at every delay of its corrections from 0 to 4 chips. ``res_dmd`` reads byte 2 as 0x3D for 0x2D. Its chip ending at sample 915 of that run sums -9 with an offset term of -2.5, so the metric is +4 and the chip is taken as 1. The model decides it with a metric of -58 against 105 to 651 on the chips around it. This is a marginal chip, like the one of case 4, and we did not find a fault in ``res_dmd`` there.

Collision B: the first samples of the preempting span
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Collision B's stronger span starts at 3523.79. The weaker block 0's byte 2 ends at 3573 in the model's replay, and its wrong bit (0x20) lies at about 3549 to 3553, 25 to 30 samples into the span. The model's residual demodulator reads 0x0D there from the chip's cleaned samples as well, so the loss lies in the lane. Against the model's lane on the same pass, the chip's regenerated wave differs by these amounts (RMS per component in 8-bit steps, phase of the chip's wave less the model's, 16-sample segments from the sample given):

==============  ==========  ==========  ==========  ==========  ==========
segment         3520        3536        3552        3568        3584
==============  ==========  ==========  ==========  ==========  ==========
difference      2.46        4.24        6.24        9.48        11.31
phase, degrees  -2.4        +4.4        +6.9        +9.6        +8.2
==============  ==========  ==========  ==========  ==========  ==========

From about 3564 the model's edge offset moves by -0.24 sample within 32 samples. With the carrier difference taken out (carrier gain x4 with the predictor below), the chip's phase difference from 3575 alternates in sign from chip to chip by 8 to 16 degrees, which is the lagging edge loop. We tried the engine changes below on the scratch bench, each selected by plusargs. The predictor subtracts from each carrier (or amplitude) correction the corrections applied since its word was generated, scaled by an estimate of the loop gain (1/32 or 1/16), so that a higher gain does not count the same error several times. The slow start generates the span's first words in a pass after an acquisition one at a time, each only when no word is in flight, so that its correction lands before the next word reads the carrier.

=======================================================================  =======================  =====================
engine change                                                            collision                byte 2 of B's block 0
=======================================================================  =======================  =====================
none                                                                     B lost, 3 checks         0x0D
predictor at 1/32                                                        B lost, 3 checks         wrong, not traced
predictor at 1/32 or 1/16, carrier x2                                    B lost, 3 checks         0x0D at 1/32
predictor at 1/32, carrier x4                                            A and B lost, 7 checks   0x0D
predictor, carrier x2, amplitude predictor and x2                        B lost, 3 checks         wrong, not traced
the same and edge x2                                                     B lost, 3 checks         0x0D
carrier x4 with predictor, edge x2                                       A and B lost, 7 checks   0x0D
carrier x4 with predictor at 1/16, edge x4                               A and B lost, 6 checks   0x0D
trim step also moves the carrier by 28 samples of it                     B lost, 3 checks         wrong, not traced
slow start for 8 words                                                   B lost, 3 checks         0x05
slow start for 8 or 16 words, carrier x2 with predictor                  B lost, 3 checks         0x0D
slow start for 16 words, carrier x4 with predictor                       A lost, 4 checks         0x2D
slow start for 16 words, carrier, amplitude and edge x2 with predictors  B block 1 lost, 1 check  0x2D
slow start for 16 words, carrier x4 during those words only              pass                     0x2D
the same, and amplitude and edge x2 during those words                   pass                     0x2D
=======================================================================  =======================  =====================

Every change that leaves the first 25 samples of the span alone loses B. With the predictor and a carrier gain of four times the present one the phase difference falls to within 4 degrees from 3552 on, but the regenerated samples up to 3545 are the same as without it, because no correction from the span's own errors reaches the NCO before about 3546. The correction latency itself therefore has to go, and the slow start removes it for the words where the acquisition's error matters.

The setting with the carrier x4 during the slow words alone was built into the RTL (``sic_lane`` holds a word's start while a word is in flight in the first 16 words of such a span, and ``sic_engine`` takes those corrections with a carrier shift two larger, two flops and a 16-bit offset compare in all). ``signoff run signoff/girder.toml --only design,bench --out build/so_2 -j 3`` on it gave::

  FAIL  bench        15 of 17 items passed, 140 s
          fail run/test=storm: BENCH FAIL 1 failed checks in storm, after: CHECK FAIL 1807411.0 ns: longest
          whole-window pass of 1199 cycles is over the limit of 1,040
          fail run/test=random_collision,seed=1: BENCH FAIL 1 failed checks in random_collision, after: CHECK FAIL
          14574774.3 ns: case 4 ch 4 residual telegram 0: record ch 4 src 1 lane 0 mode 1 block 1 bytes 1 crc 0 ...

Collision passes, random_collision recovers cases 0 to 3 and 5 as the model predicts, and review and residual pass. On the scratch bench's screening set 13 cases fail a model check with that setting, against 15 without it. Each slow word costs about ten cycles, and the first pass of a telegram covers the whole window at two cycles a word with 11 cycles of margin, so 16 slow words put it at 1,199 cycles. Collision B's span is regenerated in such a whole-window pass, so a slow start confined to block passes would not reach it. The change was not kept, and its patch stays with the scratch bench outside the repository.

Results of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/girder.toml --only design,bench --out build/so_N -j 3``, on a machine shared with a sign-off run of the released chip (load 5 to 15):

==========================================  ====================  ====================  ==========================
bench                                       aef1a6b (so_0)        89e4d39 (so_1)        slow start, not kept (so_2)
==========================================  ====================  ====================  ==========================
runs in BENCH PASS                          10 of 12              10 of 12              10 of 12
collision                                   B lost                B lost                pass
storm, ``sic_window_cycles``                1,029                 1,029                 1,199 (limit 1,040)
random_collision, as the model predicts     cases 0, 1, 2, 5      cases 0, 1, 2, 5      cases 0 to 3, 5
random_collision, below the model           cases 3, 4            cases 3, 4            case 4
seed 1025 case 0                            lost                  recovered             recovered
runs' time in all                           113 s                 113 s                 110 s
==========================================  ====================  ====================  ==========================

Seed 1025 case 0 was run on each sign-off build's own bench binary (``+test=random_collision +drawn_only +seed=1025 +first=0 +cases=1 +pace_ns=2500``). The screening counts above come from the scratch bench, where the kept gate was a run-time setting that also dropped errors of 511/256 sample. Built from 89e4d39 itself, the scratch bench gives the same 15 failing cases on the screening set. Sign-off's time for the runs is load-bound here and over the 60 s aimed at in every case.

The bench still fails on 89e4d39. Collision B needs the lane's first corrections to land within a word or two of their errors, which the slow start shows, but the whole-window pass has no cycles to pay for it. Two ways out were not tried: a whole-window pass that gives up the write-back slot of words outside every span to pay for the slow words (whether its read and write slots allow that was not checked, and the storm run also wants that pass to take at least 1,022 cycles), and an acquisition that leaves a smaller carrier error at the span's start. Case 3 follows its start alignment and was recovered only with the slow start. Case 4 was not taken up again.

Not run: synthesis, STA, gate-level simulation, coverage, mutants, the flow and the collision sweep (the bench does not pass on any kept change). The scratch bench, its knob copies of ``res_dmd``, ``sic_engine`` and ``sic_lane``, and the slow start's patch are not in the repository.
