Fixed-point model of the residual demodulator against the RTL
=============================================================

The fixed-point model of ``res_dmd`` (chapter *Fixed-point lane model*, section Residual demodulator) is checked by replaying traces of the RTL bench. A recorder (``tb/trace/res_trace.sv``) is bound into every ``res_dmd`` of a bench built as ``scripts/bench_build.sh`` builds sign-off's, with the recorder as its only extra file. It writes the inputs of ``res_dmd`` in every cycle in which one changes, and what the model must reproduce: each chip decision with the loop's edge, period, levels and magnitude, each timing correction with its error and rate term, each handover load, each change of the resume index or ``active``, each frame-buffer request taken and each ``done`` pulse. The replay bench (``model/res_dmd_model_tb.sv``) steps the model through the inputs and compares every record field by field. A trace that cannot be read, a header or record with a missing or extra field, an unknown record or a missing end record fails the replay before any comparison.

How it was run
--------------

Run res_model_final on the model, recorder and scripts of 1590627 with the RTL and bench of a9a7643 (main), at three threads::

  make res-model-check RES_MODEL_OUT=.../res_model_final
  make res-model-fault RES_MODEL_OUT=.../res_model_final
  make res-model-reference RES_MODEL_OUT=.../res_model_final

The check builds the trace bench (63 s of C++ compile), runs ``+test=collision``, ``review``, ``residual`` and ``random_collision +seed=1`` with sign-off's simulator seed, three at a time, and replays each trace. Run res_model_final_all repeated the check on all twelve bench runs, with ``RES_MODEL_RUNS`` set to the list of design.json. The machine's load average was 5 to 6.

Results
-------

Every record of the four runs is reproduced to the cycle, with zero mismatches on every field:

======================  =========  ==============  ======  =====  ===========  =====  =============  ======  ====  ==========
run                     RTL bench  res_dmd cycles  passes  chips  corrections  loads  state changes  writes  done  mismatches
======================  =========  ==============  ======  =====  ===========  =====  =============  ======  ====  ==========
collision               PASS       537,327         26      1,659  486          1      3,391          71      6     0
review                  PASS       709,059         12      2,163  516          1      4,343          91      5     0
residual                FAIL (1)   371,559         13      1,820  275          0      3,628          36      4     0
random_collision_seed1  FAIL (3)   1,362,435       51      5,721  1,543        2      11,422         217     13    0
======================  =========  ==============  ======  =====  ===========  =====  =============  ======  ====  ==========

The residual run fails its quiet-cancellation check on channel 5 (1.434 RMS per component against 1.3) and the random_collision run (``+seed=1``) fails its checks on cases 4 and 5, as both do in sign-off on this bench, and their traces are complete. The number in brackets is the bench's count of failed checks. In res_model_final_all the other eight runs (mode_t, mode_c, storm, fb_wrap, sample_port, spi, bist and resets) also replay with zero mismatches. They add 6,359 cycles in reset and 412,092 cycles of ``datapath_hold``, which the four runs do not reach.

The model's counts of its rarer paths over all twelve runs show what the check does not cover. A telegram ended by a gap in the words, a level division that overflows, an abort request and a refused open are never taken, and the keep-alive timestamp is written once (review). Those paths are modelled from the RTL but not compared.

First replay and its fix
------------------------

The first replay, of a residual-run trace from the bench of 151a9c2 (before that run gained its mode-C telegram on channel 6), diverged at cycle 69,539, at the first rate term that was negative::

  res_model: chip.count differs at trace cycle 0: trace 1195, model1270
  res_model: fix.count differs at trace cycle 0: trace 275, model248
  res_model: fix.rate differs at trace cycle 69539: trace ffb00, model1fb00
  res_model: fix.fix_pos differs at trace cycle 69539: trace 00804, model20804

The model had written the rate term as a conditional expression with ``'0`` in its other arm. That operand is unsigned, so the whole expression became unsigned and the right shift of the rate lost its sign. The model now writes it as the RTL does, with the shift in a statement of its own. A message format of the bench that dropped the space before its last value was corrected afterwards.

============================  ===============  ================
first residual trace          first replay     model of 1590627
============================  ===============  ================
chips, trace and model        1,195 and 1,270  1,195 and 1,195
corrections, trace and model  275 and 248      275 and 275
first mismatch                cycle 69,539     none
============================  ===============  ================

The replay fails on bad input
-----------------------------

``make res-model-fault`` edits the residual run's trace three ways, and in res_model_final the replay failed on each::

  res_model: chip.value differs at trace cycle 1373, 0 in the trace and 1 in the model
  res_model FAIL
  res_model: .../fault/cut.trace line 356: chip record with 8 fields, not 9
  res_model FAIL
  res_model: .../fault/garbled.trace line 298: in record with word_valid 'q', not a 1-bit hexadecimal value
  res_model FAIL
  RES MODEL FAULT PASS

The first copy has the 40th chip decision turned, the second has the last field of that chip record cut, and the third has a letter in place of ``word_valid`` in the 200th input record.

Speed
-----

The RTL bench simulates the whole chip and the bench's own checks, and the model steps ``res_dmd`` alone in every cycle of the lane's clock, idle ones included. Times are wall times of res_model_final, with the four RTL runs three at a time. Reading a trace took 0.04 to 0.13 s more.

======================  =======  ======  ============  ===============  ==============  =====
run                     RTL (s)  passes  RTL per pass  model steps (s)  model per pass  ratio
======================  =======  ======  ============  ===============  ==============  =====
collision               6.7      26      258 ms        0.122            4.7 ms          55
review                  9.1      12      758 ms        0.159            13.2 ms         57
residual                4.7      13      362 ms        0.086            6.6 ms          55
random_collision_seed1  18.1     51      355 ms        0.305            6.0 ms          59
======================  =======  ======  ============  ===============  ==============  =====

The model steps 4.3 to 4.5 million cycles per second, so a whole-window pass of about 1,030 cycles takes about 0.24 ms.

Case 4 beside the reference model
---------------------------------

``make res-model-reference`` takes the cleaned samples that the model took while the lane held channel 4, from the whole-window search pass that found the weaker mode-C telegram of case 4 to the telegram's end, with no sample missing. The reference model's residual demodulator (``wmbus_demod`` as ``wmbus_receiver`` builds it) runs on those samples, primed on the same sample as ``res_dmd`` after its restart, and the chip boundaries of both are compared chip by chip from the first telegram chip. It does this for two traces of res_model_final: the check's random_collision run, where case 4 follows cases 0 to 3, and case 4 run alone after power-up (``+first=4 +cases=1 +drawn_only``), as the record *random_collision: the lost blocks of cases 4 and 5 at their cause* traced it. In both, the chip fails block 1's CRC, the two demodulators find the sync at the same chip, and the boundaries of ``res_dmd`` less the reference's are, in samples:

====================  ===========  ==========  ===========  ============  ===========  ============
chips                 alone, mean  alone, low  alone, high  seed 1, mean  seed 1, low  seed 1, high
====================  ===========  ==========  ===========  ============  ===========  ============
0 to 15 (mode word)   -0.066       -0.181      +0.070       -0.174        -0.335       -0.057
16 to 111 (block 0)   -0.017       -0.242      +0.211       -0.017        -0.203       +0.211
112 to 135 (block 1)  +0.268       -0.008      +0.588       +0.069        -0.172       +0.290
====================  ===========  ==========  ===========  ============  ===========  ============

Alone, the two demodulators decide 135 of the 136 chips alike. The reference reads both blocks with a good CRC and ``res_dmd`` loses block 1 at chip 122, the third chip of the first CRC byte:

====  =========  =========  ==========  ===============  =================  ======
chip  res_dmd    reference  difference  res_dmd decides  reference decides  metric
====  =========  =========  ==========  ===============  =================  ======
118   1,365.506  1,365.423  +0.083      0                0                  -752
119   1,369.485  1,369.421  +0.063      0                0                  -592
120   1,373.513  1,373.448  +0.065      0                0                  -100
121   1,377.556  1,377.474  +0.081      0                0                  -208
122   1,381.604  1,381.501  +0.103      1                0                  32
123   1,385.634  1,385.527  +0.107      1                1                  680
124   1,389.664  1,389.438  +0.226      0                0                  -200
125   1,393.695  1,393.448  +0.247      1                1                  320
====  =========  =========  ==========  ===============  =================  ======

The metric is ``res_dmd``'s in the reference's discriminator units. Through block 1 ``res_dmd`` runs 0.27 sample later than the reference on average. At chip 122 the leading edge of ``res_dmd`` lies 0.556 into sample 1,378 and the reference's 0.474, and the trailing edges lie 0.604 and 0.501 into sample 1,382. Each demodulator gives an edge sample to the chip that ends there while less than half of it, rounded to 1/64, lies after the edge, so in ``res_dmd`` the chip holds samples 1,379 to 1,382 and in the reference 1,378 to 1,381. Its metric in ``res_dmd`` ends at +32. This is the 0.09-sample cause of the earlier record, here 0.08 to 0.10 sample at the chip's two edges.

In the random_collision run the samples of case 4 are not the same, and the cause is not the same. There the two demodulators decide all 136 chips alike, and both lose block 1. It reads 0x24 with the CRC 0xD4F0, where 0x24 needs 0x14F0, and the only single or double chip error that gives a good CRC is at chips 120 and 121, which both read as 1:

====  ==========  ==========  ==========  ===============  =================  ======
chip  res_dmd     reference   difference  res_dmd decides  reference decides  metric
====  ==========  ==========  ==========  ===============  =================  ======
117   14,336.628  14,336.337  +0.290      1                1                  384
118   14,340.517  14,340.499  +0.018      0                0                  -1,376
119   14,344.444  14,344.491  -0.047      0                0                  -98
120   14,348.463  14,348.515  -0.051      1                1                  264
121   14,352.570  14,352.447  +0.123      1                1                  52
122   14,356.603  14,356.465  +0.138      0                0                  -120
123   14,360.628  14,360.440  +0.188      1                1                  568
====  ==========  ==========  ==========  ===============  =================  ======

Chips 120 and 121 lie 17 to 25 samples before the end of the stronger telegram's last data chip (14,369.5 from its start of 13,005.0 and rate -1.5%), and chips 119 to 122 have the smallest metrics of the block. In this run the loss lies in the cleaned samples and not in the residual demodulator's timing. We did not trace the lane's cancellation there, and we did not find why the samples of the two runs differ.

Weaknesses and what was not run
-------------------------------

- The replay is open loop. A model change that moves the resume index or ``active`` does not change the words that the lane sends, so the model alone cannot judge a change to the demodulator's timing.
- Only ``FIX_LATENCY`` of 6 is compared with the RTL. At 4 and 8 the model was built and replayed on random_collision once, and it leaves the trace at cycle 1,503 and 1,505 as it must. Nothing else was measured at those values.
- The reference model's loops start at an absolute sample position of 4. Run on samples indexed from a later start, its search decides a chip on every sample until it catches up, and it found no sync in the random_collision run's case 4 until the replay counted the indices from the first sample. The bench renders each channel from index 0, where this is hidden. The reference model was not changed.
- The paths listed under Results are not covered, and the bench has one lane, so lane numbers other than 0 were not traced.
- Flops of ``res_dmd`` without a reset start at random values in the bench and at zero in the model. No record of the twelve runs depends on them, and the check shows no more than that.
- ``scripts/bench_build.sh`` now takes extra bench files from ``BENCH_EXTRA``. Without it the build is unchanged. The collision sweep and the position probe, which use the script, were not rerun.
- The check is not in CI.
