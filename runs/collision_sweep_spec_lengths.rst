Collision sweep at the specification's run lengths
==================================================

The specification's collision figure (chapter Reference model, Collision performance) is stated for a stronger telegram of L = 70 and a weaker one of L = 40, or L = 60 when the weaker comes first. The collision sweep drew shorter telegrams, L = 10 to 26 for the stronger and 9 to 20 for the weaker (9 to 20 and 20 to 30 with the weaker first), so most of its cases held two or three blocks where the figure's hold three to five. Its classes were therefore scored on easier cases than the figure's, and the stronger-first and last-block classes read as met.

Change
------

random_collision takes ``+figure_lengths``, which plays the figure's lengths in every class but review_shift. The review class keeps the fixed telegrams of the review run. The two length draws are still taken and then overridden, so every other draw of a case keeps its value, and a case differs from before only in its lengths and in what follows from them (the second start where the range was cut by a short first telegram, and the sync_last_block placement). ``make collision-sweep`` passes the plusarg, as do the sweep sets of lane-model-record and lane-loops-trace. The collision run's fixed case 10 of seed 9 keeps its drawn lengths.

The class lines print the specification's figure only under ``+figure_lengths``, and print ``none`` otherwise. The summary now also fails on any case outside review_shift whose CASE line does not give L = 70 and 40 (70 and 60 with the weaker first). With one CASE line of seed 1003 edited to L = 26 it printed::

  seed_1003.log: case 0 is not at the figure's run lengths of L = 70 and 40
  SWEEP FAIL 1 problems, see bad_lengths/summary.txt

The weaker-first class is now held to 11 of 12, since the figure asks for 11 of 12 in either order. The summary had held it to 10 of 12, the model's offset scan. The 2 to 4 kHz band that the figure leaves out keeps its 4 of 12.

scripts/span_truth.py rebuilt a drawn case's telegrams from the draws alone. It now takes each case's lengths from the case's CASE line, so it places the cases of a sweep log and of sign-off's short run alike. On seed 1 at both lengths it matched every MODEL line, and with the lengths withheld it stopped on the first figure-length case (``case 0 ch 0 telegram 1 does not match its MODEL line``).

Run
---

Run sweep_spec is ``make collision-sweep`` with the Makefile's defaults (50 seeds of 12 cases from seed 1001, 3 jobs, 2,500 ns per sample) on the RTL and bench of 87fbc8c. The RTL is main's (last changed at dbf1b95). The summary was written at a28b630 and is kept in runs/collision_sweep_spec_lengths.txt. The whole target took 5,284 s of wall time, the bench build included, and the 50 runs took 5,133 s at 246 to 368 s each. The machine was shared with a layout run and two other workers, at a load average of about 9 on 15 cores.

Every run ended in ``BENCH FAIL`` with only its cases' own model checks failed, and the macro model checked 12,227 to 16,102 window write-backs per run. No run had a problem outside its cases.

=================  =====  ============  ============  ==================  ============
class              cases  sweep_spec    fraction      specification       sweep_e275
=================  =====  ============  ============  ==================  ============
stronger_first     100    83            0.830         11 of 12 (0.917)    93
weaker_first       80     43            0.537         11 of 12 (0.917)    53
weaker_first_band  20     14            0.700         4 of 12 (0.333)     12
rate_limit         100    57            0.570         none                60
sync_block0        100    75            0.750         11 of 12 (0.917)    84
sync_last_block    100    94            0.940         11 of 12 (0.917)    93
review_shift       100    40            0.400         11 of 12 (0.917)    40
all                600    406                                             435
=================  =====  ============  ============  ==================  ============

The sweep_e275 column is the same RTL at the short lengths (runs/residual_decisions.rst). At the figure's lengths the stronger-first class falls from 0.93 to 0.83 and misses the figure, and sync_last_block is the only class of the figure that meets it. review_shift is unchanged, as it should be with its telegrams unchanged.

The reference model misses many of these cases too. Counted from the CASE lines, it reads every block in 91 of the 100 stronger-first cases, 57 of 80 weaker-first, 87 of 100 with the weaker sync in block 0 and 97 of 100 in the last block. The chip loses 12, 22, 16 and 5 cases in those classes that the model recovers. So at the figure's lengths with drawn offsets, phases and levels the model is below 11 of 12 in three classes, where its own table, at fixed offsets, meets it.

Checks of the placement
-----------------------

From the CASE lines of all 600 cases (span_truth's placement of each telegram), the second telegram starts 337.8 to 1,398.8 samples after the first with the stronger first, 300.4 to 1,386.1 with the weaker first (353.2 to 1,321.8 in the band) and 317.5 to 1,387.4 in rate_limit, where the class draws 300 to 1,400. In no case does it start after the first has ended. The sync classes place the weaker telegram themselves, 1.0 to 544.9 samples after the stronger (sync_block0) and 2,186.8 to 3,948.1 (sync_last_block).

The runs ended at 122 to 141 ms of simulated time against the watchdog's 249 ms (9 ms and 8,000 samples per case at the pace), so the watchdog stays as it was. The sweep keeps the nominal pace, and no run raised a dropped SIC request or left a lane busy, which the run checks after its cases.

Cost in sign-off's bench
------------------------

Sign-off's bench runs ``random_collision +seed=1`` at 1,000 ns per sample. On this machine (build/bench_main on e275fca, build/bench_spec with the figure's lengths in every drawn case) it took:

==================  ===========  ==========  ==========
seed 1              cycles       simulated   wall
==================  ===========  ==========  ==========
short draws         2,122,487    17.7 ms     32.5 s
figure's lengths    3,643,668    30.4 ms     66.3 s
==================  ===========  ==========  ==========

That is 72% more simulated time in a run that was already the bench's longest, in a bench of 70.7 to 89.1 s in CI against the specification's 60 s, and gatesim repeats it on both netlists. Sign-off's run therefore keeps the short draws, and its pending rows for cases 4 and 5 of seed 1 still describe it. On the bench of 6ed317f, ``random_collision +seed=1`` gives main's CASE, CHECK FAIL, FIGURE and BENCH lines exactly, with its class lines at ``specification none``, and the collision run, whose fixed case 10 of seed 9 is drawn the same way, prints what main's bench prints and passes. At the figure's lengths seed 1 reads case 3 (sync_block0) 1 of 3 weaker blocks where the model reads 3, and recovers case 4, which the short draws lose.

Not checked
-----------

- The sweep was run once, on main's RTL only. No seed beyond 1050 was run, and no other pace.
- lane-model-record, lane-loops-trace and the scripts built on span_truth (span-replay, reference-gap) were not run with the new lengths.
- The reference model's misses above were counted from the bench's MODEL predictions and were not traced.
