Two collision cases traced to their cause
=========================================

The bench runs collision_rate_mix (case 1) and collision_last_block (case 2) are stronger-first collisions at df 0 inside the specification's collision figure, and main's RTL fails both. We traced each on main's RTL, unchanged since c0821e1, with the bench of 1cc71ac with the lane, residual, score and gate recorders, and compared the cleaned window with the stronger telegram rendered alone. The reference model's residual demodulator was then run on the samples that the chip fed its own residual demodulator (``reference_trace +replay``), which tells the lane's cleaning from the residual demodulator's decisions. No RTL was changed. The lane model now hands on an unfinished pass's end by default, since the RTL has done so since the lane_short_pass mend.

Every figure below is from a run in /var/cache/girder/s20/h-trace-build (the worktree's build folder) unless another folder is named. Errors are rms per component in 8-bit steps over 32-sample segments, and "left" is the cleaned window less the received samples without the stronger telegram.

Case 1, a rate mix at 15 dB
---------------------------

The stronger telegram is mode T, L = 70, 2% slow, from sample 2230.8, and the weaker one is mode T, L = 40, 3% fast, 15 dB down at the same offset, from sample 2681.9. Its sync ends at 2869 inside the stronger block 0, and its blocks lie under the stronger blocks 0 to 3.

The bench run (run bc_main, ``+test=collision_rate_mix`` on the trace bench, folder bc_main) reads every stronger block and the weaker block 0, and the weaker blocks 1 and 2 fail their CRC::

  collision_rate_mix: residual records 0xd850280c at 2870 0xe840c00c at 3429 0xe8413c0c at 4268

Here the cause lies in the residual demodulator. The chip fed each sample once, and the reference's residual demodulator reads all three weaker blocks on exactly those samples::

  REPLAY telegram 1 samples 5530: R R R

Over the weaker telegram the lane leaves 2.2 to 2.8 rms against the reference model's own 1.8 to 2.3. Of the chip's residual decisions over the weaker telegram, 547 pair with one of the reference's demodulator on the same samples, and 3 of those go the other way, each with a thin margin where the reference's is wide (res trace fields cycle, index, sample, value, pos, period, plus, minus, mag)::

  chip 211758 00000f4a 0 1 04e14 3e310 0031 ffcb 06f   reference block 1 chip 124, 0 at -356.1
  chip 211967 000010ec 1 1 17704 3e3ca 0031 ffc6 06a   reference block 2 chip 16, 0 at -176.0
  chip 212022 0000115a 0 1 048ae 3de4e 0025 ffc8 052   reference block 2 chip 44, 0 at -132.8

The first of them falls in the segment at 3904, where the stronger block 2 begins and the lane leaves 5.4 rms, its worst over the weaker telegram. The lane therefore adds to the risk there, but the residual demodulator makes the decisions that lose both blocks. The residual demodulator was not changed.

The case as first reported (weaker block 0 with a bad CRC, header 0xD840280C, and nothing more) comes out with other carrier phases and seeds (0.4 and 2.2 rad, bodies 701 and 702, noise seed 131 on channel 1, run runs_main/case1 of a local copy of the bench). There the record is the same, and the reference's demodulator also fails on the chip's fed samples, so the cleaning loses it. Three chips flip, at 3102, 3133 and 3160, all in the first 160 samples of the stronger block 1. That block is a continued pass, and the lane leaves the stronger telegram there at 5 to 6 rms, where the reference model leaves 1.7 to 4.1:

=======  ============  =========  =====  ==============  ===============
segment  chip's wave   phase      gain   edge late       reference's
         error         (degree)          (sample)        wave error
=======  ============  =========  =====  ==============  ===============
3008     1.58          -1.0       0.995  0.04            1.29
3040     2.93          -2.7       0.975  0.04            3.32
3072     6.03          -7.0       0.949  0.09            4.10
3104     5.06          -4.1       0.968  0.08            2.58
3136     6.02          -4.1       1.001  0.18            1.72
3168     4.88          -2.7       1.011  0.14            1.94
3200     2.86          -1.2       0.981  0.08            2.14
=======  ============  =========  =====  ==============  ===============

The mechanism is the loop. At df 0 the weaker telegram's chips add a phase error of a steady sign, so the carrier and edge loops follow it, and the lane's loop gains double whenever the tracked amplitude falls below 64.0 (0x400 in 8.4), because the update is normalised by the amplitude's leading bit. The stronger peak is 64 steps, so the gain toggles within one step of it. In the block 1 pass it does so on the first words, and the edge moves 0.1 to 0.18 sample late within 40 words. The E records show the doubled gain (fields quadrature, in-phase, timing, carrier delta, trim delta, amplitude delta, edge delta, carrier, trim, amplitude), first the window pass's last word and then block 1's fourth word::

  E 906955 509 -26 -6 26 -832 -52 -2 26 11bb0 29226 40d 0
  E 1169840 4 -33 -9 33 -2112 -132 -3 66 113f0 29102 3f7 66

In the window pass 110 of 196 words and in the block 1 pass 123 of 222 words ran at the doubled gain. A continued block does not start badly by itself. Over the first 64 samples of the 15 continued blocks of collision_last_block's draw 0, which no weaker telegram overlaps, the wave is 0.6 to 2.2 rms off, as over the rest of those blocks. With exact cancellation put in over 3072 to 3199 alone, the reference's demodulator reads the weaker blocks 0 and 1. Block 2 then loses one chip at 4764, where the stronger block 2 ends at +3 to +4.6 degrees.

Case 2, a weaker telegram under the last block
----------------------------------------------

The stronger telegram is mode C, L = 255, from a sample index 40 past a word boundary at the nominal rate, so its final edge falls exactly on a sample (9592 in draw 0). The transmitter sends that sample at full level with the last chip. The weaker one-block telegram starts 8 samples before the stronger block 16, and its data start at 9568, so the stronger telegram's last sample lies under its sixth data chip.

The lane regenerates only the samples before its final edge. Where that edge comes out even a few hundredths of a sample early, the last sample is left at the full 64 steps. That is the whole loss. In the bench run (bc_main, ``+test=collision_last_block``, 5 of 12 draws read) the weaker telegram is lost in 7 of the 8 draws whose final edge is early and read in all 4 whose edge is late. The F records give the final edge as ``end_sample`` less ``end_pos``/4096. For draw 0::

  F 819696 1 1 2578 267 1 1cf68 c5790 18180 3bb      (end sample 9592, final edge 9591.935)

The draws, with the samples that the chip fed its residual demodulator replayed through the residual model (``res_dmd_model_tb``, which reproduces the RTL's records on the unedited trace) with only the stronger telegram's last sample cancelled:

====  =======  ===========  ==============  ======================  ===========  =========  ==============
draw  channel  final edge   last sample     chip                    reference    reference  residual model,
               (sample)     left (steps)                            model        on chip's  last sample
                                                                                 samples    cancelled
====  =======  ===========  ==============  ======================  ===========  =========  ==============
0     4        -0.065       64              lost                    read         read       read
1     1        -0.022       64              lost                    read         lost       read
2     6        -0.054       64              lost                    lost         lost       read
3     2        -0.073       64              lost                    lost         lost       read
4     5        -0.030       64              read                    read         read
5     2        +0.034       4.0             read                    read         lost
6     4        -0.024       64              lost                    lost         lost       read
7     1        +0.025       7.9             read                    read         read
8     2        +0.016       4.3             read                    read         read
9     3        -0.007       64              lost                    read         read       lost
10    5        +0.008       7.8             read                    read         read
11    1        -0.060       64              lost                    lost         lost       read
====  =======  ===========  ==============  ======================  ===========  =========  ==============

With the last sample cancelled the chip's own residual demodulator reads 6 of the 7 lost draws, which would make 11 of 12. At the nominal 2,500 ns a sample pair (run lb2500, ``+test=collision_last_block +pace_ns=2500``) the chip reads 6 of 12. The five draws with an early final edge (0, 2, 3, 6 and 11, at -0.033 to -0.073 sample) are all lost and are all read once their last sample is cancelled. The six with a late edge are read but for draw 4, whose edge is +0.004 and whose weaker sync is not found at all (no residual record), which we did not trace. The reference model reads 8 of 12 in this run, because its span, from a line fit, also ends before the last sample in about half the draws. The same case with the weaker start moved by a random fraction of a sample and random channels and phases (12 draws, folder variants, c2b_*) gave the same pattern. Lane edges were from -0.051 to +0.073, and the chip lost 3 draws, each with the last sample left. In the two that the reference's demodulator reads on its own cleaning, it reads the weaker telegram on the chip's fed samples once that one sample is cancelled.

The mechanism is the span, at its final edge. It is not a fault of the edge loop alone. The live demodulator's own request for block 16 ends early as well (start 9320.0073 at 3.99976 samples a chip, so 9591.991 in variant c2b_v4), and the final edge of every estimator scatters by a few hundredths of a sample. The fixed cases of the bench start on whole samples at exact chip rates, so the telegram's end always falls on a sample, and that sample goes uncancelled on one side of the scatter. Drawn cases end at a random fraction, and there the same rule leaves a sample only in the few cases whose end lies within the edge error of a sample.

What was tried in the lane model
--------------------------------

The loop changes that bear on case 1 were screened on the joined model with the record of main's RTL (/var/cache/girder/s20/record, 82 runs of c0821e1). Each run below replays that record with the joined model built by ``make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s20/record LANE_SWEEP_OUT=build/lsw_base LANE_SWEEP_JOBS=3 JOIN_ARGS=+unfinished_end`` (run lsw_base, 0 mismatches, the chip's table) and the replay and summary steps of scripts/lane_model_sweep.sh with the options named:

=================  =====  ========  ==============  ======================  ==============
class              cases  lsw_base  lsw_norm        lsw_normedge5           lsw_edge5
                                    +norm_request   +norm_request           +edge_shift=5
                                                    +edge_shift=5
=================  =====  ========  ==============  ======================  ==============
stronger_first     100    90        87              85                      85
weaker_first       80     49        48              48                      51
weaker_first_band  20     13        12              13                      14
rate_limit         100    57        58              57                      59
sync_block0        100    82        75              78                      80
sync_last_block    100    92        91              90                      89
review_shift       100    40        40              40                      40
all                600    423       411             411                     418
=================  =====  ========  ==============  ======================  ==============

Normalising the loop gains by the request's amplitude, which removes the toggle at 64, brings the block 1 wave of case 1 to 3.7 to 4.4 rms and still loses one chip. Together with half the edge gain the joined model reads all three weaker blocks of case 1 (the local copy), but every candidate loses more cases than it gains in stronger_first and sync_block0, so none went into the RTL. This agrees with the run record Lane redesign, where the request's normalisation lost on the sweep as well.

For case 2 no edge estimate closes the gap, since the reference model's line fit scatters as the loop does. A final edge read a small margin later in the last span regenerates the stronger telegram's last sample in these draws, but in drawn cases it also regenerates samples that were never sent (as in 1037/6 of the run record Lane bound). We screened that rule with a copy of the lane model outside the repository (build/sic_lane_model_pkg_margin.sv), whose ``+end_margin=M`` moves the last span's final edge M/4096 sample later, built as the joined model in build/join_margin. On collision_last_block's trace the joined model then reads the weaker telegram in 9 of 12 draws at M = 256 and in 11 of 12 at M = 512, against 5 at M = 0, where it replays the trace with 0 mismatches. On the record it loses cases and gains none:

=================  =====  ========  =================  =================
class              cases  lsw_base  lsw_margin256      lsw_margin512
=================  =====  ========  =================  =================
stronger_first     100    90        89                 89
weaker_first       80     49        49                 49
weaker_first_band  20     13        13                 13
rate_limit         100    57        56                 55
sync_block0        100    82        82                 79
sync_last_block    100    92        91                 88
review_shift       100    40        40                 40
all                600    423       419                413
=================  =====  ========  =================  =================

A margin therefore only moves the loss from telegrams that end on a sample to those that end just before one, and it was not taken into the RTL. Case 2 stays below the specification's figure until the final edge is known to within about 0.01 sample, which neither the lane's loop nor the live demodulator's request reaches.

Lane model default
------------------

The lane model's ``+unfinished_end`` is now on by default, and ``+unfinished_end=0`` turns it off for records of older RTL. ``make lane-model-check`` without LANE_MODEL_ARGS (run lane_model_check) passes on the traced and predicted schedules as before, and ``make lane-join-check`` without JOIN_ARGS (run join_check, folder build/join_check) gives ``LANE JOIN CHECK PASS`` with 0 mismatches in collision, review, residual and random_collision ``+seed=1``. The same joined model replays the record of main's RTL with 0 mismatches and the chip's table (run lsw_default), and the traces of collision_rate_mix and collision_last_block with 0 mismatches, against 15,165 and 561,105 mismatched values with ``+unfinished_end=0``.

Not run, and weaknesses
-----------------------

- No RTL changed, so sign-off's bench, ``make bench-faults``, the collision sweep and the generic synthesis were not run for this record.
- The residual demodulator's three decisions in collision_rate_mix were found, not traced inside ``res_dmd``.
- The missed weaker sync of draw 4 in run lb2500 was not traced.
- collision_rate_mix ran only at the bench's own pace (1,000 ns a sample pair with a fast lead), and collision_last_block at that pace and at 2,500 ns.
- The analysis scripts (cancellation by segment, replay files, draw table, patched residual traces) are short scripts in the build folder, outside the repository, and the local copy of the bench with the case file reader is there too.
- Each loop and margin candidate was screened only on the joined model with the traced plans and clears, and not on the RTL.
