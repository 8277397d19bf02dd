Residual demodulator: timing recovery
-------------------------------------

``res_dmd`` decides a chip two pair steps after the step that holds its trailing edge and forms the chip's timing error two steps later. Its position and period corrections then wait two more steps in the error unit's output line and the correction registers, so they land six pair steps after the chip's own step (about three chips). The reference model's demodulator corrects the next chip's edge. In random_collision case 4 run alone after power-up, ``res_dmd`` runs 0.27 sample later than the reference's demodulator on average over block 1 and loses the block at chip 122, which the reference decides right from the same cleaned samples (run record *Fixed-point model of the residual demodulator against the RTL*, section Case 4 beside the reference model).

We changed the residual model one item at a time and replayed it on traced cleaned-word streams. The replay is open loop. The lane's words, passes and clears come from the trace, so a change that moves the resume index does not change what the lane sends.

How it was run
~~~~~~~~~~~~~~

Run restime_base made the traces on the branch at 266483c, whose RTL and bench are those of main at ea80991, with two threads::

  make res-model-check RES_MODEL_OUT=.../restime_base RES_MODEL_JOBS=2
  make res-model-reference RES_MODEL_OUT=.../restime_base
  bench/obj/bench +verilator+seed+1 +test=mode_t +period_ns=8.333 +res_trace=runs/mode_t.trace
  bench/obj/bench +verilator+seed+1 +test=mode_c +period_ns=8.333 +res_trace=runs/mode_c.trace

The last two ran the check's trace bench in that folder. Collision, review, mode_t and mode_c ended in BENCH PASS, and residual (1 failed check), random_collision (3) and case 4 alone (1) in BENCH FAIL, as on sign-off's bench. The model with its default parameters replayed all seven traces with zero mismatches.

Run restime_study replayed 14 option sets of the model of 0d5ac7e on the seven traces (``scripts/res_timing_study.sh`` with ``RES_TIMING_RUNS`` set to all seven). The options are parameters of the model class (chapter *Fixed-point lane model*, section Residual demodulator, Latencies). For every trace the study counts the blocks that the model closes with a good CRC against the RTL's, and on channel 4 of random_collision it runs the reference model's demodulator on the cleaned samples that the model took and compares the chip boundaries. We ran that comparison on channels 0, 2 and 3 of the same trace as well, by hand with the same model benches. ``make res-timing-study`` repeats the release and candidates A, B and C below (run restime_make2). The model as last changed (4211717) still replays all seven traces with zero mismatches at its defaults (run restime_study3).

The joined sweep closes the loop between the lane model and the residual model on the recorded runs of the collision sweep (seeds 1001 to 1050), the position probe and random_collision +seed=1, and scores every case as the bench does. We ran it from an export of the joined model's commit 0d6c550, with the record of those runs read only, two jobs, and each candidate's package given by ``RES_MODEL_PKG`` (its defaults set to the candidate's options) and ``JOIN_PARAMETERS=-GFIX_LATENCY=4`` for A, B and D::

  RES_MODEL_PKG=.../res_dmd_model_pkg_b.sv JOIN_PARAMETERS=-GFIX_LATENCY=4 \
    scripts/lane_model_sweep.sh .../record .../restime_sweep2_b 2

With the release's options (run restime_sweep_release) the joined sweep gives the chip's table, all 184 CASE lines of the release's sweep record, the probe's 28 of 31 and zero mismatches against the traces of all 82 runs.

The study fails when a trace is missing or a replay stops before its comparison. Run restime_fault gave it a collision trace cut after 200,000 bytes::

  res_model: .../restime_fault_traces/runs/collision.trace.lane0 line 3781: in record with 1 fields, not 16
    collision: the replay did not finish
  RES TIMING FAIL

Its first version counted that replay as finished, because it took the line that names the run as the end of a replay.

What makes the timing late
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row changes one item. The boundaries are ``res_dmd``'s less the reference's, in samples, on case 4 alone (136 chips from the mode word on).

=====================================  ========================  ==========  =================  ===============================
change (model parameter)               block 1 mean (range)      RMS, all    case 4, block 1    other traced blocks
=====================================  ========================  ==========  =================  ===============================
none (release)                         +0.268 (-0.008, +0.588)   0.161       lost at chip 122   none lost
correction at step 4 (FIX_LATENCY 4)   +0.215 (-0.172, +0.519)   0.180       lost at chip 122   none lost
correction at the next chip            -0.002 (-0.061, +0.046)   0.046       recovered          none lost
(LAND_NEXT)
corrections in flight taken off each   +0.067 (-0.188, +0.244)   0.111       recovered          none lost
error (COMPENSATE)
search shifts 2 and 5 (SEARCH_GAINS)   not reached               0.319       block 0 lost       case 2 (+12%) and case 3 lost
no rate term (RATE_TERM 0)             +0.284 (+0.005, +0.608)   0.184       lost at chip 122   both -12% and +12% cases lost
exact reciprocal (EXACT_LEVEL)         +0.364 (-0.002, +0.687)   0.249       lost at chip 122   none lost
=====================================  ========================  ==========  =================  ===============================

Chip 122 of case 4 alone in the release and in candidate A below::

  RESREF chip 122 model 1381.604 reference 1381.501 difference 0.103 value 1 0 metric 32 DIFFERS
  RESREF chip 122 model 1381.528 reference 1381.501 difference 0.027 value 0 0 metric -50

The late timing is the correction's latency. With the correction on the next chip the boundaries follow the reference's within 0.06 sample over block 1, and chip 122 is decided as 0 with a metric of -50 (+32 in the release). Moving the landing from step 6 to step 4 does not help, since the correction still misses the next chip. The search's shifts of 2 and 5 at six steps lose blocks, as the run record *Residual search: weaker syncs in the stronger telegram's first or last block* found for its ringing loop. The search needs its rate term to acquire at ±12% with the telegram's shifts, at six steps and with the correction on the next chip alike (option set land_norate), and the error's reciprocal table is not a cause.

The edge measurement on pair steps and the offset and level averages were not changed alone. With the correction on the next chip, every difference that they could make is within the 0.046 sample RMS left on case 4 and 0.018 to 0.048 sample on the four telegrams of random_collision (below).

Candidate A: correction at the next chip with the reference's search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing error is formed in the cycle of the decision (t+2) from both signs, and the decision selects one. The selected position, period and lead corrections act on that cycle's step before its edge compare, so the next chip's trailing edge is already corrected, as in the reference. With that latency the search takes the reference's shifts of 2 and 5 and needs no rate term (option set ``FIX_LATENCY=4, LAND_NEXT=1, SEARCH_GAINS=1, RATE_TERM=0``). The same landing with the telegram's shifts and the rate term kept (option set land_next) gives the same blocks, at 0.022 to 0.063 sample RMS against the reference on the telegrams below.

Candidate B: correction one step after the decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error is formed by t+2 as in A and goes through the correction registers, so it lands in the step at t+3. The step itself is unchanged, and the search keeps the telegram's shifts and the rate term (``FIX_LATENCY=4, LAND_NEXT=1, LAND_REGISTERED=1``). With the search's shifts of 2 and 5 and no rate term at this latency, both ±12% cases are lost (option set land_reg_search_norate), so B keeps the rate detector.

Candidate C: corrections in flight taken off each error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correction still lands at step 6. Each error is reduced by the position corrections taken at or after its chip's own step and those still in the correction registers, because its edge did not see them, so the loop no longer counts them twice (``COMPENSATE=1``). It over-corrects while searching, where the rate term is in flight too: the mode word runs 0.11 sample early on case 4 alone and 0.29 sample early in the random_collision run. With the search's shifts of 2 and 5 it keeps every block but lies further from the reference, and without the rate term it loses case 4's block 0 and both ±12% cases.

Results on the traced runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Blocks closed with a good CRC, of those closed (run restime_study). The RTL's counts are the release's. mode_t and mode_c close no residual block in any option set, so no candidate finds a false telegram there.

======================  ==========  ==========  ===========  ===========
run                     release     A           B            C
======================  ==========  ==========  ===========  ===========
collision               7 of 7      7 of 7      7 of 7       7 of 7
review                  4 of 5      4 of 5      4 of 5       4 of 5
residual                3 of 3      3 of 3      3 of 3       3 of 3
random_collision, s1    14 of 17    14 of 17    14 of 17     14 of 17
case 4 alone            1 of 2      2 of 2      2 of 2       2 of 2
mode_t, mode_c          none        none        none         none
======================  ==========  ==========  ===========  ===========

Chip boundaries against the reference's demodulator on the same cleaned samples, RMS in samples, with the chips decided otherwise:

======================  =====  ================  ======  ======  ================
telegram                chips  release           A       B       C
======================  =====  ================  ======  ======  ================
case 4 alone, ch 4      136    0.161 (chip 122)  0.046   0.075   0.111
random_collision, ch 0  396    0.055             0.020   0.038   0.049
random_collision, ch 2  144    0.069             0.020   0.070   0.082
random_collision, ch 3  216    0.092             0.048   0.076   0.104
random_collision, ch 4  136    0.112             0.018   0.080   0.170 (chip 127)
======================  =====  ================  ======  ======  ================

Channel 2 of random_collision is case 2 at +12% chip rate, and channel 2 of the collision run is the drawn case at -12%. A, B, C and D keep both. Channels 1 and 5 hold handed-over telegrams, whose sync is not in the pass that the comparison starts from, so the reference finds no telegram there and they were not compared.

Joined sweep
~~~~~~~~~~~~

Cases recovered per class, with the cases below the reference model in brackets (runs restime_sweep_release, restime_sweep2_a, restime_sweep2_b, restime_sweep_c and restime_sweep2_d). D is A's landing with the telegram's shifts and the rate term (option set land_next).

===================  =====  =============  ===========  ===========  ===========  ===========  ===========
class                cases  specification  release      A            B            C            D
===================  =====  =============  ===========  ===========  ===========  ===========  ===========
stronger_first       100    0.917          89 (9)       89 (9)       89 (9)       89 (9)       90 (8)
weaker_first         80     0.833          45 (32)      44 (32)      44 (33)      46 (31)      44 (32)
weaker_first_band    20     0.333          10 (9)       10 (9)       10 (9)       10 (9)       10 (9)
rate_limit           100    none           56 (35)      48 (37)      58 (34)      59 (33)      58 (33)
sync_block0          100    0.917          80 (16)      78 (17)      79 (17)      78 (18)      80 (16)
sync_last_block      100    0.917          88 (12)      86 (14)      88 (12)      88 (12)      87 (13)
review_shift         100    0.917          29 (71)      29 (71)      29 (71)      29 (71)      29 (71)
all                  600                   397 (184)    384 (189)    397 (185)    399 (183)    398 (182)
===================  =====  =============  ===========  ===========  ===========  ===========  ===========

================================================  ==========  ==========  ==========  ==========  ==========
figure                                            release     A           B           C           D
================================================  ==========  ==========  ==========  ==========  ==========
cases recovered that the chip loses               none        5           7           6           7
cases lost that the chip recovers                 none        18          7           4           6
position probe, offsets with every block read     28 of 31    28 of 31    28 of 31    27 of 31    28 of 31
random_collision +seed=1, cases 4 and 5           lost        lost        lost        lost        lost
================================================  ==========  ==========  ==========  ==========  ==========

No candidate lifts the sweep. Each one recovers some cases that the chip loses and loses others that it recovers, and the net change is between -13 and +2 of 600. D has the fewest cases below the reference model (182 against 184). A, which follows the reference's demodulator most closely on the traced telegrams, loses 8 rate_limit cases. Its search has no rate term, and the two traced ±12% cases did not show this loss. C loses offset 521 of the probe (blocks L L - - - against the chip's L L R R R). The review_shift class, where most cases below the reference model lie, does not move with any candidate, so the residual demodulator's timing does not decide those cases.

Where each loss lies
~~~~~~~~~~~~~~~~~~~~

==============================  ==========================================================  ==========================
loss                            where it lies                                               candidates
==============================  ==========================================================  ==========================
case 4 alone, block 1           ``res_dmd``'s timing, 0.08 to 0.10 sample late at chip 122  recovered by A, B, C, D
random_collision, case 4        the cleaned samples, since the reference's demodulator      lost by all
block 1                         fails on them too with every chip decided alike
random_collision, case 5        not located, the telegram is handed over and was not        lost by all
blocks 1 and 2                  compared with the reference
review, case 2 block 2          missed by the reference model as well                       lost by all
==============================  ==========================================================  ==========================

Case 5's weaker telegram is read 1 of 3 by the chip and 2 of 3 by the reference model, so one of its blocks stays below the reference model.

What the RTL needs
~~~~~~~~~~~~~~~~~~

The error's operands (the edge window's sum, the lead offset, the level offset and the magnitude) are final in the loop registers at the chip's own step, since an error is taken only when the window was complete before that step. An error unit that starts there gains one cycle on the present one, which starts from the step's output registers. The decision is not known until t+2, so both signs are carried, and the negative product is the negation of the positive one.

The sizes below come from run restime_synth, a Yosys synthesis (generic gates, ABC's default mapping) of ``res_dmd`` alone and of the model's error function as a scratch module outside the repository. The depths are levels of that mapping, not of the flow's, and the cell counts are estimates.

===========================================  ==========================  ====================
item                                         cells                       depth (levels)
===========================================  ==========================  ====================
``res_dmd`` of the release                   13,783 (1,739 flops)        58, rate term to
                                                                         ``fix_pos``
error from operands to correction, one sign  2,020                       143 unpipelined
the same, both signs with a late select      2,926 (product not shared)  143 unpipelined
===========================================  ==========================  ====================

- A needs the whole error in two cycles (t and t+1), about 72 levels each against the 58 of the release's deepest path, so the present error unit does not fit. It also puts a 20-bit subtract (about 10 levels) ahead of the step's edge compares, on the loop's own path. It drops the rate detector (about 280 flops by count of the model's registers, and its adders of 14 to 20 bits). We estimate the net at a few hundred cells either way of the release, and a shallower error unit must be found before it can be built.
- A smaller product does not shorten that path. With the table's reciprocal rounded to 3 significant bits, A keeps every block of the seven traces, but the scratch error unit still has 141 levels (run restime_synth). Rounded to 2 bits, A loses case 2 of random_collision at +12%, and rounded to a power of two it loses both ±12% cases (run restime_reciprocal), so A's acquisition at ±12% is sensitive to the error's scale.
- D needs A's error unit and step, and keeps the rate detector.
- B spreads the error over three cycles (t to t+2), about 48 levels each, and the correction enters the step through the existing correction input. The second sign adds up to about 900 cells. The rate detector stays with its taps moved to the new latency, which removes two of its five mark registers (62 flops).
- C adds a 14-bit mark to the five mark registers (70 flops) and three adders of 13 and 14 bits between the held error and the correction registers, about 200 cells. They lie ahead of the adder whose output ends the release's deepest path, so they are likely to need a register of their own, and the correction would then land at step 7. Replayed so (run restime_c7, ``FIX_LATENCY=7, COMPENSATE=1``), C closes the same blocks on all seven traces as at step 6, with block 1 of case 4 alone at +0.064 sample on average. The release's loop at step 7 loses that block as at step 6.

Every candidate keeps the engine's rate and the read-to-write-back latency, since ``res_dmd`` only takes the cleaned words.

Best candidate
~~~~~~~~~~~~~~

None of the candidates is ready for the RTL. On the traced runs each one recovers case 4 run alone and keeps every other block, and A follows the reference's demodulator most closely (0.018 to 0.048 sample RMS on every compared telegram). In the joined sweep, though, A loses 13 cases net, B gains none, C gains 2 and loses a probe offset, and D gains 1 with two cases fewer below the reference model. D is the best by the sweep, but it needs the same two-cycle error unit as A, and its gain is within the case-by-case changes that every candidate shows. C is the cheapest in hardware. The sweep's cases that each candidate gains and loses are the next place to look, starting with A's rate_limit losses.

Not run, and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~

- No quiet-cancellation figure was formed for either mode (mode T on channel 5, mode C on channel 6), because the joined sweep does not run the residual run and its quiet check. On the traced residual run every candidate reads all three blocks.
- The joined model still takes from the traces when the lane plans a pass, the first read of each window word, the live demodulator's state and the frame-buffer handshake. A candidate that moves those is only partly modelled.
- The open-loop replays take the release's cleaned words, so their figures show the residual demodulator alone.
- The cases that each candidate gains and loses in the sweep were not traced to a cause.
- A first joined run of A on the record (restime_join2_a) failed on 597 missing inputs, because the record folder was moved away for a few seconds during the run. It was rerun (restime_sweep2_a). Earlier joined runs on commit da2023b of the joined model (restime_join_*) gave the same tables for A, B and C and are not used.
- Acquisition at ±12% rests on two traced cases (the -12% drawn case of the collision run and case 2 of random_collision). The scratch sweeps of the earlier residual records were not rerun.
- The model forms A's and B's error from the error unit's first-stage registers at t+2, where the RTL would start from the loop registers at t. The magnitude and mode that the reciprocal takes then come one cycle earlier, which the model does not carry.
- The chip that case 4 alone loses is decided right at a metric of -50 in every candidate, a thin margin.
- None of the candidates was written in RTL or synthesized in the flow. The cell and depth figures are estimates from a generic mapping.
