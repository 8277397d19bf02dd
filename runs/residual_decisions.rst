Residual chip decisions and the level average
=============================================

The run record *Residual demodulator against cleaning over the whole sweep* found that the reference model's residual demodulator keeps chips that ``res_dmd`` decides wrongly at a thin margin on the same cleaned samples, and that the slicing level of ``res_dmd`` drifts there. We traced the levels of both demodulators on those samples, found a bias in the level average of ``res_dmd``, mended it in the fixed-point model and in the RTL, and counted the collision sweep's classes against the chip's.

Cause
-----

Both demodulators decide a chip against the offset ``(plus + minus) / 2`` of two interior levels, and both move a level by 1/16 of the difference to the chip's interior mean. The reference does this in real numbers. ``dmd_level`` shifts the difference right by 4, which floors it, so a level stops moving anywhere from 0 to 15 units (up to 3.75 discriminator steps) below its mean and, with noise, settles about 7 units low. Both levels sit low, the offset moves towards the minus level by as much, and every 0 chip loses that margin while every 1 chip gains it. The chip's levels are not too small, they are both shifted.

Seed 1001 case 6 (stronger_first, weaker T L 19 at 13388.3, sync at 13577.8) shows it. The reference's demodulator was run on the joined model's cleaned samples as the split does, from a copy of the reference model that also prints its levels (the copy is not in the repository). Levels are in the chip's units of 1/4 discriminator step, the reference's divided by 2 from its product units:

======================  =========  =========  =========  ========================
chip                    main       rounded    reference  sent
======================  =========  =========  =========  ========================
levels at 13582         26 / -47   34 / -39   34 / -38
13652, decision         1 at +2    0 at -20   0 at -23   0
13708, decision         1 at +8    0 at -40   0 at -39   0
13716, decision         1 at +20   0 at -36   0 at -37   0
======================  =========  =========  =========  ========================

Half the level difference is 36 in both, but main's offset lies 9 units below the reference's. The metrics are the joined model's ``C`` records of runs sweep_main_unf and sweep_round (dumps with ``+pass_dump``) and the reference's trace on the same samples.

The same copy of the reference was also made to act like the chip in one respect at a time, on the 21 cases of seeds 1001 to 1042 in which the reference's demodulator reads a weaker telegram that the joined model loses. With its timing corrections landing three chips late, as in ``res_dmd``, it loses 8 of them. With its level update one chip late it loses 3, and with the chip's search gains (shifts 3 and 7, no rate term) 4, all of them rate cases. The correction latency is therefore the larger difference in timing, but landing a correction at the next chip needs the error unit's multiply in the decision's cycle (candidate D of the run record *Lane redesign on the fixed-point models*), which puts a multiply and the loop's adds between the same flops. These runs used dumps made without ``+unfinished_end``.

The mend
--------

``dmd_level`` has a parameter ``ROUND_STEP``, and ``res_dmd`` sets it. The step is then ``(difference >>> 4) + difference[3]``, rounded half up, and the dropped bit enters the level's adder as its carry. The live demodulator keeps the floored step. The residual model has the option ``ROUND_LEVEL``, whose default is now the RTL's (1). The chapter *Fixed-point lane model* (section Residual demodulator, Formats) states the rounding.

A generic Yosys synthesis (``synth -flatten``, then ``abc`` to simple gates, not the kit's cells):

================================================  ===========  ===========
figure                                            main         rounded
================================================  ===========  ===========
``res_dmd``, cells                                13,795       13,782
``res_dmd``, longest path in gates                58           59
``dmd_level`` with ``MEAN_STAGE``, longest path   40           42
================================================  ===========  ===========

The longest path of ``res_dmd`` is the rate term into ``fix_pos`` in both, whose logic did not change. The level path (``r_mean`` and ``plus`` through the step to the ``plus`` and ``minus`` flops) was measured on ``dmd_level`` alone with ``MEAN_STAGE`` set, which splits the mean so that the step is that module's longest path, and the carry adds two gates to it. No new stage was added, and the flow did not run.

Joined model
------------

Every sweep below replays the record of main's RTL (c0821e1) at /var/cache/girder/s20/record. The baseline is ``make lane-model-sweep`` with ``JOIN_ARGS=+unfinished_end``, which main's RTL needs. Without it the same command gives ``LANE MODEL SWEEP PASS`` with 34 runs that differ from the trace and main's older table (run sweep_main). With it, 82 runs replay with 0 mismatches and give the chip's table of runs/collision_sweep_short_pass.txt (run sweep_main_unf). The variants were built from cf2574b with the parameters shown, and each took the replay and summary steps of ``scripts/lane_model_sweep.sh`` with ``+unfinished_end``. The same build with every default (run sweep_default) replays main's record with 0 mismatches.

=================  =====  =============  ======  ======  =========  =========  =========  =========  =========  =========
class              cases  specification  chip    round   round,     round,     round,     round,     round,     round,
                                                         compen-    next       search     rate       rate dead  rate dead
                                                         sate       chip       gains      shift 4    zone 32    zone 64
=================  =====  =============  ======  ======  =========  =========  =========  =========  =========  =========
stronger_first     100    0.917          90      90      91         90         79         91         91         91
weaker_first       80     0.833          49      53      53         52         53         53         53         53
weaker_first_band  20     0.333          13      11      11         11         11         11         11         11
rate_limit         100    none           57      57      59         60         46         51         58         59
sync_block0        100    0.917          82      81      82         83         72         82         82         81
sync_last_block    100    0.917          92      91      91         90         77         90         91         90
review_shift       100    0.917          40      40      40         40         39         40         40         40
all                600                   423     423     427        426        377        418        426        425
=================  =====  =============  ======  ======  =========  =========  =========  =========  =========  =========

The runs are sweep_main_unf, sweep_round (``-GROUND_LEVEL=1``), sweep_comp (``-GCOMPENSATE=1``), sweep_next (``-GFIX_LATENCY=4 -GLAND_NEXT=1``), sweep_gains (``-GSEARCH_GAINS=1``), sweep_shift4 (``-GRATE_SHIFT=4``), sweep_dead32 and sweep_dead64 (``-GRATE_DEAD=32`` and ``64``), each of the last six with ``-GROUND_LEVEL=1`` as well. Each variant was tried for one reason:

- rounding alone, for the bias above,
- with the corrections in flight taken off each error, and with the error landing at the next chip, because the correction latency is the larger timing difference to the reference,
- with the reference's search gains, because at the sync the search period of ``res_dmd`` was 1.3 to 1.6% off the telegram's in the two cases traced (4.098 against 4.032 in 1002/4, 4.003 against 4.057 in 1050/0), where the reference's was 0.1 and 0.7% off (4.037 and 4.084),
- with half the rate term's gain, or without rate errors under 1/8 or 1/4 sample per chip, because the rate term moves the search period by up to 0.09 sample per chip on a preamble (3.98 to 4.10 ahead of the sync in 1002/4).

Rounding gains and loses in every class, and the other settings mostly move rate_limit. Against the chip, cases gained and lost:

=================  =========  ===========  ==========
class              round      round,       round,
                              compensate   dead zone 32
=================  =========  ===========  ==========
stronger_first     +1 -1      +1 -0        +1 -0
weaker_first       +8 -4      +8 -4        +8 -4
weaker_first_band  +0 -2      +0 -2        +0 -2
rate_limit         +5 -5      +5 -3        +5 -4
sync_block0        +2 -3      +2 -2        +2 -2
sync_last_block    +0 -1      +0 -1        +0 -1
=================  =========  ===========  ==========

- weaker_first gained 1009/7, 1015/7, 1020/1, 1026/1, 1027/7, 1032/7, 1037/1 and 1042/7 by rounding and lost 1003/1, 1005/1, 1009/1 and 1038/1. weaker_first_band lost 1002/1 and 1042/1, and sync_last_block lost 1002/4. sync_block0 gained 1014/3, 1033/3 and lost 1021/3, 1043/3 (and 1039/9 with rounding alone).
- In four of the six weaker-first losses (1002/1, 1003/1, 1005/1, 1009/1) the telegram's thinnest chip lies within 24 of zero in both models and flips between them, 11 to 382 samples after the stronger telegram comes on air. In 1005/1, for example, the chip at 2140 is +16 on main and -12 rounded, with levels 40 / -56 against 46 / -48. 1038/1 and 1042/1 were not traced to a chip.
- With the reference's search gains the search loop rings at the chip's correction latency and loses weaker preambles, which is why ``res_dmd`` searches with the telegram's gains.

Over all residual telegram chips of the 50 sweep runs (``+pass_dump`` of every seed), rounding removes about a quarter of the thin decisions, and the other settings change that by less than 3%. The margin is the metric over four times half the level difference:

=======================  =======  ===============  ===============  ======
model                    chips    margin below     margin below     median
                                  0.10             0.25
=======================  =======  ===============  ===============  ======
chip (sweep_main_unf)    138,810  556 (0.40%)      1,875 (1.35%)    0.934
round                    139,750  423 (0.30%)      1,591 (1.14%)    0.940
round, compensate        140,310  432 (0.31%)      1,600 (1.14%)    0.941
round, next chip         140,379  421 (0.30%)      1,594 (1.14%)    0.940
round, dead zone 32      140,072  430 (0.31%)      1,604 (1.15%)    0.941
round, dead zone 64      139,970  420 (0.30%)      1,601 (1.14%)    0.942
=======================  =======  ===============  ===============  ======

On the joined model the rounding mends a real bias and widens the margins, but it trades cases at chips that stay thin either way. It gains in weaker_first and loses more than it gains in weaker_first_band and sync_last_block, where sync_last_block falls from 92 to 91, below the specification's figure. None of the variants gains there without such a loss. Only the rounding was taken into the RTL, because it mends the bias at the cost of a carry and the other settings add nothing to the margins.

RTL checks
----------

The RTL of this branch rounds. Folders are under /var/cache/girder/s20/h-res-build.

- res_model, ``make res-model-check``: the model replays collision, review, residual and random_collision ``+seed=1`` with zero mismatches (``RES MODEL PASS``). The review run itself now fails 3 checks, where it passes on main::

    CHECK FAIL 5001580.9 ns: review preempt ch 3 residual telegram 0: record ch 3 src 1 lane 0 mode 0 block 1 bytes 16 crc 0 aborted 0 level 22 first 791, expected CRC status 1
    CHECK FAIL 5001580.9 ns: case 2: the preempted block 1 is not recovered from the residual

  Review case 2 is the weak mode-T telegram preempted 60 chips into a 216-chip block. The sweep's review_shift class already loses it at every shift on main. The joined model with ``-GROUND_LEVEL=0`` on this run's trace (which then differs from the trace in 13,969 values) reads the block, and the two models decide alike but for two chips, 12 and 20 samples after the stronger telegram comes on air at 1030::

    floored: 1042 decided 1 at +4, levels 170 / -178    1050 decided 1 at +56, levels 162 / -166
    rounded: 1042 decided 0 at -20, levels 177 / -172   1050 decided 0 at -12, levels 177 / -148

  The floored model reads the block, so both chips are 1. These are the thin chips at the stronger telegram's arrival that the sweep's weaker-first losses show too.


- lane_join, ``make lane-join-check JOIN_ARGS=+unfinished_end``: the joined model with its defaults replays the four runs with 0 mismatches (``LANE JOIN CHECK PASS``), review's lost block included. Its bench was built while the rounding was not yet committed, from the working tree that dbf1b95 holds.
- so_bench, ``make bond-pad-views`` then ``signoff run signoff/girder.toml --only design,bench -j 3``: design passes, bench passes 14 of 17 items in 184 s. review fails as above. residual fails its quiet check at 1.434 rms and random_collision ``+seed=1`` reads cases 4 and 5 as ``2/2 1/2`` and ``1/3 3/3``, both as on main and as listed in signoff/pending. The storm run gives ``FIGURE sic_window_cycles 1029``.
- bench_faults, ``make bench-faults`` (on three cores): all seven runs pass.
- record_round, ``make lane-model-record`` on dbf1b95: the 50 sweep runs, the position probe's 31 starts and random_collision ``+seed=1``, 82 runs in 1,738 s. Its sweep table is sweep_rtl's below, and the probe reads every block at 29 of 31 offsets (28 in the record of main's RTL).
- join_round, ``make lane-model-sweep`` on record_round with ``JOIN_ARGS=+unfinished_end`` at dbf4cb0: 82 runs replay with 0 mismatches, no residual record differs from the chip's and the table is the chip's, ``LANE MODEL SWEEP PASS``.

Collision sweep
---------------

The sweep on dbf1b95 (run sweep_rtl, ``make collision-sweep SWEEP_JOBS=3 SWEEP_OUT=build/sweep``, 1,305 s, runs/collision_sweep_residual_decisions.txt) recovers 435 of 600 against 423 on main (sweep_short, whose CASE lines the record of c0821e1 repeats). The cases are compared with that record's logs:

=================  =====  =============  ===========  =========  ==============
class              cases  specification  sweep_short  sweep_rtl  gained / lost
=================  =====  =============  ===========  =========  ==============
stronger_first     100    0.917          90           93         +4 -1
weaker_first       80     0.833          49           53         +9 -5
weaker_first_band  20     0.333          13           12         +1 -2
rate_limit         100    none           57           60         +8 -5
sync_block0        100    0.917          82           84         +7 -5
sync_last_block    100    0.917          92           93         +2 -1
review_shift       100    0.917          40           40         +0 -0
all                600                   423          435        +31 -19
=================  =====  =============  ===========  =========  ==============

- stronger_first gained 1001/6, 1021/0, 1040/6, 1049/0 and lost 1050/0. It now meets the specification's figure (0.930), and so does sync_last_block (0.930).
- weaker_first gained 1006/7, 1009/7, 1015/7, 1020/1, 1026/1, 1027/7, 1032/7, 1037/1, 1042/7 and lost 1003/1, 1005/1, 1009/1, 1038/1, 1040/7.
- weaker_first_band gained 1036/7 and lost 1002/1 and 1042/1.
- sync_block0 gained 1014/3, 1022/3, 1033/3, 1036/9, 1044/3, 1045/3, 1050/9 and lost 1021/3, 1039/9, 1040/9, 1043/3, 1043/9. sync_last_block gained 1010/10 and 1042/4 and lost 1037/10.

The RTL sweep differs from the joined model's sweep_round (423), which replays main's record with the rounding. The rounding changes when the lane goes free, and the bench waits for a free lane, so 144 cases in 21 seeds start at other times in the RTL runs than in the record (their CASE lines give other start samples), as the run record *Lane pass that ends before its block's last edge* found for its own mend. We did not trace which of the 12 cases come from that.

Against the rule that a change may gain in weaker_first, sync_block0 or stronger_first only without losing more than it gains in any class, the RTL sweep passes every class but weaker_first_band (one case short of even, with the class at 0.600 against its figure of 0.333). The joined model's sweep on main's record does not pass it. The change also turns review, which passes on main, into a failing sign-off run, so it needs a row in signoff/pending with review case 2 before it can land.

Not run, and weaknesses
-----------------------

- The reference's levels and the variants of the reference came from a copy of the reference model and of its trace bench outside the repository, and the margins, gains and losses from short scripts outside it, read from the dumps and logs named above.
- The thin chips at the stronger telegram's arrival were not traced into the lane's cleaning, and 1038/1, 1042/1 and the other losses of the RTL sweep were not traced at all.
- Only the variants in the tables were run. The correction latency of three chips, the larger difference to the reference, stays, and the level update one chip late too.
- The live demodulator's level average still floors. It was not changed or measured.
- The chip was not synthesised with the kit and the flow did not run. The timing figures are the generic synthesis above. Coverage, mutants and the netlist bench did not run.
- ``make res-timing-study`` names its first variant ``release``, which is now the rounded model. It was not run.

On the landing commit
---------------------

Run sweep_e275 is ``make collision-sweep SWEEP_JOBS=3`` in a clean clone of 0fda199, with the RTL of e275fca and the bench with the block-16 count of ``count_good``, in 1,343 s (folder /var/cache/girder/s20/t-sweep-build/sweep). It gives sweep_rtl's class table line for line, 435 of 600.
