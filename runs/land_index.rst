SIC lane: the landing index in three parts
==========================================

The lane keeps ``land_index``, the sample index of the word that lands next from the window, and adds 4 at every landing. On release 1.1's placed database (the clean build s12a) the path from ``land_index[4]`` into ``land_index[31]`` was 52 cells deep and the worst lane path before the tree, at -2.481 ns. After the tree it was +0.025 ns at 53 levels, against the specification's rule that paths deeper than about 30 levels are pipelined. Commit 4ed0379 steps the index in three 10-bit parts with registered carry flags. The worst path of the increment is now 8 cells at placement, and the lane's function is unchanged.

Cause
-----

The depth is the increment itself. Bits 2 to 31 form one ripple carry, mapped as a ``nor2`` and an inverter per bit, and the placement repair added little to it. The path from the release's placed database at the slow corner, with ideal clocks and placement parasitics::

  Startpoint: u_core.g_sic_lane0.u_sic_lane0.land_index[4]$_DFFE_PN0P_
  Endpoint: u_core.g_sic_lane0.u_sic_lane0.land_index[31]$_DFFE_PN0P_
       2    0.985    1.802 v _228045_/Y (sg13g2_inv_1)
       8    0.624    2.425 v fanout21524/X (sg13g2_buf_2)
       1    0.449    2.874 ^ _248862_/Y (sg13g2_nor3_1)
       3    0.162    3.036 v _248864_/Y (sg13g2_inv_1)
       2    0.174    3.209 ^ _248866_/Y (sg13g2_nor2_1)
       2    0.129    3.339 v _248868_/Y (sg13g2_inv_1)
     ... 21 more nor2 and inv_1 pairs ...
       3    0.281    9.666 ^ _248954_/Y (sg13g2_nor3_1)
       2    0.208    9.874 v _248959_/Y (sg13g2_nand2_1)
       1    0.190   10.064 v _359202_/Y (sg13g2_xnor2_1)
       1    0.143   10.207 ^ _359206_/Y (sg13g2_o21ai_1)
                   -2.481   slack (VIOLATED)

The compares that read the index are not deep. The worst path from ``land_index`` through the ``excluded`` compares (feed limit, resume word and reported indices) into ``res_word_valid`` had 15 cells and +1.783 ns on the same database, and the one into ``win_req_addr`` had 2 cells. The fan-out of ``land_index[4]`` adds one buffer to the path. Bits 1 and 0 are constant and are removed by synthesis, before and after the change.

Change
------

``land_index[11:2]`` steps at every landing. ``land_index[21:12]`` steps when ``land_low_full`` is set, and ``land_index[31:22]`` when both ``land_low_full`` and ``land_mid_full`` are set. Each flag is set while its part is all ones. It is loaded with the index from ``pass_start_index`` outside a pass, and at a landing it takes a compare of its part against ``10'h3FE``. No carry therefore ripples through more than ten bits in one cycle. The change adds two flops.

The flags are exact in every cycle, and the change does not rely on words landing at most every other cycle. No compare was moved or registered, so none sees a limit one cycle older, and the landing index has the same value as before in every cycle.

Proof
-----

``make land-proof`` runs ``tests/formal/land_index.sby``. A checker bound into ``sic_lane`` (``tests/formal/land_index_check.sv``) keeps a 32-bit reference index written exactly as the released RTL wrote ``land_index`` (load from ``pass_start_index`` when ``wipe`` or outside ``RUN``, add 4 at a landing). It asserts that ``land_index`` equals the reference and that each flag equals the AND of its part. The proof starts in reset. The outputs of the lane's readback, encoder, engine and residual demodulator and of its clock gate are cut to free inputs, so the proof holds for any behaviour of theirs and for any gating of ``gclk``. The flags are read only by the increment, and every reader of the index is unchanged, so an index equal in every cycle leaves the lane's outputs unchanged.

The proof runs on ``abc pdr``. We ran it on 4ed0379 and on two copies with a bad input:

=====================================================  ==============================================
RTL                                                    result
=====================================================  ==============================================
4ed0379                                                PASS in 37 s (PDR 0.18 s)
``land_low_full`` loaded as 1                          FAIL at step 2, in 43 s
``land_index[31:22]`` carried from ``land_mid_full``   FAIL at step 12, in 68 s
=====================================================  ==============================================

A first version on ``smtbmc z3`` with depth 4 also proved 4ed0379 by k-induction and caught the broken flag load, but it gave no verdict on the broken carry in 15 minutes. That error needs a load with the middle part all ones, beyond a basecase of depth 4, and z3 did not finish the induction step. With ``aigsmt z3`` PDR found the broken carry in 0.7 s, but z3 had not replayed its trace after 12 minutes, so the traces are left to the default solver. The property's sum is 32 bits wide, and PDR alone decides the verdict.

The bench and the sweep start their telegrams before sample 26,300. They exercise carries into the middle part, at every 4,096 samples, but never reach the top part, which only the proof covers.

Bench and collision sweep
-------------------------

Both were run on 4ed0379 and on a ``git archive`` of main (151a9c2), whose RTL and flow equal release 1.1's, with main's bench on both.

- ``signoff run signoff/girder.toml -D bond_pad=... --only design,bench -j 2``. Both give 11 of 12 runs passing, and random_collision fails its three checks (cases 4 and 5) as on main. Each of the twelve run logs is the same text on both, apart from the source path and Verilator's wall and CPU time lines, and every ``$finish`` time is the same.
- ``make collision-sweep SWEEP_SEEDS=10 SWEEP_JOBS=2`` (seeds 1001 to 1010, 12 cases each). All 120 CASE lines are the same, and so is each run log apart from the same lines. Both summaries read 88 of 120 cases recovered and 30 failed model checks.

Coverage and mutants
--------------------

``signoff run ... --only coverage,mutants -j 2`` ran on copies of 443e4e9 and of main whose design.json leaves out the run random_collision, which fails with no mutant on and would stop both checks. Both checks then fail only on their pending rows, which have nothing under them on the copies.

=====================================  ==================  ==================
figure                                 main (mc_main)      443e4e9 (mc_land)
=====================================  ==================  ==================
lines, branches                        98.90%, 97.92%      98.86%, 97.88%
points counted, not reached            2,503, 41           2,507, 42
mutants, all modules                   26 of 30            26 of 30
mutants, control logic                 15 of 20            15 of 20
=====================================  ==================  ==================

The one point more that is not reached is the top part's step (``if (land_low_full && land_mid_full)``), as the sweep's sample range predicts. The middle part's step is reached. Both draws hold the same 50 mutants with the same verdicts and the same nine survivors, and none of them lies in the landing index.

Timing
------

``make -f Makefile.flow synth floorplan place place-timing`` and then ``cts cts-timing``, at 3 threads. The release's figures were timed by ``flow/mode_timing.tcl`` on the clean build's ``3_place.odb`` and ``4_cts.odb``, read in place (func at both stages, shift after the tree). Placed figures are at the slow corner with ideal clocks. Cells are counted from synth_stat.txt, and path depth counts every cell between the two registers, buffers and inverters included.

===============================================  ========================  ========================
figure                                           release 1.1 (s12a)        4ed0379
===============================================  ========================  ========================
cells after synthesis                            205,696                   205,884
flops after synthesis                            19,353                    19,355
area after synthesis                             4,959,495 um2             4,959,417 um2
placed: worst path of the increment             52 cells, -2.481 ns       8 cells, +5.528 ns
placed: worst path into ``land_index``           the same                  20 cells, -0.931 ns
placed: worst lane path                          -2.481 ns, 52 cells       -0.990 ns, 30 cells
placed: setup, func (TNS)                        -3.306 ns (-296.78)       -1.790 ns (-130.54)
placed: hold, slow                               -0.707 ns                 -0.709 ns
after the tree: setup, func                      +0.009 ns                 +0.006 ns
after the tree: ``land_index`` path              +0.025 ns, 53 levels      not among the 20 worst
after the tree: setup, shift                     +1.017 ns                 +0.955 ns
after the tree: hold, slow and fast              +0.122, +0.050 ns         +0.117, +0.050 ns
hold buffers from the tree step                  3,630                     3,756
===============================================  ========================  ========================

The worst path between the landing registers runs from ``land_index[5]`` to ``land_index[11]``, and the ones into ``land_index[21]`` and ``land_index[31]`` have 7 and 6 cells. The worst path into the landing registers starts at ``in_clear`` and reaches ``land_index[20]`` through the select that loads the index while the lane is wiped. Of its 20 cells 13 are buffers and inverters, which we took to be the clear's fan-out and did not trace. The worst path from the index into ``res_word_valid`` has 15 cells at +2.599 ns. The lane's worst placed path is now ``pass_regen`` into ``u_encoder.byte_index[4]`` (30 cells).

After the tree the chip's worst path is in the residual demodulator, from ``edge_held[1]`` to ``fix_pos[14]``, at +0.006 ns over 51 levels. The release had its own worst path there too (``fix_pos[2]`` to ``loop[127]``, +0.009 ns at 37 levels). The placed and the after-tree figures move from one placement to the next by more than the few picoseconds between the two columns, so they do not rank the designs. Only the land path's depth is a property of the RTL.

Deep paths left
---------------

The placed database of 4ed0379 has 361 endpoints whose worst path is deeper than 30 cells, in 33 pairs of register buses. By the unit of their endpoint, 184 lie in ``live_dmd`` (176 of them from ``r_d_tau`` into ``ctx_store``), 82 in the residual demodulator, 54 in the engine and 41 in the lane's pass control. The ten deepest pairs:

=====  =====  ==========  ================================================  ================================================
cells  logic  slack (ns)  from                                              to
=====  =====  ==========  ================================================  ================================================
56     49     -0.562      ``u_res_dmd.edge_held[1]``                        ``u_res_dmd.fix_pos[15]``
54     47     -0.714      ``u_res_dmd.edge_held[1]``                        ``u_res_dmd.fix_period[18]``
46     37     -0.439      ``u_engine.u_acquire.step[0]``                    ``u_engine.u_acquire.x[16]``
43     36     -0.346      ``u_engine.u_acquire.step[0]``                    ``u_engine.u_acquire.y[16]``
43     39     +0.217      ``u_res_dmd.u_ted.c_bend[3]``                     ``u_res_dmd.edge_held[13]``
42     39     +0.228      ``u_res_dmd.ted_value[0]``                        ``u_res_dmd.u_ted.b_product[25]``
41     30     +0.038      ``u_res_dmd.u_disc0.disc[0]``                     ``u_res_dmd.loop[63]``
40     34     -0.657      ``u_engine.u_acquire.result_valid``               ``u_engine.u_nco.trim[23]``
40     35     +0.953      ``u_res_dmd.value_delay[0]``                      ``u_res_dmd.loop[15]``
39     33     +0.059      ``live_limit[3]``                                 ``plan_last[2]``
=====  =====  ==========  ================================================  ================================================

All ten lie in ``u_core.g_sic_lane0.u_sic_lane0``, and "logic" leaves out buffers and inverters. The deepest in ``live_dmd`` is ``r_d_tau[0]`` into ``ctx_store`` at 35 cells. Note that the same pairs were shallower on the release's placement (``edge_held`` to ``fix_pos`` 39 cells, ``step`` to ``x`` 41), because the repair's buffers count and move with the placement. A pair near 30 can therefore cross the line in either direction on the next run.

Each endpoint is judged by its worst path at the slow corner (``find_timing_paths`` over all 42,893 endpoints, one path each), so a deeper path with more slack into the same endpoint is not seen. The listing was made by a scratch script run through the flow's ``run`` target, kept out of the repository.

How it was run
--------------

The build folder is /var/cache/girder/s13/land, with main's files in main_src (``git archive`` of 151a9c2).

- Bench: ``signoff run ... --only design,bench -j 2`` into bench_main and bench_land (106 and 119 s).
- Sweep: ``make collision-sweep SWEEP_SEEDS=10 SWEEP_JOBS=2 SWEEP_OUT=...`` into sweep_main and sweep_land (318 and 323 s of runs, the bench compiled in 63 and 72 s).
- Flow: ``make -f Makefile.flow synth floorplan place place-timing FLOW_WORK=.../flow FLOW_THREADS=3``, then ``cts cts-timing`` (synthesis 1.7 minutes, floorplan and placement 27 minutes with the repair 24.6, the tree 5.2 minutes).
- Release timing: ``flow/mode_timing.tcl`` through the flow's ``run`` target, with ``TIMING_ODB`` on the clean build's databases.
- Proof: ``make land-proof PROOF_OUT=...``, and the same file on the two bad copies.
- Coverage and mutants: ``signoff run ... --only coverage,mutants -j 2`` on the copies cm_main and cm_land, into mc_main and mc_land (coverage 233 and 239 s, mutants 1,550 and 1,642 s).

Not run
-------

- Routing, the ECO, the final stages and every sign-off check other than design, bench, coverage and mutants (gatesim, equivalence, the rtl check and sign-off's timing among them).
- The position probe and the full 50-seed sweep.
