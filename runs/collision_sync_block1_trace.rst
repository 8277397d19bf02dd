Trace of collision_sync_block1
==============================

The bench run collision_sync_block1 (run record *Bench collision runs: three collisions below the figure*, section The weaker sync under the stronger block 1) plays a mode-T collision on channel 1. The stronger telegram starts at sample 2,221.0 at -2%, and the weaker one, 15 dB down at +3%, at sample 3,095.4. On main's RTL the five stronger blocks come out live and the residual demodulator writes no record, where the reference model reads the three weaker blocks. We traced the run on the lane and residual recorders. The lane feeds the residual demodulator every sample under the weaker preamble and sync, cleaned. The search loop of ``res_dmd`` pulls in on the preamble, but its rate term then drives the chip period to 3.62 to 3.72 samples against the weaker telegram's 3.883. Over the sync's long runs of alike chips the loop drifts half a chip early and decides one chip twice, so the 0x5543D compare never comes within one chip. The cause lies in the search, not in the lane. No RTL was changed.

How it was run
--------------

The bench is sign-off's bench as ``scripts/bench_build.sh`` builds it, with the RTL of dbf1b95 and the bench of 8719403, and all five recorders::

  BENCH_EXTRA="tb/trace/lane_trace.sv tb/trace/res_trace.sv tb/trace/score_trace.sv tb/trace/gate_trace.sv tb/trace/pass_trace.sv" \
    scripts/bench_build.sh build/tb1/bench 2
  build/tb1/bench/obj/bench +verilator+seed+1 +test=collision_sync_block1 +period_ns=8.333 +lane_trace=build/tb1/runs/sb1 \
    +res_trace=build/tb1/runs/sb1.res +score_trace=build/tb1/runs/sb1.score +gate_trace=build/tb1/runs/sb1

The run ends as in run cases_spec::

  collision_sync_block1: weaker T L 40 at 3095.4 f 1500 rate 0.030 phase 2.50, 0 of 3 blocks read with a good CRC, the model 3
  collision_sync_block1: residual records none
  BENCH FAIL 3 failed checks in collision_sync_block1

Both models reproduce the run. The residual model bench (``res_dmd_model_tb``, built as ``make res-model-check`` builds it) replays the residual trace with ``+chip_dump``, and the joined model (``lane_join_tb``, built as ``make lane-join-check`` builds it) replays all three traces::

  res_model: compared 1420 chips, 345 corrections, 0 loads, 2783 state changes, 0 writes, 1 done pulses
  res_model PASS
  join: 1526 words, 1390 cleaned words streamed, 454119 gated cycles, 1420 chips, 0 frame-buffer writes, 0 records
  join: 87 fields, 1424034 values compared, 0 mismatches
  LANE JOIN PASS

Edge errors against the chips sent come from ``scripts/res_chip_timing.py build/tb1/runs/sb1.chips 3095.4 0.03``. Short scripts in the build folder, outside the repository, set each search decision and each timing error against the chip sent, replay the 20-chip sync register from the dump and split the period corrections into their timing-error and rate terms.

What the lane feeds
-------------------

The lane runs the same passes as in the 72 traced runs of the run record *Residual timing at the weaker sync, and the search-loop candidates*. In all of them the whole-window pass ends at sample 3,000 and the block-1 pass feeds 3,004 to 3,880, and the residual trace of run tr1 v_2.3_5.0_303 has this run's passes at the same cycles.

=======================  ===============  ======  ==================
pass                     fed samples      search  words
=======================  ===============  ======  ==================
whole window, block 0    972 to 3,000     yes     508
block 1                  3,004 to 3,880   no      220
block 2                  3,884 to 4,760   no      220
block 3                  4,764 to 5,644   no      221
block 4                  5,648 to 6,400   no      189
follow                   6,404 to 6,528   no      32
=======================  ===============  ======  ==================

The weaker preamble and sync (samples 3,095 to 3,282) lie in the block-1 pass, which feeds every word from 3,004 to 3,880. Its last word, at 3,884, goes to the next pass. The block-1 pass has cleaned the stronger block 1 away. Over each 50 of its written-back samples the mean magnitude is 2.9 to 3.0 before the weaker start and 11.5 to 13.8 after it, the weaker telegram's own level.

The reference model's residual demodulator, run on exactly the samples that the chip fed its own (972 to 6,531, none missing), finds the sync and reads all three blocks::

  res_model: reference: 1 syncs, 1 telegrams, magnitude 0.0 at the end
  res_model: reference: block 0 of telegram 0, CRC good, 10 bytes, first sample 3284
  res_model: reference: block 1 of telegram 0, CRC good, 16 bytes, first sample 3842
  res_model: reference: block 2 of telegram 0, CRC good, 15 bytes, first sample 4681

Its search period stays between 3.82 and 3.97 samples over the preamble. The bench's ``+reference_channel`` stops on a run with no residual telegram (``reference: no telegram chip while the lane held channel 1``), so this comparison used a copy of the model bench that runs the reference to the lane's last cycle on the channel. The copy is not in the repository.

What the search does
--------------------

Ahead of the weaker telegram the search holds the nominal period of 4.000, because errors below the squelch are dropped, and the block-1 pass continues that loop without a restart. Chips are numbered as sent from the first preamble chip, so the sync is chips 38 to 47. The loop goes through four phases:

- Chips 0 to 8 are decided 1.1 to 1.9 samples off, near half a chip, at metrics of -40 to +32. Two of them are wrong and chip 2 is skipped.
- From chip 9 the loop pulls in, crosses zero at chip 12 and overshoots to +1.02 samples at chip 18, where it decides a 0 as 1 at metric +4.
- Between chips 11 and 33 the rate term shortens the period from 4.063 to 3.618 samples. The loop comes back to +0.14 at chip 28 and then runs early by about 0.15 sample per chip.
- In the sync, whose 0000 and 1111 runs give only three edges, the loop keeps a period of 3.724 and reaches -1.86 samples at chip 44. It decides chip 44 twice and goes on half a chip late (+1.86).

The script's lines give the edge error in samples, positive late. It numbers each decision by its trailing edge, so its 45 ends chip 44::

  search: -2:+1.37 -1:+1.48 0:+1.60 1:+1.72 2:+1.83 4:-1.93 5:-1.82 6:-1.70 7:-1.58 8:-1.20 9:-1.07 10:-0.72
  11:-0.57 12:-0.26 13:+0.10 14:+0.42 15:+0.63 16:+0.77 17:+0.88 18:+0.95 19:+1.02 20:+0.91 21:+0.71 22:+0.56
  23:+0.54 24:+0.52 25:+0.23 26:+0.29 27:+0.39 28:+0.30 29:+0.14 30:-0.23 31:-0.41 32:-0.59 33:-0.59 34:-0.76
  35:-1.05 36:-1.16 37:-1.18 38:-0.99 39:-1.01 40:-1.10 41:-1.23 42:-1.39 43:-1.54 44:-1.70 45:-1.86 45:+1.86
  46:+1.70 47:+1.37 48:+1.20
  no telegram chip after the sync

The last decisions before the compare's closest match, against the chips sent:

=====  ====  =======  ======  ============  ======
chip   sent  decided  metric  edge error    period
=====  ====  =======  ======  ============  ======
36     0     0        -252    -1.18         3.849
37     1     0        -88     -0.99         3.803
38     0     0        -88     -1.01         3.717
39     0     0        -404    -1.10         3.724
40     0     0        -275    -1.23         3.724
41     0     0        -184    -1.39         3.724
42     1     0        -60     -1.54         3.724
43     1     1        180     -1.70         3.724
44     1     1        117     -1.86         3.724
44     1     1        164     +1.86         3.724
45     1     0        -28     +1.70         3.714
46     0     0        -38     +1.37         3.714
47     1     1        84      +1.20         3.714
=====  ====  =======  ======  ============  ======

The register comes closest at the decision ending at sample 3,279.3, with 0x5501C against 0x5543D, three chips wrong. A sync needs at most one, so no telegram is begun. The search then runs on through the weaker blocks, and the lane is cleared after its follow pass.

The period moves almost wholly by the rate term. Over chips 0 to 47 the rate term takes 21 steps, 12 of them larger than 0.05 sample and 3 at the limit of 0.094 sample (0.75 sample shifted right by 3), in both directions. The timing-error term moves the period by at most 0.016 sample a step:

==============  ==============  =========  ==========
chips           period change   rate term  error term
==============  ==============  =========  ==========
0 to 27         -0.297          -0.307     +0.010
28 to 47        +0.105          +0.069     +0.036
0 to 47         -0.192          -0.238     +0.046
==============  ==============  =========  ==========

The rate steps follow the swings of the measured timing errors. Each correction's error was set against the true edge error of the chip decided three cycles before it. Over chips 8 to 40 the measured errors scatter by 0.64 sample RMS about the true ones, and the rate steps after chips 22 to 25 and 30 came out at 0.064 to 0.094 sample. At chip 30, for example, the measured errors of chips 28 and 30 were -1.36 and +0.20 samples where the true ones were +0.14 and -0.41. The rate step there came out at its limit and shortened the period while the loop was already early.

At a period 4.1% short the loop gains 0.16 sample a chip. The position correction is 1/8 of the error plus 1/128, and it lands three chips after the edge that measured it, so it cannot hold that drift through a stretch of three edges in ten chips.

Against the traced runs
-----------------------

The chip dumps of the 48 traced runs at +3% (sets tr1, tr3 and tr4 of the run record *Residual timing at the weaker sync, and the search-loop candidates*) give the same figures. Every one found the sync.

============================================  ======================  ==============
figure over the weaker preamble and sync      48 runs that synced     this run
============================================  ======================  ==============
shortest search period on the preamble        3.653 to 3.831          3.618
largest edge error from chip 29 to the sync   0.11 to 1.00 sample     1.86 sample
period shortened by the rate term             0.027 to 0.234 sample   0.238 sample
============================================  ======================  ==============

The run lies just past the end of the same spread. Its timing errors scatter by 0.64 sample RMS over chips 8 to 40, against 0.25 to 0.94 (median 0.49) in the 48 runs. The mean magnitude of the search before the weaker start is 2.0 against 1.3 to 2.7, and on the preamble 12.5 against 11.0 to 12.9. The draw therefore differs in its noise and not in its cleaning. The two nearest runs are tr3 v_1.5_1.1_811 (3.653, 1.00 sample), which read the weaker telegram, and tr1 v_2.3_1.1_811 (3.677, 0.95 sample), which found the sync and lost block 0. In tr1 v_2.3_5.0_303, a run that read all three blocks, the period at the sync was 3.881 and the edge error stayed within 0.10 sample from chip 37 to the sync, where the register matched with no chip wrong.

Model settings on the same samples
----------------------------------

To check that the search alone decides the run, the residual model was replayed on this trace with four of the timing-study settings (``-GRATE_SHIFT=4``, ``-GFIX_LATENCY=4 -GLAND_NEXT=1``, ``-GRATE_TERM=0`` and ``-GCOMPENSATE=1`` on the model bench's build). These are open-loop replays of one trace, not candidate changes. The run record *Residual timing at the weaker sync, and the search-loop candidates* explains why neither setting that reads the telegram was taken.

================================================  =====================  =============
model setting                                     closest sync register  weaker blocks
================================================  =====================  =============
chip (defaults)                                   3 chips wrong          none
rate term shifted right by 4 (``RATE_SHIFT=4``)   0 wrong                3, CRC good
correction at the next chip (``LAND_NEXT``)       0 wrong                3, CRC good
no rate term (``RATE_TERM=0``)                    4 wrong                none
corrections in flight taken off (``COMPENSATE``)  3 wrong                none
================================================  =====================  =============

With the rate term at half gain the shortest period is 3.766, and with the correction at the next chip 3.781. Without a rate term the period never leaves 4.0 to 4.07 and the loop slips on the +3% drift instead.

Cause
-----

The lane is not the cause. It feeds the residual demodulator every sample of the weaker preamble and sync, cleaned to the weaker telegram alone, in the same passes as in runs that recover the telegram. The reference demodulator reads all three blocks on those samples.

The cause is the search loop of ``res_dmd``. On the weaker preamble its rate term steps the period by up to its limit in both directions and leaves it at 3.62 to 3.72 samples, 4 to 7% short of the telegram's. The late, low-gain position correction cannot hold the resulting drift through the sync, where the chips come in runs of four, so the loop slips one chip at chip 44 and the compare is left three chips wrong. The failure that had been expected, a loop that stays half a chip off the preamble until the sync, does not fit this run. Here the loop is near half a chip off for the first 9 chips only, as in the traced runs, and the loss comes from the period at the sync.

Not traced
----------

- Only this draw was traced. The other four losses among the 21 scratch draws of the run record *Bench collision runs: three collisions below the figure* were not recorded.
- The rate detector's own marks and the corrections applied between them were not dumped, so each rate step was not split into its share from the scatter of the timing errors and its share from the pull-in. The pairing of each correction with the chip decided three cycles before it follows the latency table of the chapter *Fixed-point lane model* and was not checked against the RTL's internal signals.
- The settings above were replayed open loop on this one trace. None was written in RTL or run on the sweep, and no bench, sweep or sign-off run was repeated, since no RTL changed.
- The netlist was not simulated.
- The build folder (build/tb1) holds the traces, the model copy for the reference run and the analysis scripts. None of them is in the repository.
