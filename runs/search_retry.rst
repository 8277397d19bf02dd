Live demodulator: telegrams lost at a negative carrier offset and at the chip-rate limit
========================================================================================

Single clean telegrams were lost by the live demodulator in two ways. At -7 to -10 kHz the search loop could sit half a chip off a mode-C or mode-T preamble and never find the sync, while no telegram at +10 kHz was lost. At exactly +12% or -12% mode-T chip rate the search loop did not pull its period in within the preamble. We fixed the first in ``live_dmd`` (commit 417678f). The second is not fixed.

How it was run
--------------

- A scratch test in a copy of the bench, kept out of the repository, places ten single telegrams on each of the eight channels (L 9 to 20, peak 512 to 1,024, random carrier phase, 20 to 600 samples apart, or 20 to 1,500 at the rate limit), plays them with 20 rms of noise at the port and counts the telegrams of which any block has no good record. Each run of 80 telegrams takes about 20 s.
- The RTL of main (47d7e25) gave run sr_main, 417678f gave sr_retry, and a first attempt with the search loop's gains doubled while idle gave sr_gain.
- The twelve bench runs of design.json (``scripts/bench_build.sh``, each run with its plusargs) on main and on 417678f (runs sb_main and sb_retry).
- The collision sweep's 50 seeds on 417678f with the bench of sb_retry (``scripts/collision_sweep.sh 50 12 3 2500 1001``, run sweep_retry).

Negative offset: no edge half a chip off
----------------------------------------

Half a chip off a 0101 preamble every chip sum holds two samples of each value, so it is four times the offset term of the discriminator. At a negative offset every chip is decided 0. No edge is measured, the period stays at 4.0 samples, and the plus level stays at zero because no 1 is ever decided. The offset term is then half the minus level, which settles at the discriminator's offset, so the metric stays at half the chip sum and keeps its sign.

The positive offset escapes because the preamble begins with a 0 chip. The loop's first chip lies half over the quiet lead-in and half over that 0, so it is decided 0, and every chip after it is decided 1. That one transition gives a measured edge with a saturated error, which moves the loop 0.5 sample off the half chip, and the chips then alternate. At a negative offset the first chip agrees with the stuck decisions, so the loop gets no edge.

Fix: the channel context counts search chips decided alike in a row (3 bits). After seven of them, with the telegram idle and the magnitude above the squelch, the search loop's next edge moves half a period later and its lead edge is marked invalid, so that no error is measured from the old edge. A preamble and a clean sync have runs of at most four, and a sync with one chip wrong at most six (runs/sync_chip.rst), so a telegram that acquires normally is not touched. The retry first acted on the sixth chip, as in the runs below. The change adds 24 flops, a 20-bit adder on the search loop's edge and a select in front of the context store.

Rate limit: not fixed
---------------------

Doubling the search loop's gains while no telegram is framed (proportional 1/2, integral 1/16) lost more telegrams at the rate limit than main, so it was not taken. We did not trace why. The phase retry alone does not change the rate-limit figure.

Results
-------

==============================  ===========  ===========  ===========
telegrams lost                  sr_main      sr_gain      sr_retry
==============================  ===========  ===========  ===========
mode C, -10 kHz                 17 of 320    0 of 320     0 of 320
mode C, -8.5 kHz                4 of 160     0 of 160     0 of 160
mode T, -10 kHz                 5 of 160     0 of 160     0 of 160
modes C and T, +10 kHz          0 of 320     0 of 320     0 of 320
mode T, +12% or -12%            17 of 480    44 of 480    17 of 480
==============================  ===========  ===========  ===========

The twelve bench runs give the same logs on sb_retry as on sb_main apart from Verilator's wall time. Ten pass, random_collision fails its three checks of cases 4 and 5 and residual its mode-T quiet check, as the pending list gives for main.

The sweep (sweep_retry) had finished seeds 1001 to 1012 (144 cases) when this record was written. Against the model-check failures that runs/collision_sweep.txt lists for those seeds, case 10 of seeds 1004 and 1009 (sync_last_block) is now recovered, and case 10 of seed 1002 is lost: its weaker mode-T telegram (-2,580 Hz, sync in the stronger's last block) is read 0/2 where the model reads 2/2. Main's own sweep (sweep_est) already recovers 1004/10, so against main the sync_last_block class gains one case and loses one over these seeds. We did not trace the loss of 1002/10.

Not run
-------

- The rest of the sweep (seeds 1013 to 1050) and main's sweep on the same machine, so no class figure is given here.

- Synthesis, timing and the flow. The new select and adder lie behind registers of phase 6 and end in the context store, well within 30 levels, but this was not measured.
- The four-state reset check, coverage and mutants.
- The reference model keeps its search loop without the retry, so the chip now reads telegrams at a negative offset that the model misses. The bench takes those as optional blocks.
