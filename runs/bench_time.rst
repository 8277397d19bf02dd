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

Idle stretches and the ring drain
---------------------------------

Main's bench at 96d8775 gave 60 s in all at two threads (run ``base``, ``signoff run signoff/girder.toml --only design,bench -j 2``) and 59.5 s with the runs one at a time. Every run costs 6.8 to 8.0 us of wall time per ``core_clk`` cycle. The reference model takes under 1% of a run and the rest goes to the design's own evaluation and the simulator's scheduling (``perf`` on the collision and fb_wrap runs), so only core cycles count. We therefore looked for cycles in which no check depends on the time between the samples or on the core clock, and left random_collision as it was.

- The collision run sends collision A's lead, and the samples from the release of its lane to collision B's fixed start at sample 3,200, at the fast pace of 700 ns a round. The fast pace ends ``LANE_LEAD`` (100) samples before the lane's next request, as in the review run. The residual run does the same ahead of the quiet telegram's first request, and the collision run ahead of the first request of case 10 of seed 9 (``random_case`` with ``fast_lead`` set, which random_collision leaves off). While no lane holds a channel, the chip's records depend only on the order of the samples. Each fast stretch is an even number of rounds, so it is a multiple of 600 ns shorter than at the SIC pace, and every later sample keeps its phase to ``core_clk`` and ``smp_clk``.
- The 500 us wait after collision A went, because ``wait_lanes_free`` polls the lane from there anyway and collision B starts at a fixed sample index.
- fb_wrap drains its full ring of 1,024 words with ``core_clk`` at 40 ns, the slowest clock at which the interface answers SPI reads (25 MHz), and the port at 5,000 ns a round, half the nominal rate. At that clock the live demodulator takes at most one sample every 320 ns. The drain is bound by SPI, which already runs at the interface's limits (50 ns per bit, 25 ns lead and 50 ns between frames), so the same frames now take 54,700 core cycles in place of 263,000. ``FIGURE cycles`` counts the slow stretch at its own period.

To show that the checks see what they saw, we built scratch copies of main (``dump_base``) and of the branch (``dump_v3``) with one more line in the record checker, which prints every record read, and ran sign-off's bench on each. Every run reads the same records as on main, header, timestamp and payload alike. The quiet cancellation leaves 0.916 and 0.703 rms as before, and case 10 reads 2 of 2 blocks of both telegrams at the same samples. fb_wrap reads the same 320 records, and only the 32 of the wrap phase carry timestamps 2,979 or 2,980 samples earlier, because the port sends fewer zero samples during the slower drain. random_collision gives the same three CHECK FAIL lines and the same CASE and CLASS lines and simulates the same 2,122,487 cycles. Every other run but collision, residual and fb_wrap simulates exactly the cycles it did on main.

Two more fast stretches were tried and dropped (copy ``dump_v1``). With collision B's lead at the fast pace, B read the same records, but case 10 started at sample 4,915 in place of 4,906. The bench finds the lane free by polling ``LANE_STATUS`` every 20 us, and the shorter time base moved those polls against the samples. Case 10 passed, but at another word position. The residual run's collision lead moved the quiet telegram one sample earlier in the same way, and its residual rose to 0.955 and 0.796 rms. Both leads stay at the SIC pace.

The fill of fb_wrap stays as it is. The ring holds exactly 16 rounds (1,024 words read back, 14 decoded blocks missing and ``OVERFLOW_COUNT`` 16), and a record reserves its own length when its block starts, so nothing fills the ring with fewer words. A mode-C telegram with an L-field of 10 (a block of 10 bytes and one of 1 byte, eight words) is the densest layout of frame format A, and a three-block telegram would add about 1% words per sample. The overflow checks need the 17th round, whose blocks all find no room, and the wrap check needs 64 words past the full ring, which the second wrap round keeps with margin. The review run's lane pace is held by its coverage points (section above), and its nominal pace through case 2's release holds that release before cases 1 and 3 start.

We timed both binaries (sign-off's bench of runs ``base`` and ``final1``) one run at a time with the command line of each ``.cmd`` file, main's run and the branch's run of each test back to back, once with main first (``pair1``) and once with the branch first (``pair2``). The machine held other jobs at a load average of 10 to 12.

==================  ==========  ==========  ============  ============
run                 cycles,     cycles,     wall s,       wall s,
                    main        branch      main          branch
==================  ==========  ==========  ============  ============
collision           851,576     785,877     6.86, 6.54    6.32, 6.11
fb_wrap             1,615,290   1,407,707   11.98, 11.81  10.33, 10.31
residual            447,113     427,096     3.49, 3.46    3.39, 3.53
other nine runs     5,143,852   5,143,852   40.12, 39.71  39.09, 39.58
all twelve          8,057,831   7,764,532   62.45, 61.52  59.13, 59.53
==================  ==========  ==========  ============  ============

The branch takes 293,299 core cycles (3.6%) off the twelve runs. fb_wrap gains 1.5 to 1.7 s and collision 0.4 to 0.5 s, while residual's 20,017 cycles (about 0.15 s) are lost in the scatter. The other nine runs simulate the same cycles on both binaries, yet their sums differ by up to 1.0 s, which is the scatter at this load. Sign-off's bench gave 58 s in all at two threads on the branch (run ``final1``, 8f5b1b9) against 60 s on main (run ``base``), and 57 to 58 s on the scratch copies (``dump_v1`` to ``dump_v3``). Back to back at a load average of 10 to 12, main gave 60 s (``base3``) and the branch 59 s (``final3``), and the lock, design and bench groups on the last commit gave 61 s (``final2``). The figure still moves by a few seconds with the load, so the bench is not reliably under 60 s.

Mutants and coverage ran on a copy of 8f5b1b9 whose design.json leaves out random_collision (``signoff run signoff/girder.toml --only mutants,coverage -j 2``, run ``mc_final``, 25 minutes). They gave 26 of 30 over all modules and 15 of 20 in control logic with the same nine survivors as runs/mutants.rst, and 98.90% of lines and 97.92% of branches with an uncovered list equal line for line to that of ``mc_c2`` (the review change above, whose bench main carries).

The slow drain relies on the interface's figure for SPI reads, so we ran fb_wrap's drain at other core clocks on a scratch copy, with the port at one round a millisecond (``slowprobe``). It passes at 40.0, 39.9 and 39.0 ns, and at the last two the phase between the SPI and core clocks drifts through every value. At 42 ns (23.8 MHz) and slower it fails. At 42 to 50 ns some ``FB_DATA`` bytes come out before they are ready, so headers are read without their committed bit and with wrong lengths, and from 64 ns on the first ``RECORD_WORDS`` answer is late and reads 0, so nothing is drained::

  CHECK FAIL 8633531.0 ns: header 0x30282525 read without its committed bit    (50 ns)
  CHECK FAIL 8624741.0 ns: 0 words read back from a full ring of 1024          (80 ns)

The run therefore also holds the chip to the 25 MHz figure, which it meets with less than 5% to spare.

Not run or unchecked:

- gatesim was not run on the branch.
- The fast stretches rest on the rule that the records do not depend on the time between samples while no lane holds a channel. We showed equal records for these runs and this seed only.
- The wall times carry about 1 s of scatter at the load of these measurements, so the per-run figures are good to a few tenths of a second.
- The bench stays above 40 s. What is left is random_collision (16 s), whose failing cases fix its stimulus and pace, fb_wrap's fill at the port's full rate, the BIST runs and the stall timeout, whose lengths the design fixes, the lane paces of the collision runs and the review run, and storm's power window at the nominal rate.

Two further changes, not taken
------------------------------

On a branch, the bist run's six BIST runs became four (the self-check on macro 3 joins the run with the stuck cells of macros 5 and 9, and the ignored second start falls inside the run started during traffic), and fb_wrap ran its core clock at 9.6 ns, where the live demodulator still gets 8.3 cycles per sample. Every check stayed, random_collision and residual failed with the same lines, and coverage (99.01% of lines, 98.01% of branches) and mutants (26 of 30, 15 of 20 in control logic) on the copy without random_collision were equal to main's (runs mc16_base and mc16_new). The twelve runs' simulated core cycles fell from 7,905,347 to 7,630,344 (3.5%). Alone on one thread bist went from 4.91 to 3.73 s and fb_wrap from 13.91 to 13.46 s (run pair1).

The sums of ``--only design,bench -j 4`` on a machine shared with a layout run were 76 and 89 s for main and 80 and 89 s for the branch (runs bt16_base, bt16_base2, bt16_new, bt16_new2), so the load swamped the gain. We did not take the branch, because it leaves the bench about 3 s over the limit by the cycle count, and fb_wrap would no longer run at the specification's clock.
