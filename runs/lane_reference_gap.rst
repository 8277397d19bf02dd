Where the joined model parts from the reference model
=====================================================

The reference model recovers every block of both telegrams in 445 of the 576 sweep cases that every form of the joined model replays, with stronger_first at 90 of 96 and weaker_first at 64 of 77 (the ``model`` field of the record's CASE lines). With the true span and the edge loop gated under the second telegram, the joined model reaches 86 and 56 (run sweep_oracle_hold of the run record Edge loop held under a second telegram). We traced the reference receiver on the same cases and compared it, case by case, with the joined model's passes, regenerated wave and residual decisions. No RTL was changed.

The lane's regeneration is not where the two part. Under the weaker telegram the joined model's wave is as close to the stronger telegram as the reference's, and in most traced segments closer. The reference's residual demodulator, run from its own start on the joined model's cleaned samples, recovers every residual block in 46 of the 59 cases that the joined model loses and the reference recovers, leaving out 4 in which the joined model already misses a live block. The 63 losses fall into these groups:

- 23 cases are cut by the replay itself. The joined model takes the lane's release from the chip's trace. Where the chip's residual demodulator has already failed the weaker telegram, the lane is cleared while the joined model's residual demodulator is still inside that telegram with no chip decided wrongly, and no further pass feeds it. These cases cannot be scored by the join as it stands.
- 8 cases lose the handed-over block. The chip hands a preempted telegram over at the block before the current one when the current block began less than about 64 samples before the stronger telegram. That earlier block has already passed and been cancelled by the lane, so the residual demodulator decodes it again from cancelled samples, fails its CRC and ends the telegram. The reference hands over at the current block.
- 15 cases are lost in the residual demodulator itself. It misses the weaker sync (3) or decides a chip of thin margin wrongly (12), where the reference's demodulator keeps the block on the same cleaned samples.
- 13 cases are lost in the cleaning, since the reference's demodulator also fails on the joined model's cleaned samples. In 4 of them the joined model regenerates the stronger block 0 at a small fraction of its amplitude where the true span starts in another sample than the chip's, which again looks like a limit of the replay.
- 4 cases are lost in the live demodulator, whose blocks the join takes from the chip's trace.

The handover stands out as a chip mechanism with a simple cause. Moved to the block after the passed one in the joined model (``+handover_passed=next``), it recovers all 8 cases and loses none. That gives 471 of the 576 with the true span gated (463 before), 392 with the anchored fit (385) and 393 with the chip's own span (388).

How it was traced
-----------------

The reference receiver (``wmbus_model_pkg``) runs the live demodulator over the whole channel, then regenerates every passed block in order, then runs the residual demodulator once from the window start or from the first handover inside the window. Its demodulator, lane and receiver classes gained a ``trace_file`` handle, zero by default, that writes every pass, every regenerated sample with the lane's edge offset, carrier and amplitude, every block's estimates, every sync and preemption and every chip decision with its metric. ``model/reference_trace_tb.sv`` renders one drawn case as the bench does (same telegrams, noise seed and length), runs the receiver once plain and once traced, and stops with ``REFERENCE TRACE FAIL`` if the two differ in any block. With ``+replay=FILE`` it also runs the reference's residual demodulator on the reference's cleaned window with another model's cleaned samples put in, from the reference's own start and handover.

``scripts/reference_case.py`` takes a case's draws from the truth script and its noise seed from the same draw sequence, runs the bench and checks its result against the MODEL lines of the recorded log. All 500 drawn cases of the 50 sweep runs outside the review class give their MODEL lines back (folder /var/cache/girder/s18/refcmp/build/ref/all). ``scripts/reference_compare.py`` prints a case side by side: the reference's live blocks, passes and residual start, the joined model's passes and first fed word, the regenerated wave of both against the stronger telegram rendered alone per 32-sample segment, and both sides' residual decisions over the weaker telegram with their wrong chips. ``scripts/reference_gap_cases.py`` lists every case of a joined sweep that the reference recovers and the sweep loses, with the chip's and the reference's handover, the first wrong chip, the lane clear and the group above. ``make reference-gap`` builds the bench and runs that listing, and the joined model reruns the seeds concerned with ``+pass_dump``::

  make reference-gap REFERENCE_OUT=/var/cache/girder/s18/refcmp/gap_next \
    REFERENCE_RECORD=/var/cache/girder/s18/gate/jrec_oracle \
    REFERENCE_SWEEP=/var/cache/girder/s18/refcmp/sweep_oracle_hold_next \
    REFERENCE_JOIN_ARGS="+edge_hold=/var/cache/girder/s18/gate/ranges_truth +handover_passed=next"

For sweep_oracle_hold the dumps came from the gate study's joined model (jbuild3) with ``+edge_hold`` on the true-span copy. Their records equal those of sweep_oracle_hold in all 32 seeds dumped. The listing of the 48 seeds took 14 s.

Errors are RMS per component in 8-bit steps for a stronger peak of 64. The two demodulators' metrics are on different scales, so each margin is set against its own median over the weaker telegram.

The cases
---------

=========  ===============  =================  =================  ==========  =========  ===========  ==============
seed/case  class            stronger           weaker             chip        reference  true, gated  where it parts
=========  ===============  =================  =================  ==========  =========  ===========  ==============
1001/6     stronger_first   T L 10 at 12895.3  T L 19 at 13388.3  2/2 0/2     2/2 2/2    2/2 1/2      lane clear
1010/6     stronger_first   T L 13 at 13753.0  T L 20 at 14073.7  2/2 0/2     2/2 2/2    2/2 1/2      lane clear
1014/1     weaker_first     T L 19 at 2839.0   C L 21 at 2195.4   1/2 2/2     2/2 2/2    1/2 2/2      handover
1037/1     weaker_first     T L 20 at 2433.5   C L 20 at 1784.0   1/2 2/2     2/2 2/2    1/2 2/2      handover
1015/6     stronger_first   T L 15 at 12503.1  C L 12 at 13135.5  2/2 2/2     2/2 2/2    2/2 0/2      residual chip
1014/6     stronger_first   T L 13 at 13799.1  T L 12 at 14377.5  2/2 0/2     2/2 2/2    2/2 0/2      residual chip
=========  ===============  =================  =================  ==========  =========  ===========  ==============

The reads are in the CASE line's order, which is the weaker telegram first in weaker_first. "True, gated" is run sweep_oracle_hold.

In all six cases both models regenerate the same spans in the same order. The weaker telegram's own passed blocks come first, block 0 of the stronger telegram is acquired and its block 1 continues from the lane's own edge. Over the segments in which the weaker telegram is on air, the joined model's wave is the closer to the stronger telegram in every case (RMS of the segment errors 1.81 to 4.51 against 2.39 to 6.02 in the reference, and nearly equal in 1037/1). In 1015/6, for example, the segment at 13504 is 4.83 off at +5.9 degrees in the reference and 1.23 off at +1.4 degrees in the joined model. The reference still decides every weaker chip correctly in all six.

Lane clear taken from the trace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1001/6 the chip fails the weaker telegram's block 0 and its lane is released just after its last follow pass, at the end of the weaker block 0. The joined model reads that block correctly and has decided the first 10 chips of block 1 when the trace's clear reaches its residual demodulator::

  reference: chips 48 to 335 decided, median margin 374, 0 wrong
  joined: chips 48 to 201 decided, median margin 46, 0 wrong

Its next decisions, from sample 14200 on, are a search with metrics near zero. 1010/6 is alike, except that the chip never holds the weaker telegram and runs no follow pass at all, so the joined model's feed ends with the stronger's block 1 at sample 14842. All 23 cases of this group decide every chip before the cut correctly, and in all of them the reference's demodulator recovers the whole telegram on the joined model's cleaned samples. In every one the cut falls after the stronger telegram has ended, so the rest of the residual telegram lies on clean air, and most of these cases would likely be recovered if the lane were kept.

``+plan=model`` does not lift the cut (run sweep_oracle_hold_plan, 462 of the 576 against 463), because it predicts follow passes but still takes the lane's clear and the residual demodulator's clear from the trace. Holding back the clear alone would not help either. The lane's clock gate shuts 7 gated cycles after the clear in 1001/6 and stays shut until the next case's request (gate trace of seed 1001, where the gated count stops at 2686624 and resumes at core cycle 4870414 with the next case), so the joined model has no lane cycles in which to run follow passes of its own.

Handover to a cancelled block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel of the live demodulator keeps the start of the block before the current one. At preemption it hands over the latest block start that precedes the stronger telegram's first sample, and it takes that sample to be 64 chips before the stronger sync ends. The sweep's telegrams begin 48 chips before their sync ends, so the earlier block is taken whenever the current one began less than about 16 chips (64 samples) before the stronger telegram. In all 8 cases of the group the current block is block 1 and began 4 to 51 samples before the stronger telegram. Block 0 has passed, its request has reached the lane, and the lane has cancelled it before the handover arrives. In 1014/1 the residual trace's context load and the reference's preemption read::

  load 505572 41b04 0073 00000994 00000995     (chip: block 0, sample 2452)
  S 0 3030 preempt 0 59.31 2835                (reference: block 1, sample 2835)

The joined residual demodulator then decides the 96 chips of the cancelled block 0 again, every one as 0 on a metric that drifts to its own offset, fails block 0's CRC and ends the telegram at sample 2838, just as block 1 starts. 1037/1 is alike (block 0 at 2040, the reference's handover at 2423, the stronger telegram at 2433.5). On the joined model's cleaned samples the reference's demodulator, started at its own handover, reads block 1 in all 8 cases.

Residual decisions
~~~~~~~~~~~~~~~~~~

In 15 cases the joined model's residual demodulator loses a block that the reference's demodulator keeps on the same cleaned samples. In 3 it finds no sync of the weaker telegram, and in 12 it decides one to five chips wrongly at a thin margin::

  1015/6 joined: chips 48 to 160 decided, median margin 43, 2 wrong
    chip 127 at 13646: decided 1 metric +3, sent 0, other side 0 at -61
  1014/6 joined: chips 48 to 192 decided, median margin 127, 3 wrong
    chip 85 at 14720: decided 1 metric +5, sent 0, other side 0 at -72

In 1014/6 the reference's demodulator decides chip 85 on the joined model's cleaned samples at -14, so that chip is thin in both, but chips 95 and 103 are -308 and -644 there against +5 in the joined model. The difference thus lies in the residual demodulator's own timing or levels. We did not trace it further. The residual timing candidates of the run record Lane redesign on the fixed-point models act on this part.

Cleaning and live blocks
~~~~~~~~~~~~~~~~~~~~~~~~

In 13 cases the reference's demodulator also fails on the joined model's cleaned samples, so the cleaning differs from the reference's there. In 4 of them (1021/7, 1035/9, 1036/2 and 1040/3) the joined model's wave over the stronger telegram's block 0 starts at 0.03 to 0.2 of the telegram's amplitude, while the same cases replayed on the chip's spans start at 0.93 to 0.99 (dumps in /var/cache/girder/s18/refcmp/build/dump_traced). In each the true span starts in another sample than the chip's, for example at 3503.924 against 3504.327 in 1036/2. The acquisition reads and pass limits that the joined model takes from the chip's trace then likely no longer fit the span, so these four are probably a limit of the replay with a changed span. The chip itself recovers 1035/9 and 1040/3. The other 9 cases of the group were not traced further.

In 4 cases the joined model misses a block that the reference's live demodulator reads, which the join takes from the chip's trace. These were not traced further.

Causes by class
~~~~~~~~~~~~~~~

Cases that the reference recovers and sweep_oracle_hold loses (listing /var/cache/girder/s18/refcmp/build/ref/gap_oracle_hold.txt):

=================  ===========  ========  ========  ========  ========  ====  ===
class              lane clear   handover  residual  residual  cleaning  live  all
                                          sync      chip
=================  ===========  ========  ========  ========  ========  ====  ===
stronger_first     6            0         0         2         1         0     9
weaker_first       4            5         0         3         2         0     14
weaker_first_band  2            3         0         1         1         0     7
rate_limit         0            0         1         4         4         2     11
sync_block0        4            0         0         2         5         2     13
sync_last_block    7            0         2         0         0         0     9
all                23           8         3         12        13        4     63
=================  ===========  ========  ========  ========  ========  ====  ===

A case goes to the first group that fits, in this order: live, handover, lane clear, residual sync, residual chip, cleaning. A case counts as a lane clear only if no chip before the cut is wrong. The listing was made with ``python3 reference_gap_cases.py`` on the dumps in /var/cache/girder/s18/refcmp/build/dump, since sweep_oracle_hold holds no build of its own. The listing on run sweep_oracle_hold_next (folder gap_next) gives the same table with the handover column empty.

The handover moved to the next block
------------------------------------

``+handover_passed=next`` of ``model/lane_join_tb.sv`` rewrites a traced context load whose block the live demodulator has already passed (its ``recorded`` flag). The new context names the next block, with its leading edge at the passed block's request start plus its span's chips at the request's rate, that rate as its period and the flag cleared. The default, ``traced``, leaves every load as traced. The first sweep built the joined model and scorer at this branch::

  make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s18/gate/jrec_oracle \
    LANE_SWEEP_OUT=/var/cache/girder/s18/refcmp/sweep_oracle_hold_next LANE_SWEEP_JOBS=3 \
    JOIN_ARGS="+edge_hold=/var/cache/girder/s18/gate/ranges_truth +handover_passed=next"

The other runs took the replay and summary steps of ``scripts/lane_model_sweep.sh`` with that build, 55 to 63 s each at three jobs (runs sweep_traced_next, sweep_anchored_next and sweep_anchored_hold_next). Seed 1032 stops on every changed span as before, so the table leaves out seeds 1007 and 1032 as the earlier records did. The columns without "next" are the gate study's runs sweep_traced, sweep_anchored, sweep_anchored_hold and sweep_oracle_hold.

=================  =====  =========  =========  =========  =========  ==========  =========  =========  ========  ========
class              cases  reference  chip's span, running  anchored fit, running  anchored fit, gated   true span, gated
-----------------  -----  ---------  --------------------  ---------------------  --------------------  ------------------
\                                    traced     next       traced     next        traced     next       traced    next
=================  =====  =========  =========  =========  =========  ==========  =========  =========  ========  ========
stronger_first     96     90         86 (8)     86 (8)     78 (14)    78 (14)     75 (16)    75 (16)    86 (9)    86 (9)
weaker_first       77     64         45 (29)    48 (26)    49 (25)    54 (20)     45 (29)    50 (24)    56 (19)   61 (14)
weaker_first_band  19     18         10 (8)     12 (6)     10 (9)     12 (7)      11 (8)     14 (5)     12 (7)    15 (4)
rate_limit         96     58         53 (32)    53 (32)    58 (28)    58 (28)     56 (30)    56 (30)    58 (27)   58 (27)
sync_block0        96     87         79 (13)    79 (13)    78 (15)    78 (15)     71 (21)    71 (21)    80 (14)   80 (14)
sync_last_block    96     89         87 (8)     87 (8)     84 (10)    84 (10)     83 (9)     83 (9)     86 (9)    86 (9)
review_shift       96     39         28 (68)    28 (68)    28 (11)    28 (11)     28 (11)    28 (11)    85 (11)   85 (11)
all                576    445        388 (166)  393 (161)  385 (112)  392 (105)   369 (124)  377 (116)  463 (96)  471 (88)
probe              31                28         28         24         24          25         25         27        27
lost / gained                        0 / 0      0 / 5      28 / 25    28 / 32     44 / 25    44 / 33    11 / 86   11 / 94
=================  =====  =========  =========  =========  =========  ==========  =========  =========  ========  ========

The chip's column equals "chip's span, traced". Brackets count the cases below the reference model, and "lost / gained" counts cases against the chip. The option moves 11 handovers in the 50 sweep runs. It recovers each of the 8 cases of the handover group wherever the rest of the case is read, raises 1033/7 and 1040/7 from one to two of three weaker blocks, and loses no case in any column. On the chip's spans over all 600 cases (run sweep_traced_next, ``LANE MODEL SWEEP PASS``) weaker_first rises from 47 to 50 of 80 and weaker_first_band from 10 to 13 of 20, and the other 71 runs replay with zero mismatches. Without the option the same build replays the chip's spans with zero mismatches in all 82 runs and gives the chip's table (run sweep_traced_default).

What the RTL would need
~~~~~~~~~~~~~~~~~~~~~~~

The live demodulator already keeps a passed flag with the older block (``ctx.older.passed``). Taking the older block only when it has not passed (``r_use_older <= ctx.older.valid && !r_lead_negative && !ctx.older.passed``) hands over the current block from its own start fields, which is one gate. That form takes the live loop's edge and period at the current block's start, not the request's span end that the option uses, so it is not exactly what was modelled. The current block can then start a little after the stronger telegram, and its start fields were measured while the stronger preamble was on air. The reference accepts this and restarts its levels from the sync level, as the residual demodulator already does. A stronger start estimated 48 chips before the sync end instead of 64 would move most of these cases as well, but a block that begins within the estimate's error of the stronger telegram, as 1014/1's block 1 began 4 samples before it, would still go either way.

Not run, and weaknesses
-----------------------

- The 23 cases cut by the trace's clear were not scored. The joined model would have to hold back the traced lane clear and the residual clear while its own residual demodulator holds a telegram, keep the lane's clock running and plan the follow passes itself, which ``lane_join_tb`` does not do. Until then every joined figure undercounts the cases in which the joined model outlives the chip's residual demodulator.
- The RTL form of the handover was not modelled or written, and nothing was synthesized.
- The reference trace bench handles drawn cases only. The review class, random_collision ``+seed=1`` and the probe were not traced.
- The residual-chip, residual-sync and live groups and 9 cases of the cleaning group were not traced to a cause inside the units. The acquisition of the 4 other cleaning cases was not traced to the pass that misfits.
- The grouping is a rule of the listing script. It matches decisions to chips by the nearest trailing edge, and its replay fills the samples that the joined model never fed with the reference's own cleaned samples, which after the stronger telegram are the received samples.
- Seeds 1007 and 1032 are left out of every table, and the true-span and anchored sweeps end in ``LANE MODEL SWEEP FAIL`` on seed 1032 as before.
- No quiet-cancellation figure was formed, since the joined sweep does not run the residual run.
