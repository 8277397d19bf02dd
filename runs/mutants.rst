Mutants after the freeze
========================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic from the RTL's own text. Run rt7's bench caught 24 of 30 and 15 of 20. Each survivor got a test of its own, and neither the design nor the draw was changed.

Tests added
-----------

- Stuck cells. The two SRAM macros run a bench model (tb/sram_model.sv, named under ``[[macro]]`` in signoff/girder.toml) around the kit's unchanged array, because sign-off's bench check refuses any reference into the design. In the bist run one cell of window macro 5 is held at 0 and one of frame-buffer macro 9 at 1 after every write, and BIST must report exactly those two macros, then pass with the cells free. The frame-buffer port's BIST write enable inverted (a March element that reads instead of writing) is caught by it.
- Write-back at the window pins. Every word that a pass reads must be written back to the same address within 8 cycles, one more for each sample write between, or be dropped for a newer sample write. Every run measured 7 cycles without contention and 8 with a sample write between. The crossbar's write-back tag bit stuck at 0 is caught in the storm run.
- Quiet cancellation. At the end of the residual run a noiseless mode-C telegram alone on channel 5 was cancelled, and each block's residual, read from the window model, must be at most 1.3 RMS per component (0.916 and 0.703 measured). Mutants in the NCO, the engine's pipeline and the acquisition give 13 to 45 RMS. The same check in mode T fails on the correct RTL (1.434 RMS in block 0). The check now covers both modes, mode T on channel 5 and mode C on channel 6 (runs/quiet_cancellation.rst, Mode T back in the bench), so the residual run fails, which signoff/pending lists. The mutant figures of this record were taken before that change.
- Noise below the level gate. The mode_t run begins with 600 samples of noise at 26 RMS on channels 1 and 5, a magnitude of about 2 after scaling and below the timing detector's gate of 2.5, followed by a mode-T telegram at +12% and 8 kHz on each. The model's loop_step takes no edge at a level of 4 or less (a magnitude of 2.4 to 2.5) and reads both telegrams, and so must the chip. With the gate stuck open neither telegram gives a record.
- Rate-limit case. The collision run ends with case 10 of seed 9 of the random_collision draw, a mode-T telegram 11.5 dB down and 12% slow whose sync the residual search finds inside a stronger telegram. With entry 12 of the residual demodulator's reciprocal table stuck, neither of its blocks is read.

Each check was seen to fail: the stuck cells and the write-back on their mutants, the macro model's presence by building the bench with the kit's model in its place. The gate noise and the rate-limit case fail on their mutants in run so_new (mutants/runs/16.log and 24.log), and on a bench built from that run's mutated netlist with the mutant switched on, while the same bench and the RTL bench pass them with no mutant on.

Both stimuli come from scans on that bench with the mutant on and off. At the bench's usual noise of 20 RMS the gate mutant changed no record. At 26 and 30 RMS, with a lead of 600 to 1,500 samples, it lost 11 of the 38 rate-limit telegrams that both the model and the RTL read and kept 2 that the RTL lost, and leads of 300 and 420 samples showed no difference. The reciprocal entry turned 4 of 168 drawn cases (seeds 7 to 11) from pass to fail. In the collision run of a scratch bench that put 0 to 3 samples ahead of the case, so that it met each of the four word positions, case 10 of seed 9 and case 10 of seed 7 failed on the mutant and passed without it at every position, while case 5 of seed 7 passed on the mutant at all four and failed at one on the RTL too. The checks are the bench's model checks (every block that the model recovers, with the first sample within one sample of the model's), so no bound was set from a mutant's result.

The RTL itself missed 7 of the 45 rate-limit telegrams after noise at 26 and 30 RMS that the model reads, a loss of the kind in the pending row quiet_live_mode_t_rate_limit, which was not traced. The gate noise uses two telegrams that the RTL reads.

The two checks add 1.0 to 1.4 s to mode_t and 1.9 to 2.2 s to collision. ``signoff run signoff/girder.toml --only bench -j 4`` gave 61, 61 and 67 s for the runs in all on 0defcbf (so_bench0, so_bench0b, so_bench0c) and 68 and 66 s on 504018e (so_bench2, so_bench3), with a whole sign-off run beside them. Every run passes on 504018e but random_collision, which fails with the same three checks as before.

Result
------

The RTL change after the freeze moved the draw. Two new survivors came in (the live timing detector's level gate and one entry of the residual demodulator's reciprocal table), and the crossbar's tag bit was already caught by the review run.

======================================================  ==============  ==============
bench, RTL                                              all modules     control logic
======================================================  ==============  ==============
rt7's bench, 88ec4ac                                    24 of 30        15 of 20
rt7's bench, ea47b6e (so_mut0)                          23 of 30        16 of 20
new checks, ea47b6e (so_mut1)                           24 of 30        16 of 20
final bench without random_collision, 73eb96e           24 of 30        15 of 20
the same bench on 0defcbf (so_base)                     24 of 30        15 of 20
gate noise and rate-limit case, 504018e (so_new)        26 of 30        15 of 20
======================================================  ==============  ==============

The last three rows ran sign-off's check on a copy of the project whose design.json leaves out the run random_collision, since that run fails with no mutant on and then stops the check (signoff/pending). The same runs gave coverage of 98.85% of lines and 97.87% of branches, and 98.90% and 97.92% in so_new.

Survivors of so_new and what was tried:

- The span edge formed outside RUN (mutant 9) and the gap flag of a resume point (13) match the design in every reachable state, and their proofs stay undecided.
- The sample index's bit 27 (22) needs 2^27 samples, about 10.7 s of simulated time. No register or mode presets the counter, and the bench may not reach inside the design, so no test can preset it.
- The live estimator's CORDIC start carry x_start_carry[2] stuck at 0 (21) changes the negated x only when its low 8 bits are all zero. It was not examined further.
- The subtracted waveform's start phase (97, control logic) changes only one LSB of the first sample's I, which the lane's acquisition measures again. The quiet cancellation read the same residual with and without it, so only a bit-exact reference of the window would show it.
- In control logic, the condition of r_d_fixed in live_dmd (96), the divider start in dmd_estimate (104), the amplitude tracking during acquisition (107) and the CORDIC start (110) also survive. They were not examined in this round.

The bar of 26 of 30 is met on the copy without random_collision, and 15 of 20 stays above its 14. On the project itself the check still stops on random_collision.
