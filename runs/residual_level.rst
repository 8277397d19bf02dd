Residual record levels on main
==============================

The open items listed the level bits (7:0) of residual records as reading 0. We checked this on the RTL and bench of d5d3927 and found no fault. Every residual record that closes carries the block's level, formed as the live demodulator forms its own, and no RTL or model change was made.

The level of a residual block is the mean of the cleaned samples' magnitudes over the block, taken from ``tel.mag_sum`` and ``tel.mag_count`` in ``res_dmd`` and divided by its own ``dmd_divide`` when the block ends. The sums hold half magnitudes (8.2 bits), the quotient is rounded to whole 8-bit steps by ``(q + 2) >> 2`` and saturated at 255. These are the live estimator's sum, rounding and saturation, and they give the amplitude of *Reference model*, *Estimates per block* (mean magnitude over the block in 8-bit steps, also the record's level). The lane sends bits 27:0 of the header with its close, and ``fb`` adds the committed bit and the length (31:28) from its own flops and writes the whole word with all four byte enables.

How it was run
--------------

The bench was built with ``scripts/bench_build.sh`` as sign-off builds it. A scratch copy of the bench, kept out of the repository, prints every header as the host reads it, and it ran the collision, review, handover_passed, sync_position, storm, residual and random_collision (``+seed=1`` to ``+seed=7``) runs with simulator seed 1. Sign-off's bench and the residual model replay ran on the unchanged checkout:

- ``signoff run signoff/girder.toml --only design,bench -j 3`` (run so_bench)
- ``make res-model-check`` (run res_model_level)

Results
-------

The collision run's records, as read over ``FB_DATA``, with the level that the reference model gives for each block:

=========  ======  ==========  =====  ============  =====
channel    source  header      level  model level   block
=========  ======  ==========  =====  ============  =====
0          live    0xd0102840  64     64            0
0          live    0xb0108441  65     65            1
0          lane 0  0xd810280b  11     11            0
0          lane 0  0xe810c00b  11     11            1
0          lane 0  0xb811040b  11     11            2
1          live    0xd050283e  62     62            0
1          live    0xb0508440  64     64            1
1          lane 0  0xd8702817  23     22            0
1          lane 0  0xb8708417  23     22            1
2          live    0xd0902840  64     64            0
2          live    0xb0908840  64     64            1
2          lane 0  0xd8902811  17     17            0
2          lane 0  0xb8908811  17     17            1
=========  ======  ==========  =====  ============  =====

The same level words leave the lane. The residual model's trace of the collision run holds the lane's close requests with bits 31:28 at zero, for example ``0810280b``, ``0810c00b`` and ``0811040b`` on channel 0.

Two runs read one telegram both live and from the residual, and there the two levels agree within one step:

===============  =======  ==================================  ===================================
run              channel  live record (before preemption)     residual records (later blocks)
===============  =======  ==================================  ===================================
handover_passed  1        block 0, 0xd0702814, level 20       block 1, 0xd870b014, level 20
review           3        block 0, 0xd0d02817, level 23       blocks 1 and 2, 0xe8d0c016 and 0xe8c14016, level 22
===============  =======  ==================================  ===================================

Over the runs above with seed 1, 38 residual records closed, and none had a level of 0. With seeds 2 to 7 of random_collision another 85 closed, again none at 0. The bench itself holds every residual block to the model's level within 3 plus a quarter of the level (a lower bound of 6 to 14 for the collision run's levels), so a level of 0 would fail the collision, review, handover_passed and sync_position runs, which pass.

Sign-off's bench gave its listed verdicts::

  PASS  design       14 of 14 items passed, 2 s
  OPEN  bench        15 of 17 items passed, 127 s
          fail run/test=residual: BENCH FAIL 1 failed checks in residual, after: CHECK FAIL 4458989.4 ns: quiet cancellation leaves 1.434 rms per component on channel 5 in block 0, over 1.3 ...
          fail run/test=random_collision,seed=1: BENCH FAIL 3 failed checks in random_collision, after: CHECK FAIL 14786774.6 ns: case 4 ch 4 residual telegram 0: record ch 4 src 1 lane 0 mode 1 block 1 bytes 1 crc 0 aborted 0 level 19 first 14314, expected CRC status 1 ...

The model replays every frame-buffer request of ``res_dmd``, close headers and their levels included, and it reproduced all four runs with zero mismatches (collision 71 writes, review 91, residual 36, random_collision 217), ending in ``RES MODEL PASS``.

Where the item came from
------------------------

The item entered the open list in b43fba3, a change to the open items alone that names no run. Neither ``res_dmd`` nor ``fb`` has changed between that commit and d5d3927, and the level path in ``res_dmd`` is as it was first written. We found no run record or log in which a residual level reads 0.

What was not run
----------------

- Gate-level simulation and the lockstep check of the netlist. The RTL did not change.
- ``make bench-faults``, for the same reason.
- In random_collision seeds 2, 3, 4 and 6, five level checks fail, each on a block read with a bad CRC: three live records at 51 to 65 where the bench allows at most 22 or 30, and two residual records at 67 and 47 against 12 to 28 and 15 to 31. Those seeds fail other checks too, and sign-off runs seed 1 only. We did not trace these blocks.
