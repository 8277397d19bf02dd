Live demodulator: mode-T telegrams lost at the chip-rate limits
===============================================================

Strong, clean mode-T telegrams at exactly +12% or -12% chip rate were lost about one in twenty. We traced the search loop on lost telegrams and changed when its rate estimate is taken (commits 50af20d and 760c07a on top of 417678f).

Cause
-----

A trace of the search loop at every decided chip (a recorder bound into a scratch copy of the bench, kept out of the repository) showed two ways to lose a telegram:

- From a period near 4.0 the proportional path holds the loop about half a chip behind a +12% preamble, the loop slips chips and the integrator does not pull the period in before the sync. The rate estimate that could correct it was taken only on a channel armed by a stale period.
- On an armed channel the period was still the other limit's, 24% away. The loop then decides too few alternating chips for the estimate, which needs three alternating decisions with confident edges. In seed 14, channel 5 met a +12% telegram at 4.60 samples and took the estimate only 39 chips in (3.49), and channel 3 met a -12% telegram at 3.55 and sat at the period's lower limit, 3.45, without an estimate through the whole preamble::

    LT 4643 ch 5 v 1 per 4.5984 next 3.4922 pos 2.597 tau 292 tv 1 st 0 take 1 rp 3.4922

Fix
---

- While no telegram is framed, the estimate replaces the search period whenever it and the estimate before it both lie 1/16 of nominal or more from the period and within 1/16 of each other. The distance is compared in phase 7 from the registered estimate.
- A search period 1/16 or more from nominal returns to 4.0 while the channel is below the squelch, so the next preamble is never 24% away. The armed bit goes.
- The pair of estimates was added after a first version (50af20d) took single estimates. In the residual run's quiet mode-T telegram (+5%) the loop first walked to 4.14, a first estimate of 3.59 against the telegram's 3.81 was taken, and the lane's cancellation of block 1 moved from 0.999 to 1.364 rms, a second failed check.

Each channel keeps its last estimate (12 bits) and a flag, so the live context grows by 104 flops and loses 8.

Results
-------

All runs are on Verilator with the bench's own build (``scripts/bench_build.sh``). The scratch reproduction plays ten single telegrams per channel (peak 512 to 1,024, 20 rms of noise).

==========================================  ====================  ======================
figure                                      417678f               760c07a
==========================================  ====================  ======================
mode T at +12% or -12%, telegrams lost      17 of 480 (r12_base)  0 of 480 (r12_fix2)
-10, -8.5 and +10 kHz, modes C and T, lost  0 of 960              0 of 960 (offs_fix2)
bench runs in BENCH PASS (runs_fix)         10 of 12              10 of 12
rate_offset run of the new bench            12 failed checks      pass
collision sweep, seeds 1001 to 1012         107 of 144            106 of 144 (sweep_fix)
==========================================  ====================  ======================

The twelve bench runs give the same logs as on 417678f apart from the simulator's times. random_collision fails its three checks and residual its mode-T quiet check, as listed in the pending rows. The rate_offset run was built from the bench of the test branch with this RTL (pass) and with 417678f's (``BENCH FAIL 12 failed checks``, among them channel 1 at -12% and -843 Hz not read live).

In the sweep three cases change against the same seeds on 417678f (sweep_retry):

- 1002/10 (sync_last_block) is recovered, the case that 417678f lost.
- 1001/2 (rate_limit, weaker first at -12%) now reads the weaker telegram 0/2. The estimate is taken as intended (4.20 to 4.52), the live path syncs it, and its blocks are lost in the residual path after the stronger telegram preempts it.
- 1009/10 (sync_last_block) reads the weaker telegram 0/2 in the residual path. No estimate is taken in case 10. The channel carried case 2's -12% telegram, so the search period now starts case 10 near 4.0 instead of the armed estimate.

Both losses are residual-path reads after a changed live history, which is the sensitivity that runs/live_faults.rst records for the armed-after-reset variant. We did not trace them further.

The quiet mode-T telegram at +12% and +8 kHz alone on channel 5, which release 1.1 never decoded live (runs/live_faults.rst), is decoded with this rule. ``+test=residual +quiet_mode=0 +quiet_rate=0.12 +quiet_freq=8000`` on main's bench (3d95887, run q15_live, and again on a8b545a, run q16_live) cancels both of its blocks and leaves 1.491 and 1.185 RMS per component against the bound of 1.3, so its quiet-cancellation miss now joins the one at +5% and +4 kHz::

  quiet cancellation: ch 5 mode T, block 0, samples 21 to 706, residual 1.491 rms per component, the telegram 45.3 rms
  quiet cancellation: ch 5 mode T, block 1, samples 707 to 1020, residual 1.185 rms per component, the telegram 45.3 rms

The collision sweep on main (run sweep_r16 on a8b545a, runs/collision_sweep_r16.txt) recovers 405 of 600. The loss of release 1.1 in which case 10 on channel 2 read neither telegram after a rate-limit telegram (4 of 50 runs of sweep_s12, runs/live_faults.rst) no longer occurs. In every lost case 10 the stronger telegram is read.

Not run
-------

- Seeds 1013 to 1050 of the sweep, so no class figure is given.
- Synthesis and timing. The new compares (two 20-bit differences against 1/16) lie behind registers and end in the context store with the 20-bit edge add that was already there, but the depth was not measured.
- Coverage, mutants, the four-state reset check and the reference model's search loop, which keeps its own acquisition.
