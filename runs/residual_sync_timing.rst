Residual timing at the weaker sync, and the search-loop candidates
==================================================================

The collision under study is a stronger-first case of the specification's collision figure (chapter Reference model, section Collision performance). On channel 1 the stronger telegram is mode T, L = 70, peak 1,024, +1.5 kHz, 2% slow, from sample 2,221.0. The weaker one is mode T, L = 40, 15 dB down at the same offset, 3% fast, from sample 3,095.4, so its preamble and sync lie under the stronger block 1. The expected failure was a search loop that stays half a chip off the weaker preamble until the sync, so that no residual telegram begins. We traced the residual demodulator on main's RTL (75ea6f0), screened three search-loop candidates and four timing settings on the fixed-point model, and changed no RTL, because none of them gains without an RTL cost that the layout cannot take.

How it was run
--------------

The bench was a copy of sign-off's bench outside the repository, whose collision_rate_mix run takes plusargs for both starts, both carrier phases, the weaker chip rate, the noise seed and the pace. It was built with the residual recorder, ``BENCH_EXTRA=tb/trace/res_trace.sv scripts/bench_build.sh build/tbench3 2``, and each run wrote a residual trace (``+res_trace``). Every trace was replayed through the residual model bench (``res_dmd_model_tb``), once with ``+reference_channel=1``, which also runs the reference model's residual demodulator on the cleaned samples that the chip fed its own, and once with ``+chip_dump``. ``scripts/res_chip_timing.py`` sets each chip boundary of the dump against the chips sent. Folders are under /var/cache/girder/s21/res/build.

===  ====  ==========================================================  ====  =========  ========  ========
set  runs  what varies                                                 chip  reference  residual  cleaning
                                                                             model      lost      lost
===  ====  ==========================================================  ====  =========  ========  ========
tr1  24    weaker phase 0 to 5 rad, noise seeds 303, 404, 505 and 811  13    24         4         7
tr3  12    stronger phase 0.5 to 6.0 rad, noise seeds 131 and 811      7     12         3         2
tr4  12    as tr1 and tr3, at 2,500 ns a sample pair                   4     12         3         5
tr2  24    weaker at the nominal rate or 2% slow                       5     13         3         14
===  ====  ==========================================================  ====  =========  ========  ========

The columns count runs in which the chip, and the reference model on its own cleaning, read all three weaker blocks with a good CRC. A lost run goes to the residual demodulator when the reference's demodulator reads the chip's first failed block on the chip's fed samples, and to the cleaning when it fails there too. In two tr2 runs the fed samples end before that block.

In all 72 runs the residual demodulator found the weaker sync at the right chip (record timestamps 3,282 to 3,289), and it opened a record every time. The case as expected, with no residual record at all, did not come out with any of these phases, seeds or paces. Where the chip loses the weaker telegram, the cleaning accounts for 28 runs and the residual demodulator for 13.

What the search loop does
-------------------------

Before the weaker telegram the search loop runs at the nominal period, since errors below the squelch are dropped. On the weaker preamble it starts wherever the noise left it. In every run at +3% it sat 1.4 to 1.9 samples off, near the half chip, for the first 6 to 15 preamble chips, where the chip metrics were -60 to +76 against mostly 100 to 450 once locked. It then slid out of that phase on the 0.12-sample drift per chip between its period and the telegram's, and pulled in. At the nominal rate there is no drift, and the loop still pulled in from about the sixth chip. The pull-in overshoots by 0.5 to 1.2 samples and rings with a half-period of about ten chips, and the rate term moves the period by up to 0.07 sample per correction on the way. Run tr1 v_2.3_4.0_404 (error in samples, positive late, per preamble chip)::

  search: ... 7:-1.58 8:-1.47 9:-1.35 10:-0.75 11:-0.43 ... 15:+0.29 17:+0.59 19:+0.92 21:+0.80 23:+0.73 25:+0.43
          27:+0.27 29:+0.01 31:-0.28 33:-0.39 35:-0.46 37:-0.41 39:-0.25 41:-0.28 43:-0.02 45:+0.12 47:+0.28
  first telegram chip 49: error +0.42 samples, period 3.953 against 3.883, levels 37 / -33
  first 112 telegram chips: error -0.64 to +1.27 samples

The telegram loop then starts from that phase and period. Its period term (error shifted right by 7) needs tens of edges to remove a 1.8% period error, so the phase drifts through block 0. In the ten runs at +3% that the residual demodulator lost, it began the telegram further off than in the 24 that it read:

===============  ====  ==================  ===================  ==================
runs at +3%      runs  phase at the sync,  period at the sync,  largest error over
                       mean and largest    mean and largest     block 0, mean
===============  ====  ==================  ===================  ==================
read             24    0.37, 0.97 sample   1.1%, 2.9% off       0.60 sample
lost in block 0  8     0.60, 0.96 sample   1.8%, 2.3% off       1.13 sample
lost in block 1  2     0.37, 0.50 sample   1.2%, 1.8% off       0.54 sample
===============  ====  ==================  ===================  ==================

The spread overlaps, so the timing at the sync raises the risk and does not decide a run alone. The lost chips themselves are the thin decisions of the run record *Residual chip decisions and the level average*. In tr1 v_2.3_4.0_404, for example, chip 6 of the telegram is decided 0 at metric -120 with its boundary 0.57 sample later than the reference's, and the reference's demodulator reads it as 1 on the same samples.

Candidates
----------

Each candidate was written into a copy of the residual model outside the repository and replayed on the 72 traces. The replay is open loop, so a candidate that keeps a telegram longer than the chip did is fed only as far as the chip's passes reached. The figures count block 0 read with a good CRC and all weaker blocks read with a good CRC:

======================================================  =======  =======  =======  =======  =======  ======
model                                                   tr1      tr2      tr3      tr4      block 0  blocks
======================================================  =======  =======  =======  =======  =======  ======
chip (model defaults, 0 mismatches against the traces)  20 / 50  13 / 30  9 / 25   9 / 22   51       127
half-chip move after 4 thin chips, threshold m2 / 128   19 / 47  13 / 30  9 / 25   11 / 28  52       130
half-chip move after 3 thin chips, threshold m2 / 64    18 / 44  14 / 32  10 / 28  8 / 20   50       124
half-chip move after 6 thin chips, threshold m2 / 256   20 / 50  13 / 30  9 / 25   9 / 22   51       127
period averaged over 8 search chips at the sync         16 / 38  14 / 31  9 / 25   11 / 26  50       120
rate term kept in the telegram                          12 / 15  7 / 11   4 / 4    6 / 9    29       39
correction after 5 pair steps                           19 / 49  13 / 30  9 / 26   10 / 26  51       131
correction after 4 pair steps                           21 / 51  13 / 30  9 / 25   11 / 28  54       134
correction at the next chip (``LAND_NEXT``)             21 / 51  15 / 35  10 / 28  11 / 26  57       140
next chip, with the live search gains                   20 / 48  16 / 39  10 / 28  11 / 26  57       141
corrections in flight taken off (``COMPENSATE``)        20 / 48  13 / 31  9 / 26   11 / 27  53       132
rate term shifted right by 4 (``RATE_SHIFT=4``)         19 / 46  15 / 35  11 / 30  12 / 29  57       140
no rate term (``RATE_TERM=0``)                          10 / 22  13 / 30  3 / 7    7 / 17   33       76
live search gains (``SEARCH_GAINS=1``)                  10 / 25  9 / 20   5 / 13   2 / 3    26       61
======================================================  =======  =======  =======  =======  =======  ======

The half-chip move works like the live demodulator's retry. While searching with the magnitude at or above the squelch, a run of search chips whose metric lies within a threshold of zero moves the next edge half a period later through the position correction register, and the errors of the chips around the move and the corrections still in flight are dropped. The threshold is a power of two from the magnitude's leading bit m (m2 in the table stands for 2^(2m)), because the levels are still near zero when the loop restarts. After 4 thin chips it fired 17 times in the 72 runs, and after 6 at the tighter threshold never, but it acts on a loop that is already drifting out of the half chip. In tr1 v_2.3_4.0_811 it moved the loop from -1.6 to +0.5 samples and the pull-in then overshot to +1.2, so block 0 was lost. In tr4 v_0.5_5.0_811 it moved a loop at -0.8 the wrong way, and the ringing happened to end near zero at the sync. It gains 2 block-0 reads and loses 1 over the 72 runs, which is no better than chance. With a threshold loose enough to fire often it loses more than it gains. A second sync register half a chip away would not help either, because the sync is found at the right chip in every run and the losses come after it.

Only the timing candidates gain, by 6 block-0 reads at most:

- Landing the correction at the next chip, or after four pair steps, takes the error unit's multiply and its ratio stages into fewer cycles, between the decision and the loop. That is candidate D of the run record *Lane redesign on the fixed-point models*. The loop's correction registers already end the chip's worst path at global route (``fix_period`` in run flowcheck_e275), so this is not a small change, and it was not written in RTL.
- A rate term at half the gain gives the same figure here. On the joined model's sweep of the run record *Residual chip decisions and the level average* it lost 6 of 57 rate_limit cases (run sweep_shift4), because the search then pulls in a 12% chip-rate error too slowly. That loses cases that main recovers, so it was not taken.

The same settings were replayed on residual traces of six sweep seeds at the figure's run lengths (``+test=random_collision +drawn_only +figure_lengths +pace_ns=2500``, seeds 1024, 1025, 1028, 1031, 1043 and 1044, 72 cases with 12 stronger-first class losses among them, folder trs). Their CASE lines repeat those of run sweep_spec, and the model replays all six traces with 0 mismatches. Counted over residual blocks closed by the model:

===========================================  ========  =======
model                                        CRC good  CRC bad
===========================================  ========  =======
chip (model defaults)                        162       32
half-chip move after 4 thin chips, m2 / 128  159       33
half-chip move after 6 thin chips, m2 / 128  162       32
half-chip move after 3 thin chips, m2 / 64   148       30
correction at the next chip                  164       32
correction after 4 pair steps                166       30
rate term shifted right by 4                 162       31
===========================================  ========  =======

The move loses blocks here too (seed 1031 alone loses 3 with 4 thin chips), and the timing settings gain 2 to 4 blocks of 194.

No candidate wins back the review run. Replayed on the review trace of run rm_main, the model with every setting above loses the same two blocks of channel 3, where the plan review's case 2 block 1 is lost on two thin chips at the stronger telegram's arrival in a handed-over telegram, outside the search. With the rate term kept in the telegram it also loses the blocks of channel 0.

RTL and checks
--------------

The RTL is unchanged. The residual model bench gained ``+chip_dump=FILE``, which writes the model's chip decisions with their boundary as a sample position and the corrections that it took. It is off by default, and the format is in the chapter *Fixed-point lane model* (section Residual demodulator, Records).

- rm_main, ``make res-model-check RES_MODEL_OUT=build/rm_main RES_MODEL_JOBS=2`` on 75ea6f0 with the copied bench, the four check runs and the collision above: 0 mismatches in every run, ``RES MODEL PASS``. The collision run fails 4 checks, the weaker telegram's three blocks (record 0xd840280c at 3282) and the scenario check that the weaker sync ends inside the stronger block 0, which this placement does not meet.
- rm_check, ``make res-model-check RES_MODEL_OUT=build/rm_check RES_MODEL_JOBS=2`` with the chip dump added and sign-off's bench: collision, review, residual and random_collision ``+seed=1`` replay with 0 mismatches, ``RES MODEL PASS``. The bench verdicts are main's (review fails 3 checks, residual 1 and random_collision 3), and ``make res-model-fault`` on that folder fails the replay on all three edited traces (``RES MODEL FAULT PASS``).
- ``scripts/res_chip_timing.py`` stops on a chip line with a field cut off (``chip line with 10 fields, not 11``) and on a dump without chip lines.

Not run, and weaknesses
-----------------------

- The case without any residual record did not come out in these 72 runs. The bench run collision_sync_block1 (run cases_spec in the run record *Bench collision runs: three collisions below the figure*), the same placement with carrier phases 3.2 and 2.5 rad and noise seed 931, does end with no residual record on main's RTL, and the run record *Trace of collision_sync_block1* traces it. The lane feeds the weaker preamble and sync there, cleaned, and the search loop's rate term leaves the period about 4% short, so the loop slips a chip inside the sync. It is not the long half-chip search that was expected.
- The candidates were screened only on these 72 open-loop replays and on the four check traces, never in RTL. ``make lane-join-check``, ``make bench-faults``, ``make bench-collisions``, the review run on new RTL and the collision sweep were not run, since no RTL changed.
- The 28 runs lost in the cleaning belong to the lane and were not traced further here.
- The copied bench, the model copy with the candidates and the analysis scripts that classified the runs stay in the build folder, outside the repository.
