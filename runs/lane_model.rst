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
