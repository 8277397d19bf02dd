Lane pass that ends before its block's last edge
================================================

A window or block pass ends with the word that holds its request's end sample. The pass normally stops regenerating at its span's final edge, the edge after the block's last chip, and ``sic_nco`` keeps the sample, edge position and chip there (``end_sample``, ``end_pos``, ``end_chip``) for the next block of the same telegram, which is a continued pass (setup kind 2). Where the final edge lies after the last sample of that word, the pass ends before it and never sets these registers. The next block then starts from the end that an older pass left, often the previous block's own start, and is regenerated with the wrong chip and timing. The run record Lane bound (section A block pass that stops short) found this in 1012/7 of the collision sweep, where the end sample is 16087 and the last edge lies at 16087.8, and the lane model has the mend as its option ``+unfinished_end``.

We counted the passes on main's RTL in a record of the 50 sweep runs (run record_main below). 57 of the 1,473 window and block passes end unfinished (F records of types 0 and 1 with the finished flag at 0), and 54 of them are followed by a continued block. Every such continued pass starts regenerating at its first word's first sample, three samples ahead of its request's start, and cancels next to nothing. Over the samples that they regenerate the 54 leave 29 to 63 rms where the window holds 44 to 50, and 38 of them leave more than the window. Three of them::

  seed 1006 case 5: block 2 span 13227 to 14082, regenerated from 13224
                                window 48.6 rms   cleaned 50.2 rms

  seed 1033 case 7: block 0 of the stronger C L 10, block 1 regenerated from 17700
  block 1 span 17703 to 17799   window 46.3 rms   cleaned 62.5 rms

  seed 1012 case 7: block 1 span 16087 to 16421, regenerated from 16084
                                window 45.0 rms   cleaned 49.8 rms

The rms figures are per component in 8-bit steps over the samples that the pass regenerated, from the W records of the lane trace.

The mend
--------

In the RTL a pass that ends unfinished now hands on exactly what ``+unfinished_end`` hands on in the model (commit 385f4b1):

- the sample after the last one regenerated, which is ``half_index`` after the last half-word;
- the edge position that a finish in that sample would set, the timing state after the last half-word plus 4,096, or 0 where that is negative;
- the chip in progress, ``chip_current``.

``sic_lane`` pulses ``pass_end`` a cycle after the FINISH state of a window or block pass, and ``sic_nco`` loads the three registers where the pass has started and not finished. Edge corrections keep arriving for up to about 14 cycles after the last half-word, and ``pos_less_rate`` takes them, while the model's position is the one after the last half-word. ``sic_nco`` therefore sums the corrections taken since the last half-word in ``late_adjust`` and keeps ``pos_less_rate`` less that sum in a register (``tail_less``), so the pulse finds the position as the last half-word left it. Each new stage is one 17-bit or 18-bit add, and the 18-bit add and the clamp to 0 feed the ``end_pos`` flops, which are loaded at most once a pass. A generic Yosys synthesis of ``sic_nco`` alone (``synth -flatten``, then ``abc`` to simple gates, not the kit's cells) gives 4,434 cells against 4,144 on main, 34 of them flops, and the longest path stays at 46 levels in both. The chapter Units and interfaces (section Lanes) describes what the lane hands on.

The F record of a pass is written in the FINISH state, one cycle before the pulse, so an unfinished pass still shows the older end in its F record. The model's ``finish_pass`` reports its end before the option acts too, so the replay compares F records as before and checks the new end through the next continued pass's G, W and E records.

Replay against the model
------------------------

``lane-model-check`` and ``lane-join-check`` now pass plusargs to the model (``LANE_MODEL_ARGS`` and ``JOIN_ARGS``, commit a474f3a). The model itself is unchanged, so its default still replays main's RTL.

Each run below has its folder of the same name in /var/cache/girder/s19/short:

- lane_model, ``make lane-model-check LANE_MODEL_ARGS=+unfinished_end`` on 385f4b1: the collision, review, residual and random_collision ``+seed=1`` traces replay on the traced and predicted schedules, ``LANE MODEL CHECK PASS``. None of the four runs has a window or block pass that ends unfinished, so this shows only that nothing else moved.
- record, ``make lane-model-record`` on 385f4b1: the 50 sweep runs, the position probe's 31 starts and random_collision ``+seed=1``, 82 runs in 1,335 s.
- join_unfinished, ``make lane-model-sweep`` on record with ``JOIN_ARGS=+unfinished_end``: 82 runs, 788,682,300 values compared, 0 mismatches, no case line or residual record differing from the chip's, ``LANE MODEL SWEEP PASS``.
- record_main, ``make lane-model-record`` in an export of main (d5d3927), 82 runs in 1,273 s.
- join_main, ``make lane-model-sweep`` on record_main without the option: 82 runs, 784,117,504 values compared, 0 mismatches, the chip's table, ``LANE MODEL SWEEP PASS``. The model's default still replays main's RTL.
- join_check, ``make lane-join-check JOIN_ARGS=+unfinished_end`` on the RTL of 385f4b1: the collision, review, residual and random_collision ``+seed=1`` runs, each ``LANE JOIN PASS`` with 0 mismatches, ``LANE JOIN CHECK PASS``.
- join_default, the replay of record without the option: 34 of the 82 runs differ from the trace (961,264 values), 32 cases get other residual records, and the joined model's table falls back to main's in review_shift (29) and weaker_first (47). The replay therefore sees the mend.

The record's 48 unfinished passes each hand their end to a continued block, and the joined model matches every word of those blocks with the option on. Each of the 48 blocks starts one sample after its request's start, which is the earlier block's end sample, and leaves 1.5 to 17.2 rms, the higher figures where a weaker telegram lies under it.

Bench
-----

Sign-off's bench on 385f4b1 (run so_bench, ``signoff run signoff/girder.toml --only design,bench -j 3``, after ``make bond-pad-views``) passes 10 of the 12 runs in 87 s. residual and random_collision ``+seed=1`` fail as on main and as listed in signoff/pending:

- residual, quiet check: mode T block 0 leaves 1.434 rms per component (over 1.3), block 1 0.999, and mode C blocks 0 and 1 leave 0.916 and 0.703;
- random_collision ``+seed=1``: case 4 reads 2/2 1/2 and case 5 1/3 3/3, the CASE lines of main;
- storm: ``FIGURE sic_window_cycles 1029``.

``make bench-faults`` (run faults) passes all six runs: block_ends, pass_stall, rate_offset, last_block, sync_chip and handover_passed.

Collision sweep
---------------

The sweep on 385f4b1 (run sweep_short, ``make collision-sweep SWEEP_JOBS=3 SWEEP_OUT=/var/cache/girder/s19/short/sweep``, 1,268 s, runs/collision_sweep_short_pass.txt) recovers 423 of 600 against 412 in main's sweep_s18. The record of each RTL carries the same 50 runs with the sweep's arguments and the lane traces. The record of the mended RTL gives all 600 CASE lines of sweep_short, and record_main gives sweep_s18's table and its 164 lines of cases whose model checks failed, so the records compare the two RTLs case by case.

=================  =====  =============  ===========  ===========
class              cases  specification  sweep_s18    sweep_short
=================  =====  =============  ===========  ===========
stronger_first     100    0.917          90           90
weaker_first       80     0.833          51           49
weaker_first_band  20     0.333          13           13
rate_limit         100    none           56           57
sync_block0        100    0.917          82           82
sync_last_block    100    0.917          91           92
review_shift       100    0.917          29           40
all                600                   412          423
=================  =====  =============  ===========  ===========

The mend gains 16 cases and loses 5:

- gained: 11 review_shift (1006/5, 1009/11, 1018/11, 1021/5, 1029/11, 1031/11, 1033/11, 1042/5, 1043/11, 1044/5, 1046/11), 2 rate_limit (1013/8, 1050/8), 1 weaker_first (1033/7), 1 sync_last_block (1046/4) and 1 sync_block0 (1046/9);
- lost: 3 weaker_first (1006/7, 1042/7, 1050/7), 1 rate_limit (1021/8) and 1 sync_block0 (1050/9);
- 1032/7 and 1041/7 read one weaker block more and stay partial.

The review cases gained are all of review cases 1 and 3 shifted by 1 or -3 samples. At those shifts the stronger T L 41's block 1 ends unfinished, and the weaker C L 41's later blocks lie under the block 2 that main regenerated wrongly. With the mend every one of the 40 cases of review cases 1 and 3 is recovered, at every shift. Review case 2 is lost at every shift as before.

None of the five lost cases has a pass that ends unfinished, in either record. Each starts later than on main (by 273, 265, 1, 282 and 9 samples), because an earlier case of the same seed, where the mend acted, held the lane for a different time and the bench waits for the lanes to go free. Their telegrams then fall on other window words and sample phases. In these cases the lane cleans the stronger blocks as on main (within 0.8 rms), and the weaker telegram's residual decision goes the other way. We did not trace those decisions.

Case for the testbench
----------------------

Seed 1006 case 5 changes most clearly, with the same timeline in both records::

  CASE 5 review_shift stronger_first 9.0 dB df 2500 Hz ch 5, stronger T L 41 at 11611.3 f -1500 rate 0.010 phase 1.00,
    weaker C L 41 at 12311.3 f 1000 rate 0.000 phase 2.20, review cases 1 and 3 shift 1,
    R C L 10 at 10659.3 f -1500 rate 0.000 phase 0.20, read 2/2 3/3 3/3, model 2/2 3/3 3/3, result recovered pass

On main the same line reads ``read 2/2 3/3 1/3``, result partial fail. The stronger telegram's block 1 pass ends unfinished in both records, its F record showing block 0's end (0x3054, sample 12372). The block 2 pass that follows then takes its first word's edge position from that end on main and from the new one after the mend, and it finishes 7 samples later (lane traces of seed 1006, main's first)::

  F 3968972 1 0 3054 1053 1 ee7d7 2f170 4724 3de
  G 4230811 0 -19263 0
  F 4231262 1 1 370c 729 1 f45b7 580b0 15208 0

  F 3968972 1 0 3054 1053 1 ee7d7 2f170 4724 3de
  G 4230811 0 -16604 0
  F 4231262 1 1 3713 2703 1 9fa4e 29950 3314 3d9

The passes of the stronger telegram:

======================  ===========  ===========  ========  =============  =============
pass                    span         first        finished  cleaned rms    cleaned rms
                                     regenerated  (F)       record_main    record
======================  ===========  ===========  ========  =============  =============
block 0 (window pass)   11611-12371  11612        1         4.9            4.9
block 1 (continued)     12371-13227  12372        0         16.7           16.7
block 2 (continued)     13227-14082  13224, now   1         50.2           17.2
                                     13228
======================  ===========  ===========  ========  =============  =============

The window over block 2 is 48.6 rms, and after the mend the 17.2 left is the weaker telegram. The testbench run would play this case alone and require every block of all three telegrams with a good CRC. Seed 1033 case 7 (weaker C L 26 under a stronger C L 10, 2/3 to 3/3 on the same timeline) is the two-telegram alternative, but the reference model reads only 2 of its 3 weaker blocks.

Not run, and weaknesses
-----------------------

- The chip was not synthesised, and the flow did not run, so the new stages' timing at 120 MHz rests on the generic synthesis of ``sic_nco`` above.
- The five lost cases were not traced beyond the lane's passes.
- The bench's coverage and mutants and the netlist bench did not run.
- The F record keeps the older end for an unfinished pass, so the hand-on is checked only where a continued block follows. In the record every one of the 48 is followed by one.
- The counts of unfinished passes and the rms figures come from short scripts outside the repository, read from the lane traces of both records.
