Testbench run time
==================

The bench has twelve runs (design.json's plusargs), and sign-off's bench check runs each of them once as its own process and reports their times added up ("the runs took N s in all"). The bench is held to 60 s for the twelve runs, and sign-off advises 40 s, because gatesim and mutants repeat them many times. The whole sign-off runs s9a to s11b gave 65 to 117 s and main's bench 66 s (so_merged11). We measured where the time goes, shortened the review run and tried two other changes.

Where the time goes
-------------------

We built the bench with ``signoff run signoff/girder.toml --only design,bench -j 4`` (run ``base``, main at b84b518, 64 s in all) and ran its binary once for each run, one at a time, with the command line of its ``.cmd`` file and ``time``. Each run simulates 7.1 to 8.5 us of wall time per ``core_clk`` cycle on one thread, whatever it does, so wall time follows simulated time and the bench's own model work is small. The phases come from a scratch build of the same bench with a time stamp at each ``play``, ``wait_played`` and ``wait_lanes_free``.

==========================  ======  ========  ==========  ==================================================================
run                         wall s  sim ms    cycles      where the simulated time goes
==========================  ======  ========  ==========  ==================================================================
random_collision, seed 1    16.26   17.69     2,122,487   two fixed sync collisions 4.38 ms and six drawn cases 13.31 ms at 1,000 ns a round, each lane held 0.19 to 0.30 ms after the last sample
review                      13.43   14.39     1,727,198   stale window 1.36 ms, case 2 5.98 ms and cases 1 and 3 7.05 ms, about 4,200 samples of them at the nominal 2,500 ns
fb_wrap                     11.91   13.46     1,615,290   overflow fill 8.60 ms (17 rounds of 790 samples at the port's full 640 ns), its drain of 1,024 words over SPI 2.19 ms, wrap 1.07 ms, the rounds after reset and BIST 1.58 ms
collision                   6.78    7.10      851,576     collision A 2.55 ms, 0.65 ms to collision B's fixed start at sample 3,200, collision B 1.70 ms, case 10 of seed 9 2.19 ms
residual                    3.45    3.73      447,113     collision 2.73 ms, quiet cancellation 0.94 ms
bist                        3.40    3.69      442,461     six BIST runs of 0.427 ms
sample_port                 3.03    3.56      427,463     the stalled block's timeout 2.49 ms (at least 229,376 cycles)
mode_t                      2.62    2.72      326,015     gate noise 1.28 ms, telegrams 1.41 ms
resets                      2.41    2.64      316,831
storm                       2.06    2.28      273,382     nominal pace from sample 1,950 for the power window
mode_c                      1.13    1.11      133,015
spi                         0.15    0.16      19,140
all                         66.63   72.51
==========================  ======  ========  ==========  ==================================================================

Idle stretches cost little. Where a run waits for a fixed sample index (collision B, the review cases), the number of samples is fixed and only their pace counts. The largest single cost was the review run, whose lane stretches went at the nominal pace while every other collision run uses the SIC pace of 1,000 ns a round (2.5 times the nominal rate). fb_wrap is bound by the port's full rate and by SPI at 20 MHz. random_collision must keep failing on its cases 4 and 5 exactly as now, so its stimulus and pace stay.

Change: the review run's lane pace
----------------------------------

The review cases start at fixed sample indices, and the port runs at the fast pace of 700 ns while no lane is in use and at the nominal pace from 100 samples before a lane's next request. We now run those lane stretches at 1,300 ns a round. Like the fast pace, this is a multiple of 200 ns shorter than the nominal round, so every later sample keeps its phase to both clocks. The lane releases channel 3 about 250 samples after case 2's last sample (at sample 2,885 on main), and cases 1 and 3 start at sample 2,894. The port returns to the nominal pace from case 2's last sample, so the release again comes before that start. With the faster pace kept through it, the lane was free only at sample 2,897 (scratch build exp2, 1,000 ns), and the bench's timing check failed at the start of cases 1 and 3. Started at sample 2,899 in exp1, case 1 also lost W's blocks 1 and 2.

The SIC pace of 1,000 ns was the first choice, and it passed every review check. Coverage on the copy without random_collision then fell from 98.90% to 98.81% of lines and from 97.92% to 97.77% of branches (mc_c1). Three points that only the review run reaches at the nominal pace were lost::

  rtl/res_dmd.sv:1151   res_dmd   if          if (quiet_done) begin
  rtl/sic_nco.sv:100    sic_nco   if          end else if (pos_clamped < 0) begin
  rtl/sic_nco.sv:206    sic_nco   cond_then   frac_a = !edge_a ? next_one[11:6] : (edge_one[16:12] != 5'd0) ? 6'd63 : edge_one[11:6];

A coverage run of the review run alone at each lane pace showed which pace reaches them. Case 2's stretch at the nominal pace reaches the first two, and the stretch of cases 1 and 3 reaches the first and the third.

=========================================  ====================  ==========================================
review lane pace                           run                   the three points
=========================================  ====================  ==========================================
2,500 ns (nominal, main)                   cov_base (all runs)   all reached
1,000 ns                                   mc_c1 (all runs)      none reached
1,000 ns, case 2 at 2,500 ns               cov_va (review)       sic_nco.sv:206 missed
1,000 ns, cases 1 and 3 at 2,500 ns        cov_vb (review)       sic_nco.sv:100 missed
1,300 ns                                   cov_p1300 (review)    all reached
1,500 ns                                   cov_p1500 (review)    sic_nco.sv:100 missed
1,700 ns                                   cov_f1700 (all runs)  all reached, the uncovered list equal to main's
1,900 ns                                   cov_f1900 (all runs)  all reached, the uncovered list equal to main's
=========================================  ====================  ==========================================

We took 1,300 ns, the fastest of these paces that reaches all three. Note that the result does not rise with the pace (1,500 ns misses one), so these branches depend on where the lane's passes fall against the samples, at the nominal pace as much as here. The review run now simulates 9.03 ms (1,083,058 cycles) in place of 14.39 ms. Its check count falls from 14,669 to 9,276 because the bench probes the released ``spi_miso`` about once every microsecond, and no check or stimulus is dropped.

Other attempts
--------------

- random_collision at a faster pace. The run takes ``+pace_ns``, so we ran the binary of run ``base`` with 800 and 700 ns. At 800 ns the same three checks fail on cases 4 and 5, but the failing case-4 record reads level 18 where it read 19, and the run took 13.0 s (beside the 700 ns run) against 16.3 s. At 700 ns the run fails 8 checks, because sync position 0 loses the weaker block 2 and case 3 both weaker blocks. The lane therefore runs out of time between 3.1 and 3.6 times the nominal rate. At 800 ns the bench would judge the collisions within 100 ns a round of that edge, and the run would not fail exactly as now, so we did not take it.
- Balancing the runs between sign-off's four parallel jobs. The figure is the sum of the runs' own times, which moving work between runs does not change, and random_collision alone takes more than a quarter of the sum.

Result
------

==============================  ===================  ====================
figure                          main (b84b518)       branch
==============================  ===================  ====================
review, simulated               14.39 ms             9.03 ms
review, wall, alone             13.13 s              8.68 s
twelve runs, alone              65.24 s              61.22 s
``--only bench -j 4``, in all   64 and 65 s          60 and 61 s
mutants, all modules            26 of 30 (*)         26 of 30
mutants, control logic          15 of 20 (*)         15 of 20
coverage, lines                 98.90%               98.90%
coverage, branches              97.92%               97.92%
==============================  ===================  ====================

(*) run so_new of runs/mutants.rst, on the bench of 504018e. We did not run mutants on main's bench here.

The single-run times of both binaries were taken one after the other at the same load (load average 9 to 10), and main's binary gave 66.63 s earlier at a load of about 8. Sign-off's bench gave 64 s for main (run base) and 60 s for the branch (c2_bench) an hour apart, and 61 and 65 s back to back (final_bench on the last commit, then base2_bench on b84b518). The survivors are the same nine as in runs/mutants.rst (9, 13, 21 and 22 over all modules, 96, 97, 104, 107 and 110 in control logic), and coverage's uncovered list equals main's line for line.

Mutants and coverage ran on a copy of each commit whose design.json leaves out random_collision, as in runs/mutants.rst (``signoff run signoff/girder.toml --only mutants,coverage -j 4``, runs mc_c1 and mc_c2, about 14 minutes each). The coverage of main's bench on the same kind of copy (cov_base) gave 98.90% and 97.92%, the figures of runs/mutants.rst. In c2_bench every run passes except random_collision, whose CHECK FAIL, CASE and CLASS lines are the same as in run ``base``. The other eleven runs simulate exactly as many cycles as before.

Not run or unchecked:

- The runs' wall times change with the load of the machine, which held other jobs at a load average of 8 to 10 throughout, so the totals carry about 2 s of scatter.
- The per-pace coverage runs of the review run alone (cov_va, cov_vb, cov_p1300, cov_p1500) were not repeated with all runs, except at 1,700 and 1,900 ns and at 1,300 ns in mc_c2.
- The scratch builds of the attempts used sign-off's Verilator line at -O0, and their wall times are not figures of the bench.
- gatesim was not run on the branch.
- The bench stays above 40 s. Most of what is left is random_collision, fb_wrap at the port's full rate, and the collision runs at the SIC pace, and none of it can be shortened without a change to a check's stimulus.
