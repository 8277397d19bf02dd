Bench collision runs: three collisions below the figure
=======================================================

The specification's collision figure (chapter Reference model, Collision performance) asks for every block of both telegrams in at least 11 of 12 runs, for a weaker telegram 9 to 15 dB down that starts anywhere within the stronger one, at chip-rate errors of -2% and +3% and offsets up to 10 kHz apart. Its table gives 12 of 12 for the stronger first at 15 dB and df 0. The runs collision_rate_mix, collision_last_block and collision_sync_block1 each play one collision inside those conditions on main's RTL and check the records that the host drains, with SIC on. All three fail, and ``make bench-collisions`` keeps them as listed misses. collision_sync_block1 is described in its own section at the end.

The cases
---------

Every channel carries noise of 20 RMS per component at the port, ``SCALE`` keeps its reset value of 4, and ``CTRL`` is 0x07. Sample times count the channel's pairs from reset, and the peak is in 12-bit steps.

================  ===========================  ===========================  ===========================  ===========================
                  case 1 stronger              case 1 weaker                case 2 stronger              case 2 weaker
================  ===========================  ===========================  ===========================  ===========================
mode, L           T, 70 (5 blocks)             T, 40 (3 blocks)             C, 255 (17 blocks)           C, 9 (1 block)
peak              1,024                        182.1 (15 dB down)           1,024                        256.8 (12 dB down)
first chip        sample 2,230.8               sample 2,681.9               sample 40                    sample 9,312
offset            +1.5 kHz                     +1.5 kHz                     +1.5 kHz                     +1.5 kHz
chip-rate error   -2%                          +3%                          0                            0
carrier phase     2.3 rad                      1.1 rad                      drawn                        drawn
body seed         812                          813                          701                          702
================  ===========================  ===========================  ===========================  ===========================

- Case 1 is on channel 1 with every window full. The weaker sync ends at sample 2,868, inside the stronger block 0 (2,427 to 3,014), so the residual search must find it there. The noise seed is 811.
- In case 2 the stronger block 16 (six bytes and its CRC) lies from sample 9,320 to 9,575. The weaker telegram starts 8 samples before it, so its 64 preamble and sync chips lie under that block, and its first data chip (sample 9,568) comes 8 samples before the stronger data end. The run checks these positions before the first draw.

The carrier phases, body seeds and noise seed of case 1 are the run's own choice, the phases those of the model's ``sweep_strong``.

The runs
--------

``+test=collision_rate_mix`` plays case 1 at 700 ns per round up to 100 samples before the stronger block 0 ends (the lane's first request) and at 1,000 ns from there on, the pace of the collision runs. It then waits for the lane to go idle, drains the frame buffer and checks that every block of both telegrams is read with a good CRC, from either demodulator. It also checks that no live record is aborted, the status register and the error, overflow and drop counts.

``+test=collision_last_block`` plays case 2 in 12 draws. Each draw takes its channel, both carrier phases and its noise seed from ``+seed`` (1 by default) with the xorshift generator of random_collision, and a channel is never drawn twice in a row, since its window would still hold the last draw's weaker sync. The stronger telegram starts 40 to 43 samples after the draw's first sample, on the word positions of sample 40. With one lane a draw holds the lane from the stronger block 0 to the end of the weaker telegram, so the draws follow each other on one channel at a time. Each draw goes at 700 ns per round up to 100 samples before the stronger block 16 and at 1,000 ns from there on, as the last_block run does, and ``+pace_ns`` sends every sample at one pace instead. The run prints a ``DRAW`` line per draw and a ``TOTAL`` line. It checks that every stronger block is read with a good CRC in every draw, that the weaker block is read with a good CRC in at least 11 of the 12 draws, that no live record is aborted, and the status and counts at the end.

Neither run holds the records to the reference model, because both check the specification's figure. Both run the model on the rendered samples, and its answer is printed beside the chip's (``MODEL`` lines, ``the model`` and ``model`` fields).

Runs
----

Unless named otherwise, a run is ``OUT/obj/bench +verilator+seed+1 +test=NAME`` on the bench of a4f3ed2 with main's RTL (that of c0821e1), built by ``make bench-faults bench-collisions BENCH_JOBS=2`` into build/bench_faults (run cases_main, 4 min 15 s in all with the build, make exit 0). Wall times were taken beside one or two other simulations at a load average of 3 to 5.

cases_main gives these verdicts::

  collision_rate_mix: BENCH FAIL 2 failed checks in collision_rate_mix (known miss)
  collision_last_block: BENCH FAIL 1 failed checks in collision_last_block (known miss)

Case 1 reads every stronger block live and the weaker block 0 from the residual, but the weaker blocks 1 and 2 fail their CRC. The model recovers all three from its residual::

  MODEL rate mix ch 1 telegram 1 mode T amp 182 start 2682 freq 1500 rate 1.030: R R R
  collision_rate_mix: weaker T L 40 at 2681.9 f 1500 rate 0.030 phase 1.10, 1 of 3 blocks read with a good CRC, the model 3
  CHECK FAIL 5936951.0 ns: collision_rate_mix: weaker telegram's block 1 of 3 not read with a good CRC
  CHECK FAIL 5936951.0 ns: collision_rate_mix: weaker telegram's block 2 of 3 not read with a good CRC
  collision_rate_mix: residual records 0xd850280c at 2870 0xe840c00c at 3429 0xe8413c0c at 4268

The live records carry levels of 64 and stronger block 0 at timestamp 2,428 (``+verbose``). The residual records carry level 12 and timestamps 2,870, 3,429 and 4,268.

Case 2 reads all 17 stronger blocks in every draw, and the residual demodulator writes a record for the weaker block in every draw, but 7 of the 12 fail their CRC::

  DRAW 0 ch 4 phases 4.90 3.38 noise 527349, stronger at 40: stronger 17/17, weaker 0/1, model 17/17 1/1, residual records 0xd9202810 at 9570
  DRAW 4 ch 5 phases 5.84 4.88 noise 613595, stronger at 41072: stronger 17/17, weaker 1/1, model 17/17 1/1, residual records 0xd9702810 at 50602
  DRAW 9 ch 3 phases 3.68 3.05 noise 889998, stronger at 92392: stronger 17/17, weaker 0/1, model 17/17 1/1, residual records 0xd8c0280d at 101856
  TOTAL collision_last_block: weaker read with a good CRC in 5 of 12 draws, stronger in full in 12 of 12
  CHECK FAIL 90067178.4 ns: collision_last_block: weaker telegram read in 5 of 12 draws, at least 11 needed

In 11 draws the residual record is a mode-C block 0 of 10 bytes at level 16, 2 samples after the weaker first data chip. In draw 9 it is a mode-T record at level 13, 64 samples early, so the residual demodulator missed the second sync word there and framed its 16 chips as data.

=====================================  ===================  =====================
                                       collision_rate_mix   collision_last_block
=====================================  ===================  =====================
stronger blocks read, good CRC         5 of 5               17 of 17 in 12 draws
weaker blocks read, good CRC           1 of 3               in 5 of 12 draws
the model, weaker                      3 of 3               in 8 of 12 draws
failed checks                          2                    1
simulated time                         5.94 ms              90.07 ms
core_clk cycles                        713,072              10,809,103
wall time                              9.0 s                101.4 s
=====================================  ===================  =====================

The same command on 1cc71ac, which only scales the run's watchdog with ``+pace_ns`` (run cases_final, ``make bench-faults bench-collisions BENCH_JOBS=3``, 4 min 35 s with the build, make exit 0), gave the same verdicts and the same 12 ``DRAW`` lines, with collision_rate_mix at 6.8 s and collision_last_block at 113.6 s of wall time. The seven fault runs pass in both, the slowest being last_block at 11.4 s.

The summary line of collision_last_block reads 0 records, since it counts the records since the last draw's clear.

The reference model misses case 2 too
-------------------------------------

The model recovers the weaker telegram in only 8 of the 12 draws (draws 2, 3, 6 and 11 are missing, ``MODEL ... telegram 1 ...: -``), so the figure of 11 of 12 that the specification claims for this geometry is not met by the model either. Note that the specification's own runs start the weaker telegram 300 to 1,400 samples into the stronger one, and case 2 starts it 9,272 samples in. The chip loses three draws that the model recovers (0, 1 and 9) and none that it misses. The run keeps the specification's figure.

The 12 draws of ``+seed=2`` (run last_seed2, same bench, 107.5 s) give the same picture. Every stronger block is read in every draw, the chip reads the weaker telegram in 7 draws and the model in 8. The chip misses draws 3 and 4, which the model recovers, and reads draw 6, which the model misses. In draw 3 the residual demodulator writes no record at all.

=================  ==============  ==============  ==============
weaker read in     seed 1          seed 2          both
=================  ==============  ==============  ==============
the chip           5 of 12         7 of 12         12 of 24
the model          8 of 12         8 of 12         16 of 24
=================  ==============  ==============  ==============

Pace
----

The case's own pace is one pair per channel every 2.5 us, and the runs go faster where only the order of the samples matters. Two more runs of seed 1 send every sample at one pace with ``+pace_ns``. The wait for the lane then takes another number of samples, so from draw 1 on each stronger telegram starts at another sample index than in the default run (8 to 484 samples away), on the same word positions, and the windows hold other samples before it.

- last_pace1000: ``+pace_ns=1000``, the bench of a4f3ed2 without its model lines (build/bench), 123.2 ms simulated.
- last_pace2500: ``+pace_ns=2500``, the bench of 1cc71ac (build/bench), 306.9 ms simulated in 438 s. A first run on a4f3ed2 stopped at its 194 ms watchdog in draw 7, and 1cc71ac scales the watchdog with the pace.

=================================  ==============  ==============  ==============
seed 1                             default         1,000 ns        2,500 ns
=================================  ==============  ==============  ==============
stronger in full                   12 of 12        12 of 12        12 of 12
weaker read, good CRC              5 of 12         6 of 12         6 of 12
the model, weaker                  8 of 12         not run         8 of 12
=================================  ==============  ==============  ==============

The pace moves single draws but not the verdict. At 2,500 ns the chip reads draw 9, which the model misses there, and in draw 4 the residual demodulator writes no record.

CI target
---------

``make bench-collisions`` runs COLLISION_RUNS and every name in COLLISION_MISSES from the bench-faults build, and ``make ci`` runs it after bench-faults. bench-faults and bench-collisions now share the phony target bench-build, so the bench is built once per make run. The target was seen to fail on three bad inputs, each with ``make -o bench-build bench-collisions FAULT_BENCH=OUT`` on a build of the same tree:

- ``COLLISION_MISSES=`` (the list empty, run miss_empty, 1 min 56 s)::

    collision_rate_mix: BENCH FAIL 2 failed checks in collision_rate_mix
    collision_last_block: BENCH FAIL 1 failed checks in collision_last_block
    make: *** [Makefile:40: bench-collisions] Error 1

- ``COLLISION_MISSES='collision_rate_mix collision_last_block block_ends'`` (a listed run that passes, run miss_listed_pass, 1 min 59 s)::

    collision_rate_mix: BENCH FAIL 2 failed checks in collision_rate_mix (known miss)
    collision_last_block: BENCH FAIL 1 failed checks in collision_last_block (known miss)
    block_ends: BENCH PASS, but it is listed as a known miss
    make: *** [Makefile:40: bench-collisions] Error 1

- ``FAULT_BENCH`` naming a bench that prints no verdict and exits 0 (run miss_no_verdict)::

    collision_rate_mix: BENCH FAIL no verdict
    collision_last_block: BENCH FAIL no verdict
    make: *** [Makefile:40: bench-collisions] Error 1

The target adds about 110 s to ``make ci``.

Bench fix
---------

``count_good`` compared the header's block index, which is the block modulo 16, with the block itself, so block 16 of an L = 250 to 255 telegram was never counted. The first run of collision_last_block read 16 of 17 stronger blocks in every draw for this reason. It now compares the block modulo 16, as ``count_block`` does. No other run counts a block past 15, and the seven fault runs pass on the fixed bench (cases_main).

Not checked
-----------

- A listed miss passes the target whatever check fails in it, so a new failure inside a listed run is not seen until the run is taken off the list.
- The chip's cause of either miss was not traced. No lane or residual trace was recorded.
- Case 1 was run with one set of phases, bodies and noise, and not over draws.
- More than one lane. With ``N_SIC`` at 1 the draws of case 2 cannot share the run.
- ``make ci`` was not run in full, since its sign-off and flow steps take more threads than were free. Its bench targets ran as above.
- Coverage, mutants, the netlist bench and the sign-off bench, which does not hold these runs.

After the level rounding
------------------------

Run cases_e275 is ``make bench-faults bench-collisions BENCH_JOBS=4`` on e275fca, whose residual demodulator rounds its level step (runs/residual_decisions.rst). The seven fault runs pass. collision_rate_mix reads 2 of the weaker telegram's 3 blocks (block 1 fails its CRC), and collision_last_block reads the weaker telegram in 7 of 12 draws, where the reference model reads 8, so both stay listed misses::

  collision_rate_mix: weaker T L 40 at 2681.9 f 1500 rate 0.030 phase 1.10, 2 of 3 blocks read with a good CRC, the model 3
  TOTAL collision_last_block: weaker read with a good CRC in 7 of 12 draws, stronger in full in 12 of 12

The weaker sync under the stronger block 1
------------------------------------------

``+test=collision_sync_block1`` plays case 1's two telegrams at other starts, with the weaker one 874 samples into the stronger. Both are mode T at +1.5 kHz on channel 1, with every window full, noise of 20 RMS, ``SCALE`` at its reset value and ``CTRL`` at 0x07.

================  ===========================  ===========================
                  stronger                     weaker
================  ===========================  ===========================
mode, L           T, 70 (5 blocks)             T, 40 (3 blocks)
peak              1,024                        182.1 (15 dB down)
first chip        sample 2,221.0               sample 3,095.4
chip-rate error   -2%                          +3%
carrier phase     3.2 rad                      2.5 rad
body seed         812                          813
================  ===========================  ===========================

The noise seed is 931. The weaker preamble and sync (samples 3,095 to 3,282) lie under the stronger block 1 (3,006 to 3,888), and the run checks that before it plays. The lane has cleaned block 1 by the time the residual search reads those samples, so the search meets the weaker telegram alone at its own level. The pace is that of collision_rate_mix, 700 ns per round up to 100 samples before the stronger block 0 ends and 1,000 ns from there on. The run passes only when every block of both telegrams is read with a good CRC. It prints the residual records' headers and timestamps.

We chose the phases and the noise seed from 21 draws on a scratch copy of the bench that took them as plusargs. The chip read the weaker telegram in full in 9 of the 21, 2 blocks in 5, 1 block in 2 and none in 5. In four of those five the residual demodulator wrote block 0 with a bad CRC (header 0xd840280c at 3,283 or 3,284) and the residual telegram ended there. In the draw taken here it wrote no record at all. The reference model read all three weaker blocks in 20 of the 21 draws, this one included.

Run cases_spec is ``make bench-collisions BENCH_JOBS=3`` on the RTL and bench of 6ed317f, the RTL being main's::

  collision_rate_mix: BENCH FAIL 1 failed checks in collision_rate_mix (known miss)
  collision_last_block: BENCH FAIL 1 failed checks in collision_last_block (known miss)
  collision_sync_block1: BENCH FAIL 3 failed checks in collision_sync_block1 (known miss)

The target exits 0 after 369 s with the build. collision_sync_block1 simulates 712,352 cycles (5.9 ms) in 14.7 s of wall time, and its lines read::

  collision_sync_block1: stronger T L 70 at 2221.0 f 1500 rate -0.020 phase 3.20, 5 of 5 blocks read with a good CRC, the model 5
  collision_sync_block1: weaker T L 40 at 3095.4 f 1500 rate 0.030 phase 2.50, 0 of 3 blocks read with a good CRC, the model 3
  CHECK FAIL 5930951.0 ns: collision_sync_block1: weaker telegram's block 0 of 3 not read with a good CRC
  CHECK FAIL 5930951.0 ns: collision_sync_block1: weaker telegram's block 1 of 3 not read with a good CRC
  CHECK FAIL 5930951.0 ns: collision_sync_block1: weaker telegram's block 2 of 3 not read with a good CRC
  collision_sync_block1: residual records none

collision_rate_mix and collision_last_block give what they gave in cases_e275 (2 of 3 weaker blocks, and the weaker telegram in 7 of 12 draws).

The five live records carry level 63 for block 0 and 64 after it, at timestamps 2,418, 3,006, 3,888, 4,769 and 5,651 (``+verbose`` on the scratch copy with the same draw). The residual demodulator writes nothing for the weaker telegram, whose records the model predicts at 3,283, 3,842 and 4,681 with level 12, 12 and 11.

collision_last_block is the other collision of this kind, with the stronger telegram on a whole sample. Its stronger telegram is mode C, L = 255, peak 1,024, +1.5 kHz at the nominal chip rate, and starts 40 to 43 samples after the draw's first sample (``lead = 40 + (4 - base % 4) % 4``), on the word positions of sample 40 and always on a whole sample, so its end falls on a whole sample too, 9,552 samples later. The weaker telegram is mode C, L = 9, 12 dB down, +1.5 kHz, at the nominal rate, 9,272 samples after the stronger start. The channel, both phases and the noise seed are drawn.

We also played a second geometry on the scratch copy: the stronger telegram at sample 2,188.9 on channel 4 and the weaker one at +4.5 kHz (df +3 kHz) from sample 3,406.1, in 9 draws of phases and noise. The residual demodulator found the weaker sync at timestamp 3,593 or 3,594 at level 11 or 12 in every draw and read block 0 with a good CRC each time. The weaker telegram was read in full in 3 of 9, and a later block failed its CRC in the others, where the model read all three blocks in 5 of the 9 draws only. No draw lost the weaker block 0, so no run was added for this geometry.

The target was again seen to fail on each bad input, with ``make -o bench-build bench-collisions`` on the cases_spec build:

- ``COLLISION_RUNS=collision_sync_block1 COLLISION_MISSES=`` ends in ``collision_sync_block1: BENCH FAIL 3 failed checks in collision_sync_block1`` and Error 1.
- ``COLLISION_RUNS=collision_sync_block1 COLLISION_MISSES='collision_sync_block1 block_ends'`` ends in ``block_ends: BENCH PASS, but it is listed as a known miss`` and Error 1.
- ``FAULT_BENCH`` naming a bench that prints nothing and exits 0 gives ``BENCH FAIL no verdict`` for all three runs and Error 1.

Not checked here: collision_sync_block1 at other paces and on other channels, draws of it in the bench, and the netlists.
