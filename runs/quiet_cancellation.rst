Quiet cancellation in mode T: the common phase loses its damping
================================================================

The SIC engine tracks the strong telegram with four loops updated once a word. The carrier phase, its frequency trim and the edge offset share the quadrature error sum, and the amplitude takes the in-phase sum. The residual run ends with a noiseless telegram alone on channel 5, and the bench holds what the lane leaves in the window to 1.3 rms per component, the upper end of the reference model chapter's 0.8 to 1.3. In mode T at +5% chip rate and +4 kHz block 0 leaves 1.434 (pending row quiet_cancellation_mode_t). We reproduced the row's figures, compared the lane with the reference model sample by sample, and tried three RTL changes. The cause is found. None of the changes is taken, because each one loses residual blocks in the bench's collision runs.

How it was run
--------------

- ``s11q_base`` is ``signoff run signoff/girder.toml --only design,bench`` on 0defcbf. Design passes 14 of 14, the bench 16 of 17 with random_collision failing on cases 4 and 5 as in the pending list. The quiet settings ran on the same binary as ``+test=residual +quiet_mode=M +quiet_rate=R +quiet_freq=F``.
- ``s11q_scratch`` is a scratch copy of the bench, kept out of the repository, with monitors bound into ``sic_engine`` and ``sic_lane`` and a copy of the model that prints its lane for every sample. It prints the request, each setup and acquisition result, the table index, carrier, trim and amplitude of every regenerated sample, every loop update and every landed word. It also runs the model's receiver on the quiet telegram's own 8-bit samples and measures its cleaned window over the bench's sample ranges. That gives the model's figures below.
- ``s11q_force`` is the scratch bench on a copy of the RTL whose request fields, acquisition results, normalisation and loop gains can be replaced from plusargs.
- ``s11q_grid`` is the scratch bench's quiet check alone (``+test=quiet_only``, telegram at sample 2754.3) over 64 settings of mode T at -12, -5, 0, +5 and +12% and mode C at -0.3, 0 and +0.3%, each at -8, 0, +4 and +8 kHz and carrier phases 1.9 and 4.4 rad.
- Each attempt (runs ``s11q_a1`` to ``s11q_a3``) is ``signoff run signoff/girder.toml --only design,bench`` on its commit, the four quiet settings on its binary, and a part of the collision sweep (runs ``s11q_sweep_a1`` to ``s11q_sweep_a3``, ``scripts/collision_sweep.sh 10 12 2 2500 1001``, seeds 1001 to 1010). Run ``s11q_sweep_base`` is the same part on 0defcbf.
- Scratch previews ran the review, collision, residual and random_collision runs with 13 variants of the engine selected by plusargs.

The figures of the row
----------------------

Residual rms per component over the bench's ranges (block 0 from the first preamble sample), run ``s11q_base``, and the model on the same samples, run ``s11q_scratch``:

==========================  ================  ================  ================  ================
telegram on channel 5       lane, block 0     lane, block 1     model, block 0    model, block 1
==========================  ================  ================  ================  ================
mode T, +5%, +4 kHz         1.434             0.999             0.915             0.867
mode T, 0%, 0 Hz            1.226             0.798             0.779             0.758
mode C, 0%, -8 kHz          0.916             0.703             0.826             0.887
mode C, +5%, +4 kHz         1.320             1.398             0.803             0.877
==========================  ================  ================  ================  ================

The first three rows give every figure of the pending row, so each of them now has a run. The mode-C row at +5% is outside mode C's chip-rate tolerance, which the bench takes as 0.3%, and fails the bound as well. The bench's own lines for the first row::

  quiet cancellation: block 0, samples 21 to 751, residual 1.434 rms per component, the telegram 45.3 rms
  CHECK FAIL 3912789.4 ns: quiet cancellation leaves 1.434 rms per component in block 0, over 1.3
  quiet cancellation: block 1, samples 752 to 1086, residual 0.999 rms per component, the telegram 45.3 rms

Lane against model on block 0
-----------------------------

The estimates differ little. Run ``s11q_scratch``, mode T at +5% and +4 kHz, the telegram's start at 20.3 samples after the channel's sample 2734:

=============================  ==================  ==================
block 0                        lane                model
=============================  ==================  ==================
span start                     20.238              20.298
chip period                    15605 (3.8098)      15604 (3.8096)
request frequency              575 (3,509 Hz)      657 (4,010 Hz)
acquired trim                  +472 Hz             -0.02 Hz
frequency after acquisition    3,982 Hz            4,010 Hz
acquired carrier (2^20/turn)   322,384             317,877
acquired amplitude             63.06               64.00
=============================  ==================  ==================

The residual itself shows where they part. The phase of the window sample against the regenerated one, averaged over 48 samples, wanders by about 2 degrees with a period of about 860 samples in the lane, and by about 1 degree in the model. The part of it signed by the chip, which a timing error would leave, stays small in both after the first segment:

==============  ==============  ==============  ==============  ==============
samples         lane rms        lane phase      model rms       model phase
==============  ==============  ==============  ==============  ==============
21 to 68        2.17            +0.16           1.06            -0.85
213 to 260      1.81            +2.10           0.96            -0.80
405 to 452      0.99            +0.37           0.68            -0.08
645 to 692      1.82            -2.04           0.71            -0.13
741 to 751      1.17            -1.06           0.90            -0.72
==============  ==============  ==============  ==============  ==============

The lane's first segment also carries a chip-signed error of -2.2 degrees from its start 0.06 sample early, which its edge loop removes within about 100 samples. In the 54 samples of block 0 where the lane's table index and amplitude equal the model's, its regenerated sample is the model's to the bit, so the table, the multipliers, the rounding and the subtraction are not involved.

Run ``s11q_force`` hands the lane the model's estimates. Single ones move the figure either way, and all of them together bring block 0 to 0.940 while block 1 rises to 1.156. The estimates thus set how large the excursions are, but they do not cause them:

===========================================================  ==========  ==========
the lane takes                                               block 0     block 1
===========================================================  ==========  ==========
its own estimates                                            1.434       0.999
the model's span start and fraction                          1.460       1.152
the model's request frequency                                1.360       1.145
the model's frequency and acquired trim                      1.541       1.258
the model's acquired amplitude (64.00)                       1.248       1.232
all of the model's estimates and its normalisation           0.940       1.156
===========================================================  ==========  ==========

Cause
-----

The loop gains are not the model's. Per word (two error samples), with ``r`` the amplitude over the power of two that normalises it, the lane's updates come to these, from the shifts in ``sic_engine``. The sign detector's sums are 4/pi of the model's products on average. Note that the lane takes ``r`` from its tracked amplitude and the model from the request's, so in this case (63.06 against 64) the lane's ``r`` is about 2 where the model's is 1.

==============================================  ================  ================
update for a phase error p (rad)                model             lane
==============================================  ================  ================
carrier (rad)                                   0.0625 r p        0.0313 r p
frequency trim (rad per sample)                 1.22e-4 r p       1.22e-4 r p
edge offset (samples)                           0.0625 r p        0.0398 r p
phase that the edge move takes back (rad)       0.0491 r p        0.0313 r p
net pull on a common phase error (rad)          0.0134 r p        0
==============================================  ================  ================

The edge loop takes the error signed by the current chip. Under a common phase error it therefore ends 1 chips early and 0 chips late (or the reverse), and each such move turns the regenerated phase after the next transition by the deviation times the move (pi/4 rad per sample in mode T), always against the carrier's correction. In the model the carrier update is a little larger, so a common phase error still decays. In the lane the two cancel exactly in mode T (4/pi times pi/4), the carrier's update nets to nothing, and only the trim integrator holds the phase. That loop has no damping. Its natural period at this amplitude is about 810 samples, close to the 860 seen, and the acquisition's frequency error (-18 Hz here, +10 Hz in the model) makes it ring by about 2 degrees. At a peak of 64 that is about 1.1 rms per component, which with the model's 0.9 gives the 1.43. In mode C the deviation is 0.707 rad per sample, the net pull is small but positive (0.0032 r p), and the figures are lower. The comment above the gains in ``sic_engine`` says that the carrier runs at twice the model's gain and the edge at the model's. By the arithmetic above they run at one half and about two thirds of it.

The model chapter gives the trim loop a damping of 1.4, which follows from the carrier's gain alone. With the edge's pull the model's net gain is 0.0134 r p, a damping of about 0.3, so the model's own phase rings as well, only less. The estimates and the acquisition only set how far the loop rings. Run ``s11q_grid`` shows that the model exceeds 1.3 in 6 of its 46 decoded settings within +-5%, up to 1.764 at -5% and +8 kHz, so the chapter's bound of 0.8 to 1.3 up to 12% and 8 kHz does not hold for the model either. The lane exceeds it in 20 of those 46. Six settings are left out, because neither the lane nor the model decodes them live (+12% at 0 and +8 kHz, and mode C at +0.3% and -8 kHz, at this start).

Attempts
--------

Each attempt ran the whole bench at RTL and the four quiet settings. Runs ``s11q_a1`` to ``s11q_a3``, figures of blocks 0 and 1:

==============================  ============  ============  ============  ============  ==================================================
RTL                             T +5% +4k     T 0% 0 Hz     C 0% -8k      C +5% +4k     other bench runs
==============================  ============  ============  ============  ============  ==================================================
0defcbf                         1.434 0.999   1.226 0.798   0.916 0.703   1.320 1.398   random_collision cases 4 and 5 lost (pending)
1, model's gains                1.202 0.969   0.809 1.029   0.832 0.986   1.118 0.850   review fails, random_collision also loses case 3
2, edge turn in the carrier     1.290 1.089   1.094 1.020   0.934 0.704   1.566 1.110   review and random_collision's sync position 0 lose blocks
3, carrier 1.5 times            1.353 1.096   0.959 0.907   0.843 0.716   1.192 0.995   random_collision loses case 3 and recovers case 4
==============================  ============  ============  ============  ============  ==================================================

Attempt 1 (713922d, reverted in e4a13cd) sets ``CARRIER_SHIFT`` to 12 and adds half the edge update again, which brings all three updates to the model's within 5% and the net pull to 0.0156 r p. It meets the bound in all four settings, and its scratch variant meets it in 39 of the grid's 46 settings within +-5% against 26. The review run loses W's block 2 under B's block 2 of its long collision::

  CHECK FAIL 14387659.2 ns: review long ch 0 residual telegram 0: record ch 0 src 1 lane 0 mode 1 block 2 bytes 16 crc 0 aborted 0 level 23 first 5784 has wrong data bytes

and random_collision loses case 3 (the weaker sync in block 0 at 14.7 dB) besides cases 4 and 5. On the sweep's seeds 1001 to 1010 it recovers 57 of 120 cases against 88, losing 32 and gaining one. The model's gains are thus too fast for the residual path, which must not follow a weaker telegram under the strong one, and the RTL's lower gains were chosen for that (the comment names the values tried).

Attempt 2 (279cadb, reverted in 5f206c7) leaves the gains as they are and adds to each carrier update the phase turn that the same update's edge move will make, with the opposite sign and the chip in progress (the deviation per 1/4096 sample, 32 in mode T and 28.75 in mode C). The edge loop then moves only the timing, and a common phase error sees the carrier's full 0.0313 r p. Mode T meets the bound and mode C at +5% does not (1.566). The review run loses the preempted block 1 of its case 2, and random_collision's fixed sync position 0 loses all three weaker blocks::

  CHECK FAIL 7335059.2 ns: review preempt ch 3 residual telegram 0: record ch 3 src 1 lane 0 mode 0 block 1 bytes 16 crc 0 aborted 0 level 23 first 791 has wrong data bytes
  CHECK FAIL 2303871.0 ns: sync position 0: weaker block 0 not read exactly once

On the sweep's seeds 1001 to 1010 it recovers 80 of 120 cases against 88, losing 11 and gaining 3, most of the loss with the weaker telegram first (6 of 14 against 10). Over the grid its scratch variant is worse than 0defcbf, over the bound in 27 of the 46 settings within +-5% against 20 and up to 3.85 at 0% and +4 kHz, so the turn as written does not hold the phase everywhere, and we did not find out why.

Attempt 3 (4facaa9, reverted in 6b36c60) adds half the carrier update again and keeps the edge. That gives the model's net pull (0.0156 r p against 0.0134 r p) with the smallest rise of the carrier's own gain. The bench passes as on 0defcbf apart from random_collision, which loses case 3 and recovers case 4, and the mode-T figure stays over the bound at 1.353. Its scratch variant is over the bound in 13 of the grid's 46 settings within +-5%. On the sweep's seeds it recovers 84 of 120 cases, losing 5 and gaining one.

Recovered cases per class on seeds 1001 to 1010 of the collision sweep (runs ``s11q_sweep_base`` and ``s11q_sweep_a1`` to ``s11q_sweep_a3``). The run on 0defcbf printed every case line of these seeds as the committed sweep did:

==================  =====  ==========  ==========  ==========  ==========
class               cases  0defcbf     attempt 1   attempt 2   attempt 3
==================  =====  ==========  ==========  ==========  ==========
stronger_first      20     18          14          19          18
weaker_first        14     10          5           6           7
weaker_first_band   6      4           3           3           4
rate_limit          20     15          11          14          16
sync_block0         20     17          11          17          17
sync_last_block     20     17          12          16          15
review_shift        20     7           1           5           7
all                 120    88          57          80          84
==================  =====  ==========  ==========  ==========  ==========

What was not run
----------------

- Synthesis, STA, gate-level simulation, coverage and mutants on any attempt.
- The whole collision sweep. Only seeds 1001 to 1010 ran, 120 of its 600 cases.
- The grid ran on the scratch bench and not on the project's bench, and it holds the telegram's body, level and start fixed.
- A change that adds damping without raising the loops' bandwidth under a weaker telegram was not found. In the scratch previews 12 of the 13 engine variants changed the outcome of at least one bench collision, among them the acquired amplitude's scale alone (39.5/1024 for 39/1024) and the normalisation by the request's amplitude alone. Only a rounded amplitude update left all four runs as they were. The collision runs therefore pass with little margin.

Seen on the way and not followed up:

- With the telegram at +12% and -8 kHz after 2,754 samples of silence, the live request's span start is 0.78 sample late (the model's 0.02), and block 0 leaves 8.2 rms. This is the live estimator's start from two loop edges, which the README lists for random_collision case 5.
- With the telegram 20 samples after reset at -12% and +8 kHz, the live start is 1.1 samples early, and block 0 leaves 10.6 rms.
- The lane normalises its loop updates by its tracked amplitude where the model takes the request's, and its acquired amplitude is about 1.5% low (the scale 39/1024 against about 39.5/1024). Neither brings the figure under the bound alone (block 0 at 1.387 and 1.329).

Mode T back in the bench
------------------------

The residual run's quiet check again holds the mode-T case of this record to the bound, so the lane's redesign must meet it. After the collision two noiseless telegrams are sent, each alone on its channel. Channel 5 carries the mode-T telegram at +5% chip rate and +4 kHz, with the start, level, body and carrier phase of the former single telegram. Channel 6 carries the mode-C telegram at 0% and -8 kHz with the same body, level and phase. Each window is read from its own macro model and held to 1.3 rms per component in every block. Both telegrams keep the record checks of the former telegram (each block read live exactly once, and ``DROP_COUNT`` at 0 afterwards). ``+quiet_mode``, ``+quiet_rate`` and ``+quiet_freq`` still move the telegram on channel 5, and their defaults are now the mode-T case.

The chip has one lane, so the two telegrams cannot be cancelled at the same time. A scratch copy of the bench that printed ``sts[3]`` (any lane busy) against the sample index (run ``s13q_scratch``) showed the lane taking channel 5 at the block-0 request and keeping it until 391 to 393 samples after the telegram's last sample, in three settings of the plusargs. The mode-C telegram is therefore placed so that its block 1, and with it its first request, starts at least 500 samples (``QUIET_GAP``) after the mode-T telegram ends. The two overlap on air by about 140 samples. A request that still finds the lane busy is dropped, and with the gap at 300 samples (scratch build ``s13q_gap300``) the check fails on it::

  CHECK FAIL 4255981.1 ns: DROP_COUNT after the quiet telegrams is 0x1, expected 0x0
  CHECK FAIL 4255997.7 ns: quiet cancellation leaves 45.259 rms per component on channel 6 in block 0, over 1.3

The mode-C telegram starts at the same sample position within a window word as the mode-T one, because the residual depends on that position. A scratch build with the gap as a plusarg (``s13q_gap``) moved the mode-C telegram through the four positions:

====================================  ==========  ==========
mode-C start index, modulo 4          block 0     block 1
====================================  ==========  ==========
0                                     0.842       0.707
1                                     0.955       0.796
2 (the bench, as the former check)    0.916       0.703
3                                     1.177       1.010
====================================  ==========  ==========

The first commit of the change (69bd0fa, run ``s13q_first``) moved the mode-C start by whole words and took both channels' sample indices as equal. Channel 6's index was one sample behind channel 5's, so the telegram fell on position 1 and gave 0.955 and 0.796. Commit 938344b takes each channel's own index.

Results
~~~~~~~

Sign-off's bench (``signoff run signoff/girder.toml -D bond_pad=... --only design,bench -j 2``) on 938344b, run ``s13q_bench1``, prints these lines for the two telegrams::

  MODEL quiet ch 5 telegram 0 mode T amp 1024 start 2754 freq 4000 rate 1.050: L L
  MODEL quiet ch 6 telegram 0 mode C amp 1024 start 3682 freq -8000 rate 1.000: L L
  quiet cancellation: ch 5 mode T, block 0, samples 21 to 751, residual 1.434 rms per component, the telegram 45.3 rms
  CHECK FAIL 4458989.4 ns: quiet cancellation leaves 1.434 rms per component on channel 5 in block 0, over 1.3
  quiet cancellation: ch 5 mode T, block 1, samples 752 to 1086, residual 0.999 rms per component, the telegram 45.3 rms
  quiet cancellation: ch 6 mode C, block 0, samples 950 to 1589, residual 0.916 rms per component, the telegram 45.3 rms
  quiet cancellation: ch 6 mode C, block 1, samples 1590 to 1829, residual 0.703 rms per component, the telegram 45.3 rms

The residual run fails on the mode-T figure of block 0 alone, and both telegrams give the figures of the first and third rows in the section on the figures of the row. Every other run's log is the same text as on main (151a9c2), with random_collision failing on cases 4 and 5 as listed. On the binary of ``s13q_bench3`` (run ``s13q_plusargs``) the plusargs still give the other rows on channel 5 (1.226 and 0.798 for mode T at 0% and 0 Hz, 1.320 and 1.398 for mode C at +5% and +4 kHz), and ``+quiet_mode=1 +quiet_rate=0 +quiet_freq=-8000`` gives the former check's 0.916 and 0.703. The mode-C telegram on channel 6 gives 0.916 and 0.703 in each of them. The reproduction of row quiet_live_mode_t_rate_limit (``+quiet_mode=0 +quiet_rate=0.12 +quiet_freq=8000``) still reads no record on channel 5. Because the run fails, the verdict needs pending rows for the residual run in the bench and on both netlists.

Bench time
~~~~~~~~~~

Main (151a9c2, runs ``s13q_main1`` to ``s13q_main3``) and the branch (938344b, runs ``s13q_bench1`` to ``s13q_bench3``) ran sign-off's bench at two threads back to back and alternating, at a load average of 5.7 to 8.0 (4.3 for ``s13q_main1``). Wall time per run in seconds:

=========================  ======  ======  ======  ========  ========  ========
run                        main1   main2   main3   bench1    bench2    bench3
=========================  ======  ======  ======  ========  ========  ========
mode_t                     2.60    2.56    2.56    2.48      2.48      2.47
mode_c                     1.03    1.08    1.03    1.05      1.03      1.06
collision                  6.05    6.09    5.97    6.65      6.05      6.09
storm                      2.37    2.00    1.99    1.94      1.96      1.96
fb_wrap                    10.45   10.62   10.16   10.22     10.15     9.96
sample_port                3.08    3.11    2.91    2.95      2.94      2.95
spi                        0.16    0.17    0.16    0.14      0.13      0.14
bist                       3.32    3.27    3.24    3.22      3.23      3.23
resets                     2.31    2.29    2.24    2.24      2.26      2.25
review                     8.31    8.44    8.10    8.32      8.22      8.19
residual                   3.32    3.26    3.21    4.28      4.08      4.02
random_collision           16.61   16.43   16.31   16.84     16.11     16.02
rtl_simulation_s           59.60   59.31   57.87   60.28     58.63     58.32
=========================  ======  ======  ======  ========  ========  ========

The residual run grows from 427,096 to 535,101 core cycles and by 0.8 to 1.0 s. The other runs simulate the same cycles as on main, and their scatter of up to 0.8 s per run hides the difference in the totals. The bench stays near the 60 s that it is held to and went over it once (60.28 s in ``s13q_bench1``).

Not run or unchecked
~~~~~~~~~~~~~~~~~~~~

- Gate-level simulation of the new check on either netlist. The residual run is expected to fail there as at RTL, which was not seen.
- Coverage and mutants. Both already stop on random_collision, and they would now stop on the residual run as well.
- The lane's hold after the first telegram was measured in three settings of the plusargs only. A lane that keeps the channel longer than about 500 samples after a telegram ends drops the mode-C request. The check then fails on ``DROP_COUNT`` and on an uncancelled mode-C window, which is a fault of the bench's timing and not of the cancellation.
- The mode-C figure reaches 1.177 at one of the four word positions. The bench checks one position, so a lane that passes it can still exceed the bound elsewhere.
- The DROP_COUNT failure and the word positions were seen on scratch builds only, which are not in the repository.
- The collision sweep and the position probe, which do not use the residual run.
