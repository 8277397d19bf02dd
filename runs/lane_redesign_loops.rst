Loops, latency and mode-T damping
---------------------------------

The lane's four loops act 4.5 to 8 words after the word whose error they take, and in mode T the edge update undoes the carrier's pull on a common phase error. We measured what those latencies cost and tried shorter paths, a predictor, the edge move's phase turn taken back in the accumulator, and the reference model's gains, all on the fixed-point lane model. We first scored every candidate on an open-loop chain of our own, which joins the lane model to the residual model through the chip's traces, and then ran nine of them on the closed-loop joined model when it became ready. On release 1.1's latencies both give the chip's sweep table, probe and random_collision losses, the chain case for case and the joined model with four cases that each read one more weaker block. On the candidates they agree to within one sweep case in all and two in any class.

No buildable candidate reaches the reference model. The best of them gains 9 of the 67 sweep cases between the chip (397 of 600) and the reference model (464), and even an ideal lane that corrects one word after the error, with the reference model's gains, gains 19. The loops are therefore a small part of the gap. Mode T's quiet check is met once the edge move's phase turn is taken back at the sample where the move acts and the latencies are shortened as far as the pipeline allows. The same turn taken at the carrier's stage, as attempt 2 of the quiet cancellation record did, gives more than half of its turns the wrong sign.

The model chain
~~~~~~~~~~~~~~~

We built one trace bench with both recorders and traced the four runs of the lane model check, the probe's 31 starts and the collision sweep's 50 runs (``scripts/lane_loops_trace.sh``). In the trace build alone, the record checker also prints each telegram's parameters, so that ``telegram_render_tb`` can render the telegram alone with wmbus_model_pkg's generator at the chip's sample indices, scaled by the channel's shift without rounding. ``scripts/lane_loops_chain.sh`` then takes every run through these steps:

- The lane trace is replayed through the lane model on the nominal schedule with the candidate's options (``+latency_*``, ``+carrier_shift`` and the options below).
- The model's cleaned words replace the chip's at the residual demodulator's inputs in that run's residual trace, word by word in stream order. A stream whose word indices differ is refused.
- The residual model runs on that input, and its frame-buffer records are rebuilt from its writes.
- Each telegram's blocks are scored against the records and against the reference model's reading, and the regenerated wave is measured against the rendered telegram.

The commands were ``make lane-loops-trace LOOPS_OUT=/var/cache/girder/s13/loops/trace2``, ``make lane-loops-bin`` and ``make lane-loops LOOPS_SET=runs`` or ``LOOPS_SET=sweep`` with ``LOOPS_NAME`` and ``LOOPS_ARGS`` per candidate (run trace2, 3 jobs). The trace bench built in 66 s, the 35 runs of the first set took about 80 s and the sweep's 50 runs about 19 minutes. A candidate then takes about 9 s on the first set and 80 s on the sweep.

For the sweep, ``scripts/lane_loops_sweep.py`` counts a case as recovered when every block of both telegrams is read. It takes the chip's live reads from the case's line and replaces the chip's residual reads by the model's.

The chain is open loop. Pass planning, the residual demodulator's other inputs (its context loads, clears and the frame buffer's answers) and the window words that each pass reads are those of the chip's run. A candidate that moves the residual demodulator's resume point therefore still gets the chip's later passes, and a later pass reads the window as the chip left it, not as the candidate would have. The closed-loop join removes both.

On release 1.1's latencies the chain reproduces the chip, and on two earlier RTL attempts it reproduces their records:

=====================================  =======================  =======================
figure                                 chip                     chain
=====================================  =======================  =======================
sweep, 600 cases, traced schedule      397, every class equal   397, no case differs
sweep, nominal schedule                397                      397, no case differs
probe, starts with all weaker blocks   28 (507, 520, 531 lost)  28 (507, 520, 531 lost)
random_collision +seed=1               cases 4 and 5 lost       cases 4 and 5 lost
quiet, T and C, blocks 0 and 1         1.434 0.999 0.916 0.703  1.434 0.999 0.916 0.703
attempt 1, seeds 1001 to 1010          57 of 120                59 of 120
attempt 1, quiet                       1.202 0.969 0.832 0.986  1.202 0.969 0.832 0.986
attempt 2, seeds 1001 to 1010          80 of 120                79 of 120
=====================================  =======================  =======================

The chip's figures are runs/collision_sweep.txt, the position probe record, the quiet cancellation record and this trace bench's own logs (run trace2). Attempt 1 is ``+carrier_shift=12 +edge_boost`` on the model. Attempt 2 is ``+edge_turn=1``, which is the nearest that the model comes to that RTL (see below). The chain's "below" count is the number of cases in which the candidate reads fewer blocks of a telegram than the reference model. It is 168 for the chip, where the committed sweep counts 184 failed model checks, which also take in wrong and extra records.

The chain stops with a FAIL line and a non-zero exit on a bad input. We saw it do so on three edited inputs in /var/cache/girder/s13/loops/bad::

  collision FAIL RESIDUAL FAIL .../collision.res.lane0: word 299 has index 1200, the model's 1196
  collision FAIL [0] %Fatal: ... RENDER FAIL no TELEGRAM line in .../collision.bench.log
  SWEEP MODEL FAIL 49 sweep runs in .../bad/sweep, not 50

The first is a residual trace with one cleaned word removed, the second a bench log without its telegram lines, and the third a sweep folder with one run missing.

What each latency costs
~~~~~~~~~~~~~~~~~~~~~~~

Wave error is the regenerated wave against the stronger telegram rendered alone, RMS per component in 8-bit steps over every regenerated sample, and phase is that of the wave against the telegram in 32-sample segments, RMS and largest. Latencies are in half-words for the carrier, trim, amplitude and edge loops, with release 1.1's gains:

=====================  ================  ================  ================  ================  ===========
latencies              collision         review            residual          random_collision  sweep
=====================  ================  ================  ================  ================  ===========
11 13 9 16 (1.1)       2.70, 2.4, 10.5   4.90, 4.6, 16.6   1.79, 1.7, 5.4    3.94, 3.6, 17.3   397
8 10 6 13              2.54, 2.1, 10.3   4.43, 3.9, 14.0   1.83, 1.8, 5.6    3.81, 3.4, 14.9   395
4 4 4 4 (2 words)      2.57, 2.3, 9.6    4.16, 3.7, 14.1   1.85, 1.9, 6.8    3.75, 3.4, 16.5   408
2 2 2 2 (1 word)       2.63, 2.4, 11.0   4.04, 3.6, 9.5    1.89, 2.0, 6.2    3.67, 3.4, 15.8   389
=====================  ================  ================  ================  ================  ===========

Each cell gives wave error, phase RMS in degrees and the largest segment phase in degrees. Over the probe's 31 starts, the wave error over the stronger block 1 falls from 6.10 (largest 10.78) to 5.47 at two words and 5.32 at one word, and the largest segment phase from 13.2 to 10.1 and 10.4 degrees. At start 520 it falls from 10.78 to 9.14, where the reference model's lane leaves 6.06.

Shorter latencies at release 1.1's gains make the wave follow the telegram more closely under a weaker sync, but the sweep barely moves. The gains, the mode-T coupling and the error detector were left as they are in this table.

One loop at a time at two half-words, the others at release 1.1's, gives 398 for the carrier, 390 for the amplitude, 389 for the trim and 339 for the edge (Candidates table). The edge alone at one word loses 58 cases, among them collision A's weaker telegram and random_collision's sync position 0. We did not trace why. In mode T the edge move's phase turn then reaches the wave about four words before the carrier correction that it cancels, so the common phase is pulled the wrong way for those words, and that is the likely cause. The latencies must therefore be shortened together, or the edge's turn taken out of the phase first.

Why the carrier-stage edge turn lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An edge move of d samples shifts the end of the chip in progress, and with it every later phase, by the deviation times d signed by that chip. Only the part signed by each later chip is a timing shift. Taking back the deviation times d, signed by the chip whose end moves, leaves the move as a pure shift in time.

Attempt 2 added the turn to the carrier in the same update, signed by the chip that the NCO's first stage held at the correction. The carrier reaches the table five half-words before the edge move reaches the timing stage, and in mode T a chip lasts about two half-words, so the sign comes from another chip about half the time. The model counts, for each carrier-stage turn (``+edge_turn=1``), whether the chip that signed it is the one whose end the move shifts:

==========================  =====  ======================  ====================================
run                         turns  signed by another chip  with the chip two half-words ahead
==========================  =====  ======================  ====================================
collision                   613    356 (58%)               361 (59%)
review                      1,218  692 (57%)               751 (62%)
residual                    805    446 (55%)               500 (62%)
random_collision +seed=1    2,309  1,305 (57%)             1,407 (61%)
==========================  =====  ======================  ====================================

The last column takes the chip two half-words ahead of the move, as the RTL did. A turn with the wrong sign doubles the phase step that it should cancel, so the take-back adds noise of the turn's own size instead of removing the coupling. This explains why attempt 2 held the phase on the bench's telegram but was over the bound in 27 of the grid's settings and lost blocks in review and random_collision. On the model it loses 38 sweep cases (359 of 600).

Candidates
~~~~~~~~~~

Every candidate is an option of ``lane_model`` in model/sic_lane_model_pkg.sv, release 1.1 by default, and the lane model check still passes on its defaults. The options are these:

======  ===============================================  ==========================================================================
letter  options                                          change
======  ===============================================  ==========================================================================
S       ``+latency_carrier=8 +latency_trim=10``          the shortest buildable schedule (below)
        ``+latency_amplitude=6 +latency_edge=13``
T       ``+edge_turn=2``                                 the edge move's phase turn taken back in the accumulator at the half where the move acts, signed by the chip in progress there
N       ``+norm_request``                                gains normalised by the request's amplitude, as the reference model does
G       ``+carrier_shift=12 +amp_boost +edge_boost``     carrier gain 0.0625 r per word, amplitude and edge steps times 1.5, within 4% of the reference model's gains
P       ``+carrier_predictor +amplitude_predictor``      carrier and amplitude errors less the corrections made since the word was generated
======  ===============================================  ==========================================================================

"One word" and "two words" set all four latencies to 2 or 4 half-words. The carrier-stage turn is ``+edge_turn=1``, the turn added to the carrier at the carrier's stage as attempt 2 did. Attempt 1 is ``+carrier_shift=12 +edge_boost``. ``+timing_split`` takes the timing error only from words whose two error samples differ in chip, and ``+error_product`` forms the errors from the table's conjugate unit vector instead of its signs.

Sweep per class, recovered cases (the reference model recovers 94, 67, 19, 61, 90, 93, 40 and 464 of all):

============================  ==============  ============  =================  ==========  ===========  ===============  ============  ===  =====
candidate                     stronger_first  weaker_first  weaker_first_band  rate_limit  sync_block0  sync_last_block  review_shift  all  below
============================  ==============  ============  =================  ==========  ===========  ===============  ============  ===  =====
reference model               94              67            19                 61          90           93               40            464
release 1.1                   89              45            10                 56          80           88               29            397  168
two words                     88              50            12                 58          82           89               29            408  154
one word                      89              48            9                  53          77           84               29            389  159
carrier at one word           87              45            10                 57          82           88               29            398  156
amplitude at one word         86              42            8                  55          83           87               29            390  176
trim at one word              85              43            9                  55          82           86               29            389  172
edge at one word              83              42            8                  46          68           80               12            339  225
S                             87              46            10                 56          82           85               29            395  167
T                             89              44            10                 58          81           87               29            398  171
carrier-stage turn            82              38            8                  51          74           88               18            359  203
attempt 1 (G less amplitude)  64              30            6                  45          49           78               4             276  283
S T                           90              51            9                  58          81           88               29            406  160
S T N                         88              47            8                  55          81           87               29            395  156
S T N G                       87              47            9                  60          79           87               29            398  166
S P                           88              48            8                  59          83           89               29            404  155
S P T N G                     86              48            11                 57          78           87               29            396  168
one word G                    85              51            10                 58          79           88               28            399  165
one word T G                  87              51            11                 59          77           89               33            407  157
one word T N G                89              51            11                 61          81           89               33            415  144
two words T N G               87              49            10                 62          79           89               31            407  148
============================  ==============  ============  =================  ==========  ===========  ===============  ============  ===  =====

"Below" counts the cases in which the candidate reads fewer blocks of a telegram than the reference model. The probe, the bench runs and the quiet check on the same candidates:

============================  =====  ================================================  ===========================================  ===========  ===========
candidate                     probe  starts lost                                       bench telegrams below the reference          quiet T      quiet C
============================  =====  ================================================  ===========================================  ===========  ===========
release 1.1                   28     507, 520, 531                                     cases 4, 5                                   1.434 0.999  0.916 0.703
two words                     27     507, 520, 524, 531                                review preempt, cases 3, 4, 5                1.122 0.860  1.541 1.002
one word                      28     507, 520, 531                                     review preempt, cases 4, 5                   1.146 1.352  0.909 0.686
carrier at one word           27     507, 520, 530, 531                                cases 4, 5                                   1.216 0.928  0.844 0.683
amplitude at one word         27     507, 519, 520, 531                                review preempt, cases 4, 5                   1.290 1.279  0.856 0.730
trim at one word              27     507, 520, 530, 531                                cases 4, 5                                   1.220 1.466  0.922 0.736
edge at one word              26     505, 507, 513, 520, 531                           collision A, sync position 0, cases 2, 4, 5  1.533 1.220  1.025 1.048
S                             27     507, 520, 530, 531                                review preempt, cases 4, 5                   1.170 1.342  0.834 0.661
T                             27     507, 520, 530, 531                                cases 4, 5                                   1.335 1.344  1.031 1.005
carrier-stage turn            27     507, 513, 520, 531                                review preempt, cases 2, 4, 5                1.241 1.204  0.943 0.689
attempt 1 (G less amplitude)  21     506, 507, 508, 513, 519, 520, 526, 530, 531, 533  review long, cases 3, 4, 5                   1.202 0.969  0.832 0.986
S T                           27     507, 520, 530, 531                                review preempt, cases 4, 5                   1.090 1.220  0.819 0.716
S T N                         28     507, 520, 531                                     review preempt, case 5                       1.266 1.090  0.821 0.806
S T N G                       28     507, 520, 531                                     review preempt, case 5                       1.337 0.995  0.838 0.915
S P                           26     507, 520, 526, 530, 531                           review preempt, cases 4, 5                   1.287 1.310  0.828 0.703
S P T N G                     28     507, 520, 531                                     review preempt, case 5                       1.289 1.183  0.984 0.675
one word G                    26     507, 520, 527, 530, 531                           review preempt, cases 2, 4, 5                0.957 0.934  0.884 0.845
one word T G                  28     507, 520, 531                                     cases 4, 5                                   1.020 0.866  0.848 0.725
one word T N G                28     507, 520, 531                                     case 5                                       1.138 0.884  0.897 0.856
two words T N G               28     507, 520, 531                                     review preempt, case 5                       1.125 1.172  1.618 0.870
============================  =====  ================================================  ===========================================  ===========  ===========

The probe column counts starts with all three weaker blocks read. The bench column lists telegrams of the collision, review, residual and random_collision (seed 1) runs that the candidate reads less of than the reference model, and the cases are random_collision's. Quiet is blocks 0 and 1 in mode T on channel 5 and in mode C on channel 6, held to 1.3.

S, the shortest buildable path
    The error of a word can be formed no earlier than its window word lands, and the 8-cycle limit from SRAM read to write-back keeps the read close to the landing. Generation can start later, though. The RTL issues the read at least four cycles after a word's generation starts, so the wave waits about two cycles at the landing. Issuing the read two cycles after generation starts, and making the correction two cycles after the landing instead of three, moves every correction three cycles earlier. That gives 8, 10, 6 and 13 half-words for the carrier, trim, amplitude and edge. The read-to-write-back path is unchanged. Alone this is 395, within the scatter of the chip's 397.

T, edge turn in the accumulator
    The turn is added to the phase accumulator in the half where the edge move acts, signed by the chip in progress there. At release 1.1's latencies mode T's block 0 falls from 1.434 to 1.335, block 1 rises from 0.999 to 1.344, and the sweep is 398. With S as well (S T) the quiet figures are 1.090 and 1.220 in mode T and 0.819 and 0.716 in mode C, all under the bound, and the sweep is 406. The review run then loses the preempted telegram's block 1, and random_collision loses both blocks of case 4 where the chip loses one.

S T N and S T N G
    With the request's normalisation, random_collision's case 4 is recovered and the quiet bound is met, but the sweep is 395 and review still loses the preempted block. The reference model's gains on top give 398 with the same bench losses.

Predictor
    ``+carrier_predictor +amplitude_predictor`` removes each loop's own delay from its response. The response to a disturbance keeps the full latency, and the weaker sync is such a disturbance. With S the predictors give 404 (S P), but mode T's quiet figures stay over the bound (1.287 and 1.310) and the probe falls to 26. With T, N and G as well they give 396.

Ideal one-word lane
    Not buildable at one word every two cycles, because the wave leaves the table eight stages after a word's timing and its error needs the window word. It bounds what latency can give. With the reference model's gains, the turn and the request's normalisation (one word T N G) it reaches 415, loses only case 5 of random_collision and meets the quiet bound, and the probe stays at 28.

Timing split and product detector
    Taking the timing error only from words whose two error samples differ in chip makes the timing detector blind to a common phase error. It left mode T at 1.489 in block 0 and lost review's preempted block and random_collision's case 3 as well. The product detector (errors from the table's unit vector, attempt C1 of the position probe record) lost random_collision's case 2 at release 1.1's latencies, with mode T at 1.527. Neither ran on the sweep.

None of the candidates recovers start 520, 531 or 507 of the probe, or case 5 of random_collision. Case 5 is the span's start from two loop edges (random_collision cause record), and 507 lies in ``res_dmd``. At 520 the one-word lane brings the stronger block 1's wave error from 10.78 to 9.1, and the block stays lost.

Closed loop on the joined model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The joined model of branch s13-join at 0d6c550 runs the lane model and the residual model closed loop on its own record of the sweep, the probe and random_collision +seed=1 (/var/cache/girder/s13/join/record), with a window modelled from the sample writes and the model's own write-backs. It takes another lane model package, and ours reads its options from plusargs, so each candidate ran as ``LANE_MODEL_PKG=.../sic_lane_model_pkg_10d6a9a.sv JOIN_ARGS='+loop_latency=nominal ...' scripts/lane_model_sweep.sh /var/cache/girder/s13/join/record /var/cache/girder/s13/loops/join/NAME 3`` from an export of that commit (about 130 s each). The package is that of 10d6a9a, before the merge of main. On release 1.1's latencies it gave the summary of the join's own run sweep_nominal line for line.

==========================  ===============  ==============================  =====  ==================  ==================
candidate                   chain, all       joined, per class and all       below  random_collision    probe, starts lost
==========================  ===============  ==============================  =====  ==================  ==================
release 1.1                 397              89 45 10 56 80 88 29 397        184    cases 4, 5 lost     507, 520, 531
T                           398              89 44 10 58 81 87 29 398        184    cases 4, 5 lost     507, 520, 530, 531
S                           395              87 46 10 55 82 85 29 394        189    cases 4, 5 lost     507, 520, 521, 530, 531
S T                         406              90 52 9 57 81 88 29 406         177    cases 4, 5 lost     507, 520, 530, 531
S T N                       395              88 47 8 54 81 87 29 394         186    case 5 lost         507, 520, 521, 531
S T N G                     398              87 47 9 60 79 87 29 398         181    case 5 lost         507, 520, 531
S P                         404              88 48 8 59 83 89 29 404         180    cases 4, 5 lost     507, 520, 521, 530, 531
two words                   408              88 52 12 57 82 88 29 408        171    cases 3, 4, 5 lost  507, 520, 524, 531
one word T N G              415              89 52 11 61 81 89 33 416        165    case 5 lost         507, 520, 531
==========================  ===============  ==============================  =====  ==================  ==================

The classes are in the order of the sweep table above, and "below" is the join's count of failed model checks (184 for the chip). After main was merged, the package of 52b1336 ran through main's own joined model on the join's newer record (/var/cache/girder/s13/join/record2, ``JOIN_ARGS='+loop_latency=nominal ...' scripts/lane_model_sweep.sh``, outputs in /var/cache/girder/s13/loops/join2). Release 1.1's latencies gave the table of the join's run sweep_nominal2, and S T gave 406 with the same classes, random_collision losses and probe starts as above.

Main's RTL now has the live demodulator's registered rate estimate (1056f92), which the records above predate. We traced the sweep again on it (trace3) and ran the chain. The chip reads 402 of 600 there (93 in sync_last_block against 88), the chain on release 1.1's latencies gives the same 402 case for case, and S T gives 410. The joined model does not run the bench's review, collision or residual runs, so the review loss and the quiet figures of the Candidates section come from the open-loop chain alone.

Cost in the RTL
~~~~~~~~~~~~~~~

Counts are estimates from the model's arithmetic. Synthesis was not run. Release 1.1's lane is 27,061 cells in trial synthesis (Trial synthesis record), of which about 12,000 are the engine.

=====================  ==========================================================================  ==========  ===============================
change                 registers and arithmetic                                                    cells       logic depth
=====================  ==========================================================================  ==========  ===============================
S                      read issue two cycles after generation start, error sums in the cycle       -150 to 0   sums, norm shift and the 24-bit
                       after the cleaned word, about two wave buffer entries (128 flops) fewer                 trim add in one cycle, about 30
                                                                                                               levels
T                      constant times the 17-bit edge step (mode C as four shifted terms),         300 to 400  a third operand of the S3
                       conditional negate, third operand in the S3 accumulator add                             accumulator add, about 4 levels
gains, normalisation   shifts, two adders of 14 and 17 bits for the 1.5 steps, an 8-bit priority   about 100   none added
                       encoder on the request's amplitude
predictor              carrier and amplitude at each word's generation held to its landing (about  about 600   one 20 x 5 product before the
                       200 flops), a 20 x 5 product and two subtractors                                        carrier update
=====================  ==========================================================================  ==========  ===============================

What the RTL would need
~~~~~~~~~~~~~~~~~~~~~~~

The best buildable candidate is S T. It gains 9 sweep cases on both models, meets the quiet bound in both modes and costs a few hundred cells. Those 9 cases are at the edge of the scatter between neighbouring variants, so the sweep alone does not prefer it, and the quiet check does. On the open-loop chain it loses review's preempted block 1, and on both models it loses both blocks of random_collision's case 4 where the chip loses one, so the bench would fail on review and random_collision. The joined model does not run the review run, so that loss should be checked on a joined review run before any RTL work. The turn (T) is worth taking with any schedule, because it is what brings mode T under the bound once the latency is shortened. The rest of the gap to the reference model is not in the loops.

The RTL change for S T would need these steps:

- ``sic_lane`` issues a word's window read two cycles after its generation starts, not four or more, and the wave buffer between the engine's last stage and the landing loses two entries. The read-to-write-back path stays at 7 cycles. The lane's slot and stall logic must be checked again, because the generation now runs closer to the port's skid register.
- ``sic_engine`` forms the error sums and the loop update in two cycles after the landing instead of three. The sums, the shift by the amplitude's leading bit and the 24-bit trim add then fall in one cycle, about 30 gate levels, at the limit that the specification sets.
- ``sic_nco`` adds the edge correction's phase turn at the half where the correction reaches the timing stage. The turn is the edge step times 32 in mode T, or times 28.75 in mode C (32 - 4 + 1 - 1/4 as shifts), negated for a 0 chip in progress, registered and added at S3 as a third term of the pair sum. The turn belongs to the accumulator, so it is kept across a continued pass and dropped with the edge position at a new block.
- The lane model's stage constants (11 cycles to the landing, 3 to the correction) and its predicted stream change with the schedule, and the lane model check must be rerun on the new RTL.

Not run or unchecked
~~~~~~~~~~~~~~~~~~~~

- The closed-loop join ran the sweep, the probe and random_collision +seed=1 for nine candidates. The bench's collision, review and residual runs, the quiet check and the other candidates were scored on the open-loop chain only, whose later passes read the window as the chip left it.
- The buildable candidates land between 394 and 406 of 600 against the chip's 397. Neighbouring variants (S, S T N, S T N G, T) scatter by about 5 cases, so a difference of under about 10 cases is not a finding.
- The probe and the bench runs were run on each candidate, and the sweep on those in the table. The product detector and the timing split ran on the bench runs and probe only.
- The quiet check ran at the bench's settings only (mode T at +5% and +4 kHz, mode C at 0% and -8 kHz), not over the grid of the quiet cancellation record.
- Synthesis, STA and the RTL bench on any candidate. Nothing here changes the RTL.
- The model's nominal schedule has no stalled reads. It gave the chip's sweep exactly on release 1.1's latencies, but a stall moves a correction by a half-word in the chip.
- The carrier-stage turn in the model is signed by the chip at the carrier's half, three half-words earlier than attempt 2 took it, so ``+edge_turn=1`` is close to attempt 2 and not the same.
- The telegram print is in the trace build's copy of the record checker only. The bench in the repository is unchanged.
- Most figures are of release 1.1's RTL (trace2 and the join's records). On main's RTL (trace3, traced at f3a16ea) only release 1.1's options and S T ran, on the first set and the sweep. The merged lane model passes the traced and predicted replays of the four runs there, with the window image compared.
