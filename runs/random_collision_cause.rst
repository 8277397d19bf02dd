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
