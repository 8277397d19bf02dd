Lane model check: the fixed-point lane model against release 1.1's lane
=======================================================================

The fixed-point lane model (Fixed-point lane model chapter) must reproduce the lane word by word before any redesign is settled on it. We traced the lane in four bench runs and replayed each trace through the model. On the schedule that the model predicts from the sample writes, and on the schedule taken from the trace, the model matches every compared field of every run, with no mismatch. On the model's own fixed latencies it does not, because a stalled window read moves the RTL's schedule by a cycle.

The check
---------

``make lane-model-check LANE_MODEL_OUT=.../lane_model_final LANE_MODEL_JOBS=3`` (scripts/lane_model_check.sh) builds sign-off's bench with scripts/bench_build.sh and the recorder (tb/trace/lane_trace.sv) as an extra bench file (``BENCH_EXTRA``), so the recorder is in this build alone and design.json is unchanged. It runs each bench run with ``+verilator+seed+1 +lane_trace=...``, then the model bench three times, with ``+schedule=traced``, ``+schedule=predicted`` and ``+schedule=nominal``. The check passes when every traced and predicted replay ends in ``LANE MODEL PASS``. The nominal replays are reported and not judged. The run lane_model_final used the bench and model of 6e80a81 and the script of e266a3d, and its build took 61 s. The machine's load average was 7 to 10 during it.

==========================  ==========  =======  ======  =====  ===========  ======  ======  =========  ========  ==================
run                         bench       bench s  passes  words  corrections  stream  traced  predicted  model s   nominal mismatches
==========================  ==========  =======  ======  =====  ===========  ======  ======  =========  ========  ==================
collision                   BENCH PASS  6.8      32      2,386  715          1,987   PASS    PASS       0.656     2,005
review                      BENCH PASS  9.6      20      2,698  1,337        2,167   PASS    PASS       0.573     2,898
residual                    BENCH FAIL  4.8      19      2,210  934          1,810   PASS    PASS       0.382     0
random_collision +seed=1    BENCH FAIL  18.6     69      7,135  2,564        5,939   PASS    PASS       1.243     11,934
==========================  ==========  =======  ======  =====  ===========  ======  ======  =========  ========  ==================

Each landed word is compared on its index, wave, span, cleaned value and exclusion, and on the timing loop's edge position and chip count as its generation starts. Each correction (loop record) is compared on its three error sums, four steps, carrier, trim, amplitude and the edge step that the timing loop took. The stream column counts the cleaned words fed to the residual demodulator. The predicted replay also compares each word's generation and landing cycle and the port's dropped write-backs (there were none), and it finds no lane access lost in the port's skid register. It compares every window word read whose contents are known from the recorded sample writes and the model's own write-backs with the word that the lane read: 1,288 words in collision, 1,732 in review, 635 in residual and 2,842 in random_collision, with no mismatch. It compares 73 fields, 53,641 values in the residual run and 180,844 in random_collision. The model time is the traced replay's, from the script's summary, and the predicted replay's wall time is within 2% of it. random_collision fails in the bench on its cases 4 and 5 and residual on its mode-T quiet check (1.434 RMS against 1.3), both as on main. Their traces are complete, so they are replayed like the others.

The model bench takes 18 to 29 ms a pass, with reading, parsing and comparing the trace included, against 212 to 480 ms a pass for the RTL bench, whose time also covers the whole chip between passes. A run replays 10 to 17 times faster than the bench runs it. Both times moved by up to a half between our runs of the check with the machine's load. Most of the replay is the bench's own work. We profiled the model bench of 30a0ac4 with perf on a build without inlining (``-CFLAGS -fno-inline``, so that each method keeps its own samples), and the model's methods, the stream timing included, took 5.1% of the predicted random_collision replay (1.32 s) and 4.5% of collision's (0.48 s). That is about 1.0 and 0.7 ms a pass.

Measured latency
----------------

The predicted and traced replays count, for every correction, the half-words from the first half of its word to the first half that it changes, using each stage's timing in the RTL. In every run:

=========  =======================  ==================
loop       half-words               words
=========  =======================  ==================
amplitude  9, 10 around a stall     4.5
carrier    11, 12 around a stall    5.5
trim       13                       6.5
edge       16, 15 around a stall    8
=========  =======================  ==================

The records' figure of about seven words lies between the trim's latency and the edge's. A correction of word j reaches the multiply in word j + 4, the carrier in j + 5, the trim in j + 6 and the chip edges in j + 8. These are the defaults of the model's latency parameters.

What the nominal schedule misses
--------------------------------

Two classes of mismatch remain on the nominal schedule, and both come from the RTL's timing, not from its arithmetic:

- A stalled read. A window read that meets a sample write lands 12 cycles after its generation instead of 11, and the words after it start a cycle late. A correction made in that stretch reaches one half-word earlier or later than the fixed latency says, and a rounded sample can then differ by one step, which the loops carry on. The first such mismatch is word 367 of the whole-window pass at cycle 480,402 of collision (read stall at word 363) and word 206 of the pass at cycle 930,973 of review (stall at word 201). residual has no mismatch, although stalls move some of its corrections by a half-word, because no rounded sample changed where they did.
- An acquisition read that lands early. After a stalled acquisition read the next one lands seven cycles later instead of eight, and sic_acquire restarts its term sequence, so the word before loses its last quadrature term. The first case is the acquisition result at cycle 397,965 of random_collision (carrier step 0x117D0 against 0x11910, amplitude 0x3F1 against 0x3F2). Three of its 18 acquisition reads meet it. The predicted and traced schedules reproduce it.

The second is a fault of the lane, though a small one (0.1 degree of carrier and one amplitude step here). A redesign should keep the acquisition's word interval at eight cycles or let the term sequence finish.

Bad inputs
----------

``make lane-model-check-fault`` edits the collision trace six ways with tests/own_checks/lane_trace_fault.py and replays each on the predicted schedule, and then replays a trace that does not exist. Every replay ended in ``LANE MODEL FAIL`` with a non-zero exit::

  MISMATCH clean at cycle 69028 word 0: model 3df7010100000101, trace 3df7010100000100
  TRACE ERROR line 525: 12 fields where E has 13: E 70186 8 -1 5 1 -64 -4 1 2 11610 -102820 3eb
  TRACE ERROR line 215: unknown record: Z 69003 30a 3 0 3 1c 11c 1c 65 0 0 0 1 1 0
  TRACE ERROR line 12431: the trace has no end line, so the run did not finish
  MISMATCH gen_cycle at pass at cycle 70141 word 11: model 11221, trace 11222
  MISMATCH window_image at cycle 70557 word 195: model 30c90ab7d2c6b8fa, trace 30c90ab7d2c6b8fb
  TRACE ERROR cannot read .../lane_model_final/faults/missing.txt

A first trace written before the T record's field list was corrected was also refused for its header (``the field list of T is 'cycle search'``).

Findings while the check was built
----------------------------------

The first replay of random_collision failed on three acquisition results and everything after them, which is how the early acquisition landing above was found. The model now takes the landing interval from its schedule. The stalls all follow a sample write into the lane's window by six or seven cycles (all six in collision), and a model of the lane's slots and the port's skid register, added after the first check, predicts every generation and landing cycle of the four runs from the sample writes alone. The acquisition's raw steps are compared as sic_acquire gives them, before the engine selects the trim or the carrier. The first replays with the window image failed twice more, on the bench's side: the predicted stream stopped at the last landing, before the pass's last write-back reached the port (a word of residual read back with its old sample 0), and a channel's image went stale while the lane served another channel (26 words of random_collision). The stream now runs on until the port has granted every write-back, and an image is dropped when the lane comes to its channel.

Other runs
----------

We also ran the check's script on all twelve bench runs and on random_collision with seeds 2 and 3 (``scripts/lane_model_check.sh .../lane_model_all 3`` with those runs). Every run in which the lane makes a pass matches on the traced and predicted schedules, and the predicted replays compare 145 to 3,459 window words a run with the image, all equal. fb_wrap and spi make no pass, so their replays compare no word and fail as they must, and the script's verdict was therefore FAIL.

==========================  ======  =====  ======  =========  ========  ==================
run                         passes  words  traced  predicted  model s   nominal mismatches
==========================  ======  =====  ======  =========  ========  ==================
mode_t                      13      2,027  PASS    PASS       0.268     3,974
mode_c                      5       439    PASS    PASS       0.080     0
storm                       4       790    PASS    PASS       0.115     0
fb_wrap                     0       0      FAIL    FAIL       0.126     0
sample_port                 6       797    PASS    PASS       0.128     1,137
spi                         0       0      FAIL    FAIL       0.005     0
bist                        7       633    PASS    PASS       0.093     3
resets                      12      1,400  PASS    PASS       0.183     631
random_collision +seed=2    67      7,750  PASS    PASS       1.204     10,923
random_collision +seed=3    68      6,940  PASS    PASS       1.315     13,200
==========================  ======  =====  ======  =========  ========  ==================

In a first run of the same script the bist run's trace held 307,267 clear records, one for each cycle of the BIST hold, and took 7.2 s to replay. The recorder now writes a lasting hold once, and again only where a request meets it, and the replay takes about 0.1 s with the same result.

Not run or not checked
----------------------

- The nominal schedule is not held to zero, for the reasons above.
- The idle state's timing is taken from the trace, so when the lane plans a pass is not checked, only what it plans.
- No bench run makes the window port drop a write-back, so the model's drops are compared only as none against none.
- A window word that no recorded write has reached is not checked against the image. The recorder writes the sample writes of the lane's channel alone, so a channel's image starts again whenever the lane comes to it.
- The timing loop's edge position and chip count are compared once a word, as its generation starts, and not at the second half. The chip values are compared only through the wave.
- No trace holds a clear or hold during a pass, or a stale timeout, so the model's handling of a cut pass is not checked. Only random_collision +seed=3 abandons a loop state, once.
- Only lane 0 exists in release 1.1, so the recorder has not run on a second lane.
- No gate-level netlist was traced, and the collision sweep and the position probe were not traced.
- Sign-off's bench on this branch at 2d2c543 (``signoff run signoff/girder.toml --only design,bench --out so_bench2 -j 2``) gave design 14 of 14 and bench 15 of 17, with residual and random_collision open as on main (61 s). Coverage and mutants were not run, since no RTL or sign-off bench file changed, and no later commit changes a file of sign-off's bench.

Joined model and sweep
----------------------

We joined the lane model and the residual model closed loop (section Joined model of the Fixed-point lane model chapter) and replayed four bench runs and the whole collision sweep through the join. On release 1.1's models the joined model matches the RTL in every compared value of every run, and its sweep gives sweep_s12's table and every CASE line of runs/collision_sweep.txt.

The join check
~~~~~~~~~~~~~~

``make lane-join-check LANE_JOIN_OUT=.../join_check2`` (run join_check2 at 83228c3) built sign-off's bench with the lane, residual, gate and score recorders, ran the four runs three at a time and replayed each trace. Every replay ended in ``LANE JOIN PASS`` with no mismatch. The RTL times are the bench's own wall time with every recorder in, and the window words are those that the joined model read from its own window and compared with the trace.

========================  ==========  =====  ======  =====  ============  ============  ============  =====  =======
run                       bench       RTL s  passes  words  window words  stream words  gated cycles  chips  model s
========================  ==========  =====  ======  =====  ============  ============  ============  =====  =======
collision                 BENCH PASS  6.8    32      2,386  1,288         1,987         537,327       1,659  0.34
review                    BENCH PASS  9.1    20      2,698  1,732         2,167         709,059       2,163  0.39
residual                  BENCH FAIL  4.6    19      2,210  635           1,810         371,559       1,820  0.26
random_collision +seed=1  BENCH FAIL  17.7   69      7,135  2,842         5,939         1,362,435     5,721  0.89
========================  ==========  =====  ======  =====  ============  ============  ============  =====  =======

The other counts are those of the two models' own checks. Each replay compared 95 to 100 fields, from 1.2 million values (residual) to 4.4 million (random_collision). The residual and random_collision runs fail in the bench as on main, and their traces are complete.

The sweep
~~~~~~~~~

``make lane-model-record`` (run record2, recorders of f208294) ran the 82 RTL runs with every recorder in 1,219 s at three jobs and keeps 547 MB of traces. Its logs give collision_sweep_summary.py sweep_s12's table and position_probe_summary.py 28 of 31, so the recorders do not change the runs. ``make lane-model-sweep`` replayed them (run sweep4 at 83228c3):

=================  =====  ===============  =====================  =====================
class              cases  sweep_s12 (RTL)  sweep3 (stale window)  sweep4 (joined model)
=================  =====  ===============  =====================  =====================
stronger_first     100    89, 9            89, 9                  89, 9
weaker_first       80     45, 32           45, 32                 45, 32
weaker_first_band  20     10, 9            10, 9                  10, 9
rate_limit         100    56, 35           45, 45                 56, 35
sync_block0        100    80, 16           65, 31                 80, 16
sync_last_block    100    88, 12           69, 30                 88, 12
review_shift       100    29, 71           29, 71                 29, 71
=================  =====  ===============  =====================  =====================

Each cell gives the cases recovered and the cases with failed model checks. In sweep4 all 600 cases have the chip's residual records and CASE line, all 184 CASE lines of runs/collision_sweep.txt are formed, and no run differs from its traces. In random_collision ``+seed=1`` cases 4 and 5 lose a block as on the chip (``read 2/2 1/2`` and ``read 1/3 3/3``), and the position probe reads every block at 28 of 31 offsets, at the chip's offsets. The scorer's reading of the chip's own records equalled the bench's CASE and PROBE lines in every case, which the sweep requires. Before the merge of the lane model's window image, runs sweep1 and sweep2 on the first record (recorders of a156766) gave the same result.

=====  ==========================  ========================
step   RTL sweep (sweep_s12)       joined model (sweep4)
=====  ==========================  ========================
build  48 to 53 s of C++           83 s, both model benches
runs   1,041 s, 50 runs at 3 jobs  32 s, 82 runs at 4 jobs
=====  ==========================  ========================

The record is made once, and a model change then costs the build and the replay, about two minutes.

The nominal loop latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run sweep_nominal2 replayed record2 with ``JOIN_ARGS=+loop_latency=nominal`` at release 1.1's latency values. Its table is sweep_s12's, but 41 of the 50 runs differ from their traces, 11 cases have other residual records, and 4 CASE lines differ from the chip's: seeds 1007 case 3, 1018 case 9, 1021 case 0 and 1025 case 9 each read one more weaker block (``1/2`` for ``0/2``). A variant run at nominal latencies must therefore be compared with sweep_nominal2 and not with the chip.

Findings while it was built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The joined model's window forgot a channel only when a sample write of another channel arrived. A lane that comes back to a channel can read it before that channel's next sample write, and the first sweep on record2 (sweep3) then read the words it had left there in 44 of the 50 runs, from the second case on each channel::

    MISMATCH window at cycle 5920384 word 0: model 1ff0101feffff01, trace 22c93dec3c1701ff

  Every Q record's channel now enters the window's order of events, and a lane that comes to another channel forgets that channel's window, as the lane replay bench's image already does at each Q record. The table above gives sweep3 beside sweep4.
- The first join counted its per-cycle comparisons in a map keyed by field name, and a sweep run took 7.3 s. Plain counters brought it to 2.1 s. Building the joined model's C++ at -O1 took 118 s on one thread against 260 s at -O2, and the replay was as fast.

Bad inputs
~~~~~~~~~~

``make lane-model-sweep-fault`` (run sweep4_fault) edited a linked copy of record2, and the sweep on it ended in ``LANE MODEL SWEEP FAIL`` with each edit named::

  seed_1001: the joined model did not read its traces: TRACE ERROR .../seed_1001_lane0.txt line 394: unparsed W
  seed_1002: the joined model did not read its traces: TRACE ERROR cannot read .../seed_1002.res.lane0
  seed_1003: 11 case lines, 12 expected
  seed_1004: unparsed case line: CASE 2 rate_limit weaker_first 11.3 dB df -5928 Hz ch 2, ...
  598 CASE lines formed, 600 expected
  MISMATCH window at cycle 245970 word 69: model 2f2bff42ce28c0f6, trace 2f2bff42ce28c0f0

The last line is the joined model on seed 1005 with one traced window word changed by one step, which ended in ``LANE JOIN FAIL``. On the first record, where the model still read that word from the trace, the same change ran on through the lane's loops and ``res_dmd`` to 5,459 mismatches.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The idle state's timing, the live demodulator's state at a plan, each window word that no recorded write has reached and the frame buffer's answers to ``res_dmd`` come from the trace, so a model change does not move them. A change of the residual demodulator's frame-buffer requests meets answers timed for the RTL.
- ``fb`` is modelled only as far as it forms a record. A refused open and a residual abort do not occur in the record, so those paths of the record forming are not checked.
- The scorer builds a drawn case's telegrams again with the bench's draw sequence, and its class from the case number. A bench change there shows as a score that differs from the bench's line, and the sweep then fails.
- The joined model repeats the lane replay bench's record parsing and checks, so a change of the lane trace's format must be made in both.
- ``JOIN_PARAMETERS``, ``LANE_MODEL_PKG`` and ``RES_MODEL_PKG`` were not tried with a changed model. ``+loop_latency=nominal`` was run only at release 1.1's values.
- No gate-level netlist was traced, only lane 0 exists, and no seed beyond the sweep's, seed 1 and the probe's offsets was recorded.
- ``make lane-model-check`` and ``make res-model-check`` on this branch gave ``LANE MODEL CHECK PASS`` and ``RES MODEL PASS`` (runs lane_model_check2 and res_model_check2, on the bench and models of 83228c3). Sign-off's bench was not run, since no RTL or sign-off bench file changed.

Pass planning in the joined model
---------------------------------

The joined model took every plan of the lane from the trace, so a change that moved a pass met P and Q records timed for the RTL. With the anchored span, seeds 1032 and 1046 of the sweep planned a follow pass with more words than the chip's, ran it where the chip had not, and then stopped (run record Lane redesign, S T with the anchored fit)::

  MISMATCH pass_run at choice at cycle 2295495: model 1, trace 0
  TRACE ERROR .../jrec_anchored/sweep/runs/seed_1032_lane0.txt line 17232: a pass record is missing before the next plan

The trace holds no records of a pass that the chip did not run, and the chip's next plan then arrived while the model's pass was still open.

The fix
~~~~~~~

``lane_join_tb`` now steps the idle state of ``sic_lane`` in gated cycles (section Joined model, Pass planning, of the Fixed-point lane model chapter). ``+plan=predict`` predicts every follow plan, abandoned loop state and stale timeout and compares them with the trace, and ``+plan=model`` also runs the follow plans that it predicts. The default stays ``+plan=trace``, so the existing checks and sweeps are unchanged.

Two assumptions failed in the first replays and were corrected:

- ``retry_wait`` is loaded at every follow choice, not only when the pass does not run. The first replay of random_collision ``+seed=1`` predicted a plan two cycles after each follow pass (``model 26b65, trace 26c0b``, 166 cycles early).
- The count word follows a sample write by one cycle and the follow limit by two. Taking it a cycle later gave 6 wrong follow limits in the same run. After a change of channel the count is unknown until that channel's next write, which gave 8 runs of record2 a wrong count at 2 to 3 plans each. These plans are now counted and not compared.

Checks
~~~~~~

=====================================  ====================================  ===================================================
check                                  run                                   result
=====================================  ====================================  ===================================================
``make lane-model-check``              lane_model_check                      LANE MODEL CHECK PASS
``make res-model-check``               res_model_check                       RES MODEL PASS
``make lane-join-check``               join_check                            LANE JOIN CHECK PASS, 0 mismatches in all four runs
join check traces, ``+plan=predict``   join_check (runs/\*.predict.log)      4 of 4 LANE JOIN PASS, 0 mismatches
join check traces, ``+plan=model``     join_check (runs/\*.model.log)        4 of 4 LANE JOIN PASS, 0 mismatches
record2, ``+plan=predict``             pred                                  82 of 82 LANE JOIN PASS, 0 mismatches
record2, ``+plan=model``               decide                                82 of 82 LANE JOIN PASS, 0 mismatches
``make lane-model-sweep`` on record2   sweep_trace                           LANE MODEL SWEEP PASS, sweep_s12's table, 0 runs differ
the same, ``JOIN_ARGS=+plan=model``    sweep_model                           LANE MODEL SWEEP PASS, the same table and CASE lines
=====================================  ====================================  ===================================================

The runs are in /var/cache/girder/s13/plan. The join check and the decide runs used the bench of ed3e521, and the pred runs that of e821021, where the prediction alone was then called ``+plan=model``. The lane and residual model checks ran on the packages of main, which this change does not touch. On record2 the idle state predicted 440,681 follow plans and 5 abandoned loop states, every one at its traced cycle, and no stale timeout, as the trace holds none. Of the 443,778 plans, 1,152 fell while the count of a new channel was unknown and their count and limits were not compared. With ``+plan=model`` every follow pass that the chip ran was also started by the model in the same cycle, so no pass ran on the model's side alone.

Both sweeps ran at ed3e521 with three jobs. With ``+plan=model`` the 82 replays took 61 s against 41 s.

The anchored record
~~~~~~~~~~~~~~~~~~~

``JOIN_ARGS=+plan=model make lane-model-sweep`` on the anchored-span copy of record2 (/var/cache/girder/s13/combo/jrec_anchored, run anchored_model2 at 340eebd) ended in ``LANE MODEL SWEEP PASS``. Seeds 1032 and 1046 now replay to the end without a trace error. In each the model declined one follow pass that the chip ran, and in 1032 it ran one of its own, which read only words of its window image.

=================  =====  ====  ======================  =====================
class              cases  chip  anchored (traced plan)  anchored_model2
=================  =====  ====  ======================  =====================
stronger_first     100    89    81                      81
weaker_first       80     45    53                      53
weaker_first_band  20     10    12                      12
rate_limit         100    56    59                      59
sync_block0        100    80    78 (19 below)           78 (18 below)
sync_last_block    100    88    88                      88
review_shift       100    29    29                      29
all                600    397   400                     400
probe              31     28    24                      24
=================  =====  ====  ======================  =====================

The traced-plan column is run anchored of the Lane redesign record. The only CASE line that changed is seed 1032 case 3 (``read 2/2 0/1``), which was below the model and now is not. The recovered counts of the anchored fit therefore stand as recorded, and the two seeds no longer make its sweep fail.

A first run of this sweep at ed3e521 failed on seed 1014, which had replayed with the traced plan. The chip's follow pass that the model skipped wrote its last cleaned word a cycle after its end record, and the model took it as a word outside a pass::

  TRACE ERROR .../jrec_anchored/sweep/runs/seed_1014_lane0.txt line 21832: a cleaned word outside a pass

The records that follow a skipped pass's end by up to eight cycles are now skipped with it (340eebd), and the folder of that first run was replaced by anchored_model2.

The block passes of 1032 and 1046 whose span changed still end with a ``landing`` mismatch where the model's pass outruns the chip's, and each replay has more than 127,000 mismatched values, as every run of a changed span has.

Bad inputs
~~~~~~~~~~

Two edited copies of the random_collision ``+seed=1`` trace (folder fault) were replayed:

==========================================  =================  ===============
edit                                        ``+plan=predict``  ``+plan=model``
==========================================  =================  ===============
follow choice at 114356 moved a cycle late  LANE JOIN FAIL     LANE JOIN PASS
follow plan 114613 and its choice removed   LANE JOIN FAIL     LANE JOIN FAIL
==========================================  =================  ===============

``+plan=model`` passes the first copy as it must, because it times the next plan from its own choice and not from the traced one. Both failures name the follow plan that moved::

  MISMATCH follow_plans at end: model b2b, trace b2a
  MISMATCH follow_plan_cycle at traced at cycle 114871: model 1bfb5, trace 1c0b7

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- A request's plan still starts at its traced cycle, because its readback, the encoder's CRC and the ``settle`` count of the span's last sample are not modelled. Abandoned loop states are predicted and checked but also taken at the traced cycle, and a clear or hold comes from the residual trace.
- ``engine_ready`` is taken as set once a pass has ended. This holds for every follow plan of the records, but a follow plan right after an acquisition is not covered.
- A block or whole-window pass that runs longer than the chip's still reads its per-word inputs (open flag, live limit, reported telegrams, count) from the traced landings, and stops at the last of them with a ``landing`` mismatch.
- A follow pass that only the model starts compares nothing, and a window word that no recorded write has reached stops it with a trace error. No such pass occurred on record2.
- The plan cycles are compared in order, so on a changed model every plan after the first that moves is counted as a mismatch. That count says that the plans moved, not by how much.
- No trace holds a stale timeout, so that prediction is checked only as none against none.
