Bench run record_level: the level of live and residual records
===============================================================

Bits 7:0 of every record header hold the level, the block's amplitude estimate (chapter Interface, Records). The reference model forms it as the mean magnitude over the block in 8-bit steps, where the magnitude is ``max(|I|,|Q|) + min(|I|,|Q|)/4`` of the scaled sample (chapter Reference model, Live demodulator and Estimates per block). The rule holds for live records (bit 27 at 0) and for residual records (bit 27 at 1), which the lane's residual demodulator writes after cancellation. The run ``+test=record_level`` checks the level of every record against the amplitude of the telegram whose block it carries.

Expected level
--------------

A telegram of peak ``A`` at the port (12-bit steps) has a peak of ``A / 2^s`` after scaling with the ``SCALE`` shift ``s``, which is 4 here. The magnitude's mean over the angle is 0.99 of the amplitude, so the expected level is

``E = 0.99 A / 2^s``

The tolerance is the sum of five terms:

- The level is rounded to whole steps, so 0.5.
- The block mean is not the mean over all angles. In mode T every whole sample turns the phase by exactly 45 degrees, so the phases of a block lie on a 45-degree grid, moved slowly by the carrier offset and the chip edges. A grid's mean magnitude lies between 0.942 (phases at 0 and 45 degrees) and 1.020 (at 22.5 and 67.5 degrees) of the amplitude, which is -4.8% to +3.0% of ``E``. We take 5% of ``E``. Every telegram of the run is mode T for this reason.
- The magnitude is a norm (the larger of ``|I| + |Q|/4`` and ``|Q| + |I|/4``) and at most 1.031 times the vector length. Whatever is added to the telegram therefore moves the block mean by at most 1.031 times its RMS vector length. The noise is 20 RMS per component at the port, 1.25 after scaling, and the scaling's rounding adds 0.29, so 1.28 per component, 1.81 as a vector and 1.87 on the level.
- A residual record also carries what the cancellation leaves of the stronger telegram. The reference model's regeneration leaves 0.8 to 1.3 RMS per component for a peak of 64 (chapter Reference model, Regeneration), and we take 1.3. With the noise and rounding that is 1.83 per component and 2.66 on the level, in place of the term above.
- A live block that the other telegram of a collision overlaps carries that telegram of scaled peak ``B``. Its phase turns against the live one, and the mean of ``|1 + r e^(j theta)|`` over a turning angle is ``1 + r^2/4``. We take twice that, ``B^2 / (2E)``, for angles that do not turn evenly.

=====================  ======  =====  =====  =====  =====================  =====  =========
block                  ``A``   ``E``  round  angle  noise (and cancel)     other  tolerance
=====================  ======  =====  =====  =====  =====================  =====  =========
clean, live            800     49.5   0.5    2.48   1.87                          4.8
stronger, live         1,024   63.4   0.5    3.17   1.87                   1.02   6.6
weaker, residual       182.1   11.3   0.5    0.56   2.66                          3.7
=====================  ======  =====  =====  =====  =====================  =====  =========

A level of 0 on a residual record is 7.6 steps outside its range.

The cases
---------

The samples go at 1,000 ns per round, and at 700 ns up to 100 samples before the lane's first request, with noise of 20 RMS per component on every channel (noise seed 31).

- Channel 3 carries one mode-T telegram alone: L 14 (2 blocks), peak 800, first chip at sample 300.6, -3 kHz, chip rate -2%.
- Channel 0 carries collision A of the collision run, typed in: a stronger mode-T telegram of L 10 (2 blocks), peak 1,024, at sample 30.3, +1.5 kHz, +3.1%, and a weaker mode-T telegram of L 26 (3 blocks) 15 dB down (peak 182.1), at sample 630.3, +4 kHz, +0.1%. The residual search finds the weaker telegram and reads all three of its blocks from the residual.

The run matches every record with the reference model's blocks as the other runs do, checks that every block of the clean and stronger telegrams is read live once and every weaker block from the residual once, and then checks the level of every record that is not aborted. Each checked record gives a ``LEVEL`` line, and a level out of range gives a ``CHECK FAIL`` line with the record, the level read and the expected one. With one lane the clean telegram's two SIC requests find the lane held by channel 0 and are dropped, so ``DROP_COUNT`` must read 2. The run simulates 2.55 ms (305,475 core cycles) in about 2.6 s.

The record checker of the other runs already holds every matched record, live and residual, to the reference model's level for that block within 3 steps plus a quarter. It does not hold the telegram's amplitude per record, so the check above stays in this run alone.

Runs
----

Every bench is built with ``scripts/bench_build.sh OUT 3 [RTL]`` from the bench of 202b620 and run as ``OUT/obj/bench +verilator+seed+1 +test=record_level``.

- lvl_main: main's RTL (that of d5d3927).
- lvl_zero: a copy of main's RTL, not committed, in which the residual demodulator writes its header with bits 7:0 at 0 (one line of ``res_dmd``). It shows that the run fails where residual levels read 0.

lvl_main passes, and every level lies within its range::

  LEVEL ch 3     live clean block 0: read 50, expected 49.5 +- 4.8
  LEVEL ch 3     live clean block 1: read 50, expected 49.5 +- 4.8
  LEVEL ch 0     live stronger block 0: read 64, expected 63.4 +- 6.6
  LEVEL ch 0     live stronger block 1: read 65, expected 63.4 +- 6.6
  LEVEL ch 0 residual weaker block 0: read 11, expected 11.3 +- 3.7
  LEVEL ch 0 residual weaker block 1: read 11, expected 11.3 +- 3.7
  LEVEL ch 0 residual weaker block 2: read 11, expected 11.3 +- 3.7
  SUMMARY record_level: 2552 checks, 7 records read, 7 matched, 0 aborted, 0 residual repeats (model 0), 0 failures, 2545526.0 ns
  BENCH PASS

lvl_zero fails on the three residual records, in the model comparison and in the level check::

  CHECK FAIL 2540446.0 ns: record level ch 0 residual telegram 0: record ch 0 src 1 lane 0 mode 0 block 0 bytes 10 crc 1 aborted 0 level 0 first 823, level outside 6 to 16
  CHECK FAIL 2540446.0 ns: record_level: record ch 0 src 1 lane 0 mode 0 block 0 bytes 10 crc 1 aborted 0 level 0 first 823, weaker block 0, level 0, expected 11.3 +- 3.7
  CHECK FAIL 2540446.0 ns: record_level: record ch 0 src 1 lane 0 mode 0 block 1 bytes 16 crc 1 aborted 0 level 0 first 1399, weaker block 1, level 0, expected 11.3 +- 3.7
  CHECK FAIL 2540446.0 ns: record_level: record ch 0 src 1 lane 0 mode 0 block 2 bytes 1 crc 1 aborted 0 level 0 first 2262, weaker block 2, level 0, expected 11.3 +- 3.7
  BENCH FAIL 6 failed checks in record_level

==========================  ===========  ===========
                            lvl_main     lvl_zero
==========================  ===========  ===========
live levels in range        4 of 4       4 of 4
residual levels in range    3 of 3       0 of 3
failed checks               0            6
wall time                   2.55 s       2.52 s
==========================  ===========  ===========

On the lvl_main build the seven fault runs all pass (block_ends 1.6 s, pass_stall 1.7 s, rate_offset 2.3 s, last_block 9.7 s, sync_chip 5.8 s, handover_passed 2.4 s and record_level 2.6 s, three at a time at a load average near 10). The sign-off runs collision and residual with ``+verbose`` list their records: the residual records read levels of 11, 17 and 23 (collision) and 13 and 14 (residual), each within the model's range, and the verdicts are those of the pending list (collision passes, residual fails its quiet mode-T check alone). The README's open items list the residual records' level bits as reading 0, which none of these runs shows on main's RTL.

The run is the seventh of ``make bench-faults``.

Not checked
-----------

- Mode C, whose 40.5-degree steps do not keep a block's phases on a fixed grid, so the 5% angle term is not derived for it. The model comparison of the other runs covers mode-C levels.
- A residual record of a handed-over telegram. The handover_passed run does not compare its records with the model, and its residual record (level 20 for a weaker peak of 312.8, ``E`` 19.4) was seen once in a listing but is not checked.
- The cancellation residual in a collision, which the tolerance takes from the model's figure for a telegram alone without noise. The residual run's quiet check measures 1.434 against that 1.3 on main.
- More than one lane, the netlist bench, and the other ten sign-off runs.
